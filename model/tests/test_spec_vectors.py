"""Vector sets written by gtmodel.vectors, checked against doc/model.rst and doc/formats.rst."""
import os

import pytest

from conftest import MENUS, bits_of, crc32_mpeg2, record_fields
from gtmodel import menu, vectors
from gtmodel.emulator import Emulator, LinkFrame

REJOIN_WINDOW = 15
STATUSES = {"ok", "crc", "absent", "lost"}


def write(tmp_path_factory, case, events, seed, options=()):
    out = tmp_path_factory.mktemp(case)
    code = vectors.main(["--menu", os.path.join(MENUS, "reference.yaml"), "--case", case,
                         "--events", str(events), "--seed", str(seed), "--out", str(out), *options])
    assert code == 0
    return out


def read_case(out):
    case = {"clock_loss": [], "deadtime": [], "bad_beats": [], "rejoin": []}
    for line in (out / "case.txt").read_text().splitlines():
        key, *values = line.split()
        values = [int(v) for v in values]
        if key in ("clock_loss", "deadtime", "bad_beats", "rejoin"):
            case[key].append(values)
        else:
            assert len(values) == 1, line
            case[key] = values[0]
    return case


def read_links(out, count):
    links = []
    for link in range(4):
        lines = (out / f"link{link}.txt").read_text().splitlines()
        assert len(lines) == count
        rows = []
        for line in lines:
            fields = line.split()
            assert len(fields) == 28 and fields[1] in STATUSES, line[:40]
            assert all(len(w) == 16 for w in fields[2:])
            rows.append((int(fields[0]), fields[1], [int(w, 16) for w in fields[2:]]))
        links.append(rows)
    return links


def read_records(out, count):
    lines = (out / "records.txt").read_text().splitlines()
    assert len(lines) == count
    rows = []
    for line in lines:
        fields = line.split()
        assert len(fields) in (2, 3) and all(len(r) == 96 for r in fields[1:])
        rows.append((int(fields[0]), [int(r, 16) for r in fields[1:]]))
    return rows


@pytest.fixture(scope="module")
def linkerrors(tmp_path_factory):
    return write(tmp_path_factory, "linkerrors", 80, 5)


def test_files_present(linkerrors):
    names = {"case.txt", "image_bank1.txt", "records.txt"} | {f"link{n}.txt" for n in range(4)}
    assert names <= set(os.listdir(linkerrors))
    assert "image_bank0.txt" not in os.listdir(linkerrors)


def test_link_files(linkerrors):
    case = read_case(linkerrors)
    count, first = case["events"], case["first_event"]
    assert count == 80 and case["swap_event"] == -1 and case["upgrade"] == 0
    links = read_links(linkerrors, count)
    seen = set()
    for link, rows in enumerate(links):
        for index, (number, status, words) in enumerate(rows):
            assert number == first + index
            seen.add(status)
            if status not in ("ok", "crc"):
                continue
            header, trailer = words[0], words[25]
            assert header >> 56 == 0x5C and header >> 54 & 3 == link
            assert header >> 36 & 0xFFF == 36 * (index % 99)
            assert header & 0xFFFFFFFF == number and trailer >> 32 == number
            covered = [b for w in words[:25] for b in bits_of(w, 64)] + bits_of(trailer >> 32, 32)
            crc_right = crc32_mpeg2(covered) == trailer & 0xFFFFFFFF
            assert crc_right == (status == "ok"), (link, number, status)
    assert {"ok", "crc", "absent", "lost"} <= seen


def test_clock_losses_are_lost_frames(linkerrors):
    case = read_case(linkerrors)
    links = read_links(linkerrors, case["events"])
    assert case["clock_loss"]
    for link, start, length in case["clock_loss"]:
        statuses = {number: status for number, status, _ in links[link]}
        assert all(statuses[n] == "lost" for n in range(start, start + length))


def test_records_parse_and_check(linkerrors):
    case = read_case(linkerrors)
    count, first = case["events"], case["first_event"]
    dead = {n for lo, hi in case["deadtime"] for n in range(lo, hi + 1)}
    windows = {}
    for link, start, length in case["clock_loss"]:
        for n in range(start + length, start + length + REJOIN_WINDOW):
            windows.setdefault(n, set()).add(link)
    lost = {(link, n) for link, start, length in case["clock_loss"]
            for n in range(start, start + length)}

    alternates = 0
    for index, (number, versions) in enumerate(read_records(linkerrors, count)):
        assert number == first + index
        for record in versions:
            fields = record_fields(record)
            assert fields["crc_ok"] and fields["marker"] == 0xA5
            assert fields["acquired"] == 1 and fields["event"] == number
            assert fields["bank"] == 1 and fields["mask_not_ready"] == 0
            assert fields["zero"] == 0 and fields["pad"] == 0
            assert fields["dead"] == int(number in dead)
            assert fields["final_or"] == int(bool(fields["algorithms"]))
            for link in range(4):
                if (link, number) in lost:
                    assert fields["late"][link] == 1 and fields["good"][link] == 0
        if len(versions) == 2:
            alternates += 1
            assert number in windows, f"ALT outside a rejoin window at {number}"
            main, alt = (record_fields(r) for r in versions)
            assert main != alt
            assert any(alt["good"][l] == 0 and alt["late"][l] == 1 for l in windows[number])
    assert alternates > 0


