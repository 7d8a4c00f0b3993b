#!/usr/bin/env python3
# Timing model with the clock-to-output tables of pcs_rx_* 0.1 ns lower

import re
import sys

SHIFT = -0.1
NUMBER = re.compile(r"-?\d+\.\d+(?:[eE][-+]?\d+)?|-?\d+")
QUOTED = re.compile(r'"[^"]*"')


def shifted(match):
    def move(number):
        text = number.group(0)
        places = len(text.split(".")[1]) if "." in text else 0
        return f"{float(text) + SHIFT:.{max(places, 1)}f}"
    return NUMBER.sub(move, match.group(0))


def main():
    pin = timing = edge = table = False
    edited = 0
    for line in sys.stdin:
        if re.match(r'^    pin\("pcs_rx_', line):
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
    print(f"early_pcs_rx: {edited} table lines of pcs_rx_* lowered by {-SHIFT} ns", file=sys.stderr)
    return 0 if edited else 1


if __name__ == "__main__":
    sys.exit(main())
