#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import levels

CLOCKS = ["clk_core", "clk_sys", "clk_cfg"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
MODE_NAMES = {"func": "functional", "shift": "scan shift"}
PARTITIONS = levels.PARTITIONS["rxbf"][1]
AREA_ORDER = ["flops", "record SRAMs", "gate", "north strip", "result SRAMs", "horizontal channel",
              "vertical channel and side gaps", "south strip"]
LIMITS = {"insertion": 5.0, "skew": 0.7, "partition root spread": 0.25}

NUMBER = r"-?\d+\.\d+"
PATTERNS = {
    "level": re.compile(r"^level (rxbf|rxbf_quad): stage (\S+) from (\S+), written (.+?), (wires .+)$"),
    "note": re.compile(r"^note: (.+)$"),
    "header": re.compile(rf"^(\w+) in (func|shift) mode at the (slow|fast) corner, 5% OCV, propagated clocks; "
                         rf"stages (.+)$"),
    "common": re.compile(rf"^common clock path to (\S+): late ({NUMBER}) ns, early ({NUMBER}) ns, ({NUMBER}) ns "
                         rf"of OCV credited to every pair of sinks$"),
    "columns": re.compile(r"^region\s+sinks\s+insertion\s+earliest\s+skew$"),
    "region": re.compile(rf"^(rxbf|u_quad\d) (.+?)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$"),
    "area": re.compile(rf"^area (rxbf|u_quad\d) (\S+) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER})"
                       rf"(?: (u_[\w.]+(?:,u_[\w.]+)*))?$"),
    "root": re.compile(rf"^root (u_quad\d): late ({NUMBER}) ns, early ({NUMBER}) ns over (\d+) pins$"),
    "late": re.compile(rf"^late arrivals alone, not judged: skew ({NUMBER}) ns"
                       rf"(?:, partition root spread ({NUMBER}) ns)?$"),
    "limit": re.compile(rf"^(insertion|skew|partition root spread) ({NUMBER}) ns, limit ({NUMBER}) ns: (pass|FAIL)$"),
    "verdict": re.compile(r"^(PASS|FAIL) clock report of rxbf$"),
}


class DocError(Exception):
    pass


def area_rank(area):
    """Place of an area in the tables: a gate's pin goes after the flops and SRAMs of its partition."""
    if re.fullmatch(r"gate:u_[\w.\[\]]+", area):
        return AREA_ORDER.index("gate")
    return AREA_ORDER.index(area) if area in AREA_ORDER else None


def parse_report(path, clock, mode, corner):
    """Every figure of one clock report; a line that no pattern reads stops the document."""
    if not path.is_file():
        raise DocError(f"missing report {path}")
    found = {"levels": {}, "notes": [], "regions": [], "areas": {}, "roots": {}, "limits": {}}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in PATTERNS.items()
                            if pattern.match(line)), (None, None))
        if kind is None:
            raise DocError(f"{path} line {number} is not read: {line[:120]}")
        if kind == "level":
            found["levels"][match[1]] = {"stage": match[2], "source": match[3], "written": match[4]}
        elif kind == "note":
            found["notes"].append(match[1])
        elif kind == "header":
            if (match[1], match[2], match[3]) != (clock, mode, corner):
                raise DocError(f"{path} reports {match[1]} in {match[2]} mode at {match[3]}, "
                               f"not {clock} in {mode} mode at {corner}")
            found["header"] = True
        elif kind == "common":
            found["common"] = {"pin": match[1], "late": float(match[2]), "early": float(match[3]),
                               "credit": float(match[4])}
        elif kind == "region":
            found["regions"].append({"scope": match[1], "region": match[2], "sinks": int(match[3])})
        elif kind == "area":
            area = match[2] if match[2].startswith("gate:") else match[2].replace("_", " ")
            if area_rank(area) is None:
                raise DocError(f"{path} line {number} names an unknown area {match[2]}")
            if match[7] and match[1] != "rxbf":
                raise DocError(f"{path} line {number} lists units inside a partition: {line[:120]}")
            key = (match[1], area)
            if key in found["areas"]:
                raise DocError(f"{path} line {number} repeats area {match[1]} {match[2]}")
            found["areas"][key] = {"sinks": int(match[3]), "insertion": float(match[4]),
                                   "earliest": float(match[5]), "skew": float(match[6]),
                                   "units": match[7].split(",") if match[7] else []}
        elif kind == "root":
            found["roots"][match[1]] = {"late": float(match[2]), "early": float(match[3]), "pins": int(match[4])}
        elif kind == "late":
            found["late_only"] = {"skew": float(match[1]),
                                  "root_spread": float(match[2]) if match[2] is not None else None}
        elif kind == "limit":
            found["limits"][match[1]] = {"value": float(match[2]), "limit": float(match[3]), "verdict": match[4]}
        elif kind == "verdict":
            found["verdict"] = match[1]
    missing = [name for name in ("header", "common", "late_only", "verdict") if name not in found]
    missing += [name for name in ("insertion", "skew") if name not in found["limits"]]
    missing += [f"level {name}" for name in ("rxbf", "rxbf_quad") if name not in found["levels"]]
    if not found["areas"]:
        missing.append("areas")
    if found["roots"] and "partition root spread" not in found["limits"]:
        missing.append("partition root spread")
    if found["roots"] and sorted(found["roots"]) != PARTITIONS:
        missing += [f"root {name}" for name in PARTITIONS if name not in found["roots"]]
    if missing:
        raise DocError(f"{path} lacks {', '.join(missing)}")
    counted = sum(item["sinks"] for (_, area), item in found["areas"].items() if not area.startswith("gate:"))
    if counted != sum(item["sinks"] for item in found["regions"]):
        raise DocError(f"{path} places {counted} sinks in areas but "
                       f"{sum(item['sinks'] for item in found['regions'])} in regions")
    failed = [name for name, item in found["limits"].items() if item["verdict"] == "FAIL"]
    if (found["verdict"] == "FAIL") != bool(failed):
        raise DocError(f"{path} ends in {found['verdict']} against its limits")
    for name, item in found["limits"].items():
        if abs(item["limit"] - LIMITS[name]) > 1e-9:
            raise DocError(f"{path} judges {name} against {item['limit']} ns, not {LIMITS[name]} ns")
    return found


