import importlib.util
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "flow" / "cdc_check.py"
CASES = ROOT / "tests" / "cases" / "cdc"


def run_checker(case, rules=None):
    command = [sys.executable, str(CHECKER), str(case), "--lpf", str(case / "clocks.lpf"),
               "--rules", str(rules or case / "clocks.rst")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def copied(tmp_path, name):
    target = tmp_path / name
    shutil.copytree(CASES / name, target)
    return target


def edit(path, old, new):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new))


def test_recognised_crossings_pass():
    result = run_checker(CASES / "synchronizer")
    assert result.returncode == 0, result.stdout + result.stderr
    # toggle: 0.300 clock to output + 0.500 wire, the M input has no setup
    assert "clk_a -> clk_b                           sync                 1    0.800   20.000       0" \
        in result.stdout
    # record: 0.300 + 0.800 wire + 0.150 setup against the 10 ns of its rule
    assert "qualified            1    1.250   10.000       0  held/DI" in result.stdout
    # reset: 0.300 + 0.300 + 0.150 lut + 0.400 + 0.300 setup, no bound
    assert "reset                1    1.450        -       0  release.chain_TRELLIS_FF_Q/LSR" in result.stdout
    assert "cdc: met, 3 crossing endpoints in 1 clock pairs" in result.stdout
    assert "enabled by the last stage of their qualifier: 1 directly" in result.stdout


def test_crossing_without_a_row_fails():
    result = run_checker(CASES / "unrecognised")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "UNRECOGNISED clk_a -> clk_b: victim/DI from stray/Q, 1.500 ns: " \
           "no crossing rule names this endpoint and source" in result.stdout
    assert "cdc: MISSED, 1 unrecognised and 0 over their bound, of 4 endpoints" in result.stdout


def test_bus_over_its_bound_fails():
    result = run_checker(CASES / "bus_over_bound")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "OVER BOUND clk_a -> clk_b: held/DI from record/Q, 11.450 ns against 10.000 ns" in result.stdout
    assert "cdc: MISSED, 0 unrecognised and 1 over their bound, of 3 endpoints" in result.stdout


