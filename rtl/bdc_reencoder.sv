// ============================================================================
// bdc_reencoder.sv
// Partial-write merge, base subtract and packing
// ============================================================================

// A line is processed LANES words per pass. The merge stage decodes the old
// word and merges the new bytes, the classify stage subtracts the base and
// checks each word's delta range, and its register collects the whole line.
// The format choice across the 16 words and the slot packing follow that
// register without another adder.

module bdc_reencoder
  import bdc_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  in_valid,
  input  logic                  in_writeback,
  input  logic [ENTRY_W-1:0]    in_entry,
  input  logic [LINE_W-1:0]     in_line,
  input  logic [TAG_W-1:0]      in_tag,
  input  logic [31:0]           in_base,
  input  logic [1:0]            in_format,
  input  logic [SLOT_BITS-1:0]  in_slot,
  input  logic [MASK_BITS-1:0]  in_mask,
  input  logic [LINE_BITS-1:0]  in_data,
  output logic                  in_ready,
  output logic                  busy,

  output logic                  out_valid,
  output logic                  out_writeback,
  output logic [ENTRY_W-1:0]    out_entry,
  output logic [LINE_W-1:0]     out_line,
  output logic [TAG_W-1:0]      out_tag,
  output logic [1:0]            out_format,
  output logic                  out_overflow,
  output logic [SLOT_BITS-1:0]  out_slot,
  output logic [LINE_BITS-1:0]  out_data,
  input  logic                  out_ready
);

  localparam int PASSES = (WORDS + LANES - 1) / LANES;
  localparam int PASS_W = (PASSES > 1) ? $clog2(PASSES) : 1;

  // ---------------------------------------------------------------- pass control
  logic              s1_valid;
  logic              s1_move;
  logic              s1_accept;
  logic              in_take;
  logic              in_last;
  logic [PASS_W-1:0] pass;
  logic              s2_valid;

  assign s1_move   = s1_valid & (~s2_valid | out_ready);
  assign s1_accept = ~s1_valid | s1_move;
  assign in_take   = in_valid & s1_accept;
  assign in_last   = (pass == PASS_W'(PASSES - 1));
  assign in_ready  = in_take & in_last;
  assign busy      = s1_valid | s2_valid;

  if (PASSES > 1) begin : g_pass_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass <= '0;
      end else if (in_take) begin
        pass <= in_last ? '0 : pass + PASS_W'(1);
      end
    end
  end else begin : g_single_pass
    assign pass = '0;
  end

  // ---------------------------------------------------------------- lane inputs
  logic [31:0] lane_merged   [LANES];
  logic [31:0] lane_data     [LANES];
  logic [3:0]  lane_mask     [LANES];
  logic [7:0]  lane_old_byte [LANES];
  logic [15:0] lane_old_half [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_data[i]     = '0;
      lane_mask[i]     = '0;
      lane_old_byte[i] = '0;
      lane_old_half[i] = '0;
      for (int p = 0; p < PASSES; p++) begin
        if ((pass == PASS_W'(p)) && (p * LANES + i < WORDS)) begin
          lane_data[i]     = in_data[32 * (p * LANES + i) +: 32];
          lane_mask[i]     = in_mask[4 * (p * LANES + i) +: 4];
          lane_old_byte[i] = in_slot[8 * (p * LANES + i) +: 8];
          lane_old_half[i] = in_slot[16 * (p * LANES + i) +: 16];
        end
      end
    end
  end

  // ---------------------------------------------------------------- merge stage register
  logic                 s1_clk;
  logic [31:0]          s1_merged [LANES];
  logic [31:0]          s1_base;
  logic                 s1_writeback;
  logic [ENTRY_W-1:0]   s1_entry;
  logic [LINE_W-1:0]    s1_line;
  logic [TAG_W-1:0]     s1_tag;
  logic [PASS_W-1:0]    s1_pass;

  bdc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (in_take | ~rst_n),
    .test_enable (test_enable),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    for (int i = 0; i < LANES; i++) begin
      s1_merged[i] <= lane_merged[i];
    end
    s1_base      <= in_base;
    s1_writeback <= in_writeback;
    s1_entry     <= in_entry;
    s1_line      <= in_line;
    s1_tag       <= in_tag;
  end

  if (PASSES > 1) begin : g_stage_pass
    always_ff @(posedge s1_clk) begin
      s1_pass <= pass;
    end
  end else begin : g_stage_single_pass
    assign s1_pass = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_take | (s1_valid & ~s1_move);
    end
  end

  // ---------------------------------------------------------------- lanes
  logic [15:0]      lane_delta    [LANES];
  logic [LANES-1:0] lane_fits_d8;
  logic [LANES-1:0] lane_fits_d16;
  logic [LANES-1:0] lane_zero;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    bdc_reencode_lane u_lane (
      .old_format   (in_format),
      .base         (in_base),
      .old_byte     (lane_old_byte[i]),
      .old_half     (lane_old_half[i]),
      .mask         (lane_mask[i]),
      .data         (lane_data[i]),
      .merged       (lane_merged[i]),
      .stage_merged (s1_merged[i]),
      .stage_base   (s1_base),
      .delta        (lane_delta[i]),
      .fits_d8      (lane_fits_d8[i]),
      .fits_d16     (lane_fits_d16[i]),
      .zero         (lane_zero[i])
    );
  end

  logic s1_last;

  assign s1_last = (s1_pass == PASS_W'(PASSES - 1));

  // ---------------------------------------------------------------- classify stage register
  logic [31:0]        s2_merged [WORDS];
  logic [15:0]        s2_delta  [WORDS];
  logic [WORDS-1:0]   s2_fits_d8;
  logic [WORDS-1:0]   s2_fits_d16;
  logic [WORDS-1:0]   s2_word_zero;
  logic               s2_clk;
  logic               s2_zero;
  logic               s2_d8;
  logic               s2_d16;

  for (genvar p = 0; p < PASSES; p++) begin : g_pass
    logic pass_clk;

    bdc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((s1_move & (s1_pass == PASS_W'(p))) | ~rst_n),
      .test_enable (test_enable),
      .gclk        (pass_clk)
    );

    for (genvar i = 0; i < LANES; i++) begin : g_word
      if (p * LANES + i < WORDS) begin : g_used
        logic [31:0] merged;
        logic [15:0] delta;
        logic        fits_d8;
        logic        fits_d16;
        logic        zero;

        always_ff @(posedge pass_clk) begin
          merged   <= s1_merged[i];
          delta    <= lane_delta[i];
          fits_d8  <= lane_fits_d8[i];
          fits_d16 <= lane_fits_d16[i];
          zero     <= lane_zero[i];
        end

        assign s2_merged[p * LANES + i]    = merged;
        assign s2_delta[p * LANES + i]     = delta;
        assign s2_fits_d8[p * LANES + i]   = fits_d8;
        assign s2_fits_d16[p * LANES + i]  = fits_d16;
        assign s2_word_zero[p * LANES + i] = zero;
      end
    end
  end

  bdc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_move | ~rst_n),
    .test_enable (test_enable),
    .gclk        (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    out_writeback <= s1_writeback;
    out_entry     <= s1_entry;
    out_line      <= s1_line;
    out_tag       <= s1_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= (s1_move & s1_last) | (s2_valid & ~out_ready);
    end
  end

  // ---------------------------------------------------------------- format and packing
  assign s2_zero = &s2_word_zero;
  assign s2_d8   = &s2_fits_d8;
  assign s2_d16  = &s2_fits_d16;

  always_comb begin
    out_format   = s2_zero ? FMT_ZERO : (s2_d8 ? FMT_D8 : FMT_D16);
    out_overflow = ~s2_zero & ~s2_d8 & ~s2_d16;
    out_slot     = '0;
    for (int w = 0; w < WORDS; w++) begin
      out_data[32 * w +: 32] = s2_merged[w];
      if (s2_d8) begin
        out_slot[8 * w +: 8] = s2_delta[w][7:0];
      end else begin
        out_slot[16 * w +: 16] = s2_delta[w];
      end
    end
    if (s2_zero) begin
      out_slot = '0;
    end
  end

  assign out_valid = s2_valid;

endmodule
