import csv
import sys
from collections import Counter, defaultdict


def table(path):
    totals = defaultdict(float)
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except FileNotFoundError:
        return totals
    for row in rows:
        totals[row["layer"]] += float(row["amount"])
    return totals


def main():
    name, patch, route = sys.argv[1:4]
    before = table(f"{patch}/wire_before.tsv")
    removed = table(f"{patch}/wire_removed.tsv")
    after = table(f"{route}/wire_after.tsv")
    changed = [line.split("\t")[0] for line in open(f"{patch}/changed_nets.txt").read().splitlines() if line]
    gone = [line for line in open(f"{patch}/removed_nets.txt").read().splitlines() if line]
    spares = [line.split("\t") for line in open(f"{patch}/spares_used.txt").read().splitlines() if line]
    if not after or not spares:
        sys.exit(f"FAIL a1_figures: no wiring or no spares recorded for {name}")

    kinds = Counter((master.replace("sky130_fd_sc_hd__", ""), instance.split("_")[1]) for role, instance, master, x, y in spares)
    print(f"{name}: spare cells used by kind and cluster")
    for (kind, cluster), count in sorted(kinds.items()):
        print(f"    {kind:10s} {cluster}  {count}")
    print(f"{name}: {len(changed)} nets routed again, {len(gone)} removed ({', '.join(gone) or 'none'})")
    print(f"{name}: wire and vias per layer, before (A0, the same nets), after (A1) and added")
    layers = sorted(set(before) | set(removed) | set(after), key=lambda layer: ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5").index(layer) if layer in ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5") else 99)
    for layer in layers:
        old = before[layer] + removed[layer]
        unit = "vias" if layer in ("mcon", "via", "via2", "via3", "via4") else "um"
        print(f"    {layer:6s} {old:10.1f} {after[layer]:10.1f} {after[layer] - old:+10.1f} {unit}")
    print(f"FIGURE {name} masks changed: {' '.join(layers)} ({len(layers)})")


if __name__ == "__main__":
    main()
