`timescale 1ns/1ps

module dcu_gate_tb;

  dcu_tb bench ();

  int  west_edges;
  int  centre_edges;
  int  east_edges;
  int  core_edges;
  bit  reported;

  initial begin
    west_edges = 0;
    centre_edges = 0;
    east_edges = 0;
    core_edges = 0;
    reported = 0;
  end

  // EDGES IN THE IDLE WINDOW
  always @(posedge bench.dut.clk_west)
    if (bench.window_open)
      west_edges++;

  always @(posedge bench.dut.clk_centre)
    if (bench.window_open)
      centre_edges++;

  always @(posedge bench.dut.clk_east)
    if (bench.window_open)
      east_edges++;

  always @(posedge bench.clk_core)
    if (bench.window_open)
      core_edges++;

  // VERDICT
  always @(negedge bench.window_open) begin
    reported = 1;
    if (core_edges == 0) begin
      $display("GATE FAIL: the idle window held no clk_core edge");
      $error("gate check failed");
    end else if (west_edges != 0 || centre_edges != 0 || east_edges != 0) begin
      $display("GATE FAIL: rising edges in the idle window of %0d clk_core edges: west %0d, centre %0d, east %0d",
               core_edges, west_edges, centre_edges, east_edges);
      $error("gate check failed");
    end else begin
      $display("GATE PASS: no rising edge on clk_west, clk_centre or clk_east in the idle window of %0d clk_core edges (%0d, %0d, %0d)",
               core_edges, west_edges, centre_edges, east_edges);
    end
  end

  final begin
    if (!reported) begin
      $display("GATE FAIL: the run ended without an idle window");
      $error("gate check failed");
    end
  end

endmodule
