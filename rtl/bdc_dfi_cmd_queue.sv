// ============================================================================
// bdc_dfi_cmd_queue.sv
// Scheduler command queue and port register
// ============================================================================

// Up to two commands enter per cycle, so that the WRITE_SLOT and WRITE_HEADER
// of one line are queued together. The port register behind the queue drives
// the scheduler port and holds a command until it is accepted.

module bdc_dfi_cmd_queue
  import bdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  store_clk,
  input  logic                  rst_n,
  input  logic                  raw_rst_n,
  input  logic                  port_rst_n,
  input  logic                  test_enable,

  input  logic [1:0]            push_count,
  input  logic [2:0]            push0_op,
  input  logic [DFI_ADDR_W-1:0] push0_addr,
  input  logic [2:0]            push1_op,
  input  logic [DFI_ADDR_W-1:0] push1_addr,
  output logic [2:0]            free,

  output logic                  dfi_cmd_valid,
  input  logic                  dfi_cmd_ready,
  output logic [2:0]            dfi_cmd_op,
  output logic [DFI_ADDR_W-1:0] dfi_cmd_addr
);

  localparam int DEPTH    = 4;
  localparam int RECORD_W = 3 + DFI_ADDR_W;

  logic [RECORD_W-1:0] storage [DEPTH];
  logic [2:0]         write_ptr;
  logic [2:0]         read_ptr;
  logic [2:0]         count;
  logic               port_valid;
  logic               accept;
  logic               load;
  logic [RECORD_W-1:0] head;

  // ---------------------------------------------------------------- storage words
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_clk;
    logic first;
    logic second;

    assign first  = (push_count != 2'd0) & (write_ptr[1:0] == 2'(i));
    assign second = (push_count == 2'd2) & ((write_ptr[1:0] + 2'd1) == 2'(i));

    bdc_clock_gate u_gate (
      .clk         (store_clk),
      .enable      (first | second | ~rst_n),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    logic [RECORD_W-1:0] word;

    always_ff @(posedge word_clk) begin
      word <= second ? {push1_op, push1_addr} : {push0_op, push0_addr};
    end

    assign storage[i] = word;
  end

  // ---------------------------------------------------------------- pointers
  assign accept = dfi_cmd_valid & dfi_cmd_ready;
  assign load   = (count != 3'd0) & (~port_valid | accept);
  assign head   = storage[read_ptr[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + {1'b0, push_count};
      read_ptr  <= read_ptr + {2'b00, load};
      count     <= count + {1'b0, push_count} - {2'b00, load};
    end
  end

  assign free = 3'd4 - count;

  // ---------------------------------------------------------------- port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid   <= 1'b0;
      dfi_cmd_op   <= '0;
      dfi_cmd_addr <= '0;
    end else if (load) begin
      port_valid   <= 1'b1;
      dfi_cmd_op   <= head[RECORD_W-1 -: 3];
      dfi_cmd_addr <= head[DFI_ADDR_W-1:0];
    end else if (accept) begin
      port_valid   <= 1'b0;
    end
  end

  assign dfi_cmd_valid = port_valid & port_rst_n;

  // ---------------------------------------------------------------- checks
  // The raw reset also gates the checks, because the timed reset holds a
  // random value until the raw one has reached it through the synchronizer.
  push_into_full: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    ({1'b0, push_count} <= free));

endmodule
