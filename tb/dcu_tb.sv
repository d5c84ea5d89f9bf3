`timescale 1ns/1ps

module dcu_tb;

  // SIZES AND CODES
  localparam int FRAME_BEATS = 10240;
  localparam int PIXELS = 81920;
  localparam int LIST_DEPTH = 16384;
  localparam int OUT_FILES = 8;
  localparam int LATENCY = 8;
  localparam int REACTION = 4;
  localparam int RESET_REACTION = 6;
  localparam int RESET_FOLLOW = 4;
  localparam int ARMING_LIMIT = 64;
  localparam int DRIFT_LIMIT = 2048;
  localparam int RESET_EXIT = 8;
  localparam int RACES = 16;
  localparam int WAIT_LIMIT = 40000;

  localparam logic [7:0] C_END = 8'h00;
  localparam logic [7:0] C_BEAT = 8'h01;
  localparam logic [7:0] C_GAP = 8'h02;
  localparam logic [7:0] C_DRAIN = 8'h03;
  localparam logic [7:0] C_FRAME = 8'h04;
  localparam logic [7:0] C_STORE_LOAD = 8'h05;
  localparam logic [7:0] C_TEL = 8'h06;
  localparam logic [7:0] C_TEL_SYNC = 8'h07;
  localparam logic [7:0] C_RESET_AFTER = 8'h08;
  localparam logic [7:0] C_SEGMENT = 8'h09;
  localparam logic [7:0] C_WAIT_RESET = 8'h0A;
  localparam logic [7:0] C_TEL_RESET = 8'h0B;
  localparam logic [7:0] C_CHECK = 8'h0C;
  localparam logic [7:0] C_IDLE_WINDOW = 8'h0D;
  localparam logic [7:0] C_TEL_RACE = 8'h0E;
  localparam logic [7:0] C_SCAN = 8'h0F;

  localparam logic [7:0] E_END = 8'h00;
  localparam logic [7:0] E_BEAT = 8'h01;
  localparam logic [7:0] E_FRAME = 8'h02;
  localparam logic [7:0] E_STORE_ECHO = 8'h03;
  localparam logic [7:0] E_SEGMENT = 8'h04;
  localparam logic [7:0] E_MASKED = 8'h05;
  localparam logic [7:0] E_EITHER = 8'h07;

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
  string test;
  int unsigned seed;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real reset_hold_ns;
  real test_exit_ns;
  int unsigned tel_phase_ps;
  bit stalls_on;
  bit gaps_on;
  bit workload;

  // RANDOM SOURCES
  // Each process has its own xorshift state, so that the stimulus does not
  // depend on the order in which the simulator runs the processes.
  localparam int RANDOM_GAP = 0;
  localparam int RANDOM_READY = 1;
  localparam int RANDOM_RESET = 2;
  localparam int RANDOM_SCAN = 3;
  int unsigned random_state [4];

  function automatic int pick(input int source, input int low, input int high);
    int unsigned state;
    state = random_state[source];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[source] = state;
    return low + int'(state % unsigned'(high - low + 1));
  endfunction

  // VECTOR SETS
  logic [159:0] commands [LIST_DEPTH];
  logic [159:0] expected [LIST_DEPTH];
  logic [38:0]  coef_mem [PIXELS];
  logic [127:0] raw_mem  [2 * FRAME_BEATS];
  logic [127:0] out_mem  [OUT_FILES * FRAME_BEATS];
  bit           out_loaded [OUT_FILES];

  // FAILURES
  int cycle;
  int errors;
  int reported;
  int report_limit;

  function automatic void fail(input string message);
    errors++;
    if (reported < report_limit) begin
      reported++;
      $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    end
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    if (!$value$plusargs("report_limit=%d", report_limit))
      report_limit = 40;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    reset_hold_ns = 64.0 * period_ns > 40.0 ? 64.0 * period_ns + 0.002 : 40.002;
    test_exit_ns = 8.0 * period_ns > 40.0 ? 8.0 * period_ns + 0.002 : 40.002;
    tel_phase_ps = (seed * 7919 + 1234) % 5000;
    random_state[RANDOM_GAP] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    random_state[RANDOM_READY] = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    random_state[RANDOM_RESET] = 32'h0BAD_F00D ^ (seed * 32'hC2B2_AE35);
    random_state[RANDOM_SCAN] = 32'h5CA7_7E57 ^ (seed * 32'h27D4_EB2F);
    for (int i = 0; i < 4; i++)
      if (random_state[i] == 0)
        random_state[i] = 1;
    stalls_on = (test == "stalls");
    gaps_on = (test == "stalls");
    workload = (test == "workload");
  end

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
    #(tel_phase_ps * 1ps);
    forever begin
      clk_tel = 1'b1;
      #(2.5);
      clk_tel = 1'b0;
      #(2.5);
    end
  end

  // CYCLE COUNT AND RESET STATE
  int core_reset_edges;
  int core_run_edges;
  bit started;
  bit core_abort;
  bit reset_pending;
  bit scan_active;
  bit at_segment;

  initial begin
    cycle = 0;
    core_reset_edges = 0;
    core_run_edges = 0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
    core_run_edges <= rst_core_n ? core_run_edges + 1 : 0;
  end

  // INPUT DRIVER STATE
  logic in_kept;
  logic in_raised;
  logic in_cleared;
  logic in_late;
  logic in_drift;
  int   in_frame_index;
  int   present_cycle;
  event beat_presented;
  bit   present_idle;

  // OUTPUT MONITOR STATE
  int unsigned acc_count;
  int unsigned out_count;
  int          acc_edges [$];
  bit          acc_late [$];
  int          late_seen;
  int          late_max;
  logic [12:0] ready_hist;
  int          last_ready_low;
  int          latency_min;
  int          latency_max;
  int          latency_seen;
  int          exp_pointer;
  logic [7:0]  macro_kind;
  int          macro_file;
  int          macro_index;
  int          macro_left;
  int          macro_start;
  int          macro_beats;
  bit          macro_masked;
  int          frame_done_count;
  int          frame_first_cycle;
  real         frame_first_ns;
  int          frame_cycles_max;
  int          frame_cycles_min;
  real         frame_start_ns;
  real         frame_end_ns;
  int          full_frames;
  bit          error_model;
  logic [1:0]  error_stage [2];
  bit          error_mismatch;
  int          error_events;
  bit          frame_window;
  logic [31:0] ready_long;
  int          race_branch [RACES];
  bit          expect_either;
  logic [127:0] expect_other;
  int          expect_branch;
  bit          expect_hashed;
  logic [63:0] macro_hash;
  logic [63:0] frame_hash;
  bit          drift_wait;
  int          drift_start;
  int          drift_max;
  int          arming_max;
  bit          window_open;

  initial begin
    acc_count = 0;
    out_count = 0;
    ready_hist = '0;
    last_ready_low = -100;
    latency_min = 1 << 30;
    latency_max = -1;
    latency_seen = 0;
    exp_pointer = 0;
    macro_kind = E_END;
    macro_left = 0;
    frame_done_count = 0;
    frame_first_cycle = -1;
    frame_cycles_max = -1;
    frame_cycles_min = 1 << 30;
    full_frames = 0;
    error_model = 0;
    error_stage[0] = '0;
    error_stage[1] = '0;
    error_mismatch = 0;
    error_events = 0;
    frame_window = 0;
    ready_long = '1;
    late_seen = 0;
    late_max = -1;
    for (int i = 0; i < RACES; i++)
      race_branch[i] = 0;
    expect_either = 0;
    expect_hashed = 0;
    drift_wait = 0;
    drift_max = -1;
    arming_max = -1;
    window_open = 0;
    errors = 0;
    reported = 0;
    started = 0;
    core_abort = 0;
    reset_pending = 0;
    scan_active = 0;
    at_segment = 0;
    in_kept = 0;
    in_raised = 0;
    in_cleared = 0;
    in_late = 0;
    in_drift = 0;
    in_frame_index = -1;
    present_idle = 0;
  end

  // EXPECTED STREAM
  function automatic void load_out_file(input int number);
    string name;
    int handle;
    if (number >= OUT_FILES) begin
      fail($sformatf("expected frame file %0d beyond the testbench's %0d", number, OUT_FILES));
      return;
    end
    if (out_loaded[number])
      return;
    name = $sformatf("tests/cases/out_%0d.hex", number);
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("missing %s", name));
      return;
    end
    $fclose(handle);
    $readmemh(name, out_mem, number * FRAME_BEATS, number * FRAME_BEATS + FRAME_BEATS - 1);
    out_loaded[number] = 1;
  endfunction

  function automatic logic [127:0] store_echo(input int start, input int n);
    logic [127:0] value;
    int index;
    value = '0;
    for (int k = 0; k < 3; k++) begin
      index = start + 3 * n + k;
      if (index < PIXELS)
        value[39 * k +: 39] = coef_mem[index];
    end
    return value;
  endfunction

  // Gives the next expected beat, or returns 0 when the list has none.
  function automatic bit next_expected(output logic [1:0] tuser, output logic tlast,
                                       output logic [127:0] data, output logic [127:0] mask,
                                       output string where);
    logic [159:0] entry;
    expect_either = 0;
    expect_hashed = 0;
    while (macro_left == 0) begin
      entry = expected[exp_pointer];
      if (entry[159:152] == E_END || entry[159:152] == E_SEGMENT)
        return 0;
      exp_pointer++;
      if (entry[159:152] == E_BEAT || entry[159:152] == E_MASKED) begin
        tuser = entry[129:128];
        tlast = entry[130];
        data = entry[127:0];
        mask = '1;
        if (entry[159:152] == E_MASKED) begin
          mask = expected[exp_pointer][127:0];
          exp_pointer++;
        end
        where = $sformatf("expected entry %0d", exp_pointer - 1);
        return 1;
      end
      if (entry[159:152] == E_EITHER) begin
        tuser = entry[129:128];
        tlast = entry[130];
        data = entry[127:0];
        expect_either = 1;
        expect_branch = int'(entry[143:136]);
        expect_other = expected[exp_pointer][127:0];
        mask = expected[exp_pointer + 1][127:0];
        exp_pointer += 2;
        where = $sformatf("expected entry %0d (race %0d)", exp_pointer - 3, expect_branch);
        return 1;
      end
      macro_kind = entry[159:152];
      if (macro_kind == E_FRAME) begin
        macro_index = int'(entry[15:0]);
        macro_left = int'(entry[31:16]);
        macro_file = int'(entry[47:40]);
        macro_masked = entry[48] || entry[49];
        macro_hash = entry[127:64];
        frame_hash = 64'hCBF2_9CE4_8422_2325;
        if (entry[49])
          expect_hashed = 1;
        else if (!macro_masked)
          load_out_file(macro_file);
      end else if (macro_kind == E_STORE_ECHO) begin
        macro_start = int'(entry[16:0]);
        macro_beats = int'(entry[63:32]);
        macro_index = 0;
        macro_left = macro_beats;
      end else begin
        fail($sformatf("unknown expected entry kind %0h at %0d", entry[159:152], exp_pointer - 1));
        return 0;
      end
    end
    macro_left--;
    if (macro_kind == E_FRAME) begin
      tuser = (macro_index == 0) ? 2'b01 : 2'b00;
      tlast = (macro_index % 40) == 39;
      data = macro_masked ? '0 : out_mem[macro_file * FRAME_BEATS + macro_index];
      mask = macro_masked ? '0 : '1;
      expect_hashed = macro_kind == E_FRAME && expected[exp_pointer - 1][49];
      where = $sformatf("frame beat %0d (row %0d, columns %0d to %0d) of out_%0d",
                        macro_index, macro_index / 40, 8 * (macro_index % 40),
                        8 * (macro_index % 40) + 7, macro_file);
    end else begin
      tuser = 2'b10;
      tlast = macro_left == 0;
      data = store_echo(macro_start, macro_index);
      mask = '1;
      where = $sformatf("store echo beat %0d", macro_index);
    end
    macro_index++;
    return 1;
  endfunction

  // Drops what a core reset took from the expected stream.
  function automatic void flush_segment();
    macro_left = 0;
    while (expected[exp_pointer][159:152] != E_SEGMENT && expected[exp_pointer][159:152] != E_END)
      exp_pointer++;
    if (expected[exp_pointer][159:152] == E_SEGMENT)
      exp_pointer++;
    else
      fail("core reset with no segment mark in the expected list");
    acc_edges.delete();
    acc_late.delete();
    acc_count = 0;
    out_count = 0;
    frame_done_count = 0;
    frame_first_cycle = -1;
    error_model = 0;
    error_stage[0] = '0;
    error_stage[1] = '0;
    error_mismatch = 0;
    frame_window = 0;
    drift_wait = 0;
  endfunction

  // MONITOR
  wire accept = s_axis_tvalid && s_axis_tready;
  wire accept_kept = accept && in_kept;
  wire accept_timed = accept_kept;
  wire idle_checked = started && rst_core_n && !core_abort && core_run_edges >= RESET_EXIT;
  wire output_taken = m_axis_tvalid && m_axis_tready;
  wire quiet = !m_axis_tvalid && !s_axis_tready && !sb_busy && !sb_frame_done && !sb_error;

  always @(posedge clk_core) begin
    logic [1:0] tuser;
    logic tlast;
    logic [127:0] data;
    logic [127:0] mask;
    string where;
    int latency;
    int accepted_at;
    bit late;
    bit matches_first;
    bit matches_other;

    ready_hist <= {ready_hist[11:0], m_axis_tready};
    ready_long <= {ready_long[30:0], m_axis_tready};
    if (!m_axis_tready)
      last_ready_low <= cycle;

    if (started && rst_core_n && !core_abort) begin
      // sb_error follows the beats that set and clear it, one edge after
      // their acceptance
      if (error_stage[1][1])
        error_model = error_stage[1][0];
      error_stage[1] = error_stage[0];
      error_stage[0] = {accept && (in_raised || in_cleared), in_raised};
      if (accept && (in_raised || in_cleared))
        error_events++;
      if (sb_error !== error_model && !error_mismatch)
        fail($sformatf("sb_error %b, expected %b from the beats accepted two edges before", sb_error, error_model));
      error_mismatch = sb_error !== error_model;

      if (accept) begin
        if (in_late || (in_kept && in_frame_index == FRAME_BEATS - 1))
          frame_window <= 0;
        else if (in_kept && !s_axis_tuser[1])
          frame_window <= 1;
        if (in_kept) begin
          acc_edges.push_back(cycle);
          acc_late.push_back(in_late);
          acc_count <= acc_count + 1;
          if (s_axis_tuser[1] == 1'b0 && !sb_busy)
            fail("pixel beat accepted with sb_busy low");
        end
        if (drift_wait)
          fail("beat accepted between the last beat of a frame and the end of its drift update");
        if (s_axis_tuser == 2'b01 && in_kept) begin
          frame_first_cycle <= cycle;
          frame_first_ns = $realtime;
          if (present_idle && cycle - present_cycle > arming_max)
            arming_max = cycle - present_cycle;
          if (present_idle && cycle - present_cycle > ARMING_LIMIT + LATENCY)
            fail($sformatf("start beat waited %0d cycles for arming", cycle - present_cycle));
        end
        if (in_kept && in_frame_index == FRAME_BEATS - 1 && frame_first_cycle >= 0) begin
          full_frames++;
          if (cycle - frame_first_cycle + 1 > frame_cycles_max)
            frame_cycles_max = cycle - frame_first_cycle + 1;
          if (cycle - frame_first_cycle + 1 < frame_cycles_min)
            frame_cycles_min = cycle - frame_first_cycle + 1;
          frame_start_ns = frame_first_ns;
          frame_end_ns = $realtime;
          frame_first_cycle <= -1;
        end
        if (in_kept && in_drift) begin
          drift_wait <= 1;
          drift_start <= cycle;
        end
      end

      if (sb_frame_done) begin
        frame_done_count <= frame_done_count + 1;
        if (drift_wait) begin
          drift_wait <= 0;
          if (cycle - drift_start > drift_max)
            drift_max = cycle - drift_start;
          if (cycle - drift_start > DRIFT_LIMIT + 1)
            fail($sformatf("drift update ended %0d cycles after the last beat", cycle - drift_start));
        end
      end

      if (output_taken) begin
        out_count <= out_count + 1;
        if (window_open)
          fail("output beat inside the idle window");
        late = 0;
        if (acc_edges.size() == 0) begin
          fail("output beat with no accepted beat behind it");
          accepted_at = cycle;
        end else begin
          accepted_at = acc_edges.pop_front();
          late = acc_late.pop_front();
        end
        latency = cycle - accepted_at - 1;
        if (late) begin
          late_seen++;
          if (latency > late_max)
            late_max = latency;
        end
        if (last_ready_low < accepted_at - REACTION) begin
          latency_seen++;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (latency != LATENCY)
            fail($sformatf("output beat %0d left %0d cycles after its acceptance, expected %0d", out_count, latency, LATENCY));
        end
        if (!next_expected(tuser, tlast, data, mask, where)) begin
          fail($sformatf("unexpected output beat tuser %b tlast %b data %h", m_axis_tuser, m_axis_tlast, m_axis_tdata));
        end else if (expect_either) begin
          matches_first = m_axis_tuser === tuser && m_axis_tlast === tlast && ((m_axis_tdata ^ data) & mask) === '0;
          matches_other = m_axis_tuser === tuser && m_axis_tlast === tlast && ((m_axis_tdata ^ expect_other) & mask) === '0;
          if (race_branch[expect_branch] == 0 && (matches_first || matches_other)) begin
            race_branch[expect_branch] = matches_first ? 1 : 2;
            if (matches_first)
              $display("race %0d: the arming took the shutter word (cycle %0d)", expect_branch, cycle);
            else
              $display("race %0d: the shutter word stayed pending for the next arming (cycle %0d)", expect_branch, cycle);
          end
          if (!(race_branch[expect_branch] == 1 ? matches_first : matches_other))
            fail($sformatf("output beat %0d, %s: expected data %h (or %h on the other side of race %0d), seen tuser %b tlast %b data %h",
                           out_count, where, data & mask, expect_other & mask, expect_branch,
                           m_axis_tuser, m_axis_tlast, m_axis_tdata & mask));
        end else if (m_axis_tuser !== tuser || m_axis_tlast !== tlast
                     || ((m_axis_tdata ^ data) & mask) !== '0) begin
          fail($sformatf("output beat %0d, %s: expected tuser %b tlast %b data %h, seen tuser %b tlast %b data %h",
                         out_count, where, tuser, tlast, data & mask, m_axis_tuser, m_axis_tlast,
                         m_axis_tdata & mask));
        end
        if (expect_hashed) begin
          for (int k = 0; k < 4; k++)
            frame_hash = (frame_hash ^ {32'd0, m_axis_tdata[32 * k +: 32]}) * 64'h0000_0100_0000_01B3;
          if (macro_left == 0 && frame_hash !== macro_hash)
            fail($sformatf("frame beats %0d to %0d: pixel checksum %h, expected %h", macro_index - int'(expected[exp_pointer - 1][31:16]),
                           macro_index - 1, frame_hash, macro_hash));
        end
      end
    end
  end

  // ASSERTIONS
  // Every rule is first written as a boolean implication over $past
  // histories, which all simulators here take. The same rules stand again
  // in sequence form for the simulators that take sequences.
  a_fixed_latency: assert property (@(posedge clk_core) disable iff (!started || !rst_core_n || core_abort)
    ($past(accept_timed, LATENCY + 1) && (&ready_hist))
      |-> (m_axis_tvalid && out_count == $past(acc_count, LATENCY + 1)))
    else fail("fixed-latency rule: beat not on m_axis 8 cycles after acceptance with m_axis_tready high");

  a_m_stable: assert property (@(posedge clk_core) disable iff (!started || !rst_core_n || scan_active)
    (m_axis_tvalid && !m_axis_tready)
      |=> (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser) && $stable(m_axis_tlast)))
    else fail("m_axis beat changed or dropped before its handshake");

  a_s_stable: assert property (@(posedge clk_core) disable iff (!started || !rst_core_n || core_abort)
    (s_axis_tvalid && !s_axis_tready)
      |=> (s_axis_tvalid && $stable(s_axis_tdata) && $stable(s_axis_tuser) && $stable(s_axis_tlast)))
    else fail("s_axis beat changed or dropped before its handshake");

  a_quiet_in_reset: assert property (@(posedge clk_core)
    (!rst_core_n && core_reset_edges >= RESET_REACTION) |-> quiet)
    else fail("control output not 0 six cycles into a clk_core reset");

  // The internal reset is released four edges after the port, so the block
  // must not answer a beat presented at once.
  a_quiet_leaving_reset: assert property (@(posedge clk_core)
    (rst_core_n && core_run_edges <= RESET_FOLLOW) |-> quiet)
    else fail("control output not 0 in the four edges after a clk_core reset");

  a_done_pulse: assert property (@(posedge clk_core) disable iff (!started || !rst_core_n || scan_active)
    sb_frame_done |=> !sb_frame_done)
    else fail("sb_frame_done longer than one cycle");

  // Between frames a beat is taken every second cycle at best, and inside a
  // frame at every cycle once the output has been ready for a while.
  a_idle_ready: assert property (@(posedge clk_core) disable iff (!idle_checked)
    (s_axis_tready && !sb_busy && !$past(sb_busy)) |-> ($past(s_axis_tvalid) && !$past(accept)))
    else fail("s_axis_tready high between frames without a beat presented in the cycle before");

  a_idle_pace: assert property (@(posedge clk_core) disable iff (!idle_checked)
    (s_axis_tvalid && !s_axis_tready && s_axis_tuser != 2'b01 && !sb_busy && !$past(sb_busy) && (&ready_long))
      |=> (s_axis_tready || sb_busy))
    else fail("beat between frames not accepted in the cycle after its presentation");

  a_frame_rate: assert property (@(posedge clk_core) disable iff (!started || !rst_core_n || core_abort)
    (frame_window && (&ready_long)) |-> s_axis_tready)
    else fail("s_axis_tready low inside a frame with m_axis_tready high");

`ifndef VERILATOR
  s_fixed_latency: assert property (@(posedge clk_core) disable iff (!started || !rst_core_n || core_abort)
    (accept_timed && (&ready_hist[REACTION-1:0])) ##0 m_axis_tready [*LATENCY+1]
      |=> (m_axis_tvalid && out_count == $past(acc_count, LATENCY + 1)))
    else fail("fixed-latency sequence");

  s_m_hold: assert property (@(posedge clk_core) disable iff (!started || !rst_core_n || scan_active)
    (m_axis_tvalid && !m_axis_tready) [*1:$] ##1 m_axis_tready |-> m_axis_tvalid)
    else fail("m_axis valid dropped before its handshake");

  s_quiet_in_reset: assert property (@(posedge clk_core)
    (!rst_core_n) [*RESET_REACTION+1] |-> quiet)
    else fail("control output not 0 in a clk_core reset");

  s_quiet_leaving_reset: assert property (@(posedge clk_core)
    $rose(rst_core_n) |-> quiet [*RESET_FOLLOW+1])
    else fail("control output not 0 while leaving a clk_core reset");

  s_done_pulse: assert property (@(posedge clk_core) disable iff (!started || !rst_core_n || scan_active)
    $rose(sb_frame_done) |=> (!sb_frame_done) [*2])
    else fail("sb_frame_done pulse");
`endif

  // TELEMETRY DRIVER
  typedef struct {
    logic [31:0] word;
    int          lead;
  } tel_item_t;

  tel_item_t tel_queue [$];
  int        tel_outstanding;
  event      tel_captured;

  initial begin
    tel_valid = 1'b0;
    tel_data = '0;
    tel_outstanding = 0;
    forever begin
      @(negedge clk_tel);
      if (tel_queue.size() != 0 && tel_queue[0].lead > 0) begin
        tel_queue[0].lead--;
        tel_valid = 1'b0;
      end else if (tel_queue.size() != 0) begin
        tel_data = tel_queue[0].word;
        tel_valid = 1'b1;
        void'(tel_queue.pop_front());
      end else begin
        tel_valid = 1'b0;
      end
    end
  end

  always @(posedge clk_tel) begin
    if (tel_valid) begin
      tel_outstanding = tel_outstanding - 1;
      -> tel_captured;
    end
  end

  // OUTPUT READY
  initial begin
    int mode;
    int length;
    m_axis_tready = 1'b1;
    @(posedge started);
    while (stalls_on) begin
      mode = pick(RANDOM_READY, 0, 5);
      length = pick(RANDOM_READY, 100, 1200);
      for (int i = 0; i < length; i++) begin
        @(negedge clk_core);
        case (mode)
          0: m_axis_tready = 1'b1;
          1: m_axis_tready = pick(RANDOM_READY, 0, 15) != 0;
          2: m_axis_tready = pick(RANDOM_READY, 0, 1) != 0;
          3: begin
            m_axis_tready = 1'b0;
            repeat (pick(RANDOM_READY, 20, 300)) @(negedge clk_core);
            m_axis_tready = 1'b1;
            repeat (pick(RANDOM_READY, 30, 400)) @(negedge clk_core);
          end
          4: begin
            m_axis_tready = 1'b0;
            @(negedge clk_core);
            m_axis_tready = 1'b1;
            repeat (pick(RANDOM_READY, 1, 20)) @(negedge clk_core);
          end
          default: begin
            m_axis_tready = 1'b0;
            repeat (pick(RANDOM_READY, 3, 16)) @(negedge clk_core);
            m_axis_tready = 1'b1;
            repeat (pick(RANDOM_READY, 1, 12)) @(negedge clk_core);
          end
        endcase
      end
    end
  end

  // RESETS
  task automatic pulse_reset(input logic [1:0] kind);
    real skew;
    skew = (kind == 2'd3) ? pick(RANDOM_RESET, 0, 2000) / 1000.0 : 0.0;
    if (kind[0] && at_segment)
      fail("the core reset came after the traffic that it was meant to meet");
    if (kind[0]) begin
      core_abort = 1;
      rst_core_n = 1'b0;
    end
    if (kind == 2'd3)
      #(skew);
    if (kind[1])
      rst_tel_n = 1'b0;
    if (kind == 2'd3) begin
      #(reset_hold_ns - skew);
      rst_core_n = 1'b1;
      flush_segment();
      #(skew);
      rst_tel_n = 1'b1;
    end else begin
      #(reset_hold_ns);
      if (kind[0]) begin
        rst_core_n = 1'b1;
        flush_segment();
      end
      if (kind[1])
        rst_tel_n = 1'b1;
    end
    reset_pending = 0;
  endtask

  task automatic reset_later(input logic [1:0] kind, input int delay);
    real offset_ns;
    repeat (delay) @(posedge clk_core);
    offset_ns = pick(RANDOM_RESET, 0, int'(period_ns * 1000.0)) / 1000.0;
    #(offset_ns);
    pulse_reset(kind);
  endtask

  // INPUT DRIVER
  task automatic idle_port();
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    in_kept = 1'b0;
    in_raised = 1'b0;
    in_cleared = 1'b0;
    in_late = 1'b0;
    in_drift = 1'b0;
    in_frame_index = -1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic send_beat(input logic [1:0] tuser, input logic tlast, input logic [127:0] data,
                           input logic kept, input logic raised, input int frame_index, input logic drift,
                           input logic cleared = 1'b0, input logic late = 1'b0);
    int waited;
    if (core_abort)
      return;
    if (gaps_on && pick(RANDOM_GAP, 0, 7) == 0) begin
      idle_port();
      repeat (pick(RANDOM_GAP, 0, 3)) @(negedge clk_core);
      if (pick(RANDOM_GAP, 0, 63) == 0)
        repeat (pick(RANDOM_GAP, 10, 80)) @(negedge clk_core);
    end
    @(negedge clk_core);
    if (core_abort) begin
      s_axis_tvalid = 1'b0;
      return;
    end
    s_axis_tvalid = 1'b1;
    s_axis_tuser = tuser;
    s_axis_tlast = tlast;
    s_axis_tdata = data;
    in_kept = kept;
    in_raised = raised;
    in_cleared = cleared;
    in_late = late;
    in_drift = drift;
    in_frame_index = frame_index;
    // A beat presented while the block may still be leaving reset is timed
    // from the latest edge at which it must be out of reset.
    present_cycle = cycle + (core_run_edges < RESET_EXIT ? RESET_EXIT - core_run_edges : 0);
    -> beat_presented;
    present_idle = !sb_busy && !stalls_on;
    waited = 0;
    forever begin
      @(posedge clk_core);
      if (s_axis_tready || core_abort)
        break;
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("beat tuser %b waited %0d cycles for s_axis_tready", tuser, waited));
        break;
      end
    end
  endtask

  task automatic drain(input string what);
    int waited;
    idle_port();
    waited = 0;
    while (!core_abort && (acc_count != out_count || sb_busy || acc_edges.size() != 0)) begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: %0d beats still in flight, sb_busy %b", what, acc_count - out_count, sb_busy));
        break;
      end
    end
  endtask

  // Shift mode with the functional logic still fed: store write packets
  // that reach every bank and table write packets to every table run while
  // test_mode holds the macro enables low, so that nothing may be written.
  // The task returns with both resets low and test_mode 0, and the caller
  // then holds the resets for their full minimum length.
  task automatic scan_shift(input int cycles);
    logic [127:0] beats [36];
    logic [1:0]   kinds [36];
    logic         lasts [36];
    int           count;
    int           next;
    count = 0;
    for (int bank = 0; bank < 5; bank++) begin
      beats[count] = '0;
      beats[count][3:0] = 4'd3;
      beats[count][112:96] = 17'(bank * 16384);
      kinds[count] = 2'b11;
      lasts[count] = 1'b0;
      count++;
      for (int n = 0; n < 3; n++) begin
        beats[count] = {pick(RANDOM_SCAN, 0, 32'h7FFF_FFFF), pick(RANDOM_SCAN, 0, 32'h7FFF_FFFF),
                        pick(RANDOM_SCAN, 0, 32'h7FFF_FFFF), pick(RANDOM_SCAN, 0, 32'h7FFF_FFFF)};
        kinds[count] = 2'b10;
        lasts[count] = n == 2;
        count++;
      end
    end
    for (int t = 0; t < 8; t++) begin
      beats[count] = '0;
      beats[count][3:0] = 4'd5;
      beats[count][112:96] = 17'(64 * t + 7 * t);
      kinds[count] = 2'b11;
      lasts[count] = 1'b0;
      count++;
      beats[count] = {64'd0, pick(RANDOM_SCAN, 0, 32'h7FFF_FFFF), pick(RANDOM_SCAN, 0, 32'h7FFF_FFFF)};
      kinds[count] = 2'b10;
      lasts[count] = 1'b1;
      count++;
    end
    idle_port();
    core_abort = 1;
    scan_active = 1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    next = 0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk_core);
      scan_in = pick(RANDOM_SCAN, 0, 32'h7FFF_FFFF);
      if (next < count) begin
        s_axis_tvalid = 1'b1;
        s_axis_tuser = kinds[next];
        s_axis_tdata = beats[next];
        s_axis_tlast = lasts[next];
      end else begin
        s_axis_tvalid = 1'b0;
      end
      @(posedge clk_core);
      if (s_axis_tready && next < count)
        next++;
    end
    if (next < count)
      fail($sformatf("shift mode took %0d of %0d beats", next, count));

    // Leaving test mode
    // The flops still hold shifted data, so both resets must have acted
    // before test_mode releases the macro enables.
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    rst_core_n = 1'b0;
    rst_tel_n = 1'b0;
    #(test_exit_ns);
    @(negedge clk_core);
    test_mode = 1'b0;
    scan_active = 0;
  endtask

  task automatic tel_sync(input int cycles);
    int waited;
    waited = 0;
    while (tel_outstanding != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 8 * WAIT_LIMIT) begin
        fail("telemetry words not captured");
        break;
      end
    end
    wait_core(cycles);
  endtask

  task automatic run_commands();
    logic [159:0] entry;
    logic [7:0]   op;
    logic [23:0]  arg;
    logic [127:0] data;
    int           pointer;
    int           index;
    int           first;
    int           count;
    int           raw;
    logic [127:0] value;
    real          start_ns;
    real          delay_ns;
    int           jitter;
    int           race_delay;

    pointer = 0;
    forever begin
      entry = commands[pointer];
      pointer++;
      op = entry[159:152];
      arg = entry[151:128];
      data = entry[127:0];
      if (core_abort && op != C_SEGMENT && op != C_END) begin
        if (s_axis_tvalid)
          idle_port();
        continue;
      end
      case (op)
        C_END: begin
          return;
        end
        C_BEAT: begin
          send_beat(arg[1:0], arg[2], data, arg[3], arg[4], -1, 1'b0, arg[5]);
        end
        C_GAP: begin
          idle_port();
          wait_core(int'(arg));
        end
        C_DRAIN: begin
          drain("drain");
          wait_core(int'(arg));
        end
        C_FRAME: begin
          first = int'(data[15:0]);
          count = int'(data[31:16]);
          raw = int'(arg[11:8]);
          for (int k = 0; k < count && !core_abort; k++) begin
            index = first + k;
            send_beat(index == 0 ? 2'b01 : 2'b00, (index % 40) == 39,
                      raw_mem[raw * FRAME_BEATS + index % FRAME_BEATS], arg[3], arg[4] && k == 0,
                      arg[3] ? index : -1, arg[5] && index == FRAME_BEATS - 1, 1'b0, arg[6] && k == 0);
          end
        end
        C_STORE_LOAD: begin
          first = int'(data[16:0]);
          count = int'(data[63:32]);
          value = '0;
          value[3:0] = 4'd3;
          value[112:96] = 17'(first);
          send_beat(2'b11, 1'b0, value, 1'b1, 1'b0, -1, 1'b0);
          for (int n = 0; n < count && !core_abort; n++)
            send_beat(2'b10, n == count - 1, store_echo(first, n), 1'b1, 1'b0, -1, 1'b0);
        end
        C_TEL: begin
          tel_queue.push_back('{word: data[31:0], lead: int'(arg)});
          tel_outstanding++;
        end
        C_TEL_SYNC: begin
          idle_port();
          tel_sync(int'(arg));
        end
        C_RESET_AFTER: begin
          reset_pending = 1;
          // The forked task gets copies, because the list moves on
          // before the task starts.
          fork
            automatic logic [1:0] kind = arg[1:0];
            automatic int delay = int'(data[31:0]);
            reset_later(kind, delay);
          join_none
        end
        C_SEGMENT, C_WAIT_RESET: begin
          at_segment = 1;
          if (s_axis_tvalid)
            idle_port();
          wait (!reset_pending);
          at_segment = 0;
          core_abort = 0;
        end
        C_TEL_RESET: begin
          idle_port();
          tel_queue.push_back('{word: data[31:0], lead: 0});
          tel_outstanding++;
          @(tel_captured);
          jitter = pick(RANDOM_RESET, 0, int'(data[95:64]));
          delay_ns = real'(int'(data[63:32]) + jitter) / 1000.0;
          #(delay_ns);
          reset_pending = 1;
          pulse_reset(arg[1:0]);
          core_abort = 0;
          tel_sync(0);
        end
        C_TEL_RACE: begin
          idle_port();
          race_delay = int'(data[63:32]);
          if (race_delay >= 0) begin
            tel_queue.push_back('{word: data[31:0], lead: 0});
            tel_outstanding++;
            @(tel_captured);
            #(race_delay / 1000.0);
          end else begin
            fork
              automatic logic [31:0] word = data[31:0];
              automatic real after_ns = -race_delay / 1000.0;
              begin
                @(beat_presented);
                #(after_ns);
                tel_queue.push_back('{word: word, lead: 0});
                tel_outstanding++;
              end
            join_none
          end
        end
        C_SCAN: begin
          drain("scan");
          scan_shift(int'(arg));
          reset_pending = 1;
          pulse_reset(2'd3);
          core_abort = 0;
        end
        C_CHECK: begin
          drain("check");
          if (sb_error !== data[0])
            fail($sformatf("sb_error %b, expected %b", sb_error, data[0]));
          if (frame_done_count != int'(data[31:16]))
            fail($sformatf("%0d sb_frame_done pulses, expected %0d", frame_done_count, int'(data[31:16])));
        end
        C_IDLE_WINDOW: begin
          drain("idle window");
          start_ns = $realtime;
          window_open = 1;
          for (int i = 0; i < int'(arg); i++) begin
            @(posedge clk_core);
            if (sb_busy)
              fail("sb_busy high inside the idle window");
          end
          window_open = 0;
          if (workload) begin
            $display("FIGURE idle_start_ns %0.3f", start_ns);
            $display("FIGURE idle_end_ns %0.3f", $realtime);
          end
        end
        default: begin
          fail($sformatf("unknown command %0h at %0d", op, pointer - 1));
          return;
        end
      endcase
    end
  endtask

  // WATCHDOG
  initial begin
    #(1_000_000.0);
    fail("watchdog: the run did not end within 1 ms of simulated time");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // MAIN
  initial begin
    string name;
    int handle;
    real skew_ns;

    rst_core_n = 1'b0;
    rst_tel_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      commands[i] = '0;
      expected[i] = '0;
    end
    for (int i = 0; i < OUT_FILES; i++)
      out_loaded[i] = 0;

    #(0.001);
    name = {"tests/cases/", test, "_cmd.hex"};
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: no vector set for test '%s' (%s)", test, name);
      $finish;
    end
    $fclose(handle);
    $readmemh(name, commands);
    $readmemh({"tests/cases/", test, "_exp.hex"}, expected);
    $readmemh("tests/cases/coef.hex", coef_mem);
    $readmemh("tests/cases/raw_0.hex", raw_mem, 0, FRAME_BEATS - 1);
    $readmemh("tests/cases/raw_1.hex", raw_mem, FRAME_BEATS, 2 * FRAME_BEATS - 1);
    $display("test %s, seed %0d, clk_core %0.4f ns, clk_tel phase %0d ps", test, seed, period_ns, tel_phase_ps);

    // power-up reset, both domains, counted from the first clock edge
    #(reset_hold_ns + 1.0);
    rst_core_n = 1'b1;
    skew_ns = pick(RANDOM_RESET, 0, 5000) / 1000.0;
    #(skew_ns);
    rst_tel_n = 1'b1;
    started = 1;

    run_commands();
    drain("end of run");
    if (macro_left != 0 || expected[exp_pointer][159:152] != E_END)
      fail($sformatf("expected output beats not seen (list entry %0d, %0d left in a block)", exp_pointer, macro_left));
    if (acc_edges.size() != 0)
      fail($sformatf("%0d accepted beats never left", acc_edges.size()));

    // FIGURES
    if (workload) begin
      $display("FIGURE frame_cycles %0d", frame_cycles_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE frame_start_ns %0.3f", frame_start_ns);
      $display("FIGURE frame_end_ns %0.3f", frame_end_ns);
      if (full_frames < 3)
        fail($sformatf("%0d full frames, at least 3 expected", full_frames));
      if (frame_cycles_max != FRAME_BEATS || frame_cycles_min != FRAME_BEATS)
        fail($sformatf("frame took %0d to %0d cycles, %0d expected", frame_cycles_min, frame_cycles_max, FRAME_BEATS));
      if (latency_seen == 0 || latency_min != latency_max)
        fail($sformatf("latency from %0d to %0d cycles over %0d beats", latency_min, latency_max, latency_seen));
      if (latency_max != LATENCY)
        fail($sformatf("latency %0d cycles, %0d expected", latency_max, LATENCY));
    end
    $display("summary: %0d beats out, latency %0d to %0d over %0d beats, %0d short-frame markers after at most %0d, arming at most %0d, drift at most %0d, %0d sb_error changes",
             out_count, latency_min, latency_max, latency_seen, late_seen, late_max, arming_max, drift_max, error_events);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
