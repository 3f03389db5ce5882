// ============================================================================
// bdc_ret_fifo.sv
// Return FIFO, channel clock to fclk
// ============================================================================

// Producers on the channel side claim space before they commit to a record.
// A fill reserves one entry for every read command it issues, and its beat
// later writes into that reservation. Other producers write directly when an
// unreserved entry is free. The free count therefore never promises an entry
// that a returning beat will need.

module bdc_ret_fifo
  import bdc_pkg::*;
(
  // channel side
  input  logic              wr_clk,
  input  logic              store_clk,
  input  logic              wr_rst_n,
  input  logic              test_enable,
  input  logic              reserve,
  input  logic              write,
  input  logic              write_reserved,
  input  logic [RET_W-1:0]  write_data,
  output logic [3:0]        free,

  // fclk side
  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_port_rst_n,
  output logic              rd_valid,
  output logic [RET_W-1:0]  rd_data,
  input  logic              pop
);

  logic [3:0]       write_ptr;
  logic [3:0]       write_gray;
  logic [3:0]       write_ptr_next;
  logic [3:0]       reserved;
  logic [3:0]       reserved_next;
  logic [3:0]       read_gray;
  logic [3:0]       read_ptr_next;
  logic [3:0]       read_ptr_ahead;
  logic [3:0]       read_gray_ahead;
  logic [3:0]       read_gray_at_wr;
  logic [3:0]       read_ptr_at_wr;
  logic [3:0]       write_gray_at_rd;
  logic [3:0]       used;
  logic [RET_W-1:0] storage [RET_DEPTH];

  // ---------------------------------------------------------------- write pointer and reservations
  assign write_ptr_next = write_ptr + {3'b000, write};
  assign reserved_next  = reserved + {3'b000, reserve} - {3'b000, write & write_reserved};

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
      reserved   <= '0;
    end else begin
      write_ptr  <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      reserved   <= reserved_next;
    end
  end

  // ---------------------------------------------------------------- storage words
  for (genvar i = 0; i < RET_DEPTH; i++) begin : g_word
    logic word_clk;

    bdc_clock_gate u_gate (
      .clk         (store_clk),
      .enable      ((write & (write_ptr[2:0] == 3'(i))) | ~wr_rst_n),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    logic [RET_W-1:0] word;

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign storage[i] = word;
  end

  // ---------------------------------------------------------------- free entries
  bdc_sync #(.WIDTH(4)) u_read_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_at_wr)
  );

  for (genvar b = 0; b < 4; b++) begin : g_gray
    assign read_ptr_at_wr[b] = ^read_gray_at_wr[3:b];
  end

  // The free count is registered from this cycle's claims and the last
  // synchronized read pointer, so it can only be low by the entries that
  // the top has just freed.
  // The claims are decided late in the cycle, so the count is formed for
  // each number of new claims ahead of them. A reserved write takes its own
  // reservation and claims nothing new.
  logic [3:0] free_now;
  logic [1:0] claims;

  assign used     = write_ptr - read_ptr_at_wr;
  assign free_now = 4'd8 - used - reserved;
  assign claims   = {1'b0, write & ~write_reserved} + {1'b0, reserve};

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      free <= '0;
    end else begin
      case (claims)
        2'd0:    free <= free_now;
        2'd1:    free <= free_now - 4'd1;
        default: free <= free_now - 4'd2;
      endcase
    end
  end

  // ---------------------------------------------------------------- read side
  bdc_sync #(.WIDTH(4)) u_write_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_at_rd)
  );

  // ret_pop arrives late in the cycle. The next pointer, its Gray code and
  // the next word select are held in registers, and the reset is applied to
  // the held values, so that the pop only chooses between two registered
  // values. rd_valid is low in reset, so no pop advances then.
  logic [RET_DEPTH-1:0] read_select;
  logic [RET_DEPTH-1:0] read_select_held;
  logic [RET_DEPTH-1:0] read_select_ahead;
  logic [3:0]           read_gray_held;
  logic [3:0]           read_ptr_ahead_held;
  logic [3:0]           read_gray_ahead_held;

  assign read_ptr_next        = read_ptr_ahead + 4'd1;
  assign read_select_ahead    = {read_select[RET_DEPTH-2:0], read_select[RET_DEPTH-1]};
  assign read_select_held     = rd_rst_n ? read_select : RET_DEPTH'(1);
  assign read_gray_held       = rd_rst_n ? read_gray : 4'b0000;
  assign read_ptr_ahead_held  = rd_rst_n ? read_ptr_ahead : 4'd1;
  assign read_gray_ahead_held = rd_rst_n ? read_gray_ahead : 4'b0001;

  // Values for a pop, chosen before the pop is known
  logic [RET_DEPTH-1:0] read_select_popped;
  logic [3:0]           read_gray_popped;
  logic [3:0]           read_ptr_ahead_popped;
  logic [3:0]           read_gray_ahead_popped;

  assign read_select_popped     = rd_valid ? read_select_ahead : read_select_held;
  assign read_gray_popped       = rd_valid ? read_gray_ahead : read_gray_held;
  assign read_ptr_ahead_popped  = rd_valid ? read_ptr_next : read_ptr_ahead_held;
  assign read_gray_ahead_popped = rd_valid ? (read_ptr_next ^ (read_ptr_next >> 1)) : read_gray_ahead_held;

  always_ff @(posedge rd_clk) begin
    read_select     <= pop ? read_select_popped : read_select_held;
    read_gray       <= pop ? read_gray_popped : read_gray_held;
    read_ptr_ahead  <= pop ? read_ptr_ahead_popped : read_ptr_ahead_held;
    read_gray_ahead <= pop ? read_gray_ahead_popped : read_gray_ahead_held;
  end

  assign rd_valid = (read_gray != write_gray_at_rd) & rd_port_rst_n & rd_rst_n;

  always_comb begin
    rd_data = '0;
    for (int i = 0; i < RET_DEPTH; i++) begin
      rd_data = rd_data | (storage[i] & {RET_W{read_select[i]}});
    end
  end

  // ---------------------------------------------------------------- checks
  write_into_full: assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1)
    write |-> (used != 4'd8));

  reserve_without_space: assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1)
    reserve |-> (free != 4'd0));

  reserved_write_unclaimed: assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1)
    (write & write_reserved) |-> (reserved != 4'd0));

endmodule
