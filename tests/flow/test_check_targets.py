"""The floorplan check passes a good fixture and fails a bad one."""
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def run_check(folder, bad):
    command = [sys.executable, str(HERE / "make_fixture.py"), str(folder)]
    subprocess.run(command + (["--bad"] if bad else []), check=True)
    result = subprocess.run(
        [sys.executable, str(ROOT / "flow" / "check_targets.py"), "--level", "row_encoder",
         "--def", str(folder / "fixture.def"), "--settings", str(folder / "settings.tcl")],
        capture_output=True, text=True)
    print(result.stdout)
    return result


def test_good_fixture_passes(tmp_path):
    result = run_check(tmp_path, bad=False)
    assert result.returncode == 0


def test_bad_fixture_fails(tmp_path):
    result = run_check(tmp_path, bad=True)
    assert result.returncode == 1
    failed = [line for line in result.stdout.split("\n") if line.startswith("FAIL")]
    for name in ("sram orientation", "pin sides", "chain 3:", "chain 3 end", "routing layers"):
        assert any(line.startswith("FAIL " + name) for line in failed), name


def run_top(folder, floorplan):
    subprocess.run([sys.executable, str(HERE / "make_top_fixture.py"), str(folder), "--floorplan", floorplan],
                   check=True)
    result = subprocess.run(
        [sys.executable, str(ROOT / "flow" / "check_targets.py"), "--level", "cabac_array",
         "--def", str(folder / "fixture.def"), "--settings", str(folder / "settings.tcl"),
         "--lef", str(folder / "partitions.lef")],
        capture_output=True, text=True)
    print(result.stdout)
    return [line for line in result.stdout.split("\n") if line.split(" ")[1:2] == ["keepout"]
            or line.startswith(("PASS keepout", "FAIL keepout"))]


def test_quarter_keepout_passes(tmp_path):
    lines = run_top(tmp_path, "quarter")
    assert len(lines) == 14
    assert all(line.startswith("PASS") for line in lines), lines


def test_old_keepout_fails(tmp_path):
    lines = run_top(tmp_path, "old")
    failed = [line for line in lines if line.startswith("FAIL")]
    for name in ["keepout %s:" % layer for layer in ("M1", "M5", "M9", "placement")] + [
            "keepout macros:", "keepout cells:", "keepout rows:", "keepout grid:"]:
        assert any(line.startswith("FAIL " + name) for line in failed), name
