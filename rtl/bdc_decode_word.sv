// ============================================================================
// bdc_decode_word.sv
// One 32-bit word from base and delta
// ============================================================================

module bdc_decode_word
  import bdc_pkg::*;
(
  input  logic [1:0]  format,
  input  logic [31:0] base,
  input  logic [7:0]  delta8,
  input  logic [15:0] delta16,
  output logic [31:0] word
);

  logic [15:0] delta;
  logic [31:0] sum;

  assign delta = (format == FMT_D8) ? {{8{delta8[7]}}, delta8} : delta16;
  assign sum   = base + {{16{delta[15]}}, delta};
  assign word  = (format == FMT_ZERO) ? 32'd0 : sum;

endmodule
