#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import levels
import liberty
import netlists

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPTS = REPOSITORY / "scripts"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
LIMIT = 16.0
THREADS = 4

LEVELS = {
    "rxbf": {
        "bench": "tb/rxbf_tb.sv",
        "bench_top": "rxbf_tb",
        "scope": "rxbf_tb/dut",
        "netlists": ["rxbf", "rxbf_quad"],
        "sdc": "constraints/rxbf.func.sdc",
        "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
        "plusargs": ["+test=workload", "+period_ns=8.333"],
    },
    # The partition alone: its netlist in place of its RTL under the top's RTL.
    "rxbf_quad": {
        "bench": "tb/rxbf_tb.sv",
        "bench_top": "rxbf_tb",
        "scope": "rxbf_tb/dut/u_quad0",
        "netlists": ["rxbf_quad"],
        "rtl_but": "rtl/rxbf_quad.sv",
        "sdc": "constraints/rxbf_quad.func.sdc",
        "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
        "plusargs": ["+test=workload", "+period_ns=8.333"],
    },
}
DESIGN = REPOSITORY / "design.json"
WINDOWS = ("full", "idle")
CORNER = "typ"
CLASSES = ("clock", "register", "logic")
CLASS_NAMES = {"clock": "clock tree", "register": "registers", "logic": "logic"}

# Groups of standard cells by instance path, first match wins.
GROUPS = [
    ("partition record path", r"^u_quad\d/(u_record|u_record_gate)\b"),
    ("partition replay datapath and window",
     r"^u_quad\d/(g_channel|u_replay|u_replay_gate|u_delay|u_adder_tree)\b"),
    ("partition configuration, ring node and resets",
     r"^u_quad\d/(u_regs|u_apply_gate|u_core_reset_sync|u_cfg_reset_sync)\b"),
    ("partition cells without a unit's name", r"^u_quad\d/"),
    ("top south strip", r"^u_core\.u_south\."),
    ("pass-through", r"^u_pass\."),
    ("beam sum and demodulation", r"^u_core\.(u_beam_sum|u_demod)\."),
    ("gates, autocorrelation and replay gate", r"^u_core\.(u_gates|u_corr|u_replay_gate)\."),
    ("sequencer, offsets, search and readout", r"^u_core\.(u_seq|u_offsets|u_search|u_readout)\."),
    ("top ring node, staging and status", r"^u_top_regs\."),
    ("result FIFO", r"^u_res_fifo\."),
    ("top reset synchronizers", r"^u_(core|sys|cfg)_reset_sync\."),
    ("top cells without a unit's name", r""),
]


class PowerError(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY,
                                **options)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise PowerError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))
    return Path(log).read_text()


def module_names(path):
    return re.findall(r"^\s*module\s+\\?(\S+?)\s*[(#;]", Path(path).read_text(), re.M)


