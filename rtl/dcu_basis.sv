// Basis unit: temperature filters and the three polynomial terms of a frame.
module dcu_basis (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,         // pass of an arming
  input  logic               lookahead,     // passes may start on their own
  input  logic               commit,        // the published pass becomes the frame's
  input  logic        [13:0] temp_die,
  input  logic        [13:0] temp_housing,
  input  logic        [13:0] die_ref,
  input  logic        [13:0] housing_ref,
  input  logic        [6:0]  filter,        // [2:0] die shift, [6:4] housing shift
  output logic signed [11:0] term1,         // published
  output logic        [10:0] term2,
  output logic signed [11:0] term3,
  output logic signed [11:0] frame_term1,   // committed
  output logic        [10:0] frame_term2,
  output logic signed [11:0] frame_term3,
  output logic               clock_request  // work for the gated clock at the next edge
);

  // PASS CONTROL
  // A pass samples the newest temperatures and the registers, steps the
  // filters from the committed state and publishes the terms. Inside a frame
  // a pass runs whenever an input has moved since the last one, so that a
  // start marker finds the next frame's terms ready and only commits them.
  logic [5:0]  step;                        // one-hot after the pass start
  logic        stale;                       // committed state newer than the last pass
  logic        fresh;                       // published since the last commit
  logic        moved;
  logic        pass_start;
  logic [17:0] sample_die;
  logic [17:0] sample_housing;
  logic [13:0] sample_die_ref;
  logic [13:0] sample_housing_ref;
  logic [2:0]  sample_die_shift;
  logic [2:0]  sample_housing_shift;

  assign moved = (temp_die != sample_die[17:4]) | (temp_housing != sample_housing[17:4])
               | (die_ref != sample_die_ref) | (housing_ref != sample_housing_ref)
               | (filter[2:0] != sample_die_shift) | (filter[6:4] != sample_housing_shift);

  assign pass_start = start | (lookahead & ~commit & ~(|step) & (stale | moved));

  // Inside a frame the clock runs only for a pass, a pass that is due and
  // a commit.
  assign clock_request = (|step) | (lookahead & (stale | moved)) | commit;

  always_ff @(posedge clk) begin
    if (rst | commit)
      step <= '0;
    else if (start)
      step <= 6'b000001;
    else
      step <= {step[4:0], pass_start};
  end

  always_ff @(posedge clk) begin
    if (rst)
      stale <= 1'b1;
    else if (commit)
      stale <= 1'b1;
    else if (pass_start)
      stale <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      sample_die           <= {temp_die, 4'd0};
      sample_housing       <= {temp_housing, 4'd0};
      sample_die_ref       <= die_ref;
      sample_housing_ref   <= housing_ref;
      sample_die_shift     <= filter[2:0];
      sample_housing_shift <= filter[6:4];
    end
  end

  // FILTERS
  // The difference to the sample and the shifted update take a step each.
  logic               seeded;
  logic        [17:0] filter_die;
  logic        [17:0] filter_housing;
  logic        [17:0] next_die;
  logic        [17:0] next_housing;
  logic signed [18:0] error_die;
  logic signed [18:0] error_housing;
  logic signed [18:0] scaled_die;
  logic signed [18:0] scaled_housing;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      error_die     <= $signed({1'b0, sample_die}) - $signed({1'b0, filter_die});
      error_housing <= $signed({1'b0, sample_housing}) - $signed({1'b0, filter_housing});
    end
  end

  assign scaled_die     = error_die >>> sample_die_shift;
  assign scaled_housing = error_housing >>> sample_housing_shift;

  always_ff @(posedge clk) begin
    if (step[1]) begin
      next_die     <= seeded ? 18'($signed({1'b0, filter_die}) + scaled_die)         : sample_die;
      next_housing <= seeded ? 18'($signed({1'b0, filter_housing}) + scaled_housing) : sample_housing;
    end
  end

  // TERMS
  function automatic logic signed [11:0] relative(input logic [17:0] state,
                                                  input logic [13:0] reference);
    logic signed [14:0] difference;
    difference = $signed({1'b0, state[17:4]}) - $signed({1'b0, reference});
    if (difference > 15'sd2047)
      relative = 12'sd2047;
    else if (difference < -15'sd2048)
      relative = -12'sd2048;
    else
      relative = difference[11:0];
  endfunction

  logic signed [11:0] pass_term1;
  logic signed [11:0] pass_term3;
  logic        [11:0] magnitude;                   // |T1|, up to 2048
  logic        [17:0] square_low;
  logic        [17:0] square_high;
  logic        [23:0] square;

  always_ff @(posedge clk) begin
    if (step[2]) begin
      pass_term1 <= relative(next_die, sample_die_ref);
      pass_term3 <= relative(next_housing, sample_housing_ref);
    end
  end

  // T1 * T1 over three steps: magnitude, two half products, their sum.
  always_ff @(posedge clk) begin
    if (step[3])
      magnitude <= pass_term1[11] ? 12'(-pass_term1) : 12'(pass_term1);
  end

  always_ff @(posedge clk) begin
    if (step[4]) begin
      square_low  <= magnitude * magnitude[5:0];
      square_high <= magnitude * magnitude[11:6];
    end
  end

  assign square = {6'd0, square_low} + {square_high, 6'd0};

  // PUBLISH
  // All three terms and the filter states change at one edge, so a commit
  // never takes half of a pass.
  logic [17:0] published_die;
  logic [17:0] published_housing;

  always_ff @(posedge clk) begin
    if (rst) begin
      term1 <= '0;
      term2 <= '0;
      term3 <= '0;
    end else if (step[5] & ~commit) begin
      term1 <= pass_term1;
      term2 <= (square[23:10] > 14'd2047) ? 11'd2047 : square[20:10];
      term3 <= pass_term3;
    end
  end

  always_ff @(posedge clk) begin
    if (step[5] & ~commit) begin
      published_die     <= next_die;
      published_housing <= next_housing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      fresh <= 1'b0;
    else if (commit)
      fresh <= 1'b0;
    else if (step[5])
      fresh <= 1'b1;
  end

  // COMMIT
  always_ff @(posedge clk) begin
    if (rst) begin
      seeded         <= 1'b0;
      filter_die     <= '0;
      filter_housing <= '0;
      frame_term1    <= '0;
      frame_term2    <= '0;
      frame_term3    <= '0;
    end else if (commit) begin
      seeded         <= 1'b1;
      filter_die     <= published_die;
      filter_housing <= published_housing;
      frame_term1    <= term1;
      frame_term2    <= term2;
      frame_term3    <= term3;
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

  a_commit_fresh : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
                                    ($past(reset_seen, 2) && commit) |-> fresh);

endmodule
