import pathlib
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
sys.path.insert(0, str(REPOSITORY / "scripts"))

import idle_power


def gated_flops(*arguments):
    return subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "gated_flops.py"), *arguments],
                          capture_output=True, text=True, cwd=REPOSITORY)


# GATED FLOP SHARE

def test_gated_flops_fails_on_ungated_quad():
    run = gated_flops(str(CASES / "ungated_quad.v"))
    assert run.returncode == 1
    assert "total 1 of 4 flops behind a regional gate, 25.0%" in run.stdout
    assert "FAIL" in run.stdout


def test_gated_flops_follows_buffers_assigns_and_hierarchy():
    run = gated_flops(str(CASES / "gated_quad.v"))
    assert run.returncode == 0, run.stdout
    assert "total 3 of 3 flops behind a regional gate, 100.0%" in run.stdout


def test_gated_flops_fails_without_flops(tmp_path):
    netlist = tmp_path / "empty_quad.v"
    netlist.write_text("module rxbf_quad(a, y);\n  input a;\n  output y;\n"
                       "  sg13g2_buf_1 u_buffer (.A(a), .X(y));\nendmodule\n")
    run = gated_flops(str(netlist))
    assert run.returncode == 1
    assert "no flops" in run.stdout


def test_gated_flops_fails_on_unreadable_netlist(tmp_path):
    netlist = tmp_path / "broken_quad.v"
    netlist.write_text("module rxbf_quad(a);\n  input a;\n  sg13g2_buf_1 u_buffer (.A(a), .X(\n")
    assert gated_flops(str(netlist)).returncode == 1
    assert gated_flops(str(tmp_path / "missing.v")).returncode == 1


# IDLE POWER
POWER_REPORT = """\
Group                    Internal    Switching      Leakage        Total
                            Power        Power        Power        Power (Watts)
------------------------------------------------------------------------
Sequential           1.000000e-03 2.000000e-04 1.000000e-07 1.200100e-03  40.0%
Combinational        5.000000e-04 5.000000e-04 1.000000e-07 1.000100e-03  33.3%
Clock                1.000000e-04 1.000000e-04 0.000000e+00 2.000000e-04   6.7%
Macro                6.000000e-04 0.000000e+00 0.000000e+00 6.000000e-04  20.0%
Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
------------------------------------------------------------------------
Total                2.200000e-03 8.000000e-04 2.000000e-07 3.000200e-03 100.0%
"""


def test_idle_power_leaves_macros_out():
    standard, macro, _ = idle_power.read_power(POWER_REPORT)
    assert abs(standard - 2.4002e-3) < 1e-9
    assert macro == 6e-4


def test_idle_power_needs_both_windows():
    with pytest.raises(idle_power.PowerError):
        idle_power.bench_windows("FIGURE full_start_ns 100\nFIGURE full_end_ns 900\n")
    with pytest.raises(idle_power.PowerError):
        idle_power.bench_windows("FIGURE full_start_ns 100\nFIGURE full_end_ns 900\n"
                                 "FIGURE idle_start_ns 950\nFIGURE idle_end_ns 950\n")
    windows, _ = idle_power.bench_windows("FIGURE full_start_ns 100\nFIGURE full_end_ns 900\n"
                                          "FIGURE idle_start_ns 950\nFIGURE idle_end_ns 1200\n")
    assert windows == {"full": (100.0, 900.0), "idle": (950.0, 1200.0)}


def test_idle_power_fails_on_report_without_totals():
    with pytest.raises(idle_power.PowerError):
        idle_power.read_power("Group Internal Switching Leakage Total\n")


def test_idle_power_keeps_only_the_bench_scope(tmp_path):
    saif = tmp_path / "window.saif"
    saif.write_text("(SAIFILE\n(DURATION 10)\n (INSTANCE rxbf_pkg\n  (NET\n   (TAPS (T0 10))\n  )\n )\n"
                    " (INSTANCE rxbf_tb\n  (NET\n   (clk (T0 5) (T1 5) (TC 2))\n  )\n )\n)\n")
    idle_power.keep_bench_scope(saif, "rxbf_tb")
    text = saif.read_text()
    assert "rxbf_pkg" not in text and "TAPS" not in text
    assert " (INSTANCE rxbf_tb" in text and text.rstrip().endswith(")")


def test_idle_power_groups_cells_by_instance_path(tmp_path):
    report = tmp_path / "window.cells.txt"
    report.write_text(
        "        Internal       Switching         Leakage           Total\n"
        "           Power           Power           Power           Power (Watts)\n"
        "----------------------------------------------------------------\n"
        " 6.0e-06 1.0e-08 4.0e-10 6.0104e-06 u_core.u_seq.cycles\\[0\\]$_DFFE_PP0P_\n"
        " 2.0e-06 0.0e+00 4.0e-10 2.0004e-06 u_quad1/u_record_gate.u_cell\n"
        " 1.0e-06 0.0e+00 4.0e-10 1.0004e-06 u_quad1/u_regs.shadow\\[3\\]$_DFFE_PP0P_\n"
        " 3.0e-07 0.0e+00 1.0e-10 3.0010e-07 u_quad2/_1234_\n"
        " 5.0e-07 0.0e+00 1.0e-10 5.0010e-07 _5678_\n")
    groups = idle_power.cell_groups(report)
    assert abs(groups["sequencer, offsets, search and readout"] - 6.0104e-06) < 1e-15
    assert abs(groups["partition record path"] - 2.0004e-06) < 1e-15
    assert abs(groups["partition configuration, ring node and resets"] - 1.0004e-06) < 1e-15
    assert abs(groups["partition cells without a unit's name"] - 3.0010e-07) < 1e-15
    assert abs(groups["top cells without a unit's name"] - 5.0010e-07) < 1e-15
    assert abs(sum(groups.values()) - 9.8114e-06) < 1e-15
