// One column table of 64 words of 64 bits, one read and one write port.
module dcu_col_table (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (read & ~test_mode),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write & ~test_mode),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
