#!/usr/bin/env python3
# ==============================================================================
# eco_pick.py            the better of the ECO's two rounds
# ==============================================================================
"""Compare two ECO extractions and name the better one.

Each extraction is given by its prefix: eco_extract.tcl writes PREFIX.slack
(worst and total negative slack, setup and hold, at the slow and fast
corners) and PREFIX.limits (pins over their slew and capacitance limits).
A result is clean when no worst slack is negative and no pin is over a
limit. A clean result beats one that is not; between two of the same kind
the higher of the four worst slacks decides, and on a tie the second
(later) round stands. Prints the prefix of the better one.

Usage: eco_pick.py FIRST SECOND
"""
import re
import sys

CHECKS = [("slow", "setup"), ("slow", "hold"), ("fast", "setup"), ("fast", "hold")]


def read(prefix):
    wns = {}
    with open(prefix + ".slack") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("corner check"):
        raise ValueError(f"{prefix}.slack: no header")
    for line in lines[1:]:
        match = re.fullmatch(r"(\w+)\s+(\w+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", line.strip())
        if not match:
            raise ValueError(f"{prefix}.slack: unparsed line {line!r}")
        wns[(match.group(1), match.group(2))] = float(match.group(3))
    missing = [c for c in CHECKS if c not in wns]
    if missing:
        raise ValueError(f"{prefix}.slack: no figure for {missing}")
    limits = {}
    with open(prefix + ".limits") as handle:
        for line in handle.read().splitlines():
            match = re.fullmatch(r"(max_slew|max_capacitance) ([0-9]+)", line.strip())
            if not match:
                raise ValueError(f"{prefix}.limits: unparsed line {line!r}")
            limits[match.group(1)] = int(match.group(2))
    if set(limits) != {"max_slew", "max_capacitance"}:
        raise ValueError(f"{prefix}.limits: expected max_slew and max_capacitance")
    worst = min(wns[c] for c in CHECKS)
    clean = worst >= 0 and sum(limits.values()) == 0
    return clean, worst, limits


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    first, second = argv[1], argv[2]
    try:
        a = read(first)
        b = read(second)
    except (OSError, ValueError) as error:
        print(f"eco_pick: {error}", file=sys.stderr)
        return 2
    for prefix, (clean, worst, limits) in ((first, a), (second, b)):
        print(f"eco_pick: {prefix}: worst slack {worst:.3f} ns, "
              f"{limits['max_slew']} slew and {limits['max_capacitance']} capacitance "
              f"pins over their limits, {'clean' if clean else 'not clean'}", file=sys.stderr)
    better = first if (a[0], a[1]) > (b[0], b[1]) else second
    print(better)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
