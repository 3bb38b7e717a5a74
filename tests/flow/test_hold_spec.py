import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "flow" / "hold_check.py"
CASES = ROOT / "tests" / "cases" / "hold_spec"


def run_checker(case, *options):
    command = [sys.executable, str(CHECKER), str(case), "--lpf", str(case / "clocks.lpf"), *options]
    return subprocess.run(command, capture_output=True, text=True, timeout=30)


def copied(tmp_path, name):
    target = tmp_path / name
    shutil.copytree(CASES / name, target)
    return target


def edit(path, old, new):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new))


def triple(low, high=None):
    high = low if high is None else high
    return f"({low}:{low}:{high})"


def wire(source, sink, rise, fall=None):
    return f"(INTERCONNECT {source} {sink} {rise} {fall or rise})"


def final_line(result):
    lines = result.stdout.strip().splitlines()
    return lines[-1] if lines else ""


def assert_cannot_run(result):
    assert result.returncode == 2, result.stdout + result.stderr
    assert not any(line.startswith(("hold:", "budget:")) for line in result.stdout.splitlines())


# register paths, all on clk unless named
#
# near/DI: 0.200 pad to buffer + 0.100 clock to output (minimum) + route, against
# 0.200 capture clock + 0.080 hold + 0.350 skew allowance = 0.630

REGISTERS = ("--no-interfaces",)


def near_route(case, rise, fall=None):
    edit(case / "paita_top.sdf", wire("source/Q", "near/DI", triple(340)),
         wire("source/Q", "near/DI", rise, fall))


def test_slack_just_above_skew_allowance_passes():
    result = run_checker(CASES / "register_paths", *REGISTERS)
    assert result.returncode == 0, result.stdout + result.stderr


def test_slack_just_below_skew_allowance_fails(tmp_path):
    case = copied(tmp_path, "register_paths")
    near_route(case, triple(320))
    result = run_checker(case, *REGISTERS)
    assert result.returncode == 1, result.stdout + result.stderr
    assert final_line(result).startswith("hold: MISSED")


def test_slack_equal_to_skew_allowance_passes(tmp_path):
    case = copied(tmp_path, "register_paths")
    near_route(case, triple(330))
    result = run_checker(case, *REGISTERS)
    assert result.returncode == 0, result.stdout + result.stderr


def test_largest_hold_figure_of_the_input_counts(tmp_path):
    case = copied(tmp_path, "register_paths")
    near_route(case, triple(320))
    edit(case / "paita_top.sdf",
         "(INSTANCE near)\n    (DELAY\n      (ABSOLUTE\n        (IOPATH CLK Q (100:150:200) (100:150:200))\n      )\n"
         "    )\n    (TIMINGCHECK\n      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (80:80:80))",
         "(INSTANCE near)\n    (DELAY\n      (ABSOLUTE\n        (IOPATH CLK Q (100:150:200) (100:150:200))\n      )\n"
         "    )\n    (TIMINGCHECK\n      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (20:20:20))")
    result = run_checker(case, *REGISTERS)
    assert result.returncode == 1, result.stdout + result.stderr


def test_faster_of_rise_and_fall_on_a_wire(tmp_path):
    case = copied(tmp_path, "register_paths")
    near_route(case, triple(600), triple(320))
    result = run_checker(case, *REGISTERS)
    assert result.returncode == 1, result.stdout + result.stderr


def test_faster_of_rise_and_fall_on_a_cell_arc(tmp_path):
    # far/DI: 0.200 + 0.100 + 0.100 wire + 0.010 fall through mix + 0.200 wire against 0.630
    case = copied(tmp_path, "register_paths")
    edit(case / "paita_top.sdf", "(IOPATH A F (100:100:100) (100:100:100))", "(IOPATH A F (100:100:100) (10:10:10))")
    result = run_checker(case, *REGISTERS)
    assert result.returncode == 1, result.stdout + result.stderr


def test_shared_clock_segment_spread_is_credited(tmp_path):
    case = copied(tmp_path, "register_paths")
    edit(case / "paita_top.sdf", wire("clk\\$tr_io/O", "\\$gbuf\\$clk/CLKI", triple(200)),
         wire("clk\\$tr_io/O", "\\$gbuf\\$clk/CLKI", "(200:400:600)"))
    result = run_checker(case, *REGISTERS)
    assert result.returncode == 0, result.stdout + result.stderr


