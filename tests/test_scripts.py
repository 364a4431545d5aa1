import pathlib
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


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
