import argparse
import sys

GROUPS = ("road", "track", "scan", "bist", "other")
CHECKS = (
    ("input", "late", "setup", max),
    ("input", "early", "hold", max),
    ("output", "late", "clock to output max", max),
    ("output", "early", "clock to output min", min),
)


def group(port):
    prefix = port.split("_")[0]
    return prefix if prefix in GROUPS else "other"


def read(path):
    rows = {}
    with open(path) as file:
        header = file.readline().split()
        if header != ["port", "direction", "late", "early"]:
            sys.exit("Error: compare: %s has the header %s" % (path, header))
        for line in file:
            fields = line.split()
            if len(fields) != 4:
                sys.exit("Error: compare: %s: unparsed line %r" % (path, line))
            port, direction, late, early = fields
            rows[port] = (direction, {"late": late, "early": early})
    if not rows:
        sys.exit("Error: compare: %s holds no ports" % path)
    return rows


def value(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "FLAT", "VIEW"), required=True)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--title", default="")
    parser.add_argument("--reference", default="flat")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = []
    if arguments.title:
        lines += [arguments.title, ""]
    lines.append("%-6s %-6s %5s  %-20s %9s %9s %10s  %-18s %s"
                 % ("corner", "group", "ports", "check", "%s (ns)" % arguments.reference, "view (ns)", "diff (ps)",
                    "worst port", "result"))
    over = []
    for corner, flat_path, view_path in arguments.corner:
        flat = read(flat_path)
        view = read(view_path)
        if set(flat) != set(view):
            only = sorted(set(flat) ^ set(view))
            sys.exit("Error: compare: %s: the two designs differ in %d ports, the first: %s"
                     % (corner, len(only), only[0]))
        for name in GROUPS:
            for direction, side, check, worst in CHECKS:
                ports = [port for port in sorted(flat) if group(port) == name and flat[port][0] == direction]
                if not ports:
                    continue
                if any(view[port][0] != direction for port in ports):
                    sys.exit("Error: compare: %s: a %s port changes direction in the view" % (corner, name))
                flat_values = [value(flat[port][1][side]) for port in ports]
                view_values = [value(view[port][1][side]) for port in ports]
                largest = None
                at = ""
                missing = 0
                for port, flat_value, view_value in zip(ports, flat_values, view_values):
                    if flat_value is None and view_value is None:
                        continue
                    if flat_value is None or view_value is None:
                        missing += 1
                        over.append((corner, port, check, flat[port][1][side], view[port][1][side], "path missing"))
                        continue
                    difference = (view_value - flat_value) * 1000
                    if abs(difference) > arguments.tolerance_ps:
                        over.append((corner, port, check, "%.4f" % flat_value, "%.4f" % view_value, "%+.1f" % difference))
                    if largest is None or abs(difference) > abs(largest):
                        largest = difference
                        at = port
                timed = [number for number in flat_values if number is not None]
                shown = [number for number in view_values if number is not None]
                if missing:
                    result = "FAIL, %d paths missing" % missing
                elif largest is None:
                    result = "no timed path"
                else:
                    result = "FAIL" if abs(largest) > arguments.tolerance_ps else "ok"
                lines.append("%-6s %-6s %5d  %-20s %9s %9s %10s  %-18s %s" % (
                    corner, name, len(ports), check,
                    "%.3f" % worst(timed) if timed else "none",
                    "%.3f" % worst(shown) if shown else "none",
                    "%+.1f" % largest if largest is not None else "-",
                    at or "-", result))
    lines.append("")
    if over:
        lines.append("Ports over %.0f ps: %d" % (arguments.tolerance_ps, len(over)))
        lines.append("%-6s %-18s %-20s %9s %9s %10s"
                     % ("corner", "port", "check", "%s (ns)" % arguments.reference, "view (ns)", "diff (ps)"))
        for row in over:
            lines.append("%-6s %-18s %-20s %9s %9s %10s" % row)
        lines.append("")
        lines.append("handoff-check: FAIL, %d port times part from flat timing by more than %.0f ps"
                     % (len(over), arguments.tolerance_ps))
    else:
        lines.append("handoff-check: PASS, every port time within %.0f ps of flat timing" % arguments.tolerance_ps)
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    # Exit 3 tells a difference from an error, which exits 1.
    sys.exit(3 if over else 0)


main()
