import csv
import os
import re
import sys
from collections import defaultdict

BUCKET = 20000


def fail(message):
    print(f"FAIL current_density: {message}")
    sys.exit(1)


def read_limits(path):
    limits = {}
    kinds = {}
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer:
            kinds[layer] = words[1]
        elif words[0] == "DCCURRENTDENSITY" and layer:
            if words[1] != "AVERAGE":
                fail(f"{path}: unparsed limit of {layer}: {line.strip()}")
            limits[layer] = float(words[2])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    if not limits:
        fail(f"{path}: no DCCURRENTDENSITY")
    return limits, kinds


def read_macro_pins(paths):
    """Supply pin rectangles of each macro, in microns, by macro and pin."""
    pins = defaultdict(list)
    sizes = {}
    for path in paths:
        macro = pin = layer = None
        use = ""
        shapes = []
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin, use, shapes = words[1], "", []
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                shapes.append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin and len(words) == 2 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    pins[(macro, pin)] = shapes
                pin = None
    return pins, sizes


def place(rect, origin, orientation, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation == "N":
        box = (x0, y0, x1, y1)
    elif orientation == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orientation == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orientation == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        fail(f"macro orientation {orientation} is not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


def read_def(path, net, macro_pins, sizes):
    """Rectangles of the net's special wiring and of its macro pins, in DEF units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shapes = defaultdict(list)

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        master = match.group(2)
        for (macro, pin), rects in macro_pins.items():
            if macro != master:
                continue
            origin = (int(match.group(3)) / units, int(match.group(4)) / units)
            for layer, *rect in rects:
                box = place(rect, origin, match.group(5), sizes[macro])
                scaled = tuple(round(value * units) for value in box)
                shapes[layer].append((*scaled, min(scaled[2] - scaled[0], scaled[3] - scaled[1])))

    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    start = section.find(f"\n    - {net} ")
    if start < 0:
        fail(f"{path}: no special net {net}")
    end = section.find("\n    - ", start + 1)
    body = section[start:end if end > 0 else len(section)]
    pattern = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for layer, width, x0, y0, x1, y1 in pattern.findall(body):
        width = int(width)
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = width // 2
        if y0 == y1:
            shapes[layer].append((min(x0, x1) - half, y0 - half, max(x0, x1) + half, y0 + half, width))
        elif x0 == x1:
            shapes[layer].append((x0 - half, min(y0, y1) - half, x0 + half, max(y0, y1) + half, width))
        else:
            fail(f"{path}: diagonal wire on {layer}")
    return units, shapes


def index(shapes):
    buckets = {}
    for layer, rects in shapes.items():
        table = defaultdict(list)
        for rect in rects:
            for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                    table[(bx, by)].append(rect)
        buckets[layer] = table
    return buckets


def widest(buckets, layer, points):
    table = buckets.get(layer, {})
    best = 0
    for rect in table.get((points[0][0] // BUCKET, points[0][1] // BUCKET), []):
        if all(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for x, y in points):
            best = max(best, rect[4])
    return best


def main():
    if len(sys.argv) != 6:
        fail("usage: check_current_density.py TECH_LEF DEF MACRO_LEFS CURRENT_CSV NET")
    tech_lef, def_path, macro_lefs, csv_path, net = sys.argv[1:]
    limits, kinds = read_limits(tech_lef)
    macro_pins, sizes = read_macro_pins(macro_lefs.split(","))
    units, shapes = read_def(def_path, net, macro_pins, sizes)
    buckets = index(shapes)
    cut_between = {}
    ordered = [layer for layer in kinds if kinds[layer] in ("ROUTING", "CUT")]
    for below, cut, above in zip(ordered, ordered[1:], ordered[2:]):
        if kinds[below] == "ROUTING" and kinds[cut] == "CUT" and kinds[above] == "ROUTING":
            cut_between[(below, above)] = cut

    # A wire element is judged at the width of the widest shape of its net that holds it, or where
    # no one shape holds both ends, at the narrower of the widest shapes that hold each end. A via
    # element's whole current is held to the limit of one cut, which can only overstate the
    # current of a cut in an array.
    worst = {}
    elements = 0
    try:
        rows = csv.DictReader(open(csv_path))
        for row in rows:
            elements += 1
            first, second = row["Node0 Layer"], row["Node1 Layer"]
            amps = float(row["Current"])
            nodes = [(round(float(row[f"Node{n} X location"]) * units), round(float(row[f"Node{n} Y location"]) * units))
                     for n in (0, 1)]
            if first == second:
                width = widest(buckets, first, nodes)
                if width == 0:
                    width = min(widest(buckets, first, [nodes[0]]), widest(buckets, first, [nodes[1]]))
                if width == 0:
                    fail(f"{csv_path}: no {net} shape on {first} holds the element at {nodes[0]}, {nodes[1]}")
                layer = first
                density = amps * 1e3 / (width / units)
                unit = "mA/um"
            else:
                layer = cut_between.get((first, second)) or cut_between.get((second, first))
                if layer is None:
                    fail(f"{csv_path}: no cut layer between {first} and {second}")
                density = amps * 1e3
                unit = "mA/cut"
            if layer not in limits:
                fail(f"{tech_lef}: no current limit for {layer}")
            share = density / limits[layer]
            if share > worst.get(layer, (-1,))[0]:
                worst[layer] = (share, density, unit, nodes[0])
    except (KeyError, ValueError, TypeError) as error:
        fail(f"{csv_path}: unparsed line {elements + 1} ({error})")
    except FileNotFoundError:
        fail(f"{csv_path}: missing")
    if elements == 0:
        fail(f"{csv_path}: no elements")

    # Every element is held to a share of its limit, 80% unless MAX_SHARE says otherwise.
    try:
        max_share = float(os.environ.get("MAX_SHARE", "0.8"))
    except ValueError:
        fail(f"MAX_SHARE is no number: {os.environ['MAX_SHARE']}")
    failed = False
    for layer in sorted(worst, key=lambda name: ordered.index(name)):
        share, density, unit, (x, y) = worst[layer]
        verdict = "PASS" if share <= max_share else "FAIL"
        failed |= share > max_share
        print(f"{verdict} current_density {net} {layer}: {density:.3f} {unit} of {limits[layer]} "
              f"({100 * share:.1f}%) at ({x / units:.2f}, {y / units:.2f}) um")
    print(f"FIGURE current_density {net}: {elements} elements, worst {max(v[0] for v in worst.values()) * 100:.1f}% "
          f"of its limit on {max(worst, key=lambda name: worst[name][0])}, held to {100 * max_share:.0f}%")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
