// ============================================================================
// bdc_tb_cfg_host.sv
// Register port host with handshake checks
// ============================================================================

module bdc_tb_cfg_host (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  import bdc_tb_pkg::*;

  bit     busy;
  bit     ack_seen;
  bit     last_ack;
  int     cycles_waited;
  int     reset_edges;

  initial begin
    busy      = 1'b0;
    last_ack  = 1'b0;
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    reset_edges = 0;
  end

  // ---------------------------------------------------------------- handshake rules
  // The port takes no access from the third rising edge after cfg_rst_n
  // is asserted, where the acknowledge of one taken at the second ends
  always @(posedge cfg_clk) reset_edges = cfg_rst_n ? 0 : reset_edges + 1;

  always @(negedge cfg_clk) begin
    if (powered_on) begin
      if (reset_edges >= 3 && cfg_ack) fail("cfg_ack high from the third rising cfg_clk edge of cfg_rst_n");
      if (cfg_ack && !busy)      fail("cfg_ack with no access in progress");
      if (cfg_ack && last_ack)   fail("cfg_ack high for more than one cycle");
    end
    last_ack = cfg_ack;
  end

  // One access; the request is raised for the edge after the call
  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, input int limit = 40);
    bit [31:0] noise;
    @(negedge cfg_clk);
    busy      = 1'b1;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cycles_waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack) break;
      cycles_waited++;
      if (cycles_waited > limit) begin
        fail($sformatf("register %s of %03h not acknowledged in %0d cfg_clk cycles", write ? "write" : "read", addr, limit));
        break;
      end
    end
    rdata = cfg_rdata;

    // cfg_req stays high at the edge where cfg_ack is seen and falls for the next
    @(negedge cfg_clk);
    noise     = rnd32();
    cfg_req   = 1'b0;
    cfg_write = noise[0];
    cfg_addr  = noise[13:2];
    cfg_wdata = rnd32();
    busy      = 1'b0;
  endtask

  // A request held for a time, acknowledged or not, for accesses that meet
  // a reset; it is raised and lowered at falling edges
  task automatic held_request(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              input real hold_ns, output bit acked);
    real lower_at;
    @(negedge cfg_clk);
    busy      = 1'b1;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    acked     = 1'b0;
    lower_at  = $realtime + hold_ns;
    while ($realtime < lower_at && !acked) begin
      @(negedge cfg_clk);
      if (cfg_ack) acked = 1'b1;
    end
    if (acked) @(negedge cfg_clk);
    cfg_req = 1'b0;
    busy    = 1'b0;
  endtask

  task automatic write_reg(input bit [11:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    access(1'b1, addr, value, unused);
  endtask

  task automatic read_reg(input bit [11:0] addr, output bit [31:0] value);
    access(1'b0, addr, '0, value);
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] want, input string name);
    bit [31:0] value;
    read_reg(addr, value);
    if (value != want) fail($sformatf("register %s (%03h) reads %08h, expected %08h", name, addr, value, want));
  endtask

endmodule