def test_capture_clock_insertion_at_its_maximum(tmp_path):
    case = copied(tmp_path, "register_paths")
    edit(case / "paita_top.sdf", wire("\\$gbuf\\$clk/CLKO", "near/CLK", triple(0)),
         wire("\\$gbuf\\$clk/CLKO", "near/CLK", "(0:150:300)"))
    result = run_checker(case, *REGISTERS)
    assert result.returncode == 1, result.stdout + result.stderr


def test_launch_clock_insertion_at_its_minimum(tmp_path):
    # 0.300 more launch insertion at its minimum makes up 0.300 more capture insertion at its maximum
    case = copied(tmp_path, "register_paths")
    edit(case / "paita_top.sdf", wire("\\$gbuf\\$clk/CLKO", "near/CLK", triple(0)),
         wire("\\$gbuf\\$clk/CLKO", "near/CLK", "(0:150:300)"))
    edit(case / "paita_top.sdf", wire("\\$gbuf\\$clk/CLKO", "source/CLK", triple(0)),
         wire("\\$gbuf\\$clk/CLKO", "source/CLK", "(300:350:400)"))
    result = run_checker(case, *REGISTERS)
    assert result.returncode == 0, result.stdout + result.stderr


def test_rising_to_falling_edge_on_one_clock(tmp_path):
    # the falling edge that must be missed lies half a period before the launch
    case = copied(tmp_path, "register_paths")
    edit(case / "paita_top.sdf", wire("source/Q", "falling/DI", triple(2000)), wire("source/Q", "falling/DI", triple(10)))
    result = run_checker(case, *REGISTERS)
    assert result.returncode == 0, result.stdout + result.stderr


def test_path_between_two_pin_clocks_is_set_aside(tmp_path):
    case = copied(tmp_path, "register_paths")
    edit(case / "paita_top.sdf", wire("source/Q", "foreign/DI", triple(2000)), wire("source/Q", "foreign/DI", triple(10)))
    result = run_checker(case, *REGISTERS)
    assert result.returncode == 0, result.stdout + result.stderr


# inputs that stop the check

@pytest.mark.parametrize("name", ["paita_top.sdf", "routed.json", "clocks.lpf"])
def test_missing_file_cannot_run(tmp_path, name):
    case = copied(tmp_path, "register_paths")
    (case / name).unlink()
    assert_cannot_run(run_checker(case, *REGISTERS))


@pytest.mark.parametrize("old, new", [
    ("(INTERCONNECT source/Q mix/A", "(PORT source/Q mix/A"),
    ("(IOPATH B F (100:100:100) (100:100:100))", "(IOPATH B F (100:100) (100:100:100))"),
    ("      (SETUPHOLD (posedge DI) (negedge CLK)",
     "      (WIDTH (posedge CLK) (1000:1000:1000))\n      (SETUPHOLD (posedge DI) (negedge CLK)"),
])
def test_unparsed_sdf_line_cannot_run(tmp_path, old, new):
    case = copied(tmp_path, "register_paths")
    edit(case / "paita_top.sdf", old, new)
    assert_cannot_run(run_checker(case, *REGISTERS))


def test_truncated_sdf_cannot_run(tmp_path):
    case = copied(tmp_path, "register_paths")
    path = case / "paita_top.sdf"
    lines = path.read_text().splitlines()
    path.write_text("\n".join(lines[:-3]) + "\n")
    assert_cannot_run(run_checker(case, *REGISTERS))


def test_unknown_cell_type_cannot_run(tmp_path):
    case = copied(tmp_path, "register_paths")
    edit(case / "paita_top.sdf", '(CELLTYPE "TRELLIS_COMB")\n    (INSTANCE mix)', '(CELLTYPE "PCSCLKDIV")\n    (INSTANCE mix)')
    edit(case / "routed.json", '"mix": {"type": "TRELLIS_COMB"', '"mix": {"type": "PCSCLKDIV"')
    assert_cannot_run(run_checker(case, *REGISTERS))


def test_register_without_clock_cannot_run(tmp_path):
    case = copied(tmp_path, "register_paths")
    edit(case / "paita_top.sdf", "        " + wire("\\$gbuf\\$clk/CLKO", "far/CLK", triple(0)) + "\n", "")
    assert_cannot_run(run_checker(case, *REGISTERS))


