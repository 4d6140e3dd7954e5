module b0_top_gates (
    input  wire clk,
    input  wire pclk,
    input  wire scan_en,
    input  wire scan_in,
    input  wire \u_seq/ctu_counter[0][15]$_DFFE_PP_/D ,
    input  wire \u_seq/ctu_counter[0][15]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[0][16]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[0][17]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_running[0]$_SDFFE_PP0P_/D ,
    input  wire \u_seq/ctu_counter[1][15]$_DFFE_PP_/D ,
    input  wire \u_seq/ctu_counter[1][15]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[1][16]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[1][17]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_running[1]$_SDFFE_PP0P_/D ,
    input  wire \u_seq/ctu_counter[2][15]$_DFFE_PP_/D ,
    input  wire \u_seq/ctu_counter[2][15]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[2][16]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[2][17]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_running[2]$_SDFFE_PP0P_/D ,
    input  wire \u_seq/ctu_counter[3][15]$_DFFE_PP_/D ,
    input  wire \u_seq/ctu_counter[3][15]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[3][16]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[3][17]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_running[3]$_SDFFE_PP0P_/D ,
    input  wire \u_regs/u_sync_apb_reset.stage2$_DFF_P_/QN ,
    input  wire \u_apb_rst.stage2$_DFF_PN0_/QN ,
    input  wire \u_regs/_1006_/Y ,
    input  wire \u_regs/_0947_/Y ,
    input  wire \u_regs/_0784_/Y ,
    input  wire \port_buffer_1732339/Y ,
    input  wire \u_regs/rebuffer1825/Y ,
    input  wire \u_regs/_1016_/Y ,
    output wire \u_regs/apb_prdata[2]$_DFFE_PP_/D 
);

    // A counter pin with /D is the flop's next state. Every spare flop keeps its A0 clock leaf and scan
    // neighbours, so scan_in stands for the chain input of each, and a flop takes the name of the register of the
    // patched RTL that it holds. A spare flop has QN alone, so each register holds the complement of the flop before
    // it along the chain.

    // counters at 32,767 stepping to 32,768
    wire near0;
    wire near1;
    wire near2;
    wire near3;
    AND4x1_ASAP7_75t_R u_near0 (.A(\u_seq/ctu_counter[0][15]$_DFFE_PP_/D ), .B(\u_seq/ctu_counter[0][15]$_DFFE_PP_/QN ), .C(\u_seq/ctu_counter[0][16]$_DFFE_PP_/QN ), .D(\u_seq/ctu_counter[0][17]$_DFFE_PP_/QN ), .Y(near0));
    AND4x1_ASAP7_75t_R u_near1 (.A(\u_seq/ctu_counter[1][15]$_DFFE_PP_/D ), .B(\u_seq/ctu_counter[1][15]$_DFFE_PP_/QN ), .C(\u_seq/ctu_counter[1][16]$_DFFE_PP_/QN ), .D(\u_seq/ctu_counter[1][17]$_DFFE_PP_/QN ), .Y(near1));
    AND4x1_ASAP7_75t_R u_near2 (.A(\u_seq/ctu_counter[2][15]$_DFFE_PP_/D ), .B(\u_seq/ctu_counter[2][15]$_DFFE_PP_/QN ), .C(\u_seq/ctu_counter[2][16]$_DFFE_PP_/QN ), .D(\u_seq/ctu_counter[2][17]$_DFFE_PP_/QN ), .Y(near2));
    AND4x1_ASAP7_75t_R u_near3 (.A(\u_seq/ctu_counter[3][15]$_DFFE_PP_/D ), .B(\u_seq/ctu_counter[3][15]$_DFFE_PP_/QN ), .C(\u_seq/ctu_counter[3][16]$_DFFE_PP_/QN ), .D(\u_seq/ctu_counter[3][17]$_DFFE_PP_/QN ), .Y(near3));

    // pending set, counters 2 and 3 nearest the flop, since their next states come latest
    wire due01;
    wire due23;
    wire pending_next;
    wire pending_n;
    wire match;
    wire kept;
    NOR2x1_ASAP7_75t_R u_kept (.A(pending_n), .B(match), .Y(kept));
    AO222x2_ASAP7_75t_R u_due01 (.A1(near0), .A2(\u_seq/ctu_running[0]$_SDFFE_PP0P_/D ), .B1(near1), .B2(\u_seq/ctu_running[1]$_SDFFE_PP0P_/D ), .C1(kept), .C2(kept), .Y(due01));
    AO22x1_ASAP7_75t_R u_due23 (.A1(near2), .A2(\u_seq/ctu_running[2]$_SDFFE_PP0P_/D ), .B1(near3), .B2(\u_seq/ctu_running[3]$_SDFFE_PP0P_/D ), .Y(due23));
    OR2x2_ASAP7_75t_R u_pending_next (.A(due01), .B(due23), .Y(pending_next));
    SDFHx1_ASAP7_75t_L \u_regs/overrun_pending (.CLK(clk), .D(pending_next), .SE(scan_en), .SI(scan_in), .QN(pending_n));

    // toggle, flipped to the complement of the returned copy
    wire toggle_n;
    wire back;
    wire hold;
    wire toggle_flip;
    wire toggle_next;
    XOR2x1_ASAP7_75t_R u_match (.A(toggle_n), .B(back), .Y(match));
    AND2x2_ASAP7_75t_R u_hold (.A(pending_n), .B(match), .Y(hold));
    XOR2x1_ASAP7_75t_R u_toggle_flip (.A(back), .B(hold), .Y(toggle_flip));
    NOR2x1_ASAP7_75t_R u_toggle_next (.A(\u_regs/u_sync_apb_reset.stage2$_DFF_P_/QN ), .B(toggle_flip), .Y(toggle_next));
    SDFHx1_ASAP7_75t_L \u_regs/overrun_toggle (.CLK(clk), .D(toggle_next), .SE(scan_en), .SI(scan_in), .QN(toggle_n));

    // synchronizer into pclk and the seen copy
    wire stage1;
    wire sync_n;
    wire seen;
    SDFHx1_ASAP7_75t_L \u_regs/overrun_sync_n (.CLK(pclk), .D(toggle_n), .SE(scan_en), .SI(scan_in), .QN(stage1));
    SDFHx1_ASAP7_75t_L \u_regs/overrun_sync (.CLK(pclk), .D(stage1), .SE(scan_en), .SI(scan_in), .QN(sync_n));
    SDFHx1_ASAP7_75t_L \u_regs/overrun_seen_n (.CLK(pclk), .D(sync_n), .SE(scan_en), .SI(scan_in), .QN(seen));

    // seen copy back into clk
    wire return_n;
    SDFHx1_ASAP7_75t_L \u_regs/overrun_return (.CLK(clk), .D(seen), .SE(scan_en), .SI(scan_in), .QN(return_n));
    SDFHx1_ASAP7_75t_L \u_regs/overrun_return_n (.CLK(clk), .D(return_n), .SE(scan_en), .SI(scan_in), .QN(back));

    // sticky bit, W1C of STATUS[2], set wins
    wire set_n;
    wire sticky;
    wire status_read;
    wire clear_n;
    wire keep_n;
    wire sticky_next;
    XOR2x1_ASAP7_75t_R u_set_n (.A(sync_n), .B(seen), .Y(set_n));
    AND4x1_ASAP7_75t_R u_status_read (.A(\u_regs/_1006_/Y ), .B(\u_regs/_0947_/Y ), .C(\u_regs/_0784_/Y ), .D(sticky), .Y(status_read));
    NAND3x1_ASAP7_75t_R u_clear_n (.A(status_read), .B(\port_buffer_1732339/Y ), .C(\u_regs/rebuffer1825/Y ), .Y(clear_n));
    NAND2x1_ASAP7_75t_R u_keep_n (.A(sticky), .B(clear_n), .Y(keep_n));
    AO21x1_ASAP7_75t_R u_sticky_next (.A1(set_n), .A2(keep_n), .B(\u_apb_rst.stage2$_DFF_PN0_/QN ), .Y(sticky_next));
    SDFHx1_ASAP7_75t_L \u_regs/overrun_sticky_n (.CLK(pclk), .D(sticky_next), .SE(scan_en), .SI(scan_in), .QN(sticky));

    // STATUS[2] into the read data register, whose A0 input is 0 for a STATUS read
    OR2x2_ASAP7_75t_R u_read (.A(\u_regs/_1016_/Y ), .B(status_read), .Y(\u_regs/apb_prdata[2]$_DFFE_PP_/D ));

endmodule
