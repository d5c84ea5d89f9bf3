// Reset synchronizer with a two-stage registered reset tree.
module dcu_reset_sync (
  input  logic clk,
  input  logic rst_n,        // port reset, asynchronous, active low
  output logic rst,          // internal synchronous reset, active high
  output logic rst_next      // rst one cycle ahead
);

  logic sync1;
  logic sync2;
  logic tree1;
  logic tree2;

  // Synchronizer
  always_ff @(posedge clk) begin
    sync1 <= rst_n;
    sync2 <= sync1;
  end

  // Reset tree
  always_ff @(posedge clk) begin
    tree1 <= ~sync2;
    tree2 <= tree1;
  end

  assign rst      = tree2;
  assign rst_next = tree1;

endmodule
