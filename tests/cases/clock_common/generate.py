#!/usr/bin/env python3
"""Writes the clock_common case: two flops behind one chain of twelve buffers."""
from pathlib import Path

HERE = Path(__file__).resolve().parent
STAGES = 12


def netlist():
    lines = ["// Written by generate.py", "module rxbf_quad (clk_core, d, early_q, late_q);", "  input clk_core;",
             "  input d;", "  output early_q;", "  output late_q;", ""]
    lines += [f"  wire shared_{index};" for index in range(1, STAGES + 1)]
    lines.append("")
    source = "clk_core"
    for index in range(1, STAGES + 1):
        lines.append(f"  sg13g2_buf_1 clock_shared_{index} (.A({source}), .X(shared_{index}));")
        source = f"shared_{index}"
    lines.append(f"  sg13g2_dfrbpq_1 early_flop (.CLK({source}), .D(d), .RESET_B(1'b1), .Q(early_q));")
    lines.append(f"  sg13g2_dfrbpq_1 late_flop (.CLK({source}), .D(d), .RESET_B(1'b1), .Q(late_q));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def net(name, driver, loads):
    lines = [f"*D_NET {name} 0.004", "*CONN", driver]
    lines += [f"*I {load} I" for load in loads]
    lines += ["*CAP", f"1 {name if driver.startswith('*P') else driver.split()[1]} 0.004", "*RES"]
    start = name if driver.startswith("*P") else driver.split()[1]
    lines += [f"{number} {start} {load} 20" for number, load in enumerate(loads, start=1)]
    lines += ["*END", ""]
    return lines


def spef():
    lines = ["// Written by generate.py", '*SPEF "IEEE 1481-1998"', '*DESIGN "rxbf_quad"', '*DATE "0"',
             '*VENDOR "case"', '*PROGRAM "case"', '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
             "*L_UNIT 1 HENRY", ""]
    lines += net("clk_core", "*P clk_core I", ["clock_shared_1:A"])
    for index in range(1, STAGES):
        lines += net(f"shared_{index}", f"*I clock_shared_{index}:X O", [f"clock_shared_{index + 1}:A"])
    lines += net(f"shared_{STAGES}", f"*I clock_shared_{STAGES}:X O", ["early_flop:CLK", "late_flop:CLK"])
    lines += net("d", "*P d I", ["early_flop:D", "late_flop:D"])
    for flop, port in (("early_flop", "early_q"), ("late_flop", "late_q")):
        lines += [f"*D_NET {port} 0.004", "*CONN", f"*P {port} O", f"*I {flop}:Q O", "*CAP", f"1 {flop}:Q 0.004",
                  "*RES", f"1 {flop}:Q {port} 20", "*END", ""]
    return "\n".join(lines)


if __name__ == "__main__":
    (HERE / "layout").mkdir(exist_ok=True)
    (HERE / "parasitics").mkdir(exist_ok=True)
    (HERE / "layout" / "final.v").write_text(netlist())
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        (HERE / "parasitics" / f"{corner}.spef").write_text(spef())
