"""python3 congestion_summary.py MAP.tsv

Summary of a congestion map from congestion_map.tcl: for each region the floorplan asks about,
the mean and the worst bin of usage against capacity, per layer and over all layers. Regions
(um) are those of release 1.2's floorplan: each FIFO block with its outer channel, the rows
between its inner pin face and the next hit store, and the rows under and over it; the
hit-store band; and the die.
"""
import sys

REGIONS = {
    "west block and channel (2.2-20.3, 73.4-109.7)": (2.16, 73.44, 20.34, 109.68),
    "west rows before the hit store (20.3-33.7, 64.8-116.9)": (20.34, 64.8, 33.70, 116.91),
    "west rows under and over the block (1.1-20.3)": None,
    "east block and channel (357.7-375.8, 73.4-109.7)": (357.66, 73.44, 375.84, 109.68),
    "east rows before the hit store (344.0-357.7, 64.8-116.9)": (344.02, 64.8, 357.66, 116.91),
    "hit-store band (73.4-115.4)": (1.08, 73.44, 376.92, 115.44),
    "rows above the partitions (64.8-116.9)": (1.08, 64.8, 376.92, 116.91),
    "die": (0, 0, 1e9, 1e9),
}


def main():
    lines = open(sys.argv[1]).read().splitlines()
    header = lines[0].split("\t")
    layers = header[4:]
    bins = []
    for line in lines[1:]:
        fields = line.split("\t")
        box = tuple(float(value) for value in fields[:4])
        values = [None if value == "-" else float(value) for value in fields[4:]]
        bins.append((box, values))
    under_over = [(1.08, 64.8, 20.34, 73.44), (1.08, 109.68, 20.34, 116.91)]
    print("region\t" + "\t".join(f"{layer} mean/max" for layer in layers))
    for name, region in REGIONS.items():
        boxes = under_over if region is None else [region]
        chosen = []
        for box, values in bins:
            cx = (box[0] + box[2]) / 2
            cy = (box[1] + box[3]) / 2
            if any(x0 <= cx <= x1 and y0 <= cy <= y1 for x0, y0, x1, y1 in boxes):
                chosen.append(values)
        if not chosen:
            sys.exit(f"congestion_summary: FAIL no bin in region {name}")
        cells = []
        for index in range(len(layers)):
            column = [values[index] for values in chosen if values[index] is not None]
            if not column:
                cells.append("-")
                continue
            cells.append(f"{100 * sum(column) / len(column):.0f}%/{100 * max(column):.0f}%")
        print(name + "\t" + "\t".join(cells))


main()
