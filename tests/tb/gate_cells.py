#!/usr/bin/env python3
"""Cell models for a netlist simulation: the Yosys ECP5 library and our own."""
import argparse
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*[#(;]", re.M)
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.M)


def inline(path, done):
    """The file with its includes expanded. Both cells_sim.v and common_sim.vh
    include the flip-flop and I/O wrappers, so each file is expanded once."""
    done.add(os.path.abspath(path))
    with open(path) as source:
        text = source.read()
    here = os.path.dirname(path)

    def expand(match):
        name = os.path.abspath(os.path.join(here, match.group(1)))
        if not os.path.exists(name):
            raise SystemExit(f"FAIL: {path} includes {name}, which is missing")
        if name in done:
            return f"// {match.group(1)} already expanded"
        return inline(name, done)

    return INCLUDE.sub(expand, text)


def split(text):
    """Module name to (start, end) in text, the start taken before any attribute."""
    spans = {}
    for match in MODULE.finditer(text):
        name = match.group(1)
        start = match.start()
        before = text[:start].rstrip()
        while before.endswith("*)"):
            opening = before.rfind("(*")
            if opening < 0:
                break
            start = opening
            before = text[:start].rstrip()
        end = text.find("endmodule", match.end())
        if end < 0:
            raise SystemExit(f"FAIL: module {name} has no endmodule")
        if name in spans:
            raise SystemExit(f"FAIL: module {name} is defined twice in the library")
        spans[name] = (start, end + len("endmodule"))
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", required=True, help="Yosys ecp5/cells_sim.v")
    parser.add_argument("--models", required=True, help="folder of our own cell models")
    parser.add_argument("--replace", action="append", default=[],
                        help="a model file that replaces the library's cell of the same name")
    parser.add_argument("--out", required=True, help="stem of the .v and .f files written")
    args = parser.parse_args()

    if not os.path.exists(args.library):
        raise SystemExit(f"FAIL: no cell library at {args.library}")
    text = inline(args.library, set())
    spans = split(text)
    blackboxes = {name for name, (start, end) in spans.items()
                  if re.search(r"\(\*[^)]*\bblackbox\b", text[start:end].split("module", 1)[0])}

    models = {}
    for name in sorted(os.listdir(args.models)):
        if name.endswith(".v"):
            path = os.path.abspath(os.path.join(args.models, name))
            for module in MODULE.findall(open(path).read()):
                models[module] = path
    replacements = {}
    for path in args.replace:
        for module in MODULE.findall(open(path).read()):
            if module not in spans:
                raise SystemExit(f"FAIL: {path} replaces {module}, which the library does not have")
            replacements[module] = os.path.abspath(path)

    # The library is kept wherever it has a working model. Our own model
    # comes in for a cell that it lacks or leaves as a black box.
    drop = set(replacements) | (blackboxes & set(models))
    missing = blackboxes - set(models) - set(replacements)
    files = []
    lines = []
    for module in sorted(set(spans) | set(models)):
        if module in replacements:
            source = replacements[module]
        elif module in spans and module not in drop:
            source = "library"
        else:
            source = models[module]
        if source != "library" and source not in files:
            files.append(source)
        note = ""
        if module in spans and module in models and source == "library":
            note = f" (own model {os.path.basename(models[module])} not used)"
        if module in blackboxes and source != "library":
            note = " (library has a black box)"
        lines.append(f"{module:20s} {source}{note}")
    for module in sorted(missing):
        lines.append(f"{module:20s} black box, no model")

    kept = text
    for module in sorted(drop, key=lambda m: -spans[m][0]):
        start, end = spans[module]
        kept = kept[:start] + f"// {module} taken from another model\n" + kept[end:]

    library = os.path.abspath(args.out + "_library.v")
    with open(library, "w") as out:
        out.write(kept)
    with open(args.out + ".f", "w") as out:
        out.write("\n".join([library] + files) + "\n")
    with open(args.out + "_cells.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"cell models: {len(spans) - len(drop)} from the library, {len(files)} own files, "
          f"{len(missing)} black boxes left ({' '.join(sorted(missing)) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
