#!/usr/bin/env python3
import argparse
import sys

import numpy as np


def fail(message):
    print(f"spare_clusters: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_registers(path):
    names = []
    places = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number} is not a name and two coordinates")
            try:
                places.append((float(fields[1]), float(fields[2])))
            except ValueError:
                fail(f"{path}:{number} has no coordinates in um")
            names.append(fields[0])
    if not places:
        fail(f"{path} lists no register")
    return names, np.array(places)


def main():
    parser = argparse.ArgumentParser(description="centres of spare clusters, so that every register lies within a "
                                     "Manhattan radius of one")
    parser.add_argument("--registers", required=True, help="register name, x and y in um, one a line")
    parser.add_argument("--radius", type=float, required=True, help="cover radius in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names, places = read_registers(args.registers)

    # greedy cover: each round takes the register whose diamond holds the most registers not yet
    # covered, and its place becomes the cluster's centre
    reach = np.zeros((len(places), len(places)), dtype=bool)
    for start in range(0, len(places), 512):
        block = places[start:start + 512]
        distance = np.abs(block[:, None, 0] - places[None, :, 0]) + np.abs(block[:, None, 1] - places[None, :, 1])
        reach[start:start + 512] = distance <= args.radius
    uncovered = np.ones(len(places), dtype=bool)
    centres = []
    while uncovered.any():
        gains = reach[:, uncovered].sum(axis=1)
        chosen = int(gains.argmax())
        centres.append(chosen)
        uncovered &= ~reach[chosen]

    # clusters numbered from south-west to north-east, so that names follow the floorplan
    centres.sort(key=lambda index: (round(places[index, 1] / 100.0), places[index, 0]))
    with open(args.out, "w") as table:
        for number, index in enumerate(centres):
            covered = int(reach[index].sum())
            table.write(f"{number:03d}\t{places[index, 0]:.3f}\t{places[index, 1]:.3f}\t{covered}\t{names[index]}\n")
    print(f"spare_clusters: {len(centres)} clusters cover {len(places)} registers within {args.radius:g} um")


if __name__ == "__main__":
    main()
