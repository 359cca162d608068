# ============================================================================
# def_splice.py   Wiring of the rerouted nets into the patched DEF
# ============================================================================

import sys


def net_entries(lines):
    """Entries of the NETS section by net name, as (first, last) line ranges."""
    entries = {}
    inside = False
    start = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text == "END NETS":
            break
        if not inside:
            continue
        if start is None and text.startswith("- "):
            start = number
        if start is not None and text.endswith(";"):
            name = lines[start].split()[1]
            entries[name] = (start, number)
            start = None
    return entries


def section(lines, name):
    first = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    last = next(i for i, line in enumerate(lines) if line.strip() == "END " + name)
    return lines[first:last + 1]


def main(patched_path, routed_path, nets_path, output_path):
    patched = open(patched_path).read().splitlines()
    routed = open(routed_path).read().splitlines()
    names = [line.strip() for line in open(nets_path) if line.strip()]

    if section(patched, "VIAS") != section(routed, "VIAS"):
        sys.exit("def_splice: the router added vias that the patched DEF lacks")

    base = net_entries(patched)
    wired = net_entries(routed)
    replace = {}
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in base else escaped
        if key not in base or key not in wired:
            sys.exit(f"def_splice: net {name} is missing from one of the DEFs")
        first, last = wired[key]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"def_splice: net {name} has no wiring")
        replace[base[key][0]] = (base[key][1], entry)

    output = []
    number = 0
    while number < len(patched):
        if number in replace:
            last, entry = replace[number]
            output.extend(entry)
            number = last + 1
        else:
            output.append(patched[number])
            number += 1
    with open(output_path, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"def_splice: {len(replace)} nets spliced into {output_path}")


if __name__ == "__main__":
    main(*sys.argv[1:5])
