// ============================================================================
// bdc_bank.sv
// One slot bank of four 256 x 64 SRAMs
// ============================================================================

module bdc_bank
  import bdc_pkg::*;
(
  input  logic                 clk,

  // Read by S2 or the split engine
  input  logic                 read,
  input  logic                 read_high,
  input  logic [7:0]           read_row,

  // Write from the bank arbiter
  input  logic                 write,
  input  logic                 write_high,
  input  logic [7:0]           write_row,
  input  logic [SLOT_BITS-1:0] write_slot,

  output logic [SLOT_BITS-1:0] read_slot
);

  logic [7:0] row;

  // A read and a write never meet in one bank and cycle
  assign row = read ? read_row : write_row;

  // ---------------------------------------------------------------- SRAMs
  // SRAMs 2 and 3 hold the upper half of a slot, which a D8 line leaves idle
  for (genvar k = 0; k < 4; k++) begin : g_sram
    logic enable;

    if (k < 2) begin : g_low
      assign enable = read | write;
    end else begin : g_high
      assign enable = (read & read_high) | (write & write_high);
    end

    bdc_sram u_sram (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (row),
      .wdata  (write_slot[64*k +: 64]),
      .rdata  (read_slot[64*k +: 64])
    );
  end

endmodule
