#!/usr/bin/env python3
"""Change count of a timing-ECO round: the revised layout against its base, from the two DEFs.

    eco_count.py BASE.def REVISED.def --changes changes.tsv [--change-share 0.04] [--slvt-share 0.35]

Counts the standard cells that the round added, removed, resized (threshold swaps included) and
moved, as the specification's rule for the revision counts them: taps, fill, RAMs and partitions
are left out, and the base's count is the denominator. Prints one line per result, PASS or FAIL,
and exits 1 if any failed:
  - the share of added, resized and moved cells is within the bar;
  - the SLVT share is within the bar;
  - the round's own list of changes names exactly the cells found resized or added;
  - a round that changed no cell left the base layout byte for byte (the layout is then the base's,
    so nothing frozen can differ).
"""
import argparse
import hashlib
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    """Instance -> (master, x, y, orientation) of the standard cells that count."""
    cells = {}
    in_section = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if not in_section:
                if line.startswith("COMPONENTS "):
                    in_section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            tokens = text.split()
            if len(tokens) < 3 or tokens[0] != "-":
                raise SystemExit(f"FAIL: unparsed component in {path}: {text[:120]}")
            name, master = tokens[1], tokens[2]
            if not KIT_CELL.search(master) or NOT_COUNTED.match(master):
                continue
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not place:
                raise SystemExit(f"FAIL: component {name} in {path} has no place")
            cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if not in_section:
        raise SystemExit(f"FAIL: {path} has no COMPONENTS section")
    return cells


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def listed_changes(path):
    names = set()
    with open(path) as changes:
        header = changes.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"]:
            raise SystemExit(f"FAIL: {path} has no header line")
        for line in changes:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"FAIL: unparsed line in {path}: {line.strip()}")
            names.add(fields[0])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--change-share", type=float, default=0.04)
    parser.add_argument("--slvt-share", type=float, default=0.35)
    args = parser.parse_args()

    base = components(args.base)
    revised = components(args.revised)
    if not base:
        raise SystemExit(f"FAIL: {args.base} holds no standard cell")
    added = sorted(set(revised) - set(base))
    removed = sorted(set(base) - set(revised))
    common = set(base) & set(revised)
    resized = sorted(n for n in common if revised[n][0] != base[n][0])
    moved = sorted(n for n in common if revised[n][1:] != base[n][1:])
    slvt = sum(1 for cell in revised.values() if cell[0].endswith("_SL"))
    changed = len(added) + len(resized) + len(moved)
    share = changed / len(base)
    slvt_share = slvt / len(base)

    print(f"base cells {len(base)}, added {len(added)}, removed {len(removed)}, "
          f"resized {len(resized)}, moved {len(moved)}, SLVT {slvt}")
    results = []

    def result(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}: {text}")

    result(share <= args.change_share,
           f"changed share {share:.4f} ({changed} of {len(base)}), at most {args.change_share}")
    result(slvt_share <= args.slvt_share,
           f"SLVT share {slvt_share:.4f} ({slvt} of {len(base)}), at most {args.slvt_share}")
    listed = listed_changes(args.changes)
    found = set(resized) | set(added)
    result(listed == found,
           f"the round's list names {len(listed)} cells, the layouts differ in {len(found)}"
           + ("" if listed == found else
              f" (unlisted: {' '.join(sorted(found - listed)[:5])}; listed but equal: "
              f"{' '.join(sorted(listed - found)[:5])})"))
    if changed == 0 and not removed:
        same = digest(args.base) == digest(args.revised)
        result(same, "no cell changed, and the revised layout is the base's byte for byte"
               if same else "no cell changed, but the revised layout differs from the base's")
    passed = all(results)
    print(f"eco count: {'passed' if passed else 'FAILED'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
