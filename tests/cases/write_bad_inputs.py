#!/usr/bin/env python3
# Write the bad inputs of the own checks

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from spare_layout import CLUSTER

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
    "scan_gate_test_mode.v": r"""
// Partition whose clock gate takes its test enable from test_mode, which
// shift mode also holds high, so that only the gate check can tell

module bcr_lane (lane_clk, core_clk, scan_en, test_mode, scan_in, scan_out);
 input lane_clk;
 input core_clk;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire gated_clk;
 wire enable_buffered;
 wire second_0;
 wire second_1;
 wire second_2;

 BUFx2_ASAP7_75t_R test_mode_buffer (.A(test_mode), .Y(enable_buffered));
 ICGx1_ASAP7_75t_R \u_track.u_bank_gate.u_icg  (.CLK(core_clk), .ENA(1'b0), .SE(enable_buffered), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_track.bank[0]$_DFF_P_  (.CLK(gated_clk), .D(second_2), .SE(scan_en), .SI(scan_in[0]), .QN(second_0));
 SDFHx1_ASAP7_75t_R \u_track.bank[1]$_DFF_P_  (.CLK(gated_clk), .D(second_0), .SE(scan_en), .SI(second_0), .QN(second_1));
 SDFHx1_ASAP7_75t_R \u_track.bank[2]$_DFF_P_  (.CLK(gated_clk), .D(second_1), .SE(scan_en), .SI(second_1), .QN(second_2));
 BUFx2_ASAP7_75t_R scan_output_0 (.A(second_2), .Y(scan_out[0]));
endmodule
""",
}


# Spare-cell layouts: a strip of eight rows of the partition with three
# whole clusters 26 and 28 um apart. Widths are in sites of 54 nm.
SITE = 54
ROW_HEIGHT = 270
ROW_ORIGIN = 540
ROWS = 8
ROW_SITES = 1461
WIDTHS = {
    "INVx1": 3, "INVx4": 6, "BUFx2": 5, "BUFx4": 7, "NAND2x1": 6, "NOR2x1": 6, "AND2x2": 6, "OR2x2": 6,
    "AOI21x1": 8, "OAI21x1": 8, "AO22x1": 9, "XOR2x1": 12, "XNOR2x1": 12, "ICGx1": 18, "SDFHx1": 25,
    "TIEHIx1": 3, "TIELOx1": 3, "TAPCELL": 2, "DFFHQNx1": 20, "FILLERxp5": 1, "DECAPx1": 4,
}
INPUTS = {
    "INVx1": ["A"], "INVx4": ["A"], "BUFx2": ["A"], "BUFx4": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"],
    "AND2x2": ["A", "B"], "OR2x2": ["A", "B"], "AOI21x1": ["A1", "A2", "B"], "OAI21x1": ["A1", "A2", "B"],
    "AO22x1": ["A1", "A2", "B1", "B2"], "XOR2x1": ["A", "B"], "XNOR2x1": ["A", "B"], "ICGx1": ["CLK", "ENA", "SE"],
    "SDFHx1": ["CLK", "D", "SE", "SI"], "TIEHIx1": [], "TIELOx1": [],
}
OUTPUTS = {"ICGx1": "GCLK", "SDFHx1": "QN", "TIEHIx1": "H", "TIELOx1": "L"}
CLUSTER_SITES = {"c00": 8.0, "c01": 34.0, "c02": 62.0}


class Strip:
    def __init__(self):
        self.cells = {}
        self.taken = {row: [] for row in range(ROWS)}
        self.nets = {}

    # Place a cell at the first free site from x (um) on its row
    def place(self, name, master, row, x, status="PLACED"):
        width = WIDTHS[master.split("_")[0]]
        site = max(0, round((x * 1000 - ROW_ORIGIN) / SITE))
        while any(site < end and start < site + width for start, end in self.taken[row]):
            site += 1
        if site + width > ROW_SITES:
            raise ValueError(f"{name} does not fit on row {row}")
        self.taken[row].append((site, site + width))
        self.cells[name] = (master, ROW_ORIGIN + site * SITE, ROW_ORIGIN + row * ROW_HEIGHT,
                            "N" if row % 2 == 0 else "FS", status)

    def connect(self, net, cell, pin):
        self.nets.setdefault(net, []).append((cell, pin))


