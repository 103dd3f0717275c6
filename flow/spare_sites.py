"""Places of the spare-cell clusters, read and written in database units.

The input lists the rows, the areas that clusters must keep clear of, the cluster width, the reach and the
lattice pitch; the output gives each cluster's southwest corner and row orientation. Clusters stand on a
triangular lattice, moved to the nearest legal place. Where a point of a row is farther than the reach from
every cluster, clusters are added one at a time, each where it covers most such points and clear of those
already chosen, and clusters that others make redundant are then dropped. Of a few offsets of the lattice, the one that needs the fewest
clusters is kept.
"""
import sys

import numpy as np


def read(path):
    settings, rows, blocked = {}, [], []
    for line in open(path):
        words = line.split()
        if words[0] == "row":
            rows.append((int(words[1]), int(words[2]), int(words[3]), int(words[4]), words[5], int(words[6])))
        elif words[0] == "blocked":
            blocked.append(tuple(int(word) for word in words[1:5]))
        else:
            settings[words[0]] = int(words[1])
    return settings, rows, np.array(blocked, dtype=np.int64).reshape(-1, 4)


def legal_places(rows, blocked, width, step, row_step):
    """Cluster corners on every row_step-th row and the site grid, step apart, clear of the blocked areas."""
    places = []
    for x1, y1, x2, y2, orient, site in rows:
        if round((y1 - rows[0][1]) / (y2 - y1)) % row_step:
            continue
        low, high = x1 + site, x2 - site - width
        if high < low:
            continue
        for left in range(low, high + 1, step):
            left = x1 + (left - x1) // site * site
            clear = ~((left < blocked[:, 2]) & (left + width > blocked[:, 0])
                      & (y1 < blocked[:, 3]) & (y2 > blocked[:, 1]))
            if clear.all():
                places.append((left, y1, orient, left + width / 2, (y1 + y2) / 2))
    return places


def row_points(rows, step, row_step):
    """Points along every row_step-th row of each stack, and along the first and last rows of every stack."""
    by_y = sorted({row[1] for row in rows})
    edge = set()
    for index, y in enumerate(by_y):
        below = index > 0 and by_y[index - 1] == y - (rows[0][3] - rows[0][1])
        above = index + 1 < len(by_y) and by_y[index + 1] == y + (rows[0][3] - rows[0][1])
        if not below or not above or index % row_step == 0:
            edge.add(y)
    points = []
    for x1, y1, x2, y2, orient, site in rows:
        if y1 not in edge:
            continue
        for x in list(range(x1, x2, step)) + [x2]:
            points.append((x, (y1 + y2) / 2))
    return np.array(points, dtype=float)


def choose(covers, centres, lattice, reach, clashes):
    """Lattice places first, then the places that cover most of what is left, none on top of another."""
    chosen = []
    free = np.ones(len(centres), dtype=bool)
    for x, y in lattice:
        distance = np.hypot(centres[:, 0] - x, centres[:, 1] - y)
        nearest = int(distance.argmin())
        if distance[nearest] <= reach / 2 and free[nearest]:
            chosen.append(nearest)
            free &= ~clashes(nearest)
    lattice_count = len(chosen)
    covered = covers[chosen].any(axis=0)
    while not covered.all():
        counts = np.where(free, covers[:, ~covered].sum(axis=1), 0)
        best = int(counts.argmax())
        if counts[best] == 0:
            return None, lattice_count
        chosen.append(best)
        free &= ~clashes(best)
        covered |= covers[best]

    # clusters whose points all lie within reach of others go, those that cover least first
    count = covers[chosen].sum(axis=0)
    for index in sorted(chosen, key=lambda index: covers[index].sum()):
        if (count - covers[index] >= 1).all():
            chosen.remove(index)
            count = count - covers[index]
    return chosen, min(lattice_count, len(chosen))


def lattice_points(core, pitch, offset_x, offset_y):
    x1, y1, x2, y2 = core
    spacing = pitch * np.sqrt(3) / 2
    points = []
    row = 0
    y = y1 + offset_y
    while y < y2:
        x = x1 + offset_x + (pitch / 2 if row % 2 else 0)
        while x < x2:
            points.append((x, y))
            x += pitch
        y += spacing
        row += 1
    return points


def main():
    settings, rows, blocked = read(sys.argv[1])
    width, reach, pitch = settings["cluster_width"], settings["reach"], settings["pitch"]
    micron = settings["dbu"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    places = legal_places(rows, blocked, width, 20 * micron, 3)
    centres = np.array([(place[3], place[4]) for place in places], dtype=np.float32)
    points = row_points(rows, settings["sample"], 1).astype(np.float32)
    covers = np.zeros((len(centres), len(points)), dtype=bool)
    for start in range(0, len(points), 1000):
        block = points[start:start + 1000]
        covers[:, start:start + 1000] = np.hypot(centres[:, None, 0] - block[None, :, 0],
                                                 centres[:, None, 1] - block[None, :, 1]) <= reach
    # two clusters on one row keep a cluster's width and a gap apart
    lefts = np.array([place[0] for place in places])
    bottoms = np.array([place[1] for place in places])
    spacing = width + settings["gap"]

    def clashes(index):
        return (bottoms == bottoms[index]) & (np.abs(lefts - lefts[index]) < spacing)

    lonely = ~covers.any(axis=0)
    if lonely.any():
        x, y = points[lonely][0]
        sys.exit(f"no legal cluster place within reach of ({x:.0f}, {y:.0f})")
    best = None
    for offset_x in np.arange(0, pitch, pitch / 4):
        for offset_y in np.arange(0, pitch * np.sqrt(3), pitch * np.sqrt(3) / 6):
            chosen, lattice_count = choose(covers, centres, lattice_points(core, pitch, offset_x, offset_y), reach,
                                          clashes)
            if chosen is not None and (best is None or len(chosen) < len(best[0])):
                best = (chosen, lattice_count, offset_x, offset_y)
    chosen, lattice_count, offset_x, offset_y = best
    for index in chosen:
        if (clashes(index)[chosen].sum()) != 1:
            sys.exit(f"cluster at ({lefts[index]}, {bottoms[index]}) overlaps another")
    with open(sys.argv[2], "w") as handle:
        handle.write(f"{len(chosen)} clusters, lattice offset "
                     f"{offset_x / micron:.1f} {offset_y / micron:.1f} um\n")
        for index in chosen:
            left, bottom, orient = places[index][:3]
            handle.write(f"{left} {bottom} {orient}\n")


main()
