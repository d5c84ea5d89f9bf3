// Registered transport of a beat across the band, one register per hop.
module dcu_bus_pipe #(
  parameter int unsigned WIDTH      = 128,
  parameter int unsigned STAGES     = 2,
  parameter int unsigned GROUP_BITS = WIDTH  // last hop's bits per load group, from the top bit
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

  localparam int unsigned GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic             valid [STAGES];
  logic [WIDTH-1:0] data  [STAGES];
  logic [GROUPS-1:0] last_load;             // copies of the last hop's load condition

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

    // Data loads only with a beat, so that an idle bus does not toggle. The last hop loads in
    // groups, each on its own copy of the valid flag before it, so that synthesis gives each
    // group a clock gate next to its registers; a gate over bits of two lanes spanned the band.
    if (s == STAGES - 1 && GROUPS > 1) begin : g_grouped
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int unsigned TOP    = WIDTH - 1 - g * GROUP_BITS;
        localparam int unsigned BOTTOM = (TOP + 1 > GROUP_BITS) ? TOP + 1 - GROUP_BITS : 0;

        always_ff @(posedge clk) begin
          if (last_load[g])
            data[s][TOP:BOTTOM] <= next_data[TOP:BOTTOM];
        end
      end
    end else begin : g_whole
      always_ff @(posedge clk) begin
        if (next_valid)
          data[s] <= next_data;
      end
    end
  end

  // LOAD COPIES
  if (STAGES > 1) begin : g_load_copies
    logic previous_valid;

    if (STAGES == 2) begin : g_from_input
      assign previous_valid = in_valid;
    end else begin : g_from_hop
      assign previous_valid = valid[STAGES-3];
    end

    always_ff @(posedge clk) begin
      if (rst)
        last_load <= '0;
      else
        last_load <= {GROUPS{previous_valid}};
    end
  end else begin : g_no_copies
    assign last_load = {GROUPS{in_valid}};
  end

  assign tap_valid = valid[0];
  assign tap_data  = data[0];
  assign out_valid = valid[STAGES-1];
  assign out_data  = data[STAGES-1];

endmodule
