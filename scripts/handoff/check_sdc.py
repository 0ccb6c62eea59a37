#!/usr/bin/env python3
import argparse
import re
import sys

# Commands that describe a level's surroundings and must stay out of its
# timing views, as the timer writes them back.
SURROUNDINGS = {
    "set_driving_cell": None,
    "set_clock_latency": None,
    "set_clock_uncertainty": re.compile(r"\s-(rise_|fall_)?(from|to)\s"),
}


def main():
    parser = argparse.ArgumentParser(description="Check the written constraints of a timing view.")
    parser.add_argument("sdc")
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks that the views must define")
    arguments = parser.parse_args()

    try:
        text = open(arguments.sdc).read()
    except OSError as error:
        print(f"FAIL {arguments.sdc} cannot be read ({error.strerror})")
        return 1
    commands = [line.strip() for line in text.replace("\\\n", " ").splitlines()
                if line.strip() and not line.lstrip().startswith("#")]

    failures = []
    for name, pattern in SURROUNDINGS.items():
        found = [command for command in commands
                 if command.split()[0] == name and (pattern is None or pattern.search(command + " "))]
        if found:
            failures.append(f"{len(found)} {name} commands, such as: {found[0][:100]}")
    defined = {match.group(1) for command in commands
               for match in [re.match(r"create_(?:generated_)?clock\s+-name\s+(\S+)", command)] if match}
    for clock in arguments.clocks:
        if clock not in defined:
            failures.append(f"no clock {clock}")

    for failure in failures:
        print(f"FAIL {arguments.sdc}: {failure}")
    if failures:
        print(f"FAIL {arguments.sdc}: {len(failures)} problems")
    else:
        print(f"PASS {arguments.sdc}: {len(commands)} commands, clocks {' '.join(sorted(defined))}, "
              "no driver, clock latency or uncertainty between clocks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
