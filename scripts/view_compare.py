#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import statistics
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
HEADER = ["kind", "instance", "port", "setup", "hold", "arrival_max", "arrival_min",
          "pin_arrival_max", "pin_arrival_min", "slew_max", "pins"]

# Class, pin kind, column, which end is worst, and which sign of flat minus
# view means that the view is the more optimistic.
CLASSES = [
    ("input setup", "input", "setup", min, -1),
    ("input hold", "input", "hold", min, -1),
    ("clock to output max", "output", "arrival_max", max, +1),
    ("clock to output min", "output", "arrival_min", min, -1),
    ("output setup", "output", "setup", min, -1),
    ("output hold", "output", "hold", min, -1),
]


def fail(message):
    print(f"view_compare: FAIL {message}")
    sys.exit(1)


def read_session(path, way, mode, corner):
    """{(instance, port): row} of one sta session, with times as floats or None."""
    if not os.path.isfile(path):
        fail(f"missing session output {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: no header line")
    end = lines[-1].split("\t")
    if end[:4] != ["end", way, mode, corner]:
        fail(f"{path}: does not end in the line of a finished {way} {mode} {corner} session")
    rows = {}
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split("\t")
        if len(words) != len(HEADER) or words[0] not in ("input", "output", "clock"):
            fail(f"{path} line {number}: cannot read '{line}'")
        row = dict(zip(HEADER, words))
        for column in HEADER[3:10]:
            if row[column] == "none":
                row[column] = None
                continue
            try:
                row[column] = float(row[column])
            except ValueError:
                fail(f"{path} line {number}: {column} is '{row[column]}'")
        key = (row["instance"], row["port"])
        if key in rows:
            fail(f"{path} line {number}: {key[0]}/{key[1]} appears twice")
        rows[key] = row
    if not rows:
        fail(f"{path}: no pins")
    return rows


