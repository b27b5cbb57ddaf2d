"""Write the router's short wire segments so that KLayout streams the database's shapes.

OpenROAD's database gives every segment of a routed wire half the wire's width of extension at
each end, unless the point names its own. The detailed router can end or break a straight wire
with a segment shorter than that, with an extension of 0 at its far point, for example
``( 80940 * ) ( 80937 * 0 )`` on M2: the segment before it then reaches 9 nm past 80.940 um, to
80.931 um, beyond the stub's end. KLayout's DEF reader extends a path only at its two ends, so its
wire stopped at 80.937 um, and sign-off found the database's metal between the two (29 places on
eco-4) missing from the GDS. Where a segment of at most half the width continues the direction of
its neighbour, the point at its far end gets the extension that the neighbour's reaches past it,
if that is more than its own (here ``( 80937 * 6 )``). This changes no wire of the database.

Usage: end_stubs.py IN.def OUT.def
"""
import re
import sys

# half the routing width in database units (1000 a micron), from the kit's technology LEF
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16, "M8": 20, "M9": 20}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
VIA_LAYERS = re.compile(r"VIA(\d)(\d)")


def fold(layer, path):
    """layer: the path's first layer; path: its text up to NEW or ';'.
    Returns the new text and the count of points whose extension grew."""
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
    points = []  # token index, x, y, ext, layer, via on the point
    x = y = None
    current = layer
    for index, token in enumerate(tokens):
        match = POINT.fullmatch(token)
        if match:
            tx, ty, ext = match.groups()
            x = x if tx == "*" else int(tx)
            y = y if ty == "*" else int(ty)
            points.append([index, x, y, ext, current])
            continue
        via = VIA_LAYERS.match(token)
        if via and points:
            low, high = f"M{via.group(1)}", f"M{via.group(2)}"
            current = high if current == low else low
            points.append([None, x, y, None, current])  # the next segment starts at the via
    changed = 0
    drop = set()

    def grow(k, reach, inner):
        """give point k an extension of reach; drop point inner (a plain point on the straight
        line between point k and the neighbour segment), if one is named"""
        nonlocal changed
        index, ext = points[k][0], points[k][3]
        if index is None or reach <= (int(ext) if ext is not None else -1):
            return
        parts = tokens[index][1:-1].split()
        tokens[index] = f"( {parts[0]} {parts[1]} {reach} )"
        points[k][3] = str(reach)
        changed += 1
        if inner is not None:
            drop.add(points[inner][0])

    for k in range(1, len(points)):
        p0, p1 = points[k - 1], points[k]
        if p1[0] is None or p0[0] is None or p0[4] != p1[4]:
            continue
        half = HALF_WIDTH.get(p1[4], 0)
        length = abs(p1[1] - p0[1]) + abs(p1[2] - p0[2])
        if length == 0 or length >= half:
            continue
        # a short segment p0 -> p1: the segment before p0 reaches past p1, the one after p1 past p0
        if k >= 2 and p1[3] is not None:
            q = points[k - 2]
            if (q[2] == p0[2] == p1[2] and (p0[1] - q[1]) * (p1[1] - p0[1]) > 0) or (
                q[1] == p0[1] == p1[1] and (p0[2] - q[2]) * (p1[2] - p0[2]) > 0
            ):
                plain = p0[3] is None and p0[0] + 1 == p1[0]  # no extension and no via on p0
                grow(k, half - length, k - 1 if plain else None)
        if k + 1 < len(points) and p0[3] is not None:
            q = points[k + 1]
            if q[0] is not None and (
                (q[2] == p0[2] == p1[2] and (p1[1] - p0[1]) * (q[1] - p1[1]) > 0)
                or (q[1] == p0[1] == p1[1] and (p1[2] - p0[2]) * (q[2] - p1[2]) > 0)
            ):
                plain = p1[3] is None and p1[0] + 1 == q[0]  # no extension and no via on p1
                grow(k - 1, half - length, k if plain else None)
    tokens = [token for index, token in enumerate(tokens) if index not in drop]
    if not changed:
        return path, 0
    return " ".join(tokens), changed


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    # split each path off at its start keyword; the path runs to the next NEW or ';'
    pieces = re.split(r"(\+ ROUTED\s+M\d+\s|NEW\s+M\d+\s)", nets)
    dropped = 0
    out = [pieces[0]]
    for keyword, body in zip(pieces[1::2], pieces[2::2]):
        # body: path text, then possibly ';' and the next net's header
        cut = body.find(";")
        path, rest = (body, "") if cut < 0 else (body[:cut], body[cut:])
        result, count = fold(keyword.split()[-1], path)
        if count == 0:
            out.append(keyword + body)
        else:
            dropped += count
            out.append(keyword + result + ("\n      " if cut < 0 else " ") + rest)
    open(target, "w").write(text[:start] + "".join(out) + text[end:])
    print(f"extensions grown past short segments: {dropped}")


if __name__ == "__main__":
    main()
