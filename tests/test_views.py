import hashlib
import json
import pathlib
import re
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
sys.path.insert(0, str(REPOSITORY / "scripts"))

import model_check
import views_sdc


def script(name, *arguments):
    return subprocess.run([sys.executable, str(REPOSITORY / "scripts" / name), *arguments],
                          capture_output=True, text=True, cwd=REPOSITORY)


# SDC VIEW

ARRIVALS = {"clk_core": ("u_a/CLK", 3.5, 4.0), "clk_sys": ("u_b/CLK", 0.3, 0.4), "clk_cfg": ("u_c/CLK", 1.8, 2.1)}


def arrivals_table(path, arrivals=ARRIVALS):
    lines = ["clock\treference_pin\tearly_ns\tlate_ns"]
    lines += [f"{clock}\t{pin}\t{early}\t{late}" for clock, (pin, early, late) in arrivals.items()]
    path.write_text("\n".join(lines) + "\n")
    return path


@pytest.mark.parametrize("mode", ["func", "shift"])
def test_sdc_view_stands_alone_with_every_exception(mode):
    source = (REPOSITORY / "constraints" / f"rxbf.{mode}.sdc").read_text()
    view = views_sdc.convert(source, f"constraints/rxbf.{mode}.sdc", "slow", ARRIVALS, "test")
    assert not re.search(r"^\s*source\b|\$|reference_pin|at_mean_arrival", view, re.M)
    lines = view.splitlines()
    exceptions = [line for line in source.splitlines()
                  if re.match(r"(set_false_path|set_max_delay|set_multicycle_path|set_case_analysis)\b", line)]
    assert exceptions
    for line in exceptions + [line for line in source.splitlines() if line.startswith("#")]:
        assert line in lines
    assert "set_propagated_clock [all_clocks]" in lines


def test_sdc_view_counts_budgets_from_the_reference_register():
    view = views_sdc.convert((REPOSITORY / "constraints" / "rxbf.func.sdc").read_text(), "func", "slow", ARRIVALS,
                             "test")
    assert "set_input_delay -clock clk_core -max 7.800 [get_ports {smp_* pulse_trig}]" in view
    assert "set_input_delay -clock clk_core -min 3.500 [get_ports {smp_* pulse_trig}]" in view
    assert "set_output_delay -clock clk_core -max -0.500 [get_ports {raw_out_data* raw_out_valid}]" in view
    assert "set_output_delay -clock clk_core -min -4.000 [get_ports {raw_out_data* raw_out_valid}]" in view
    assert "set_output_delay -clock clk_sys -max 10.100 [get_ports {res_data* res_first res_valid}]" in view


def test_sdc_view_refuses_a_variable_it_does_not_know(tmp_path):
    sdc = tmp_path / "bad.sdc"
    sdc.write_text("create_clock -name clk_core -period 8 [get_ports clk_core]\n"
                   "set_input_delay {*}$outside -max 1.0 [get_ports smp_data*]\n")
    run = script("views_sdc.py", "--constraints", str(sdc), "--corner", "slow",
                 "--arrivals", str(arrivals_table(tmp_path / "arrivals.tsv")), "--out", str(tmp_path / "view.sdc"))
    assert run.returncode == 1
    assert "which no at_mean_arrival sets" in run.stdout
    assert not (tmp_path / "view.sdc").exists()


def test_sdc_view_refuses_a_sourced_file(tmp_path):
    sdc = tmp_path / "bad.sdc"
    sdc.write_text("create_clock -name clk_core -period 8 [get_ports clk_core]\nsource budgets.tcl\n")
    run = script("views_sdc.py", "--constraints", str(sdc), "--corner", "slow",
                 "--arrivals", str(arrivals_table(tmp_path / "arrivals.tsv")), "--out", str(tmp_path / "view.sdc"))
    assert run.returncode == 1
    assert "sources a file other than the arrival helper" in run.stdout


def test_sdc_view_needs_each_clock_arrival(tmp_path):
    arrivals = arrivals_table(tmp_path / "arrivals.tsv", {"clk_core": ARRIVALS["clk_core"]})
    run = script("views_sdc.py", "--constraints", "constraints/rxbf.func.sdc", "--corner", "slow",
                 "--arrivals", str(arrivals), "--out", str(tmp_path / "view.sdc"))
    assert run.returncode == 1
    assert "no arrival of clk_sys" in run.stdout


# INPUTS OF THE VIEWS

def signed_off(tmp_path, verdict="PASS", failed=(), only=None):
    layout = tmp_path / "build" / "final.gds"
    layout.parent.mkdir(parents=True)
    layout.write_bytes(b"layout")
    partition = tmp_path / "quad" / "report.json"
    partition.parent.mkdir()
    partition.write_text("{}")
    inputs = {"build/final.gds": hashlib.sha256(b"layout").hexdigest(),
              "build/signoff-quad/report.json": hashlib.sha256(b"{}").hexdigest()}
    report = tmp_path / "report.json"
    names = (only,) if only else ("parasitics", "slack", "lvs", "rebuilt")
    checks = {name: {"status": "fail" if name in failed else "pass"} for name in names}
    not_run = ["slack", "lvs", "rebuilt"] if only else []
    report.write_text(json.dumps({"top": "rxbf", "verdict": verdict, "not_run": not_run, "checks": checks,
                                  "inputs": inputs}))
    return report, partition