def merged_netlists(paths, work):
    """The netlists, with every empty stand-in of a module that another netlist defines removed."""
    defined = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+\\?(\S+?)\s*[(#;].*?^\s*endmodule", text, re.M | re.S):
            body = match.group()
            has_cells = re.search(r"^\s*\\?[A-Za-z_]\S*\s+\\?\S+\s*\(\s*\.", body, re.M) is not None
            defined.setdefault(match.group(1), []).append((path, has_cells))
    result = []
    for index, path in enumerate(paths):
        stand_ins = [name for name, places in defined.items()
                     if len(places) > 1 and (path, False) in places
                     and any(other != path and cells for other, cells in places)]
        if not stand_ins:
            result.append(Path(path))
            continue
        text = Path(path).read_text()
        for name in stand_ins:
            text = re.sub(rf"^\s*module\s+\\?{re.escape(name)}\s*[(#;].*?^\s*endmodule\s*$", "", text,
                          flags=re.M | re.S)
        copy = work / f"netlist{index}_{Path(path).name}"
        copy.write_text(text)
        result.append(copy)
    return result


def build_bench(level, netlist_files, work):
    models = work / "cells.v"
    cell_library = liberty.default_stdcell_liberty()
    run([sys.executable, str(SCRIPTS / "cell_models.py"), "--liberty", str(cell_library),
         "--output", str(models)], work / "cells.log")
    sources = [str(models), str(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sources += [str(SRAM_MODELS / f"{macro}.v") for macro in level["macros"]]
    sources += ["rtl/rxbf_pkg.sv"] + [str(path) for path in netlist_files]
    if "rtl_but" in level:
        if not DESIGN.is_file():
            raise PowerError(f"no {DESIGN.name} to take the top's RTL from")
        files = json.loads(DESIGN.read_text())["files"]
        sources += [name for name in files if name != level["rtl_but"] and name != "rtl/rxbf_pkg.sv"]
    sources += [level["bench"], str(SCRIPTS / "power_main.cpp")]
    objects = work / "obj"
    bench = objects / "bench"
    stamp = objects / "sources"
    inputs = [Path(name) if Path(name).is_absolute() else REPOSITORY / name for name in sources]
    listed = "".join(f"{path.resolve()}\n" for path in inputs)
    if (bench.is_file() and stamp.is_file() and stamp.read_text() == listed
            and all(path.stat().st_mtime < bench.stat().st_mtime for path in inputs if path != models)):
        return bench
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--cc", "--exe", "--build", "--timing", "--timescale", "1ns/1ps",
         "--trace-saif", "--trace-underscore",
         "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2", "-j", str(THREADS),
         "--top-module", level["bench_top"], "--prefix", "Vbench", "--Mdir", str(objects),
         "-o", "bench", *sources], work / "build.log")
    stamp.write_text(listed)
    return bench


def bench_windows(output):
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", output, re.M))
    windows = {}
    for name in WINDOWS:
        start = figures.get(f"{name}_start_ns")
        end = figures.get(f"{name}_end_ns")
        if start is None or end is None:
            raise PowerError(f"the bench printed no {name} window (FIGURE {name}_start_ns and _end_ns)")
        windows[name] = (float(start), float(end))
        if windows[name][1] <= windows[name][0]:
            raise PowerError(f"the {name} window is empty: {start} to {end} ns")
    return windows, figures


def keep_bench_scope(saif, bench_top):
    """Keep only the bench's own top-level scope, since the package's parameters form a second one."""
    kept = saif.with_suffix(".bench.saif")
    skipping = False
    with open(saif) as source, open(kept, "w") as target:
        for line in source:
            if line.startswith(" (INSTANCE "):
                skipping = line.split()[1] != bench_top
            if not skipping:
                target.write(line)
            elif line.rstrip() == " )":
                skipping = False
    kept.replace(saif)


def read_power(report):
    """Standard-cell and macro power in watts from a power report."""
    rows = {}
    for line in report.splitlines():
        fields = line.split()
        if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[fields[0]] = float(fields[4])
    if "Total" not in rows or "Macro" not in rows:
        raise PowerError("the power report has no Total or Macro row")
    return rows["Total"] - rows["Macro"] - rows.get("Pad", 0.0), rows["Macro"], rows


def read_cells(path):
    """Each leaf cell's class and power in watts, as power.tcl writes them."""
    columns = ["instance", "cell", "class", "internal", "switching", "leakage", "total"]
    if not Path(path).is_file():
        raise PowerError(f"the power analysis wrote no {Path(path).name}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise PowerError(f"{Path(path).name} does not start with the columns {' '.join(columns)}")
    cells = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns) or fields[2] not in CLASSES + ("macro", "physical"):
            raise PowerError(f"{Path(path).name} line {number} is not read: {line[:120]}")
        try:
            total = float(fields[6])
        except ValueError:
            raise PowerError(f"{Path(path).name} line {number} has no power: {line[:120]}")
        if not math.isfinite(total):
            raise PowerError(f"{Path(path).name} line {number} has no power: {line[:120]}")
        cells.append({"instance": fields[0].replace("\\", ""), "cell": fields[1], "class": fields[2],
                      "total": total})
    if not cells:
        raise PowerError(f"{Path(path).name} lists no cell")
    return cells


def cell_groups(cells):
    """Standard-cell power in watts of each group of instance paths."""
    patterns = [(name, re.compile(pattern)) for name, pattern in GROUPS]
    power = dict.fromkeys((name for name, _ in GROUPS), 0.0)
    for cell in cells:
        if cell["class"] == "macro":
            continue
        group = next(name for name, pattern in patterns if pattern.search(cell["instance"]))
        power[group] += cell["total"]
    return power


def breakdown(cells, regions, partitions):
    """Power in watts by region and class, the SRAMs by region, and the cells without outputs."""
    table = {name: dict.fromkeys(CLASSES, 0.0) for name in [*partitions, *levels.TOP_REGIONS]}
    srams = {}
    physical = 0.0
    for cell in cells:
        instance = cell["instance"]
        scope = instance.split("/", 1)[0] if "/" in instance else None
        if scope in partitions:
            region = scope
        elif scope is None and instance in regions:
            region = regions[instance]
        else:
            raise PowerError(f"no region for {instance}")
        if cell["class"] == "macro":
            srams.setdefault(region, [0, 0.0])
            srams[region][0] += 1
            srams[region][1] += cell["total"]
        elif cell["class"] == "physical":
            physical += cell["total"]
        else:
            table[region][cell["class"]] += cell["total"]
    return table, srams, physical


def check_classes(cells, groups):
    """The classes must add up to the power report's own groups."""
    sums = {name: 0.0 for name in CLASSES + ("macro", "physical")}
    for cell in cells:
        sums[cell["class"]] += cell["total"]
    pairs = [("Clock", sums["clock"] + sums["physical"]), ("Sequential", sums["register"]),
             ("Combinational", sums["logic"]), ("Macro", sums["macro"])]
    # The report adds its groups up in single precision, about 1e-5 off the cells' own sum.
    for group, value in pairs:
        reported = groups.get(group, 0.0)
        if abs(value - reported) > 1e-4 * max(abs(reported), 1e-3):
            raise PowerError(f"cells of the {group} group add up to {value:.6e} W, the report says {reported:.6e} W")


def analyse(level, netlist_files, saif, binary, spef=None, cells=None, threads=THREADS):
    if spef:
        libraries = levels.liberty(CORNER, level["netlists"])
    else:
        libraries = [levels.LIBERTY / "sg13g2_stdcell_typ_1p20V_25C.lib"]
        libraries += [levels.LIBERTY / f"{macro}_typ_1p20V_25C.lib" for macro in level["macros"]]
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(str(path) for path in libraries),
                       POWER_NETLISTS=" ".join(str(path) for path in netlist_files),
                       POWER_TOP=level["top"], POWER_SDC=str(REPOSITORY / level["sdc"]),
                       POWER_SCOPE=level["scope"], POWER_SAIF=str(saif))
    if spef:
        environment["POWER_SPEF"] = " ".join(f"{{{instance}}} {path}" for instance, path in spef)
    if cells is not None:
        environment["POWER_CELLS"] = str(cells)
        Path(cells).unlink(missing_ok=True)
    command = [binary, "-no_init", "-exit"]
    if Path(binary).name in ("openroad", "sta"):
        command += ["-threads", str(threads)]
    log = saif.with_suffix(".power.log")
    report = run(command + [str(SCRIPTS / "power.tcl")], log, env=environment)
    if spef:
        try:
            missing = levels.unannotated(report)
        except levels.LevelError as error:
            raise PowerError(f"{error}, see {log}")
        if missing:
            raise PowerError(f"{missing} drivers have no parasitics, see {log}")
    annotated = re.search(r"^saif\s+(\d+)", report, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", report, re.M)
    if annotated is None or int(annotated.group(1)) == 0:
        raise PowerError(f"no pin took its activity from {saif}")
    standard, macro, rows = read_power(report)
    return {"cells": standard, "macros": macro, "rows": rows, "annotated": int(annotated.group(1)),
            "unannotated": int(unannotated.group(1)) if unannotated else 0}


def signoff_levels(level, sources, work):
    """Netlists, SPEF, layouts and run records of the sign-off runs named."""
    found = {}
    identities = {}
    for design in level["netlists"]:
        if design not in sources:
            raise PowerError(f"no --source for {design}")
        try:
            found[design] = levels.resolve(design, sources[design], work / "levels")
            identities[design] = levels.run_identity(sources[design])
        except levels.LevelError as error:
            raise PowerError(str(error))
        if identities[design]["top"] != design or identities[design]["early"]:
            raise PowerError(f"{sources[design]} is not a whole sign-off run of {design}")
        if CORNER not in found[design].spef:
            raise PowerError(f"{sources[design]} has no {levels.TYPICAL[CORNER]['name']} parasitics")
        print(f"level {found[design].describe()}")
    top, partition = level["netlists"]
    try:
        paired = levels.check_pair(identities[top], identities[partition])
    except levels.LevelError as error:
        raise PowerError(str(error))
    return found, identities, paired


def bench_periods(figures):
    """clk_sys and clk_cfg periods in the bench's source, which must be the signed-off ones."""
    text = (REPOSITORY / LEVELS["rxbf"]["bench"]).read_text()
    periods = {}
    for clock in ("sys", "cfg"):
        match = re.search(rf"^\s*{clock}_period = ([\d.]+);", text, re.M)
        if match is None:
            raise PowerError(f"no {clock}_period in {LEVELS['rxbf']['bench']}")
        periods[f"clk_{clock}"] = float(match.group(1))
        recorded = figures.get(f"period_clk_{clock}_ns")
        if recorded is None or abs(recorded - periods[f"clk_{clock}"]) > 1e-6:
            raise PowerError(f"the bench runs clk_{clock} at {match.group(1)} ns, sign-off at {recorded} ns")
    return periods


def report_windows(figures):
    """The windows that the sign-off run's bench recorded on the RTL."""
    text = "".join(f"FIGURE {name[len('bench_'):]} {value:.0f}\n" for name, value in figures.items()
                   if re.fullmatch(r"bench_(full|idle)_(start|end)_ns", name))
    return bench_windows(text)[0]


# DOCUMENT

def rst_table(header, rows, caption=""):
    lines = [f".. list-table::{' ' + caption if caption else ''}", "   :header-rows: 1", ""]
    for cells in [header, *rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def region_label(name):
    return f"``{name}``" if name.startswith("u_") else name


def write_doc(path, summary):
    top, partition = summary["runs"]["rxbf"], summary["runs"]["rxbf_quad"]
    windows = summary["windows"]
    full, idle = summary["power"]["full"], summary["power"]["idle"]
    period = summary["period_ns"]
    ratio = summary["ratio_pct"]
    pair = ("The top's run read the partition's run named here, whose report.json it records by hash."
            if summary["pair_checked"] else "The top's report names no partition run, so the pair is unchecked.")
    commits = [identity["commit"] for identity in (top, partition) if identity.get("commit")]
    lines = ["Idle and full-load power", "========================", "",
             f"This note is generated by ``scripts/idle_power.py`` (``make power-doc``) from run "
             f"``{summary['run']}``. It gives the standard-cell power of the block in the workload's full-load "
             "and idle windows, by partition instance, top region and class of cell, with the SRAMs apart. "
             f"Standard-cell idle power must stay at or below {LIMIT:.0f}% of full load.", "",
             "Run", "---", "",
             "The routed netlists and the wires that sign-off extracted are read from these sign-off runs. "
             + pair + (f" Commits recorded: {', '.join(commits)}." if commits else
                       " Neither report.json records a commit."), ""]
    rows = [[label, f"``{identity['folder']}``",
             f"{identity['name']}, sign-off {identity['version']}, {identity['verdict']}",
             f"``{identity['layout']}``, sha256 {identity['layout_sha256'][:12]}"]
            for label, identity in (("top", top), ("partition", partition))]
    lines += rst_table(["Level", "Sign-off folder", "Run", "Layout"], rows)
    lines += [f"Power is analysed at the typical corner ({summary['corner']}) on the typical RC extraction, "
              "with propagated clocks and every pin's activity taken from the simulation of its window. "
              f"clk_core runs at the signed-off period of {period:.3f} ns, set by the bench's argument, and "
              f"clk_sys and clk_cfg at the bench's own {summary['bench_periods']['clk_sys']:g} ns and "
              f"{summary['bench_periods']['clk_cfg']:g} ns, which are also the signed-off ones.", "",
              "Windows", "-------", "",
              "The workload runs on the routed netlists of both levels with zero-delay cell models, from reset "
              "to its last frame, in ensembles of four pulses. The full-load window runs from the trigger of the "
              "third pulse to one pulse slot after the trigger of the eighth, which ends the second ensemble, so "
              "each of its pulse intervals is recorded and replayed. A configuration with replay off is "
              "committed during the second ensemble and applies from the ninth pulse. The idle window runs "
              "from the later of the last frame's end and the ninth pulse's trigger to the end of that pulse's "
              "record. The sign-off run's bench printed both windows on the RTL, and the bench printed the same "
              "ones on the netlists. The simulator counts each window's toggles from the first time step at or "
              "after its start to the first at or after its end.", ""]
    rows = []
    for name in WINDOWS:
        start, end = windows[name]
        rows.append([name, f"{start:,.0f}", f"{end:,.0f}", f"{(end - start) / 1e3:,.1f}",
                     f"{(end - start) / period:,.0f}", f"{(end - start) / period / summary['pulse_cycles']:.2f}"])
    lines += rst_table(["Window", "Start (ns)", "End (ns)", "Length (us)", "clk_core cycles", "Pulse intervals"],
                       rows)
    idle_share = (windows["idle"][1] - windows["idle"][0]) / period / summary["pulse_cycles"]
    lines += [f"A pulse interval is {summary['pulse_cycles']:,} cycles, of which replay takes "
              f"{summary['replay_cycles']:,}. The idle window holds the record alone, {idle_share:.2f} of "
              "its pulse interval. The rest of that interval, after the record, is not simulated, since the "
              "workload ends there. The analysis annotated "
              f"{full['annotated']:,} pins from each window and left {full['unannotated']} (full) and "
              f"{idle['unannotated']} (idle) to the default activity.", "",
              "Ratio", "-----", ""]
    lines += rst_table(["Figure", "Limit", "Full load (mW)", "Idle (mW)", "Measured"],
                       [["standard-cell idle power over full load", f"{LIMIT:.0f}%", milliwatts(full["cells"]),
                         milliwatts(idle["cells"]), f"{ratio:.1f}%" if ratio <= LIMIT else f"**{ratio:.1f}%**"]])
    lines += [f"The ratio {'meets' if ratio <= LIMIT else 'misses'} its limit. It is formed from the power "
              "report's totals, which add the cells in single precision, so the tables below, which add each "
              "cell's own figure, can differ from them in the last digit.", "",
              "Standard cells by group", "-----------------------", "",
              "A cell whose outputs all carry a clock is clock tree (buffers, inverters, delay cells and clock "
              "gates), a flop or latch off the clock network is a register, and every other cell with an output "
              "is logic, as the power report groups them. A partition's cells are counted under its instance. "
              "A top cell is counted in the region where it is placed: the north strip above the north "
              f"partitions ({summary['bounds']['north strip']}), the horizontal channel between the two rows "
              f"({summary['bounds']['horizontal channel']}), which holds the pass-through stages and the clock "
              "trunk's end, the vertical channel with the west and east gaps, or the south strip "
              f"({summary['bounds']['south strip']}). Antenna diodes have no output and draw "
              f"{summary['physical_nw']:.0f} nW of leakage, which only the totals count.", ""]
    for name in WINDOWS:
        table = summary["groups"][name]
        sums = dict.fromkeys(CLASSES, 0.0)
        rows = []
        for region, classes in table.items():
            rows.append([region_label(region), *[milliwatts(classes[kind]) for kind in CLASSES],
                         milliwatts(sum(classes.values()))])
            for kind in CLASSES:
                sums[kind] += classes[kind]
        rows.append(["total", *[milliwatts(sums[kind]) for kind in CLASSES], milliwatts(sum(sums.values()))])
        lines += rst_table(["Region", *[f"{CLASS_NAMES[kind].capitalize()} (mW)" for kind in CLASSES],
                            "Total (mW)"], rows, f"{name.capitalize()} window")
    rows = []
    for kind in CLASSES:
        values = [sum(classes[kind] for classes in summary["groups"][name].values()) for name in WINDOWS]
        rows.append([CLASS_NAMES[kind], *[milliwatts(value) for value in values],
                     f"{100 * values[1] / values[0]:.1f}%"])
    lines += rst_table(["Class", "Full (mW)", "Idle (mW)", "Idle over full"], rows, "By class")
    lines += ["SRAMs", "-----", "",
              "The SRAMs take the same activity and stay out of the ratio.", ""]
    places = sorted(summary["srams"]["full"], key=lambda region: (not region.startswith("u_"), region))
    rows = [[region_label(region) if region.startswith("u_") else f"top, {region}",
             str(summary["srams"]["full"][region][0]), milliwatts(summary["srams"]["full"][region][1]),
             milliwatts(summary["srams"]["idle"][region][1])] for region in places]
    rows.append(["total", str(sum(count for count, _ in summary["srams"]["full"].values())),
                 milliwatts(full["macros"]), milliwatts(idle["macros"])])
    lines += rst_table(["Region", "SRAMs", "Full (mW)", "Idle (mW)"], rows)
    lines += ["Limits of the method", "--------------------", "",
              "Zero-delay simulation gives no glitches, so logic power is low by their share. Both windows "
              "come from one workload run with the bench's fixed seed."]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Standard-cell idle-to-full power ratio from the workload's two activity windows.")
    parser.add_argument("--level", choices=sorted(LEVELS), default="rxbf")
    parser.add_argument("--netlist", type=Path, action="append",
                        help="netlists to simulate and analyse; the newest of each level under build/ "
                             "by default")
    parser.add_argument("--source", action="append", default=[], metavar="DESIGN=FOLDER",
                        help="a whole sign-off run of each level, whose netlist, typical SPEF and layout "
                             "are used in place of --netlist")
    parser.add_argument("--run", help="name of the run that the sign-off folders hold, for --doc")
    parser.add_argument("--doc", type=Path, help="write the breakdown by group as reStructuredText here")
    parser.add_argument("--binary", default="sta", help="sta or openroad")
    parser.add_argument("--groups", action="store_true",
                        help="also report each window's standard-cell power by group of instances "
                             "(the top level only; adds a few minutes a window)")
    parser.add_argument("--trial", nargs=2, type=float, metavar=("START_NS", "END_NS"),
                        help="only report the power of one window, to check the steps on a bench "
                             "that marks no windows; no ratio is formed")
    parser.add_argument("--reuse-activity", action="store_true",
                        help="analyse the windows that the last traced run in the working folder wrote")
    parser.add_argument("--threads", type=int, default=THREADS, help="threads of the power analysis")
    parser.add_argument("--work", type=Path, help="working folder, build/power/LEVEL by default")
    parser.add_argument("--bench", help="testbench file in place of tb/rxbf_tb.sv, such as the ECO's patched copy")
    args = parser.parse_args()
    if args.bench:
        for level in LEVELS.values():
            level["bench"] = args.bench

    level = dict(LEVELS[args.level], top=args.level)
    work = args.work or REPOSITORY / "build" / "power" / args.level
    work.mkdir(parents=True, exist_ok=True)
    summary = {"level": args.level, "run": args.run}

    try:
        if args.source and (args.level != "rxbf" or args.netlist or args.trial):
            raise PowerError("--source takes the whole block's two windows, without --netlist or --trial")
        if args.doc and not (args.source and args.run):
            raise PowerError("--doc needs --source for both levels and --run")

        # NETLISTS
        spef = None
        found = None
        if args.source:
            found, identities, paired = signoff_levels(level, dict(item.split("=", 1) for item in args.source), work)
            top, partition = level["netlists"]
            paths = [found[name].netlist for name in level["netlists"]]
            spef = [("", found[top].spef[CORNER])]
            spef += [(instance, found[partition].spef[CORNER]) for instance in levels.PARTITIONS[top][1]]
            recorded = identities[top]["figures"]
            if "period_clk_core_ns" not in recorded:
                raise PowerError(f"{identities[top]['folder']} records no clk_core period")
            level["plusargs"] = ["+test=workload", f"+period_ns={recorded['period_clk_core_ns']}"]
            summary["bench_periods"] = bench_periods(recorded)
        else:
            paths = args.netlist or [netlists.latest_netlist(name) for name in level["netlists"]]
        missing = [name for name, path in zip(level["netlists"], paths) if path is None]
        if missing:
            raise PowerError(f"no synthesized or final netlist of {', '.join(missing)} under build/")
        for path in paths:
            print(f"netlist {path}")
        netlist_files = merged_netlists(paths, work)

        # BENCH ON THE NETLIST
        # A sign-off run has the windows from its bench on the RTL, which saves one run of the
        # netlist; the traced run must then print the same ones.
        if args.trial:
            windows = {"trial": tuple(args.trial)}
        elif found:
            windows = report_windows(identities[level["netlists"][0]]["figures"])
        else:
            bench = build_bench(level, netlist_files, work)
            output = run([str(bench), *level["plusargs"]], work / "windows.log")
            if "BENCH PASS" not in output:
                raise PowerError(f"the bench did not pass on the netlist, see {work / 'windows.log'}")
            windows, figures = bench_windows(output)
        saifs = {name: work / f"{name}.saif" for name in windows}
        order = sorted(windows, key=lambda name: windows[name][0])
        marks = [f"+power_window={saifs[name]},{windows[name][0]},{windows[name][1]}" for name in order]
        traced = "\n".join([*map(str, paths), *level["plusargs"], *marks]) + "\n"
        stamp = work / "activity.command"
        if args.reuse_activity:
            if not stamp.is_file() or stamp.read_text() != traced:
                raise PowerError(f"no traced run of these netlists and windows in {work} to reuse")
            output = (work / "activity.log").read_text()
            print(f"activity reused from {work / 'activity.log'}")
        else:
            stamp.unlink(missing_ok=True)
            bench = build_bench(level, netlist_files, work)
            output = run([str(bench), *level["plusargs"], *marks], work / "activity.log")
        if not args.trial:
            if "BENCH PASS" not in output:
                raise PowerError(f"the traced bench did not pass, see {work / 'activity.log'}")
            printed, figures = bench_windows(output)
            if printed != windows:
                raise PowerError(f"the bench on the netlist printed the windows {printed}, not {windows}")
        if not args.reuse_activity:
            for saif in saifs.values():
                keep_bench_scope(saif, level["bench_top"])
            stamp.write_text(traced)

        # POWER OF EACH WINDOW
        results = {}
        groups = {}
        cells_of = {}
        split = (args.groups or args.source) and args.level == "rxbf"
        print(f"{'window':<8} {'from ns':>10} {'to ns':>10} {'cells mW':>10} {'macros mW':>10} "
              f"{'annotated':>10} {'without':>8}")
        for name in order:
            cells = work / f"{name}.cells.tsv" if split else None
            results[name] = analyse(level, netlist_files, saifs[name], args.binary, spef, cells, args.threads)
            if split:
                cells_of[name] = read_cells(cells)
                check_classes(cells_of[name], results[name]["rows"])
                groups[name] = cell_groups(cells_of[name])
            print(f"{name:<8} {windows[name][0]:>10.0f} {windows[name][1]:>10.0f} "
                  f"{results[name]['cells'] * 1e3:>10.4f} {results[name]['macros'] * 1e3:>10.4f} "
                  f"{results[name]['annotated']:>10} {results[name]['unannotated']:>8}")

        # REGIONS AND CLASSES
        if args.source:
            top, partition = level["netlists"]
            partitions = levels.PARTITIONS[top][1]
            try:
                regions, bounds = levels.top_regions(found[top].layout, found[partition].layout, partitions)
            except levels.LevelError as error:
                raise PowerError(str(error))
            summary.update(runs={name: {key: value for key, value in identities[name].items()
                                        if key not in ("inputs", "figures")} for name in identities},
                           pair_checked=paired, corner=levels.TYPICAL[CORNER]["name"], bounds=bounds,
                           groups={}, srams={})
            for name in order:
                table, srams, physical = breakdown(cells_of[name], regions, partitions)
                summary["groups"][name] = table
                summary["srams"][name] = srams
                summary["physical_nw"] = physical * 1e9
                print(f"{name} window, clock tree/registers/logic in mW:")
                for region, classes in table.items():
                    print(f"  {region:<32} " + " ".join(f"{classes[kind] * 1e3:>8.3f}" for kind in CLASSES))
    except PowerError as error:
        print(f"FAIL: {error}")
        return 1

    # GROUPS
    if args.groups and groups:
        print(f"{'group':<48} " + " ".join(f"{name + ' mW':>10}" for name in order))
        for group, _ in GROUPS:
            print(f"{group:<48} " + " ".join(f"{groups[name][group] * 1e3:>10.4f}" for name in order))

    if args.trial:
        print("trial window only: no ratio formed")
        return 0

    # RATIO
    ratio = 100.0 * results["idle"]["cells"] / results["full"]["cells"]
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"pulse_cycles {figures.get('pulse_cycles', '?')}, replay_cycles {figures.get('replay_cycles', '?')}")
    print(f"standard-cell idle power is {ratio:.1f}% of full load (at most {LIMIT:.0f}%): {verdict}")
    if args.source:
        period = re.search(r"^note: test workload, clk_core ([\d.]+) ns$", output, re.M)
        if period is None:
            print("FAIL: the bench printed no clk_core period")
            return 1
        summary.update(windows=windows, power=results, ratio_pct=ratio, verdict=verdict,
                       period_ns=float(period.group(1)),
                       pulse_cycles=int(figures["pulse_cycles"]), replay_cycles=int(figures["replay_cycles"]))
        (work / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
        if args.doc:
            write_doc(args.doc, summary)
            print(f"wrote {args.doc}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
