"""Writes a vector set for the top-level testbench.

Run as ``python3 -m gtmodel.vectors --menu M.yaml --case NAME --events N
--seed S --out DIR``.
"""
import argparse
import copy
import os
import random
import sys

import numpy as np

from . import packets
from .emulator import Emulator, LinkFrame, object_arrays
from .generator import Generator
from .menu import MenuError, compile_menu, read_image, write_image

CASES = ("reference", "smoke", "lowmass", "nonnested", "cleaned", "swap", "linkerrors", "late_removals")
REJOIN_WINDOW = 15   # events after the clock returns that may still see the link as bad
FIRST_EVENT_BASE = 0x2A000000


class CaseError(Exception):
    pass


def default_swap_menu():
    here = os.path.dirname(os.path.abspath(__file__))
    return os.path.join(here, "..", "..", "tests", "cases", "menus", "swap.yaml")


def plan_case(case, generator, compiled, events):
    """Event contents and the per-link statuses of a case."""
    rng = generator.rng
    if case == "lowmass":
        body = generator.lowmass_events(compiled)
    elif case == "nonnested":
        body = generator.nonnested_events(compiled)
    elif case == "cleaned":
        body = generator.cleaned_events(compiled)
    elif case == "late_removals":
        body = mask_sensitive_events(generator, compiled.config, max(1, events // 4))
    else:
        body = []
    # directed events are spread among random ones, after a random first event
    contents = [generator.random_event()]
    while len(contents) < max(events, len(body) * 2 + 1):
        if body and rng.random() < 0.5:
            contents.append(body.pop(0))
        else:
            contents.append(generator.random_event())
    contents += body
    statuses = [["ok"] * 4 for _ in contents]
    return contents, statuses


# op of each engine's removal in the late_removals image, after the compiler
# put them in op 1
LATE_REMOVAL_OPS = (4, 3, 2, 1)


def move_removals(config):
    """Swaps each engine's removal op into the op that LATE_REMOVAL_OPS names,
    as a hand-written image may. The compiler never does this, because the
    cut array's clean context misses a mask of ops 2 to 4."""
    for engine, target in enumerate(LATE_REMOVAL_OPS):
        ops = config.ops[engine]
        source = [n for n, op in enumerate(ops) if op.removal and op.mode != 0]
        if len(source) != 1:
            raise CaseError(f"engine {engine}: {len(source)} removal ops, the late_removals case needs one")
        ops[source[0]], ops[target] = ops[target], ops[source[0]]


def mask_sensitive_events(generator, config, wanted, candidates=4000):
    """Events in which some pair condition changes when the removal masks are
    left out, so that a mask the engines lose shows in the record."""
    rng = generator.rng
    removals = [op for ops in config.ops for op in ops if op.removal and op.mode]
    bare = copy.deepcopy(config)
    for ops in bare.ops:
        for op in ops:
            if op.removal:
                op.mode = 0
    events, rows = [], []
    for _ in range(candidates):
        event = generator.random_event()
        for op in removals:
            if rng.random() < 0.5:
                generator.add_overlap(event, op.coll_a, op.coll_b)
        row = []
        for link in range(4):
            row += packets.link_objects(link, frames_for(link, 0, 0, event, "ok").words)
        events.append(event)
        rows.append(row)
    objects = object_arrays(rows)
    good = np.ones((candidates, 4), dtype=bool)
    emulator = Emulator({})
    masked, _ = emulator.conditions(config, objects, good)
    unmasked, _ = emulator.conditions(bare, objects, good)
    engine_bits = ((1 << 20) - 1) << 64
    chosen = [e for e, a, b in zip(events, masked, unmasked) if (a ^ b) & engine_bits]
    if len(chosen) < wanted:
        raise CaseError(f"{len(chosen)} of {candidates} events depend on a removal mask, {wanted} wanted")
    return chosen[:wanted]


def plan_link_errors(generator, statuses, contents):
    """CRC errors, absent packets and two clock losses with their rejoin windows."""
    rng = generator.rng
    count = len(statuses)
    losses = []
    if count >= 60:
        losses.append((rng.randrange(4), 10, 3))
        losses.append((rng.randrange(4), count // 2, 1 + rng.randrange(4)))
    quiet = {}
    for link, first, length in losses:
        for index in range(first, min(count, first + length)):
            statuses[index][link] = "lost"
        for index in range(first, min(count, first + length + REJOIN_WINDOW + 1)):
            quiet.setdefault(index, set()).add(link)
    for index in range(1, count):
        for link in range(4):
            if link in quiet.get(index, ()):
                continue
            draw = rng.random()
            if draw < 0.05:
                statuses[index][link] = "crc"
            elif draw < 0.08:
                statuses[index][link] = "absent"
    return losses


def parse_fault(text, names):
    """Comma-separated whole numbers of a fault option, one per name."""
    try:
        values = [int(v) for v in text.split(",")]
    except ValueError:
        values = []
    if len(values) != len(names):
        raise CaseError(f"'{text}': expected {','.join(names)}")
    return dict(zip(names, values))


CLOCK_STOP_FIELDS = ("link", "index", "frames", "stop_ns", "bad", "bound")
BAD_BEATS_FIELDS = ("link", "index", "beat", "count", "bad", "bound")


def plan_faults(args, statuses):
    """Clock stops and bad idle beats of one link, each followed by packets
    with a bad CRC, and the rejoins that they allow as (link, first, start,
    bound): the link may be late from index first up to event bound - 1,
    counting index start as event 1."""
    count = len(statuses)
    rejoins = []
    stops, beats = [], []
    for text in args.clock_stop or []:
        stop = parse_fault(text, CLOCK_STOP_FIELDS)
        back = stop["index"] + stop["frames"]
        if not (0 <= stop["link"] < 4 and 1 <= stop["index"] and stop["frames"] >= 1
                and 0 <= stop["stop_ns"] < 900 and stop["bad"] >= 0 and stop["bound"] >= 1
                and back + stop["bad"] + stop["bound"] < count):
            raise CaseError(f"--clock-stop {text}: out of range for {count} events")
        for index in range(stop["index"], back):
            statuses[index][stop["link"]] = "lost"
        for index in range(back, back + stop["bad"]):
            statuses[index][stop["link"]] = "crc"
        stops.append(stop)
        rejoins.append((stop["link"], back, back, stop["bound"]))
    for text in args.bad_beats or []:
        fault = parse_fault(text, BAD_BEATS_FIELDS)
        good = fault["index"] + fault["bad"]
        if not (0 <= fault["link"] < 4 and 1 <= fault["index"] and 0 <= fault["beat"]
                and fault["count"] >= 1 and fault["beat"] + fault["count"] <= 23 and fault["bad"] >= 0
                and fault["bound"] >= 1 and good + fault["bound"] < count):
            raise CaseError(f"--bad-beats {text}: out of range for {count} events")
        for index in range(fault["index"], good):
            statuses[index][fault["link"]] = "crc"
        beats.append(fault)
        rejoins.append((fault["link"], fault["index"], good, fault["bound"]))
    return stops, beats, rejoins


def plan_random_statuses(args, statuses, rejoins):
    """Bad CRCs and absent packets at random on every link, outside the
    rejoin windows."""
    rng = random.Random(7919 * args.seed + 1)
    quiet = {(link, index) for link, first, start, bound in rejoins
             for index in range(first, start + bound)}
    for index in range(1, len(statuses)):
        for link in range(4):
            if (link, index) in quiet or statuses[index][link] != "ok":
                continue
            if rng.random() * 100 >= args.present:
                statuses[index][link] = "absent"
            elif rng.random() * 100 < args.bad_crc:
                statuses[index][link] = "crc"


def frames_for(link, event_number, bx, event, status):
    words = packets.build_packet(link, event_number, bx, event[2 * link], event[2 * link + 1],
                                 bad_crc=status == "crc")
    return LinkFrame(status, words)


def write_set(args):
    compiled = compile_menu(args.menu)
    if args.case == "late_removals":
        move_removals(compiled.config)
    os.makedirs(args.out, exist_ok=True)
    generator = Generator(args.seed)
    rng = generator.rng

    # menu images, read back so that the image is what is emulated
    image1 = os.path.join(args.out, "image_bank1.txt")
    write_image(compiled, 1, image1)
    configs = {1: read_image(image1)[1]}
    swap_event = -1
    upgrade = compiled.upgrade
    contents, statuses = plan_case(args.case, generator, compiled, args.events)
    count = len(contents)
    first = FIRST_EVENT_BASE + rng.randrange(1 << 20)
    if args.case == "swap":
        second = compile_menu(args.swap_menu or default_swap_menu())
        upgrade = upgrade or second.upgrade
        image0 = os.path.join(args.out, "image_bank0.txt")
        write_image(second, 0, image0)
        configs[0] = read_image(image0)[1]
        swap_event = first + (args.swap_at if args.swap_at is not None else count // 2)
    losses = plan_link_errors(generator, statuses, contents) if args.case == "linkerrors" else []
    if not (0 <= args.bad_crc <= 100 and 0 < args.present <= 100):
        raise CaseError("--bad-crc must lie from 0 to 100 and --present above 0 up to 100")
    stops, beats, rejoins = plan_faults(args, statuses)
    if args.bad_crc > 0 or args.present < 100:
        plan_random_statuses(args, statuses, rejoins)

    # dead time windows
    deadtime = []
    if count >= 20:
        start = rng.randrange(2, count // 2)
        deadtime.append((first + start, first + start + max(2, count // 10)))

    # rejoin windows: the rejoining link's objects are made invalid there so that the
    # prescale state after the window cannot depend on the event at which it rejoins
    spans = [(link, range(start + length, min(count, start + length + REJOIN_WINDOW)))
             for link, start, length in losses]
    spans += [(link, range(first_index, start + bound - 1))
              for link, first_index, start, bound in rejoins if start + bound - 1 > first_index]
    windows = []
    for link, span in spans:
        window = list(span)
        for index in window:
            for side in (2 * link, 2 * link + 1):
                contents[index][side] = [w & ~1 for w in contents[index][side]]
        windows.append((link, window))

    events = []
    for index, event in enumerate(contents):
        number = first + index
        bx = (index % 99) * 36
        events.append([frames_for(link, number, bx, event, statuses[index][link])
                       for link in range(4)])
    banks = [0 if swap_event >= 0 and first + i >= swap_event else 1 for i in range(count)]
    dead = [any(lo <= first + i <= hi for lo, hi in deadtime) for i in range(count)]

    emulator = Emulator(configs)
    results = emulator.evaluate(events, banks)
    records, _ = emulator.decide(results, dead)
    alternates = {}
    for link, window in windows:
        alternates.update(rejoin_alternates(emulator, events, banks, dead, results, records,
                                            link, window))

    with open(os.path.join(args.out, "case.txt"), "w") as out:
        out.write(f"events {count}\n")
        out.write(f"first_event {first}\n")
        out.write(f"swap_event {swap_event}\n")
        for link, start, length in losses:
            out.write(f"clock_loss {link} {first + start} {length}\n")
        for stop in stops:
            out.write(f"clock_loss {stop['link']} {first + stop['index']} {stop['frames']} {stop['stop_ns']}\n")
        for fault in beats:
            out.write(f"bad_beats {fault['link']} {first + fault['index']} {fault['beat']} {fault['count']}\n")
        for link, first_index, start, bound in rejoins:
            out.write(f"rejoin {link} {first + first_index} {first + start} {bound}\n")
        for lo, hi in deadtime:
            out.write(f"deadtime {lo} {hi}\n")
        out.write(f"upgrade {int(upgrade)}\n")
        out.write(f"mask_not_ready {int(all(r >> 28 & 1 for r in records))}\n")
    for link in range(4):
        with open(os.path.join(args.out, f"link{link}.txt"), "w") as out:
            for index, frames in enumerate(events):
                frame = frames[link]
                words = " ".join(f"{w:016x}" for w in frame.words)
                out.write(f"{first + index} {frame.status} {words}\n")
    with open(os.path.join(args.out, "records.txt"), "w") as out:
        for index, record in enumerate(records):
            line = f"{first + index} {record:096x}"
            if index in alternates:
                line += f" {alternates[index]:096x}"
            out.write(line + "\n")
    return compiled, results, records


def rejoin_alternates(emulator, events, banks, dead, results, records, link, window):
    """Records with the rejoining link still bad, checked to leave later records unchanged."""
    altered = []
    for index in window:
        frames = list(events[index])
        frames[link] = LinkFrame("lost", frames[link].words)
        altered.append(frames)
    alt_results = emulator.evaluate(events[:window[0]] + altered, banks[:window[-1] + 1])
    alt_results = alt_results[window[0]:]
    alternates = {}
    end = window[-1] + 1
    for switch in range(len(window) + 1):
        mixed = results[:window[0]] + alt_results[:switch] + results[window[0] + switch:]
        variant, _ = emulator.decide(mixed, dead)
        if variant[end:] != records[end:]:
            raise CaseError(f"link {link}: records after the rejoin window depend on when the "
                            f"link rejoins (switch after {switch} events)")
        for offset, index in enumerate(window):
            if offset < switch:
                alternates.setdefault(index, variant[index])
                if variant[index] != alternates[index]:
                    raise CaseError(f"link {link}: the record of event index {index} with the "
                                    f"link still bad depends on when it rejoins")
            elif variant[index] != records[index]:
                raise CaseError(f"link {link}: the record of event index {index} after the "
                                f"rejoin depends on when it rejoined")
    return alternates


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m gtmodel.vectors")
    parser.add_argument("--menu", required=True)
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--events", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap-menu", help="menu for bank 0 in the swap case")
    parser.add_argument("--swap-at", type=int, help="index of the first bank-0 event")
    parser.add_argument("--bad-crc", type=float, default=0.0,
                        help="percent of packets on every link with a bad CRC, at random")
    parser.add_argument("--present", type=float, default=100.0,
                        help="percent of events in which every link sends a packet")
    parser.add_argument("--clock-stop", action="append", metavar=",".join(CLOCK_STOP_FIELDS).upper(),
                        help="a clock stop, its bad CRCs after the return and its rejoin bound")
    parser.add_argument("--bad-beats", action="append", metavar=",".join(BAD_BEATS_FIELDS).upper(),
                        help="bad idle beats, the bad CRCs from that frame on and the rejoin bound")
    args = parser.parse_args(argv)
    try:
        compiled, results, records = write_set(args)
    except (MenuError, CaseError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    fired = sum(1 for r in records if r >> 47 & 1)
    print(f"{args.case}: {len(records)} events, final-OR in {fired}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
