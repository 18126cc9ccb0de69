#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pcu_model import packet, scenes, stream  # noqa: E402

KINDS = ["terrain", "cloud", "dark", "saturated", "random"]


# FRAMES

def frame_plan(seed, count, fixed=None):
    """Mask, length and scene of each frame. Lengths run from one period to a few chunks,
    and frame 3 has none, as a frame cut before its first period, unless `fixed` gives one
    (mask, periods, kind) for every frame."""
    if fixed is not None:
        return [fixed] * count
    rng = np.random.default_rng(seed)
    plan = []
    for index in range(count):
        mask = int(rng.integers(1, 16))
        if index % 7 == 3:
            periods = int(rng.integers(1, 8))
            if index == 3:
                periods = 0
        else:
            periods = int(rng.integers(8, 1400))
        plan.append((mask, periods, KINDS[index % len(KINDS)]))
    return plan


def build_frames(seed, count, fixed=None):
    frames = []
    for index, (mask, periods, kind) in enumerate(frame_plan(seed, count, fixed)):
        links = scenes.make_scene(kind, mask, max(periods, 1), seed=seed, frame=index)
        frames.append(stream.build_frame(links, mask, periods, sequence=index))
    return frames


def write_frames(path, seed, count, fixed=None):
    frames = build_frames(seed, count, fixed)
    with open(path, "w") as out:
        for index, frame in enumerate(frames):
            words = stream.fifo_words(frame.bits)
            out.write(f"frame {index} {len(words)}\n")
            for word in words:
                out.write(f"{word:016x}\n")
    packets = sum(f.bits.size for f in frames) // packet.PAYLOAD_BITS
    print(f"frames: {count} frames, {packets} packets, seed {seed}, written to {path}")


# RECEIVED STREAM

def read_segments(path):
    """Link words of each lock of the mass memory, split at its '#' lines."""
    segments = [[]]
    with open(path) as received:
        for line in received:
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                if segments[-1]:
                    segments.append([])
                continue
            segments[-1].append(int(line, 16))
    return [s for s in segments if s]


def check(path, seed, count, expect_all, allow_cut, fixed=None):
    expected = {index: frame for index, frame in enumerate(build_frames(seed, count, fixed))}
    plan = frame_plan(seed, count, fixed)
    decoded = []
    cut = 0
    for number, words in enumerate(read_segments(path)):
        result = packet.depacketize(words)
        starts = result.frame_starts + [result.bits.size]
        if result.frame_starts and result.frame_starts[0] != 0:
            cut += 1   # the segment starts inside a frame
        for first, end in zip(starts[:-1], starts[1:]):
            try:
                frames = stream.decode_stream(result.bits[first:end], [0])
            except stream.StreamError as error:
                cut += 1
                print(f"segment {number}: frame at bit {first} does not decode ({error})")
                continue
            decoded.extend(frames)
    failures = []
    for frame in decoded:
        reference = expected.get(frame.sequence)
        if reference is None:
            failures.append(f"frame sequence {frame.sequence} was never sent")
            continue
        mask, periods, kind = plan[frame.sequence]
        links = scenes.make_scene(kind, mask, max(periods, 1), seed=seed, frame=frame.sequence)
        links = {link: samples[:periods] for link, samples in links.items()}
        if not frame.crc_ok or frame.crc != reference.crc:
            failures.append(f"frame {frame.sequence}: CRC {frame.crc:08x}, expected {reference.crc:08x}")
        for link, samples in links.items():
            if not np.array_equal(frame.links[link], samples):
                failures.append(f"frame {frame.sequence}: link {link} samples differ")
    sequences = [f.sequence for f in decoded]
    if sequences != sorted(sequences) or len(set(sequences)) != len(sequences):
        failures.append(f"frames out of order or repeated: {sequences}")
    if expect_all and sequences != list(range(count)):
        failures.append(f"frames received {sequences}, expected 0 to {count - 1}")
    if cut > allow_cut:
        failures.append(f"{cut} frames cut, at most {allow_cut} allowed")
    for failure in failures:
        print("FAIL " + failure)
    print(f"check: {len(decoded)} frames decoded and compared, {cut} cut")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("write")
    make.add_argument("path")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--count", type=int, default=20)
    make.add_argument("--fixed", nargs=3, metavar=("MASK", "PERIODS", "KIND"),
                      help="the same mask, length and scene for every frame")
    test = sub.add_parser("check")
    test.add_argument("path")
    test.add_argument("--seed", type=int, default=1)
    test.add_argument("--count", type=int, default=20)
    test.add_argument("--expect-all", action="store_true")
    test.add_argument("--allow-cut", type=int, default=0)
    test.add_argument("--fixed", nargs=3, metavar=("MASK", "PERIODS", "KIND"))
    args = parser.parse_args()
    fixed = None
    if args.fixed:
        fixed = (int(args.fixed[0], 0), int(args.fixed[1]), args.fixed[2])
        if fixed[2] not in KINDS:
            parser.error(f"unknown scene {fixed[2]}")
    if args.command == "write":
        write_frames(args.path, args.seed, args.count, fixed)
        return 0
    ok = check(args.path, args.seed, args.count, args.expect_all, args.allow_cut, fixed)
    print("PASS stream check" if ok else "FAIL stream check")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
