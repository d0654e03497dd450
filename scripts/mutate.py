#!/usr/bin/env python3
"""Planted faults: draw rows into tests/mutations/faults.tsv and check that every one is caught."""

import argparse
import concurrent.futures
import glob
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests/mutations/faults.tsv"
WORK = ROOT / "build/mutation"
COLUMNS = ["row", "file", "anchor", "occurrence", "context", "operator", "site", "fault", "check", "status", "note"]
COPY_IGNORE = shutil.ignore_patterns("build", ".git", "runs", "__pycache__")
TIMEOUT = 900

sys.path.insert(0, str(ROOT / "scripts"))
from check_constraints import CHECKED_OPTIONS  # noqa: E402

# checks, each run from the top of a tree
CHECKS = {
    "engine": (["make", "-f", "tests/unit/engine/Makefile", "test"], ["build/engine/obj"]),
    "cuts": (["make", "-C", "tests/unit/cuts", "test"], []),
    "link": (["make", "-C", "tests/unit/link", "test"], []),
    "output": (["make", "-C", "tests/unit/output", "test"], ["build/output/tb_output", "build/output/tb_machine"]),
    "clocks": (["make", "clocks"], []),
    "smoke": (["make", "-C", "tests/tb", "smoke"], []),
    "constraints": (["python3", "scripts/check_constraints.py"], []),
}

# The top-level testbench takes minutes to build, so the files that only it
# covers are drawn from with --files and left out of the default pool.
FILE_CHECKS = {
    "rtl/pair_lane.sv": "engine",
    "rtl/pair_engine.sv": "engine",
    "rtl/engine_mult.sv": "engine",
    "rtl/engine_rom.sv": "engine",
    "rtl/cut_unit.sv": "cuts",
    "rtl/cut_chain.sv": "cuts",
    "rtl/cut_array.sv": "cuts",
    "rtl/link_fifo.sv": "link",
    "rtl/link_align.sv": "link",
    "rtl/link_deframe.sv": "link",
    "rtl/link_rx.sv": "link",
    "rtl/algo_lane.sv": "output",
    "rtl/algo_unit.sv": "output",
    "rtl/out_link.sv": "output",
    "rtl/out_reg_bridge.sv": "output",
    "rtl/machine_timing.sv": "output",
    "rtl/gt_clocks.sv": "clocks",
    "rtl/sync_reset.sv": "clocks",
    "rtl/gt_core.sv": "smoke",
    "rtl/object_store.sv": "smoke",
    "rtl/gt_top.sv": "smoke",
    "rtl/host_port.sv": "smoke",
    "rtl/reg_decode.sv": "smoke",
    "constraints/gt.lpf": "constraints",
    "Makefile": "constraints",
}
FILE_CHECKS.update({name: "constraints" for name in glob.glob("scripts/*.tcl", root_dir=ROOT)})
FILE_CHECKS.update({name: "constraints" for name in glob.glob("scripts/*.mk", root_dir=ROOT)})
DEFAULT_POOLS = {
    "rtl": [name for name, check in FILE_CHECKS.items() if name.startswith("rtl/") and check != "smoke"],
    "flow": ["constraints/gt.lpf", "Makefile"] + [
        name for name in sorted(glob.glob("scripts/*", root_dir=ROOT))
        if name.endswith((".tcl", ".mk"))],
}


class AnchorError(Exception):
    pass


# comments blanked to spaces, so columns still line up with the file
def code_lines(text, kind):
    lines = text.split("\n")
    result = []
    in_block = False
    for line in lines:
        chars = list(line)
        i = 0
        in_string = False
        while i < len(chars):
            if in_block:
                if line.startswith("*/", i):
                    chars[i] = chars[i + 1] = " "
                    in_block = False
                    i += 2
                    continue
                chars[i] = " "
                i += 1
                continue
            if chars[i] == '"':
                in_string = not in_string
            elif not in_string and kind == "sv" and line.startswith("/*", i):
                chars[i] = chars[i + 1] = " "
                in_block = True
                i += 2
                continue
            elif not in_string and ((kind == "sv" and line.startswith("//", i)) or (kind == "hash" and chars[i] == "#")):
                for j in range(i, len(chars)):
                    chars[j] = " "
                break
            i += 1
        result.append("".join(chars))
    return result


def file_kind(name):
    return "sv" if name.endswith((".sv", ".v")) else "hash"


def normalize(code):
    return " ".join(code.split())


def in_string(code, position):
    return code[:position].count('"') % 2 == 1


