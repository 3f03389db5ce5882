// ============================================================================
// bdc_cmd_reserve.sv
// Per-channel credits, command reservations and fetch state
// ============================================================================

module bdc_cmd_reserve
  import bdc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [CHANNELS-1:0]          channel_up,
  input  logic [CHANNELS-1:0][2:0]     cmd_space,

  // S1 claims
  input  logic [CHANNELS-1:0]          s1_take_credit,
  input  logic [CHANNELS-1:0]          s1_reserve,
  input  logic [CHANNELS-1:0]          s1_fetch_start,

  // Split engine claim
  input  logic                         engine_request,
  input  logic [1:0]                   engine_channel,
  output logic                         engine_grant,

  // Pushes into the command FIFOs
  input  logic [CHANNELS-1:0]          push,

  // Returned credits
  input  logic [CHANNELS-1:0][1:0]     update_return,
  input  logic                         split_return,
  input  logic [1:0]                   split_channel,
  input  logic [2:0]                   split_count,

  // Fill progress
  input  logic                         header_valid,
  input  logic [1:0]                   header_channel,
  input  logic [4:0]                   header_count,
  input  logic                         header_bypass,
  input  logic [CHANNELS-1:0][1:0]     fill_lines,

  output logic [CHANNELS-1:0]          credit_ok,
  output logic [CHANNELS-1:0]          free_ok,
  output logic [CHANNELS-1:0]          fetch_busy,
  output logic [CHANNELS-1:0]          fill_last,
  output logic [CHANNELS-1:0]          fill_done
);

  logic [CHANNELS-1:0][2:0]        credits;
  logic [CHANNELS-1:0][2:0]        reserved;
  logic [CHANNELS-1:0][4:0]        remaining;
  logic [CHANNELS-1:0][3:0]        free;
  logic [CHANNELS-1:0]             engine_take;
  logic [CHANNELS-1:0]             header_here;
  logic [CHANNELS-1:0]             header_ends;
  logic [CHANNELS-1:0][4:0]        remaining_after;

  // ---------------------------------------------------------------- free entries
  for (genvar c = 0; c < CHANNELS; c++) begin : g_free
    assign free[c]      = {1'b0, cmd_space[c]} - {1'b0, reserved[c]};
    assign free_ok[c]   = ~free[c][3] & (free[c] != 4'd0);
    assign credit_ok[c] = (credits[c] != 3'd0);
  end

  // The lookup claims first, so the engine needs one entry beyond it
  always_comb begin
    engine_take  = '0;
    engine_grant = 1'b0;
    if (engine_request && channel_up[engine_channel]) begin
      if (s1_reserve[engine_channel]) begin
        engine_grant = ~free[engine_channel][3] & (free[engine_channel] > 4'd1);
      end else begin
        engine_grant = free_ok[engine_channel];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        engine_take[c] = engine_grant & (engine_channel == 2'(c));
      end
    end
  end

  // ---------------------------------------------------------------- fill progress
  for (genvar c = 0; c < CHANNELS; c++) begin : g_fill
    assign header_here[c]     = header_valid & (header_channel == 2'(c));
    assign header_ends[c]     = header_here[c] & (header_bypass | (header_count == 5'd0));
    assign remaining_after[c] = remaining[c] - {3'b000, fill_lines[c]};
    assign fill_last[c]       = (fill_lines[c] != 2'd0) & (remaining_after[c] == 5'd0);
    assign fill_done[c]       = header_ends[c] | fill_last[c];
  end

  // ---------------------------------------------------------------- channel state
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    always_ff @(posedge clk) begin
      if (!rst_n || !channel_up[c]) begin
        credits[c]    <= 3'(CREDITS);
        reserved[c]   <= '0;
        fetch_busy[c] <= 1'b0;
        remaining[c]  <= '0;
      end else begin
        credits[c]  <= credits[c] - {2'b00, s1_take_credit[c]} + {1'b0, update_return[c]}
                       + ((split_return && (split_channel == 2'(c))) ? split_count : 3'd0);
        reserved[c] <= reserved[c] + {2'b00, s1_reserve[c]} + {2'b00, engine_take[c]} - {2'b00, push[c]};

        if (s1_fetch_start[c]) begin
          fetch_busy[c] <= 1'b1;
        end else if (fill_done[c]) begin
          fetch_busy[c] <= 1'b0;
        end

        if (header_here[c] && !header_ends[c]) begin
          remaining[c] <= header_count;
        end else if (fill_lines[c] != 2'd0) begin
          remaining[c] <= remaining_after[c];
        end
      end
    end
  end

endmodule
