# Placed view of a filled layout

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("drop fillers: usage: drop_fillers.py LAYOUT_DEF COPY FILL_CELL...")
        return 2
    source, copy, fill_cells = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    try:
        with open(source) as layout:
            text = layout.read()
    except OSError as error:
        print(f"drop fillers: cannot read {source}: {error}, FAIL")
        return 2

    # Find the components section
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = re.search(r"^END COMPONENTS\n", text, re.M)
    if header is None or end is None or end.start() < header.end():
        print(f"drop fillers: no components section in {source}, FAIL")
        return 2
    entries = re.findall(r"^ *- .*?;\n", text[header.end():end.start()], re.M | re.S)
    if len(entries) != int(header.group(1)):
        print(f"drop fillers: {len(entries)} components read, {header.group(1)} declared, FAIL")
        return 2

    # Keep every component but the fillers
    kept = [entry for entry in entries if entry.split()[2] not in fill_cells]
    dropped = len(entries) - len(kept)
    print(f"drop fillers: {source} holds {len(entries)} components, {dropped} of them fillers "
          f"({', '.join(sorted(fill_cells))})")
    if dropped == 0:
        print("drop fillers: no filler found, FAIL")
        return 1
    with open(copy, "w") as output:
        output.write(text[:header.start()])
        output.write(f"COMPONENTS {len(kept)} ;\n")
        output.writelines(kept)
        output.write(text[end.start():])
    print(f"drop fillers: wrote {copy} with {len(kept)} components")
    return 0


if __name__ == "__main__":
    sys.exit(main())
