import hashlib
import tomllib
import json
import os
import re
import subprocess
import time
from dataclasses import dataclass, field
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPTS = REPOSITORY / "scripts"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
# The flow and sign-off time with the platform's copy of the kit's Liberty. It is an
# older revision than the kit's own, and the top's worst paths read 0.35 ns apart in
# setup and 0.1 ns in hold between the two.
LIBERTY = PLATFORM / "lib"
VIEWS = REPOSITORY / "build" / "layout" / "views" / "rxbf_quad"

# Signoff's corner names, with the kit's files for each
CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "stdcell": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "rc": "max"},
    "typ": {"name": "typ_1p20V_25C", "stdcell": "typ_1p20V_25C", "sram": "typ_1p20V_25C", "rc": "nom"},
    "fast": {"name": "fast_1p32V_m40C", "stdcell": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "rc": "min"},
}
# Power only; a level carries it where its run extracted it
TYPICAL = {"typ": {"name": "typ_1p20V_25C", "stdcell": "typ_1p20V_25C", "sram": "typ_1p20V_25C", "rc": "typical"}}
SRAMS = {"rxbf_quad": ["RM_IHPSG13_1P_512x64_c2_bm_bist"], "rxbf": ["RM_IHPSG13_1P_256x64_c2_bm_bist"]}
PARTITIONS = {"rxbf": ("rxbf_quad", ["u_quad0", "u_quad1", "u_quad2", "u_quad3"])}

# Latest first
STAGES = ["6_final", "5_route", "5_1_grt", "4_cts", "3_6_place_repair_timing", "3_5_place_dp", "3_place",
          "3_4_place_resized", "3_3_place_gp"]
ROUTED = {"6_final", "5_route"}


class LevelError(Exception):
    pass


@dataclass
class Level:
    design: str
    source: str
    stage: str
    netlist: Path
    spef: dict
    wires: str
    written: float = 0.0
    notes: list = field(default_factory=list)
    layout: Path | None = None

    @property
    def tree(self):
        return not self.stage.startswith(("1_", "2_", "3_"))

    def describe(self):
        written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(self.written)) if self.written else "unknown"
        return f"{self.design}: stage {self.stage} from {self.source}, written {written}, {self.wires}"


def liberty(corner, designs):
    names = {**CORNERS, **TYPICAL}[corner]
    files = [LIBERTY / f"sg13g2_stdcell_{names['stdcell']}.lib"]
    for design in designs:
        for sram in SRAMS[design]:
            files.append(LIBERTY / f"{sram}_{names['sram']}.lib")
    return unique_existing(files)


def unique_existing(files):
    seen = []
    for path in files:
        if not path.is_file():
            raise LevelError(f"missing file {path}")
        if path not in seen:
            seen.append(path)
    return seen


def run_tool(command, log, environment=None, timeout=3600):
    log.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, **(environment or {}))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY,
                                    env=env, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise LevelError(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise LevelError(f"{command[0]} is not installed")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise LevelError(f"{command[0]} exited with {result.returncode}, see {log}:\n{tail}")
    return text


def unannotated(log):
    """Drivers whose nets the SPEF left out, from the timer's annotation report."""
    counts = re.findall(r"Found (\d+) (?:partially )?unannotated drivers", log)
    if len(counts) != 2:
        raise LevelError("the timer printed no parasitic annotation")
    return sum(int(count) for count in counts)


def separate_names(text):
    """The netlist with each wire that shares an instance's name renamed, and the names changed.

    Verilator refuses such a wire, and the timer reads the SPEF node net:1 as pin 1 of the instance.
    """
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s*\(", text, re.M))
    wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M))
    shared = instances & wires
    if not shared:
        return text, {}
    pattern = re.compile(r"(?<![\w$\\.])(" + "|".join(map(re.escape, sorted(shared, key=len, reverse=True)))
                         + r")(?![\w$])")
    lines = []
    for line in text.splitlines(keepends=True):
        declared = re.match(r"^(\s*[A-Za-z_]\w*\s+)([A-Za-z_]\w*)(\s*\(.*)$", line, re.S)
        if declared and declared.group(2) in shared and not line.lstrip().startswith(("wire", "assign")):
            lines.append(declared.group(1) + declared.group(2) + pattern.sub(r"\1_net", declared.group(3)))
        else:
            lines.append(pattern.sub(r"\1_net", line))
    return "".join(lines), {name: name + "_net" for name in shared}


