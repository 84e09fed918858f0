"""Places for the second revision's bank, derived from the first revision's final layout.

The second revision lays out the first revision's final netlist (first_logic.py --keep-all): its
logic, its scan chains in their order and its clock tree. The two cores are equal below the
macros' top and halo, and the second loses rows above it (the north part). Every cell that stands
lower than DEPTH um below the macros' top keeps the place and orientation that it has in the first
revision's final layout. The cells above that line (the region) are placed anew in the region's
rows, which reach into the channels between the macros, so that the rows lost in the north part
are made up for by the room of the channels:

- the rows' spans part the region into zones reached by the same rows, each zone into columns of
  about the straps' period; each column keeps its cells' order from south to north, and its rows
  take equal shares of their width, so that each cell keeps its neighbours;
- each cell then goes to the row nearest its share that still has room: a slot for a scan
  flip-flop (one each half period of the straps, one slot of a row kept free), or ROW_FILL of the
  row's width for the other cells;
- in each row the scan flip-flops take their slots first, in their order from west to east, with
  the least total distance from their first-revision x; the other cells then fill the gaps in their
  order, each at the legal place nearest its first-revision x that leaves room for the cells after
  it, a nearby later cell filling a gap that the next one does not fit;
- a cell with metal-2 shapes (the scan flip-flops among them) stands only where, within the
  straps' half period, the first revision's legalizer put its master, since the rails' vias up to
  the straps block it elsewhere;
- a row that cannot hold its cells hands the furthest on to the next row, from south to north and
  then back; what the region cannot hold goes to the nearest free place below it.

    derive.py FIRST_FINAL.def SECOND.def OUT.txt DEPTH LEF...

SECOND.def is the second revision's database before placement (its rows, macros and taps). OUT.txt
gets one line a cell: name, x and y in database units, and orientation. Prints what it did; stops
where a cell has no first-revision place or finds no place.
"""
import re
import sys
from collections import defaultdict

STRAP_PITCH = 5400      # metal-3 straps, flow/bank/pdn.tcl (database units)
HALO = 1080             # the macros' halo above their top (flow/bank/global_place.tcl)
ROW_FILL = 0.95         # the share of a row's free width that its cells may fill
PICK_REACH = 5400       # a cell taken ahead of its turn to fill a gap comes from no further
FLIP = {"N": "FN", "FS": "S"}


def lef_masters(paths):
    """Width, height and whether the master has metal-2 shapes, for every master."""
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        units = 1000
        for match in re.finditer(r"\nMACRO (\S+)\n(.*?)\nEND \1\b", text, re.S):
            size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if not size:
                continue
            masters[match.group(1)] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units),
                                       re.search(r"LAYER M2 ;", match.group(2)) is not None)
    if not masters:
        sys.exit("derive: no masters in the LEF files")
    return masters


