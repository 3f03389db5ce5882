// ============================================================================
// bdc_reencode_lane.sv
// One word of the re-encoder, both stages
// ============================================================================

module bdc_reencode_lane
  import bdc_pkg::*;
(
  // merge stage
  input  logic [1:0]  old_format,
  input  logic [31:0] base,
  input  logic [7:0]  old_byte,
  input  logic [15:0] old_half,
  input  logic [3:0]  mask,
  input  logic [31:0] data,
  output logic [31:0] merged,

  // classify stage
  input  logic [31:0] stage_merged,
  input  logic [31:0] stage_base,
  output logic [15:0] delta,
  output logic        fits_d8,
  output logic        fits_d16,
  output logic        zero
);

  logic [31:0] old_delta;
  logic [31:0] old_base;
  logic [31:0] old_word;
  logic [31:0] difference;

  // ---------------------------------------------------------------- decode old word
  always_comb begin
    case (old_format)
      FMT_D8:  old_delta = {{24{old_byte[7]}}, old_byte};
      FMT_D16: old_delta = {{16{old_half[15]}}, old_half};
      default: old_delta = 32'd0;
    endcase
  end

  assign old_base = ((old_format == FMT_D8) || (old_format == FMT_D16)) ? base : 32'd0;
  assign old_word = old_base + old_delta;

  // ---------------------------------------------------------------- merge new bytes
  for (genvar b = 0; b < 4; b++) begin : g_byte
    assign merged[8*b +: 8] = mask[b] ? data[8*b +: 8] : old_word[8*b +: 8];
  end

  // ---------------------------------------------------------------- delta and range
  assign difference = stage_merged - stage_base;
  assign delta      = difference[15:0];
  assign fits_d8    = (difference[31:7] == '0) | (difference[31:7] == '1);
  assign fits_d16   = (difference[31:15] == '0) | (difference[31:15] == '1);
  assign zero       = (stage_merged == 32'd0);

endmodule
