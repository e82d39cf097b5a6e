#!/usr/bin/env python3
import argparse
import os

PREFIX = "sky130_fd_sc_hd__"
NOTE = "written by generate.py in tests/cases/eco_metal"
UNITS = 1000
ROW = 2.72
SITE = 0.46
DIE = (320.0, 160.0)

# cell widths in um, from the standard-cell LEF
WIDTHS = {
    "inv_1": 1.38, "buf_2": 1.84, "buf_4": 2.76, "nand2_1": 1.38, "nand2_4": 4.14, "nor2_1": 1.38,
    "and2_1": 2.30, "or2_1": 2.30, "xor2_1": 3.22, "xnor2_1": 3.22, "mux2_1": 4.14, "a21oi_1": 1.84,
    "o21ai_1": 1.84, "a22o_1": 3.22, "a22oi_1": 2.76, "sdfrtp_1": 11.50, "sdfxtp_1": 9.66, "conb_1": 1.38,
    "diode_2": 0.92, "tapvpwrvgnd_1": 0.46, "decap_4": 1.84,
}

# planned group mix, by row of the group
GROUP_ROWS = [
    [("sdfrtp", "sdfrtp_1"), ("sdfrtp", "sdfrtp_1")],
    [("inv", "inv_1"), ("inv", "inv_1"), ("buf", "buf_2"), ("buf", "buf_4"), ("nand2", "nand2_1"),
     ("nand2", "nand2_1"), ("nand2", "nand2_1"), ("nor2", "nor2_1"), ("and2", "and2_1"), ("or2", "or2_1"),
     ("tie", "conb_1"), ("tie", "conb_1")],
    [("xor2", "xor2_1"), ("xnor2", "xnor2_1"), ("mux2", "mux2_1"), ("a21oi", "a21oi_1"), ("o21ai", "o21ai_1"),
     ("a22o", "a22o_1"), ("a22o", "a22o_1"), ("a22oi", "a22oi_1"), ("tie", "conb_1"), ("tie", "conb_1")],
]
GROUPS = [(80.0, 40.0), (240.0, 40.0), (80.0, 120.0), (240.0, 120.0)]
TIE_LOADS = 16
INPUT_PINS = {
    "inv_1": ["A"], "buf_2": ["A"], "buf_4": ["A"], "nand2_1": ["A", "B"], "nor2_1": ["A", "B"],
    "and2_1": ["A", "B"], "or2_1": ["A", "B"], "xor2_1": ["A", "B"], "xnor2_1": ["A", "B"],
    "mux2_1": ["A0", "A1", "S"], "a21oi_1": ["A1", "A2", "B1"], "o21ai_1": ["A1", "A2", "B1"],
    "a22o_1": ["A1", "A2", "B1", "B2"], "a22oi_1": ["A1", "A2", "B1", "B2"],
    "sdfrtp_1": ["CLK", "D", "SCD", "SCE", "RESET_B"],
}

# an earlier fix took this spare, so it is no longer free
EARLIER_FIX = ("spare_g000_nand2_1", {"A": "b", "B": "c", "Y": "_6_"})

INPUTS = [("a", (0.0, 30.0)), ("b", (0.0, 35.0)), ("c", (0.0, 40.0)), ("d", (0.0, 130.0)), ("e", (0.0, 140.0)),
          ("f", (0.0, 25.0)), ("g", (0.0, 45.0)), ("k", (320.0, 30.0)), ("m", (60.0, 160.0)), ("n", (60.0, 0.0)),
          ("clk", (120.0, 0.0)), ("clock_slow", (40.0, 0.0)), ("rst_n", (160.0, 0.0)), ("scan_en", (140.0, 0.0)),
          ("scan_in", (180.0, 0.0))]
OUTPUTS = [("y", (320.0, 60.0)), ("z", (320.0, 140.0)), ("w", (320.0, 22.0)), ("v", (0.0, 5.0))]

