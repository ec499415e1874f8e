#!/usr/bin/env python3
"""Check that every SRAM in a sign-off power table carries its specified power."""
import csv
import sys

SPECIFIED_MW = {"fakeram_256x128": 3.0, "fakeram_256x64": 1.8}

if len(sys.argv) != 2:
    sys.exit("usage: macro_power.py power/instances.tsv")

found = {cell: 0 for cell in SPECIFIED_MW}
short = 0
with open(sys.argv[1], newline="") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        cell = row["cell"]
        if cell not in SPECIFIED_MW:
            continue
        power_mw = float(row["total_w"]) * 1e3
        found[cell] += 1
        if power_mw < SPECIFIED_MW[cell]:
            short += 1
            print(f"FAIL {row['instance']} ({cell}) {power_mw:.3f} mW, specified {SPECIFIED_MW[cell]} mW")

for cell, count in found.items():
    if not count:
        sys.exit(f"FAIL no {cell} in {sys.argv[1]}")
    print(f"{cell}: {count} instances read")
if short:
    sys.exit(f"FAIL {short} SRAMs below their specified power")
print("PASS every SRAM carries at least its specified power")
