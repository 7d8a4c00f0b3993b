#!/usr/bin/env python3
# Timing model with one port's clock-to-output shifted

import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+(?:[eE][-+]?\d+)?|-?\d+")
QUOTED = re.compile(r'"[^"]*"')


def main():
    port, shift = sys.argv[1], float(sys.argv[2])

    def shifted(match):
        def move(number):
            text = number.group(0)
            places = len(text.split(".")[1]) if "." in text else 0
            return f"{float(text) + shift:.{max(places, 1)}f}"
        return NUMBER.sub(move, match.group(0))

    # Edit the delay tables of the port's clock edge arcs only
    pin = timing = edge = table = False
    edited = 0
    for line in sys.stdin:
        if line == f'    pin("{port}") {{\n':
            pin = True
        elif pin and re.match(r"^    }$", line):
            pin = False
        elif pin and re.match(r"^      timing\(\) {", line):
            timing = True
            edge = False
        elif timing and re.match(r"^      }$", line):
            timing = False
        elif timing and re.match(r"^        timing_type : (rising|falling)_edge;", line):
            edge = True
        elif timing and edge and re.match(r"^        cell_(rise|fall)\(", line):
            table = True
        elif table and re.match(r"^        }$", line):
            table = False
        elif table and "index_" not in line:
            line = QUOTED.sub(shifted, line)
            edited += 1
        sys.stdout.write(line)

    # Stop on a model that holds no such table
    print(f"shift_output: {edited} table lines of {port} moved by {shift:+} ns", file=sys.stderr)
    return 0 if edited else 1


if __name__ == "__main__":
    sys.exit(main())
