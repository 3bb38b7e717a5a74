import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TESTBENCH = Path(__file__).resolve().parent / "io_clock_tb.sv"
SOURCES = [
    ROOT / "rtl" / "common" / "reset_sync.sv",
    ROOT / "rtl" / "common" / "sync_bits.sv",
    ROOT / "rtl" / "top" / "clock_reset.sv",
    ROOT / "rtl" / "top" / "io_shell.sv",
    ROOT / "rtl" / "top" / "sim" / "pll_sim.sv",
    ROOT / "rtl" / "top" / "sim" / "ecp5_io_sim.sv",
]


def simulate(tmp_path, replace=None):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("Icarus Verilog (iverilog, vvp) is not installed")
    sources = []
    for source in SOURCES:
        if replace and source.name in replace:
            text = source.read_text()
            old, new = replace[source.name]
            assert old in text, f"{old!r} not found in {source.name}"
            copy = tmp_path / source.name
            copy.write_text(text.replace(old, new))
            sources.append(copy)
        else:
            sources.append(source)
    image = tmp_path / "io_clock_tb.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(image), str(TESTBENCH)] + [str(s) for s in sources],
                           capture_output=True, text=True)
    assert build.returncode == 0, build.stdout + build.stderr
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout + run.stderr
    summary = re.search(r"io_clock_tb: (\d+) errors, (\d+) reads checked", run.stdout)
    assert summary, run.stdout
    return int(summary.group(1)), run.stdout


def test_shell_and_resets(tmp_path):
    errors, output = simulate(tmp_path)
    assert errors == 0, output
    assert "4 reads checked" in output


def test_swapped_lane_bits_are_caught(tmp_path):
    errors, output = simulate(tmp_path, {"io_shell.sv": (
        ".Q0  (lane_bits[lane][1]),\n            .Q1  (lane_bits[lane][0])",
        ".Q0  (lane_bits[lane][0]),\n            .Q1  (lane_bits[lane][1])")})
    assert errors > 0
    assert "lane bits arrive in line order" in output


def test_release_without_cs_rule_is_caught(tmp_path):
    errors, output = simulate(tmp_path, {"clock_reset.sv": (
        "else if (cs_high) qspi_reset <= 1'b0;", "else qspi_reset <= 1'b0;")})
    assert errors > 0
    assert "quad-SPI reset held while CS# is low" in output


def test_missing_admit_flop_is_caught(tmp_path):
    errors, output = simulate(tmp_path, {"clock_reset.sv": (
        "    always_ff @(negedge qspi_cs_n or posedge qspi_reset) begin\n"
        "        if (qspi_reset) qspi_admit <= 1'b0;\n"
        "        else            qspi_admit <= 1'b1;\n"
        "    end",
        "    assign qspi_admit = !qspi_reset;")})
    assert errors > 0
    assert "not admitted" in output


def test_shell_and_resets_in_verilator(tmp_path):
    if shutil.which("verilator") is None:
        pytest.fail("Verilator is not installed")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
         "--top-module", "io_clock_tb", "-Mdir", str(tmp_path / "obj"), str(TESTBENCH)] + [str(s) for s in SOURCES],
        capture_output=True, text=True, timeout=900)
    assert build.returncode == 0, build.stdout[-4000:] + build.stderr[-4000:]
    run = subprocess.run([str(tmp_path / "obj" / "Vio_clock_tb")], capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout + run.stderr
    summary = re.search(r"io_clock_tb: (\d+) errors, 4 reads checked", run.stdout)
    assert summary and summary.group(1) == "0", run.stdout
