import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "flow" / "cdc_check.py"
CASES = ROOT / "tests" / "cases" / "cdc_spec"

STAGE_1 = "host.request_sync.stage_TRELLIS_FF_Q"
STAGE_2 = "host.request_sync.stage_TRELLIS_FF_Q_1"


def run_checker(case):
    command = [sys.executable, str(CHECKER), str(case), "--lpf", str(case / "clocks.lpf"),
               "--rules", str(case / "clocks.rst")]
    return subprocess.run(command, capture_output=True, text=True, timeout=30)


def copied(tmp_path, name):
    target = tmp_path / name
    shutil.copytree(CASES / name, target)
    return target


def edit(path, old, new):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new))


def sdf_line(source, sink, delay):
    return f"(INTERCONNECT {source} {sink} ({delay}:{delay}:{delay}) ({delay}:{delay}:{delay}))"


def assert_missed(result):
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cdc: met" not in result.stdout


def assert_cannot_run(result):
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cdc:" not in result.stdout


# qualified buses

def test_capture_enabled_by_last_stage_passes():
    result = run_checker(CASES / "handshake")
    assert result.returncode == 0, result.stdout + result.stderr


def test_capture_enabled_by_first_stage_fails(tmp_path):
    case = copied(tmp_path, "handshake")
    for capture in ("capture_0", "capture_1"):
        edit(case / "paita_top.sdf", f"{STAGE_2}/Q {capture}/CE", f"{STAGE_1}/Q {capture}/CE")
    edit(case / "routed.json", '"DI": [11], "CE": [14]', '"DI": [11], "CE": [13]')
    edit(case / "routed.json", '"DI": [12], "CE": [14]', '"DI": [12], "CE": [13]')
    assert_missed(run_checker(case))


def test_capture_without_enable_fails(tmp_path):
    case = copied(tmp_path, "handshake")
    for capture in ("capture_0", "capture_1"):
        edit(case / "paita_top.sdf", "        " + sdf_line(f"{STAGE_2}/Q", f"{capture}/CE", 400) + "\n", "")
    for edge in ("posedge", "negedge"):
        edit(case / "paita_top.sdf", f"      (SETUPHOLD ({edge} CE) (posedge CLK) (150:150:150) (0:0:0))\n", "")
    edit(case / "routed.json", ', "CE": [14]', "")
    assert_missed(run_checker(case))


def test_enable_through_one_register_passes():
    result = run_checker(CASES / "registered_enable")
    assert result.returncode == 0, result.stdout + result.stderr


def test_enable_through_two_registers_fails(tmp_path):
    case = copied(tmp_path, "registered_enable")
    edit(case / "paita_top.sdf", "enable_1/Q capture_0/CE", "enable_2/Q capture_0/CE")
    edit(case / "routed.json", '"CE": [15]', '"CE": [16]')
    assert_missed(run_checker(case))


def test_data_input_gated_by_last_stage_passes():
    result = run_checker(CASES / "data_gated")
    assert result.returncode == 0, result.stdout + result.stderr


def test_data_input_gated_by_first_stage_fails(tmp_path):
    case = copied(tmp_path, "data_gated")
    edit(case / "paita_top.sdf", f"{STAGE_2}/Q take/B", f"{STAGE_1}/Q take/B")
    edit(case / "routed.json", '"B": [14]', '"B": [13]')
    assert_missed(run_checker(case))


def test_qualifier_that_does_not_exist_fails(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "clocks.rst", "rtl/host/register_file.sv  host.request_sync      40",
         "rtl/host/register_file.sv  host.missing_sync      40")
    assert_missed(run_checker(case))


def test_qualifier_on_launch_clock_is_only_confirmed(tmp_path):
    # an ungated capture passes, because a qualifier on the launch clock is not traced
    case = copied(tmp_path, "handshake")
    edit(case / "clocks.rst", "rtl/host/register_file.sv  host.request_sync      40",
         "rtl/host/register_file.sv  host.acknowledge_sync  40")
    for capture in ("capture_0", "capture_1"):
        edit(case / "paita_top.sdf", "        " + sdf_line(f"{STAGE_2}/Q", f"{capture}/CE", 400) + "\n", "")
    for edge in ("posedge", "negedge"):
        edit(case / "paita_top.sdf", f"      (SETUPHOLD ({edge} CE) (posedge CLK) (150:150:150) (0:0:0))\n", "")
    edit(case / "routed.json", ', "CE": [14]', "")
    result = run_checker(case)
    assert result.returncode == 0, result.stdout + result.stderr


# rows and bounds

def test_crossing_without_row_fails(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "clocks.rst",
         "clk_dst  clk_src  sync       rtl/host/register_file.sv  host.acknowledge_sync      \\-                     10\n",
         "")
    assert_missed(run_checker(case))


