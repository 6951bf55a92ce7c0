import pathlib
import re
import subprocess
import sys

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


def describe(level, name):
    if name == f"{level}.odb":
        return f"routed database, copy of build/{level}/8_final.odb"
    if name == f"{level}.gds":
        return f"layout, copy of build/{level}/8_final.gds"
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
        return ("skew schedule document, every planned offset with its path, reason and measured offset, "
                "copy of doc/skew_schedule.rst")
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


def manifest(handoff):
    commit, changed = source_state()
    built = {}
    log = handoff / "logs" / "built.tsv"
    if log.exists():
        for line in log.read_text().splitlines():
            name, file_commit, state = line.split("\t")
            built[name] = f"{file_commit} {state}"

    lines = ["Bonaire-HSM hand-off", ""]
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
            text = describe(level, name)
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
                project_file = handoff / "logs" / f"{name}.project.txt"
                handoff_file = handoff / "logs" / f"{name}.handoff.txt"
                check = handoff / "logs" / f"{name}.check.txt"
                if not (project_file.exists() and handoff_file.exists()):
                    lines.append(f"  {level:<12} {mode:<6} {corner:<6} not run")
                    continue
                project = figures(project_file)
                delivered = figures(handoff_file)
                setup = f"{project[('worst', 'max')]:.3f} / {delivered[('worst', 'max')]:.3f}"
                hold = f"{project[('worst', 'min')]:.3f} / {delivered[('worst', 'min')]:.3f}"
                result = "pass" if check.exists() else "FAIL"
                lines.append(f"  {level:<12} {mode:<6} {corner:<6} {setup:>17} {hold:>17}  {result}")

    text = "\n".join(lines) + "\n"
    (handoff / "MANIFEST.txt").write_text(text)
    print(text, end="")


def main():
    handoff = pathlib.Path(sys.argv[1])
    if len(sys.argv) > 2 and sys.argv[2] == "--record":
        record(handoff, sys.argv[3:])
    else:
        manifest(handoff)


if __name__ == "__main__":
    main()
