#!/usr/bin/env python3
"""Early timing view of the partition for the run records' trial (make trial-bound-views).

A view's delay arc from a clock pin to an output holds one value for early and late
analysis. The early view is the late view with each output pin's group taken from a view
written with the clock pins at an early transition; its check arcs stay the late view's,
which the abstract session already writes from early data and late clock edges. Not a
check. It stops if the two views' pins differ or no output pin is found.
"""
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)


def pin_groups(text, path):
    groups = {}
    for match in PIN.finditer(text):
        depth, index = 1, match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"FAIL {path}: pin {match.group(1)} has no closing brace")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        groups[match.group(1)] = (match.start(), index)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("late")
    parser.add_argument("early_session")
    parser.add_argument("output")
    args = parser.parse_args()
    late = open(args.late).read()
    early = open(args.early_session).read()
    late_pins = pin_groups(late, args.late)
    early_pins = pin_groups(early, args.early_session)
    if set(late_pins) != set(early_pins):
        sys.exit(f"FAIL pins differ: {sorted(set(late_pins) ^ set(early_pins))[:5]}")
    outputs = [name for name, (start, end) in late_pins.items()
               if re.search(r"direction\s*:\s*output\s*;", late[start:end])]
    if not outputs:
        sys.exit(f"FAIL {args.late}: no output pin")
    for name in sorted(outputs, key=lambda pin: -late_pins[pin][0]):
        start, end = late_pins[name]
        early_start, early_end = early_pins[name]
        late = late[:start] + early[early_start:early_end] + late[end:]
    late, count = re.subn(r'^library\s*\(\s*"?(\w+?)"?\s*\)', r'library (\1_early)', late, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL {args.late}: no library line")
    with open(args.output, "w") as output:
        output.write(late)
    print(f"early view: {len(outputs)} output pins from {args.early_session}, in {args.output}")


if __name__ == "__main__":
    main()
