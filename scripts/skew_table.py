#!/usr/bin/env python3
import argparse
import fnmatch
import math
import pathlib
import re
import sys
import textwrap

CORNERS = ("SS", "FF")
TOLERANCE = 15.0
SKEW_LIMIT = 100.0


def fail(message):
    sys.exit(f"skew_table: FAIL {message}")


def read_tsv(path, columns):
    if not path.is_file():
        fail(f"missing file {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        fail(f"empty file {path}")
    header = lines[0].split("\t")
    for column in columns:
        if column not in header:
            fail(f"{path} has no column {column}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
        rows.append(dict(zip(header, fields)))
    return rows


def number(text, where):
    match = re.match(r"^\s*(-?[0-9.]+)", text)
    if not match:
        fail(f"{where}: no number in '{text}'")
    return float(match.group(1))


# tcl string match and fnmatch agree on the schedule's patterns, which use only *
def matcher(pattern):
    return re.compile(fnmatch.translate(pattern)).match


# rounded half away from zero, as tcl's round() in the clock skew check
def rounded(value):
    return math.copysign(math.floor(abs(value) + 0.5), value)


# FF plan: the FF offset of the row's base (the register mean, or an earlier row's pin) plus its
# ratio times its branch at SS (the SS offset less the base's SS offset where no branch is given)
def read_schedule(path):
    rows = read_tsv(path, ("pin", "offset_ps", "offset_ff_ps", "reason", "ff_ratio", "ff_base", "branch_ss_ps"))
    if not rows:
        fail(f"{path} schedules no pin")
    planned = {}
    for row in rows:
        offset = number(row["offset_ps"], f"{path} {row['pin']}")
        offset_ff = number(row["offset_ff_ps"], f"{path} {row['pin']}")
        ratio = number(row["ff_ratio"], f"{path} {row['pin']} ff_ratio")
        if row["ff_base"] == "mean":
            base = (0.0, 0.0)
        elif row["ff_base"] in planned:
            base = planned[row["ff_base"]]
        else:
            fail(f"{path} {row['pin']}: ff_base {row['ff_base']} is neither mean nor an earlier row's pin")
        branch = offset - base[0] if row["branch_ss_ps"] == "" else number(row["branch_ss_ps"], f"{path} {row['pin']}")
        rule = rounded(base[1] + ratio * branch)
        if offset_ff != rule:
            fail(f"{path} {row['pin']}: offset_ff_ps {row['offset_ff_ps']} departs from the FF rule, which gives "
                 f"{rule:.0f} ({base[1]:g} + {ratio:g} x {branch:g} ps, rounded)")
        planned[row["pin"]] = (offset, offset_ff)
        row["rule"] = (row["ff_base"], ratio, branch)
        row["plan"] = {"SS": offset, "FF": offset_ff}
        row["match"] = matcher(row["pin"])
    return rows


# registers clocked later behind buffers of their own, each offset counted from its leaf
def read_registers(path):
    if not path.is_file():
        fail(f"missing file {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    columns = ("register", "leaf", "buffers", "offset_ps", "offset_ff_ps", "start", "slack_before_ps",
               "slack_after_ps", "output_slack_ps", "reason")
    header = lines[0].split("\t") if lines else []
    for column in columns:
        if column not in header:
            fail(f"{path} has no column {column}")
    rows = {}
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if len(row) != len(header) or row["register"] in rows:
            fail(f"{path}: bad or repeated row for {row.get('register')}")
        for column in ("offset_ps", "offset_ff_ps", "slack_before_ps", "slack_after_ps", "output_slack_ps"):
            row[column] = number(row[column], f"{path} {row['register']} {column}")
        row["plan"] = {"SS": row["offset_ps"], "FF": row["offset_ff_ps"]}
        rows[row["register"]] = row
    if not rows:
        fail(f"{path} schedules no register")
    return rows


# ports and instance pins of the top's DEF, with the net of each
def read_def(path, schedule):
    if not path.is_file():
        fail(f"missing file {path}")
    ports = set()
    pins = {}
    masters = {}
    section = None
    net = None
    statement = ""
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "PINS" and words[0] == "-":
                ports.add(words[1])
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    statement = line[line.index(net) + len(net):]
                elif net is not None:
                    statement += line
                if net is not None and ("+" in statement or ";" in statement):
                    head = re.split(r"[+;]", statement, maxsplit=1)[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        name = pin if instance == "PIN" else f"{instance}/{pin}"
                        if any(row["match"](name) for row in schedule):
                            pins[name] = (net, None if instance == "PIN" else instance)
                    net = None
    if not masters or not ports:
        fail(f"{path} has no components or pins")
    return pins


def read_corner(run, corner):
    folder = run / "clock_skew" / "func" / corner
    measured = {}
    for row in read_tsv(folder / "schedule.tsv", ("pin", "planned_ps", "measured_ps", "error_ps")):
        measured[row["pin"]] = (number(row["planned_ps"], row["pin"]), number(row["measured_ps"], row["pin"]))
    sinks = {}
    for row in read_tsv(folder / "sinks.tsv", ("pin", "clock", "latency_ps")):
        sinks.setdefault(row["pin"], {})[row["clock"]] = number(row["latency_ps"], row["pin"])
    summary = {}
    for row in read_tsv(folder / "summary.tsv", ("item", "value", "verdict")):
        summary[row["item"]] = row["value"]
    registers = {}
    for row in read_tsv(folder / "registers.tsv", ("register", "planned_ps", "measured_ps", "from_mean_ps")):
        registers[row["register"]] = {column: number(row[column], row["register"])
                                      for column in ("planned_ps", "measured_ps", "from_mean_ps")}
    return {"measured": measured, "sinks": sinks, "summary": summary, "registers": registers, "folder": folder}


def summary_figure(data, prefix):
    for item, value in data["summary"].items():
        if item.startswith(prefix):
            count = re.search(r"\((\d+) pins\)", item)
            return number(value, f"{data['folder']} {item}"), int(count.group(1)) if count else None
    fail(f"{data['folder']}/summary.tsv has no row '{prefix}'")


# the check's own rule: a register counts by its core_clk arrival, else its cfg_clk one
def core_latency(clocks):
    for clock in ("core_clk", "cfg_clk"):
        if clock in clocks:
            return clock, clocks[clock]
    return None, None


def reason_parts(text):
    label, _, rest = text.partition(":")
    depth = 0
    kept = []
    for character in rest:
        if character == "(":
            depth += 1
        elif character == ")":
            depth = max(0, depth - 1)
        elif depth == 0:
            kept.append(character)
    rest = re.sub(r"\s+([,.;])", r"\1", re.sub(r"\s+", " ", "".join(kept))).strip()
    rest = re.split(r"(?<=[a-z0-9])\. ", rest)[0].rstrip(".")
    sentences = [part.strip() for part in rest.split(";")]
    sentences = [part[0].upper() + part[1:] if re.match(r"^[a-z]+\b(?!_)", part) else part for part in sentences]
    return label.strip(), ". ".join(sentences) + "."


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def signed(value):
    return f"{value:+.1f}"


# grid table with cells that span rows: a cell given as None continues the one above
def grid_table(header, rows, widths):
    def wrap(text, width):
        lines = textwrap.wrap(text, width, break_long_words=False, break_on_hyphens=False) if text else []
        return lines or [""]

    def fit(lines, width):
        return [line.ljust(width) for line in lines]

    columns = len(widths)
    height = []
    spans = []
    for index, row in enumerate(rows):
        height.append(max(len(wrap(cell, widths[column])) for column, cell in enumerate(row) if cell is not None))
    for column in range(columns):
        start = None
        for index in range(len(rows) + 1):
            if index == len(rows) or rows[index][column] is not None:
                if start is not None:
                    spans.append((column, start, index))
                start = index
    for column, start, end in spans:
        need = len(wrap(rows[start][column], widths[column]))
        have = sum(height[start:end]) + (end - start - 1)
        if need > have:
            height[end - 1] += need - have
    text = {}
    for column, start, end in spans:
        lines = wrap(rows[start][column], widths[column])
        total = sum(height[start:end]) + (end - start - 1)
        text[(column, start)] = fit(lines + [""] * (total - len(lines)), widths[column])

    def rule(character, ruled):
        parts = []
        for column in range(columns):
            edge = "+" if ruled[column] or (column and ruled[column - 1]) else "|"
            parts.append(edge)
            parts.append(character * (widths[column] + 2) if ruled[column] else None)
        parts.append("+" if ruled[-1] else "|")
        return parts

    header_lines = [fit(wrap(cell, width), width) for cell, width in zip(header, widths)]
    header_height = max(len(lines) for lines in header_lines)
    out = ["".join(rule("-", [True] * columns))]
    for line in range(header_height):
        cells = [lines[line] if line < len(lines) else " " * width for lines, width in zip(header_lines, widths)]
        out.append("| " + " | ".join(cells) + " |")
    out.append("".join(rule("=", [True] * columns)))

    owner = {}
    offset = {}
    for column, start, end in spans:
        position = 0
        for index in range(start, end):
            owner[(column, index)] = start
            offset[(column, index)] = position
            position += height[index] + 1
    for index in range(len(rows)):
        for line in range(height[index]):
            cells = [text[(column, owner[(column, index)])][offset[(column, index)] + line] for column in range(columns)]
            out.append("| " + " | ".join(cells) + " |")
        last = index == len(rows) - 1
        ruled = [last or rows[index + 1][column] is not None for column in range(columns)]
        parts = rule("-", ruled)
        for column in range(columns):
            if not ruled[column]:
                separator = offset[(column, index)] + height[index]
                parts[2 * column + 1] = " " + text[(column, owner[(column, index)])][separator] + " "
        out.append("".join(parts))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule", default="constraints/skew_schedule.tsv")
    parser.add_argument("--registers", default="flow/skew_registers.tsv")
    parser.add_argument("--run", required=True, help="own checks folder holding clock_skew/func/{SS,FF}")
    parser.add_argument("--run-name", help="run name as recorded in runs/ (default: the folder's name)")
    parser.add_argument("--def", dest="def_file", default="build/bonaire_hsm/8_final.def")
    parser.add_argument("--out", default="doc/skew_schedule.rst")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    run_name = args.run_name or run.resolve().name
    schedule = read_schedule(pathlib.Path(args.schedule))
    registers = read_registers(pathlib.Path(args.registers))
    def_pins = read_def(pathlib.Path(args.def_file), schedule)
    corners = {corner: read_corner(run, corner) for corner in CORNERS}

    # every scheduled pin, from the database rather than from the measurements
    groups = []
    for row in schedule:
        names = sorted((name for name in def_pins if row["match"](name)), key=natural)
        if not names:
            fail(f"schedule pattern {row['pin']} matches no pin or port of {args.def_file}")
        groups.append((row, names))

    # the registers that the check leaves out of the skew, and its register mean, found again; the
    # scheduled registers count in the mean but not in the skew
    means = {}
    skews = {}
    excepted = {}
    held = {}
    for corner, data in corners.items():
        free = []
        scheduled = []
        for name, clocks in data["sinks"].items():
            clock, latency = core_latency(clocks)
            if clock is None:
                continue
            if any(row["match"](name) for row in schedule):
                excepted[name] = clock
            elif name.endswith("/CLK") and name[:-4] in registers:
                held[name[:-4]] = clock
                scheduled.append(latency)
            else:
                free.append(latency)
        mean, _ = summary_figure(data, "core_clk mean latency")
        skew, count = summary_figure(data, "core_clk skew (")
        every, every_count = summary_figure(data, "core_clk skew, scheduled registers in")
        if not free:
            fail(f"{data['folder']}/sinks.tsv has no core_clk register")
        own_mean = sum(free + scheduled) / len(free + scheduled)
        # each latency and each summary figure is rounded to 0.1 ps, so a difference of two can be 0.15 off
        if count != len(free) or abs(own_mean - mean) > 0.15 or abs(max(free) - min(free) - skew) > 0.15:
            fail(f"{data['folder']}: {len(free)} registers, mean {own_mean:.1f} ps and skew "
                 f"{max(free) - min(free):.1f} ps, but the check's summary gives {count}, {mean} and {skew}")
        if len(scheduled) != len(registers) or set(data["registers"]) != set(registers):
            fail(f"{data['folder']}: {len(scheduled)} scheduled registers in sinks.tsv and {len(data['registers'])} "
                 f"in registers.tsv, {len(registers)} in {args.registers}")
        for name, row in registers.items():
            if abs(data["registers"][name]["planned_ps"] - row["plan"][corner]) > 0.05:
                fail(f"{name} planned {data['registers'][name]['planned_ps']} ps in {data['folder']}/registers.tsv, "
                     f"{row['plan'][corner]} ps at {corner} in {args.registers}: the run used another schedule")
        means[corner] = own_mean
        skews[corner] = (skew, count, every, every_count)

    table = []
    proxies = []
    measured_pins = {corner: set() for corner in CORNERS}
    misses = {corner: [] for corner in CORNERS}
    partition_registers = {}
    for row, names in groups:
        path, reason = reason_parts(row["reason"])
        label = f"**{path}**. {reason}"
        first = True
        rows_out = []
        by_net = {}
        for name in names:
            net, instance = def_pins[name]
            by_net.setdefault((net, instance), []).append(name)
        for (net, instance), members in sorted(by_net.items(), key=lambda item: natural(item[1][0])):
            values = {}
            role = None
            for corner, data in corners.items():
                found = [name for name in members if name in data["measured"]]
                partition_latencies = []
                # a partition's registers lie one level below its instance
                if instance is not None:
                    partition_latencies = [latency for pin, clocks in data["sinks"].items()
                                           if pin.startswith(instance + "/") and "/" in pin[len(instance) + 1:]
                                           and pin not in excepted
                                           for clock, latency in [core_latency(clocks)] if clock is not None]
                if found:
                    planned, offset = data["measured"][found[0]]
                    if abs(planned - row["plan"][corner]) > 0.05:
                        fail(f"{found[0]} planned {planned} ps in {data['folder']}/schedule.tsv, "
                             f"{row['plan'][corner]} ps at {corner} in {args.schedule}: the run used another schedule")
                    values[corner] = offset
                    measured_pins[corner].update(found)
                    if abs(offset - planned) > TOLERANCE:
                        misses[corner].append((abs(offset - planned), found[0], offset - planned))
                    if len(members) > len(found):
                        proxies.append((members, found[0]))
                    role = "excepted" if any(name in excepted for name in members) else (
                        "port" if instance is None else "tree")
                elif partition_latencies:
                    values[corner] = sum(partition_latencies) / len(partition_latencies) - means[corner]
                    partition_registers[instance] = len(partition_latencies)
                    role = "partition"
                else:
                    fail(f"scheduled pin {members[0]} has no measurement in {data['folder']}")
            pin_text = " ".join(f"``{name}``" for name in members)
            if role == "excepted":
                target = f"Excepted from the {SKEW_LIMIT:.0f} ps skew, held within {TOLERANCE:.0f} ps of its offset."
            elif role == "partition":
                target = (f"Its {partition_registers[instance]} registers count in the {SKEW_LIMIT:.0f} ps skew. "
                          "Measured is their mean offset, planned 0.")
            elif role == "tree":
                target = (f"A tree pin, held within {TOLERANCE:.0f} ps of its offset. The registers below it count in "
                          f"the {SKEW_LIMIT:.0f} ps skew.")
            else:
                target = f"A port, held within {TOLERANCE:.0f} ps of its offset."
            planned = {corner: f"{value:+.0f}" if value else "0" for corner, value in row["plan"].items()}
            rows_out.append([pin_text, planned["SS"] if first else None, signed(values["SS"]),
                             planned["FF"] if first else None, signed(values["FF"]), target, label if first else None])
            first = False
        # one target text for the group when every pin shares it
        if len({entry[5] for entry in rows_out}) == 1:
            for entry in rows_out[1:]:
                entry[5] = None
        table.extend(rows_out)

    for corner, data in corners.items():
        extra = sorted(set(data["measured"]) - measured_pins[corner])
        if extra:
            fail(f"{data['folder']}/schedule.tsv measures {extra[0]}, which the schedule does not move")

    link_pins = {}
    for name, clocks in corners["SS"]["sinks"].items():
        for clock in clocks:
            if clock.startswith("lnk_clk"):
                link_pins[name] = clock
    counted = len(corners["SS"]["sinks"]) - len(link_pins) - len(excepted) - len(held)

    header = ["clock pin", "planned SS (ps)", "measured SS (ps)", "planned FF (ps)", "measured FF (ps)", "skew target",
              "path and reason"]
    out = ["Skew schedule", "=============", ""]
    out += textwrap.wrap(
        "The clock pins below are moved from the mean clock arrival of the registers on purpose. "
        "Offsets are against the mean arrival of the ``core_clk`` and ``cfg_clk`` register "
        "clock pins over the whole hierarchy, the partitions' and the scheduled registers included, "
        "with negative values earlier. "
        "Measured offsets are from flat timing of the routed top and its partitions with extracted "
        "parasitics, in ``func`` mode at the SS and FF corners. "
        f"The register mean is {means['SS']:.1f} ps at SS and {means['FF']:.1f} ps at FF. "
        "The offsets are planned at SS. The tree is faster at FF, by a ratio that depends on each branch's "
        "share of wire, so each FF offset is the SS offset scaled by the SS-to-FF ratio of the pin's own "
        "branch, as measured once on release 1.1's routed tree and written into the schedule as a number: "
        "the FF offset of the branch's start (the register mean, or the ``cfg_clk`` gate for "
        "``cfg_clk_out``) plus the ratio times the branch's SS delay, rounded to the nearest picosecond. "
        f"Each scheduled pin must land within {TOLERANCE:.0f} ps of its plan at each corner, and the other "
        f"``core_clk`` and ``cfg_clk`` registers within {SKEW_LIMIT:.0f} ps of each other.",
        79, break_long_words=False, break_on_hyphens=False)
    out.append("")
    out += [line for line in grid_table(header, table, [40, 8, 8, 8, 8, 30, 44])]
    out.append("")
    notes = []
    notes.append(
        f"The {SKEW_LIMIT:.0f} ps skew is taken over {counted:,} ``core_clk`` and ``cfg_clk`` register clock "
        f"pins. The {len(excepted)} macro clock pins that the schedule moves and the {len(held)} scheduled "
        "registers below are excepted from it, because their offsets are intended, and each is held to its "
        f"offset instead. The {len(link_pins):,} link clock "
        "registers are outside it, because each link clock is asynchronous to ``core_clk``. They are held "
        "only to the insertion limit.")
    if proxies:
        shown = proxies[0]
        notes.append(
            "A FIFO macro's two clock pins share one net from their offset buffer. The clock skew check "
            f"lists only ``{shown[1].split('/')[-1]}`` among them, which stands for both.")
    if partition_registers:
        notes.append(
            "A partition's ``core_clk`` pin is not a register. Its offset is the partition's internal "
            "insertion, so that the partition's registers land at the register mean, and the table gives "
            "their mean offset.")
    for corner in CORNERS:
        if misses[corner]:
            count = len(misses[corner])
            worst_first = sorted(misses[corner], reverse=True)
            named = ", ".join(f"``{name}`` at {error:+.1f} ps" for _, name, error in worst_first)
            notes.append(
                f"At {corner}, {count} of {len(measured_pins[corner])} measured pins "
                f"{'lies' if count == 1 else 'lie'} more than {TOLERANCE:.0f} ps from the plan at {corner}: {named}.")
        else:
            notes.append(f"At {corner}, every measured pin lies within {TOLERANCE:.0f} ps of the plan at {corner}.")
    for note in notes:
        out += textwrap.wrap(note, 79, break_long_words=False, break_on_hyphens=False) + [""]

    # registers, one group of rows for each chain of buffers
    def chain_key(name):
        row = registers[name]
        return [natural(buffer) for buffer in row["buffers"].split()], natural(name)

    register_table = []
    previous = None
    register_misses = {corner: [] for corner in CORNERS}
    for name in sorted(registers, key=chain_key):
        row = registers[name]
        chain = (row["leaf"], row["buffers"])
        same = chain == previous
        measured = {corner: corners[corner]["registers"][name]["measured_ps"] for corner in CORNERS}
        for corner in CORNERS:
            error = measured[corner] - row["plan"][corner]
            if abs(error) > TOLERANCE:
                register_misses[corner].append((abs(error), name, error))
        path = (f"``{row['start']}``, {signed(row['slack_before_ps'])} to {signed(row['slack_after_ps'])}"
                if row["start"] else f"{signed(row['slack_before_ps'])} to {signed(row['slack_after_ps'])}")
        register_table.append([
            f"``{name}``",
            None if same else ", ".join(f"``{part}``" for part in [row["leaf"]] + row["buffers"].split()),
            f"{row['plan']['SS']:+.1f}", signed(measured["SS"]), f"{row['plan']['FF']:+.1f}", signed(measured["FF"]),
            path, signed(row["output_slack_ps"])])
        previous = chain
    out += ["Scheduled registers", "-------------------", ""]
    out += textwrap.wrap(
        "The closing passes of the top include a useful-skew pass, which clocks later the registers whose "
        f"data input misses {TOLERANCE:.0f} ps of setup at SS where their own output paths and their hold "
        "leave room. Each such register is clocked through one or two buffers of its own, fed from the leaf "
        "net that clocked it before, so its offset is counted from the input of its first buffer rather than "
        "from the register mean. The offset planned at SS is the buffers' delay as the pass saw it when it "
        "placed them, in its own view and without the buffers' wires. The offset at FF is the delay of the "
        "same buffers measured on the routed database of the build that ran the pass. Both are written into "
        f"the schedule as numbers (``{args.registers}``). Each register must land within "
        f"{TOLERANCE:.0f} ps of its offset at both corners, behind the leaf and buffers listed. The path "
        "that a register serves ends at its own data input (pin ``D``, clock pin ``CLK``). The table gives "
        "the path's worst startpoint with its setup slack at SS before and after the pass, and the worst "
        "setup slack at SS of the paths that the register launches after the pass, both in the pass's view.",
        79, break_long_words=False, break_on_hyphens=False)
    out.append("")
    register_header = ["register", "leaf and buffers", "planned SS (ps)", "measured SS (ps)", "planned FF (ps)",
                       "measured FF (ps)", "path: startpoint, setup slack at SS before and after (ps)",
                       "output slack (ps)"]
    out += grid_table(register_header, register_table, [57, 28, 8, 8, 8, 8, 47, 8])
    out.append("")
    register_notes = []
    skew_ss, count_ss, every_ss, every_count = skews["SS"]
    skew_ff, _, every_ff, _ = skews["FF"]
    register_notes.append(
        f"Without the scheduled registers the ``core_clk`` skew over {count_ss:,} register clock pins is "
        f"{skew_ss:.1f} ps at SS and {skew_ff:.1f} ps at FF. With the {len(registers)} registers counted it "
        f"would be {every_ss:.1f} ps and {every_ff:.1f} ps.")
    latest = max(registers, key=lambda name: corners["SS"]["registers"][name]["from_mean_ps"])
    register_notes.append(
        f"The latest of them at SS, ``{latest}``, is "
        f"{corners['SS']['registers'][latest]['from_mean_ps']:.1f} ps after the register mean.")
    for corner in CORNERS:
        if register_misses[corner]:
            named = ", ".join(f"``{name}`` at {error:+.1f} ps" for _, name, error in sorted(register_misses[corner],
                                                                                              reverse=True))
            register_notes.append(
                f"At {corner}, {len(register_misses[corner])} of {len(registers)} scheduled registers lie more "
                f"than {TOLERANCE:.0f} ps from their offsets: {named}.")
        else:
            worst = max(abs(corners[corner]["registers"][name]["measured_ps"] - registers[name]["plan"][corner])
                        for name in registers)
            register_notes.append(
                f"At {corner}, every scheduled register lies within {TOLERANCE:.0f} ps of its offset, the "
                f"farthest {worst:.1f} ps from it.")
    for note in register_notes:
        out += textwrap.wrap(note, 79, break_long_words=False, break_on_hyphens=False) + [""]
    sources = ", ".join(f"``{corners[corner]['folder']}``" for corner in CORNERS)
    provenance = (
        f"This document is generated by ``scripts/skew_table.py`` from ``{args.schedule}`` and "
        f"``{args.registers}``, from the "
        f"clock skew check of run {run_name} ({sources}) and from the top's database "
        f"(``{args.def_file}``), which expands the schedule's patterns into pins. "
        "It is written again by ``make skew-table`` and is not edited by hand.")
    out += textwrap.wrap(provenance, 79, break_long_words=False, break_on_hyphens=False)
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")
    print(f"skew_table: {len(table)} rows, {sum(len(names) for _, names in groups)} pins from "
          f"{len(schedule)} schedule rows, {len(registers)} scheduled registers, run {run_name}, written to {args.out}")


if __name__ == "__main__":
    main()
