// ============================================================================
// bdc_counters.sv
// Event counters and their fclk read handshake
// ============================================================================

module bdc_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Events
  input  logic        hit,
  input  logic        miss,
  input  logic        retry,
  input  logic [2:0]  fills,
  input  logic        write,
  input  logic        split,
  input  logic        fill_error,

  // Read handshake from cfg_clk
  input  logic        request_toggle,
  input  logic [2:0]  request_index,
  output logic        ack_toggle,
  output logic [31:0] read_data
);

  localparam int COUNTERS = 7;

  logic [7:0][31:0]          count;
  logic [COUNTERS-1:0][2:0]  increment;
  logic                      request_at_fclk;
  logic                      answer;
  logic                      read_clk;

  assign increment[0] = {2'b00, hit};
  assign increment[1] = {2'b00, miss};
  assign increment[2] = {2'b00, retry};
  assign increment[3] = fills;
  assign increment[4] = {2'b00, write};
  assign increment[5] = {2'b00, split};
  assign increment[6] = {2'b00, fill_error};

  // ---------------------------------------------------------------- counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic        count_clk;
    logic [31:0] value;

    bdc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((increment[i] != 3'd0) | ~rst_n),
      .test_enable (test_enable),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + {29'd0, increment[i]};
      end
    end

    assign count[i] = value;
  end

  // Index 7 has no counter and reads zero
  assign count[7] = '0;

  // ---------------------------------------------------------------- read handshake
  // The acknowledge follows the request through reset and answers zero
  // there, so a read that meets an fclk reset completes and the two toggles
  // stay in step.
  bdc_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_at_fclk)
  );

  assign answer = (request_at_fclk != ack_toggle);

  always_ff @(posedge clk) begin
    ack_toggle <= request_at_fclk;
  end

  bdc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (answer | ~rst_n),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= count[request_index];
    end
  end

endmodule