def rename_spef(source, target, renamed):
    """A copy of the SPEF with the renamed nets, through its name map where it has one."""
    with open(source) as stream:
        lines = stream.readlines()
    nets = set()
    for line in lines:
        if line.startswith("*D_NET "):
            nets.add(line.split()[1])
    mapped = {}
    in_map = False
    for number, line in enumerate(lines):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                if fields[0] in nets and fields[1] in renamed:
                    lines[number] = f"{fields[0]} {renamed[fields[1]]}\n"
                    mapped[fields[1]] = True
            elif fields:
                in_map = False
    plain = [name for name in renamed if name not in mapped and name in nets]
    if plain:
        pattern = re.compile(r"(?<![\w$\\.])(" + "|".join(map(re.escape, plain)) + r")(?=\s|:\d)")
        lines = [pattern.sub(lambda match: renamed[match.group(1)], line) for line in lines]
    with open(target, "w") as stream:
        stream.writelines(lines)


def from_signoff(design, folder, work):
    """A level as the sign-off run in folder extracted it: its netlist and each corner's SPEF."""
    report = folder / "report.json"
    if not report.is_file():
        raise LevelError(f"{folder} holds no sign-off report")
    data = json.loads(report.read_text())
    if data.get("top") not in (None, design):
        raise LevelError(f"{folder} is a sign-off run of {data.get('top')}, not {design}")
    if data.get("early"):
        raise LevelError(f"{folder} is an early sign-off run, with no extracted wires")
    layouts = [Path(path) for path in run_layouts(data)]
    if len(layouts) != 1:
        raise LevelError(f"{folder}/report.json names {len(layouts)} layouts")
    netlist = folder / "layout" / "final.v"
    spef = {corner: folder / "parasitics" / f"{CORNERS[corner]['name']}.spef" for corner in CORNERS}
    for path in [netlist, spef["slow"], spef["fast"]]:
        if not path.is_file():
            raise LevelError(f"missing file {path}")
    spef = {corner: path for corner, path in spef.items() if path.is_file()}
    written = netlist.stat().st_mtime
    text, renamed = separate_names(netlist.read_text())
    if renamed:
        out = work / design
        out.mkdir(parents=True, exist_ok=True)
        netlist = out / "signoff_final.v"
        netlist.write_text(text)
        for corner, path in list(spef.items()):
            spef[corner] = out / f"signoff_{corner}.spef"
            rename_spef(path, spef[corner], renamed)
    level = Level(design, str(layouts[0].parent), layouts[0].stem, netlist, spef,
                  "wires extracted by sign-off, max RC at slow and min RC at fast", written,
                  layout=folder / "layout" / "final.def")
    if renamed:
        level.notes.append(f"{len(renamed)} nets of {design} share an instance's name and are renamed")
    return level


