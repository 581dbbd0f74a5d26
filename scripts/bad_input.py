#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_input.py  Faulty copies of layouts and reports for checks
# ---------------------------------------------------------------

import argparse
import json
import re
import sys


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        sys.exit("bad_input: no UNITS in the DEF")
    return int(match.group(1))


# Outline and rows grown to the east
def widen(text, microns):
    step = round(microns * def_units(text))
    die = re.compile(r"^(DIEAREA \( 0 0 \) \( )(\d+)( \d+ \) ;)", re.M)
    if not die.search(text):
        sys.exit("bad_input: no DIEAREA from the origin in the DEF")
    text = die.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}", text)

    row = re.compile(r"^(ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)( BY 1 STEP )(\d+)", re.M)
    text, rows = row.subn(
        lambda match: f"{match.group(1)}{int(match.group(2)) + step // int(match.group(4))}"
                      f"{match.group(3)}{match.group(4)}", text)
    if rows == 0:
        sys.exit("bad_input: no rows in the DEF")
    return text


# One component moved to the east
def move(text, instance, microns):
    step = round(microns * def_units(text))
    place = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)", re.M)
    text, moved = place.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + step}", text)
    if moved != 1:
        sys.exit(f"bad_input: {instance} is placed {moved} times in the DEF")
    return text


# The value at the head of one check item's text replaced, as in
# "0.31 % (at most 1), ..."
def item(text, name, value):
    report = json.loads(text)
    found = 0
    for check in report.get("checks", {}).values():
        for entry in check.get("items", []):
            if entry.get("name") == name:
                entry["text"], count = re.subn(r"^[0-9.]+(?:e[-+]?\d+)?", f"{value:g}", entry.get("text", ""))
                found += count
    if found != 1:
        sys.exit(f"bad_input: {found} items {name} with a leading value in the report")
    return json.dumps(report, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["widen", "move", "item"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--microns", type=float, default=20.0)
    parser.add_argument("--instance")
    parser.add_argument("--item")
    parser.add_argument("--value", type=float)
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()
    if arguments.kind == "widen":
        text = widen(text, arguments.microns)
    elif arguments.kind == "move":
        text = move(text, arguments.instance, arguments.microns)
    else:
        text = item(text, arguments.item, arguments.value)
    with open(arguments.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