def test_records_follow_from_the_files(linkerrors):
    case = read_case(linkerrors)
    count = case["events"]
    bank, config = menu.read_image(str(linkerrors / "image_bank1.txt"))
    assert bank == 1
    links = read_links(linkerrors, count)
    events = [[LinkFrame(links[l][i][1], links[l][i][2]) for l in range(4)] for i in range(count)]
    dead = {n for lo, hi in case["deadtime"] for n in range(lo, hi + 1)}
    emulator = Emulator({1: config})
    results = emulator.evaluate(events, [1] * count)
    predicted, _ = emulator.decide(results, [case["first_event"] + i in dead
                                             for i in range(count)])
    assert predicted == [versions[0] for _, versions in read_records(linkerrors, count)]


def test_swap_set(tmp_path_factory):
    out = write(tmp_path_factory, "swap", 24, 3)
    assert (out / "image_bank0.txt").exists() and (out / "image_bank1.txt").exists()
    case = read_case(out)
    assert case["swap_event"] == case["first_event"] + case["events"] // 2
    rows = read_records(out, case["events"])
    assert all(len(versions) == 1 for _, versions in rows)
    for number, versions in rows:
        fields = record_fields(versions[0])
        assert fields["crc_ok"]
        assert fields["bank"] == (0 if number >= case["swap_event"] else 1)
    assert menu.read_image(str(out / "image_bank0.txt"))[0] == 0


def test_late_removals_image(tmp_path_factory):
    # removals in ops 4, 3, 2 and 1 of engines 0 to 3, every record flagged
    out = write(tmp_path_factory, "late_removals", 60, 15)
    bank, config = menu.read_image(str(out / "image_bank1.txt"))
    placed = [[n for n, op in enumerate(ops) if op.removal and op.mode] for ops in config.ops]
    assert placed == [[4], [3], [2], [1]]
    records = read_records(out, 60)
    assert all(record_fields(r[0])["mask_not_ready"] for _, r in records)


def test_late_removals_events_depend_on_masks():
    compiled = menu.compile_menu(os.path.join(MENUS, "reference.yaml"))
    vectors.move_removals(compiled.config)
    chosen = vectors.mask_sensitive_events(vectors.Generator(15), compiled.config, 10)
    assert len(chosen) == 10
    with pytest.raises(vectors.CaseError):
        vectors.mask_sensitive_events(vectors.Generator(15), compiled.config, 10, candidates=1)


def test_clock_stop_and_bad_beats(tmp_path_factory):
    out = write(tmp_path_factory, "reference", 40, 3,
                ["--clock-stop", "3,5,4,40,5,4", "--bad-beats", "2,20,9,5,3,16"])
    case = read_case(out)
    first = case["first_event"]
    assert case["clock_loss"] == [[3, first + 5, 4, 40]]
    assert case["bad_beats"] == [[2, first + 20, 9, 5]]
    assert case["rejoin"] == [[3, first + 9, first + 9, 4], [2, first + 20, first + 23, 16]]

    links = read_links(out, 40)
    for link in range(4):
        for index, (_, status, _) in enumerate(links[link]):
            if link == 3:
                want = "lost" if 5 <= index < 9 else "crc" if 9 <= index < 14 else "ok"
            elif link == 2:
                want = "crc" if 20 <= index < 23 else "ok"
            else:
                want = "ok"
            assert status == want, (link, index)

    # ALT only before the bound event, with that link late
    windows = {index: 3 for index in range(9, 12)} | {index: 2 for index in range(20, 38)}
    for index, (number, versions) in enumerate(read_records(out, 40)):
        assert (len(versions) == 2) == (index in windows), index
        if len(versions) == 2:
            alt = record_fields(versions[1])
            assert alt["late"][windows[index]] == 1 and alt["good"][windows[index]] == 0


def test_random_bad_crc_and_absent_packets(tmp_path_factory):
    out = write(tmp_path_factory, "reference", 200, 4, ["--bad-crc", "25", "--present", "80"])
    links = read_links(out, 200)
    statuses = [status for rows in links for _, status, _ in rows[1:]]
    assert all(rows[0][1] == "ok" for rows in links)
    absent = statuses.count("absent") / len(statuses)
    bad = statuses.count("crc") / (len(statuses) - statuses.count("absent"))
    assert 0.15 < absent < 0.25 and 0.2 < bad < 0.3
    assert set(statuses) == {"ok", "crc", "absent"}


def test_fault_option_out_of_range(tmp_path_factory):
    out = tmp_path_factory.mktemp("range")
    base = ["--menu", os.path.join(MENUS, "reference.yaml"), "--case", "reference",
            "--events", "20", "--seed", "3", "--out", str(out)]
    assert vectors.main(base + ["--clock-stop", "3,5,4,40,5"]) == 1
    assert vectors.main(base + ["--clock-stop", "3,5,4,40,5,16"]) == 1
    assert vectors.main(base + ["--bad-beats", "3,5,20,4,3,4"]) == 1
    assert vectors.main(base + ["--bad-crc", "101"]) == 1
