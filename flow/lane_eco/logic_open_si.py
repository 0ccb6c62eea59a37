import re
import sys


def main():
    source, target, report = sys.argv[1:]
    text = open(source).read()
    instance = re.compile(r"(?m)^(\s*)(SDF\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
    tied = []

    def tie(match):
        pins = match.group(4)
        if re.search(r"\.SI\s*\(", pins):
            return match.group(0)
        tied.append(match.group(3).lstrip("\\"))
        return f"{match.group(1)}{match.group(2)} {match.group(3)} ({pins},\n    .SI(1'b0));"

    text = instance.sub(tie, text)
    open(target, "w").write(text)
    with open(report, "w") as handle:
        handle.write("".join(f"{name}\n" for name in tied))
    print(f"open SI pins tied low for the check: {len(tied)}")


if __name__ == "__main__":
    main()
