#!/usr/bin/env python3
"""Lists the released nets that the ECO's held route leaves free to move.

Usage: flow/eco_unhold.py HELD_LIST REPORT... > eco/route_unheld.txt

HELD_LIST is the list of held nets that flow/eco_wiretype.py wrote, and each REPORT is a
marker report of the detailed router (-output_drc with -drc_report_iter_step 1) from a route
in which every released net was held. A held net that takes part in a marker of a REPORT
is printed once, sorted. Markers between new nets and held ones that stay from one iteration
to the next are those that the router cannot clear by moving the new nets alone, so the
reports of the last iterations before the markers stop falling are the ones to give.
A report without a marker section, a marker without sources or an unparsed line stops it.
"""
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    held = set(open(sys.argv[1]).read().split())
    if not held:
        sys.exit(f"eco_unhold: {sys.argv[1]} lists no net")
    found = set()
    for path in sys.argv[2:]:
        markers = 0
        lines = open(path).read().splitlines()
        i = 0
        while i < len(lines):
            line = lines[i]
            if not line.startswith("violation type:"):
                sys.exit(f"eco_unhold: {path} line {i + 1} is not a marker: {line!r}")
            if i + 2 >= len(lines) or not lines[i + 1].strip().startswith("srcs:") \
                    or not re.match(r"\s*bbox = ", lines[i + 2]):
                sys.exit(f"eco_unhold: {path} line {i + 1}: marker without sources and box")
            sources = lines[i + 1].split()[1:]
            if not sources:
                sys.exit(f"eco_unhold: {path} line {i + 2}: marker without sources")
            for source in sources:
                if source.startswith("net:") and source[4:] in held:
                    found.add(source[4:])
            markers += 1
            i += 3
        if markers == 0:
            sys.exit(f"eco_unhold: {path} holds no marker")
        print(f"eco_unhold: {path}: {markers} markers", file=sys.stderr)
    print(f"eco_unhold: {len(found)} held nets in them", file=sys.stderr)
    sys.stdout.write("".join(name + "\n" for name in sorted(found)))


main()
