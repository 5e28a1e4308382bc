#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import time

TOP = "signoff/tf_top"
TILE = "signoff/tf_tile"
MBIST = "signoff/tf_top-mbist"
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
TOP_ODB = r"build/flow/tf_top/results/.*/6_final\.odb"
TILE_GDS = r"build/flow/tf_tile/results/.*/6_final\.gds"
CHECK_LOGS = {"scan_top": "checks/scan_top.log", "current_top": "checks/current_top.log"}
PORT_ORDER = ["road_data", "road_valid", "road_ready", "track_ready", "track_valid", "track_data",
              "bist_start", "bist_done", "bist_fail", "scan_out", "scan_in"]


class Missing(Exception):
    pass


# OUTPUT
class Sheet:
    def __init__(self, build):
        self.build = build
        self.shown = 0
        self.missing = []

    def where(self, path):
        relative = os.path.relpath(path, self.build)
        return path if relative.startswith("..") else relative

    def section(self, title, mark="-"):
        print()
        print(title)
        print(mark * len(title))

    def show(self, name, value, sources):
        self.shown += 1
        print("%s: %s  [%s]" % (name, value, ", ".join(self.where(path) for path in sources)))

    def miss(self, name, reason):
        self.missing.append(name)
        print("MISSING %s: %s" % (name, reason))

    def note(self, text):
        print(text)

    def gather(self, name, compute):
        try:
            value, sources = compute()
        except Missing as reason:
            self.miss(name, str(reason))
            return None
        self.show(name, value, sources)
        return value

    def table(self, name, compute):
        try:
            header, rows, sources = compute()
        except Missing as reason:
            self.miss(name, str(reason))
            return
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        print("%s:" % name)
        for row in [header] + rows:
            print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        for label, path in sources:
            print("  %s  [%s]" % (label, self.where(path)))
        self.shown += sum(len(row) - 1 for row in rows)


def ns(value):
    return "%.3f" % value


def count(value):
    return "{:,}".format(value)


