"""Run testbench scenarios in parallel processes and print one line each and a total."""

import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run(binary, test, log_dir, timeout, extra):
    name, plan, *options = test.split(":")
    command = [binary, "--plan", plan, "--name", name] + [o for o in options if o] + extra
    log = Path(log_dir) / f"{name}.log"
    start = time.monotonic()
    if not Path(plan).exists():
        return name, f"FAIL {name}: plan {plan} missing", 0.0
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=out, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return name, f"FAIL {name}: no verdict within {timeout} s", time.monotonic() - start
    seconds = time.monotonic() - start
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    if len(verdicts) != 1:
        return name, f"FAIL {name}: exit {result.returncode} without one verdict, see {log}", seconds
    verdict = verdicts[0]
    if verdict.startswith("PASS") and result.returncode != 0:
        verdict = f"FAIL {name}: PASS printed but exit {result.returncode}"
    if verdict.startswith("FAIL") and result.returncode == 0:
        verdict = f"FAIL {name}: FAIL printed but exit 0"
    return name, verdict, seconds


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--extra", action="append", default=[], help="argument passed to every run")
    parser.add_argument("--known-misses", help="file of 'name reason' lines for failing tests kept in the set")
    parser.add_argument("tests", nargs="+", help="name:plan[:option...]")
    args = parser.parse_args(argv)

    Path(args.logs).mkdir(parents=True, exist_ok=True)
    if not Path(args.binary).exists():
        for test in args.tests:
            print(f"FAIL {test.split(':')[0]}: testbench binary {args.binary} missing")
        print(f"0 passed, {len(args.tests)} failed")
        return 1

    start = time.monotonic()
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.binary, test, args.logs, args.timeout, args.extra) for test in args.tests]
        for future in futures:
            name, verdict, seconds = future.result()
            print(f"{verdict}   [{seconds:.0f} s]", flush=True)
            results.append(verdict)
    # a listed miss still runs and prints its own failure; it is counted apart
    # so that the run fails only on a failure that nobody has listed
    known = {}
    if args.known_misses:
        for line in Path(args.known_misses).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.strip().partition(" ")
                known[name] = reason.strip()
    passed = sum(1 for r in results if r.startswith("PASS"))
    names = [test.split(":")[0] for test in args.tests]
    listed = [name for name, r in zip(names, results) if not r.startswith("PASS") and name in known]
    unlisted = [name for name, r in zip(names, results) if not r.startswith("PASS") and name not in known]
    for name, r in zip(names, results):
        if r.startswith("PASS") and name in known:
            print(f"NOTE {name} passes but is listed as a known miss")
    for name in listed:
        print(f"KNOWN MISS {name}: {known[name]}")
    print(f"wall time {time.monotonic() - start:.0f} s with {args.jobs} processes")
    print(f"{passed} passed, {len(unlisted)} failed beyond the {len(listed)} known misses")
    return 0 if not unlisted else 1


if __name__ == "__main__":
    sys.exit(main())
