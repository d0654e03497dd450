#!/usr/bin/env python3
"""Gives one packet of a vector set another event number, with a good CRC,
and writes the model's records for the changed set."""
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from gtmodel import packets  # noqa: E402
from gtmodel.emulator import Emulator, LinkFrame  # noqa: E402
from gtmodel.menu import read_image  # noqa: E402


def read_case(path):
    first, deadtime = None, []
    for line in open(path):
        words = line.split()
        if words and words[0] == "first_event":
            first = int(words[1])
        elif words and words[0] == "deadtime":
            deadtime.append((int(words[1]), int(words[2])))
        elif words and words[0] == "clock_loss":
            raise SystemExit("renumber: sets with clock losses are not supported")
        elif words and words[0] == "swap_event" and int(words[1]) >= 0:
            raise SystemExit("renumber: sets with a bank swap are not supported")
    return first, deadtime


def read_link(path):
    frames = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        frames.append((int(words[0]), LinkFrame(words[1], [int(w, 16) for w in words[2:]])))
    return frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--link", type=int, required=True)
    parser.add_argument("--index", type=int, required=True)
    parser.add_argument("--offset", type=int, required=True)
    args = parser.parse_args()

    first, deadtime = read_case(os.path.join(args.directory, "case.txt"))
    links = [read_link(os.path.join(args.directory, f"link{n}.txt")) for n in range(4)]
    count = len(links[0])

    # header and trailer numbers changed, CRC formed again
    number, frame = links[args.link][args.index]
    if frame.status != "ok":
        raise SystemExit(f"renumber: link {args.link} event index {args.index} is '{frame.status}'")
    words = list(frame.words)
    moved = (number + args.offset) & 0xFFFFFFFF
    words[0] = words[0] & ~0xFFFFFFFF | moved
    words[25] = moved << 32
    words[25] |= packets.packet_crc(words)
    links[args.link][args.index] = (number, LinkFrame("ok", words))

    # records of the changed set
    configs = {1: read_image(os.path.join(args.directory, "image_bank1.txt"))[1]}
    events = [[links[n][i][1] for n in range(4)] for i in range(count)]
    dead = [any(lo <= first + i <= hi for lo, hi in deadtime) for i in range(count)]
    emulator = Emulator(configs)
    records, _ = emulator.decide(emulator.evaluate(events, [1] * count), dead)

    record = records[args.index]
    good = record >> 34 & 0xF
    print(f"event index {args.index}: link {args.link} sends {moved}, record event {record >> 344 & 0xFFFFFFFF}, "
          f"acquired {record >> 27 & 1}, good {good:04b}")
    if good & (1 << args.link) or not record >> 27 & 1:
        raise SystemExit("renumber: the changed packet did not make its link bad in an acquired event")

    with open(os.path.join(args.directory, f"link{args.link}.txt"), "w") as out:
        for number, frame in links[args.link]:
            out.write(f"{number} {frame.status} {' '.join(f'{w:016x}' for w in frame.words)}\n")
    with open(os.path.join(args.directory, "records.txt"), "w") as out:
        for index, record in enumerate(records):
            out.write(f"{first + index} {record:096x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
