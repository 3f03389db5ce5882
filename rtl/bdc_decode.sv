// ============================================================================
// bdc_decode.sv
// S3 slot registers, line decode and S4 registers
// ============================================================================

module bdc_decode
  import bdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  dp_clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // S2 registers and the slot read in S3
  input  logic                  s2_valid,
  input  logic [7:0]            s2_id,
  input  logic [2:0]            s2_status,
  input  logic                  s2_line_valid,
  input  logic [31:0]           s2_base,
  input  logic [1:0]            s2_format,
  input  logic [SLOT_BITS-1:0]  s2_slot,

  // S3 state
  output logic                  s3_valid,

  // S4 registers
  output logic                  s4_valid,
  output logic [7:0]            s4_id,
  output logic [2:0]            s4_status,
  output logic                  s4_line_valid,
  output logic [LINE_BITS-1:0]  s4_line
);

  logic [7:0]            s3_id;
  logic [2:0]            s3_status;
  logic                  s3_line_valid;
  logic [31:0]           s3_base;
  logic [1:0]            s3_format;
  logic [127:0]          s3_low;
  logic [127:0]          s3_high;
  logic [SLOT_BITS-1:0]  s3_slot;
  logic [LINE_BITS-1:0]  line;
  logic                  low_clk;
  logic                  high_clk;
  logic                  line_clk;

  // ---------------------------------------------------------------- S3 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      s3_line_valid <= 1'b0;
    end else begin
      s3_valid      <= s2_valid;
      s3_line_valid <= s2_line_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_id     <= s2_id;
    s3_status <= s2_status;
  end

  // ---------------------------------------------------------------- S3 slot registers
  bdc_clock_gate u_low_gate (
    .clk         (dp_clk),
    .enable      (s2_line_valid | ~rst_n),
    .test_enable (test_enable),
    .gclk        (low_clk)
  );

  always_ff @(posedge low_clk) begin
    s3_low    <= s2_slot[127:0];
    s3_base   <= s2_base;
    s3_format <= s2_format;
  end

  // A D8 line leaves the upper SRAMs idle and their half unloaded
  bdc_clock_gate u_high_gate (
    .clk         (dp_clk),
    .enable      ((s2_line_valid & (s2_format == FMT_D16)) | ~rst_n),
    .test_enable (test_enable),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk) begin
    s3_high <= s2_slot[255:128];
  end

  assign s3_slot = {s3_high, s3_low};

  // ---------------------------------------------------------------- decode adders
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    bdc_decode_word u_word (
      .format  (s3_format),
      .base    (s3_base),
      .delta8  (s3_slot[8*i +: 8]),
      .delta16 (s3_slot[16*i +: 16]),
      .word    (line[32*i +: 32])
    );
  end

  // ---------------------------------------------------------------- S4 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid      <= 1'b0;
      s4_line_valid <= 1'b0;
    end else begin
      s4_valid      <= s3_valid;
      s4_line_valid <= s3_line_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_id     <= s3_id;
    s4_status <= s3_status;
  end

  bdc_clock_gate u_line_gate (
    .clk         (dp_clk),
    .enable      (s3_line_valid | ~rst_n),
    .test_enable (test_enable),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    s4_line <= line;
  end

endmodule
