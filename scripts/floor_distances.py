#!/usr/bin/env python3
"""Where the pressure floor's registers stand in a top DEF.

Prints, in um between cell origins (Manhattan):
- each lane floor in use (u_promotion.lane_floor[k]) to the same bit of its
  lane's pressure register (u_promotion.lane_pressure[k]);
- the ring node's working and transfer floor bits to the centre of its
  threshold registers (u_ring.thresholds_working).
Fails if a group is missing or incomplete.

    floor_distances.py FINAL.def
"""
import re
import statistics
import sys

PLACED = re.compile(r'\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)')


def main(path):
    units = 1000.0
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = float(match.group(1))
            match = PLACED.match(line)
            if match:
                cells[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))

    def group(prefix):
        found = {}
        for name, (x, y) in cells.items():
            match = re.match(re.escape(prefix) + r'\[(\d+)\]', name)
            if match:
                found[int(match.group(1))] = (x / units, y / units)
        return found

    def spread(label, distances):
        print('%s: median %.1f um, least %.1f um, most %.1f um over %d registers' % (
            label, statistics.median(distances), min(distances), max(distances), len(distances)))

    floors = group('u_promotion.lane_floor')
    pressures = group('u_promotion.lane_pressure')
    if len(floors) != 16 or sorted(floors) != sorted(pressures):
        sys.exit('floor_distances: %d lane floors against %d lane pressure registers' % (len(floors), len(pressures)))
    spread('lane floor to its lane pressure bit',
           [abs(floors[k][0] - pressures[k][0]) + abs(floors[k][1] - pressures[k][1]) for k in floors])

    thresholds = group('u_ring.thresholds_working')
    if not thresholds:
        sys.exit('floor_distances: no threshold registers in the ring node')
    centre_x = statistics.mean(x for x, _ in thresholds.values())
    centre_y = statistics.mean(y for _, y in thresholds.values())
    for name in ('u_ring.floor_working', 'u_ring.transfer_floor'):
        bits = group(name)
        if len(bits) != 16:
            sys.exit('floor_distances: %d bits of %s' % (len(bits), name))
        spread('%s to the threshold registers\' centre' % name,
               [abs(x - centre_x) + abs(y - centre_y) for x, y in bits.values()])


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
