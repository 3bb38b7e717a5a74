"""Frame scripts and expected results for the correlator testbenches.

Every expected score map and fix record comes from paita_model.correlator,
and the record words from paita_model.chain.frame_record. Records of aborted
frames are not modelled there, so they are built here from the rules of the
unit: reason 5, and N only when the whole template had passed.
"""

import argparse
from pathlib import Path

import numpy as np

from paita_model import chain, correlator

TEMPLATE_LAST_CELL = 95 * 128 + 95

# start modes
AFTER_RECORDS = 0
AFTER_STREAM = 1
AFTER_CORE_RESET = 2

# abort kinds
NO_ABORT = 0
STREAM_ABORT = 1
DEM_RESET_IN_STREAM = 2
DEM_RESET_AFTER_GO = 3
CORE_RESET_AFTER_GO = 4
DEM_RESET_AT_START = 5
DEM_RESET_AT_TEMPLATE = 6


class Script:
    def __init__(self, out, rng):
        self.out = out
        self.rng = rng
        self.tiles = {q: rng.integers(0, 65536, (1024, 1024), dtype=np.int64) for q in (0, 1)}
        self.windows = set()
        self.lines = []
        self.frames = 0
        self.score_words = 0

    def frame(self, cells, *, table=True, incomplete=False, tile=0, window=(384, 384), extent=3,
              min_valid=2048, start=AFTER_RECORDS, abort=NO_ABORT, abort_at=0, busy=False,
              check_scores=True, cut_later=False, gap=0, pace=70, note="", expect=None):
        index = self.frames
        self.frames += 1
        number = (0x1234 + 7 * index) & 0xFFFF
        valid = (cells >> 17) & 1
        elevation = cells & 0xFFFF
        window_x, window_y = window
        inside = 0 <= window_x <= 768 and 0 <= window_y <= 768
        tile_data = self.tiles[tile]
        if inside:
            self.windows.add((tile, window_x, window_y))
        clamped = min(max(extent, 1), 193)

        fix = correlator.position_fix(valid.astype(bool), elevation, tile_data, window_x, window_y,
                                      extent=clamped, min_valid=min_valid, table_present=table,
                                      busy=busy)
        runs = table and inside and not busy
        reason = fix["reason"]
        cut_template = (abort == STREAM_ABORT and abort_at <= TEMPLATE_LAST_CELL) or \
            (abort in (DEM_RESET_IN_STREAM, DEM_RESET_AT_START) and runs)
        if cut_template:
            reason = correlator.NO_TABLE if not table else correlator.ABORTED
            fix["valid_cells"] = 0
        elif (abort in (STREAM_ABORT, DEM_RESET_AFTER_GO) or cut_later) and runs and \
                reason == correlator.FIX_VALID:
            reason = correlator.ABORTED
        if reason != fix["reason"]:
            fix.update(reason=reason, flags=0, u0=0, v0=0, delta_u=0, delta_v=0, fix_x=0, fix_y=0, score=0)
        if incomplete:
            fix["flags"] |= correlator.INCOMPLETE
        table_fields = dict(window_x=window_x, window_y=window_y, tile=tile) if table else \
            dict(window_x=0, window_y=0, tile=0)
        words = chain.frame_record(number, 0, 0, 0, 0, 0, fix, table_fields)[8:24]

        scores = 0
        if fix["reason"] == correlator.FIX_VALID and check_scores:
            first, _ = correlator.search_rows(clamped)
            score = correlator.score_map(valid.astype(bool), elevation, tile_data, window_x, window_y,
                                         first, clamped)
            with open(self.out / f"scores_{index}.hex", "w") as handle:
                for value in score.reshape(-1):
                    handle.write(f"{int(value):014x}\n")
            scores = score.size
            self.score_words += scores

        with open(self.out / f"grid_{index}.hex", "w") as handle:
            for value in cells.reshape(-1):
                handle.write(f"{int(value):05x}\n")

        self.lines.append(f"frame {index} {number:04x} {int(table)} {int(incomplete)} {tile} {window_x} "
                          f"{window_y} {extent} {min_valid} {start} {abort} {abort_at} {scores} {gap} {pace}")
        if abort == CORE_RESET_AFTER_GO:
            # the unit restarts and the frame leaves no record
            self.lines.append("record none")
        else:
            self.lines.append("record " + " ".join(f"{w:04x}" for w in words))
        reason = fix["reason"]
        print(f"frame {index}: {note or 'frame'}, reason {reason}, flags {fix['flags']:#x}, "
              f"u0 {fix['u0']} v0 {fix['v0']} delta ({fix['delta_u']}, {fix['delta_v']}) "
              f"N {fix['valid_cells']}")
        if expect is not None:
            wrong = {key: fix[key] for key, value in expect.items() if fix[key] != value}
            if wrong:
                raise SystemExit(f"frame {index} ({note}) does not test what it should: {wrong}")
        return fix

    def write(self):
        with open(self.out / "script.txt", "w") as handle:
            handle.write(f"frames {self.frames}\n")
            handle.write("\n".join(self.lines) + "\n")
        with open(self.out / "dem.hex", "w") as handle:
            for tile, window_x, window_y in sorted(self.windows):
                for row in range(256):
                    address = tile * (1 << 20) + (window_y + row) * 1024 + window_x
                    handle.write(f"@{address:06x}\n")
                    values = self.tiles[tile][window_y + row, window_x:window_x + 256]
                    handle.write(" ".join(f"{int(v):04x}" for v in values) + "\n")


