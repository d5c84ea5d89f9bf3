// Output stage: output register, 16-beat queue and the stop signal.
module dcu_egress
  import dcu_pkg::*;
(
  input  logic         clk,
  input  logic         clk_always,      // always-on branch
  input  logic         rst,

  input  logic         in_valid,
  input  out_beat_t    in_beat,
  input  logic         response_valid,
  input  logic [127:0] response_data,

  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         stop,
  output logic         clock_request    // work for the gated clock at the next edge
);

  localparam int unsigned DEPTH = 16;

  // RESPONSE RELAY
  logic         relay_valid;
  logic [127:0] relay_data;
  out_beat_t    arriving;

  always_ff @(posedge clk) begin
    if (rst)
      relay_valid <= 1'b0;
    else
      relay_valid <= response_valid;
  end

  always_ff @(posedge clk) begin
    if (response_valid)
      relay_data <= response_data;
  end

  assign arriving.data = in_beat.data | (relay_valid ? relay_data : 128'd0);
  assign arriving.user = in_beat.user;
  assign arriving.last = in_beat.last;

  // QUEUE
  out_beat_t  queue [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic       take;
  logic       load_output;
  logic       from_queue;
  logic       push;
  logic       pop;

  assign take        = m_axis_tvalid & m_axis_tready;
  assign load_output = ~m_axis_tvalid | take;
  assign from_queue  = (count != 5'd0);
  assign pop         = load_output & from_queue;
  assign push        = in_valid & (from_queue | ~load_output);

  // m_axis_tready comes from the east edge late in the cycle, so the queue's next state is formed
  // for both of its values and the port only selects between them.
  logic       pop_ready;
  logic       pop_stalled;
  logic       push_ready;
  logic       push_stalled;
  logic [3:0] write_pointer_ready;
  logic [3:0] write_pointer_stalled;
  logic [3:0] read_pointer_ready;
  logic [3:0] read_pointer_stalled;
  logic [4:0] count_ready;
  logic [4:0] count_stalled;

  assign pop_ready             = from_queue;
  assign pop_stalled           = ~m_axis_tvalid & from_queue;
  assign push_ready            = in_valid & from_queue;
  assign push_stalled          = in_valid & (from_queue | m_axis_tvalid);
  assign write_pointer_ready   = write_pointer + {3'd0, push_ready};
  assign write_pointer_stalled = write_pointer + {3'd0, push_stalled};
  assign read_pointer_ready    = read_pointer + {3'd0, pop_ready};
  assign read_pointer_stalled  = read_pointer + {3'd0, pop_stalled};
  assign count_ready           = count + {4'd0, push_ready} - {4'd0, pop_ready};
  assign count_stalled         = count + {4'd0, push_stalled} - {4'd0, pop_stalled};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= m_axis_tready ? write_pointer_ready : write_pointer_stalled;
      read_pointer  <= m_axis_tready ? read_pointer_ready : read_pointer_stalled;
      count         <= m_axis_tready ? count_ready : count_stalled;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      queue[write_pointer] <= arriving;
  end

  // OUTPUT REGISTER
  out_beat_t head;

  assign head = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (rst)
      m_axis_tvalid <= 1'b0;
    else if (load_output)
      m_axis_tvalid <= from_queue | in_valid;
  end

  always_ff @(posedge clk) begin
    if (load_output & (from_queue | in_valid))
      m_axis_tdata <= from_queue ? head.data : arriving.data;
  end

  // TUSER and TLAST are reset with the valid flag, so that no control output
  // is unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else if (load_output & (from_queue | in_valid)) begin
      m_axis_tuser <= from_queue ? head.user : arriving.user;
      m_axis_tlast <= from_queue ? head.last : arriving.last;
    end
  end

  // STOP
  // A beat held on m_axis sets it, and only an empty output path clears it,
  // which bounds the beats in flight to what the queue holds. The queue holds
  // beats only while m_axis_tvalid is high, so an empty output never stops
  // the input, and a sink may wait for m_axis_tvalid before it raises ready.
  always_ff @(posedge clk_always) begin
    if (rst)
      stop <= 1'b0;
    else
      stop <= (~m_axis_tready & m_axis_tvalid) | (stop & (from_queue | m_axis_tvalid));
  end

  // CLOCK REQUEST
  // The stop flag is on the always-on branch, so it follows m_axis_tready
  // while the queue side is stopped.
  assign clock_request = relay_valid | m_axis_tvalid | from_queue;

  // CHECKS
  // The checks wait for a reset, because a random start state need not meet
  // them. The two-edge history also masks the first edges, where the reset
  // tree itself is still random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  a_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                   ($past(reset_seen, 2) && push) |-> (count < 5'(DEPTH)));
  a_hold_stalled : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                    ($past(reset_seen, 2) && m_axis_tvalid && !m_axis_tready)
                                    |=> (m_axis_tvalid & $stable(m_axis_tdata)
                                         & $stable(m_axis_tuser) & $stable(m_axis_tlast)));
  a_direct : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                              ($past(reset_seen, 2) && in_valid && !from_queue && load_output) |=> m_axis_tvalid);

endmodule
