import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\\?[\w$.]+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {source} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"wire\1{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
