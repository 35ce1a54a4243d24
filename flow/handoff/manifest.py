"""Manifest of the hand-off folder: every file with its checksum, origin and what it rests on."""

import argparse
import datetime
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

VIEWS = [("slow", "SS", 0.63, 100.0), ("typical", "TT", 0.70, 25.0), ("fast", "FF", 0.77, 0.0)]


class HandoffError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="project checkout")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder of the per-corner library lists")
    parser.add_argument("--label", required=True, help="run label")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--lane-results", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--top-lane-views", required=True, help="lane views that the top was built on")
    parser.add_argument("--modes", required=True, help="space-separated modes")
    return parser.parse_args()


def shown(path, root):
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def liberty_conditions(path):
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt") as stream:
        for number, line in enumerate(stream):
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 400:
                break
    if len(found) != 2:
        raise HandoffError(f"{path} states no nominal voltage and temperature")
    return found["voltage"], found["temperature"]


def git(root, *command):
    result = subprocess.run(["git", "-C", root, *command], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout


def read_libraries(work, name):
    path = os.path.join(work, f"{name}.txt")
    if not os.path.exists(path):
        raise HandoffError(f"{path} is missing, so the libraries of {name} are unknown")
    tool, libraries = "", []
    with open(path) as stream:
        for line in stream:
            kind, _, value = line.strip().partition(" ")
            if kind == "openroad":
                tool = value
            elif kind == "liberty":
                libraries.append(value)
    if not libraries:
        raise HandoffError(f"{path} lists no Liberty file")
    return tool, libraries


def entries(arguments):
    """(file, view, stage, sources, estimate) for every file of the hand-off."""
    root = arguments.root
    lane, top = arguments.lane_results, arguments.top_results
    rows = []
    for level, results, final in (("dbmd_lane", lane, "final-lane"), ("dbmd_cluster", top, "final-top")):
        rows.append((f"{level}/{level}.gds", "layout", final, [f"{results}/6_final.gds"], False))
        if level == "dbmd_lane":
            rows.append((f"{level}/{level}.lef", "abstract", "views-lane", [f"{lane}/dbmd_lane.lef"], False))
            for view, corner, _, _ in VIEWS:
                rows.append((f"{level}/{level}_{view}.lib", corner, "views-lane", [f"{lane}/dbmd_lane_{view}.lib"], True))
        else:
            rows.append((f"{level}/{level}.lef", "abstract", "handoff, flow/handoff/views.tcl", [f"{top}/6_final.odb"], False))
            for view, corner, _, _ in VIEWS:
                sources = [f"{top}/6_final.odb", f"{top}/6_final.spef", f"{arguments.top_lane_views}/dbmd_lane_{view}.lib"]
                rows.append((f"{level}/{level}_{view}.lib", corner, "handoff, flow/handoff/views.tcl", sources, True))
        rows.append((f"{level}/{level}.v", "netlist", final, [f"{results}/6_final.v"], False))
        rows.append((f"{level}/{level}.spef", "extracted", final, [f"{results}/6_final.spef"], False))
        for mode in arguments.modes.split():
            sources = [f"{root}/constraints/{level}/{mode}.sdc", f"{results}/6_final.odb"]
            rows.append((f"{level}/{level}_{mode}.sdc", mode, "handoff, flow/handoff/constraints.tcl", sources, False))
    return rows


def main():
    arguments = parse_arguments()
    root = os.path.abspath(arguments.root)
    handoff = arguments.handoff
    modes = arguments.modes.split()
    if not modes:
        raise HandoffError("no mode given")

    # Files and their origin
    table, origins = [], []
    for name, view, stage, sources, estimate in entries(arguments):
        path = os.path.join(handoff, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise HandoffError(f"{path} was not written")
        for source in sources:
            if not os.path.isfile(source):
                raise HandoffError(f"{source} is missing")
        if name.endswith(".lib"):
            wanted = next((volts, degrees) for _, corner, volts, degrees in VIEWS if corner == view)
            found = liberty_conditions(path)
            if abs(found[0] - wanted[0]) > 1e-6 or abs(found[1] - wanted[1]) > 1e-6:
                raise HandoffError(f"{path} is at {found[0]} V and {found[1]} C, not at {view}")
        table.append((name, view, os.path.getsize(path), sha256(path), "estimate" if estimate else ""))
        made = stamp(sources[0]) if stage in ("final-lane", "final-top", "views-lane") else stamp(path)
        origins.append((name, stage, made, ", ".join(shown(source, root) for source in sources)))

    # Libraries at each corner
    libraries, tools = {}, set()
    for level in ("dbmd_lane", "dbmd_cluster"):
        for view, _, _, _ in VIEWS:
            tool, files = read_libraries(arguments.work, f"{level}_{view}")
            tools.add(tool)
            libraries[level, view] = files
    macros = sorted({path for files in libraries.values() for path in files
                     if re.match(r"fake(ram|regfile)", os.path.basename(path))})
    if not macros:
        raise HandoffError("the lane's libraries hold no SRAM macro view")
    macro_conditions = {path: liberty_conditions(path) for path in macros}

    # The lane views that the top was built on, against those handed off
    lane_views = []
    for view, _, _, _ in VIEWS:
        built_on = f"{arguments.top_lane_views}/dbmd_lane_{view}.lib"
        handed_off = os.path.join(handoff, "dbmd_lane", f"dbmd_lane_{view}.lib")
        same = sha256(built_on) == sha256(handed_off)
        lane_views.append((view, shown(built_on, root), sha256(built_on), same))

    # Commit and kit
    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    tree = f"working tree dirty, {len(changed)} paths changed or untracked" if changed else "working tree clean"
    kit_version = "not stated"
    readme = os.path.join(arguments.platform, "README.md")
    if os.path.exists(readme):
        with open(readme) as stream:
            match = re.search(r"^Version (\S+)", stream.read(), re.MULTILINE)
            if match:
                kit_version = match.group(1)
    rules = sorted(glob.glob(os.path.join(arguments.platform, "*rcx*.rules")))
    if not rules:
        raise HandoffError(f"no OpenRCX rule set in {arguments.platform}")

    lines = []
    lines.append("Hand-off of dbmd_lane and dbmd_cluster")
    lines.append("")
    lines.append(f"run label  {arguments.label}")
    lines.append(f"commit     {commit} ({tree})")
    lines.append(f"written    {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}")
    lines.append(f"tools      OpenROAD {', '.join(sorted(tools))}")
    lines.append(f"kit        ASAP7 platform {kit_version}, {arguments.platform}")
    lines.append("estimate   timing through an SRAM macro rests on the kit's typical-only view (see Rests on)")
    lines.append("")
    width = max(len(row[0]) for row in table)
    lines.append(f"{'file':<{width}}  {'view':<9}  {'bytes':>10}  {'sha256':<64}  note")
    for name, view, size, digest, note in table:
        lines.append(f"{name:<{width}}  {view:<9}  {size:>10}  {digest}  {note}".rstrip())
    lines.append("")
    lines.append("Origin")
    lines.append("")
    lines.append("Files of final-lane, final-top and views-lane are copies of the flow's results, dated as those")
    lines.append("results are. The commit above is that of the checkout at hand-off.")
    lines.append("")
    for name, stage, made, sources in origins:
        lines.append(f"{name:<{width}}  {stage:<37}  {made}  {sources}")
    lines.append("")
    lines.append("Rests on")
    lines.append("")
    lines.append("The SRAM macros have a typical view only, and the same view is read at every corner:")
    for path in macros:
        volts, degrees = macro_conditions[path]
        lines.append(f"  {path} ({volts:.2f} V, {degrees:.0f} C)")
    lines.append("The constraints derate the macros' arcs by 10% each way instead, so every timing or power")
    lines.append("figure through a macro is an estimate. The Liberty views are timed on these macro views and")
    lines.append("are marked estimate.")
    lines.append("")
    lines.append(f"Extraction: {', '.join(shown(path, root) for path in rules)}.")
    if len(rules) == 1:
        lines.append("The kit has this one OpenRCX rule set, so there is a single extraction corner and each level")
        lines.append("has one SPEF, which the timing at SS, TT and FF reads alike.")
    lines.append("")
    lines.append("The top's views were written on these lane views:")
    for view, path, digest, same in lane_views:
        relation = "the lane's hand-off view" if same else "differs from the lane's hand-off view"
        lines.append(f"  {view:<8} {path}  {digest}  {relation}")
    lines.append("")
    for view, corner, volts, degrees in VIEWS:
        lane_files, top_files = libraries["dbmd_lane", view], libraries["dbmd_cluster", view]
        common = [path for path in lane_files if path in top_files]
        lines.append(f"Liberty read at {corner} ({volts:.2f} V, {degrees:.0f} C) for both levels:")
        lines.extend(f"  {path}" for path in common)
        for level, files in (("dbmd_lane", lane_files), ("dbmd_cluster", top_files)):
            lines.append(f"and for {level}:")
            lines.extend(f"  {shown(path, root)}" for path in files if path not in common)
        lines.append("")

    path = os.path.join(handoff, "MANIFEST")
    with open(path + ".partial", "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    os.replace(path + ".partial", path)
    print(f"PASS handoff: {len(table)} files in {shown(handoff, root)}, listed in {shown(path, root)}")


if __name__ == "__main__":
    try:
        main()
    except HandoffError as error:
        sys.exit(f"FAIL handoff: {error}")
