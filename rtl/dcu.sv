// Drift compensation unit for one thermal sensor channel.
module dcu
  import dcu_pkg::*;
#(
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

  localparam int unsigned PIX = 8 / LANES;   // pixels of a beat per lane

  // LANE COUNT
  // Only 8 lanes (a pixel a lane) and 4 lanes (two pixels a lane) map every pixel of a beat.
  if (LANES != 8 && LANES != 4) begin : g_lanes_unsupported
    $error("dcu: LANES = %0d is not built; use 8 or 4", LANES);
  end

  // CLOCKS AND RESETS
  logic clk_always;
  logic clk_reader;
  logic clk_west;
  logic clk_centre;
  logic clk_east;
  logic clk_basis;
  logic clk_drift;
  logic rst_core;
  logic rst_core_next;
  logic rst_tel;
  logic lane_clock_on;
  logic basis_clock_on;
  logic basis_request;
  logic drift_clock_on;
  logic unit_clock_on;
  logic telemetry_request;

  // The always-on gate is never disabled. It carries the registers that
  // follow the ports and the telemetry crossing in idle, and uses the same
  // cell as the other gates so that the tree balances it like them.
  dcu_icg u_icg_always (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_always)
  );

  // The telemetry reader has a gate of its own, so that a word that arrives
  // in idle wakes only the reader and not the three unit branches.
  dcu_icg u_icg_reader (
    .clk         (clk_core),
    .enable      (unit_clock_on | telemetry_request),
    .test_enable (scan_en),
    .gated_clk   (clk_reader)
  );

  dcu_icg u_icg_west (
    .clk         (clk_core),
    .enable      (unit_clock_on),
    .test_enable (scan_en),
    .gated_clk   (clk_west)
  );

  dcu_icg u_icg_centre (
    .clk         (clk_core),
    .enable      (unit_clock_on),
    .test_enable (scan_en),
    .gated_clk   (clk_centre)
  );

  dcu_icg u_icg_east (
    .clk         (clk_core),
    .enable      (unit_clock_on),
    .test_enable (scan_en),
    .gated_clk   (clk_east)
  );

  dcu_icg u_icg_basis (
    .clk         (clk_core),
    .enable      (basis_clock_on | basis_request | rst_core),
    .test_enable (scan_en),
    .gated_clk   (clk_basis)
  );

  dcu_icg u_icg_drift (
    .clk         (clk_core),
    .enable      (drift_clock_on | rst_core),
    .test_enable (scan_en),
    .gated_clk   (clk_drift)
  );

  dcu_reset_sync u_reset_core (
    .clk       (clk_always),
    .rst_n     (rst_core_n),
    .rst       (rst_core),
    .rst_next  (rst_core_next)
  );

  dcu_reset_sync u_reset_tel (
    .clk       (clk_tel),
    .rst_n     (rst_tel_n),
    .rst       (rst_tel),
    .rst_next  ()
  );

  // SCAN PORTS
  // Chains are stitched after the floorplan, so the RTL leaves them open.
  assign scan_out = '0;

  // INPUT STAGE
  logic        decode_valid;
  beat_t       decode_beat;
  logic        stop;
  logic        seq_idle;
  logic        seq_ready;
  logic        seq_resumed;
  logic        start_waiting;
  logic        frame_begin;
  logic        frame_last;
  logic        frame_short;
  logic        error_flag;
  logic [7:0]  error_code;

  logic ingress_request;

  dcu_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk           (clk_west),
    .clk_always    (clk_always),
    .rst           (rst_core),
    .rst_next      (rst_core_next),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .stop          (stop),
    .seq_idle      (seq_idle),
    .seq_ready     (seq_ready),
    .seq_resumed   (seq_resumed),
    .start_waiting (start_waiting),
    .frame_begin   (frame_begin),
    .frame_last    (frame_last),
    .frame_short   (frame_short),
    .decode_valid  (decode_valid),
    .decode_beat   (decode_beat),
    .error_flag    (error_flag),
    .error_code    (error_code),
    .sb_error      (sb_error),
    .clock_request (ingress_request)
  );

  // DISTRIBUTION
  logic  config_valid;
  beat_t config_beat;
  logic  lane_valid;
  beat_t lane_beat;

  dcu_bus_pipe #(
    .WIDTH      ($bits(beat_t)),
    .STAGES     (2),
    .GROUP_BITS (16)
  ) u_dist (
    .clk       (clk_west),
    .rst       (rst_core),
    .in_valid  (decode_valid),
    .in_data   (decode_beat),
    .tap_valid (config_valid),
    .tap_data  (config_beat),
    .out_valid (lane_valid),
    .out_data  (lane_beat)
  );

  // Beat fields that pass the lane stages outside the gated lane clocks
  logic [3:0] align_in;
  logic [3:0] align_out;
  logic       align_tap_valid;
  logic       align_valid;
  logic       pixel_valid;

  assign pixel_valid = lane_valid & (lane_beat.kind == KIND_PIXEL);
  assign align_in    = {pixel_valid, lane_beat.user, lane_beat.last};

  dcu_bus_pipe #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_align (
    .clk       (clk_centre),
    .rst       (rst_core),
    .in_valid  (lane_valid),
    .in_data   (align_in),
    .tap_valid (align_tap_valid),
    .tap_data  (),
    .out_valid (align_valid),
    .out_data  (align_out)
  );

  // BASIS UNIT
  logic               basis_start;
  logic               basis_lookahead;
  logic               basis_commit;
  logic signed [11:0] term1;
  logic        [10:0] term2;
  logic signed [11:0] term3;
  logic signed [11:0] frame_term1;
  logic        [10:0] frame_term2;
  logic signed [11:0] frame_term3;
  logic        [13:0] temp_die;
  logic        [13:0] temp_housing;
  logic        [13:0] reg_die_ref;
  logic        [13:0] reg_housing_ref;
  logic        [6:0]  reg_filter;

  dcu_basis u_basis (
    .clk           (clk_basis),
    .rst           (rst_core),
    .start         (basis_start),
    .lookahead     (basis_lookahead),
    .commit        (basis_commit),
    .temp_die      (temp_die),
    .temp_housing  (temp_housing),
    .die_ref       (reg_die_ref),
    .housing_ref   (reg_housing_ref),
    .filter        (reg_filter),
    .term1         (term1),
    .term2         (term2),
    .term3         (term3),
    .frame_term1   (frame_term1),
    .frame_term2   (frame_term2),
    .frame_term3   (frame_term3),
    .clock_request (basis_request)
  );

  // TELEMETRY
  logic shutter_pending;
  logic shutter_consume;

  dcu_telemetry u_telemetry (
    .clk_tel         (clk_tel),
    .rst_tel         (rst_tel),
    .tel_data        (tel_data),
    .tel_valid       (tel_valid),
    .clk_core        (clk_reader),
    .clk_always      (clk_always),
    .rst_core        (rst_core),
    .temp_die        (temp_die),
    .temp_housing    (temp_housing),
    .shutter_pending (shutter_pending),
    .shutter_consume (shutter_consume),
    .clock_request   (telemetry_request)
  );

  // LANES
  access_t           access;
  logic              fill_start;
  logic              fill_enable;
  logic [7:0]        snap_edge_thr;
  logic [7:0][38:0]  coef_word;
  logic [7:0][63:0]  col_word;
  logic [LANES-1:0][PIX*16-1:0] lane_y;
  logic [LANES-1:0][15:0]       lane_last_y;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic clk_lane;
    logic [15:0] left_y;

    dcu_icg u_icg (
      .clk         (clk_core),
      .enable      (lane_clock_on | rst_core),
      .test_enable (scan_en),
      .gated_clk   (clk_lane)
    );

    // Lane 0 takes lane LANES-1 and keeps its value of the previous beat.
    assign left_y = lane_last_y[(k + LANES - 1) % LANES];

    dcu_lane #(
      .LANES (LANES),
      .LANE  (k)
    ) u_lane (
      .clk              (clk_lane),
      .rst              (rst_core),
      .test_mode        (test_mode),
      .pixel_valid      (pixel_valid),
      .pixels           (lane_beat.data[k*PIX*16 +: PIX*16]),
      .entry            (lane_beat.entry),
      .row              (lane_beat.row),
      .left_y           (left_y),
      .y                (lane_y[k]),
      .last_y           (lane_last_y[k]),
      .fill_start       (fill_start),
      .fill_enable      (fill_enable),
      .restart_accepted (frame_short),
      .term1            (term1),
      .term2            (term2),
      .term3            (term3),
      .edge_thr         (snap_edge_thr),
      .access           (access),
      .coef_word        (coef_word[k*PIX +: PIX]),
      .col_word         (col_word[k*PIX +: PIX])
    );
  end

  // GATHERING
  out_beat_t gather_in;
  logic      gather_tap_valid;
  logic      gather_valid;
  out_beat_t gather_beat;

  assign gather_in.data = align_out[3] ? lane_y : '0;
  assign gather_in.user = align_out[2:1];
  assign gather_in.last = align_out[0];

  dcu_bus_pipe #(
    .WIDTH  ($bits(out_beat_t)),
    .STAGES (2)
  ) u_gather (
    .clk       (clk_east),
    .rst       (rst_core),
    .in_valid  (align_valid),
    .in_data   (gather_in),
    .tap_valid (gather_tap_valid),
    .tap_data  (),
    .out_valid (gather_valid),
    .out_data  (gather_beat)
  );

  // DRIFT ESTIMATOR
  logic        drift_start;
  logic        drift_done;
  logic        drift_calibrated;
  logic        snap_scene_en;
  logic        snap_blend_en;
  logic [15:0] snap_blind_level;
  logic [16:0] snap_gains;
  logic        shutter_frame;
  logic        calibration_valid;
  logic        drift_read;
  logic [2:0]  drift_read_slot;
  logic [5:0]  drift_read_entry;
  logic        drift_write;
  logic [2:0]  drift_write_slot;
  logic [5:0]  drift_write_entry;
  logic [63:0] drift_write_data;
  logic        drift_write_residual;
  logic [63:0] table_data;

  dcu_drift u_drift (
    .clk               (clk_drift),
    .rst               (rst_core),
    .start             (drift_start),
    .scene_en          (snap_scene_en),
    .blend_en          (snap_blend_en),
    .blind_level       (snap_blind_level),
    .gains             (snap_gains),
    .shutter_frame     (shutter_frame),
    .calibration_valid (calibration_valid),
    .read              (drift_read),
    .read_slot         (drift_read_slot),
    .read_entry        (drift_read_entry),
    .read_data         (table_data),
    .write             (drift_write),
    .write_slot        (drift_write_slot),
    .write_entry       (drift_write_entry),
    .write_data        (drift_write_data),
    .write_residual    (drift_write_residual),
    .done              (drift_done),
    .calibrated        (drift_calibrated)
  );

  // CONFIGURATION
  logic         response_valid;
  logic [127:0] response_data;
  logic         config_request;

  dcu_config #(
    .LANES (LANES)
  ) u_config (
    .clk                  (clk_centre),
    .rst                  (rst_core),
    .beat_valid           (config_valid),
    .beat                 (config_beat),
    .start_waiting        (start_waiting),
    .frame_begin          (frame_begin),
    .frame_last           (frame_last),
    .frame_short          (frame_short),
    .seq_idle             (seq_idle),
    .seq_ready            (seq_ready),
    .seq_resumed          (seq_resumed),
    .error_flag           (error_flag),
    .error_code           (error_code),
    .lane_clock_on        (lane_clock_on),
    .basis_clock_on       (basis_clock_on),
    .drift_clock_on       (drift_clock_on),
    .basis_start          (basis_start),
    .basis_lookahead      (basis_lookahead),
    .basis_commit         (basis_commit),
    .fill_start           (fill_start),
    .fill_enable          (fill_enable),
    .drift_start          (drift_start),
    .drift_done           (drift_done),
    .drift_calibrated     (drift_calibrated),
    .frame_term1          (frame_term1),
    .frame_term2          (frame_term2),
    .frame_term3          (frame_term3),
    .temp_die             (temp_die),
    .temp_housing         (temp_housing),
    .shutter_pending      (shutter_pending),
    .shutter_consume      (shutter_consume),
    .shutter_frame        (shutter_frame),
    .calibration_valid    (calibration_valid),
    .reg_die_ref          (reg_die_ref),
    .reg_housing_ref      (reg_housing_ref),
    .reg_filter           (reg_filter),
    .snap_edge_thr        (snap_edge_thr),
    .snap_scene_en        (snap_scene_en),
    .snap_blend_en        (snap_blend_en),
    .snap_blind_level     (snap_blind_level),
    .snap_gains           (snap_gains),
    .drift_read           (drift_read),
    .drift_read_slot      (drift_read_slot),
    .drift_read_entry     (drift_read_entry),
    .drift_write          (drift_write),
    .drift_write_slot     (drift_write_slot),
    .drift_write_entry    (drift_write_entry),
    .drift_write_data     (drift_write_data),
    .drift_write_residual (drift_write_residual),
    .table_data           (table_data),
    .access               (access),
    .coef_word            (coef_word),
    .col_word             (col_word),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .sb_busy              (sb_busy),
    .sb_frame_done        (sb_frame_done),
    .clock_request        (config_request)
  );

  // OUTPUT STAGE
  logic egress_request;

  dcu_egress u_egress (
    .clk            (clk_east),
    .clk_always     (clk_always),
    .rst            (rst_core),
    .in_valid       (gather_valid),
    .in_beat        (gather_beat),
    .response_valid (response_valid),
    .response_data  (response_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .stop           (stop),
    .clock_request  (egress_request)
  );

  // UNIT CLOCK ENABLE
  // The west, centre and east gates open when any register behind them
  // changes at the next edge, so the enable depends on register outputs
  // only. The bus pipes ask for each stage that holds a beat. The reader
  // also runs whenever the units do, since arming clears its shutter flag.
  assign unit_clock_on = rst_core | ingress_request | config_request | egress_request
                       | config_valid | lane_valid | align_tap_valid | align_valid
                       | gather_tap_valid | gather_valid;

  // CHECKS
  // Every beat that leaves the decode register reaches the output stage six
  // cycles later, and a response meets its request beat there. The checks
  // wait for a reset, because a random start state need not meet them, and
  // the two-edge history masks the first edges, where the reset tree itself
  // is still random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_centre) begin
    if (rst_core)
      reset_seen <= 1'b1;
  end

  a_fixed_pipe : assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0 || reset_seen !== 1'b1)
                                  ($past(reset_seen, 2) && $past(decode_valid, 6)) |-> gather_valid);
  a_response_meets_beat : assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0 || reset_seen !== 1'b1)
                                           ($past(reset_seen, 2) && response_valid) |=> gather_valid);

  // Arming from idle waits until no configuration beat is left ahead of the
  // configuration unit, so that the snapshot and STATUS keep stream order.
  a_arm_in_order : assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0 || reset_seen !== 1'b1)
                                    ($past(reset_seen, 2) && seq_idle && shutter_consume)
                                    |-> !(decode_valid || config_valid));

endmodule
