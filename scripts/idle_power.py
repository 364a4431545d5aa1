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

# A pulse interval at 5 kHz is 24,000 clk_core cycles. The bench spaces its triggers by it and
# follows the replayed pulses with two whole intervals whose pulses are recorded alone.
PULSE_INTERVAL = 24000
IDLE_PULSES = 2
# The patched bench looks for its expected results beside its own copy, so they are named.
WORKLOAD = ["+test=workload", f"+pulse_interval={PULSE_INTERVAL}", f"+idle_pulses={IDLE_PULSES}",
            f"+cases={REPOSITORY / 'tests' / 'cases'}/"]

LEVELS = {
    "rxbf": {
        "bench": "build/bench/tb/rxbf_tb.sv",
        "bench_top": "rxbf_tb",
        "scope": "rxbf_tb/dut",
        "netlists": ["rxbf", "rxbf_quad"],
        "sdc": "constraints/rxbf.func.sdc",
        "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
        "plusargs": [*WORKLOAD, "+period_ns=8.333"],
    },
    # The partition alone: its netlist in place of its RTL under the top's RTL.
    "rxbf_quad": {
        "bench": "build/bench/tb/rxbf_tb.sv",
        "bench_top": "rxbf_tb",
        "scope": "rxbf_tb/dut/u_quad0",
        "netlists": ["rxbf_quad"],
        "rtl_but": "rtl/rxbf_quad.sv",
        "sdc": "constraints/rxbf_quad.func.sdc",
        "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
        "plusargs": [*WORKLOAD, "+period_ns=8.333"],
    },
}
DESIGN = REPOSITORY / "design.json"
WINDOWS = ("full", "idle")
# The limit holds at the slow corner; the typical one is given beside it.
CORNERS = ("slow", "typ")
CORNER = CORNERS[0]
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
    counts = dict.fromkeys(sums, 0)
    for cell in cells:
        sums[cell["class"]] += cell["total"]
        counts[cell["class"]] += 1
    pairs = [("Clock", sums["clock"] + sums["physical"], counts["clock"] + counts["physical"]),
             ("Sequential", sums["register"], counts["register"]),
             ("Combinational", sums["logic"], counts["logic"]), ("Macro", sums["macro"], counts["macro"])]
    # The report adds its groups up in single precision, so a group of many small cells can be
    # off its cells' own sum by up to their count times the unit roundoff (2^-24) of that sum.
    for group, value, count in pairs:
        reported = groups.get(group, 0.0)
        if abs(value - reported) > max(1e-4 * max(abs(reported), 1e-3), count * 2.0 ** -24 * abs(value)):
            raise PowerError(f"cells of the {group} group add up to {value:.6e} W, the report says {reported:.6e} W")


def analyse(level, netlist_files, saif, binary, corner, spef=None, cells=None, threads=THREADS):
    try:
        libraries = levels.liberty(corner, level["netlists"])
    except levels.LevelError as error:
        raise PowerError(str(error))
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
    log = saif.with_suffix(f".{corner}.power.log")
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
        for corner in CORNERS:
            if corner not in found[design].spef:
                raise PowerError(f"{sources[design]} has no {levels.CORNERS[corner]['name']} parasitics")
        print(f"level {found[design].describe()}")
    top, partition = level["netlists"]
    try:
        paired = levels.check_pair(identities[top], identities[partition])
    except levels.LevelError as error:
        raise PowerError(str(error))
    return found, identities, paired


def signed_periods(identity):
    """Each clock's period as the top's run timed it, or from the design's clock table where the
    run timed nothing, as a run of its parasitics alone."""
    clocks = ("clk_core", "clk_sys", "clk_cfg")
    figures = identity["figures"]
    recorded = [clock for clock in clocks if f"period_{clock}_ns" in figures]
    if recorded:
        if len(recorded) != len(clocks):
            raise PowerError(f"{identity['folder']} records the periods of {', '.join(recorded)} alone")
        return {clock: float(figures[f"period_{clock}_ns"]) for clock in clocks}, True
    table = {clock["port"]: clock["period_ns"] for clock in json.loads(DESIGN.read_text())["clocks"]}
    missing = [clock for clock in clocks if clock not in table]
    if missing:
        raise PowerError(f"{DESIGN.name} gives no period of {', '.join(missing)}")
    print(f"{identity['folder']} records no clock periods; they are taken from {DESIGN.name}")
    return {clock: float(table[clock]) for clock in clocks}, False


