// ============================================================================
// bdc_reencode_lane.sv
// One word of the re-encoder, all three stages
// ============================================================================

module bdc_reencode_lane
  import bdc_pkg::*;
(
  // select stage
  input  logic [1:0]  old_format,
  input  logic [7:0]  old_byte,
  input  logic [15:0] old_half,
  output logic [15:0] old_delta,

  // merge stage
  input  logic [15:0] stage_delta,
  input  logic [31:0] stage_base,
  input  logic [15:0] stage_high_up,
  input  logic [15:0] stage_high_down,
  input  logic        stage_present,
  input  logic [3:0]  mask,
  input  logic [31:0] data,
  output logic [31:0] merged,

  // classify stage
  input  logic [31:0] merged_word,
  input  logic [31:0] merged_base,
  output logic        fits_d8,
  output logic        fits_d16,
  output logic        zero
);

  logic [31:0] old_word;

  // The low bits of the difference only matter after packing
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] difference;
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------- select old delta
  always_comb begin
    case (old_format)
      FMT_D8:  old_delta = {{8{old_byte[7]}}, old_byte};
      FMT_D16: old_delta = old_half;
      default: old_delta = 16'd0;
    endcase
  end

  // ---------------------------------------------------------------- decode old word
  // The upper half of base + sext(delta) is the base's upper half, one more
  // or one less, so only the lower half needs a carry chain here.
  logic [16:0] low_sum;
  logic [15:0] high_word;

  assign low_sum = {1'b0, stage_base[15:0]} + {1'b0, stage_delta};

  always_comb begin
    case ({low_sum[16], stage_delta[15]})
      2'b10:   high_word = stage_high_up;
      2'b01:   high_word = stage_high_down;
      default: high_word = stage_base[31:16];
    endcase
  end

  assign old_word = stage_present ? {high_word, low_sum[15:0]} : 32'd0;

  // ---------------------------------------------------------------- merge new bytes
  for (genvar b = 0; b < 4; b++) begin : g_byte
    assign merged[8*b +: 8] = mask[b] ? data[8*b +: 8] : old_word[8*b +: 8];
  end

  // ---------------------------------------------------------------- delta range
  assign difference = merged_word - merged_base;
  assign fits_d8    = (difference[31:7] == '0) | (difference[31:7] == '1);
  assign fits_d16   = (difference[31:15] == '0) | (difference[31:15] == '1);
  assign zero       = (merged_word == 32'd0);

endmodule