def mtime(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def need_file(path):
    if not os.path.isfile(path):
        raise Missing("no file %s" % path)
    return path


def read_text(path):
    with open(need_file(path), errors="replace") as handle:
        return handle.read()


def search(pattern, text, path, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise Missing("%s not found in %s" % (what, path))
    return match


def corner_volts(corner):
    match = re.search(r"_(\d+)p(\d+)V_", corner)
    if not match:
        raise Missing("no voltage in the corner name %s" % corner)
    return float("%s.%s" % match.groups())


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def tile_name(instance):
    match = re.fullmatch(r"\\?g_tile\[(\d+)\]\.u_tile", instance)
    return "tile %s" % match.group(1) if match else instance


# Inputs that a report names on its own lines must be older than the report.
def check_fresh(log, pattern):
    text = read_text(log)
    inputs = re.findall(pattern, text, re.MULTILINE)
    if not inputs:
        raise Missing("%s names no inputs" % log)
    for path in inputs:
        if not os.path.exists(path):
            raise Missing("input %s of %s no longer exists" % (path, log))
        if os.path.getmtime(path) > os.path.getmtime(log):
            raise Missing("stale: %s (%s) is older than its input %s (%s)"
                          % (log, mtime(log), path, mtime(path)))
    return text


def check_newer(log, source):
    if os.path.exists(source) and os.path.getmtime(source) > os.path.getmtime(log):
        raise Missing("stale: %s (%s) is older than %s (%s)" % (log, mtime(log), source, mtime(source)))


# SOURCES
class Build:
    def __init__(self, root, check_logs):
        self.root = root
        self.check_logs = dict(CHECK_LOGS)
        self.check_logs.update(check_logs)
        self.cache = {}

    def path(self, *parts):
        return os.path.join(self.root, *parts)

    def cached(self, key, load):
        if key not in self.cache:
            try:
                self.cache[key] = (True, load())
            except Missing as reason:
                self.cache[key] = (False, str(reason))
        done, value = self.cache[key]
        if not done:
            raise Missing(value)
        return value

    def report(self, folder):
        def load():
            path = need_file(self.path(folder, "report.json"))
            try:
                with open(path) as handle:
                    data = json.load(handle)
            except ValueError as error:
                raise Missing("%s is not JSON (%s)" % (path, error))
            for key in ("verdict", "figures", "checks", "inputs"):
                if key not in data:
                    raise Missing("%s has no %s" % (path, key))
            return data, path
        return self.cached(("report", folder), load)

    def figure(self, folder, key):
        data, path = self.report(folder)
        value = data["figures"].get(key)
        if not isinstance(value, (int, float)):
            raise Missing("figure %s not in %s" % (key, path))
        return value, path

    def item(self, folder, check, name):
        data, path = self.report(folder)
        for item in data["checks"].get(check, {}).get("items", []):
            if item.get("name") == name:
                return item.get("text", ""), path
        raise Missing("item %s of check %s not in %s" % (name, check, path))

    def notes(self, folder, check):
        data, path = self.report(folder)
        if check not in data["checks"]:
            raise Missing("check %s not in %s" % (check, path))
        return data["checks"][check].get("notes", []), path

    def timing(self, mode, corner):
        return self.cached(("timing", mode, corner),
                           lambda: Timing(self.path(TOP, "timing", mode, corner, "sta.tsv")))

    def layout(self):
        return self.cached("layout", lambda: Layout(self.path(TOP, "layout", "final.def")))

    def check_log(self, step):
        path = self.check_logs[step]
        path = path if os.path.isabs(path) else self.path(path)
        if not os.path.isfile(path):
            raise Missing("no file %s (make signoff writes it, or name a log with --check-log %s=FILE)"
                          % (path, step))
        return path


class Timing:
    KINDS = ("slack\t", "sink\t", "reference\t", "clock\t", "sdc\t", "port\t", "register\t")

    def __init__(self, path):
        self.path = need_file(path)
        self.slacks = []
        self.sinks = []
        self.reference = None
        self.period = None
        self.sdc = []
        self.ports = {}
        self.registers = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith(self.KINDS):
                    continue
                fields = line.rstrip("\n").split("\t")
                try:
                    self.take(fields)
                except (IndexError, ValueError):
                    raise Missing("unparsed line %d of %s" % (number, path))
        if not self.slacks or not self.sinks or self.period is None or self.reference is None:
            raise Missing("%s lacks slack, sink, clock or reference rows" % path)

    def take(self, fields):
        kind = fields[0]
        if kind == "slack":
            self.slacks.append((fields[2], float(fields[4]), fields[5], fields[6]))
        elif kind == "sink":
            self.sinks.append(float(fields[3]))
        elif kind == "reference":
            self.reference = (fields[2], float(fields[3]))
        elif kind == "clock":
            self.period = float(fields[2])
        elif kind == "sdc":
            self.sdc.append(fields[1:])
        elif kind == "port":
            self.ports[fields[1]] = fields[2]
        elif kind == "register":
            self.registers.append(fields[1])

    def port_delays(self, command):
        delays = collections.defaultdict(dict)
        for fields in self.sdc:
            if fields[0] != command:
                continue
            port = fields[-1]
            if not port.startswith("ports:"):
                continue
            side = "max" if "-max" in fields else "min" if "-min" in fields else "both"
            delays[group_of(port[6:])][side] = float(fields[1])
        return delays

    def case_analysis(self):
        return {fields[-1][6:]: fields[1] for fields in self.sdc
                if fields[0] == "set_case_analysis" and fields[-1].startswith("ports:")}

    def uncertainty(self, side):
        for fields in self.sdc:
            if fields[0] == "set_clock_uncertainty" and "-" + side in fields:
                return float(fields[2])
        raise Missing("no set_clock_uncertainty -%s in %s" % (side, self.path))

    def sdc_value(self, command, port, flag):
        for fields in self.sdc:
            if fields[0] == command and fields[-1] == "ports:" + port and flag in fields:
                return fields[fields.index(flag) + 1]
        raise Missing("no %s %s on %s in %s" % (command, flag, port, self.path))

    # Worst slack of each port group, with the port as startpoint or endpoint.
    def port_slacks(self, checks):
        worst = {}
        for check, value, end, start in self.slacks:
            if check not in checks:
                continue
            for pin in (start, end):
                if "/" not in pin:
                    group = group_of(pin)
                    if group not in worst or value < worst[group]:
                        worst[group] = value
        return worst


class Layout:
    def __init__(self, path):
        self.path = need_file(path)
        self.units = None
        self.die = None
        self.masters = collections.Counter()
        self.pins = {}
        section = None
        pin = None
        port = None
        with open(path, errors="replace") as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        self.die = [float(value) for value in re.findall(r"-?\d+", text)]
                    elif text.startswith("COMPONENTS "):
                        section = "components"
                    elif text.startswith("PINS "):
                        section = "pins"
                elif section == "components":
                    if text.startswith("END COMPONENTS"):
                        section = None
                    elif text.startswith("- "):
                        self.masters[text.split()[2]] += 1
                elif section == "pins":
                    if text.startswith("END PINS"):
                        section = "done"
                        break
                    if text.startswith("- "):
                        pin = self.pins[text.split()[1]] = {"net": None, "ports": []}
                        port = None
                        match = re.search(r"\+ NET (\S+)", text)
                        pin["net"] = match.group(1) if match else None
                    elif pin is None:
                        continue
                    if "+ PORT" in text:
                        port = {"rects": [], "origin": None}
                        pin["ports"].append(port)
                    for layer, *corners in re.findall(
                            r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        if port is None:
                            port = {"rects": [], "origin": None}
                            pin["ports"].append(port)
                        port["rects"].append((layer, [float(value) for value in corners]))
                    match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if match:
                        if port is None:
                            port = {"rects": [], "origin": None}
                            pin["ports"].append(port)
                        port["origin"] = (float(match.group(1)), float(match.group(2)), match.group(3))
        if self.units is None or not self.die or len(self.die) != 4 or section != "done":
            raise Missing("%s has no UNITS, DIEAREA or complete PINS section" % path)

    # Shapes of a pin in um on the die, as (layer, x0, y0, x1, y1).
    def shapes(self, name):
        if name not in self.pins:
            raise Missing("pin %s not in %s" % (name, self.path))
        result = []
        for port in self.pins[name]["ports"]:
            if port["origin"] is None:
                raise Missing("pin %s of %s is not placed" % (name, self.path))
            x, y, orient = port["origin"]
            for layer, (x0, y0, x1, y1) in port["rects"]:
                points = [self.turn(px, py, orient, name) for px, py in ((x0, y0), (x1, y1))]
                xs = [x + point[0] for point in points]
                ys = [y + point[1] for point in points]
                result.append((layer, min(xs) / self.units, min(ys) / self.units,
                               max(xs) / self.units, max(ys) / self.units))
        if not result:
            raise Missing("pin %s has no shapes in %s" % (name, self.path))
        return result

    def turn(self, x, y, orient, name):
        turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                 "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}
        if orient not in turns:
            raise Missing("pin %s has the orientation %s" % (name, orient))
        return turns[orient]

    def centre(self, name):
        _, x0, y0, x1, y1 = self.shapes(name)[0]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def edge(self, name):
        x, y = self.centre(name)
        left, bottom, right, top = [value / self.units for value in self.die]
        gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        return min(gaps, key=gaps.get)


# RUNS
def runs(sheet, build):
    sheet.section("Runs")
    for label, folder in (("tf_top sign-off", TOP), ("tf_tile sign-off", TILE), ("tf_top mbist power", MBIST)):
        def compute(folder=folder):
            data, path = build.report(folder)
            return "%s %s, written %s" % (data.get("name", "?"), data["verdict"], mtime(path)), [path]
        sheet.gather(label, compute)

    def layout_hash(folder, pattern):
        data, path = build.report(folder)
        keys = [key for key in data["inputs"] if re.fullmatch(pattern, key)]
        if len(keys) != 1:
            raise Missing("%s lists %d inputs like %s" % (path, len(keys), pattern))
        return data["inputs"][keys[0]], path, keys[0]

    for label, folder, pattern in (("tf_top layout", TOP, TOP_ODB), ("tf_tile layout", TILE, TILE_GDS)):
        def digest(folder=folder, pattern=pattern):
            value, path, key = layout_hash(folder, pattern)
            return "%s sha256 %s" % (key, value[:16]), [path]
        sheet.gather(label, digest)

    for label, key, first, second in (
            ("tile signed off in the top is tf_tile's own", TILE_GDS, TOP, TILE),
            ("mbist power run is on the top's layout", TOP_ODB, MBIST, TOP)):
        def same(key=key, first=first, second=second):
            one, one_path, one_key = layout_hash(first, key)
            two, two_path, two_key = layout_hash(second, key)
            if (one, one_key) != (two, two_key):
                raise Missing("%s has %s sha256 %s, %s has %s sha256 %s" % (
                    one_path, one_key, one[:16], two_path, two_key, two[:16]))
            return "yes", [one_path, two_path]
        sheet.gather(label, same)


# BLOCK
def block(sheet, build):
    sheet.section("Block")

    def die():
        width, path = build.figure(TOP, "die_width_um")
        height, _ = build.figure(TOP, "die_height_um")
        return "%.2f x %.2f um (%.1f:1)" % (width, height, width / height), [path]
    sheet.gather("die", die)

    def clock():
        period, path = build.figure(TOP, "period_clk_ns")
        return "%.3f ns (%.2f MHz)" % (period, 1000 / period), [path]
    sheet.gather("clk period", clock)

    def widths():
        timing = build.timing("func", SLOW)
        groups = collections.Counter(group_of(port) for port in timing.ports)
        return ", ".join("%s %d" % (group, groups[group]) for group in ("road_data", "track_data")), [timing.path]
    sheet.gather("stream widths (bits)", widths)

    def macros():
        layout = build.layout()
        srams = sum(number for master, number in layout.masters.items() if master.startswith("RM_IHPSG13"))
        return "%d tf_tile, %d SRAM" % (layout.masters["tf_tile"], srams), [layout.path]
    sheet.gather("instances", macros)


# PINS
def pins(sheet, build):
    sheet.section("Pins")
    sheet.note("Pin positions come from make pin-map on the abstract LEF and are not gathered here.")


# SUPPLY
def supply(sheet, build):
    sheet.section("Supply")

    def straps():
        layout = build.layout()
        lines = []
        for net in ("VDD", "VSS"):
            shapes = [shape for shape in layout.shapes(net) if shape[0] == "TopMetal2"]
            if not shapes:
                raise Missing("%s has no TopMetal2 shapes in %s" % (net, layout.path))
            centres = sorted((shape[2] + shape[4]) / 2 for shape in shapes)
            pitches = sorted(set(round(b - a, 3) for a, b in zip(centres, centres[1:])))
            widths = sorted(set(round(shape[4] - shape[2], 3) for shape in shapes))
            spans = sorted(set((round(shape[1], 3), round(shape[3], 3)) for shape in shapes))
            lines.append("%s %d of %s um, x %s, pitch %s um" % (
                net, len(shapes), "/".join("%g" % width for width in widths),
                "; ".join("%g to %g" % span for span in spans), "/".join("%g" % pitch for pitch in pitches)))
        return "; ".join(lines), [layout.path]
    sheet.gather("TopMetal2 straps", straps)

    def offset():
        layout = build.layout()
        vdd = [(shape[2] + shape[4]) / 2 for shape in layout.shapes("VDD") if shape[0] == "TopMetal2"]
        vss = [(shape[2] + shape[4]) / 2 for shape in layout.shapes("VSS") if shape[0] == "TopMetal2"]
        if not vdd or not vss:
            raise Missing("no TopMetal2 straps in %s" % layout.path)
        return "%.2f um" % min(abs(a - b) for a in vdd for b in vss), [layout.path]
    sheet.gather("VDD to VSS strap distance", offset)

    sheet.section("Current", "~")

    def workload(folder):
        power, path = build.figure(folder, "power_mw")
        text, _ = build.item(folder, "power", "total")
        match = search(r"on the run (\S+), mode (\S+), corner (\S+)", text, path, "power run and corner")
        volts = corner_volts(match.group(3))
        return power, power / volts, match.group(1), match.group(3), volts, path

    def current(folder):
        def compute():
            power, amps, run, corner, volts, path = workload(folder)
            return "%.1f mW, %.1f mA at %s (%.2f V), run %s" % (power, amps, corner, volts, run), [path]
        return compute
    sheet.gather("workload power and current", current(TOP))
    sheet.gather("MBIST power and current", current(MBIST))

    def window(folder):
        def compute():
            notes, path = build.notes(folder, "power")
            for note in notes:
                if note.startswith("activity is counted"):
                    return note, [path]
            raise Missing("no activity window in the power notes of %s" % path)
        return compute
    sheet.gather("MBIST activity window", window(MBIST))

    def march():
        start, path = build.figure(TOP, "bench_march_start_ns")
        end, _ = build.figure(TOP, "bench_march_end_ns")
        return "%.1f to %.1f ns" % (start, end), [path]
    sheet.gather("bench march test window", march)

    def tile_share():
        power, tile_path = build.figure(TILE, "power_mw")
        notes, top_path = build.notes(TOP, "power")
        counted = [float(value) for note in notes
                   for value in re.findall(r"each tf_tile counts with the ([\d.]+) mW", note)]
        if not counted:
            raise Missing("%s does not say what each tf_tile counts with" % top_path)
        if abs(counted[0] - power) > 0.01:
            raise Missing("the top counts each tile at %.2f mW, its own run gives %.2f mW" % (counted[0], power))
        return "%.2f mW each" % power, [tile_path, top_path]
    sheet.gather("tile power in the top's workload", tile_share)

    def per_strap(folder):
        def compute():
            amps, path = workload(folder)[1], build.report(folder)[1]
            layout = build.layout()
            shares = []
            for net in ("VDD", "VSS"):
                straps = len([shape for shape in layout.shapes(net) if shape[0] == "TopMetal2"])
                shares.append("%s %.1f mA (%d straps)" % (net, amps / straps, straps))
            return ", ".join(shares), [path, layout.path]
        return compute
    sheet.gather("even share per strap, workload", per_strap(TOP))
    sheet.gather("even share per strap, MBIST", per_strap(MBIST))

    def strap_limit():
        log = build.check_log("current_top")
        text = read_text(log)
        search(r"^current_density: PASS", text, log, "the PASS line of check-current-top")
        check_newer(log, build.path(TOP, "ir", "VDD.current.csv"))
        rows = re.findall(r"^(VDD|VSS)\s+TopMetal2 straps\s+\d+\s+([\d.]+)\s+([\d.]+) um\s+[\d.]+\s+([\d.]+)"
                          r"\s+([\d.]+)%", text, re.MULTILINE)
        if len(rows) != 2:
            raise Missing("no TopMetal2 strap rows in %s" % log)
        parts = []
        for net, worst, width, limit, use in rows:
            parts.append("%s %.1f mA per %s um strap (%s mA/um), one-end bound %s mA (%s%%)" % (
                net, float(limit) * float(width), width, limit, worst, use))
        return "; ".join(parts), [log]
    sheet.gather("TopMetal2 strap limit", strap_limit)

    sheet.section("Drop", "~")
    drops = {}
    for level, folder in (("tf_top", TOP), ("tf_tile", TILE)):
        for net in ("VDD", "VSS"):
            def compute(folder=folder, net=net, level=level):
                text, path = build.item(folder, "ir", "drop/" + net)
                match = search(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", text, path,
                               "drop/%s" % net)
                drops[(level, net)] = float(match.group(1))
                return "%.3f%% (%s mV), limit %s%%, worst at %s" % (
                    float(match.group(1)), match.group(3), match.group(2), match.group(4)), [path]
            sheet.gather("%s %s drop" % (level, net), compute)
    for net in ("VDD", "VSS"):
        def both(net=net):
            if ("tf_top", net) not in drops or ("tf_tile", net) not in drops:
                raise Missing("a level's %s drop is missing" % net)
            return "%.2f%%" % (drops[("tf_top", net)] + drops[("tf_tile", net)]), [
                build.report(TOP)[1], build.report(TILE)[1]]
        sheet.gather("block %s drop, both added" % net, both)

    feeds = {}
    for level, folder in (("tf_top", TOP), ("tf_tile", TILE)):
        def model(folder=folder, level=level):
            notes, path = build.notes(folder, "ir")
            if not notes:
                raise Missing("no supply note in the ir check of %s" % path)
            feeds[level] = notes[0]
            return notes[0], [path]
        sheet.gather("%s supply in the drop analysis" % level, model)

    def strap_ends():
        if "tf_top" not in feeds:
            raise Missing("the top's supply note is missing")
        if "pin shapes" in feeds["tf_top"]:
            raise Missing("sign-off fed the straps over their whole pin shapes, and the build holds no "
                          "analysis with the supply at the strap ends")
        if "source" not in feeds["tf_top"]:
            raise Missing("the top's supply note does not say where the straps are fed")
        text, path = build.item(TOP, "ir", "drop/VDD")
        other, _ = build.item(TOP, "ir", "drop/VSS")
        return "VDD %s; VSS %s (sign-off, %s)" % (text, other, feeds["tf_top"]), [path]
    sheet.gather("drop with the supply at the strap ends", strap_ends)


# CLOCK
def clock_report(build, corner):
    log = build.path("reports", "clock_tree", corner + ".log")

    def load():
        text = check_fresh(log, r"^flat_timing input (\S+)$")
        search(r"^clock_tree %s: " % corner, text, log, "the result line")
        block_text = search(r"^Clock arrival from the clk port.*\n.*\n((?:.+\n)+)", text, log, "the arrival table")
        rows = {}
        for line in block_text.group(1).splitlines():
            match = re.fullmatch(r"(.+?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([+-][\d.]+)",
                                 line.strip())
            if not match:
                raise Missing("unparsed line in %s: %s" % (log, line))
            rows[match.group(1)] = [int(match.group(2))] + [float(value) for value in match.groups()[2:]]
        return rows, log
    return build.cached(("clock_tree", corner), load)


def clock(sheet, build):
    sheet.section("Clock")

    def driver():
        timing = build.timing("func", SLOW)
        return timing.sdc_value("set_driving_cell", "clk", "-lib_cell"), [timing.path]
    sheet.gather("clk driving cell", driver)

    def insertion():
        slow, slow_log = clock_report(build, "slow")
        fast, fast_log = clock_report(build, "fast")
        header = ["sinks", "count", "slow mean", "slow min", "slow max", "fast mean", "fast min", "fast max"]
        rows = []
        for label in slow:
            if label not in fast:
                raise Missing("%s has no row %s" % (fast_log, label))
            name = re.sub(r"^(g_tile\[\d+\]\.u_tile)", lambda match: tile_name(match.group(1)), label)
            low, mean, high = slow[label][1:4]
            fast_low, fast_mean, fast_high = fast[label][1:4]
            rows.append([name, count(slow[label][0]), ns(mean), ns(low), ns(high),
                         ns(fast_mean), ns(fast_low), ns(fast_high)])
        return header, rows, [("slow", slow_log), ("fast", fast_log)]
    sheet.table("insertion delay from the clk pin, func, no derates (ns)", insertion)

    def leads():
        parts = []
        sources = []
        for corner in ("slow", "fast"):
            rows, log = clock_report(build, corner)
            for label in ("top registers", "SRAM clock pins", "tile clock pins", "tile registers"):
                if label not in rows:
                    raise Missing("%s has no row %s" % (log, label))
            top = rows["top registers"][2]
            parts.append("%s: SRAM %.3f ns before the top registers, tile pin %.3f ns before the tile registers"
                         % (corner, top - rows["SRAM clock pins"][2],
                            rows["tile registers"][2] - rows["tile clock pins"][2]))
            sources.append(log)
        return "; ".join(parts), sources
    sheet.gather("clock leads (means)", leads)

    def reference():
        parts = []
        sources = []
        for corner in (SLOW, FAST):
            timing = build.timing("func", corner)
            mean = sum(timing.sinks) / len(timing.sinks)
            parts.append("%s %.3f (mean of the %d top clock pins %.3f, at %s)" % (
                corner, timing.reference[1], len(timing.sinks), mean, timing.reference[0]))
            sources.append(timing.path)
        slow = build.timing("func", SLOW).reference[1]
        fast = build.timing("func", FAST).reference[1]
        return "; ".join(parts) + "; slow/fast %.2f" % (slow / fast), sources
    sheet.gather("port reference edge (ns)", reference)

    def top_skew():
        spreads = []
        sources = []
        for corner in (SLOW, FAST):
            timing = build.timing("func", corner)
            spreads.append(max(timing.sinks) - min(timing.sinks))
            sources.append(timing.path)
        signoff, path = build.figure(TOP, "clock_skew_ns")
        if abs(signoff - spreads[0]) > 0.0005:
            raise Missing("clock_skew_ns %.4f in %s differs from the spread of the slow clock pins %.4f"
                          % (signoff, path, spreads[0]))
        return "slow %s, fast %s" % (ns(spreads[0]), ns(spreads[1])), [path] + sources
    sheet.gather("skew, top registers (sign-off clock_skew_ns)", top_skew)

    def port_skew():
        values = []
        for corner in (SLOW, FAST):
            text, path = build.item(TOP, "clocks", "port_skew/func/%s/clk" % corner)
            match = search(r"^([\d.]+) ns \(at most ([\d.]+)\)", text, path, "port skew")
            values.append("%s %s" % (corner.split("_")[0], ns(float(match.group(1)))))
        return "%s, limit %s ns" % (", ".join(values), match.group(2)), [path]
    sheet.gather("skew, top's port registers", port_skew)

    def flat_skew(labels):
        def compute():
            values = []
            sources = []
            for corner in ("slow", "fast"):
                rows, log = clock_report(build, corner)
                chosen = [label for label in rows if re.fullmatch(labels, label)]
                if not chosen:
                    raise Missing("%s has no row %s" % (log, labels))
                values.append("%s %s" % (corner, ns(max(rows[label][4] for label in chosen))))
                sources.append(log)
            return ", ".join(values), sources
        return compute
    sheet.gather("skew, registers of one tile (flat)", flat_skew(r"g_tile\[\d+\]\.u_tile registers"))
    sheet.gather("skew, all registers of the block (flat)", flat_skew(r"all registers"))

    def tile_skew():
        value, path = build.figure(TILE, "clock_skew_ns")
        return "slow %s, from its own clk pin" % ns(value), [path]
    sheet.gather("skew, tile's own run", tile_skew)


# PORT TIMING
def port_timing(sheet, build):
    sheet.section("Port timing")

    def setting():
        timing = build.timing("func", SLOW)
        load = timing.sdc_value("set_load", "track_valid", "-pin_load")
        cell = timing.sdc_value("set_driving_cell", "road_valid", "-lib_cell")
        return "inputs driven by %s, outputs load %s fF, uncertainty setup %.3f ns, hold %.3f ns, period %.3f ns" % (
            cell, "%g" % float(load), timing.uncertainty("setup"), timing.uncertainty("hold"), timing.period), [
            timing.path]
    sheet.gather("port constraints, func", setting)

    def rst_n():
        timing = build.timing("func", SLOW)
        bound = [fields for fields in timing.sdc if fields[0] == "set_max_delay" and "ports:rst_n" in fields]
        cut = [fields for fields in timing.sdc if fields[0] == "set_false_path" and "-hold" in fields
               and "ports:rst_n" in fields]
        if not bound:
            raise Missing("no set_max_delay from rst_n in %s" % timing.path)
        return "set_max_delay %s ns from the pin%s" % (
            "%g" % float(bound[0][-1]), ", hold cut" if cut else ""), [timing.path]
    sheet.gather("rst_n", rst_n)

    def table():
        slow = build.timing("func", SLOW)
        fast = build.timing("func", FAST)
        shift = build.timing("shift", SLOW)
        layout = build.layout()
        inputs = slow.port_delays("set_input_delay")
        outputs = slow.port_delays("set_output_delay")
        setup = slow.port_slacks({"setup", "output setup"})
        hold = fast.port_slacks({"hold", "output hold"})
        shift_setup = shift.port_slacks({"setup", "output setup"})
        widths = collections.Counter(group_of(port) for port in slow.ports)
        groups = budgeted_groups(slow)
        header = ["ports", "bits", "dir", "edge", "budget", "setup, slow", "hold, fast", "output valid by"]
        rows = []
        for group in groups:
            member = next(port for port in slow.ports if group_of(port) == group)
            direction = slow.ports[member]
            budget = (inputs if direction == "input" else outputs)[group]["max"]
            edge = layout.edge(member)
            if group in setup:
                setup_text = ns(setup[group])
            elif group in shift_setup:
                setup_text = "%s (shift)" % ns(shift_setup[group])
            else:
                raise Missing("no setup slack for %s in %s or %s" % (group, slow.path, shift.path))
            if group in hold:
                hold_text = ns(hold[group])
            else:
                hold_text = "%s or more" % ns(reached_hold(group, [slow, fast], fast))
            valid = ns(slow.period - slow.uncertainty("setup") - budget) if direction == "output" else "-"
            rows.append([group, widths[group], direction[:3], edge, "%g" % budget, setup_text, hold_text, valid])
        sources = [("budgets, setup", slow.path), ("hold", fast.path), ("shift setup", shift.path),
                   ("edges", layout.path)]
        return header, rows, sources
    sheet.table("port slacks, func (ns)", table)
    sheet.note("A hold marked 'or more' is the worst hold of the registers that the input reaches, "
               "because no hold path from the pin is listed apart.")

    def other_modes():
        parts = []
        sources = []
        base = {}
        groups = budgeted_groups(build.timing("func", SLOW))
        for corner, checks in ((SLOW, {"setup", "output setup"}), (FAST, {"hold", "output hold"})):
            slacks = build.timing("func", corner).port_slacks(checks)
            base[corner] = {group: slacks[group] for group in groups if group in slacks}
        for mode in ("mbist", "shift"):
            differ = []
            lower = []
            for corner, checks in ((SLOW, {"setup", "output setup"}), (FAST, {"hold", "output hold"})):
                timing = build.timing(mode, corner)
                sources.append(timing.path)
                slacks = timing.port_slacks(checks)
                for group, value in base[corner].items():
                    other = slacks.get(group)
                    if other is None:
                        continue
                    if abs(other - value) > 0.0005:
                        differ.append(group)
                    if other < value - 0.0005:
                        lower.append("%s %s" % (group, corner))
            if mode == "mbist":
                parts.append("mbist " + ("equal to func" if not differ else "differs on " + ", ".join(differ)))
            else:
                parts.append("shift " + ("no port below func" if not lower else "below func on " + ", ".join(lower)))
        return "; ".join(parts), sources
    sheet.gather("port slacks in the other modes", other_modes)


# Ports with a budget, in the order of the notes. Ports held by case
# analysis and rst_n, which has no -max delay, are left out.
def budgeted_groups(timing):
    delays = dict(timing.port_delays("set_input_delay"))
    delays.update(timing.port_delays("set_output_delay"))
    cases = timing.case_analysis()
    budgeted = [group for group, sides in delays.items() if "max" in sides and group not in cases]
    if not budgeted:
        raise Missing("no port with a -max delay in %s" % timing.path)
    return [group for group in PORT_ORDER if group in budgeted] + sorted(set(budgeted) - set(PORT_ORDER))


# Endpoints that the input starts a setup path to, and their worst hold.
def reached_hold(group, setup_timings, hold_timing):
    ends = set()
    for timing in setup_timings:
        for check, value, end, start in timing.slacks:
            if check == "setup" and group_of(start) == group:
                ends.add(end)
    values = [value for check, value, end, start in hold_timing.slacks if check == "hold" and end in ends]
    if not values:
        raise Missing("no hold slack for %s or the registers it reaches in %s" % (group, hold_timing.path))
    return min(values)


# RESET
def reset(sheet, build):
    sheet.section("Reset")

    def synchronizer():
        timing = build.timing("func", SLOW)
        flops = [pin.rsplit("/", 1)[0] for pin in timing.registers if pin.startswith("u_reset_sync/")]
        if not flops:
            raise Missing("no u_reset_sync registers in %s" % timing.path)
        return "%d (%s)" % (len(flops), ", ".join(flops)), [timing.path]
    sheet.gather("reset synchronizer flops", synchronizer)

    def bench_runs():
        results = []
        path = None
        for check, name in (("bench", "run/test=reset"), ("gatesim", "final/test=reset")):
            text, path = build.item(TOP, check, name)
            results.append("%s %s: %s" % (check, name, text))
        return "; ".join(results), [path]
    sheet.gather("reset bench runs", bench_runs)
    sheet.note("The reset edges and the 8-cycle minimum are properties of the RTL and are not gathered here.")


# MODES
def modes(sheet, build):
    sheet.section("Modes")

    def held():
        parts = []
        sources = []
        for mode in ("func", "shift", "mbist"):
            timing = build.timing(mode, SLOW)
            cases = timing.case_analysis()
            parts.append("%s %s, period %.3f ns" % (
                mode, " ".join("%s=%s" % (port, cases[port]) for port in sorted(cases)), timing.period))
            sources.append(timing.path)
        return "; ".join(parts), sources
    sheet.gather("case analysis and clk period", held)

    def held_ports():
        constant = None
        sources = []
        for mode in ("func", "shift", "mbist"):
            timing = build.timing(mode, SLOW)
            ports = set(timing.case_analysis())
            constant = ports if constant is None else constant & ports
            sources.append(timing.path)
        if not constant:
            raise Missing("no port is held by case analysis in every mode")
        return ", ".join(sorted(constant)), sources
    sheet.gather("held by case analysis in every mode, not timed", held_ports)


# MEMORY BIST
def memory_bist(sheet, build):
    sheet.section("Memory BIST")

    def march(path):
        text = read_text(path)
        match = search(r"^march test from edge (\d+) to (\d+), bist_fail (\d)", text, path, "the march test line")
        period = search(r"period ([\d.]+) ns", text, path, "the period")
        return int(match.group(2)) - int(match.group(1)), int(match.group(3)), float(period.group(1)), match

    def cycles():
        bench = build.path(TOP, "bench", "run.test=modes.log")
        total, failed, period, match = march(bench)
        if failed:
            raise Missing("bist_fail is high in %s" % bench)
        others = sorted(name for name in os.listdir(build.path(TOP, "gatesim", "final"))
                        if re.fullmatch(r"run\.test=modes\.\w+\.log", name)) \
            if os.path.isdir(build.path(TOP, "gatesim", "final")) else []
        if not others:
            raise Missing("no gate-level test=modes runs in %s" % build.path(TOP, "gatesim", "final"))
        for name in others:
            other, other_failed, _, _ = march(build.path(TOP, "gatesim", "final", name))
            if other != total or other_failed:
                raise Missing("gatesim %s gives %d cycles, bist_fail %d" % (name, other, other_failed))
        return "%s cycles (edges %s to %s), %.2f us at %.3f ns; %d gate-level runs agree" % (
            count(total), match.group(1), match.group(2), total * period / 1000, period, len(others)), [
            bench, build.path(TOP, "gatesim", "final")]
    sheet.gather("bist_done after bist_start", cycles)

    def stuck():
        folder = build.path(TOP, "bench")
        names = sorted(name for name in os.listdir(folder) if name.startswith("run.test=mbist_stuck")
                       and name.endswith(".log")) if os.path.isdir(folder) else []
        if not names:
            raise Missing("no stuck-bit runs in %s" % folder)
        parts = []
        for name in names:
            total, failed, _, _ = march(os.path.join(folder, name))
            parts.append("%s %s cycles, bist_fail %d" % (name[9:-4], count(total), failed))
        return "; ".join(parts), [folder]
    sheet.gather("stuck-bit runs", stuck)


# SCAN
def scan(sheet, build):
    sheet.section("Scan")

    def chains():
        log = build.check_log("scan_top")
        text = read_text(log)
        verdict = search(r"^scan_shift: (\d+) passed, (\d+) failed", text, log, "the scan_shift result line")
        if verdict.group(2) != "0":
            raise Missing("%s: %s chains failed" % (log, verdict.group(2)))
        check_newer(log, build.path(TOP, "layout", "final.v"))
        measured = {int(chain): (int(expected), int(length), result) for chain, expected, length, result in
                    re.findall(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(PASS|FAIL)$", text, re.MULTILINE)}
        layout = build.layout()
        traced = re.findall(r"^tf_top chain (\d+): (.*)$", text, re.MULTILINE)
        if not traced or len(traced) != len(measured):
            raise Missing("%s traces %d chains and measures %d" % (log, len(traced), len(measured)))
        header = ["chain", "scan_in y", "tile chains", "lockups", "top flops", "length", "scan_out y"]
        rows = []
        for chain, path in traced:
            chain = int(chain)
            tiles = re.findall(r"(\\?g_tile\[\d+\]\.u_tile)\.scan_in\[\d+\]->scan_out\[\d+\] \((\d+)\)", path)
            top = search(r"(\d+) flops > scan_out\[%d\]$" % chain, path, log, "top flops of chain %d" % chain)
            lockups = path.count("> lockup >")
            total = sum(int(length) for _, length in tiles) + int(top.group(1))
            if chain not in measured or measured[chain][1] != total:
                raise Missing("chain %d: %s traces %d flops and measures %s" % (
                    chain, log, total, measured.get(chain, ("-", "-"))[1]))
            rows.append([chain, "%.2f" % layout.centre("scan_in[%d]" % chain)[1],
                         ", ".join("%s (%s)" % (tile_name(name), count(int(length))) for name, length in tiles),
                         lockups, count(int(top.group(1))), count(total),
                         "%.2f" % layout.centre("scan_out[%d]" % chain)[1]])
        return header, rows, [("chains and lengths", log), ("pin y (um)", layout.path)]
    sheet.table("scan chains", chains)

    def flops():
        log = build.check_log("scan_top")
        text = read_text(log)
        check_newer(log, build.path(TOP, "layout", "final.v"))
        match = search(r"^scan flops in the design: (\d+), on traced chains: (\d+)", text, log, "the flop count")
        return "%s of %s" % (count(int(match.group(2))), count(int(match.group(1)))), [log]
    sheet.gather("flops on the chains", flops)

    def tile_chains():
        log = build.check_log("scan_top")
        text = read_text(log)
        check_newer(log, build.path(TOP, "layout", "final.v"))
        lengths = re.findall(r"^tf_tile chain (\d+): .* > (\d+) flops > ", text, re.MULTILINE)
        if not lengths:
            raise Missing("no tf_tile chains in %s" % log)
        return ", ".join("%s: %s" % (chain, count(int(length))) for chain, length in lengths), [log]
    sheet.gather("tile chains", tile_chains)

    def load():
        log = build.check_log("scan_top")
        text = read_text(log)
        check_newer(log, build.path(TOP, "layout", "final.v"))
        lengths = [int(length) for length in re.findall(r"^\s*\d+\s+\d+\s+(\d+)\s+PASS$", text, re.MULTILINE)]
        if not lengths:
            raise Missing("no measured lengths in %s" % log)
        timing = build.timing("shift", SLOW)
        return "%s shift cycles, %.1f us at %.3f ns (%.1f MHz)" % (
            count(max(lengths)), max(lengths) * timing.period / 1000, timing.period, 1000 / timing.period), [
            log, timing.path]
    sheet.gather("full load", load)

    def shift_slack():
        setup, path = build.figure(TOP, "setup_slack_shift_%s_ns" % SLOW)
        hold, _ = build.figure(TOP, "hold_slack_shift_%s_ns" % FAST)
        return "setup %.3f ns at slow, hold %.3f ns at fast" % (setup, hold), [path]
    sheet.gather("shift mode sign-off slack", shift_slack)


# LEFT TO THE CHIP
def left(sheet, build):
    sheet.section("What is left to the chip")

    def slack():
        setup, path = build.figure(TOP, "setup_slack_ns")
        hold, _ = build.figure(TOP, "hold_slack_ns")
        return "setup %.3f ns, hold %.3f ns (all modes and corners)" % (setup, hold), [path]
    sheet.gather("top sign-off worst slack", slack)

    for level, folder in (("tf_top", TOP), ("tf_tile", TILE)):
        def drc(folder=folder):
            text, path = build.item(folder, "drc", "deck")
            match = search(r"ran (\d+) KLayout rules", text, path, "the rule count")
            markers, _ = build.figure(folder, "drc_violations")
            notes, _ = build.notes(folder, "drc")
            extra = [note for note in notes if "extra rules" in note or "density" in note]
            return "%s rules, %d markers%s" % (match.group(1), markers,
                                               "".join("; " + note for note in extra)), [path]
        sheet.gather("%s DRC" % level, drc)

    def antenna():
        notes, path = build.notes(TOP, "antenna")
        return "; ".join(notes) if notes else "no notes", [path]
    sheet.gather("tf_top antenna", antenna)

    def flat():
        folder = build.path("checks", "flat_timing")
        summary = os.path.join(folder, "summary.txt")
        text = read_text(summary)
        rows = []
        for line in text.splitlines()[1:]:
            if not line.strip():
                break
            fields = line.split(None, 8)
            if len(fields) != 9:
                raise Missing("unparsed line in %s: %s" % (summary, line))
            check_fresh(os.path.join(folder, "%s_%s.log" % (fields[0], fields[1])), r"^flat_timing input (\S+)$")
            rows.append([fields[0], fields[1], fields[2], fields[4], fields[5], fields[7], fields[8]])
        if not rows:
            raise Missing("no runs in %s" % summary)
        header = ["mode", "corner", "setup WNS", "count", "hold WNS", "count", "result"]
        return header, rows, [("summary", summary)]
    sheet.table("flat timing of both levels (ns)", flat)
    sheet.note("Crosstalk, capture in scan mode, fill and density were not analysed in the build.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--check-log", action="append", default=[], metavar="STEP=FILE",
                        help="log of an own check run outside make signoff, for STEP in %s" % ", ".join(CHECK_LOGS))
    arguments = parser.parse_args()
    check_logs = {}
    for pair in arguments.check_log:
        step, _, path = pair.partition("=")
        if step not in CHECK_LOGS or not path:
            parser.error("--check-log takes STEP=FILE with STEP in %s" % ", ".join(CHECK_LOGS))
        check_logs[step] = os.path.abspath(path)
    root = os.path.abspath(arguments.build)
    build = Build(root, check_logs)
    sheet = Sheet(root)
    print("Integration figures from %s" % root)
    for part in (runs, block, pins, supply, clock, port_timing, reset, modes, memory_bist, scan, left):
        part(sheet, build)
    print()
    print("integration_figures: %d figures, %d missing" % (sheet.shown, len(sheet.missing)))
    if sheet.missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
