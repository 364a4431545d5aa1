#!/usr/bin/env python3
"""Writes the clock_inverted case: three inverters shared by every sink, then two inverting branches,
one of them also feeding a clock gate and the flop behind it."""
from pathlib import Path

HERE = Path(__file__).resolve().parent

CELLS = [
    ("sg13g2_inv_1", "clock_shared_1", {"A": "clk_core", "Y": "shared_1"}),
    ("sg13g2_inv_1", "clock_shared_2", {"A": "shared_1", "Y": "shared_2"}),
    ("sg13g2_inv_1", "clock_shared_3", {"A": "shared_2", "Y": "shared_3"}),
    ("sg13g2_inv_1", "clock_branch_a", {"A": "shared_3", "Y": "branch_a"}),
    ("sg13g2_inv_1", "clock_branch_b", {"A": "shared_3", "Y": "branch_b"}),
    ("sg13g2_slgcp_1", "u_replay_gate.u_cell", {"CLK": "branch_a", "GATE": "1'b1", "SCE": "1'b0", "GCLK": "gated"}),
    ("sg13g2_dfrbpq_1", "early_flop", {"CLK": "branch_a", "D": "d", "RESET_B": "1'b1", "Q": "early_q"}),
    ("sg13g2_dfrbpq_1", "late_flop", {"CLK": "branch_b", "D": "d", "RESET_B": "1'b1", "Q": "late_q"}),
    ("sg13g2_dfrbpq_1", "gated_flop", {"CLK": "gated", "D": "d", "RESET_B": "1'b1", "Q": "gated_q"}),
]
OUTPUTS = {"Y", "X", "Q", "GCLK"}
PORTS = ["clk_core", "d", "early_q", "late_q", "gated_q"]


def netlist():
    lines = ["// Written by generate.py", f"module rxbf_quad ({', '.join(PORTS)});", "  input clk_core;",
             "  input d;", "  output early_q;", "  output late_q;", "  output gated_q;", ""]
    wires = sorted({net for _, _, pins in CELLS for net in pins.values() if net not in PORTS and "'" not in net})
    lines += [f"  wire {name};" for name in wires]
    lines.append("")
    for cell, name, pins in CELLS:
        escaped = f"\\{name} " if "." in name else name
        lines.append(f"  {cell} {escaped} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef():
    lines = ["// Written by generate.py", '*SPEF "IEEE 1481-1998"', '*DESIGN "rxbf_quad"', '*DATE "0"',
             '*VENDOR "case"', '*PROGRAM "case"', '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
             "*L_UNIT 1 HENRY", ""]
    nets = {}
    for _, name, pins in CELLS:
        for pin, net in pins.items():
            if "'" in net:
                continue
            entry = nets.setdefault(net, {"driver": None, "loads": []})
            if pin in OUTPUTS:
                entry["driver"] = f"*I {name}:{pin} O"
            else:
                entry["loads"].append(f"*I {name}:{pin} I")
    for port in PORTS:
        entry = nets.setdefault(port, {"driver": None, "loads": []})
        if port in ("clk_core", "d"):
            entry["driver"] = f"*P {port} I"
        else:
            entry["loads"].append(f"*P {port} O")
    for net, entry in nets.items():
        start = net if entry["driver"].startswith("*P") else entry["driver"].split()[1]
        lines += [f"*D_NET {net} 0.004", "*CONN", entry["driver"], *entry["loads"], "*CAP", f"1 {start} 0.004", "*RES"]
        ends = [load.split()[1] for load in entry["loads"]]
        lines += [f"{number} {start} {end} 20" for number, end in enumerate(ends, start=1)]
        lines += ["*END", ""]
    return "\n".join(lines)


if __name__ == "__main__":
    (HERE / "layout").mkdir(exist_ok=True)
    (HERE / "parasitics").mkdir(exist_ok=True)
    (HERE / "layout" / "final.v").write_text(netlist())
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        (HERE / "parasitics" / f"{corner}.spef").write_text(spef())
