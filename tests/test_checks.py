import json
import pathlib
import shutil
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
sys.path.insert(0, str(REPOSITORY / "scripts"))

import clock_report
import levels
import scan_shift


def script(name, *arguments):
    return subprocess.run([sys.executable, str(REPOSITORY / "scripts" / name), *arguments],
                          capture_output=True, text=True, cwd=REPOSITORY)


# CLOCK REPORT
# Twelve buffers put one flop's clock 1.5 ns behind the other's.

def clock_report_case(tmp_path, *arguments):
    return script("clock_report.py", "--top", "rxbf_quad", "--source", f"rxbf_quad={CASES / 'clock_skew'}",
                  "--sdc", str(CASES / "clock_skew" / "clock.sdc"), "--out", str(tmp_path), *arguments)


def test_clock_report_fails_on_skewed_case(tmp_path):
    run = clock_report_case(tmp_path)
    assert run.returncode == 1, run.stdout
    assert "limit 0.70 ns: FAIL" in run.stdout
    assert "FAIL clock report of rxbf_quad" in run.stdout


def test_clock_report_passes_skewed_case_under_a_wider_limit(tmp_path):
    run = clock_report_case(tmp_path, "--max-skew", "2.0")
    assert run.returncode == 0, run.stdout + run.stderr
    assert "PASS clock report of rxbf_quad" in run.stdout


def test_clock_report_fails_without_its_level(tmp_path):
    run = script("clock_report.py", "--top", "rxbf_quad", "--source", f"rxbf_quad={tmp_path / 'missing'}",
                 "--out", str(tmp_path))
    assert run.returncode == 1
    assert "FAIL clock report" in run.stdout


def test_clock_report_needs_every_partition(tmp_path):
    run = script("clock_report.py", "--top", "rxbf", "--source", f"rxbf={CASES / 'flat_timing' / 'rxbf'}",
                 "--out", str(tmp_path))
    assert run.returncode == 1
    assert "no --source for rxbf_quad" in run.stdout


def test_clock_report_refuses_unread_sinks(tmp_path):
    sinks = tmp_path / "sinks.tsv"
    header = "pin\tcell\tlate\tearly\tgates\n"
    for body in ("", "a/CLK\tsg13g2_dfrbpq_1\t1.0\t0.9\n", "a/CLK\tsg13g2_dfrbpq_1\t-INF\t0.9\tport\n",
                 "a/CLK\tsg13g2_dfrbpq_1\t1.0\t0.9\tinverter port\n"):
        sinks.write_text(header + body)
        with pytest.raises(clock_report.ReportError):
            clock_report.read_sinks(sinks)
    sinks.write_text("pin\tcell\tlate\n")
    with pytest.raises(clock_report.ReportError):
        clock_report.read_sinks(sinks)


# Two flops behind one chain of twelve buffers: the chain is common to both, so its
# OCV is no skew between them.
def test_clock_report_credits_the_common_path(tmp_path):
    case = CASES / "clock_common"
    run = script("clock_report.py", "--top", "rxbf_quad", "--source", f"rxbf_quad={case}",
                 "--sdc", str(case / "clock.sdc"), "--out", str(tmp_path), "--max-skew", "0.05")
    assert run.returncode == 0, run.stdout + run.stderr
    assert "common clock path to clock_shared_12/X" in run.stdout
    summary = json.loads((tmp_path / "rxbf_quad" / "summary.json").read_text())
    assert summary["common_credit_ns"] > 0.1
    assert summary["skew_ns"] < 0.01


def test_clock_report_groups_sinks_by_area(tmp_path):
    case = CASES / "clock_common"
    run = script("clock_report.py", "--top", "rxbf_quad", "--source", f"rxbf_quad={case}",
                 "--sdc", str(case / "clock.sdc"), "--out", str(tmp_path), "--areas", "--threads", "1")
    assert run.returncode == 0, run.stdout + run.stderr
    lines = run.stdout.splitlines()
    group = [line.split()[2:] for line in lines if line.startswith("rxbf_quad ungated")]
    assert len(group) == 1 and group[0][0] == "2"
    assert "area rxbf_quad flops " + " ".join(group[0]) in lines
    summary = json.loads((tmp_path / "rxbf_quad" / "summary.json").read_text())
    assert summary["mode"] == "func" and summary["gates"] == []