def from_flow(design, folder, work):
    """A level from the latest stage that the flow wrote a DEF for."""
    stage = next((name for name in STAGES if (folder / f"{name}.def").is_file()), None)
    if stage is None:
        raise LevelError(f"no stage DEF of {design} in {folder}")
    layout = folder / f"{stage}.def"
    database = folder / f"{stage}.odb"
    if database.is_file() and database.stat().st_mtime > layout.stat().st_mtime + 60:
        raise LevelError(f"{layout} is older than {database.name}")
    out = work / design
    netlist = out / f"{stage}.v"
    renamed_spef = out / f"{stage}.spef"
    flow_spef = folder / f"{stage}.spef"
    if flow_spef.is_file():
        source_spef = flow_spef
        wires = "wires extracted by the flow, one RC for both corners"
    else:
        source_spef = out / f"{stage}.estimate.spef"
        wires = "wires estimated from the placement, one RC for both corners"

    # The export is kept while the same DEF stands.
    stamp = out / f"{stage}.source"
    identity = f"{layout.resolve()} {layout.stat().st_size} {layout.stat().st_mtime_ns}\n"
    if not netlist.is_file() or not source_spef.is_file() or not stamp.is_file() or stamp.read_text() != identity:
        for stale in (stamp, netlist, renamed_spef):
            stale.unlink(missing_ok=True)
        exported = out / f"{stage}.export.v"
        lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
        lefs += [PLATFORM / "lef" / f"{sram}.lef" for designs in SRAMS.values() for sram in designs]
        libraries = liberty("slow", SRAMS)
        if design in PARTITIONS:
            lefs.append(VIEWS / f"{PARTITIONS[design][0]}.lef")
            libraries.append(VIEWS / f"{PARTITIONS[design][0]}_slow.lib")
        environment = {
            "EXPORT_TOP": design,
            "EXPORT_DEF": str(layout),
            "EXPORT_LEFS": " ".join(str(path) for path in unique_existing(lefs)),
            "EXPORT_LIBERTY": " ".join(str(path) for path in unique_existing(libraries)),
            "EXPORT_NETLIST": str(exported),
            "EXPORT_RC": str(PLATFORM / "setRC.tcl"),
        }
        if not flow_spef.is_file():
            environment["EXPORT_SPEF"] = str(source_spef)
        out.mkdir(parents=True, exist_ok=True)
        run_tool(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", str(SCRIPTS / "level_export.tcl")],
                 out / f"{stage}.export.log", environment)
        for path in (exported, source_spef):
            if not path.is_file():
                raise LevelError(f"the export of {layout} wrote no {path.name}")
        text, renamed = separate_names(exported.read_text())
        netlist.write_text(text)
        if renamed:
            rename_spef(source_spef, renamed_spef, renamed)
        stamp.write_text(identity)
    spef_path = renamed_spef if renamed_spef.is_file() else source_spef
    level = Level(design, str(folder), stage, netlist, {corner: spef_path for corner in [*CORNERS, *TYPICAL]},
                  wires, layout.stat().st_mtime, layout=layout)
    if renamed_spef.is_file():
        level.notes.append(f"nets of {design} that share an instance's name are renamed")
    later = [name for name in STAGES[:STAGES.index(stage)] if (folder / f"{name}.odb").is_file()]
    if later:
        level.notes.append(f"{design} has {later[0]}, which has no DEF for the open tools to read")
    if stage not in ROUTED:
        level.notes.append(f"{design} is not routed: {stage} is its latest stage")
    if stage.startswith("3_"):
        level.notes.append(f"{design} has no clock tree at {stage}: its clocks reach the sinks over unbuffered nets")
    return level


def resolve(design, path, work):
    folder = Path(path)
    if not folder.is_dir():
        raise LevelError(f"no folder {folder}")
    if (folder / "report.json").is_file():
        return from_signoff(design, folder, work)
    return from_flow(design, folder, work)


def level_environment(top, corner, level, sdc):
    """What scripts/level_load.tcl reads: the level alone, each partition by the Liberty view that the top reads."""
    libraries = liberty(corner, [top])
    if top in PARTITIONS:
        libraries += unique_existing([VIEWS / f"{PARTITIONS[top][0]}_{corner}.lib"])
    if corner not in level.spef:
        raise LevelError(f"{top} has no parasitics at {corner}")
    if not Path(level.spef[corner]).is_file():
        raise LevelError(f"missing file {level.spef[corner]}")
    return {
        "LEVEL_TOP": top,
        "LEVEL_LIBERTY": " ".join(str(path) for path in libraries),
        "LEVEL_NETLIST": str(level.netlist),
        "LEVEL_SPEF": str(level.spef[corner]),
        "LEVEL_SDC": str(sdc),
    }


def flat_environment(top, corner, levels, sdc):
    """What scripts/flat_load.tcl reads: the top linked with each partition copy and every level's SPEF."""
    designs = [top] + ([PARTITIONS[top][0]] if top in PARTITIONS else [])
    missing = [design for design in designs if design not in levels]
    if missing:
        raise LevelError(f"no source for {', '.join(missing)}")
    for design in designs:
        if corner not in levels[design].spef:
            raise LevelError(f"{design} has no parasitics at {corner}")
    spef = [("", levels[top].spef[corner])]
    if top in PARTITIONS:
        partition, instances = PARTITIONS[top]
        spef += [(instance, levels[partition].spef[corner]) for instance in instances]
    for _, path in spef:
        if not Path(path).is_file():
            raise LevelError(f"missing file {path}")
    return {
        "FLAT_TOP": top,
        "FLAT_LIBERTY": " ".join(str(path) for path in liberty(corner, designs)),
        "FLAT_NETLISTS": " ".join(str(levels[design].netlist) for design in reversed(designs)),
        "FLAT_SPEF": " ".join(f"{{{instance}}} {path}" for instance, path in spef),
        "FLAT_SDC": str(sdc),
        "FLAT_TREE": "1" if all(levels[design].tree for design in designs) else "0",
    }