def test_combinational_loop_cannot_run(tmp_path):
    case = copied(tmp_path, "register_paths")
    edit(case / "paita_top.sdf", "near/Q mix/B", "mix/F mix/B")
    edit(case / "routed.json", '"B": [11]', '"B": [12]')
    assert_cannot_run(run_checker(case, *REGISTERS))


# quad-SPI budget, registers in the fabric
#
# with 0.250 of SCK insertion the sides are data in setup 5.500 - R_max - t_su,
# data in hold 7.250 + R_min - t_h, data out setup 2.108 - Q_max, enable out
# setup 1.934 - Q_max, CS# setup 10.500 - R_max - t_su and CS# hold
# 8.250 + R_min - t_h. the case has R = 2.000 into sample (t_su 0.100, t_h 0.050),
# R = 1.950 from CS# to the LSR inputs (t_su 0.200, t_h 0), and Q = 0.250 + 0.300
# + 0.600 to the data pad and 0.250 + 0.300 + 0.300 to the enable

QUAD_SPI = ("--interfaces", "quad-SPI")

SIDES = {
    "data in setup": (wire("qspi_io\\$tr_io/O", "sample/DI", triple(2000)),
                      lambda value: wire("qspi_io\\$tr_io/O", "sample/DI", f"(2000:3000:{value})")),
    "data out setup": (wire("send/Q", "qspi_io\\$tr_io/I", triple(600)),
                       lambda value: wire("send/Q", "qspi_io\\$tr_io/I", triple(value))),
    "enable out setup": (wire("drive/Q", "qspi_io\\$tr_io/T", triple(300)),
                         lambda value: wire("drive/Q", "qspi_io\\$tr_io/T", triple(value))),
    "CS# setup": (wire("qspi_cs_n\\$tr_io/O", "clear/A", triple(1500)),
                  lambda value: wire("qspi_cs_n\\$tr_io/O", "clear/A", f"(1500:1500:{value})")),
    "data in hold": ("(posedge CLK) (100:100:100) (50:50:50)",
                     lambda value: f"(posedge CLK) (100:100:100) ({value}:{value}:{value})"),
    "CS# hold": ("(200:200:200) (0:0:0)",
                 lambda value: f"(200:200:200) ({value}:{value}:{value})"),
}


def test_quad_spi_budget_met():
    result = run_checker(CASES / "quad_spi", *QUAD_SPI)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "quad-SPI" in final_line(result)
    assert "lane" not in final_line(result) and "sram" not in final_line(result)


# each value leaves 0.050 ns of margin, or misses by 0.050 ns
@pytest.mark.parametrize("side, value, code, start", [
    ("data in setup", 5350, 0, None),
    ("data in setup", 5450, 1, "budget: NOT MET"),
    ("data out setup", 1508, 0, None),
    ("data out setup", 1608, 1, "budget: NOT MET"),
    ("enable out setup", 1334, 0, None),
    ("enable out setup", 1434, 1, "budget: NOT MET"),
    ("CS# setup", 9800, 0, None),
    ("CS# setup", 9900, 1, "budget: NOT MET"),
    ("data in hold", 9200, 0, None),
    ("data in hold", 9300, 1, "hold: MISSED"),
    ("CS# hold", 10150, 0, None),
    ("CS# hold", 10250, 1, "hold: MISSED"),
])
def test_quad_spi_budget_side(tmp_path, side, value, code, start):
    case = copied(tmp_path, "quad_spi")
    old, new = SIDES[side]
    edit(case / "paita_top.sdf", old, new(value))
    result = run_checker(case, *QUAD_SPI)
    assert result.returncode == code, result.stdout + result.stderr
    if start:
        assert final_line(result).startswith(start)


def test_hold_side_miss_decides_the_final_line(tmp_path):
    # a late SCK misses data in hold and every output setup side together
    case = copied(tmp_path, "quad_spi")
    edit(case / "paita_top.sdf", wire("qspi_sck\\$tr_io/O", "\\$gbuf\\$qspi_sck/CLKI", triple(250)),
         wire("qspi_sck\\$tr_io/O", "\\$gbuf\\$qspi_sck/CLKI", "(250:250:9750)"))
    result = run_checker(case, *QUAD_SPI)
    assert result.returncode == 1, result.stdout + result.stderr
    assert final_line(result).startswith("hold: MISSED")


