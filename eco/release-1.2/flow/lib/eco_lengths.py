# ============================================================================
# eco_lengths.py   Wire length of the rerouted nets, before and after
# ============================================================================

import re
import sys

from def_splice import net_entries

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def wire_length(lines, dbu):
    """Length of the routed segments of one NETS entry, in um."""
    total = 0
    for line in lines:
        text = line.strip()
        if "RECT" in text or "VIRTUAL" in text:
            continue
        match = re.search(r"(?:ROUTED|NEW) \S+ (.*)", text)
        if not match:
            continue
        points = POINT.findall(match.group(1))
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total / dbu


def main(start_path, eco_path, nets_path, used_path, output_path):
    start = open(start_path).read().splitlines()
    eco = open(eco_path).read().splitlines()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(start[:200])).group(1))
    before = net_entries(start)
    after = net_entries(eco)
    drivers = {}
    for line in open(used_path):
        if line.strip():
            spare, net = line.split()
            drivers[net] = spare

    rows = []
    for name in [line.strip() for line in open(nets_path) if line.strip()]:
        key = name if name in after else name.replace("[", "\\[").replace("]", "\\]")
        old = wire_length(start[before[key][0]:before[key][1] + 1], dbu) if key in before else 0.0
        new = wire_length(eco[after[key][0]:after[key][1] + 1], dbu)
        rows.append((name, drivers.get(name, ""), old, new))

    with open(output_path, "w") as handle:
        handle.write("# Rerouted nets of the tile's patch: wire length in um in release 1.1\n")
        handle.write("# (0 for a new net) and after the patch, written by flow/lib/eco_lengths.py.\n")
        handle.write(f"# {'net':<16} {'driver':<22} {'before':>9} {'after':>9}\n")
        for name, driver, old, new in rows:
            handle.write(f"{name:<18} {driver:<22} {old:9.1f} {new:9.1f}\n")
        handle.write(f"{'total':<18} {'':<22} {sum(r[2] for r in rows):9.1f} {sum(r[3] for r in rows):9.1f}\n")
    print(f"eco_lengths: {len(rows)} nets, {sum(r[2] for r in rows):.1f} um before, "
          f"{sum(r[3] for r in rows):.1f} um after")


if __name__ == "__main__":
    main(*sys.argv[1:6])
