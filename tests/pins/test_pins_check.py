import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "flow" / "pins_check.py"
LPF = ROOT / "constraints" / "paita.lpf"
PORTS = ROOT / "flow" / "ports.txt"
DOC = ROOT / "doc" / "pins.rst"


def run_checker(lpf=LPF, ports=PORTS, doc=DOC, iodb=None):
    command = [sys.executable, str(CHECKER), "--lpf", str(lpf), "--ports", str(ports)]
    if doc is not None:
        command += ["--doc", str(doc)]
    if iodb is not None:
        command += ["--iodb", str(iodb)]
    return subprocess.run(command, capture_output=True, text=True, env=dict(os.environ))


def edited_lpf(tmp_path, edit):
    text = LPF.read_text()
    changed = edit(text)
    assert changed != text, "the edit did not change the LPF"
    path = tmp_path / "paita.lpf"
    path.write_text(changed)
    return path


def site_of(text, port):
    match = re.search(r'LOCATE COMP "%s" SITE "(\w+)";' % re.escape(port), text)
    assert match, port
    return match.group(1)


def move(text, port, ball):
    return re.sub(r'(LOCATE COMP "%s" SITE ")\w+(";)' % re.escape(port), r"\g<1>%s\g<2>" % ball, text)


def expect_failure(result, pattern):
    assert result.returncode != 0, result.stdout + result.stderr
    assert re.search(pattern, result.stderr), result.stderr


def test_committed_constraints_pass():
    result = run_checker()
    assert result.returncode == 0, result.stderr
    assert "PASS, 119 port bits" in result.stdout


def test_port_list_has_every_pin_of_the_plan():
    bits = [line.split()[0] for line in PORTS.read_text().splitlines() if line.strip()]
    assert len(bits) == len(set(bits)) == 119
    assert sum(bit.startswith("sram_a_") for bit in bits) == 48
    assert sum(bit.startswith("sram_b_") for bit in bits) == 48
    assert sum(bit.startswith("lane_") for bit in bits) == 14


def test_duplicate_site(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: move(text, "sram_a_addr[3]", site_of(text, "sram_a_addr[4]")))
    expect_failure(run_checker(lpf=lpf, doc=None), r"site \w+ used 2 times: .*sram_a_addr\[3\]")


def test_wrong_bank(tmp_path):
    # C18 is a free ball of bank 2, on SRAM B's side
    lpf = edited_lpf(tmp_path, lambda text: move(text, "sram_a_addr[20]", "C18"))
    expect_failure(run_checker(lpf=lpf, doc=None), r"sram_a_addr\[20\]: site C18 is in bank 2, the plan puts it in bank 0 or 1")


def test_configuration_bank_refused(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: move(text, "irq_n", "T3"))
    expect_failure(run_checker(lpf=lpf, doc=None), r"irq_n: site T3 is in bank 8")


def test_wrong_io_type(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: text.replace(
        'IOBUF PORT "sram_b_dq[3]" IO_TYPE=LVCMOS18', 'IOBUF PORT "sram_b_dq[3]" IO_TYPE=LVCMOS25'))
    result = run_checker(lpf=lpf, doc=None)
    expect_failure(result, r"sram_b_dq\[3\]: IO_TYPE=LVCMOS25, the sram_b group uses LVCMOS18")
    assert re.search(r"sram_b_dq\[3\]: IO_TYPE=LVCMOS25 needs 2.5 V, bank 2 is at 1.8 V", result.stderr)


def test_missing_port(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: re.sub(r'LOCATE COMP "qspi_io\[2\]" SITE "\w+";\n', "", text))
    expect_failure(run_checker(lpf=lpf, doc=None), r"qspi_io\[2\]: 0 LOCATE statements, expected exactly one")


def test_missing_io_type(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: re.sub(r'IOBUF PORT "board_reset_n" [^;]*;\n', "", text))
    expect_failure(run_checker(lpf=lpf, doc=None), r"board_reset_n: 0 IOBUF statements")


def test_constraint_for_unknown_port(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: text.replace(
        'LOCATE COMP "irq_n"', 'LOCATE COMP "irq"'))
    expect_failure(run_checker(lpf=lpf, doc=None), r"irq: constrained in the LPF but not a port bit")


def test_unknown_site(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: move(text, "sram_b_zz", "Z99"))
    expect_failure(run_checker(lpf=lpf, doc=None), r"sram_b_zz: site Z99 is not a ball of CABGA381")


