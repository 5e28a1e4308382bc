import re
import sys


# Scales the first delay table of one pin, to give the check a view that is
# wrong by a known amount.
def main():
    source, pin, factor, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    text = open(source).read()
    start = text.find('pin("%s") {' % pin)
    if start < 0:
        sys.exit("Error: scale_arc: %s has no pin %s" % (source, pin))
    match = re.compile(r'(cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)').search(text, start)
    if not match:
        sys.exit("Error: scale_arc: pin %s has no cell_rise table" % pin)
    values = ",".join("%.5f" % (float(number) * factor) for number in match.group(2).split(","))
    with open(output, "w") as file:
        file.write(text[:match.start(2)] + values + text[match.end(2):])
    print("scale_arc: %s cell_rise %s -> %s" % (pin, match.group(2), values))


main()
