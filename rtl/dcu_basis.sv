// Basis unit: temperature filters and the three polynomial terms of a frame.
module dcu_basis (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic        [13:0] temp_die,
  input  logic        [13:0] temp_housing,
  input  logic        [13:0] die_ref,
  input  logic        [13:0] housing_ref,
  input  logic        [6:0]  filter,        // [2:0] die shift, [6:4] housing shift
  output logic signed [11:0] term1,
  output logic        [10:0] term2,
  output logic signed [11:0] term3
);

  // STEP CONTROL
  logic [5:0] step;                         // one-hot after the start

  always_ff @(posedge clk) begin
    if (rst)
      step <= '0;
    else
      step <= {step[4:0], start};
  end

  // FILTERS
  // The difference to the sample and the shifted update take a step each.
  logic               seeded;
  logic        [17:0] filter_die;
  logic        [17:0] filter_housing;
  logic        [17:0] sample_die;
  logic        [17:0] sample_housing;
  logic signed [18:0] error_die;
  logic signed [18:0] error_housing;
  logic signed [18:0] scaled_die;
  logic signed [18:0] scaled_housing;

  always_ff @(posedge clk) begin
    if (start) begin
      sample_die     <= {temp_die, 4'd0};
      sample_housing <= {temp_housing, 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      error_die     <= $signed({1'b0, sample_die}) - $signed({1'b0, filter_die});
      error_housing <= $signed({1'b0, sample_housing}) - $signed({1'b0, filter_housing});
    end
  end

  assign scaled_die     = error_die >>> filter[2:0];
  assign scaled_housing = error_housing >>> filter[6:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      seeded         <= 1'b0;
      filter_die     <= '0;
      filter_housing <= '0;
    end else if (step[1]) begin
      seeded         <= 1'b1;
      filter_die     <= seeded ? 18'($signed({1'b0, filter_die}) + scaled_die)         : sample_die;
      filter_housing <= seeded ? 18'($signed({1'b0, filter_housing}) + scaled_housing) : sample_housing;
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

  logic [11:0] magnitude;                   // |T1|, up to 2048
  logic [17:0] square_low;
  logic [17:0] square_high;
  logic [23:0] square;

  always_ff @(posedge clk) begin
    if (rst) begin
      term1 <= '0;
      term3 <= '0;
    end else if (step[2]) begin
      term1 <= relative(filter_die, die_ref);
      term3 <= relative(filter_housing, housing_ref);
    end
  end

  // T1 * T1 over three steps: magnitude, two half products, their sum.
  always_ff @(posedge clk) begin
    if (step[3])
      magnitude <= term1[11] ? 12'(-term1) : 12'(term1);
  end

  always_ff @(posedge clk) begin
    if (step[4]) begin
      square_low  <= magnitude * magnitude[5:0];
      square_high <= magnitude * magnitude[11:6];
    end
  end

  assign square = {6'd0, square_low} + {square_high, 6'd0};

  always_ff @(posedge clk) begin
    if (rst)
      term2 <= '0;
    else if (step[5])
      term2 <= (square[23:10] > 14'd2047) ? 11'd2047 : square[20:10];
  end

endmodule