def cells_from(valid, elevation, saturated=None):
    valid = np.asarray(valid, dtype=np.int64)
    words = (valid << 17) | np.where(valid == 1, np.asarray(elevation, dtype=np.int64), 0)
    if saturated is not None:
        words |= (np.asarray(saturated, dtype=np.int64) & (1 - valid)) << 16
    return words


def smooth(rng, size, scale):
    """Smooth terrain: a few broad bumps plus a little noise, in 0 to 65535."""
    y, x = np.mgrid[0:size, 0:size].astype(float)
    field = np.zeros((size, size))
    for _ in range(12):
        cx, cy = rng.uniform(0, size, 2)
        width = rng.uniform(6, 30)
        field += rng.uniform(-1, 1) * np.exp(-((x - cx) ** 2 + (y - cy) ** 2) / (2 * width ** 2))
    field = (field - field.min()) / max(np.ptp(field), 1e-9)
    return np.clip(20000 + scale * field + rng.normal(0, 40, field.shape), 0, 65535).astype(np.int64)


def planted(script, rng, tile, window, u0, v0, valid_fraction=0.85, noise=30, sub=(0.0, 0.0)):
    """A grid whose template matches the DEM at offset (u0, v0)."""
    window_x, window_y = window
    dem = script.tiles[tile]
    x0 = window_x + u0
    y0 = window_y + v0
    patch = dem[y0:y0 + 65, x0:x0 + 65].astype(float)
    patch = np.pad(patch, ((0, 65 - patch.shape[0]), (0, 65 - patch.shape[1])), mode="edge")
    fx, fy = sub
    shifted = ((1 - fx) * (1 - fy) * patch[:64, :64] + fx * (1 - fy) * patch[:64, 1:65]
               + (1 - fx) * fy * patch[1:65, :64] + fx * fy * patch[1:65, 1:65])
    values = np.clip(np.rint(shifted + rng.normal(0, noise, shifted.shape)), 0, 65535).astype(np.int64)
    valid = (rng.random((128, 128)) < valid_fraction).astype(np.int64)
    elevation = rng.integers(0, 65536, (128, 128))
    elevation[32:96, 32:96] = values
    saturated = (rng.random((128, 128)) < 0.02).astype(np.int64)
    return cells_from(valid, elevation, saturated)


def random_grid(rng, valid_fraction=0.8):
    valid = (rng.random((128, 128)) < valid_fraction).astype(np.int64)
    return cells_from(valid, rng.integers(0, 65536, (128, 128)), rng.random((128, 128)) < 0.03)


