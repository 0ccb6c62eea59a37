import re
import sys

SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1"}


def main():
    source, target, prefix = sys.argv[1:]
    text = open(source).read()
    pattern = re.compile(r"(?m)^(\s*)(" + "|".join(SWAPS) + r")_ASAP7_75t_(L|SL|R)(\s+)(" + re.escape(prefix) + r"\w+)\b")
    match = pattern.search(text)
    if match is None:
        sys.exit(f"logic_plant: no two-input gate named {prefix}* in {source}")
    indent, base, flavor, gap, name = match.groups()
    swapped = f"{indent}{SWAPS[base]}_ASAP7_75t_{flavor}{gap}{name}"
    open(target, "w").write(text[:match.start()] + swapped + text[match.end():])
    print(f"planted: {name} is now {SWAPS[base]}_ASAP7_75t_{flavor}, was {base}_ASAP7_75t_{flavor}")


if __name__ == "__main__":
    main()
