module b0_lane_gates (
    input  wire \u_xfer.restore_block_in[0]$_DFF_P_/QN ,
    input  wire \u_xfer.restore_block_in[1]$_DFF_P_/QN ,
    input  wire \u_xfer.restore_block_in[2]$_DFF_P_/QN ,
    input  wire \u_xfer.restore_block_in[3]$_DFF_P_/QN ,
    input  wire \u_xfer.restore_valid_in$_SDFF_PP0_/QN ,
    input  wire \_071778_/Y ,
    input  wire \u_xfer.restore_run_mask[0]$_DFFE_PP_/QN ,
    input  wire \g_slot[0].u_slot.u_bin.bin_ctx[5]$_DFF_P_/D ,
    input  wire \g_slot[0].u_slot.u_bin.bin_ctx[6]$_DFF_P_/D ,
    input  wire \g_slot[0].u_slot.u_bin.bin_ctx[7]$_DFF_P_/D ,
    input  wire \_065366_/Y ,
    input  wire \_065509_/Y ,
    input  wire \u_xfer.table_ready[0]$_DFF_P_/QN ,
    input  wire \_065501_/Y ,
    input  wire \remap7908/Y ,
    input  wire \_104966_/Y ,
    input  wire \_071779_/Y ,
    input  wire \u_xfer.restore_run_mask[1]$_DFFE_PP_/QN ,
    input  wire \g_slot[1].u_slot.u_bin.bin_ctx[5]$_DFF_P_/D ,
    input  wire \g_slot[1].u_slot.u_bin.bin_ctx[6]$_DFF_P_/D ,
    input  wire \g_slot[1].u_slot.u_bin.bin_ctx[7]$_DFF_P_/D ,
    input  wire \_065367_/Y ,
    input  wire \_065511_/Y ,
    input  wire \u_xfer.table_ready[1]$_DFF_P_/QN ,
    input  wire \_065503_/Y ,
    input  wire \_095481_/Y ,
    input  wire \_098949_/Y ,
    input  wire \_071780_/Y ,
    input  wire \u_xfer.restore_run_mask[2]$_DFFE_PP_/QN ,
    input  wire \g_slot[2].u_slot.u_bin.bin_ctx[5]$_DFF_P_/D ,
    input  wire \g_slot[2].u_slot.u_bin.bin_ctx[6]$_DFF_P_/D ,
    input  wire \g_slot[2].u_slot.u_bin.bin_ctx[7]$_DFF_P_/D ,
    input  wire \rebuffer774/Y ,
    input  wire \_068573_/Y ,
    input  wire \u_xfer.table_ready[2]$_DFF_P_/QN ,
    input  wire \rebuffer1026/Y ,
    input  wire \_095490_/Y ,
    input  wire \_103301_/Y ,
    input  wire \rebuffer2981/Y ,
    input  wire \u_xfer.restore_run_mask[3]$_DFFE_PP_/QN ,
    input  wire \g_slot[3].u_slot.u_bin.bin_ctx[5]$_DFF_P_/D ,
    input  wire \g_slot[3].u_slot.u_bin.bin_ctx[6]$_DFF_P_/D ,
    input  wire \g_slot[3].u_slot.u_bin.bin_ctx[7]$_DFF_P_/D ,
    input  wire \rebuffer775/Y ,
    input  wire \_066882_/Y ,
    input  wire \u_xfer.table_ready[3]$_DFF_P_/QN ,
    input  wire \rebuffer1027/Y ,
    input  wire \_095349_/Y ,
    input  wire \_100412_/Y ,
    output wire \_063929_/A ,
    output wire \_104969_/A1 ,
    output wire \_064433_/E ,
    output wire \_098973_/A1 ,
    output wire \_064425_/E ,
    output wire \_103302_/A1 ,
    output wire \_066798_/A ,
    output wire \_100431_/A1 
);

    // every output takes over all functional loads of its A0 net; the scan-chain load stays on the register
    // \_063929_/A also drives _077522_/E
    // \_104969_/A1 also drives g_slot[0].u_slot.u_clk_gate.u_icg/ENA
    // \_064433_/E also drives _064437_/E
    // \_098973_/A1 also drives g_slot[1].u_slot.u_clk_gate.u_icg/ENA
    // \_064425_/E also drives _064440_/A
    // \_103302_/A1 also drives g_slot[2].u_slot.u_clk_gate.u_icg/ENA
    // \_066798_/A also drives nothing else
    // \_100431_/A1 also drives g_slot[3].u_slot.u_clk_gate.u_icg/ENA

    // next-bin block of the restored slots
    wire select0;
    wire waiting0;
    wire select1;
    wire waiting1;
    wire select2;
    wire waiting2;
    AO222x2_ASAP7_75t_R u_select0 (.A1(\_071778_/Y ), .A2(\g_slot[0].u_slot.u_bin.bin_ctx[5]$_DFF_P_/D ), .B1(\_071779_/Y ), .B2(\g_slot[1].u_slot.u_bin.bin_ctx[5]$_DFF_P_/D ), .C1(\_071780_/Y ), .C2(\g_slot[2].u_slot.u_bin.bin_ctx[5]$_DFF_P_/D ), .Y(select0));
    AO21x1_ASAP7_75t_R u_waiting0 (.A1(\rebuffer2981/Y ), .A2(\g_slot[3].u_slot.u_bin.bin_ctx[5]$_DFF_P_/D ), .B(select0), .Y(waiting0));
    AO222x2_ASAP7_75t_R u_select1 (.A1(\_071778_/Y ), .A2(\g_slot[0].u_slot.u_bin.bin_ctx[6]$_DFF_P_/D ), .B1(\_071779_/Y ), .B2(\g_slot[1].u_slot.u_bin.bin_ctx[6]$_DFF_P_/D ), .C1(\_071780_/Y ), .C2(\g_slot[2].u_slot.u_bin.bin_ctx[6]$_DFF_P_/D ), .Y(select1));
    AO21x1_ASAP7_75t_R u_waiting1 (.A1(\rebuffer2981/Y ), .A2(\g_slot[3].u_slot.u_bin.bin_ctx[6]$_DFF_P_/D ), .B(select1), .Y(waiting1));
    AO222x2_ASAP7_75t_R u_select2 (.A1(\_071778_/Y ), .A2(\g_slot[0].u_slot.u_bin.bin_ctx[7]$_DFF_P_/D ), .B1(\_071779_/Y ), .B2(\g_slot[1].u_slot.u_bin.bin_ctx[7]$_DFF_P_/D ), .C1(\_071780_/Y ), .C2(\g_slot[2].u_slot.u_bin.bin_ctx[7]$_DFF_P_/D ), .Y(select2));
    AO21x1_ASAP7_75t_R u_waiting2 (.A1(\rebuffer2981/Y ), .A2(\g_slot[3].u_slot.u_bin.bin_ctx[7]$_DFF_P_/D ), .B(select2), .Y(waiting2));

    // carry of waiting + ~block + 1, which is waiting >= block
    wire carry1;
    wire carry2;
    wire carry3;
    wire early_n;
    OR2x2_ASAP7_75t_R u_carry1 (.A(waiting0), .B(\u_xfer.restore_block_in[0]$_DFF_P_/QN ), .Y(carry1));
    AO222x2_ASAP7_75t_R u_carry2 (.A1(waiting1), .A2(\u_xfer.restore_block_in[1]$_DFF_P_/QN ), .B1(waiting1), .B2(carry1), .C1(\u_xfer.restore_block_in[1]$_DFF_P_/QN ), .C2(carry1), .Y(carry2));
    AO222x2_ASAP7_75t_R u_carry3 (.A1(waiting2), .A2(\u_xfer.restore_block_in[2]$_DFF_P_/QN ), .B1(waiting2), .B2(carry2), .C1(\u_xfer.restore_block_in[2]$_DFF_P_/QN ), .C2(carry2), .Y(carry3));
    AO21x1_ASAP7_75t_R u_early (.A1(\u_xfer.restore_block_in[3]$_DFF_P_/QN ), .A2(carry3), .B(\u_xfer.restore_valid_in$_SDFF_PP0_/QN ), .Y(early_n));

    // issue term and write hold of each slot
    wire held0;
    wire hold_n0;
    wire held1;
    wire hold_n1;
    wire held2;
    wire hold_n2;
    wire held3;
    wire hold_n3;
    OR4x1_ASAP7_75t_R u_held0 (.A(early_n), .B(\u_xfer.restore_run_mask[0]$_DFFE_PP_/QN ), .C(\_065366_/Y ), .D(\_065509_/Y ), .Y(held0));
    AND2x2_ASAP7_75t_R u_ready0 (.A(\u_xfer.table_ready[0]$_DFF_P_/QN ), .B(held0), .Y(\_063929_/A ));
    NAND2x1_ASAP7_75t_R u_hold0 (.A(\_065501_/Y ), .B(\remap7908/Y ), .Y(hold_n0));
    AND2x2_ASAP7_75t_R u_enable0 (.A(\_104966_/Y ), .B(hold_n0), .Y(\_104969_/A1 ));
    OR4x1_ASAP7_75t_R u_held1 (.A(early_n), .B(\u_xfer.restore_run_mask[1]$_DFFE_PP_/QN ), .C(\_065367_/Y ), .D(\_065511_/Y ), .Y(held1));
    AND2x2_ASAP7_75t_R u_ready1 (.A(\u_xfer.table_ready[1]$_DFF_P_/QN ), .B(held1), .Y(\_064433_/E ));
    NAND2x1_ASAP7_75t_R u_hold1 (.A(\_065503_/Y ), .B(\_095481_/Y ), .Y(hold_n1));
    AND2x2_ASAP7_75t_R u_enable1 (.A(\_098949_/Y ), .B(hold_n1), .Y(\_098973_/A1 ));
    OR4x1_ASAP7_75t_R u_held2 (.A(early_n), .B(\u_xfer.restore_run_mask[2]$_DFFE_PP_/QN ), .C(\rebuffer774/Y ), .D(\_068573_/Y ), .Y(held2));
    AND2x2_ASAP7_75t_R u_ready2 (.A(\u_xfer.table_ready[2]$_DFF_P_/QN ), .B(held2), .Y(\_064425_/E ));
    NAND2x1_ASAP7_75t_R u_hold2 (.A(\rebuffer1026/Y ), .B(\_095490_/Y ), .Y(hold_n2));
    AND2x2_ASAP7_75t_R u_enable2 (.A(\_103301_/Y ), .B(hold_n2), .Y(\_103302_/A1 ));
    OR4x1_ASAP7_75t_R u_held3 (.A(early_n), .B(\u_xfer.restore_run_mask[3]$_DFFE_PP_/QN ), .C(\rebuffer775/Y ), .D(\_066882_/Y ), .Y(held3));
    AND2x2_ASAP7_75t_R u_ready3 (.A(\u_xfer.table_ready[3]$_DFF_P_/QN ), .B(held3), .Y(\_066798_/A ));
    NAND2x1_ASAP7_75t_R u_hold3 (.A(\rebuffer1027/Y ), .B(\_095349_/Y ), .Y(hold_n3));
    AND2x2_ASAP7_75t_R u_enable3 (.A(\_100412_/Y ), .B(hold_n3), .Y(\_100431_/A1 ));

endmodule
