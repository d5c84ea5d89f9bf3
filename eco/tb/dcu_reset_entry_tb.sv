`timescale 1ns/1ps

module dcu_reset_entry_tb;

  // LIMITS
  localparam int  RESET_CYCLES     = 64;   // specification's minimum, clk_core cycles
  localparam int  TEL_RESET_CYCLES = 8;    // and clk_tel cycles
  localparam real TEL_PERIOD       = 5.0;
  localparam int  SAMPLED_FIRST    = 5;    // E5
  localparam int  SAMPLED_LAST     = 4;    // R4
  localparam int  READY_LOW_LAST   = 5;    // R5
  localparam int  QUIET_FIRST      = 6;    // E6
  localparam int  CLOSE_EDGE       = 6;    // R6
  localparam int  LEAD_EDGES       = 8;
  localparam int  ROUNDS           = 10;
  localparam int  WAIT_LIMIT       = 400;
  localparam int  REPORT_LIMIT     = 40;

  // STATES AND KINDS
  localparam int IDLE   = 0;
  localparam int ARMING = 1;
  localparam int FRAME  = 2;
  localparam int OTHER  = 3;

  localparam int CORE_ALONE  = 0;
  localparam int BOTH_RESETS = 1;

  localparam int SEND_HEADERS = 0;
  localparam int SEND_START   = 1;
  localparam int SEND_PIXELS  = 2;

  localparam logic [3:0] OP_REG_READ = 4'd2;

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

  // RUN OPTIONS
  string       test;
  int unsigned seed;
  real         period_ns;
  real         core_high_ns;
  real         core_low_ns;
  real         tel_phase_ns;
  real         hold_ns;
  int          hold_cycles;
  int unsigned random_state;

  function automatic int pick(input int low, input int high);
    int unsigned state;
    state = random_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state = state;
    return low + int'(state % unsigned'(high - low + 1));
  endfunction

  // FAILURES
  int cycle;
  int errors;
  int reported;

  function automatic void fail(input string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    end
  endfunction

  function automatic string state_name(input int state);
    case (state)
      IDLE:    return "IDLE";
      ARMING:  return "ARMING";
      FRAME:   return "FRAME";
      default: return "no sequencer state";
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    return kind == BOTH_RESETS ? "rst_core_n and rst_tel_n" : "rst_core_n alone";
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    #(1.0);
    forever begin
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    clk_tel = 1'b0;
    #(1.0);
    #(tel_phase_ns);
    forever begin
      clk_tel = 1'b1;
      #(TEL_PERIOD / 2.0);
      clk_tel = 1'b0;
      #(TEL_PERIOD / 2.0);
    end
  end

  // EDGE MONITOR
  // The outputs are read at the falling edge before each rising edge, so that the monitor sees
  // what the edge samples even where a netlist's flop models update in the active region. The
  // inputs change only at falling edges and are read at the rising edge.
  logic        ready_seen;
  logic        busy_seen;
  logic [3:0]  quiet_seen;
  bit          judging;
  int          low_edges;
  int          high_edges;
  int          valid_run;
  bit          taken;
  logic [1:0]  edge_user;
  bit          edge_busy;
  bit          start_taken;

  int          plan_state;
  int          plan_kind;
  string       plan_detail;

  bit          entry_open;
  int          entry;
  int          entry_state;
  int          entry_kind;
  int          entry_cycle;
  int          entry_held;
  string       entry_detail;
  bit          entry_tel_low;
  logic        ready_e4;
  logic        ready_e5;
  int          early_taken;
  int          release_taken;
  int          entry_count [4][2];

  initial begin
    cycle = 0;
    errors = 0;
    reported = 0;
    judging = 0;
    low_edges = 0;
    high_edges = 0;
    valid_run = 0;
    taken = 0;
    edge_user = 2'b00;
    edge_busy = 0;
    ready_seen = 1'bx;
    busy_seen = 1'bx;
    quiet_seen = 4'bxxxx;
    start_taken = 0;
    entry_open = 0;
    entry = 0;
    plan_state = OTHER;
    plan_kind = CORE_ALONE;
    plan_detail = "";
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 2; k++)
        entry_count[s][k] = 0;
  end

  function automatic string edge_name();
    return low_edges != 0 ? $sformatf("E%0d", low_edges) : $sformatf("R%0d", high_edges);
  endfunction

  function automatic string entry_name();
    return $sformatf("entry %0d (%s, %s)", entry, state_name(entry_state), kind_name(entry_kind));
  endfunction

  function automatic void open_entry();
    entry++;
    entry_open = 1;
    entry_cycle = cycle;
    entry_kind = plan_kind;
    entry_detail = plan_detail;
    entry_tel_low = 0;
    early_taken = 0;
    release_taken = 0;
    ready_e4 = 1'bx;
    ready_e5 = 1'bx;
    if (busy_seen === 1'b0 && !start_taken && s_axis_tuser != 2'b01)
      entry_state = IDLE;
    else if (busy_seen === 1'b1 && !start_taken && s_axis_tuser == 2'b01)
      entry_state = ARMING;
    else if (busy_seen === 1'b1 && start_taken && s_axis_tuser == 2'b00 && ready_seen === 1'b1)
      entry_state = FRAME;
    else
      entry_state = OTHER;
    if (entry_state != plan_state)
      $display("note: entry %0d was planned in %s, the ports show %s (sb_busy %b, s_axis_tuser %b, s_axis_tready %b)",
               entry, state_name(plan_state), state_name(entry_state), busy_seen, s_axis_tuser, ready_seen);
    if (valid_run < LEAD_EDGES + 1)
      fail($sformatf("testbench: s_axis_tvalid high for only %0d edges up to E1 of %s", valid_run, entry_name()));
  endfunction

  function automatic void check_edge();
    if (rst_tel_n === 1'b0)
      entry_tel_low = 1;
    if (low_edges >= 1 && low_edges <= 4 && taken)
      early_taken++;
    if (high_edges >= 1 && taken && release_taken == 0)
      release_taken = high_edges;
    if (low_edges == 4)
      ready_e4 = ready_seen;
    if (low_edges == 5)
      ready_e5 = ready_seen;
    if (s_axis_tvalid !== 1'b1)
      fail($sformatf("testbench: s_axis_tvalid %b at %s of %s", s_axis_tvalid, edge_name(), entry_name()));
    if ((low_edges >= SAMPLED_FIRST || (high_edges >= 1 && high_edges <= SAMPLED_LAST)) && taken)
      fail($sformatf("s_axis handshake (tuser %b) at %s of %s, an edge at which the logic samples its reset",
                     s_axis_tuser, edge_name(), entry_name()));
    else if ((low_edges >= SAMPLED_FIRST || (high_edges >= 1 && high_edges <= READY_LOW_LAST))
             && ready_seen !== 1'b0)
      fail($sformatf("s_axis_tready %b at %s of %s, low expected from E5 to R5",
                     ready_seen, edge_name(), entry_name()));
    if ((low_edges >= QUIET_FIRST || (high_edges >= 1 && high_edges <= READY_LOW_LAST))
        && quiet_seen !== 4'b0000)
      fail($sformatf("m_axis_tvalid %b sb_busy %b sb_frame_done %b sb_error %b at %s of %s, all low expected from E6 to R5",
                     quiet_seen[3], quiet_seen[2], quiet_seen[1], quiet_seen[0], edge_name(), entry_name()));
  endfunction

  function automatic void close_entry();
    int observed_kind;
    entry_open = 0;
    observed_kind = entry_tel_low ? BOTH_RESETS : CORE_ALONE;
    if (observed_kind != entry_kind)
      fail($sformatf("testbench: %s, rst_tel_n low at an edge of the entry %b", entry_name(), entry_tel_low));
    if (entry_held < RESET_CYCLES)
      fail($sformatf("testbench: %s held rst_core_n low for only %0d edges", entry_name(), entry_held));
    entry_count[entry_state][observed_kind]++;
    $display("entry %0d: %s, %s, E1 at cycle %0d, %s, s_axis_tready %b at E4 and %b at E5, handshakes at E1 to E4: %0d, held %0d edges, %s",
             entry, state_name(entry_state), kind_name(observed_kind), entry_cycle, entry_detail,
             ready_e4, ready_e5, early_taken, entry_held,
             release_taken != 0 ? $sformatf("first handshake after the release at R%0d", release_taken) : "no handshake up to R6");
  endfunction

  always @(negedge clk_core) begin
    ready_seen = s_axis_tready;
    busy_seen = sb_busy;
    quiet_seen = {m_axis_tvalid, sb_busy, sb_frame_done, sb_error};
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    taken = s_axis_tvalid === 1'b1 && ready_seen === 1'b1;
    edge_user = s_axis_tuser;
    edge_busy = busy_seen === 1'b1;
    valid_run = s_axis_tvalid === 1'b1 ? valid_run + 1 : 0;

    if (rst_core_n === 1'b0) begin
      high_edges = 0;
      low_edges++;
      if (low_edges == 1 && judging)
        open_entry();
    end else if (low_edges != 0) begin
      entry_held = low_edges;
      low_edges = 0;
      high_edges = 1;
    end else if (high_edges != 0 && high_edges < CLOSE_EDGE) begin
      high_edges++;
    end else begin
      high_edges = 0;
    end

    if (entry_open)
      check_edge();
    if (entry_open && high_edges == CLOSE_EDGE)
      close_entry();

    // A start taken from E1 on is dropped by the reset, so it opens no frame.
    if (low_edges >= 1)
      start_taken = 0;
    else if (taken && s_axis_tuser == 2'b01)
      start_taken = 1;
  end

  // BEAT DRIVER
  // The beat on s_axis changes only at the falling edge after its handshake, and a new kind of
  // beat is taken up at the next handshake, so s_axis_tvalid stays high from the first beat on.
  int send;
  int pixel_index;

  function automatic logic [127:0] random_beat();
    return {pick(0, 32'h7FFF_FFFF), pick(0, 32'h7FFF_FFFF), pick(0, 32'h7FFF_FFFF), pick(0, 32'h7FFF_FFFF)};
  endfunction

  function automatic logic [127:0] read_header();
    logic [127:0] beat;
    logic [7:0]   address [4];
    address[0] = 8'h00;
    address[1] = 8'h01;
    address[2] = 8'h02;
    address[3] = 8'h0C;
    beat = '0;
    beat[3:0] = OP_REG_READ;
    beat[15:8] = address[pick(0, 3)];
    return beat;
  endfunction

  task automatic present(input logic [1:0] tuser, input logic tlast, input logic [127:0] data);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = tuser;
    s_axis_tlast = tlast;
    s_axis_tdata = data;
  endtask

  task automatic present_next();
    if (send == SEND_START && s_axis_tuser == 2'b01)
      send = SEND_PIXELS;
    case (send)
      SEND_HEADERS: begin
        present(2'b11, 1'b1, read_header());
      end
      SEND_START: begin
        pixel_index = 0;
        present(2'b01, 1'b0, random_beat());
      end
      default: begin
        pixel_index++;
        present(2'b00, (pixel_index % 40) == 39, random_beat());
      end
    endcase
  endtask

  // One clk_core cycle, from falling edge to falling edge.
  task automatic step();
    @(posedge clk_core);
    @(negedge clk_core);
    if (taken)
      present_next();
  endtask

  // RESETS
  // Both resets change at a falling edge of their own clock, half a period from the edges that
  // sample them.
  bit tel_active;
  int arming_cycles;

  initial tel_active = 0;

  task automatic tel_reset();
    real fell_ns;
    @(negedge clk_tel);
    rst_tel_n = 1'b0;
    fell_ns = $realtime;
    while ($realtime - fell_ns < hold_ns)
      @(negedge clk_tel);
    rst_tel_n = 1'b1;
    tel_active = 0;
  endtask

  task automatic enter_reset(input int kind, input int state, input string detail);
    int hold;
    int waited;
    plan_state = state;
    plan_kind = kind;
    plan_detail = detail;
    hold = hold_cycles + pick(0, 12);
    rst_core_n = 1'b0;
    if (kind == BOTH_RESETS) begin
      tel_active = 1;
      fork
        tel_reset();
      join_none
    end
    repeat (hold)
      step();
    rst_core_n = 1'b1;
    waited = 0;
    while (tel_active || entry_open) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("testbench: rst_tel_n not released");
        break;
      end
    end
  endtask

  // SCENARIOS
  task automatic frame_entry(input int kind);
    int waited;
    int busy_at;
    int beats;
    int target;
    send = SEND_START;
    busy_at = -1;
    waited = 0;
    forever begin
      step();
      waited++;
      if (busy_at < 0 && edge_busy && edge_user == 2'b01 && !taken)
        busy_at = cycle;
      if (taken && edge_user == 2'b01)
        break;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("start of frame not accepted within %0d cycles", WAIT_LIMIT));
        break;
      end
    end
    if (busy_at >= 0)
      arming_cycles = cycle - busy_at;
    target = pick(1, 60);
    beats = 0;
    waited = 0;
    while (beats < target && waited < WAIT_LIMIT) begin
      step();
      waited++;
      if (taken && edge_user == 2'b00)
        beats++;
    end
    enter_reset(kind, FRAME, $sformatf("after pixel beat %0d", beats));
  endtask

  task automatic idle_entry(input int kind);
    int waited;
    int beats;
    int delay;
    send = SEND_HEADERS;
    beats = 0;
    waited = 0;
    while (beats < 2) begin
      step();
      waited++;
      if (taken)
        beats++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("beats outside a frame not accepted within %0d cycles of the release", WAIT_LIMIT));
        break;
      end
    end
    delay = pick(0, 23);
    repeat (delay)
      step();
    enter_reset(kind, IDLE, $sformatf("%0d cycles into the headers", delay + waited));
  endtask

  // The reset falls a seeded number of cycles after sb_busy rose, half the time close to the
  // length of the last arming seen, and at the latest in the cycle in which s_axis_tready is
  // high, so that the start beat is never taken before E1.
  task automatic arming_entry(input int kind);
    int waited;
    int delay;
    int target;
    send = SEND_START;
    waited = 0;
    forever begin
      step();
      waited++;
      if (edge_busy && edge_user == 2'b01 && !taken)
        break;
      if (taken && edge_user == 2'b01) begin
        fail("start of frame accepted before sb_busy rose");
        break;
      end
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("sb_busy not high within %0d cycles of a start of frame", WAIT_LIMIT));
        break;
      end
    end
    if (pick(0, 1) == 0)
      target = pick(arming_cycles > 6 ? arming_cycles - 6 : 0, arming_cycles > 1 ? arming_cycles - 1 : 0);
    else
      target = pick(0, arming_cycles > 1 ? arming_cycles - 1 : 0);
    delay = 0;
    while (delay < target && s_axis_tready !== 1'b1) begin
      step();
      delay++;
    end
    enter_reset(kind, ARMING, $sformatf("%0d cycles after sb_busy rose, the last arming took %0d", delay, arming_cycles));
  endtask

  // WATCHDOG
  initial begin
    #(100_000.0);
    fail("watchdog: the run did not end within 100 us of simulated time");
    $display("BENCH FAIL: %0d errors", errors);
    $error("reset entry testbench stopped by its watchdog");
    $finish;
  end

  // MAIN
  initial begin
    int first_kind [3];
    int kind [3];
    int waited;
    real offset_ns;

    rst_core_n = 1'b0;
    rst_tel_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'b00;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b1;
    tel_valid = 1'b0;
    tel_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    send = SEND_HEADERS;
    pixel_index = 0;
    arming_cycles = 40;

    if (!$value$plusargs("test=%s", test))
      test = "reset_entry";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    hold_ns = (RESET_CYCLES * period_ns > TEL_RESET_CYCLES * TEL_PERIOD ? RESET_CYCLES * period_ns
               : TEL_RESET_CYCLES * TEL_PERIOD) + 2.0 * period_ns;
    hold_cycles = int'($ceil(hold_ns / period_ns));
    random_state = 32'h0BAD_F00D ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;

    // Keep the clk_tel edges at least 100 ps from the clk_core edges at the start.
    tel_phase_ns = ((seed * 7919 + 1234) % 5000) / 1000.0;
    offset_ns = tel_phase_ns - period_ns * $floor(tel_phase_ns / period_ns);
    if (offset_ns < 0.1 || period_ns - offset_ns < 0.1 || (offset_ns > core_high_ns - 0.1 && offset_ns < core_high_ns + 0.1))
      tel_phase_ns = tel_phase_ns + 0.25;

    if (test != "reset_entry") begin
      $display("BENCH FAIL: unknown test '%s'", test);
      $error("unknown test");
      $finish;
    end
    $display("test %s, seed %0d, clk_core %0.4f ns, clk_tel phase %0.3f ns, resets held %0.3f ns (%0d clk_core cycles and more)",
             test, seed, period_ns, tel_phase_ns, hold_ns, hold_cycles);

    // POWER-UP RESET
    #(hold_ns + 1.0);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_tel);
    rst_tel_n = 1'b1;
    repeat (16)
      @(negedge clk_core);
    judging = 1;
    present(2'b11, 1'b1, read_header());
    repeat (LEAD_EDGES)
      step();

    // ENTRIES
    // The rounds run FRAME, IDLE, ARMING. The beat held through each reset leads into the next
    // state: a pixel beat becomes a stray beat in IDLE, and a start beat arms the next frame.
    for (int s = 0; s < 3; s++)
      first_kind[s] = pick(0, 1);
    for (int round = 0; round < ROUNDS; round++) begin
      for (int s = 0; s < 3; s++)
        kind[s] = round == 0 ? first_kind[s] : round == 1 ? 1 - first_kind[s] : pick(0, 1);
      frame_entry(kind[FRAME]);
      idle_entry(kind[IDLE]);
      arming_entry(kind[ARMING]);
    end

    // The start beat held through the last reset must still open a frame.
    send = SEND_START;
    waited = 0;
    forever begin
      step();
      waited++;
      if (taken && edge_user == 2'b01)
        break;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("start of frame held through the last reset not accepted within %0d cycles", WAIT_LIMIT));
        break;
      end
    end
    repeat (LEAD_EDGES)
      step();

    // SUMMARY
    for (int s = 0; s < 4; s++)
      if (s != OTHER || entry_count[s][CORE_ALONE] + entry_count[s][BOTH_RESETS] != 0)
        $display("entries in %s: %0d with %s, %0d with %s", state_name(s), entry_count[s][CORE_ALONE],
                 kind_name(CORE_ALONE), entry_count[s][BOTH_RESETS], kind_name(BOTH_RESETS));
    if (entry != 3 * ROUNDS)
      fail($sformatf("testbench: %0d reset entries seen, %0d driven", entry, 3 * ROUNDS));
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < 2; k++)
        if (entry_count[s][k] == 0)
          fail($sformatf("no reset entry in %s with %s", state_name(s), kind_name(k)));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("reset entry: %0d errors", errors);
    end
    $finish;
  end

endmodule
