#!/usr/bin/env python3
# ==============================================================
# open_items.py
# The project's own rows of the open-items list, as the own checks
# printed them
# ==============================================================
"""Match each own row of the open-items list with a check's OPEN line.

Usage: open_items.py PENDING REPORT...

A row whose key has no colon is the project's own; the sign-off
command reads only NAME:CHECK keys. Each own row must stand in an OPEN
line of one of the reports ("OPEN ... listed as KEY: ..."), which the
check that honours it prints while its target is missed. A row that no
report shows open, a report that cannot be read, or an OPEN line of a
key that is not listed fails. Prints one line for each own row and a
last line that names them.
"""

import re
import sys


def rows(path):
    """Own rows of the list as (key, reason), and the count of all rows."""
    own = []
    count = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            count += 1
            fields = line.split(None, 1)
            if len(fields) < 2:
                raise ValueError(f"{path} line {number} has no reason: {line}")
            if ":" not in fields[0]:
                own.append((fields[0], fields[1]))
    return own, count


def main(arguments):
    if len(arguments) < 2:
        print("open: usage open_items.py PENDING REPORT...")
        return 2
    pending, reports = arguments[0], arguments[1:]
    try:
        own, _ = rows(pending)
    except FileNotFoundError:
        own = []
    except (OSError, ValueError) as error:
        print(f"open: FAIL {error}")
        return 1

    opened = {}
    for report in reports:
        try:
            with open(report) as source:
                for line in source:
                    match = re.match(r"OPEN\s+(.*?)\s+.*; listed as (\S+): ", line)
                    if line.startswith("OPEN") and not match:
                        print(f"open: FAIL {report} has an OPEN line that is not understood: {line.strip()}")
                        return 1
                    if match:
                        opened.setdefault(match.group(2), []).append((report, match.group(1)))
        except OSError as error:
            print(f"open: FAIL {error}")
            return 1

    failed = False
    keys = [key for key, _ in own]
    for key in keys:
        if key not in opened:
            print(f"open: FAIL {key} is listed in {pending} but no check shows it open")
            failed = True
        else:
            for report, target in opened[key]:
                print(f"open: {key} is open in {report} ({target})")
    for key in opened:
        if key not in keys:
            print(f"open: FAIL {key} is open in {opened[key][0][0]} but not listed in {pending}")
            failed = True
    if failed:
        return 1
    if keys:
        print(f"open: {len(keys)} listed in {pending}: {', '.join(keys)}")
    else:
        print(f"open: none listed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
