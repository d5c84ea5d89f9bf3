`timescale 1ns/1ps

module dcu_sink_tb;

  dcu_tb bench ();

  // SINK
  // Run the workload set at +sink_drop=0 only, because the bench checks that each of its frames
  // takes one cycle per beat.
  int unsigned drop_percent;  // share of the m_axis_tvalid cycles with m_axis_tready low
  int unsigned sink_state;
  logic        sink_open;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("sink_drop=%d", drop_percent))
      drop_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    sink_state = 32'h51CC_0DE5 ^ (seed * 32'h9E37_79B9);
    if (sink_state == 0)
      sink_state = 1;
    sink_open = 1'b1;
    force bench.m_axis_tready = bench.m_axis_tvalid & sink_open;
  end

  // drop decision each cycle
  always @(negedge bench.clk_core) begin
    sink_state = sink_state ^ (sink_state << 13);
    sink_state = sink_state ^ (sink_state >> 17);
    sink_state = sink_state ^ (sink_state << 5);
    sink_open = (sink_state % 100) >= drop_percent;
  end

  // CHECKS
  localparam int LATENCY = 8;         // cycles from acceptance to output
  localparam int REACTION = 4;        // cycles for a held beat to stop the input
  localparam int HOLD_CLEAR = 32;     // edges with no held beat before the pace rule applies
  localparam int STUCK_LIMIT = 4096;  // arming (64) and drift update (2,048) with margin
  localparam int REPORT_LIMIT = 40;

  int          edges;
  int          reported;
  int          last_held;
  int unsigned stuck;
  int unsigned taken;
  int unsigned ready_waits;
  int unsigned held_edges;
  int unsigned timed_beats;
  int unsigned paced_beats;
  int unsigned presented;
  int unsigned accepted;
  int unsigned dropped;
  int unsigned starts;
  int unsigned reads;
  bit          pending;
  int          pending_edge;
  logic [1:0]  pending_user;
  bit          pending_read;
  bit          want_ready;
  bit          pace_failed;
  bit          busy_before;
  int          accepted_edges [$];

  initial begin
    edges = 0;
    reported = 0;
    last_held = -1000;
    stuck = 0;
    taken = 0;
    ready_waits = 0;
    held_edges = 0;
    timed_beats = 0;
    paced_beats = 0;
    presented = 0;
    accepted = 0;
    dropped = 0;
    starts = 0;
    reads = 0;
    pending = 0;
    want_ready = 0;
    pace_failed = 0;
    busy_before = 0;
  end

  function automatic void sink_fail(input string message, input bit always_show = 0);
    bench.errors++;
    if (always_show || reported < REPORT_LIMIT) begin
      reported++;
      $display("BENCH FAIL: %s (edge %0d, %0.3f ns)", message, edges, $realtime);
    end
  endfunction

  function automatic string kind_name(input logic [1:0] user, input bit read);
    if (user == 2'b01)
      return "start of frame";
    if (user == 2'b11)
      return read ? "REG_READ header" : "configuration header";
    return user == 2'b10 ? "configuration data beat" : "pixel beat";
  endfunction

  wire in_run = bench.started && bench.rst_core_n && !bench.core_abort && !bench.scan_active;
  wire held = bench.m_axis_tvalid && !bench.m_axis_tready;

  always @(posedge bench.clk_core) begin
    int latency;
    int accepted_at;
    edges++;

    // ready only with valid
    if (bench.m_axis_tready && !bench.m_axis_tvalid)
      sink_fail("m_axis_tready high with m_axis_tvalid low");

    if (!in_run) begin
      // flush on reset or shift mode
      if (pending)
        dropped++;
      pending = 0;
      want_ready = 0;
      stuck = 0;
      accepted_edges.delete();
    end else begin
      // presented beat held until accepted
      if (pending && !bench.s_axis_tvalid)
        sink_fail($sformatf("%s presented at edge %0d taken back without a handshake",
                            kind_name(pending_user, pending_read), pending_edge));
      if (pending && bench.s_axis_tvalid && bench.s_axis_tuser !== pending_user)
        sink_fail($sformatf("%s presented at edge %0d replaced without a handshake",
                            kind_name(pending_user, pending_read), pending_edge));
      if (bench.s_axis_tvalid && (!pending || bench.s_axis_tuser !== pending_user)) begin
        pending_edge = edges;
        pending_user = bench.s_axis_tuser;
        pending_read = bench.s_axis_tuser == 2'b11 && bench.s_axis_tdata[3:0] == 4'd2;
        presented++;
      end
      pending = bench.s_axis_tvalid;

      // pace between frames
      // The rule skips a start of frame, which waits for the arming, and the HOLD_CLEAR edges after
      // a held beat, which may still be stopping the input.
      if (want_ready && !bench.s_axis_tready && !bench.sb_busy && !pace_failed) begin
        sink_fail($sformatf("%s presented at edge %0d between frames, with no beat held on m_axis, not accepted in the cycle after",
                            kind_name(pending_user, pending_read), pending_edge));
        pace_failed = 1;
      end
      if (pending_edge == edges)
        pace_failed = 0;
      want_ready = bench.idle_checked && bench.s_axis_tvalid && !bench.s_axis_tready
                   && bench.s_axis_tuser != 2'b01 && !bench.sb_busy && !busy_before
                   && edges - last_held > HOLD_CLEAR;
      if (want_ready && pending_edge == edges)
        paced_beats++;

      // accepted beats
      if (bench.accept) begin
        accepted++;
        if (pending_user == 2'b01)
          starts++;
        if (pending_read)
          reads++;
        pending = 0;
        if (bench.in_kept)
          accepted_edges.push_back(edges);
      end

      // fixed latency
      // A beat is timed only when no beat was held on m_axis from REACTION edges before its
      // acceptance until it left, because a held beat stalls the pipeline behind it.
      if (bench.output_taken) begin
        taken++;
        if (accepted_edges.size() == 0) begin
          sink_fail("output beat with no accepted beat behind it");
        end else begin
          accepted_at = accepted_edges.pop_front();
          latency = edges - accepted_at - 1;
          if (last_held < accepted_at - REACTION) begin
            timed_beats++;
            if (latency != LATENCY)
              sink_fail($sformatf("output beat left %0d cycles after its acceptance with no beat held on m_axis, expected %0d",
                                  latency, LATENCY));
          end
        end
      end

      // watchdog on both ports
      if (bench.accept || bench.output_taken || !(bench.s_axis_tvalid || bench.m_axis_tvalid))
        stuck = 0;
      else
        stuck++;
      if (stuck >= STUCK_LIMIT) begin
        sink_fail($sformatf("no handshake for %0d edges: s_axis_tvalid %b s_axis_tready %b, m_axis_tvalid %b, %s waiting since edge %0d",
                            stuck, bench.s_axis_tvalid, bench.s_axis_tready, bench.m_axis_tvalid,
                            kind_name(pending_user, pending_read), pending_edge), 1);
        $finish;
      end
    end

    // counts and history
    if (!bench.m_axis_tvalid && !bench.m_axis_tready)
      ready_waits++;
    if (held) begin
      held_edges++;
      last_held = edges;
    end
    busy_before = bench.sb_busy;
  end

  // END OF RUN
  final begin
    // beats left in flight
    if (pending && in_run)
      sink_fail($sformatf("%s presented at edge %0d never accepted", kind_name(pending_user, pending_read), pending_edge), 1);
    if (accepted_edges.size() != 0 && in_run)
      sink_fail($sformatf("%0d accepted beats never left", accepted_edges.size()), 1);

    // checks that never ran
    if (taken == 0)
      sink_fail("no output beat taken", 1);
    if (ready_waits == 0)
      sink_fail("the sink never waited with m_axis_tready low", 1);
    if (drop_percent > 0 && held_edges == 0)
      sink_fail("the sink never held a beat on m_axis", 1);
    if (timed_beats == 0)
      sink_fail($sformatf("no output beat timed to %0d cycles", LATENCY), 1);
    if (paced_beats == 0)
      sink_fail("no beat paced between frames", 1);

    // summary
    $display("sink: drop %0d%%, %0d beats presented, %0d accepted (%0d starts of frame, %0d register reads), %0d dropped by a reset, %0d output beats taken",
             drop_percent, presented, accepted, starts, reads, dropped, taken);
    $display("sink: %0d edges waiting for m_axis_tvalid, %0d edges holding a beat, %0d beats timed to %0d cycles, %0d beats paced between frames",
             ready_waits, held_edges, timed_beats, LATENCY, paced_beats);
    if (bench.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", bench.errors);
  end

endmodule