def test_lvds_on_negative_pad(tmp_path):
    def swap(text):
        positive, negative = site_of(text, "lane_p[2]"), site_of(text, "lane_n[2]")
        return move(move(text, "lane_p[2]", negative), "lane_n[2]", positive)
    result = run_checker(lpf=edited_lpf(tmp_path, swap), doc=None)
    expect_failure(result, r"lane_p\[2\]: site \w+ \(PIO D, left side\) is not the positive pad")
    assert re.search(r"lane_n\[2\]: site \w+ is not the complement pad of lane_p\[2\]", result.stderr)


def test_lvds_without_termination(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: text.replace(
        'IOBUF PORT "lane_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;', 'IOBUF PORT "lane_p[5]" IO_TYPE=LVDS;'))
    expect_failure(run_checker(lpf=lpf, doc=None), r"lane_p\[5\]: LVDS input without DIFFRESISTOR=100")


def test_lane_clock_off_its_clock_pin(tmp_path):
    # J4 and J5 are the pair of lane 1, which is moved onto the clock pair
    def swap(text):
        text = move(move(text, "lane_clk_p", "J4"), "lane_clk_n", "J5")
        return move(move(text, "lane_p[1]", "H2"), "lane_n[1]", "G1")
    expect_failure(run_checker(lpf=edited_lpf(tmp_path, swap), doc=None),
                   r"lane_clk_p: site J4 has function 'GR_PCLK6_0', expected PCLKT6_0")


def test_sck_off_its_clock_pin(tmp_path):
    def swap(text):
        sck, io = site_of(text, "qspi_sck"), site_of(text, "qspi_io[3]")
        return move(move(text, "qspi_sck", io), "qspi_io[3]", sck)
    expect_failure(run_checker(lpf=edited_lpf(tmp_path, swap), doc=None), r"qspi_sck: .* expected PCLKT7_1")


def test_missing_clock_frequency(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: text.replace('FREQUENCY PORT "lane_clk_p" 160 MHZ;\n', ""))
    expect_failure(run_checker(lpf=lpf, doc=None), r"lane_clk_p: no FREQUENCY constraint")


def test_unparsed_statement(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: text + 'IOBUF "irq_n" IO_TYPE=LVCMOS25;\n')
    result = run_checker(lpf=lpf, doc=None)
    assert result.returncode == 2
    assert "expected IOBUF PORT" in result.stderr


def test_unknown_statement(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: text + 'LOCATE PGROUP "lanes" RANGE R2C2 R10C10;\n')
    assert run_checker(lpf=lpf, doc=None).returncode == 2


def test_configuration_statements_accepted(tmp_path):
    lpf = edited_lpf(tmp_path, lambda text: text + "SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON;\nBLOCK RESETPATHS;\n")
    assert run_checker(lpf=lpf, doc=None).returncode == 0


def test_missing_database(tmp_path):
    result = run_checker(doc=None, iodb=tmp_path / "absent.json")
    assert result.returncode == 2
    assert "cannot read the I/O database" in result.stderr


def test_missing_port_list(tmp_path):
    result = run_checker(ports=tmp_path / "absent.txt", doc=None)
    assert result.returncode == 2


def test_document_out_of_step(tmp_path):
    doc = tmp_path / "pins.rst"
    text = DOC.read_text()
    ball = site_of(LPF.read_text(), "sram_b_addr[7]")
    changed = re.sub(r"^(sram_b_addr\[7\]\s+)%s(\s)" % ball, r"\g<1>A2\g<2>", text, flags=re.M)
    assert changed != text
    doc.write_text(changed)
    expect_failure(run_checker(doc=doc), r"sram_b_addr\[7\]: document says ball A2")


def test_document_without_pin_table(tmp_path):
    doc = tmp_path / "pins.rst"
    doc.write_text("Pins\n====\n\nNo table here.\n")
    assert run_checker(doc=doc).returncode == 2


def test_tool_runs_as_script():
    result = subprocess.run([sys.executable, str(CHECKER), "--help"], capture_output=True, text=True)
    assert result.returncode == 0
    assert "--iodb" in result.stdout


@pytest.mark.parametrize("port", ["ref_clk", "sram_a_clk", "sram_b_clk", "qspi_cs_n"])
def test_clock_pins_checked(tmp_path, port):
    # E1 (bank 7), A17 (bank 1) and T18 (bank 3) are free pads with no clock function
    target = "E1" if port in ("ref_clk", "qspi_cs_n") else "A17" if port == "sram_a_clk" else "T18"
    lpf = edited_lpf(tmp_path, lambda text: move(text, port, target))
    expect_failure(run_checker(lpf=lpf, doc=None), r"%s: site %s has function 'none'" % (re.escape(port), target))