# standing logic: name, master, pins, lower-left place in um
STANDING = [
    ("_10_", "nand2_4", {"A": "a", "B": "b", "Y": "_0_"}, (30.0, 30.0)),
    ("reset_left", "buf_4", {"A": "rst_n", "X": "rst_left"}, (92.0, 14.0)),
    ("reset_right", "buf_4", {"A": "rst_n", "X": "rst_right"}, (228.0, 14.0)),
    ("r1$_DFF_PN0_", "sdfrtp_1", {"D": "_0_", "Q": "r1", "RESET_B": "rst_left", "CLK": "clk", "SCD": "scan_in",
                                  "SCE": "scan_en"}, (40.0, 30.0)),
    ("rebuffer1", "buf_4", {"A": "r1", "X": "net1"}, (88.0, 46.0)),
    ("_11_", "xor2_1", {"A": "net1", "B": "c", "X": "_1_"}, (94.0, 50.0)),
    ("ANTENNA_1", "diode_2", {"DIODE": "_1_"}, (98.0, 50.0)),
    ("r2$_DFF_P_", "sdfxtp_1", {"D": "_1_", "Q": "r2", "CLK": "clk", "SCD": "r1", "SCE": "scan_en"}, (100.0, 50.0)),
    ("_12_", "o21ai_1", {"A1": "r1", "A2": "r2", "B1": "_6_", "Y": "_2_"}, (112.0, 56.0)),
    ("_13_", "buf_2", {"A": "_2_", "X": "y"}, (200.0, 60.0)),
    ("_16_", "nor2_1", {"A": "c", "B": "d", "Y": "_3_"}, (28.0, 100.0)),
    ("r5$_DFF_PN0_", "sdfrtp_1", {"D": "_3_", "Q": "r5", "RESET_B": "rst_left", "CLK": "clk", "SCD": "r2",
                                  "SCE": "scan_en"}, (14.0, 100.0)),
    ("_14_", "and2_1", {"A": "d", "B": "e", "X": "_4_"}, (168.0, 130.0)),
    ("r6$_DFF_PN0_", "sdfrtp_1", {"D": "_4_", "Q": "r6", "RESET_B": "rst_right", "CLK": "clk", "SCD": "r5",
                                  "SCE": "scan_en"}, (186.0, 138.0)),
    ("_15_", "or2_1", {"A": "r6", "B": "r5", "X": "_5_"}, (250.0, 140.0)),
    ("_17_", "buf_2", {"A": "_5_", "X": "z"}, (300.0, 140.0)),
    ("r9$_DFF_PN0_", "sdfrtp_1", {"D": "k", "Q": "r9", "RESET_B": "rst_right", "CLK": "clk", "SCD": "r6",
                                  "SCE": "scan_en"}, (250.0, 30.0)),
    ("_18_", "buf_2", {"A": "r9", "X": "w"}, (300.0, 22.0)),
    ("r10$_DFF_P_", "sdfxtp_1", {"D": "g", "Q": "r10", "CLK": "clock_slow", "SCD": "r9", "SCE": "scan_en"},
     (20.0, 14.0)),
    ("_19_", "buf_2", {"A": "r10", "X": "v"}, (8.0, 6.0)),
]
PHYSICAL = [("TAP_1", "tapvpwrvgnd_1", (10.12, 29.92)), ("TAP_2", "tapvpwrvgnd_1", (160.08, 29.92)),
            ("TAP_3", "tapvpwrvgnd_1", (10.12, 119.68)), ("DECAP_1", "decap_4", (150.0, 100.64))]

# the patched designs as synthesis writes them: name, master, pins
UNCHANGED_LOGIC = [
    ("_20_", "nand2_1", {"A": "b", "B": "a", "Y": "_0_"}),
    ("r1$_DFF_PN0_", "dfrtp_1", {"CLK": "clk", "D": "_0_", "RESET_B": "rst_n", "Q": "r1"}),
    ("r2$_DFF_P_", "dfxtp_1", {"CLK": "clk", "D": "_1_", "Q": "r2"}),
    ("_30_", "nand2_1", {"A": "b", "B": "c", "Y": "_6_"}),
    ("_24_", "o21ai_1", {"A1": "r1", "A2": "r2", "B1": "_6_", "Y": "_2_"}),
    ("_25_", "buf_2", {"A": "_2_", "X": "y"}),
    ("r5$_DFF_PN0_", "dfrtp_1", {"CLK": "clk", "D": "_3_", "RESET_B": "rst_n", "Q": "r5"}),
    ("_26_", "and2_1", {"A": "d", "B": "e", "X": "_4_"}),
    ("r6$_DFF_PN0_", "dfrtp_1", {"CLK": "clk", "D": "_4_", "RESET_B": "rst_n", "Q": "r6"}),
    ("_27_", "or2_1", {"A": "r6", "B": "r5", "X": "_5_"}),
    ("_28_", "buf_2", {"A": "_5_", "X": "z"}),
    ("r9$_DFF_PN0_", "dfrtp_1", {"CLK": "clk", "D": "k", "RESET_B": "rst_n", "Q": "r9"}),
    ("_29_", "buf_2", {"A": "r9", "X": "w"}),
    ("r10$_DFF_P_", "dfxtp_1", {"CLK": "clock_slow", "D": "g", "Q": "r10"}),
    ("_34_", "buf_2", {"A": "r10", "X": "v"}),
]
OLD_R5_D = ("_22_", "nor2_1", {"A": "c", "B": "d", "Y": "_3_"})

