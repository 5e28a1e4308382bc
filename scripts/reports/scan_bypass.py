#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_sdf\w+) (\\\S+ |\S+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_bypass.py NETLIST OUTPUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    flops = []
    by_scan_input = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        if "SCD" in pins and "Q" in pins:
            flops.append((match, pins))
            by_scan_input.setdefault(pins["SCD"], []).append((match, pins))

    # The first flop whose output feeds the next flop's scan input with no
    # buffer between them is bypassed, and its scan input takes its own
    # output, as before stitching.
    for match, pins in flops:
        following = by_scan_input.get(pins["Q"], [])
        if len(following) != 1 or following[0][0] is match:
            continue
        edits = [(match, pins["SCD"], pins["Q"]), (following[0][0], pins["Q"], pins["SCD"])]
        for edited, old, new in sorted(edits, key=lambda item: -item[0].start()):
            body = edited.group(0)
            body = re.sub(r"\.SCD\(" + re.escape(old) + r" ?\)", lambda _: f".SCD({new} )", body, count=1)
            text = text[:edited.start()] + body + text[edited.end():]
        with open(sys.argv[2], "w") as handle:
            handle.write(text)
        print(f"scan_bypass: {match.group(2).strip().lstrip(chr(92))} taken off its chain")
        return
    sys.exit("scan_bypass: no flop drives the next one's scan input directly")


if __name__ == "__main__":
    main()