def bench_periods(periods):
    """clk_sys and clk_cfg periods in the bench's source, which must be the ones given."""
    text = (REPOSITORY / LEVELS["rxbf"]["bench"]).read_text()
    found = {}
    for clock in ("sys", "cfg"):
        match = re.search(rf"^\s*{clock}_period = ([\d.]+);", text, re.M)
        if match is None:
            raise PowerError(f"no {clock}_period in {LEVELS['rxbf']['bench']}")
        found[f"clk_{clock}"] = float(match.group(1))
        if abs(periods[f"clk_{clock}"] - found[f"clk_{clock}"]) > 1e-6:
            raise PowerError(f"the bench runs clk_{clock} at {match.group(1)} ns, not at "
                             f"{periods[f'clk_{clock}']} ns")
    return found


def whole_intervals(windows, figures, period):
    """Each window's number of pulse intervals, which must be whole."""
    if figures.get("pulse_interval") != str(PULSE_INTERVAL):
        raise PowerError(f"the bench spaced its triggers by {figures.get('pulse_interval')} cycles, "
                         f"not {PULSE_INTERVAL}")
    counts = {}
    for name, (start, end) in windows.items():
        cycles = (end - start) / period
        counts[name] = round(cycles / PULSE_INTERVAL)
        # The bench prints whole nanoseconds, well inside half a cycle.
        if counts[name] < 1 or abs(cycles - counts[name] * PULSE_INTERVAL) > 0.5:
            raise PowerError(f"the {name} window is {cycles:,.1f} clk_core cycles, not whole intervals of "
                             f"{PULSE_INTERVAL:,}")
    return counts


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
    intervals = summary["intervals"]
    interval = summary["pulse_interval"]
    power = summary["power"]
    full, idle = power[CORNER]["full"], power[CORNER]["idle"]
    period = summary["period_ns"]
    ratios = summary["ratio_pct"]
    ratio = ratios[CORNER]
    names = summary["corners"]
    pair = ("The top's run read the partition's run named here, whose report.json it records by hash."
            if summary["pair_checked"] else "The top's report names no partition run, so the pair is unchecked.")
    commits = [identity["commit"] for identity in (top, partition) if identity.get("commit")]
    lines = ["Idle and full-load power", "========================", "",
             f"This note is generated by ``scripts/idle_power.py`` (``make power-doc``) from run "
             f"``{summary['run']}``. It gives the standard-cell power of the block over whole pulse intervals "
             "at full load and in idle, by partition instance, top region and class of cell, with the SRAMs "
             f"apart. Standard-cell idle power must stay at or below {LIMIT:.0f}% of full load at the slow "
             "corner.", "",
             "Run", "---", "",
             "The routed netlists and the wires that sign-off extracted are read from these sign-off runs. "
             + pair + (f" Commits recorded: {', '.join(commits)}." if commits else
                       " Neither report.json records a commit."), ""]
    rows = [[label, f"``{identity['folder']}``",
             f"{identity['name']}, sign-off {identity['version']}, {identity['verdict']}",
             f"``{identity['layout']}``, sha256 {identity['layout_sha256'][:12]}"]
            for label, identity in (("top", top), ("partition", partition))]
    lines += rst_table(["Level", "Sign-off folder", "Run", "Layout"], rows)
    clocks = summary["bench_periods"]
    if summary["periods_signed_off"]:
        timing = (f"clk_core runs at the signed-off period of {period:.3f} ns, set by the bench's argument, and "
                  f"clk_sys and clk_cfg at the bench's own {clocks['clk_sys']:g} ns and {clocks['clk_cfg']:g} ns, "
                  "which are also the signed-off ones.")
    else:
        timing = (f"The top's run timed no clock, so clk_core runs at the design's period of {period:.3f} ns, "
                  f"set by the bench's argument, and clk_sys and clk_cfg at the bench's own "
                  f"{clocks['clk_sys']:g} ns and {clocks['clk_cfg']:g} ns, which are also the design's.")
    lines += [f"Power is analysed at the slow corner ({names['slow']}) on sign-off's max-RC extraction, where "
              f"the limit applies, and at the typical corner ({names['typ']}) on its nominal extraction beside "
              "it, with propagated clocks and every pin's activity taken from the simulation of its window. "
              + timing, "",
              "Windows", "-------", "",
              "The workload runs on the routed netlists of both levels with zero-delay cell models, from reset "
              f"to the end of its idle intervals, in ensembles of four pulses whose triggers come {interval:,} "
              "clk_core cycles apart, the pulse interval at 5 kHz. The full-load window runs from the trigger of the third "
              f"pulse over {intervals['full']} intervals, to one interval after the trigger of the eighth, which "
              "ends the second ensemble, so each of its pulses is recorded and replayed. A configuration with "
              "replay off is committed during the second ensemble and applies from the ninth pulse. The idle "
              f"window runs from the ninth pulse's trigger over {intervals['idle']} intervals, each of whose "
              "pulses is recorded and not replayed. The bench requires the second ensemble's frame to have "
              "left before the idle window starts. A first run of the bench printed both windows, and the traced "
              "run printed the same ones. The simulator counts each window's toggles from the first time step at or "
              "after its start to the first at or after its end.", ""]
    rows = []
    for name in WINDOWS:
        start, end = windows[name]
        rows.append([name, f"{start:,.0f}", f"{end:,.0f}", f"{(end - start) / 1e3:,.1f}",
                     f"{(end - start) / period:,.0f}", str(intervals[name])])
    lines += rst_table(["Window", "Start (ns)", "End (ns)", "Length (us)", "clk_core cycles", "Pulse intervals"],
                       rows)
    lines += [f"A pulse's work takes {summary['pulse_cycles']:,} cycles from its trigger (``PULSE_CYCLES``), "
              f"of which replay takes {summary['replay_cycles']:,}, so a full-load interval waits "
              f"{interval - summary['pulse_cycles']:,} cycles for the next trigger. An idle interval holds the "
              "pulse's record and then waits. The analysis annotated "
              f"{full['annotated']:,} pins from each window and left {full['unannotated']} (full) and "
              f"{idle['unannotated']} (idle) to the default activity.", "",
              "Ratio", "-----", ""]
    rows = []
    for corner in CORNERS:
        measured = f"{ratios[corner]:.1f}%"
        if corner == CORNER and ratios[corner] > LIMIT:
            measured = f"**{measured}**"
        rows.append([f"{corner} ({names[corner]})", f"{LIMIT:.0f}%" if corner == CORNER else "none",
                     milliwatts(power[corner]["full"]["cells"]), milliwatts(power[corner]["idle"]["cells"]),
                     measured])
    lines += rst_table(["Corner", "Limit", "Full load (mW)", "Idle (mW)", "Idle over full"], rows)
    lines += [f"At the slow corner the ratio {'meets' if ratio <= LIMIT else 'misses'} its limit. It is formed "
              "from the power report's totals, which add the cells in single precision, so the tables below, "
              "which add each cell's own figure, can differ from them in the last digit.", "",
              "Standard cells by group", "-----------------------", "",
              "A cell whose outputs all carry a clock is clock tree (buffers, inverters, delay cells and clock "
              "gates), a flop or latch off the clock network is a register, and every other cell with an output "
              "is logic, as the power report groups them. A partition's cells are counted under its instance. "
              "A top cell is counted in the region where it is placed: the north strip above the north "
              f"partitions ({summary['bounds']['north strip']}), the horizontal channel between the two rows "
              f"({summary['bounds']['horizontal channel']}), which holds the pass-through stages and the clock "
              "trunk's end, the vertical channel with the west and east gaps, or the south strip "
              f"({summary['bounds']['south strip']}). The tables by region are at the slow corner. Antenna "
              f"diodes have no output and draw {summary['physical_nw'][CORNER]:.0f} nW of leakage there, which "
              "only the totals count.", ""]
    for name in WINDOWS:
        table = summary["groups"][CORNER][name]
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
    for corner in CORNERS:
        for kind in CLASSES:
            values = [sum(classes[kind] for classes in summary["groups"][corner][name].values())
                      for name in WINDOWS]
            rows.append([CLASS_NAMES[kind], corner, *[milliwatts(value) for value in values],
                         f"{100 * values[1] / values[0]:.1f}%"])
    lines += rst_table(["Class", "Corner", "Full (mW)", "Idle (mW)", "Idle over full"], rows, "By class")
    lines += ["SRAMs", "-----", "",
              "The SRAMs take the same activity and stay out of the ratio. They are given at the slow corner.", ""]
    srams = summary["srams"][CORNER]
    places = sorted(srams["full"], key=lambda region: (not region.startswith("u_"), region))
    rows = [[region_label(region) if region.startswith("u_") else f"top, {region}",
             str(srams["full"][region][0]), milliwatts(srams["full"][region][1]),
             milliwatts(srams["idle"][region][1])] for region in places]
    rows.append(["total", str(sum(count for count, _ in srams["full"].values())),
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
                        help="a sign-off run of each level, whose netlist, slow and typical SPEF and layout "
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
    parser.add_argument("--bench", help="testbench file in place of the patched copy that make bench-sources "
                                        "writes to build/bench/tb/rxbf_tb.sv")
    args = parser.parse_args()
    if args.bench:
        for level in LEVELS.values():
            level["bench"] = args.bench

    level = dict(LEVELS[args.level], top=args.level)
    work = (args.work or REPOSITORY / "build" / "power" / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    summary = {"level": args.level, "run": args.run}

    try:
        if args.source and (args.level != "rxbf" or args.netlist or args.trial):
            raise PowerError("--source takes the whole block's two windows, without --netlist or --trial")
        if args.doc and not (args.source and args.run):
            raise PowerError("--doc needs --source for both levels and --run")

        # NETLISTS
        spef = dict.fromkeys(CORNERS)
        found = None
        if args.source:
            found, identities, paired = signoff_levels(level, dict(item.split("=", 1) for item in args.source), work)
            top, partition = level["netlists"]
            paths = [found[name].netlist for name in level["netlists"]]
            for corner in CORNERS:
                spef[corner] = [("", found[top].spef[corner])]
                spef[corner] += [(instance, found[partition].spef[corner]) for instance in levels.PARTITIONS[top][1]]
            recorded = identities[top]["figures"]
            periods, summary["periods_signed_off"] = signed_periods(identities[top])
            level["plusargs"] = [*WORKLOAD, f"+period_ns={periods['clk_core']}"]
            summary["bench_periods"] = bench_periods(periods)
        else:
            paths = args.netlist or [netlists.latest_netlist(name) for name in level["netlists"]]
        missing = [name for name, path in zip(level["netlists"], paths) if path is None]
        if missing:
            raise PowerError(f"no synthesized or final netlist of {', '.join(missing)} under build/")
        for path in paths:
            print(f"netlist {path}")
        netlist_files = merged_netlists(paths, work)
        period = float(next(item for item in level["plusargs"] if item.startswith("+period_ns=")).split("=")[1])

        # WINDOWS
        # A first run of the bench finds the windows, and the traced run must print the same ones.
        if args.trial:
            windows = {"trial": tuple(args.trial)}
        else:
            if args.reuse_activity:
                log = work / "activity.log"
                output = log.read_text() if log.is_file() else ""
            else:
                log = work / "windows.log"
                bench = build_bench(level, netlist_files, work)
                output = run([str(bench), *level["plusargs"]], log)
            if "BENCH PASS" not in output:
                raise PowerError(f"the bench did not pass on the netlist, see {log}")
            windows, figures = bench_windows(output)
            intervals = whole_intervals(windows, figures, period)
            if found:
                for key in ("pulse_cycles", "replay_cycles"):
                    signed_off = recorded.get(f"bench_{key}")
                    if signed_off is not None and int(signed_off) != int(figures[key]):
                        raise PowerError(f"the bench printed {key} {figures[key]}, the top's sign-off "
                                         f"recorded {signed_off:.0f}")

        # ACTIVITY OF EACH WINDOW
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

        # POWER OF EACH WINDOW AND CORNER
        results = {corner: {} for corner in CORNERS}
        groups = {corner: {} for corner in CORNERS}
        cells_of = {corner: {} for corner in CORNERS}
        split = (args.groups or args.source) and args.level == "rxbf"
        print(f"{'window':<8} {'corner':<6} {'from ns':>10} {'to ns':>10} {'cells mW':>10} {'macros mW':>10} "
              f"{'annotated':>10} {'without':>8}")
        for name in order:
            for corner in CORNERS:
                cells = work / f"{name}.{corner}.cells.tsv" if split else None
                result = analyse(level, netlist_files, saifs[name], args.binary, corner, spef[corner], cells,
                                 args.threads)
                results[corner][name] = result
                if split:
                    cells_of[corner][name] = read_cells(cells)
                    check_classes(cells_of[corner][name], result["rows"])
                    groups[corner][name] = cell_groups(cells_of[corner][name])
                print(f"{name:<8} {corner:<6} {windows[name][0]:>10.0f} {windows[name][1]:>10.0f} "
                      f"{result['cells'] * 1e3:>10.4f} {result['macros'] * 1e3:>10.4f} "
                      f"{result['annotated']:>10} {result['unannotated']:>8}")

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
                           pair_checked=paired, bounds=bounds,
                           corners={corner: levels.CORNERS[corner]["name"] for corner in CORNERS},
                           groups={corner: {} for corner in CORNERS}, srams={corner: {} for corner in CORNERS},
                           physical_nw={})
            for corner in CORNERS:
                for name in order:
                    table, srams, physical = breakdown(cells_of[corner][name], regions, partitions)
                    summary["groups"][corner][name] = table
                    summary["srams"][corner][name] = srams
                    summary["physical_nw"][corner] = physical * 1e9
                    print(f"{name} window at {corner}, clock tree/registers/logic in mW:")
                    for region, classes in table.items():
                        print(f"  {region:<32} " + " ".join(f"{classes[kind] * 1e3:>8.3f}" for kind in CLASSES))
    except PowerError as error:
        print(f"FAIL: {error}")
        return 1

    # GROUPS
    if split:
        for corner in CORNERS:
            print(f"{'group at ' + corner:<48} " + " ".join(f"{name + ' mW':>10}" for name in order))
            for group, _ in GROUPS:
                print(f"{group:<48} " + " ".join(f"{groups[corner][name][group] * 1e3:>10.4f}" for name in order))

    if args.trial:
        print("trial window only: no ratio formed")
        return 0

    # RATIO
    ratios = {corner: 100.0 * results[corner]["idle"]["cells"] / results[corner]["full"]["cells"]
              for corner in CORNERS}
    verdict = "PASS" if ratios[CORNER] <= LIMIT else "FAIL"
    print(f"pulse_cycles {figures['pulse_cycles']}, replay_cycles {figures['replay_cycles']}, "
          + ", ".join(f"{name} window {intervals[name]} intervals of {PULSE_INTERVAL}" for name in order))
    for corner in CORNERS[1:]:
        print(f"at {levels.CORNERS[corner]['name']}, standard-cell idle power is {ratios[corner]:.1f}% of full load")
    print(f"at {levels.CORNERS[CORNER]['name']}, standard-cell idle power is {ratios[CORNER]:.1f}% of full load "
          f"(at most {LIMIT:.0f}%): {verdict}")
    if args.source:
        printed_period = re.search(r"^note: test workload, clk_core ([\d.]+) ns$", output, re.M)
        if printed_period is None or abs(float(printed_period.group(1)) - period) > 1e-3:
            print("FAIL: the bench printed no clk_core period, or another one than it was given")
            return 1
        summary.update(windows=windows, intervals=intervals, power=results, ratio_pct=ratios, verdict=verdict,
                       period_ns=period, pulse_interval=PULSE_INTERVAL,
                       pulse_cycles=int(figures["pulse_cycles"]), replay_cycles=int(figures["replay_cycles"]))
        (work / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
        if args.doc:
            write_doc(args.doc, summary)
            print(f"wrote {args.doc}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
