#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]
NUMBER = re.compile(r"[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?")
RELATIVE_SUM = 1e-9
RELATIVE_SIGNOFF = 0.005

# CLASSES
# Buffers off the clock network are told apart by the names that the
# resizer and the project's hooks give them.
CLASSES = ["clock tree", "clock gates", "gated registers", "ungated registers",
           "repair buffers", "hold buffers", "port buffers", "antenna buffers",
           "antenna diodes", "logic", "fill and decap", "SRAMs", "tiles"]
BY_MASTER = ["clock tree", "repair buffers"]
NAMED_BUFFERS = [
    ("hold buffers", r"hold\d+"),
    ("port buffers", r"(input|output)\d+|scan_(in|out)_\d+_(buffer|segment)"),
    ("antenna buffers", r"eco_antenna_buf_[\d_]+"),
    ("repair buffers", r"(place|wire|max_length|max_cap|load_slew|fanout|rebuffer|split|clone)\d+"),
]
PATTERNS = [(kind, re.compile(pattern)) for kind, pattern in NAMED_BUFFERS]
REPAIR_STEP = re.compile(r"([a-z_]+?)\d+")
TILE_NOTE = re.compile(r"each tf_tile counts with the (\d+(\.\d+)?) mW of its own run")
REGISTER_SUFFIX = re.compile(r"\$.*$")
INDEX = re.compile(r"\[\d+\]")


class Failure(Exception):
    pass


