// =============================================================================
// good.v
// Flat netlist of the power breakdown case
// =============================================================================
// Fill and taps are left out, as in a netlist written from the layout's DEF.
module power_case (clk_core,
    clk_cfg,
    rst_core_n,
    issue_valid,
    cfg_req,
    load_bank,
    dispatch_valid,
    cfg_ack);
 input clk_core;
 input clk_cfg;
 input rst_core_n;
 input issue_valid;
 input cfg_req;
 input [1:0] load_bank;
 output dispatch_valid;
 output cfg_ack;

 wire clknet_0_clk_core;
 wire clknet_leaf_0_dispatch_clock;
 wire clk_cfg_buffered;
 wire dispatch_clock;
 wire slot_clock;
 wire macro_clock;
 wire macro_write;
 wire issue_valid_buffered;
 wire entry_q;
 wire entry_q_buffered;
 wire slot_q;
 wire sync_q;
 wire ack_q;
 wire credit_q;
 wire reset_q;
 wire hold_net;
 wire tie_high;
 wire spare_c0_r00_tie_low;
 wire _101_;
 wire _102_;
 wire _103_;
 wire _104_;
 wire _105_;
 wire _106_;
 wire _109_;
 wire _111_;
 wire [1:0] read_data;

 BUFx4_ASAP7_75t_L clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0_clk_core));
 ICGx2_ASAP7_75t_L \u_dispatch.u_gate_out.u_cell  (.CLK(clknet_0_clk_core),
    .ENA(_104_),
    .SE(1'b0),
    .GCLK(dispatch_clock));
 BUFx8_ASAP7_75t_L clkbuf_leaf_0_dispatch_clock (.A(dispatch_clock),
    .Y(clknet_leaf_0_dispatch_clock));
 DFFHQNx1_ASAP7_75t_L \u_dispatch.out_entry[0]$_DFF_P_  (.CLK(clknet_leaf_0_dispatch_clock),
    .D(_101_),
    .QN(entry_q));
 ICGx2_ASAP7_75t_L \g_collector[0].u_collector.g_slot[0].u_gate_slot.u_cell  (.CLK(clknet_0_clk_core),
    .ENA(_104_),
    .SE(1'b0),
    .GCLK(slot_clock));
 DFFHQNx1_ASAP7_75t_L \g_collector[0].u_collector.g_slot[0].value[0]$_DFF_P_  (.CLK(slot_clock),
    .D(_102_),
    .QN(slot_q));
 BUFx2_ASAP7_75t_L rebuffer5 (.A(clk_cfg),
    .Y(clk_cfg_buffered));
 DFFHQNx1_ASAP7_75t_L \u_cfg_port.u_sync_ack.first_stage$_DFF_P_  (.CLK(clk_cfg_buffered),
    .D(cfg_req),
    .QN(sync_q));
 DFFHQNx1_ASAP7_75t_L \u_cfg_port.cfg_ack$_DFF_P_  (.CLK(clk_cfg_buffered),
    .D(_109_),
    .QN(ack_q));
 BUFx4_ASAP7_75t_L output2 (.A(ack_q),
    .Y(cfg_ack));
 SDFHx1_ASAP7_75t_L \u_scoreboard.credit[0]$_DFF_P_  (.CLK(clknet_0_clk_core),
    .D(_103_),
    .SE(tie_high),
    .SI(hold_net),
    .QN(credit_q));
 DFFHQNx1_ASAP7_75t_L \u_reset_core.first_stage$_DFF_P_  (.CLK(clknet_0_clk_core),
    .D(rst_core_n),
    .QN(reset_q));
 BUFx12_ASAP7_75t_L macro_clock_root (.A(clknet_0_clk_core),
    .Y(macro_clock));
 fakeram7_64x256 \u_bank0.u_sram_lo.u_macro  (.we_in(macro_write),
    .ce_in(_105_),
    .clk(macro_clock),
    .addr_in({issue_valid_buffered,
    load_bank[1]}),
    .wd_in({slot_q,
    entry_q}),
    .rd_out(read_data));
 BUFx4_ASAP7_75t_L input1 (.A(issue_valid),
    .Y(issue_valid_buffered));
 NAND2xp33_ASAP7_75t_L _001_ (.A(issue_valid_buffered),
    .B(slot_q),
    .Y(_101_));
 INVx1_ASAP7_75t_L _002_ (.A(_104_),
    .Y(_102_));
 NOR2xp33_ASAP7_75t_L _003_ (.A(issue_valid_buffered),
    .B(entry_q),
    .Y(_103_));
 HB1xp67_ASAP7_75t_L hold1 (.A(_103_),
    .Y(_111_));
 BUFx2_ASAP7_75t_L rebuffer7 (.A(_111_),
    .Y(macro_write));
 AND2x2_ASAP7_75t_L _004_ (.A(entry_q),
    .B(slot_q),
    .Y(_104_));
 HB1xp67_ASAP7_75t_L hold_fix3 (.A(slot_q),
    .Y(hold_net));
 BUFx2_ASAP7_75t_L max_cap2 (.A(entry_q),
    .Y(entry_q_buffered));
 BUFx4_ASAP7_75t_L output1 (.A(entry_q_buffered),
    .Y(dispatch_valid));
 OR2x2_ASAP7_75t_L remap9 (.A(sync_q),
    .B(issue_valid_buffered),
    .Y(_109_));
 TIEHIx1_ASAP7_75t_L \g_collector[0].u_collector.share[4]$_DFF_P__16235  (.H(tie_high));
 INVx1_ASAP7_75t_L _005_ (.A(issue_valid_buffered),
    .Y(_105_));
 NAND2xp5_ASAP7_75t_L _006_ (.A(issue_valid_buffered),
    .B(load_bank[0]),
    .Y(_106_));
 SDFHx1_ASAP7_75t_L spare_c0_r00_sdfhx1_0 (.CLK(clk_core),
    .D(spare_c0_r00_tie_low),
    .SE(1'b0),
    .SI(spare_c0_r00_tie_low),
    .QN());
 TIELOx1_ASAP7_75t_L spare_c0_r00_tielox1_1 (.L(spare_c0_r00_tie_low));
endmodule