def spare_strip():
    strip = Strip()

    # Taps at both row ends and every 26 um
    for row in range(ROWS):
        for x in (0.54, 26.0, 52.0, 79.3):
            strip.place(f"TAP_{row}_{round(x)}", "TAPCELL_ASAP7_75t_R", row, x, "FIXED")

    # Clusters on rows 3 and 4, inputs of the and-type gates tied high
    for cluster, x in CLUSTER_SITES.items():
        for index, (function, base) in enumerate(CLUSTER):
            name = f"spare_{cluster}_{function}"
            strip.place(name, f"{base}_ASAP7_75t_R", 3 + index % 2, x)
            for pin in INPUTS[base]:
                tie = "high" if function in ("nand2", "and2") else "low"
                strip.connect(f"spare_{cluster}_{tie}", name, pin)
        strip.nets[f"spare_{cluster}_high"].insert(0, (f"spare_{cluster}_tiehi", "H"))
        strip.nets[f"spare_{cluster}_low"].insert(0, (f"spare_{cluster}_tielo", "L"))

    # Logic columns every 4 um: nand, inverter and buffer in a chain
    strip.connect("data_in", "PIN", "data_in")
    previous = "data_in"
    for column, x in enumerate(range(2, 79, 4)):
        strip.place(f"u_logic.nand_{column}", "NAND2x1_ASAP7_75t_R", 0, x)
        strip.place(f"u_logic.inv_{column}", "INVx1_ASAP7_75t_R", 1, x)
        strip.place(f"u_logic.buf_{column}", "BUFx2_ASAP7_75t_L", 6, x)
        strip.connect(previous, f"u_logic.nand_{column}", "A")
        strip.connect("data_in", f"u_logic.nand_{column}", "B")
        strip.connect(f"u_logic.n{column}_0", f"u_logic.nand_{column}", "Y")
        strip.connect(f"u_logic.n{column}_0", f"u_logic.inv_{column}", "A")
        strip.connect(f"u_logic.n{column}_1", f"u_logic.inv_{column}", "Y")
        strip.connect(f"u_logic.n{column}_1", f"u_logic.buf_{column}", "A")
        previous = f"u_logic.n{column}_2"
        strip.connect(previous, f"u_logic.buf_{column}", "Y")
    strip.connect(previous, "PIN", "data_out")

    # core_clk: one buffer to an ungated leaf of flops and a clock gate,
    # whose gated leaf sits next to c00
    strip.connect("core_clk", "PIN", "core_clk")
    strip.place("clkbuf_core", "BUFx4_ASAP7_75t_R", 2, 40)
    strip.connect("core_clk", "clkbuf_core", "A")
    strip.connect("core_clk_leaf", "clkbuf_core", "Y")
    for index, x in enumerate(range(30, 79, 12)):
        strip.place(f"u_core.flop_{index}", "DFFHQNx1_ASAP7_75t_R", 7, x)
        strip.connect("core_clk_leaf", f"u_core.flop_{index}", "CLK")
        strip.connect(f"u_logic.n{index}_1", f"u_core.flop_{index}", "D")
    strip.place("u_core.u_icg", "ICGx1_ASAP7_75t_R", 5, 30)
    strip.connect("core_clk_leaf", "u_core.u_icg", "CLK")
    strip.connect("u_logic.n0_1", "u_core.u_icg", "ENA")
    strip.connect("u_logic.n1_1", "u_core.u_icg", "SE")
    strip.connect("gated_clk", "u_core.u_icg", "GCLK")
    for index, x in enumerate((9.0, 13.0)):
        strip.place(f"u_core.gated_flop_{index}", "DFFHQNx1_ASAP7_75t_R", 2, x)
        strip.connect("gated_clk", f"u_core.gated_flop_{index}", "CLK")
        strip.connect(f"u_logic.n{index + 2}_1", f"u_core.gated_flop_{index}", "D")

    # lane_clk: the port's own net is the leaf
    strip.connect("lane_clk", "PIN", "lane_clk")
    for index, x in enumerate((68.0, 72.0)):
        strip.place(f"u_lane.flop_{index}", "DFFHQNx1_ASAP7_75t_SL", 5, x)
        strip.connect("lane_clk", f"u_lane.flop_{index}", "CLK")
        strip.connect(f"u_logic.n{index + 4}_1", f"u_lane.flop_{index}", "D")

    # Fill, which needs no spare nearby
    for index, x in enumerate((20.0, 45.0, 75.0)):
        strip.place(f"FILLER_{index}", "FILLERxp5_ASAP7_75t_R", 2, x, "FIXED")
        strip.place(f"DECAP_{index}", "DECAPx1_ASAP7_75t_R", 6, x + 1, "FIXED")
    return strip