def test_endpoint_that_no_row_names_fails(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "routed.json", '"attributes": {"src": "rtl/host/register_file.sv:210.5"}, "connections": {"CLK": [7], '
         '"DI": [12]', '"attributes": {"src": "rtl/host/status_file.sv:12.5"}, "connections": {"CLK": [7], "DI": [12]')
    assert_missed(run_checker(case))


# 0.300 clock to output + route + 0.150 setup against the 40 ns of the row
@pytest.mark.parametrize("route, code", [(39500, 0), (39600, 1)])
def test_qualified_bus_routed_delay_against_bound(tmp_path, route, code):
    case = copied(tmp_path, "handshake")
    edit(case / "paita_top.sdf", sdf_line("bus_word_1/Q", "capture_1/DI", 1000),
         sdf_line("bus_word_1/Q", "capture_1/DI", route))
    result = run_checker(case)
    assert result.returncode == code, result.stdout + result.stderr


# 0.300 clock to output + route + 0.050 setup against the 20 ns of the row
@pytest.mark.parametrize("route, code", [(19600, 0), (19700, 1)])
def test_synchronizer_routed_delay_against_bound(tmp_path, route, code):
    case = copied(tmp_path, "handshake")
    edit(case / "paita_top.sdf", sdf_line("request/Q", f"{STAGE_1}/M", 500),
         sdf_line("request/Q", f"{STAGE_1}/M", route))
    result = run_checker(case)
    assert result.returncode == code, result.stdout + result.stderr


def test_first_row_that_holds_sets_the_bound(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "clocks.rst",
         "clk_src  clk_dst  qualified  rtl/host/qspi_target.sv    rtl/host/register_file.sv  host.request_sync      40\n",
         "clk_src  clk_dst  qualified  rtl/host/qspi_target.sv    rtl/host/register_file.sv  host.request_sync      40\n"
         "clk_src  clk_dst  qualified  rtl/host/qspi_target.sv    rtl/host/register_file.sv  host.request_sync      80\n")
    edit(case / "paita_top.sdf", sdf_line("bus_word_1/Q", "capture_1/DI", 1000),
         sdf_line("bus_word_1/Q", "capture_1/DI", 45000))
    assert_missed(run_checker(case))


def test_row_that_does_not_hold_is_passed_over(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "clocks.rst",
         "clk_src  clk_dst  qualified  rtl/host/qspi_target.sv    rtl/host/register_file.sv  host.request_sync      40\n",
         "clk_src  clk_dst  qualified  rtl/host/qspi_target.sv    rtl/host/register_file.sv  host.missing_sync      40\n"
         "clk_src  clk_dst  qualified  rtl/host/qspi_target.sv    rtl/host/register_file.sv  host.request_sync      40\n")
    result = run_checker(case)
    assert result.returncode == 0, result.stdout + result.stderr


def test_reset_release_has_no_bound(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "paita_top.sdf", sdf_line("reset_merge/F", "core_reset.chain_TRELLIS_FF_Q/LSR", 500),
         sdf_line("reset_merge/F", "core_reset.chain_TRELLIS_FF_Q/LSR", 60000))
    result = run_checker(case)
    assert result.returncode == 0, result.stdout + result.stderr


def test_asynchronous_clear_outside_reset_synchronizer_fails(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "routed.json", '"attributes": {"hdlname": "core_reset chain", "cdc_synchronizer": "reset"}',
         '"attributes": {"hdlname": "core_reset chain"}')
    assert_missed(run_checker(case))


def test_logic_before_synchronizer_fails(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "paita_top.sdf", "        " + sdf_line("request/Q", f"{STAGE_1}/M", 500),
         "        " + sdf_line("request/Q", "request_mix/A", 200) + "\n"
         "        " + sdf_line("request_mix/F", f"{STAGE_1}/M", 200))
    edit(case / "paita_top.sdf", '  (CELL\n    (CELLTYPE "TRELLIS_COMB")\n    (INSTANCE reset_merge)',
         '  (CELL\n    (CELLTYPE "TRELLIS_COMB")\n    (INSTANCE request_mix)\n    (DELAY\n      (ABSOLUTE\n'
         '        (IOPATH A F (150:150:150) (150:150:150))\n      )\n    )\n  )\n'
         '  (CELL\n    (CELLTYPE "TRELLIS_COMB")\n    (INSTANCE reset_merge)')
    edit(case / "routed.json", '"reset_merge": {',
         '"request_mix": {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"}, '
         '"attributes": {"src": "rtl/host/qspi_target.sv:121.5"}, "connections": {"A": [10], "F": [23]}},\n'
         '        "reset_merge": {')
    edit(case / "routed.json", '"M": [10], "Q": [13]', '"M": [23], "Q": [13]')
    assert_missed(run_checker(case))


