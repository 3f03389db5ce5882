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
  input  logic              raw_rst_n,
  input  logic              test_enable,
  input  logic              reserve,
  input  logic              write,
  input  logic              write_reserved,
  input  logic [RET_W-1:0]  write_data,
  output logic [3:0]        free,

  // fclk side
  input  logic              rd_clk,
  input  logic              rd_store_clk,
  input  logic              rd_rst_n,
  input  logic              rd_port_rst_n,
  output logic              rd_stored,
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

  // The head record is moved from the storage into an output register, so
  // that rd_valid and rd_data leave flops. The register is refilled when it
  // is empty or being popped, and each refill advances the read pointer.
  logic             head_valid;
  logic [RET_W-1:0] head_data;
  logic             stored;
  logic [3:0]       read_ptr;
  logic [3:0]       read_ptr_next;
  logic [3:0]       read_gray_next;

  for (genvar b = 0; b < 4; b++) begin : g_read_ptr
    assign read_ptr[b] = ^read_gray[3:b];
  end

  assign stored         = read_gray != write_gray_at_rd;
  assign read_ptr_next  = read_ptr + 4'd1;
  assign read_gray_next = read_ptr_next ^ (read_ptr_next >> 1);

  // pop arrives late in the cycle and steers only the Gray pointer, the
  // valid bit and the output register's gate. Each takes one of two values
  // formed ahead of the pop, with the reset already applied, so that the
  // pop passes a single multiplexer.
  logic       load_idle;
  logic       load_popped;
  logic [3:0] read_gray_idle;
  logic [3:0] read_gray_popped;
  logic       head_valid_idle;
  logic       head_valid_popped;
  logic       head_enable_idle;
  logic       head_enable_popped;

  assign load_idle          = stored & ~head_valid;
  assign load_popped        = stored;
  assign read_gray_idle     = !rd_rst_n ? 4'b0000 : (load_idle ? read_gray_next : read_gray);
  assign read_gray_popped   = !rd_rst_n ? 4'b0000 : (load_popped ? read_gray_next : read_gray);
  assign head_valid_idle    = rd_rst_n & (head_valid | stored);
  assign head_valid_popped  = rd_rst_n & stored;
  assign head_enable_idle   = load_idle | ~rd_rst_n;
  assign head_enable_popped = load_popped | ~rd_rst_n;

  always_ff @(posedge rd_clk) begin
    read_gray  <= pop ? read_gray_popped : read_gray_idle;
    head_valid <= pop ? head_valid_popped : head_valid_idle;
  end

  // ---------------------------------------------------------------- output register
  // The word select is decoded from the pointer, off the pop's path
  logic [RET_DEPTH-1:0] read_select;
  logic [RET_W-1:0]     stored_word;
  logic                 head_clk;

  for (genvar i = 0; i < RET_DEPTH; i++) begin : g_select
    assign read_select[i] = read_ptr[2:0] == 3'(i);
  end

  always_comb begin
    stored_word = '0;
    for (int i = 0; i < RET_DEPTH; i++) begin
      stored_word = stored_word | (storage[i] & {RET_W{read_select[i]}});
    end
  end

  bdc_clock_gate u_head_gate (
    .clk         (rd_store_clk),
    .enable      (pop ? head_enable_popped : head_enable_idle),
    .test_enable (test_enable),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= stored_word;
  end

  assign rd_valid = head_valid & rd_port_rst_n;
  assign rd_data  = head_data;

  // Both head enables, with the reset aside, are formed from stored, so the
  // fclk root gate's term covers every load of the head
  assign rd_stored = stored;

  // ---------------------------------------------------------------- checks
  // The raw reset also gates the checks, because the timed reset holds a
  // random value until the raw one has reached it through the synchronizer.
  write_into_full: assert property (@(posedge wr_clk) disable iff ((raw_rst_n & wr_rst_n) !== 1'b1)
    write |-> (used != 4'd8));

  reserve_without_space: assert property (@(posedge wr_clk) disable iff ((raw_rst_n & wr_rst_n) !== 1'b1)
    reserve |-> (free != 4'd0));

  reserved_write_unclaimed: assert property (@(posedge wr_clk) disable iff ((raw_rst_n & wr_rst_n) !== 1'b1)
    (write & write_reserved) |-> (reserved != 4'd0));

  pop_without_head: assert property (@(posedge rd_clk) disable iff ((raw_rst_n & rd_rst_n) !== 1'b1)
    pop |-> rd_valid);

endmodule
