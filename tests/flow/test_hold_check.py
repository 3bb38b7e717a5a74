import importlib.util
import shutil
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "flow" / "hold_check.py"
CASES = ROOT / "tests" / "cases" / "hold"


def run_checker(case, *extra):
    command = [sys.executable, str(CHECKER), str(case), "--lpf", str(case / "clocks.lpf"), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def copied(tmp_path, name):
    target = tmp_path / name
    shutil.copytree(CASES / name, target)
    return target


def edit(path, old, new):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new))


def test_violating_and_meeting_paths():
    result = run_checker(CASES / "two_paths", "--no-interfaces")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "hold: MISSED, 1 of 2 register endpoints violate, worst -0.080 ns" in result.stdout
    assert "clk -> clk                                       2         -0.080         1" in result.stdout
    # fast: 0.250 clock + 0.100 clock to output + 0.020 wire against 0.250 + 0.200 hold
    assert "arrival 0.370, required 0.450" in result.stdout
    # slow: the lut takes its faster fall delay, 0.350 + 0.100 + 0.070 + 0.050
    assert "0.570  slow/DI" in result.stdout


def test_meeting_paths_pass(tmp_path):
    case = copied(tmp_path, "two_paths")
    edit(case / "paita_top.sdf", "source/Q fast/DI (20:25:30) (20:25:30)", "source/Q fast/DI (120:125:130) (120:125:130)")
    result = run_checker(case, "--no-interfaces")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold: met, 2 register endpoints, worst slack 0.020 ns" in result.stdout


def test_unknown_construct_fails():
    result = run_checker(CASES / "unknown_construct", "--no-interfaces")
    assert result.returncode == 2
    assert "SDF line 65: unparsed construct (RECREM" in result.stderr
    assert "hold:" not in result.stdout


def test_unknown_cell_type_fails(tmp_path):
    case = copied(tmp_path, "two_paths")
    edit(case / "paita_top.sdf", '(CELLTYPE "TRELLIS_COMB")', '(CELLTYPE "ALU54B")')
    result = run_checker(case, "--no-interfaces")
    assert result.returncode == 2
    assert "unknown cell type ALU54B (gate)" in result.stderr


def test_register_without_clock_fails(tmp_path):
    case = copied(tmp_path, "two_paths")
    edit(case / "paita_top.sdf", "(INTERCONNECT \\$gbuf\\$clk/CLKO fast/CLK (0:0:0) (0:0:0))\n", "")
    result = run_checker(case, "--no-interfaces")
    assert result.returncode == 2
    assert "no clock found for fast/CLK" in result.stderr


def test_clock_from_logic_fails(tmp_path):
    case = copied(tmp_path, "two_paths")
    edit(case / "paita_top.sdf", "\\$gbuf\\$clk/CLKO slow/CLK", "gate/F slow/CLK")
    result = run_checker(case, "--no-interfaces")
    assert result.returncode == 2
    assert "clock of slow/CLK comes from gate/F (TRELLIS_COMB)" in result.stderr


def test_missing_and_truncated_files_fail(tmp_path):
    case = copied(tmp_path, "two_paths")
    (case / "routed.json").unlink()
    result = run_checker(case, "--no-interfaces")
    assert result.returncode == 2
    assert "routed.json missing" in result.stderr

    truncated = tmp_path / "truncated"
    shutil.copytree(CASES / "two_paths", truncated)
    lines = (truncated / "paita_top.sdf").read_text().splitlines()
    (truncated / "paita_top.sdf").write_text("\n".join(lines[:-1]) + "\n")
    result = run_checker(truncated, "--no-interfaces")
    assert result.returncode == 2
    assert "truncated" in result.stderr


def test_interfaces_need_their_pins():
    result = run_checker(CASES / "two_paths")
    assert result.returncode == 2
    assert "no pad of the lane interface found" in result.stderr


def test_pll_phase_relations():
    result = run_checker(CASES / "pll_phase", "--no-interfaces")
    assert result.returncode == 0, result.stdout + result.stderr
    # capture clock 6.5 ns late: the edge 1.5 ns before launch must be missed
    assert "arrival 0.270, required -1.150 = edge -1.500" in result.stdout
    # capture register to the falling edge 2.5 ns before it
    assert "arrival 0.280, required -2.150 = edge -2.500" in result.stdout
    assert "main_clk -> slow_clk: 1" in result.stdout
    assert "late_clk             pll/CLKOS                          8.000    6.500" in result.stdout


def test_hold_edge():
    spec = importlib.util.spec_from_file_location("hold_check", CHECKER)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    period = Fraction(8000)
    assert module.hold_edge(period, 0, period, 0) == 0
    assert module.hold_edge(period, 0, period, period / 2) == -4000
    assert module.hold_edge(period, 0, period, Fraction(6500)) == -1500
    assert module.hold_edge(period, Fraction(6500), period, period / 2) == -2500
    assert module.hold_edge(period, 0, period * 2, 0) == 0
    assert module.hold_edge(period * 2, 0, period, 0) == 0
    assert module.hold_edge(Fraction(8000, 9) * 4, 0, Fraction(8000, 9) * 6, 0) == 0
