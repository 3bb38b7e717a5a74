import numpy as np
import pytest

from paita_model import gate, lanes
from references import EPOCH, check

ORIGIN = 64 * EPOCH
PERIOD = 16 * EPOCH
FIRST_EPOCH = 50
LANE_LAG = 3 * EPOCH


def start(frame):
    return ORIGIN + frame * PERIOD


def marker_clock(epoch, lag=0):
    return (epoch - FIRST_EPOCH) * EPOCH + 39 + lag


def ns(clock):
    return clock * 6.25


def lane_result(lane, markers, records):
    """Lane events as the receiver would emit them: markers (clock, epoch), records (clock, head time)."""
    markers = sorted(markers)
    records = sorted(records)
    return lanes.LaneResult(
        lane=lane,
        record_clock=np.array([r[0] for r in records], dtype=np.int64),
        record_head_time=np.array([r[1] for r in records], dtype=np.int64),
        record_depth=np.full(len(records), 1000, dtype=np.int64),
        record_tangent_x=np.zeros(len(records), dtype=np.int64),
        record_tangent_y=np.zeros(len(records), dtype=np.int64),
        record_word=np.zeros(len(records), dtype=np.uint64),
        marker_clock=np.array([m[0] for m in markers], dtype=np.int64),
        marker_kind=np.full(len(markers), lanes.KIND_MARKER, dtype=np.int64),
        marker_epoch=np.array([m[1] for m in markers], dtype=np.int64),
        marker_predicted=np.zeros(len(markers), dtype=bool),
        marker_first=np.arange(len(markers)) == 0,
    )


def table(frame, version=0):
    identity = [65536, 0, 0, 0, 65536, 0, 0, 0, 65536]
    return dict(t0=start(frame), spacing_log2=18, count=2, T=[[0, 0, 0], [0, 0, 0]],
                R=[identity, identity], tile=0, window_x=frame, window_y=version)


