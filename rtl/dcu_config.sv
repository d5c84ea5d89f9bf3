// Configuration: registers, packet access, responses and frame sequencing.
module dcu_config
  import dcu_pkg::*;
#(
  parameter int unsigned LANES = 8
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                beat_valid,
  input  beat_t               beat,

  input  logic                start_waiting,
  input  logic                frame_begin,
  input  logic                frame_last,
  input  logic                frame_short,
  output logic                seq_idle,
  output logic                seq_ready,
  output logic                seq_resumed,
  input  logic                error_flag,
  input  logic [7:0]          error_code,

  output logic                lane_clock_on,
  output logic                basis_clock_on,
  output logic                drift_clock_on,
  output logic                basis_start,
  output logic                basis_lookahead,
  output logic                basis_commit,
  output logic                fill_start,
  output logic                fill_enable,
  output logic                drift_start,
  input  logic                drift_done,
  input  logic                drift_calibrated,

  input  logic signed [11:0]  frame_term1,
  input  logic        [10:0]  frame_term2,
  input  logic signed [11:0]  frame_term3,
  input  logic        [13:0]  temp_die,
  input  logic        [13:0]  temp_housing,
  input  logic                shutter_pending,
  output logic                shutter_consume,
  output logic                shutter_frame,
  output logic                calibration_valid,

  output logic [13:0]         reg_die_ref,
  output logic [13:0]         reg_housing_ref,
  output logic [6:0]          reg_filter,
  output logic [7:0]          snap_edge_thr,
  output logic                snap_scene_en,
  output logic                snap_blend_en,
  output logic [15:0]         snap_blind_level,
  output logic [16:0]         snap_gains,

  input  logic                drift_read,
  input  logic [2:0]          drift_read_slot,
  input  logic [5:0]          drift_read_entry,
  input  logic                drift_write,
  input  logic [2:0]          drift_write_slot,
  input  logic [5:0]          drift_write_entry,
  input  logic [63:0]         drift_write_data,
  input  logic                drift_write_residual,
  output logic [63:0]         table_data,

  output access_t             access,
  input  logic [7:0][38:0]    coef_word,
  input  logic [7:0][63:0]    col_word,

  output logic                response_valid,
  output logic [127:0]        response_data,

  output logic                sb_busy,
  output logic                sb_frame_done,
  output logic                clock_request     // work for the gated clock at the next edge
);

  // SEQUENCER
  typedef enum logic [2:0] {
    S_IDLE,
    S_ARMING,
    S_READY,
    S_FRAME,
    S_DRAIN,
    S_DRIFT,
    S_RESUME
  } state_t;

  localparam logic [5:0] ARM_BASIS = 6'd2;    // basis unit starts
  localparam logic [5:0] ARM_COMMIT = 6'd10;  // terms published, filters step
  localparam logic [5:0] ARM_FILL  = 6'd12;   // lanes start filling
  localparam logic [5:0] ARM_END   = 6'd31;   // queues full
  localparam logic [5:0] DRAIN_END = 6'd15;   // last statistics written
  localparam logic [5:0] RESUME_END = 6'd15;  // queues full again after a restart

  state_t     state;
  state_t     state_next;
  logic [5:0] phase;
  logic       drift_en;
  logic       enter_arming;
  logic       restart_arming;
  logic       snapshot;
  logic       frame_complete;

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE:   if (start_waiting)     state_next = S_ARMING;
      S_ARMING: if (phase == ARM_END)  state_next = S_READY;
      S_READY:  if (frame_begin)       state_next = S_FRAME;
      S_FRAME: begin
        if (frame_last)
          state_next = S_DRAIN;
        else if (frame_short)
          state_next = S_RESUME;
      end
      S_DRAIN: begin
        if (phase == DRAIN_END)
          state_next = drift_en ? S_DRIFT : S_IDLE;
      end
      S_DRIFT:  if (drift_done)        state_next = S_IDLE;
      S_RESUME: if (phase == RESUME_END) state_next = S_FRAME;
      default:                         state_next = S_IDLE;
    endcase
  end

  assign enter_arming   = (state_next == S_ARMING) & (state != S_ARMING);
  assign restart_arming = (state == S_FRAME) & frame_short;
  assign snapshot       = enter_arming | restart_arming;
  assign frame_complete = ((state == S_DRAIN) & (state_next == S_IDLE))
                        | ((state == S_DRIFT) & drift_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      phase <= '0;
    end else begin
      state <= state_next;
      if (state_next != state)
        phase <= '0;
      else if (state != S_IDLE)
        phase <= phase + 6'd1;
    end
  end

  // The flag is cleared at the same edge that samples it, so that a shutter
  // word arriving at that edge stays pending for the next frame. A shutter
  // frame cut short by a marker passes its shutter state on to the frame
  // that the marker opens, since it got no drift update.
  assign shutter_consume = snapshot;

  // A start marker inside a frame commits the pass that the basis unit
  // published by the marker's acceptance, which the lanes have also taken.
  assign basis_commit    = restart_arming | ((state == S_ARMING) & (phase == ARM_COMMIT));
  assign basis_lookahead = ((state == S_ARMING) & (phase > ARM_FILL))
                         | (state == S_READY) | (state == S_FRAME) | (state == S_RESUME);

  assign seq_idle  = (state == S_IDLE);
  assign seq_ready   = (state == S_READY);
  assign seq_resumed = (state == S_RESUME) & (phase == RESUME_END);

  // Unit controls
  logic memory_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_clock_on   <= 1'b0;
      basis_clock_on  <= 1'b0;
      drift_clock_on  <= 1'b0;
      basis_start     <= 1'b0;
      fill_start      <= 1'b0;
      fill_enable     <= 1'b0;
      drift_start     <= 1'b0;
      sb_busy         <= 1'b0;
      sb_frame_done   <= 1'b0;
    end else begin
      lane_clock_on   <= (state_next != S_IDLE) | memory_window;
      basis_clock_on  <= (state_next == S_ARMING);
      drift_clock_on  <= (state_next == S_DRAIN) | (state_next == S_DRIFT);
      basis_start     <= (state == S_ARMING) & (phase == ARM_BASIS - 6'd1);
      fill_start      <= (state == S_ARMING) & (phase == ARM_FILL - 6'd1);
      fill_enable     <= ((state_next == S_ARMING) & (phase >= ARM_FILL))
                       | (state_next == S_READY) | (state_next == S_FRAME) | (state_next == S_RESUME);
      drift_start     <= (state == S_DRAIN) & (state_next == S_DRIFT);
      sb_busy         <= (state_next != S_IDLE);
      sb_frame_done   <= frame_complete;
    end
  end

  // REGISTERS
  logic [2:0]  ctrl;
  logic [13:0] die_ref;
  logic [13:0] housing_ref;
  logic [2:0]  filter_die;
  logic [2:0]  filter_housing;
  logic [7:0]  edge_thr;
  logic [15:0] blind_level;
  logic [16:0] gains;
  logic [15:0] frames_completed;
  logic        error_seen;
  logic [7:0]  error_code_seen;

  logic         header;
  logic         data_beat;
  logic [3:0]   op;
  logic [1:0]   status;
  logic         ok;
  logic [7:0]   address;
  logic [31:0]  write_value;
  logic [16:0]  start_index;
  logic [31:0]  read_value;

  assign header      = beat_valid & (beat.kind == KIND_HEADER);
  assign data_beat   = beat_valid & (beat.kind == KIND_DATA);
  assign op          = beat.op;
  assign status      = beat.status;
  assign ok          = (status == STATUS_OK);
  assign address     = beat.data[15:8];
  assign write_value = beat.data[63:32];
  assign start_index = beat.data[112:96];

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl           <= 3'b111;
      die_ref        <= '0;
      housing_ref    <= '0;
      filter_die     <= 3'd3;
      filter_housing <= 3'd3;
      edge_thr       <= 8'h40;
      blind_level    <= '0;
      gains          <= 17'h1F444;
    end else if (header & ok & (op == OP_REG_WRITE)) begin
      case (address)
        REG_CTRL:        ctrl        <= write_value[2:0];
        REG_DIE_REF:     die_ref     <= write_value[13:0];
        REG_HOUSING_REF: housing_ref <= write_value[13:0];
        REG_FILTER: begin
          filter_die     <= write_value[2:0];
          filter_housing <= write_value[6:4];
        end
        REG_EDGE_THR:    edge_thr    <= write_value[7:0];
        REG_BLIND_LEVEL: blind_level <= write_value[15:0];
        REG_GAINS:       gains       <= write_value[16:0];
        default: ;
      endcase
    end
  end

  // The error flag is a cycle ahead of the beat here, so a copy one cycle
  // late keeps STATUS in stream order.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_seen      <= 1'b0;
      error_code_seen <= '0;
    end else begin
      error_seen      <= error_flag;
      error_code_seen <= error_code;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_completed  <= '0;
      calibration_valid <= 1'b0;
    end else begin
      if (frame_complete)
        frames_completed <= frames_completed + 16'd1;
      if ((state == S_DRIFT) & drift_done & drift_calibrated)
        calibration_valid <= 1'b1;
    end
  end

  always_comb begin
    case (address)
      REG_ID:          read_value = 32'hDC01_0000 + 32'(LANES);
      REG_CTRL:        read_value = {29'd0, ctrl};
      REG_STATUS:      read_value = {frames_completed, error_code_seen, 4'd0, shutter_pending,
                                     calibration_valid, error_seen, sb_busy};
      REG_DIE_REF:     read_value = {18'd0, die_ref};
      REG_HOUSING_REF: read_value = {18'd0, housing_ref};
      REG_FILTER:      read_value = {25'd0, filter_housing, 1'b0, filter_die};
      REG_EDGE_THR:    read_value = {24'd0, edge_thr};
      REG_BLIND_LEVEL: read_value = {16'd0, blind_level};
      REG_GAINS:       read_value = {15'd0, gains};
      REG_TERMS_A:     read_value = {5'd0, frame_term2, 4'd0, frame_term1};
      REG_TERMS_B:     read_value = {20'd0, frame_term3};
      REG_TEMPS:       read_value = {2'd0, temp_housing, 2'd0, temp_die};
      default:         read_value = '0;
    endcase
  end

  // The basis unit samples these at each pass.
  assign reg_die_ref     = die_ref;
  assign reg_housing_ref = housing_ref;
  assign reg_filter      = {filter_housing, 1'b0, filter_die};

  // Snapshot at arming
  always_ff @(posedge clk) begin
    if (rst) begin
      drift_en         <= 1'b1;
      snap_scene_en    <= 1'b1;
      snap_blend_en    <= 1'b1;
      snap_edge_thr    <= 8'h40;
      snap_blind_level <= '0;
      snap_gains       <= 17'h1F444;
      shutter_frame    <= 1'b0;
    end else if (snapshot) begin
      drift_en         <= ctrl[0];
      snap_scene_en    <= ctrl[1];
      snap_blend_en    <= ctrl[2];
      snap_edge_thr    <= edge_thr;
      snap_blind_level <= blind_level;
      snap_gains       <= gains;
      shutter_frame    <= shutter_pending | (restart_arming & shutter_frame);
    end
  end

  // PACKET ACCESS
  logic        store_op;
  logic        table_op;
  logic        write_op;
  logic [17:0] pixel_index [3];
  logic [17:0] table_index;
  logic [2:0]  pixel_in_range;
  logic        table_in_range;
  logic        store_access;
  logic        table_access;

  assign store_op     = (op == OP_STORE_WRITE) | (op == OP_STORE_READ);
  assign table_op     = (op == OP_TABLE_WRITE) | (op == OP_TABLE_READ);
  assign write_op     = (op == OP_STORE_WRITE) | (op == OP_TABLE_WRITE);
  assign store_access = data_beat & ok & store_op;
  assign table_access = data_beat & ok & table_op;

  for (genvar i = 0; i < 3; i++) begin : g_index
    assign pixel_in_range[i] = (pixel_index[i] <= 18'(PIXELS - 1));

    // Indices stop once past the end, so that a long packet cannot wrap.
    always_ff @(posedge clk) begin
      if (header)
        pixel_index[i] <= {1'b0, start_index} + 18'(i);
      else if (store_access & ~pixel_index[i][17])
        pixel_index[i] <= pixel_index[i] + 18'd3;
    end
  end

  assign table_in_range = (table_index <= 18'(TABLE_ENTRIES - 1));

  always_ff @(posedge clk) begin
    if (header)
      table_index <= {1'b0, start_index};
    else if (table_access & ~table_index[17])
      table_index <= table_index + 18'd1;
  end

  // Memory window keeps the lane clocks running through store and table packets.
  logic [3:0] window_count;
  logic       window_load;

  assign window_load   = beat_valid & (beat.kind != KIND_PIXEL) & ok & (store_op | table_op);
  assign memory_window = window_load | (window_count != 4'd0);

  always_ff @(posedge clk) begin
    if (rst)
      window_count <= '0;
    else if (window_load)
      window_count <= 4'd15;
    else if (window_count != 4'd0)
      window_count <= window_count - 4'd1;
  end

  // Access register
  logic [2:0] coef_valid_next;
  logic       table_read_next;
  logic       table_write_next;

  for (genvar i = 0; i < 3; i++) begin : g_coef_valid
    assign coef_valid_next[i] = store_access & pixel_in_range[i];
  end

  assign table_read_next  = (table_access & table_in_range & ~write_op) | drift_read;
  assign table_write_next = (table_access & table_in_range & write_op) | drift_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      access.coef_valid <= '0;
      access.read       <= 1'b0;
      access.write      <= 1'b0;
    end else begin
      access.coef_valid <= coef_valid_next;
      access.read       <= table_read_next;
      access.write      <= table_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (store_access) begin
      access.coef_write <= (op == OP_STORE_WRITE);
      for (int i = 0; i < 3; i++) begin
        access.coef_slot[i]    <= pixel_index[i][2:0];
        access.coef_bank[i]    <= pixel_index[i][16:14];
        access.coef_address[i] <= pixel_index[i][13:3];
        access.coef_data[i]    <= beat.data[39*i +: 39];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drift_read) begin
      access.read_slot  <= drift_read_slot;
      access.read_entry <= drift_read_entry;
    end else if (table_access & ~write_op) begin
      access.read_slot  <= table_index[8:6];
      access.read_entry <= table_index[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (drift_write) begin
      access.write_slot  <= drift_write_slot;
      access.write_entry <= drift_write_entry;
      access.write_data  <= drift_write_data;
      access.write_residual <= drift_write_residual;
    end else if (table_access & write_op) begin
      access.write_slot  <= table_index[8:6];
      access.write_entry <= table_index[5:0];
      access.write_data  <= beat.data[63:0];
      access.write_residual <= 1'b0;
    end
  end

  // Table read return, two cycles after the access register
  logic       read_track1;
  logic       read_track2;
  logic [2:0] read_slot1;
  logic [2:0] read_slot2;
  logic [63:0] table_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_track1 <= 1'b0;
      read_track2 <= 1'b0;
    end else begin
      read_track1 <= access.read;
      read_track2 <= read_track1;
    end
  end

  always_ff @(posedge clk) begin
    if (access.read)
      read_slot1 <= access.read_slot;
    if (read_track1)
      read_slot2 <= read_slot1;
  end

  assign table_select = col_word[read_slot2];

  always_ff @(posedge clk) begin
    if (read_track2)
      table_data <= table_select;
  end

  // RESPONSES
  // Three stages carry the response to the cycle in which the lanes hold
  // the read data, so that it meets its beat at the output stage.
  logic         resp_valid  [3];
  logic [116:0] resp_data   [3];     // bits above 116 are always zero
  logic [1:0]   resp_read   [3];     // [0] store read, [1] table read
  logic [2:0]   resp_inside [3];     // fields within the store or table
  logic [8:0]   resp_slots  [3];

  logic [116:0] first_data;
  logic [1:0]   first_read;
  logic [2:0]   first_inside;
  logic [31:0]  header_value;

  always_comb begin
    if (~ok)
      header_value = '0;
    else if (op == OP_REG_READ)
      header_value = read_value;
    else if (op == OP_REG_WRITE)
      header_value = write_value;
    else
      header_value = '0;
  end

  always_comb begin
    first_data   = '0;
    first_read   = '0;
    first_inside = '0;
    if (header) begin
      first_data[3:0]    = op;
      first_data[7:4]    = {2'd0, status};
      first_data[15:8]   = address;
      first_data[63:32]  = header_value;
      first_data[112:96] = start_index;
    end else if (store_access) begin
      first_inside = pixel_in_range;
      first_read   = {1'b0, op == OP_STORE_READ};
      if (op == OP_STORE_WRITE) begin
        for (int i = 0; i < 3; i++)
          first_data[39*i +: 39] = pixel_in_range[i] ? beat.data[39*i +: 39] : 39'd0;
      end
    end else if (table_access) begin
      first_inside = {2'd0, table_in_range};
      first_read   = {op == OP_TABLE_READ, 1'b0};
      if (op == OP_TABLE_WRITE)
        first_data[63:0] = table_in_range ? beat.data[63:0] : 64'd0;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_resp
    always_ff @(posedge clk) begin
      if (rst)
        resp_valid[s] <= 1'b0;
      else if (s == 0)
        resp_valid[s] <= beat_valid & (beat.kind != KIND_PIXEL);
      else
        resp_valid[s] <= resp_valid[s-1];
    end

    if (s == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (beat_valid & (beat.kind != KIND_PIXEL)) begin
          resp_data[s]   <= first_data;
          resp_read[s]   <= first_read;
          resp_inside[s] <= first_inside;
          resp_slots[s]  <= store_access ? {pixel_index[2][2:0], pixel_index[1][2:0], pixel_index[0][2:0]}
                                         : {6'd0, table_index[8:6]};
        end
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (resp_valid[s-1]) begin
          resp_data[s]   <= resp_data[s-1];
          resp_read[s]   <= resp_read[s-1];
          resp_inside[s] <= resp_inside[s-1];
          resp_slots[s]  <= resp_slots[s-1];
        end
      end
    end
  end

  // Read data merge
  logic [127:0] read_data;

  always_comb begin
    read_data = '0;
    if (resp_read[2][0]) begin
      for (int i = 0; i < 3; i++)
        read_data[39*i +: 39] = resp_inside[2][i] ? coef_word[resp_slots[2][3*i +: 3]] : 39'd0;
    end else if (resp_read[2][1]) begin
      read_data[63:0] = resp_inside[2][0] ? col_word[resp_slots[2][2:0]] : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      response_valid <= 1'b0;
    else
      response_valid <= resp_valid[2];
  end

  always_ff @(posedge clk) begin
    if (resp_valid[2])
      response_data <= {11'd0, resp_data[2]} | read_data;
  end

  // CLOCK REQUEST
  // Each term is a register that changes at the next edge on its own, or a
  // flag that still has to fall. The error copy follows the input stage one
  // cycle late, so it asks for the edge at which it catches up.
  logic error_copy_behind;

  assign error_copy_behind = (error_seen != error_flag) | (error_code_seen != error_code);

  assign clock_request = (state != S_IDLE) | sb_busy | sb_frame_done
                       | lane_clock_on | basis_clock_on | drift_clock_on | (window_count != 4'd0)
                       | (|access.coef_valid) | access.read | access.write | read_track1 | read_track2
                       | resp_valid[0] | resp_valid[1] | resp_valid[2] | response_valid
                       | error_copy_behind;

  // CHECKS
  // The checks wait for a reset, because a random start state need not meet
  // them. The two-edge history also masks the first edges, where the reset
  // tree itself is still random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  a_response_time : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                     ($past(reset_seen, 2) && $past(beat_valid & (beat.kind != KIND_PIXEL), 4))
                                     |-> response_valid);
  a_one_source : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                  ($past(reset_seen, 2) && (drift_read | drift_write)) |-> ~beat_valid);

endmodule
