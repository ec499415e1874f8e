#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# a cell instance opens with its master and name on one line, as write_verilog puts them
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_netlist(path):
    modules = {}
    module = None
    with open(path) as stream:
        for line in stream:
            opened = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
            if opened:
                module = opened[1]
                modules[module] = Counter()
                continue
            if re.match(r"^\s*endmodule\b", line):
                module = None
                continue
            found = INSTANCE.match(line)
            if found and found[1] not in KEYWORDS:
                if module is None:
                    raise ValueError(f"{path}: instance outside a module: {line.strip()}")
                modules[module][found[1]] += 1
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


# fill, tap and decap cells count as no instance, since sign-off's netlists leave them out
def flavor_counts(masters):
    counts = Counter()
    macros = Counter()
    for master, count in masters.items():
        suffix = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
        if PHYSICAL.match(master):
            continue
        if suffix:
            counts[FLAVORS[suffix[1]]] += count
        else:
            macros[master] += count
    return counts, macros


def share(counts):
    cells = sum(counts.values())
    return 100.0 * counts["SLVT"] / cells if cells else None


def main(arguments):
    if len(arguments) != 2:
        print("usage: slvt_share.py SLICE_NETLIST TOP_NETLIST", file=sys.stderr)
        return 2
    failures = 0

    def result(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name:<14} {detail}")
        failures += not passed

    try:
        slice_modules = read_netlist(arguments[0])
        top_modules = read_netlist(arguments[1])
    except (OSError, ValueError) as error:
        print(f"FAIL read           {error}")
        return 1

    # each netlist holds one module, the level itself
    levels = {}
    for path, modules in zip(arguments, (slice_modules, top_modules)):
        if len(modules) != 1:
            result("read", False, f"{path} holds {len(modules)} modules, expected one")
            continue
        (name, masters), = modules.items()
        levels[name] = flavor_counts(masters)
    if len(levels) != 2:
        return 1
    (slice_name, (slice_counts, _)), (top_name, (top_counts, top_macros)) = levels.items()

    for name, counts in ((slice_name, slice_counts), (top_name, top_counts)):
        cells = sum(counts.values())
        percent = share(counts)
        if percent is None:
            result(f"slvt/{name}", False, "no standard cell found")
            continue
        mix = ", ".join(f"{flavor} {counts[flavor]}" for flavor in FLAVORS.values())
        result(f"slvt/{name}", percent <= LIMIT_PCT, f"{percent:.1f}% of {cells} cells ({mix}), at most {LIMIT_PCT:g}%")

    copies = top_macros.get(slice_name, 0)
    if not copies:
        result("slvt/levels", False, f"{top_name} holds no {slice_name}")
        return 1
    total = Counter(top_counts)
    for flavor, count in slice_counts.items():
        total[flavor] += copies * count
    percent = share(total)
    result("slvt/levels", percent <= LIMIT_PCT,
           f"{percent:.1f}% of {sum(total.values())} cells ({top_name} and {copies} copies of {slice_name}), at most {LIMIT_PCT:g}%")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