def number(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def compare(view, flat, corner):
    """Table rows and the pins that only one session times, for one corner."""
    if set(view) != set(flat):
        only = sorted(set(view) ^ set(flat))
        fail(f"{corner}: the two sessions name different tile pins, for example {only[0][0]}/{only[0][1]}")
    instances = sorted({instance for instance, _ in view})
    rows = []
    one_sided = []
    for name, kind, column, pick, optimistic in CLASSES:
        for instance in instances:
            pairs = []
            for (pin_instance, port), view_row in view.items():
                if pin_instance != instance or view_row["kind"] != kind:
                    continue
                view_value = view_row[column]
                flat_value = flat[(pin_instance, port)][column]
                if (view_value is None) != (flat_value is None):
                    one_sided.append((name, corner, instance, port, view_value, flat_value))
                    continue
                if view_value is not None:
                    pairs.append((port, view_value, flat_value))
            if not pairs:
                fail(f"{corner} {instance}: no pin has a figure for {name}")
            view_worst = pick(value for _, value, _ in pairs)
            flat_worst = pick(value for _, _, value in pairs)
            differences = sorted(((flat_value - view_value) * optimistic, port)
                                 for port, view_value, flat_value in pairs)
            worst_difference, worst_port = differences[-1]
            other_difference, _ = differences[0]
            rows.append((name, CORNERS[corner], instance, len(pairs), view_worst, flat_worst,
                         worst_difference * optimistic, worst_port, other_difference * optimistic))
    return rows, one_sided


def clock_rows(view, flat, corner):
    rows = []
    for (instance, port), view_row in sorted(view.items()):
        if view_row["kind"] != "clock":
            continue
        flat_row = flat[(instance, port)]
        rows.append((CORNERS[corner], instance, view_row["arrival_min"], view_row["arrival_max"],
                     view_row["slew_max"], flat_row["arrival_min"], flat_row["arrival_max"],
                     flat_row["slew_max"]))
    if not rows:
        fail(f"{corner}: no tile clock pin")
    return rows


def table(rows):
    lines = ["{:<20} {:<16} {:<17} {:>5} {:>9} {:>9} {:>10}  {:<16} {:>10}".format(
        "class", "corner", "instance", "pins", "view", "flat", "worst diff", "at pin", "other end")]
    previous = None
    for name, corner, instance, count, view_worst, flat_worst, worst, port, other in rows:
        if previous and previous != name:
            lines.append("")
        previous = name
        lines.append("{:<20} {:<16} {:<17} {:>5} {:>9} {:>9} {:>10}  {:<16} {:>10}".format(
            name, corner, instance, count, number(view_worst), number(flat_worst),
            number(worst, True), port, number(other, True)))
    return lines


def view_files(view_dir, report, corners):
    """One line per view file: its digest and whether the top's sign-off read that file."""
    recorded = {}
    if report:
        if not os.path.isfile(report):
            fail(f"missing sign-off report {report}")
        with open(report) as handle:
            recorded = json.load(handle).get("inputs", {})
    lines = []
    for corner in corners:
        path = os.path.join(view_dir, f"tf_tile_{corner}.lib")
        if not os.path.isfile(path):
            fail(f"missing view {path}")
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        match = "no sign-off report given"
        if report:
            match = ("the view that sign-off read" if digest in recorded.values()
                     else "NOT a view that sign-off read")
        lines.append(f"{path}: sha256 {digest[:16]}, {match}")
    return lines


# CAUSES
# Tile sessions time the tile alone as the view was written, then add one
# difference at a time. Inputs take the top's derates, the clock slew, the
# data slews and sign-off's own tile SPEF in turn. The top derates an output
# arc itself, so outputs take only the slew and the SPEF, and then the
# fastest path, where the view keeps the slowest for both checks.
INPUT_STEPS = ["base", "derate", "clock_slew", "data_slew", "spef"]
OUTPUT_STEPS = ["base", "out_clock_slew", "out_spef"]
STEP_NAMES = {"derate": "derate", "clock_slew": "clock slew", "data_slew": "data slew", "spef": "tile SPEF",
              "out_clock_slew": "clock slew", "out_spef": "tile SPEF", "min_path": "min path"}
TILE_HEADER = ["kind", "port", "setup_arc", "hold_arc", "max_rise", "max_fall", "min_rise", "min_fall"]


def read_tile(path, mode, corner):
    """{port: row} of one tile session."""
    if not os.path.isfile(path):
        fail(f"missing tile session output {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != TILE_HEADER:
        fail(f"{path}: no header line")
    if lines[-1].split("\t")[:4] != ["end", "tile", mode, corner]:
        fail(f"{path}: does not end in the line of a finished tile {mode} {corner} session")
    rows = {}
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split("\t")
        if len(words) != len(TILE_HEADER) or words[0] not in ("input", "output"):
            fail(f"{path} line {number}: cannot read '{line}'")
        row = {}
        for column, word in zip(TILE_HEADER[2:], words[2:]):
            try:
                row[column] = None if word in ("none", "-") else float(word)
            except ValueError:
                fail(f"{path} line {number}: {column} is '{word}'")
        rows[words[1]] = row
    return rows


def view_arcs(path):
    """{port: (setup, hold)} of a Liberty view, the larger of the rise and fall values."""
    arcs = {}
    port = None
    kind = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                port = match.group(1)
                continue
            match = re.match(r"\s*timing_type : (setup|hold)_rising;", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r'\s*values\("([-0-9.]+)"\);', line)
            if match and kind and port:
                setup, hold = arcs.get(port, (None, None))
                value = float(match.group(1))
                if kind == "setup":
                    setup = value if setup is None else max(setup, value)
                else:
                    hold = value if hold is None else max(hold, value)
                arcs[port] = (setup, hold)
            if re.match(r"\s*timing\(\)", line):
                kind = None
    return arcs


def causes(folder, view, flat, mode, corner, view_lib, examples):
    """Rows of the causes table and of the example pins for one corner."""
    instances = sorted({instance for instance, _ in view})
    base = read_tile(os.path.join(folder, f"tile_{corner}_base.tsv"), mode, corner)
    derate = read_tile(os.path.join(folder, f"tile_{corner}_derate.tsv"), mode, corner)

    # The base session must give the view's own arcs back.
    arcs = view_arcs(view_lib)
    if not arcs:
        fail(f"{view_lib}: no setup or hold arc found")
    for port, (setup, hold) in arcs.items():
        for value, column in ((setup, "setup_arc"), (hold, "hold_arc")):
            if value is None:
                continue
            found = base.get(port, {}).get(column)
            if found is None or abs(found - value) > 0.001:
                fail(f"{corner}: the tile session gives {port} a {column} of {found}, the view {value}")

    parts = {}
    example_rows = []
    for index, instance in enumerate(instances):
        sessions = {"base": base, "derate": derate}
        for step in INPUT_STEPS[2:] + OUTPUT_STEPS[1:]:
            sessions[step] = read_tile(os.path.join(folder, f"tile_{corner}_{step}_{index}.tsv"), mode, corner)
        for (pin_instance, port), view_row in view.items():
            if pin_instance != instance:
                continue
            flat_row = flat[(pin_instance, port)]
            for name, kind, column, _, _ in CLASSES[:4]:
                if view_row["kind"] != kind or view_row[column] is None or flat_row[column] is None:
                    continue
                if kind == "input":
                    arc = "setup_arc" if column == "setup" else "hold_arc"
                    values = [sessions[step][port][arc] for step in INPUT_STEPS]
                    if None in values:
                        continue
                    # A larger arc takes the same amount off the slack.
                    steps = INPUT_STEPS[1:]
                    deltas = [values[k] - values[k + 1] for k in range(len(steps))]
                else:
                    edges = [sessions[step][port] for step in OUTPUT_STEPS]
                    if None in [edge[key] for edge in edges for key in ("max_rise", "max_fall")]:
                        continue
                    pick = max if column == "arrival_max" else min
                    factor = 1.05 if column == "arrival_max" else 0.95
                    values = [pick(edge["max_rise"], edge["max_fall"]) for edge in edges]
                    steps = OUTPUT_STEPS[1:]
                    if column == "arrival_min":
                        values.append(min(edges[-1]["min_rise"], edges[-1]["min_fall"]))
                        steps = steps + ["min_path"]
                    deltas = [factor * (values[k + 1] - values[k]) for k in range(len(steps))]
                total = flat_row[column] - view_row[column]
                record = parts.setdefault(name, {"total": [], "rest": []})
                for step, delta in zip(steps, deltas):
                    record.setdefault(step, []).append(delta)
                record["total"].append(total)
                record["rest"].append(total - sum(deltas))
                if f"{instance}/{port}" in examples:
                    example_rows.append((name, CORNERS[corner], f"{instance}/{port}", view_row[column],
                                         flat_row[column], total, list(zip(steps, deltas)), total - sum(deltas)))
    rows = []
    for name, record in parts.items():
        steps = [step for step in record if step not in ("total", "rest")]
        rows.append((name, CORNERS[corner], len(record["total"]),
                     [(label, statistics.median(record[label]), min(record[label]), max(record[label]))
                      for label in ["total"] + steps + ["rest"]]))
    return rows, example_rows


def causes_report(rows, example_rows):
    lines = ["Flat minus view at each pin, taken apart: median over the pins of all four tiles,",
             "then the least and the most. A negative slack or a positive arrival means the view",
             "is the more optimistic.", ""]
    for name, corner, count, figures in rows:
        lines.append(f"{name}, {corner}, {count} pins")
        for label, median, least, most in figures:
            lines.append(f"  {STEP_NAMES.get(label, label):<12} {median:+.3f}  [{least:+.3f}, {most:+.3f}]")
    lines += ["", "Example pins"]
    for name, corner, pin, view_value, flat_value, total, steps, rest in example_rows:
        lines.append(f"{name}, {corner}, {pin}: view {view_value:.3f}, flat {flat_value:.3f}, total {total:+.3f}")
        lines.append("  " + ", ".join(f"{STEP_NAMES[step]} {delta:+.3f}" for step, delta in steps)
                     + f", rest {rest:+.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--view-dir", required=True)
    parser.add_argument("--signoff-report", default="")
    parser.add_argument("--output", required=True)
    parser.add_argument("--causes", default="", help="folder of tile sessions, to take the differences apart")
    parser.add_argument("--examples", nargs="*", default=["g_tile[0].u_tile/ctx_data[278]"])
    arguments = parser.parse_args()

    rows = []
    one_sided = []
    clocks = []
    cause_rows = []
    example_rows = []
    for corner in arguments.corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
        view = read_session(os.path.join(arguments.folder, f"view_{corner}.tsv"), "view", arguments.mode, corner)
        flat = read_session(os.path.join(arguments.folder, f"flat_{corner}.tsv"), "flat", arguments.mode, corner)
        corner_rows, corner_one_sided = compare(view, flat, corner)
        rows += corner_rows
        one_sided += corner_one_sided
        clocks += clock_rows(view, flat, corner)
        if arguments.causes:
            for example in arguments.examples:
                if tuple(example.rsplit("/", 1)) not in view:
                    fail(f"example pin {example} is no tile pin")
            view_lib = os.path.join(arguments.view_dir, f"tf_tile_{corner}.lib")
            corner_causes, corner_examples = causes(arguments.causes, view, flat, arguments.mode, corner,
                                                    view_lib, set(arguments.examples))
            cause_rows += corner_causes
            example_rows += corner_examples
    rows.sort(key=lambda row: ([name for name, *_ in CLASSES].index(row[0]), row[1] != CORNERS["slow"], row[2]))

    lines = [f"Tile pins timed through the tile's view and flat, mode {arguments.mode}", ""]
    lines += view_files(arguments.view_dir, arguments.signoff_report, arguments.corners)
    lines += ["",
              "Slacks and arrivals in ns. The view and flat columns are the worst over the instance's",
              "pins, a difference is flat minus view at one pin, and the worst difference is the one",
              "where the view is the more optimistic. Outputs are timed at the top's loads.",
              ""]
    lines += table(rows)
    lines += ["", "Clock at the tile's clk pin (view) and at the cells just inside it (flat)",
              "{:<16} {:<17} {:>9} {:>9} {:>9} {:>9} {:>9} {:>9}".format(
                  "corner", "instance", "view min", "view max", "slew", "flat min", "flat max", "slew")]
    for corner, instance, *values in clocks:
        lines.append("{:<16} {:<17} {:>9} {:>9} {:>9} {:>9} {:>9} {:>9}".format(
            corner, instance, *[number(value) for value in values]))
    lines += ["", f"Pins timed in one session only: {len(one_sided)}"]
    for name, corner, instance, port, view_value, flat_value in one_sided:
        lines.append(f"  {name} {CORNERS[corner]} {instance}/{port}: view {number(view_value)}, flat {number(flat_value)}")

    if arguments.causes:
        order = [name for name, *_ in CLASSES]
        cause_rows.sort(key=lambda row: (order.index(row[0]), row[1] != CORNERS["slow"]))
        example_rows.sort(key=lambda row: (order.index(row[0]), row[1] != CORNERS["slow"], row[2]))
        lines += [""] + causes_report(cause_rows, example_rows)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
