#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

EDGES = ["north", "east", "south", "west"]
TOLERANCE = 0.001  # um
BUS = re.compile(r"^(\w+)\[(\d+)\]$")
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}


class LefError(Exception):
    pass


def fail(message):
    print(f"pin_map: FAIL {message}")
    sys.exit(1)


# LEF READER
# Only what an abstract of one block holds is read. Anything else inside the
# macro stops the script, so that a pin is never left out of the map unseen.
def statements(text):
    """(line, words) of each statement. A block keyword ends at its line's end."""
    text = re.sub(r"#[^\n]*", "", text)
    line = 1
    start = 1
    words = []
    for token in re.finditer(r";|[^\s;]+|\n", text):
        word = token.group(0)
        if word == "\n":
            if words and words[0] in BLOCKS:
                yield start, words
                words = []
            line += 1
            continue
        if not words:
            start = line
        if word == ";":
            if words:
                yield start, words
            words = []
            continue
        words.append(word)
    if words:
        raise LefError(f"line {start}: statement without its end: {' '.join(words)}")


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise LefError(f"line {line}: not a number: {text}")


def read_lef(path, macro_name):
    with open(path) as handle:
        stream = statements(handle.read())

    macros = {}
    for line, words in stream:
        if words[0] == "MACRO":
            if len(words) != 2:
                raise LefError(f"line {line}: unparsed MACRO statement")
            macros[words[1]] = read_macro(stream, words[1], line)
    if not macros:
        raise LefError(f"{path} holds no MACRO")
    if macro_name is None:
        if len(macros) != 1:
            raise LefError(f"{path} holds {len(macros)} macros, name one with --macro")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise LefError(f"{path} has no MACRO {macro_name}")
    return macro_name, macros[macro_name]


def read_macro(stream, name, line):
    macro = {"size": None, "pins": {}, "line": line}
    for line, words in stream:
        key = words[0]
        if key == "END":
            if words[1:] != [name]:
                raise LefError(f"line {line}: END {' '.join(words[1:])} inside MACRO {name}")
            return macro
        if key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"line {line}: unparsed SIZE")
            macro["size"] = (number(words[1], line), number(words[3], line))
        elif key == "PIN":
            pin = read_pin(stream, words[1], line)
            if words[1] in macro["pins"]:
                raise LefError(f"line {line}: pin {words[1]} is defined twice")
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            skip_obs(stream, line)
        elif key in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE"):
            continue
        else:
            raise LefError(f"line {line}: unparsed statement in MACRO {name}: {' '.join(words)}")
    raise LefError(f"line {macro['line']}: MACRO {name} has no END")


def read_pin(stream, name, start):
    pin = {"direction": None, "use": "SIGNAL", "shapes": [], "line": start}
    for line, words in stream:
        key = words[0]
        if key == "END":
            if words[1:] != [name]:
                raise LefError(f"line {line}: END {' '.join(words[1:])} inside PIN {name}")
            if not pin["shapes"]:
                raise LefError(f"line {start}: pin {name} has no shape")
            return pin
        if key == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "PORT":
            read_port(stream, name, pin, line)
        elif key in ("SHAPE", "PROPERTY", "MUSTJOIN", "NETEXPR", "TAPERRULE") or key.startswith("ANTENNA"):
            continue
        else:
            raise LefError(f"line {line}: unparsed statement in PIN {name}: {' '.join(words)}")
    raise LefError(f"line {start}: PIN {name} has no END")


def read_port(stream, name, pin, start):
    layer = None
    for line, words in stream:
        key = words[0]
        if key == "END":
            if words[1:]:
                raise LefError(f"line {line}: END {' '.join(words[1:])} inside a PORT of {name}")
            return
        if key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [number(word, line) for word in words[1:] if word != "MASK"]
            if len(values) != 4 or layer is None:
                raise LefError(f"line {line}: unparsed RECT in PIN {name}")
            x0, y0, x1, y1 = values
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif key == "CLASS":
            continue
        else:
            raise LefError(f"line {line}: unsupported statement in a PORT of {name}: {' '.join(words)}")
    raise LefError(f"line {start}: a PORT of {name} has no END")


