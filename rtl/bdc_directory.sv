// ============================================================================
// bdc_directory.sv
// Directory of 32 groups with associative lookup
// ============================================================================

module bdc_directory
  import bdc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // Lookup of the S0 request
  input  logic [TAG_W-1:0]              lookup_tag,
  input  logic [LINE_W-1:0]             lookup_line,
  output logic [ENTRIES-1:0]            match,
  output logic [2:0]                    hit_state,
  output logic [1:0]                    hit_format,
  output logic                          hit_pending,
  output logic [ENTRIES-1:0]            eligible,

  // S1 updates
  input  logic [ENTRIES-1:0]            alloc,
  input  logic [ENTRIES-1:0]            pending_set,

  // Line writes (bank 0, bank 1, no bank)
  input  logic [2:0]                    write_valid,
  input  logic [2:0][ENTRY_W-1:0]       write_entry,
  input  logic [2:0][LINE_W-1:0]        write_line,
  input  logic [2:0][1:0]               write_format,
  input  logic [2:0]                    write_clear,
  input  logic [2:0]                    write_last,

  // Entry command
  input  logic                          command_valid,
  input  logic [ENTRY_W-1:0]            command_entry,
  input  logic                          command_formats,
  input  logic [2*LINES-1:0]            command_format_bits,
  input  logic                          command_set_state,
  input  logic [2:0]                    command_state,
  input  logic                          command_clear,

  // Channel cleanup
  input  logic [CHANNELS-1:0]           cleanup,

  // Split engine read
  input  logic [ENTRY_W-1:0]            engine_entry,
  input  logic [LINE_W-1:0]             engine_line,
  output logic [TAG_W-1:0]              engine_tag,
  output logic [1:0]                    engine_format
);

  logic [ENTRIES-1:0][2:0]              state;
  logic [ENTRIES-1:0][TAG_W-1:0]        tag;
  logic [ENTRIES-1:0][2*LINES-1:0]      formats;
  logic [ENTRIES-1:0][1:0]              line_format;
  logic [ENTRIES-1:0]                   line_pending;
  logic [2*LINES-1:0]                   engine_formats;

  // ---------------------------------------------------------------- entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [2:0] write_hit;

    for (genvar p = 0; p < 3; p++) begin : g_port
      assign write_hit[p] = write_valid[p] & (write_entry[p] == ENTRY_W'(e));
    end

    bdc_dir_entry u_entry (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_enable         (test_enable),
      .lookup_tag          (lookup_tag),
      .lookup_line         (lookup_line),
      .match               (match[e]),
      .line_format         (line_format[e]),
      .line_pending        (line_pending[e]),
      .eligible            (eligible[e]),
      .alloc               (alloc[e]),
      .pending_set         (pending_set[e]),
      .write_hit           (write_hit),
      .write_line          (write_line),
      .write_format        (write_format),
      .write_clear         (write_clear),
      .write_last          (write_last),
      .command_hit         (command_valid & (command_entry == ENTRY_W'(e))),
      .command_formats     (command_formats),
      .command_format_bits (command_format_bits),
      .command_set_state   (command_set_state),
      .command_state       (command_state),
      .command_clear       (command_clear),
      .cleanup             (cleanup),
      .state               (state[e]),
      .tag                 (tag[e]),
      .formats             (formats[e])
    );
  end

  // ---------------------------------------------------------------- hit entry fields
  always_comb begin
    hit_state   = '0;
    hit_format  = '0;
    hit_pending = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_state   = hit_state   | ({3{match[e]}} & state[e]);
      hit_format  = hit_format  | ({2{match[e]}} & line_format[e]);
      hit_pending = hit_pending | (match[e] & line_pending[e]);
    end
  end

  // ---------------------------------------------------------------- split engine read
  assign engine_tag     = tag[engine_entry];
  assign engine_formats = formats[engine_entry];

  always_comb begin
    engine_format = '0;
    for (int i = 0; i < LINES; i++) begin
      if (engine_line == LINE_W'(i)) begin
        engine_format = engine_formats[2*i +: 2];
      end
    end
  end

endmodule
