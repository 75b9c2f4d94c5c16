#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff.py : hand-off views, manifest and checksums
# -----------------------------------------------------------------------------

"""Copies each level's hand-off views into one folder and writes its manifest.

The constraints by mode are already in the folder, written by
flow/common/handoff_sdc.tcl. Every other view is copied from the flow's build
or from the sign-off run that extracted the level's parasitics. A view that is
missing or empty stops the hand-off, and so does a sign-off run whose recorded
database differs from the one handed off.
"""

import argparse
import hashlib
import json
import os
import shutil
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def present(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise HandoffError(f"{path} is missing or empty")
    return path


def shown(path, root):
    """A path relative to the project's root where it lies inside it."""
    relative = os.path.relpath(os.path.abspath(path), root)
    return path if relative.startswith("..") else relative


def signoff_run(level, run, database, flow_build):
    """The run's report, once its extraction is known to be of the database."""
    report_path = present(os.path.join(run, "report.json"))
    with open(report_path) as stream:
        report = json.load(stream)

    parasitics = report.get("checks", {}).get("parasitics")
    if parasitics is None or parasitics.get("status") != "pass":
        raise HandoffError(f"{report_path}: the parasitics check did not pass")

    # The configurations name the flow's files from the project's root, so the
    # database is found by its path inside the flow's build
    inside = os.path.relpath(database, flow_build)
    keys = [key for key in report.get("inputs", {}) if key == inside or key.endswith("/" + inside)]
    if len(keys) != 1:
        raise HandoffError(f"{report_path} does not list the database {inside} of {level}")
    recorded = report["inputs"][keys[0]]
    actual = sha256(database)
    if recorded != actual:
        raise HandoffError(f"{report_path} extracted {keys[0]} at {recorded[:12]}, "
                           f"but {database} is now {actual[:12]}")
    return report


def level_views(level, variant, run, flow_build, root):
    """(file, view, corner or mode, source, made by) of one level."""
    results = os.path.join(flow_build, level, "results", "asap7", level, variant)
    views = os.path.join(flow_build, level, "views")
    database = os.path.join(results, "6_final.odb")
    rows = [
        (f"{level}.gds", "GDS", "", os.path.join(results, "6_final.gds"),
         "ORFS do-gds on the final database"),
        (f"{level}.v", "netlist", "", os.path.join(results, "6_final.v"),
         "ORFS final netlist of the database"),
        (f"{level}.lef", "abstract LEF", "", os.path.join(views, f"{level}.lef"),
         "write_abstract_lef in flow/common/abstract.tcl"),
    ]
    for corner, _ in CORNERS:
        rows.append((f"{level}_{corner}.lib", "Liberty", corner, os.path.join(views, f"{level}_{corner}.lib"),
                     "write_timing_model in flow/common/abstract.tcl, one session a corner"))
    for corner, signoff_corner in CORNERS:
        rows.append((f"{level}_{corner}.spef", "SPEF", corner,
                     os.path.join(run, "parasitics", f"{signoff_corner}.spef"),
                     f"sign-off extraction {signoff_corner} (signoff run --only parasitics)"))
    for mode in MODES:
        rows.append((f"{level}_{mode}.sdc", "SDC", mode, os.path.join(root, "constraints", f"{level}.sdc"),
                     f"read with SIGNOFF_MODE={mode} on the final database and parasitics, "
                     "written by write_sdc in flow/common/handoff_sdc.tcl"))
    return database, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, help="project root")
    parser.add_argument("--flow-build", required=True, help="the flow's build folder")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "VARIANT", "RUN"),
                        help="level, its handed-off variant and its sign-off run folder")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    flow_build = os.path.abspath(args.flow_build)
    out = os.path.abspath(args.out)
    manifest = []
    databases = []

    try:
        reports = []
        sources = []
        for level, variant, run in args.level:
            database, rows = level_views(level, variant, os.path.abspath(run), flow_build, root)
            present(database)
            reports.append(signoff_run(level, os.path.abspath(run), database, flow_build))
            databases.append((level, shown(database, root), sha256(database), shown(run, root)))

            target_dir = os.path.join(out, level)
            os.makedirs(target_dir, exist_ok=True)
            for name, view, corner, source, made_by in rows:
                target = os.path.join(target_dir, name)
                if view == "SDC":
                    present(source)
                    present(target)
                else:
                    shutil.copyfile(present(source), target)
                manifest.append((f"{level}/{name}", view, corner or "-", shown(source, root), made_by,
                                 sha256(target)))
                sources.append(source)

        # A file that a sign-off run read must be handed off as that run read
        # it, for example a partition's abstract that the top was judged with
        for source in sources:
            names = {os.path.relpath(source, root)}
            if not os.path.relpath(source, flow_build).startswith(".."):
                names.add(os.path.relpath(source, flow_build))
            digest = None
            for report in reports:
                for key, recorded in report.get("inputs", {}).items():
                    if not any(key == name or key.endswith("/" + name) for name in names):
                        continue
                    digest = digest or sha256(source)
                    if recorded != digest:
                        raise HandoffError(f"the sign-off run of {report.get('name')} read {key} at "
                                           f"{recorded[:12]}, but {source} is now {digest[:12]}")
    except HandoffError as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1

    # Nothing else may lie in the folder, so that the manifest lists it whole
    listed = {row[0] for row in manifest}
    found = {os.path.relpath(os.path.join(folder, name), out)
             for folder, _, names in os.walk(out) for name in names} - {"MANIFEST.tsv", "SHA256SUMS"}
    if found != listed:
        print(f"handoff: unlisted files in {out}: {sorted(found - listed)}", file=sys.stderr)
        return 1

    with open(os.path.join(out, "MANIFEST.tsv"), "w") as stream:
        for level, database, digest, run in databases:
            stream.write(f"# {level}: database {database} sha256 {digest}, parasitics from the sign-off run {run}\n")
        stream.write("file\tview\tcorner or mode\tsource\tmade by\tsha256\n")
        for row in manifest:
            stream.write("\t".join(row) + "\n")
    with open(os.path.join(out, "SHA256SUMS"), "w") as stream:
        for row in sorted(manifest):
            stream.write(f"{row[5]}  {row[0]}\n")

    print(f"handoff: {len(manifest)} views of {len(databases)} levels in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
