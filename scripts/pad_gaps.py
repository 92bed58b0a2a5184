#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pad_gaps.py  gaps at the short edges of supply stack pads
# ---------------------------------------------------------------------------

# Run as: pad_gaps.py FINAL.gds [REPORT]
# The deck measures spacing only where two edges face each other, so a gap
# from a pad's end to a corner beside it goes unmeasured. Such gaps are
# measured here in any direction against the 40 nm tip-to-tip and corner
# spacing of M5 and M6.

import collections
import math
import sys

import klayout.db as db

# GDS layer, pad height range and bar in nm
LAYERS = {
    "M5": (50, (46, 60), 40),
    "M6": (60, (46, 60), 40),
}
PAD_WIDTH_NM = (40, 600)
REACH_NM = 100
BUCKET_NM = 1000


def point_distance(point, edge):
    dx, dy = edge.dx(), edge.dy()
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length))
    return math.hypot(point.x - edge.p1.x - t * dx, point.y - edge.p1.y - t * dy)


def segment_distance(a, b):
    """Euclidean distance between two segments, 0 where they meet."""
    if a.intersects(b):
        return 0.0
    return min(point_distance(a.p1, b), point_distance(a.p2, b), point_distance(b.p1, a), point_distance(b.p2, a))


def measure(layout, top, name, number, heights, bar):
    nm = 0.001 / layout.dbu
    region = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    region.merge()

    # Pads and the rest of the layer
    low, high = (round(value * nm) for value in heights)
    narrow, wide = (round(value * nm) for value in PAD_WIDTH_NM)
    pads = db.Region()
    others = db.Region()
    for polygon in region.each():
        box = polygon.bbox()
        if low <= box.height() <= high and narrow <= box.width() <= wide:
            pads.insert(polygon)
        else:
            others.insert(polygon)

    # Short edges are the pads' vertical ends
    ends = [edge for edge in pads.edges().each() if edge.dx() == 0]
    reach = round(REACH_NM * nm)
    zones = db.Region([edge.bbox().enlarged(reach, reach) for edge in ends])
    near = others.interacting(zones) + pads.interacting(zones)

    buckets = collections.defaultdict(list)
    bucket = round(BUCKET_NM * nm)
    for polygon in near.each():
        box = polygon.bbox()
        for i in range(box.left // bucket, box.right // bucket + 1):
            for j in range(box.bottom // bucket, box.top // bucket + 1):
                buckets[(i, j)].append(polygon)

    smallest = math.inf
    failures = []
    for edge in ends:
        zone = edge.bbox().enlarged(reach, reach)
        seen = set()
        for i in range(zone.left // bucket, zone.right // bucket + 1):
            for j in range(zone.bottom // bucket, zone.top // bucket + 1):
                for polygon in buckets[(i, j)]:
                    key = str(polygon)
                    if key in seen or not polygon.bbox().overlaps(zone):
                        continue
                    seen.add(key)
                    if any(own == edge for own in polygon.each_edge()):
                        continue
                    gap = min(segment_distance(edge, other) for other in polygon.each_edge()) / nm
                    smallest = min(smallest, gap)
                    if gap < bar:
                        failures.append((gap, edge))
    return pads.count(), len(ends), smallest, failures


def main():
    gds_path = sys.argv[1]
    out = open(sys.argv[2], "w") if len(sys.argv) > 2 else sys.stdout
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()

    failed = False
    for name, (number, heights, bar) in LAYERS.items():
        pads, ends, smallest, failures = measure(layout, top, name, number, heights, bar)
        if pads == 0:
            print(f"FAIL  {name}: no supply stack pads found", file=out)
            failed = True
            continue
        nearest = f"{smallest:.1f} nm" if smallest < math.inf else f"none within {REACH_NM} nm"
        state = "PASS" if not failures else "FAIL"
        print(f"{state}  {name}: {pads} pads, {ends} short edges, nearest shape {nearest}, "
              f"{len(failures)} under {bar} nm", file=out)
        for gap, edge in sorted(failures, key=lambda item: item[0])[:20]:
            centre = edge.bbox().center()
            print(f"      {gap:.1f} nm at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um", file=out)
        failed = failed or bool(failures)
    if out is not sys.stdout:
        out.close()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
