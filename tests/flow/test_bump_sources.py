"""The bump sources follow the routed top, and a stale file fails."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "flow" / "bump_sources.py"


def write_def(path, width):
    straps = []
    for net, x in (("VDD", 24.0), ("VSS", 49.0)):
        straps.append("- %s ( * %s ) + USE %s\n  + ROUTED M9 1600 + SHAPE STRIPE ( %d 1000 ) ( %d %d ) ;"
                      % (net, net, "POWER" if net == "VDD" else "GROUND", x * 1000, x * 1000, 199000))
    path.write_text("\n".join([
        "VERSION 5.8 ;", "DESIGN cabac_array ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( %d 200000 ) ;" % (width * 1000),
        "SPECIALNETS 2 ;"] + straps + ["END SPECIALNETS", "END DESIGN", ""]))


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT)] + [str(a) for a in arguments],
                          capture_output=True, text=True)


def test_matching_sources_pass(tmp_path):
    write_def(tmp_path / "top.def", 100)
    assert run("--def", tmp_path / "top.def", "--out", tmp_path / "bumps.toml").returncode == 0
    text = (tmp_path / "bumps.toml").read_text()
    assert '["M9", 24.000, 19.000]' in text and '["M9", 49.000, 44.000]' in text
    assert run("--check", "--def", tmp_path / "top.def", "--out", tmp_path / "bumps.toml").returncode == 0


def test_stale_sources_fail(tmp_path):
    write_def(tmp_path / "top.def", 100)
    run("--def", tmp_path / "top.def", "--out", tmp_path / "bumps.toml")
    write_def(tmp_path / "top.def", 110)
    result = run("--check", "--def", tmp_path / "top.def", "--out", tmp_path / "bumps.toml")
    print(result.stdout)
    assert result.returncode == 1 and "FAIL" in result.stdout
