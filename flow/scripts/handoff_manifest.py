import argparse
import pathlib
import re
import subprocess
import textwrap

LEVELS = ["hsm_layer", "bonaire_hsm"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


def source_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line[3:] for line in status.splitlines() if line.strip()]
    return commit, changed


def record(handoff, files):
    commit, changed = source_state()
    state = "dirty" if changed else "clean"
    log = handoff / "logs" / "built.tsv"
    log.parent.mkdir(parents=True, exist_ok=True)
    with log.open("a") as handle:
        for name in files:
            handle.write(f"{pathlib.Path(name).relative_to(handoff)}\t{commit[:12]}\t{state}\n")


def describe(level, name, build, skew_run):
    if name == f"{level}.odb":
        return f"routed database, copy of {build}/8_final.odb"
    if name == f"{level}.gds":
        return f"layout, copy of {build}/8_final.gds"
    if name == f"{level}.lef":
        if level == "hsm_layer":
            return "abstract (outline, pins on their layers, obstructions), the view the top was built on"
        return "abstract (outline, pins on their layers, obstructions)"
    if name == f"{level}.v":
        return "netlist without physical cells (FILLER*, TAPCELL*)"
    if name == f"{level}.physical.v":
        return "netlist with physical cells"
    if name == f"{level}.spef":
        return ("routed parasitics, one extraction with the kit's OpenRCX rules (a single RC corner), "
                "used at SS, TT and FF")
    if name == f"{level}.skew_schedule.tsv":
        return "skew schedule of the clock pins, offsets at SS and FF with reasons, copy of constraints/skew_schedule.tsv"
    if name == f"{level}.skew_registers.tsv":
        return ("skew schedule of the registers clocked later: leaf, buffers, offsets at SS and FF, path and "
                "slacks, copy of flow/skew_registers.tsv")
    if name == f"{level}.skew_schedule.rst":
        if skew_run:
            return ("skew schedule document, every planned offset with its path, reason and measured offset, "
                    f"written by scripts/skew_table.py from the clock skew check in {skew_run}")
        return ("skew schedule document, every planned offset with its path, reason and measured offset, "
                "copy of doc/skew_schedule.rst")
    if name == f"{level}.hold_buffers.tsv":
        return f"hold-buffer area on {build}/8_final.odb, written by scripts/cell_mix.tcl"
    match = re.fullmatch(rf"{level}_(\w+)\.lib", name)
    if match:
        return f"timing model, mode func, {match.group(1)}"
    match = re.fullmatch(rf"{level}\.(\w+)\.(\w+)\.sdc", name)
    if match:
        return f"constraints, mode {match.group(1)}, port references measured at {match.group(2)}"
    return ""


def figures(path):
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] in ("worst", "total"):
            found[(words[0], words[1])] = float(words[2])
    return found


def read_built(handoff):
    built = {}
    log = handoff / "logs" / "built.tsv"
    if log.exists():
        for line in log.read_text().splitlines():
            name, file_commit, state = line.split("\t")
            built[name] = f"{file_commit} {state}"
    return built


def wrapped(text):
    return textwrap.wrap(text, 108, break_long_words=False, break_on_hyphens=False)


# a hand-off with levels from other build folders, or copied from another hand-off
def introduction(builds, copied, skew_run):
    lines = []
    for level in LEVELS:
        if level in copied:
            lines.append(f"The views of {level} are copies of {copied[level] / level}, and their build records and "
                         f"SDC checks are read from {copied[level] / 'logs'}.")
        else:
            lines.append(f"The views of {level} are copied or derived from {builds[level]}/8_final.odb, .gds and "
                         ".spef.")
    lines.append("The top's views are taken with the partition's views in build/hsm_layer/views, and each level's "
                 "hold-buffer area is measured on its final database. Beside each file stands the commit checked out "
                 "when it was built, and whether the tree had changed or untracked files. The flow records no commit "
                 "for a layout itself.")
    if skew_run:
        lines.append("The skew schedule's two tables are copies of the checkout's data. Its document is written from "
                     f"the clock skew check in {skew_run} on the top's database, at SS and FF in mode func.")
    return wrapped(" ".join(lines))


def hold_table(handoff, levels):
    rows = []
    for level in levels:
        path = handoff / level / f"{level}.hold_buffers.tsv"
        if path.exists():
            header, values = path.read_text().splitlines()[:2]
            rows.append(dict(zip(header.split("\t"), values.split("\t"))))
    if not rows:
        return []
    lines = ["Hold buffers: cells named hold<N> on each level's final database, against its standard-cell area"]
    lines.append(f"  {'level':<12} {'buffers':>8} {'area (um2)':>11} {'cells (um2)':>12} {'share':>7} {'limit':>6}  result")
    for row in rows:
        lines.append(f"  {row['level']:<12} {int(row['hold_buffers']):>8,} {float(row['hold_area_um2']):>11,.1f} "
                     f"{float(row['standard_cell_area_um2']):>12,.1f} {row['hold_share_pct'] + '%':>7} "
                     f"{row['hold_limit_pct'] + '%':>6}  {row['verdict']}")
    lines.append("")
    return lines


