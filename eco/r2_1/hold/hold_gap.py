"""Hold slack at one corner by endpoint class, as the flow's stages see it and as
sign-off does, on one layout.

    python3 hold_gap.py SIGNOFF_RUN CORNER NAME=TSV ...

Each TSV holds mode, endpoint and hold slack in ps (hold_gap.tcl). Sign-off's
own slacks come from its timing facts at CORNER in both modes. For each class
the report gives the endpoints, the mean, least and most gap to sign-off
(the stage's slack less sign-off's, so a negative gap is pessimism), the
endpoints that the stage reads under 15, 10 and 5 ps and sign-off does not,
and the least and most gap on the endpoints that sign-off puts within 40 ps
of their hold limit, where a repair margin matters.
"""
import re
import sys
from collections import defaultdict

CLASSES = [
    ("snapshot", r"^u_corr_engine\.s_[iq]\[\d+\]\S*/D$"),
    ("ADC capture", r"^u_adc_capture\.\S*/D$"),
    ("cfg_bridge", r"^u_cfg_bridge\.\S*/D$"),
    ("register files", r"^u_corr_engine\.g_ram\S*u_sram/"),
    ("lane pins", r"^u_lane\d/(?!scan_in)"),
    ("scan inputs", r"(/SI$|^u_lane\d/scan_in)"),
    ("other", r"."),
]


NEAR = 40.0


def endpoint_class(name):
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return "other"


def read_signoff(run, corner):
    slacks = {}
    for mode in ("func", "shift"):
        with open(f"{run}/timing/{mode}/{corner}/sta.tsv") as facts:
            for line in facts:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == "min":
                    key = (mode, fields[5])
                    slack = float(fields[4]) * 1000.0
                    slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def read_stage(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            mode, name, slack = line.rstrip("\n").split("\t")
            key = (mode, name)
            slacks[key] = min(float(slack), slacks.get(key, float(slack)))
    return slacks


def main():
    corner = sys.argv[2]
    signoff = read_signoff(sys.argv[1], corner)
    print(f"sign-off run {sys.argv[1]}: {len(signoff)} endpoint and mode pairs at {corner}")
    for argument in sys.argv[3:]:
        name, path = argument.split("=", 1)
        stage = read_stage(path)
        gaps = defaultdict(list)
        near = defaultdict(list)
        under = defaultdict(lambda: [0, 0, 0])
        for key, slack in stage.items():
            if key not in signoff:
                continue
            label = endpoint_class(key[1])
            gap = slack - signoff[key]
            gaps[label].append(gap)
            if signoff[key] < NEAR:
                near[label].append(gap)
            for index, margin in enumerate((15.0, 10.0, 5.0)):
                if slack < margin <= signoff[key]:
                    under[label][index] += 1
        print(f"\n{name}")
        print(f"{'class':<16} {'ends':>6} {'mean gap':>9} {'least':>8} {'most':>8} {'<15':>6} {'<10':>6} {'<5':>6}"
              f" {'near':>6} {'least':>8} {'most':>8}")
        for label, _ in CLASSES:
            values = gaps.get(label)
            if not values:
                continue
            close = near.get(label, [])
            close_text = f" {len(close):6d} {min(close):8.1f} {max(close):8.1f}" if close else f" {0:6d} {'-':>8} {'-':>8}"
            print(f"{label:<16} {len(values):6d} {sum(values) / len(values):9.1f} {min(values):8.1f} "
                  f"{max(values):8.1f} {under[label][0]:6d} {under[label][1]:6d} {under[label][2]:6d}" + close_text)


if __name__ == "__main__":
    main()
