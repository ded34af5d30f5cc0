#!/usr/bin/env python3
"""Lists the released nets that the ECO's held route leaves free to move.

Usage: flow/eco_unhold.py [--with LIST] HELD_LIST REPORT... > eco/route_unheld.txt

HELD_LIST is the list of held nets that flow/eco_wiretype.py wrote, and each REPORT is a
marker report of the detailed router (-output_drc with -drc_report_iter_step 1) from a route
in which every released net was held. A held net that takes part in a marker of a REPORT
is printed once, sorted. Markers between new nets and held ones that stay from one iteration
to the next are those that the router cannot clear by moving the new nets alone, so the
reports of the last iterations before the markers stop falling are the ones to give.
With --with, the nets of an earlier list (lines not starting with #) are printed as well,
so that a list can grow by a further route that left that earlier list's nets free.
A report without a marker section, a marker without sources or an unparsed line stops it.
"""
import re
import sys


def main():
    args = sys.argv[1:]
    found = set()
    if args[:1] == ["--with"]:
        if len(args) < 2:
            sys.exit(__doc__)
        earlier = {line.strip() for line in open(args[1]) if line.strip() and not line.startswith("#")}
        if not earlier:
            sys.exit(f"eco_unhold: {args[1]} lists no net")
        print(f"eco_unhold: {len(earlier)} nets of {args[1]}", file=sys.stderr)
        args = args[2:]
    else:
        earlier = set()
    if len(args) < 2:
        sys.exit(__doc__)
    held = set(open(args[0]).read().split())
    if not held:
        sys.exit(f"eco_unhold: {args[0]} lists no net")
    if held & earlier:
        sys.exit(f"eco_unhold: {len(held & earlier)} nets of the earlier list were held in this route")
    for path in args[1:]:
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
    sys.stdout.write("".join(name + "\n" for name in sorted(found | earlier)))


main()
