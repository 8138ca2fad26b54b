"""Map of a detailed route's markers in 5 um bins.

Usage: python3 scripts/marker_map.py REPORT [WIDTH_UM HEIGHT_UM]

REPORT is the file that detailed_route -output_drc writes. Each bin shows
its markers, by the centre of their boxes: . none, 0 for 1 to 9, 1 to 9 for
tens, # for 100 and more, with north up. Then the count per layer and the
twelve fullest bins. A report without a parsable marker, or with a marker
line that does not parse, fails.
"""
import collections
import re
import sys

BIN = 5.0
BOX = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)\s*$")


def main(argv):
    if len(argv) not in (2, 4):
        sys.exit("usage: marker_map.py REPORT [WIDTH_UM HEIGHT_UM]")
    try:
        lines = open(argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f"marker-map: FAIL ({error})")
    bins = collections.Counter()
    layers = collections.Counter()
    for number, line in enumerate(lines, 1):
        if "bbox" not in line:
            continue
        match = BOX.search(line)
        if not match:
            sys.exit(f"marker-map: FAIL (line {number} does not parse: {line.strip()})")
        x = (float(match.group(1)) + float(match.group(3))) / 2
        y = (float(match.group(2)) + float(match.group(4))) / 2
        bins[(int(x // BIN), int(y // BIN))] += 1
        layers[match.group(5)] += 1
    if not bins:
        sys.exit(f"marker-map: FAIL (no marker in {argv[1]})")
    columns = int(float(argv[2]) // BIN) + 1 if len(argv) == 4 else max(x for x, _ in bins) + 1
    rows = int(float(argv[3]) // BIN) + 1 if len(argv) == 4 else max(y for _, y in bins) + 1
    print(f"markers per 5 um bin, north up, {argv[1]}")
    for y in range(rows - 1, -1, -1):
        row = ""
        for x in range(columns):
            count = bins.get((x, y), 0)
            row += "." if count == 0 else "#" if count >= 100 else str(count // 10) if count >= 10 else "0"
        print(f"{int(y * BIN):3d} {row}")
    print(f"{sum(layers.values())} markers:", ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    print("fullest bins (x, y in um):", ", ".join(
        f"({int(x * BIN)}, {int(y * BIN)}) {count}" for (x, y), count in bins.most_common(12)))


if __name__ == "__main__":
    main(sys.argv)
