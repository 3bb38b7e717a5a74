import argparse
import json
import sys
from pathlib import Path

import numpy as np

from . import correlator, gate, geometry, grid, hazard, lanes
from .gate import LANES

FOOTPRINT = 9
CORRELATION_CLOCKS_PER_ROW = 64 * 256

COUNTER_NAMES = (
    [f"accepted_lane{n}" for n in range(LANES)]
    + [f"slot_errors_lane{n}" for n in range(LANES)]
    + [f"marker_failures_lane{n}" for n in range(LANES)]
    + [f"synthetic_lane{n}" for n in range(LANES)]
    + ["dropped_late", "dropped_out_of_range", "dropped_no_table", "dropped_outside_table",
       "dropped_outside_grid", "dropped_no_return", "dropped_bank_held", "dropped_barred",
       "fifo_overflows", "frames_closed", "offset_changes"])


def load(case_dir):
    case_dir = Path(case_dir)
    case = json.loads((case_dir / "case.json").read_text())
    codes = [np.fromfile(case_dir / f"lane{n}.sym", dtype="<u2") for n in range(LANES)]
    for n, stream in enumerate(codes):
        if stream.size != case["symbols"]:
            raise ValueError(f"lane{n}.sym holds {stream.size} symbols, case.json says {case['symbols']}")
    tiles = {}
    for q in (0, 1):
        path = case_dir / f"tile{q}.u16"
        if path.exists():
            tiles[q] = np.fromfile(path, dtype="<u2").reshape(1024, 1024)
    return case, codes, tiles


def frame_record(number, flags, accepted, dropped, valid_cells, saturated_cells, fix, table):
    """The 24 used words of the frame record, 16 bits each."""
    def split(value, words):
        value &= (1 << (16 * words)) - 1
        return [(value >> (16 * n)) & 0xFFFF for n in range(words)]

    return ([number & 0xFFFF, flags & 0xFFFF] + split(accepted, 2) + split(dropped, 2)
            + [valid_cells & 0xFFFF, saturated_cells & 0xFFFF,
               (fix["reason"] & 0xFF) | ((fix["flags"] & 0xFF) << 8),
               (fix["u0"] & 0xFF) | ((fix["v0"] & 0xFF) << 8),
               fix["delta_u"] & 0xFFFF, fix["delta_v"] & 0xFFFF]
            + split(fix["fix_x"], 2) + split(fix["fix_y"], 2) + split(fix["score"], 4)
            + [fix["valid_cells"] & 0xFFFF, table["window_x"] & 0xFFFF, table["window_y"] & 0xFFFF,
               table["tile"] & 0xFFFF])


