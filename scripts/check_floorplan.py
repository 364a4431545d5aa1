import argparse
import json
import os
import re
import sys
import tomllib

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180", "E": "R90", "W": "R270",
                "FE": "MX90", "FW": "MY90"}

# Sides by port pattern; the first match wins and "*" takes the rest.
SIDES = {
    "rxbf_quad": [("smp_*", "south"), ("psum_*", "north"), ("*", "east")],
    "rxbf": [("smp_*", "south"), ("pulse_trig", "south"), ("raw_in_*", "west"),
             ("raw_out_*", "east"), ("*", "north")],
}
MACROS = {
    "rxbf_quad": {"RM_IHPSG13_1P_512x64_c2_bm_bist": {"R0", "MX"}},
    "rxbf": {"RM_IHPSG13_1P_256x64_c2_bm_bist": {"R0", "MX"}, "rxbf_quad": {"R0", "MY"}},
}
PARTITION_PLACES = {"u_quad0": ("west", "south", "R0"), "u_quad1": ("east", "south", "MY"),
                    "u_quad2": ("west", "north", "R0"), "u_quad3": ("east", "north", "MY")}


def unescape(name):
    return name.replace("\\", "")


def match(pattern, name):
    regex = "^" + re.escape(pattern).replace("\\*", ".*") + "$"
    return re.match(regex, name) is not None


# READERS
def read_config(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"SITE\s+(\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes.setdefault("SITE " + name, (float(width), float(height)))
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def sections(text, name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        return []
    return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]


def read_def(path, sizes):
    with open(path) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = {"die": die, "scale": scale, "components": {}, "pins": {}, "nets": {},
              "blockages": [], "special_layers": set(), "rows": []}

    for site, x, y, count_x, step_x in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        height = sizes["SITE " + site][1]
        x, y = float(x) / scale, float(y) / scale
        layout["rows"].append((x, y, x + int(count_x) * float(step_x) / scale, y + height))

    for item in sections(text, "COMPONENTS"):
        words = item.split()
        name, master = unescape(words[1]), words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        layout["components"][name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / scale if placed else None,
            "y": float(placed.group(3)) / scale if placed else None,
            "orient": ORIENTATIONS.get(placed.group(4), placed.group(4)) if placed else None,
        }

    for item in sections(text, "PINS"):
        name = unescape(item.split()[1])
        layer = re.search(r"\+ LAYER (\w+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        layout["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(1)) / scale if placed else None,
            "y": float(placed.group(2)) / scale if placed else None,
        }

    for item in sections(text, "NETS"):
        name = unescape(item.split()[1])
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
        layout["nets"][name] = terminals

    for item in sections(text, "BLOCKAGES"):
        if "PLACEMENT" in item and "SOFT" not in item and "PARTIAL" not in item:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                layout["blockages"].append([float(v) / scale for v in box])

    for item in sections(text, "SPECIALNETS"):
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", item))
    return layout


# CHECKS
class Report:
    def __init__(self):
        self.failures = []
        self.passed = []

    def check(self, condition, text):
        (self.passed if condition else self.failures).append(text)


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_outline(report, level, layout, outline, settings, sizes):
    die = layout["die"]
    report.check(abs(die[2] - outline["die_um"][0]) < 0.01 and abs(die[3] - outline["die_um"][1]) < 0.01,
                 "die %.2f x %.2f um is the outline's" % (die[2], die[3]))
    if level == "rxbf_quad":
        target = float(settings["OUTLINE_UTILIZATION"])
        report.check(abs(outline["start_utilization"] - target) <= 0.005,
                     "starting utilization %.4f is within 0.005 of %.2f" % (outline["start_utilization"], target))
        aspect = float(settings["OUTLINE_ASPECT"])
        core = outline["core_um"]
        report.check(abs(core[1] / core[0] - aspect) <= 0.01,
                     "core aspect %.3f is within 0.01 of %.3f" % (core[1] / core[0], aspect))
    else:
        aspect = float(settings["DIE_ASPECT"])
        report.check(abs(die[2] / die[3] - aspect) <= 0.01,
                     "die aspect %.3f is within 0.01 of %.2f" % (die[2] / die[3], aspect))

    rows = layout["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    cells = 0.0
    macros = 0.0
    for component in layout["components"].values():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["master"] in MACROS[level]:
            macros += width * height
        elif not component["master"].startswith("sg13g2_fill"):
            cells += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + macros) / core_area
    free = cells / (core_area - macros)
    report.check(free < 0.7, "cells fill %.3f of the core outside the macros, under 0.7" % free)
    return {"core_um": core, "cell_area_um2": round(cells, 1), "macro_area_um2": round(macros, 1),
            "placed_utilization": round(utilization, 4), "free_area_utilization": round(free, 4)}


