#!/usr/bin/env python3
"""Clock figures of a block's timing views, for the integration notes: for each
clock pin, the minimum period and the rising edge's minimum and maximum clock
tree paths at a given input transition (linear between the table's points).

    scripts/view_figures.py [--transition PS] VIEW.lib ...
"""
import argparse
import re
import sys


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def at(points, values, x):
    if len(points) != len(values) or not points:
        fail("a table's index and values differ in length")
    if x <= points[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(points, values), zip(points[1:], values[1:])):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return values[-1]


def figures(path, transition):
    text = open(path).read()
    templates = {name: numbers(index) for name, index in
                 re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(([^)]*)\)", text)}
    found = {}
    for pin, body in re.findall(r'\n\s*pin\("?(\w+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        for group in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind:
                continue
            kind = kind.group(1)
            if kind == "minimum_period":
                related = re.search(r'related_pin\s*:\s*"(\w+)"', group).group(1)
                value = re.search(r"rise_constraint\(scalar\)\s*\{\s*values\(([^)]*)\)", group)
                found.setdefault(related, {})["period"] = numbers(value.group(1))[0]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                table = re.search(r"cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)", group)
                if not table or table.group(1) not in templates:
                    fail(f"{path}: {pin} has a {kind} without a readable rising table")
                found.setdefault(pin, {})[kind[:3]] = at(templates[table.group(1)], numbers(table.group(2)), transition)
    if not found:
        fail(f"{path} holds no clock pin with a minimum period or clock tree path")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--transition", type=float, default=20.0, help="input transition in ps (default 20)")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    print(f"{'view':<20} {'clock':<10} {'min period':>11} {'tree min':>9} {'tree max':>9}  (ps, at {args.transition:g} ps)")
    for path in args.views:
        for clock, values in sorted(figures(path, args.transition).items()):
            missing = [key for key in ("period", "min", "max") if key not in values]
            if missing:
                fail(f"{path}: {clock} has no {', '.join(missing)}")
            print(f"{path.split('/')[-1]:<20} {clock:<10} {values['period']:>11.1f} {values['min']:>9.1f} {values['max']:>9.1f}")


if __name__ == "__main__":
    main()