def matching_paren(code, start):
    depth = 0
    for i in range(start, len(code)):
        if code[i] in "([{":
            depth += 1
        elif code[i] in ")]}":
            depth -= 1
            if depth == 0:
                return i
    return None


def paren_depth(code, position):
    depth = 0
    for char in code[:position]:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
    return depth


def in_range_select(code, position):
    opened = []
    for i, char in enumerate(code[:position]):
        if char == "[":
            opened.append(i)
        elif char == "]" and opened:
            opened.pop()
    if not opened:
        return False
    close = code.find("]", position)
    inner = code[opened[-1]:close if close >= 0 else len(code)]
    return ":" in inner


# operators: each returns (start, end, replacement, description) edits on one line

def op_invert_condition(lines, index):
    code = lines[index]
    sites = []
    for match in re.finditer(r"\b(if|while)\s*\(", code):
        open_at = match.end() - 1
        close_at = matching_paren(code, open_at)
        if close_at is None or in_string(code, open_at):
            continue
        condition = code[open_at + 1:close_at]
        sites.append((open_at, close_at + 1, f"(!({condition}))", f"{match.group(1)} condition inverted"))
    return sites


RELATIONAL = re.compile(r"<<<|>>>|<<=|>>=|<<|>>|<->|->|=>|==|!=|<=|>=|<|>")
RELATIONAL_SWAP = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}


def op_swap_lt_le(lines, index):
    code = lines[index]
    sites = []
    for match in RELATIONAL.finditer(code):
        token = match.group()
        if token not in RELATIONAL_SWAP or in_string(code, match.start()):
            continue
        # a "<=" outside parentheses is a nonblocking assignment
        if token == "<=" and paren_depth(code, match.start()) <= 0:
            continue
        sites.append((match.start(), match.end(), RELATIONAL_SWAP[token], f"`{token}` to `{RELATIONAL_SWAP[token]}`"))
    return sites


NUMBER = re.compile(r"(?<![\w$'.#])(?:(\d+)\s*)?'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)\b|(?<![\w$'.#])(\d+)(?![\w'.])")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


def op_constant_by_one(lines, index):
    code = lines[index]
    if code.lstrip().startswith("`"):
        return []
    sites = []
    for match in NUMBER.finditer(code):
        if in_string(code, match.start()) or in_range_select(code, match.start()):
            continue
        if match.group(5) is not None:
            value = int(match.group(5))
            new = value + 1
            sites.append((match.start(), match.end(), str(new), f"{value} to {new}"))
            continue
        width, signed, base, digits = match.group(1), match.group(2), match.group(3), match.group(4)
        radix = BASES[base.lower()]
        value = int(digits.replace("_", ""), radix)
        new = value + 1
        if width is not None and new >= 1 << int(width):
            new = value - 1
        if radix == 2:
            text = format(new, "b").zfill(len(digits.replace("_", "")))
        elif radix == 8:
            text = format(new, "o")
        elif radix == 16:
            text = format(new, "x").zfill(len(digits.replace("_", "")))
        else:
            text = str(new)
        literal = f"{width or ''}'{signed}{base}{text}"
        sites.append((match.start(), match.end(), literal, f"{match.group().replace(' ', '')} to {literal}"))
    return sites


def op_swap_and_or(lines, index):
    code = lines[index]
    sites = []
    for match in re.finditer(r"&&|\|\|", code):
        if in_string(code, match.start()):
            continue
        new = "||" if match.group() == "&&" else "&&"
        sites.append((match.start(), match.end(), new, f"`{match.group()}` to `{new}`"))
    return sites


OPERAND = re.compile(r"[\w$']+(?:(?:::|\.)\w+)*")


def op_drop_sum_term(lines, index):
    code = lines[index]
    sites = []
    for match in re.finditer(r"\+", code):
        at = match.start()
        if in_string(code, at) or code[at - 1:at] in "+[" or code[at + 1:at + 2] in "+=:":
            continue
        before = code[:at].rstrip()
        if not before or not (before[-1].isalnum() or before[-1] in ")]_'"):
            continue
        start = at + 1
        while start < len(code) and code[start] == " ":
            start += 1
        if start >= len(code):
            continue
        if code[start] == "(":
            end = matching_paren(code, start)
            if end is None:
                continue
            end += 1
        else:
            operand = OPERAND.match(code, start)
            if operand is None:
                continue
            end = operand.end()
        while end < len(code) and code[end] in "[(":
            close = matching_paren(code, end)
            if close is None:
                break
            end = close + 1
        cut_from = len(before)
        term = code[start:end]
        sites.append((cut_from, end, "", f"term `+ {term}` dropped"))
    return sites