def commit(frame, after_epoch=None, version=0):
    action = dict(action="pose_commit", frame=frame, table=table(frame, version))
    if after_epoch is not None:
        action["symbol"] = -(-(marker_clock(after_epoch) + 2000) // 5)
    return action


def run(lane_results, enable, commits=(), actions=()):
    setup = [dict(action="write", register="FRAME_PERIOD", value=PERIOD),
             dict(action="write", register="FRAME_ORIGIN", value=ORIGIN),
             dict(action="write", register="LANE_ENABLE", value=enable)]
    case = dict(setup=setup + [commit(frame) for frame in commits], actions=list(actions))
    return gate.run(case, lane_results, gate.Timeline(), ns(marker_clock(200)))


def accepted(result, frame):
    return sorted(int(index) for index in result.frames[frame].accepted)


# frame assignment on one lane

ASSIGNMENT = [
    (55, start(0) + 5, "out_of_range"),
    (60, start(0) + 5, 0),
    (60, start(1) + 5, "out_of_range"),
    (60, start(0) - 1, "late"),
    (76, start(1) + 7, 1),
    (76, start(0) + PERIOD - 1, 0),
    (76, start(0) + 2 * PERIOD, "out_of_range"),
    (81, start(0) + 9, 0),
    (82, start(0) + 9, "late"),
    (82, start(1) + 9, 1),
    (82, start(2) + 9, "out_of_range"),
    (92, start(2) + 9, 2),
    (92, start(1) + 2 * PERIOD, "out_of_range"),
]


def assignment_run():
    markers = [(marker_clock(e), e) for e in range(FIRST_EPOCH, 131)]
    records = [(marker_clock(epoch) + 1000 + n, head) for n, (epoch, head, _) in enumerate(ASSIGNMENT)]
    return run([lane_result(0, markers, records)], 1, commits=(0, 1),
               actions=[commit(2, after_epoch=65)])


def test_frame_assignment():
    result = assignment_run()
    for frame in (0, 1, 2):
        expected = [n for n, (_, _, outcome) in enumerate(ASSIGNMENT) if outcome == frame]
        check(accepted(result, frame), expected, f"returns of frame {frame}")
    for reason in ("late", "out_of_range"):
        expected = sum(1 for _, _, outcome in ASSIGNMENT if outcome == reason)
        check(result.drops[reason], expected, f"{reason} drops")


def test_decisions_and_closes_follow_the_markers():
    result = assignment_run()
    # frame j is decided at epoch start_j - 4 and closes at end_j + 2 epochs
    check(result.frames[0].decided_ns, ns(marker_clock(60)), "decision of frame 0")
    check(result.frames[1].decided_ns, ns(marker_clock(76)), "decision of frame 1")
    check(result.frames[2].decided_ns, ns(marker_clock(92)), "decision of frame 2")
    check(result.frames[0].close_ns, ns(marker_clock(82)), "close of frame 0")
    check(result.frames[1].close_ns, ns(marker_clock(98)), "close of frame 1")
    check(result.closed[:2], [0, 1], "closed frames in order")


def test_lane_closes_its_own_frame_after_the_guard():
    lane0 = [(marker_clock(e), e) for e in range(FIRST_EPOCH, 131)]
    lane1 = [(marker_clock(e, LANE_LAG), e) for e in range(FIRST_EPOCH, 131)]
    records0 = [(marker_clock(82) + 1000, start(0) + 9)]
    records1 = [(marker_clock(82) + 1001, start(0) + 10),
                (marker_clock(81, LANE_LAG) + 1000, start(0) + 11),
                (marker_clock(82, LANE_LAG) + 1000, start(0) + 12)]
    result = run([lane_result(0, lane0, records0), lane_result(1, lane1, records1)], 3, commits=(0, 1))
    # index order is arrival order: lane 0 late, lane 1 twice in frame 0, lane 1 late
    check(accepted(result, 0), [1, 2], "returns of frame 0")
    check(result.drops["late"], 2, "late drops")
    check(result.frames[0].close_ns, ns(marker_clock(82, LANE_LAG)), "close of frame 0 by the slower lane")


def test_third_frame_waits_for_the_oldest_to_close():
    lane0 = [(marker_clock(e), e) for e in range(FIRST_EPOCH, 131)]
    resume = marker_clock(100) + 500
    lane1 = [(marker_clock(e), e) for e in range(FIRST_EPOCH, 76)] + [(resume, 82)]
    # the return comes well after the finisher pass of frame 0, which holds the bank of frame 2
    records0 = [(marker_clock(106) + 700, start(2) + 3)]
    result = run([lane_result(0, lane0, records0), lane_result(1, lane1, [])], 3, commits=(0, 1),
                 actions=[commit(2, after_epoch=65)])
    check(result.frames[0].close_ns, ns(resume), "close of frame 0")
    check(result.frames[2].decided_ns, ns(resume), "decision of frame 2, held until the close")
    check(accepted(result, 2), [0], "return of frame 2 after its decision")


# pose commits

def test_pose_commit_acceptance():
    actions = [commit(0, 60), commit(2, 60), commit(3, 60),
               commit(3, 77), commit(2, 77, version=1),
               commit(3, 83), commit(2, 93, version=2)]
    markers = [(marker_clock(e), e) for e in range(FIRST_EPOCH, 131)]
    records = [(marker_clock(124) + 1000, start(4) + 100)]
    result = run([lane_result(0, markers, records)], 1, commits=(0, 1, 2), actions=actions)

    outcomes = [(c["frame"], c["accepted"], c["last_decided"]) for c in result.commits]
    check(outcomes, [(0, True, 0xFFFF), (1, True, 0xFFFF), (2, False, 0xFFFF),
                     (0, False, 0), (2, True, 0), (3, False, 0),
                     (3, False, 1), (2, True, 1),
                     (3, True, 1), (2, False, 2)], "commit outcomes")

    # the decision took the second table of frame 2, and the commit after it changed nothing
    check(result.frames[2].table.window_y, 1, "table of frame 2")

    # frame 4 finds frame 1's table in its slot
    check([result.frames[k].present for k in range(5)], [True, True, True, True, False], "tables present")
    check(result.frames[4].flags() & 1, 1, "no_table flag")
    check(result.frames[4].drops["no_table"], 1, "returns dropped without a table")
    check(result.frames[3].table.window_x, 3, "table of frame 3")


@pytest.mark.parametrize("seen, expected", [
    (lambda: accepted(assignment_run(), 0), [1, 5, 7, 8]),
    (lambda: assignment_run().frames[0].close_ns, ns(marker_clock(81))),
])
def test_wrong_expectations_fail(seen, expected):
    with pytest.raises(AssertionError):
        check(seen(), expected)
