#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import liberty
import netlists
import verilog_netlist

DEFAULT_GATES = ["u_record_gate", "u_replay_gate", "u_apply_gate"]


def classify(flat, cells, gate_patterns):
    drivers = {}
    for path, master, pins in flat.cells:
        cell = cells.get(master)
        if cell is None:
            continue
        for pin in cell.outputs():
            for bit in pins.get(pin.name, []):
                drivers[flat.find(bit)] = (path, cell, pins)

    inputs = {flat.find(bit) for name, direction in flat.top.directions.items()
              if direction in ("input", "inout") for bit in flat.top.bits(name)}
    gate_match = re.compile(r"(^|[./])(" + "|".join(re.escape(name) for name in gate_patterns)
                            + r")([./]|$)")

    results = []
    for path, master, pins in flat.cells:
        cell = cells.get(master)
        if cell is None or not cell.flop:
            continue
        clock_pin = cell.flop_group.attributes.get("clocked_on", "").strip("!() ")
        bits = pins.get(clock_pin, [])
        net = flat.find(bits[0]) if bits else None
        gates = []
        root = None
        for _ in range(64):
            if net is None:
                root = "unconnected"
                break
            if net in inputs:
                root = net
                break
            driver = drivers.get(net)
            if driver is None:
                root = "constant" if net.startswith("'") else "undriven"
                break
            driver_path, driver_cell, driver_pins = driver
            if driver_cell.clock_gate:
                gates.append(driver_path)
                source = driver_cell.clock_pins()[0]
            else:
                source = driver_cell.buffer_input()
                if source is None:
                    root = f"logic at {driver_path}"
                    break
            source_bits = driver_pins.get(source, [])
            net = flat.find(source_bits[0]) if source_bits else None
        else:
            root = "loop"
        regional = [gate for gate in gates if gate_match.search(gate)]
        results.append((path, root, gates, regional[-1] if regional else None))
    return results


def gate_wrapper(gate, gate_patterns):
    for name in gate_patterns:
        if re.search(r"(^|[./])" + re.escape(name) + r"([./]|$)", gate):
            return name
    return gate


def main():
    parser = argparse.ArgumentParser(
        description="Share of flops clocked through a regional clock gate.")
    parser.add_argument("netlist", nargs="?", type=Path,
                        help="netlist to read; the newest synthesized or final one under build/ by default")
    parser.add_argument("--top", default="rxbf_quad")
    parser.add_argument("--liberty", type=Path, action="append",
                        help="standard-cell Liberty, for the flops, buffers and gating cells")
    parser.add_argument("--gate", action="append",
                        help="instance name of a regional gate wrapper (default: the record, "
                             "replay and apply gates)")
    parser.add_argument("--min", type=float, default=85.0, help="lowest passing share in percent")
    args = parser.parse_args()

    netlist = args.netlist or netlists.latest_netlist(args.top)
    if netlist is None:
        print(f"FAIL: no netlist of {args.top} under build/")
        return 1
    gate_patterns = args.gate or DEFAULT_GATES

    cells = {}
    try:
        for path in args.liberty or [liberty.default_stdcell_liberty()]:
            cells.update(liberty.cells_of(path))
    except OSError as error:
        print(f"FAIL: cannot read the Liberty file: {error}")
        return 1
    if not cells:
        print("FAIL: the Liberty files hold no cells")
        return 1

    try:
        flat = verilog_netlist.Flat(verilog_netlist.read(netlist), args.top)
    except (OSError, verilog_netlist.NetlistError) as error:
        print(f"FAIL: cannot read {netlist}: {error}")
        return 1

    results = classify(flat, cells, gate_patterns)
    print(f"netlist {netlist}")
    if not results:
        print(f"FAIL: no flops in {args.top}")
        return 1

    # PER CLOCK
    per_clock = defaultdict(Counter)
    per_gate = Counter()
    ungated_blocks = Counter()
    for path, root, gates, regional in results:
        per_clock[root]["flops"] += 1
        if regional:
            per_clock[root]["regional"] += 1
            per_gate[gate_wrapper(regional, gate_patterns)] += 1
        else:
            per_clock[root]["other gate" if gates else "ungated"] += 1
            ungated_blocks[path.split(".")[0].split("/")[0]] += 1

    print(f"{'clock':<24} {'flops':>7} {'regional':>9} {'share':>7}")
    for root in sorted(per_clock, key=lambda name: -per_clock[name]["flops"]):
        counts = per_clock[root]
        share = 100.0 * counts["regional"] / counts["flops"]
        print(f"{root:<24} {counts['flops']:>7} {counts['regional']:>9} {share:>6.1f}%")

    # PER GATE
    for gate in gate_patterns:
        print(f"behind {gate}: {per_gate[gate]}")
    other = sum(counts["other gate"] for counts in per_clock.values())
    if other:
        print(f"behind other gates only: {other}")
    for block, count in ungated_blocks.most_common():
        print(f"outside the regional gates in {block}: {count}")

    # TOTAL
    total = len(results)
    regional_total = sum(counts["regional"] for counts in per_clock.values())
    share = 100.0 * regional_total / total
    verdict = "PASS" if share >= args.min else "FAIL"
    print(f"total {regional_total} of {total} flops behind a regional gate, {share:.1f}% "
          f"(at least {args.min:.0f}%): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
