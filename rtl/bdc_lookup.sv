// ============================================================================
// bdc_lookup.sv
// S1 request decision, victim choice and lookup registers
// ============================================================================

module bdc_lookup
  import bdc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // S0 request
  input  logic                        s0_valid,
  input  logic                        s0_write,
  input  logic [7:0]                  s0_id,
  input  logic [39:6]                 s0_addr,
  input  logic [LINE_BITS-1:0]        s0_wdata,
  input  logic [MASK_BITS-1:0]        s0_wmask,

  // Directory and base file
  input  logic [ENTRIES-1:0]          match,
  input  logic [2:0]                  hit_state,
  input  logic [1:0]                  hit_format,
  input  logic                        hit_pending,
  input  logic [ENTRIES-1:0]          eligible,
  input  logic [31:0]                 hit_base,

  // Channel resources
  input  logic [CHANNELS-1:0]         channel_up,
  input  logic [CHANNELS-1:0]         fill_enable,
  input  logic [CHANNELS-1:0]         credit_ok,
  input  logic [CHANNELS-1:0]         free_ok,
  input  logic [CHANNELS-1:0]         fetch_busy,

  // Updates decided in S1
  output logic [ENTRIES-1:0]          alloc,
  output logic [ENTRIES-1:0]          pending_set,
  output logic [CHANNELS-1:0]         take_credit,
  output logic [CHANNELS-1:0]         reserve,
  output logic [CHANNELS-1:0]         fetch_start,

  // S1 registers
  output logic                        s1_valid,
  output logic [7:0]                  s1_id,
  output logic [2:0]                  s1_status,
  output logic                        s1_line_valid,
  output logic                        s1_push,
  output logic                        s1_read,
  output logic [1:0]                  s1_kind,
  output logic [1:0]                  s1_channel,
  output logic [ENTRY_W-1:0]          s1_entry,
  output logic [LINE_W-1:0]           s1_line,
  output logic [TAG_W-1:0]            s1_tag,
  output logic [31:0]                 s1_base,
  output logic [1:0]                  s1_format,
  output logic [LINE_BITS-1:0]        s1_wdata,
  output logic [MASK_BITS-1:0]        s1_wmask
);

  logic [1:0]             channel;
  logic                   hit;
  logic [ENTRY_W-1:0]     hit_entry;
  logic [ENTRY_W-1:0]     pointer;
  logic [ENTRIES-1:0]     above_pointer;
  logic [ENTRIES-1:0]     upper;
  logic [ENTRIES-1:0]     upper_first;
  logic [ENTRIES-1:0]     eligible_first;
  logic [ENTRIES-1:0]     victim;
  logic [ENTRY_W-1:0]     victim_entry;
  logic                   any_victim;
  logic [2:0]             status;
  logic                   ack;
  logic                   miss;
  logic                   fields_clk;
  logic                   wdata_clk;

  assign channel = s0_addr[11:10];

  // ---------------------------------------------------------------- hit entry
  assign hit = |match;

  always_comb begin
    hit_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_entry = hit_entry | ({ENTRY_W{match[e]}} & ENTRY_W'(e));
    end
  end

  // ---------------------------------------------------------------- victim, round-robin from the pointer
  assign above_pointer  = ~((ENTRIES'(1) << pointer) - ENTRIES'(1));
  assign upper          = eligible & above_pointer;
  assign upper_first    = upper & (~upper + ENTRIES'(1));
  assign eligible_first = eligible & (~eligible + ENTRIES'(1));
  assign victim         = (upper != '0) ? upper_first : eligible_first;
  assign any_victim     = (eligible != '0);

  always_comb begin
    victim_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      victim_entry = victim_entry | ({ENTRY_W{victim[e]}} & ENTRY_W'(e));
    end
  end

  // ---------------------------------------------------------------- decision rows
  always_comb begin
    if (!channel_up[channel]) begin
      status = ST_RETRY;
    end else if (hit && ((hit_state == DIR_FILLING) || (hit_state == DIR_SPLITTING))) begin
      status = ST_RETRY;
    end else if (hit && (hit_state == DIR_BYPASS)) begin
      status = ST_BYPASS;
    end else if (hit && hit_pending) begin
      status = ST_RETRY;
    end else if (hit && !s0_write) begin
      status = ST_HIT;
    end else if (hit && (!credit_ok[channel] || !free_ok[channel])) begin
      status = ST_RETRY;
    end else if (hit) begin
      status = ST_ACK;
    end else if (!fill_enable[channel]) begin
      status = ST_BYPASS;
    end else if (fetch_busy[channel] || !any_victim || !free_ok[channel]) begin
      status = ST_RETRY;
    end else begin
      status = ST_MISS;
    end
  end

  assign ack  = s0_valid & (status == ST_ACK);
  assign miss = s0_valid & (status == ST_MISS);

  // ---------------------------------------------------------------- updates
  assign alloc       = miss ? victim : '0;
  assign pending_set = ack ? match : '0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_claim
    assign take_credit[c] = ack & (channel == 2'(c));
    assign reserve[c]     = (ack | miss) & (channel == 2'(c));
    assign fetch_start[c] = miss & (channel == 2'(c));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (miss) begin
      pointer <= victim_entry + ENTRY_W'(1);
    end
  end

  // ---------------------------------------------------------------- S1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s1_line_valid <= 1'b0;
      s1_push       <= 1'b0;
      s1_read       <= 1'b0;
    end else begin
      s1_valid      <= s0_valid;
      s1_line_valid <= s0_valid & (status == ST_HIT) & (hit_format != FMT_ZERO);
      s1_push       <= ack | miss;
      s1_read       <= (s0_valid & (status == ST_HIT) | ack) & (hit_format != FMT_ZERO);
    end
  end

  bdc_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (s0_valid | ~rst_n),
    .test_enable (test_enable),
    .gclk        (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    s1_id      <= s0_id;
    s1_status  <= status;
    s1_kind    <= miss ? CMD_FETCH : CMD_WRITE;
    s1_channel <= channel;
    s1_entry   <= miss ? victim_entry : hit_entry;
    s1_line    <= s0_addr[9:6];
    s1_tag     <= s0_addr[39:10];
    s1_base    <= hit_base;
    s1_format  <= hit_format;
  end

  bdc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      ((s0_valid & s0_write) | ~rst_n),
    .test_enable (test_enable),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    s1_wdata <= s0_wdata;
    s1_wmask <= s0_wmask;
  end

endmodule
