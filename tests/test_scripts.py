import pathlib
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
sys.path.insert(0, str(REPOSITORY / "scripts"))

import idle_power
import levels

PARTITIONS = ["u_quad0", "u_quad1", "u_quad2", "u_quad3"]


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


def test_idle_power_takes_whole_pulse_intervals():
    period = 8.333
    figures = {"pulse_interval": "24000"}
    windows = {"full": (439863.0, 439863.0 + 144000 * period), "idle": (1639840.0, 1639840.0 + 48000 * period)}
    assert idle_power.whole_intervals(windows, figures, period) == {"full": 6, "idle": 2}
    with pytest.raises(idle_power.PowerError):
        idle_power.whole_intervals({"idle": (1123747.0, 1172850.0)}, figures, period)
    with pytest.raises(idle_power.PowerError):
        idle_power.whole_intervals({"idle": (0.0, 24001 * period)}, figures, period)
    with pytest.raises(idle_power.PowerError):
        idle_power.whole_intervals({"full": (0.0, 15968 * period)}, {"pulse_interval": "15968"}, period)
    with pytest.raises(idle_power.PowerError):
        idle_power.whole_intervals(windows, {}, period)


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


CELLS_HEADER = "instance\tcell\tclass\tinternal\tswitching\tleakage\ttotal\n"


def cells_file(tmp_path, rows):
    path = tmp_path / "window.cells.tsv"
    path.write_text(CELLS_HEADER + "".join("\t".join(map(str, row)) + "\n" for row in rows))
    return path


def test_idle_power_groups_cells_by_instance_path(tmp_path):
    cells = idle_power.read_cells(cells_file(tmp_path, [
        ("u_core.u_seq.cycles\\[0\\]$_DFFE_PP0P_", "sg13g2_dfrbpq_1", "register", 6e-6, 1e-8, 4e-10, 6.0104e-06),
        ("u_quad1/u_record_gate.u_cell", "sg13g2_slgcp_1", "clock", 2e-6, 0, 4e-10, 2.0004e-06),
        ("u_quad1/u_regs.shadow\\[3\\]$_DFFE_PP0P_", "sg13g2_dfrbpq_1", "register", 1e-6, 0, 4e-10, 1.0004e-06),
        ("u_quad2/_1234_", "sg13g2_nand2_1", "logic", 3e-7, 0, 1e-10, 3.0010e-07),
        ("_5678_", "sg13g2_nand2_1", "logic", 5e-7, 0, 1e-10, 5.0010e-07),
        ("u_quad2/u_rec0", "RM_IHPSG13_1P_512x64_c2_bm_bist", "macro", 1e-3, 0, 0, 1e-3)]))
    groups = idle_power.cell_groups(cells)
    assert abs(groups["sequencer, offsets, search and readout"] - 6.0104e-06) < 1e-15
    assert abs(groups["partition record path"] - 2.0004e-06) < 1e-15
    assert abs(groups["partition configuration, ring node and resets"] - 1.0004e-06) < 1e-15
    assert abs(groups["partition cells without a unit's name"] - 3.0010e-07) < 1e-15
    assert abs(groups["top cells without a unit's name"] - 5.0010e-07) < 1e-15
    assert abs(sum(groups.values()) - 9.8114e-06) < 1e-15


def test_idle_power_refuses_unread_cells(tmp_path):
    for rows in ([], [("_1_", "sg13g2_nand2_1", "glue", 0, 0, 0, 1e-9)], [("_1_", "sg13g2_nand2_1", "logic", 0, 0, 0)],
                 [("_1_", "sg13g2_nand2_1", "logic", 0, 0, 0, "nan")]):
        with pytest.raises(idle_power.PowerError):
            idle_power.read_cells(cells_file(tmp_path, rows))
    with pytest.raises(idle_power.PowerError):
        idle_power.read_cells(tmp_path / "missing.tsv")


def test_idle_power_classes_must_match_the_report(tmp_path):
    cells = idle_power.read_cells(cells_file(tmp_path, [
        ("_1_", "sg13g2_dfrbpq_1", "register", 0, 0, 0, 1.2001e-3),
        ("_2_", "sg13g2_nand2_1", "logic", 0, 0, 0, 1.0001e-3),
        ("_3_", "sg13g2_buf_8", "clock", 0, 0, 0, 2e-4),
        ("u_acc0", "RM_IHPSG13_1P_256x64_c2_bm_bist", "macro", 0, 0, 0, 6e-4)]))
    _, _, rows = idle_power.read_power(POWER_REPORT)
    idle_power.check_classes(cells, rows)
    cells[0]["class"] = "logic"
    with pytest.raises(idle_power.PowerError):
        idle_power.check_classes(cells, rows)


