#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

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
    inputs = [Path(name) if Path(name).is_absolute() else REPOSITORY / name for name in sources]
    if bench.is_file() and all(path.stat().st_mtime < bench.stat().st_mtime for path in inputs
                               if path != models):
        return bench
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--cc", "--exe", "--build", "--timing", "--timescale", "1ns/1ps",
         "--trace-saif", "--trace-underscore",
         "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2", "-j", str(THREADS),
         "--top-module", level["bench_top"], "--prefix", "Vbench", "--Mdir", str(objects),
         "-o", "bench", *sources], work / "build.log")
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


def cell_groups(report):
    """Standard-cell power in watts of each group, from a per-instance power report."""
    patterns = [(name, re.compile(pattern)) for name, pattern in GROUPS]
    power = dict.fromkeys((name for name, _ in GROUPS), 0.0)
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or not re.fullmatch(r"[-+.0-9eE]+", fields[3]):
            continue
        instance = fields[4].replace("\\", "")
        group = next(name for name, pattern in patterns if pattern.search(instance))
        power[group] += float(fields[3])
    return power


def analyse(level, netlist_files, saif, work, binary, cells=None):
    libraries = [liberty.default_stdcell_liberty()]
    libraries += [KIT / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in level["macros"]]
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(str(path) for path in libraries),
                       POWER_NETLISTS=" ".join(str(path) for path in netlist_files),
                       POWER_TOP=level["top"], POWER_SDC=str(REPOSITORY / level["sdc"]),
                       POWER_SCOPE=level["scope"], POWER_SAIF=str(saif))
    if cells is not None:
        environment["POWER_CELLS"] = str(cells)
    command = [binary, "-no_init", "-exit"]
    if Path(binary).name == "openroad":
        command += ["-threads", str(THREADS)]
    report = run(command + [str(SCRIPTS / "power.tcl")], saif.with_suffix(".power.log"), env=environment)
    annotated = re.search(r"^saif\s+(\d+)", report, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", report, re.M)
    if annotated is None or int(annotated.group(1)) == 0:
        raise PowerError(f"no pin took its activity from {saif}")
    standard, macro, _ = read_power(report)
    return standard, macro, int(annotated.group(1)), int(unannotated.group(1)) if unannotated else 0


def main():
    parser = argparse.ArgumentParser(
        description="Standard-cell idle-to-full power ratio from the workload's two activity windows.")
    parser.add_argument("--level", choices=sorted(LEVELS), default="rxbf")
    parser.add_argument("--netlist", type=Path, action="append",
                        help="netlists to simulate and analyse; the newest of each level under build/ "
                             "by default")
    parser.add_argument("--binary", default="sta", help="sta or openroad")
    parser.add_argument("--groups", action="store_true",
                        help="also report each window's standard-cell power by group of instances "
                             "(the top level only; adds a few minutes a window)")
    parser.add_argument("--trial", nargs=2, type=float, metavar=("START_NS", "END_NS"),
                        help="only report the power of one window, to check the steps on a bench "
                             "that marks no windows; no ratio is formed")
    args = parser.parse_args()

    level = dict(LEVELS[args.level], top=args.level)
    work = REPOSITORY / "build" / "power" / args.level
    work.mkdir(parents=True, exist_ok=True)

    try:
        # NETLISTS
        paths = args.netlist or [netlists.latest_netlist(name) for name in level["netlists"]]
        missing = [name for name, path in zip(level["netlists"], paths) if path is None]
        if missing:
            raise PowerError(f"no synthesized or final netlist of {', '.join(missing)} under build/")
        for path in paths:
            print(f"netlist {path}")
        netlist_files = merged_netlists(paths, work)

        # BENCH ON THE NETLIST
        bench = build_bench(level, netlist_files, work)
        if args.trial:
            windows = {"trial": tuple(args.trial)}
        else:
            output = run([str(bench), *level["plusargs"]], work / "windows.log")
            if "BENCH PASS" not in output:
                raise PowerError(f"the bench did not pass on the netlist, see {work / 'windows.log'}")
            windows, figures = bench_windows(output)
        saifs = {name: work / f"{name}.saif" for name in windows}
        order = sorted(windows, key=lambda name: windows[name][0])
        marks = [f"+power_window={saifs[name]},{windows[name][0]},{windows[name][1]}" for name in order]
        output = run([str(bench), *level["plusargs"], *marks], work / "activity.log")
        if not args.trial and "BENCH PASS" not in output:
            raise PowerError(f"the traced bench did not pass, see {work / 'activity.log'}")
        for saif in saifs.values():
            keep_bench_scope(saif, level["bench_top"])

        # POWER OF EACH WINDOW
        results = {}
        groups = {}
        split = args.groups and args.level == "rxbf"
        print(f"{'window':<8} {'from ns':>10} {'to ns':>10} {'cells mW':>10} {'macros mW':>10} "
              f"{'annotated':>10} {'without':>8}")
        for name in order:
            cells = work / f"{name}.cells.txt" if split else None
            standard, macro, annotated, unannotated = analyse(level, netlist_files, saifs[name], work,
                                                              args.binary, cells)
            results[name] = standard
            if split:
                groups[name] = cell_groups(cells)
            print(f"{name:<8} {windows[name][0]:>10.0f} {windows[name][1]:>10.0f} {standard * 1e3:>10.4f} "
                  f"{macro * 1e3:>10.4f} {annotated:>10} {unannotated:>8}")
    except PowerError as error:
        print(f"FAIL: {error}")
        return 1

    # GROUPS
    if groups:
        print(f"{'group':<48} " + " ".join(f"{name + ' mW':>10}" for name in order))
        for group, _ in GROUPS:
            print(f"{group:<48} " + " ".join(f"{groups[name][group] * 1e3:>10.4f}" for name in order))

    if args.trial:
        print("trial window only: no ratio formed")
        return 0

    # RATIO
    ratio = 100.0 * results["idle"] / results["full"]
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"pulse_cycles {figures.get('pulse_cycles', '?')}, replay_cycles {figures.get('replay_cycles', '?')}")
    print(f"standard-cell idle power is {ratio:.1f}% of full load (at most {LIMIT:.0f}%): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