def read_table(path):
    rows = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                missing = [column for column in COLUMNS if column not in header]
                extra = [column for column in header if column not in COLUMNS]
                raise Failure(f"{path}: header has columns {header}, expected {COLUMNS}"
                              f" (missing {missing or 'none'}, extra {extra or 'none'})")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise Failure(f"{path} line {number}: unparsed line, {len(fields)} fields"
                                  f" where {len(COLUMNS)} are expected: {line.strip()!r}")
                values = []
                for column, text in zip(COLUMNS[2:], fields[2:]):
                    if not NUMBER.fullmatch(text):
                        raise Failure(f"{path} line {number}: {column} {text!r} is not a number")
                    value = float(text)
                    if not math.isfinite(value):
                        raise Failure(f"{path} line {number}: {column} {text} is not finite")
                    values.append(value)
                # Liberty internal power tables go below zero on some pins (the
                # antenna diode, flop data pins), so internal_w can be negative,
                # and total_w by no more than its internal part.
                named = dict(zip(COLUMNS[2:], values))
                floors = {"switching_w": 0.0, "leakage_w": 0.0, "total_w": min(named["internal_w"], 0.0)}
                for column, floor in floors.items():
                    if named[column] < floor:
                        raise Failure(f"{path} line {number}: {column} {fields[COLUMNS.index(column)]} is negative")
                if fields[0] in rows:
                    raise Failure(f"{path} line {number}: {fields[0]} is listed twice")
                rows[fields[0]] = (fields[1], values)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_dump(path):
    cells = {}
    try:
        with open(path) as dump:
            header = dump.readline()
            if not header.startswith("# "):
                raise Failure(f"{path}: no header line")
            for number, line in enumerate(dump, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise Failure(f"{path} line {number}: unparsed line {line.strip()!r}")
                cells[fields[0]] = fields[1:]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    fields = header.split()
    if len(fields) != 3:
        raise Failure(f"{path}: unparsed header {header.strip()!r}")
    return fields[1], fields[2], cells


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no figures")
    for name in POWER_FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise Failure(f"{path}: figures.{name} is {value!r}")
    try:
        items = report["checks"]["power"]["items"]
        condition = next(item["text"] for item in items if item["name"] == "total")
    except (KeyError, TypeError, StopIteration):
        condition = "not given"
    try:
        notes = [note for note in report["checks"]["power"]["notes"] if isinstance(note, str)]
    except (KeyError, TypeError):
        notes = []
    return figures, condition, notes


def leaf(name):
    return name.rsplit("/", 1)[-1]


def classify(name, master, kind, role, level):
    if role == "tree":
        return "clock tree"
    if kind == "gate":
        return "clock gates"
    if role in ("gated", "ungated"):
        return f"{role} registers"
    if kind == "register":
        raise Failure(f"the clock pin of {name} ({master}) is not reached from the clk port")
    if master.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if kind == "block":
        if level == "tf_top" and master == "tf_tile":
            return "tiles"
        raise Failure(f"{name} is a macro of an unknown master {master}")
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill and decap"
    if kind in ("buffer", "inverter"):
        for group, pattern in PATTERNS:
            if pattern.fullmatch(leaf(name)):
                return group
    return "logic"


def register_group(name):
    return INDEX.sub("", REGISTER_SUFFIX.sub("", name))


def row(label, count, powers, level_total):
    share = 100.0 * powers[3] / level_total
    each = 1000.0 * powers[3] / count if count else 0.0
    return (f"{label:30s} {count:8d}" + "".join(f" {value:10.3f}" for value in powers) +
            f" {share:6.1f}% {each:9.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tf_tile", "tf_top"])
    parser.add_argument("--table", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--report", required=True, help="sign-off report.json of the level")
    parser.add_argument("--tile-report", help="sign-off report.json of the tile, for the top")
    arguments = parser.parse_args()
    level = arguments.level
    if level == "tf_top" and not arguments.tile_report:
        raise Failure("the top needs --tile-report")

    table = read_table(arguments.table)
    database, design, cells = read_dump(arguments.dump)
    if design != level:
        raise Failure(f"{arguments.dump} holds {design}, not {level}")
    figures, condition, notes = read_report(arguments.report)

    # TABLE AGAINST DATABASE
    errors = []
    for name, (cell, _) in table.items():
        if name not in cells:
            errors.append(f"{name} ({cell}) is in the table but not in the database")
        elif cells[name][0] != cell:
            errors.append(f"{name} is {cell} in the table but {cells[name][0]} in the database")
    for name, (master, kind, _) in cells.items():
        if kind != "none" and name not in table:
            errors.append(f"{name} ({master}) is in the database but not in the table")
    if errors:
        for message in errors[:20]:
            print(f"Error: {message}")
        plural = "s" if len(errors) > 1 else ""
        raise Failure(f"the table and the database disagree on {len(errors)} instance{plural}, the first: {errors[0]}")

    # SUMS
    members = {group: [] for group in CLASSES}
    masters = {}
    steps = {}
    registers = {}
    renamed_tree = []
    for name, (cell, values) in table.items():
        _, kind, role = cells[name]
        group = classify(name, cell, kind, role, level)
        members[group].append(values)
        if group in BY_MASTER:
            masters.setdefault((group, cell), []).append(values)
        if group == "repair buffers":
            steps.setdefault(REPAIR_STEP.fullmatch(leaf(name)).group(1), {}).setdefault(cell, []).append(values)
        if group == "ungated registers":
            registers.setdefault(register_group(name), []).append(values)
        if group == "clock tree" and any(pattern.fullmatch(leaf(name)) for _, pattern in PATTERNS):
            renamed_tree.append(name)

    def sums(rows):
        return [math.fsum(values[index] * 1000.0 for values in rows) for index in range(4)]

    power = {group: sums(rows) for group, rows in members.items()}
    table_total = math.fsum(values[3] for _, values in table.values()) * 1000.0
    class_total = math.fsum(power[group][3] for group in CLASSES)
    if table_total <= 0:
        raise Failure(f"{arguments.table}: the total power is zero")
    if abs(class_total - table_total) > RELATIVE_SUM * table_total:
        raise Failure(f"the classes add up to {class_total:.9f} mW, the table to {table_total:.9f} mW")

    # Sign-off counts each tile with its own run, and the top's table gives
    # the tiles no power of their own.
    tiles = len(members["tiles"])
    tile_figures = None
    if tiles:
        if power["tiles"][3] != 0:
            raise Failure(f"the tiles carry {power['tiles'][3]:.6f} mW in the table, where sign-off gives them none")
        tile_figures, _, _ = read_report(arguments.tile_report)
        # The top's note gives the tile power that sign-off took, rounded.
        for match in filter(None, map(TILE_NOTE.search, notes)):
            taken = match.group(1)
            step = 10.0 ** -len(taken.partition(".")[2])
            if abs(float(taken) - tile_figures["power_mw"]) > 0.5 * step * (1 + 1e-9):
                raise Failure(f"sign-off counts each tile with {taken} mW, {arguments.tile_report}"
                              f" gives {tile_figures['power_mw']:.3f} mW")
        power["tiles"] = [tiles * tile_figures[name] for name in POWER_FIGURES]
    level_total = table_total + power["tiles"][3]
    signoff_total = figures["power_mw"]
    difference = (level_total - signoff_total) / signoff_total if signoff_total else math.inf
    clock = [a + b for a, b in zip(power["clock tree"], power["clock gates"])]
    register_power = [a + b for a, b in zip(power["gated registers"], power["ungated registers"])]

    # REPORT
    print(f"Power of {level} by class (mW)")
    print(f"  table       {arguments.table}")
    print(f"  database    {database}")
    print(f"  sign-off    {condition}")
    print()
    print(f"{'class':30s} {'cells':>8s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} "
          f"{'total':>10s} {'share':>7s} {'uW/cell':>9s}")
    for group in CLASSES:
        if group == "tiles" and level != "tf_top":
            continue
        label = "tiles, each from its own run" if group == "tiles" else group
        print(row(label, len(members[group]), power[group], level_total))
        if group in BY_MASTER:
            rows = sorted(((cell, sums(values), len(values)) for (owner, cell), values in masters.items()
                           if owner == group), key=lambda item: -item[1][3])
            for cell, values, count in rows:
                print(row(f"  {cell}", count, values, level_total))
    print(row("total", len(table), [math.fsum(power[group][index] for group in CLASSES) for index in range(4)],
              level_total))
    print(row("clock, tree and gates", len(members["clock tree"]) + len(members["clock gates"]), clock,
              level_total))
    print(row("registers, gated and ungated",
              len(members["gated registers"]) + len(members["ungated registers"]), register_power, level_total))
    print()

    negative = {}
    for cell, values in table.values():
        if values[0] < 0:
            negative.setdefault(cell, []).append(values[0])
    if negative:
        cells_text = ", ".join(f"{len(values)} {cell}" for cell, values in sorted(negative.items()))
        print(f"Negative internal power, from the Liberty's tables, on {cells_text},"
              f" {1e9 * math.fsum(value for values in negative.values() for value in values):.3f} nW in total.")
    if renamed_tree:
        names = ", ".join(sorted({re.sub(r"_?\d+$", "", leaf(name)) for name in renamed_tree}))
        print(f"{len(renamed_tree)} cells of the clock tree carry a buffer name of another class ({names}),"
              f" {sums([table[name][1] for name in renamed_tree])[3]:.3f} mW.")
    print(f"Table total {table_total:.3f} mW" +
          (f", {tiles} tiles at {tile_figures['power_mw']:.3f} mW each from {arguments.tile_report}"
           if tiles else "") +
          f", level total {level_total:.3f} mW.")
    print(f"Sign-off power_mw {signoff_total:.3f} mW, {100.0 * difference:+.3f}% off the level total,"
          f" from {arguments.report}.")
    print()

    # Sign-off's own groups, against the classes that make them up.
    others = math.fsum(power[group][3] for group in CLASSES if group not in
                       ("clock tree", "clock gates", "gated registers", "ungated registers", "SRAMs", "tiles"))
    ours = [clock[3], register_power[3], others, power["SRAMs"][3] + power["tiles"][3]]
    theirs = [figures.get(f"{name}_power_mw") for name in ("clock", "sequential", "combinational", "macro")]
    print(f"{'groups':30s} {'clock':>10s} {'sequential':>10s} {'combinational':>13s} {'macro':>10s}")
    print(f"{'sign-off':30s}" + "".join(f" {value:{width}.3f}" if isinstance(value, (int, float))
                                        else f" {'-':>{width}s}" for value, width in zip(theirs, (10, 10, 13, 10))))
    print(f"{'classes above':30s}" + "".join(f" {value:{width}.3f}" for value, width in zip(ours, (10, 10, 13, 10))))
    print()

    if steps:
        print("Repair buffers by step, with the master of the largest share")
        print(f"{'step':30s} {'cells':>8s} {'total':>10s}  {'master':16s} {'cells':>8s} {'total':>10s}")
        totals = {step: sums([values for rows in by_cell.values() for values in rows])
                  for step, by_cell in steps.items()}
        for step, by_cell in sorted(steps.items(), key=lambda item: -totals[item[0]][3]):
            cell, rows = max(by_cell.items(), key=lambda item: sums(item[1])[3])
            print(f"{step:30s} {sum(len(rows) for rows in by_cell.values()):8d} {totals[step][3]:10.3f}"
                  f"  {cell:16s} {len(rows):8d} {sums(rows)[3]:10.3f}")
        print()

    print("Largest groups of ungated registers")
    print(f"{'group':40s} {'registers':>9s} {'total':>10s} {'uW/register':>11s}")
    groups = sorted(registers.items(), key=lambda item: (-sums(item[1])[3], item[0]))
    for group, values in groups[:10]:
        total = sums(values)[3]
        print(f"{group:40s} {len(values):9d} {total:10.3f} {1000.0 * total / len(values):11.2f}")
    if not groups:
        print("none")
    print()

    if abs(difference) > RELATIVE_SIGNOFF:
        raise Failure(f"the level total {level_total:.3f} mW is {100.0 * difference:+.3f}% off"
                      f" sign-off's power_mw {signoff_total:.3f} mW")
    print(f"report_power {level}: {level_total:.3f} mW, sign-off {signoff_total:.3f} mW,"
          f" clock {clock[3]:.3f} mW in {len(members['clock tree'])} tree cells"
          f" and {len(members['clock gates'])} gates, registers {register_power[3]:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        level = next((item for item in sys.argv if item in ("tf_tile", "tf_top")), "")
        print(f"FAIL report_power {level}: {failure}")
        sys.exit(1)
