// Reset synchronizer with a two-stage registered reset tree.
module dcu_reset_sync (
  input  logic clk,
  input  logic rst_n,        // port reset, asynchronous, active low
  input  logic test_mode,
  output logic rst           // internal synchronous reset, active high
);

  logic sync1;
  logic sync2;
  logic release_n;
  logic tree1;
  logic tree2;

  // Synchronous release
  always_ff @(posedge clk) begin
    sync1 <= rst_n;
    sync2 <= sync1;
  end

  // The port low forces the tree input at once, so that assertion does not
  // wait for the synchronizer, while release passes both of its flops.
  assign release_n = rst_n & sync2;

  // Reset tree
  always_ff @(posedge clk) begin
    tree1 <= ~release_n;
    tree2 <= tree1;
  end

  // Test bypass
  assign rst = test_mode ? ~rst_n : tree2;

endmodule
