#!/usr/bin/env python3

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bit", required=True, help="source bit, for example scan_in[1]")
    parser.add_argument("--mode", choices=["leak", "masked"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # First scan flop whose data input is a net
    for flop in FLOP.finditer(text):
        data = re.search(r"\.D\(([^()]*)\)", flop.group(3))
        if data and not re.fullmatch(r"\s*\d+'[bh][0-9a-fA-F]+\s*", data.group(1)):
            break
    else:
        sys.exit("leak: no scan flop with a data net")
    source = data.group(1).strip() + " "
    begin = flop.start(3) + data.start(1)
    end = flop.start(3) + data.end(1)

    # The masked copy XORs the bit in twice, which leaves the data unchanged
    # but keeps a structural path for the SAT step to clear.
    if args.mode == "leak":
        wires = ["scan_in_leak"]
        cells = [f" sg13g2_xor2_1 scan_in_leak_xor (.A({source}), .B({args.bit}), .X(scan_in_leak));\n"]
    else:
        wires = ["scan_in_leak", "scan_in_leak_first"]
        cells = [f" sg13g2_xor2_1 scan_in_leak_first_xor (.A({source}), .B({args.bit}), .X(scan_in_leak_first));\n",
                 f" sg13g2_xor2_1 scan_in_leak_xor (.A(scan_in_leak_first), .B({args.bit}), .X(scan_in_leak));\n"]
    text = text[:begin] + "scan_in_leak" + text[end:]
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    final = text.rindex("endmodule")
    if first_wire is None or first_wire.start() > final:
        sys.exit("leak: no wire declaration in the netlist")
    text = (text[:first_wire.start()] + "".join(f" wire {wire};\n" for wire in wires) + text[first_wire.start():final]
            + "".join(cells) + text[final:])
    print(f"leak: {args.bit} XORed {'twice ' if args.mode == 'masked' else ''}into D of {flop.group(2).lstrip(chr(92))}")
    with open(args.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
