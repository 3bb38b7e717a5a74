"""Turn a case directory (case.json, expected.json) into the line plan that the harness reads."""

import argparse
import json
import sys
from pathlib import Path

REGISTERS = dict(
    ID=0x000, VERSION=0x001, CONTROL=0x002, STATUS=0x003, LANE_ENABLE=0x004, FRAME_PERIOD=0x005,
    FRAME_ORIGIN=0x006, ENGINE_TIME=0x007, TIME_OFFSET=0x008, HAZARD_MIN_VALID=0x009,
    SLOPE_LIMIT=0x00A, ROUGH_LIMIT=0x00B, FIX_MIN_VALID=0x00C, SEARCH_EXTENT=0x00D,
    IRQ_STATUS=0x00E, IRQ_ENABLE=0x00F, LAST_FRAME=0x010, POSE_COMMIT=0x011, POSE_STATUS=0x012)

POSE_STAGING = 0x100
LANES = 6
RECORD_WORDS = 24


def mask(value, bits):
    return int(value) & ((1 << bits) - 1)


def pose_lines(table):
    """Staging writes of one pose table, as (address, words) bursts."""
    header = [mask(table["t0"], 30),
              mask(table["spacing_log2"], 5) | (mask(table["count"], 4) << 8),
              mask(table["tile"], 1) | (mask(table["window_y"], 10) << 16) | mask(table["window_x"], 10)]
    bursts = [(POSE_STAGING, header)]
    for index, (position, rotation) in enumerate(zip(table["T"], table["R"])):
        words = [mask(v, 32) for v in position] + [mask(v, 18) for v in rotation]
        if len(words) != 12:
            raise ValueError(f"pose sample {index} has {len(words)} words")
        bursts.append((POSE_STAGING + 0x10 + 16 * index, words))
    return bursts


def write_line(address, words):
    return f"write {address:#x} " + " ".join(str(w) for w in words)


def action_lines(action, case_dir, commit_index):
    kind = action["action"]
    if kind == "write":
        name = action["register"]
        if name not in REGISTERS:
            raise ValueError(f"unknown register {name}")
        return [write_line(REGISTERS[name], [mask(action["value"], 32)])], commit_index
    if kind == "pose_commit":
        lines = [write_line(a, w) for a, w in pose_lines(action["table"])]
        lines.append(f"commit {int(action['frame']) & 0xFFFF} {commit_index}")
        return lines, commit_index + 1
    if kind == "tile":
        path = case_dir / action["file"]
        if not path.exists():
            raise ValueError(f"missing {path}")
        return [f"tile {int(action['slot'])} {path}"], commit_index
    raise ValueError(f"unknown host action {kind}")


def plan(case_dir):
    case_dir = Path(case_dir)
    case = json.loads((case_dir / "case.json").read_text())
    expected = json.loads((case_dir / "expected.json").read_text())
    lines = [f"case {case.get('name') or case_dir.name}",
             f"symbols {int(case['symbols'])}",
             f"ppm {float(case['lane_clock_ppm'])!r}"]
    for lane in range(LANES):
        path = case_dir / f"lane{lane}.sym"
        if not path.exists():
            raise ValueError(f"missing {path}")
        lines.append(f"lane {lane} {path}")
    for loss in case["faults"].get("clock_loss", []):
        lines.append(f"loss {int(loss['symbol'])} {float(loss['duration_ns'])!r}")
    timing = case["timing"]
    lines.append(f"timing {float(timing['stream_to_template_ns'])!r} {float(timing['core_clock_mhz'])!r} "
                 f"{int(timing['peak_fit_clocks'])}")

    commit_index = 0
    lines.append("setup")
    for action in case["setup"]:
        more, commit_index = action_lines(action, case_dir, commit_index)
        lines += more
    for action in case["actions"]:
        lines.append(f"at {int(action['symbol'])} {float(action.get('delay_ns', 0.0))!r}")
        more, commit_index = action_lines(action, case_dir, commit_index)
        lines += more
    lines.append("end")

    commits = expected["commits"]
    if len(commits) != commit_index:
        raise ValueError(f"the model lists {len(commits)} commits, the host makes {commit_index}")
    for n, commit in enumerate(commits):
        lines.append(f"expect_commit {n} {int(commit['frame']) & 0xFFFF} {int(bool(commit['accepted']))} "
                     f"{int(commit['last_decided']) & 0xFFFF}")
    for frame in expected["frames"]:
        fix = frame["fix"]
        record = [int(w) & 0xFFFF for w in frame["record"]]
        if len(record) != RECORD_WORDS:
            raise ValueError(f"frame {frame['frame']} record holds {len(record)} words")
        for name in (frame["grid"], frame["map"]):
            if not (case_dir / name).exists():
                raise ValueError(f"missing {case_dir / name}")
        lines.append(
            f"expect_frame {int(frame['frame'])} {int(frame['flags'])} {float(frame['close_ns'])!r} "
            f"{int(frame['registers']['SEARCH_EXTENT'])} {int(fix['reason'])} {int(fix['flags'])} "
            f"{int(fix['u0'])} {int(fix['v0'])} {int(fix['delta_u'])} {int(fix['delta_v'])} "
            f"{int(fix['fix_x'])} {int(fix['fix_y'])} {int(fix['score'])} {int(fix['valid_cells'])} "
            f"{case_dir / frame['grid']} {case_dir / frame['map']} " + " ".join(str(w) for w in record))
    words = [int(w) for w in expected["counter_words"]]
    lines.append("expect_counters " + " ".join(str(w) for w in words))
    lines.append(f"expect_offset_changes {len(expected['offset_changes'])} {int(expected['time_offset']) & 0xFFFF}")
    lines.append(f"expect_end {float(expected['end_ns'])!r}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the harness plan of a case directory.")
    parser.add_argument("case_dir")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        lines = plan(args.case_dir)
    except (OSError, ValueError, KeyError) as error:
        print(f"case_plan: {args.case_dir}: {error}", file=sys.stderr)
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