ASSIGNMENT = re.compile(r"^(\s*(?:assign\s+)?)([\w$.\[\]:+\-' ]+?|\{[^;]*?\})\s*(<=|=)\s*(.+?)\s*;\s*$")
DECLARATION = re.compile(r"^\s*(logic|wire|reg|bit|int|integer|localparam|parameter|genvar|input|output|inout|"
                         r"typedef|automatic|static|const|for|return)\b")


def op_stuck_at(lines, index):
    code = lines[index]
    if DECLARATION.match(code) or "(" in code.split("=")[0]:
        return []
    match = ASSIGNMENT.match(code)
    if match is None or in_string(code, match.start(4)):
        return []
    expression = match.group(4).replace(" ", "")
    sites = []
    for level in ("0", "1"):
        if expression in (f"'{level}", f"1'b{level}", level):
            continue
        sites.append((match.start(4), match.end(4), f"'{level}", f"stuck at {level}"))
    return sites


def op_change_frequency(lines, index):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([0-9.]+)(\s*MHZ)", lines[index], re.IGNORECASE)
    if match is None:
        return []
    value = float(match.group(2))
    new = f"{value + 1:g}"
    return [(match.start(2), match.end(2), new, f"{match.group(2)} MHz to {new} MHz")]


def op_drop_locate(lines, index):
    code = lines[index]
    if not re.match(r"\s*LOCATE\s+COMP\b", code):
        return []
    return [(0, len(code.rstrip()), "", "LOCATE line dropped")]


IO_TYPE_SWAP = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def op_change_io_type(lines, index):
    match = re.search(r"IO_TYPE=(\w+)", lines[index])
    if match is None or match.group(1) not in IO_TYPE_SWAP:
        return []
    new = IO_TYPE_SWAP[match.group(1)]
    return [(match.start(1), match.end(1), new, f"{match.group(1)} to {new}")]


def makefile_assignment(lines, index):
    start = index
    while start > 0 and lines[start - 1].rstrip().endswith("\\"):
        start -= 1
    match = re.match(r"^([A-Z_]+)\s*[:?]?=", lines[start])
    return match.group(1) if match else None


def op_drop_clock(lines, index):
    code = lines[index]
    sites = []
    if makefile_assignment(lines, index) == "CLOCKS":
        body_from = code.index("=") + 1 if re.match(r"^CLOCKS\s*[:?]?=", code) else 0
        for match in re.finditer(r"\S+", code[body_from:]):
            if match.group() == "\\":
                continue
            start, end = body_from + match.start(), body_from + match.end()
            sites.append((start, end, "", f"clock {match.group()} dropped from CLOCKS"))
    for match in re.finditer(r"\s*--clock\s+(?!,)([^\s;]+)", code):
        sites.append((match.start(), match.end(), "", f"--clock {match.group(1)} dropped"))
    return sites


def op_drop_option(lines, index):
    code = lines[index]
    sites = []
    for option in CHECKED_OPTIONS:
        at = code.find(option)
        if at < 0:
            continue
        start = at
        while start > 0 and code[start - 1] == " ":
            start -= 1
        sites.append((start, at + len(option), "", f"option {option} removed"))
    return sites


RTL_OPERATORS = {
    "invert_condition": op_invert_condition,
    "swap_lt_le": op_swap_lt_le,
    "constant_by_one": op_constant_by_one,
    "swap_and_or": op_swap_and_or,
    "drop_sum_term": op_drop_sum_term,
    "stuck_at": op_stuck_at,
}
LPF_OPERATORS = {
    "change_frequency": op_change_frequency,
    "drop_locate": op_drop_locate,
    "change_io_type": op_change_io_type,
}
FLOW_OPERATORS = {
    "drop_clock": op_drop_clock,
    "drop_option": op_drop_option,
}
OPERATORS = {**RTL_OPERATORS, **LPF_OPERATORS, **FLOW_OPERATORS}


def operators_for(name):
    if name.endswith(".sv"):
        return RTL_OPERATORS
    if name.endswith(".lpf"):
        return LPF_OPERATORS
    return FLOW_OPERATORS


# table

def read_table(path):
    rows = []
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "row":
            continue
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_rows(path, rows, header):
    with open(path, "a") as handle:
        if header:
            handle.write("# Planted faults, appended by scripts/mutate.py draw. Rows are never rewritten by it.\n")
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")


def context_hash(code, index):
    before = next((normalize(code[i]) for i in range(index - 1, -1, -1) if normalize(code[i])), "")
    after = next((normalize(code[i]) for i in range(index + 1, len(code)) if normalize(code[i])), "")
    return hashlib.sha1(f"{before}\n{after}".encode()).hexdigest()[:10]


