`timescale 1ns/1ps

// The reset-entry bench's dcu: the design and release 2.1's hand-off side by side.
//
// The bench instantiates dcu itself, so both copies come renamed (dcu_r30, dcu_r21), and the
// bench sees only the design's outputs.
module dcu #(
  parameter int unsigned LANES = 8
) (
  input  logic         clk_core,
  input  logic         clk_tel,
  input  logic         rst_core_n,
  input  logic         rst_tel_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [31:0]  tel_data,
  input  logic         tel_valid,

  output logic         sb_busy,
  output logic         sb_frame_done,
  output logic         sb_error,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // THE CURRENT RTL, WHICH THE BENCH SEES
  wire         cur_s_axis_tready;
  wire [127:0] cur_m_axis_tdata;
  wire [1:0]   cur_m_axis_tuser;
  wire         cur_m_axis_tlast;
  wire         cur_m_axis_tvalid;
  wire         cur_sb_busy;
  wire         cur_sb_frame_done;
  wire         cur_sb_error;
  wire [31:0]  cur_scan_out;

  dcu_r30 #(
    .LANES (LANES)
  ) current (
    .clk_core      (clk_core),
    .clk_tel       (clk_tel),
    .rst_core_n    (rst_core_n),
    .rst_tel_n     (rst_tel_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (cur_s_axis_tready),
    .m_axis_tdata  (cur_m_axis_tdata),
    .m_axis_tuser  (cur_m_axis_tuser),
    .m_axis_tlast  (cur_m_axis_tlast),
    .m_axis_tvalid (cur_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tel_data      (tel_data),
    .tel_valid     (tel_valid),
    .sb_busy       (cur_sb_busy),
    .sb_frame_done (cur_sb_frame_done),
    .sb_error      (cur_sb_error),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (cur_scan_out)
  );

  assign s_axis_tready = cur_s_axis_tready;
  assign m_axis_tdata  = cur_m_axis_tdata;
  assign m_axis_tuser  = cur_m_axis_tuser;
  assign m_axis_tlast  = cur_m_axis_tlast;
  assign m_axis_tvalid = cur_m_axis_tvalid;
  assign sb_busy       = cur_sb_busy;
  assign sb_frame_done = cur_sb_frame_done;
  assign sb_error      = cur_sb_error;
  assign scan_out      = cur_scan_out;

  // RELEASE 2.1 BESIDE IT
  wire         ref_s_axis_tready;
  wire [127:0] ref_m_axis_tdata;
  wire [1:0]   ref_m_axis_tuser;
  wire         ref_m_axis_tlast;
  wire         ref_m_axis_tvalid;
  wire         ref_sb_busy;
  wire         ref_sb_frame_done;
  wire         ref_sb_error;
  wire [31:0]  ref_scan_out;

  dcu_r21 #(
    .LANES (LANES)
  ) reference (
    .clk_core      (clk_core),
    .clk_tel       (clk_tel),
    .rst_core_n    (rst_core_n),
    .rst_tel_n     (rst_tel_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (ref_s_axis_tready),
    .m_axis_tdata  (ref_m_axis_tdata),
    .m_axis_tuser  (ref_m_axis_tuser),
    .m_axis_tlast  (ref_m_axis_tlast),
    .m_axis_tvalid (ref_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tel_data      (tel_data),
    .tel_valid     (tel_valid),
    .sb_busy       (ref_sb_busy),
    .sb_frame_done (ref_sb_frame_done),
    .sb_error      (ref_sb_error),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  // COMPARISON
  // The bench's own failures are its own; a difference here is reported by LOCKSTEP lines alone.
  logic failed;

  dcu_lockstep_compare #(
    .REFERENCE ("release 2.1"),
    .DESIGN    ("current RTL")
  ) compare (
    .clk_core          (clk_core),
    .clk_tel           (clk_tel),
    .rst_core_n        (rst_core_n),
    .rst_tel_n         (rst_tel_n),
    .s_axis_tready     (cur_s_axis_tready),
    .m_axis_tdata      (cur_m_axis_tdata),
    .m_axis_tuser      (cur_m_axis_tuser),
    .m_axis_tlast      (cur_m_axis_tlast),
    .m_axis_tvalid     (cur_m_axis_tvalid),
    .sb_busy           (cur_sb_busy),
    .sb_frame_done     (cur_sb_frame_done),
    .sb_error          (cur_sb_error),
    .scan_out          (cur_scan_out),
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

endmodule
