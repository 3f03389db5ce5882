// ============================================================================
// netlist.v
// Small two-module netlist with too many SLVT cells
// ============================================================================

// Level "small_top": 3 RVT, 2 LVT and 2 SLVT of its own, and two copies of
// "small_leaf" with one SLVT and one LVT each: 11 cells, 4 of them SLVT
// (36.4%). The hardened block, the SRAM and the tap cell are not counted.

module small_leaf (a, y);
 input a;
 output y;
 wire n1;

 INVx1_ASAP7_75t_SL \u_inv (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_L u_buf (.A(n1),
    .Y(y));
endmodule

module small_top (clk, a, b, y, z);
 input clk;
 input a;
 input b;
 output y;
 output z;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire [63:0] rd;

 NAND2xp5_ASAP7_75t_R u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_R u_inv (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN(n3));
 BUFx2_ASAP7_75t_L u_buf0 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_L u_buf1 (.A(n4),
    .Y(z));
 INVx2_ASAP7_75t_SL \u_drive[0] (.A(n4),
    .Y(y));
 INVx2_ASAP7_75t_SL \u_drive[1] (.A(n4),
    .Y());
 small_leaf u_leaf0 (.a(a),
    .y());
 small_leaf u_leaf1 (.a(b),
    .y());
 bdc_channel u_block (.fclk(clk));
 fakeram_256x64 u_sram (.clk(clk),
    .rd_out(rd));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
