#!/usr/bin/env python3
"""Lane receiver vectors from a scene's symbol streams and the bit-exact model's lane decode.

Run with PYTHONPATH=model. Each lane of the scene becomes one case directory
with the line bits per lane clock and the events, dated by the model by the
clock of the slot's last bit pair. The model gives the framing, the markers,
the head times and the raw record words. The 80-bit events are packed here,
with depth and tangents taken from the raw words by the record format.
"""

import argparse
import random
from pathlib import Path

import numpy as np

from paita_model import lanes, line

COUNTERS = ("slot_errors", "marker_failures", "synthetic", "misplaced", "unlocked_drops")
PAD_SYMBOLS = 32


def lane_events(result):
    """(clock, 80-bit event) of every record and marker, in clock order."""
    events = []
    for n, (clock, head, word) in enumerate(zip(result.record_clock, result.record_head_time, result.record_word)):
        word = int(word)
        depth, tangent_x, tangent_y = (word >> 31) & 0x1FFFF, (word >> 17) & 0x3FFF, (word >> 3) & 0x3FFF
        fields = (int(result.record_depth[n]), int(result.record_tangent_x[n]) & 0x3FFF,
                  int(result.record_tangent_y[n]) & 0x3FFF)
        if fields != (depth, tangent_x, tangent_y):
            raise SystemExit(f"lane {result.lane} record {n}: the model decodes {fields}, "
                             f"the record format gives {(depth, tangent_x, tangent_y)}")
        events.append((int(clock), (int(head) << 45) | (depth << 28) | (tangent_x << 14) | tangent_y))
    for clock, kind, epoch, predicted in zip(result.marker_clock, result.marker_kind, result.marker_epoch,
                                             result.marker_predicted):
        events.append((int(clock), (int(kind) << 78) | (int(epoch) << 59) | (int(bool(predicted)) << 58)))
    events.sort(key=lambda item: item[0])
    return np.array([c for c, _ in events], dtype=np.int64), [w for _, w in events]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scene", type=Path, required=True, help="scene case directory with lane<n>.sym")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lead", type=int, default=3, help="line bits sent ahead of the first symbol")
    parser.add_argument("--latency", type=int, required=True,
                        help="lane clocks from a slot's last bit pair to its event")
    parser.add_argument("--lanes", default="0,1,2,3,4,5")
    parser.add_argument("--reset", type=int, help="symbol at which the lane is reset")
    parser.add_argument("--release", type=int, default=20, help="symbols lost to the reset")
    arguments = parser.parse_args()
    if arguments.reset is not None and arguments.lead % 2:
        parser.error("a reset needs an even lead, so that it falls between symbols")

    generator = random.Random(arguments.lead)
    for lane in (int(n) for n in arguments.lanes.split(",")):
        codes = np.fromfile(arguments.scene / f"lane{lane}.sym", dtype="<u2").astype(np.int64) & 0x3FF
        idle, _ = line.encode(np.full(PAD_SYMBOLS, line.K28_5), np.ones(PAD_SYMBOLS, dtype=bool))
        codes = np.concatenate([codes, idle.astype(np.int64)])
        resets = () if arguments.reset is None else (arguments.reset,)
        result = lanes.receive(codes, 0, resets, arguments.release)
        clocks, words = lane_events(result)

        lead = [generator.getrandbits(1) for _ in range(arguments.lead)]
        bits = np.concatenate([np.array(lead, dtype=np.uint8),
                               ((codes[:, None] >> np.arange(9, -1, -1)[None, :]) & 1).astype(np.uint8).ravel()])
        if bits.size % 2:
            bits = np.append(bits, 0)
        pairs = 4 | (bits[0::2] << 1) | bits[1::2]

        # the model counts clocks from the first symbol, the lead bits shift them
        shift = (arguments.lead + 1) // 2
        end_clock = int(lanes.symbol_clock(codes.size - 1)) + shift

        directory = arguments.out / f"lane{lane}"
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / "bits.hex", "w") as handle:
            handle.write("\n".join(f"{value:x}" for value in pairs) + "\n")
        with open(directory / "expected.txt", "w") as handle:
            handle.write(f"L {arguments.latency}\n")
            handle.write(f"H {end_clock}\n")
            if arguments.reset is not None:
                # events still in the receiver when the reset comes are lost
                reset_clock = 5 * arguments.reset + shift
                handle.write(f"R {reset_clock} {5 * arguments.release}\n")
                keep = (clocks + shift + arguments.latency < reset_clock) | (clocks + shift >= reset_clock)
                clocks, words = clocks[keep], [w for w, k in zip(words, keep) if k]
            for clock, word in zip(clocks, words):
                handle.write(f"M {word:020x} {int(clock) + shift}\n")
            handle.write("C " + " ".join(str(result.stats[name]) for name in COUNTERS) + "\n")
        print(f"lane {lane}: {codes.size} symbols, {clocks.size} events, "
              + ", ".join(f"{name} {result.stats[name]}" for name in COUNTERS))


if __name__ == "__main__":
    main()
