import csv
import json
from pathlib import Path

import numpy as np
import pytest

from paita_model import accuracy, chain, scene
from references import check

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
HOVER = dict(velocity_mps=[0.0, 0.0], descent_mps=0.0)


def run_case(name, directory):
    description = json.loads((CASES / f"{name}.json").read_text())
    description["name"] = name
    scene.generate(description, directory)
    return chain.run(directory)


def grid_bits(directory, frame):
    words = np.fromfile(directory / frame["grid"], dtype="<u4").reshape(128, 128)
    return (words >> 17) & 1, (words >> 16) & 1


def map_unknown(directory, frame):
    words = np.fromfile(directory / frame["map"], dtype="<u4").reshape(-1, 2)
    return int(((words[:, 0] >> 12) & 1).sum())


# the scan at low ground speed

@pytest.mark.parametrize("name", ["hover", "slow"])
def test_scan_fills_the_grid(name, tmp_path):
    expected = run_case(name, tmp_path)
    check(len(expected["frames"]), 3, "frames closed")
    for frame in expected["frames"]:
        valid, _ = grid_bits(tmp_path, frame)
        check(int(valid.sum()), 128 * 128, f"valid cells of frame {frame['frame']}")
        check(map_unknown(tmp_path, frame), 0, f"unknown footprints of frame {frame['frame']}")
        check(frame["fix"]["reason"], 0, f"fix reason of frame {frame['frame']}")


def peak(pattern):
    world = scene.Scene(dict(name=pattern, seed=5, frames=1, frame_period=16_000_000,
                             scan=dict(pattern=pattern), trajectory=HOVER))
    world.layout()
    world.slots()
    world.returns()
    world.world()
    world.scan()
    return world


def test_raster_stays_below_half_the_count_limit():
    world = peak("raster")
    world.check_peak()
    assert 0 < max(world.peak_counts) <= scene.PEAK_LIMIT, world.peak_counts


def test_rosette_at_hover_is_refused():
    world = peak("rosette")
    with pytest.raises(ValueError, match="above 2047"):
        world.check_peak()
    assert max(world.peak_counts) > scene.CELL_LIMIT, world.peak_counts


# records aimed at chosen cells

def test_saturation_cells(tmp_path):
    expected = run_case("saturation", tmp_path)
    frames = {frame["frame"]: frame for frame in expected["frames"]}
    for number, saturated_cells, full_cells in ((0, [(40, 50), (90, 30)], [(70, 60)]),
                                                (1, [(20, 100)], [(40, 50)])):
        frame = frames[number]
        valid, saturated = grid_bits(tmp_path, frame)
        check(frame["saturated_cells"], len(saturated_cells), f"saturated cells of frame {number}")
        check(frame["max_count"], 4095, f"largest count of frame {number}")
        for x, y in saturated_cells:
            check((int(valid[y, x]), int(saturated[y, x])), (0, 1), f"cell ({x}, {y}) of frame {number}")
        for x, y in full_cells:
            check((int(valid[y, x]), int(saturated[y, x])), (1, 0), f"cell ({x}, {y}) of frame {number}")
        check(frame["flags"] & 0x10, 0x10, f"saturated flag of frame {number}")


def test_hot_cells_need_a_hovering_head(tmp_path):
    description = json.loads((CASES / "saturation.json").read_text())
    description["trajectory"]["velocity_mps"] = [5.0, 0.0]
    with pytest.raises(ValueError, match="hovering"):
        scene.generate(description, tmp_path)


# returns before a lane's first marker

def test_returns_before_the_first_marker_are_counted(tmp_path):
    expected = run_case("first_marker_fails", tmp_path)
    case = json.loads((tmp_path / "case.json").read_text())
    lanes = expected["lanes"]
    check([lane["marker_failures"] for lane in lanes], [1] * 6, "marker failures per lane")
    unlocked = [lane["unlocked_drops"] for lane in lanes]
    assert min(unlocked) > 0, unlocked
    counters = expected["counters"]
    check(counters["dropped_barred"], sum(unlocked), "returns dropped, lane barred")

    # every record sent lands in exactly one counter
    words = expected["counter_words"]
    counted = sum(words[0:6]) + sum(words[6:12]) + sum(words[24:32])
    check(counted, case["size"]["returns"], "returns accepted, slot errors and drops")


# accuracy set

def test_accuracy_set_is_the_drawn_one():
    entries = accuracy.read_set(ROOT / accuracy.SET_FILE)
    check(len(entries), 200, "scenes")
    speeds = sorted(entry["speed_mps"] for entry in entries)
    check((speeds[0], speeds[-1]), (0.0, 80.0), "speed range")
    check(len({entry["seed"] for entry in entries}), 200, "distinct seeds")


def test_edited_accuracy_set_is_refused(tmp_path):
    with open(ROOT / accuracy.SET_FILE, newline="") as handle:
        rows = list(csv.reader(handle))
    rows[5][2] = "12.000"
    edited = tmp_path / "set.csv"
    with open(edited, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)
    with pytest.raises(ValueError, match="master seed"):
        accuracy.read_set(edited)
