#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i", "Ratios"]
              + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
              + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"])
BIN = 20.0  # um, side of a square of the instance index

# The sign-off tool's notes on this deck (closing, ihp-sg13g2) let a ratio of
# up to 220 stand against the limit of 200, so no listed net may go higher.
STANDING_MOST = 220.0

# Instances with their signal input pins, and the ports of each net, for
# the level's database and for the block inside it.
DUMP = r"""
proc name {object} { string map {\\ {}} [$object getName] }

proc dump {block tag out} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getIoType] ni {INPUT INOUT}} continue
      set net [$iterm getNet]
      set line "pin $tag [name $inst] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [name $net]}]"
      foreach shape [$iterm getGeometries] {
        set box [lindex $shape 1]
        append line " [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
      lappend pins $line
    }
    if {![llength $pins] && ![$master isBlock]} continue
    set box [$inst getBBox]
    puts $out "inst $tag [name $inst] [$master getName] [$master isBlock] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach line $pins { puts $out $line }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} { puts $out "port $tag [name $bterm] [name $net]" }
  }
}

set out [open $::env(ANTENNA_DUMP) w]
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
puts $out "dbu [$block getDbUnitsPerMicron] [$block getName]"
dump $block top $out
foreach {cell path} $::env(ANTENNA_BLOCKS) {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set inner [[$database getChip] getBlock]
  if {[$inner getName] ne $cell} { error "$path holds [$inner getName], not $cell" }
  dump $inner $cell $out
}
close $out
"""


class Failure(Exception):
    pass


# REPORT DATABASE
def read_markers(path, top_cell):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{path} is no report database: {error}")
    if root.tag != "report-database":
        raise Failure(f"{path} is no report database")
    limits = {}
    found = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        found.add(name)
        number = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        if number:
            limits[name] = float(number.group(1))
    missing = [name for name in CATEGORIES if name not in found]
    if missing:
        raise Failure(f"{path} lacks the categories {', '.join(missing)}, so the deck did not finish")
    for name in ["Ant.b_Metal1", "Ant.d_Via1"]:
        if name not in limits:
            raise Failure(f"{path}: no limit in the description of {name}")
    # The deck works on the hierarchy and leaves a result in a cell when it
    # holds in every instance of that cell, in the cell's own coordinates.
    cells = {cell.findtext("name") for cell in root.iter("cell") if cell.find("name") is not None}
    if top_cell not in cells:
        raise Failure(f"{path}: the top cell {top_cell} is not in the database")
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        if category not in CATEGORIES:
            raise Failure(f"{path}: item of unknown category {category}")
        if cell not in cells:
            raise Failure(f"{path}: a {category} item lies in cell {cell}, which the database does not list")
        values = {}
        points = []
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith(("polygon: ", "box: ")):
                points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"[-0-9.]+,[-0-9.]+", text)]
            else:
                raise Failure(f"{path}: a {category} item holds a value not understood: {text}")
        if not points:
            raise Failure(f"{path}: a {category} item has no shape")
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        markers.append({"category": category, "cell": cell, "centre": centre, "values": values})
    return markers, limits["Ant.b_Metal1"], limits["Ant.d_Via1"]


