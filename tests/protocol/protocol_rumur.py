import os
import pathlib
import re
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
PROTOCOL = ROOT / "protocol"
BUILD = pathlib.Path(os.environ.get("PROTOCOL_BUILD", ROOT / "build" / "protocol"))
TIME_LIMIT = 300

SUMMARY = re.compile(r"(\d+) states, (\d+) rules fired in (\d+)s")
RULE = re.compile(r'^(Rule|Startstate) "([^"]+)"((?:, \w+: \w+)*) fired\.$')


class ToolMissing(AssertionError):
    pass


def require_tools():
    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            raise ToolMissing(f"{tool} not found, the models cannot be checked")


def check_model(text, name, threads=1):
    """Build the verifier for a model text and run it, returning (exit code, log)."""
    require_tools()
    work = BUILD / "tests"
    work.mkdir(parents=True, exist_ok=True)
    source = work / f"{name}.m"
    source.write_text(text)
    subprocess.run(["rumur", "--threads", str(threads), "--output", str(work / f"{name}.c"),
                    str(source)], check=True, capture_output=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(work / name), str(work / f"{name}.c"),
                    "-lpthread"], check=True, capture_output=True)
    result = subprocess.run([str(work / name)], capture_output=True, text=True,
                            timeout=TIME_LIMIT)
    log = result.stdout + result.stderr
    (work / f"{name}.log").write_text(log)
    return result.returncode, log


def mutate(text, original, replacement):
    count = text.count(original)
    assert count == 1, f"mutation target found {count} times: {original!r}"
    return text.replace(original, replacement)


def failure_reason(log):
    lines = log.splitlines()
    for index, line in enumerate(lines):
        if "error trace for the error" in line:
            for following in lines[index + 1:]:
                if following.strip():
                    return following.strip()
        match = re.search(r'liveness property ".*" violated', line)
        if match:
            return match.group(0)
    return None


def trace(log):
    """Rules of the counterexample in order, as (kind, name, {parameter: value})."""
    steps = []
    inside = False
    for line in log.splitlines():
        if "error trace for the error" in line or re.search(r"liveness property .* violated", line):
            inside = True
        elif "End of the error trace" in line:
            break
        elif inside:
            match = RULE.match(line.strip())
            if match:
                parameters = dict(re.findall(r", (\w+): (\w+)", match.group(3)))
                steps.append((match.group(1), match.group(2), parameters))
    return steps


def describe(rule, parameters):
    """One step of a counterexample as a testbench event."""
    if rule == "host request":
        words = "1 word" if parameters["length"] == "1" else f"{parameters['length']} words"
        return f"host {parameters['operation'].lower()}, word {parameters['address']}, {words}"
    if rule == "archive write":
        words = "1 word" if parameters["length"] == "1" else f"{parameters['length']} words"
        return f"archive write, word {parameters['address']}, {words}"
    if rule == "sram clock":
        if parameters["pick"] == "HOST":
            return "sram clock"
        return f"sram clock, grant to {parameters['pick'].lower().replace('_', ' ')}"
    if rule == "fix begins":
        return f"fix begins on slot {parameters['slot']}"
    if rule.startswith("acc clock"):
        event = "acc clock"
        if "window" in parameters:
            frame = "oldest" if parameters["window"] == "0" else "next"
            event += f", return to the {frame} frame, cell {parameters['cell']}"
        if parameters["close"] == "true":
            event += ", close"
        if parameters["stall"] == "true":
            event += ", finisher stall"
        return event
    if rule in ("sram a", "sram b"):
        return f"start, SRAM {rule[-1].upper()}"
    if rule == "acc reset":
        contents = " ".join(parameters[f"cell_{bank}{cell}"] for bank in "01" for cell in "01")
        return f"reset with cells {contents}, oldest frame {parameters['frame']}"
    return rule


def case_rows(steps):
    """Rows of a testbench case table, the start state as step 0.

    Pipeline steps are one row per clock: (clock, return, close, stall).
    Message steps are (step or step range, event), with repeats merged.
    """
    rows = []
    for step, (kind, rule, parameters) in enumerate(steps):
        if rule in ("return", "idle"):
            item = "none"
            if rule == "return":
                item = f"{parameters['bank']}, {parameters['cell']}, {parameters['elevation']}"
            rows.append((str(step), item,
                         "yes" if parameters["close"] == "true" else "no",
                         "yes" if parameters["stall"] == "true" else "no"))
        elif rule == "empty grid":
            rows.append((str(step), f"tracked cell {parameters['bank']}, {parameters['cell']}"))
        else:
            event = describe(rule, parameters)
            if rows and rows[-1][1] == event and step > 1:
                first = rows[-1][0].split("-")[0]
                rows[-1] = (f"{first}-{step}", event)
            else:
                rows.append((str(step), event))
    return rows
