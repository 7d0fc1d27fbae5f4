#!/usr/bin/env python3
"""Cut a value change dump to the bench's power window.

The bench prints 'FIGURE idle_start_ns N' where its idle window starts, and
sign-off counts power from 0 up to that time. This copies the header and every
value change up to it, so that a power-aware step sees the same work.

Usage: vcd_window.py BENCH.log IN.vcd OUT.vcd
"""

import re
import sys

SCALES = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    log, source, target = sys.argv[1:]
    found = re.findall(r"^FIGURE idle_start_ns (\d+(?:\.\d+)?)$", open(log).read(), re.M)
    if len(found) != 1:
        sys.exit(f"vcd_window: FAIL, {log} gives {len(found)} idle_start_ns figures, not one")
    end_ns = float(found[0])
    with open(source) as vcd:
        header = []
        for line in vcd:
            header.append(line)
            if line.strip().startswith("$enddefinitions"):
                break
        text = "".join(header)
        scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not scale or "$enddefinitions" not in text:
            sys.exit(f"vcd_window: FAIL, no timescale or end of definitions in {source}")
        unit_ns = int(scale.group(1)) * SCALES[scale.group(2)]
        end = end_ns / unit_ns
        last, changes = 0, 0
        with open(target, "w") as out:
            out.write(text)
            for line in vcd:
                if line.startswith("#"):
                    time = int(line[1:])
                    if time > end:
                        break
                    last = time
                elif line.strip():
                    changes += 1
                out.write(line)
    if last == 0 or changes == 0:
        sys.exit(f"vcd_window: FAIL, {source} holds no value changes before {end_ns} ns")
    print(f"vcd_window: {target} holds {changes} value changes up to {last * unit_ns:.0f} ns "
          f"(window ends at {end_ns:.0f} ns)")


if __name__ == "__main__":
    main()