def test_idle_power_allows_the_report_its_single_precision():
    # The logic of an idle window at the slow corner: 107,320 cells whose own figures add up to
    # 414.4338 uW, where the report's Combinational row says 414.3040 uW.
    cells = [{"instance": f"_{index}_", "cell": "sg13g2_nand2_1", "class": "logic", "total": 4.144338e-4 / 107320}
             for index in range(107320)]
    idle_power.check_classes(cells, {"Combinational": 4.143040e-4})
    with pytest.raises(idle_power.PowerError):
        idle_power.check_classes(cells, {"Combinational": 4.143040e-4 * 0.99})
    with pytest.raises(idle_power.PowerError):
        idle_power.check_classes(cells[:1000], {"Combinational": 4.143040e-6})


# A top of 100 x 100 um with two rows of two 40 x 40 um partitions, 10 um apart
TOP_DEF = """\
VERSION 5.8 ;
DESIGN rxbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 9 ;
    - u_quad0 rxbf_quad + FIXED ( 5000 5000 ) N ;
    - u_quad1 rxbf_quad + FIXED ( 55000 5000 ) FN ;
    - u_quad2 rxbf_quad + FIXED ( 5000 55000 ) N ;
    - u_quad3 rxbf_quad + FIXED ( 55000 55000 ) FN ;
    - north_flop sg13g2_dfrbpq_1 + PLACED ( 20000 97000 ) N ;
    - south_flop sg13g2_dfrbpq_1 + PLACED ( 20000 1000 ) N ;
    - pass\\[0\\]_flop sg13g2_dfrbpq_1 + PLACED ( 20000 47000 ) N ;
    - gap_buffer sg13g2_buf_1 + PLACED ( 47000 20000 ) N ;
    - u_acc0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 95000 ) N ;
END COMPONENTS
END DESIGN
"""
QUAD_DEF = "VERSION 5.8 ;\nDESIGN rxbf_quad ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 40000 40000 ) ;\n"


def test_idle_power_places_top_cells_by_region(tmp_path):
    (tmp_path / "top.def").write_text(TOP_DEF)
    (tmp_path / "quad.def").write_text(QUAD_DEF)
    regions, _ = levels.top_regions(tmp_path / "top.def", tmp_path / "quad.def", PARTITIONS)
    assert regions["north_flop"] == "north strip" and regions["south_flop"] == "south strip"
    assert regions["pass[0]_flop"] == "horizontal channel"
    assert regions["gap_buffer"] == "vertical channel and side gaps"
    cells = idle_power.read_cells(cells_file(tmp_path, [
        ("north_flop", "sg13g2_dfrbpq_1", "register", 0, 0, 0, 1e-3),
        ("pass\\[0\\]_flop", "sg13g2_dfrbpq_1", "register", 0, 0, 0, 2e-3),
        ("gap_buffer", "sg13g2_buf_1", "clock", 0, 0, 0, 3e-3),
        ("u_quad3/_7_", "sg13g2_nand2_1", "logic", 0, 0, 0, 4e-3),
        ("u_acc0", "RM_IHPSG13_1P_256x64_c2_bm_bist", "macro", 0, 0, 0, 5e-3)]))
    table, srams, _ = idle_power.breakdown(cells, regions, PARTITIONS)
    assert table["north strip"]["register"] == 1e-3 and table["horizontal channel"]["register"] == 2e-3
    assert table["vertical channel and side gaps"]["clock"] == 3e-3 and table["u_quad3"]["logic"] == 4e-3
    assert srams == {"north strip": [1, 5e-3]}
    cells.append({"instance": "stray", "cell": "sg13g2_buf_1", "class": "logic", "total": 1e-9})
    with pytest.raises(idle_power.PowerError):
        idle_power.breakdown(cells, regions, PARTITIONS)


def test_idle_power_refuses_an_unplaced_top_cell(tmp_path):
    (tmp_path / "top.def").write_text(TOP_DEF.replace("+ PLACED ( 47000 20000 ) N", "+ UNPLACED"))
    (tmp_path / "quad.def").write_text(QUAD_DEF)
    with pytest.raises(levels.LevelError):
        levels.top_regions(tmp_path / "top.def", tmp_path / "quad.def", PARTITIONS)
    (tmp_path / "top.def").write_text(TOP_DEF.replace("u_quad3 rxbf_quad", "u_other rxbf_quad"))
    with pytest.raises(levels.LevelError):
        levels.top_regions(tmp_path / "top.def", tmp_path / "quad.def", PARTITIONS)


def test_idle_power_document_needs_signoff_runs(tmp_path):
    run = subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "idle_power.py"), "--doc",
                          str(tmp_path / "power.rst"), "--work", str(tmp_path)],
                         capture_output=True, text=True, cwd=REPOSITORY)
    assert run.returncode == 1
    assert "--doc needs --source" in run.stdout
    run = subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "idle_power.py"), "--source",
                          f"rxbf={tmp_path / 'missing'}", "--source", f"rxbf_quad={tmp_path / 'missing'}",
                          "--work", str(tmp_path)], capture_output=True, text=True, cwd=REPOSITORY)
    assert run.returncode == 1
    assert "no folder" in run.stdout
    assert not (tmp_path / "power.rst").exists()