def run(case_dir, write=True):
    case_dir = Path(case_dir)
    case, codes, tiles = load(case_dir)

    # lane receivers
    resets = [loss["symbol"] for loss in case["faults"].get("clock_loss", [])]
    lane_results = [lanes.receive(codes[n], n, resets) for n in range(LANES)]
    if write:
        for result in lane_results:
            clock, word = result.event_words()
            low = np.array([w & ((1 << 64) - 1) for w in word], dtype=np.uint64)
            high = np.array([w >> 64 for w in word], dtype=np.uint64)
            np.stack([clock.astype(np.uint64), low, high], axis=1).astype("<u8").tofile(
                case_dir / f"lane{result.lane}.evt")

    # frame gate
    timeline = gate.timeline_of(case)
    end_ns = float(timeline.ns(lanes.CLOCKS_PER_SYMBOL * case["symbols"] - 1))
    result = gate.run(case, lane_results, timeline, end_ns)
    problems = gate.check_margins(result, timeline)
    if problems:
        raise ValueError("outcome depends on latencies the model does not follow:\n  " + "\n  ".join(problems))

    # geometry of every decided frame, closed or still open
    drops = dict(result.drops)
    accepted_lane = np.zeros(LANES, dtype=np.int64)
    grids = {}
    for number, frame in result.frames.items():
        index = frame.accepted
        if frame.present and index.size:
            reason, cell, elevation = geometry.transform(frame.table, result.record_engine_time[index],
                                                         result.record_depth[index],
                                                         result.record_tangent_x[index],
                                                         result.record_tangent_y[index])
        else:
            reason = np.zeros(index.size, dtype=np.int64)
            cell = np.zeros(index.size, dtype=np.int64)
            elevation = np.zeros(index.size, dtype=np.int64)
        for name, code in (("no_return", geometry.NO_RETURN), ("outside_table", geometry.OUTSIDE_TABLE),
                           ("outside_grid", geometry.OUTSIDE_GRID)):
            count = int(np.count_nonzero(reason == code))
            frame.drops[name] += count
            drops[name] += count
        kept = reason == geometry.ACCEPTED
        accepted_lane += np.bincount(result.record_lane[index[kept]], minlength=LANES)
        grids[number] = (cell[kept], elevation[kept])

    # results of the closed frames
    timing = case["timing"]
    fix_clock_ns = 1000.0 / float(timing["core_clock_mhz"])
    correlator_free = None
    correlator_ns = 0.0
    frames_out = []
    for number in result.closed:
        frame = result.frames[number]
        cell, elevation = grids[number]
        count, total = grid.accumulate(cell, elevation)
        valid, saturated, finished = grid.finish(count, total)
        registers = frame.registers
        word0, word1 = hazard.hazard_map(valid, finished, footprint=FOOTPRINT,
                                         min_valid=registers["HAZARD_MIN_VALID"],
                                         slope_limit=registers["SLOPE_LIMIT"],
                                         rough_limit=registers["ROUGH_LIMIT"])
        table = frame.table.to_dict() if frame.present else dict(window_x=0, window_y=0, tile=0)
        tile = tiles.get(table["tile"])
        if frame.present and tile is None:
            raise ValueError(f"frame {number} uses tile slot {table['tile']}, which the case does not load")

        # the correlator is taken from the close until the fix record is written
        busy = False
        if correlator_free is not None:
            if abs(frame.close_ns - correlator_free) < max(200_000.0, 0.1 * correlator_ns):
                raise ValueError(f"frame {number} closes {frame.close_ns - correlator_free:.0f} ns from the end "
                                 "of the previous fix, too close to decide whether the correlator is busy")
            busy = frame.close_ns < correlator_free
        fix = correlator.position_fix(valid, finished, tile if tile is not None else np.zeros((1024, 1024), np.uint16),
                                      table["window_x"], table["window_y"],
                                      extent=registers["SEARCH_EXTENT"], min_valid=registers["FIX_MIN_VALID"],
                                      table_present=frame.present, busy=busy)
        if fix["reason"] == correlator.FIX_VALID:
            clocks = registers["SEARCH_EXTENT"] * CORRELATION_CLOCKS_PER_ROW + int(timing["peak_fit_clocks"])
            correlator_ns = float(timing["stream_to_template_ns"]) + clocks * fix_clock_ns
            correlator_free = frame.close_ns + correlator_ns
        if frame.incomplete:
            fix["flags"] |= correlator.INCOMPLETE

        flags = frame.flags()
        saturated_cells = int(np.count_nonzero(saturated))
        if saturated_cells:
            flags |= gate.FLAG_SATURATED
        dropped = sum(frame.drops.values())
        accepted = int(cell.size)
        valid_cells = int(np.count_nonzero(valid))
        record = frame_record(number, flags, accepted, dropped, valid_cells, saturated_cells, fix, table)

        grid_name = f"grid{number}.u32"
        map_name = f"map{number}.u32"
        if write:
            grid.cell_words(valid, saturated, finished).astype("<u4").tofile(case_dir / grid_name)
            words = np.stack([word0.reshape(-1), word1.reshape(-1)], axis=1).reshape(-1)
            words.astype("<u4").tofile(case_dir / map_name)
        frames_out.append(dict(
            frame=number, flags=flags, returns_accepted=accepted, returns_dropped=dropped,
            gate_accepted=int(frame.accepted.size),
            gate_dropped=frame.drops["barred"] + frame.drops["no_table"] + frame.drops["bank_held"],
            drops=dict(frame.drops), valid_cells=valid_cells, saturated_cells=saturated_cells,
            max_count=int(count.max()) if count.size else 0,
            table_present=frame.present, incomplete=frame.incomplete,
            decided_ns=frame.decided_ns, close_ns=frame.close_ns,
            registers=dict(registers), fix=fix, window_x=table["window_x"], window_y=table["window_y"],
            tile=table["tile"], record=record, grid=grid_name, map=map_name))

    # counters after the last symbol
    stats = [r.stats for r in lane_results]
    # a record before its lane's first marker has no epoch and no frame, so it is counted as barred here alone
    unlocked = sum(s["unlocked_drops"] for s in stats)
    counter_values = (list(accepted_lane)
                      + [s["slot_errors"] for s in stats] + [s["marker_failures"] for s in stats]
                      + [s["synthetic"] for s in stats]
                      + [drops["late"], drops["out_of_range"], drops["no_table"], drops["outside_table"],
                         drops["outside_grid"], drops["no_return"], drops["bank_held"],
                         drops["barred"] + unlocked, 0, result.frames_closed, len(result.offset_changes)])
    counters = {name: int(min(value, 0xFFFFFFFF)) for name, value in zip(COUNTER_NAMES, counter_values)}

    expected = dict(
        name=case.get("name"),
        frames=frames_out,
        counters=counters,
        counter_words=[counters[name] for name in COUNTER_NAMES],
        commits=result.commits,
        offset_changes=result.offset_changes,
        time_offset=result.offset,
        open_frames=sorted(n for n in result.frames if n not in result.closed),
        lanes=[dict(lane=r.lane, records=int(r.record_clock.size), markers=int(r.marker_clock.size), **r.stats)
               for r in lane_results],
        end_ns=end_ns,
    )
    if write:
        (case_dir / "expected.json").write_text(json.dumps(expected, indent=1, default=_plain) + "\n")
    return expected


def _plain(value):
    if isinstance(value, (np.integer,)):
        return int(value)
    if isinstance(value, (np.floating,)):
        return float(value)
    if isinstance(value, np.bool_):
        return bool(value)
    raise TypeError(f"{type(value)} is not JSON serializable")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the bit-exact model on a case directory.")
    parser.add_argument("case_dir", help="case directory written by paita_model.scene")
    args = parser.parse_args(argv)
    expected = run(args.case_dir)
    for frame in expected["frames"]:
        fix = frame["fix"]
        print(f"frame {frame['frame']}: flags {frame['flags']:#06x}, {frame['returns_accepted']} accepted, "
              f"{frame['returns_dropped']} dropped, {frame['valid_cells']} valid cells, "
              f"fix reason {fix['reason']} flags {fix['flags']:#x} at ({fix['fix_x']}, {fix['fix_y']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
