import sys


def net_entries(path):
    """Each net of the NETS section by name, as its lines."""
    entries = {}
    inside = False
    name = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    entries[name] = []
                entries[name].append(line)
    return entries


def main():
    patched, routed, changed_list, output = sys.argv[1:5]
    changed = [line.split("\t")[0] for line in open(changed_list).read().split("\n") if line]
    routed_nets = net_entries(routed)
    missing = [name for name in changed if name not in routed_nets]
    if missing:
        sys.exit(f"FAIL splice: {len(missing)} changed nets not in {routed}: {' '.join(missing)}")
    unrouted = [name for name in changed if not any("ROUTED" in line for line in routed_nets[name])]
    if unrouted:
        sys.exit(f"FAIL splice: changed nets without wiring: {' '.join(unrouted)}")

    spliced = 0
    inside = False
    skipping = False
    with open(patched) as source, open(output, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and line.lstrip().startswith("- "):
                name = line.split()[1]
                skipping = name in routed_nets and name in changed
                if skipping:
                    target.writelines(routed_nets[name])
                    spliced += 1
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            target.write(line)
    if spliced != len(changed):
        sys.exit(f"FAIL splice: {spliced} of {len(changed)} changed nets spliced")
    print(f"SPLICE {spliced} nets from {routed} into {output}")


if __name__ == "__main__":
    main()
