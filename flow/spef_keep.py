"""Copy of a SPEF file without the nets named in a listing.

flow/eco.tcl reads its round's extraction again after an edit of the
database itself, and uses this copy so that nets changed since the
extraction keep their global-route estimates. Names are compared with
their backslashes taken out, on both sides.

Usage: python3 spef_keep.py INPUT.spef OUTPUT.spef LISTING
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_keep.py INPUT.spef OUTPUT.spef LISTING")
    source, target, listing = sys.argv[1:]
    with open(listing) as channel:
        excluded = {plain(line.strip()) for line in channel if line.strip()}
    names = {}
    in_map = False
    skipping = False
    inside = False
    kept = dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*END"):
                inside = False
            if skipping:
                skipping = inside
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                entry = re.match(r"(\*\d+)\s+(\S+)", line)
                if entry:
                    names[entry.group(1)] = entry.group(2)
                elif line.startswith("*") and not line.startswith("*NAME_MAP"):
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_keep: unparsed line: {line.strip()}")
                if inside:
                    sys.exit(f"spef_keep: a net begins inside another: {line.strip()}")
                inside = True
                name = names.get(fields[1], fields[1])
                if plain(name) in excluded:
                    dropped += 1
                    skipping = True
                    continue
                kept += 1
            writer.write(line)
    if inside:
        sys.exit(f"spef_keep: {source} ends inside a net")
    if kept + dropped == 0:
        sys.exit(f"spef_keep: {source} holds no net")
    print(f"spef_keep: {kept} nets kept, {dropped} left out, of {len(excluded)} listed")


main()