def resolve(row, tree):
    path = tree / row["file"]
    if not path.is_file():
        raise AnchorError(f"row {row['row']}: {row['file']} no longer exists")
    code = code_lines(path.read_text(), file_kind(row["file"]))
    operator = OPERATORS[row["operator"]]
    site = int(row["site"])

    texts = [index for index, line in enumerate(code) if normalize(line) == row["anchor"]]
    if len(texts) == 1:
        return texts[0], code, "text"
    if len(texts) > 1:
        by_context = [index for index in texts if context_hash(code, index) == row["context"]]
        if len(by_context) == 1:
            return by_context[0], code, "text and context"
        occurrence = int(row["occurrence"])
        if occurrence < len(texts):
            return texts[occurrence], code, "text and occurrence"
        raise AnchorError(f"row {row['row']}: anchor text occurs {len(texts)} times and none is occurrence "
                          f"{occurrence} in {row['file']}")

    by_context = [index for index, line in enumerate(code)
                  if normalize(line) and context_hash(code, index) == row["context"]
                  and len(operator(code, index)) > site]
    if len(by_context) == 1:
        return by_context[0], code, "context"
    raise AnchorError(f"row {row['row']}: anchor '{row['anchor']}' no longer matches a line of {row['file']}")


def apply(row, tree):
    index, code, how = resolve(row, tree)
    path = tree / row["file"]
    lines = path.read_text().split("\n")
    sites = OPERATORS[row["operator"]](code, index)
    site = int(row["site"])
    if site >= len(sites):
        raise AnchorError(f"row {row['row']}: line {index + 1} of {row['file']} has no site {site} "
                          f"for {row['operator']}")
    start, end, replacement, _ = sites[site]
    before = lines[index]
    lines[index] = before[:start] + replacement + before[end:]
    path.write_text("\n".join(lines))
    return index + 1, before.strip(), lines[index].strip(), how


# draw

def candidates(name):
    path = ROOT / name
    code = code_lines(path.read_text(), file_kind(name))
    found = []
    for index, line in enumerate(code):
        if not normalize(line):
            continue
        ops = {op: fn(code, index) for op, fn in operators_for(name).items()}
        ops = {op: sites for op, sites in ops.items() if sites}
        if ops:
            found.append((index, ops))
    return code, found


def builds(tree, row):
    if not row["file"].endswith(".sv"):
        return True, ""
    rtl = ["rtl/gt_pkg.sv"] + sorted(str(p.relative_to(tree)) for p in (tree / "rtl/gen").glob("*.sv"))
    rtl += sorted(str(p.relative_to(tree)) for p in (tree / "rtl").glob("*.sv") if p.name != "gt_pkg.sv")
    library = sorted(str(p.relative_to(tree)) for p in (tree / "sim/ecp5").glob("*.v"))
    command = ["verilator", "--lint-only", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "gt_top", "scripts/lint_waivers.vlt"] + rtl + library
    try:
        result = subprocess.run(command, cwd=tree, capture_output=True, text=True)
    except OSError as error:
        raise SystemExit(f"FAIL: cannot run verilator for the build screen: {error}")
    return result.returncode == 0, result.stderr


def fresh_tree(name):
    tree = WORK / name
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(ROOT, tree, ignore=COPY_IGNORE, symlinks=True)
    return tree


def draw(args):
    table = Path(args.table)
    rows = read_table(table)
    taken = {(row["file"], row["anchor"], row["occurrence"], row["operator"], row["site"]) for row in rows}
    files = args.files or DEFAULT_POOLS[args.pool]
    for name in files:
        if name not in FILE_CHECKS:
            raise SystemExit(f"no check is known for {name}")

    pool = []
    for name in files:
        code, found = candidates(name)
        for index, ops in found:
            pool.append((name, code, index, ops))
    if not pool:
        raise SystemExit("no candidate lines")

    generator = random.Random(args.seed)
    added = []
    next_number = max([int(row["row"][1:]) for row in rows] + [0]) + 1
    attempts = 0
    while len(added) < args.count:
        attempts += 1
        if attempts > 200:
            raise SystemExit("gave up after 200 draws")
        name, code, index, ops = generator.choice(pool)
        operator = generator.choice(sorted(ops))
        site = generator.randrange(len(ops[operator]))
        anchor = normalize(code[index])
        occurrence = sum(1 for line in code[:index] if normalize(line) == anchor)
        key = (name, anchor, str(occurrence), operator, str(site))
        if key in taken:
            continue
        row = {
            "row": f"M{next_number:03d}", "file": name, "anchor": anchor, "occurrence": occurrence,
            "context": context_hash(code, index), "operator": operator, "site": site,
            "fault": ops[operator][site][3], "check": FILE_CHECKS[name], "status": "drawn", "note": "",
        }
        tree = fresh_tree("draw")
        apply({key: str(value) for key, value in row.items()}, tree)
        good, log = builds(tree, row)
        shutil.rmtree(tree)
        if not good:
            print(f"skipped {name}:{index + 1} {operator} ({row['fault']}), the mutant does not build")
            taken.add(key)
            continue
        taken.add(key)
        added.append(row)
        next_number += 1
        print(f"{row['row']}  {name}:{index + 1}  {operator}  {row['fault']}  check {row['check']}")
    write_rows(table, added, header=not table.exists())
    return 0