# phase rows take outputs of one PLL at one frequency only
@pytest.mark.parametrize("frequency", ["100", "50"])
def test_phase_row_between_pin_clocks_fails(tmp_path, frequency):
    case = copied(tmp_path, "handshake")
    edit(case / "clocks.lpf", '"clk_dst" 50 MHZ', f'"clk_dst" {frequency} MHZ')
    edit(case / "clocks.rst",
         "clk_src  clk_dst  qualified  rtl/host/qspi_target.sv    rtl/host/register_file.sv  host.request_sync      40",
         "clk_src  clk_dst  phase      rtl/host/qspi_target.sv    rtl/host/register_file.sv  \\-                     40")
    assert_missed(run_checker(case))


# synchronized buses

def test_gray_pointer_bits_close_together_pass():
    result = run_checker(CASES / "gray")
    assert result.returncode == 0, result.stdout + result.stderr


# bit 0 arrives at 1.300 ns, bit 1 at route + 0.300 ns, and the destination period is 20 ns
@pytest.mark.parametrize("route, code", [(15000, 0), (25000, 1)])
def test_gray_pointer_bit_skew_against_destination_period(tmp_path, route, code):
    case = copied(tmp_path, "gray")
    edit(case / "paita_top.sdf",
         sdf_line("fifo.write_pointer_1/Q", "fifo.write_pointer_sync.stage_TRELLIS_FF_Q_1/M", 2000),
         sdf_line("fifo.write_pointer_1/Q", "fifo.write_pointer_sync.stage_TRELLIS_FF_Q_1/M", route))
    result = run_checker(case)
    assert result.returncode == code, result.stdout + result.stderr


@pytest.mark.parametrize("endpoint, code", [("\\*                      ", 1), ("fifo.write_pointer_sync", 0)])
def test_several_bit_synchronizer_needs_a_row_naming_it(tmp_path, endpoint, code):
    case = copied(tmp_path, "gray")
    edit(case / "clocks.rst", "clk_src  clk_dst  bus    rtl/common/async_fifo.sv   fifo.write_pointer_sync  \\-         40",
         f"clk_src  clk_dst  sync   rtl/common/async_fifo.sv   {endpoint}  \\-         20")
    result = run_checker(case)
    assert result.returncode == code, result.stdout + result.stderr


# inputs that stop the check

@pytest.mark.parametrize("name", ["paita_top.sdf", "routed.json", "clocks.lpf", "clocks.rst"])
def test_missing_input_cannot_run(tmp_path, name):
    case = copied(tmp_path, "handshake")
    (case / name).unlink()
    assert_cannot_run(run_checker(case))


def test_unreadable_routed_json_cannot_run(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "routed.json", '"cells": {', '"cells": {{')
    assert_cannot_run(run_checker(case))


@pytest.mark.parametrize("old, new", [
    ("(INTERCONNECT request/Q", "(INTERCONNECT_PATH request/Q"),
    ("(IOPATH A F (150:150:150) (150:150:150))", "(IOPATH A F (150:150) (150:150:150))"),
    ("      (SETUPHOLD (posedge LSR)",
     "      (RECREM (negedge LSR) (posedge CLK) (0:0:0) (0:0:0))\n      (SETUPHOLD (posedge LSR)"),
])
def test_unparsed_sdf_line_cannot_run(tmp_path, old, new):
    case = copied(tmp_path, "handshake")
    edit(case / "paita_top.sdf", old, new)
    assert_cannot_run(run_checker(case))


@pytest.mark.parametrize("old, new", [
    ("host.request_sync      40", "host.request_sync      forty"),
    ("clk_dst  sync       rtl/host/qspi_target.sv", "clk_dst  pulse      rtl/host/qspi_target.sv"),
    ("Launch   Capture  Class", "Launch   Capture  Kind "),
])
def test_unparsed_table_cannot_run(tmp_path, old, new):
    case = copied(tmp_path, "handshake")
    edit(case / "clocks.rst", old, new)
    assert_cannot_run(run_checker(case))


def test_unknown_cell_type_cannot_run(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "paita_top.sdf", '(CELLTYPE "TRELLIS_COMB")\n    (INSTANCE reset_merge)',
         '(CELLTYPE "ALU54B")\n    (INSTANCE reset_merge)')
    edit(case / "routed.json", '"reset_merge": {"type": "TRELLIS_COMB"', '"reset_merge": {"type": "ALU54B"')
    assert_cannot_run(run_checker(case))


def test_register_without_clock_cannot_run(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "paita_top.sdf", "        " + sdf_line("\\$gbuf\\$clk_dst/CLKO", "capture_1/CLK", 0) + "\n", "")
    assert_cannot_run(run_checker(case))


def test_no_synchronizer_attribute_cannot_run(tmp_path):
    case = copied(tmp_path, "handshake")
    edit(case / "routed.json", '"cdc_synchronizer"', '"keep"')
    assert_cannot_run(run_checker(case))
