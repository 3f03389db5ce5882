// ============================================================================
// bdc_l2_port.sv
// L2 request capture, ready and response registers
// ============================================================================

module bdc_l2_port
  import bdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 dp_clk,
  input  logic                 rst_n,
  input  logic                 mrst_n,
  input  logic                 test_enable,

  // L2 request
  input  logic                 l2_req_valid,
  output logic                 l2_req_ready,
  input  logic                 l2_req_write,
  input  logic [7:0]           l2_req_id,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]          l2_req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LINE_BITS-1:0] l2_req_wdata,
  input  logic [MASK_BITS-1:0] l2_req_wmask,

  // Ready conditions
  input  logic [CHANNELS-1:0]  channel_up,
  input  logic                 bubble,

  // S0 registers
  output logic                 s0_valid,
  output logic                 s0_write,
  output logic [7:0]           s0_id,
  output logic [39:6]          s0_addr,
  output logic [LINE_BITS-1:0] s0_wdata,
  output logic [MASK_BITS-1:0] s0_wmask,

  // Response from S4
  input  logic                 s4_valid,
  input  logic [2:0]           s4_status,
  input  logic [7:0]           s4_id,
  input  logic                 s4_line_valid,
  input  logic [LINE_BITS-1:0] s4_line,

  // L2 response
  output logic                 l2_rsp_valid,
  output logic [2:0]           l2_rsp_status,
  output logic [7:0]           l2_rsp_id,
  output logic [LINE_BITS-1:0] l2_rsp_data
);

  logic ready_q;
  logic accept;
  logic request_clk;
  logic wdata_clk;
  logic response_clk;
  logic data_loaded;

  // ---------------------------------------------------------------- ready
  // The port closes for the cycle after an accepted write, whose record
  // needs the command bus for a second beat.
  // A claimed bubble that meets an accepted write would fall on the write's
  // own bubble, which the split engine may not use (its slot carries the
  // record's second beat): the claim then holds the port closed for one
  // more cycle, so that it gets a slot of its own.
  logic claim_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      claim_held <= 1'b0;
    end else begin
      ready_q    <= mrst_n & (&channel_up) & ~bubble & ~(accept & l2_req_write) & ~claim_held;
      claim_held <= bubble & accept & l2_req_write;
    end
  end

  // Only the timed resets close the port, so that ready changes at fclk
  // edges alone and the L2 and S0 agree on every accept. The port is
  // closed from the second edge after a raw reset's assertion; a request
  // taken at the first or second edge is decided RETRY, because
  // channel_up falls at the first.
  assign l2_req_ready = ready_q & rst_n & mrst_n;
  assign accept       = l2_req_valid & l2_req_ready;

  // ---------------------------------------------------------------- S0 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= accept;
    end
  end

  bdc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    s0_write <= l2_req_write;
    s0_id    <= l2_req_id;
    s0_addr  <= l2_req_addr[39:6];
  end

  bdc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      ((accept & l2_req_write) | ~rst_n),
    .test_enable (test_enable),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    s0_wdata <= l2_req_wdata;
    s0_wmask <= l2_req_wmask;
  end

  // ---------------------------------------------------------------- S5 response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rsp_valid  <= 1'b0;
      l2_rsp_status <= ST_HIT;
      l2_rsp_id     <= '0;
      data_loaded   <= 1'b0;
    end else begin
      l2_rsp_valid  <= s4_valid;
      data_loaded   <= s4_valid & s4_line_valid;
      if (s4_valid) begin
        l2_rsp_status <= s4_status;
        l2_rsp_id     <= s4_id;
      end
    end
  end

  // Data loads a decoded line, and loads zero once after it
  bdc_clock_gate u_response_gate (
    .clk         (dp_clk),
    .enable      ((s4_valid & s4_line_valid) | data_loaded | ~rst_n),
    .test_enable (test_enable),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n || !(s4_valid && s4_line_valid)) begin
      l2_rsp_data <= '0;
    end else begin
      l2_rsp_data <= s4_line;
    end
  end

endmodule
