`timescale 1ns/1ps

// Release 2.1's hand-off beside the design on the locked bench's stimulus.
module dcu_lockstep_tb;

  dcu_tb bench ();

  // RELEASE 2.1 BESIDE THE DESIGN
  // The reference's outputs are nets, so that an undriven output would show as Z.
  wire         ref_s_axis_tready;
  wire [127:0] ref_m_axis_tdata;
  wire [1:0]   ref_m_axis_tuser;
  wire         ref_m_axis_tlast;
  wire         ref_m_axis_tvalid;
  wire         ref_sb_busy;
  wire         ref_sb_frame_done;
  wire         ref_sb_error;
  wire [31:0]  ref_scan_out;

  dcu_r21 reference (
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
  logic failed;

  dcu_lockstep_compare #(
    .REFERENCE ("release 2.1"),
    .DESIGN    ("design")
  ) compare (
    .clk_core          (bench.clk_core),
    .clk_tel           (bench.clk_tel),
    .rst_core_n        (bench.rst_core_n),
    .rst_tel_n         (bench.rst_tel_n),
    .s_axis_tready     (bench.s_axis_tready),
    .m_axis_tdata      (bench.m_axis_tdata),
    .m_axis_tuser      (bench.m_axis_tuser),
    .m_axis_tlast      (bench.m_axis_tlast),
    .m_axis_tvalid     (bench.m_axis_tvalid),
    .sb_busy           (bench.sb_busy),
    .sb_frame_done     (bench.sb_frame_done),
    .sb_error          (bench.sb_error),
    .scan_out          (bench.scan_out),
    .ref_s_axis_tready (ref_s_axis_tready),
    .ref_m_axis_tdata  (ref_m_axis_tdata),
    .ref_m_axis_tuser  (ref_m_axis_tuser),
    .ref_m_axis_tlast  (ref_m_axis_tlast),
    .ref_m_axis_tvalid (ref_m_axis_tvalid),
    .ref_sb_busy       (ref_sb_busy),
    .ref_sb_frame_done (ref_sb_frame_done),
    .ref_sb_error      (ref_sb_error),
    .ref_scan_out      (ref_scan_out),
    .failed            (failed)
  );

  // The first difference also counts as an error of the bench, so that its closing line is
  // BENCH FAIL; the run goes on to its end, so that every differing edge is counted.
  always @(posedge failed)
    bench.errors++;

endmodule
