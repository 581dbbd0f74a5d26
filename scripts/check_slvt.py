#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_slvt.py  SLVT share of the standard cells
# ---------------------------------------------------------------

import argparse
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(.*\)", re.S)
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")


class Unreadable(Exception):
    pass


# Instance masters of a flat netlist with one module
def read_masters(path, module):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if modules != [module]:
        raise Unreadable(f"{path}: expected one module {module}, found {modules or 'none'}")
    text = re.sub(r"\bendmodule\b", ";", text)

    masters = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "`")):
            continue
        if statement.split(None, 1)[0] in KEYWORDS:
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise Unreadable(f"{path}: unparsed statement '{statement[:60]}'")
        masters.append(match.group(1))
    return masters


# Fill, taps and decaps carry no logic and their count follows the free
# area, so they are left out, as in the sign-off placement figures.
def count(masters, path, partition=None):
    cells = 0
    slvt = 0
    partitions = 0
    for master in masters:
        vt = CELL.search(master)
        if vt:
            if not PHYSICAL.match(master):
                cells += 1
                slvt += vt.group(1) == "SL"
        elif master == partition:
            partitions += 1
        elif not MACRO.match(master):
            raise Unreadable(f"{path}: unknown master {master}")
    if cells == 0:
        raise Unreadable(f"{path}: no standard cells")
    return cells, slvt, partitions


def percent(part, whole):
    return 100.0 * part / whole


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="final netlist of l2c_bank")
    parser.add_argument("--top", required=True, help="final netlist of l2c")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        bank_cells, bank_slvt, _ = count(read_masters(arguments.bank, "l2c_bank"), arguments.bank)
        top_cells, top_slvt, copies = count(read_masters(arguments.top, "l2c"), arguments.top, "l2c_bank")
        if copies == 0:
            raise Unreadable(f"{arguments.top}: no l2c_bank instance")
    except Unreadable as error:
        print(f"FAIL  SLVT share  cannot run: {error}")
        return 1

    all_cells = copies * bank_cells + top_cells
    all_slvt = copies * bank_slvt + top_slvt
    shares = {
        "l2c_bank": percent(bank_slvt, bank_cells),
        "l2c": percent(top_slvt, top_cells),
        "together": percent(all_slvt, all_cells),
    }
    passed = all(share <= arguments.limit for share in shares.values())
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share  "
          f"{shares['together']:.1f}% of {all_cells:,} cells ({copies} x l2c_bank and l2c), "
          f"l2c_bank {shares['l2c_bank']:.1f}% of {bank_cells:,}, l2c {shares['l2c']:.1f}% of {top_cells:,}, "
          f"limit {arguments.limit:g}% each")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
