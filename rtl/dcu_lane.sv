// One lane: run-ahead offsets, pixel correction and column statistics.
module dcu_lane
  import dcu_pkg::*;
#(
  parameter int unsigned LANES = 8,
  parameter int unsigned LANE  = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,

  input  logic                      pixel_valid,
  input  logic [8/LANES*16-1:0]     pixels,
  input  logic [5:0]                entry,
  input  logic [1:0]                row,
  input  logic [15:0]               left_y,       // last pixel of the lane to the left
  output logic [8/LANES*16-1:0]     y,
  output logic [15:0]               last_y,

  input  logic                      fill_start,
  input  logic                      fill_enable,
  input  logic                      restart_accepted,   // start marker inside a frame taken at the last edge
  input  logic signed [11:0]        term1,
  input  logic        [10:0]        term2,
  input  logic signed [11:0]        term3,
  input  logic [7:0]                edge_thr,

  input  access_t                   access,
  output logic [8/LANES-1:0][38:0]  coef_word,
  output logic [8/LANES-1:0][63:0]  col_word
);

  localparam int unsigned PIX   = 8 / LANES;
  localparam int unsigned BANKS = 5 * PIX;
  localparam int unsigned DEPTH = 8;           // run-ahead queue entries

  // MACRO PINS
  logic        bank_enable  [BANKS];
  logic        bank_write   [BANKS];
  logic [10:0] bank_address [BANKS];
  logic [38:0] bank_wdata   [BANKS];
  logic [38:0] bank_rdata   [BANKS];

  logic        table_read          [PIX];
  logic [5:0]  table_read_address  [PIX];
  logic [63:0] table_rdata         [PIX];
  logic        table_write         [PIX];
  logic [5:0]  table_write_address [PIX];
  logic [63:0] table_wdata         [PIX];
  logic [63:0] table_wmask         [PIX];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dcu_coef_bank u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_wdata[b]),
      .read_data  (bank_rdata[b])
    );
  end

  for (genvar t = 0; t < PIX; t++) begin : g_table
    dcu_col_table u_table (
      .clk           (clk),
      .test_mode     (test_mode),
      .read          (table_read[t]),
      .read_address  (table_read_address[t]),
      .read_data     (table_rdata[t]),
      .write         (table_write[t]),
      .write_address (table_write_address[t]),
      .write_data    (table_wdata[t]),
      .write_mask    (table_wmask[t])
    );
  end

  // FRAME CONSTANTS
  // Local copies keep the wires from the basis unit out of the multiply and
  // compare stages. The terms are copied at the fill start, and at the edge
  // after a start marker, when they hold the pass that the marker commits.
  // The marker's notice crosses from the input stage straight into the
  // enable, so that the product stage has the new terms at the second edge
  // after the marker without a select in front of the multipliers.
  logic               evaluate;                // index 0 in the product stage
  logic signed [11:0] t1;
  logic        [10:0] t2;
  logic signed [11:0] t3;
  logic        [7:0]  threshold;

  always_ff @(posedge clk) begin
    if (rst)
      evaluate <= 1'b0;
    else
      evaluate <= restart_accepted;
  end

  always_ff @(posedge clk) begin
    if (fill_start | restart_accepted) begin
      t1 <= term1;
      t2 <= term2;
      t3 <= term3;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start | evaluate)
      threshold <= edge_thr;
  end

  // FILLER CONTROL
  // One index sequence serves every slot of the lane, because the slots
  // take the pixels of the same beat.
  logic        issue;
  logic        pop;
  logic        restart_row;                    // beat 0 of a frame opened inside a frame
  logic        restart;
  logic        restarted;                      // restart beat taken at the last edge
  logic        first_pending;                  // index 0 not yet read by the fill
  logic        f3_evaluated;
  logic [3:0]  pending;                        // issued and not yet consumed
  logic [13:0] next_index;
  logic [5:0]  next_entry;
  logic        f0_valid;
  logic [13:0] f0_index;
  logic [5:0]  f0_entry;
  logic        f1_valid;
  logic        f2_valid;
  logic        f3_valid;
  logic [2:0]  queue_write_pointer;
  logic [2:0]  queue_read_pointer;
  logic [3:0]  queue_count;

  assign pop     = pixel_valid;
  assign restart_row = (row == ROW_RESTART);
  assign restart     = pop & restart_row;
  assign issue       = fill_enable & ~fill_start & ((pending - {3'd0, pop}) < 4'(DEPTH))
                     & (next_index < 14'(BEATS_PER_FRAME));

  // A restart beat reaches the subtract stage four edges after its
  // acceptance, too early for the filler. The lane keeps the coefficient
  // word and residual of index 0 from the fill instead, and the product and
  // sum stages take them with the new terms at the second and third edges
  // after the marker, the sum going straight to the head register; the
  // filler's own entry in those stages is discarded with the queue. The
  // queue then fills again from index 1. The refill starts one edge after
  // the restart beat, from a register, so that the valid flag's wide fanout
  // stays out of the filler's controls; no beat follows the restart beat
  // that closely.
  always_ff @(posedge clk) begin
    if (rst)
      restarted <= 1'b0;
    else
      restarted <= restart;
  end

  always_ff @(posedge clk) begin
    if (rst | fill_start | restarted) begin
      pending    <= '0;
      next_index <= restarted ? 14'd1 : 14'd0;
      next_entry <= restarted ? 6'd1 : 6'd0;
      f0_valid   <= 1'b0;
      f1_valid   <= 1'b0;
      f2_valid   <= 1'b0;
      f3_valid   <= 1'b0;
    end else begin
      pending  <= pending + {3'd0, issue} - {3'd0, pop};
      f0_valid <= issue;
      f1_valid <= f0_valid;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      if (issue) begin
        next_index <= next_index + 14'd1;
        next_entry <= (next_entry == 6'(BEATS_PER_ROW - 1)) ? 6'd0 : next_entry + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      f0_index <= next_index;
      f0_entry <= next_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | fill_start)
      first_pending <= 1'b1;
    else if (f2_valid)
      first_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      f3_evaluated <= 1'b0;
    else
      f3_evaluated <= evaluate;
  end

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    if (rst | fill_start | restarted) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
    end else begin
      if (f3_valid)
        queue_write_pointer <= queue_write_pointer + 3'd1;
      if (pop)
        queue_read_pointer <= queue_read_pointer + 3'd1;
      queue_count <= queue_count + {3'd0, f3_valid} - {3'd0, pop};
    end
  end

  logic [2:0] next_read_pointer;
  logic       head_bypass;

  assign next_read_pointer = queue_read_pointer + {2'd0, pop};
  assign head_bypass       = f3_valid & (queue_write_pointer == next_read_pointer);

  // ACCESS DECODE FOR THE STORE
  logic [PIX-1:0] access_coef_hit;
  logic [PIX-1:0] access_read_hit;
  logic [PIX-1:0] access_write_hit;

  // SLOTS
  logic [PIX-1:0][15:0] slot_y;

  for (genvar j = 0; j < PIX; j++) begin : g_slot
    localparam logic [2:0] SLOT = 3'(LANE * PIX + j);

    // Access fields for this slot
    logic [2:0]  hit;
    logic [2:0]  access_bank;
    logic [10:0] access_address;
    logic [38:0] access_data;

    always_comb begin
      access_bank    = '0;
      access_address = '0;
      access_data    = '0;
      for (int i = 0; i < 3; i++) begin
        hit[i] = access.coef_valid[i] & (access.coef_slot[i] == SLOT);
        access_bank    = access_bank    | (hit[i] ? access.coef_bank[i]    : 3'd0);
        access_address = access_address | (hit[i] ? access.coef_address[i] : 11'd0);
        access_data    = access_data    | (hit[i] ? access.coef_data[i]    : 39'd0);
      end
    end

    assign access_coef_hit[j]  = |hit;
    assign access_read_hit[j]  = access.read & (access.read_slot == SLOT);
    assign access_write_hit[j] = access.write & (access.write_slot == SLOT);

    // Bank pins
    for (genvar i = 0; i < 5; i++) begin : g_pins
      assign bank_enable[5*j+i]  = access_coef_hit[j] ? (access_bank == 3'(i))
                                                      : (f0_valid & (f0_index[13:11] == 3'(i)));
      assign bank_write[5*j+i]   = access_coef_hit[j] & access.coef_write;
      assign bank_address[5*j+i] = access_coef_hit[j] ? access_address : f0_index[10:0];
      assign bank_wdata[5*j+i]   = access_data;
    end

    // Coefficient read, five-way select
    logic        f1_coef_read;
    logic        f1_table_read;
    logic [2:0]  f1_select;
    logic [38:0] f2_coef;
    logic [38:0] first_coef;                 // kept from the fill of index 0
    logic [9:0]  first_r4;
    logic [63:0] f2_col;

    always_ff @(posedge clk) begin
      if (rst) begin
        f1_coef_read  <= 1'b0;
        f1_table_read <= 1'b0;
      end else begin
        f1_coef_read  <= (access_coef_hit[j] & ~access.coef_write) | f0_valid;
        f1_table_read <= access_read_hit[j] | f0_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (access_coef_hit[j])
        f1_select <= access_bank;
      else if (f0_valid)
        f1_select <= f0_index[13:11];
    end

    // The marker's notice puts the kept word of index 0 into the product
    // stage's input, so that the multipliers see no select.
    always_ff @(posedge clk) begin
      if (restart_accepted) begin
        f2_coef <= first_coef;
      end else if (f1_coef_read) begin
        case (f1_select)
          3'd0:    f2_coef <= bank_rdata[5*j+0];
          3'd1:    f2_coef <= bank_rdata[5*j+1];
          3'd2:    f2_coef <= bank_rdata[5*j+2];
          3'd3:    f2_coef <= bank_rdata[5*j+3];
          default: f2_coef <= bank_rdata[5*j+4];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (f1_table_read)
        f2_col <= table_rdata[j];
    end

    assign coef_word[j] = f2_coef;
    assign col_word[j]  = f2_col;

    // Index 0
    always_ff @(posedge clk) begin
      if (f2_valid & first_pending) begin
        first_coef <= f2_coef;
        first_r4   <= f2_col[13:4];
      end
    end

    // Products
    logic signed [11:0] c0;
    logic signed [8:0]  c1;
    logic signed [8:0]  c2;
    logic signed [8:0]  c3;
    logic signed [11:0] t2_signed;
    logic signed [20:0] f3_p1;
    logic signed [20:0] f3_p2;
    logic signed [20:0] f3_p3;
    logic signed [11:0] f3_c0;
    logic signed [9:0]  f3_r4;
    logic [49:0]        f3_stats;

    assign c0        = f2_coef[38:27];
    assign c1        = f2_coef[26:18];
    assign c2        = f2_coef[17:9];
    assign c3        = f2_coef[8:0];
    assign t2_signed = {1'b0, t2};

    always_ff @(posedge clk) begin
      if (f2_valid | evaluate) begin
        f3_p1    <= c1 * t1;
        f3_p2    <= c2 * t2_signed;
        f3_p3    <= c3 * t3;
        f3_c0    <= c0;
        f3_r4    <= evaluate ? first_r4 : f2_col[13:4];
        f3_stats <= f2_col[63:14];
      end
    end

    // Offset sums
    // Adding C0 << 8 and (R >> 4) << 6 before the shift by 6 gives exactly
    // (C0 << 2) + (P >> 6), and that minus the residual term, in one adder each.
    logic signed [24:0] sum;
    logic signed [24:0] sum_r;
    logic signed [17:0] offset;
    logic signed [18:0] offset_r;

    assign sum      = {{5{f3_c0[11]}}, f3_c0, 8'd0}
                    + {{4{f3_p1[20]}}, f3_p1}
                    + {{4{f3_p2[20]}}, f3_p2}
                    + {{4{f3_p3[20]}}, f3_p3};
    assign sum_r    = sum + {{9{f3_r4[9]}}, f3_r4, 6'd0};
    assign offset   = sum[23:6];
    assign offset_r = sum_r[24:6];

    // Queue
    logic signed [17:0] queue_offset   [DEPTH];
    logic signed [18:0] queue_offset_r [DEPTH];
    logic [49:0]        queue_stats    [DEPTH];

    always_ff @(posedge clk) begin
      if (f3_valid) begin
        queue_offset[queue_write_pointer]   <= offset;
        queue_offset_r[queue_write_pointer] <= offset_r;
        queue_stats[queue_write_pointer]    <= f3_stats;
      end
    end

    // Head register
    // The entry that the next pixel takes is registered ahead, so that the
    // queue select stays out of the subtract stage. A write into an empty
    // queue passes straight to the head, and so do the restart beat's
    // offsets, which the sum stage forms at the edge before that beat.
    logic signed [17:0] head_offset;
    logic signed [18:0] head_offset_r;
    logic [49:0]        head_stats;
    logic               head_direct;

    assign head_direct = head_bypass | f3_evaluated;

    always_ff @(posedge clk) begin
      if (pop | f3_valid | f3_evaluated) begin
        head_offset   <= head_direct ? offset   : queue_offset[next_read_pointer];
        head_offset_r <= head_direct ? offset_r : queue_offset_r[next_read_pointer];
        head_stats    <= head_direct ? f3_stats : queue_stats[next_read_pointer];
      end
    end

    // Subtract
    logic               s1_valid;
    logic signed [18:0] s1_u;
    logic signed [18:0] s1_y;
    logic [49:0]        s1_stats;
    logic [5:0]         s1_entry;
    logic [1:0]         s1_row;
    logic [15:0]        x;

    assign x = pixels[16*j +: 16];

    always_ff @(posedge clk) begin
      if (rst)
        s1_valid <= 1'b0;
      else
        s1_valid <= pop;
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        s1_u     <= $signed({3'd0, x}) - $signed({head_offset[17], head_offset});
        s1_y     <= $signed({3'd0, x}) - head_offset_r;
        s1_stats <= head_stats;
        s1_entry <= entry;
        s1_row   <= restart_row ? ROW_FIRST : row;
      end
    end

    // Saturate
    logic        s2_valid;
    logic [15:0] s2_u;
    logic [15:0] s2_y;
    logic [49:0] s2_stats;
    logic [5:0]  s2_entry;
    logic [1:0]  s2_row;

    always_ff @(posedge clk) begin
      if (rst)
        s2_valid <= 1'b0;
      else
        s2_valid <= s1_valid;
    end

    always_ff @(posedge clk) begin
      if (s1_valid) begin
        s2_u     <= s1_u[18] ? 16'd0 : (|s1_u[17:16]) ? 16'hFFFF : s1_u[15:0];
        s2_y     <= s1_y[18] ? 16'd0 : (|s1_y[17:16]) ? 16'hFFFF : s1_y[15:0];
        s2_stats <= s1_stats;
        s2_entry <= s1_entry;
        s2_row   <= s1_row;
      end
    end

    assign slot_y[j] = s2_y;

    // Left neighbour
    logic [15:0] left;

    if (j > 0) begin : g_left_inside
      assign left = slot_y[j-1];
    end else if (LANE == 0) begin : g_left_previous
      // The left neighbour of the first pixel is the previous pixel beat's last one.
      logic [15:0] previous_left;

      always_ff @(posedge clk) begin
        if (s2_valid)
          previous_left <= left_y;
      end

      assign left = previous_left;
    end else begin : g_left_lane
      assign left = left_y;
    end

    // Difference and blind sum
    logic               s3_valid;
    logic signed [16:0] s3_g;
    logic [17:0]        s3_b;
    logic [31:0]        s3_stats;     // A, N, V
    logic [5:0]         s3_entry;
    logic [1:0]         s3_row;
    logic               s3_first_column;

    always_ff @(posedge clk) begin
      if (rst)
        s3_valid <= 1'b0;
      else
        s3_valid <= s2_valid;
    end

    always_ff @(posedge clk) begin
      if (s2_valid) begin
        s3_g            <= $signed({1'b0, s2_y}) - $signed({1'b0, left});
        s3_b            <= (s2_row == ROW_FIRST) ? {2'd0, s2_u}
                         : (s2_row == ROW_BLIND) ? s2_stats[17:0] + {2'd0, s2_u}
                         :                         s2_stats[17:0];
        s3_stats        <= s2_stats[49:18];
        s3_entry        <= s2_entry;
        s3_row          <= s2_row;
        s3_first_column <= (LANE == 0) && (j == 0) && (s2_entry == 6'd0);
      end
    end

    // Edge gate
    logic               s4_valid;
    logic               s4_gate;
    logic signed [14:0] s4_g_quarter;
    logic [12:0]        s4_g_eighth;
    logic [17:0]        s4_b;
    logic [31:0]        s4_stats;
    logic [5:0]         s4_entry;
    logic [1:0]         s4_row;
    logic [16:0]        magnitude;

    assign magnitude = s3_g[16] ? 17'(-s3_g) : 17'(s3_g);

    always_ff @(posedge clk) begin
      if (rst)
        s4_valid <= 1'b0;
      else
        s4_valid <= s3_valid;
    end

    always_ff @(posedge clk) begin
      if (s3_valid) begin
        s4_gate      <= (s3_row == ROW_SCENE) & ~s3_first_column & (magnitude <= {9'd0, threshold});
        s4_g_quarter <= s3_g[16:2];
        s4_g_eighth  <= magnitude[15:3];
        s4_b         <= s3_b;
        s4_stats     <= s3_stats;
        s4_entry     <= s3_entry;
        s4_row       <= s3_row;
      end
    end

    // Accumulate
    logic signed [13:0] a_old;
    logic        [7:0]  n_old;
    logic        [9:0]  v_old;
    logic signed [15:0] a_sum;
    logic        [13:0] v_sum;
    logic signed [13:0] a_new;
    logic        [9:0]  v_new;
    logic               s5_write;
    logic [5:0]         s5_entry;
    logic [49:0]        s5_stats;

    assign a_old = s4_stats[13:0];
    assign n_old = s4_stats[21:14];
    assign v_old = s4_stats[31:22];
    assign a_sum = {{2{a_old[13]}}, a_old} + {s4_g_quarter[14], s4_g_quarter};
    assign v_sum = {4'd0, v_old} + {1'b0, s4_g_eighth};
    assign a_new = (a_sum > 16'sd8191) ? 14'sd8191 : (a_sum < -16'sd8192) ? -14'sd8192 : a_sum[13:0];
    assign v_new = (v_sum > 14'd1023) ? 10'd1023 : v_sum[9:0];

    always_ff @(posedge clk) begin
      if (rst)
        s5_write <= 1'b0;
      else
        s5_write <= s4_valid & ((s4_row != ROW_SCENE) | s4_gate);
    end

    always_ff @(posedge clk) begin
      if (s4_valid) begin
        s5_entry <= s4_entry;
        case (s4_row)
          ROW_FIRST: s5_stats <= {10'd0, 8'd0, 14'd0, s4_b};
          ROW_BLIND: s5_stats <= {s4_stats, s4_b};
          default:   s5_stats <= {v_new, n_old + 8'd1, a_new, s4_b};
        endcase
      end
    end

    // Table pins
    assign table_read[j]          = access_read_hit[j] | f0_valid;
    assign table_read_address[j]  = access_read_hit[j] ? access.read_entry : f0_entry;
    assign table_write[j]         = access_write_hit[j] | s5_write;
    assign table_write_address[j] = access_write_hit[j] ? access.write_entry : s5_entry;
    assign table_wdata[j]         = access_write_hit[j] ? access.write_data : {s5_stats, 14'd0};
    assign table_wmask[j]         = ~access_write_hit[j]                  ? {{50{1'b1}}, 14'd0}
                                  : access.write_residual                ? {50'd0, {14{1'b1}}}
                                  :                                        {64{1'b1}};

    // Column order check
    // A column word read ahead for a pixel is in flight until that pixel
    // passes the write stage, written or not. A read of a column in flight
    // would miss the last write of that column.
    logic        column_check_on = 1'b0;
    logic        s5_valid;
    logic [63:0] column_in_flight;

    always_ff @(posedge clk) begin
      if (rst)
        column_check_on <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst)
        s5_valid <= 1'b0;
      else
        s5_valid <= s4_valid;
    end

    // A restart reads columns 1 onward again while the last frame's beats
    // may still be on their way to the write stage. Row 0 takes only R from
    // those reads, which the pixel path never writes, so the check starts
    // over there as at a fill.
    always_ff @(posedge clk) begin
      if (rst | fill_start | restarted) begin
        column_in_flight <= '0;
      end else begin
        if (s5_valid)
          column_in_flight[s5_entry] <= 1'b0;
        if (f0_valid)
          column_in_flight[f0_entry] <= 1'b1;
      end
    end

    a_column_order : assert property (@(posedge clk) disable iff (rst !== 1'b0 || column_check_on !== 1'b1)
                                      f0_valid |-> !column_in_flight[f0_entry]);
  end

  assign y      = slot_y;
  assign last_y = slot_y[PIX-1];

  // CHECKS
  // The checks wait for a reset, because a random start state need not meet
  // them. The two-edge history also masks the first edges, where the reset
  // tree itself is still random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  a_queue_ready : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                   ($past(reset_seen, 2) && pop && !restart) |-> (queue_count != 4'd0));
  a_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                   $past(reset_seen, 2) |-> (queue_count <= 4'(DEPTH)));
  a_restart_head : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                    ($past(reset_seen, 2) && restart) |-> $past(f3_evaluated));
  a_restart_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                     ($past(reset_seen, 2) && restarted) |-> !pop);

endmodule
