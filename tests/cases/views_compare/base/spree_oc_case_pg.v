// ==============================================================================
// spree_oc_case_pg.v
// Base of the view comparison cases, hand-written
// ==============================================================================

module spree_oc_case (VDD,
    VSS,
    clk,
    y,
    a);
 inout VDD;
 inout VSS;
 input clk;
 output y;
 input [1:0] a;

 wire _000_;
 wire _001_;
 wire \u_id.value[0] ;
 wire spare_tie_low;
 wire [1:0] bus_q;

 assign y = _001_;
 DFFHQNx1_ASAP7_75t_R \u_id.value[0]$_DFF_P_  (.VDD(VDD),
    .VSS(VSS),
    .CLK(clk),
    .QN(\u_id.value[0] ),
    .D(a[0]));
 NAND2xp33_ASAP7_75t_R _002_ (.VDD(VDD),
    .VSS(VSS),
    .A(\u_id.value[0] ),
    .B(a[1]),
    .Y(_001_));
 TIELOx1_ASAP7_75t_R spare_tie (.VDD(VDD),
    .VSS(VSS),
    .L(spare_tie_low));
 NOR2xp33_ASAP7_75t_R spare_nor (.VDD(VDD),
    .VSS(VSS),
    .A(spare_tie_low),
    .B(spare_tie_low),
    .Y(_000_));
 latch2_case u_pair (.VDD(VDD),
    .VSS(VSS),
    .d({a[1],
    \u_id.value[0] }),
    .q(bus_q),
    .en(1'b1));
 FILLERxp5_ASAP7_75t_R FILLER_0_0 (.VDD(VDD),
    .VSS(VSS));
endmodule
