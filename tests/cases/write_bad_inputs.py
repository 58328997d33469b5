#!/usr/bin/env python3
# Write the bad netlist and parasitics inputs of the own checks

import pathlib
import sys

CASES = {
    "channel_wide.v": r"""
// Top with its partitions spread apart

module bcr_top (core_clk, fec_valid);
 input core_clk;
 output fec_valid;
 wire valid_q;
 SDFHx1_ASAP7_75t_R \u_fec_out.fec_valid$_DFF_P_  (.CLK(core_clk), .D(valid_q), .SE(1'b0), .SI(1'b0), .QN(valid_q));
 BUFx2_ASAP7_75t_R output1 (.A(valid_q), .Y(fec_valid));
endmodule
""",
    "clock_long_branch.spef": r"""
*SPEF "IEEE 1481-1998"
*DESIGN "bcr_lane"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*NAME_MAP
*1 lane_clk
*2 branch_5

*PORTS
lane_clk I

*D_NET *1 2.0
*CONN
*P lane_clk I
*I branch_buffer_0:A I
*I near_flop:CLK I
*CAP
1 *1:1 1.0
2 near_flop:CLK 1.0
*RES
1 *1 *1:1 0.1
2 *1:1 near_flop:CLK 0.1
3 *1:1 branch_buffer_0:A 0.1
*END

*D_NET *2 1.5
*CONN
*I branch_buffer_5:Y O
*I far_flop:CLK I
*CAP
1 *2:1 1.5
*RES
1 branch_buffer_5:Y *2:1 0.1
2 *2:1 far_flop:CLK 0.1
*END
""",
    "clock_long_branch.v": r"""
// Partition with one lane_clk register behind a long branch

module bcr_lane (lane_clk, core_clk, lane_out, core_out);
 input lane_clk;
 input core_clk;
 output lane_out;
 output core_out;

 wire branch_0;
 wire branch_1;
 wire branch_2;
 wire branch_3;
 wire branch_4;
 wire branch_5;
 wire near_q;
 wire far_q;
 wire core_q;

 BUFx2_ASAP7_75t_R branch_buffer_0 (.A(lane_clk), .Y(branch_0));
 BUFx2_ASAP7_75t_R branch_buffer_1 (.A(branch_0), .Y(branch_1));
 BUFx2_ASAP7_75t_R branch_buffer_2 (.A(branch_1), .Y(branch_2));
 BUFx2_ASAP7_75t_R branch_buffer_3 (.A(branch_2), .Y(branch_3));
 BUFx2_ASAP7_75t_R branch_buffer_4 (.A(branch_3), .Y(branch_4));
 BUFx2_ASAP7_75t_R branch_buffer_5 (.A(branch_4), .Y(branch_5));
 DFFHQNx1_ASAP7_75t_R near_flop (.CLK(lane_clk), .D(far_q), .QN(near_q));
 DFFHQNx1_ASAP7_75t_R far_flop (.CLK(branch_5), .D(near_q), .QN(far_q));
 DFFHQNx1_ASAP7_75t_R core_flop (.CLK(core_clk), .D(core_q), .QN(core_q));
 BUFx2_ASAP7_75t_R lane_output (.A(near_q), .Y(lane_out));
 BUFx2_ASAP7_75t_R core_output (.A(core_q), .Y(core_out));
endmodule
""",
    "flat_slow_loop_lane.spef": r"""
*SPEF "IEEE 1481-1998"
*DESIGN "bcr_lane"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*NAME_MAP
*1 jump_q

*D_NET *1 1.0
*CONN
*I output1:A I
*CAP
1 *1:1 1.0
*RES
1 *1:1 output1:A 0.1
*END
""",
    "flat_slow_loop_lane.v": r"""
// Partition with one quadrant jump flop and one offset flop

module bcr_lane (core_clk, trk_qoffset, trk_jump);
 input core_clk;
 input trk_qoffset;
 output trk_jump;
 wire jump_q;
 wire offset_q;
 DFFHQNx1_ASAP7_75t_R \u_track.trk_jump$_SDFF_PP0_  (.CLK(core_clk), .D(offset_q), .QN(jump_q));
 DFFHQNx1_ASAP7_75t_R \u_track.offset_j1$_SDFF_PP0_  (.CLK(core_clk), .D(trk_qoffset), .QN(offset_q));
 BUFx2_ASAP7_75t_R output1 (.A(jump_q), .Y(trk_jump));
endmodule
""",
    "flat_slow_loop_top.spef": r"""
*SPEF "IEEE 1481-1998"
*DESIGN "bcr_top"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*NAME_MAP
*1 adder_29

*D_NET *1 4.0
*CONN
*I adder_buffer_29:Y O
*I u_lane0:trk_qoffset I
*CAP
1 *1:1 4.0
*RES
1 adder_buffer_29:Y *1:1 0.2
2 *1:1 u_lane0:trk_qoffset 0.2
*END
""",
    "flat_slow_loop_top.v": r"""
// Top whose quadrant adder is a long chain of buffers

module bcr_top (core_clk);
 input core_clk;
 wire jump_0;
 wire jump_1;
 wire jump_2;
 wire jump_3;
 wire adder_0;
 wire adder_1;
 wire adder_2;
 wire adder_3;
 wire adder_4;
 wire adder_5;
 wire adder_6;
 wire adder_7;
 wire adder_8;
 wire adder_9;
 wire adder_10;
 wire adder_11;
 wire adder_12;
 wire adder_13;
 wire adder_14;
 wire adder_15;
 wire adder_16;
 wire adder_17;
 wire adder_18;
 wire adder_19;
 wire adder_20;
 wire adder_21;
 wire adder_22;
 wire adder_23;
 wire adder_24;
 wire adder_25;
 wire adder_26;
 wire adder_27;
 wire adder_28;
 wire adder_29;

 BUFx2_ASAP7_75t_R adder_buffer_0 (.A(jump_0), .Y(adder_0));
 BUFx2_ASAP7_75t_R adder_buffer_1 (.A(adder_0), .Y(adder_1));
 BUFx2_ASAP7_75t_R adder_buffer_2 (.A(adder_1), .Y(adder_2));
 BUFx2_ASAP7_75t_R adder_buffer_3 (.A(adder_2), .Y(adder_3));
 BUFx2_ASAP7_75t_R adder_buffer_4 (.A(adder_3), .Y(adder_4));
 BUFx2_ASAP7_75t_R adder_buffer_5 (.A(adder_4), .Y(adder_5));
 BUFx2_ASAP7_75t_R adder_buffer_6 (.A(adder_5), .Y(adder_6));
 BUFx2_ASAP7_75t_R adder_buffer_7 (.A(adder_6), .Y(adder_7));
 BUFx2_ASAP7_75t_R adder_buffer_8 (.A(adder_7), .Y(adder_8));
 BUFx2_ASAP7_75t_R adder_buffer_9 (.A(adder_8), .Y(adder_9));
 BUFx2_ASAP7_75t_R adder_buffer_10 (.A(adder_9), .Y(adder_10));
 BUFx2_ASAP7_75t_R adder_buffer_11 (.A(adder_10), .Y(adder_11));
 BUFx2_ASAP7_75t_R adder_buffer_12 (.A(adder_11), .Y(adder_12));
 BUFx2_ASAP7_75t_R adder_buffer_13 (.A(adder_12), .Y(adder_13));
 BUFx2_ASAP7_75t_R adder_buffer_14 (.A(adder_13), .Y(adder_14));
 BUFx2_ASAP7_75t_R adder_buffer_15 (.A(adder_14), .Y(adder_15));
 BUFx2_ASAP7_75t_R adder_buffer_16 (.A(adder_15), .Y(adder_16));
 BUFx2_ASAP7_75t_R adder_buffer_17 (.A(adder_16), .Y(adder_17));
 BUFx2_ASAP7_75t_R adder_buffer_18 (.A(adder_17), .Y(adder_18));
 BUFx2_ASAP7_75t_R adder_buffer_19 (.A(adder_18), .Y(adder_19));
 BUFx2_ASAP7_75t_R adder_buffer_20 (.A(adder_19), .Y(adder_20));
 BUFx2_ASAP7_75t_R adder_buffer_21 (.A(adder_20), .Y(adder_21));
 BUFx2_ASAP7_75t_R adder_buffer_22 (.A(adder_21), .Y(adder_22));
 BUFx2_ASAP7_75t_R adder_buffer_23 (.A(adder_22), .Y(adder_23));
 BUFx2_ASAP7_75t_R adder_buffer_24 (.A(adder_23), .Y(adder_24));
 BUFx2_ASAP7_75t_R adder_buffer_25 (.A(adder_24), .Y(adder_25));
 BUFx2_ASAP7_75t_R adder_buffer_26 (.A(adder_25), .Y(adder_26));
 BUFx2_ASAP7_75t_R adder_buffer_27 (.A(adder_26), .Y(adder_27));
 BUFx2_ASAP7_75t_R adder_buffer_28 (.A(adder_27), .Y(adder_28));
 BUFx2_ASAP7_75t_R adder_buffer_29 (.A(adder_28), .Y(adder_29));
 bcr_lane u_lane0 (.core_clk(core_clk), .trk_qoffset(adder_29), .trk_jump(jump_0));
 bcr_lane u_lane1 (.core_clk(core_clk), .trk_qoffset(adder_29), .trk_jump(jump_1));
 bcr_lane u_lane2 (.core_clk(core_clk), .trk_qoffset(adder_29), .trk_jump(jump_2));
 bcr_lane u_lane3 (.core_clk(core_clk), .trk_qoffset(adder_29), .trk_jump(jump_3));
endmodule
""",
    "scan_gate_tied_low.v": r"""
// Partition whose second chain sits behind a clock gate with its test enable tied low

module bcr_lane (lane_clk, core_clk, scan_en, test_mode, scan_in, scan_out);
 input lane_clk;
 input core_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire first_0;
 wire first_1;
 wire first_2;
 wire gated_clk;
 wire second_0;
 wire second_1;
 wire second_2;

 SDFHx1_ASAP7_75t_R \u_lane_rx.data_run[0]$_DFF_P_  (.CLK(lane_clk), .D(first_2), .SE(scan_en), .SI(scan_in[0]), .QN(first_0));
 SDFHx1_ASAP7_75t_R \u_lane_rx.data_run[1]$_DFF_P_  (.CLK(lane_clk), .D(first_0), .SE(scan_en), .SI(first_0), .QN(first_1));
 INVx1_ASAP7_75t_R scan_inverter (.A(first_1), .Y(first_2));
 BUFx2_ASAP7_75t_R scan_output_0 (.A(first_2), .Y(scan_out[0]));

 ICGx1_ASAP7_75t_R \u_lane_rx.g_entry[0].u_clock_gate  (.CLK(core_clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_lane_rx.g_entry[0].entry_n[0]$_DFF_P_  (.CLK(gated_clk), .D(second_2), .SE(scan_en), .SI(scan_in[1]), .QN(second_0));
 SDFHx1_ASAP7_75t_R \u_lane_rx.g_entry[0].entry_n[1]$_DFF_P_  (.CLK(gated_clk), .D(second_0), .SE(scan_en), .SI(second_0), .QN(second_1));
 SDFHx1_ASAP7_75t_R \u_lane_rx.g_entry[0].entry_n[2]$_DFF_P_  (.CLK(gated_clk), .D(second_1), .SE(scan_en), .SI(second_1), .QN(second_2));
 BUFx2_ASAP7_75t_R scan_output_1 (.A(second_2), .Y(scan_out[1]));
endmodule
""",
}


def main():
    target = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/cases")
    target.mkdir(parents=True, exist_ok=True)
    for name, text in CASES.items():
        (target / name).write_text(text[1:])
        print(f"bad inputs: wrote {target / name}")


if __name__ == "__main__":
    main()
