#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import levels

CONSTRAINTS = levels.REPOSITORY / "constraints"


class ReportError(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise ReportError(f"the timer wrote no {path.name}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:len(columns)] != columns:
        raise ReportError(f"{path.name} does not start with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ReportError(f"{path.name} line {number} has {len(fields)} fields: {line[:120]}")
        rows.append(dict(zip(columns, fields)))
    return rows


def arrival(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"no arrival at {where}: {text!r}")
    if not math.isfinite(value):
        raise ReportError(f"the clock does not reach {where}")
    return value


def read_sinks(path):
    sinks = []
    for row in read_table(path, ["pin", "cell", "late", "early", "gates"]):
        late, early = arrival(row["late"], row["pin"]), arrival(row["early"], row["pin"])
        trace = row["gates"].split()
        if not trace:
            raise ReportError(f"no clock path traced from {row['pin']}")
        if trace.count("inverter") % 2:
            raise ReportError(f"the clock reaches {row['pin']} inverted")
        sinks.append({"pin": row["pin"], "cell": row["cell"], "late": late, "early": early,
                      "gates": [name for name in trace if name != "inverter"]})
    if not sinks:
        raise ReportError("the clock reaches no flop or SRAM")
    return sinks


def read_gates(path):
    gates = []
    for row in read_table(path, ["pin", "cell", "late", "early", "gates"]):
        late, early = arrival(row["late"], row["pin"]), arrival(row["early"], row["pin"])
        trace = row["gates"].split()
        if not trace:
            raise ReportError(f"no clock path traced from {row['pin']}")
        gates.append({"pin": row["pin"], "cell": row["cell"], "late": late, "early": early,
                      "gates": [name for name in trace if name != "inverter"]})
    return gates


def read_roots(path, partitions):
    roots = {}
    for row in read_table(path, ["partition", "pin", "late", "early"]):
        late, early = arrival(row["late"], row["pin"]), arrival(row["early"], row["pin"])
        found = roots.setdefault(row["partition"], {"late": late, "early": early, "pins": 0})
        found["late"] = max(found["late"], late)
        found["early"] = min(found["early"], early)
        found["pins"] += 1
    missing = [name for name in partitions if name not in roots]
    if missing:
        raise ReportError(f"no cell on the clock port of {', '.join(missing)}")
    return roots


def read_common(path):
    rows = read_table(path, ["pin", "late", "early"])
    if len(rows) != 1:
        raise ReportError(f"{path.name} holds {len(rows)} common points, not one")
    row = rows[0]
    late, early = arrival(row["late"], row["pin"]), arrival(row["early"], row["pin"])
    if early > late:
        raise ReportError(f"the common point {row['pin']} arrives earlier late than early")
    return {"pin": row["pin"], "late": late, "early": early, "credit": late - early}


def short_name(name, scope):
    if name.startswith(scope + "/"):
        name = name[len(scope) + 1:]
    name = re.sub(r"\.u_cell$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def region_of(sink, top, partitions):
    scope = next((name for name in partitions if sink["pin"].startswith(name + "/")), top)
    if sink["cell"].startswith("RM_"):
        return scope, "SRAMs"
    gates = sink["gates"]
    if gates[-1].startswith("logic:"):
        return scope, "through " + short_name(gates[-1][len("logic:"):], scope)
    if len(gates) == 1:
        return scope, "ungated"
    return scope, short_name(gates[-2], scope)


def spread(items, credit=0.0):
    """Latest late arrival, earliest early arrival and the skew between them, less
    the OCV on the clock path that every sink shares."""
    late = max(item["late"] for item in items)
    early = min(item["early"] for item in items)
    return late, early, late - early - credit


def regions(sinks, top, partitions, credit):
    grouped = {}
    for sink in sinks:
        grouped.setdefault(region_of(sink, top, partitions), []).append(sink)
    order = {name: index for index, name in enumerate([top, *partitions])}
    rows = []
    for (scope, name), members in sorted(grouped.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        late, early, skew = spread(members, credit)
        rows.append({"scope": scope, "region": name, "sinks": len(members), "insertion": late,
                     "earliest": early, "skew": skew})
    return rows


def unit_of(instance):
    parts = instance.split(".")
    return ".".join(parts[:2]) if parts[0] in ("u_core", "u_pass") and len(parts) > 2 else parts[0]


def areas(sinks, gates, top, partitions, credit, places=None):
    """Sinks by floorplan area: each partition's flops and SRAMs, the clock pin of each of its
    regional gates (a gate with no gate above it), and the top's SRAMs and its flops by the
    region where they are placed. The gates' pins count here only, never in the block's figures."""
    grouped = {}
    for kind, items in (("sink", sinks), ("gate", gates)):
        for item in items:
            instance = item["pin"].rsplit("/", 1)[0]
            scope = next((name for name in partitions if instance.startswith(name + "/")), top)
            if kind == "gate":
                if item["gates"][:-1] or (partitions and scope == top):
                    continue
                name = "gate:" + short_name(instance, scope)
            elif item["cell"].startswith("RM_"):
                name = "record SRAMs" if scope in partitions else ("result SRAMs" if partitions else "SRAMs")
            elif scope in partitions or places is None:
                name = "flops"
            elif instance not in places:
                raise ReportError(f"{instance} is not placed in the top's layout")
            else:
                name = places[instance]
            grouped.setdefault((scope, name), []).append(item)
    order = [top, *partitions]
    names = ["flops", "SRAMs", "record SRAMs", "result SRAMs", *levels.TOP_REGIONS]
    rows = []
    for (scope, name), members in sorted(grouped.items(), key=lambda item: (
            order.index(item[0][0]), names.index(item[0][1]) if item[0][1] in names else len(names), item[0][1])):
        late, early, skew = spread(members, credit)
        units = []
        if scope == top and places is not None:
            units = sorted({unit_of(member["pin"].rsplit("/", 1)[0]) for member in members})
        rows.append({"scope": scope, "area": name, "sinks": len(members), "insertion": late, "earliest": early,
                     "skew": skew, "units": units})
    return rows


def rst_table(rows, caption):
    table = [["Level", "Region", "Sinks", "Insertion (ns)", "Earliest (ns)", "Skew (ns)"]]
    for row in rows:
        region = row["region"] if row["region"] in ("SRAMs", "ungated") else f"``{row['region']}``"
        table.append([row["scope"], region, f"{row['sinks']:,}", f"{row['insertion']:.3f}",
                      f"{row['earliest']:.3f}", f"{row['skew']:.3f}"])
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for cells in table:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and partition root spread.")
    parser.add_argument("--top", choices=["rxbf", "rxbf_quad"], required=True)
    parser.add_argument("--source", action="append", default=[], metavar="DESIGN=FOLDER",
                        help="a sign-off run's folder or the flow's results folder of each level")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--corner", default="slow", choices=sorted(levels.CORNERS))
    parser.add_argument("--mode", default="func", choices=["func", "shift"])
    parser.add_argument("--sdc", type=Path, help="the level's constraints of the mode by default")
    parser.add_argument("--areas", action="store_true",
                        help="also group the sinks by floorplan area, the top's by where its layout places them")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--max-insertion", type=float, default=5.0)
    parser.add_argument("--max-skew", type=float, default=0.7)
    parser.add_argument("--max-root-spread", type=float, default=0.25)
    parser.add_argument("--out", type=Path, default=levels.REPOSITORY / "build" / "checks" / "clock")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = args.out / args.top
    out.mkdir(parents=True, exist_ok=True)
    try:
        sources = dict(item.split("=", 1) for item in args.source)
        designs = [args.top] + ([levels.PARTITIONS[args.top][0]] if args.top in levels.PARTITIONS else [])
        found = {}
        for design in designs:
            if design not in sources:
                raise levels.LevelError(f"no --source for {design}")
            found[design] = levels.resolve(design, sources[design], args.out / "levels")
            print(f"level {found[design].describe()}")
            for note in found[design].notes:
                print(f"note: {note}")
        partitions = levels.PARTITIONS[args.top][1] if args.top in levels.PARTITIONS else []
        sdc = args.sdc or CONSTRAINTS / f"{args.top}.{args.mode}.sdc"
        environment = levels.flat_environment(args.top, args.corner, found, sdc)
        environment.update({"CLOCK_NAME": args.clock, "CLOCK_PORT": args.clock,
                            "CLOCK_PARTITIONS": " ".join(partitions),
                            "CLOCK_SINKS": str(out / "sinks.tsv"), "CLOCK_ROOTS": str(out / "roots.tsv"),
                            "CLOCK_COMMON": str(out / "common.tsv"), "CLOCK_GATES": str(out / "gates.tsv")})
        for stale in ("sinks.tsv", "roots.tsv", "common.tsv", "gates.tsv", "summary.json"):
            (out / stale).unlink(missing_ok=True)
        log = levels.run_tool(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                               str(levels.SCRIPTS / "clock_report.tcl")], out / "sta.log", environment, args.timeout)
        if "CLOCK done" not in log:
            raise ReportError(f"the timer stopped early, see {out / 'sta.log'}")
        missing = levels.unannotated(log)
        if missing:
            raise ReportError(f"{missing} drivers have no parasitics, see {out / 'sta.log'}")
        sinks = read_sinks(out / "sinks.tsv")
        gates = read_gates(out / "gates.tsv")
        # Only the partitions that the clock reaches have a root of it.
        rooted = [name for name in partitions if any(sink["pin"].startswith(name + "/") for sink in sinks)]
        roots = read_roots(out / "roots.tsv", rooted)
        common = read_common(out / "common.tsv")
        places = None
        if args.areas and partitions:
            places, _ = levels.top_regions(found[args.top].layout, found[designs[1]].layout, partitions)
    except (levels.LevelError, ReportError) as error:
        print(f"FAIL clock report of {args.top}: {error}")
        return 1

    credit = common["credit"]
    late, early, skew = spread(sinks, credit)
    stages = ", ".join(f"{level.design} {level.stage}" for level in found.values())
    print(f"{args.clock} in {args.mode} mode at the {args.corner} corner, 5% OCV, propagated clocks; stages {stages}")
    print(f"common clock path to {common['pin']}: late {common['late']:.3f} ns, early {common['early']:.3f} ns, "
          f"{credit:.3f} ns of OCV credited to every pair of sinks")
    rows = regions(sinks, args.top, partitions, credit)
    width = max(len(f"{row['scope']} {row['region']}") for row in rows)
    print(f"{'region':<{width}}  {'sinks':>6}  {'insertion':>9}  {'earliest':>9}  {'skew':>6}")
    for row in rows:
        print(f"{row['scope'] + ' ' + row['region']:<{width}}  {row['sinks']:>6}  {row['insertion']:>9.3f}  "
              f"{row['earliest']:>9.3f}  {row['skew']:>6.3f}")

    area_rows = []
    if args.areas:
        try:
            area_rows = areas(sinks, gates, args.top, partitions, credit, places)
        except ReportError as error:
            print(f"FAIL clock report of {args.top}: {error}")
            return 1
        for row in area_rows:
            print(f"area {row['scope']} {row['area'].replace(' ', '_')} {row['sinks']} {row['insertion']:.3f} "
                  f"{row['earliest']:.3f} {row['skew']:.3f}" + (f" {','.join(row['units'])}" if row["units"] else ""))

    checks = [("insertion", late, args.max_insertion), ("skew", skew, args.max_skew)]
    if rooted:
        for name in rooted:
            print(f"root {name}: late {roots[name]['late']:.3f} ns, early {roots[name]['early']:.3f} ns "
                  f"over {roots[name]['pins']} pins")
        root_spread = (max(root["late"] for root in roots.values()) - min(root["early"] for root in roots.values())
                       - credit)
        checks.append(("partition root spread", root_spread, args.max_root_spread))

    # The same spreads of late arrivals alone, where OCV on the shared trunk drops out
    late_skew = late - min(sink["late"] for sink in sinks)
    print(f"late arrivals alone, not judged: skew {late_skew:.3f} ns", end="")
    if rooted:
        late_roots = [root["late"] for root in roots.values()]
        print(f", partition root spread {max(late_roots) - min(late_roots):.3f} ns", end="")
    print()

    failed = False
    summary = {"top": args.top, "clock": args.clock, "mode": args.mode, "corner": args.corner,
               "levels": {level.design: {"stage": level.stage, "source": level.source, "wires": level.wires,
                                         "written": level.written} for level in found.values()},
               "sinks": len(sinks), "earliest_ns": early, "common_pin": common["pin"], "common_credit_ns": credit,
               "regions": rows, "areas": area_rows, "gates": gates}
    for name, value, limit in checks:
        verdict = "pass" if value <= limit else "FAIL"
        failed |= verdict != "pass"
        print(f"{name} {value:.3f} ns, limit {limit:.2f} ns: {verdict}")
        summary[name.replace(" ", "_") + "_ns"] = value
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "regions.rst").write_text(rst_table(rows, f"{args.clock} by clock region, {args.top} ({stages})"))
    print(f"{'FAIL' if failed else 'PASS'} clock report of {args.top}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