# Three inverters shared by every sink, then inverting branches, one through a clock gate: the
# credit is taken on the edge that reaches the sinks rising, and the gate's own pin is reported apart.
def test_clock_report_credits_an_inverted_common_path(tmp_path):
    case = CASES / "clock_inverted"
    run = script("clock_report.py", "--top", "rxbf_quad", "--source", f"rxbf_quad={case}",
                 "--sdc", str(case / "clock.sdc"), "--out", str(tmp_path), "--areas", "--threads", "1")
    assert run.returncode == 0, run.stdout + run.stderr
    common = [line for line in run.stdout.splitlines() if line.startswith("common clock path to clock_shared_3/Y")]
    assert common and float(common[0].split("late ")[1].split(" ns")[0]) < 1.0
    summary = json.loads((tmp_path / "rxbf_quad" / "summary.json").read_text())
    assert 0.0 < summary["common_credit_ns"] < 0.1
    assert [gate["pin"] for gate in summary["gates"]] == ["u_replay_gate.u_cell/CLK"]
    assert summary["sinks"] == 3
    assert [(row["area"], row["sinks"]) for row in summary["areas"]] == [("flops", 3), ("gate:u_replay_gate", 1)]


def test_clock_report_refuses_a_bad_common_point(tmp_path):
    common = tmp_path / "common.tsv"
    header = "pin\tlate\tearly\n"
    for body in ("", "a/X\t1.0\t1.2\n", "a/X\t1.0\t0.9\nb/X\t1.0\t0.9\n", "a/X\tnan\t0.9\n"):
        common.write_text(header + body)
        with pytest.raises(clock_report.ReportError):
            clock_report.read_common(common)


# FLAT TIMING
# A path from a partition's flop through thirteen buffers to a top flop misses 1.5 ns.

def flat_timing_case(tmp_path, case):
    return script("flat_timing.py", "--source", f"rxbf={case / 'rxbf'}", "--source", f"rxbf_quad={case / 'rxbf_quad'}",
                  "--sdc-folder", str(case), "--modes", "func", "--out", str(tmp_path / "out"))


def test_flat_timing_fails_on_missed_case(tmp_path):
    run = flat_timing_case(tmp_path, CASES / "flat_timing")
    assert run.returncode == 1, run.stdout
    setup = [line.split() for line in run.stdout.splitlines() if line.startswith("func   slow")]
    assert setup and float(setup[0][4]) < 0
    assert "FAIL flat timing of rxbf" in run.stdout


def test_flat_timing_fails_without_a_corner_of_parasitics(tmp_path):
    case = tmp_path / "case"
    shutil.copytree(CASES / "flat_timing", case)
    (case / "rxbf_quad" / "parasitics" / "fast_1p32V_m40C.spef").unlink()
    run = flat_timing_case(tmp_path, case)
    assert run.returncode == 1
    assert "missing file" in run.stdout


def test_flat_timing_fails_on_an_early_run(tmp_path):
    case = tmp_path / "case"
    shutil.copytree(CASES / "flat_timing", case)
    report = case / "rxbf" / "report.json"
    report.write_text(json.dumps(dict(json.loads(report.read_text()), early=True)))
    run = flat_timing_case(tmp_path, case)
    assert run.returncode == 1
    assert "early sign-off run" in run.stdout


# SCAN SHIFT
# The broken netlist skips the middle flop of chain 1, which then shifts in two cycles, not three.

def scan_shift_case(tmp_path, netlist, chains=CASES / "scan_shift" / "scan_chains.json"):
    return script("scan_shift.py", "--design", "rxbf_quad", "--netlist", str(netlist), "--chains", str(chains),
                  "--out", str(tmp_path))


def test_scan_shift_fails_on_broken_chain(tmp_path):
    run = scan_shift_case(tmp_path, CASES / "scan_shift" / "rxbf_quad_broken.v")
    assert run.returncode == 1, run.stdout
    assert "CHAIN 0 length 3: PASS" in run.stdout
    assert "CHAIN 1 length 3: FAIL" in run.stdout


def test_scan_shift_passes_stitched_case(tmp_path):
    run = scan_shift_case(tmp_path, CASES / "scan_shift" / "rxbf_quad.v")
    assert run.returncode == 0, run.stdout
    assert "PASS scan shift of rxbf_quad: 2 chains" in run.stdout


