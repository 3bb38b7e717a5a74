import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "pnr"

# stands in for nextpnr-ecp5, copying a small routed case to the output paths
# it is given and logging every call
NEXTPNR = """#!{python}
import shutil
import sys
from pathlib import Path

arguments = sys.argv[1:]
if arguments == ["--version"]:
    print("nextpnr-ecp5 stand-in")
    sys.exit(0)
with open({calls!r}, "a") as log:
    log.write(" ".join(arguments) + "\\n")
if Path({broken!r}).exists():
    sys.exit(1)
for flag, name in (("--report", "report.json"), ("--sdf", "paita_top.sdf"), ("--write", "routed.json"),
                   ("-l", "nextpnr.log")):
    shutil.copy(Path({case!r}) / name, arguments[arguments.index(flag) + 1])
Path(arguments[arguments.index("--textcfg") + 1]).write_text(".device LFE5U-85F\\n")
"""

ECPPACK = """#!{python}
import shutil
import sys

shutil.copy(sys.argv[-2], sys.argv[-1])
"""


def executable(path, text):
    path.write_text(text)
    path.chmod(0o755)


def make_tree(tmp_path):
    tree = tmp_path / "tree"
    shutil.copytree(ROOT / "flow", tree / "flow", ignore=shutil.ignore_patterns("__pycache__"))
    (tree / "constraints").mkdir()
    shutil.copy(CASE / "paita.lpf", tree / "constraints" / "paita.lpf")
    (tree / "doc").mkdir()
    shutil.copy(CASE / "clocks.rst", tree / "doc" / "clocks.rst")
    (tree / "build" / "synth").mkdir(parents=True)
    (tree / "build" / "synth" / "paita_top.json").write_text('{"creator": "stage test netlist"}\n')

    tools = tmp_path / "bin"
    tools.mkdir()
    calls = tmp_path / "nextpnr_calls.txt"
    calls.write_text("")
    executable(tools / "nextpnr-ecp5", NEXTPNR.format(python=sys.executable, calls=str(calls), case=str(CASE),
                                                      broken=str(tmp_path / "broken")))
    executable(tools / "yosys", "#!/bin/sh\necho yosys stand-in\n")
    executable(tools / "ecppack", ECPPACK.format(python=sys.executable))

    env = {key: value for key, value in os.environ.items() if key not in ("FLOORPLAN", "HEATMAP", "ROUTER")}
    env["PATH"] = f"{tools}{os.pathsep}{env['PATH']}"
    return tree, env, calls


def run(tree, env, script):
    return subprocess.run([str(tree / "flow" / script), "3"], capture_output=True, text=True, env=env, timeout=120)


def nextpnr_runs(calls):
    return len(calls.read_text().splitlines())


def edit(path, old, new):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new))


def last_line(path):
    return path.read_text().splitlines()[-1]


def test_kept_routed_design_is_checked_again(tmp_path):
    tree, env, calls = make_tree(tmp_path)
    out = tree / "build" / "pnr" / "seed3"

    result = run(tree, env, "pnr.sh")
    assert result.returncode == 0, result.stdout + result.stderr
    assert nextpnr_runs(calls) == 1
    assert "cdc: met, 3 crossing endpoints in 1 clock pairs" in result.stdout
    assert "hold: met, 8 register endpoints, worst slack 0.100 ns" in result.stdout
    assert (out / "pnr.rc").read_text().strip() == "0"

    # unchanged inputs
    for name in ("cdc.txt", "hold.txt", "summary.txt"):
        (out / name).unlink()
    result = run(tree, env, "pnr.sh")
    assert result.returncode == 0, result.stdout + result.stderr
    assert nextpnr_runs(calls) == 1
    assert last_line(out / "cdc.txt").startswith("cdc: met")
    assert last_line(out / "hold.txt").startswith("hold: met")
    assert "timing: met" in (out / "summary.txt").read_text()

    # crossing bound of the clock plan, 1.250 ns of routed delay against 1 ns
    clocks = tree / "doc" / "clocks.rst"
    plan = clocks.read_text()
    edit(clocks, "register_file.sv  sync       10", "register_file.sv  sync       1")
    result = run(tree, env, "pnr.sh")
    assert result.returncode == 1, result.stdout + result.stderr
    assert nextpnr_runs(calls) == 1
    assert "cdc: MISSED, 0 unrecognised and 1 over their bound, of 3 endpoints" in result.stdout
    assert "OVER BOUND clk_a -> clk_b: held/DI from record/Q, 1.250 ns against 1.000 ns" in \
        (out / "cdc.txt").read_text()
    assert (out / "pnr.rc").read_text().strip() == "1"

    clocks.write_text(plan)
    result = run(tree, env, "pnr.sh")
    assert result.returncode == 0, result.stdout + result.stderr
    assert nextpnr_runs(calls) == 1

    # skew allowance of the hold check, 0.850 ns of arrival against 0.200 + 0.200 + 0.500
    checker = tree / "flow" / "hold_check.py"
    source = checker.read_text()
    edit(checker, "CLOCK_SKEW = 350", "CLOCK_SKEW = 500")
    result = run(tree, env, "pnr.sh")
    assert result.returncode == 1, result.stdout + result.stderr
    assert nextpnr_runs(calls) == 1
    assert "hold: MISSED, 1 of 8 register endpoints violate, worst -0.050 ns" in result.stdout

    # constraints are an input of nextpnr itself
    checker.write_text(source)
    with open(tree / "constraints" / "paita.lpf", "a") as constraints:
        constraints.write("# one more line\n")
    result = run(tree, env, "pnr.sh")
    assert result.returncode == 0, result.stdout + result.stderr
    assert nextpnr_runs(calls) == 2
    assert "--lpf constraints/paita.lpf" in calls.read_text()


def test_run_without_results_is_repeated(tmp_path):
    tree, env, calls = make_tree(tmp_path)
    (tmp_path / "broken").write_text("")
    result = run(tree, env, "pnr.sh")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "pnr: timing summary could not run" in result.stdout
    assert nextpnr_runs(calls) == 1

    (tmp_path / "broken").unlink()
    result = run(tree, env, "pnr.sh")
    assert result.returncode == 0, result.stdout + result.stderr
    assert nextpnr_runs(calls) == 2


def test_bitstream_takes_the_verdict_of_the_checks(tmp_path):
    tree, env, calls = make_tree(tmp_path)
    bitstream = tree / "build" / "bitstream" / "paita_top-seed3.bit"

    result = run(tree, env, "bitstream.sh")
    assert result.returncode == 0, result.stdout + result.stderr
    assert bitstream.read_text() == ".device LFE5U-85F\n"

    edit(tree / "doc" / "clocks.rst", "register_file.sv  sync       10", "register_file.sv  sync       1")
    result = run(tree, env, "bitstream.sh")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "bitstream: seed 3 did not pass every check (flow/pnr.sh exit 1)" in result.stdout
    assert bitstream.exists()
    assert nextpnr_runs(calls) == 1
