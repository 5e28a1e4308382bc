#!/usr/bin/env python3
import argparse
import re
import sys

# KINDS
# A cell whose name is in the synthesized netlist is synthesized logic or a
# synthesized buffer, whatever its size now. The other names are the ones
# that the resizer, the clock tree builder and the project's hooks give.
NAMED_KINDS = [
    ("hold buffers", r"hold\d+"),
    ("clock tree", r"clkbuf_.*|clkload\d+|delaybuf_\d+_.*|eco_clkbuf_\d+|clkfanout_\d+|clkslew_\d+"
     r"|portclk_(leaf|mid|root|delay)_\d+|eco_portclk_delay_\d+"),
    ("port buffers", r"(input|output)\d+"),
    ("scan port buffers", r"scan_(in|out)_\d+_(buffer|segment)"),
    ("repair buffers", r"(place|wire|max_length|max_cap|load_slew|fanout)\d+|eco_antenna_buf_\d+"),
    ("timing repair", r"(rebuffer|split|clone)\d+"),
]
KINDS = ["synthesized logic", "synthesized buffers", "tie cells"] + \
    [kind for kind, _ in NAMED_KINDS] + ["antenna cells", "taps"]
PATTERNS = [(kind, re.compile(pattern)) for kind, pattern in NAMED_KINDS]
HIERARCHY = re.compile(r"(?<!\\)/")


class Failure(Exception):
    pass


def read_dump(path):
    cells = []
    try:
        with open(path) as dump:
            header = dump.readline()
            if not header.startswith("# "):
                raise Failure(f"{path}: no header line")
            for number, line in enumerate(dump, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4 or fields[3] not in ("0", "1", "-"):
                    raise Failure(f"{path} line {number}: unparsed line {line.strip()!r}")
                cells.append(fields)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not cells:
        raise Failure(f"{path}: no instances")
    return header.split()[1], cells


def classify(name, master, master_type, buffer, synthesized):
    if master_type == "BLOCK":
        return "macros"
    if master_type.startswith("CORE_SPACER") or master.startswith("sg13g2_fill") \
            or master.startswith("sg13g2_decap"):
        return "fill"
    if master_type == "CORE_ANTENNACELL" or master.startswith("sg13g2_antenna"):
        return "antenna cells"
    if master_type == "CORE_WELLTAP" or name.startswith("TAP_"):
        return "taps"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if buffer == "-":
        return None
    if name in synthesized:
        return "synthesized buffers" if buffer == "1" else "synthesized logic"
    leaf = HIERARCHY.split(name)[-1]
    for kind, pattern in PATTERNS:
        if pattern.fullmatch(leaf):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("stages", nargs="+", metavar="STAGE=DUMP",
                        help="stages in flow order, the synthesized netlist first")
    arguments = parser.parse_args()

    stages = []
    for item in arguments.stages:
        label, _, path = item.partition("=")
        if not label or not path:
            raise Failure(f"stage {item!r} is not LABEL=DUMP")
        stages.append((label, path))

    counts = {}
    buffers = {}
    sources = {}
    synthesized = set()
    unknown = []
    for index, (label, path) in enumerate(stages):
        source, cells = read_dump(path)
        sources[label] = source
        if index == 0:
            synthesized = {name for name, _, master_type, _ in cells}
        tally = {kind: 0 for kind in KINDS + ["fill", "macros"]}
        buffer_count = 0
        for name, master, master_type, buffer in cells:
            kind = classify(name, master, master_type, buffer, synthesized)
            if kind is None:
                unknown.append(f"{label}: {name} ({master})")
                continue
            tally[kind] += 1
            if buffer == "1" and kind not in ("fill", "macros"):
                buffer_count += 1
        counts[label] = tally
        buffers[label] = buffer_count

    if unknown:
        for line in unknown[:20]:
            print(f"unclassified {line}")
        raise Failure(f"{len(unknown)} cells of {arguments.level} match no kind, the first: {unknown[0]}")

    # CELLS PER STAGE
    # Logic cells are those with a Liberty view, as the flow's cell count
    # takes them. The cell count adds antenna cells and taps, but no fill.
    labels = [label for label, _ in stages]
    print(f"Cells of {arguments.level}")
    for label in labels:
        print(f"  {label:10s} {sources[label]}")
    print()
    print(f"{'stage':10s} {'cells':>8s} {'logic':>8s} {'buffers':>8s} {'no buffers':>10s} "
          f"{'antenna':>8s} {'taps':>6s} {'fill':>8s} {'macros':>7s}")
    for label in labels:
        tally = counts[label]
        logic = sum(tally[kind] for kind in KINDS if kind not in ("antenna cells", "taps"))
        cells = logic + tally["antenna cells"] + tally["taps"]
        print(f"{label:10s} {cells:8d} {logic:8d} {buffers[label]:8d} {logic - buffers[label]:10d} "
              f"{tally['antenna cells']:8d} {tally['taps']:6d} {tally['fill']:8d} {tally['macros']:7d}")
    print()

    # CELLS BY KIND
    first, last = labels[0], labels[-1]
    print(f"Cells of {arguments.level} by kind")
    print(f"{'kind':20s}" + "".join(f" {label:>10s}" for label in labels) + f" {first + ' to ' + last:>16s}")
    for kind in KINDS:
        row = [counts[label][kind] for label in labels]
        print(f"{kind:20s}" + "".join(f" {value:10d}" for value in row) + f" {row[-1] - row[0]:+16d}")
    totals = [sum(counts[label][kind] for kind in KINDS) for label in labels]
    print(f"{'total':20s}" + "".join(f" {value:10d}" for value in totals) + f" {totals[-1] - totals[0]:+16d}")
    print()
    print(f"cell_kinds {arguments.level}: {totals[0]} cells at {first}, {totals[-1]} at {last}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"Error: cell_kinds: {failure}")
        sys.exit(1)
