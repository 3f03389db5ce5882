// ============================================================================
// bdc_cmd_fifo.sv
// Command FIFO, fclk to channel clock
// ============================================================================

// The storage is written on fclk and read on the channel clock. A word is
// read only after its write pointer has crossed the two-stage synchronizer,
// so the storage-to-reader paths are bounded by a maximum delay, not by a
// clock relation.
//
// A record arrives in beats of CMD_BEAT_W bits: the first beat writes the
// low half of the word at the write pointer, and a WRITE's second beat, in
// the next cycle, its high half. The pointer advances with the record's
// last beat; the free count drops with its first.

module bdc_cmd_fifo
  import bdc_pkg::*;
(
  // fclk side
  input  logic              wr_clk,
  input  logic              store_clk,
  input  logic              wr_rst_n,
  input  logic              raw_rst_n,
  input  logic              test_enable,
  input  logic                   push,
  input  logic [CMD_BEAT_W-1:0]  push_data,
  output logic [2:0]        space,

  // channel side
  input  logic              rd_clk,
  input  logic              rd_rst_n,
  output logic              rd_valid,
  output logic [CMD_W-1:0]  rd_data,
  input  logic              pop
);

  logic [2:0]       write_ptr;
  logic [2:0]       write_gray;
  logic [2:0]       write_ptr_next;
  logic [2:0]       write_ptr_ahead;
  logic [2:0]       write_gray_ahead;
  logic [2:0]       read_ptr;
  logic [2:0]       read_gray;
  logic [2:0]       read_ptr_next;
  logic [2:0]       read_gray_at_wr;
  logic [2:0]       read_ptr_at_wr;
  logic [2:0]       write_gray_at_rd;
  logic [CMD_W-1:0] storage [CMD_DEPTH];
  logic             second;
  logic             first_write;
  logic             record_end;

  localparam int HIGH_W = CMD_W - CMD_BEAT_W;

  // ---------------------------------------------------------------- beats
  // A first beat of kind WRITE makes the next beat its second
  assign first_write = push & ~second & (push_data[1:0] == CMD_WRITE);
  assign record_end  = push & ~first_write;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      second <= 1'b0;
    end else begin
      second <= first_write;
    end
  end

  // ---------------------------------------------------------------- write pointer
  // The next pointer and its Gray code are held in registers, so that the
  // push port only selects them.
  assign write_ptr_next = write_ptr_ahead + 3'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_ptr        <= '0;
      write_gray       <= '0;
      write_ptr_ahead  <= 3'd1;
      write_gray_ahead <= 3'b001;
    end else if (record_end) begin
      write_ptr        <= write_ptr_ahead;
      write_gray       <= write_gray_ahead;
      write_ptr_ahead  <= write_ptr_next;
      write_gray_ahead <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // ---------------------------------------------------------------- storage words
  // Unlike the domain's other gates, the word gates stay closed in reset,
  // because the channel side can read a word for two of its edges after
  // this side's reset has acted, and a word loaded from the bus would
  // reach it as a record that was never pushed.
  for (genvar i = 0; i < CMD_DEPTH; i++) begin : g_word
    logic low_clk;
    logic high_clk;

    bdc_clock_gate u_gate (
      .clk         (store_clk),
      .enable      (push & ~second & (write_ptr[1:0] == 2'(i))),
      .test_enable (test_enable),
      .gclk        (low_clk)
    );

    bdc_clock_gate u_high_gate (
      .clk         (store_clk),
      .enable      (push & second & (write_ptr[1:0] == 2'(i))),
      .test_enable (test_enable),
      .gclk        (high_clk)
    );

    logic [CMD_BEAT_W-1:0] word;
    logic [HIGH_W-1:0]     word_high;

    always_ff @(posedge low_clk) begin
      word <= push_data;
    end

    always_ff @(posedge high_clk) begin
      word_high <= push_data[HIGH_W-1:0];
    end

    assign storage[i] = {word_high, word};
  end

  // ---------------------------------------------------------------- free entries
  bdc_sync #(.WIDTH(3)) u_read_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_at_wr)
  );

  assign read_ptr_at_wr[2] = read_gray_at_wr[2];
  assign read_ptr_at_wr[1] = read_gray_at_wr[2] ^ read_gray_at_wr[1];
  assign read_ptr_at_wr[0] = read_gray_at_wr[2] ^ read_gray_at_wr[1] ^ read_gray_at_wr[0];

  // Both outcomes of the push are counted ahead of it
  logic [2:0] used;
  logic [2:0] space_held;
  logic [2:0] space_pushed;

  assign used         = write_ptr - read_ptr_at_wr;
  assign space_held   = 3'd4 - used;
  assign space_pushed = 3'd3 - used;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      space <= '0;
    end else begin
      space <= (push | second) ? space_pushed : space_held;
    end
  end

  // ---------------------------------------------------------------- read side
  bdc_sync #(.WIDTH(3)) u_write_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_at_rd)
  );

  assign read_ptr_next = read_ptr + {2'b00, pop};

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  assign rd_valid = (read_gray != write_gray_at_rd);
  assign rd_data  = storage[read_ptr[1:0]];

  // ---------------------------------------------------------------- checks
  // The raw reset also gates the checks, because the timed reset holds a
  // random value until the raw one has reached it through the synchronizer.
  // The top reserves an entry before every push.
  push_into_full: assert property (@(posedge wr_clk) disable iff ((raw_rst_n & wr_rst_n) !== 1'b1)
    push |-> ((write_ptr - read_ptr_at_wr) != 3'd4));

  // A WRITE's second beat follows its first in the next cycle
  second_beat_follows: assert property (@(posedge wr_clk) disable iff ((raw_rst_n & wr_rst_n) !== 1'b1)
    second |-> push);

  pop_from_empty: assert property (@(posedge rd_clk) disable iff ((raw_rst_n & rd_rst_n) !== 1'b1)
    pop |-> rd_valid);

endmodule