def skip_obs(stream, start):
    for _, words in stream:
        if words[0] == "END":
            return
    raise LefError(f"line {start}: OBS has no END")


# EDGES
def edge_of(name, shape, width, height):
    _, x0, y0, x1, y1 = shape
    touched = []
    if abs(y1 - height) < TOLERANCE:
        touched.append("north")
    if abs(x1 - width) < TOLERANCE:
        touched.append("east")
    if abs(y0) < TOLERANCE:
        touched.append("south")
    if abs(x0) < TOLERANCE:
        touched.append("west")
    if not touched:
        raise LefError(f"pin {name} is off every edge: {shape[0]} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
    if len(touched) > 1:
        raise LefError(f"pin {name} sits in a corner, on the {' and '.join(touched)} edges")
    return touched[0]


def signal_pins(macro):
    width, height = macro["size"]
    pins = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise LefError(f"pin {name} has {len(pin['shapes'])} shapes, one is expected")
        shape = pin["shapes"][0]
        edge = edge_of(name, shape, width, height)
        layer, x0, y0, x1, y1 = shape
        match = BUS.match(name)
        pins.append({
            "name": name,
            "base": match.group(1) if match else name,
            "bit": int(match.group(2)) if match else None,
            "direction": pin["direction"] or "-",
            "edge": edge,
            "layer": layer,
            "x": (x0 + x1) / 2,
            "y": (y0 + y1) / 2,
            "size": (x1 - x0, y1 - y0),
        })
    if not pins:
        raise LefError("the macro has no signal PIN")
    return pins


def along(pin):
    """Position along the edge, west to east or north to south."""
    return pin["x"] if pin["edge"] in ("north", "south") else -pin["y"]


# GROUPS
# Neighbours on one edge and layer form a group when they belong to one bus,
# step its index by a constant and sit at a constant pitch.
def groups(pins):
    result = []
    for pin in sorted(pins, key=along):
        last = result[-1] if result else None
        if last and last["base"] == pin["base"] and pin["bit"] is not None and last["bits"][-1] is not None:
            step = pin["bit"] - last["bits"][-1]
            pitch = round(abs(along(pin) - along(last["pins"][-1])), 3)
            first_link = len(last["pins"]) == 1
            if step != 0 and pin["direction"] == last["direction"] and \
                    (first_link or (step == last["step"] and abs(pitch - last["pitch"]) < TOLERANCE)):
                last.update(step=step, pitch=pitch)
                last["pins"].append(pin)
                last["bits"].append(pin["bit"])
                continue
        result.append({"base": pin["base"], "bits": [pin["bit"]], "pins": [pin],
                       "direction": pin["direction"], "step": None, "pitch": None})
    return result


def group_bits(group):
    """Bits in the order listed, as 0 to 63, or even 0 to 126."""
    bits = group["bits"]
    if bits[0] is None:
        return "-"
    if len(bits) == 1:
        return str(bits[0])
    text = f"{bits[0]} to {bits[-1]}"
    step = abs(group["step"])
    if step == 2:
        return ("odd " if bits[0] % 2 else "even ") + text
    if step != 1:
        return f"every {step}th, {text}"
    return text


def coordinate_span(group, edge):
    axis = "x" if edge in ("north", "south") else "y"
    values = [pin[axis] for pin in group["pins"]]
    return values[0], values[-1]


# TABLES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def um(value):
    return f"{value:.2f}"


def literal(text):
    return f"``{text}``"


def edge_section(edge, pins, width, height):
    lines = []
    axis = "x" if edge in ("north", "south") else "y"
    fixed = {"north": f"y = {um(height)}", "south": "y = 0", "east": f"x = {um(width)}", "west": "x = 0"}[edge]
    layers = sorted({pin["layer"] for pin in pins})
    sizes = sorted({f"{pin['size'][0]:g} x {pin['size'][1]:g}" for pin in pins})
    title = f"{edge.capitalize()} edge"
    lines += [title, "~" * len(title), ""]
    lines.append(f"{len(pins)} pins on {' and '.join(layers)} at {fixed} um, each a shape of {' or '.join(sizes)} um. "
                 f"Groups and bits are listed {'west to east' if axis == 'x' else 'north to south'}, "
                 f"and coordinates are pin centres.")
    lines.append("")

    rows = []
    for layer in layers:
        for group in groups([pin for pin in pins if pin["layer"] == layer]):
            first, last = coordinate_span(group, edge)
            pitch = um(group["pitch"]) if group["pitch"] is not None else "-"
            rows.append((literal(group["base"]), group_bits(group), group["direction"], layer,
                         len(group["pins"]), um(first), um(last), pitch))
    rows.sort(key=lambda row: (float(row[5]) * (1 if axis == "x" else -1), row[3]))
    header = ("port", "bits", "dir", "layer", "pins", f"first {axis} (um)", f"last {axis} (um)", "pitch (um)")
    lines += table(header, rows)
    lines.append("")
    return lines


def pin_list(edges):
    lines = ["Every pin", "~~~~~~~~~", "", "Coordinates are pin centres.", ""]
    rows = []
    for edge in EDGES:
        for pin in sorted(edges.get(edge, []), key=lambda pin: (along(pin), pin["layer"])):
            rows.append((literal(pin["name"]), pin["direction"], edge, pin["layer"], um(pin["x"]), um(pin["y"])))
    lines += table(("pin", "dir", "edge", "layer", "x (um)", "y (um)"), rows)
    lines.append("")
    return lines


def supply_section(macro):
    width, height = macro["size"]
    rows = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            horizontal = [s for s in shapes if s[3] - s[1] >= s[4] - s[2]]
            if len(horizontal) in (0, len(shapes)):
                across = "y" if horizontal else "x"
                spans = sorted((s[2], s[4]) if horizontal else (s[1], s[3]) for s in shapes)
                extent = sorted({(s[1], s[3]) if horizontal else (s[2], s[4]) for s in shapes})
                centres = [(low + high) / 2 for low, high in spans]
                widths = sorted({round(high - low, 3) for low, high in spans})
                pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
                rows.append((literal(name), pin["use"].lower(), layer, len(shapes),
                             "east-west" if horizontal else "north-south",
                             " or ".join(f"{value:g}" for value in widths),
                             " or ".join(f"{value:g}" for value in pitches) or "-",
                             f"{across} {um(centres[0])} to {um(centres[-1])}",
                             " or ".join(f"{'x' if horizontal else 'y'} {um(low)} to {um(high)}"
                                         for low, high in extent)))
            else:
                rows.append((literal(name), pin["use"].lower(), layer, len(shapes), "mixed", "-", "-", "-", "-"))
    if not rows:
        raise LefError("the macro has no POWER or GROUND pin")
    header = ("net", "use", "layer", "shapes", "direction", "width (um)", "pitch (um)", "centres (um)",
              "extent (um)")
    return ["Supply pins", "~~~~~~~~~~~", ""] + table(header, rows) + [""]


def write_map(lef, macro_name, macro, out):
    if macro["size"] is None:
        raise LefError(f"MACRO {macro_name} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"MACRO {macro_name} has no PIN section")
    width, height = macro["size"]
    pins = signal_pins(macro)
    edges = defaultdict(list)
    for pin in pins:
        edges[pin["edge"]].append(pin)

    with open(lef, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:16]
    counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in EDGES if edges[edge])
    lines = [
        f".. Generated by scripts/pin_map.py (make pin-map) from the abstract LEF {os.path.basename(lef)}",
        f".. (sha256 {digest}...). Do not edit, run the target again.",
        "",
        f"The abstract of ``{macro_name}`` is {um(width)} x {um(height)} um with its origin at the "
        f"south-west corner. It has {len(pins)} signal pins ({counts}).",
        "",
    ]
    for edge in EDGES:
        if edges[edge]:
            lines += edge_section(edge, edges[edge], width, height)
    lines += supply_section(macro)
    lines += pin_list(edges)

    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"pin_map: {len(pins)} signal pins of {macro_name} ({counts}) written to {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro")
    args = parser.parse_args()

    if not os.path.isfile(args.lef):
        fail(f"LEF {args.lef} not found")
    try:
        macro_name, macro = read_lef(args.lef, args.macro)
        write_map(args.lef, macro_name, macro, args.out)
    except LefError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
