// ============================================================================
// bdc_regs.sv
// Register port, CONTROL and STATUS
// ============================================================================

module bdc_regs
  import bdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mrst_n,

  // Register port
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,

  // Configuration
  output logic                 rate_lo,
  output logic [CHANNELS-1:0]  fill_enable,

  // Status from other domains
  input  logic [CHANNELS-1:0]  rate_lo_active,
  input  logic [CHANNELS-1:0]  channel_up,
  input  logic                 fclk_rst_n,

  // Counter read handshake
  output logic                 request_toggle,
  output logic [2:0]           request_index,
  input  logic                 ack_toggle,
  input  logic [31:0]          counter_data
);

  localparam logic [31:0] ID_VALUE = 32'h0BDC_0100;

  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS  = 10'h002;
  localparam logic [9:0] WORD_FIRST   = 10'h004;
  localparam logic [9:0] WORD_LAST    = 10'h00A;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t  state;
  logic [9:0]   word;
  logic         counter_read;
  logic         handshake_idle;
  logic         ack_at_cfg;
  logic [8:0]   status_at_cfg;
  logic [31:0]  status_word;
  logic [31:0]  direct_data;
  logic         ack_q;
  logic         control_write;
  logic         control_take;

  assign word         = cfg_addr[11:2];
  assign counter_read = ~cfg_write & (word >= WORD_FIRST) & (word <= WORD_LAST);

  // ---------------------------------------------------------------- status synchronizers
  bdc_sync #(.WIDTH(9)) u_status_sync (
    .clk (clk),
    .d   ({~fclk_rst_n, ~channel_up, rate_lo_active}),
    .q   (status_at_cfg)
  );

  bdc_sync u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_at_cfg)
  );

  assign handshake_idle = (ack_at_cfg == request_toggle);
  assign status_word    = {23'd0, status_at_cfg};

  always_comb begin
    case (word)
      WORD_ID:      direct_data = ID_VALUE;
      WORD_CONTROL: direct_data = {24'd0, fill_enable, 3'd0, rate_lo};
      WORD_STATUS:  direct_data = status_word;
      default:      direct_data = '0;
    endcase
  end

  // ---------------------------------------------------------------- CONTROL write
  // rate_lo is held in reset by the cfg_clk copy of m_rst_n, so a CONTROL
  // write waits while that copy is low. It is then acknowledged and loads
  // both fields in one edge.
  assign control_write = (state == PORT_IDLE) & cfg_req & cfg_write & (word == WORD_CONTROL);
  assign control_take  = control_write & rst_n & mrst_n;

  // ---------------------------------------------------------------- access
  // A counter read starts only when the previous handshake has returned,
  // which also covers one left running by a register-port reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= PORT_IDLE;
      ack_q          <= 1'b0;
      cfg_rdata      <= '0;
      request_toggle <= 1'b0;
      request_index  <= '0;
    end else begin
      ack_q <= 1'b0;
      case (state)
        PORT_IDLE: begin
          if (control_take || (cfg_req && !counter_read && !control_write)) begin
            state     <= PORT_DONE;
            ack_q     <= 1'b1;
            cfg_rdata <= cfg_write ? 32'd0 : direct_data;
          end else if (cfg_req && counter_read && handshake_idle) begin
            state          <= PORT_WAIT;
            request_toggle <= ~request_toggle;
            request_index  <= 3'(word - WORD_FIRST);
          end
        end
        PORT_WAIT: begin
          if (handshake_idle) begin
            state     <= PORT_DONE;
            ack_q     <= 1'b1;
            cfg_rdata <= counter_data;
          end
        end
        default: begin
          if (!cfg_req) begin
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign cfg_ack = ack_q;

  // ---------------------------------------------------------------- CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_enable <= '1;
    end else if (control_take) begin
      fill_enable <= cfg_wdata[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!mrst_n) begin
      rate_lo <= 1'b0;
    end else if (control_take) begin
      rate_lo <= cfg_wdata[0];
    end
  end

endmodule
