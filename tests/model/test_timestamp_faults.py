import json
from pathlib import Path

import numpy as np
import pytest

from paita_model import gate, lanes, scene
from paita_model.geometry import MASK30

CASE = Path(__file__).resolve().parents[1] / "cases" / "corrupt_timestamp.json"
EPOCH = 1 << 14


def signed30(value):
    value &= MASK30
    return value - (1 << 30) if value >= 1 << 29 else value


def run_scene(description):
    generated = scene.Scene(description)
    generated.build()
    case = generated.case()
    results = [lanes.receive(generated.codes[n], n) for n in range(scene.LANES)]
    timeline = gate.timeline_of(case)
    end_ns = float(timeline.ns(lanes.CLOCKS_PER_SYMBOL * case["symbols"] - 1))
    outcome = gate.run(case, results, timeline, end_ns)
    return case, results, outcome


def accepted_by_frame(outcome):
    clocks = np.round(outcome.record_ns / gate.LANE_PERIOD_NS).astype(np.int64)
    frames = {}
    for number, record in outcome.frames.items():
        frames[number] = {(int(outcome.record_lane[i]), int(clocks[i])) for i in record.accepted}
    return frames


@pytest.fixture(scope="module")
def runs():
    description = json.loads(CASE.read_text())
    description["name"] = CASE.stem
    clean = dict(description, faults={})
    return run_scene(description), run_scene(clean)


def slot_clock(entry):
    return int(lanes.symbol_clock(entry["symbol"] + scene.SLOT_SYMBOLS - 1))


def expected_head_time(entry, lane_result):
    """Extended head time of the corrupted timestamp by the specification's rule."""
    clock = slot_clock(entry)
    last = int(np.searchsorted(lane_result.marker_clock, clock, side="left")) - 1
    epoch = int(lane_result.marker_epoch[last])
    step = ((entry["sent"] >> 14) - epoch) & 3
    step = step - 4 if step >= 2 else step
    return ((((epoch + step) & 0xFFFF) << 14) | (entry["sent"] & 0x3FFF)) & MASK30


def frame_of(case, head_time):
    return signed30(head_time - case["frame_origin"]) // case["frame_period"]


def test_scene_corrupts_the_timestamps_it_lists(runs):
    (case, results, _), _ = runs
    faults = case["faults"]["timestamps"]
    assert len(faults) == 10
    for entry in faults:
        assert entry["sent"] != entry["timestamp"]
        assert entry["timestamp"] == entry["head_time"] & 0xFFFF


def test_line_carries_the_corrupted_timestamp_and_nothing_else(runs):
    (case, results, _), (_, clean_results, _) = runs
    changed = {(e["lane"], slot_clock(e)): e for e in case["faults"]["timestamps"]}
    for result, clean in zip(results, clean_results):
        assert np.array_equal(result.record_clock, clean.record_clock)
        assert np.array_equal(result.marker_epoch, clean.marker_epoch)
        differ = np.flatnonzero(result.record_word != clean.record_word)
        seen = {(result.lane, int(result.record_clock[i])) for i in differ}
        assert seen == {key for key in changed if key[0] == result.lane}
        for i in differ:
            entry = changed[(result.lane, int(result.record_clock[i]))]
            word, clean_word = int(result.record_word[i]), int(clean.record_word[i])
            assert word >> 48 == entry["sent"]
            assert word & ((1 << 48) - 1) == clean_word & ((1 << 48) - 1)


def test_receiver_extends_the_corrupted_timestamp(runs):
    (case, results, _), _ = runs
    for entry in case["faults"]["timestamps"]:
        result = results[entry["lane"]]
        i = int(np.flatnonzero(result.record_clock == slot_clock(entry))[0])
        head_time = expected_head_time(entry, result)
        assert int(result.record_head_time[i]) == head_time
        # the two-bit overlap bounds the error to two epochs either way
        assert abs(signed30(head_time - entry["head_time"])) < 4 * EPOCH


def test_each_corrupted_return_is_dropped_or_moved_as_specified(runs):
    (case, results, outcome), (_, _, clean) = runs
    assert outcome.offset == 0 and clean.offset == 0
    frames = case["frames"]
    faulted_sets = accepted_by_frame(outcome)
    clean_sets = accepted_by_frame(clean)

    moved_out = {}
    moved_in = {}
    dropped = {reason: 0 for reason in gate.DROP_REASONS}
    for entry in case["faults"]["timestamps"]:
        key = (entry["lane"], slot_clock(entry))
        true_frame = frame_of(case, entry["head_time"])
        assert 0 <= true_frame < frames
        assert key in clean_sets[true_frame], "the return must count in its own frame without the fault"
        moved_out.setdefault(true_frame, set()).add(key)

        frame = frame_of(case, expected_head_time(entry, results[entry["lane"]]))
        if frame < 0:
            dropped["late"] += 1
        elif frame < frames:
            moved_in.setdefault(frame, set()).add(key)
        elif frame == frames:
            dropped["no_table"] += 1
        else:
            pytest.fail(f"corrupted return of lane {entry['lane']} lands in frame {frame}")

    for number in range(frames):
        expected = (clean_sets[number] - moved_out.get(number, set())) | moved_in.get(number, set())
        assert faulted_sets[number] == expected, f"frame {number}"
        assert outcome.frames[number].drops == clean.frames[number].drops, f"frame {number}"
    for reason in gate.DROP_REASONS:
        assert outcome.drops[reason] - clean.drops[reason] == dropped[reason], reason


def test_scene_reaches_every_outcome(runs):
    (case, results, _), _ = runs
    outcomes = set()
    for entry in case["faults"]["timestamps"]:
        before = frame_of(case, entry["head_time"])
        after = frame_of(case, expected_head_time(entry, results[entry["lane"]]))
        if after < 0:
            outcomes.add("late")
        elif after == case["frames"]:
            outcomes.add("no_table")
        elif after > before:
            outcomes.add("forward")
        elif after < before:
            outcomes.add("back")
        else:
            outcomes.add("same frame")
    assert outcomes == {"late", "no_table", "forward", "back", "same frame"}


def test_corruption_never_reaches_a_frame_that_its_lane_has_closed(runs):
    (case, results, outcome), _ = runs
    guard = 2 * EPOCH
    for entry in case["faults"]["timestamps"]:
        result = results[entry["lane"]]
        clock = slot_clock(entry)
        last = int(np.searchsorted(result.marker_clock, clock, side="left")) - 1
        epoch_start = int(result.marker_epoch[last]) * EPOCH
        frame = frame_of(case, expected_head_time(entry, result))
        if frame < 0:
            continue
        frame_end = case["frame_origin"] + (frame + 1) * case["frame_period"]
        assert signed30(epoch_start - (frame_end + guard)) < 0
    assert outcome.drops["out_of_range"] == runs[1][2].drops["out_of_range"]
