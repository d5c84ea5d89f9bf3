// Drift estimator: after a frame, updates every column residual and the shutter calibration.
module dcu_drift
  import dcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        scene_en,
  input  logic        blend_en,
  input  logic [15:0] blind_level,
  input  logic [16:0] gains,           // KB, KS, KC, SMOOTH_LIMIT
  input  logic        shutter_frame,
  input  logic        calibration_valid,

  output logic        read,
  output logic [2:0]  read_slot,
  output logic [5:0]  read_entry,
  input  logic [63:0] read_data,

  output logic        write,
  output logic [2:0]  write_slot,
  output logic [5:0]  write_entry,
  output logic [63:0] write_data,
  output logic        write_residual,

  output logic        done,
  output logic        calibrated
);

  localparam int unsigned READ_DELAY = 4;  // request register to read data

  logic [3:0] kb;
  logic [3:0] ks;
  logic [3:0] kc;
  logic [4:0] smooth_limit;

  assign kb           = gains[3:0];
  assign ks           = gains[7:4];
  assign kc           = gains[11:8];
  assign smooth_limit = gains[16:12];

  // READ SEQUENCE
  // Each group of four columns is read after its calibration entry.
  typedef struct packed {
    logic       calibration;
    logic [1:0] column;        // slot of the column in the calibration entry
    logic [3:0] group;
    logic [2:0] table_index;
  } tag_t;

  logic       running;
  logic [2:0] table_count;
  logic [3:0] group_count;
  logic [2:0] step_count;      // 0 reads the calibration, 1 to 4 the columns
  logic       last_read;

  assign last_read = (table_count == 3'd7) & (group_count == 4'd9) & (step_count == 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      table_count <= '0;
      group_count <= '0;
      step_count  <= '0;
    end else if (start) begin
      running     <= 1'b1;
      table_count <= '0;
      group_count <= '0;
      step_count  <= '0;
    end else if (running) begin
      running <= ~last_read;
      if (step_count == 3'd4) begin
        step_count <= '0;
        if (group_count == 4'd9) begin
          group_count <= '0;
          table_count <= table_count + 3'd1;
        end else begin
          group_count <= group_count + 4'd1;
        end
      end else begin
        step_count <= step_count + 3'd1;
      end
    end
  end

  tag_t read_tag;

  always_ff @(posedge clk) begin
    if (rst)
      read <= 1'b0;
    else
      read <= running;
  end

  always_ff @(posedge clk) begin
    if (running) begin
      read_slot              <= table_count;
      read_entry             <= (step_count == 3'd0) ? 6'd40 + {2'd0, group_count}
                                                     : {group_count, 2'd0} + {4'd0, 2'(step_count - 3'd1)};
      read_tag.calibration   <= (step_count == 3'd0);
      read_tag.column        <= 2'(step_count - 3'd1);
      read_tag.group         <= group_count;
      read_tag.table_index   <= table_count;
    end
  end

  // Tag delay to the read data
  logic tag_valid [READ_DELAY];
  tag_t tag       [READ_DELAY];

  for (genvar d = 0; d < READ_DELAY; d++) begin : g_delay
    always_ff @(posedge clk) begin
      if (rst)
        tag_valid[d] <= 1'b0;
      else
        tag_valid[d] <= (d == 0) ? read : tag_valid[d-1];
    end

    always_ff @(posedge clk) begin
      if ((d == 0) ? read : tag_valid[d-1])
        tag[d] <= (d == 0) ? read_tag : tag[d-1];
    end
  end

  logic arrival;
  tag_t arrival_tag;

  assign arrival     = tag_valid[READ_DELAY-1];
  assign arrival_tag = tag[READ_DELAY-1];

  // Calibration of the group
  logic signed [13:0] calibration [4];

  always_ff @(posedge clk) begin
    if (arrival & arrival_tag.calibration) begin
      for (int s = 0; s < 4; s++)
        calibration[s] <= read_data[16*s +: 14];
    end
  end

  // STAGE 1: column word
  logic               c1_valid;
  tag_t               c1_tag;
  logic signed [13:0] c1_r;
  logic [17:0]        c1_b;
  logic signed [13:0] c1_a;
  logic [7:0]         c1_n;
  logic [9:0]         c1_v;
  logic signed [13:0] c1_k;

  always_ff @(posedge clk) begin
    if (rst)
      c1_valid <= 1'b0;
    else
      c1_valid <= arrival & ~arrival_tag.calibration;
  end

  always_ff @(posedge clk) begin
    if (arrival & ~arrival_tag.calibration) begin
      c1_tag <= arrival_tag;
      c1_r   <= read_data[13:0];
      c1_b   <= read_data[31:14];
      c1_a   <= read_data[45:32];
      c1_n   <= read_data[53:46];
      c1_v   <= read_data[63:54];
      c1_k   <= calibration[arrival_tag.column];
    end
  end

  // STAGE 2: blind difference and count exponent
  logic               c2_valid;
  tag_t               c2_tag;
  logic signed [16:0] c2_blind;
  logic [2:0]         c2_log;
  logic               c2_counted;
  logic [9:0]         c2_v;
  logic signed [13:0] c2_a;
  logic signed [13:0] c2_r;
  logic signed [13:0] c2_k;
  logic [2:0]         log_n;

  always_comb begin
    if (c1_n[7])
      log_n = 3'd7;
    else if (c1_n[6])
      log_n = 3'd6;
    else if (c1_n[5])
      log_n = 3'd5;
    else
      log_n = 3'd4;
  end

  always_ff @(posedge clk) begin
    if (rst)
      c2_valid <= 1'b0;
    else
      c2_valid <= c1_valid;
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_tag     <= c1_tag;
      c2_blind   <= $signed({1'b0, c1_b[17:2]}) - $signed({1'b0, blind_level});
      c2_log     <= log_n;
      c2_counted <= (c1_n >= 8'd16);
      c2_v       <= c1_v;
      c2_a       <= c1_a;
      c2_r       <= c1_r;
      c2_k       <= c1_k;
    end
  end

  // STAGE 3: blind residual and scene step
  logic               c3_valid;
  tag_t               c3_tag;
  logic signed [13:0] c3_rb;
  logic signed [19:0] c3_step_s;
  logic signed [13:0] c3_r;
  logic signed [13:0] c3_k;
  logic signed [20:0] blind_scaled;
  logic signed [13:0] rb;
  logic [9:0]         v_scaled;
  logic               scene_on;
  logic signed [19:0] a_scaled;
  logic [4:0]         scene_shift;
  logic signed [19:0] step_s;

  assign blind_scaled = {c2_blind, 4'd0};
  assign rb           = (blind_scaled > 21'sd8191)  ? 14'sd8191
                      : (blind_scaled < -21'sd8192) ? -14'sd8192
                      :                               blind_scaled[13:0];
  assign v_scaled     = c2_v >> c2_log;
  assign scene_on     = scene_en & c2_counted & (v_scaled <= {5'd0, smooth_limit});
  assign a_scaled     = {c2_a, 6'd0};
  assign scene_shift  = {2'd0, c2_log} + {1'b0, ks};
  assign step_s       = scene_on ? (a_scaled >>> scene_shift) : 20'sd0;

  always_ff @(posedge clk) begin
    if (rst)
      c3_valid <= 1'b0;
    else
      c3_valid <= c2_valid;
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      c3_tag    <= c2_tag;
      c3_rb     <= rb;
      c3_step_s <= step_s;
      c3_r      <= c2_r;
      c3_k      <= c2_k;
    end
  end

  // STAGE 4: blind error
  logic               c4_valid;
  tag_t               c4_tag;
  logic signed [14:0] c4_error;
  logic signed [19:0] c4_step_s;
  logic signed [13:0] c4_r;
  logic signed [13:0] c4_k;

  always_ff @(posedge clk) begin
    if (rst)
      c4_valid <= 1'b0;
    else
      c4_valid <= c3_valid;
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      c4_tag    <= c3_tag;
      c4_error  <= {c3_rb[13], c3_rb} - {c3_r[13], c3_r};
      c4_step_s <= c3_step_s;
      c4_r      <= c3_r;
      c4_k      <= c3_k;
    end
  end

  // STAGE 4B: blind step
  logic               c4b_valid;
  tag_t               c4b_tag;
  logic signed [14:0] c4b_step_b;
  logic signed [19:0] c4b_step_s;
  logic signed [13:0] c4b_r;
  logic signed [13:0] c4b_k;

  always_ff @(posedge clk) begin
    if (rst)
      c4b_valid <= 1'b0;
    else
      c4b_valid <= c4_valid;
  end

  always_ff @(posedge clk) begin
    if (c4_valid) begin
      c4b_tag    <= c4_tag;
      c4b_step_b <= c4_error >>> kb;
      c4b_step_s <= c4_step_s;
      c4b_r      <= c4_r;
      c4b_k      <= c4_k;
    end
  end

  // STAGE 5: first residual
  logic               c5_valid;
  tag_t               c5_tag;
  logic signed [13:0] c5_r1;
  logic signed [13:0] c5_k;
  logic signed [21:0] r1_sum;

  assign r1_sum = {{8{c4b_r[13]}}, c4b_r} + {{7{c4b_step_b[14]}}, c4b_step_b} + {{2{c4b_step_s[19]}}, c4b_step_s};

  always_ff @(posedge clk) begin
    if (rst)
      c5_valid <= 1'b0;
    else
      c5_valid <= c4b_valid;
  end

  always_ff @(posedge clk) begin
    if (c4b_valid) begin
      c5_tag <= c4b_tag;
      c5_r1  <= (r1_sum > 22'sd8191) ? 14'sd8191 : (r1_sum < -22'sd8192) ? -14'sd8192 : r1_sum[13:0];
      c5_k   <= c4b_k;
    end
  end

  // STAGE 6: blend toward the calibration
  logic               c6_valid;
  tag_t               c6_tag;
  logic signed [13:0] c6_r1;
  logic signed [15:0] c6_r2_sum;
  logic               blend;
  logic signed [14:0] calibration_error;
  logic signed [14:0] blend_step;

  assign blend             = blend_en & calibration_valid & ~shutter_frame;
  assign calibration_error = {c5_k[13], c5_k} - {c5_r1[13], c5_r1};
  assign blend_step        = blend ? (calibration_error >>> kc) : 15'sd0;

  always_ff @(posedge clk) begin
    if (rst)
      c6_valid <= 1'b0;
    else
      c6_valid <= c5_valid;
  end

  always_ff @(posedge clk) begin
    if (c5_valid) begin
      c6_tag    <= c5_tag;
      c6_r1     <= c5_r1;
      c6_r2_sum <= {{2{c5_r1[13]}}, c5_r1} + {blend_step[14], blend_step};
    end
  end

  // WRITES
  // A calibration write waits one cycle, which the next group's calibration
  // read leaves free on the write port.
  logic signed [13:0] r2;
  logic signed [13:0] new_calibration [4];
  logic               calibration_pending;
  logic [2:0]         calibration_slot;
  logic [3:0]         calibration_group;

  assign r2 = (c6_r2_sum > 16'sd8191) ? 14'sd8191 : (c6_r2_sum < -16'sd8192) ? -14'sd8192 : c6_r2_sum[13:0];

  always_ff @(posedge clk) begin
    if (c6_valid & shutter_frame)
      new_calibration[c6_tag.column] <= c6_r1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write               <= 1'b0;
      calibration_pending <= 1'b0;
    end else begin
      write               <= c6_valid | calibration_pending;
      calibration_pending <= c6_valid & shutter_frame & (c6_tag.column == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (c6_valid & shutter_frame & (c6_tag.column == 2'd3)) begin
      calibration_slot  <= c6_tag.table_index;
      calibration_group <= c6_tag.group;
    end
  end

  always_ff @(posedge clk) begin
    if (c6_valid) begin
      write_slot  <= c6_tag.table_index;
      write_entry <= {c6_tag.group, 2'd0} + {4'd0, c6_tag.column};
      write_data  <= {50'd0, r2};
      write_residual <= 1'b1;
    end else if (calibration_pending) begin
      write_slot  <= calibration_slot;
      write_entry <= 6'd40 + {2'd0, calibration_group};
      write_data  <= {2'd0, new_calibration[3], 2'd0, new_calibration[2],
                      2'd0, new_calibration[1], 2'd0, new_calibration[0]};
      write_residual <= 1'b0;
    end
  end

  // COMPLETION
  logic busy;
  logic busy_last;

  assign busy = running | read | tag_valid[0] | tag_valid[1] | tag_valid[2] | tag_valid[3]
              | c1_valid | c2_valid | c3_valid | c4_valid | c4b_valid | c5_valid | c6_valid
              | calibration_pending | write;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_last  <= 1'b0;
      done       <= 1'b0;
      calibrated <= 1'b0;
    end else begin
      busy_last  <= busy | start;
      done       <= busy_last & ~busy & ~start;
      calibrated <= busy_last & ~busy & ~start & shutter_frame;
    end
  end

  // CHECKS
  // The checks wait for a reset, because a random start state need not meet
  // them. The two-edge history also masks the first edges, where the reset
  // tree itself is still random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  a_calibration_slot_free : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                             ($past(reset_seen, 2) && calibration_pending) |-> ~c6_valid);

endmodule
