import re
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
MAKE_FILES = ["Makefile", "tools/*.mk"]
FLOW_NETLISTS = ["build/layout/results/*/{top}/*/6_final.v", "build/{top}/final/*.v"]


def make_netlists(top):
    """Netlists of the level that a make file names, such as build/rxbf_quad/synth.v."""
    paths = []
    pattern = re.compile(r"^\s*[A-Z_]+\s*[:?]?=\s*(\S+\.v)\s*$")
    for spec in MAKE_FILES:
        for make_file in sorted(REPOSITORY.glob(spec)):
            for line in make_file.read_text().splitlines():
                match = pattern.match(line)
                if not match or "build/" not in match.group(1):
                    continue
                value = match.group(1)
                value = value[value.index("build/"):]
                if "$" not in value and top in Path(value).parts:
                    paths.append(REPOSITORY / value)
    return paths


def latest_netlist(top):
    """The newest synthesized or final netlist of the level under build/, or None."""
    candidates = make_netlists(top)
    for spec in FLOW_NETLISTS:
        candidates.extend(REPOSITORY.glob(spec.format(top=top)))
    existing = [path for path in candidates if path.is_file()]
    if not existing:
        return None
    return max(existing, key=lambda path: path.stat().st_mtime)
