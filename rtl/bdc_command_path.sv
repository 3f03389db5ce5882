// ============================================================================
// bdc_command_path.sv
// S2 carry registers and the channel command register
// ============================================================================

module bdc_command_path
  import bdc_pkg::*;
(
  input  logic                        clk,
  input  logic                        dp_clk,
  input  logic                        rst_n,
  input  logic                        raw_rst_n,
  input  logic                        test_enable,
  input  logic [CHANNELS-1:0]         channel_up,

  // S1 registers
  input  logic                        s1_valid,
  input  logic [7:0]                  s1_id,
  input  logic [2:0]                  s1_status,
  input  logic                        s1_line_valid,
  input  logic                        s1_push,
  input  logic                        s1_read,
  input  logic [1:0]                  s1_kind,
  input  logic [1:0]                  s1_channel,
  input  logic [ENTRY_W-1:0]          s1_entry,
  input  logic [LINE_W-1:0]           s1_line,
  input  logic [TAG_W-1:0]            s1_tag,
  input  logic [31:0]                 s1_base,
  input  logic [1:0]                  s1_format,
  input  logic [LINE_BITS-1:0]        s1_wdata,
  input  logic [MASK_BITS-1:0]        s1_wmask,

  // Split engine operation in a free S2 slot
  input  logic                        engine_inject,
  input  logic                        engine_read,
  input  logic [1:0]                  engine_kind,
  input  logic [1:0]                  engine_channel,
  input  logic [ENTRY_W-1:0]          engine_entry,
  input  logic [LINE_W-1:0]           engine_line,
  input  logic [TAG_W-1:0]            engine_tag,
  input  logic [31:0]                 engine_base,
  input  logic [1:0]                  engine_format,

  // S2 registers
  output logic                        s2_valid,
  output logic [7:0]                  s2_id,
  output logic [2:0]                  s2_status,
  output logic                        s2_line_valid,
  output logic                        s2_push,
  output logic                        s2_bank,
  output logic [31:0]                 s2_base,
  output logic [1:0]                  s2_format,

  // Slot read in S3
  input  logic [SLOT_BITS-1:0]        s2_slot,

  // Command bus: one push a beat; record_push marks each record's first beat
  output logic [CHANNELS-1:0]         cmd_push,
  output logic [CHANNELS-1:0]         record_push,
  output logic [CMD_BEAT_W-1:0]       cmd_data,

  // S2 holds a WRITE push, whose second beat needs the bus after the first
  output logic                        s2_write_push
);

  logic [1:0]                  s2_kind;
  logic [1:0]                  s2_channel;
  logic [ENTRY_W-1:0]          s2_entry;
  logic [LINE_W-1:0]           s2_line;
  logic [TAG_W-1:0]            s2_tag;
  logic [LINE_BITS-1:0]        s2_wdata;
  logic [MASK_BITS-1:0]        s2_wmask;
  logic                        s2_high;
  logic                        s2_read;
  logic [CHANNELS-1:0]         push_q;
  logic [CHANNELS-1:0]         second_q;
  logic [CMD_SLOT_LO-1:0]      cmd_header;
  logic [SLOT_BITS-1:0]        cmd_slot;
  logic [MASK_BITS-1:0]        cmd_mask;
  logic [LINE_BITS-1:0]        cmd_wdata;
  logic                        carry_clk;
  logic                        wdata_clk;
  logic                        header_clk;

  // ---------------------------------------------------------------- S2 control
  // A push whose channel is in reset is dropped at every stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_line_valid <= 1'b0;
      s2_push       <= 1'b0;
      s2_read       <= 1'b0;
    end else begin
      s2_valid      <= s1_valid;
      s2_line_valid <= s1_line_valid;
      s2_push       <= engine_inject | (s1_push & channel_up[s1_channel]);
      s2_read       <= engine_inject ? engine_read : s1_read;
    end
  end

  // ---------------------------------------------------------------- S2 carry
  bdc_clock_gate u_carry_gate (
    .clk         (dp_clk),
    .enable      (s1_valid | engine_inject | ~rst_n),
    .test_enable (test_enable),
    .gclk        (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    s2_id     <= s1_id;
    s2_status <= s1_status;
    if (engine_inject) begin
      s2_kind    <= engine_kind;
      s2_channel <= engine_channel;
      s2_entry   <= engine_entry;
      s2_line    <= engine_line;
      s2_bank    <= engine_line[0];
      s2_tag     <= engine_tag;
      s2_base    <= engine_base;
      s2_format  <= engine_format;
    end else begin
      s2_kind    <= s1_kind;
      s2_channel <= s1_channel;
      s2_entry   <= s1_entry;
      s2_line    <= s1_line;
      s2_bank    <= s1_line[0];
      s2_tag     <= s1_tag;
      s2_base    <= s1_base;
      s2_format  <= s1_format;
    end
  end

  bdc_clock_gate u_wdata_gate (
    .clk         (dp_clk),
    .enable      (s1_push | engine_inject | ~rst_n),
    .test_enable (test_enable),
    .gclk        (wdata_clk)
  );

  // A writeback carries an empty byte mask; its data field is unused
  always_ff @(posedge wdata_clk) begin
    s2_wdata <= s1_wdata;
    s2_wmask <= engine_inject ? '0 : s1_wmask;
  end

  // ---------------------------------------------------------------- command register
  // The bus is driven straight from the beat register. It loads a record's
  // low bits from S2, and in the next cycle, for a WRITE that a channel
  // took, the high bits held beside it. The L2 port's bubble after every
  // accepted write, and the split engine's wait behind a WRITE push, keep
  // S2 free of pushes in the cycle of the second beat.
  localparam int HIGH_W = CMD_W - CMD_BEAT_W;
  localparam int DATA_LOW_W = CMD_BEAT_W - CMD_DATA_LO;

  logic                  first_write_q;
  logic                  beat_due;
  logic                  low_clk;
  logic                  high_clk;
  logic [HIGH_W-1:0]     cmd_high;
  logic [CMD_BEAT_W-1:0] cmd_beat;

  assign s2_write_push = s2_push & (s2_kind == CMD_WRITE);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_push
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_q[c]   <= 1'b0;
        second_q[c] <= 1'b0;
      end else begin
        push_q[c]   <= (s2_push & (s2_channel == 2'(c)) & channel_up[c])
                     | (cmd_push[c] & ~second_q[c] & first_write_q);
        second_q[c] <= cmd_push[c] & ~second_q[c] & first_write_q;
      end
    end

    assign cmd_push[c]    = push_q[c] & channel_up[c];
    assign record_push[c] = cmd_push[c] & ~second_q[c];
  end

  // A channel took a WRITE's first beat: its second loads now
  assign beat_due = first_write_q & |(cmd_push & ~second_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_write_q <= 1'b0;
    end else if (s2_push | beat_due) begin
      first_write_q <= s2_write_push;
    end
  end

  // Unread SRAM halves are zero in the record, not the disabled macro output
  assign s2_high = s2_read & (s2_format == FMT_D16);

  assign cmd_header = {s2_format, s2_base, s2_tag, s2_line, s2_entry, s2_kind};
  assign cmd_slot   = {(s2_high ? s2_slot[255:128] : 128'd0), (s2_read ? s2_slot[127:0] : 128'd0)};
  assign cmd_mask   = s2_wmask;
  assign cmd_wdata  = s2_wdata;

  // Header and slot bits load with every record and every second beat
  bdc_clock_gate u_header_gate (
    .clk         (dp_clk),
    .enable      (s2_push | beat_due | ~rst_n),
    .test_enable (test_enable),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    cmd_beat[CMD_MASK_LO-1:0] <= beat_due ? cmd_high[CMD_MASK_LO-1:0] : {cmd_slot, cmd_header};
  end

  // Mask and low data bits load with a WRITE or WRITEBACK and every second beat
  bdc_clock_gate u_payload_gate (
    .clk         (dp_clk),
    .enable      ((s2_push & ((s2_kind == CMD_WRITE) | (s2_kind == CMD_WRITEBACK))) | beat_due | ~rst_n),
    .test_enable (test_enable),
    .gclk        (low_clk)
  );

  always_ff @(posedge low_clk) begin
    cmd_beat[CMD_BEAT_W-1:CMD_MASK_LO] <= beat_due
      ? {1'b0, cmd_high[HIGH_W-1:CMD_MASK_LO]}
      : {cmd_wdata[DATA_LOW_W-1:0], cmd_mask};
  end

  // The WRITE's high bits wait beside the beat register
  bdc_clock_gate u_high_gate (
    .clk         (dp_clk),
    .enable      (s2_write_push | ~rst_n),
    .test_enable (test_enable),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk) begin
    cmd_high <= cmd_wdata[LINE_BITS-1:DATA_LOW_W];
  end

  assign cmd_data = cmd_beat;

  // ---------------------------------------------------------------- checks
  // No push reaches S2 behind a WRITE push, and one beat at most a cycle.
  // The raw reset also gates the checks, because the timed reset holds a
  // random value until the raw one has reached it through the synchronizer.
  no_push_behind_write: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    s2_write_push |=> !s2_push);

  one_beat_a_cycle: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    $onehot0(push_q));

endmodule
