#!/usr/bin/env python3
import argparse
import csv
import math
import os
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20000  # dbu, side of a square of the shape index
REACH = 5.0  # um, farthest a via's node may have moved

# The supply shapes as the solver sees them: wires, the pins of cells and
# macros, block pins, and vias with their cuts, in database units.
GEOMETRY = r"""
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set out [open $::env(DENSITY_SHAPES) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
puts $out "block [$block getName] [corners [$block getDieArea]]"
if {$::env(DENSITY_INSTANCES)} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out "inst [string map {\\ {}} [$inst getName]] [$master getName] [$master isBlock] [corners [$inst getBBox]]"
  }
}
foreach name $::env(DENSITY_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "missing $name"
    continue
  }
  if {[$net getWire] ne "NULL"} { puts $out "routed $name" }
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getType] ne "ROUTING"} continue
      puts $out "pin $name [$layer getName] [corners $box]"
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "wire $name [[$box getTechLayer] getName] [corners $box]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [corners $box]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] x y
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "CUT"} continue
        lappend cuts [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
        set cut_layer [$layer getName]
      }
      puts $out "via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer [corners $box] $cuts"
    }
  }
}
close $out
"""


class Failure(Exception):
    pass


# LIMITS
# LEF currents are in mA unless UNITS says otherwise. For a cut layer the LEF
# standard reads DCCURRENTDENSITY per um2 of cut, but the kit's process
# specification (SG13G2 Process Specification, Maximum Current Densities)
# gives the same figures per via, so they are applied per cut. Those figures
# hold for 11 years at 105 C, and no derating to another temperature is made.
STATEMENT = ("Limits: DCCURRENTDENSITY AVERAGE of the technology LEF, in mA per um of wire width and "
             "mA per via cut, rated for 11 years at 105 C, not derated")


def read_limits(lef):
    """Layers in stack order, each with its type and DC limit in mA (per um or per cut)."""
    if not lef.is_file():
        raise Failure(f"technology LEF {lef} does not exist")
    layers = []
    current = None
    in_units = False
    for line in lef.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "UNITS":
            in_units = True
        elif in_units and words[:2] == ["END", "UNITS"]:
            in_units = False
        elif in_units and words[0] == "CURRENT" and words[1:2] != ["MILLIAMPS"]:
            raise Failure(f"the LEF gives currents in {words[1]}, not mA")
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "limit": None}
        elif current is not None and words[:2] == ["END", current["name"]]:
            layers.append(current)
            current = None
        elif current is not None and words[0] == "TYPE":
            current["type"] = words[1].rstrip(";")
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise Failure(f"{current['name']}: DCCURRENTDENSITY in a form this script does not read: {line.strip()}")
            current["limit"] = float(words[2])
    stack = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    return {layer["name"]: layer | {"level": index} for index, layer in enumerate(stack)}


def cut_between(limits, bottom, top):
    below, above = limits[bottom]["level"], limits[top]["level"]
    between = [name for name, layer in limits.items()
               if layer["type"] == "CUT" and min(below, above) < layer["level"] < max(below, above)]
    if len(between) != 1:
        raise Failure(f"no single cut layer between {bottom} and {top}")
    return between[0]