def run_identity(folder):
    """What a sign-off run's report.json says of itself, with its layout and the hash it recorded."""
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise LevelError(f"{folder} holds no sign-off report")
    data = json.loads(report.read_text())
    missing = [key for key in ("name", "top", "version", "verdict", "inputs", "figures") if key not in data]
    if missing:
        raise LevelError(f"{report} lacks {', '.join(missing)}")
    layouts = [(path, data["inputs"][path]) for path in run_layouts(data)]
    if len(layouts) != 1:
        raise LevelError(f"{report} names {len(layouts)} layouts")
    return {"folder": str(folder), "name": data["name"], "top": data["top"], "version": data["version"],
            "verdict": data["verdict"], "release": data.get("release"), "early": bool(data.get("early")),
            "commit": data.get("commit"), "layout": layouts[0][0], "layout_sha256": layouts[0][1],
            "report_sha256": hashlib.sha256(report.read_bytes()).hexdigest(), "inputs": data["inputs"],
            "figures": data["figures"]}


def run_layouts(data):
    """The layouts that a run judged, less the start of its [frozen] table, which an ECO's run reads too."""
    layouts = [path for path in data.get("inputs", {}) if path.endswith(".def")]
    config = REPOSITORY / "signoff" / f"{data.get('name')}.toml"
    if len(layouts) > 1 and config.is_file():
        start = tomllib.loads(config.read_text()).get("frozen", {}).get("start")
        layouts = [path for path in layouts if path != start]
    return layouts


def check_pair(top, partition):
    """Refuse a partition run other than the one whose report the top's run read."""
    named = [digest for path, digest in top["inputs"].items() if path.endswith("/report.json")]
    if named and partition["report_sha256"] not in named:
        raise LevelError(f"{top['folder']} read another partition run than {partition['folder']} "
                         f"(report.json sha256 {partition['report_sha256'][:12]} is not among its inputs)")
    return bool(named)


# PLACES OF THE TOP'S CELLS
TOP_REGIONS = ("north strip", "horizontal channel", "vertical channel and side gaps", "south strip")


def def_die(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                return [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise LevelError(f"{path} has no rectangular DIEAREA")


def def_components(path):
    """Lower-left corner in database units of every placed component, and the units per micron."""
    units = None
    places = {}
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
    with open(path) as stream:
        for line in stream:
            if not inside:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not line.lstrip().startswith("- "):
                continue
            match = pattern.match(line)
            if not match:
                raise LevelError(f"{Path(path).name}: component not placed: {line.strip()[:120]}")
            places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or not places:
        raise LevelError(f"{path} has no units or no components")
    return places, units


def top_regions(top_def, partition_def, partitions):
    """The region of each top cell: the strips north and south of the partitions, the horizontal
    channel between their rows, and the vertical channel with the side gaps."""
    places, units = def_components(top_def)
    _, _, width, height = def_die(partition_def)
    corners = {}
    for name in partitions:
        if name not in places:
            raise LevelError(f"{top_def} does not place {name}")
        corners[name] = places[name][1:]
    bottoms = sorted({y for _, y in corners.values()})
    if len(bottoms) != 2:
        raise LevelError(f"the partitions stand in {len(bottoms)} rows, not two")
    south_top, north_bottom = bottoms[0] + height, bottoms[1]
    north_top = bottoms[1] + height
    regions = {}
    for name, (_, x, y) in places.items():
        if name in corners:
            continue
        if y >= north_top:
            regions[name] = "north strip"
        elif y < bottoms[0]:
            regions[name] = "south strip"
        elif south_top <= y < north_bottom:
            regions[name] = "horizontal channel"
        else:
            regions[name] = "vertical channel and side gaps"
    bounds = {"north strip": f"above {north_top / units:.2f} um", "south strip": f"below {bottoms[0] / units:.2f} um",
              "horizontal channel": f"{south_top / units:.2f} to {north_bottom / units:.2f} um",
              "vertical channel and side gaps": "beside the partitions"}
    return regions, bounds
