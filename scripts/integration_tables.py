#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys
import textwrap

GROUP = re.compile(r"^(req|run|axi|scan|hit|stat|rx[0-9]?)_")
LINK_CLOCK = re.compile(r"^lnk_(clk|rst_n)_([0-9])$")
INSERTION_LIMITS = {"core_clk": 595, "cfg_clk": 714}


def fail(message):
    sys.exit(f"integration_tables: FAIL {message}")


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def read_tsv(path):
    lines = [line for line in need(path).read_text().splitlines() if line.strip()]
    if len(lines) < 2:
        fail(f"{path} holds no rows")
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def group_of(name):
    base = re.sub(r"\[[0-9]+\]$", "", name)
    match = GROUP.match(base)
    if match:
        return match.group(0)
    match = LINK_CLOCK.match(base)
    if match:
        return f"lnk_clk_{match.group(2)}, lnk_rst_n_{match.group(2)}"
    return base


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    for side, touches in (("west", x0 <= 0.001), ("east", x1 >= width - 0.001),
                          ("south", y0 <= 0.001), ("north", y1 >= height - 0.001)):
        if touches:
            return side
    return "inside"


def stripes(boxes):
    if not boxes:
        return None
    vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
    width = round(min(box[2] - box[0] if vertical else box[3] - box[1] for box in boxes), 3)
    centers = sorted(round((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2, 3) for box in boxes)
    steps = sorted({round(b - a, 3) for a, b in zip(centers, centers[1:])})
    return {"direction": "vertical" if vertical else "horizontal", "count": len(boxes), "width": width,
            "pitch": steps[0] if len(steps) == 1 else None}


def read_lef(path):
    text = need(path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        use = re.search(r"USE (\w+)", body)
        boxes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                boxes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "boxes": boxes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.S | re.M)
    blocked = re.findall(r"LAYER (M\d+)", obstruction.group(1)) if obstruction else []
    return width, height, pins, blocked


def read_def(path):
    width = height = None
    pins = {}
    layers = {"regular": collections.Counter(), "special": collections.Counter()}
    section = None
    current = None
    with need(path).open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                width, height = numbers[2], numbers[3]
            elif words[0] in ("PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    current = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": [], "place": None}
                    pins[words[1]] = current
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        current[key.lower()] = words[words.index(key) + 1]
                if "LAYER" in words:
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line.split("LAYER")[1])]
                    current["shapes"].append((words[words.index("LAYER") + 1], tuple(numbers[1:5])))
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        numbers = re.findall(r"-?\d+", line.split(key)[1])
                        current["place"] = (float(numbers[0]) / units, float(numbers[1]) / units)
            elif section in ("NETS", "SPECIALNETS"):
                kind = "regular" if section == "NETS" else "special"
                for index, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED"):
                        layers[kind][words[index + 1]] += 1
    if width is None or not pins:
        fail(f"{path} has no die area or pins")
    placed = {}
    for name, pin in pins.items():
        if pin["place"] is None:
            fail(f"{path}: pin {name} is not placed")
        x, y = pin["place"]
        boxes = [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in pin["shapes"]]
        placed[name] = {"direction": pin["direction"], "use": pin["use"], "boxes": boxes}
    return width, height, placed, layers


def layer_range(names):
    numbers = sorted({int(name[1:]) for name in names if re.fullmatch(r"M\d+", name)})
    if not numbers:
        return "none"
    if numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"M{numbers[0]} to M{numbers[-1]}" if len(numbers) > 1 else f"M{numbers[0]}"
    return ", ".join(f"M{number}" for number in numbers)


def pin_rows(level, width, height, pins):
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["boxes"]:
            fail(f"{level}: pin {name} has no shape")
        layer, box = pin["boxes"][0]
        side = side_of(box, width, height)
        if side == "inside":
            fail(f"{level}: pin {name} lies on no edge")
        along = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
        key = (group_of(name), side, layer)
        entry = groups.setdefault(key, {"in": 0, "out": 0, "low": along, "high": along})
        entry["in" if pin["direction"] == "INPUT" else "out"] += 1
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (group, side, layer), entry in sorted(groups.items(), key=lambda item: (order[item[0][1]], item[1]["low"])):
        span = f"{entry['low']:.1f}" if entry["high"] == entry["low"] else f"{entry['low']:.1f} to {entry['high']:.1f}"
        rows.append([level, f"``{group}``", str(entry["in"] or ""), str(entry["out"] or ""), side, layer, span])
    return rows


