#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/xcheck/bonaire_hsm_xcheck_tb.sv"
MODELS = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeregfile_32x46.sv"]


# Icarus cannot parse concurrent assertions, so they are removed from copies of the sources
def strip_assertions(text):
    out = []
    position = 0
    for match in re.finditer(r"\bassert\s+property\b", text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end()
        while index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            elif text[index] == ";" and depth == 0:
                break
            index += 1
        if index >= len(text):
            sys.exit(f"reset_xcheck: unterminated assertion at offset {match.start()}")
        out.append(text[position:match.start()])
        position = index + 1
    out.append(text[position:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/own_checks/xcheck")
    parser.add_argument("--design", default="design.json",
                        help="design description whose files are simulated, such as eco/design.json for release 1.3")
    parser.add_argument("--no-core-reset", action="store_true",
                        help="bad input: never assert core_rst_n; the check must then fail")
    args = parser.parse_args()

    out = ROOT / args.out
    source_dir = out / "src"
    source_dir.mkdir(parents=True, exist_ok=True)
    design = ROOT / args.design
    if not design.exists():
        sys.exit(f"reset_xcheck: missing design description {args.design}")
    files = json.loads(design.read_text())["files"] + MODELS
    copies = []
    for name in files:
        path = ROOT / name
        if not path.exists():
            sys.exit(f"reset_xcheck: missing source {name}")
        copy = source_dir / path.name
        copy.write_text(strip_assertions(path.read_text()))
        copies.append(str(copy))

    binary = out / "xcheck.vvp"
    compile_cmd = ["iverilog", "-g2012", "-o", str(binary), "-s", "bonaire_hsm_xcheck_tb", str(BENCH)] + copies
    result = subprocess.run(compile_cmd, capture_output=True, text=True)
    if result.returncode != 0:
        messages = (result.stdout + result.stderr).splitlines()
        print("\n".join(line for line in messages if "sorry:" not in line))
        sys.exit("reset_xcheck: compile failed")

    run_cmd = ["vvp", "-n", str(binary)]
    if args.no_core_reset:
        run_cmd.append("+no_core_reset")
    try:
        result = subprocess.run(run_cmd, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit("reset_xcheck: simulation timed out")
    log = result.stdout + result.stderr
    (out / "xcheck.log").write_text(log)
    verdicts = [line for line in log.splitlines() if line.startswith("XCHECK ")]
    if result.returncode != 0 or len(verdicts) != 1:
        print(log[-4000:])
        sys.exit("reset_xcheck: no verdict from the simulation")
    print("\n".join(line for line in log.splitlines() if line.startswith("unknown"))[:2000])
    print(verdicts[0])
    sys.exit(0 if verdicts[0] == "XCHECK PASS" else 1)


if __name__ == "__main__":
    main()
