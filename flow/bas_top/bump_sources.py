#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_sources.py : Bump feed points on the M9 mesh
# ------------------------------------------------------------------
"""Print the [power] sources of signoff/bas_top.toml from a top database.

Run as: openroad -python -exit -no_init flow/bas_top/bump_sources.py ODB

Each rail has bumps 50 um apart in both directions, the VSS bumps half a
pitch from the VDD bumps. A bump stands on the M9 strap of its rail nearest
its place, one strap in as many as fit in 50 um, and feeds it at three
points 6 um apart, the extent of a 16 um pad.
"""

import sys

import odb

PITCH = 50.0
PAD_POINTS = (-6.0, 0.0, 6.0)
LAYER = "M9"
FIRST = {"VDD": (0.0, 25.0), "VSS": (25.0, 50.0)}


def straps(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"bump_sources.py: no net {net_name}")
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            found.append(box)
    if not found:
        sys.exit(f"bump_sources.py: {net_name} has no {LAYER} strap")
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py ODB")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())
    die = block.getDieArea()
    height = die.yMax() / scale

    lines = ["[power]"]
    for net_name, (first_x, first_y) in FIRST.items():
        boxes = sorted(straps(block, net_name), key=lambda box: box.xMin())
        if any(box.getDY() < box.getDX() for box in boxes):
            sys.exit(f"bump_sources.py: {net_name} has {LAYER} straps that are not vertical")
        if len(boxes) < 2:
            sys.exit(f"bump_sources.py: {net_name} has fewer than two {LAYER} straps")
        strap_pitch = (boxes[1].xMin() - boxes[0].xMin()) / scale
        step = round(PITCH / strap_pitch)
        if step < 1 or abs(step * strap_pitch - PITCH) > 0.01:
            sys.exit(f"bump_sources.py: a {strap_pitch:.3f} um strap pitch does not divide {PITCH} um")
        points = []
        for box in boxes[round(first_x / strap_pitch)::step]:
            x = (box.xMin() + box.xMax()) / 2.0 / scale
            low, high = box.yMin() / scale + 1.0, box.yMax() / scale - 1.0
            y = first_y
            while y < height:
                for step in PAD_POINTS:
                    points.append(f'["{LAYER}", {x:.3f}, {min(max(y + step, low), high):.3f}]')
                y += PITCH
        if not points:
            sys.exit(f"bump_sources.py: no {LAYER} strap on {net_name}")
        lines.append(f"sources.{net_name} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
