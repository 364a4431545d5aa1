import pathlib
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
BAD = REPOSITORY / "tests" / "cases" / "floorplan_bad"


def test_bad_floorplan_fails_each_planted_fault():
    result = subprocess.run(
        [sys.executable, str(REPOSITORY / "scripts" / "check_floorplan.py"), "--level", "rxbf_quad",
         "--def", str(BAD / "placed.def"), "--chains", str(BAD / "scan_chains.json"),
         "--config", str(REPOSITORY / "flow" / "rxbf_quad" / "config.mk"),
         "--outline", str(BAD / "outline.json")],
        capture_output=True, text=True, cwd=REPOSITORY)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]

    assert result.returncode == 1, result.stdout + result.stderr
    assert "rxbf_quad: 19 checks, 11 failed" in result.stdout
    for fault in ("grid reaches TopMetal2", "starting utilization", "stands in R90", "keep-out",
                  "every pin on its side", "from the middle of the east edge", "2 chains",
                  "expected clk_core only", "synchronizer's first stage"):
        assert any(fault in line for line in failed), fault
