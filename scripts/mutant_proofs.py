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
CASES = ROOT / "tests" / "cases" / "mutant_proofs"
SRAM_MODULES = ("rxbf_sram_256x64", "rxbf_sram_512x64")
PORT_LINE = re.compile(r"^\s*wire (?:width (\d+) )?(input|output) \d+ (\S+)$")


# TMPDIR and TERM are set because abc can hang where TERM is unset or TMPDIR is long.
def run(command, folder, log, seconds=None):
    environment = {"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin", "TERM": "xterm"}
    with open(folder / log, "w") as out:
        try:
            return subprocess.run(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nstopped after {seconds} s\n")
            return -1


# MUTATED COPY
def mutate(source, target, mutant, gold=False):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    for clone in mutant.get("clones", []):
        text = (source / clone["file"]).read_text()
        original = Path(clone["file"]).stem
        text, count = re.subn(rf"^module {original}\b", f"module {clone['module']}", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{clone['file']}: no module {original}")
        (target / f"{clone['module']}.sv").write_text(text)

    files = {}
    for edit in mutant["edits"]:
        if gold and not edit.get("gold", False):
            continue
        lines = files.setdefault(edit["file"], (target / edit["file"]).read_text().split("\n"))
        index = edit["line"] - 1
        if lines[index].count(edit["old"]) != 1:
            sys.exit(f"{edit['file']}:{edit['line']}: '{edit['old']}' is not found exactly once")
        lines[index] = lines[index].replace(edit["old"], edit["new"])
    for name, lines in files.items():
        (target / name).write_text("\n".join(lines))
    return [clone["module"] for clone in mutant.get("clones", [])]


# Each cut module is replaced by its port list alone, which the reader then takes as a black box.
def stub(path):
    header = []
    for line in path.read_text().splitlines():
        if header or line.startswith("module "):
            header.append(line)
            if line.startswith(");"):
                return "\n".join(header) + "\nendmodule\n"
    sys.exit(f"{path}: no module header")


def netlist(rtl, folder, name, cut, clones=(), top=None, signals=()):
    design = json.loads((ROOT / "design.json").read_text())
    top = top or design["top"]
    folder = folder.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    modules = []
    for file in design["files"]:
        modules.append(Path(file).stem)
        modules += [clone for clone in clones if clone.startswith(Path(file).stem + "_mutant")]
    for module in modules:
        file = f"{module}.sv"
        if module in cut:
            box = folder / f"{name}_{module}_box.sv"
            box.write_text(stub(rtl / Path(file).name))
            files.append(box)
        else:
            files.append(rtl / Path(file).name)
    cells = " ".join(f"t:{module}" for module in cut)
    script = folder / f"{name}.ys"
    script.write_text(
        f"read_verilog -sv {CASES / 'cells.v'}\n"
        f"read_slang --top {top} --single-unit --empty-blackboxes --ignore-timing --ignore-assertions "
        + " ".join(str(file) for file in files) + "\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "flatten\n"
        + "".join(f"tee -q -o {name}_cut_{module}.txt select -list t:{module}\n" for module in cut)
        + (f"expose -evert {cells}\n" if cut else "")
        + (f"expose {' '.join('w:' + signal for signal in signals)}\n" if signals else "") +
        "opt_clean\n"
        f"rename {top} {name}\n"
        f"hierarchy -top {name} -purge_lib\n"
        f"write_rtlil {name}.il\n")
    if run(["yosys", "-q", "-l", f"{name}.log", str(script)], folder, f"{name}.out") != 0:
        sys.exit(f"{folder / name}.log: reading the design failed")


def ports(il, name):
    found = []
    inside = False
    for line in il.read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1] == "\\" + name
        match = PORT_LINE.match(line)
        if inside and match:
            found.append((match.group(2), int(match.group(1) or 1), match.group(3)[1:]))
    return found


def cut_types(folder, name, cut):
    types = {}
    for module in cut:
        for line in (folder / f"{name}_cut_{module}.txt").read_text().split():
            types[line.split("/", 1)[1].lstrip("\\")] = module
    return types


# MITER
def escaped(name):
    return "\\" + name + " "


def sram_terms(instance):
    gold = lambda port: escaped(f"gold.{instance}.{port}")
    gate = lambda port: escaped(f"gate.{instance}.{port}")
    same = lambda port: f"({gold(port)} == {gate(port)})"
    return [same("clk"), same("enable"),
            f"(!{gold('enable')} || ({same('write')} && {same('addr')}))",
            f"(!({gold('enable')} && {gold('write')}) || {same('wdata')})"]


def hierarchical(rule):
    return re.sub(r"(?<![\w'\\.])[A-Za-z_]\w*(?:\.\w+)+", lambda match: escaped(match.group(0)), rule)


def miter(folder, gold, gate, types, mutant):
    if gate is not None and sorted(gold) != sorted(gate):
        sys.exit("the two netlists differ in their ports")
    inputs = [(width, name) for direction, width, name in gold if direction == "input"]
    outputs = [(width, name) for direction, width, name in gold if direction == "output"]
    names = {name for width, name in inputs}
    designs = ("gold", "gate") if gate is not None else ("gold",)

    # Inputs named in split are free in each copy on their own.
    split = mutant.get("split", [])
    if not set(split) <= names:
        sys.exit(f"split names no input: {', '.join(sorted(set(split) - names))}")
    declared = [(width, name) for width, name in inputs if name not in split]
    declared += [(width, f"{design}.{name}") for width, name in inputs if name in split for design in designs]
    lines = ["module miter ("]
    lines += [f"  input wire [{width - 1}:0] {escaped(name)}," for width, name in declared[:-1]]
    lines += [f"  input wire [{declared[-1][0] - 1}:0] {escaped(declared[-1][1])}", ");"]
    for design in designs:
        lines += [f"  wire [{width - 1}:0] {escaped(design + '.' + name)};" for width, name in outputs]
        connections = [f".{escaped(name)}({escaped(design + '.' + name if name in split else name)})" for width, name in inputs]
        connections += [f".{escaped(name)}({escaped(design + '.' + name)})" for width, name in outputs]
        lines.append(f"  {design} u_{design} (" + ", ".join(connections) + ");")

    # Outputs named in ignore are compared only through the entry's check terms.
    terms = [f"({hierarchical(rule)})" for rule in mutant.get("check", [])]
    if gate is not None:
        for width, name in outputs:
            instance = name.rsplit(".", 1)[0] if "." in name else None
            if types.get(instance) in SRAM_MODULES or name in mutant.get("ignore", []):
                continue
            terms.append(f"({escaped('gold.' + name)} == {escaped('gate.' + name)})")
        # An SRAM named in ignore is compared only through the check terms too.
        for instance in sorted({instance for instance, module in types.items() if module in SRAM_MODULES}):
            if instance not in mutant.get("ignore", []):
                terms += sram_terms(instance)

    # Scan and test mode stay off, and every reset is asserted in the first step.
    modes = [f"!{name}" for name in ("test_mode", "scan_en") if name in names]
    resets = [f"!{name}" for name in mutant.get("resets", ["rst_core_n", "rst_sys_n", "rst_cfg_n"])]
    lines += [f"  {hierarchical(line)}" for line in mutant.get("monitor", [])]
    lines += [
        "  reg first_step = 1'b1;",
        "  always @($global_clock) first_step <= 1'b0;",
        "  wire same = " + " &&\n    ".join(terms) + ";",
        "  always @* begin",
    ]
    if modes:
        lines.append(f"    assume ({' && '.join(modes)});")
    lines.append(f"    if (first_step) assume ({' && '.join(resets)});")
    lines += [f"    assume ({hierarchical(rule)});" for rule in mutant.get("assume", [])]
    lines += ["    assert (same);", "  end", "endmodule", ""]
    (folder / "miter.sv").write_text("\n".join(lines))


# PROOF
def model(folder, free, lemma=False):
    script = folder / "model.ys"
    script.write_text(
        "read_rtlil gold.il\n"
        + ("" if lemma else "read_rtlil gate.il\n") +
        "read_verilog -formal miter.sv\n"
        "hierarchy -top miter\n"
        "proc\n"
        "flatten\n"
        "memory -nomap\n"
        "memory_map\n"
        "opt_clean\n"
        "clk2fflogic\n"
        "setundef -init -zero\n"
        + "".join(f"setattr -unset init w:*u_gate.{register}#sampled*\n" for register in free) +
        "opt -fast\n"
        "setundef -undriven -anyseq\n"
        "techmap\n"
        "opt -fast\n"
        "dffunmap\n"
        "aigmap\n"
        "delete -output\n"
        "stat\n"
        "write_rtlil model.il\n"
        "write_aiger -I -B -zinit -map model.aim model.aig\n")
    if run(["yosys", "-q", "-l", "model.log", str(script)], folder, "model.out") != 0:
        sys.exit(f"{folder}/model.log: the miter did not build")


def prove(folder, seconds, induction=0):
    # Induction that keeps the assumptions as constraints, for a property made inductive by its terms.
    # A network that it leaves, taken as combinational, must have no way to assert the property.
    if induction:
        commands = f"read_aiger model.aig; print_stats; scorr -c -F {induction} -v; fold; strash; print_stats; iprove -v"
        run(["yosys-abc", "-c", commands], folder, "induction.log", seconds)
        if re.search(r"^UNSATISFIABLE", (folder / "induction.log").read_text(), re.M):
            return "proved", "induction.log"

    run(["yosys-abc", "-c", "read_aiger model.aig; fold; strash; print_stats; dprove -v; write_cex -a cex.aiw"], folder, "dprove.log", seconds)
    # A deep counterexample is reported in capitals.
    text = (folder / "dprove.log").read_text().lower()
    if "networks are equivalent" in text:
        return "proved", "dprove.log"
    if "networks are not equivalent" in text:
        return "different", "dprove.log"

    # Latch correspondence first, so that the property search sees only what the change reaches.
    commands = ("read_aiger model.aig; fold; strash; scorr -F 8; scleanup; print_stats; "
                f"pdr -T {seconds}; write_cex -a cex.aiw")
    run(["yosys-abc", "-c", commands], folder, "pdr.log", seconds + 120)
    text = (folder / "pdr.log").read_text()
    if "Property proved" in text:
        return "proved", "pdr.log"
    if "was asserted in frame" in text:
        return "different", "pdr.log"
    return "undecided", "pdr.log"


# TRACE
# The witness steps through the model after clk2fflogic, one step for each change of any clock.
def trace(folder):
    script = folder / "trace.ys"
    script.write_text(
        "read_rtlil model.il\n"
        "sim -multiclock -r cex.aiw -map model.aim -vcd trace.vcd -scope miter\n")
    return run(["yosys", "-q", "-l", "trace.log", str(script)], folder, "trace.out") == 0


def check(mutant, build, seconds):
    folder = (build / mutant["name"]).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    started = time.time()
    lemma = mutant["expect"] in ("holds", "fails")
    clones = mutate(ROOT / "rtl", folder / "rtl", mutant)
    mutate(ROOT / "rtl", folder / "gold_rtl", mutant, gold=True)
    cut = mutant["cut"]
    top = mutant.get("top")
    signals = mutant.get("signals", [])
    netlist(folder / "gold_rtl", folder, "gold", cut, clones, top, signals)
    gate = None
    if not lemma:
        netlist(folder / "rtl", folder, "gate", cut, clones, top, signals)
        gate = ports(folder / "gate.il", "gate")
    miter(folder, ports(folder / "gold.il", "gold"), gate, cut_types(folder, "gold", cut), mutant)
    model(folder, mutant.get("free", []), lemma)
    verdict, log = prove(folder, seconds, mutant.get("induction", 0))
    if verdict == "different" and (folder / "cex.aiw").exists():
        trace(folder)
    return verdict, log, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", type=Path, default=CASES / "mutants.toml")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "mutant-proofs")
    parser.add_argument("--seconds", type=int, default=600, help="limit of each of the two searches of a mutant")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    mutants = tomllib.loads(arguments.mutants.read_text())["mutant"]
    if arguments.names:
        wanted = set(arguments.names)
        for _ in mutants:
            for mutant in mutants:
                if mutant["name"] in wanted:
                    wanted.update(mutant.get("lemmas", []))
        mutants = [mutant for mutant in mutants if mutant["name"] in wanted]

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda mutant: check(mutant, arguments.build, arguments.seconds), mutants))

    # A proof under lemmas passes only where each lemma passes too.
    failed = 0
    passed = {}
    for mutant, (verdict, log, seconds) in zip(mutants, results):
        expected = "proved" if mutant["expect"] in ("equivalent", "holds") else "different"
        passed[mutant["name"]] = verdict == expected
    lemmas = {mutant["name"]: mutant.get("lemmas", []) for mutant in mutants}
    for _ in mutants:
        for name in passed:
            passed[name] = passed[name] and all(passed.get(lemma, False) for lemma in lemmas[name])
    for mutant, (verdict, log, seconds) in zip(mutants, results):
        missing = [name for name in lemmas[mutant["name"]] if not passed.get(name, False)]
        status = "PASS" if passed[mutant["name"]] and not missing else "FAIL"
        if missing:
            verdict += " (lemma " + ", ".join(missing) + " not passed)"
        failed += status == "FAIL"
        print(f"{status}  {mutant['name']:<11} {mutant['place']:<28} {verdict:<10} {seconds:7.1f} s  {arguments.build / mutant['name'] / log}")
    print(f"{len(mutants) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
