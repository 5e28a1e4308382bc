#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance for the flow's estimates.

Reads a routed DEF (wire lengths per layer for each net) and the SPEF that
sign-off extracted from the same layout at its typical corner (total wire
capacitance and the sum of resistor values for each net), and fits, by
least squares over nets of at least --min-um of wire, one
resistance and one capacitance per unit length for each routing layer.
Prints the fit, its error, and the Tcl lines for the flow.

usage: fit_layer_rc.py DEF SPEF [--min-um 50] [--label TEXT] [--tcl OUT]
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def def_lengths(path):
    """Length in um of each net's wires per layer, from the NETS section."""
    lengths = {}
    units = None
    in_nets = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    layer = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                continue
            words = text.split()
            if len(words) < 2:
                continue
            if words[0] in ("+", "NEW") and words[1] in ("ROUTED", "FIXED", "COVER"):
                words = words[1:]
            if words[0] in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = words[1]
            else:
                continue
            if layer not in LAYERS or net is None:
                continue
            if "RECT" in words:
                continue
            points = point.findall(text)
            last = None
            for x, y in points:
                if last is None:
                    last = (float(x), float(y))
                    continue
                nx = last[0] if x == "*" else float(x)
                ny = last[1] if y == "*" else float(y)
                lengths[net][layer] += (abs(nx - last[0]) + abs(ny - last[1])) / units
                last = (nx, ny)
    if units is None:
        sys.exit("fit_layer_rc: no UNITS line in the DEF")
    return lengths


def spef_totals(path):
    """Total capacitance (pF, scaled by C_UNIT) and resistor sum (ohm) per net."""
    names = {}
    totals = {}
    c_unit = r_unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2 and line.split()[0][1:].isdigit():
                key, name = line.split()
                names[key] = name
            elif line.startswith("*D_NET"):
                section = "net"
                words = line.split()
                net = names.get(words[1], words[1])
                totals[net] = [float(words[2]) * c_unit, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    totals[net][1] += float(words[3]) * r_unit
    if c_unit is None or r_unit is None:
        sys.exit("fit_layer_rc: no C_UNIT or R_UNIT line in the SPEF")
    return totals


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-um", type=float, default=50.0)
    parser.add_argument("--label", default="", help="names the layout and run in the header")
    parser.add_argument("--tcl")
    args = parser.parse_args()

    lengths = {unescape(k): v for k, v in def_lengths(args.def_file).items()}
    totals = {unescape(k): v for k, v in spef_totals(args.spef_file).items()}
    rows, caps, ress = [], [], []
    for net, per_layer in lengths.items():
        total = sum(per_layer.values())
        if total < args.min_um or net not in totals:
            continue
        rows.append([per_layer[layer] for layer in LAYERS])
        caps.append(totals[net][0])
        ress.append(totals[net][1])
    if len(rows) < 100:
        sys.exit(f"fit_layer_rc: only {len(rows)} nets matched between DEF and SPEF")
    a = np.array(rows)
    c_fit = np.linalg.lstsq(a, np.array(caps), rcond=None)[0]
    r_fit = np.linalg.lstsq(a, np.array(ress), rcond=None)[0]
    if (c_fit <= 0).any() or (r_fit <= 0).any():
        sys.exit(f"fit_layer_rc: a layer fitted to a value of zero or less: R {r_fit} C {c_fit}")
    for name, fit, target, unit in (("capacitance", c_fit, np.array(caps), "pF"),
                                    ("resistance", r_fit, np.array(ress), "ohm")):
        error = (a @ fit - target) / np.maximum(target, 1e-12)
        print(f"{name}: {len(target)} nets, median error {np.median(error):+.3f}, "
              f"10th/90th percentile {np.percentile(error, 10):+.3f}/{np.percentile(error, 90):+.3f}")
    share = a.sum(axis=0) / a.sum()
    print(f"{'layer':8s} {'share':>6s} {'R ohm/um':>10s} {'C fF/um':>10s}")
    for layer, s, r, c in zip(LAYERS, share, r_fit, c_fit):
        print(f"{layer:8s} {s:6.3f} {r:10.4f} {c * 1e3:10.4f}")
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# Generated by scripts/rc_fit/fit_layer_rc.py; do not edit.\n")
            label = f" ({args.label})" if args.label else ""
            out.write(f"# Fit of {len(rows)} nets of at least {args.min_um:g} um{label}: the routed DEF "
                      f"against sign-off's typical-corner SPEF.\n")
            out.write("# Units: kohm/um and pF/um, as the platform's setRC.tcl.\n")
            for layer, r, c in zip(LAYERS, r_fit, c_fit):
                out.write(f"set_layer_rc -layer {layer} -resistance {r * 1e-3:.5E} -capacitance {c:.5E}\n")
            r_avg = float(share @ r_fit)
            c_avg = float(share @ c_fit)
            out.write(f"set_wire_rc -signal -resistance {r_avg * 1e-3:.5E} -capacitance {c_avg:.5E}\n")
            out.write(f"set_wire_rc -clock -resistance {r_avg * 1e-3:.5E} -capacitance {c_avg:.5E}\n")


if __name__ == "__main__":
    main()
