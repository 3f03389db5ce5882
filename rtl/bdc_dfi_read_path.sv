// ============================================================================
// bdc_dfi_read_path.sv
// DFI read beat capture and stale beat discard
// ============================================================================

// This unit is reset by m_rst_n alone. The count of read beats owed by the
// scheduler survives an f_rst_n, and while the channel logic is in reset it
// is copied into the stale count. Beats are then discarded until the stale
// count is zero, so no beat of a fetch from before the reset reaches the
// fill parser after it. Beats that arrive once m_rst_n is asserted are
// dropped at capture, since the scheduler is reset with it and owes none.

module bdc_dfi_read_path (
  input  logic         clk,
  input  logic         store_clk,
  input  logic         rst_n,
  input  logic         raw_rst_n,
  input  logic         port_rst_n,
  input  logic         test_enable,
  input  logic         channel_rst_n,

  input  logic         dfi_rddata_valid,
  input  logic [255:0] dfi_rddata,

  input  logic         read_issued,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         stale_clear,
  output logic         busy
);

  logic       capture_valid;
  logic       capture_clk;
  logic [4:0] owed;
  logic [4:0] owed_next;
  logic [4:0] stale;

  // ---------------------------------------------------------------- south-edge capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= dfi_rddata_valid & port_rst_n;
    end
  end

  bdc_clock_gate u_capture_gate (
    .clk         (store_clk),
    .enable      (dfi_rddata_valid | ~rst_n),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_data <= dfi_rddata;
  end

  // ---------------------------------------------------------------- owed and stale beats
  assign owed_next = owed + {4'd0, read_issued} - {4'd0, capture_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed  <= '0;
      stale <= '0;
    end else begin
      owed <= owed_next;
      if (!channel_rst_n) begin
        stale <= owed_next;
      end else if (capture_valid && (stale != 5'd0)) begin
        stale <= stale - 5'd1;
      end
    end
  end

  assign stale_clear = (stale == 5'd0);
  assign busy        = (owed != 5'd0);
  assign beat_valid  = capture_valid & channel_rst_n & stale_clear;

  // ---------------------------------------------------------------- checks
  // The raw reset also gates the checks, because the timed reset holds a
  // random value until the raw one has reached it through the synchronizer.
  beat_not_owed: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    capture_valid |-> (owed != 5'd0));

  owed_overflow: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    read_issued |-> (owed != 5'd31));

endmodule