def run_report(sources, clock, mode, corner, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "report.txt"
    log.unlink(missing_ok=True)
    command = [sys.executable, str(levels.SCRIPTS / "clock_report.py"), "--top", "rxbf", "--clock", clock,
               "--mode", mode, "--corner", corner, "--areas", "--threads", str(threads), "--out", str(folder)]
    command += [f"--source={design}={path}" for design, path in sources.items()]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=levels.REPOSITORY)
    if result.returncode not in (0, 1):
        raise DocError(f"the clock report of {clock} in {mode} mode at {corner} crashed, see {log}")


# DOCUMENT

def table(header, rows, caption=""):
    lines = [f".. list-table::{' ' + caption if caption else ''}", "   :header-rows: 1", ""]
    for cells in [header, *rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def scope_label(scope):
    return "top" if scope == "rxbf" else f"``{scope}``"


def figure(value, limit=None):
    text = f"{value:.3f}"
    return f"**{text}**" if limit is not None and value > limit else text


def same_figures(reports, clock, first, second, corner):
    """Whether a clock's figures in two modes agree to the digits that the reports print."""
    one, other = reports.get((clock, first, corner)), reports.get((clock, second, corner))
    if one is None or other is None:
        return False
    return all(one[key] == other[key] for key in ("areas", "roots", "common", "limits"))


def write_doc(path, run, identities, paired, reports, configs):
    top, partition = identities["rxbf"], identities["rxbf_quad"]
    commits = [identity["commit"] for identity in (top, partition) if identity.get("commit")]
    lines = ["Clock report by region", "======================", "",
             f"This note is generated by ``scripts/clock_doc.py`` (``make clock-doc``) from run ``{run}``. It "
             "gives the insertion delay and skew of each clock region of the block, timed flat with the "
             "partition's routed netlist under each of the four instances and the wires that sign-off "
             "extracted at each corner.", "",
             "Run", "---", "",
             ("The top's run read the partition's run below, whose report.json it records by hash."
              if paired else "The top's report names no partition run, so the pair is unchecked.")
             + (f" Commits recorded: {', '.join(commits)}." if commits else " Neither report.json records a commit."),
             ""]
    rows = [[label, f"``{identity['folder']}``", f"{identity['name']}, sign-off {identity['version']}, "
             f"{identity['verdict']}", f"``{identity['layout']}``, sha256 {identity['layout_sha256'][:12]}"]
            for label, identity in (("top", top), ("partition", partition))]
    lines += table(["Level", "Sign-off folder", "Run", "Layout"], rows)

    lines += ["Method", "------", "",
              "Every figure comes from ``scripts/clock_report.py``, the check behind ``make clock-report``, run "
              "once for each clock, mode and corner. It propagates the clocks and derates every cell and wire "
              "by 5% (0.95 early, 1.05 late) at both corners. The slow corner (1.08 V, 125 C) reads the "
              "maximum RC extraction and the fast corner (1.32 V, -40 C) the minimum. Functional mode holds "
              "test_mode and scan_en low, and shift mode holds them high, which opens every clock gate.", "",
              "For each region we give the earliest early arrival of the rising edge at a clock pin, the "
              "insertion delay (the latest late arrival) and the skew. Skew is the insertion less the earliest "
              "arrival, less the common-path credit. The script finds the common path by following the clock "
              "from its pin through buffers and inverters that are their net's only load, up to the first net "
              "that branches. The credit is the late less the early arrival at that point, the OCV that every "
              "pair of sinks shares. The block-wide figures count flops and SRAMs only, as the check does.", "",
              "The regions are each partition's flops, its record SRAMs and the clock pin of each of its "
              "regional clock gates (a gating cell with no gate above it), and at the top the result SRAMs and "
              "the flops of each place in the floorplan: the north strip, the horizontal channel between the "
              "partition rows, the vertical channel with the side gaps, and the south strip. A top flop is "
              "counted where the layout places it. A gate's row gives the arrivals at its one clock pin.", ""]

    lines += ["Block-wide figures", "------------------", "",
              f"The limits are {LIMITS['skew']} ns of skew, {LIMITS['insertion']} ns of insertion and "
              f"{LIMITS['partition root spread']} ns between the partition roots, with OCV on the uncommon "
              "paths. They are judged on clk_core in functional mode at the slow corner. The other rows are "
              "held to the same figures for comparison, and a figure over its limit is shown in bold.", ""]
    rows = []
    for clock, mode, corner in configs:
        report = reports[(clock, mode, corner)]
        spread = report["limits"].get("partition root spread")
        rows.append([clock, mode, corner, f"{sum(item['sinks'] for item in report['regions']):,}",
                     figure(report["limits"]["insertion"]["value"], LIMITS["insertion"]),
                     figure(report["limits"]["skew"]["value"], LIMITS["skew"]),
                     figure(spread["value"], LIMITS["partition root spread"]) if spread else "no partition sinks",
                     f"{report['common']['credit']:.3f}", f"``{report['common']['pin']}``"])
    lines += table(["Clock", "Mode", "Corner", "Sinks", "Insertion (ns)", "Skew (ns)", "Root spread (ns)",
                    "Credit (ns)", "Common point"], rows)
    judged = reports.get(("clk_core", "func", "slow"))
    if judged:
        verdicts = [f"{name} {item['value']:.3f} ns against {item['limit']:.2f} ns, "
                    f"{'met' if item['verdict'] == 'pass' else 'missed'}" for name, item in judged["limits"].items()]
        lines += ["On clk_core in functional mode at the slow corner: " + "; ".join(verdicts) + ".", ""]

    lines += ["Partition roots", "---------------", "",
              "A partition's root is the cells on its clock pin's net inside it, where its own tree starts. "
              "Each entry gives the late and the early arrival in ns, and the spread is the latest late less "
              "the earliest early arrival, less the credit.", ""]
    rows = []
    for clock, mode, corner in configs:
        report = reports[(clock, mode, corner)]
        if not report["roots"]:
            continue
        rows.append([clock, mode, corner, *[f"{report['roots'][name]['late']:.3f} / "
                                            f"{report['roots'][name]['early']:.3f}" for name in PARTITIONS],
                     figure(report["limits"]["partition root spread"]["value"], LIMITS["partition root spread"])])
    lines += table(["Clock", "Mode", "Corner", *[f"``{name}``" for name in PARTITIONS], "Spread (ns)"], rows)

    lines += ["Regions", "-------", ""]
    repeated = []
    for mode in MODES:
        for clock in CLOCKS:
            corners = [corner for corner in CORNERS if (clock, mode, corner) in reports]
            if not corners:
                continue
            if mode != MODES[0] and all(same_figures(reports, clock, MODES[0], mode, corner) for corner in corners):
                repeated.append(clock)
                continue
            keys = []
            for corner in corners:
                keys += [key for key in reports[(clock, mode, corner)]["areas"] if key not in keys]
            keys.sort(key=lambda key: (key[0] == "rxbf", key[0], area_rank(key[1]), key[1]))
            rows = []
            for key in keys:
                counts = {reports[(clock, mode, corner)]["areas"][key]["sinks"]
                          for corner in corners if key in reports[(clock, mode, corner)]["areas"]}
                if len(counts) != 1:
                    raise DocError(f"{clock} in {mode} mode counts {key[0]} {key[1]} differently at the corners")
                gate = key[1].startswith("gate:")
                cells = [scope_label(key[0]), f"``{key[1][5:]}``" if gate else key[1], f"{counts.pop():,}"]
                for corner in corners:
                    area = reports[(clock, mode, corner)]["areas"].get(key)
                    cells += ([f"{area['earliest']:.3f}", f"{area['insertion']:.3f}",
                               "" if gate else f"{area['skew']:.3f}"] if area else ["", "", ""])
                rows.append(cells)
            header = ["Level", "Region", "Sinks"]
            for corner in corners:
                header += [f"{corner.capitalize()} earliest", f"{corner.capitalize()} insertion",
                           f"{corner.capitalize()} skew"]
            lines += table(header, rows, f"{clock}, {MODE_NAMES[mode]} mode (ns)")

    if repeated:
        names = repeated[0] if len(repeated) == 1 else f"{', '.join(repeated[:-1])} and {repeated[-1]}"
        lines += [f"In {MODE_NAMES[MODES[1]]} mode {names} "
                  f"{'arrives' if len(repeated) == 1 else 'arrive'} exactly as in functional mode, region by "
                  "region and at both corners, so those tables are not repeated.", ""]
    reference = next((reports[config] for config in configs if config[0] == "clk_core"), reports[configs[0]])
    lines += ["The top's regions hold these units, by the place of their flops in the layout, "
              f"for {next(config for config in configs if reports[config] is reference)[0]}:", ""]
    rows = [[area, ", ".join(f"``{unit}``" for unit in item["units"])]
            for (scope, area), item in sorted(reference["areas"].items(), key=lambda entry: area_rank(entry[0][1]))
            if scope == "rxbf" and item["units"]]
    lines += table(["Region", "Units"], rows)
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew by region of a signed-off run, "
                                                 "as a reStructuredText document.")
    parser.add_argument("--source", action="append", default=[], metavar="DESIGN=FOLDER",
                        help="the whole sign-off run of each level")
    parser.add_argument("--run", required=True, help="name of the run that the folders hold")
    parser.add_argument("--doc", type=Path, required=True)
    parser.add_argument("--work", type=Path, default=levels.REPOSITORY / "build" / "clock-doc")
    parser.add_argument("--configs", nargs="+", metavar="MODE/CLOCK/CORNER",
                        help="a part of the clocks, modes and corners; every one by default")
    parser.add_argument("--reuse", action="store_true", help="read the reports already in the working folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        if not args.run:
            raise DocError("needs the run's name")
        sources = dict(item.split("=", 1) for item in args.source)
        if sorted(sources) != ["rxbf", "rxbf_quad"]:
            raise DocError("needs --source for rxbf and rxbf_quad")
        identities = {}
        for design, folder in sources.items():
            identities[design] = levels.run_identity(folder)
            if identities[design]["top"] != design or identities[design]["early"]:
                raise DocError(f"{folder} is not a whole sign-off run of {design}")
        paired = levels.check_pair(identities["rxbf"], identities["rxbf_quad"])

        configs = [(clock, mode, corner) for mode in MODES for clock in CLOCKS for corner in CORNERS]
        if args.configs:
            chosen = []
            for item in args.configs:
                parts = item.split("/")
                if len(parts) != 3 or (parts[1], parts[0], parts[2]) not in configs:
                    raise DocError(f"no such mode, clock and corner: {item}")
                chosen.append((parts[1], parts[0], parts[2]))
            configs = chosen

        reports = {}
        for clock, mode, corner in configs:
            folder = args.work / mode / clock / corner
            if not args.reuse:
                print(f"timing {clock} in {mode} mode at {corner}", flush=True)
                run_report(sources, clock, mode, corner, folder, args.threads)
            reports[(clock, mode, corner)] = parse_report(folder / "report.txt", clock, mode, corner)
        write_doc(args.doc, args.run, identities, paired, reports, configs)
    except (DocError, levels.LevelError) as error:
        print(f"FAIL clock document: {error}")
        return 1
    print(f"wrote {args.doc} from {len(reports)} clock reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
