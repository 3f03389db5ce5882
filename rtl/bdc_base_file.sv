// ============================================================================
// bdc_base_file.sv
// Group base registers, one word per entry
// ============================================================================

module bdc_base_file
  import bdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Write from a fill header
  input  logic                 write_valid,
  input  logic [ENTRY_W-1:0]   write_entry,
  input  logic [31:0]          write_base,

  // Read by the lookup match
  input  logic [ENTRIES-1:0]   match,
  output logic [31:0]          hit_base,

  // Read by the split engine
  input  logic [ENTRY_W-1:0]   engine_entry,
  output logic [31:0]          engine_base
);

  logic [ENTRIES-1:0][31:0] base;

  // ---------------------------------------------------------------- words
  for (genvar e = 0; e < ENTRIES; e++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    bdc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_valid & (write_entry == ENTRY_W'(e))) | ~rst_n),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_base;
    end

    assign base[e] = word;
  end

  // ---------------------------------------------------------------- reads
  always_comb begin
    hit_base = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_base = hit_base | ({32{match[e]}} & base[e]);
    end
  end

  assign engine_base = base[engine_entry];

endmodule
