#!/usr/bin/env python3
"""Write the table of worst setup and hold slack by mode and corner of two sign-off runs.

Usage: slack_table.py BEFORE/report.json AFTER/report.json [LABEL_BEFORE LABEL_AFTER]

Reads the figures setup_slack_<mode>_<corner>_ns and hold_slack_<mode>_<corner>_ns of each
report and prints an reStructuredText table in ps, with the change from the first run to the
second. A figure missing from either report is an error (exit 1), never a blank row.
"""
import json
import sys

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("SS", "TT", "FF")


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        raise SystemExit(f"slack_table.py: {path} has no figures")
    return report["figures"]


def ps(value):
    text = f"{value * 1000.0:+,.1f}"
    return "+0.0" if text == "-0.0" else text


def main(argv):
    if len(argv) not in (3, 5):
        raise SystemExit(__doc__)
    before, after = figures(argv[1]), figures(argv[2])
    labels = argv[3:5] if len(argv) == 5 else ["1.0", "1.1"]
    rows = []
    missing = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in before or key not in after:
                    missing.append(key)
                    continue
                old, new = before[key], after[key]
                row += [ps(old), ps(new), ps(new - old)]
            rows.append(row)
    if missing:
        print("slack_table.py: figures missing: " + ", ".join(missing), file=sys.stderr)
        return 1
    head = ["mode", "corner",
            f"setup {labels[0]}", f"setup {labels[1]}", "change",
            f"hold {labels[0]}", f"hold {labels[1]}", "change"]
    widths = [max(len(r[i]) for r in rows + [head]) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    def line(cells):
        return "  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip()
    print(rule)
    print(line(head))
    print(rule)
    for r in rows:
        print(line(r))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