def check_macros(report, level, layout, settings, sizes, core):
    die = layout["die"]
    allowed = set(settings["MACRO_ORIENTATIONS"].split())
    keepout_pins, keepout_sides = (float(v) for v in settings["SRAM_KEEPOUT"].split())
    for name, component in sorted(layout["components"].items()):
        master = component["master"]
        if master not in MACROS[level]:
            continue
        report.check(component["status"] in ("FIXED", "FIRM"), "%s is fixed" % name)
        report.check(component["orient"] in MACROS[level][master] and component["orient"] in allowed,
                     "%s stands in %s, one of %s" % (name, component["orient"], sorted(MACROS[level][master])))
        box = macro_box(component, sizes)
        if master.startswith("RM_"):
            below, above = (keepout_sides, keepout_pins) if component["orient"] == "MX" else (keepout_pins, keepout_sides)
            wanted = [max(box[0] - keepout_sides, core[0]), max(box[1] - below, core[1]),
                      min(box[2] + keepout_sides, core[2]), min(box[3] + above, core[3])]
            covered = any(b[0] <= wanted[0] + 0.01 and b[1] <= wanted[1] + 0.01 and
                          b[2] >= wanted[2] - 0.01 and b[3] >= wanted[3] - 0.01 for b in layout["blockages"])
            report.check(covered, "%s has a keep-out of %g um at its pins and %g elsewhere"
                         % (name, keepout_pins, keepout_sides))
        if level == "rxbf_quad" and master.startswith("RM_"):
            report.check(box[0] - die[0] < 0.25 * (die[2] - die[0]), "%s stands on the west edge" % name)
        if level == "rxbf" and name in PARTITION_PLACES:
            column, row, orient = PARTITION_PLACES[name]
            middle_x = (die[0] + die[2]) / 2
            middle_y = (die[1] + die[3]) / 2
            at_column = box[2] <= middle_x + 1 if column == "west" else box[0] >= middle_x - 1
            at_row = box[3] <= middle_y + 200 if row == "south" else box[1] >= middle_y - 200
            report.check(at_column and at_row and component["orient"] == orient,
                         "%s stands %s-%s in %s" % (name, row, column, orient))
    if level == "rxbf":
        boxes = {n: macro_box(c, sizes) for n, c in layout["components"].items() if n in PARTITION_PLACES}
        if len(boxes) == 4:
            vertical = boxes["u_quad1"][0] - boxes["u_quad0"][2]
            horizontal = boxes["u_quad2"][1] - boxes["u_quad0"][3]
            limit = float(settings["CHANNEL_WIDTH"])
            report.check(0 < vertical <= limit + 1e-3, "vertical channel %.2f um, at most %g" % (vertical, limit))
            report.check(0 < horizontal <= limit + 1e-3, "horizontal channel %.2f um, at most %g" % (horizontal, limit))


def side_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(report, level, layout, top_layer):
    die = layout["die"]
    wrong = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["x"] is None or pin["layer"] is None:
            if pin["layer"] is None and name in ("VDD", "VSS"):
                continue
            wrong.append("%s unplaced" % name)
            continue
        if name in ("VDD", "VSS"):
            continue
        side = next(s for pattern, s in SIDES[level] if match(pattern, name))
        if side_of(pin, die) != side:
            wrong.append("%s on the %s edge, not the %s" % (name, side_of(pin, die), side))
        if LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            wrong.append("%s on %s, above %s" % (name, pin["layer"], top_layer))
    report.check(not wrong, "every pin on its side and layer" + ("" if not wrong else ": " + ", ".join(wrong[:8])))

    clock = layout["pins"].get("clk_core")
    if clock and clock["x"] is not None:
        if level == "rxbf_quad":
            middle = (die[1] + die[3]) / 2
            report.check(abs(clock["y"] - middle) <= 0.1 * (die[3] - die[1]),
                         "clk_core %.1f um from the middle of the east edge" % abs(clock["y"] - middle))
        else:
            middle = (die[0] + die[2]) / 2
            report.check(abs(clock["x"] - middle) <= 0.05 * (die[2] - die[0]),
                         "clk_core %.1f um from the middle of the north edge" % abs(clock["x"] - middle))


def clock_root(net, layout, drivers, net_of):
    inverted = False
    for _ in range(64):
        terminals = layout["nets"].get(net, [])
        ports = [pin for inst, pin in terminals if inst == "PIN"]
        if ports:
            return ports[0] + (":fall" if inverted else "")
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        master = layout["components"][inst]["master"]
        if pin == "GCLK":
            source = "CLK"
        elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master):
            source = "A"
            inverted ^= "inv" in master
        else:
            return None
        net = net_of.get((inst, source))
        if net is None:
            return None
    return None


