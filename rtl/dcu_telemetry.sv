// Telemetry receiver: capture on clk_tel, asynchronous FIFO, newest values on clk_core.
module dcu_telemetry (
  input  logic        clk_tel,
  input  logic        rst_tel,
  input  logic [31:0] tel_data,
  input  logic        tel_valid,

  input  logic        clk_core,
  input  logic        clk_always,        // always-on branch of clk_core
  input  logic        rst_core,
  output logic [13:0] temp_die,
  output logic [13:0] temp_housing,
  output logic        shutter_pending,
  input  logic        shutter_consume,
  output logic        clock_request      // work for the gated clock at the next edge
);

  // CROSS RESETS
  // Each domain's reset also clears the other domain's side of the FIFO, so
  // that neither side is left with a pointer the other has forgotten.
  logic core_reset_at_tel;
  logic tel_reset_at_core;
  logic tel_clear;
  logic core_clear;

  dcu_sync #(
    .WIDTH (1)
  ) u_sync_core_reset (
    .clk      (clk_tel),
    .clear    (1'b0),
    .async_in (rst_core),
    .sync_out (core_reset_at_tel)
  );

  dcu_sync #(
    .WIDTH (1)
  ) u_sync_tel_reset (
    .clk      (clk_always),
    .clear    (1'b0),
    .async_in (rst_tel),
    .sync_out (tel_reset_at_core)
  );

  assign tel_clear  = rst_tel | core_reset_at_tel;
  assign core_clear = rst_core | tel_reset_at_core;

  // CAPTURE
  logic        capture_valid;
  logic [28:0] capture_data;

  always_ff @(posedge clk_tel) begin
    if (tel_clear)
      capture_valid <= 1'b0;
    else
      capture_valid <= tel_valid;
  end

  always_ff @(posedge clk_tel) begin
    if (tel_valid)
      capture_data <= tel_data[28:0];
  end

  // WRITE SIDE
  logic [28:0] fifo [4];
  logic [2:0]  write_binary;
  logic [2:0]  write_gray;
  logic [2:0]  read_gray_at_tel;
  logic [2:0]  read_gray;
  logic        full;
  logic        push;
  logic [2:0]  write_binary_next;

  assign full              = (write_gray == {~read_gray_at_tel[2:1], read_gray_at_tel[0]});
  assign push              = capture_valid & ~full;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge clk_tel) begin
    if (tel_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge clk_tel) begin
    if (push)
      fifo[write_binary[1:0]] <= capture_data;
  end

  dcu_sync #(
    .WIDTH (3)
  ) u_sync_read_pointer (
    .clk      (clk_tel),
    .clear    (tel_clear),
    .async_in (read_gray),
    .sync_out (read_gray_at_tel)
  );

  // READ SIDE
  logic [2:0]  write_gray_at_core;
  logic [2:0]  read_binary;
  logic [2:0]  read_binary_next;
  logic        pop;
  logic        word_valid;
  logic [28:0] word;

  dcu_sync #(
    .WIDTH (3)
  ) u_sync_write_pointer (
    .clk      (clk_always),
    .clear    (core_clear),
    .async_in (write_gray),
    .sync_out (write_gray_at_core)
  );

  // The synchronizers run on the always-on branch, so a word that has
  // arrived shows here while the reader's clock is stopped, and its request
  // opens the clock for the edge at which it is popped.
  assign pop              = (read_gray != write_gray_at_core);
  assign read_binary_next = read_binary + 3'd1;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
      word_valid  <= 1'b0;
    end else begin
      word_valid <= pop;
      if (pop) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // The entry was written before its pointer passed the synchronizer, so it
  // is stable when read here.
  always_ff @(posedge clk_core) begin
    if (pop)
      word <= fifo[read_binary[1:0]];
  end

  assign clock_request = pop | word_valid | tel_reset_at_core;

  // NEWEST VALUES
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      temp_die     <= '0;
      temp_housing <= '0;
    end else if (word_valid & ~core_clear) begin
      temp_die     <= word[13:0];
      temp_housing <= word[27:14];
    end
  end

  // Sticky shutter flag: a new word wins over a clear at the same edge.
  always_ff @(posedge clk_core) begin
    if (core_clear)
      shutter_pending <= 1'b0;
    else
      shutter_pending <= (word_valid & word[28]) | (shutter_pending & ~shutter_consume);
  end

endmodule
