// ============================================================================
// bdc_split_queue.sv
// Split-ordering queue and split sequencing
// ============================================================================

// Slots hold merged lines of groups that are split or waiting to split. The
// order list keeps arrival order across slots, so that a drain can take one
// group's lines in order while lines of a waiting group stay behind.
// Only one split is active at a time. After its SPLIT_DONE, the group of the
// oldest line still queued gets its SPLIT.

module bdc_split_queue
  import bdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  raw_rst_n,
  input  logic                  test_enable,

  // group lookup
  input  logic [ENTRY_W-1:0]    query_entry,
  output logic                  held,
  output logic                  active,

  // insertion
  input  logic                  insert,
  input  logic                  insert_start,
  input  logic [ENTRY_W-1:0]    insert_entry,
  input  logic [LINE_W-1:0]     insert_line,
  input  logic [TAG_W-1:0]      insert_tag,
  input  logic [LINE_BITS-1:0]  insert_data,

  // split end
  input  logic                  split_end,
  input  logic [ENTRY_W-1:0]    split_end_entry,
  output logic                  busy,

  // requests for the scheduler and return queues
  output logic                  request,
  output logic                  request_dfi,
  output logic                  request_ret,
  output logic                  request_two_beats,
  output logic [2:0]            request_op,
  output logic [DFI_ADDR_W-1:0] request_addr,
  output logic [287:0]          request_beat0,
  output logic [287:0]          request_beat1,
  output logic [RET_W-1:0]      request_ret_data,
  input  logic                  grant
);

  localparam int SLOTS = CREDITS;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_DRAIN,
    ST_HEADER,
    ST_NEXT
  } state_t;

  state_t               state;
  logic [SLOTS-1:0]     slot_valid;
  logic [ENTRY_W-1:0]   slot_entry [SLOTS];
  logic [LINE_W-1:0]    slot_line  [SLOTS];
  logic [TAG_W-1:0]     slot_tag   [SLOTS];
  logic [LINE_BITS-1:0] slot_data  [SLOTS];
  logic [1:0]           order      [SLOTS];
  logic [2:0]           count;
  logic [ENTRY_W-1:0]   active_entry;
  logic [TAG_W-1:0]     active_tag;
  logic [2:0]           drained;

  // ---------------------------------------------------------------- group lookup
  logic [SLOTS-1:0] query_match;
  logic [SLOTS-1:0] active_match;

  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign query_match[s]  = slot_valid[s] & (slot_entry[s] == query_entry);
    assign active_match[s] = slot_valid[s] & (slot_entry[s] == active_entry);
  end

  assign held = (active & (active_entry == query_entry)) | (query_match != '0);

  // ---------------------------------------------------------------- free slot
  logic [1:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = 2'(s);
      end
    end
  end

  // ---------------------------------------------------------------- oldest line of the active group
  logic       drain_found;
  logic [1:0] drain_position;
  logic [1:0] drain_slot;

  always_comb begin
    drain_found    = 1'b0;
    drain_position = '0;
    for (int p = SLOTS - 1; p >= 0; p--) begin
      if ((3'(p) < count) && active_match[order[p]]) begin
        drain_found    = 1'b1;
        drain_position = 2'(p);
      end
    end
    drain_slot = order[drain_position];
  end

  // ---------------------------------------------------------------- slot storage
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    bdc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((insert & (free_slot == 2'(s))) | ~rst_n),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    logic [ENTRY_W-1:0]   entry;
    logic [LINE_W-1:0]    line;
    logic [TAG_W-1:0]     tag;
    logic [LINE_BITS-1:0] data;

    always_ff @(posedge slot_clk) begin
      entry <= insert_entry;
      line  <= insert_line;
      tag   <= insert_tag;
      data  <= insert_data;
    end

    assign slot_entry[s] = entry;
    assign slot_line[s]  = line;
    assign slot_tag[s]   = tag;
    assign slot_data[s]  = data;
  end

  // ---------------------------------------------------------------- requests
  logic drain_line;
  logic header;
  logic next_split;
  logic [287:0] header_beat;

  assign drain_line = (state == ST_DRAIN) & drain_found;
  assign header     = (state == ST_HEADER);
  assign next_split = (state == ST_NEXT) & (count != 3'd0);

  always_comb begin
    header_beat                        = '0;
    header_beat[MEM_FLAGS_LO]          = 1'b1;
    header_beat[256 + MEM_FLAGS_LO / 8] = 1'b1;
  end

  assign request           = drain_line | header | next_split;
  assign request_dfi       = drain_line | header;
  assign request_ret       = header | next_split;
  assign request_two_beats = drain_line;
  assign request_op        = drain_line ? OP_WRITE_LINE : OP_WRITE_HEADER;
  assign request_addr      = drain_line ? {slot_tag[drain_slot], slot_line[drain_slot]} : {active_tag, 4'd0};
  assign request_beat0     = drain_line ? {32'hFFFF_FFFF, slot_data[drain_slot][255:0]} : header_beat;
  assign request_beat1     = {32'hFFFF_FFFF, slot_data[drain_slot][511:256]};
  assign request_ret_data  = header ? {253'd0, drained, 2'b00, 4'd0, active_entry, RET_SPLIT_DONE}
                                    : {256'd0, 2'b00, 4'd0, slot_entry[order[0]], RET_SPLIT};

  // ---------------------------------------------------------------- sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= ST_IDLE;
      slot_valid   <= '0;
      count        <= '0;
      active       <= 1'b0;
      active_entry <= '0;
      active_tag   <= '0;
      drained      <= '0;
      for (int p = 0; p < SLOTS; p++) begin
        order[p] <= '0;
      end
    end else begin
      if (insert) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (free_slot == 2'(s)) begin
            slot_valid[s] <= 1'b1;
          end
          if (count[1:0] == 2'(s)) begin
            order[s] <= free_slot;
          end
        end
        count <= count + 3'd1;
      end
      if (insert && insert_start) begin
        active       <= 1'b1;
        active_entry <= insert_entry;
        active_tag   <= insert_tag;
      end

      case (state)
        ST_IDLE: begin
          if (split_end) begin
            state   <= ST_DRAIN;
            drained <= '0;
          end
        end
        ST_DRAIN: begin
          if (!drain_found) begin
            state <= ST_HEADER;
          end else if (grant) begin
            for (int s = 0; s < SLOTS; s++) begin
              if (drain_slot == 2'(s)) begin
                slot_valid[s] <= 1'b0;
              end
            end
            for (int p = 0; p < SLOTS - 1; p++) begin
              if (p >= 32'(drain_position)) begin
                order[p] <= order[p + 1];
              end
            end
            count   <= count - 3'd1;
            drained <= drained + 3'd1;
          end
        end
        ST_HEADER: begin
          if (grant) begin
            active <= 1'b0;
            state  <= ST_NEXT;
          end
        end
        default: begin
          if (count == 3'd0) begin
            state <= ST_IDLE;
          end else if (grant) begin
            active       <= 1'b1;
            active_entry <= slot_entry[order[0]];
            active_tag   <= slot_tag[order[0]];
            state        <= ST_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != ST_IDLE);

  // ---------------------------------------------------------------- checks
  // The raw reset also gates the checks, because the timed reset holds a
  // random value until the raw one has reached it through the synchronizer.

  // Every queued line holds one of the channel's write credits.
  insert_into_full: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    insert |-> (count != 3'(SLOTS)));

  insert_during_drain: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    insert |-> (state == ST_IDLE));

  split_end_of_other_group: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    split_end |-> (active & (split_end_entry == active_entry)));

  split_end_while_busy: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    split_end |-> (state == ST_IDLE));

endmodule