def def_parts(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    if not units or units.group(1) != "1000":
        sys.exit(f"derive: {path} is not in units of 1000 a micron")
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        sys.exit(f"derive: no components in {path}")
    cells = {}
    for statement in components.group(1).split(";"):
        named = re.match(r"\s*- (\S+) (\S+)", statement)
        if not named:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[named.group(1)] = (named.group(2), place.group(1) if place else None,
                                 int(place.group(2)) if place else None,
                                 int(place.group(3)) if place else None, place.group(4) if place else None)
    rows = []
    for match in re.finditer(r"\nROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text):
        x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(x) + int(count) * int(step), orient, int(step)))
    blockages = [tuple(int(v) for v in match.groups()) for match in
                 re.finditer(r"\n\s*- PLACEMENT [^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)]
    return cells, rows, blockages


def main(first_path, second_path, out_path, depth, lefs):
    masters = lef_masters(lefs)
    first, _, _ = def_parts(first_path)
    second, rows, blockages = def_parts(second_path)
    row_height = masters["INVx1_ASAP7_75t_R"][1] if "INVx1_ASAP7_75t_R" in masters else 270
    core_x = min(row[1] for row in rows)

    # the north part starts at the first row above the macros' top and halo; the region that is
    # placed anew reaches depth below it, between the macros
    cut = 0
    for name, (master, status, x, y, orient) in second.items():
        if status == "FIXED" and master in masters and masters[master][1] > 10 * row_height:
            cut = max(cut, y + masters[master][1] + HALO)
    row_ys = sorted({row[0] for row in rows})
    north_ys = [y for y in row_ys if y >= cut]
    if not north_ys:
        sys.exit("derive: no rows above the macros")
    cut = north_ys[0]
    region_ys = [y for y in row_ys if y >= cut - depth]
    low = region_ys[0]

    # free segments of every row: rows less the cells placed already (macros and taps)
    taken = defaultdict(list)
    for name, (master, status, x, y, orient) in second.items():
        if status in ("FIXED", "PLACED") and y is not None and master in masters:
            width, height, _ = masters[master]
            for row_y in row_ys:
                if y <= row_y < y + height:
                    taken[row_y].append((x, x + width))
    # placement blockages, the soft ones at the channels' mouths too, keep the derived cells out
    for x0, y0, x1, y1 in blockages:
        for row_y in row_ys:
            if row_y < y1 and row_y + row_height > y0:
                taken[row_y].append((x0, x1))
    segments = defaultdict(list)
    orients = {}
    steps = set()
    for y, x0, x1, orient, step in rows:
        orients[y] = orient
        steps.add(step)
        free = [(x0, x1)]
        for a, b in sorted(taken[y]):
            free = [part for (s, e) in free for part in ((s, min(e, a)), (max(s, b), e)) if part[1] > part[0]]
        segments[y].extend(free)
    if len(steps) != 1:
        sys.exit("derive: rows of more than one site width")
    site = steps.pop()
    # segments on the sites' grid
    for y in segments:
        snapped = [(core_x + -(-(s - core_x) // site) * site, core_x + ((e - core_x) // site) * site) for s, e in segments[y]]
        segments[y] = [(s, e) for s, e in snapped if e > s]

    # cells to place: all that the second database has unplaced
    places = {}
    moving = []
    missing = []
    for name, (master, status, x, y, orient) in second.items():
        if status is not None:
            continue
        if name not in first or first[name][1] is None:
            missing.append(name)
            continue
        first_master, _, fx, fy, forient = first[name]
        if master not in masters:
            sys.exit(f"derive: no LEF size for {master}")
        if fy < low:
            places[name] = (fx, fy, forient)
        else:
            moving.append((name, master, fx, fy, forient))
    if missing:
        sys.exit(f"derive: {len(missing)} cells have no place in {first_path}, such as {missing[0]}")

    # Where a cell with metal-2 shapes may stand: the offsets, within the half period of the
    # straps (one strap of each supply), at which the first revision's legalizer put that master
    # (any threshold voltage, the same layout) in that mirroring. A master with metal-2 shapes that
    # the first revision never placed may stand anywhere; the legalizer's check after placement
    # judges it.
    period = STRAP_PITCH // 2
    family = lambda master: master.rsplit("_", 1)[0]
    learned = defaultdict(set)
    for name, (master, status, x, y, orient) in first.items():
        if status and master in masters and masters[master][2] and masters[master][1] == row_height:
            learned[(family(master), orient in ("FN", "S"))].add((x - core_x) % period)

    def allowed(cell, x):
        """False where a cell with metal-2 shapes would stand where its master never stood."""
        key = (family(cell[1]), cell[4] in ("FN", "S"))
        return key not in learned or (x - core_x) % period in learned[key]

    def slotted(cell):
        """A scan flip-flop: one a half period of the straps at most, as the first layout shows."""
        return cell[1].startswith("SDFH")

    def orientation(cell, y):
        return FLIP[orients[y]] if cell[4] in ("FN", "S") else orients[y]

    def row_slots(y):
        """For each half period of the straps in the row at y, the starts within a segment."""
        slots = []
        for a, b in sorted(segments[y]):
            first_period = core_x + ((a - core_x) // period) * period
            for p in range(first_period, b, period):
                starts = [x for x in range(max(a, p), min(b, p + period), site)]
                if starts:
                    slots.append((p, starts, b))
        return slots

    def slot_fits(cell, slot):
        p, starts, end = slot
        return any(x + masters[cell[1]][0] <= end and allowed(cell, x) for x in starts)

    first_rows = sorted({c[3] for c in moving if c[3] >= cut})
    flops = [c for c in moving if slotted(c)]
    others = [c for c in moving if not slotted(c)]

    # Columns: the rows' spans (between the macros) part the region into zones, each reached by the
    # same rows, and each zone into columns of about the strap period's width.
    spans = defaultdict(list)
    for y, x0, x1, orient, step in rows:
        if y >= low:
            free = [(x0, x1)]
            for b0, c0, b1, c1 in blockages:
                if y < c1 and y + row_height > c0:
                    free = [part for (u, v) in free for part in ((u, min(v, b0)), (max(u, b1), v)) if part[1] > part[0]]
            spans[y].extend(free)
    edges = sorted({x for y in region_ys for span in spans[y] for x in span})
    zones = []
    for a, b in zip(edges, edges[1:]):
        reach = [i for i, y in enumerate(region_ys) if any(s <= a and b <= e for s, e in spans[y])]
        if reach:
            zones.append((a, b, reach, max(1, round((b - a) / STRAP_PITCH))))

    def column(cell):
        centre = cell[2] + masters[cell[1]][0] // 2
        for index, (a, b, reach, bins) in enumerate(zones):
            if a <= centre < b or index == len(zones) - 1:
                return (index, min(bins - 1, max(0, (centre - a) * bins // (b - a))))
        return (0, 0)

    column_rows = {(index, k): zone[2] for index, zone in enumerate(zones) for k in range(zone[3])}

    # The flip-flops that the region's slots cannot hold (one slot of each row kept free for the
    # masters' offsets) go below it: those nearest its foot.
    typical = max({(c[1], c[4]) for c in flops}, key=lambda key: sum(1 for c in flops if (c[1], c[4]) == key))
    flop_room = {y: max(0, sum(1 for slot in row_slots(y) if slot_fits(("", typical[0], 0, 0, typical[1]), slot)) - 1)
                 for y in region_ys}
    excess = len(flops) - sum(flop_room.values())
    carried = []
    if excess > 0:
        flops.sort(key=lambda c: (c[3], c[2]))
        carried, flops = flops[:excess], flops[excess:]

    # Rows for the rest: in each column of the strap period the cells keep their order from south to
    # north, which gives each a share of the column's rows; each then goes to the row nearest its
    # share that still has room (a slot for a flip-flop, 97% of the row's width with the flip-flops
    # for others).
    def shares(cells):
        columns = defaultdict(list)
        for cell in cells:
            columns[column(cell)].append(cell)
        result = []
        for c, members in columns.items():
            members.sort(key=lambda cell: (cell[3], cell[2]))
            total = sum(masters[cell[1]][0] for cell in members)
            running = 0
            for cell in members:
                width = masters[cell[1]][0]
                result.append(((running + width / 2) / total * len(column_rows[c]), c, cell))
                running += width
        result.sort(key=lambda item: item[0])
        return result

    def nearest_with_room(position, c, fits):
        indexes = column_rows[c]
        start = min(len(indexes) - 1, int(position))
        for step in range(len(indexes) + 1):
            for k in (start + step, start - step - 1) if position - start >= 0.5 else (start - step, start + step + 1):
                if 0 <= k < len(indexes) and fits(indexes[k]):
                    return indexes[k]
        # the column's rows are full: the nearest row of the region with room
        target = indexes[start]
        for step in range(len(region_ys) + 1):
            for k in (target + step, target - step):
                if 0 <= k < len(region_ys) and fits(k):
                    return k
        return None

    assigned = defaultdict(list)
    flop_count = defaultdict(int)
    used = defaultdict(int)
    for position, c, cell in shares(flops):
        index = nearest_with_room(position, c, lambda i: flop_count[region_ys[i]] < flop_room[region_ys[i]])
        flop_count[region_ys[index]] += 1
        used[region_ys[index]] += masters[cell[1]][0]
        assigned[index].append(cell)
    width_room = {y: ROW_FILL * sum(e - s for s, e in segments[y]) for y in region_ys}
    for position, c, cell in shares(others):
        width = masters[cell[1]][0]
        index = nearest_with_room(position, c, lambda i: used[region_ys[i]] + width <= width_room[region_ys[i]])
        if index is None:
            carried.append(cell)
            continue
        used[region_ys[index]] += width
        assigned[index].append(cell)
    spill_first = list(carried)

    def legalize(y, cells, north_first):
        """Places the cells in the row at y; returns the places and the cells that find no room.

        The scan flip-flops go first, one to a half period of the straps, in their order from west
        to east and each to the slot nearest its first-revision x; the other cells then fill the
        gaps in their order, each at the legal place nearest its first-revision x that leaves room
        for the cells after it."""
        free = sorted(segments[y])
        capacity = sum(e - s for s, e in free)
        further = (lambda c: -c[3]) if north_first else (lambda c: c[3])
        left_over = []
        # a row holds at most ROW_FILL of its width
        cells = sorted(cells, key=further)
        while cells and sum(masters[c[1]][0] for c in cells) > ROW_FILL * capacity:
            left_over.append(cells.pop(0))
        flops = sorted((c for c in cells if slotted(c)), key=lambda c: c[2])
        others = sorted((c for c in cells if not slotted(c)), key=lambda c: c[2])

        slots = row_slots(y)
        # too many flops for the slots: those furthest along the sweep go on
        while len(flops) > len(slots):
            victim = max(flops, key=lambda c: (-further(c)))
            flops.remove(victim)
            left_over.append(victim)
        # each flop to a slot, in order, least total distance (dynamic programme)
        n, m = len(flops), len(slots)
        row_places = {}
        taken_row = []
        if n:
            def place_in(cell, slot):
                p, starts, end = slot
                width = masters[cell[1]][0]
                best = None
                for x in starts:
                    if x + width <= end and x + width <= p + period + period and allowed(cell, x):
                        if best is None or abs(x - cell[2]) < abs(best - cell[2]):
                            best = x
                return best
            # a flop that no slot of this row takes goes on
            for cell in [c for c in flops if all(place_in(c, slot) is None for slot in slots)]:
                flops.remove(cell)
                left_over.append(cell)
            slots = [slot for slot in slots if any(place_in(c, slot) is not None for c in flops)]
            while len(flops) > len(slots):
                victim = max(flops, key=lambda c: (-further(c)))
                flops.remove(victim)
                left_over.append(victim)
            n, m = len(flops), len(slots)
            INF = float("inf")
            cost = [[INF] * (m + 1) for _ in range(n + 1)]
            choice = [[None] * (m + 1) for _ in range(n + 1)]
            for j in range(m + 1):
                cost[0][j] = 0
            for i in range(1, n + 1):
                for j in range(i, m + 1):
                    skip = cost[i][j - 1]
                    best = skip
                    choice[i][j] = ("skip", None)
                    x = place_in(flops[i - 1], slots[j - 1])
                    if x is not None and cost[i - 1][j - 1] < INF:
                        use = cost[i - 1][j - 1] + abs(x - flops[i - 1][2])
                        if use < best:
                            best = use
                            choice[i][j] = ("use", x)
                    cost[i][j] = best
            i, j = n, m
            if n and cost[n][m] == INF:
                sys.exit(f"derive: the flip-flops of the row at {y} find no slots ({n} flops, {m} slots, {[sum(place_in(c, sl) is not None for sl in slots) for c in flops][:20]})")
            while i > 0:
                kind, x = choice[i][j]
                if kind == "use":
                    cell = flops[i - 1]
                    row_places[cell[0]] = (x, y, orientation(cell, y))
                    taken_row.append((x, x + masters[cell[1]][0]))
                    i -= 1
                j -= 1
        # gaps for the other cells
        gaps = []
        for a, b in free:
            parts = [(a, b)]
            for s, e in sorted(taken_row):
                parts = [part for (u, v) in parts for part in ((u, min(v, s)), (max(u, e), v)) if part[1] > part[0]]
            gaps.extend(parts)
        gaps.sort()
        remaining = sum(masters[c[1]][0] for c in others)
        gap = 0
        cursor = gaps[0][0] if gaps else 0
        queue = list(others)
        while queue:
            cell = queue[0]
            width = masters[cell[1]][0]
            fits = lambda c, x: x + masters[c[1]][0] <= gaps[gap][1] and allowed(c, x)
            if gap >= len(gaps):
                left_over.extend(queue)
                break
            room = gaps[gap][1] - cursor + sum(e - s for s, e in gaps[gap + 1:])
            x = max(cursor, min(cell[2], cursor + room - remaining))
            x = cursor + ((x - cursor) // site) * site
            x = min(x, gaps[gap][1] - width)
            while x > cursor and not allowed(cell, x):
                x -= site
            if x < cursor or not fits(cell, x):
                # a later cell that fits here goes first, else the next gap
                pick = next((k for k in range(1, min(len(queue), 16))
                             if fits(queue[k], cursor) and abs(queue[k][2] - cursor) <= PICK_REACH), None)
                if pick is not None:
                    queue.insert(0, queue.pop(pick))
                    continue
                gap += 1
                if gap < len(gaps):
                    cursor = gaps[gap][0]
                continue
            queue.pop(0)
            row_places[cell[0]] = (x, y, orientation(cell, y))
            cursor = x + width
            remaining -= width
        return row_places, left_over

    # south to north, each row handing what it cannot hold to the next; what the last row cannot
    # hold goes back from north to south
    row_cells = {}
    carried = []
    moved_on = 0
    for index, y in enumerate(region_ys):
        row_places, carried = legalize(y, carried + assigned[index], True)
        row_cells[y] = row_places
        moved_on += len(carried)
    by_name = {cell[0]: cell for cell in moving}
    for y in reversed(region_ys):
        if not carried:
            break
        row_places, carried = legalize(y, carried + [by_name[name] for name in row_cells[y]], False)
        row_cells[y] = row_places
        moved_on += len(carried)
    for row_places in row_cells.values():
        places.update(row_places)
    carried = spill_first + carried

    # What the region cannot hold goes to the free place nearest its first-revision place below it,
    # among the cells that keep theirs.
    spilled = []
    if carried:
        occupied = defaultdict(list)
        for name, (x, y, orient) in places.items():
            if y < low:
                occupied[y].append((x, x + masters[second[name][0]][0]))
        below = [y for y in row_ys if y < low]
        for cell in sorted(carried, key=lambda c: c[3]):
            width = masters[cell[1]][0]
            best = None
            for y in sorted(below, key=lambda y: low - y)[:400]:
                dy = low - y + (cell[3] - low)
                if best is not None and dy >= best[0]:
                    break
                for a, b in segments[y]:
                    parts = [(a, b)]
                    for s, e in sorted(occupied[y]):
                        if e <= a or s >= b:
                            continue
                        parts = [part for (u, v) in parts for part in ((u, min(v, s)), (max(u, e), v)) if part[1] > part[0]]
                    for u, v in parts:
                        for x in range(u, v - width + 1, site):
                            if allowed(cell, x):
                                distance = dy + abs(x - cell[2])
                                if best is None or distance < best[0]:
                                    best = (distance, x, y)
            if best is None:
                sys.exit(f"derive: {cell[0]} finds no place")
            _, x, y = best
            places[cell[0]] = (x, y, orientation(cell, y))
            occupied[y].append((x, x + width))
            spilled.append(best[0])

    with open(out_path, "w") as stream:
        stream.write(f"# generated by flow/bank/derive.py from {first_path} and {second_path}\n")
        for name in sorted(places):
            x, y, orient = places[name]
            stream.write(f"{name} {x} {y} {orient}\n")
    area = sum(masters[c[1]][0] * row_height for c in moving)
    room = sum(e - s for y in region_ys for s, e in segments[y]) * row_height
    flops = sum(1 for c in moving if slotted(c))
    moves = sorted(abs(places[c[0]][0] - c[2]) for c in moving)
    print(f"derive: {len(places)} cells; {len(moving)} from {low / 1000:.3f} um up placed anew, "
          f"{flops} of them scan flip-flops, in {100 * area / room:.1f}% of the free sites there; "
          f"the north part from {cut / 1000:.3f} um ({len(first_rows)} first-revision rows into {len(north_ys)})")
    print(f"derive: {moved_on} cells handed on to another row; moves in x: median {moves[len(moves) // 2] / 1000:.3f} um, "
          f"99% within {moves[int(0.99 * len(moves))] / 1000:.3f} um, largest {moves[-1] / 1000:.3f} um")
    print(f"derive: {len(spilled)} cells placed below {low / 1000:.3f} um"
          + (f", up to {max(spilled) / 1000:.3f} um from their place" if spilled else ""))


if __name__ == "__main__":
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], round(float(sys.argv[4]) * 1000), sys.argv[5:])