def short_set(script, rng):
    # smooth DEM in tile 1 so that the planted fits land between cells, and
    # a checkerboard in tile 0 against the inverse template below
    script.tiles[1] = smooth(rng, 1024, 30000)
    script.tiles[0][600:856, 600:856] = 65535 * (1 - (np.indices((256, 256)).sum(axis=0) % 2))
    checker = (np.indices((128, 128)).sum(axis=0) % 2).astype(np.int64)

    script.frame(random_grid(rng), window=(rng.integers(0, 769), rng.integers(0, 769)), extent=3,
                 note="random template and DEM")
    script.frame(planted(script, rng, 1, (200, 500), 77, 96, sub=(0.3, 0.6)), tile=1, window=(200, 500),
                 extent=5, note="planted offset, fit in both axes")
    script.frame(planted(script, rng, 1, (100, 120), 150, 95, sub=(0.8, 0.1)), tile=1, window=(100, 120),
                 extent=5, incomplete=True, note="planted offset, incomplete frame")
    script.frame(planted(script, rng, 0, (10, 700), 0, 96), window=(10, 700), extent=3,
                 note="border at u = 0")
    script.frame(planted(script, rng, 0, (768, 0), 192, 96), window=(768, 0), extent=3,
                 note="border at u = 192, window at the tile corner")
    script.frame(planted(script, rng, 1, (300, 300), 40, 94), tile=1, window=(300, 300), extent=5,
                 note="border at the first searched row")
    script.frame(planted(script, rng, 1, (300, 300), 41, 98), tile=1, window=(300, 300), extent=5,
                 note="border at the last searched row")

    # largest scores: every difference is 65535 with mean zero
    script.frame(cells_from(np.ones((128, 128), np.int64), 65535 * checker), window=(600, 600), extent=3,
                 min_valid=4096, note="extreme values, scores near 2^56")

    script.frame(random_grid(rng), extent=1, note="extent 1, always on the border")
    script.frame(random_grid(rng), extent=0, note="extent 0 taken as 1")
    script.frame(planted(script, rng, 1, (500, 200), 60, 96), tile=1, window=(500, 200), extent=2,
                 note="extent 2")

    # refusals
    script.frame(random_grid(rng), table=False, window=(5, 6), tile=1, note="no pose table")
    script.frame(random_grid(rng, 0.3), min_valid=2048, note="too few valid cells")
    script.frame(random_grid(rng), min_valid=0, window=(800, 10), note="window outside the tile")
    script.frame(random_grid(rng), window=(10, 769), table=False, note="no table and outside, reason 1")
    script.frame(random_grid(rng, 0.3), window=(10, 769), note="few cells and outside, reason 2")

    # a second frame while a fix runs
    script.frame(planted(script, rng, 1, (400, 400), 90, 96), tile=1, window=(400, 400), extent=5,
                 note="fix that the next frames find busy")
    script.frame(random_grid(rng), start=AFTER_STREAM, busy=True, note="busy")
    script.frame(random_grid(rng, 0.3), start=AFTER_STREAM, busy=True, note="busy with few cells, reason 2")
    script.frame(random_grid(rng), start=AFTER_STREAM, busy=True, table=False, note="busy without table")

    # aborts
    script.frame(random_grid(rng), abort=STREAM_ABORT, abort_at=5000, note="stream cut in the template")
    script.frame(random_grid(rng), table=False, abort=STREAM_ABORT, abort_at=7000,
                 note="stream cut, frame without table")
    script.frame(random_grid(rng), extent=3, abort=STREAM_ABORT, abort_at=14000, check_scores=False,
                 note="stream cut after the template")
    script.frame(random_grid(rng), extent=3, abort=DEM_RESET_IN_STREAM, abort_at=2000, check_scores=False,
                 note="sram a reset while the first rows are fetched")
    script.frame(random_grid(rng), extent=4, abort=DEM_RESET_AFTER_GO, abort_at=300, check_scores=False,
                 note="sram a reset during the correlation")
    script.frame(random_grid(rng), extent=3, abort=DEM_RESET_AT_START, check_scores=False,
                 note="frame starting while sram a is in reset")
    script.frame(random_grid(rng), extent=5, cut_later=True, check_scores=False,
                 note="fix cut by an sram a reset during the next frame")
    script.frame(random_grid(rng), start=AFTER_STREAM, busy=True, abort=DEM_RESET_AT_TEMPLATE,
                 note="busy frame whose template ends as the running fix is cut")
    script.frame(random_grid(rng), extent=3, abort=CORE_RESET_AFTER_GO, abort_at=20000, check_scores=False,
                 note="core reset during the correlation")
    script.frame(planted(script, rng, 0, (128, 256), 12, 96), window=(128, 256), extent=3,
                 start=AFTER_CORE_RESET, note="fix started in the first clock after the core reset")


def full_set(script, rng):
    script.tiles[1] = smooth(rng, 1024, 30000)
    script.frame(planted(script, rng, 1, (400, 300), 101, 57, sub=(0.45, 0.7)), tile=1, window=(400, 300),
                 extent=193, note="full extent")
    script.frame(random_grid(rng), extent=250, window=(700, 10), note="extent 250 taken as 193")


