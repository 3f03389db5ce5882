// ============================================================================
// bdc_reencoder.sv
// Partial-write merge, base subtract and packing
// ============================================================================

// The command is read from the head word of the command FIFO, which stays
// stable until in_ready pops it, so the re-encoder keeps no copy of it. A
// line is processed LANES words per pass. The select stage registers each
// lane's old delta and the base, the merge stage adds them and merges the
// new bytes from the head word, and the classify stage subtracts the base
// and checks each word's delta range into a register that collects the
// whole line. The head is popped when its last pass enters the merge stage,
// so the select stage starts the next command one cycle later.
//
// The slot is packed after the classify register from the merged words less
// the low half of the base. A delta never needs more than 16 bits, so that
// subtraction is 16 bits wide and the deltas are not stored.

module bdc_reencoder
  import bdc_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  raw_rst_n,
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
  localparam logic [PASS_W-1:0] LAST_PASS = PASS_W'(PASSES - 1);

  // ---------------------------------------------------------------- stage handshakes
  logic              s0_valid;
  logic              s1_valid;
  logic              s2_valid;
  logic              s0_take;
  logic              s0_move;
  logic              s1_move;
  logic [PASS_W-1:0] s0_pass;
  logic [PASS_W-1:0] s1_pass;
  logic [PASS_W-1:0] capture_pass;
  logic              captured_all;

  assign s1_move  = s1_valid & (~s2_valid | out_ready);
  assign s0_move  = s0_valid & (~s1_valid | s1_move);
  assign s0_take  = in_valid & ~captured_all & (~s0_valid | s0_move);
  assign in_ready = s0_move & (s0_pass == LAST_PASS);
  assign busy     = s0_valid | s1_valid | s2_valid;

  // ---------------------------------------------------------------- pass capture
  // captured_all holds from the head's last select until its pop, so that the
  // select stage does not take the same command twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pass <= '0;
      captured_all <= 1'b0;
    end else begin
      if (s0_take) begin
        capture_pass <= (capture_pass == LAST_PASS) ? '0 : capture_pass + PASS_W'(1);
      end
      if (s0_take && (capture_pass == LAST_PASS)) begin
        captured_all <= 1'b1;
      end else if (in_ready) begin
        captured_all <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- lane inputs
  logic [7:0]  lane_old_byte [LANES];
  logic [15:0] lane_old_half [LANES];
  logic [31:0] lane_data     [LANES];
  logic [3:0]  lane_mask     [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_old_byte[i] = '0;
      lane_old_half[i] = '0;
      lane_data[i]     = '0;
      lane_mask[i]     = '0;
      for (int p = 0; p < PASSES; p++) begin
        if ((capture_pass == PASS_W'(p)) && (p * LANES + i < WORDS)) begin
          lane_old_byte[i] = in_slot[8 * (p * LANES + i) +: 8];
          lane_old_half[i] = in_slot[16 * (p * LANES + i) +: 16];
        end
        if ((s0_pass == PASS_W'(p)) && (p * LANES + i < WORDS)) begin
          lane_data[i] = in_data[32 * (p * LANES + i) +: 32];
          lane_mask[i] = in_mask[4 * (p * LANES + i) +: 4];
        end
      end
    end
  end

  // ---------------------------------------------------------------- select stage register
  logic        s0_clk;
  logic [15:0] lane_old_delta [LANES];
  logic [15:0] s0_delta       [LANES];
  logic [31:0] s0_base;
  logic        s0_present;

  bdc_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (s0_take | ~rst_n),
    .test_enable (test_enable),
    .gclk        (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    for (int i = 0; i < LANES; i++) begin
      s0_delta[i] <= lane_old_delta[i];
    end
    s0_base    <= in_base;
    s0_present <= (in_format == FMT_D8) | (in_format == FMT_D16);
  end

  if (PASSES > 1) begin : g_select_pass
    always_ff @(posedge s0_clk) begin
      s0_pass <= capture_pass;
    end
  end else begin : g_select_single_pass
    assign s0_pass = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= s0_take | (s0_valid & ~s0_move);
    end
  end

  // ---------------------------------------------------------------- merge stage register
  logic                 s1_clk;
  logic [31:0]          lane_merged [LANES];
  logic [31:0]          s1_merged   [LANES];
  logic [31:0]          s1_base;
  logic                 s1_writeback;
  logic [ENTRY_W-1:0]   s1_entry;
  logic [LINE_W-1:0]    s1_line;
  logic [TAG_W-1:0]     s1_tag;

  bdc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_move | ~rst_n),
    .test_enable (test_enable),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    for (int i = 0; i < LANES; i++) begin
      s1_merged[i] <= lane_merged[i];
    end
    s1_base      <= s0_base;
    s1_writeback <= in_writeback;
    s1_entry     <= in_entry;
    s1_line      <= in_line;
    s1_tag       <= in_tag;
  end

  if (PASSES > 1) begin : g_merge_pass
    always_ff @(posedge s1_clk) begin
      s1_pass <= s0_pass;
    end
  end else begin : g_merge_single_pass
    assign s1_pass = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_move | (s1_valid & ~s1_move);
    end
  end

  // ---------------------------------------------------------------- upper half of the old words
  logic [15:0] s0_high_up;
  logic [15:0] s0_high_down;

  assign s0_high_up   = s0_base[31:16] + 16'd1;
  assign s0_high_down = s0_base[31:16] - 16'd1;

  // ---------------------------------------------------------------- lanes
  logic [LANES-1:0] lane_fits_d8;
  logic [LANES-1:0] lane_fits_d16;
  logic [LANES-1:0] lane_zero;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    bdc_reencode_lane u_lane (
      .old_format      (in_format),
      .old_byte        (lane_old_byte[i]),
      .old_half        (lane_old_half[i]),
      .old_delta       (lane_old_delta[i]),
      .stage_delta     (s0_delta[i]),
      .stage_base      (s0_base),
      .stage_high_up   (s0_high_up),
      .stage_high_down (s0_high_down),
      .stage_present   (s0_present),
      .mask            (lane_mask[i]),
      .data            (lane_data[i]),
      .merged          (lane_merged[i]),
      .merged_word     (s1_merged[i]),
      .merged_base     (s1_base),
      .fits_d8         (lane_fits_d8[i]),
      .fits_d16        (lane_fits_d16[i]),
      .zero            (lane_zero[i])
    );
  end

  logic s1_last;

  assign s1_last = (s1_pass == LAST_PASS);

  // ---------------------------------------------------------------- classify stage register
  logic [31:0]      s2_merged [WORDS];
  logic [WORDS-1:0] s2_fits_d8;
  logic [WORDS-1:0] s2_fits_d16;
  logic [WORDS-1:0] s2_word_zero;
  logic [15:0]      s2_base_low;
  logic             s2_clk;
  logic             s2_zero;
  logic             s2_d8;
  logic             s2_d16;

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
        logic        fits_d8;
        logic        fits_d16;
        logic        zero;

        always_ff @(posedge pass_clk) begin
          merged   <= s1_merged[i];
          fits_d8  <= lane_fits_d8[i];
          fits_d16 <= lane_fits_d16[i];
          zero     <= lane_zero[i];
        end

        assign s2_merged[p * LANES + i]    = merged;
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
    s2_base_low   <= s1_base[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= (s1_move & s1_last) | (s2_valid & ~out_ready);
    end
  end

  // ---------------------------------------------------------------- format and packing
  logic [15:0] word_delta [WORDS];

  assign s2_zero = &s2_word_zero;
  assign s2_d8   = &s2_fits_d8;
  assign s2_d16  = &s2_fits_d16;

  always_comb begin
    out_format   = s2_zero ? FMT_ZERO : (s2_d8 ? FMT_D8 : FMT_D16);
    out_overflow = ~s2_zero & ~s2_d8 & ~s2_d16;
    out_slot     = '0;
    for (int w = 0; w < WORDS; w++) begin
      word_delta[w]          = s2_merged[w][15:0] - s2_base_low;
      out_data[32 * w +: 32] = s2_merged[w];
      if (s2_d8) begin
        out_slot[8 * w +: 8] = word_delta[w][7:0];
      end else begin
        out_slot[16 * w +: 16] = word_delta[w];
      end
    end
    if (s2_zero) begin
      out_slot = '0;
    end
  end

  assign out_valid = s2_valid;

  // ---------------------------------------------------------------- checks
  // The raw reset also gates the checks, because the timed reset holds a
  // random value until the raw one has reached it through the synchronizer.
  // The head word must not change while its passes are being selected.
  head_withdrawn: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    ((capture_pass != '0) | captured_all) |-> in_valid);

endmodule
