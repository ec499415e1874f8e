#!/usr/bin/env python3
import sys
from collections import Counter


def lengths(path):
    counts = Counter(int(line.split()[0]) for line in open(path) if line.strip())
    return [counts[chain] for chain in range(max(counts) + 1)]


target = sys.argv[1]
chains = lengths(sys.argv[2])

# the slices' chains follow the level's own, four to a slice
if len(sys.argv) > 3:
    slice_chains = lengths(sys.argv[3])
    chains += slice_chains * int(sys.argv[4])

with open(target, "w") as output:
    output.write(f"localparam int CHAINS = {len(chains)};\n")
    output.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, chains))}}};\n")
