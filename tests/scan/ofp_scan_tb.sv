`timescale 1ns/1ps

module ofp_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int MARKER_BITS = 4;
  localparam int PATTERN_BITS = MARKER_BITS + 64;
  localparam int MAX_LENGTH = 4000;

  localparam int SRAMS = 10;

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Data inputs stay unconnected. In shift every flop takes SCD, and the SRAM enables are held off,
  // so their unknown value reaches no flop.
  ofp dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .hclk       (clock),
    .hresetn    (1'b1),
    .clk_smp    (clock),
    .rst_smp_n  (1'b1),
    .scan_en    (scan_enable),
    .scan_mode  (1'b1),
`ifdef SCALAR_SCAN_PORTS
    .\scan_in[0]  (scan_in[0]),
    .\scan_in[1]  (scan_in[1]),
    .\scan_in[2]  (scan_in[2]),
    .\scan_in[3]  (scan_in[3]),
    .\scan_in[4]  (scan_in[4]),
    .\scan_in[5]  (scan_in[5]),
    .\scan_in[6]  (scan_in[6]),
    .\scan_in[7]  (scan_in[7]),
    .\scan_out[0]  (scan_out[0]),
    .\scan_out[1]  (scan_out[1]),
    .\scan_out[2]  (scan_out[2]),
    .\scan_out[3]  (scan_out[3]),
    .\scan_out[4]  (scan_out[4]),
    .\scan_out[5]  (scan_out[5]),
    .\scan_out[6]  (scan_out[6]),
    .\scan_out[7]  (scan_out[7])
`else
    .scan_in    (scan_in),
    .scan_out   (scan_out)
`endif
  );

  // all three clocks at the shift period, in phase
  always #(PERIOD / 2) clock = !clock;

  // chip enables of the macros, checked at every rising edge, since scan_mode stays 1
  wire [SRAMS-1:0] sram_enable = {
    dut.\u_rec_buf.u_macro .A_MEN,
    dut.\u_chan_buf[0].u_macro .A_MEN,
    dut.\u_chan_buf[1].u_macro .A_MEN,
    dut.\u_chan_buf[2].u_macro .A_MEN,
    dut.\u_chan_buf[3].u_macro .A_MEN,
    dut.\u_cov_buf[0].u_macro .A_MEN,
    dut.\u_cov_buf[1].u_macro .A_MEN,
    dut.\u_tpl_buf[0].u_macro .A_MEN,
    dut.\u_tpl_buf[1].u_macro .A_MEN,
    dut.\u_twd_buf.u_macro .A_MEN
  };

  int enable_checks = 0;
  int enable_failures = 0;

  always @(posedge clock) begin
    enable_checks++;
    if (sram_enable !== '0) begin
      enable_failures++;
      if (enable_failures <= 5)
        $display("SCAN FAIL: SRAM enables %b at %0.1f ns with scan_mode 1 and scan_en %b", sram_enable, $realtime,
                 scan_enable);
    end
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int failures = 0;

  // marker 1110, then 0011 repeated
  function automatic logic stream_bit(int chain, int index);
    logic value;
    if (index >= PATTERN_BITS) return 1'b0;
    if (index < MARKER_BITS) value = index < 3;
    else value = ((index - MARKER_BITS) % 4) >= 2;
    return value ^ chain[0];
  endfunction

  logic captured [CHAINS][MAX_LENGTH + PATTERN_BITS + 8];

  initial begin
    int length_value;
    int bit_value;
    int found;
    int hits;
    bit same;

    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length_value) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", c), bit_value)) begin
        $display("SCAN FAIL: +length%0d or +inverted%0d is missing", c, c);
        $finish;
      end
      length[c] = length_value;
      inverted[c] = bit_value != 0;
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d is outside 1 to %0d", c, length[c], MAX_LENGTH);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end

    // shift, with scan_in changed and scan_out sampled on the falling edge
    for (int edge_count = 0; edge_count < longest + PATTERN_BITS + 8; edge_count++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        captured[c][edge_count] = scan_out[c];
        scan_in[c] = stream_bit(c, edge_count);
      end
    end

    // find where the stream appears at each scan_out
    for (int c = 0; c < CHAINS; c++) begin
      found = -1;
      hits = 0;
      for (int offset = 1; offset <= longest + 8; offset++) begin
        same = 1;
        for (int i = 0; i < PATTERN_BITS && same; i++) begin
          if (captured[c][offset + i] !== (stream_bit(c, i) ^ inverted[c])) same = 0;
        end
        if (same) begin
          hits++;
          found = offset;
        end
      end
      if (hits == 1 && found == length[c]) begin
        $display("scan: chain %0d length %0d, pattern seen after %0d shifts", c, length[c], found);
      end else begin
        failures++;
        if (hits == 0)
          $display("SCAN FAIL: chain %0d: the pattern never reached scan_out[%0d] (netlist length %0d)", c, c,
                   length[c]);
        else
          $display("SCAN FAIL: chain %0d: pattern after %0d shifts (%0d hits), netlist length %0d", c, found,
                   hits, length[c]);
      end
    end

    // capture with scan_en 0 and scan_mode 1, after each fill of the chains
    if ($test$plusargs("capture")) begin
      for (int fill = 0; fill < 4; fill++) begin
        for (int shift = 0; shift < longest; shift++) begin
          @(negedge clock);
          for (int c = 0; c < CHAINS; c++)
            scan_in[c] = fill == 0 ? 1'b0 : fill == 1 ? 1'b1 : fill == 2 ? 1'(shift % 2) : 1'(($urandom >> c) & 1);
        end
        @(negedge clock);
        scan_enable = 1'b0;
        @(negedge clock);
        scan_enable = 1'b1;
        $display("scan: capture after fill %0d", fill);
      end
    end

    $display("scan: SRAM enables checked at %0d edges, %0d with an enable not 0", enable_checks, enable_failures);
    if (failures == 0 && enable_failures == 0) $display("SCAN PASS");
    if (failures > 0) $display("SCAN FAIL: %0d chain(s) failed", failures);
    if (enable_failures > 0) $display("SCAN FAIL: SRAM enables on at %0d edges with scan_mode 1", enable_failures);
    $finish;
  end

endmodule