def write_def(strip):
    ports = {"core_clk": ("INPUT", 10000), "lane_clk": ("INPUT", 20000), "data_in": ("INPUT", 30000),
             "data_out": ("OUTPUT", 40000)}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN bcr_lane ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {2 * ROW_ORIGIN + ROW_SITES * SITE} {2 * ROW_ORIGIN + ROWS * ROW_HEIGHT} ) ;"]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {ROW_ORIGIN} {ROW_ORIGIN + row * ROW_HEIGHT} "
                     f"{'N' if row % 2 == 0 else 'FS'} DO {ROW_SITES} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(strip.cells)} ;")
    for name, (master, x, y, orient, status) in strip.cells.items():
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for port, (direction, x) in ports.items():
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M3 ( -9 -19 ) ( 9 19 ) + PLACED ( {x} 0 ) N ;")
    lines += ["END PINS", f"NETS {len(strip.nets)} ;"]
    for net, pins in strip.nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def spare_layouts():
    layouts = {"spare_good.def": write_def(spare_strip())}

    # One cluster taken out with its tie nets
    strip = spare_strip()
    for name in [name for name in strip.cells if name.startswith("spare_c01_")]:
        del strip.cells[name]
    for name in ("spare_c01_high", "spare_c01_low"):
        del strip.nets[name]
    layouts["spare_far_cell.def"] = write_def(strip)

    # One spare input left open
    strip = spare_strip()
    strip.nets["spare_c01_high"].remove(("spare_c01_nand2", "B"))
    layouts["spare_open_input.def"] = write_def(strip)

    # A metal-only change: spare_c00_nand2 drives a flop's input from two
    # logic nets, and in the bad copy one of its inputs stays tied
    for name, tied in (("spare_used.def", False), ("spare_used_tied.def", True)):
        strip = spare_strip()
        strip.nets["u_logic.n0_1"].remove(("u_core.flop_0", "D"))
        strip.nets["spare_c00_high"].remove(("spare_c00_nand2", "A"))
        strip.connect("u_logic.n0_1", "spare_c00_nand2", "A")
        if not tied:
            strip.nets["spare_c00_high"].remove(("spare_c00_nand2", "B"))
            strip.connect("u_logic.n1_1", "spare_c00_nand2", "B")
        strip.connect("metal_used_out", "spare_c00_nand2", "Y")
        strip.connect("metal_used_out", "u_core.flop_0", "D")
        layouts[name] = write_def(strip)
    layouts["spare_used.tsv"] = "gate\tfunction\tspare\ncheck\tnand2\tspare_c00_nand2\n"

    # The spare stage's targets: the strip before the stage, the targets
    # of its plan, and a copy in which the stage moved a cell of the start
    strip = spare_strip()
    for name in [name for name in strip.cells if name.startswith("spare_")]:
        del strip.cells[name]
    for name in [name for name in strip.nets if name.startswith("spare_")]:
        del strip.nets[name]
    layouts["spare_start.def"] = write_def(strip)
    strip = spare_strip()
    master, x, y, orient, status = strip.cells["u_logic.nand_3"]
    strip.cells["u_logic.nand_3"] = (master, x + SITE, y, orient, status)
    layouts["spare_moved.def"] = write_def(strip)
    clusters = len(CLUSTER_SITES)
    layouts["spare_targets.toml"] = "".join(
        f"[[goal]]\nfigure = \"{figure}\"\nmax = {limit}\n\n" for figure, limit in (
            ("cells_added", clusters * len(CLUSTER)), ("cells_removed", 0), ("cells_moved", 0),
            ("cells_resized", 0), ("nets_rerouted", 2 * clusters)))
    return layouts


