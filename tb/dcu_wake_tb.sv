`timescale 1ns/1ps

module dcu_wake_tb;

  dcu_tb bench ();

  // ARMING AFTER IDLE
  // Release 1.2 accepts a start of frame presented to a quiet block 35 edges after the first edge
  // that sees it, and raises sb_busy at the second, however long the block was idle. A start that
  // meets a beat still in the pipeline, a telemetry word, a stalled output or a reset is not timed.
  localparam int START_WAIT = 35;
  localparam int BUSY_RISE = 2;
  localparam int QUIET_EDGES = 2;
  localparam int ACCEPT_EDGES = 10;
  localparam int READY_EDGES = 32;
  localparam int TEL_QUIET = 64;
  localparam int RUN_EDGES = 64;

  int unsigned edges;
  int unsigned quiet;
  int unsigned since_accept;
  int unsigned ready_run;
  int unsigned run_edges;
  int unsigned tel_age;
  int unsigned first_edge;
  int unsigned first_quiet;
  int          busy_edge;
  bit          waiting;
  bit          timed;
  logic [1:0]  kind;
  int          timed_starts;
  int          starts_needed;

  initial begin
    edges = 0;
    quiet = 0;
    since_accept = 0;
    ready_run = 0;
    run_edges = 0;
    tel_age = TEL_QUIET;
    waiting = 0;
    timed_starts = 0;
    if (!$value$plusargs("starts=%d", starts_needed))
      starts_needed = 0;
  end

  function automatic void wake_fail(input string message);
    bench.errors++;
    $display("BENCH FAIL: %s (edge %0d, %0.3f ns)", message, edges, $realtime);
  endfunction

  always @(posedge bench.clk_tel)
    if (bench.tel_valid)
      tel_age = 0;

  always @(posedge bench.clk_core) begin
    edges++;
    if (tel_age < TEL_QUIET)
      tel_age++;

    if (!bench.started || !bench.rst_core_n || bench.core_abort || bench.scan_active) begin
      waiting = 0;
      quiet = 0;
      since_accept = 0;
      run_edges = 0;
    end else begin
      run_edges++;
      if (bench.s_axis_tvalid && !waiting) begin
        waiting = 1;
        first_edge = edges;
        first_quiet = quiet;
        kind = bench.s_axis_tuser;
        busy_edge = -1;
        timed = kind == 2'b01 && quiet >= QUIET_EDGES && since_accept >= ACCEPT_EDGES
                && ready_run >= READY_EDGES && tel_age >= TEL_QUIET && run_edges >= RUN_EDGES;
      end
      if (waiting && timed && busy_edge < 0 && bench.sb_busy)
        busy_edge = int'(edges - first_edge);
      if (bench.s_axis_tvalid && bench.s_axis_tready) begin
        if (timed) begin
          timed_starts++;
          if (edges - first_edge != START_WAIT)
            wake_fail($sformatf("start of frame after %0d quiet edges accepted %0d edges after it was seen, release 1.2 takes %0d",
                                first_quiet, edges - first_edge, START_WAIT));
          if (busy_edge != BUSY_RISE)
            wake_fail($sformatf("sb_busy rose %0d edges after a start of frame was seen, release 1.2 takes %0d",
                                busy_edge, BUSY_RISE));
        end
        waiting = 0;
        since_accept = 0;
      end else begin
        since_accept++;
      end
      quiet = (!bench.m_axis_tvalid && !bench.sb_busy && !bench.sb_frame_done) ? quiet + 1 : 0;
    end
    ready_run = bench.m_axis_tready ? ready_run + 1 : 0;
  end

  final begin
    if (timed_starts < starts_needed)
      $display("BENCH FAIL: %0d starts of frame timed after idle, at least %0d expected", timed_starts, starts_needed);
  end

endmodule