def power_rows(level, pins):
    rows = []
    for name in ("VDD", "VSS"):
        if name not in pins:
            fail(f"{level} has no {name} pin")
        by_layer = collections.defaultdict(list)
        for layer, box in pins[name]["boxes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            shape = stripes(boxes)
            pitch = f"{shape['pitch']:.2f}" if shape["pitch"] else "uneven"
            rows.append([level, name, layer, shape["direction"], str(shape["count"]), f"{shape['width']:.3f}", pitch])
    return rows


def list_table(header, rows, widths=None):
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(width) for width in widths))
    out.append("")
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return out


def wrap(text):
    return textwrap.wrap(text, 79, break_long_words=False, break_on_hyphens=False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="own checks folder holding clock_skew/func/{SS,FF}")
    parser.add_argument("--run-name", help="run name as recorded in runs/ (default: the folder's name)")
    parser.add_argument("--hold", required=True, help="folder holding cell_mix_<level>.tsv")
    parser.add_argument("--lef", default="build/hsm_layer/views/hsm_layer.lef")
    parser.add_argument("--def", dest="def_file", default="build/bonaire_hsm/8_final.def")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    run_name = args.run_name or run.resolve().name
    top_width, top_height, top_pins, top_layers = read_def(args.def_file)
    block_width, block_height, block_pins, blocked = read_lef(args.lef)

    sections = {}
    pins = pin_rows("``bonaire_hsm``", top_width, top_height, top_pins)
    pins += pin_rows("``hsm_layer``", block_width, block_height, block_pins)
    sections["pins"] = list_table(["level", "port group", "in", "out", "side", "layer", "along the edge (um)"], pins,
                                  [14, 30, 6, 6, 8, 8, 20])
    sections["pins"] += [""] + wrap(
        f"Sides and positions are read from the top's database (``{args.def_file}``, outline "
        f"{top_width:.2f} x {top_height:.2f} um) and the partition's abstract (``{args.lef}``, "
        f"{block_width:.2f} x {block_height:.2f} um). Positions are pin centers from the west end of a north or "
        "south edge and from the south end of a west or east edge.")

    power = power_rows("``bonaire_hsm``", top_pins) + power_rows("``hsm_layer``", block_pins)
    sections["power"] = list_table(["level", "pin", "layer", "stripes", "count", "width (um)", "pitch (um)"], power)
    signal_layers = layer_range(top_layers["regular"])
    supply_layers = layer_range(top_layers["special"])
    sections["power"] += [""] + wrap(
        f"In the top's database, signal wires use {signal_layers} and the supply nets {supply_layers}. "
        f"The partition's abstract blocks {layer_range(blocked)} over its whole outline.")

    clock_rows = []
    cfg = {}
    for corner in ("SS", "FF"):
        folder = run / "clock_skew" / "func" / corner
        for row in read_tsv(folder / "summary.tsv"):
            item = row["item"]
            value = re.match(r"^(-?[\d.]+)", row["value"])
            match = re.match(r"^insertion (\S+) \((\d+) pins\)$", item)
            if match and value:
                clock_rows.append((match.group(1), int(match.group(2)), corner, float(value.group(1))))
            elif item.startswith("cfg_clk") and value:
                cfg[(re.sub(r" \(\d+\)$", "", item), corner)] = float(value.group(1))
    insertion = collections.OrderedDict()
    for clock, count, corner, value in clock_rows:
        insertion.setdefault(clock, {"count": count})[corner] = value
    if not insertion:
        fail(f"{run}/clock_skew has no insertion figures")
    rows = []
    for clock, figures in insertion.items():
        if "SS" not in figures or "FF" not in figures:
            fail(f"{run}/clock_skew: {clock} lacks a corner")
        port = clock if clock != "cfg_clk" else "``core_clk`` (gated)"
        limit = INSERTION_LIMITS.get(clock, 595 if clock.startswith("lnk_clk") else None)
        rows.append([f"``{clock}``", port if port.startswith("``") else f"``{port}``", f"{figures['count']:,}",
                     f"{figures['SS']:.1f}", f"{figures['FF']:.1f}", str(limit) if limit else ""])
    sections["clocks"] = list_table(["clock", "top port", "register pins", "SS (ps)", "FF (ps)", "limit (ps)"], rows)
    sections["clocks"] += [""] + wrap(
        "Insertion is the latest clock arrival at any register clock pin, partitions included, measured "
        f"flat from the top port by the clock skew check of run {run_name} "
        f"(``{run}/clock_skew/func/SS`` and ``FF``).")

    needed = ["cfg_clk_out at its pin", "cfg_clk registers mean", "cfg_clk_out minus registers"]
    rows = []
    for item in needed:
        if (item, "SS") not in cfg or (item, "FF") not in cfg:
            fail(f"{run}/clock_skew has no '{item}' at both corners")
        rows.append([item.replace("cfg_clk_out", "``cfg_clk_out``").replace("cfg_clk ", "``cfg_clk`` "),
                     f"{cfg[(item, 'SS')]:.1f}", f"{cfg[(item, 'FF')]:.1f}"])
    sections["forwarded"] = list_table(["figure", "SS (ps)", "FF (ps)"], rows)
    sections["forwarded"] += [""] + wrap(f"From the clock skew check of run {run_name}, as above.")

    rows = []
    sources = []
    for level in ("hsm_layer", "bonaire_hsm"):
        path = pathlib.Path(args.hold) / f"cell_mix_{level}.tsv"
        figures = read_tsv(path)[0]
        if figures["level"] != level:
            fail(f"{path} is for {figures['level']}")
        rows.append([f"``{level}``", f"{int(figures['standard_cells']):,}",
                     f"{float(figures['standard_cell_area_um2']):,.1f}", f"{int(figures['hold_buffers']):,}",
                     f"{float(figures['hold_area_um2']):.1f}", f"{float(figures['hold_share_pct']):.2f}",
                     figures["hold_limit_pct"], figures["verdict"]])
        sources.append(f"``{figures['database']}`` (SHA-256 {figures['sha256'][:12]})")
    sections["hold"] = list_table(["level", "standard cells", "area (um2)", "hold buffers", "hold area (um2)",
                                   "share (%)", "limit (%)", "verdict"], rows)
    sections["hold"] += [""] + wrap(
        f"From ``scripts/cell_mix.tcl`` on {' and '.join(sources)}, output in ``{args.hold}``.")

    chains = read_tsv(run / "scan_shift" / "bonaire_hsm" / "chains.tsv")
    shapes = collections.OrderedDict()
    for chain in sorted(chains, key=lambda row: int(row["scan_in"])):
        if chain["scan_in"] != chain["scan_out"]:
            fail(f"scan chain from scan_in[{chain['scan_in']}] ends at scan_out[{chain['scan_out']}]")
        shapes.setdefault((int(chain["length"]), chain["inverted"] == "1"), []).append(chain["scan_in"])
    rows = [[", ".join(bits), f"{length:,}", "yes" if inverted else "no"] for (length, inverted), bits in shapes.items()]
    sections["scan"] = list_table(["``scan_in`` and ``scan_out`` bits", "flops per chain", "output inverted"], rows)
    log = need(run / "scan_shift" / "bonaire_hsm" / "scan.log").read_text()
    verdict = "which passed" if "SCAN PASS" in log else "which did not pass"
    sections["scan"] += [""] + wrap(
        f"From the scan shift check of run {run_name} on the top's netlist with its partitions "
        f"(``{run}/scan_shift/bonaire_hsm``), {verdict}.")

    out = ["Integration tables", "==================", ""]
    out += wrap(
        "These tables are generated by ``scripts/integration_tables.py`` and are written again by "
        "``make integration-tables``. They are not edited by hand. The integration notes include them.")
    for name, lines in sections.items():
        out += ["", f".. begin {name}", ""] + lines + ["", f".. end {name}"]
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")
    print(f"integration_tables: {len(pins)} pin groups, {len(power)} supply rows, {len(insertion)} clocks, "
          f"{len(chains)} scan chains, "
          f"run {run_name}, written to {args.out}")


if __name__ == "__main__":
    main()