# Partition with one chain of two flops and a whole spare cluster beside
# it, whose dff0 clock is either tied or on core_clk
def spare_netlist(live_clock):
    lines = [f"// Partition with a spare cluster whose dff0 clock is {'on core_clk' if live_clock else 'tied'}", "",
             "module bcr_lane (lane_clk, core_clk, scan_en, test_mode, scan_in, scan_out);",
             " input lane_clk;", " input core_clk;", " input scan_en;", " input test_mode;",
             " input [0:0] scan_in;", " output [0:0] scan_out;", " wire chain_0;", " wire chain_1;",
             " wire spare_c00_high;", " wire spare_c00_low;", "",
             " SDFHx1_ASAP7_75t_R \\u_lane_rx.data_run[0]$_DFF_P_  (.CLK(core_clk), .D(chain_1), .SE(scan_en), "
             ".SI(scan_in[0]), .QN(chain_0));",
             " SDFHx1_ASAP7_75t_R \\u_lane_rx.data_run[1]$_DFF_P_  (.CLK(core_clk), .D(chain_0), .SE(scan_en), "
             ".SI(chain_0), .QN(chain_1));",
             " BUFx2_ASAP7_75t_R scan_output_0 (.A(chain_1), .Y(scan_out[0]));", ""]
    for function, base in CLUSTER:
        tie = "spare_c00_high" if function in ("nand2", "and2") else "spare_c00_low"
        pins = [f".{pin}({'core_clk' if live_clock and function == 'dff0' and pin == 'CLK' else tie})"
                for pin in INPUTS[base]]
        output = OUTPUTS.get(base, "Y")
        tied = {"tiehi": "spare_c00_high", "tielo": "spare_c00_low"}
        pins.append(f".{output}({tied.get(function, '')})")
        lines.append(f" {base}_ASAP7_75t_R spare_c00_{function} ({', '.join(pins)});")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# The long-branch partition with two spare flops: one whose clock and
# scan enable are tied, and one whose clock hangs on a data net
def clock_spare_untied():
    text = CASES["clock_long_branch.v"][1:]
    text = text.replace("// Partition with one lane_clk register behind a long branch",
                        "// Partition with a tied spare flop and a spare flop clocked from a data net")
    spares = """ TIELOx1_ASAP7_75t_R spare_c00_tielo (.L(spare_c00_low));
 SDFHx1_ASAP7_75t_R spare_c00_dff0 (.CLK(spare_c00_low), .D(spare_c00_low), .SE(spare_c00_low), .SI(spare_c00_low), .QN());
 SDFHx1_ASAP7_75t_R spare_c00_dff1 (.CLK(near_q), .D(spare_c00_low), .SE(spare_c00_low), .SI(spare_c00_low), .QN());
endmodule
"""
    text = text.replace(" wire core_q;\n", " wire core_q;\n wire spare_c00_low;\n")
    return text.replace("endmodule\n", spares)


# Two abstracts of a small partition: the same pins, and a copy in which
# one pin moved by a track
def abstract(moved):
    pins = []
    for index, name in enumerate(("core_clk", "lane_word[0]", "lane_word[1]", "fec_valid")):
        x = 10.0 + 0.144 * index + (0.144 if moved and name == "lane_word[1]" else 0.0)
        direction = "OUTPUT" if name.startswith("fec") else "INPUT"
        pins.append(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n"
                    f"      LAYER M4 ;\n        RECT {x:.3f} 0.000 {x + 0.024:.3f} 0.216 ;\n    END\n  END {name}\n")
    return ("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\nMACRO bcr_lane\n  CLASS BLOCK ;\n"
            "  ORIGIN 0 0 ;\n  SIZE 50.112 BY 178.200 ;\n" + "".join(pins) +
            "  OBS\n    LAYER M1 ;\n      RECT 0 0 50.112 178.2 ;\n  END\nEND bcr_lane\n\nEND LIBRARY\n")


def main():
    target = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/cases")
    target.mkdir(parents=True, exist_ok=True)
    cases = {name: text[1:] for name, text in CASES.items()}
    cases.update(spare_layouts())
    cases["lef_pins.lef"] = abstract(False)
    cases["lef_pin_moved.lef"] = abstract(True)
    cases["scan_spare_tied.v"] = spare_netlist(live_clock=False)
    cases["scan_spare_live_clock.v"] = spare_netlist(live_clock=True)
    cases["clock_spare_untied.v"] = clock_spare_untied()
    for name, text in cases.items():
        (target / name).write_text(text)
        print(f"bad inputs: wrote {target / name}")


if __name__ == "__main__":
    main()
