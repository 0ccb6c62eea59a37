#!/usr/bin/env python3
import argparse
import os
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


# A ratio entry: the worst slack and its endpoint, or None for no path.
def ratio_entry(words):
    value, endpoint = words
    if value == "-":
        return None
    return (number(value), endpoint)


def ratio_rows(session):
    found = {}
    for row in session.rows("ratio"):
        if len(row) == 9 and row[3] == "setup" and row[6] == "hold":
            found[tuple(row[:3])] = {"setup": ratio_entry(row[4:6]), "hold": ratio_entry(row[7:9])}
    return found


def stamp_source(path):
    try:
        with open(path) as handle:
            checksum, database = handle.readline().split()[:2]
    except (OSError, ValueError):
        return None
    return database, checksum


def literal(text):
    return f"``{text}``"


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def write_ratio_document(path, sessions, entries, misses, target, commit, stamps):
    first = sessions[0]
    lines = [
        "Ratio report",
        "============",
        "",
        textwrap.fill(
            "Panaca-DFE runs three synchronous clocks: clk_smp at 1 GHz, and clk_h and clk_q, which the "
            "top divides from it by 2 and by 4. This report gives the worst setup and hold slack of every "
            "ordered pair of these clocks, from launch to capture and with the same-clock pairs, for each "
            "lane instance u_lane0 to u_lane7 and for the top's own registers, at the "
            + " and ".join(session.corner for session in sessions) + " corners.", 78),
        "",
        textwrap.fill(
            "The file is generated by scripts/timing/judge.py from the flat timing sessions"
            + (f" with ``make {target}``" if target else "") + ", and is not edited by hand.", 78),
        "",
        "Source",
        "------",
        "",
    ]
    source = [["commit", commit or "not recorded"]]
    stages = {row[0]: row[1] for row in first.rows("stage")}
    parasitics = {row[0]: row[1] for row in first.rows("parasitics")}
    for level in ("dfe_lane", "panaca_dfe"):
        text = f"stage {stages.get(level, '?')}, parasitics {parasitics.get(level, '?')}"
        if level in stamps:
            database, checksum = stamps[level]
            text = f"{literal(database)} (sha256 {checksum[:12]}), " + text
        source.append([level, text])
    source.append(["constraints", literal(first.first("constraints", 0)) + ", mode " + first.mode])
    derate = dict(zip(*[iter(first.lines.get("derate", [[]])[0])] * 2))
    source.append(["derates", f"early {derate.get('early', '?')}, late {derate.get('late', '?')}"])
    source.append(["clocks", first.first("clocks", 0)])
    lines.append(rst_table(["item", "value"], source))
    lines += [
        "Method",
        "------",
        "",
        "- " + textwrap.fill(
            "Both levels are timed flat in one session per corner. The top's routed netlist has the "
            "lane's routed netlist linked in for each u_laneN, and each level's extracted parasitics "
            "are read by instance path. The clocks are propagated through the built trees.", 76,
            subsequent_indent="  "),
        "- " + textwrap.fill(
            "A path belongs to the lane that holds its endpoint, else to the lane that holds its "
            "startpoint, else to the top. Paths between the top's ports and its registers are left to "
            "the top's port budgets.", 76, subsequent_indent="  "),
        "- " + textwrap.fill(
            "Setup is searched up to flops, SRAMs and clock gates. The lockup latches of the scan chains "
            "borrow in func mode, so their data pins read zero. The time that they borrow is counted "
            "on the path that leaves the latch. Hold is searched up to every register, latches "
            "included.", 76, subsequent_indent="  "),
        "- " + textwrap.fill(
            "Only func mode is reported, because in shift mode every register runs on scan_clk.", 76,
            subsequent_indent="  "),
        "- Slack is in ps. A pair without a path in that part reads \"no path\".",
        "",
    ]
    for session in sessions:
        title = f"Results at {session.corner}"
        lines += [title, "-" * len(title), ""]
        rows = []
        for part in PARTS:
            for launch in FAMILY:
                for capture in FAMILY:
                    row = [part, launch, capture]
                    found = entries.get((session.corner, part, launch, capture))
                    for check in ("setup", "hold"):
                        if found is None:
                            row += ["missing", ""]
                        elif found[check] is None:
                            row += ["no path", ""]
                        else:
                            row += [f"{found[check][0]:.1f}", literal(found[check][1])]
                    rows.append(row)
        lines.append(rst_table(["part", "launch", "capture", "setup", "setup endpoint", "hold",
                                "hold endpoint"], rows))
    lines += ["Misses", "------", ""]
    if misses:
        lines.append(textwrap.fill(f"{len(misses)} entries are negative:", 78))
        lines.append("")
        lines += [f"- {text}" for text in misses]
    else:
        lines.append("No entry is negative.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def judge_ratio(paths, table, target=None, commit=None, stamp_paths=()):
    verdict = Verdict()
    entries = {}
    misses = []
    sessions = verdict.sessions(paths)
    for session in sessions:
        describe(session)
        for row in session.rows("parasitics"):
            verdict.item(row[1] == "extracted", f"{session.name()} ratio: parasitics of {row[0]} {row[1]}")
        clocks = session.first("clocks", 0)
        verdict.item(clocks == "propagated", f"{session.name()} ratio: clocks {clocks}")
        found = ratio_rows(session)
        for part in PARTS:
            for launch in FAMILY:
                for capture in FAMILY:
                    key = (part, launch, capture)
                    if key not in found:
                        verdict.item(False, f"{session.name()} ratio {part} {launch} to {capture}: missing")
                        continue
                    entries[(session.corner,) + key] = found[key]
        negative = []
        for key, value in found.items():
            for check in ("setup", "hold"):
                entry = value[check]
                if entry is not None and (entry[0] is None or entry[0] < 0):
                    negative.append(f"{' '.join(key)} {check}")
                    misses.append(f"{session.corner} {key[0]} {key[1]} to {key[2]} {check}: "
                                  f"{entry[0]} ps at {literal(entry[1])}")
        verdict.item(not negative, f"{session.name()} ratio: {len(negative)} negative entries "
                     + ", ".join(negative[:4]))
        verdict.problems(session)
    if not sessions:
        return verdict

    stamps = {}
    for path in stamp_paths:
        source = stamp_source(path)
        verdict.item(source is not None, f"ratio: layout stamp {path}" + ("" if source else " cannot be read"))
        if source:
            stamps[os.path.basename(path).split(".")[0]] = source
    write_ratio_document(table, sessions, entries, misses, target, commit, stamps)
    print(f"ratio table: {table}")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Judges the results of the flat timing sessions.")
    parser.add_argument("check", choices=("flat", "clocks", "ratio"))
    parser.add_argument("results", nargs="+", help="results files of the flat sessions")
    parser.add_argument("--table", help="where the ratio table goes")
    parser.add_argument("--target", help="the make target that writes the ratio table")
    parser.add_argument("--commit", help="the commit that the ratio table is made from")
    parser.add_argument("--stamp", action="append", default=[],
                        help="a layout stamp of a level, whose first line gives the database and its checksum")
    arguments = parser.parse_args()
    if arguments.check == "flat":
        verdict = judge_flat(arguments.results)
    elif arguments.check == "clocks":
        verdict = judge_clocks(arguments.results)
    else:
        if not arguments.table:
            parser.error("the ratio check needs --table")
        verdict = judge_ratio(arguments.results, arguments.table, arguments.target, arguments.commit,
                              arguments.stamp)
    print(f"{arguments.check}: {verdict.failures} failed")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
