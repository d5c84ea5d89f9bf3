// Input stage: s_axis acceptance, beat counting, packet parsing and errors.
module dcu_ingress
  import dcu_pkg::*;
#(
  parameter int unsigned LANES = 8
) (
  input  logic         clk,
  input  logic         clk_always,      // always-on branch
  input  logic         rst,
  input  logic         rst_next,        // rst one cycle ahead

  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         stop,            // output stage backlog
  input  logic         seq_idle,        // sequencer at idle
  input  logic         seq_ready,       // lanes armed, start beat may pass
  input  logic         seq_resumed,     // lanes filled again after a restart
  output logic         start_waiting,   // start marker presented outside a frame
  output logic         frame_begin,
  output logic         frame_last,
  output logic         frame_short,

  output logic         decode_valid,
  output beat_t        decode_beat,

  output logic         error_flag,
  output logic [7:0]   error_code,
  output logic         sb_error,

  output logic         clock_request    // work for the gated clock at the next edge
);

  // ACCEPTANCE
  logic tready;
  logic stop_relay;
  logic accept;
  logic port_start;
  logic port_pixel;
  logic frame_open;
  logic frame_open_next;
  logic hold;
  logic hold_next;
  logic begin_now;
  logic last_now;
  logic short_now;
  logic restart_now;
  logic [5:0] entry_count;
  logic [7:0] row_count;
  logic       count_last;
  logic       in_valid;      // input register holds a beat

  assign accept        = s_axis_tvalid & tready;
  assign port_start    = (s_axis_tuser == 2'b01);
  assign port_pixel    = (s_axis_tuser == 2'b00);
  assign begin_now     = accept & ~frame_open & port_start;
  assign last_now      = accept & frame_open & port_pixel & count_last;
  assign short_now     = accept & frame_open & port_start;
  assign restart_now   = begin_now | short_now;

  // A start marker inside a frame is beat 0 of the next frame at once. The
  // input then waits while the lanes fill their queues again.
  assign frame_open_next = begin_now | (frame_open & ~last_now);
  assign hold_next       = short_now | (hold & ~seq_resumed);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      hold       <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      hold       <= hold_next;
    end
  end

  // The stop relay, ready and the start flag run on the always-on branch,
  // because they follow the ports in cycles in which the unit's clock is
  // stopped.
  always_ff @(posedge clk_always) begin
    if (rst)
      stop_relay <= 1'b0;
    else
      stop_relay <= stop;
  end

  // Ready is registered, so a beat is seen at the port one cycle before it
  // can be taken. Outside a frame every beat is inspected that way, and ready
  // falls after each acceptance. Inside a frame ready stays high, and falls
  // after the beat that ends the frame.
  logic tready_next;

  always_comb begin
    if (stop_relay | hold_next)
      tready_next = 1'b0;
    else if (frame_open_next)
      tready_next = (LANES == 8) ? 1'b1 : ~accept;
    else if (accept)
      tready_next = 1'b0;
    else if (s_axis_tvalid & port_start)
      tready_next = seq_ready;
    else
      tready_next = s_axis_tvalid & seq_idle;
  end

  // Ready falls one cycle ahead of the reset, so that no beat completes its
  // handshake at the first edge at which this logic samples the reset.
  always_ff @(posedge clk_always) begin
    if (rst | rst_next)
      tready <= 1'b0;
    else
      tready <= tready_next;
  end

  assign s_axis_tready = tready;

  // Pixel position within the frame
  always_ff @(posedge clk) begin
    if (rst | restart_now) begin
      entry_count <= restart_now ? 6'd1 : 6'd0;
      row_count   <= '0;
      count_last  <= 1'b0;
    end else if (accept & frame_open & port_pixel) begin
      entry_count <= (entry_count == 6'(BEATS_PER_ROW - 1)) ? 6'd0 : entry_count + 6'd1;
      if (entry_count == 6'(BEATS_PER_ROW - 1))
        row_count <= row_count + 8'd1;
      count_last  <= (row_count == 8'(ROWS - 1)) & (entry_count == 6'(BEATS_PER_ROW - 2));
    end
  end

  // A waiting start marker is reported only once the beats ahead of it have
  // left the decode register. The configuration unit has then applied their
  // register writes and taken their read values before arming changes the
  // snapshot, the busy flag and the shutter flag.
  always_ff @(posedge clk_always) begin
    if (rst)
      start_waiting <= 1'b0;
    else
      start_waiting <= s_axis_tvalid & port_start & ~frame_open & ~accept & ~in_valid & ~decode_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_begin <= 1'b0;
      frame_last  <= 1'b0;
      frame_short <= 1'b0;
    end else begin
      frame_begin <= begin_now;
      frame_last  <= last_now;
      frame_short <= short_now;
    end
  end

  // INPUT REGISTER
  logic [127:0] in_data;
  logic [1:0]   in_user;
  logic         in_last;
  logic         in_pixel;      // pixel beat of the frame, start beat included
  logic         in_short;      // start marker that ends the frame
  logic         in_framed;     // accepted inside a frame
  logic [5:0]   in_entry;
  logic [1:0]   in_row;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data   <= s_axis_tdata;
      in_user   <= s_axis_tuser;
      in_last   <= s_axis_tlast;
      in_framed <= frame_open;
      in_short  <= frame_open & port_start;
      in_pixel  <= port_start | (frame_open & port_pixel);
      in_entry  <= (frame_open & port_pixel) ? entry_count : 6'd0;
      in_row    <= (frame_open & port_start)                  ? ROW_RESTART
                 : (~frame_open | (row_count == 8'd0))        ? ROW_FIRST
                 : (row_count < 8'(BLIND_ROWS))               ? ROW_BLIND
                 :                                              ROW_SCENE;
    end
  end

  // DECODE
  logic        in_packet;
  logic [3:0]  packet_op;
  logic [1:0]  packet_status;
  logic [3:0]  header_op;
  logic [7:0]  header_address;
  logic [16:0] header_index;
  logic        is_header;
  logic        is_data;
  logic [1:0]  status;
  logic        known_op;
  logic        memory_op;
  logic        bad_address;
  logic        pass;
  logic [1:0]  pass_kind;
  logic        error_event;
  logic [7:0]  error_event_code;
  logic        error_clear;

  assign header_op      = in_data[3:0];
  assign header_address = in_data[15:8];
  assign header_index   = in_data[112:96];
  assign is_header      = (in_user == 2'b11);
  assign is_data        = (in_user == 2'b10);
  assign known_op       = (header_op >= OP_REG_WRITE) & (header_op <= OP_TABLE_READ);
  assign memory_op      = (header_op >= OP_STORE_WRITE) & (header_op <= OP_TABLE_READ);

  always_comb begin
    case (header_op)
      OP_REG_WRITE,
      OP_REG_READ:    bad_address = (header_address > REG_LAST);
      OP_STORE_WRITE,
      OP_STORE_READ:  bad_address = (header_index > 17'(PIXELS - 1));
      default:        bad_address = (header_index > 17'(TABLE_ENTRIES - 1));
    endcase
  end

  always_comb begin
    if (~known_op)
      status = STATUS_BAD_OPCODE;
    else if (memory_op & in_framed)
      status = STATUS_REFUSED;
    else if (bad_address)
      status = STATUS_BAD_ADDRESS;
    else
      status = STATUS_OK;
  end

  // Where one beat both breaks a packet and ends a frame or strays, the
  // packet break is recorded as the code.
  always_comb begin
    pass             = 1'b0;
    pass_kind        = KIND_PIXEL;
    error_event      = 1'b0;
    error_event_code = ERR_STRAY_BEAT;
    if (in_valid) begin
      if (in_short) begin
        pass             = 1'b1;
        error_event      = 1'b1;
        error_event_code = in_packet ? ERR_PACKET_BREAK : ERR_SHORT_FRAME;
      end else if (in_pixel) begin
        pass             = 1'b1;
        error_event      = in_packet;
        error_event_code = ERR_PACKET_BREAK;
      end else if (is_header) begin
        pass             = 1'b1;
        pass_kind        = KIND_HEADER;
        error_event      = (status != STATUS_OK);
        case (status)
          STATUS_REFUSED:    error_event_code = ERR_REFUSED;
          STATUS_BAD_OPCODE: error_event_code = ERR_BAD_OPCODE;
          default:           error_event_code = ERR_BAD_ADDRESS;
        endcase
      end else if (is_data & in_packet) begin
        pass             = 1'b1;
        pass_kind        = KIND_DATA;
      end else begin
        error_event      = 1'b1;
        error_event_code = (in_packet & ~is_data) ? ERR_PACKET_BREAK : ERR_STRAY_BEAT;
      end
    end
  end

  assign error_clear = in_valid & is_header & ~in_short & ~in_pixel & (status == STATUS_OK)
                     & (header_op == OP_REG_WRITE) & (header_address == REG_ERROR_CLEAR);

  // Packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
    end else if (in_valid) begin
      if (in_short | in_pixel)
        in_packet <= 1'b0;
      else if (is_header)
        in_packet <= ~in_last;
      else if (is_data & in_packet)
        in_packet <= ~in_last;
      else
        in_packet <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & is_header & ~in_short & ~in_pixel) begin
      packet_op     <= header_op;
      packet_status <= status;
    end
  end

  // Decode register
  always_ff @(posedge clk) begin
    if (rst)
      decode_valid <= 1'b0;
    else
      decode_valid <= pass;
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      decode_beat.data   <= in_data;
      decode_beat.user   <= in_user;
      decode_beat.last   <= in_last;
      decode_beat.kind   <= pass_kind;
      decode_beat.entry  <= in_entry;
      decode_beat.row    <= in_row;
      decode_beat.op     <= (pass_kind == KIND_HEADER) ? header_op : packet_op;
      decode_beat.status <= (pass_kind == KIND_HEADER) ? status    : packet_status;
    end
  end

  // ERROR FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      error_flag <= 1'b0;
      error_code <= '0;
    end else if (error_clear) begin
      error_flag <= 1'b0;
      error_code <= '0;
    end else if (error_event) begin
      error_flag <= 1'b1;
      if (~error_flag)
        error_code <= error_event_code;
    end
  end

  assign sb_error = error_flag;

  // CLOCK REQUEST
  // Ready high means a beat can be taken at the next edge. Every other term
  // is a register of this unit that changes at the next edge on its own.
  assign clock_request = tready | start_waiting | frame_open | hold | in_valid | decode_valid
                       | frame_begin | frame_last | frame_short;

  // CHECKS
  // The checks wait for a reset, because a random start state need not meet
  // them. The two-edge history also masks the first edges, where the reset
  // tree itself is still random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  a_no_accept_in_hold : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                         ($past(reset_seen, 2) && hold) |-> ~accept);
  a_stop_reaction     : assert property (@(posedge clk_always) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                         ($past(reset_seen, 2) && stop_relay) |=> ~tready);
  a_decode_next       : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                         ($past(reset_seen, 2) && accept) |=> in_valid);

endmodule
