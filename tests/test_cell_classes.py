import pathlib
import re
import shutil
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASE = REPOSITORY / "tests" / "cases" / "cell_classes"
sys.path.insert(0, str(REPOSITORY / "scripts"))

import cell_classes


def run(results, *arguments, lef=CASE / "cells.lef"):
    return subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "cell_classes.py"),
                           "--results", str(results), "--lef", str(lef), *arguments],
                          capture_output=True, text=True, cwd=REPOSITORY)


def copy_case(tmp_path):
    results = tmp_path / "base"
    shutil.copytree(CASE, results)
    return results


def row(text, title, first, *more):
    """Cells of the row of a plain table that begins with the given cells."""
    section = text.split(title + "\n", 1)[1].split("\n\n", 1)[0]
    for line in section.splitlines()[3:]:
        cells = re.split(r"\s{2,}", line.strip())
        if cells[:1 + len(more)] == [first, *more]:
            return cells
    raise AssertionError(f"no row {first} {more} in {title}")


# CLASSES

def test_classify_by_master_synthesis_and_prefix():
    synthesized = {"_5_", "u_a.hold_q$_DFF_P_"}
    assert cell_classes.classify("FILLER_0_1", "sg13g2_fill_2", synthesized) is None
    assert cell_classes.classify("u_mem", "RM_IHPSG13_1P_512x64_c2_bm_bist", synthesized) is None
    assert cell_classes.classify("u_quad0", "rxbf_quad", synthesized) is None
    assert cell_classes.classify("u_a.r$_DFF_P__7", "sg13g2_tiehi", synthesized) == "tie"
    assert cell_classes.classify("u_a.hold_q$_DFF_P_", "sg13g2_sdfrbpq_1", synthesized) == "logic"
    assert cell_classes.classify("hold7", "sg13g2_dlygate4sd3_1", synthesized) == "hold"
    assert cell_classes.classify("load_slew3", "sg13g2_buf_2", synthesized) == "repair"
    assert cell_classes.classify("crossing_driver_4", "sg13g2_buf_8", synthesized) == "port"
    assert cell_classes.classify("clkbuf_leaf_3_clk_core", "sg13g2_inv_4", synthesized) == "clock"
    assert cell_classes.classify("reset_tree__01516__3_1", "sg13g2_buf_8", synthesized) == "scan/reset"
    assert cell_classes.classify("partition_diode_9", "sg13g2_antennanp", synthesized) == "antenna"
    assert cell_classes.classify("holder", "sg13g2_buf_1", synthesized) == "other"


def test_final_classes_and_unassigned_prefixes():
    result = run(CASE)
    assert result.returncode == 0, result.stderr
    title = "Cells of 6_final.def by class"
    assert row(result.stdout, title, "logic")[1] == "3"
    assert row(result.stdout, title, "hold")[1:] == ["4", "2", "0", "2", "0", "0"]
    assert row(result.stdout, title, "repair")[1:4] == ["2", "1", "1"]
    assert row(result.stdout, title, "other")[1] == "1"
    assert row(result.stdout, title, "total")[1] == "17"
    assert row(result.stdout, "Unassigned name prefixes", "mysteryN")[1:] == ["sg13g2_buf_1", "1"]


# STAGES

def test_stage_counts_and_first_stage_of_hold_cells():
    result = run(CASE)
    assert result.returncode == 0, result.stderr
    assert row(result.stdout, "Changes from the previous stage", "2_1_floorplan")[1:3] == ["-1", "+2"]
    assert row(result.stdout, "Cells by class at each stage", "4_cts")[3] == "3"
    assert row(result.stdout, "Final hold cells by the first stage that has them", "4_cts")[1:] == \
        ["2", "1", "1", "0", "1"]
    assert row(result.stdout, "Final hold cells by the first stage that has them", "6_final")[1] == "2"


def test_stage_without_def_is_named(tmp_path):
    results = copy_case(tmp_path)
    (results / "5_1_grt.odb").write_bytes(b"")
    result = run(results)
    assert result.returncode == 0, result.stderr
    assert "Databases without a DEF, whose changes show at the next stage that has one: 5_1_grt." in result.stdout


# TIES AND HOLD PATHS

def test_tie_loads():
    result = run(CASE)
    assert row(result.stdout, "Tie cells", "sg13g2_tiehi")[1:] == ["1", "1"]
    assert row(result.stdout, "Tie cells by loads on their net", "0")[1:] == ["1", "0", "1"]
    assert row(result.stdout, "Tie cells by loads on their net", "1")[1:] == ["0", "1", "1"]


def test_hold_paths_by_start_and_end():
    result = run(CASE)
    title = "Hold cells by path"
    assert row(result.stdout, title, "register Q", "clk_core", "SRAM pin")[3:] == ["clk_core", "2", "1"]
    assert row(result.stdout, title, "register Q", "clk_core", "scan input")[3:] == ["clk_core", "1", "1"]
    assert row(result.stdout, title, "input port", "-", "register D")[3:] == ["clk_core", "1", "1"]
    assert row(result.stdout, title, "total")[1:] == ["4", "3"]
    assert row(result.stdout, "Hold cells by path and first stage", "register Q", "SRAM pin")[2:] == ["0", "2"]
    pins = "Hold cells at pins of SRAMs, partitions and ports"
    assert row(result.stdout, pins, "end", "SRAM pin", "A_DIN")[3:] == ["register Q", "2", "1"]
    assert row(result.stdout, pins, "start", "input port", "d_in")[3:] == ["register D", "1"]


def test_rst_tables():
    result = run(CASE, "--format", "rst")
    assert result.returncode == 0, result.stderr
    assert ".. list-table:: Hold cells by path\n   :header-rows: 1\n" in result.stdout
    assert "   * - register Q\n     - clk_core\n     - SRAM pin\n     - clk_core\n     - 2\n" in result.stdout


# FAILURES

def test_missing_final_def_fails(tmp_path):
    results = copy_case(tmp_path)
    (results / "6_final.def").unlink()
    result = run(results)
    assert result.returncode == 1
    assert "missing" in result.stderr and "6_final.def" in result.stderr
    assert result.stdout == ""


def test_missing_results_and_lef_fail(tmp_path):
    assert run(tmp_path / "nothing").returncode == 1
    result = run(CASE, lef=tmp_path / "missing.lef")
    assert result.returncode == 1
    assert "missing.lef" in result.stderr


def test_unparsed_net_fails(tmp_path):
    results = copy_case(tmp_path)
    final = results / "6_final.def"
    final.write_text(final.read_text().replace("( hold3 X ) ( hold4 A )", "( hold3 X ) hold4 A )"))
    result = run(results)
    assert result.returncode == 1
    assert "cannot parse the connections of net net_hold3" in result.stderr


def test_component_count_mismatch_fails(tmp_path):
    results = copy_case(tmp_path)
    stage = results / "4_cts.def"
    stage.write_text(stage.read_text().replace("    - hold99 sg13g2_buf_1 + PLACED ( 1000 2000 ) N ;\n", ""))
    result = run(results)
    assert result.returncode == 1
    assert "COMPONENTS declares" in result.stderr


def test_cell_without_lef_fails(tmp_path):
    lef = tmp_path / "cells.lef"
    text = (CASE / "cells.lef").read_text()
    lef.write_text(re.sub(r"MACRO sg13g2_dlygate4sd3_1\n.*?END sg13g2_dlygate4sd3_1\n", "", text, flags=re.S))
    result = run(CASE, lef=lef)
    assert result.returncode == 1
    assert "no LEF gives the pins of sg13g2_dlygate4sd3_1" in result.stderr
