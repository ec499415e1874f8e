#!/usr/bin/env python3
import re
import sys

# The kit models only the RVT cells. Each LVT and SLVT cell becomes a shell
# around its RVT twin, which has the same function.
header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;")
direction = re.compile(r"^\s*(input|output)\s+([^;]+);")

with open(sys.argv[1], "w") as output:
    for path in sys.argv[2:]:
        name = None
        for line in open(path):
            match = header.match(line)
            if match:
                name = match.group(1)
                ports = [port.strip() for port in match.group(2).split(",")]
                declarations = []
            elif name and direction.match(line):
                kind, signals = direction.match(line).groups()
                declarations.append(f"  {kind} {signals.strip()};")
            elif name and line.startswith("endmodule"):
                connections = ", ".join(f".{port}({port})" for port in ports)
                for vt in ("L", "SL"):
                    output.write(f"module {name}_ASAP7_75t_{vt} ({', '.join(ports)});\n")
                    output.write("\n".join(declarations) + "\n")
                    output.write(f"  {name}_ASAP7_75t_R rvt ({connections});\n")
                    output.write("endmodule\n\n")
                name = None