def views_inputs(tmp_path, report, partition, only=None):
    return subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "views_inputs.py"), "--report", str(report),
                           "--design", "rxbf", "--file", "build/final.gds", "--partition-report", str(partition)]
                          + (["--only", only] if only else []),
                          capture_output=True, text=True, cwd=tmp_path)


def test_views_inputs_pass_as_signed_off(tmp_path):
    run = views_inputs(tmp_path, *signed_off(tmp_path))
    assert run.returncode == 0, run.stdout
    assert "PASS" in run.stdout


def test_views_inputs_fail_on_a_changed_layout(tmp_path):
    report, partition = signed_off(tmp_path)
    (tmp_path / "build" / "final.gds").write_bytes(b"rerouted")
    run = views_inputs(tmp_path, report, partition)
    assert run.returncode == 1
    assert "has changed since the sign-off run" in run.stdout


def test_views_inputs_fail_on_an_open_run(tmp_path):
    run = views_inputs(tmp_path, *signed_off(tmp_path, verdict="OPEN"))
    assert run.returncode == 1
    assert "ends in OPEN" in run.stdout


def test_views_inputs_fail_on_a_run_that_failed_on_its_views(tmp_path):
    run = views_inputs(tmp_path, *signed_off(tmp_path, verdict="FAIL", failed=("rebuilt",)))
    assert run.returncode == 1
    assert "failed: rebuilt" in run.stdout


def test_views_inputs_take_a_run_of_the_extraction_alone(tmp_path):
    run = views_inputs(tmp_path, *signed_off(tmp_path, verdict="PARTIAL", only="parasitics"), only="parasitics")
    assert run.returncode == 0, run.stdout


def test_views_inputs_fail_on_a_partial_run_taken_as_whole(tmp_path):
    run = views_inputs(tmp_path, *signed_off(tmp_path, verdict="PARTIAL", only="parasitics"))
    assert run.returncode == 1
    assert "not a whole run" in run.stdout


def test_views_inputs_fail_on_an_extraction_that_failed(tmp_path):
    run = views_inputs(tmp_path, *signed_off(tmp_path, verdict="FAIL", only="parasitics", failed=("parasitics",)),
                       only="parasitics")
    assert run.returncode == 1
    assert "parasitics did not pass" in run.stdout


def test_views_inputs_fail_on_a_run_without_the_extraction(tmp_path):
    run = views_inputs(tmp_path, *signed_off(tmp_path, verdict="PARTIAL", only="slack"), only="parasitics")
    assert run.returncode == 1
    assert "did not run parasitics" in run.stdout


def test_views_inputs_fail_on_another_partition_run(tmp_path):
    report, partition = signed_off(tmp_path)
    partition.write_text('{"verdict": "PASS"}')
    run = views_inputs(tmp_path, report, partition)
    assert run.returncode == 1
    assert "another partition run" in run.stdout


# LIBERTY MODEL AGAINST FLAT TIMING
# A corner of the model cut down to the checked ports and the clocks, with the flat
# paths that its run recorded; the bad copy has one arc 60 ps slower. The model's
# reset arcs hold the clock insertion delay; the uncorrected copy is release 1.1's
# view of the same layout, whose reset arcs leave it out.

MODEL_CASE = CASES / "model_check"


def check_case(tmp_path, model, *options, flat=MODEL_CASE / "flat_slow.tsv"):
    return script("model_check.py", "--model", f"slow={model}", "--sdc", f"slow={MODEL_CASE / 'rxbf_slow.func.sdc'}",
                  "--flat-table", f"slow={flat}", "--out", str(tmp_path), *options)


def test_model_check_passes_on_the_recorded_model(tmp_path):
    run = check_case(tmp_path, MODEL_CASE / "rxbf_slow.lib")
    assert run.returncode == 0, run.stdout
    assert "PASS Liberty model against flat timing: 42 paths" in run.stdout


def test_model_check_fails_on_a_changed_arc(tmp_path):
    run = check_case(tmp_path, MODEL_CASE / "bad" / "rxbf_slow.lib")
    assert run.returncode == 1, run.stdout
    assert re.search(r"differs: slow res_valid setup", run.stdout)
    assert "FAIL Liberty model against flat timing: 42 paths, 1 beyond 20 ps" in run.stdout


def test_model_check_passes_reset_inputs_with_insertion_delay(tmp_path):
    run = check_case(tmp_path, MODEL_CASE / "rxbf_slow.lib", "--reset-inputs")
    assert run.returncode == 0, run.stdout
    assert re.search(r"slow   reset inputs      setup      3 ", run.stdout)
    assert "PASS Liberty model against flat timing: 45 paths" in run.stdout