# run

def run_check(name, tree, log_path):
    command, directories = CHECKS[name]
    for directory in directories:
        (tree / directory).mkdir(parents=True, exist_ok=True)
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=TIMEOUT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            log.write(f"cannot start {command[0]}: {error}\n")
            code = 127

    # simulator builds run to a gigabyte over a full table, keep only the logs
    shutil.rmtree(tree / "build", ignore_errors=True)
    return code, time.monotonic() - started


def run(args):
    started = time.monotonic()
    rows = read_table(Path(args.table))
    if args.rows:
        wanted = set(args.rows.split(","))
        rows = [row for row in rows if row["row"] in wanted]
    if not rows:
        print("FAIL: no rows to run")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)

    errors = []
    active = []
    for row in rows:
        if row["status"] == "equivalent":
            print(f"{row['row']}  equivalent, not run: {row['note']}")
            continue
        if row["check"] not in CHECKS:
            errors.append(f"row {row['row']}: unknown check '{row['check']}'")
            continue
        tree = fresh_tree(row["row"])
        try:
            line, before, after, how = apply(row, tree)
        except AnchorError as error:
            errors.append(str(error))
            continue
        good, log = builds(tree, row)
        if not good:
            errors.append(f"row {row['row']}: the mutant no longer builds, so the row leaves the table")
            continue
        print(f"{row['row']}  {row['file']}:{line} (found by {how})\n      {before}\n   -> {after}")
        active.append((row, tree))

    checks = sorted({row["check"] for row, _ in active})
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for check in checks:
            base = fresh_tree(f"base-{check}")
            futures[pool.submit(run_check, check, base, WORK / f"base-{check}.log")] = ("base", check)
        for row, tree in active:
            futures[pool.submit(run_check, row["check"], tree, tree / "check.log")] = ("row", row["row"])
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    print()
    print(f"{'Row':<6} {'Check':<12} {'Result':<18} {'Time':>7}")
    for check in checks:
        code, seconds = results[("base", check)]
        verdict = "passes" if code == 0 else ("timed out" if code is None else f"FAILS (exit {code})")
        print(f"{'base':<6} {check:<12} {verdict:<18} {seconds:>6.0f}s")
        if code != 0:
            errors.append(f"check {check} does not pass on the unmodified tree, see {WORK / f'base-{check}.log'}")
    caught = []
    for row, tree in active:
        code, seconds = results[("row", row["row"])]
        if code is None:
            verdict = "caught (time-out)"
        elif code != 0:
            verdict = "caught"
        else:
            verdict = "NOT CAUGHT"
            errors.append(f"row {row['row']}: {row['fault']} in {row['file']} is not caught by {row['check']}")
        if code != 0:
            caught.append(row["row"])
        print(f"{row['row']:<6} {row['check']:<12} {verdict:<18} {seconds:>6.0f}s")
    print(f"\n{len(caught)} of {len(active)} faults caught in {time.monotonic() - started:.0f}s")

    if args.record and not errors:
        record(Path(args.table), caught)
    for error in errors:
        print(f"FAIL: {error}")
    return 1 if errors else 0


def record(path, caught):
    lines = path.read_text().split("\n")
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == len(COLUMNS) and fields[0] in caught and fields[9] == "drawn":
            fields[9] = "caught"
            lines[number] = "\t".join(fields)
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(TABLE))
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("draw", help="append randomly drawn faults to the table")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--pool", choices=sorted(DEFAULT_POOLS), default="rtl")
    draw_parser.add_argument("--files", nargs="+", help="draw from these files instead of a pool")

    run_parser = commands.add_parser("run", help="plant every fault in its own copy and run its check")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--rows", help="comma-separated rows to run, all by default")
    run_parser.add_argument("--record", action="store_true", help="mark caught rows as caught in the table")

    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