# GEOMETRY
class Shapes:
    def __init__(self):
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.index = {}

    def add_wire(self, layer, box, kind):
        self.wires[layer].append((*box, kind))

    def add_via(self, key, via):
        self.vias[key].append(via)

    def build(self):
        for key, boxes in list(self.wires.items()) + list(self.vias.items()):
            table = defaultdict(list)
            for item in boxes:
                box = item if key in self.wires else item["box"]
                for column in range(box[0] // BIN, box[2] // BIN + 1):
                    for row in range(box[1] // BIN, box[3] // BIN + 1):
                        table[column, row].append(item)
            self.index[key] = table

    def near(self, key, point):
        return self.index.get(key, {}).get((point[0] // BIN, point[1] // BIN), [])

    def around(self, key, point, reach):
        table = self.index.get(key, {})
        found = {}
        for column in range((point[0] - reach) // BIN, (point[0] + reach) // BIN + 1):
            for row in range((point[1] - reach) // BIN, (point[1] + reach) // BIN + 1):
                found.update((id(item), item) for item in table.get((column, row), []))
        return list(found.values())


def inside(point, box, slack=1):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def read_geometry(odb, nets, openroad, instances=False):
    if not odb.is_file():
        raise Failure(f"database {odb} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "shapes.tcl"
        shapes_file = Path(folder) / "shapes.txt"
        script.write_text(GEOMETRY)
        environment = os.environ | {"DENSITY_ODB": str(odb), "DENSITY_SHAPES": str(shapes_file),
                                    "DENSITY_NETS": " ".join(nets), "DENSITY_INSTANCES": str(int(instances))}
        command = [openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)]
        try:
            run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"OpenROAD could not read the supply shapes: {error}")
        if run.returncode != 0 or not shapes_file.is_file():
            raise Failure(f"OpenROAD could not read the supply shapes:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        lines = shapes_file.read_text().splitlines()
    dbu = None
    design = {"instances": {}}
    shapes = {net: Shapes() for net in nets}
    for line in lines:
        words = line.split()
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "block":
            design["name"] = words[1]
            design["die"] = tuple(map(int, words[2:6]))
        elif words[0] == "inst":
            design["instances"][words[1]] = {"master": words[2], "block": words[3] == "1",
                                             "box": tuple(map(int, words[4:8]))}
        elif words[0] == "missing":
            raise Failure(f"net {words[1]} is not in {odb}")
        elif words[0] == "routed":
            raise Failure(f"net {words[1]} has routed (not special) wires, which this script does not read")
        elif words[0] in ("wire", "pin"):
            shapes[words[1]].add_wire(words[2], tuple(map(int, words[3:7])), "grid" if words[0] == "wire" else "pins")
        elif words[0] == "via":
            net, bottom, top, cut_layer = words[1:5]
            numbers = list(map(int, words[5:]))
            cuts = [tuple(numbers[index:index + 4]) for index in range(4, len(numbers), 4)]
            shapes[net].add_via((bottom, top), {"box": tuple(numbers[:4]), "cut_layer": cut_layer,
                                                "cuts": cuts, "rows": []})
    if dbu is None or "name" not in design:
        raise Failure("OpenROAD wrote no database units or block")
    for net_shapes in shapes.values():
        net_shapes.build()
    return dbu, shapes, design


# CURRENTS
def read_currents(path, dbu):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise Failure(f"{path}: the header is not {','.join(HEADER)}")
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 7:
                    raise ValueError
                first = (round(float(fields[1]) * dbu), round(float(fields[2]) * dbu))
                second = (round(float(fields[4]) * dbu), round(float(fields[5]) * dbu))
                amperes = float(fields[6])
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {','.join(fields)}")
            rows.append({"line": number, "layers": (fields[0].strip(), fields[3].strip()),
                         "points": (first, second), "amperes": abs(amperes)})
    if not rows:
        raise Failure(f"{path} holds no segment")
    return rows


# JUDGEMENT
# As in the solver, a segment inside one rectangle has that rectangle's
# width across it. A segment that no single rectangle holds, as inside a
# cell's pin of several rectangles, has the width of the merged shapes along
# the line square to it through its middle. Segments that lie on no grid
# wire or block pin are reported apart, as those of cell and macro pins.
def wire_width(row, shapes):
    layer = row["layers"][0]
    (x0, y0), (x1, y1) = row["points"]
    along_x = abs(x1 - x0) > abs(y1 - y0)
    holding = [box for box in shapes.near(layer, (x0, y0)) if inside((x0, y0), box) and inside((x1, y1), box)]
    if holding:
        width = max(box[3] - box[1] if along_x else box[2] - box[0] for box in holding)
        return width, "grid" if any(box[4] == "grid" for box in holding) else "pins"
    return width_across(shapes, layer, (x0, y0), (x1, y1)), "pins"


def width_across(shapes, layer, first, second):
    middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
    length = math.dist(first, second)
    if length == 0:
        return None
    across = ((first[1] - second[1]) / length, (second[0] - first[0]) / length)
    spans = []
    for box in shapes.near(layer, (round(middle[0]), round(middle[1]))):
        low, high = -math.inf, math.inf
        for axis in (0, 1):
            start, end = box[axis] - middle[axis], box[axis + 2] - middle[axis]
            if abs(across[axis]) < 1e-12:
                if start > 1 or end < -1:
                    low, high = 1, 0
                continue
            ends = sorted((start / across[axis], end / across[axis]))
            low, high = max(low, ends[0]), min(high, ends[1])
        if low <= high:
            spans.append((low, high))
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1] + 1:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return next((end - start for start, end in merged if start <= 1 and end >= -1 and end > start), None)


def distance(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


# The solver joins a small via at its centre with all its cuts, and a large
# one at each cut, and it may move a via's node onto a nearby node of the
# same layer. A segment belongs to the vias that hold either of its nodes,
# or else to the nearest via within REACH. Where the solver merged cuts, the
# via's cuts are shared evenly among its segments.
def assign_vias(rows, shapes, limits, reach):
    for row in rows:
        bottom, top = row["layers"]
        if bottom == top:
            continue
        for layer in (bottom, top):
            if layer not in limits or limits[layer]["type"] != "ROUTING":
                raise Failure(f"line {row['line']} is on {layer}, which is no routing layer of the LEF")
        if limits[bottom]["level"] > limits[top]["level"]:
            bottom, top = top, bottom
        row["cut_layer"] = cut_between(limits, bottom, top)
        holding = {}
        for point in row["points"]:
            holding.update((id(via), via) for via in shapes.near((bottom, top), point) if inside(point, via["box"]))
        row["vias"] = list(holding.values())
        if not row["vias"]:
            nearby = [(distance(row["points"][0], via["box"]) + distance(row["points"][1], via["box"]), index, via)
                      for index, via in enumerate(shapes.around((bottom, top), row["points"][0], reach))]
            if nearby and min(nearby)[0] <= 2 * reach:
                row["vias"] = [min(nearby)[2]]
        for via in row["vias"]:
            via["rows"].append(row)


def via_cuts(row):
    cuts = 0.0
    for via in row["vias"]:
        if len(via["rows"]) == 1:
            cuts += len(via["cuts"])
        elif len(via["rows"]) == len(via["cuts"]):
            cuts += 1
        else:
            cuts += len(via["cuts"]) / len(via["rows"])
    return cuts


def judge(net, rows, shapes, limits, dbu):
    results = []
    assign_vias(rows, shapes, limits, round(REACH * dbu))
    for row in rows:
        bottom, top = row["layers"]
        milliamps = 1e3 * row["amperes"]
        if bottom == top:
            layer = bottom
            if layer not in limits or limits[layer]["type"] != "ROUTING":
                raise Failure(f"{net}: line {row['line']} is on {layer}, which is no routing layer of the LEF")
            width, kind = wire_width(row, shapes)
            if not width:
                raise Failure(f"{net}: line {row['line']}: no {layer} shape holds the segment {show(row, dbu)}")
            size = width / dbu
            unit = "um"
        else:
            layer = row["cut_layer"]
            size = via_cuts(row)
            kind = "grid"
            if size <= 0:
                raise Failure(f"{net}: line {row['line']}: no {layer} via lies at {show(row, dbu)}")
            unit = "cuts"
        limit = limits[layer]["limit"]
        if limit is None:
            raise Failure(f"{net}: {layer} has no DCCURRENTDENSITY in the LEF")
        density = milliamps / size
        results.append({"net": net, "layer": layer if kind == "grid" else f"{layer} pins",
                        "line": row["line"], "where": show(row, dbu),
                        "milliamps": milliamps, "size": size, "unit": unit,
                        "density": density, "limit": limit, "ratio": density / limit})
    return results


def show(row, dbu):
    (x0, y0), (x1, y1) = row["points"]
    if (x0, y0) == (x1, y1):
        return f"({x0 / dbu:.3f}, {y0 / dbu:.3f})"
    return f"({x0 / dbu:.3f}, {y0 / dbu:.3f}) to ({x1 / dbu:.3f}, {y1 / dbu:.3f})"


# REPORT
def report(results, worst):
    by_group = defaultdict(list)
    for result in results:
        by_group[result["net"], result["layer"]].append(result)
    print(f"{'net':5} {'layer':12} {'segments':>8} {'worst mA':>10} {'width/cuts':>12} "
          f"{'density':>10} {'limit':>6} {'use':>7}  where")
    for (net, layer), group in sorted(by_group.items()):
        group.sort(key=lambda result: result["ratio"], reverse=True)
        for rank, result in enumerate(group[:worst]):
            count = f"{len(group):8d}" if rank == 0 else " " * 8
            unit = "um" if result["unit"] == "um" else "cut"
            print(f"{net if rank == 0 else '':5} {layer if rank == 0 else '':12} {count} "
                  f"{result['milliamps']:10.4f} {result['size']:9.3f} {unit:>3}"
                  f" {result['density']:10.4f} {result['limit']:6.2f} {100 * result['ratio']:6.1f}%  {result['where']}")
    over = [result for result in results if result["ratio"] > 1.0]
    for (net, layer), group in sorted(by_group.items()):
        failing = [result for result in group if result["ratio"] > 1.0]
        if failing:
            first = failing[0]
            print(f"FAIL {net} {layer}: {len(failing)} of {len(group)} segments over the limit of {first['limit']:g}, "
                  f"the worst {first['density']:.4f} mA per {'um' if first['unit'] == 'um' else 'cut'} at {first['where']} "
                  f"(line {first['line']})")
    return not over


# STRAP BOUND
# The ir check feeds a level at its supply pins, the straps of one layer,
# so those straps carry no current in its files. Each strap is bounded as
# if it carried the whole current of its band from one end. The band runs
# halfway to the neighbouring straps of its net, the outer ones to the die
# edge, and each instance's power is shared among the bands by the area of
# its box.
def read_power(path, column="total_w"):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    watts = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None or "instance" not in header or column not in header:
            raise Failure(f"{path}: no instance and {column} columns")
        name, value = header.index("instance"), header.index(column)
        for number, fields in enumerate(reader, start=2):
            try:
                watts[fields[name]] = float(fields[value])
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: line not understood: {chr(9).join(fields)}")
    if not watts:
        raise Failure(f"{path} holds no instance")
    return watts


def supply_volts(folder, nets):
    volts = {}
    for net in nets:
        path = folder / f"{net}.log"
        if not path.is_file():
            raise Failure(f"{path} does not exist")
        found = [line.split(":")[1].split()[0] for line in path.read_text().splitlines()
                 if line.startswith("Supply voltage")]
        if len(found) != 1:
            raise Failure(f"{path}: no single supply voltage")
        volts[net] = float(found[0])
    if max(volts.values()) <= 0:
        raise Failure(f"no net of {', '.join(nets)} has a supply voltage")
    return volts


def instance_watts(design, power, blocks):
    watts = {}
    for name, instance in design["instances"].items():
        value = power.get(name, 0.0)
        if instance["master"] in blocks:
            value = blocks[instance["master"]]
        elif instance["block"] and value <= 0:
            raise Failure(f"block {name} ({instance['master']}) has no power: give it with --block-power")
        watts[name] = value
    missing = [name for name in power if name not in design["instances"]]
    if missing:
        raise Failure(f"{len(missing)} instances of the power report are not in the database, {', '.join(missing[:5])}")
    return watts


def strap_bound(net, shapes, layer, design, watts, volts, limits, dbu):
    die = design["die"]
    boxes = {box[:4] for box in shapes.wires.get(layer, []) if box[4] == "grid"}
    if not boxes:
        raise Failure(f"{net} has no {layer} shapes")
    horizontal = [box for box in boxes if box[2] - box[0] > box[3] - box[1]]
    if len(horizontal) not in (0, len(boxes)):
        raise Failure(f"{net}: {layer} has straps in both directions, which this bound does not handle")
    axis = 1 if horizontal else 0
    span = die[2] - die[0] if axis else die[3] - die[1]

    # A pin and its wire overlap, so overlapping shapes are one strap.
    straps = []
    for box in sorted(boxes, key=lambda box: box[axis]):
        if straps and box[axis] < straps[-1][axis + 2]:
            last = straps.pop()
            box = (min(box[0], last[0]), min(box[1], last[1]), max(box[2], last[2]), max(box[3], last[3]))
        straps.append(box)
    for box in straps:
        if box[2 + (1 - axis)] - box[1 - axis] < 0.9 * span:
            raise Failure(f"{net}: the {layer} shape {[value / dbu for value in box]} is no strap across the die")
    centres = [(box[axis] + box[axis + 2]) / 2 for box in straps]
    edges = [die[axis]] + [(low + high) / 2 for low, high in zip(centres, centres[1:])] + [die[axis + 2]]
    share = [0.0] * len(straps)
    for name, value in watts.items():
        if value <= 0:
            continue
        box = design["instances"][name]["box"]
        low, high = box[axis], box[axis + 2]
        if high <= low:
            share[min(range(len(straps)), key=lambda index: abs(centres[index] - low))] += value
            continue
        for index in range(len(straps)):
            overlap = min(high, edges[index + 1]) - max(low, edges[index])
            if overlap > 0:
                share[index] += value * overlap / (high - low)
    total = sum(watts.values())
    if abs(sum(share) - total) > 1e-6 * total + 1e-12:
        raise Failure(f"{net}: {sum(share):.6g} W of {total:.6g} W fell on the {layer} bands")
    supply = max(volts.values())
    limit = limits[layer]["limit"]
    if limit is None:
        raise Failure(f"{layer} has no DCCURRENTDENSITY in the LEF")
    results = []
    for box, low, high, watt in zip(straps, edges, edges[1:], share):
        width = (box[axis + 2] - box[axis]) / dbu
        milliamps = 1e3 * watt / supply
        results.append({"net": net, "layer": layer, "band": (low / dbu, high / dbu), "width": width,
                        "milliamps": milliamps, "density": milliamps / width, "limit": limit,
                        "ratio": milliamps / width / limit})
    return results, total, supply, "y" if axis else "x"


def report_straps(results, total, supply, coordinate):
    layer = results[0]["layer"]
    print(f"Strap bound: every {layer} strap carries its band's whole current from one end, "
          f"{1e3 * total:.2f} mW at {supply:g} V ({1e3 * total / supply:.2f} mA)")
    print(f"{'net':5} {'layer':16} {'straps':>6} {'worst mA':>10} {'width':>9} {'density':>10} {'limit':>6} {'use':>7}  band")
    passed = True
    for net in sorted({result["net"] for result in results}):
        group = sorted((result for result in results if result["net"] == net), key=lambda result: -result["ratio"])
        worst = group[0]
        print(f"{net:5} {layer + ' straps':16} {len(group):6d} {worst['milliamps']:10.4f} {worst['width']:6.3f} um"
              f" {worst['density']:10.4f} {worst['limit']:6.2f} {100 * worst['ratio']:6.1f}%"
              f"  {coordinate} {worst['band'][0]:.3f} to {worst['band'][1]:.3f}")
        failing = [result for result in group if result["ratio"] > 1.0]
        if failing:
            passed = False
            print(f"FAIL {net} {layer} straps: {len(failing)} of {len(group)} over the limit of {worst['limit']:g}, "
                  f"the worst {worst['density']:.4f} mA per um in the band {coordinate} {worst['band'][0]:.3f} to "
                  f"{worst['band'][1]:.3f}")
    return passed


# COMBINED DROP
# The parent level's drop at the block's supply pins and the block's own
# worst drop add. The parent's ir files give one voltage for each instance
# and supply pin.
LIMIT_PERCENT = 3.0


def worst_drop(path, nominal, instances=None):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    worst, where = None, None
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header][:2] != ["Instance", "Terminal"] or \
                header[-1].strip() != "Voltage":
            raise Failure(f"{path}: the header is not Instance,Terminal,...,Voltage")
        for number, fields in enumerate(reader, start=2):
            name = fields[0].replace("\\", "")
            if instances is not None and name not in instances:
                continue
            try:
                drop = abs(float(fields[-1]) - nominal)
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: line not understood: {','.join(fields)}")
            if worst is None or drop > worst:
                worst, where = drop, name
    if worst is None:
        raise Failure(f"{path} holds no voltage{' of ' + ', '.join(sorted(instances)[:3]) if instances else ''}")
    return worst, where


def combined_drop(folder, parent, parent_power, cell, nets, volts):
    parent_volts = supply_volts(parent, nets)
    supply = max(volts.values())
    if abs(max(parent_volts.values()) - supply) > 1e-6:
        raise Failure(f"the levels were analysed at {max(parent_volts.values())} V and {supply} V")
    instances = {name for name, master in read_cells(parent_power).items() if master == cell}
    if not instances:
        raise Failure(f"{parent_power} has no instance of {cell}")
    limit = LIMIT_PERCENT / 100 * supply
    print(f"Static drop from the parent's supply pins to the {cell} rails, "
          f"against {LIMIT_PERCENT:g}% of {supply:g} V ({1e3 * limit:.1f} mV)")
    print(f"{'net':5} {'parent at pins':>14} {'own':>9} {'sum':>9} {'share':>7}  worst instance")
    passed = True
    for net in nets:
        outer, where = worst_drop(parent / f"{net}.voltage.csv", parent_volts[net], instances)
        inner, _ = worst_drop(folder / f"{net}.voltage.csv", volts[net])
        total = outer + inner
        print(f"{net:5} {1e3 * outer:11.3f} mV {1e3 * inner:6.3f} mV {1e3 * total:6.3f} mV {100 * total / supply:6.3f}%  {where}")
        if total > limit:
            passed = False
            print(f"FAIL {net} drop: {1e3 * total:.3f} mV from the parent's pins to the {cell} rails, "
                  f"over {LIMIT_PERCENT:g}% ({1e3 * limit:.1f} mV)")
    return passed


def read_cells(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None or "instance" not in header or "cell" not in header:
            raise Failure(f"{path}: no instance and cell columns")
        name, cell = header.index("instance"), header.index("cell")
        return {fields[name]: fields[cell] for fields in reader if len(fields) > max(name, cell)}


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply nets against the technology LEF.")
    parser.add_argument("folder", type=Path, help="ir folder of a sign-off run, with NET.current.csv")
    parser.add_argument("--odb", type=Path, required=True, help="database the sign-off run analysed")
    parser.add_argument("--lef", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--worst", type=int, default=3, help="segments shown for each net and layer")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--straps", help="layer of the supply pins, whose straps are bounded from the power")
    parser.add_argument("--power", type=Path, help="instances.tsv of the sign-off power check")
    parser.add_argument("--block-power", action="append", default=[], metavar="CELL=TSV",
                        help="power report of a block, whose total each instance of CELL takes")
    parser.add_argument("--parent-ir", type=Path, help="ir folder of the level that holds this block")
    parser.add_argument("--parent-power", type=Path, help="instances.tsv of that level, which names the instances")
    arguments = parser.parse_args()
    if arguments.straps and not arguments.power:
        parser.error("--straps needs --power")
    if bool(arguments.parent_ir) != bool(arguments.parent_power):
        parser.error("--parent-ir and --parent-power go together")

    try:
        limits = read_limits(arguments.lef)
        print(STATEMENT)
        print("  " + ", ".join(f"{name} {layer['limit']:g}" for name, layer in limits.items() if layer["limit"] is not None))
        for net in arguments.nets:
            if not (arguments.folder / f"{net}.current.csv").is_file():
                raise Failure(f"{arguments.folder / f'{net}.current.csv'} does not exist")
        dbu, shapes, design = read_geometry(arguments.odb, arguments.nets, arguments.openroad,
                                            instances=bool(arguments.straps))
        results = []
        for net in arguments.nets:
            rows = read_currents(arguments.folder / f"{net}.current.csv", dbu)
            results += judge(net, rows, shapes[net], limits, dbu)
        passed = report(results, arguments.worst)

        if arguments.straps:
            if arguments.straps not in limits or limits[arguments.straps]["type"] != "ROUTING":
                raise Failure(f"{arguments.straps} is no routing layer of the LEF")
            volts = supply_volts(arguments.folder, arguments.nets)
            blocks = {}
            for item in arguments.block_power:
                cell, _, path = item.partition("=")
                blocks[cell] = sum(read_power(Path(path)).values())
            watts = instance_watts(design, read_power(arguments.power), blocks)
            bounds = []
            for net in arguments.nets:
                found, total, supply, coordinate = strap_bound(net, shapes[net], arguments.straps, design,
                                                               watts, volts, limits, dbu)
                bounds += found
            passed = report_straps(bounds, total, supply, coordinate) and passed

        if arguments.parent_ir:
            volts = supply_volts(arguments.folder, arguments.nets)
            passed = combined_drop(arguments.folder, arguments.parent_ir, arguments.parent_power,
                                   design["name"], arguments.nets, volts) and passed
    except Failure as error:
        print(f"ERROR {error}")
        print("current_density: FAIL")
        return 1

    print(f"current_density: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