# (a) a221o onto a composition, two new flops, r2 behind a new xor2, an xor2
# of a south and a north port that reaches the north one through a spare
# buffer, and r5 on the far and2 of r6, a standing net longer than the distance
PATCH_MAPS = [
    ("_31_", "a221o_1", {"A1": "a", "A2": "r1", "B1": "b", "B2": "c", "C1": "r2", "X": "_7_"}),
    ("r3$_DFF_PN0_", "dfrtp_1", {"CLK": "clk", "D": "_7_", "RESET_B": "rst_n", "Q": "r3"}),
    ("_35_", "xor2_1", {"A": "n", "B": "m", "X": "_9_"}),
    ("_32_", "nand2_2", {"A": "r3", "B": "_9_", "Y": "_8_"}),
    ("r4$_DFF_P_", "dfxtp_1", {"CLK": "clk", "D": "_8_", "Q": "r4"}),
    ("_33_", "xor2_1", {"A": "r1", "B": "r4", "X": "_1_"}),
]
# (b) r2 behind an xor2 of two new flops, one by a west port in group 0 and one
# by an east port in group 1, 160 um apart
PATCH_XOR = [
    ("r3$_DFF_PN0_", "dfrtp_1", {"CLK": "clk", "D": "a", "RESET_B": "rst_n", "Q": "r3"}),
    ("r8$_DFF_PN0_", "dfrtp_1", {"CLK": "clk", "D": "k", "RESET_B": "rst_n", "Q": "r8"}),
    ("_45_", "xor2_1", {"A": "r3", "B": "r8", "X": "_1_"}),
]
# (c) three new flops on the slow clock, whose only standing register is at
# the corner that group 0 and its two spare flops serve
PATCH_FLOPS = [
    ("r3$_DFF_PN0_", "dfrtp_1", {"CLK": "clock_slow", "D": "a", "RESET_B": "rst_n", "Q": "r3"}),
    ("r4$_DFF_PN0_", "dfrtp_1", {"CLK": "clock_slow", "D": "b", "RESET_B": "rst_n", "Q": "r4"}),
    ("r7$_DFF_PN0_", "dfrtp_1", {"CLK": "clock_slow", "D": "f", "RESET_B": "rst_n", "Q": "r7"}),
    ("_50_", "o21ai_1", {"A1": "r3", "A2": "r4", "B1": "r7", "Y": "_1_"}),
]
PATCHES = {
    "patched_maps.v": PATCH_MAPS,
    "patched_xor.v": PATCH_XOR + [OLD_R5_D],
    "patched_flops.v": PATCH_FLOPS + [OLD_R5_D],
}
R5_ON_AND2 = {"patched_maps.v"}


def snap(value, step):
    return round(round(value / step) * step, 2)


def spare_groups():
    """(instances with places, {tie net: loads}) of every spare group."""
    cells = []
    for number, (x_centre, y_centre) in enumerate(GROUPS):
        counts = {}
        group = []
        for row, members in enumerate(GROUP_ROWS):
            width = sum(WIDTHS[master] for _, master in members)
            x = snap(x_centre - width / 2, SITE)
            y = snap(y_centre - ROW / 2 + (row - 1) * ROW, ROW)
            for function, master in members:
                counts[function] = counts.get(function, 0) + 1
                name = "spare_g%03d_%s_%d" % (number, function, counts[function])
                group.append([name, master, {}, (x, y)])
                x = round(x + WIDTHS[master], 2)
        ties = [cell for cell in group if cell[1] == "conb_1"]
        for index, tie in enumerate(ties, 1):
            tie[2] = {"LO": "spare_g%03d_lo_%d" % (number, index), "HI": "spare_g%03d_hi_%d" % (number, index)}
        low = [0] * len(ties)
        for cell in group:
            if cell[1] == "conb_1":
                continue
            if cell[0] == EARLIER_FIX[0]:
                cell[2] = dict(EARLIER_FIX[1])
                continue
            for pin in INPUT_PINS[cell[1]]:
                if pin == "RESET_B":
                    cell[2][pin] = "spare_g%03d_hi_1" % number
                    continue
                tie = next(index for index, count in enumerate(low) if count < TIE_LOADS)
                low[tie] += 1
                cell[2][pin] = "spare_g%03d_lo_%d" % (number, tie + 1)
        cells += group
    return cells


