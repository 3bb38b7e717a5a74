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
    assert "hold: MISSED, 1 of 2 register endpoints violate, worst -0.430 ns" in result.stdout
    assert "clk -> clk                                       2         -0.430         1" in result.stdout
    # fast: 0.250 clock + 0.100 clock to output + 0.020 wire against 0.250 + 0.200 hold + 0.350 skew
    assert "arrival 0.370, required 0.800" in result.stdout
    # slow: the lut takes its faster fall delay, 0.350 + 0.100 + 0.070 + 0.450
    assert "0.970  slow/DI" in result.stdout


def test_meeting_paths_pass(tmp_path):
    case = copied(tmp_path, "two_paths")
    edit(case / "paita_top.sdf", "source/Q fast/DI (20:25:30) (20:25:30)", "source/Q fast/DI (500:510:520) (500:510:520)")
    result = run_checker(case, "--no-interfaces")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold: met, 2 register endpoints, worst slack 0.050 ns" in result.stdout


def test_margin_below_skew_allowance_fails(tmp_path):
    # 0.470 arrival meets 0.450 without skew, and misses the 0.350 allowance on top
    case = copied(tmp_path, "two_paths")
    edit(case / "paita_top.sdf", "source/Q fast/DI (20:25:30) (20:25:30)", "source/Q fast/DI (120:125:130) (120:125:130)")
    result = run_checker(case, "--no-interfaces")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "arrival 0.470, required 0.800 = edge 0.000 + capture clock 0.250 + hold 0.200 - common clock 0.000" \
        " + skew 0.350" in result.stdout
    assert "hold: MISSED, 1 of 2 register endpoints violate, worst -0.330 ns" in result.stdout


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
    assert "arrival 0.270, required -0.800 = edge -1.500" in result.stdout
    # capture register to the falling edge 2.5 ns before it
    assert "arrival 0.280, required -1.800 = edge -2.500" in result.stdout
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


def run_budgets(case):
    return run_checker(case, "--interfaces", "lane,quad-SPI")


LANE_0_DELAY = '"00000000000000000000000000100111"},\n          "connections": {"CLK": [11], "PADDI": [12]'
LANE_1_DELAY = '"00000000000000000000000000100111"},\n          "connections": {"CLK": [11], "PADDI": [14]'


def test_pin_budgets_met():
    result = run_budgets(CASES / "pin_budgets")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold: met, 4 register endpoints, worst slack 0.850 ns, pin budgets of lane, quad-SPI met" in result.stdout
    # lane 1: 0.437 + 0.400 + 39 x 0.028 = 1.929 late data against 0.437 + 0.250 + 0.700 = 1.387 early clock,
    # 1.5625 - 0.400 - 0.542 - 0.305 = 0.3155 setup; 0.437 + 0.400 + 39 x 0.022 - 1.737 gives 0.9235 hold
    assert "lane_p[1]   39  0.400 to 0.400  0.250 to 0.250  1.695 to 1.929  1.387 to 1.737     0.316     0.923" \
        in result.stdout
    assert "budget, lane capture hold: met, worst margin 0.673 ns at lane_p[0] over 2 paths" in result.stdout
    # data in: edge 9 + 0.2 + 0.826 + 0.25 + 0.7 = 10.976, data 4 + 0.6 + 0.876 + 4.5 = 9.976, setup 0.1
    assert "qspi_io      data in setup          1          0.900" in result.stdout
    # data out: 9 - 2 host setup against 0.6 + 0.876 + 1.05 + 0.85 + 1.766 + 0.6
    assert "qspi_io      data out setup         1          1.258" in result.stdout
    # enable out hold: 20 + 0.2 + 0.826 + 0.7 + 0.9 + 1.747 + 0.2 - 11 - 1
    assert "qspi_io      enable out hold        1         12.573" in result.stdout
    assert "qspi_cs_n    CS# setup              2          4.300" in result.stdout


