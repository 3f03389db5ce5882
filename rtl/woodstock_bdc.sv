// ============================================================================
// woodstock_bdc.sv
// Base-delta compressed neighbor buffer, top level
// ============================================================================

module woodstock_bdc
  import bdc_pkg::*;
(
  // L2 request
  input  logic                  l2_req_valid,
  output logic                  l2_req_ready,
  input  logic                  l2_req_write,
  input  logic [7:0]            l2_req_id,
  input  logic [39:0]           l2_req_addr,
  input  logic [LINE_BITS-1:0]  l2_req_wdata,
  input  logic [MASK_BITS-1:0]  l2_req_wmask,

  // L2 response
  output logic                  l2_rsp_valid,
  output logic [2:0]            l2_rsp_status,
  output logic [7:0]            l2_rsp_id,
  output logic [LINE_BITS-1:0]  l2_rsp_data,

  // DFI and scheduler, channel 0
  output logic                  dfi0_cmd_valid,
  input  logic                  dfi0_cmd_ready,
  output logic [2:0]            dfi0_cmd_op,
  output logic [DFI_ADDR_W-1:0] dfi0_cmd_addr,
  input  logic                  dfi0_rddata_valid,
  input  logic [255:0]          dfi0_rddata,
  input  logic                  dfi0_wrdata_req,
  output logic                  dfi0_wrdata_en,
  output logic [255:0]          dfi0_wrdata,
  output logic [31:0]           dfi0_wrdata_mask,

  // DFI and scheduler, channel 1
  output logic                  dfi1_cmd_valid,
  input  logic                  dfi1_cmd_ready,
  output logic [2:0]            dfi1_cmd_op,
  output logic [DFI_ADDR_W-1:0] dfi1_cmd_addr,
  input  logic                  dfi1_rddata_valid,
  input  logic [255:0]          dfi1_rddata,
  input  logic                  dfi1_wrdata_req,
  output logic                  dfi1_wrdata_en,
  output logic [255:0]          dfi1_wrdata,
  output logic [31:0]           dfi1_wrdata_mask,

  // DFI and scheduler, channel 2
  output logic                  dfi2_cmd_valid,
  input  logic                  dfi2_cmd_ready,
  output logic [2:0]            dfi2_cmd_op,
  output logic [DFI_ADDR_W-1:0] dfi2_cmd_addr,
  input  logic                  dfi2_rddata_valid,
  input  logic [255:0]          dfi2_rddata,
  input  logic                  dfi2_wrdata_req,
  output logic                  dfi2_wrdata_en,
  output logic [255:0]          dfi2_wrdata,
  output logic [31:0]           dfi2_wrdata_mask,

  // DFI and scheduler, channel 3
  output logic                  dfi3_cmd_valid,
  input  logic                  dfi3_cmd_ready,
  output logic [2:0]            dfi3_cmd_op,
  output logic [DFI_ADDR_W-1:0] dfi3_cmd_addr,
  input  logic                  dfi3_rddata_valid,
  input  logic [255:0]          dfi3_rddata,
  input  logic                  dfi3_wrdata_req,
  output logic                  dfi3_wrdata_en,
  output logic [255:0]          dfi3_wrdata,
  output logic [31:0]           dfi3_wrdata_mask,

  // Register port
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // Clocks and resets
  input  logic                  fclk,
  input  logic                  mclk_hi,
  input  logic                  mclk_lo,
  input  logic                  cfg_clk,
  input  logic                  scan_clk,
  // The raw resets also gate the RTL checks, which lint takes for a
  // synchronous use of an asynchronous reset.
  // verilator lint_off SYNCASYNCNET
  input  logic                  f_rst_n,
  input  logic                  m_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                  cfg_rst_n,

  // Scan
  input  logic                  scan_mode,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]           scan_out
);

  // ---------------------------------------------------------------- signals
  logic                              fclk_root;
  logic                              cfg_root;
  logic                              fclk_rst_n;
  logic                              fclk_mrst_n;
  logic                              cfg_rst_sync_n;
  logic                              cfg_mrst_n;
  logic                              dp_clk;
  logic                              table_clk;
  logic                              table_enable;
  logic                              write_clk;
  logic                              write_enable;
  logic                              arbiter_busy;

  logic [CHANNELS-1:0]               ch_ready;
  logic [CHANNELS-1:0]               channel_up;
  logic [CHANNELS-1:0]               cmd_push;
  logic [CHANNELS-1:0]               record_push;
  logic [CMD_BEAT_W-1:0]             cmd_data;
  logic                              s2_write_push;
  logic [CHANNELS-1:0][2:0]          cmd_space;
  logic [CHANNELS-1:0]               ret_valid;
  logic [CHANNELS-1:0][RET_W-1:0]    ret_data;
  logic [CHANNELS-1:0]               ret_pop;
  logic                              rate_lo;
  logic [CHANNELS-1:0]               rate_lo_active;
  // verilator lint_off UNUSEDSIGNAL
  logic [CHANNELS-1:0][5:0]          channel_scan_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [CHANNELS-1:0]               fill_enable_cfg;
  logic [CHANNELS-1:0]               fill_enable;

  logic                              s0_valid;
  logic                              s0_write;
  logic [7:0]                        s0_id;
  logic [39:6]                       s0_addr;
  logic [LINE_BITS-1:0]              s0_wdata;
  logic [MASK_BITS-1:0]              s0_wmask;

  logic [ENTRIES-1:0]                match;
  logic [2:0]                        hit_state;
  logic [1:0]                        hit_format;
  logic                              hit_pending;
  logic [ENTRIES-1:0]                eligible;
  logic [31:0]                       hit_base;
  logic [ENTRIES-1:0]                alloc;
  logic [ENTRIES-1:0]                pending_set;
  logic [CHANNELS-1:0]               take_credit;
  logic [CHANNELS-1:0]               reserve;
  logic [CHANNELS-1:0]               fetch_start;
  logic [CHANNELS-1:0]               credit_ok;
  logic [CHANNELS-1:0]               free_ok;
  logic [CHANNELS-1:0]               fetch_busy;
  logic [CHANNELS-1:0]               fill_last;
  logic [CHANNELS-1:0]               fill_done;

  logic                              s1_valid;
  logic [7:0]                        s1_id;
  logic [2:0]                        s1_status;
  logic                              s1_line_valid;
  logic                              s1_push;
  logic                              s1_read;
  logic [1:0]                        s1_kind;
  logic [1:0]                        s1_channel;
  logic [ENTRY_W-1:0]                s1_entry;
  logic [LINE_W-1:0]                 s1_line;
  logic [TAG_W-1:0]                  s1_tag;
  logic [31:0]                       s1_base;
  logic [1:0]                        s1_format;
  logic [LINE_BITS-1:0]              s1_wdata;
  logic [MASK_BITS-1:0]              s1_wmask;

  logic                              s2_valid;
  logic [7:0]                        s2_id;
  logic [2:0]                        s2_status;
  logic                              s2_line_valid;
  logic                              s2_push;
  logic                              s2_bank;
  logic [31:0]                       s2_base;
  logic [1:0]                        s2_format;
  logic [SLOT_BITS-1:0]              s2_slot;
  logic                              s3_valid;
  logic                              s4_valid;
  logic [7:0]                        s4_id;
  logic [2:0]                        s4_status;
  logic                              s4_line_valid;
  logic [LINE_BITS-1:0]              s4_line;

  logic                              engine_request;
  logic [1:0]                        engine_channel;
  logic                              engine_grant;
  logic                              engine_inject;
  logic                              engine_read;
  logic [1:0]                        engine_kind;
  logic [ENTRY_W-1:0]                engine_entry;
  logic [LINE_W-1:0]                 engine_line;
  logic [1:0]                        engine_format;
  logic [1:0]                        engine_line_format;
  logic [TAG_W-1:0]                  engine_tag;
  logic [31:0]                       engine_base;
  logic                              engine_starving;
  logic                              slot_free;

  logic [1:0]                        bank_read;
  logic [1:0]                        bank_read_high;
  logic [7:0]                        bank_read_row;
  logic [1:0][SLOT_BITS-1:0]         bank_slot;
  logic                              bubble;
  logic [1:0]                        write_valid;
  logic [1:0][1:0]                   write_channel;
  logic [1:0][ENTRY_W-1:0]           write_entry;
  logic [1:0][LINE_W-1:0]            write_line;
  logic [1:0][1:0]                   write_format;
  logic [1:0]                        write_update;
  logic [1:0][SLOT_BITS-1:0]         write_slot;

  logic                              record_valid;
  logic [1:0]                        record_channel;
  logic [2:0]                        record_kind;
  logic [ENTRY_W-1:0]                record_entry;
  logic [LINE_W-1:0]                 record_line;
  logic [1:0]                        record_format;
  logic [HDR_ERROR_BIT:0]            record_payload;
  logic                              record_line_write;
  logic                              record_header;
  logic                              record_split;
  logic                              record_split_done;

  logic [2:0]                        line_write_valid;
  logic [2:0][ENTRY_W-1:0]           line_write_entry;
  logic [2:0][LINE_W-1:0]            line_write_line;
  logic [2:0][1:0]                   line_write_format;
  logic [2:0]                        line_write_clear;
  logic [2:0]                        line_write_last;
  logic [2:0][1:0]                   line_write_channel;
  logic [CHANNELS-1:0][1:0]          fill_lines;
  logic [CHANNELS-1:0][1:0]          update_return;
  logic                              command_valid;
  logic                              command_set_state;
  logic [2:0]                        command_state;
  logic [2:0]                        fills;

  logic                              request_toggle;
  logic [2:0]                        request_index;
  logic                              ack_toggle;
  logic [31:0]                       counter_data;

  // ---------------------------------------------------------------- clocks and resets
  bdc_top_reset u_reset (
    .fclk             (fclk),
    .cfg_clk          (cfg_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .f_rst_n          (f_rst_n),
    .m_rst_n          (m_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .fclk_root        (fclk_root),
    .cfg_root         (cfg_root),
    .fclk_rst_n       (fclk_rst_n),
    .fclk_mrst_n      (fclk_mrst_n),
    .cfg_rst_sync_n   (cfg_rst_sync_n),
    .cfg_mrst_n       (cfg_mrst_n)
  );

  // Datapath root gate, S2 to S5
  bdc_clock_gate u_datapath_gate (
    .clk         (fclk_root),
    .enable      (s1_valid | engine_inject | s2_valid | s2_push | s3_valid | s4_valid | l2_rsp_valid
                  | ~fclk_rst_n),
    .test_enable (scan_en),
    .gclk        (dp_clk)
  );

  // Request pipeline root gate: S1 and the directory and base file, which
  // load only behind an S0 request, an S1 operation, a staged or recorded
  // return, or a channel going down. Each term leaves a register, so the
  // enable is settled long before the gate's early clock.
  assign table_enable = s0_valid | s1_valid | arbiter_busy | ~(&channel_up);

  bdc_clock_gate u_request_root_gate (
    .clk         (fclk_root),
    .enable      (table_enable | ~fclk_rst_n),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  // Bank write path root gate: the arbiter stages and records only a valid
  // FIFO head
  assign write_enable = |ret_valid;

  bdc_clock_gate u_write_root_gate (
    .clk         (fclk_root),
    .enable      (write_enable | ~fclk_rst_n),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // ---------------------------------------------------------------- channel state on fclk
  always_ff @(posedge fclk_root) begin
    if (!fclk_rst_n) begin
      channel_up <= '0;
    end else begin
      channel_up <= ch_ready;
    end
  end

  bdc_sync #(.WIDTH(CHANNELS)) u_fill_enable_sync (
    .clk (fclk_root),
    .d   (fill_enable_cfg),
    .q   (fill_enable)
  );

  // ---------------------------------------------------------------- L2 port, S0 and S5
  bdc_l2_port u_l2_port (
    .clk           (fclk_root),
    .dp_clk        (dp_clk),
    .rst_n         (fclk_rst_n),
    .mrst_n        (fclk_mrst_n),
    .test_enable   (scan_en),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_write  (l2_req_write),
    .l2_req_id     (l2_req_id),
    .l2_req_addr   (l2_req_addr),
    .l2_req_wdata  (l2_req_wdata),
    .l2_req_wmask  (l2_req_wmask),
    .channel_up    (channel_up),
    .bubble        (bubble),
    .s0_valid      (s0_valid),
    .s0_write      (s0_write),
    .s0_id         (s0_id),
    .s0_addr       (s0_addr),
    .s0_wdata      (s0_wdata),
    .s0_wmask      (s0_wmask),
    .s4_valid      (s4_valid),
    .s4_status     (s4_status),
    .s4_id         (s4_id),
    .s4_line_valid (s4_line_valid),
    .s4_line       (s4_line),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_status (l2_rsp_status),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_data   (l2_rsp_data)
  );

  // ---------------------------------------------------------------- directory and base file
  bdc_directory u_directory (
    .clk                 (table_clk),
    .rst_n               (fclk_rst_n),
    .test_enable         (scan_en),
    .lookup_tag          (s0_addr[39:10]),
    .lookup_line         (s0_addr[9:6]),
    .match               (match),
    .hit_state           (hit_state),
    .hit_format          (hit_format),
    .hit_pending         (hit_pending),
    .eligible            (eligible),
    .alloc               (alloc),
    .pending_set         (pending_set),
    .write_valid         (line_write_valid),
    .write_entry         (line_write_entry),
    .write_line          (line_write_line),
    .write_format        (line_write_format),
    .write_clear         (line_write_clear),
    .write_last          (line_write_last),
    .command_valid       (command_valid),
    .command_entry       (record_entry),
    .command_formats     (record_header),
    .command_format_bits (record_payload[HDR_FORMATS_LO +: 2*LINES]),
    .command_set_state   (command_set_state),
    .command_state       (command_state),
    .command_clear       (record_split_done),
    .cleanup             (~channel_up),
    .engine_entry        (engine_entry),
    .engine_line         (engine_line),
    .engine_tag          (engine_tag),
    .engine_format       (engine_line_format)
  );

  bdc_base_file u_base_file (
    .clk          (table_clk),
    .rst_n        (fclk_rst_n),
    .test_enable  (scan_en),
    .write_valid  (record_header),
    .write_entry  (record_entry),
    .write_base   (record_payload[HDR_BASE_LO +: 32]),
    .match        (match),
    .hit_base     (hit_base),
    .engine_entry (engine_entry),
    .engine_base  (engine_base)
  );

  // ---------------------------------------------------------------- S1 lookup
  bdc_lookup u_lookup (
    .clk           (table_clk),
    .rst_n         (fclk_rst_n),
    .test_enable   (scan_en),
    .s0_valid      (s0_valid),
    .s0_write      (s0_write),
    .s0_id         (s0_id),
    .s0_addr       (s0_addr),
    .s0_wdata      (s0_wdata),
    .s0_wmask      (s0_wmask),
    .match         (match),
    .hit_state     (hit_state),
    .hit_format    (hit_format),
    .hit_pending   (hit_pending),
    .eligible      (eligible),
    .hit_base      (hit_base),
    .channel_up    (channel_up),
    .fill_enable   (fill_enable),
    .credit_ok     (credit_ok),
    .free_ok       (free_ok),
    .fetch_busy    (fetch_busy),
    .alloc         (alloc),
    .pending_set   (pending_set),
    .take_credit   (take_credit),
    .reserve       (reserve),
    .fetch_start   (fetch_start),
    .s1_valid      (s1_valid),
    .s1_id         (s1_id),
    .s1_status     (s1_status),
    .s1_line_valid (s1_line_valid),
    .s1_push       (s1_push),
    .s1_read       (s1_read),
    .s1_kind       (s1_kind),
    .s1_channel    (s1_channel),
    .s1_entry      (s1_entry),
    .s1_line       (s1_line),
    .s1_tag        (s1_tag),
    .s1_base       (s1_base),
    .s1_format     (s1_format),
    .s1_wdata      (s1_wdata),
    .s1_wmask      (s1_wmask)
  );

  // ---------------------------------------------------------------- channel resources
  bdc_cmd_reserve u_reserve (
    .clk            (fclk_root),
    .rst_n          (fclk_rst_n),
    .channel_up     (channel_up),
    .cmd_space      (cmd_space),
    .s1_take_credit (take_credit),
    .s1_reserve     (reserve),
    .s1_fetch_start (fetch_start),
    .engine_request (engine_request),
    .engine_channel (engine_channel),
    .engine_grant   (engine_grant),
    .push           (record_push),
    .update_return  (update_return),
    .split_return   (record_split_done),
    .split_channel  (record_channel),
    .split_count    (record_payload[2:0]),
    .header_valid   (record_header),
    .header_channel (record_channel),
    .header_count   (record_payload[HDR_COUNT_LO +: 5]),
    .header_bypass  (record_payload[HDR_BYPASS_BIT]),
    .fill_lines     (fill_lines),
    .credit_ok      (credit_ok),
    .free_ok        (free_ok),
    .fetch_busy     (fetch_busy),
    .fill_last      (fill_last),
    .fill_done      (fill_done)
  );

  // ---------------------------------------------------------------- split engine
  // The slot behind a WRITE push carries its second beat on the command bus
  assign slot_free = ~(s1_push | s1_read | s2_write_push);

  bdc_split_engine u_split_engine (
    .clk             (fclk_root),
    .rst_n           (fclk_rst_n),
    .raw_rst_n       (f_rst_n),
    .test_enable     (scan_en),
    .channel_up      (channel_up),
    .split_valid     (record_split),
    .split_channel   (record_channel),
    .split_entry     (record_entry),
    .reserve_request (engine_request),
    .reserve_channel (engine_channel),
    .reserve_grant   (engine_grant),
    .slot_free       (slot_free),
    .line_format     (engine_line_format),
    .inject          (engine_inject),
    .inject_read     (engine_read),
    .inject_kind     (engine_kind),
    .inject_entry    (engine_entry),
    .inject_line     (engine_line),
    .inject_format   (engine_format),
    .starving        (engine_starving)
  );

  // ---------------------------------------------------------------- S2 carry and command register
  bdc_command_path u_command_path (
    .clk            (fclk_root),
    .dp_clk         (dp_clk),
    .rst_n          (fclk_rst_n),
    .raw_rst_n      (f_rst_n),
    .test_enable    (scan_en),
    .channel_up     (channel_up),
    .s1_valid       (s1_valid),
    .s1_id          (s1_id),
    .s1_status      (s1_status),
    .s1_line_valid  (s1_line_valid),
    .s1_push        (s1_push),
    .s1_read        (s1_read),
    .s1_kind        (s1_kind),
    .s1_channel     (s1_channel),
    .s1_entry       (s1_entry),
    .s1_line        (s1_line),
    .s1_tag         (s1_tag),
    .s1_base        (s1_base),
    .s1_format      (s1_format),
    .s1_wdata       (s1_wdata),
    .s1_wmask       (s1_wmask),
    .engine_inject  (engine_inject),
    .engine_read    (engine_read),
    .engine_kind    (engine_kind),
    .engine_channel (engine_channel),
    .engine_entry   (engine_entry),
    .engine_line    (engine_line),
    .engine_tag     (engine_tag),
    .engine_base    (engine_base),
    .engine_format  (engine_format),
    .s2_valid       (s2_valid),
    .s2_id          (s2_id),
    .s2_status      (s2_status),
    .s2_line_valid  (s2_line_valid),
    .s2_push        (s2_push),
    .s2_bank        (s2_bank),
    .s2_base        (s2_base),
    .s2_format      (s2_format),
    .s2_slot        (s2_slot),
    .cmd_push       (cmd_push),
    .record_push    (record_push),
    .cmd_data       (cmd_data),
    .s2_write_push  (s2_write_push)
  );

  // ---------------------------------------------------------------- S3 and S4 decode
  bdc_decode u_decode (
    .clk           (fclk_root),
    .dp_clk        (dp_clk),
    .rst_n         (fclk_rst_n),
    .test_enable   (scan_en),
    .s2_valid      (s2_valid),
    .s2_id         (s2_id),
    .s2_status     (s2_status),
    .s2_line_valid (s2_line_valid),
    .s2_base       (s2_base),
    .s2_format     (s2_format),
    .s2_slot       (s2_slot),
    .s3_valid      (s3_valid),
    .s4_valid      (s4_valid),
    .s4_id         (s4_id),
    .s4_status     (s4_status),
    .s4_line_valid (s4_line_valid),
    .s4_line       (s4_line)
  );

  // ---------------------------------------------------------------- slot banks
  // S2 and the split engine never read in the same cycle
  for (genvar b = 0; b < 2; b++) begin : g_bank_read
    assign bank_read[b]      = (s1_read & (s1_line[0] == 1'(b))) | (engine_read & (engine_line[0] == 1'(b)));
    assign bank_read_high[b] = engine_inject ? (engine_format == FMT_D16) : (s1_format == FMT_D16);
  end

  assign bank_read_row = engine_inject ? {engine_entry, engine_line[3:1]} : {s1_entry, s1_line[3:1]};

  bdc_bank u_bank0 (
    .clk        (fclk_root),
    .read       (bank_read[0]),
    .read_high  (bank_read_high[0]),
    .read_row   (bank_read_row),
    .write      (write_valid[0]),
    .write_high (write_format[0] == FMT_D16),
    .write_row  ({write_entry[0], write_line[0][3:1]}),
    .write_slot (write_slot[0]),
    .read_slot  (bank_slot[0])
  );

  bdc_bank u_bank1 (
    .clk        (fclk_root),
    .read       (bank_read[1]),
    .read_high  (bank_read_high[1]),
    .read_row   (bank_read_row),
    .write      (write_valid[1]),
    .write_high (write_format[1] == FMT_D16),
    .write_row  ({write_entry[1], write_line[1][3:1]}),
    .write_slot (write_slot[1]),
    .read_slot  (bank_slot[1])
  );

  assign s2_slot = s2_bank ? bank_slot[1] : bank_slot[0];

  // ---------------------------------------------------------------- bank write arbiter
  bdc_bank_arbiter u_arbiter (
    .clk             (fclk_root),
    .store_clk       (write_clk),
    .rst_n           (fclk_rst_n),
    .raw_rst_n       (f_rst_n),
    .test_enable     (scan_en),
    .channel_up      (channel_up),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .ret_pop         (ret_pop),
    .bank_busy       (bank_read),
    .engine_starving (engine_starving),
    .bubble          (bubble),
    .busy            (arbiter_busy),
    .write_valid     (write_valid),
    .write_channel   (write_channel),
    .write_entry     (write_entry),
    .write_line      (write_line),
    .write_format    (write_format),
    .write_update    (write_update),
    .write_slot      (write_slot),
    .record_valid    (record_valid),
    .record_channel  (record_channel),
    .record_kind     (record_kind),
    .record_entry    (record_entry),
    .record_line     (record_line),
    .record_format   (record_format),
    .record_payload  (record_payload)
  );

  // ---------------------------------------------------------------- record decode
  assign record_line_write = record_valid & ((record_kind == RET_FILL_LINE) | (record_kind == RET_UPDATE));
  assign record_header     = record_valid & (record_kind == RET_FILL_HEADER);
  assign record_split      = record_valid & (record_kind == RET_SPLIT);
  assign record_split_done = record_valid & (record_kind == RET_SPLIT_DONE);

  assign command_valid     = record_header | record_split | record_split_done;
  assign command_set_state = record_split | record_split_done
                             | (record_header & (record_payload[HDR_BYPASS_BIT]
                                                 | (record_payload[HDR_COUNT_LO +: 5] == 5'd0)));

  always_comb begin
    if (record_split) begin
      command_state = DIR_SPLITTING;
    end else if (record_split_done || record_payload[HDR_BYPASS_BIT]) begin
      command_state = DIR_BYPASS;
    end else begin
      command_state = DIR_VALID;
    end
  end

  // ---------------------------------------------------------------- line writes: bank 0, bank 1, no bank
  for (genvar b = 0; b < 2; b++) begin : g_line_write
    assign line_write_valid[b]   = write_valid[b];
    assign line_write_entry[b]   = write_entry[b];
    assign line_write_line[b]    = write_line[b];
    assign line_write_format[b]  = write_format[b];
    assign line_write_clear[b]   = write_update[b];
    assign line_write_channel[b] = write_channel[b];
  end

  assign line_write_valid[2]   = record_line_write;
  assign line_write_entry[2]   = record_entry;
  assign line_write_line[2]    = record_line;
  assign line_write_format[2]  = record_format;
  assign line_write_clear[2]   = (record_kind == RET_UPDATE);
  assign line_write_channel[2] = record_channel;

  for (genvar p = 0; p < 3; p++) begin : g_line_last
    assign line_write_last[p] = ~line_write_clear[p] & fill_last[line_write_channel[p]];
  end

  always_comb begin
    fill_lines    = '0;
    update_return = '0;
    for (int p = 0; p < 3; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (line_write_valid[p] && line_write_clear[p] && (line_write_channel[p] == 2'(c))) begin
          update_return[c] = update_return[c] + 2'd1;
        end else if (line_write_valid[p] && (line_write_channel[p] == 2'(c))) begin
          fill_lines[c] = fill_lines[c] + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- root gate checks
  // Every load behind the request pipeline's and the bank write path's root
  // gates falls in a cycle that their registered enable terms cover: S1
  // updates, directory line writes and commands, base writes, and pops.
  // The raw reset also gates the checks, because the timed reset holds a
  // random value until the raw one has reached it.
  request_root_covers: assert property (@(posedge fclk_root) disable iff ((f_rst_n & fclk_rst_n) !== 1'b1)
    (s0_valid | s1_push | s1_read | s1_line_valid | (|alloc) | (|pending_set) | (|line_write_valid)
     | command_valid | record_header) |-> table_enable);

  write_root_covers: assert property (@(posedge fclk_root) disable iff ((f_rst_n & fclk_rst_n) !== 1'b1)
    (|ret_pop) |-> write_enable);

  // ---------------------------------------------------------------- counters
  always_comb begin
    fills = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      fills = fills + {2'b00, fill_done[c]};
    end
  end

  bdc_counters u_counters (
    .clk            (fclk_root),
    .rst_n          (fclk_rst_n),
    .test_enable    (scan_en),
    .hit            (s1_valid & (s1_status == ST_HIT)),
    .miss           (s1_valid & (s1_status == ST_MISS)),
    .retry          (s1_valid & (s1_status == ST_RETRY)),
    .fills          (fills),
    .write          (s1_valid & (s1_status == ST_ACK)),
    .split          (record_split_done),
    .fill_error     (record_header & record_payload[HDR_ERROR_BIT]),
    .request_toggle (request_toggle),
    .request_index  (request_index),
    .ack_toggle     (ack_toggle),
    .read_data      (counter_data)
  );

  // ---------------------------------------------------------------- register port
  bdc_regs u_regs (
    .clk            (cfg_root),
    .rst_n          (cfg_rst_sync_n),
    .mrst_n         (cfg_mrst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .rate_lo        (rate_lo),
    .fill_enable    (fill_enable_cfg),
    .rate_lo_active (rate_lo_active),
    .channel_up     (channel_up),
    .fclk_rst_n     (fclk_rst_n),
    .request_toggle (request_toggle),
    .request_index  (request_index),
    .ack_toggle     (ack_toggle),
    .counter_data   (counter_data)
  );

  // ---------------------------------------------------------------- channel partitions
  // The top's own chains are stitched after placement.
  assign scan_out[7:0] = '0;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_chain_out
    assign scan_out[8 + 6*channel +: 6] = channel_scan_out[channel];
  end

  bdc_channel u_ch0 (
    .fclk             (fclk_root),
    .f_rst_n          (f_rst_n),
    .m_rst_n          (m_rst_n),
    .cmd_push         (cmd_push[0]),
    .cmd_data         (cmd_data),
    .cmd_space        (cmd_space[0]),
    .ret_valid        (ret_valid[0]),
    .ret_data         (ret_data[0]),
    .ret_pop          (ret_pop[0]),
    .ch_ready         (ch_ready[0]),
    .mclk_hi          (mclk_hi),
    .mclk_lo          (mclk_lo),
    .rate_lo          (rate_lo),
    .rate_lo_active   (rate_lo_active[0]),
    .dfi_cmd_valid    (dfi0_cmd_valid),
    .dfi_cmd_ready    (dfi0_cmd_ready),
    .dfi_cmd_op       (dfi0_cmd_op),
    .dfi_cmd_addr     (dfi0_cmd_addr),
    .dfi_rddata_valid (dfi0_rddata_valid),
    .dfi_rddata       (dfi0_rddata),
    .dfi_wrdata_req   (dfi0_wrdata_req),
    .dfi_wrdata_en    (dfi0_wrdata_en),
    .dfi_wrdata       (dfi0_wrdata),
    .dfi_wrdata_mask  (dfi0_wrdata_mask),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8 +: 6]),
    .scan_out         (channel_scan_out[0])
  );

  bdc_channel u_ch1 (
    .fclk             (fclk_root),
    .f_rst_n          (f_rst_n),
    .m_rst_n          (m_rst_n),
    .cmd_push         (cmd_push[1]),
    .cmd_data         (cmd_data),
    .cmd_space        (cmd_space[1]),
    .ret_valid        (ret_valid[1]),
    .ret_data         (ret_data[1]),
    .ret_pop          (ret_pop[1]),
    .ch_ready         (ch_ready[1]),
    .mclk_hi          (mclk_hi),
    .mclk_lo          (mclk_lo),
    .rate_lo          (rate_lo),
    .rate_lo_active   (rate_lo_active[1]),
    .dfi_cmd_valid    (dfi1_cmd_valid),
    .dfi_cmd_ready    (dfi1_cmd_ready),
    .dfi_cmd_op       (dfi1_cmd_op),
    .dfi_cmd_addr     (dfi1_cmd_addr),
    .dfi_rddata_valid (dfi1_rddata_valid),
    .dfi_rddata       (dfi1_rddata),
    .dfi_wrdata_req   (dfi1_wrdata_req),
    .dfi_wrdata_en    (dfi1_wrdata_en),
    .dfi_wrdata       (dfi1_wrdata),
    .dfi_wrdata_mask  (dfi1_wrdata_mask),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[14 +: 6]),
    .scan_out         (channel_scan_out[1])
  );

  bdc_channel u_ch2 (
    .fclk             (fclk_root),
    .f_rst_n          (f_rst_n),
    .m_rst_n          (m_rst_n),
    .cmd_push         (cmd_push[2]),
    .cmd_data         (cmd_data),
    .cmd_space        (cmd_space[2]),
    .ret_valid        (ret_valid[2]),
    .ret_data         (ret_data[2]),
    .ret_pop          (ret_pop[2]),
    .ch_ready         (ch_ready[2]),
    .mclk_hi          (mclk_hi),
    .mclk_lo          (mclk_lo),
    .rate_lo          (rate_lo),
    .rate_lo_active   (rate_lo_active[2]),
    .dfi_cmd_valid    (dfi2_cmd_valid),
    .dfi_cmd_ready    (dfi2_cmd_ready),
    .dfi_cmd_op       (dfi2_cmd_op),
    .dfi_cmd_addr     (dfi2_cmd_addr),
    .dfi_rddata_valid (dfi2_rddata_valid),
    .dfi_rddata       (dfi2_rddata),
    .dfi_wrdata_req   (dfi2_wrdata_req),
    .dfi_wrdata_en    (dfi2_wrdata_en),
    .dfi_wrdata       (dfi2_wrdata),
    .dfi_wrdata_mask  (dfi2_wrdata_mask),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[20 +: 6]),
    .scan_out         (channel_scan_out[2])
  );

  bdc_channel u_ch3 (
    .fclk             (fclk_root),
    .f_rst_n          (f_rst_n),
    .m_rst_n          (m_rst_n),
    .cmd_push         (cmd_push[3]),
    .cmd_data         (cmd_data),
    .cmd_space        (cmd_space[3]),
    .ret_valid        (ret_valid[3]),
    .ret_data         (ret_data[3]),
    .ret_pop          (ret_pop[3]),
    .ch_ready         (ch_ready[3]),
    .mclk_hi          (mclk_hi),
    .mclk_lo          (mclk_lo),
    .rate_lo          (rate_lo),
    .rate_lo_active   (rate_lo_active[3]),
    .dfi_cmd_valid    (dfi3_cmd_valid),
    .dfi_cmd_ready    (dfi3_cmd_ready),
    .dfi_cmd_op       (dfi3_cmd_op),
    .dfi_cmd_addr     (dfi3_cmd_addr),
    .dfi_rddata_valid (dfi3_rddata_valid),
    .dfi_rddata       (dfi3_rddata),
    .dfi_wrdata_req   (dfi3_wrdata_req),
    .dfi_wrdata_en    (dfi3_wrdata_en),
    .dfi_wrdata       (dfi3_wrdata),
    .dfi_wrdata_mask  (dfi3_wrdata_mask),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[26 +: 6]),
    .scan_out         (channel_scan_out[3])
  );

endmodule
