"""Check that a GDS holds the cells of its databases.

Usage: check_gds.py GDS CELL MASTERS [CELL MASTERS ...]

MASTERS lists each master of a database with its instance count, one a line. The GDS's cell CELL
must place exactly as many instances of each, so a GDS streamed from an older layout fails, and so
does a top that merged an older layout of its slice.
"""

import sys
from collections import Counter

import klayout.db as db


def say(text):
    print(f"check_gds: {text}", flush=True)


def read_masters(path):
    expected = Counter()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                sys.exit(f"check_gds: FAIL {path} line {number} not understood")
            expected[fields[0]] = int(fields[1])
    if not expected:
        sys.exit(f"check_gds: FAIL {path} lists no master")
    return expected


def compare(layout, gds, cell_name, masters):
    """The number of masters whose count differs, each reported."""
    expected = read_masters(masters)
    cell = layout.cell(cell_name)
    if cell is None:
        say(f"FAIL {gds} has no cell {cell_name}")
        return 1
    found = Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("VIA_"):
            found[name] += instance.size()
    differences = [name for name in sorted(set(expected) | set(found)) if expected[name] != found[name]]
    for name in differences[:20]:
        say(f"{cell_name} {name}: {expected[name]} in {masters}, {found[name]} in the GDS")
    if differences:
        say(f"FAIL {cell_name} differs from {masters} in {len(differences)} of {len(expected)} masters")
    else:
        say(f"PASS {cell_name}: {sum(found.values())} instances of {len(found)} masters, as in {masters}")
    return len(differences)


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit(__doc__)
    gds = sys.argv[1]
    pairs = list(zip(sys.argv[2::2], sys.argv[3::2]))

    say(f"reading {gds}")
    layout = db.Layout()
    layout.read(gds)
    failed = [cell for cell, masters in pairs if compare(layout, gds, cell, masters)]
    if failed:
        sys.exit(f"check_gds: FAIL {gds} does not match the database of {', '.join(failed)}")


if __name__ == "__main__":
    main()