def sequence_set(script, rng):
    """Fixes back to back with no reset between them, paced as in the engine:
    cells at about one per three clocks from SRAM B, and long idle gaps
    between frames. Windows move along one tile as a descent would."""
    script.tiles[1] = smooth(rng, 1024, 30000)
    script.tiles[0] = smooth(rng, 1024, 12000)
    idle = 200000
    slow = 37
    first = planted(script, rng, 1, (300, 200), 100, 96, sub=(0.4, 0.3))
    interior = dict(reason=correlator.FIX_VALID, flags=0)

    script.frame(first, tile=1, window=(300, 200), extent=5, pace=slow, expect=dict(interior, u0=100, v0=96),
                 note="first fix after reset, interior minimum")
    script.frame(planted(script, rng, 1, (316, 208), 100, 95, sub=(0.7, 0.8)), tile=1, window=(316, 208),
                 extent=5, gap=idle, pace=slow, expect=dict(interior, u0=101, v0=96),
                 note="second fix, window moved by (16, 8)")
    script.frame(planted(script, rng, 1, (332, 216), 99, 97, sub=(0.2, 0.4)), tile=1, window=(332, 216),
                 extent=5, gap=idle, pace=slow, expect=dict(interior, u0=99, v0=97),
                 note="third fix, window moved again")
    script.frame(planted(script, rng, 1, (348, 224), 101, 96, sub=(0.6, 0.1)), tile=1, window=(348, 224),
                 extent=3, gap=idle // 2, pace=slow, expect=dict(interior, u0=102, v0=96),
                 note="extent 3, minimum in the middle row")
    script.frame(planted(script, rng, 1, (364, 232), 95, 98), tile=1, window=(364, 232), extent=5,
                 gap=idle, pace=slow, expect=dict(u0=95, v0=98, flags=correlator.BORDER),
                 note="minimum on the last searched row")
    script.frame(planted(script, rng, 1, (380, 240), 90, 95, sub=(0.3, 0.3)), tile=1, window=(380, 240),
                 extent=5, gap=idle, pace=slow, expect=dict(interior, u0=90, v0=95),
                 note="minimum next to the first searched row")
    script.frame(planted(script, rng, 1, (396, 248), 1, 96, sub=(0.3, 0.4)), tile=1, window=(396, 248),
                 extent=5, gap=idle, pace=slow, expect=dict(interior, u0=1, v0=96),
                 note="minimum next to u = 0")
    script.frame(planted(script, rng, 1, (412, 256), 192, 97), tile=1, window=(412, 256), extent=5,
                 gap=idle, pace=slow, expect=dict(u0=192, v0=97, flags=correlator.BORDER),
                 note="minimum at u = 192")

    # fixes after frames that make none
    script.frame(random_grid(rng, 0.3), tile=1, window=(428, 264), extent=5, gap=idle, pace=slow,
                 expect=dict(reason=correlator.TOO_FEW_VALID), note="too few valid cells")
    script.frame(planted(script, rng, 1, (444, 272), 96, 96, sub=(0.3, 0.9)), tile=1, window=(444, 272),
                 extent=5, gap=idle, pace=slow, expect=dict(interior, u0=96, v0=97),
                 note="fix after a frame with too few cells")
    script.frame(random_grid(rng), tile=1, window=(460, 280), extent=5, gap=idle, pace=slow,
                 abort=DEM_RESET_AFTER_GO, abort_at=20000, check_scores=False,
                 expect=dict(reason=correlator.ABORTED), note="fix aborted by an sram a reset")
    script.frame(planted(script, rng, 1, (476, 288), 97, 96, sub=(0.8, 0.6)), tile=1, window=(476, 288),
                 extent=5, gap=idle, pace=slow, expect=dict(interior, u0=98, v0=97),
                 note="fix after the aborted fix")
    script.frame(random_grid(rng), table=False, tile=1, window=(492, 296), extent=5, gap=idle, pace=slow,
                 expect=dict(reason=correlator.NO_TABLE), note="no pose table")

    # other tile, larger extent, and back to back without a gap
    script.frame(planted(script, rng, 0, (200, 600), 110, 85, sub=(0.4, 0.7)), tile=0, window=(200, 600),
                 extent=41, gap=idle, pace=slow, expect=dict(interior, u0=110, v0=86),
                 note="extent 41 in tile 0 after a frame without table")
    script.frame(planted(script, rng, 0, (216, 608), 60, 96, sub=(0.1, 0.2)), tile=0, window=(216, 608),
                 extent=5, pace=70, expect=dict(interior, u0=60, v0=96),
                 note="extent 5 straight after the extent 41 fix")
    script.frame(first, tile=1, window=(300, 200), extent=5, gap=idle, pace=slow,
                 expect=dict(interior, u0=100, v0=96), note="the inputs of the first fix again")


