#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_ir.py  Static IR drop of both levels added per rail
# ---------------------------------------------------------------

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
SHARE = re.compile(r"([0-9.]+(?:e[-+]?\d+)?) %")


class Unreadable(Exception):
    pass


# Worst drop of each rail in percent of the supply, from one sign-off report.
# The report gives it in the ir check's item drop/NET, as "0.31 % (at most 1), ...".
def rail_drops(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: not JSON ({error.msg})")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Unreadable(f"{path}: no ir check in the report")
    items = {item.get("name"): item for item in check.get("items", [])}

    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Unreadable(f"{path}: no item drop/{rail} in the ir check")
        if item.get("status") not in ("pass", "fail"):
            raise Unreadable(f"{path}: drop/{rail} ended as {item.get('status')}: {item.get('text')}")
        match = SHARE.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: unparsed drop/{rail} '{item.get('text')}'")
        drops[rail] = float(match.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="sign-off report of l2c_bank")
    parser.add_argument("--top", required=True, help="sign-off report of l2c")
    parser.add_argument("--limit", type=float, default=3.0, help="largest added drop in percent")
    arguments = parser.parse_args()

    try:
        bank = rail_drops(arguments.bank)
        top = rail_drops(arguments.top)
    except Unreadable as error:
        print(f"FAIL  IR drop  cannot run: {error}")
        return 1

    # The partition's drop stacks on the top's at its supply pins.
    total = {rail: bank[rail] + top[rail] for rail in RAILS}
    passed = all(drop <= arguments.limit for drop in total.values())
    parts = ", ".join(f"{rail} {total[rail]:.2f}% (l2c {top[rail]:.2f}% + l2c_bank {bank[rail]:.2f}%)"
                      for rail in RAILS)
    print(f"{'PASS' if passed else 'FAIL'}  IR drop  {parts}, limit {arguments.limit:g}% a rail")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