def test_scan_shift_fails_on_chain_list_that_disagrees(tmp_path):
    data = json.loads((CASES / "scan_shift" / "scan_chains.json").read_text())
    data["chains"][1]["flops"].pop()
    chains = tmp_path / "scan_chains.json"
    chains.write_text(json.dumps(data))
    run = scan_shift_case(tmp_path, CASES / "scan_shift" / "rxbf_quad.v", chains)
    assert run.returncode == 1
    assert "chain 1 gives length 3 for 2 flops" in run.stdout


def test_scan_shift_fails_without_chain_list(tmp_path):
    run = scan_shift_case(tmp_path, CASES / "scan_shift" / "rxbf_quad.v", tmp_path / "missing.json")
    assert run.returncode == 1
    assert "missing file" in run.stdout


# The top's chains pass one top flop, the same chain of two partition copies, and one or two top flops
# more. The broken netlist takes chain 1 past the first copy, which then shifts in six cycles, not nine.
TOP_CASE = CASES / "scan_shift_top"


def top_scan_shift_case(tmp_path, netlist, chains=TOP_CASE / "scan_chains.json"):
    return script("scan_shift.py", "--design", "rxbf", "--netlist", str(netlist), "--chains", str(chains),
                  "--partition-netlist", str(CASES / "scan_shift" / "rxbf_quad.v"),
                  "--partition-chains", str(CASES / "scan_shift" / "scan_chains.json"), "--out", str(tmp_path))


def test_top_scan_shift_passes_through_partitions(tmp_path):
    run = top_scan_shift_case(tmp_path, TOP_CASE / "rxbf.v")
    assert run.returncode == 0, run.stdout
    assert "CHAIN 0 length 8: PASS" in run.stdout and "CHAIN 1 length 9: PASS" in run.stdout


def test_top_scan_shift_fails_on_skipped_partition_chain(tmp_path):
    run = top_scan_shift_case(tmp_path, TOP_CASE / "rxbf_broken.v")
    assert run.returncode == 1, run.stdout
    assert "CHAIN 0 length 8: PASS" in run.stdout
    assert "CHAIN 1 length 9: FAIL" in run.stdout


def test_top_scan_shift_fails_on_partition_length_that_disagrees(tmp_path):
    data = json.loads((TOP_CASE / "scan_chains.json").read_text())
    data["chains"][0]["segments"][2]["length"] = 4
    data["chains"][0]["length"] = 9
    chains = tmp_path / "scan_chains.json"
    chains.write_text(json.dumps(data))
    run = top_scan_shift_case(tmp_path, TOP_CASE / "rxbf.v", chains)
    assert run.returncode == 1
    assert "counts u_quad1 chain 0 as 4 flops, the partition as 3" in run.stdout


def test_top_scan_shift_fails_on_unreached_partition_chain(tmp_path):
    data = json.loads((TOP_CASE / "scan_chains.json").read_text())
    del data["chains"][1]["segments"][2]
    data["chains"][1]["length"] = 6
    chains = tmp_path / "scan_chains.json"
    chains.write_text(json.dumps(data))
    run = top_scan_shift_case(tmp_path, TOP_CASE / "rxbf.v", chains)
    assert run.returncode == 1
    assert "1 partition chains are not reached from the top: u_quad1 chain 1" in run.stdout


def test_scan_shift_reads_port_widths():
    text = (CASES / "scan_shift" / "rxbf_quad.v").read_text()
    assert scan_shift.ports(text, "rxbf_quad")["scan_in"] == ("input", 2)
    with pytest.raises(scan_shift.ScanError):
        scan_shift.ports(text, "rxbf")


