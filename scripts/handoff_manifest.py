#!/usr/bin/env python3
"""Write the manifest of the hand-off folder, one line for every view of every level."""
import argparse
import pathlib
import sys

from checksum import file_checksum

parser = argparse.ArgumentParser()
parser.add_argument("handoff", type=pathlib.Path, help="hand-off folder with one folder for each level")
parser.add_argument("--build", type=pathlib.Path, required=True, help="build folder that holds each level's database")
parser.add_argument("--commit", required=True, help="commit the views were built from")
parser.add_argument("--levels", nargs="+", default=["nat_slice", "nat_top"])
parser.add_argument("--database", default="final.odb", help="database name in each level's build folder")
parser.add_argument("--stamps", type=pathlib.Path, help="the flow's checksum folder, to test that LEF and Liberty follow the database")
parser.add_argument("--out", type=pathlib.Path, help="manifest to write, by default MANIFEST.tsv in the hand-off folder")
args = parser.parse_args()


def expected(level):
    """Each view: its name in the hand-off folder, kind, corner, mode or
    both, the file in the level's build folder that it copies, and the
    script that wrote that file."""
    views = [
        ("final.gds", "GDS", "-", "final.gds", "flow/common/finish.tcl"),
        (f"{level}.lef", "LEF", "-", f"{level}.lef", "flow/common/abstract.tcl"),
        ("final.v", "netlist", "-", "final.v", "flow/common/finish.tcl"),
        ("final.spef", "SPEF", "-", "extracted.spef", "flow/common/extract.tcl"),
    ]
    views += [(f"{level}_{corner.lower()}.lib", "Liberty", corner, f"handoff_{corner.lower()}.lib",
               "flow/common/abstract.tcl") for corner in ("SS", "FF", "TT")]
    views += [(f"{level}_{mode}_{corner.lower()}.sdc", "SDC", f"{mode} {corner}", f"handoff_{mode}_{corner.lower()}.sdc",
               "scripts/handoff_sdc.tcl") for mode in ("func", "shift") for corner in ("SS", "FF", "TT")]
    return views


failures = []
rows = []
for level in args.levels:
    database = args.build / level / args.database
    if not database.is_file() or database.stat().st_size == 0:
        failures.append(f"{level}: database {database} is missing or empty")
        continue
    database_md5 = file_checksum(database, "md5")

    # The flow rewrites a checksum only when the content changes, and rebuilds
    # the abstract views whenever the checksum is newer, so a view older than
    # the checksum of the current database was built from an earlier layout.
    stamp = None
    if args.stamps:
        stamp = args.stamps / (str(database).lstrip("/") + ".md5")
        if not stamp.is_file() or stamp.read_text().split()[:1] != [database_md5]:
            failures.append(f"{level}: {stamp} does not hold the checksum of {database}, so its views were not built from it")
            stamp = None

    folder = args.handoff / level
    views = expected(level)
    for name, kind, corner, built, writer in views:
        path = folder / name
        if not path.is_file():
            failures.append(f"{level}: {kind} view {path} is missing")
            continue
        if path.stat().st_size == 0:
            failures.append(f"{level}: {kind} view {path} is empty")
            continue
        origin = args.build / level / built
        checksum = file_checksum(path, "md5")
        if not origin.is_file() or file_checksum(origin, "md5") != checksum:
            failures.append(f"{level}: {path} is not a copy of {origin}")
        elif stamp and kind in ("LEF", "Liberty", "SDC") and origin.stat().st_mtime < stamp.stat().st_mtime:
            failures.append(f"{level}: {origin} is older than {database}")
        rows.append([level, name, kind, corner, checksum, writer, str(database), database_md5, args.commit])

    known = {view[0] for view in views}
    if folder.is_dir():
        for path in sorted(folder.iterdir()):
            if path.name not in known:
                failures.append(f"{level}: {path} is not a hand-off view")

if failures:
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    sys.exit(1)

out = args.out or args.handoff / "MANIFEST.tsv"
header = ["level", "file", "kind", "corner_or_mode", "md5", "written_by", "database", "database_md5", "commit"]
out.write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")
print(f"wrote {out}: {len(rows)} views of {len(args.levels)} levels at {args.commit}")
