`timescale 1ns/1ps

// Output ports of the design against a reference copy, at every edge of both clocks.
//
// Each edge compares the values that it samples, bit by bit in four states, so X against a known
// value or against Z is a difference. Before the first edge at which both resets read 1, a bit
// unknown on both sides counts as equal, since neither copy has been reset yet.
module dcu_lockstep_compare #(
  parameter string REFERENCE    = "reference",
  parameter string DESIGN       = "design",
  parameter int    REPORT_LIMIT = 20
) (
  input logic         clk_core,
  input logic         clk_tel,
  input logic         rst_core_n,
  input logic         rst_tel_n,

  input logic         s_axis_tready,
  input logic [127:0] m_axis_tdata,
  input logic [1:0]   m_axis_tuser,
  input logic         m_axis_tlast,
  input logic         m_axis_tvalid,
  input logic         sb_busy,
  input logic         sb_frame_done,
  input logic         sb_error,
  input logic [31:0]  scan_out,

  input logic         ref_s_axis_tready,
  input logic [127:0] ref_m_axis_tdata,
  input logic [1:0]   ref_m_axis_tuser,
  input logic         ref_m_axis_tlast,
  input logic         ref_m_axis_tvalid,
  input logic         ref_sb_busy,
  input logic         ref_sb_frame_done,
  input logic         ref_sb_error,
  input logic [31:0]  ref_scan_out,

  output logic        failed
);

  localparam int CORE_RISE = 0;
  localparam int CORE_FALL = 1;
  localparam int TEL_RISE  = 2;
  localparam int TEL_FALL  = 3;

  longint edges [4];
  longint compared;
  longint window_edges;
  longint masked_bits;
  longint masked_edges;
  longint differing_edges;
  int     reported;
  bit     released;
  string  first_difference;

  initial begin
    for (int i = 0; i < 4; i++)
      edges[i] = 0;
    compared = 0;
    window_edges = 0;
    masked_bits = 0;
    masked_edges = 0;
    differing_edges = 0;
    reported = 0;
    released = 0;
    first_difference = "";
    failed = 1'b0;
  end

  function automatic string edge_name(input int kind);
    case (kind)
      CORE_RISE: return "clk_core rising";
      CORE_FALL: return "clk_core falling";
      TEL_RISE:  return "clk_tel rising";
      default:   return "clk_tel falling";
    endcase
  endfunction

  function automatic logic [127:0] unknown_bits(input logic [127:0] value, input int width);
    logic [127:0] bits;
    bits = '0;
    for (int i = 0; i < width; i++)
      bits[i] = (value[i] !== 1'b0) && (value[i] !== 1'b1);
    return bits;
  endfunction

  // A value in the port's width: in binary up to two bits, in hexadecimal above.
  function automatic string shown(input logic [127:0] value, input int width);
    string text;
    if (width <= 2)
      return width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value[1:0]);
    text = $sformatf("%h", value);
    return text.substr(32 - (width + 3) / 4, 31);
  endfunction

  // Returns 1 when the port differs after the mask, and counts the bits that the mask takes.
  function automatic bit port_differs(input int kind, input string port, input int width,
                                      input logic [127:0] current, input logic [127:0] reference,
                                      input bit window, inout int masked);
    logic [127:0] both_unknown;
    bit differs;
    if (current === reference)
      return 0;
    both_unknown = '0;
    differs = 1;
    if (window) begin
      both_unknown = unknown_bits(current, width) & unknown_bits(reference, width);
      differs = 0;
      for (int i = 0; i < width; i++)
        if (current[i] !== reference[i]) begin
          if (both_unknown[i])
            masked++;
          else
            differs = 1;
        end
    end
    if (differs) begin
      if (first_difference == "")
        first_difference = $sformatf("%s at %s edge %0d, %0.3f ns", port, edge_name(kind), edges[kind], $realtime);
      if (reported < REPORT_LIMIT) begin
        string bits;
        int listed;
        reported++;
        bits = "";
        listed = 0;
        for (int i = width - 1; i >= 0; i--)
          if (current[i] !== reference[i] && !(window && both_unknown[i])) begin
            if (listed < 8)
              bits = {bits, listed == 0 ? "" : " ", $sformatf("%0d:%b/%b", i, current[i], reference[i])};
            listed++;
          end
        $display("LOCKSTEP FAIL: %s differs at %s edge %0d, %0.3f ns%s: %s %s, %s %s (bit:%s/%s %s%s)",
                 port, edge_name(kind), edges[kind], $realtime, window ? " (power-up window)" : "",
                 DESIGN, shown(current, width), REFERENCE, shown(reference, width), DESIGN, REFERENCE, bits,
                 listed > 8 ? $sformatf(" and %0d more", listed - 8) : "");
      end
    end
    return differs;
  endfunction

  function automatic void compare_edge(input int kind, input logic core_n, input logic tel_n,
      input logic s_tready, input logic [127:0] m_tdata, input logic [1:0] m_tuser, input logic m_tlast,
      input logic m_tvalid, input logic busy, input logic done, input logic error, input logic [31:0] scan,
      input logic r_s_tready, input logic [127:0] r_m_tdata, input logic [1:0] r_m_tuser, input logic r_m_tlast,
      input logic r_m_tvalid, input logic r_busy, input logic r_done, input logic r_error, input logic [31:0] r_scan);
    bit window;
    bit mismatch;
    int masked;
    edges[kind]++;
    if (!released && core_n === 1'b1 && tel_n === 1'b1)
      released = 1;
    window = !released;
    if (window)
      window_edges++;
    masked = 0;
    mismatch = 0;
    mismatch |= port_differs(kind, "s_axis_tready", 1, 128'(s_tready), 128'(r_s_tready), window, masked);
    mismatch |= port_differs(kind, "m_axis_tdata", 128, m_tdata, r_m_tdata, window, masked);
    mismatch |= port_differs(kind, "m_axis_tuser", 2, 128'(m_tuser), 128'(r_m_tuser), window, masked);
    mismatch |= port_differs(kind, "m_axis_tlast", 1, 128'(m_tlast), 128'(r_m_tlast), window, masked);
    mismatch |= port_differs(kind, "m_axis_tvalid", 1, 128'(m_tvalid), 128'(r_m_tvalid), window, masked);
    mismatch |= port_differs(kind, "sb_busy", 1, 128'(busy), 128'(r_busy), window, masked);
    mismatch |= port_differs(kind, "sb_frame_done", 1, 128'(done), 128'(r_done), window, masked);
    mismatch |= port_differs(kind, "sb_error", 1, 128'(error), 128'(r_error), window, masked);
    mismatch |= port_differs(kind, "scan_out", 32, 128'(scan), 128'(r_scan), window, masked);
    compared++;
    if (masked != 0) begin
      masked_bits += masked;
      masked_edges++;
    end
    if (mismatch) begin
      differing_edges++;
      failed = 1'b1;
    end
  endfunction

  // The sampled clock tells a real edge (from 0 or from 1) from the clock's first assignment.
  `define DCU_LOCKSTEP_EDGE(KIND) \
    compare_edge(KIND, $sampled(rst_core_n), $sampled(rst_tel_n), \
      $sampled(s_axis_tready), $sampled(m_axis_tdata), $sampled(m_axis_tuser), $sampled(m_axis_tlast), \
      $sampled(m_axis_tvalid), $sampled(sb_busy), $sampled(sb_frame_done), $sampled(sb_error), $sampled(scan_out), \
      $sampled(ref_s_axis_tready), $sampled(ref_m_axis_tdata), $sampled(ref_m_axis_tuser), $sampled(ref_m_axis_tlast), \
      $sampled(ref_m_axis_tvalid), $sampled(ref_sb_busy), $sampled(ref_sb_frame_done), $sampled(ref_sb_error), \
      $sampled(ref_scan_out))

  always @(posedge clk_core)
    if ($sampled(clk_core) === 1'b0)
      `DCU_LOCKSTEP_EDGE(CORE_RISE);

  always @(negedge clk_core)
    if ($sampled(clk_core) === 1'b1)
      `DCU_LOCKSTEP_EDGE(CORE_FALL);

  always @(posedge clk_tel)
    if ($sampled(clk_tel) === 1'b0)
      `DCU_LOCKSTEP_EDGE(TEL_RISE);

  always @(negedge clk_tel)
    if ($sampled(clk_tel) === 1'b1)
      `DCU_LOCKSTEP_EDGE(TEL_FALL);

  `undef DCU_LOCKSTEP_EDGE

  final begin
    string counts;
    counts = $sformatf("%0d clk_core rising, %0d clk_core falling, %0d clk_tel rising, %0d clk_tel falling",
                       edges[CORE_RISE], edges[CORE_FALL], edges[TEL_RISE], edges[TEL_FALL]);
    if (differing_edges != 0)
      $display("LOCKSTEP FAIL: %0d of %0d edges differ (%s), the first: %s", differing_edges, compared, counts,
               first_difference);
    else if (edges[CORE_RISE] == 0 || edges[TEL_RISE] == 0)
      $display("LOCKSTEP FAIL: no edge of one clock compared (%s)", counts);
    else if (!released)
      $display("LOCKSTEP FAIL: the power-up reset was never seen released at an edge (%0d edges compared)", compared);
    else
      $display("LOCKSTEP PASS: %0d edges compared (%s; %0d of them in the power-up window, %0d bits at %0d edges masked there as X or Z on both sides), every output port equal to %s",
               compared, counts, window_edges, masked_bits, masked_edges, REFERENCE);
  end

endmodule
