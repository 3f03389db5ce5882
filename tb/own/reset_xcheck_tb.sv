// ============================================================================
// reset_xcheck_tb.sv
// Control outputs known after reset, from X
// ============================================================================

// Every register starts unknown. All three resets are asserted together at
// their minimum lengths with every clock running, then released. Once every
// domain must be out of reset, no control output may be X or Z.

module reset_xcheck_tb;

  // ---------------------------------------------------------------- clocks
  localparam real FCLK_NS     = 1.0;
  localparam real MCLK_HI_NS  = 1.0;
  localparam real MCLK_LO_NS  = 1.666;
  localparam real CFG_CLK_NS  = 10.0;
  localparam real SCAN_CLK_NS = 10.0;

  // Minimum reset lengths, Woodstock-BDC Interface Datasheet, section 6
  localparam real F_RESET_NS   = 16.0 * FCLK_NS;
  localparam real M_RESET_NS   = 8.0 * CFG_CLK_NS;
  localparam real CFG_RESET_NS = 8.0 * CFG_CLK_NS;

  // Each domain leaves reset within eight cycles of its slowest clock
  localparam real LEAVE_NS     = 8.0 * CFG_CLK_NS;
  localparam real WATCH_NS     = 400.0;
  localparam real SAMPLE_NS    = 0.05;

  logic fclk     = 1'b0;
  logic mclk_hi  = 1'b0;
  logic mclk_lo  = 1'b0;
  logic cfg_clk  = 1'b0;
  logic scan_clk = 1'b0;

  logic f_rst_n   = 1'b0;
  logic m_rst_n   = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Phases keep the five clocks apart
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

  initial begin
    #3.209;
    forever #(SCAN_CLK_NS / 2.0) scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------- ports
  logic         l2_req_ready;
  logic         l2_rsp_valid;
  logic [2:0]   l2_rsp_status;
  logic [7:0]   l2_rsp_id;
  logic [511:0] l2_rsp_data;

  logic [3:0]       dfi_cmd_valid;
  logic [3:0][2:0]  dfi_cmd_op;
  logic [3:0][33:0] dfi_cmd_addr;
  logic [3:0]       dfi_wrdata_en;
  logic [3:0][255:0] dfi_wrdata;
  logic [3:0][31:0] dfi_wrdata_mask;

  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [31:0]  scan_out;

  // ---------------------------------------------------------------- design
  // Every input other than the clocks and resets is held idle and known
  woodstock_bdc dut (
    .fclk              (fclk),
    .mclk_hi           (mclk_hi),
    .mclk_lo           (mclk_lo),
    .cfg_clk           (cfg_clk),
    .scan_clk          (scan_clk),
    .f_rst_n           (f_rst_n),
    .m_rst_n           (m_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (32'd0),
    .scan_out          (scan_out),
    .l2_req_valid      (1'b0),
    .l2_req_ready      (l2_req_ready),
    .l2_req_write      (1'b0),
    .l2_req_id         (8'd0),
    .l2_req_addr       (40'd0),
    .l2_req_wdata      (512'd0),
    .l2_req_wmask      (64'd0),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_status     (l2_rsp_status),
    .l2_rsp_id         (l2_rsp_id),
    .l2_rsp_data       (l2_rsp_data),
    .dfi0_cmd_valid    (dfi_cmd_valid[0]),
    .dfi0_cmd_ready    (1'b1),
    .dfi0_cmd_op       (dfi_cmd_op[0]),
    .dfi0_cmd_addr     (dfi_cmd_addr[0]),
    .dfi0_rddata_valid (1'b0),
    .dfi0_rddata       (256'd0),
    .dfi0_wrdata_req   (1'b0),
    .dfi0_wrdata_en    (dfi_wrdata_en[0]),
    .dfi0_wrdata       (dfi_wrdata[0]),
    .dfi0_wrdata_mask  (dfi_wrdata_mask[0]),
    .dfi1_cmd_valid    (dfi_cmd_valid[1]),
    .dfi1_cmd_ready    (1'b1),
    .dfi1_cmd_op       (dfi_cmd_op[1]),
    .dfi1_cmd_addr     (dfi_cmd_addr[1]),
    .dfi1_rddata_valid (1'b0),
    .dfi1_rddata       (256'd0),
    .dfi1_wrdata_req   (1'b0),
    .dfi1_wrdata_en    (dfi_wrdata_en[1]),
    .dfi1_wrdata       (dfi_wrdata[1]),
    .dfi1_wrdata_mask  (dfi_wrdata_mask[1]),
    .dfi2_cmd_valid    (dfi_cmd_valid[2]),
    .dfi2_cmd_ready    (1'b1),
    .dfi2_cmd_op       (dfi_cmd_op[2]),
    .dfi2_cmd_addr     (dfi_cmd_addr[2]),
    .dfi2_rddata_valid (1'b0),
    .dfi2_rddata       (256'd0),
    .dfi2_wrdata_req   (1'b0),
    .dfi2_wrdata_en    (dfi_wrdata_en[2]),
    .dfi2_wrdata       (dfi_wrdata[2]),
    .dfi2_wrdata_mask  (dfi_wrdata_mask[2]),
    .dfi3_cmd_valid    (dfi_cmd_valid[3]),
    .dfi3_cmd_ready    (1'b1),
    .dfi3_cmd_op       (dfi_cmd_op[3]),
    .dfi3_cmd_addr     (dfi_cmd_addr[3]),
    .dfi3_rddata_valid (1'b0),
    .dfi3_rddata       (256'd0),
    .dfi3_wrdata_req   (1'b0),
    .dfi3_wrdata_en    (dfi_wrdata_en[3]),
    .dfi3_wrdata       (dfi_wrdata[3]),
    .dfi3_wrdata_mask  (dfi_wrdata_mask[3]),
    .cfg_req           (1'b0),
    .cfg_write         (1'b0),
    .cfg_addr          (12'd0),
    .cfg_wdata         (32'd0),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // ---------------------------------------------------------------- control outputs
  // The handshake and status outputs of every port. Data, address, mask
  // and scan outputs are only reported.
  localparam int CONTROLS = 17;

  function automatic string control_name(int index);
    string names[CONTROLS];
    names = '{"l2_req_ready", "l2_rsp_valid", "l2_rsp_status", "l2_rsp_id",
              "dfi0_cmd_valid", "dfi1_cmd_valid", "dfi2_cmd_valid", "dfi3_cmd_valid",
              "dfi0_cmd_op", "dfi1_cmd_op", "dfi2_cmd_op", "dfi3_cmd_op",
              "dfi0_wrdata_en", "dfi1_wrdata_en", "dfi2_wrdata_en", "dfi3_wrdata_en",
              "cfg_ack"};
    return names[index];
  endfunction

  function automatic bit control_unknown(int index);
    case (index)
      0:       return $isunknown(l2_req_ready);
      1:       return $isunknown(l2_rsp_valid);
      2:       return $isunknown(l2_rsp_status);
      3:       return $isunknown(l2_rsp_id);
      4, 5, 6, 7:     return $isunknown(dfi_cmd_valid[index - 4]);
      8, 9, 10, 11:   return $isunknown(dfi_cmd_op[index - 8]);
      12, 13, 14, 15: return $isunknown(dfi_wrdata_en[index - 12]);
      default: return $isunknown(cfg_ack);
    endcase
  endfunction

  // ---------------------------------------------------------------- sequence
  real    released_ns;
  real    ready_ns;
  int     failures;
  int     samples;
  bit     reported [CONTROLS];
  string  data_unknown;

  initial begin
    failures = 0;
    samples  = 0;
    ready_ns = -1.0;
    foreach (reported[i]) reported[i] = 1'b0;

    // Resets from time zero, each released after its minimum length
    fork
      begin
        #(F_RESET_NS);
        f_rst_n = 1'b1;
      end
      begin
        #(M_RESET_NS);
        m_rst_n = 1'b1;
      end
      begin
        #(CFG_RESET_NS);
        cfg_rst_n = 1'b1;
      end
    join
    released_ns = $realtime;
    $display("resets released at %0.3f ns", released_ns);

    // Ready must rise, or nothing left reset
    while ($realtime < released_ns + LEAVE_NS) begin
      #(SAMPLE_NS);
      if (l2_req_ready === 1'b1 && ready_ns < 0.0) ready_ns = $realtime;
    end
    if (ready_ns < 0.0) begin
      $error("l2_req_ready did not rise within %0.1f ns of the release", LEAVE_NS);
      failures++;
    end else begin
      $display("l2_req_ready rose %0.3f ns after the release", ready_ns - released_ns);
    end

    // Watch every control output
    $display("watching %0d control outputs from %0.3f ns for %0.1f ns", CONTROLS, $realtime, WATCH_NS);
    repeat (int'(WATCH_NS / SAMPLE_NS)) begin
      #(SAMPLE_NS);
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control_unknown(i) && !reported[i]) begin
          $error("%s is unknown at %0.3f ns", control_name(i), $realtime);
          reported[i] = 1'b1;
          failures++;
        end
      end
    end

    // Data outputs, for the record
    data_unknown = "";
    if ($isunknown(l2_rsp_data)) data_unknown = {data_unknown, " l2_rsp_data"};
    for (int c = 0; c < 4; c++) begin
      if ($isunknown(dfi_cmd_addr[c]))    data_unknown = {data_unknown, $sformatf(" dfi%0d_cmd_addr", c)};
      if ($isunknown(dfi_wrdata[c]))      data_unknown = {data_unknown, $sformatf(" dfi%0d_wrdata", c)};
      if ($isunknown(dfi_wrdata_mask[c])) data_unknown = {data_unknown, $sformatf(" dfi%0d_wrdata_mask", c)};
    end
    if ($isunknown(cfg_rdata)) data_unknown = {data_unknown, " cfg_rdata"};
    if ($isunknown(scan_out))  data_unknown = {data_unknown, " scan_out"};
    $display("data outputs still unknown:%s", data_unknown == "" ? " none" : data_unknown);

    $display("%0d samples, %0d control outputs unknown", samples, failures);
    if (failures == 0) $display("XCHECK PASS");
    else               $display("XCHECK FAIL");
    $finish;
  end

endmodule
