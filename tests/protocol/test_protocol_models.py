import concurrent.futures
import os
import re
import subprocess

import pytest

from protocol_mutations import MUTATIONS
from protocol_rumur import (PROTOCOL, ROOT, SUMMARY, case_rows, check_model,
                            failure_reason, mutate, trace)

MODELS = ["memory_order", "accumulator_pipeline"]
DOCUMENT = ROOT / "doc" / "protocol_models.rst"
RUNNER = PROTOCOL / "run.sh"

# the sram start states, dropped for bank mutations to keep their runs short
SRAM_STARTS = ('startstate "sram a"\nbegin\n  SramStart(SRAM_A);\nend;\n\n'
               'startstate "sram b"\nbegin\n  SramStart(SRAM_B);\nend;\n')


def seeded_text(mutation):
    text = (PROTOCOL / f"{mutation.model}.m").read_text()
    text = mutate(text, mutation.original, mutation.replacement)
    if mutation.banks_only:
        text = mutate(text, SRAM_STARTS, "")
    return text


@pytest.fixture(scope="session")
def seeded_runs(request):
    """Runs the selected seeded-bad copies two at a time."""
    selected = {item.callspec.params["mutation"].name: item.callspec.params["mutation"]
                for item in request.session.items
                if hasattr(item, "callspec") and "mutation" in item.callspec.params}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=2)
    futures = {name: pool.submit(check_model, seeded_text(m), name)
               for name, m in selected.items()}
    yield futures
    pool.shutdown(cancel_futures=True)


def run_runner(*models, environment=None):
    env = dict(os.environ)
    env.update(environment or {})
    return subprocess.run(["bash", str(RUNNER), *[str(PROTOCOL / f"{m}.m") for m in models]],
                          capture_output=True, text=True, env=env, timeout=900)


@pytest.mark.parametrize("model", MODELS)
def test_good_model_passes(model):
    result = run_runner(model)
    assert result.returncode == 0, result.stdout + result.stderr
    line = next(line for line in result.stdout.splitlines() if line.startswith(f"{model}:"))
    assert "pass" in line
    states = int(SUMMARY.search(line).group(1))
    assert states > 1000


@pytest.mark.parametrize("mutation", MUTATIONS, ids=[m.name for m in MUTATIONS])
def test_seeded_bad_copy_fails(mutation, seeded_runs):
    code, log = seeded_runs[mutation.name].result()
    assert code != 0, f"{mutation.name} was not caught"
    assert "No error found" not in log
    assert failure_reason(log) == mutation.expected, log[-3000:]


def test_every_check_is_seen_failing():
    checks = set()
    for model in MODELS:
        text = (PROTOCOL / f"{model}.m").read_text()
        checks.update(re.findall(r'^\s*error "([^"]+)";', text, re.M))
        checks.update(f'invariant "{name}" failed'
                      for name in re.findall(r'^invariant "([^"]+)"', text, re.M))
        checks.update(f'liveness property "{name}" violated'
                      for name in re.findall(r'^liveness "([^"]+)"', text, re.M))
    checks.add("deadlock")
    unseen = checks - {m.expected for m in MUTATIONS}
    assert not unseen, f"checks without a seeded-bad copy: {sorted(unseen)}"


def documented_cases():
    """Testbench cases of the document: (table rows, other text) by case name."""
    cases = {}
    name = None
    for line in DOCUMENT.read_text().splitlines():
        heading = re.match(r"^Case ``(\w+)``", line)
        if heading:
            name = heading.group(1)
            cases[name] = ([], [])
            continue
        if name is None:
            continue
        row = re.match(r"^\s+(\d+(?:-\d+)?)\s{2,}(.*\S)\s*$", line)
        if row:
            cells = re.split(r"\s{2,}", row.group(2))
            cases[name][0].append(tuple([row.group(1)] + cells))
        else:
            cases[name][1].append(line)
    return cases


@pytest.mark.parametrize("mutation", MUTATIONS, ids=[m.name for m in MUTATIONS])
def test_documented_case_is_the_counterexample(mutation, seeded_runs):
    _, log = seeded_runs[mutation.name].result()
    cases = documented_cases()
    assert mutation.name in cases, f"{DOCUMENT.name} has no case {mutation.name}"
    rows, text = cases[mutation.name]
    expected = case_rows(trace(log))
    if mutation.model == "accumulator_pipeline":
        tracked = expected.pop(0)[1]
        assert tracked in " ".join(" ".join(text).split()).lower(), f"{tracked} not stated"
    assert rows == expected


def test_runner_fails_on_a_seeded_error(tmp_path):
    mutation = next(m for m in MUTATIONS if m.name == "no_d_bypass")
    model = tmp_path / "seeded.m"
    model.write_text(seeded_text(mutation))
    env = dict(os.environ, PROTOCOL_BUILD=str(tmp_path / "build"))
    result = subprocess.run(["bash", str(RUNNER), str(model)], capture_output=True, text=True,
                            env=env, timeout=600)
    assert result.returncode != 0
    assert "seeded: FAIL" in result.stderr


def test_runner_fails_on_time_out(tmp_path):
    result = run_runner("memory_order", environment={"PROTOCOL_TIME_LIMIT": "1",
                                                     "PROTOCOL_BUILD": str(tmp_path)})
    assert result.returncode != 0
    assert "time-out" in result.stderr


def test_runner_fails_without_rumur(tmp_path):
    bin_dir = tmp_path / "bin"
    bin_dir.mkdir()
    for tool in ("bash", "dirname", "basename", "mkdir", "grep", "cc", "timeout"):
        path = subprocess.run(["bash", "-c", f"command -v {tool}"], capture_output=True,
                              text=True).stdout.strip()
        assert path, f"{tool} not found"
        (bin_dir / tool).symlink_to(path)
    result = run_runner("memory_order", environment={"PATH": str(bin_dir),
                                                     "PROTOCOL_BUILD": str(tmp_path / "out")})
    assert result.returncode != 0
    assert "rumur not found" in result.stderr


def test_runner_fails_on_missing_model(tmp_path):
    env = dict(os.environ, PROTOCOL_BUILD=str(tmp_path))
    result = subprocess.run(["bash", str(RUNNER), str(tmp_path / "absent.m")],
                            capture_output=True, text=True, env=env, timeout=60)
    assert result.returncode != 0
    assert "no such model" in result.stderr
