#!/usr/bin/env python3
import argparse
import sys
import textwrap

FAMILY = ("clk_smp", "clk_h", "clk_q")
PARTS = tuple(f"u_lane{lane}" for lane in range(8)) + ("top",)
SKEW_LIMIT = 100.0
CROSSING_LIMIT = 100.0
INSERTION_LIMIT = {"clk_smp": 600.0, "clk_h": 715.0, "clk_q": 715.0}


# The lines of one results file, by their first word.
class Session:
    def __init__(self, path):
        self.path = path
        self.lines = {}
        self.problems = []
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words:
                        self.lines.setdefault(words[0], []).append(words[1:])
        except OSError as error:
            self.problems.append(f"{path} cannot be read ({error.strerror})")
            return
        if "end" not in self.lines:
            self.problems.append(f"{path} ends early, so the session did not finish")
        self.corner = self.first("corner", 0)
        self.mode = self.first("mode", 0)

    def first(self, key, index):
        rows = self.lines.get(key)
        if not rows or len(rows[0]) <= index:
            self.problems.append(f"{self.path} has no '{key}' line")
            return "?"
        return rows[0][index]

    def rows(self, key):
        rows = self.lines.get(key, [])
        if not rows:
            self.problems.append(f"{self.path} has no '{key}' lines")
        return rows

    def name(self):
        return f"{getattr(self, 'corner', '?')} {getattr(self, 'mode', '?')}"


class Verdict:
    def __init__(self):
        self.failures = 0

    def item(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text.strip()}")
        if not passed:
            self.failures += 1

    def sessions(self, paths):
        sessions = [Session(path) for path in paths]
        for session in sessions:
            self.problems(session)
        return [session for session in sessions if not session.problems]

    # A line or section that a session lacks fails, also when it is found
    # missing while the session is judged.
    def problems(self, session):
        for problem in session.problems:
            self.item(False, problem)
        session.problems.clear()


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def describe(session):
    stages = ", ".join(f"{row[0]} at {row[1]}" for row in session.rows("stage"))
    parasitics = ", ".join(f"{row[0]} {row[1]}" for row in session.rows("parasitics"))
    clocks = session.first("clocks", 0)
    print(f"{session.name()}: {stages}; parasitics {parasitics}; clocks {clocks}")
    if any(row[1] == "estimated" for row in session.rows("parasitics")):
        print(f"NOTE {session.name()}: wires are estimated from the placement, not extracted")


def judge_flat(paths):
    verdict = Verdict()
    for session in verdict.sessions(paths):
        describe(session)
        slacks = {row[0]: row for row in session.rows("slack") if len(row) == 6}
        for check in ("setup", "hold"):
            if check not in slacks:
                verdict.item(False, f"{session.name()} {check}: missing")
                continue
            row = slacks[check]
            worst = number(row[1])
            verdict.item(worst is not None and worst >= 0,
                         f"{session.name()} {check}: worst {row[1]} ps, total {row[3]} ps, {row[5]} failing endpoints")
        unannotated = session.first("unannotated", 0)
        verdict.item(unannotated == "0", f"{session.name()} parasitics: {unannotated} timed drivers without parasitics "
                     + " ".join(session.lines.get("unannotated", [[]])[0][1:]))
        gaps = session.first("gaps", 0)
        verdict.item(gaps == "0", f"{session.name()} constraints: {gaps} gaps "
                     + " ".join(session.lines.get("gaps", [[]])[0][1:]).replace("_", " "))
        verdict.problems(session)
    return verdict


