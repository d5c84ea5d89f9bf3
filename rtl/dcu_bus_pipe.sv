// Registered transport of a beat across the band, one register per hop.
module dcu_bus_pipe #(
  parameter int unsigned WIDTH  = 128,
  parameter int unsigned STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             tap_valid,   // after the first hop
  output logic [WIDTH-1:0] tap_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             valid [STAGES];
  logic [WIDTH-1:0] data  [STAGES];

  // HOPS
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic             next_valid;
    logic [WIDTH-1:0] next_data;

    if (s == 0) begin : g_first
      assign next_valid = in_valid;
      assign next_data  = in_data;
    end else begin : g_next
      assign next_valid = valid[s-1];
      assign next_data  = data[s-1];
    end

    always_ff @(posedge clk) begin
      if (rst)
        valid[s] <= 1'b0;
      else
        valid[s] <= next_valid;
    end

    // Data loads only with a beat, so that an idle bus does not toggle.
    always_ff @(posedge clk) begin
      if (next_valid)
        data[s] <= next_data;
    end
  end

  assign tap_valid = valid[0];
  assign tap_data  = data[0];
  assign out_valid = valid[STAGES-1];
  assign out_data  = data[STAGES-1];

endmodule