def test_lane_hold_miss(tmp_path):
    case = copied(tmp_path, "pin_budgets")
    edit(case / "routed.json", LANE_0_DELAY, LANE_0_DELAY.replace("100111", "000000"))
    result = run_budgets(case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "lane_p[0]    0  0.150 to 0.150  0.250 to 0.250  0.587 to 0.587  1.387 to 1.737     1.657 -0.184 NOT MET" \
        in result.stdout
    assert "hold: MISSED, 0 of 4 register endpoints violate, worst 0.850 ns; pin budget not met: lane capture hold" \
        in result.stdout


def test_lane_setup_miss(tmp_path):
    case = copied(tmp_path, "pin_budgets")
    edit(case / "routed.json", LANE_1_DELAY, LANE_1_DELAY.replace("00100111", "01000110"))
    result = run_budgets(case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "budget, lane capture setup: NOT MET, worst margin -0.552 ns at lane_p[1] over 2 paths" in result.stdout
    assert result.stdout.splitlines()[-1].startswith(
        "budget: NOT MET, lane capture setup; hold met on 4 register endpoints (worst 0.850 ns)")


def test_quad_spi_setup_miss(tmp_path):
    case = copied(tmp_path, "pin_budgets")
    edit(case / "paita_top.sdf", "host_io\\[0\\]/O shift/M (4000:4250:4500) (4000:4250:4500)",
         "host_io\\[0\\]/O shift/M (4000:5000:6000) (4000:5000:6000)")
    result = run_budgets(case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "qspi_io      data in setup          1 -0.600 NOT MET  pad to shift/M 4.000 to 6.000" in result.stdout
    assert "budget: NOT MET, quad-SPI data in setup; hold met" in result.stdout


def test_quad_spi_hold_miss(tmp_path):
    case = copied(tmp_path, "pin_budgets")
    edit(case / "paita_top.sdf", "qspi_sck\\$tr_io/O \\$gbuf\\$sck/CLKI (250:250:250) (250:250:250)",
         "qspi_sck\\$tr_io/O \\$gbuf\\$sck/CLKI (250:6000:12000) (250:6000:12000)")
    result = run_budgets(case)
    assert result.returncode == 1, result.stdout + result.stderr
    # edge 11 + 0.6 + 0.876 + 12 + 1.05 against data 20 + 0.2 + 0.826 + 4, hold 0.2
    assert "qspi_io      data in hold           1 -0.700 NOT MET  pad to shift/M 4.000 to 4.500, " \
        "clock 0.250 to 12.000" in result.stdout
    # the late clock also delays the data out and enable out launch past the host setup
    assert "hold: MISSED, 0 of 4 register endpoints violate, worst 0.850 ns; pin budget not met: " \
        "quad-SPI data in hold, quad-SPI data out setup, quad-SPI enable out setup" in result.stdout


def test_pin_without_budget(tmp_path):
    case = copied(tmp_path, "pin_budgets")
    edit(case / "paita_top.sdf", "shift/Q out/DI (400:450:500) (400:450:500)",
         "host_io\\[0\\]/O out/DI (400:450:500) (400:450:500)")
    result = run_budgets(case)
    assert result.returncode == 3, result.stdout + result.stderr
    assert "budget, quad-SPI qspi_io to qspi_sck falling edge: UNCHECKED, no budget covers this pin path" \
        in result.stdout
    assert "hold: UNCHECKED" in result.stdout


def test_lane_without_fixed_delay_fails(tmp_path):
    case = copied(tmp_path, "pin_budgets")
    edit(case / "routed.json", LANE_1_DELAY, LANE_1_DELAY.replace("00000000000000000000000000100111", "SCLK_CENTERED"))
    result = run_budgets(case)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "lane_p[1]: lane_p[1]$tr_io$IOL is not an IDDRX1F with a fixed input delay" in result.stderr


def test_unknown_interface_fails():
    result = run_checker(CASES / "pin_budgets", "--interfaces", "lane,spi")
    assert result.returncode == 2
    assert "unknown interface spi" in result.stderr


def test_lane_pin_without_budget(tmp_path):
    case = copied(tmp_path, "pin_budgets")
    edit(case / "routed.json", '"lane_p": {"direction": "input", "bits": [3, 4]},',
         '"lane_p": {"direction": "input", "bits": [3]}, "lane_n": {"direction": "input", "bits": [4]},')
    result = run_budgets(case)
    assert result.returncode == 3, result.stdout + result.stderr
    assert "budget, lane lane_n: UNCHECKED, no budget covers this pin" in result.stdout


def run_io_registers(case):
    return run_checker(case, "--interfaces", "quad-SPI")


def test_io_registers_met():
    result = run_io_registers(CASES / "io_registers")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold: met, 3 register endpoints, worst slack 0.364 ns, pin budgets of quad-SPI met" in result.stdout
    # the input register launches after 0.364 from the database, not nextpnr's 0.500
    assert "0.614  host_io[0]$IOL/INFF" in result.stdout
    # the output side registers on the falling edge that CLKOMUX selects
    assert "arrival 1.200, required -9.400 = edge -10.000" in result.stdout
    # data in: 5.500 - 0.050 pad wire - 0.317 database setup, hold 7.250 + 0.050 - 0.258
    assert "qspi_io      data in setup          1          5.133" in result.stdout
    assert "qspi_io      data in hold           1          7.042" in result.stdout
    # data out: 2.108 - (0.250 clock + 1.018 register + 0.100 wire), enable 1.934 - (0.250 + 0.763 + 0.050)
    assert "qspi_io      data out setup         1          0.740  I/O register IOLDO 1.368 to 1.368" in result.stdout
    assert "qspi_io      enable out setup       1          0.871  I/O register IOLTO 1.063 to 1.063" in result.stdout


def test_io_register_hold_miss(tmp_path):
    case = copied(tmp_path, "io_registers")
    edit(case / "paita_top.sdf", "qspi_sck\\$tr_io/O \\$gbuf\\$sck/CLKI (250:250:250) (250:250:250)",
         "qspi_sck\\$tr_io/O \\$gbuf\\$sck/CLKI (250:4500:9000) (250:4500:9000)")
    result = run_io_registers(case)
    assert result.returncode == 1, result.stdout + result.stderr
    # 7.250 + 0.050 - 0.258 - (9.000 - 0.250) of extra clock insertion
    assert "qspi_io      data in hold           1 -1.708 NOT MET" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("hold: MISSED, 0 of 3 register endpoints violate")
    assert "quad-SPI data in hold" in result.stdout.splitlines()[-1]


def test_io_output_register_on_rising_edge(tmp_path):
    case = copied(tmp_path, "io_registers")
    edit(case / "routed.json", '"CLKOMUX": "INV"', '"CLKOMUX": "CLK"')
    result = run_io_registers(case)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "quad-SPI data out setup: no pin path found for this budget side" in result.stderr


def test_io_register_unknown_edge_fails(tmp_path):
    case = copied(tmp_path, "io_registers")
    edit(case / "routed.json", '"CLKIMUX": "CLK"', '"CLKIMUX": "0"')
    result = run_io_registers(case)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "host_io[0]$IOL: CLKIMUX is 0 in routed.json" in result.stderr


def test_io_input_latch_fails(tmp_path):
    case = copied(tmp_path, "io_registers")
    edit(case / "routed.json", '"FF.INREGMODE": "FF"', '"FF.INREGMODE": "LATCH"')
    result = run_io_registers(case)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "the input register is a latch" in result.stderr


def test_io_registers_top_side(tmp_path):
    case = copied(tmp_path, "io_registers")
    edit(case / "paita_top.sdf", '(CELLTYPE "IOLOGIC")', '(CELLTYPE "SIOLOGIC")')
    edit(case / "routed.json", '"type": "IOLOGIC"', '"type": "SIOLOGIC"')
    result = run_io_registers(case)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0.614  host_io[0]$IOL/INFF" in result.stdout
    assert "qspi_io      data in setup          1          5.133" in result.stdout
