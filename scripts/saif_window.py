#!/usr/bin/env python3
import re
import sys

TIMES = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")
INSTANCE = re.compile(r"^(\s*\(INSTANCE )(\S+)(\s*)$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: saif_window.py IN.saif OUT.saif WINDOW_START_NS")
    source, target, start_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
    units_per_ns = None
    duration = None
    nets = 0
    dropped = 0
    top_scopes = 0

    # Verilator counts toggles and T1 from $dumpvars on, but writes DURATION from time zero and puts the time
    # before the window into T0. Both are cut to the window.
    with open(source) as text, open(target, "w") as out:
        for line in text:
            # Verilator adds the packages as further top scopes, which readers reject. Only the first is kept.
            if line.startswith(" (INSTANCE "):
                top_scopes += 1
            if top_scopes > 1 and line != ")\n":
                continue
            if line.startswith("(TIMESCALE"):
                scale = line.split()[1].rstrip(")")
                units_per_ns = {"1ps": 1000.0, "1fs": 1.0e6, "1ns": 1.0}.get(scale)
                if units_per_ns is None:
                    sys.exit(f"saif_window: unknown TIMESCALE {scale}")
            elif line.startswith("(DURATION"):
                if units_per_ns is None:
                    sys.exit("saif_window: DURATION before TIMESCALE")
                end = int(line.split()[1].rstrip(")"))
                duration = end - round(start_ns * units_per_ns)
                if duration <= 0:
                    sys.exit(f"saif_window: the window starts at {start_ns} ns, after the end of the file")
                line = f"(DURATION {duration})\n"
            elif "(T0 " in line:
                # Flat net names hold slashes too. No cell pin has one, so such nets carry nothing to annotate.
                if "/" in line[:line.index("(T0 ")]:
                    dropped += 1
                    continue
                match = TIMES.search(line)
                if match is None or duration is None:
                    sys.exit(f"saif_window: cannot read {line.strip()}")
                high, high_z, unknown = int(match.group(2)), int(match.group(3)), int(match.group(4))
                low = duration - high - high_z - unknown
                if low < 0:
                    sys.exit(f"saif_window: {line.strip()} is longer than the window")
                line = line[:match.start()] + f"(T0 {low}) (T1 {high}) (TZ {high_z}) (TX {unknown})" + line[match.end():]
                nets += 1
            else:
                match = INSTANCE.match(line)
                if match and "/" in match.group(2):
                    sys.exit(f"saif_window: instance {match.group(2)} has a slash, which SAIF readers split")
            out.write(line)
    if nets == 0:
        sys.exit("saif_window: no nets in the file")
    print(f"saif_window: {nets} nets over {duration / units_per_ns:.3f} ns, {dropped} flat net names left out")


if __name__ == "__main__":
    main()
