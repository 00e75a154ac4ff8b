#!/usr/bin/env python3
"""Compare the wire timing of two scripts/wire_correlation.tcl outputs.

Usage: wire_correlation.py ESTIMATE EXTRACTED

Prints, for nets with more than 5 ps of estimated wire delay, the median ratio
of extracted to estimated wire delay by fanout class and by delay class, the
median ratio of slews, and the ratio of total wire capacitance. Exits 1 when
the files share no such net or a line does not parse.
"""
import statistics
import sys


def read(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected 5 fields, got {len(fields)}")
            name, loads, delay, slew, wire = fields
            nets[name] = (int(loads), float(delay), float(slew), float(wire))
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate = read(sys.argv[1])
    extracted = read(sys.argv[2])
    rows = [(estimate[n], extracted[n]) for n in estimate if n in extracted and estimate[n][1] > 5.0]
    if not rows:
        print("FAIL no net with more than 5 ps of estimated wire delay in both files")
        return 1
    print(f"nets compared: {len(rows)} (of {len(estimate)} estimated, {len(extracted)} extracted)")
    for low, high in ((1, 2), (2, 5), (5, 10), (10, 20), (20, 40), (40, 10000)):
        ratios = [x[1] / e[1] for e, x in rows if low <= e[0] < high]
        if ratios:
            print(f"loads {low} to {high - 1}: {len(ratios)} nets, wire delay ratio median {statistics.median(ratios):.3f}")
    for low, high in ((5, 10), (10, 20), (20, 40), (40, 80), (80, 10000)):
        pairs = [(e, x) for e, x in rows if low <= e[1] < high]
        if pairs:
            delay = statistics.median(x[1] / e[1] for e, x in pairs)
            slew = statistics.median(x[2] / max(e[2], 1.0) for e, x in pairs)
            print(f"wire delay {low} to {high} ps: {len(pairs)} nets, delay ratio median {delay:.3f}, slew ratio median {slew:.3f}")
    wire_estimate = sum(e[3] for e, x in rows)
    wire_extracted = sum(x[3] for e, x in rows)
    print(f"wire capacitance ratio, total: {wire_extracted / wire_estimate:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
