"""Table of the clock tree tries, from runs/clock_tries.tsv and the figures
that scripts/clock/cts_try.sh and tree_metrics.sh wrote for each try."""
import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tries", required=True)
parser.add_argument("--figures", required=True, help="folder of LEVEL_TRY.txt from tree_metrics.sh")
parser.add_argument("--logs", required=True, help="flow logs folder, LEVEL/TRY/4_1_cts.log below it")
arguments = parser.parse_args()


def figures(path):
    found = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "tree_cells":
                found["cells"] = int(words[1])
            elif words[0] == "tree_master" and words[1] == "sg13g2_buf_16":
                found["buf16"] = int(words[2])
            elif words[0] == "hold_buffers":
                found["hold"] = int(words[1])
            elif words[0] == "clock_slew_typ_ps":
                found["slew"] = float(words[1])
            elif words[0] == "tree_power_mw":
                found["tree"] = float(words[1])
            elif words[0] == "gate_power_mw":
                found["gates"] = float(words[1])
            elif words[0].startswith("latency_"):
                corner = words[0].split("_")[1]
                values = dict(zip(words[1::2], words[2::2]))
                found["mean_" + corner] = float(values["mean"])
                found["spread_" + corner] = float(values["spread"])
            elif words[0] == "port_skew_slow":
                values = dict(zip(words[1::2], words[2::2]))
                found["port_early"] = float(values["early"])
            elif words[0] == "done":
                found["done"] = True
    for key in ("cells", "hold", "slew", "tree", "gates", "mean_slow", "spread_slow", "spread_fast", "done"):
        if key not in found:
            sys.exit("tries_table: %s has no %s" % (path, key))
    found.setdefault("buf16", 0)
    if "port_early" not in found:
        sys.exit("tries_table: %s has no port_skew_slow" % path)
    return found


def setup_slack(path):
    slack = None
    with open(path) as file:
        for line in file:
            match = re.match(r"worst slack max (\S+)", line)
            if match:
                slack = float(match.group(1))
    if slack is None:
        sys.exit("tries_table: %s has no worst slack" % path)
    return slack


print("level    try   cells buf16  latency  spread    port   slew   clock    hold  setup  settings")
print("                            slow     slow/fast early  typ    power    buf.   at CTS")
print("                            (ns)     (ns)      (ns)   (ps)   (mW)            (ns)")
with open(arguments.tries) as file:
    for row in csv.DictReader(file, delimiter="\t"):
        name = "%s_%s" % ("tile" if row["level"] == "tf_tile" else "top", row["try"])
        found = figures(os.path.join(arguments.figures, name + ".txt"))
        slack = setup_slack(os.path.join(arguments.logs, row["level"], row["try"], "4_1_cts.log"))
        print("%-8s %-4s %6d %5d %7.3f %5.3f/%5.3f %5.3f %6.1f %7.2f %7d %+6.2f  %s" % (
            row["level"], row["try"], found["cells"], found["buf16"], found["mean_slow"],
            found["spread_slow"], found["spread_fast"], found["port_early"], found["slew"],
            found["tree"] + found["gates"],
            found["hold"], slack, row["settings"]))
