import argparse
import re
import sys

CELL = re.compile(r"\bsky130_(?:fd|ef)_sc_hd__[A-Za-z0-9_$]+")
DEFINITION = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z0-9_$]+)", re.MULTILINE)
COMMENT_OR_STRING = re.compile(r'"(?:\\.|[^"\\\n])*"|//[^\n]*|/\*.*?\*/', re.DOTALL)


def fail(message):
    print(f"kit_cells: {message}")
    sys.exit(1)


def strip_comments(text):
    return COMMENT_OR_STRING.sub(lambda m: m.group(0) if m.group(0).startswith('"') else " ", text)


# KIT BLOCKS
# Every cell and primitive in the kit's models sits in its own include guard, with all its
# variants (power pins, functional, timing) inside. A block is taken whole, and the defines
# given to the compiler pick the variant.
def read_kit(path):
    blocks = []
    guard = None
    body = []
    for number, line in enumerate(open(path), 1):
        if guard is None:
            opening = re.match(r"`ifndef\s+(SKY130_\w+_V)\s*$", line)
            if opening:
                guard = opening.group(1)
                body = [line]
            elif DEFINITION.match(line):
                fail(f"{path}:{number}: definition outside an include guard")
            continue
        body.append(line)
        if re.match(rf"`endif\s*//\s*{guard}\s*$", line):
            text = "".join(body)
            code = strip_comments(text)
            names = set(DEFINITION.findall(code))
            if not names:
                fail(f"{path}: guard {guard} defines no module or primitive")
            blocks.append({"guard": guard, "text": text, "names": names,
                           "uses": set(CELL.findall(code)) - names})
            guard = None
    if guard is not None:
        fail(f"{path}: guard {guard} is never closed")
    if not blocks:
        fail(f"{path}: no cell or primitive found")
    return blocks


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--kit", action="append", required=True)
parser.add_argument("sources", nargs="+")
arguments = parser.parse_args()

blocks = []
for path in arguments.kit:
    blocks += read_kit(path)
by_name = {}
for block in blocks:
    for name in block["names"]:
        by_name.setdefault(name, block)

# CELLS THAT THE SOURCES NAME
wanted = set()
for path in arguments.sources:
    wanted |= set(CELL.findall(strip_comments(open(path).read())))

# CLOSURE OVER PRIMITIVES AND INNER CELLS
chosen = set()
missing = []
queue = sorted(wanted)
while queue:
    name = queue.pop()
    block = by_name.get(name)
    if block is None:
        missing.append(name)
    elif block["guard"] not in chosen:
        chosen.add(block["guard"])
        queue += sorted(block["uses"])
if missing:
    for name in sorted(set(missing)):
        print(f"kit_cells: {name} is not in " + ", ".join(arguments.kit))
    sys.exit(1)

taken = [block for block in blocks if block["guard"] in chosen]
with open(arguments.out, "w") as out:
    for block in taken:
        out.write(block["text"] + "\n")
cells = sorted(wanted)
inner = sorted(name for block in taken for name in block["names"] if name not in wanted)
print(f"kit_cells: {len(cells)} cells named in the sources: " + " ".join(cells))
print(f"kit_cells: {len(inner)} primitives and cells inside them: " + " ".join(inner))
