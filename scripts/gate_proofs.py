#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "gate_proofs"
GATE = "rxbf_clock_gate"

# Register cells that proc leaves, with the port of their asynchronous control.
FLOPS = {"$dff": None, "$adff": "ARST", "$aldff": "ALOAD"}
STATEFUL = re.compile(r"ff|latch|^\$sr$|mem|^\$any|^\$assert|^\$assume|^\$cover|^\$check|^\$print|^\$live|^\$fair")

PROVED = "SAT proof finished - no model found: SUCCESS!"
REFUTED = "SAT proof finished - model found: FAIL!"
SATISFIABLE = "SAT solving finished - model found:"
VALUE_LINE = re.compile(r"^\s+\\(\S+)\s+\S+\s+\S+\s+([01x]+)$")


def run(command, folder, log, seconds=None):
    environment = {"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin", "TERM": "xterm"}
    with open(folder / log, "w") as out:
        try:
            return subprocess.run(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                  timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nstopped after {seconds} s\n")
            return -1


class Unprovable(Exception):
    pass


# SOURCES
# The clock gate is read as its port list alone, so that it stays a cell of its own.
def gate_box(path):
    header = []
    for line in path.read_text().splitlines():
        if header or line.startswith(f"module {GATE}"):
            header.append(line)
            if line.startswith(");"):
                return "\n".join(header) + "\nendmodule\n"
    raise Unprovable(f"{path}: no module header")


def sources(case, folder):
    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    for edit in case.get("edits", []):
        path = rtl / edit["file"]
        text = path.read_text()
        if text.count(edit["old"]) != 1:
            raise Unprovable(f"{edit['file']}: '{edit['old']}' is not found exactly once")
        path.write_text(text.replace(edit["old"], edit["new"]))

    files = []
    for file in json.loads((ROOT / "design.json").read_text())["files"]:
        path = rtl / Path(file).name
        if path.stem == GATE:
            path = folder / f"{GATE}_box.sv"
            path.write_text(gate_box(rtl / f"{GATE}.sv"))
        files.append(path)
    return files


def elaborate(case, folder, files, seconds):
    module = case["module"]
    script = folder / "read.ys"
    script.write_text(
        f"read_slang --top {module} --single-unit --empty-blackboxes --ignore-timing --ignore-assertions "
        + " ".join(str(file) for file in files) + "\n"
        f"hierarchy -top {module}\n"
        "proc\n"
        "flatten\n"
        "opt_clean\n"
        "write_json read.json\n")
    if run(["yosys", "-q", "-l", "read.log", str(script)], folder, "read.out", seconds) != 0:
        raise Unprovable(f"{folder / 'read.log'}: reading the design failed")
    return json.loads((folder / "read.json").read_text())["modules"][module]


# NAMES OF BITS
def bit_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                index = offset + (width - 1 - position if upto else position)
                names[bit] = (name, index, width)
    return names


def describe(bits, names):
    parts = []
    for bit in reversed(bits):
        name, index, width = names.get(bit, (f"net {bit}", 0, 1))
        if parts and parts[-1][0] == name and parts[-1][2] == index + 1:
            parts[-1][2] = index
        else:
            parts.append([name, index, index, width])
    text = []
    for name, high, low, width in parts:
        if width == 1 or (high == width - 1 and low == 0):
            text.append(name)
        elif high == low:
            text.append(f"{name}[{high}]")
        else:
            text.append(f"{name}[{high}:{low}]")
    return ", ".join(text)


def parameter(cell, name):
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


# EVERSION
# Every register becomes an input (its current value) and an output (its next value),
# every clock gate an output (its enable) and an input (its clock), so that what is left
# is the combinational next-state function over all inputs and all current states.
def evert(case, module):
    cells = module["cells"]
    names = bit_names(module)

    gate = cells.get(case["instance"])
    if gate is None or gate["type"] != GATE:
        raise Unprovable(f"{case['module']} has no {GATE} named {case['instance']}")
    gated = gate["connections"]["gated_clk"]
    if len(gated) != 1 or not isinstance(gated[0], int):
        raise Unprovable(f"{case['instance']}: the gated clock is not a single net")
    gated = gated[0]

    # Everything that the gated clock reaches must be the clock of a rising-edge register.
    registers = []
    for name, cell in sorted(cells.items()):
        for port, bits in cell["connections"].items():
            if gated not in bits or cell.get("port_directions", {}).get(port) == "output":
                continue
            if cell["type"] not in FLOPS or port != "CLK":
                raise Unprovable(f"{case['instance']}: the gated clock reaches {name} ({cell['type']}) at {port}")
            if parameter(cell, "CLK_POLARITY") != 1:
                raise Unprovable(f"{case['instance']}: {name} takes the gated clock on its falling edge")
            registers.append(name)
    for name, port in module["ports"].items():
        if gated in port["bits"]:
            raise Unprovable(f"{case['instance']}: the gated clock leaves the module at {name}")
    if not registers:
        raise Unprovable(f"{case['instance']}: the gated clock reaches no register")

    ports = module["ports"]
    proofs = []
    gates = {}
    for name, cell in sorted(cells.items()):
        connections = cell["connections"]
        if cell["type"] in FLOPS:
            number = len(proofs)
            ports[f"current_{number}"] = {"direction": "input", "bits": connections["Q"]}
            ports[f"next_{number}"] = {"direction": "output", "bits": connections["D"]}
            control = FLOPS[cell["type"]]
            release = None
            if control:
                ports[f"reset_{number}"] = {"direction": "output", "bits": connections[control]}
                release = 1 - parameter(cell, f"{control}_POLARITY")
            proofs.append({"cell": name, "index": number, "gated": name in registers, "release": release,
                           "register": describe(connections["Q"], names), "bits": len(connections["Q"])})
        elif cell["type"] == GATE:
            number = len(gates)
            ports[f"gated_clk_{number}"] = {"direction": "input", "bits": connections["gated_clk"]}
            ports[f"enable_{number}"] = {"direction": "output", "bits": connections["enable"]}
            ports[f"test_enable_{number}"] = {"direction": "output", "bits": connections["test_enable"]}
            gates[name] = number
        elif not cell["type"].startswith("$") or STATEFUL.search(cell["type"]):
            raise Unprovable(f"{case['module']}: {name} ({cell['type']}) is neither logic nor a register")
    for proof in proofs:
        del cells[proof["cell"]]
    for name in gates:
        del cells[name]

    # Synthesis may resolve an undefined bit either way, so each one becomes an input of its own.
    free = []
    used = [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    used += [bit for port in ports.values() for bit in port["bits"]]
    first = max((bit for bit in used if isinstance(bit, int)), default=1) + 1

    def defined(bits):
        result = []
        for bit in bits:
            if bit in ("x", "z"):
                free.append(first + len(free))
                bit = free[-1]
            result.append(bit)
        return result

    for cell in cells.values():
        cell["connections"] = {port: defined(bits) for port, bits in cell["connections"].items()}
    for name, port in ports.items():
        if port["direction"] == "output":
            port["bits"] = defined(port["bits"])
    if free:
        ports["undefined"] = {"direction": "input", "bits": free}

    names = {f"current_{proof['index']}": proof["register"] for proof in proofs}
    names.update({f"next_{proof['index']}": proof["register"] + " (next)" for proof in proofs})
    for name, number in gates.items():
        names.update({f"{port}_{number}": f"{name}.{port}" for port in ("enable", "test_enable", "gated_clk")})
    return [proof for proof in proofs if proof["gated"]], gates[case["instance"]], len(free), names


# PROOF
# The solver merges the constraints of one call, the last one winning on a shared net, so
# conditions that meet on a net must agree, and each set of them must be satisfiable alone.
def conditions(module, gate, proof):
    wanted = [(f"enable_{gate}", 0), (f"test_enable_{gate}", 0)]
    if proof["release"] is not None:
        wanted.append((f"reset_{proof['index']}", proof["release"]))
    values = {}
    for port, value in wanted:
        for bit in module["ports"][port]["bits"]:
            if isinstance(bit, str):
                if bit != str(value):
                    raise Unprovable(f"{proof['register']}: {port} is tied to {bit}")
            elif values.setdefault(bit, value) != value:
                raise Unprovable(f"{proof['register']}: the conditions contradict on {port}")
    return " ".join(f"-set {port} {value}" for port, value in wanted)


def prove(case, folder, module, proofs, gate, names, seconds):
    top = case["module"]
    (folder / "everted.json").write_text(json.dumps({"modules": {top: module}}, indent=1))
    lines = ["read_json everted.json", f"hierarchy -top {top}", "stat"]
    for number, proof in enumerate(proofs):
        index = proof["index"]
        terms = conditions(module, gate, proof)
        lines += [f"log GATE CONDITIONS {number}",
                  f"sat {terms} -timeout {seconds}",
                  f"log GATE PROOF {number}",
                  f"sat -prove next_{index} current_{index} {terms} -show-ports -timeout {seconds}"]
    lines.append("log GATE PROOFS DONE")
    (folder / "prove.ys").write_text("\n".join(lines) + "\n")
    code = run(["yosys", "-l", "prove.log", str(folder / "prove.ys")], folder, "prove.out",
               seconds * (2 * len(proofs) + 1))
    text = (folder / "prove.log").read_text()

    # Each proof stands only on its own closing lines, in a run that ended well.
    chunks = re.split(r"^GATE (CONDITIONS|PROOF) (\d+)$", text, flags=re.M)
    found = {(chunks[position], int(chunks[position + 1])): chunks[position + 2]
             for position in range(1, len(chunks) - 2, 3)}
    finished = code == 0 and re.search(r"^GATE PROOFS DONE$", text, re.M) is not None
    for number, proof in enumerate(proofs):
        satisfiable = found.get(("CONDITIONS", number), "").count(SATISFIABLE) == 1
        chunk = found.get(("PROOF", number), "")
        if finished and satisfiable and chunk.count(PROVED) == 1 and REFUTED not in chunk:
            proof["verdict"] = "proved"
        elif chunk.count(REFUTED) == 1 and PROVED not in chunk:
            proof["verdict"] = "refuted"
            proof["values"] = {match.group(1): match.group(2)
                               for match in map(VALUE_LINE.match, chunk.splitlines()) if match}
            write_counterexample(folder, proof, names, number)
        else:
            proof["verdict"] = "undecided"


# The solver's values under the names of the design.
def write_counterexample(folder, proof, names, number):
    lines = [f"{names.get(port, port)} = {value}" for port, value in sorted(proof["values"].items())
             if not port.startswith("reset_")]
    path = folder / f"counterexample_{number}.txt"
    path.write_text(f"# {proof['register']} with the enable low\n" + "\n".join(sorted(lines)) + "\n")
    proof["counterexample"] = path


def check(case, build, seconds):
    folder = (build / case["name"]).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    started = time.time()
    result = {"case": case, "folder": folder, "proofs": [], "error": None}
    try:
        module = elaborate(case, folder, sources(case, folder), seconds)
        proofs, gate, undefined, names = evert(case, module)
        prove(case, folder, module, proofs, gate, names, seconds)
        result.update(proofs=proofs, undefined=undefined)
    except Unprovable as problem:
        result["error"] = str(problem)
    result["seconds"] = time.time() - started
    return result


# REPORT
def counterexample(proof):
    values = proof.get("values", {})
    index = proof["index"]
    current = values.get(f"current_{index}", "?")
    following = values.get(f"next_{index}", "?")
    return f"{proof['register']} = {current} would become {following}"


def verdict(result, bad):
    if result["error"]:
        return "FAIL", [f"not proved: {result['error']}"]
    proofs = result["proofs"]
    refuted = sorted({proof["register"] for proof in proofs if proof["verdict"] == "refuted"})
    undecided = sorted({proof["register"] for proof in proofs if proof["verdict"] == "undecided"})
    proved = [proof for proof in proofs if proof["verdict"] == "proved"]
    lines = [f"{len(proved)} of {len(proofs)} registers ({sum(proof['bits'] for proof in proved)} of "
             f"{sum(proof['bits'] for proof in proofs)} bits) hold with the enable low"]
    if result["undefined"]:
        lines.append(f"{result['undefined']} undefined bits taken as free inputs")
    lines += [f"undecided: {name}" for name in undecided]
    for proof in proofs:
        if proof["verdict"] == "refuted":
            lines += [f"refuted: {counterexample(proof)}", f"  values in {proof['counterexample']}"]

    # A bad case passes only where exactly its expected registers are refuted.
    if bad:
        expected = sorted(result["case"]["refuted"])
        named = sorted({re.sub(r"\[.*", "", name) for name in refuted})
        good = not undecided and named == expected
        lines.append(f"{'refuted as expected' if good else 'expected refuted'}: {', '.join(expected)}")
        return ("PASS" if good else "FAIL"), lines
    return ("PASS" if len(proved) == len(proofs) else "FAIL"), lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, default=CASES / "gates.toml")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "gate-proofs")
    parser.add_argument("--bad", action="store_true", help="run the bad cases, each of which must be refuted")
    parser.add_argument("--seconds", type=int, default=120, help="limit of each solver call")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    cases = tomllib.loads(arguments.cases.read_text())["bad" if arguments.bad else "gate"]
    if arguments.names:
        cases = [case for case in cases if case["name"] in arguments.names]
    if not cases:
        sys.exit("no case to run")

    started = time.time()
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda case: check(case, arguments.build, arguments.seconds), cases))

    failed = 0
    for result in results:
        status, lines = verdict(result, arguments.bad)
        failed += status == "FAIL"
        case = result["case"]
        print(f"{status}  {case['name']:<34} {case['module']}.{case['instance']:<28} {result['seconds']:6.1f} s")
        for line in lines:
            print(f"      {line}")
        print(f"      {result['folder']}")
    print(f"{len(results) - failed} passed, {failed} failed ({time.time() - started:.1f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