def test_logic_before_a_synchronizer_fails(tmp_path):
    case = copied(tmp_path, "unrecognised")
    edit(case / "paita_top.sdf", "(INTERCONNECT toggle/Q sync.stage_TRELLIS_FF_Q/M (400:450:500) (400:450:500))",
         "(INTERCONNECT toggle/Q mix/C (400:450:500) (400:450:500))\n"
         "        (INTERCONNECT mix/F sync.stage_TRELLIS_FF_Q/M (100:100:100) (100:100:100))")
    edit(case / "paita_top.sdf", "(IOPATH B F (100:120:150) (100:120:150))",
         "(IOPATH B F (100:120:150) (100:120:150))\n        (IOPATH C F (100:120:150) (100:120:150))")
    edit(case / "routed.json", '"connections": {"A": [18], "B": [16], "F": [19]}',
         '"connections": {"A": [18], "B": [16], "C": [10], "F": [19]}')
    result = run_checker(case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "UNRECOGNISED clk_a -> clk_b: sync.stage_TRELLIS_FF_Q/M from toggle/Q, 1.150 ns under the sync rule " \
           "in row 2: logic between the source register and the synchronizer" in result.stdout


def test_bus_skew_over_one_destination_period_fails(tmp_path):
    case = copied(tmp_path, "synchronizer")
    edit(case / "clocks.rst", "clk_a   clk_b    sync       rtl/common/pulse_sync.sv     \\*                         \\-         20",
         "clk_a   clk_b    bus        rtl/common/pulse_sync.sv     \\*                         \\-         40")
    edit(case / "paita_top.sdf", "toggle/Q sync.stage_TRELLIS_FF_Q/M (400:450:500) (400:450:500)",
         "toggle/Q sync.stage_TRELLIS_FF_Q/M (400:10000:20500) (400:10000:20500)")
    result = run_checker(case)
    assert result.returncode == 1, result.stdout + result.stderr
    # 0.300 + 20.500 latest against 0.250 + 0.400 earliest
    assert "OVER BOUND clk_a -> clk_b: bus sync skew 20.150 ns against one clk_b period" in result.stdout
    assert "bus                  1   20.800   40.000       0" in result.stdout


def test_missing_qualifier_fails(tmp_path):
    case = copied(tmp_path, "synchronizer")
    edit(case / "clocks.rst", "register_file.sv  sync       10", "register_file.sv  handshake  10")
    result = run_checker(case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no synchronizer handshake on clk_a or clk_b" in result.stdout


def test_missing_file_fails(tmp_path):
    case = copied(tmp_path, "synchronizer")
    (case / "routed.json").unlink()
    result = run_checker(case)
    assert result.returncode == 2
    assert "routed.json missing" in result.stderr
    assert "cdc:" not in result.stdout


def test_unparsed_sdf_construct_fails(tmp_path):
    case = copied(tmp_path, "synchronizer")
    edit(case / "paita_top.sdf", "      (SETUPHOLD (posedge LSR)",
         "      (RECREM (negedge LSR) (posedge CLK) (0:0:0) (0:0:0))\n      (SETUPHOLD (posedge LSR)")
    result = run_checker(case)
    assert result.returncode == 2
    assert "unparsed construct (RECREM" in result.stderr


@pytest.mark.parametrize("old, new, message", [
    ("Launch  Capture  Class      Source", "Launch  Capture  Kind       Source", "no crossing endpoint table"),
    ("register_file.sv  sync       10", "register_file.sv  sync       ten", "unparsed bound ten"),
    ("clk_b    sync       rtl/common", "clk_b    gray       rtl/common", "unknown class gray"),
    ("\\-         20", "\\-         none", "only a reset rule may have no bound"),
])
def test_bad_crossing_table_fails(tmp_path, old, new, message):
    case = copied(tmp_path, "synchronizer")
    edit(case / "clocks.rst", old, new)
    result = run_checker(case)
    assert result.returncode == 2
    assert message in result.stderr


def test_clock_plan_table_parses():
    spec = importlib.util.spec_from_file_location("cdc_check", CHECKER)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    rules = module.read_rules(ROOT / "doc" / "clocks.rst")
    assert len(rules) > 40
    assert rules[0].kind == "reset" and rules[0].bound is None
    assert not [rule for rule in rules if "beam" in rule.source + rule.endpoint]
    gray = [rule for rule in rules if rule.endpoint.startswith("merge.record_fifo.")]
    assert [rule.bound for rule in gray] == [6250, 6250]
    # every qualified bus of a synchronizer has at least two destination periods
    periods = {"lane_clk_p": 6250, "acc_clk": 13333, "core_clk": 8889, "sram_clk": 8000, "qspi_sck": 20000}
    qualified = [rule for rule in rules if rule.kind == "qualified" and rule.qualifier != "-"
                 and rule.launch in periods and rule.capture in periods]
    assert len(qualified) == 13
    for rule in qualified:
        assert rule.bound >= 2 * periods[rule.capture] - 1, rule.label()


def test_block_ram_across_clocks_needs_a_rule(tmp_path):
    result = run_checker(CASES / "ram")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "block ram table/array: written on clk_a, read on clk_b" in result.stdout
    assert "UNRECOGNISED clk_a -> clk_b: table/array from table contents: " \
           "no crossing rule names this endpoint and source" in result.stdout
    assert "clk_a -> clk_b                           qualified            2" in result.stdout

    case = copied(tmp_path, "ram")
    edit(case / "clocks.rst", "clk_a   clk_b    qualified  fifo.storage                 \\*                         sync       40",
         "clk_a   clk_b    qualified  fifo.storage                 \\*                         sync       40\n"
         "clk_a   clk_b    qualified  table                        \\*                         sync       40")
    result = run_checker(case)
    assert result.returncode == 0, result.stdout + result.stderr


def test_lut_ram_path_starts_at_its_output(tmp_path):
    case = copied(tmp_path, "ram")
    edit(case / "clocks.rst", "fifo.storage                 \\*                         sync       40",
         "fifo.storage                 \\*                         sync       0.5")
    result = run_checker(case)
    assert result.returncode == 1, result.stdout + result.stderr
    # 0.600 wire and 0.150 setup, the write into the ram has no arc
    assert "OVER BOUND clk_a -> clk_b: taken/DI from fifo.storage.0.0$DPRAM_COMB0/F, 0.750 ns against 0.500 ns" \
        in result.stdout


def test_fifo_read_address_moves_under_the_write_pointer(tmp_path):
    result = run_checker(CASES / "ram")
    # taken reads the lut ram on every clock, and the register of its read
    # address is enabled by empty, which the last stage drives
    assert "enabled by the last stage of their qualifier: 1 directly, 1 through 1 register" in result.stdout

    case = copied(tmp_path, "ram")
    edit(case / "paita_top.sdf", "(INTERCONNECT empty/Q read_address/CE", "(INTERCONNECT release.chain_TRELLIS_FF_Q/Q read_address/CE")
    edit(case / "routed.json", '"CE": [22], "Q": [18]', '"CE": [17], "Q": [18]')
    result = run_checker(case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "UNRECOGNISED clk_a -> clk_b: taken/DI from fifo.storage.0.0$DPRAM_COMB0/F, 0.750 ns under the qualified " \
           "rule in row 4: read address of fifo.storage.0.0$DPRAM_COMB0 not moved under sync" in result.stdout


def test_capture_not_enabled_by_its_synchronizer_fails():
    result = run_checker(CASES / "ungated")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "UNRECOGNISED clk_a -> clk_b: held/DI from record/Q, 1.250 ns under the qualified rule in row 3: " \
           "not enabled by sync, whose last stage reaches neither the clock enable nor the data input" \
        in result.stdout
    assert "cdc: MISSED, 1 unrecognised and 0 over their bound, of 3 endpoints" in result.stdout


def test_capture_enabled_by_the_first_stage_fails(tmp_path):
    case = copied(tmp_path, "synchronizer")
    edit(case / "paita_top.sdf", "(INTERCONNECT sync.stage_TRELLIS_FF_Q_1/Q held/CE",
         "(INTERCONNECT sync.stage_TRELLIS_FF_Q/Q held/CE")
    edit(case / "routed.json", '"DI": [11], "CE": [15]', '"DI": [11], "CE": [14]')
    result = run_checker(case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "not enabled by sync" in result.stdout


def test_cell_names_do_not_name_crossings(tmp_path):
    case = copied(tmp_path, "synchronizer")
    # names that synthesis makes up, with the last stage named after the wire outside
    for old, new in (("record", "held_word_TRELLIS_FF_Q_7"), ("sync.stage_TRELLIS_FF_Q_1", "toggle_synced_TRELLIS_FF_Q"),
                     ("sync.stage_TRELLIS_FF_Q", "u_sync_stage_TRELLIS_FF_Q"), ("held", "held_word_TRELLIS_FF_Q")):
        for name in ("paita_top.sdf", "routed.json"):
            path = case / name
            text = path.read_text()
            for form in (f"{old}/", f"(INSTANCE {old})", f'"{old}": {{"type"'):
                text = text.replace(form, form.replace(old, new))
            path.write_text(text)
    result = run_checker(case)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "qualified            1    1.250   10.000       0  held_word_TRELLIS_FF_Q/DI" in result.stdout


def test_synchronizer_without_its_attribute_is_not_one(tmp_path):
    case = copied(tmp_path, "synchronizer")
    edit(case / "routed.json", '"attributes": {"hdlname": "sync stage", "cdc_synchronizer": "bits"}',
         '"attributes": {"hdlname": "sync stage"}')
    edit(case / "routed.json", '"attributes": {"hdlname": "toggle_synced", "cdc_synchronizer": "bits"}',
         '"attributes": {"hdlname": "toggle_synced"}')
    result = run_checker(case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "UNRECOGNISED clk_a -> clk_b: sync.stage_TRELLIS_FF_Q/M from toggle/Q" in result.stdout


def test_no_synchronizer_attribute_cannot_run(tmp_path):
    case = copied(tmp_path, "synchronizer")
    path = case / "routed.json"
    path.write_text(path.read_text().replace('"cdc_synchronizer"', '"cdc_marker"'))
    result = run_checker(case)
    assert result.returncode == 2
    assert "no net carries the cdc_synchronizer attribute" in result.stderr