def verilog_name(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else "\\%s " % name


def write_netlist(path, cells):
    ports = [name for name, _ in INPUTS + OUTPUTS]
    nets = sorted({net for _, _, pins, *_ in cells for net in pins.values()} - set(ports))
    lines = ["// " + NOTE, "module base (%s);" % ",\n    ".join(ports)]
    lines += [" input %s;" % name for name, _ in INPUTS]
    lines += [" output %s;" % name for name, _ in OUTPUTS]
    lines += [""] + [" wire %s;" % verilog_name(net) for net in nets] + [""]
    for name, master, pins, *_ in cells:
        connections = ",\n    ".join(".%s(%s)" % (pin, verilog_name(net)) for pin, net in pins.items())
        lines.append(" %s%s %s (%s);" % (PREFIX, master, verilog_name(name), connections))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def units(value):
    return int(round(value * UNITS))


def write_def(path, cells):
    lines = ["# " + NOTE, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN base ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS, "DIEAREA ( 0 0 ) ( %d %d ) ;" % tuple(units(value) for value in DIE)]
    rows = int(DIE[1] // ROW)
    sites = int(DIE[0] // SITE)
    for row in range(rows):
        lines.append("ROW ROW_%d unithd 0 %d %s DO %d BY 1 STEP %d 0 ;" % (
            row, units(row * ROW), "N" if row % 2 == 0 else "FS", sites, units(SITE)))
    placed = [(name, master, place) for name, master, _, place in cells] + PHYSICAL
    lines.append("COMPONENTS %d ;" % len(placed))
    for name, master, (x, y) in placed:
        orientation = "N" if round(y / ROW) % 2 == 0 else "FS"
        lines.append("    - %s %s%s + PLACED ( %d %d ) %s ;" % (name, PREFIX, master, units(x), units(y), orientation))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(INPUTS + OUTPUTS))
    for (name, (x, y)), direction in [(port, "INPUT") for port in INPUTS] + [(port, "OUTPUT") for port in OUTPUTS]:
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
        lines.append("      + PORT")
        lines.append("        + LAYER met3 ( -300 -300 ) ( 300 300 )")
        lines.append("        + FIXED ( %d %d ) N ;" % (units(x), units(y)))
    lines.append("END PINS")
    nets = {}
    for name, _, pins, _ in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append("( %s %s )" % (name, pin))
    lines.append("NETS %d ;" % len(nets))
    ports = {name for name, _ in INPUTS + OUTPUTS}
    for net in sorted(nets):
        pins = (["( PIN %s )" % net] if net in ports else []) + nets[net]
        lines.append("    - %s %s + USE SIGNAL ;" % (net, " ".join(pins)))
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="writes the metal-only ECO case")
    parser.add_argument("--folder", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()
    routed = [(name, master, pins, (snap(x, SITE), snap(y, ROW))) for name, master, pins, (x, y) in STANDING]
    routed += spare_groups()
    write_netlist(os.path.join(args.folder, "routed.v"), routed)
    write_def(os.path.join(args.folder, "base.def"), routed)
    for file_name, patch in sorted(PATCHES.items()):
        logic = [cell for cell in UNCHANGED_LOGIC if file_name not in R5_ON_AND2 or cell[0] != "r5$_DFF_PN0_"]
        if file_name in R5_ON_AND2:
            logic.append(("r5$_DFF_PN0_", "dfrtp_1", {"CLK": "clk", "D": "_4_", "RESET_B": "rst_n", "Q": "r5"}))
        write_netlist(os.path.join(args.folder, file_name), logic + patch)


if __name__ == "__main__":
    main()
