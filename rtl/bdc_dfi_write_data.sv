// ============================================================================
// bdc_dfi_write_data.sv
// Write beat queue with fixed three-cycle latency
// ============================================================================

module bdc_dfi_write_data (
  input  logic         clk,
  input  logic         store_clk,
  input  logic         rst_n,
  input  logic         raw_rst_n,
  input  logic         port_rst_n,
  input  logic         test_enable,

  input  logic [1:0]   push_count,
  input  logic [287:0] push0_beat,
  input  logic [287:0] push1_beat,
  output logic [2:0]   free,
  output logic         busy,

  input  logic         dfi_wrdata_req,
  output logic         dfi_wrdata_en,
  output logic [255:0] dfi_wrdata,
  output logic [31:0]  dfi_wrdata_mask
);

  localparam int DEPTH = 4;

  logic [287:0] storage [DEPTH];
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [2:0]   count;
  logic         request_1;
  logic         request_2;
  logic         beat_out;
  logic         out_clk;
  logic [287:0] head;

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

    logic [287:0] word;

    always_ff @(posedge word_clk) begin
      word <= second ? push1_beat : push0_beat;
    end

    assign storage[i] = word;
  end

  // ---------------------------------------------------------------- request pipeline
  // A request sampled at edge k drives the beat from edge k + 2, so the
  // scheduler samples it at edge k + 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_1 <= 1'b0;
      request_2 <= 1'b0;
      beat_out  <= 1'b0;
    end else begin
      request_1 <= dfi_wrdata_req & port_rst_n;
      request_2 <= request_1;
      beat_out  <= request_2;
    end
  end

  // ---------------------------------------------------------------- pointers
  assign head = storage[read_ptr[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + {1'b0, push_count};
      read_ptr  <= read_ptr + {2'b00, request_2};
      count     <= count + {1'b0, push_count} - {2'b00, request_2};
    end
  end

  assign free = 3'd4 - count;
  assign busy = request_2;

  // ---------------------------------------------------------------- output registers
  bdc_clock_gate u_out_gate (
    .clk         (store_clk),
    .enable      (request_2 | ~rst_n),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      dfi_wrdata_mask <= '0;
    end else begin
      dfi_wrdata_mask <= head[287:256];
    end
    dfi_wrdata <= head[255:0];
  end

  assign dfi_wrdata_en = beat_out & port_rst_n;

  // ---------------------------------------------------------------- checks
  // The raw reset also gates the checks, because the timed reset holds a
  // random value until the raw one has reached it through the synchronizer.
  push_into_full: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    ({1'b0, push_count} <= free));

  request_without_beat: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    request_2 |-> (count != 3'd0));

endmodule
