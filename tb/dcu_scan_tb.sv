`timescale 1ns/1ps

module dcu_scan_tb;

  localparam int CHAINS = 32;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 4.0;   // shift mode, both clocks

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
  // Chain 31 is clocked by clk_tel alone, so the phase between the two clocks does not matter.
  initial begin
    clk_core = 1'b0;
    clk_tel = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = ~clk_core;
      clk_tel = ~clk_tel;
    end
  end

  // CHAIN FILE
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest;

  task automatic read_chains(input string name);
    int handle;
    int chain, chain_length, chain_inverting;
    int fields;
    string line;
    bit seen [CHAINS];

    handle = $fopen(name, "r");
    if (handle == 0)
      $fatal(1, "SCAN FAIL: cannot open chain file %s", name);
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() == 0 || line[0] == "/" || line[0] == "\n")
        continue;
      fields = $sscanf(line, "%d %d %d", chain, chain_length, chain_inverting);
      if (fields != 3 || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH
          || chain_inverting < 0 || chain_inverting > 1)
        $fatal(1, "SCAN FAIL: cannot read chain file line '%s'", line);
      if (seen[chain])
        $fatal(1, "SCAN FAIL: chain %0d is listed twice", chain);
      seen[chain] = 1;
      length[chain] = chain_length;
      inverting[chain] = chain_inverting[0];
    end
    $fclose(handle);
    for (int c = 0; c < CHAINS; c++)
      if (!seen[c])
        $fatal(1, "SCAN FAIL: chain %0d is missing from %s", c, name);
  endtask

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so that two chains that cross or swap
  // their outputs are told apart.
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][];

  function automatic logic [31:0] step(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT
  int cycles;
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [31:0] observed;

  initial begin
    string name;
    int total_errors;
    int broken;
    int flops;

    rst_core_n = 1'b1;
    rst_tel_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    tel_data = '0;
    tel_valid = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", name))
      $fatal(1, "SCAN FAIL: no chain file given (+chains=FILE)");
    read_chains(name);
    longest = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
      flops += length[c];
    end

    // Two fills: the first pushes the unknown start state out, the second is judged in full.
    cycles = 2 * longest + 64;
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = new[cycles];
      state[c] = 32'h9e3779b9 ^ (32'h01000193 * (c + 1));
      errors[c] = 0;
      first_error[c] = -1;
    end

    // The outputs are sampled at the falling edge, before the inputs move on. After k rising
    // edges the last flop of a chain of length L holds the bit that was sent at step k - L.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_core);
      observed = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          if (observed[c] !== (sent[c][k - length[c]] ^ inverting[c])) begin
            if (errors[c] == 0) begin
              first_error[c] = k;
              $display("chain %0d: step %0d scan_out %b, expected %b (bit sent at step %0d)",
                       c, k, observed[c], sent[c][k - length[c]] ^ inverting[c], k - length[c]);
            end
            errors[c]++;
          end
        end
        state[c] = step(state[c]);
        sent[c][k] = state[c][0];
        scan_in[c] = state[c][0];
      end
    end

    total_errors = 0;
    broken = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0) begin
        broken++;
        $display("chain %0d: %0d of %0d bits wrong, first at step %0d (length %0d, %s)",
                 c, errors[c], cycles - length[c], first_error[c], length[c],
                 inverting[c] ? "inverting" : "not inverting");
      end
      total_errors += errors[c];
    end

    if (broken == 0)
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles at %0.1f ns", CHAINS, flops, cycles, PERIOD_NS);
    else
      $error("SCAN FAIL: %0d of %0d chains broken, %0d bits wrong", broken, CHAINS, total_errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (2 * MAX_LENGTH + 1000));
    $fatal(1, "SCAN FAIL: watchdog, the shift did not end");
  end

endmodule
