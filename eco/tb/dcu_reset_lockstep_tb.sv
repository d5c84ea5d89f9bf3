`timescale 1ns/1ps

module dcu_reset_lockstep_tb;

  dcu_tb bench ();

  // RELEASE 2.0 BESIDE THE PATCHED DESIGN
  logic         ref_s_axis_tready;
  logic [127:0] ref_m_axis_tdata;
  logic [1:0]   ref_m_axis_tuser;
  logic         ref_m_axis_tlast;
  logic         ref_m_axis_tvalid;
  logic         ref_sb_busy;
  logic         ref_sb_frame_done;
  logic         ref_sb_error;
  logic [31:0]  ref_scan_out;

  dcu_r20 reference (
    .clk_core      (bench.clk_core),
    .clk_tel       (bench.clk_tel),
    .rst_core_n    (bench.rst_core_n),
    .rst_tel_n     (bench.rst_tel_n),
    .s_axis_tdata  (bench.s_axis_tdata),
    .s_axis_tuser  (bench.s_axis_tuser),
    .s_axis_tlast  (bench.s_axis_tlast),
    .s_axis_tvalid (bench.s_axis_tvalid),
    .s_axis_tready (ref_s_axis_tready),
    .m_axis_tdata  (ref_m_axis_tdata),
    .m_axis_tuser  (ref_m_axis_tuser),
    .m_axis_tlast  (ref_m_axis_tlast),
    .m_axis_tvalid (ref_m_axis_tvalid),
    .m_axis_tready (bench.m_axis_tready),
    .tel_data      (bench.tel_data),
    .tel_valid     (bench.tel_valid),
    .sb_busy       (ref_sb_busy),
    .sb_frame_done (ref_sb_frame_done),
    .sb_error      (ref_sb_error),
    .scan_en       (bench.scan_en),
    .test_mode     (bench.test_mode),
    .scan_in       (bench.scan_in),
    .scan_out      (ref_scan_out)
  );

  // COMPARISON
  // Every output is compared at every clk_core edge once both reset ports have been released.
  // The one allowed difference is the fix itself: in a cycle in which the patched design's
  // internal reset is high, its s_axis_tready may be low where release 2.0's is high.
  bit core_released;
  bit tel_released;
  bit failed;
  longint compared;
  longint allowed;

  initial begin
    core_released = 0;
    tel_released = 0;
    failed = 0;
    compared = 0;
    allowed = 0;
  end

  always @(posedge bench.rst_core_n)
    core_released = 1;

  always @(posedge bench.rst_tel_n)
    tel_released = 1;

  function automatic bit differs(input string port, input logic [127:0] current, input logic [127:0] earlier);
    if (current === earlier)
      return 0;
    $display("LOCKSTEP FAIL: %s differs at %0.3f ns (compared edge %0d): patched %h, release 2.0 %h",
             port, $realtime, compared, current, earlier);
    return 1;
  endfunction

  always @(posedge bench.clk_core) begin
    bit mismatch;
    if (core_released && tel_released && !failed) begin
      mismatch = 0;
      if (bench.dut.rst_core === 1'b1 && bench.s_axis_tready === 1'b0 && ref_s_axis_tready === 1'b1)
        allowed++;
      else
        mismatch |= differs("s_axis_tready", 128'(bench.s_axis_tready), 128'(ref_s_axis_tready));
      mismatch |= differs("m_axis_tdata", bench.m_axis_tdata, ref_m_axis_tdata);
      mismatch |= differs("m_axis_tuser", 128'(bench.m_axis_tuser), 128'(ref_m_axis_tuser));
      mismatch |= differs("m_axis_tlast", 128'(bench.m_axis_tlast), 128'(ref_m_axis_tlast));
      mismatch |= differs("m_axis_tvalid", 128'(bench.m_axis_tvalid), 128'(ref_m_axis_tvalid));
      mismatch |= differs("sb_busy", 128'(bench.sb_busy), 128'(ref_sb_busy));
      mismatch |= differs("sb_frame_done", 128'(bench.sb_frame_done), 128'(ref_sb_frame_done));
      mismatch |= differs("sb_error", 128'(bench.sb_error), 128'(ref_sb_error));
      mismatch |= differs("scan_out", 128'(bench.scan_out), 128'(ref_scan_out));
      compared++;
      if (mismatch) begin
        failed = 1;
        bench.errors++;
        $error("lockstep check failed");
        $finish;
      end
    end
  end

  final begin
    if (!failed && compared == 0) begin
      $display("LOCKSTEP FAIL: no clk_core edge compared");
      $error("lockstep check failed");
    end else if (!failed)
      $display("LOCKSTEP PASS: %0d clk_core edges compared, %0d with ready low in reset where release 2.0 has it high, every other output equal",
               compared, allowed);
  end

endmodule