def test_model_check_fails_on_reset_arcs_without_insertion_delay(tmp_path):
    run = check_case(tmp_path, MODEL_CASE / "uncorrected" / "rxbf_slow.lib", "--reset-inputs")
    assert run.returncode == 1, run.stdout
    for port in ("rst_core_n", "rst_sys_n", "rst_cfg_n"):
        assert f"differs: slow {port} setup" in run.stdout
    assert "FAIL Liberty model against flat timing: 45 paths, 3 beyond 20 ps" in run.stdout


def test_model_check_leaves_reset_inputs_out_by_default(tmp_path):
    run = check_case(tmp_path, MODEL_CASE / "uncorrected" / "rxbf_slow.lib")
    assert run.returncode == 0, run.stdout
    assert "reset inputs" not in run.stdout
    assert "PASS Liberty model against flat timing: 42 paths" in run.stdout


def test_model_check_fails_on_a_reset_hold_path(tmp_path):
    flat = tmp_path / "flat_slow.tsv"
    flat.write_text((MODEL_CASE / "flat_slow.tsv").read_text().replace(
        "rst_core_n\thold\tnone\t\t\t", "rst_core_n\thold\t0.2\t1.0\t0.8\tu_quad0/u_core_reset_sync.meta/RESET_B"))
    run = check_case(tmp_path, MODEL_CASE / "rxbf_slow.lib", "--reset-inputs", flat=flat)
    assert run.returncode == 1, run.stdout
    assert "differs: slow rst_core_n hold: a path flat, where none is constrained" in run.stdout


def test_model_check_fails_on_a_port_the_model_lacks(tmp_path):
    text = (MODEL_CASE / "rxbf_slow.lib").read_text()
    model = tmp_path / "rxbf_slow.lib"
    model.write_text(text.replace('pin("res_valid")', 'pin("res_valid_renamed")'))
    run = check_case(tmp_path, model)
    assert run.returncode == 1
    assert "the design has no port res_valid" in run.stdout


def test_model_wrapper_keeps_bus_widths():
    cell, ports = model_check.ports_of(MODEL_CASE / "rxbf_slow.lib")
    assert cell == "rxbf"
    assert ports["smp_q0_data"] == ("input", 48)
    assert ports["raw_out_data"] == ("output", 96)
    assert ports["clk_core"] == ("input", None)
    assert "  input [47:0] smp_q0_data;" in model_check.wrapper(cell, ports)


# SDC VIEW AGAINST THE COMMITTED SDC

def paths_table(path, rows):
    lines = [model_check.HEADER]
    for port, check, slack, endpoint in rows:
        lines.append(f"{port}\t{check}\t{slack}\t1.0\t{1.0 + slack}\t{endpoint}")
    path.write_text("\n".join(lines) + "\n")
    return str(path)


COMMITTED = [("smp_q0_data[0]", "setup", 2.59, "u_core/beat_reg/D"), ("smp_q0_data[0]", "hold", 0.39, "u_core/beat_reg/D"),
             ("raw_out_valid", "setup", 3.68, "raw_out_valid"), ("raw_out_valid", "hold", 0.35, "raw_out_valid")]


def sdc_check(tmp_path, view_rows):
    committed = paths_table(tmp_path / "committed.tsv", COMMITTED)
    view = paths_table(tmp_path / "view.tsv", view_rows)
    return script("sdc_check.py", "--pair", f"func/slow={committed},{view}")


def test_sdc_check_passes_outputs_that_time_worse(tmp_path):
    rows = [row if row[0].startswith("smp") else (row[0], row[1], row[2] - 0.083, row[3]) for row in COMMITTED]
    run = sdc_check(tmp_path, rows)
    assert run.returncode == 0, run.stdout
    assert "PASS SDC views against the committed SDC: 4 paths" in run.stdout


def test_sdc_check_fails_on_an_input_that_times_apart(tmp_path):
    rows = [(port, check, slack + (0.005 if check == "setup" and port.startswith("smp") else 0), end)
            for port, check, slack, end in COMMITTED]
    run = sdc_check(tmp_path, rows)
    assert run.returncode == 1
    assert "differs: func/slow smp_q0_data[0] setup" in run.stdout


def test_sdc_check_fails_on_an_output_that_times_better(tmp_path):
    rows = [(port, check, slack + (0.005 if port == "raw_out_valid" and check == "hold" else 0), end)
            for port, check, slack, end in COMMITTED]
    run = sdc_check(tmp_path, rows)
    assert run.returncode == 1
    assert "differs: func/slow raw_out_valid hold" in run.stdout


def test_sdc_check_fails_on_a_missing_port(tmp_path):
    run = sdc_check(tmp_path, COMMITTED[:2])
    assert run.returncode == 1
    assert "the tables differ in ports raw_out_valid" in run.stdout
