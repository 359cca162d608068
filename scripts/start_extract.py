#!/usr/bin/env python3
# ============================================================================
# start_extract.py   Outline, rows, cells and pins of a final DEF
# ============================================================================
"""Usage: start_extract.py FULL_DEF[.gz] EXTRACT_DEF.gz

Keeps the header, DIEAREA, ROW, COMPONENTS and PINS of a DEF and drops its
tracks, vias and nets, wiring and connections alike, so that neither a
routed database nor a netlist is committed. Sign-off's [frozen] needs the
cells of its start. The output is gzip-compressed without a name or date,
so it repeats exactly.
"""

import gzip
import sys

KEPT_LINES = ("VERSION ", "DIVIDERCHAR ", "BUSBITCHARS ", "DESIGN ", "UNITS ", "DIEAREA ", "ROW ")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    kept = []
    section = None
    seen = set()
    for line in read(sys.argv[1]):
        if line.startswith(("PINS ", "COMPONENTS ")):
            section = line.split()[0]
            seen.add(section)
        if section or line.startswith(KEPT_LINES):
            kept.append(line)
        if section and line.startswith("END " + section):
            section = None
    if seen != {"PINS", "COMPONENTS"} or section or not any(line.startswith("DIEAREA ") for line in kept):
        sys.exit(f"start_extract.py: {sys.argv[1]} lacks DIEAREA or a whole PINS or COMPONENTS section")
    kept.append("END DESIGN")
    data = ("\n".join(kept) + "\n").encode()
    with open(sys.argv[2], "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", compresslevel=9, fileobj=raw, mtime=0) as handle:
            handle.write(data)
    print(f"start_extract.py: {len(kept)} lines of {sys.argv[1]} to {sys.argv[2]}")


if __name__ == "__main__":
    main()
