`timescale 1ns/1ps

module dcu_xcheck_tb;

  // TIMING
  localparam real CORE_PERIOD  = 0.7407;
  localparam real TEL_PERIOD   = 5.0;
  localparam int  RESET_CYCLES = 64;     // clk_core cycles, also above 8 clk_tel cycles
  localparam int  SETTLE       = 8;      // cycles from release to the first check
  localparam int  WINDOW       = 2000;   // checked clk_core edges
  localparam int  WAIT_LIMIT   = 200;    // cycles a beat may wait for s_axis_tready
  localparam int  PIXEL_BEATS  = 16;     // pixel beats after the start beat

  // Register map
  localparam logic [7:0] REG_STATUS  = 8'h02;
  localparam logic [7:0] REG_DIE_REF = 8'h04;
  localparam logic [7:0] REG_TEMPS   = 8'h0C;
  localparam logic [3:0] OP_WRITE    = 4'd1;
  localparam logic [3:0] OP_READ     = 4'd2;

  // PORTS
  logic         clk_core;
  logic         clk_tel;
  logic         rst_core_n;
  logic         rst_tel_n;
  logic [127:0] s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [31:0]  tel_data;
  logic         tel_valid;
  logic         sb_busy;
  logic         sb_frame_done;
  logic         sb_error;
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  dcu dut (
    .clk_core      (clk_core),
    .clk_tel       (clk_tel),
    .rst_core_n    (rst_core_n),
    .rst_tel_n     (rst_tel_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tel_data      (tel_data),
    .tel_valid     (tel_valid),
    .sb_busy       (sb_busy),
    .sb_frame_done (sb_frame_done),
    .sb_error      (sb_error),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_tel = 1'b0;
    #(1.3);
    forever begin
      #(TEL_PERIOD / 2.0);
      clk_tel = ~clk_tel;
    end
  end

  // FAILURES
  int errors;
  int cycle;
  int released_at;
  bit checking;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
  endfunction

  initial begin
    errors = 0;
    cycle = 0;
    released_at = -1;
    checking = 1'b0;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // CONTROL OUTPUT CHECK
  logic [39:0] controls;
  int          checked;

  assign controls = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                     sb_busy, sb_frame_done, sb_error, scan_out};

  initial checked = 0;

  always @(posedge clk_core) begin
    if (checking && checked < WINDOW) begin
      checked++;
      if ($isunknown(controls))
        fail($sformatf("control output unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b sb_busy %b sb_frame_done %b sb_error %b scan_out %h",
                       s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                       sb_busy, sb_frame_done, sb_error, scan_out));
    end
  end

  // OUTPUT MONITOR
  // Responses come first and in order, then the pixel beats of the frame.
  int           outputs;
  logic [127:0] responses [4];

  initial outputs = 0;

  always @(posedge clk_core) begin
    if (released_at >= 0 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (outputs < 4)
        responses[outputs] = m_axis_tdata;
      outputs++;
    end
  end

  // OUTPUT READY
  // Random backpressure after reset, so that the stop loop runs too.
  initial begin
    m_axis_tready = 1'bx;
    wait (released_at >= 0);
    forever begin
      @(negedge clk_core);
      m_axis_tready = ($urandom_range(0, 3) != 0);
    end
  end

  // INPUT DRIVER
  task automatic send_beat(input logic [1:0] tuser, input logic tlast, input logic [127:0] data);
    int waited;
    @(negedge clk_core);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = tuser;
    s_axis_tlast  = tlast;
    s_axis_tdata  = data;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (s_axis_tready !== 1'b1 && waited < WAIT_LIMIT);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("beat tuser %b not accepted within %0d cycles", tuser, WAIT_LIMIT));
  endtask

  // Beats go back to back until the port is idled.
  task automatic idle_port();
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 2'bxx;
    s_axis_tlast  = 1'bx;
    s_axis_tdata  = 'x;
  endtask

  function automatic logic [127:0] header(input logic [3:0] op, input logic [7:0] address,
                                          input logic [31:0] value);
    logic [127:0] beat;
    beat = '0;
    beat[3:0]   = op;
    beat[15:8]  = address;
    beat[63:32] = value;
    return beat;
  endfunction

  task automatic send_tel(input logic [31:0] word);
    @(negedge clk_tel);
    tel_data  = word;
    tel_valid = 1'b1;
    @(negedge clk_tel);
    tel_valid = 1'b0;
    tel_data  = 'x;
  endtask

  // MAIN
  initial begin
    logic [127:0] pixels;

    // Every input but the clocks and resets starts unknown.
    s_axis_tdata  = 'x;
    s_axis_tuser  = 'x;
    s_axis_tlast  = 1'bx;
    s_axis_tvalid = 1'bx;
    tel_data      = 'x;
    tel_valid     = 1'bx;
    scan_en       = 1'bx;
    test_mode     = 1'bx;
    scan_in       = 'x;
    rst_core_n    = 1'b0;
    rst_tel_n     = 1'b0;

    // Both resets at their minimum length. The mode pins settle inside the
    // reset, as straps do, and the stream inputs stay unknown to its end.
    repeat (RESET_CYCLES / 4) @(posedge clk_core);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    repeat (RESET_CYCLES - RESET_CYCLES / 4) @(posedge clk_core);
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    tel_valid     = 1'b0;
    rst_core_n    = 1'b1;
    rst_tel_n     = 1'b1;
    released_at   = cycle;

    repeat (SETTLE) @(posedge clk_core);
    checking = 1'b1;

    // Register write and reads, telemetry, then a frame start right behind a
    // STATUS read. The word waits until clk_tel logic is out of reset, at
    // most 4 clk_tel cycles.
    repeat (4) @(posedge clk_core);
    send_beat(2'b11, 1'b1, header(OP_WRITE, REG_DIE_REF, 32'h0000_1234));
    send_beat(2'b11, 1'b1, header(OP_READ, REG_DIE_REF, 32'h0));
    idle_port();
    repeat (6) @(posedge clk_tel);
    send_tel(32'h0123_4567);
    repeat (40) @(posedge clk_core);
    send_beat(2'b11, 1'b1, header(OP_READ, REG_TEMPS, 32'h0));
    send_beat(2'b11, 1'b1, header(OP_READ, REG_STATUS, 32'h0));
    for (int k = 0; k <= PIXEL_BEATS; k++) begin
      for (int i = 0; i < 8; i++)
        pixels[16 * i +: 16] = 16'(1000 * k + 37 * i);
      send_beat((k == 0) ? 2'b01 : 2'b00, 1'b0, pixels);
    end
    idle_port();

    // Rest of the window
    while (checked < WINDOW)
      @(posedge clk_core);
    checking = 1'b0;

    // Traffic must have run, or the check proves nothing.
    if (checked != WINDOW)
      fail($sformatf("%0d edges checked, %0d expected", checked, WINDOW));
    if (outputs != 4 + PIXEL_BEATS + 1)
      fail($sformatf("%0d output beats, %0d expected", outputs, 4 + PIXEL_BEATS + 1));
    if (responses[1][63:32] !== 32'h0000_1234)
      fail($sformatf("DIE_REF read back as %h", responses[1][63:32]));
    if (responses[2][63:32] !== {2'd0, 14'h048D, 2'd0, 14'h0567})
      fail($sformatf("TEMPS read back as %h", responses[2][63:32]));
    if (responses[3][63:32] !== 32'h0000_0000)
      fail($sformatf("STATUS read back as %h", responses[3][63:32]));
    if (sb_busy !== 1'b1)
      fail("sb_busy low inside the open frame");

    $display("summary: %0d edges checked, %0d output beats", checked, outputs);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1);
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD * (RESET_CYCLES + SETTLE + WINDOW + 500));
    fail("watchdog");
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1);
  end

endmodule