def peak_fit_set(out, rng):
    """Requests for the peak fit alone. The minimum is the first smallest score,
    so the earlier neighbour is always above it and the later one never below."""
    lines = []
    limit = (1 << 56) - 1

    def case(reason, column, line, first, last, centre, minus_u, plus_u, minus_v, plus_v,
             window=(300, 400), tile=1, incomplete=False, valid_cells=3000):
        fix = dict(reason=reason, flags=0, u0=0, v0=0, delta_u=0, delta_v=0, fix_x=0, fix_y=0, score=0,
                   valid_cells=valid_cells)
        if reason == correlator.FIX_VALID:
            fix.update(u0=column, v0=line, score=centre)
            if column in (0, 192) or line in (first, last):
                fix["flags"] |= correlator.BORDER
            else:
                assert minus_u > centre <= plus_u and minus_v > centre <= plus_v, "not a first minimum"
                fix["delta_u"] = correlator._fit(minus_u, centre, plus_u)
                fix["delta_v"] = correlator._fit(minus_v, centre, plus_v)
            fix["fix_x"] = (window[0] + column - 32) * 256 + fix["delta_u"]
            fix["fix_y"] = (window[1] + line - 32) * 256 + fix["delta_v"]
        if incomplete:
            fix["flags"] |= correlator.INCOMPLETE
        table = dict(window_x=window[0], window_y=window[1], tile=tile) if reason != correlator.NO_TABLE \
            else dict(window_x=0, window_y=0, tile=0)
        words = chain.frame_record(0, 0, 0, 0, 0, 0, fix, table)[8:24]
        lines.append(" ".join(f"{v:x}" for v in (
            reason, int(incomplete), valid_cells, tile, window[0], window[1], first, last, column, line,
            centre, minus_u, plus_u, minus_v, plus_v)) + " " + " ".join(f"{w:04x}" for w in words))

    # the smallest denominator, 1, in one axis and in both
    case(0, 50, 96, 94, 98, 1000, 1001, 1000, 1500, 1200)
    case(0, 51, 95, 94, 98, 7, 9, 30, 8, 7)
    case(0, 52, 97, 94, 98, 0, 1, 0, 1, 0)
    # equal neighbours on one side, largest and smallest quotients
    case(0, 10, 96, 0, 192, 5, 6, 5, 6, 1 << 55)
    case(0, 11, 96, 0, 192, 100, limit, 100, 101, limit)
    case(0, 12, 1, 0, 192, limit - 3, limit, limit - 1, limit - 2, limit)
    # borders and refusals
    case(0, 0, 96, 95, 97, 10, 20, 30, 40, 50)
    case(0, 192, 96, 95, 97, 10, 20, 30, 40, 50)
    case(0, 30, 95, 95, 97, 10, 20, 30, 40, 50, incomplete=True)
    case(0, 30, 97, 95, 97, 10, 20, 30, 40, 50)
    for reason in (1, 2, 3, 4, 5):
        case(reason, 30, 96, 95, 97, 10, 20, 30, 40, 50, incomplete=bool(reason & 1))
    # window at both ends of the tile, fix_x and fix_y negative
    case(0, 3, 5, 0, 192, 1, 2, 3, 4, 5, window=(0, 0))
    case(0, 191, 191, 0, 192, 1, 2, 3, 4, 5, window=(768, 768))
    # random scores around a minimum
    for _ in range(300):
        centre = int(rng.integers(0, 1 << 55))
        spread = [int(rng.integers(0, 1 << int(rng.integers(0, 56)))) for _ in range(4)]
        spread[0] = max(spread[0], 1)
        spread[2] = max(spread[2], 1)
        values = [min(centre + s, limit) for s in spread]
        case(0, int(rng.integers(1, 192)), int(rng.integers(1, 192)), 0, 192, centre, *values,
             window=(int(rng.integers(0, 769)), int(rng.integers(0, 769))), tile=int(rng.integers(0, 2)),
             incomplete=bool(rng.integers(0, 2)), valid_cells=int(rng.integers(0, 4097)))

    with open(out / "peak_fit.txt", "w") as handle:
        handle.write(f"{len(lines)}\n" + "\n".join(lines) + "\n")
    print(f"peak fit: {len(lines)} requests")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("set", choices=("short", "full", "sequence", "peak_fit"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    if args.set == "peak_fit":
        peak_fit_set(args.out, rng)
        return
    script = Script(args.out, rng)
    dict(short=short_set, full=full_set, sequence=sequence_set)[args.set](script, rng)
    script.write()
    print(f"{script.frames} frames, {script.score_words} scores to compare")


if __name__ == "__main__":
    main()
