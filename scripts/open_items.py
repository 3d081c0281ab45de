#!/usr/bin/env python3
# ==============================================================
# open_items.py
# Own rows of the open-items list, by outline
# ==============================================================
"""Match each own row of an outline with a check's OPEN line.

Usage: open_items.py --outline 3x2|wide PENDING REPORT...

A row whose key has no colon is the project's own; the sign-off
command reads only NAME:CHECK keys. An own row keyed CHECK-wide-TARGET
belongs to the wide outline and any other to the 3:2 outline, and only
the rows of the given outline are read. Each must stand in an OPEN line
of one of the reports ("OPEN ... listed as KEY: ..."), which the check
that honours it prints while its target is missed. A row that no report
shows open, a report that cannot be read, or an OPEN line of a key that
is not listed for the outline fails. Prints one line for each row and a
last line that names them.
"""

import argparse
import re
import sys


def outline_of(key):
    """The outline whose layout an own row's key names."""
    return "wide" if re.match(r"[^-]+-wide-", key) else "3x2"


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
    parser = argparse.ArgumentParser(prog="open_items.py")
    parser.add_argument("--outline", required=True, choices=["3x2", "wide"])
    parser.add_argument("pending")
    parser.add_argument("reports", nargs="+")
    options = parser.parse_args(arguments)
    pending, reports = options.pending, options.reports
    try:
        own, _ = rows(pending)
    except FileNotFoundError:
        own = []
    except (OSError, ValueError) as error:
        print(f"open: FAIL {error}")
        return 1
    own = [(key, reason) for key, reason in own if outline_of(key) == options.outline]
    scope = f"{pending} for the {options.outline} outline"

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
            print(f"open: FAIL {key} is listed in {scope} but no check shows it open")
            failed = True
        else:
            for report, target in opened[key]:
                print(f"open: {key} is open in {report} ({target})")
    for key in opened:
        if key not in keys:
            print(f"open: FAIL {key} is open in {opened[key][0][0]} but not listed in {scope}")
            failed = True
    if failed:
        return 1
    if keys:
        print(f"open: {len(keys)} listed in {scope}: {', '.join(keys)}")
    else:
        print(f"open: none listed in {scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
