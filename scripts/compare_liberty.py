#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_liberty.py : do two timing views of one block agree?
# ------------------------------------------------------------------------------
#
# compare_liberty.py A.lib NAME_A B.lib NAME_B [TOLERANCE]
#
# The hand-off writes each corner's view of the block twice, with the
# constraints of grade 80 and of grade 100. This script says whether the two
# agree: the text outside numbers must be equal once each library's name is
# replaced by a common one, and every number must lie within TOLERANCE
# (default 1e-4, in the views' own units: 0.1 ps, 0.1 fF) of its twin. The
# last digit of a table value moves between two timing sessions that load the
# same database, which is why numbers are not compared as text.
#
# Exit status: 0 when the views agree, 1 when they differ, 2 when a file can't
# be read or holds no library of the given name.

import re
import sys

NUMBER = re.compile(r"[-+]?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][-+]?\d+)?")


def tokens(path, name):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"compare_liberty: cannot read {path}: {error}")
        sys.exit(2)
    if f"library ({name})" not in text:
        print(f"compare_liberty: {path} holds no library ({name})")
        sys.exit(2)
    text = text.replace(name, "LIBRARY")
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        words = NUMBER.sub("#", line)
        values = [float(value) for value in NUMBER.findall(line)]
        lines.append((number, words, values))
    return lines


def main():
    if len(sys.argv) not in (5, 6):
        print("usage: compare_liberty.py A.lib NAME_A B.lib NAME_B [TOLERANCE]")
        sys.exit(2)
    tolerance = float(sys.argv[5]) if len(sys.argv) == 6 else 1e-4
    first = tokens(sys.argv[1], sys.argv[2])
    second = tokens(sys.argv[3], sys.argv[4])
    if len(first) != len(second):
        print(f"DIFFER {len(first)} lines against {len(second)}")
        return 1
    worst = 0.0
    compared = 0
    for (number, words_a, values_a), (_, words_b, values_b) in zip(first, second):
        if words_a != words_b or len(values_a) != len(values_b):
            print(f"DIFFER text at line {number}: {words_a.strip()[:80]} | {words_b.strip()[:80]}")
            return 1
        for a, b in zip(values_a, values_b):
            compared += 1
            gap = abs(a - b)
            worst = max(worst, gap)
            if gap > tolerance:
                print(f"DIFFER line {number}: {a} against {b}, more than {tolerance}")
                return 1
    print(f"AGREE {len(first)} lines, {compared} numbers, largest difference {worst:.6g} (tolerance {tolerance})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
