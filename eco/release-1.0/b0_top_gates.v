module b0_top_gates (
    input  wire clk,
    input  wire pclk,
    input  wire scan_en,
    input  wire scan_in,
    input  wire \u_seq/ctu_counter[0][15]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[0][16]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[0][17]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[0][18]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_running[0]$_SDFFE_PP0P_/QN ,
    input  wire \u_seq/ctu_counter[1][15]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[1][16]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[1][17]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[1][18]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_running[1]$_SDFFE_PP0P_/QN ,
    input  wire \u_seq/ctu_counter[2][15]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[2][16]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[2][17]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[2][18]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_running[2]$_SDFFE_PP0P_/QN ,
    input  wire \u_seq/ctu_counter[3][15]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[3][16]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[3][17]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_counter[3][18]$_DFFE_PP_/QN ,
    input  wire \u_seq/ctu_running[3]$_SDFFE_PP0P_/QN ,
    input  wire \rebuffer6300/Y ,
    input  wire \u_regs/_0770_/Y ,
    input  wire \u_regs/_0743_/Y ,
    input  wire \port_buffer_4732823/Y ,
    input  wire \port_buffer_3732813/Y ,
    input  wire \u_regs/_0730_/Y ,
    input  wire \u_regs/settle[0]$_SDFFE_PP0P_/QN ,
    input  wire \u_regs/settle[1]$_SDFFE_PP0P_/QN ,
    input  wire \_05872_/Y ,
    input  wire \u_regs/_1013_/Y ,
    output wire \u_regs/apb_prdata[2]$_DFFE_PP_/D 
);

    // every spare flop keeps the clock leaf and the scan neighbours that it has in A0, so scan_in stands for the
    // chain input of each; a flop is renamed to the register of the patched RTL that it holds, so that the
    // equivalence check pairs them by name

    // counters at 32,768 while they run
    wire high0;
    wire high1;
    wire high2;
    wire high3;
    wire rising0;
    wire rising1;
    wire rising2;
    wire rising3;
    wire passing0;
    wire passing1;
    wire passing2;
    wire passing3;
    wire step;
    SDFHx1_ASAP7_75t_L \u_seq/count_high[0] (.CLK(clk), .D(\u_seq/ctu_counter[0][15]$_DFFE_PP_/QN ), .SE(scan_en), .SI(scan_in), .QN(high0));
    NOR3x1_ASAP7_75t_R u_rising0 (.A(\u_seq/ctu_counter[0][15]$_DFFE_PP_/QN ), .B(high0), .C(\u_seq/ctu_running[0]$_SDFFE_PP0P_/QN ), .Y(rising0));
    AND4x1_ASAP7_75t_R u_passing0 (.A(\u_seq/ctu_counter[0][16]$_DFFE_PP_/QN ), .B(\u_seq/ctu_counter[0][17]$_DFFE_PP_/QN ), .C(\u_seq/ctu_counter[0][18]$_DFFE_PP_/QN ), .D(rising0), .Y(passing0));
    SDFHx1_ASAP7_75t_L \u_seq/count_high[1] (.CLK(clk), .D(\u_seq/ctu_counter[1][15]$_DFFE_PP_/QN ), .SE(scan_en), .SI(scan_in), .QN(high1));
    NOR3x1_ASAP7_75t_R u_rising1 (.A(\u_seq/ctu_counter[1][15]$_DFFE_PP_/QN ), .B(high1), .C(\u_seq/ctu_running[1]$_SDFFE_PP0P_/QN ), .Y(rising1));
    AND4x1_ASAP7_75t_R u_passing1 (.A(\u_seq/ctu_counter[1][16]$_DFFE_PP_/QN ), .B(\u_seq/ctu_counter[1][17]$_DFFE_PP_/QN ), .C(\u_seq/ctu_counter[1][18]$_DFFE_PP_/QN ), .D(rising1), .Y(passing1));
    SDFHx1_ASAP7_75t_L \u_seq/count_high[2] (.CLK(clk), .D(\u_seq/ctu_counter[2][15]$_DFFE_PP_/QN ), .SE(scan_en), .SI(scan_in), .QN(high2));
    NOR3x1_ASAP7_75t_R u_rising2 (.A(\u_seq/ctu_counter[2][15]$_DFFE_PP_/QN ), .B(high2), .C(\u_seq/ctu_running[2]$_SDFFE_PP0P_/QN ), .Y(rising2));
    AND4x1_ASAP7_75t_R u_passing2 (.A(\u_seq/ctu_counter[2][16]$_DFFE_PP_/QN ), .B(\u_seq/ctu_counter[2][17]$_DFFE_PP_/QN ), .C(\u_seq/ctu_counter[2][18]$_DFFE_PP_/QN ), .D(rising2), .Y(passing2));
    SDFHx1_ASAP7_75t_L \u_seq/count_high[3] (.CLK(clk), .D(\u_seq/ctu_counter[3][15]$_DFFE_PP_/QN ), .SE(scan_en), .SI(scan_in), .QN(high3));
    NOR3x1_ASAP7_75t_R u_rising3 (.A(\u_seq/ctu_counter[3][15]$_DFFE_PP_/QN ), .B(high3), .C(\u_seq/ctu_running[3]$_SDFFE_PP0P_/QN ), .Y(rising3));
    AND4x1_ASAP7_75t_R u_passing3 (.A(\u_seq/ctu_counter[3][16]$_DFFE_PP_/QN ), .B(\u_seq/ctu_counter[3][17]$_DFFE_PP_/QN ), .C(\u_seq/ctu_counter[3][18]$_DFFE_PP_/QN ), .D(rising3), .Y(passing3));
    OR4x1_ASAP7_75t_R u_step (.A(passing0), .B(passing1), .C(passing2), .D(passing3), .Y(step));

    // toggle in the core domain, cleared by the core reset
    wire toggle;
    wire toggle_flip;
    wire toggle_next_n;
    XOR2x1_ASAP7_75t_R u_toggle_flip (.A(toggle), .B(step), .Y(toggle_flip));
    NAND2x1_ASAP7_75t_R u_toggle_next (.A(\rebuffer6300/Y ), .B(toggle_flip), .Y(toggle_next_n));
    SDFHx1_ASAP7_75t_L \u_regs/overrun_toggle (.CLK(clk), .D(toggle_next_n), .SE(scan_en), .SI(scan_in), .QN(toggle));

    // synchronizer and edge into pclk
    wire stage1_n;
    wire stage2;
    wire seen_n;
    wire edge_seen;
    wire set;
    SDFHx1_ASAP7_75t_L \u_regs/u_sync_overrun.stage1 (.CLK(pclk), .D(toggle), .SE(scan_en), .SI(scan_in), .QN(stage1_n));
    SDFHx1_ASAP7_75t_L \u_regs/u_sync_overrun.stage2 (.CLK(pclk), .D(stage1_n), .SE(scan_en), .SI(scan_in), .QN(stage2));
    SDFHx1_ASAP7_75t_L \u_regs/overrun_seen (.CLK(pclk), .D(stage2), .SE(scan_en), .SI(scan_in), .QN(seen_n));
    XNOR2x1_ASAP7_75t_R u_edge (.A(stage2), .B(seen_n), .Y(edge_seen));
    AND4x1_ASAP7_75t_R u_set (.A(edge_seen), .B(\u_regs/_0730_/Y ), .C(\u_regs/settle[0]$_SDFFE_PP0P_/QN ), .D(\u_regs/settle[1]$_SDFFE_PP0P_/QN ), .Y(set));

    // sticky bit, W1C of STATUS[2], set wins
    wire clear;
    wire clear_n;
    wire kept;
    wire sticky_next_n;
    wire sticky;
    wire status_read;
    AND4x1_ASAP7_75t_R u_clear (.A(\u_regs/_0770_/Y ), .B(\u_regs/_0743_/Y ), .C(\port_buffer_4732823/Y ), .D(\port_buffer_3732813/Y ), .Y(clear));
    INVx1_ASAP7_75t_R u_clear_n (.A(clear), .Y(clear_n));
    AO21x1_ASAP7_75t_R u_kept (.A1(sticky), .A2(clear_n), .B(set), .Y(kept));
    NAND2x1_ASAP7_75t_R u_sticky_next (.A(\_05872_/Y ), .B(kept), .Y(sticky_next_n));
    SDFHx1_ASAP7_75t_L \u_regs/overrun_sticky (.CLK(pclk), .D(sticky_next_n), .SE(scan_en), .SI(scan_in), .QN(sticky));

    // STATUS[2] into the read data register, whose A0 input is 0 for a STATUS read
    AND2x2_ASAP7_75t_R u_status_read (.A(\u_regs/_0770_/Y ), .B(\u_regs/_0743_/Y ), .Y(status_read));
    AO21x1_ASAP7_75t_R u_read (.A1(status_read), .A2(sticky), .B(\u_regs/_1013_/Y ), .Y(\u_regs/apb_prdata[2]$_DFFE_PP_/D ));

endmodule