def falling_edge_input(case):
    edit(case / "paita_top.sdf", "        " + wire("qspi_io\\$tr_io/O", "sample/DI", triple(2000)),
         "        " + wire("qspi_io\\$tr_io/O", "sample/DI", triple(2000)) + "\n"
         "        " + wire("qspi_io\\$tr_io/O", "late_sample/DI", triple(2000)) + "\n"
         "        " + wire("\\$gbuf\\$qspi_sck/CLKO", "late_sample/CLK", triple(0)))
    edit(case / "paita_top.sdf", '  (CELL\n    (CELLTYPE "TRELLIS_FF")\n    (INSTANCE drive)',
         '  (CELL\n    (CELLTYPE "TRELLIS_FF")\n    (INSTANCE late_sample)\n    (DELAY\n      (ABSOLUTE\n'
         '        (IOPATH CLK Q (300:300:300) (300:300:300))\n      )\n    )\n    (TIMINGCHECK\n'
         '      (SETUPHOLD (posedge DI) (negedge CLK) (100:100:100) (50:50:50))\n'
         '      (SETUPHOLD (negedge DI) (negedge CLK) (100:100:100) (50:50:50))\n    )\n  )\n'
         '  (CELL\n    (CELLTYPE "TRELLIS_FF")\n    (INSTANCE drive)')
    edit(case / "routed.json", '"drive": {',
         '"late_sample": {"type": "TRELLIS_FF", "parameters": {"CLKMUX": "INV"}, '
         '"connections": {"CLK": [11], "DI": [13], "Q": [18]}},\n        "drive": {')


def test_pin_path_without_budget_exits_3(tmp_path):
    case = copied(tmp_path, "quad_spi")
    falling_edge_input(case)
    result = run_checker(case, *QUAD_SPI)
    assert result.returncode == 3, result.stdout + result.stderr
    assert "unchecked" in result.stdout.lower()


def test_pin_path_without_budget_beside_a_miss_exits_1(tmp_path):
    case = copied(tmp_path, "quad_spi")
    falling_edge_input(case)
    old, new = SIDES["data out setup"]
    edit(case / "paita_top.sdf", old, new(1608))
    result = run_checker(case, *QUAD_SPI)
    assert result.returncode == 1, result.stdout + result.stderr
    assert final_line(result).startswith("budget: NOT MET")


# lane capture budget
#
# with 0.150 of pad wires and 0.250 from the clock pad to the DCCA, setup is
# 1.8075 - 0.150 - 0.028 x taps and hold -0.3345 + 0.150 + 0.022 x taps

LANE = ("--interfaces", "lane")


def test_lane_budget_met():
    result = run_checker(CASES / "lane", *LANE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "lane" in final_line(result)


@pytest.mark.parametrize("taps, code, start", [
    (59, 0, None),
    (60, 1, "budget: NOT MET"),
    (9, 0, None),
    (8, 1, "hold: MISSED"),
])
def test_lane_budget_against_delay_taps(tmp_path, taps, code, start):
    case = copied(tmp_path, "lane")
    edit(case / "routed.json", '"DELAY.DEL_VALUE": "00000000000000000000000000100111"',
         f'"DELAY.DEL_VALUE": "{taps:032b}"')
    result = run_checker(case, *LANE)
    assert result.returncode == code, result.stdout + result.stderr
    if start:
        assert final_line(result).startswith(start)


def test_lane_without_fixed_delay_cannot_run(tmp_path):
    case = copied(tmp_path, "lane")
    edit(case / "routed.json", '"DELAY.DEL_VALUE": "00000000000000000000000000100111"',
         '"DELAY.DEL_VALUE": "SCLK_CENTERED"')
    assert_cannot_run(run_checker(case, *LANE))


def test_lane_without_iddr_cannot_run(tmp_path):
    case = copied(tmp_path, "lane")
    edit(case / "routed.json", '"MODE": "IDDRX1_ODDRX1"', '"MODE": "IDDRX2_ODDRX2"')
    assert_cannot_run(run_checker(case, *LANE))
