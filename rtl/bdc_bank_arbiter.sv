// ============================================================================
// bdc_bank_arbiter.sv
// Return record staging and bank write arbitration
// ============================================================================

module bdc_bank_arbiter
  import bdc_pkg::*;
(
  input  logic                            clk,
  input  logic                            store_clk,
  input  logic                            rst_n,
  input  logic                            raw_rst_n,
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
  output logic                            busy,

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

  logic [CHANNELS-1:0][2:0]               head_kind;
  logic [CHANNELS-1:0]                    head_ok;
  logic [CHANNELS-1:0]                    head_bank_record;
  logic [CHANNELS-1:0]                    head_bank;
  logic [1:0][CHANNELS-1:0]               bank_request;
  logic [1:0][CHANNELS-1:0]               bank_pick;
  logic [1:0][CHANNELS-1:0]               bank_grant;
  logic [1:0][1:0]                        bank_pointer;
  logic [1:0][CHANNELS-1:0]               stage_owner;
  logic [1:0]                             stage_up;
  logic [1:0]                             stage_free;
  logic [1:0]                             stage_load;
  logic [1:0][4:0]                        stage_wait;
  logic [1:0]                             starving;
  logic [CHANNELS-1:0]                    record_blocked;
  logic [CHANNELS-1:0]                    record_request;
  logic [CHANNELS-1:0]                    record_grant;
  logic [1:0]                             record_pointer;
  logic                                   record_load;
  logic                                   record_q;
  logic [2:0]                             claim_history;
  logic                                   record_clk;

  // ---------------------------------------------------------------- round-robin order
  // The registered pointer is decoded into masks ahead of the requests: bit
  // q of mask p is set when channel q comes before channel p. A grant then
  // waits only for the requests, a few gates from the FIFO heads.
  function automatic logic [CHANNELS-1:0][CHANNELS-1:0] order(input logic [1:0] pointer);
    logic [CHANNELS-1:0][CHANNELS-1:0] ahead;
    logic [1:0]                        rank_p;
    logic [1:0]                        rank_q;
    for (int p = 0; p < CHANNELS; p++) begin
      for (int q = 0; q < CHANNELS; q++) begin
        rank_p      = 2'(p) - pointer;
        rank_q      = 2'(q) - pointer;
        ahead[p][q] = rank_q < rank_p;
      end
    end
    return ahead;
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

  function automatic logic [CHANNELS-1:0] pick(input logic [CHANNELS-1:0]                 request,
                                               input logic [CHANNELS-1:0][CHANNELS-1:0] ahead);
    logic [CHANNELS-1:0] grant;
    for (int p = 0; p < CHANNELS; p++) begin
      grant[p] = request[p] & ~|(request & ahead[p]);
    end
    return grant;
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
  // stage_owner is one-hot on the staged record's channel and zero when the
  // stage is empty.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 stage_clk;
    logic [1:0]           stage_channel;
    logic [ENTRY_W-1:0]   stage_entry;
    logic [LINE_W-1:0]    stage_line;
    logic [1:0]           stage_format;
    logic                 stage_update;
    logic [SLOT_BITS-1:0] stage_slot;

    assign stage_up[b]    = |(stage_owner[b] & channel_up);
    assign write_valid[b] = stage_up[b] & ~bank_busy[b];
    assign stage_free[b]  = ~(stage_up[b] & bank_busy[b]);

    for (genvar p = 0; p < CHANNELS; p++) begin : g_request
      assign bank_request[b][p] = head_ok[p] & head_bank_record[p] & (head_bank[p] == 1'(b));
    end

    assign bank_pick[b]  = pick(bank_request[b], order(bank_pointer[b]));
    assign bank_grant[b] = bank_pick[b] & {CHANNELS{stage_free[b]}};
    assign stage_load[b] = |bank_grant[b];
    assign starving[b]   = (stage_wait[b] == 5'(WAIT_LIMIT));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_owner[b]  <= '0;
        stage_wait[b]   <= '0;
        bank_pointer[b] <= '0;
      end else begin
        if (stage_load[b]) begin
          stage_owner[b]  <= bank_grant[b];
          stage_wait[b]   <= '0;
          bank_pointer[b] <= after(bank_grant[b]);
        end else if (stage_free[b]) begin
          stage_owner[b]  <= '0;
          stage_wait[b]   <= '0;
        end else if (!starving[b]) begin
          stage_wait[b]   <= stage_wait[b] + 5'd1;
        end
      end
    end

    bdc_clock_gate u_stage_gate (
      .clk         (store_clk),
      .enable      (stage_load[b] | ~rst_n),
      .test_enable (test_enable),
      .gclk        (stage_clk)
    );

    // The data is chosen by the pick alone; the gate enable adds the stage
    // state, so the select fan-out starts earlier.
    always_ff @(posedge stage_clk) begin
      for (int p = 0; p < CHANNELS; p++) begin
        if (bank_pick[b][p]) begin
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
  assign record_blocked = stage_owner[0] | stage_owner[1];

  for (genvar p = 0; p < CHANNELS; p++) begin : g_record
    assign record_request[p] = head_ok[p] & ~head_bank_record[p] & ~record_blocked[p];
  end

  assign record_grant = pick(record_request, order(record_pointer));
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
    .clk         (store_clk),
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

  // Staged or recorded work that writes the directory or the base file
  assign busy = (|stage_owner[0]) | (|stage_owner[1]) | record_q;

  // ---------------------------------------------------------------- pops
  // Each channel's pop is formed from the head's own class and whether a
  // channel ahead of it requests the same resource, apart from the grants
  // that steer the staging data. The grants fan out to every data bit, and
  // the pop must not wait behind their buffers.
  for (genvar p = 0; p < CHANNELS; p++) begin : g_pop
    logic [1:0] bank_beaten;
    logic       record_beaten;
    logic       bank_won;
    logic       record_won;

    for (genvar b = 0; b < 2; b++) begin : g_beaten
      assign bank_beaten[b] = |(bank_request[b] & order(bank_pointer[b])[p]);
    end

    assign record_beaten = |(record_request & order(record_pointer)[p]);
    assign bank_won      = head_bank[p] ? (stage_free[1] & ~bank_beaten[1]) : (stage_free[0] & ~bank_beaten[0]);
    assign record_won    = ~record_blocked[p] & ~record_beaten;
    assign ret_pop[p]    = head_ok[p] & (head_bank_record[p] ? bank_won : record_won);
  end

  // The raw reset also gates the check, because the timed reset holds a
  // random value until the raw one has reached it through the synchronizer.
  pop_matches_grants: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    ret_pop == (bank_grant[0] | bank_grant[1] | record_grant));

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
