import json
import pathlib
import shutil
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASE = REPOSITORY / "tests" / "cases" / "plan_figures"


def plan_figures(tmp_path, *arguments, layout=CASE / "layout"):
    plan = tmp_path / "plan.rst"
    if not plan.exists():
        shutil.copy(CASE / "plan.rst", plan)
    run = subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "plan_figures.py"), "--run", "case",
                          "--layout", str(layout), "--lef-dir", str(CASE / "lef"), "--plan", str(plan),
                          *arguments], capture_output=True, text=True, cwd=REPOSITORY)
    return run, plan


def copy_layout(tmp_path):
    layout = tmp_path / "layout"
    shutil.copytree(CASE / "layout", layout)
    return layout


def test_writes_every_block_from_the_layout(tmp_path):
    run, plan = plan_figures(tmp_path, "--signoff", str(CASE / "signoff-rxbf_quad"),
                             "--signoff", str(CASE / "signoff-rxbf"))
    text = plan.read_text()

    assert run.returncode == 0, run.stdout + run.stderr
    assert text.count("scripts/plan_figures.py writes this block from\n   run case.") == 4
    for figure in ("410,684 um2", "67,626 um2", "1605.12 x 1092.42 um", "1620.48 x 1107.54 um",
                   "52.96% (target 53%)", "3434.56 x 2748.06 um (1.250:1)", "69.12 um each",
                   "402.26 um", "1737.28, 1230.70", "7.68, 455.94", "7.68, 2351.16",
                   "257.04 um high in the partition\nand 151.78 um in the top"):
        assert figure in text, figure
    assert "   * - ``u_quad1``\n     - south-east\n     - MY\n" in text

    again, _ = plan_figures(tmp_path)
    assert again.returncode == 0
    assert plan.read_text() == text


def test_missing_key_fails_and_leaves_the_plan(tmp_path):
    layout = copy_layout(tmp_path)
    outline = layout / "reports" / "ihp-sg13g2" / "rxbf" / "base" / "outline.json"
    data = json.loads(outline.read_text())
    del data["north_strip_um"]
    outline.write_text(json.dumps(data))

    run, plan = plan_figures(tmp_path, layout=layout)

    assert run.returncode == 1
    assert "has no north_strip_um" in run.stdout
    assert plan.read_text() == (CASE / "plan.rst").read_text()


def test_outline_that_is_not_the_layout_fails(tmp_path):
    layout = copy_layout(tmp_path)
    outline = layout / "reports" / "ihp-sg13g2" / "rxbf_quad" / "base" / "outline.json"
    data = json.loads(outline.read_text())
    data["die_um"] = [1572.48, 1073.52]
    outline.write_text(json.dumps(data))

    run, _ = plan_figures(tmp_path, layout=layout)

    assert run.returncode == 1
    assert "gives 1572.48 x 1073.52 um, the layout 1620.48 x 1107.54 um" in run.stdout


def test_layout_that_was_not_signed_off_fails(tmp_path):
    layout = copy_layout(tmp_path)
    layout_def = layout / "results" / "ihp-sg13g2" / "rxbf" / "base" / "6_final.def"
    layout_def.write_text(layout_def.read_text().replace("( 76800 83160 )", "( 76800 83640 )"))

    run, _ = plan_figures(tmp_path, "--signoff", str(CASE / "signoff-rxbf"), layout=layout)

    assert run.returncode == 1
    assert "is not the layout that" in run.stdout


def test_missing_block_fails(tmp_path):
    plan = tmp_path / "plan.rst"
    plan.write_text((CASE / "plan.rst").read_text().replace(".. generated sram-places:\n", ""))

    run, _ = plan_figures(tmp_path)

    assert run.returncode == 1
    assert "has no block sram-places" in run.stdout
