"""Copy a Liberty view with the timing tables of one pin scaled.

Usage: scale_port_arcs.py SOURCE.lib PIN FACTOR COPY.lib

Every number in the values() of the pin's timing groups is multiplied by
FACTOR. The copy shows that check-views fails on a wrong arc.
"""

import re
import sys


def main():
    source, pin, factor, copy = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    lines = open(source).read().split("\n")
    start = f'pin("{pin}") {{'
    inside = False
    depth = 0
    in_values = False
    scaled = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not inside and stripped == start:
            inside = True
            depth = 0
        if inside:
            depth += line.count("{") - line.count("}")
            if stripped.startswith("values("):
                in_values = True
            if in_values:
                lines[number] = re.sub(
                    r"-?\d+(\.\d+)?(e-?\d+)?",
                    lambda match: f"{float(match.group(0)) * factor:.4g}",
                    line,
                )
                scaled += 1
                in_values = not stripped.endswith(");")
            if depth == 0 and stripped == "}":
                break
    if not inside or scaled == 0:
        sys.exit(f"{source}: no timing values for pin {pin}")
    open(copy, "w").write("\n".join(lines))
    print(f"{copy}: {scaled} value lines of {pin} scaled by {factor}")


if __name__ == "__main__":
    main()
