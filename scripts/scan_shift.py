#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import levels

BENCH = levels.REPOSITORY / "tb" / "scan_shift_tb.sv"
SRAM_MODELS = levels.KIT / "sg13g2_sram" / "verilog"
RESULTS = levels.REPOSITORY / "build" / "layout" / "results" / "ihp-sg13g2"
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


class ScanError(Exception):
    pass


def ports(text, module):
    """Direction and width of each port of the module, from its declarations."""
    match = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise ScanError(f"the netlist has no module {module}")
    found = {}
    for direction, high, low, names in DECLARATION.findall(match.group(1)):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            found[name.strip()] = (direction, width)
    if not found:
        raise ScanError(f"module {module} declares no ports")
    return found


def instances(text, design, module):
    """Names of the instances of module in the design's netlist."""
    match = re.search(r"^\s*module\s+" + re.escape(design) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise ScanError(f"the netlist has no module {design}")
    return re.findall(r"^\s*" + re.escape(module) + r"\s+(\S+)\s*\(", match.group(1), re.M)


def check_segments(path, chain, partition_chains):
    """The length of a chain that passes through partitions: its top flops and each partition chain."""
    index = chain["index"]
    segments = chain["segments"]
    if len(segments) < 3 or "top" not in segments[0] or "top" not in segments[-1]:
        raise ScanError(f"{path}: chain {index} does not begin and end in the top")
    top = sum(segment["top"] for segment in segments if "top" in segment)
    if top != len(chain["flops"]):
        raise ScanError(f"{path}: chain {index} gives {top} top flops in its segments for {len(chain['flops'])}")
    length = top
    passed = []
    for segment in segments[1:-1]:
        if "top" in segment:
            raise ScanError(f"{path}: chain {index} returns to the top between partitions")
        name, number = segment["instance"], segment["chain"]
        if partition_chains is None:
            raise ScanError(f"{path}: chain {index} passes {name} chain {number}, and no partition chains were given")
        if number not in partition_chains:
            raise ScanError(f"{path}: chain {index} passes {name} chain {number}, which the partition does not have")
        own = partition_chains[number]
        if segment["length"] != own["length"]:
            raise ScanError(f"{path}: chain {index} counts {name} chain {number} as {segment['length']} flops, "
                            f"the partition as {own['length']}")
        if own["clock"] != chain["clock"]:
            raise ScanError(f"{path}: chain {index} on {chain['clock']} passes {name} chain {number} on {own['clock']}")
        length += own["length"]
        passed.append((name, number))
    if chain["length"] != length:
        raise ScanError(f"{path}: chain {index} gives length {chain['length']} for {length} flops")
    return passed


def read_chains(path, design, partition_chains=None):
    if not path.is_file():
        raise ScanError(f"missing file {path}")
    try:
        data = json.loads(path.read_text())
        chains = sorted(data["chains"], key=lambda chain: chain["index"])
        if data["design"] != design:
            raise ScanError(f"{path} holds the chains of {data['design']}, not {design}")
        for position, chain in enumerate(chains):
            index = chain["index"]
            if index != position:
                raise ScanError(f"{path}: chain {index} where chain {position} was expected")
            if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
                raise ScanError(f"{path}: chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
            if "segments" in chain:
                chain["partitions"] = check_segments(path, chain, partition_chains)
            elif chain["length"] != len(chain["flops"]) or chain["length"] < 1:
                raise ScanError(f"{path}: chain {index} gives length {chain['length']} "
                                f"for {len(chain['flops'])} flops")
    except (KeyError, TypeError, ValueError) as error:
        raise ScanError(f"{path} is not a chain list: {error}")
    if not chains:
        raise ScanError(f"{path} lists no chains")
    return chains


def check_coverage(chains, names, partition_chains):
    """Every chain of every partition copy is passed by exactly one top chain."""
    passed = [segment for chain in chains for segment in chain.get("partitions", [])]
    for name, number in sorted(set(passed)):
        if passed.count((name, number)) > 1:
            raise ScanError(f"{name} chain {number} is passed {passed.count((name, number))} times")
        if name not in names:
            raise ScanError(f"the chains pass {name}, which the netlist does not hold")
    missing = [f"{name} chain {number}" for name in names for number in sorted(partition_chains)
               if (name, number) not in passed]
    if missing:
        raise ScanError(f"{len(missing)} partition chains are not reached from the top: {', '.join(missing[:4])}")


def dut_include(design, declared, chains):
    count = len(chains)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in declared:
            raise ScanError(f"{design} has no port {name}")
    for name in ("scan_in", "scan_out"):
        if declared[name][1] != count:
            raise ScanError(f"{design} has {declared[name][1]} bits of {name} for {count} chains")
    connections = []
    for name, (direction, width) in declared.items():
        if name in ("scan_in", "scan_out"):
            value = name
        elif name in ("scan_en", "test_mode") or name.startswith("rst_"):
            value = "1'b1"
        elif name.startswith("clk_"):
            value = "clock"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f".{name}({value})")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    return (f"`define SCAN_CHAINS {count}\n"
            f"`define SCAN_LENGTHS '{{{lengths}}}\n"
            f"`define SCAN_DUT {design} dut ({', '.join(connections)});\n")


def read_result(text, chains):
    failed = []
    for chain in chains:
        index = chain["index"]
        match = re.search(rf"^CHAIN {index} length (\d+): (PASS|FAIL)(.*)$", text, re.M)
        if not match:
            raise ScanError(f"the bench printed no result for chain {index}")
        if int(match.group(1)) != chain["length"]:
            raise ScanError(f"the bench shifted chain {index} as {match.group(1)} flops")
        print(match.group(0))
        if match.group(2) != "PASS":
            failed.append(index)
    if not re.search(r"^SCAN (PASS|FAIL)", text, re.M):
        raise ScanError("the bench did not finish")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a stitched netlist.")
    parser.add_argument("--design", choices=["rxbf", "rxbf_quad"], required=True)
    parser.add_argument("--source", help="a sign-off run's folder or the flow's results folder of the level")
    parser.add_argument("--netlist", type=Path, help="the stitched netlist, in place of --source")
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--partition-source", help="a sign-off run's folder or the flow's results folder of the "
                        "partition, whose stitched netlist goes into each copy at the top")
    parser.add_argument("--partition-netlist", type=Path, help="the partition's stitched netlist, in place of "
                        "--partition-source")
    parser.add_argument("--partition-chains", type=Path, help="the partition's own chain list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=levels.REPOSITORY / "build" / "checks" / "scan")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = args.out / args.design
    try:
        if args.netlist:
            netlist, stage = args.netlist, args.netlist.name
        else:
            level = levels.resolve(args.design, args.source or RESULTS / args.design / "base", args.out / "levels")
            netlist, stage = level.netlist, level.stage
            print(f"level {level.design}: stage {level.stage} from {level.source}")
            for note in level.notes:
                print(f"note: {note}")
        chains_path = args.chains or RESULTS / args.design / "base" / "scan_chains.json"
        partition_chains = None
        if args.design in levels.PARTITIONS:
            partition = levels.PARTITIONS[args.design][0]
            partition_path = args.partition_chains or RESULTS / partition / "base" / "scan_chains.json"
            partition_chains = {chain["index"]: chain for chain in read_chains(partition_path, partition)}
        chains = read_chains(chains_path, args.design, partition_chains)
        if not netlist.is_file():
            raise ScanError(f"missing file {netlist}")
        text = netlist.read_text()
        declared = ports(text, args.design)

        out.mkdir(parents=True, exist_ok=True)
        (out / "scan_dut.svh").write_text(dut_include(args.design, declared, chains))
        models = out / "cells.v"
        levels.run_tool([sys.executable, str(levels.SCRIPTS / "cell_models.py"), "--output", str(models)],
                        out / "cells.log")
        sources = [models, SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
        designs = [args.design]
        # The top is shifted flat, with the partition's stitched netlist in each copy.
        if args.design in levels.PARTITIONS:
            check_coverage(chains, instances(text, args.design, partition), partition_chains)
            designs.append(partition)
            if args.partition_netlist:
                partition_netlist = args.partition_netlist
            else:
                level = levels.resolve(partition, args.partition_source or RESULTS / partition / "base",
                                       args.out / "levels")
                partition_netlist = level.netlist
                print(f"level {level.design}: stage {level.stage} from {level.source}")
            if not partition_netlist.is_file():
                raise ScanError(f"missing file {partition_netlist}")
            ports(partition_netlist.read_text(), partition)
            sources.append(partition_netlist)
        sources += [SRAM_MODELS / f"{sram}.v" for design in designs for sram in levels.SRAMS[design]]
        simulated, renamed = levels.separate_names(text)
        if renamed:
            netlist = out / "netlist.v"
            netlist.write_text(simulated)
            print(f"{len(renamed)} wires that share an instance's name are renamed for the simulator")
        sources += [netlist, BENCH]
        for path in sources:
            if not path.is_file():
                raise ScanError(f"missing file {path}")

        print(f"{args.design}: {len(chains)} chains of {', '.join(str(chain['length']) for chain in chains)} flops "
              f"from {chains_path}, netlist {netlist} ({stage})")
        binary = out / "obj" / "bench"
        levels.run_tool(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
                         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1", "-j", "4", "--top-module", "scan_shift_tb",
                         "--Mdir", str(out / "obj"), "-o", "bench", f"-I{out}", *map(str, sources)],
                        out / "build.log", timeout=args.timeout)
        log = levels.run_tool([str(binary), f"+seed={args.seed}"], out / "run.log", timeout=args.timeout)
        failed = read_result(log, chains)
    except (levels.LevelError, ScanError) as error:
        print(f"FAIL scan shift of {args.design}: {error}")
        return 1
    if failed:
        print(f"FAIL scan shift of {args.design}: {len(failed)} of {len(chains)} chains do not shift "
              f"({', '.join(map(str, failed))})")
        return 1
    print(f"PASS scan shift of {args.design}: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
