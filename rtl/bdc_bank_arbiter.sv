// ============================================================================
// bdc_bank_arbiter.sv
// Return record staging and bank write arbitration
// ============================================================================

module bdc_bank_arbiter
  import bdc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,
  input  logic [CHANNELS-1:0]             channel_up,

  // Return FIFO heads
  input  logic [CHANNELS-1:0]             ret_valid,
  input  logic [CHANNELS-1:0][RET_W-1:0]  ret_data,
  output logic [CHANNELS-1:0]             ret_pop,

  // Banks read by S2 or the split engine this cycle
  input  logic [1:0]                      bank_busy,
  input  logic                            engine_starving,
  output logic                            bubble,

  // Bank writes
  output logic [1:0]                      write_valid,
  output logic [1:0][1:0]                 write_channel,
  output logic [1:0][ENTRY_W-1:0]         write_entry,
  output logic [1:0][LINE_W-1:0]          write_line,
  output logic [1:0][1:0]                 write_format,
  output logic [1:0]                      write_update,
  output logic [1:0][SLOT_BITS-1:0]       write_slot,

  // Records without a bank, one cycle after their pop
  output logic                            record_valid,
  output logic [1:0]                      record_channel,
  output logic [2:0]                      record_kind,
  output logic [ENTRY_W-1:0]              record_entry,
  output logic [LINE_W-1:0]               record_line,
  output logic [1:0]                      record_format,
  output logic [HDR_ERROR_BIT:0]          record_payload
);

  localparam int WAIT_LIMIT = 16;

  logic [CHANNELS-1:0][2:0]     head_kind;
  logic [CHANNELS-1:0]          head_ok;
  logic [CHANNELS-1:0]          head_bank_record;
  logic [CHANNELS-1:0]          head_bank;
  logic [1:0][CHANNELS-1:0]     bank_request;
  logic [1:0][CHANNELS-1:0]     bank_grant;
  logic [1:0][1:0]              bank_pointer;
  logic [1:0]                   stage_valid;
  logic [1:0]                   stage_free;
  logic [1:0]                   stage_load;
  logic [1:0][4:0]              stage_wait;
  logic [1:0]                   starving;
  logic [CHANNELS-1:0]          record_request;
  logic [CHANNELS-1:0]          record_grant;
  logic [1:0]                   record_pointer;
  logic                         record_load;
  logic                         record_q;
  logic [2:0]                   claim_history;
  logic                         record_clk;

  // ---------------------------------------------------------------- round-robin pick
  function automatic logic [CHANNELS-1:0] pick(input logic [CHANNELS-1:0] request,
                                               input logic [1:0]          pointer);
    logic [CHANNELS-1:0] grant;
    logic                found;
    logic [1:0]          index;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < CHANNELS; i++) begin
      index = pointer + 2'(i);
      if (!found && request[index]) begin
        grant[index] = 1'b1;
        found        = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] after(input logic [CHANNELS-1:0] grant);
    logic [1:0] next;
    next = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (grant[i]) begin
        next = 2'(i + 1);
      end
    end
    return next;
  endfunction

  // ---------------------------------------------------------------- FIFO heads
  // A ZERO line needs no bank, so its record takes the path without one
  for (genvar p = 0; p < CHANNELS; p++) begin : g_head
    assign head_kind[p]        = ret_data[p][RET_KIND_LO +: 3];
    assign head_ok[p]          = ret_valid[p] & channel_up[p];
    assign head_bank_record[p] = ((head_kind[p] == RET_FILL_LINE) | (head_kind[p] == RET_UPDATE))
                                 & (ret_data[p][RET_FORMAT_LO +: 2] != FMT_ZERO);
    assign head_bank[p]        = ret_data[p][RET_LINE_LO];
  end

  // ---------------------------------------------------------------- bank staging
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 stage_clk;
    logic [1:0]           stage_channel;
    logic [ENTRY_W-1:0]   stage_entry;
    logic [LINE_W-1:0]    stage_line;
    logic [1:0]           stage_format;
    logic                 stage_update;
    logic [SLOT_BITS-1:0] stage_slot;

    assign write_valid[b] = stage_valid[b] & ~bank_busy[b] & channel_up[write_channel[b]];
    assign stage_free[b]  = ~stage_valid[b] | write_valid[b] | ~channel_up[write_channel[b]];

    for (genvar p = 0; p < CHANNELS; p++) begin : g_request
      assign bank_request[b][p] = head_ok[p] & head_bank_record[p] & (head_bank[p] == 1'(b));
    end

    assign bank_grant[b] = stage_free[b] ? pick(bank_request[b], bank_pointer[b]) : '0;
    assign stage_load[b] = |bank_grant[b];
    assign starving[b]   = (stage_wait[b] == 5'(WAIT_LIMIT));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[b]  <= 1'b0;
        stage_wait[b]   <= '0;
        bank_pointer[b] <= '0;
      end else begin
        if (stage_load[b]) begin
          stage_valid[b]  <= 1'b1;
          stage_wait[b]   <= '0;
          bank_pointer[b] <= after(bank_grant[b]);
        end else if (stage_free[b]) begin
          stage_valid[b]  <= 1'b0;
          stage_wait[b]   <= '0;
        end else if (!starving[b]) begin
          stage_wait[b]   <= stage_wait[b] + 5'd1;
        end
      end
    end

    bdc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[b] | ~rst_n),
      .test_enable (test_enable),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      for (int p = 0; p < CHANNELS; p++) begin
        if (bank_grant[b][p]) begin
          stage_channel <= 2'(p);
          stage_entry   <= ret_data[p][RET_ENTRY_LO +: ENTRY_W];
          stage_line    <= ret_data[p][RET_LINE_LO +: LINE_W];
          stage_format  <= ret_data[p][RET_FORMAT_LO +: 2];
          stage_update  <= (head_kind[p] == RET_UPDATE);
          stage_slot    <= ret_data[p][RET_PAYLOAD_LO +: SLOT_BITS];
        end
      end
    end

    assign write_channel[b] = stage_channel;
    assign write_entry[b]   = stage_entry;
    assign write_line[b]    = stage_line;
    assign write_format[b]  = stage_format;
    assign write_update[b]  = stage_update;
    assign write_slot[b]    = stage_slot;
  end

  // ---------------------------------------------------------------- records without a bank
  // A channel's record waits while a bank record of the same channel is
  // staged, so that an UPDATE reaches its bank before a later SPLIT.
  for (genvar p = 0; p < CHANNELS; p++) begin : g_record
    assign record_request[p] = head_ok[p] & ~head_bank_record[p]
                               & ~(stage_valid[0] & (write_channel[0] == 2'(p)))
                               & ~(stage_valid[1] & (write_channel[1] == 2'(p)));
  end

  assign record_grant = pick(record_request, record_pointer);
  assign record_load  = |record_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_q       <= 1'b0;
      record_pointer <= '0;
    end else begin
      record_q <= record_load;
      if (record_load) begin
        record_pointer <= after(record_grant);
      end
    end
  end

  bdc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int p = 0; p < CHANNELS; p++) begin
      if (record_grant[p]) begin
        record_channel <= 2'(p);
        record_kind    <= head_kind[p];
        record_entry   <= ret_data[p][RET_ENTRY_LO +: ENTRY_W];
        record_line    <= ret_data[p][RET_LINE_LO +: LINE_W];
        record_format  <= ret_data[p][RET_FORMAT_LO +: 2];
        record_payload <= ret_data[p][RET_PAYLOAD_LO +: HDR_ERROR_BIT + 1];
      end
    end
  end

  assign record_valid = record_q & channel_up[record_channel];

  // ---------------------------------------------------------------- pops
  assign ret_pop = bank_grant[0] | bank_grant[1] | record_grant;

  // ---------------------------------------------------------------- ready bubbles
  // A bubble frees both banks three cycles after its claim, so no new claim
  // is made while one is on its way.
  assign bubble = (starving[0] | starving[1] | engine_starving) & (claim_history == 3'b000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_history <= '0;
    end else begin
      claim_history <= {claim_history[1:0], bubble};
    end
  end

endmodule
