#!/usr/bin/env python3
import re
import sys
from collections import Counter

netlist, chains, target = sys.argv[1:]

# ports as the slice netlist declares them
text = open(netlist).read()
header = text[:text.index(");")]
module = re.search(r"module\s+(\w+)", header).group(1)
declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", text, re.M)

lengths = Counter(int(line.split()[0]) for line in open(chains) if line.strip())

# each chain a plain shift register of its stitched length, every other
# output held low
with open(target, "w") as output:
    names = ", ".join(name for _, _, name in declarations)
    output.write(f"module {module} ({names});\n")
    for direction, width, name in declarations:
        output.write(f"  {direction} {width}{name};\n")
    output.write("\n")
    for direction, width, name in declarations:
        if direction == "output" and name != "scan_out":
            output.write(f"  assign {name} = '0;\n")
    for chain in sorted(lengths):
        length = lengths[chain]
        output.write(f"\n  logic [{length - 1}:0] chain{chain};\n")
        output.write("  always @(posedge clk)\n")
        output.write("    if (scan_en)\n")
        output.write(f"      chain{chain} <= {{chain{chain}[{length - 2}:0], scan_in[{chain}]}};\n")
        output.write(f"  assign scan_out[{chain}] = chain{chain}[{length - 1}];\n")
    output.write("endmodule\n")
