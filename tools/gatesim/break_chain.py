#!/usr/bin/env python3
import re
import sys

source, chains, chain, position, target = sys.argv[1:]
chain = int(chain)
position = int(position)

# stitch order as "chain position instance", with the database's escapes
names = {}
for line in open(chains):
    fields = line.split()
    if int(fields[0]) == chain:
        names[int(fields[1])] = fields[2].replace("\\", "")

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name

bypassed = verilog_name(names[position - 1])
reconnected = verilog_name(names[position])

text = open(source).read()
instance = re.compile(r"^ (\w+) (\S+) +\((.*?)\);", re.M | re.S)
blocks = {match.group(2): match for match in instance.finditer(text)}

scan_input = re.compile(r"\.SI\(([^)]*)\)")
bypassed_net = scan_input.search(blocks[bypassed].group(3)).group(1)
block = blocks[reconnected]
pins, count = scan_input.subn(f".SI({bypassed_net})", block.group(3))
if count != 1:
    sys.exit(f"{reconnected}: {count} scan inputs")

# the flop ahead of the reconnected one drops out of the chain
start, end = block.span(3)
open(target, "w").write(text[:start] + pins + text[end:])
print(f"chain {chain}: {reconnected} takes {bypassed_net}, {bypassed} bypassed")
