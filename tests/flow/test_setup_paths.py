import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests/cases/hold/two_paths"


def run(folder):
    return subprocess.run([sys.executable, str(ROOT / "flow/setup_paths.py"), str(folder), "--paths", "1"],
                          capture_output=True, text=True, timeout=60)


def make_run(tmp_path, mhz):
    shutil.copy(CASE / "paita_top.sdf", tmp_path / "paita_top.sdf")
    (tmp_path / "report.json").write_text(json.dumps({"fmax": {"$glbnet$clk": {"constraint": mhz, "achieved": 0}}}))
    return tmp_path


def test_slow_clock_meets(tmp_path):
    result = run(make_run(tmp_path, 100.0))
    assert result.returncode == 0, result.stdout
    assert "clk: period 10.000 ns, 2 endpoints timed, 0 failing" in result.stdout


def test_fast_clock_lists_the_slow_path(tmp_path):
    # the slow path is 120 + 120 + 110 + 70 ps to its flip-flop, so 2.5 GHz fails it and not the fast one
    result = run(make_run(tmp_path, 2500.0))
    assert result.returncode == 1, result.stdout
    assert "2 endpoints timed, 1 failing" in result.stdout
    assert "slow/DI" in result.stdout and "fast/DI" not in result.stdout


def test_missing_report_fails(tmp_path):
    shutil.copy(CASE / "paita_top.sdf", tmp_path / "paita_top.sdf")
    result = run(tmp_path)
    assert result.returncode == 2
    assert "report.json missing" in result.stdout
