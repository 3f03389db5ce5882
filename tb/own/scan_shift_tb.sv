// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

// Each chain's length and inversion come as plusargs (+length_C=N and
// +invert_C=0 or 1) from the stitching record. A random pattern is shifted
// into every scan_in on scan_clk with scan_mode and scan_en high, and each
// bit must leave scan_out exactly N - 1 edges after the edge that took it
// in, inverted as stated. The functional clocks keep running, so a test
// mux that passes them fails the shift.
//
// SCAN_LEVEL_TOP selects the top level (32 chains, scan_clk reaches every
// root through the test muxes); by default the bench holds the channel
// partition, whose fclk pins are driven by scan_clk as the top drives them
// in scan mode.

module scan_shift_tb;

`ifdef SCAN_LEVEL_TOP
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 6;
`endif

  localparam real SCAN_CLK_NS = 10.0;
  localparam real FCLK_NS     = 1.0;
  localparam real MCLK_HI_NS  = 1.0;
  localparam real MCLK_LO_NS  = 1.666;
  localparam real CFG_CLK_NS  = 10.0;
  localparam int  CHECK_BITS  = 96;

  // ---------------------------------------------------------------- clocks
  logic scan_clk = 1'b0;
  logic fclk     = 1'b0;
  logic mclk_hi  = 1'b0;
  logic mclk_lo  = 1'b0;
  logic cfg_clk  = 1'b0;

  initial begin
    #2.0;
    forever #(SCAN_CLK_NS / 2.0) scan_clk = ~scan_clk;
  end

  initial begin
    #0.137;
    forever #(FCLK_NS / 2.0) fclk = ~fclk;
  end

  initial begin
    #0.291;
    forever #(MCLK_HI_NS / 2.0) mclk_hi = ~mclk_hi;
  end

  initial begin
    #0.413;
    forever #(MCLK_LO_NS / 2.0) mclk_lo = ~mclk_lo;
  end

  initial begin
    #1.777;
    forever #(CFG_CLK_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------- design
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_LEVEL_TOP
  woodstock_bdc dut (
    .fclk      (fclk),
    .mclk_hi   (mclk_hi),
    .mclk_lo   (mclk_lo),
    .cfg_clk   (cfg_clk),
    .scan_clk  (scan_clk),
    .f_rst_n   (1'b1),
    .m_rst_n   (1'b1),
    .cfg_rst_n (1'b1),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  bdc_channel dut (
    .fclk      (scan_clk),
    .mclk_hi   (mclk_hi),
    .mclk_lo   (mclk_lo),
    .scan_clk  (scan_clk),
    .f_rst_n   (1'b1),
    .m_rst_n   (1'b1),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ---------------------------------------------------------------- chain description
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int errors;

  initial begin
    int value;
    errors  = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c]) || length[c] < 1) begin
        $error("chain %0d: no length given", c);
        errors++;
        length[c] = 1;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", c), value)) begin
        $error("chain %0d: no inversion given", c);
        errors++;
        value = 0;
      end
      invert[c] = value[0];
      if (length[c] > longest) longest = length[c];
    end
  end

  // ---------------------------------------------------------------- shift
  // Inputs change and outputs are read at the falling edge. shifted[t]
  // holds the bits taken in at rising edge t.
  logic [CHAINS-1:0] shifted [$];
  int                checked    [CHAINS];
  int                mismatches [CHAINS];

  initial begin
    int edges;
    scan_in = '0;
    shifted.push_back('0);
    foreach (checked[c]) begin
      checked[c]    = 0;
      mismatches[c] = 0;
    end
    #1;
    edges = 0;
    $display("shifting %0d chains, longest %0d flops", CHAINS, longest);

    while (edges < longest + CHECK_BITS) begin
      // Next bits in
      for (int c = 0; c < CHAINS; c++) scan_in[c] = 1'($urandom);
      @(posedge scan_clk);
      edges++;
      shifted.push_back(scan_in);
      @(negedge scan_clk);

      // Bits out
      for (int c = 0; c < CHAINS; c++) begin
        int first_edge;
        logic expected;
        first_edge = edges - (length[c] - 1);
        if (first_edge < 1 || checked[c] >= CHECK_BITS) continue;
        expected = shifted[first_edge][c] ^ invert[c];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          if (mismatches[c] == 0)
            $error("chain %0d: at edge %0d scan_out is %b, expected %b (bit taken in at edge %0d)",
                   c, edges, scan_out[c], expected, first_edge);
          mismatches[c]++;
        end
      end
    end

    // Summary
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong",
               c, length[c], invert[c] ? "inverted" : "not inverted", checked[c], mismatches[c]);
      if (checked[c] != CHECK_BITS) errors++;
      if (mismatches[c] != 0)       errors++;
    end
    if (errors == 0) $display("SCAN PASS");
    else             $display("SCAN FAIL");
    $finish;
  end

endmodule