def judge_clocks(paths):
    verdict = Verdict()
    for session in verdict.sessions(paths):
        describe(session)
        if session.first("clocks", 0) != "propagated":
            stages = " and ".join(f"{row[0]} at {row[1]}" for row in session.rows("stage"))
            verdict.item(False, f"{session.name()} clock trees: none measured, {stages}")
            verdict.problems(session)
            continue
        skews = {row[0]: row for row in session.rows("skew")}
        insertions = {row[0]: row for row in session.rows("insertion")}
        for clock in FAMILY:
            row = skews.get(clock)
            value = number(row[1]) if row else None
            verdict.item(value is not None and value <= SKEW_LIMIT,
                         f"{session.name()} skew {clock}: {row[1] if row else 'missing'} ps (at most {SKEW_LIMIT:.0f}), "
                         + (" ".join(row[2:]) if row else ""))
            row = insertions.get(clock)
            value = number(row[1]) if row else None
            verdict.item(value is not None and value <= INSERTION_LIMIT[clock],
                         f"{session.name()} insertion {clock}: {row[1] if row else 'missing'} ps at lane flops "
                         f"(at most {INSERTION_LIMIT[clock]:.0f}) " + (" ".join(row[2:]) if row else ""))
        crossings = {(row[0], row[1]): row for row in session.rows("crossing")}
        for divided in ("clk_h", "clk_q"):
            for pair in (("clk_smp", divided), (divided, "clk_smp")):
                row = crossings.get(pair)
                value = number(row[2]) if row else None
                verdict.item(value is not None and value <= CROSSING_LIMIT,
                             f"{session.name()} crossing {pair[0]} to {pair[1]}: "
                             f"{row[2] if row else 'missing'} ps (at most {CROSSING_LIMIT:.0f}) "
                             + (" ".join(row[3:]) if row else ""))
        verdict.problems(session)
    return verdict


def judge_ratio(paths, table):
    verdict = Verdict()
    slack = {}
    sessions = verdict.sessions(paths)
    corners = []
    for session in sessions:
        describe(session)
        corners.append(session.corner)
        found = {}
        for row in session.rows("ratio"):
            if len(row) == 7:
                found[tuple(row[:3])] = (row[4], row[6])
        for part in PARTS:
            for launch in FAMILY:
                for capture in FAMILY:
                    key = (part, launch, capture)
                    if key not in found:
                        verdict.item(False, f"{session.name()} ratio {part} {launch} to {capture}: missing")
                        continue
                    slack[(session.corner,) + key] = found[key]
        negative = [f"{' '.join(key)} {check}" for key, value in found.items()
                    for check, text in zip(("setup", "hold"), value)
                    if number(text) is not None and number(text) < 0]
        verdict.item(not negative, f"{session.name()} ratio: {len(negative)} negative entries "
                     + ", ".join(negative[:4]))
        verdict.problems(session)
    if not corners:
        return verdict

    header = ["part", "launch", "capture"]
    for corner in corners:
        header += [f"setup {corner}", f"hold {corner}"]
    rows = []
    for part in PARTS:
        for launch in FAMILY:
            for capture in FAMILY:
                row = [part, launch, capture]
                for corner in corners:
                    row += list(slack.get((corner, part, launch, capture), ("?", "?")))
                rows.append(row)
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    with open(table, "w") as handle:
        handle.write("Ratio report\n============\n\n")
        handle.write(textwrap.fill(
            "Worst setup and hold slack in ps for each ordered pair of the synchronous clocks, "
            "by lane instance and for paths with both ends in the top. A path belongs to the lane "
            "that holds its endpoint, else to the lane that holds its startpoint. A dash marks a "
            "pair without paths in that part.", 78) + "\n\n")
        for session in sessions:
            stages = ", ".join(f"{row[0]} at {row[1]}" for row in session.rows("stage"))
            parasitics = ", ".join(f"{row[0]} {row[1]}" for row in session.rows("parasitics"))
            handle.write(textwrap.fill(f"- {session.corner}: {stages}, parasitics {parasitics}, "
                                       f"clocks {session.first('clocks', 0)}.", 78,
                                       subsequent_indent="  ") + "\n")
        handle.write("\n" + rule + "\n")
        handle.write(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in rows:
            handle.write(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
    print(f"ratio table: {table}")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Judges the results of the flat timing sessions.")
    parser.add_argument("check", choices=("flat", "clocks", "ratio"))
    parser.add_argument("results", nargs="+", help="results files of the flat sessions")
    parser.add_argument("--table", help="where the ratio table goes")
    arguments = parser.parse_args()
    if arguments.check == "flat":
        verdict = judge_flat(arguments.results)
    elif arguments.check == "clocks":
        verdict = judge_clocks(arguments.results)
    else:
        if not arguments.table:
            parser.error("the ratio check needs --table")
        verdict = judge_ratio(arguments.results, arguments.table)
    print(f"{arguments.check}: {verdict.failures} failed")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