def test_wires_that_share_an_instance_name_are_renamed_in_netlist_and_spef(tmp_path):
    text = ("module rxbf (a, y);\n input a;\n output y;\n wire hop;\n"
            " sg13g2_buf_1 hop (.A(a),\n    .X(hop));\n sg13g2_buf_1 last (.A(hop), .X(y));\nendmodule\n")
    renamed_text, renamed = levels.separate_names(text)
    assert renamed == {"hop": "hop_net"}
    assert " wire hop_net;" in renamed_text and " sg13g2_buf_1 hop (.A(a)," in renamed_text
    assert ".X(hop_net)" in renamed_text and ".A(hop_net)" in renamed_text
    assert levels.separate_names(renamed_text) == (renamed_text, {})

    mapped = tmp_path / "mapped.spef"
    mapped.write_text("*NAME_MAP\n*1 hop\n*2 hop\n*3 last\n\n*D_NET *1 0.01\n*CONN\n*I *2:X O\n*I *3:A I\n"
                      "*CAP\n1 *1:1 0.01\n*RES\n1 *2:X *1:1 5\n2 *1:1 *3:A 5\n*END\n")
    plain = tmp_path / "plain.spef"
    plain.write_text("*D_NET hop 0.01\n*CONN\n*I hop:X O\n*I last:A I\n*CAP\n1 hop:1 0.01\n*RES\n"
                     "1 hop:X hop:1 5\n2 hop:1 last:A 5\n*END\n")
    levels.rename_spef(mapped, tmp_path / "mapped_out.spef", renamed)
    levels.rename_spef(plain, tmp_path / "plain_out.spef", renamed)
    assert "*1 hop_net\n*2 hop\n" in (tmp_path / "mapped_out.spef").read_text()
    out = (tmp_path / "plain_out.spef").read_text()
    assert "*D_NET hop_net " in out and "*I hop:X O" in out and "1 hop:X hop_net:1 5" in out


# CLOCK DOCUMENT
# One clock report in the good case; the bad case has a line that no pattern reads.

def clock_doc_case(tmp_path, work, *configs, case=CASES / "clock_doc"):
    return script("clock_doc.py", "--source", f"rxbf={case / 'rxbf'}", "--source", f"rxbf_quad={case / 'rxbf_quad'}",
                  "--run", "case", "--doc", str(tmp_path / "clock.rst"), "--work", str(work), "--reuse",
                  "--configs", *(configs or ["func/clk_core/slow"]))


def test_clock_doc_writes_the_regions_of_a_good_case(tmp_path):
    run = clock_doc_case(tmp_path, CASES / "clock_doc" / "good")
    assert run.returncode == 0, run.stdout + run.stderr
    text = (tmp_path / "clock.rst").read_text()
    assert "generated by ``scripts/clock_doc.py``" in text and "run ``case``" in text
    assert "**0.729**" in text and "2.510 / 2.233" in text
    assert "   * - ``u_quad3``\n     - ``u_replay_gate``\n     - 1\n     - 2.229\n     - 2.498\n     - \n" in text
    assert "``u_pass.u_pass_west``" in text


def test_clock_doc_fails_on_an_unread_line(tmp_path):
    run = clock_doc_case(tmp_path, CASES / "clock_doc" / "bad")
    assert run.returncode == 1
    assert "line 29 is not read" in run.stdout
    assert not (tmp_path / "clock.rst").exists()


def test_clock_doc_fails_on_a_missing_report(tmp_path):
    run = clock_doc_case(tmp_path, CASES / "clock_doc" / "good", "func/clk_core/slow", "func/clk_core/fast")
    assert run.returncode == 1
    assert "missing report" in run.stdout
    assert not (tmp_path / "clock.rst").exists()


def test_clock_doc_fails_on_a_partition_run_the_top_did_not_read(tmp_path):
    case = tmp_path / "case"
    shutil.copytree(CASES / "clock_doc", case)
    report = case / "rxbf_quad" / "report.json"
    report.write_text(report.read_text().replace('"PASS"', '"FAIL"'))
    run = clock_doc_case(tmp_path, case / "good", case=case)
    assert run.returncode == 1
    assert "read another partition run" in run.stdout
    (case / "rxbf" / "report.json").unlink()
    run = clock_doc_case(tmp_path, case / "good", case=case)
    assert run.returncode == 1
    assert "holds no sign-off report" in run.stdout


# WORST PATHS
def run_worst_paths(case):
    return subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "worst_paths.py"), str(CASES / "worst_paths" / case)],
                          capture_output=True, text=True)


def test_worst_paths_orders_by_slack():
    result = run_worst_paths("good")
    assert result.returncode == 0, result.stdout
    lines = [line for line in result.stdout.splitlines() if line.startswith("  ")]
    assert lines[0].split()[0] == "-0.040"
    assert "third_reg" in lines[0]


def test_worst_paths_fails_on_a_path_without_endpoint():
    result = run_worst_paths("bad")
    assert result.returncode == 1
    assert "without Endpoint" in result.stdout
