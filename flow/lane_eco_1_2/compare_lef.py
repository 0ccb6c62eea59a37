"""Reports how an abstract differs from that of the previous release."""

import argparse
import collections
import re


def blocks(path):
    """Lines outside the macro's PIN and OBS blocks, and the blocks by first line."""
    with open(path) as file:
        lines = file.read().split("\n")
    outside = []
    found = []
    index = 0
    while index < len(lines):
        match = re.match(r"^  (PIN (\S+)|OBS)\s*$", lines[index])
        if not match:
            outside.append(lines[index])
            index += 1
            continue
        end = f"  END {match.group(2)}" if match.group(2) else "  END"
        first = index
        while lines[index].rstrip() != end:
            index += 1
        found.append("\n".join(lines[first:index + 1]))
        index += 1
    return outside, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new_lef")
    parser.add_argument("old_lef")
    args = parser.parse_args()

    with open(args.new_lef, "rb") as new, open(args.old_lef, "rb") as old:
        if new.read() == old.read():
            print(f"abstract: {args.new_lef} is byte for byte equal to {args.old_lef}")
            return
    new_outside, new_blocks = blocks(args.new_lef)
    old_outside, old_blocks = blocks(args.old_lef)
    print(f"abstract: {args.new_lef} DIFFERS from {args.old_lef}")
    if new_outside == old_outside and collections.Counter(new_blocks) == collections.Counter(old_blocks):
        new_order = [block.split("\n")[0].strip() for block in new_blocks]
        old_order = [block.split("\n")[0].strip() for block in old_blocks]
        print(f"abstract: the same {len(new_blocks)} pin and obstruction blocks in another order "
              f"(new: {', '.join(new_order[:3])} ... {', '.join(new_order[-3:])}; "
              f"old: {', '.join(old_order[:3])} ... {', '.join(old_order[-3:])})")
        return
    only_new = [block.split("\n")[0].strip() for block in new_blocks if block not in old_blocks]
    only_old = [block.split("\n")[0].strip() for block in old_blocks if block not in new_blocks]
    print(f"abstract: content differs: {len(only_new)} blocks only in the new abstract (first {only_new[:4]}), "
          f"{len(only_old)} only in the old (first {only_old[:4]}), lines outside them "
          f"{'the same' if new_outside == old_outside else 'different'}")


if __name__ == "__main__":
    main()