def manifest(handoff, title, builds, copied, skew_run):
    commit, changed = source_state()
    built = read_built(handoff)
    sources = {level: copied.get(level, handoff) for level in LEVELS}
    for level, source in copied.items():
        for name, record in read_built(source).items():
            if name.startswith(f"{level}/"):
                built.setdefault(name, record)

    lines = [title, ""]
    if builds or copied or skew_run:
        lines += introduction({level: builds.get(level, f"build/{level}") for level in LEVELS}, copied, skew_run)
    else:
        lines.append("Each file is copied or derived from build/LEVEL/8_final.odb, .gds and .spef and from the partition's")
        lines.append("views in build/hsm_layer/views. Beside each file stands the commit checked out when it was built, and")
        lines.append("whether the tree had changed or untracked files. The flow records no commit for a layout itself.")
        lines.append("The skew schedule's three files are copies of the checkout's data and generated document.")
    lines.append("")
    lines.append(f"commit at this manifest: {commit}, tree {'dirty' if changed else 'clean'}")
    for path in changed:
        lines.append(f"  changed or untracked: {path}")
    lines.append("")

    for level in LEVELS:
        lines.append(f"{level}/")
        for path in sorted((handoff / level).iterdir()):
            name = path.name
            relative = str(path.relative_to(handoff))
            lines.append(f"  {name:<30} {path.stat().st_size:>12,} bytes  built at {built.get(relative, 'unrecorded')}")
            text = describe(level, name, builds.get(level, f"build/{level}"), skew_run if level == "bonaire_hsm" else "")
            if text:
                lines.append(f"  {'':<30} {text}")
        lines.append("")

    lines.append("SDC checks: worst slack in ps, project constraints on the routed database against the hand-off")
    lines.append("files alone (netlist, SPEF, libraries, SDC) in a fresh OpenSTA session")
    lines.append(f"  {'level':<12} {'mode':<6} {'corner':<6} {'setup':>17} {'hold':>17}  result")
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}.{mode}.{corner}"
                logs = sources[level] / "logs"
                project_file = logs / f"{name}.project.txt"
                handoff_file = logs / f"{name}.handoff.txt"
                check = logs / f"{name}.check.txt"
                if not (project_file.exists() and handoff_file.exists()):
                    lines.append(f"  {level:<12} {mode:<6} {corner:<6} not run")
                    continue
                project = figures(project_file)
                delivered = figures(handoff_file)
                setup = f"{project[('worst', 'max')]:.3f} / {delivered[('worst', 'max')]:.3f}"
                hold = f"{project[('worst', 'min')]:.3f} / {delivered[('worst', 'min')]:.3f}"
                result = "pass" if check.exists() else "FAIL"
                lines.append(f"  {level:<12} {mode:<6} {corner:<6} {setup:>17} {hold:>17}  {result}")

    lines.append("")
    lines += hold_table(handoff, LEVELS)
    text = "\n".join(lines).rstrip("\n") + "\n"
    (handoff / "MANIFEST.txt").write_text(text)
    print(text, end="")


def level_folders(pairs):
    folders = {}
    for pair in pairs:
        level, _, folder = pair.partition("=")
        if level not in LEVELS or not folder:
            raise SystemExit(f"handoff_manifest: '{pair}' is not LEVEL=FOLDER for a level of {', '.join(LEVELS)}")
        folders[level] = folder
    return folders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("--record", nargs="+", metavar="FILE", help="note the checkout of files just built")
    parser.add_argument("--title", default="Bonaire-HSM hand-off")
    parser.add_argument("--build", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="build folder of a level's final database, if not build/LEVEL")
    parser.add_argument("--copied", action="append", default=[], metavar="LEVEL=HANDOFF",
                        help="a level whose files are copies of another hand-off's")
    parser.add_argument("--skew-run", default="", help="clock skew check that the skew schedule document is written from")
    args = parser.parse_args()
    if args.record:
        record(args.handoff, args.record)
    else:
        copied = {level: pathlib.Path(folder) for level, folder in level_folders(args.copied).items()}
        manifest(args.handoff, args.title, level_folders(args.build), copied, args.skew_run)


if __name__ == "__main__":
    main()
