import re
import sys

# The view lists the supply pins as inputs without timing.
SUPPLIES = ("VDD", "VSS")


def ports(liberty):
    text = open(liberty).read()
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        start = int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1))
        end = int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1))
        widths[name] = (start, end)
    cell = re.search(r'cell\s*\(\s*"?tf_top"?\s*\)', text)
    if not cell:
        sys.exit("Error: wrapper: %s has no cell tf_top" % liberty)
    found = []
    for kind, name, direction in re.findall(
        r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*(?:bus_type\s*:\s*"?\w+"?\s*;\s*)?direction\s*:\s*(\w+)',
        text[cell.end():],
    ):
        if "[" in name or name in SUPPLIES:
            continue
        found.append((name, direction, widths.get(name) if kind == "bus" else None))
    return found


def main():
    liberty, output = sys.argv[1:3]
    found = ports(liberty)
    if len(found) < 2 or not any(name == "clk" for name, _, _ in found):
        sys.exit("Error: wrapper: no ports or no clk in %s" % liberty)
    lines = ["module tf_top_wrapper (%s);" % ", ".join(name for name, _, _ in found)]
    for name, direction, width in found:
        if direction not in ("input", "output"):
            sys.exit("Error: wrapper: port %s has direction %s" % (name, direction))
        span = "[%d:%d] " % width if width else ""
        lines.append("  %s %s%s;" % (direction, span, name))
    lines.append("  tf_top u_top (%s);" % ", ".join(".%s(%s)" % (name, name) for name, _, _ in found))
    lines.append("endmodule")
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("wrapper: %d ports written to %s" % (len(found), output))


main()