def check_chains(report, layout, chains, settings):
    expected = settings["SCAN_CHAINS"].split()
    report.check(len(chains["chains"]) == len(expected),
                 "%d chains, as the flow's %d" % (len(chains["chains"]), len(expected)))
    net_of = {}
    drivers = {}
    for net, terminals in layout["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net
            if terminal[0] != "PIN" and terminal[1] in OUTPUT_PINS:
                drivers[net] = terminal
    roots = {}
    for chain in chains["chains"]:
        index = chain["index"]
        flops = [unescape(flop) for flop in chain["flops"]]
        clocks = set()
        for flop in flops:
            if flop not in layout["components"]:
                clocks.add("missing")
                continue
            net = net_of.get((flop, "CLK"))
            root = roots[net] if net in roots else clock_root(net, layout, drivers, net_of)
            roots[net] = root
            clocks.add(root)
        want = expected[index] if index < len(expected) else None
        report.check(clocks == {want}, "chain %d: %d flops on %s, expected %s only"
                     % (index, len(flops), ", ".join(sorted(str(c) for c in clocks)), want))

        # Ports and long hops may have gained buffers or inverter pairs in placement.
        def reaches(start, terminal):
            nets = [(start, 0)]
            seen = set()
            while nets:
                net, inverted = nets.pop()
                if net is None or (net, inverted) in seen:
                    continue
                seen.add((net, inverted))
                for inst, pin in layout["nets"].get(net, []):
                    if pin != "A" or inst == "PIN":
                        continue
                    master = layout["components"][inst]["master"]
                    if re.match(r"sg13g2_(buf|dlygate)", master):
                        nets.append((net_of.get((inst, "X")), inverted))
                    elif re.match(r"sg13g2_inv", master):
                        nets.append((net_of.get((inst, "Y")), 1 - inverted))
            return (net_of.get(terminal), 0) in seen

        # A chain through partitions enters each partition chain at its scan_in and leaves at its scan_out.
        steps = [(flop, "SCD", flop, "Q") for flop in flops]
        if "segments" in chain:
            before = chain["segments"][0].get("top", 0)
            passed = [(segment["instance"], "scan_in[%d]" % segment["chain"],
                       segment["instance"], "scan_out[%d]" % segment["chain"])
                      for segment in chain["segments"] if "instance" in segment]
            steps = steps[:before] + passed + steps[before:]
        broken = not steps or not reaches(net_of.get(("PIN", chain["scan_in"])), steps[0][:2])
        for previous, step in zip(steps, steps[1:]):
            broken = broken or not reaches(net_of.get(previous[2:]), step[:2])
        broken = broken or not steps or not reaches(net_of.get(steps[-1][2:]), ("PIN", chain["scan_out"]))
        report.check(not broken, "chain %d runs %s, its flops%s in order, %s"
                     % (index, chain["scan_in"], " and partition chains" if "segments" in chain else "",
                        chain["scan_out"]))

        # The top flop ahead of a partition is held to the same rule as the chain's last.
        ends = [flops[-1]]
        if "segments" in chain and chain["segments"][0].get("top", 0) > 0:
            ends.append(flops[chain["segments"][0]["top"] - 1])
        first_stage = False
        for last in ends:
            source = drivers.get(net_of.get((last, "D")))
            if source is not None:
                master = layout["components"][source[0]]["master"]
                if "tie" in master:
                    first_stage = True
                elif source[1] == "Q":
                    source_root = clock_root(net_of.get((source[0], "CLK")), layout, drivers, net_of)
                    first_stage = first_stage or (source_root is not None and source_root != want)
        report.check(not first_stage, "chain %d does not end on a synchronizer's first stage" % index)


def check_layers(report, level, settings, limits, layout):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.check(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 "routing stops at %s, the limit %s" % (settings.get("MAX_ROUTING_LAYER"), top_layer))
    highest = max((LAYERS.index(l) for l in layout["special_layers"] if l in LAYERS), default=0)
    report.check(highest <= LAYERS.index(supply_layer),
                 "grid reaches %s, at most %s" % (LAYERS[highest], supply_layer))
    return top_layer


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(SIDES), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--limits", help="default: signoff/LEVEL.limits.toml beside this script")
    parser.add_argument("--lef", nargs="*", default=[])
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    limits_file = arguments.limits or os.path.join(root, "signoff", arguments.level + ".limits.toml")
    with open(limits_file, "rb") as stream:
        limits = tomllib.load(stream)
    settings = read_config(arguments.config)
    with open(arguments.outline) as stream:
        outline = json.load(stream)
    with open(arguments.chains) as stream:
        chains = json.load(stream)
    lefs = [os.path.join(PLATFORM_LEF, name) for name in
            ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
    sizes = read_lef_sizes(lefs + arguments.lef)
    layout = read_def(arguments.def_file, sizes)

    report = Report()
    top_layer = check_layers(report, arguments.level, settings, limits, layout)
    figures = check_outline(report, arguments.level, layout, outline, settings, sizes)
    check_macros(report, arguments.level, layout, settings, sizes, figures["core_um"])
    check_pins(report, arguments.level, layout, top_layer)
    check_chains(report, layout, chains, settings)

    for text in report.passed:
        print("pass  " + text)
    for text in report.failures:
        print("FAIL  " + text)
    print(json.dumps(figures))
    print("%s: %d checks, %d failed" % (arguments.level, len(report.passed) + len(report.failures),
                                       len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