# NET NAMES
def read_design(odb, blocks, openroad):
    if not odb.is_file():
        raise Failure(f"database {odb} does not exist")
    for _, path in blocks:
        if not Path(path).is_file():
            raise Failure(f"database {path} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        dump = Path(folder) / "dump.txt"
        script.write_text(DUMP)
        environment = os.environ | {"ANTENNA_ODB": str(odb), "ANTENNA_DUMP": str(dump),
                                    "ANTENNA_BLOCKS": " ".join(f"{cell} {path}" for cell, path in blocks)}
        command = [openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)]
        try:
            run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"OpenROAD could not read the nets: {error}")
        if run.returncode != 0 or not dump.is_file():
            raise Failure(f"OpenROAD could not read the nets:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        lines = dump.read_text().splitlines()
    design = defaultdict(lambda: {"instances": {}, "pins": defaultdict(list), "ports": {}, "index": defaultdict(list)})
    dbu = None
    for line in lines:
        words = line.split()
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "inst":
            tag, name, master, is_block, orient = words[1:6]
            box = tuple(int(value) / dbu for value in words[6:10])
            level = design[tag]
            level["instances"][name] = {"master": master, "block": is_block == "1", "orient": orient, "box": box}
            for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
                for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                    level["index"][column, row].append(name)
        elif words[0] == "pin":
            tag, name, pin, net = words[1:5]
            numbers = [int(value) / dbu for value in words[5:]]
            boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
            design[tag]["pins"][name].append({"pin": pin, "net": net, "boxes": boxes})
        elif words[0] == "port":
            design[words[1]]["ports"][words[3]] = words[2]
    if dbu is None:
        raise Failure("OpenROAD wrote no database units")
    return design


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def distance(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


# GATES OF THE CELLS
# Each gate of a standard cell belongs to the input pin whose Metal1 label
# reaches its poly through a contact.
def read_cell_gates(path):
    import klayout.db as db

    if not path.is_file():
        raise Failure(f"cell library {path} does not exist")
    layout = db.Layout()
    layout.read(str(path))
    scale = layout.dbu
    gates = {}
    for cell in layout.each_cell():
        def region(layer, datatype):
            index = layout.find_layer(layer, datatype)
            return db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()

        poly = region(5, 0).merged()
        channels = poly & region(1, 0)
        contacts = region(6, 0)
        metal = region(8, 0).merged()
        index = layout.find_layer(8, 25)
        labels = [] if index is None else [shape.text for shape in cell.shapes(index).each() if shape.is_text()]
        found = []
        for label in labels:
            point = db.Point(label.x, label.y)
            pin_metal = db.Region([polygon for polygon in metal.each() if polygon.inside(point)])
            reached = poly.interacting(contacts.interacting(pin_metal))
            for gate in channels.interacting(reached).each():
                box = gate.bbox()
                found.append(((box.left * scale, box.bottom * scale, box.right * scale, box.top * scale),
                              label.string))
        gates[cell.name] = found
    return gates


def cell_point(point, instance):
    left, bottom, right, top = instance["box"]
    flip_x = instance["orient"] in ("MY", "R180")
    flip_y = instance["orient"] in ("MX", "R180")
    if instance["orient"] not in ("R0", "MX", "MY", "R180"):
        raise Failure(f"orientation {instance['orient']} is not handled")
    return (right - point[0] if flip_x else point[0] - left, top - point[1] if flip_y else point[1] - bottom)


# Gates are vertical, so a pin's shape is judged mainly by its distance
# across them.
def reach(point, boxes):
    return min((max(box[0] - point[0], 0, point[0] - box[2]) + 0.1 * max(box[1] - point[1], 0, point[1] - box[3])
                for box in boxes), default=math.inf)


# The input pins of the instance around a gate, each with its net and its
# distance. A gate inside a block is looked up in the block's own
# database, where a net that reaches a port is named with the top net on
# that pin too. A macro without a database offers every input pin.
def candidates(point, design, tag="top", path=""):
    level = design[tag]
    found = [name for name in level["index"].get((int(point[0] // BIN), int(point[1] // BIN)), [])
             if inside(point, level["instances"][name]["box"])]
    if not found:
        return []
    name = found[0]
    instance = level["instances"][name]
    if instance["block"] and instance["master"] in design:
        if instance["orient"] != "R0":
            raise Failure(f"{name} stands in {instance['orient']}, and only R0 is handled")
        inner = (point[0] - instance["box"][0], point[1] - instance["box"][1])
        found = candidates(inner, design, instance["master"], f"{path}{name}/")
        for candidate in found:
            port = design[instance["master"]]["ports"].get(candidate["local"])
            if port:
                outer = next((pin["net"] for pin in level["pins"][name] if pin["pin"] == port), "-")
                candidate["edge"] = f"tile input {port}, top net {outer}"
        return found
    inside_macro = " inside the macro" if instance["block"] else ""
    pins = level["pins"].get(name, [])
    if not instance["block"]:
        local = cell_point(point, instance)
        named = {pin for box, pin in design["gates"].get(instance["master"], []) if inside(local, box)}
        pins = [pin for pin in pins if pin["pin"] in named] or pins
    found = []
    for pin in pins:
        edge = ""
        if pin["net"] in level["ports"]:
            edge = f"from the {'port' if tag == 'top' else tag + ' port'} {level['ports'][pin['net']]}"
        elif tag == "top" and pin["net"] in level["block_nets"]:
            edge = f"from {level['block_nets'][pin['net']]}"
        found.append({"net": path + pin["net"], "local": pin["net"], "gate": f"{path}{name}/{pin['pin']}{inside_macro}",
                      "edge": edge, "reach": reach(point, pin["boxes"])})
    return found


def cell_candidates(marker, design):
    if marker["cell"] == design["top_cell"]:
        return candidates(marker["centre"], design)
    if marker["cell"] in design:
        return candidates(marker["centre"], design, marker["cell"], f"{marker['cell']}/")
    return []


# JUDGEMENT
# The deck gives every gate of a net the same ratios, so gates with equal
# ratios are taken as one net. It is the net that most of them have on the
# pin of their gate, and of those the one whose pins lie nearest.
def group_nets(markers, design):
    groups = defaultdict(list)
    for marker in markers:
        groups[marker["cell"], tuple(sorted(marker["values"].items()))].append(marker)
    if design:
        for tag, level in design.items():
            if tag in ("gates", "top_cell"):
                continue
            level["block_nets"] = {}
            for name, pins in level["pins"].items():
                if level["instances"][name]["block"]:
                    for pin in pins:
                        level["block_nets"][pin["net"]] = f"{name}/{pin['pin']}"
    nets = {}
    for group in groups.values():
        score = defaultdict(lambda: [0, 0.0, set(), ""])
        for marker in group:
            for candidate in cell_candidates(marker, design) if design else []:
                entry = score[candidate["net"]]
                entry[0] += 1
                entry[1] += candidate["reach"]
                entry[2].add(candidate["gate"])
                entry[3] = candidate["edge"]
        if score:
            net, (count, _, gates, edge) = min(score.items(), key=lambda item: (-item[1][0], item[1][1]))
            if count < len(group):
                net += f" (named by {count} of {len(group)} gates)"
        else:
            net, gates, edge = "{} at ({:.2f}, {:.2f})".format(group[0]["cell"], *group[0]["centre"]), set(), ""
        values = group[0]["values"]
        entry = nets.setdefault(net, {"net": net, "gates": set(), "edge": edge, "metal": 0.0, "via": 0.0,
                                      "values": values, "categories": set()})
        entry["gates"] |= gates
        entry["categories"] |= {marker["category"] for marker in group}
        metal = values.get("sum_m1_tm2", sum(values.get(key, 0.0) for key in METAL_RATIOS))
        via = values.get("sum_v1_tv2", sum(values.get(key, 0.0) for key in VIA_RATIOS))
        if metal > entry["metal"]:
            entry["metal"], entry["values"] = metal, values
        entry["via"] = max(entry["via"], via)
    for entry in nets.values():
        layers = [(entry["values"].get(key, 0.0), layer) for key, layer in zip(METAL_RATIOS, METALS)]
        entry["layer"] = max(layers)[1]
        entry["rules"] = sorted(category for category in entry["categories"] if category != "Ratios")
    return sorted(nets.values(), key=lambda entry: -entry["metal"])


def read_standing(path, level):
    standing = {}
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split("#")[0].split(None, 3)
        if not words:
            continue
        if len(words) < 4:
            raise Failure(f"{path}:{number}: a net stands only with its level, name, ratio and reason")
        try:
            ratio = float(words[2])
        except ValueError:
            raise Failure(f"{path}:{number}: {words[2]} is no ratio")
        if ratio > STANDING_MOST:
            raise Failure(f"{path}:{number}: a ratio of {ratio:g} is above the {STANDING_MOST:g} that may stand")
        if words[0] == level:
            standing[words[1]] = {"ratio": ratio, "reason": words[3]}
    return standing


def main():
    parser = argparse.ArgumentParser(description="Nets of the strict antenna deck against the kit's limits.")
    parser.add_argument("lyrdb", type=Path, help="report database of the strict deck")
    parser.add_argument("--level", required=True, help="top cell of the GDS")
    parser.add_argument("--odb", type=Path, required=True, help="database the GDS was written from")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=ODB",
                        help="database of a block placed in the level")
    parser.add_argument("--standing", type=Path, required=True, help="nets over the limit that stand, with reasons")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--cells", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
                        help="GDS of the standard cells, which gives each gate its pin")
    arguments = parser.parse_args()

    lines = []
    try:
        markers, metal_limit, via_limit = read_markers(arguments.lyrdb, arguments.level)
        standing = read_standing(arguments.standing, arguments.level)
        blocks = [tuple(item.split("=", 1)) for item in arguments.block]
        design = {}
        if markers:
            design = read_design(arguments.odb, blocks, arguments.openroad)
            design["gates"] = read_cell_gates(arguments.cells)
            design["top_cell"] = arguments.level
        nets = group_nets(markers, design)
    except Failure as error:
        print(f"ERROR {error}")
        print("antenna_strict: FAIL")
        return 1

    over = [entry for entry in nets if entry["rules"]]
    lines.append(f"Strict antenna deck on {arguments.level}: {arguments.lyrdb}")
    lines.append(f"Limits without a diode: {metal_limit:g} for metal (Ant.b), {via_limit:g} for vias (Ant.d)")
    lines.append(f"{len(nets)} nets at half a limit or more, {len(over)} over a limit")
    lines.append("")
    lines.append(f"{'metal':>8} {'via':>7}  {'layer':10} {'pins':>4}  net")
    for entry in nets[:25]:
        edge = f"  ({entry['edge']})" if entry["edge"] else ""
        lines.append(f"{entry['metal']:8.1f} {entry['via']:7.2f}  {entry['layer']:10} {len(entry['gates']):4d}  "
                     f"{entry['net']}{edge}")
    if len(nets) > 25:
        lines.append(f"and {len(nets) - 25} more nets under {nets[25]['metal']:.1f}")
    lines.append("")

    failed = 0
    for entry in over:
        listed = standing.get(entry["net"])
        first = entry["rules"][0] if len(entry["rules"]) == 1 else min(
            entry["rules"], key=lambda rule: (METALS + VIAS + ["Ant.a", "Ant.c"]).index(rule.split("_")[-1])
            if rule.split("_")[-1] in METALS + VIAS else -1)
        edge = f", {entry['edge']}" if entry["edge"] else ""
        text = (f"{entry['net']}: metal {entry['metal']:.1f}, via {entry['via']:.2f}, {first} first, "
                f"gate {', '.join(sorted(entry['gates'])) or '-'}{edge}")
        if listed and entry["metal"] <= listed["ratio"] + 0.05 and entry["rules"] and \
                all(rule.startswith("Ant.b_") for rule in entry["rules"]):
            lines.append(f"STANDS {text}; listed at {listed['ratio']:g}: {listed['reason']}")
        else:
            failed += 1
            lines.append(f"FAIL {text}{'; listed at ' + format(listed['ratio'], 'g') if listed else ''}")
    named = {entry["net"] for entry in nets}
    for net in standing:
        if net not in {entry["net"] for entry in over}:
            state = "under the limit" if net in named else "not found"
            lines.append(f"NOTE listed net {net} is {state}")
    lines.append(f"antenna_strict: {'FAIL' if failed else 'PASS'}, {failed} nets over a limit without a standing entry")

    text = "\n".join(lines) + "\n"
    arguments.report.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
