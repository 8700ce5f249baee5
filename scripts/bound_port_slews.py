#!/usr/bin/env python3
"""Port transition file for trial views, from a partition's own port transition file.

Every input but the clocks takes at most EARLY on the early side (-min). Each clock input
takes at least CLOCK_LATE on the late side (-max), for a late view; or, with
--clock-early, at most CLOCK_EARLY on both sides, for the session whose delay arcs to the
outputs give an early view. The other lines stay as written. Written for the run
records' trial of bound views (make trial-bound-views), not a check. A line that is not
a set_input_transition of one port stops the script.
"""
import argparse
import re
import sys

LINE = re.compile(r"^set_input_transition -(max|min) (\S+) \[get_ports \{(.+)\}\]$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--early", type=float, required=True,
                        help="upper bound of the early transition at data inputs, ns")
    clock = parser.add_mutually_exclusive_group(required=True)
    clock.add_argument("--clock-late", type=float,
                       help="lower bound of the late transition at clock inputs, ns")
    clock.add_argument("--clock-early", type=float,
                       help="upper bound of both transitions at clock inputs, ns")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_smp"])
    args = parser.parse_args()

    lines = []
    changed = 0
    seen = set()
    with open(args.source) as source:
        for number, text in enumerate(source, 1):
            match = LINE.match(text.strip())
            if not match:
                sys.exit(f"FAIL {args.source}:{number}: unread line '{text.rstrip()}'")
            side, value, port = match.group(1), float(match.group(2)), match.group(3)
            seen.add(port)
            new = value
            if side == "min" and port not in args.clocks:
                new = min(value, args.early)
            if port in args.clocks and args.clock_late is not None and side == "max":
                new = max(value, args.clock_late)
            if port in args.clocks and args.clock_early is not None:
                new = min(value, args.clock_early)
            if new != value:
                changed += 1
            lines.append(f"set_input_transition -{side} {new:.4f} [get_ports {{{port}}}]")
    missing = [clock for clock in args.clocks if clock not in seen]
    if missing:
        sys.exit(f"FAIL {args.source}: no line for {' '.join(missing)}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"bound port transitions: {len(seen)} ports, {changed} lines changed, in {args.output}")


if __name__ == "__main__":
    main()
