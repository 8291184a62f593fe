#!/usr/bin/env python3
"""Coverage loss of a run by cause, with the faults that each modelled design change recovers."""
import argparse
import json
import sys
from collections import Counter
from pathlib import Path

LOST = ("AU", "ND", "PT")


def read_classes(folder):
    path = Path(folder) / "faults.txt"
    if not path.is_file():
        sys.exit(f"losses: {path} does not exist")
    classes = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "fault":
            continue
        if len(words) != 9:
            sys.exit(f"losses: unparsed line in {path}: {line[:80]}")
        classes[(words[3], words[4], words[5])] = (words[2], words[8])
    if not classes:
        sys.exit(f"losses: {path} lists no fault")
    summary = json.loads((Path(folder) / "summary.json").read_text())
    return classes, summary


def coverage(summary):
    counts = summary["classes"]
    total = sum(counts.values())
    detected = counts["DT"] + counts["DS"]
    return 100.0 * detected / (total - counts["UD"]), 100.0 * detected / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("--change", action="append", default=[], help="LABEL=FOLDER")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base, base_summary = read_classes(args.base)
    lines = []
    test, fault = coverage(base_summary)
    lines.append(f"base {test:.2f} {fault:.2f}")
    reasons = Counter(reason for cls, reason in base.values() if cls in LOST)
    for reason, count in sorted(reasons.items(), key=lambda item: -item[1]):
        lines.append(f"lost {reason} {count}")
    recovered = {}
    for item in args.change:
        label, _, folder = item.partition("=")
        changed, summary = read_classes(folder)
        if set(changed) != set(base):
            sys.exit(f"losses: {folder} has another fault list than {args.base}")
        missing = [key for key, (cls, _) in base.items() if cls in LOST and changed[key][0] == "--"]
        if missing:
            sys.exit(f"losses: {folder} did not run {len(missing)} of the faults that the base lost")
        gained = {key for key, (cls, _) in base.items() if cls in LOST and changed[key][0] in ("DT", "DS")}
        counts = base_summary["classes"]
        total = sum(counts.values())
        detected = counts["DT"] + counts["DS"] + len(gained)
        test, fault = 100.0 * detected / (total - counts["UD"]), 100.0 * detected / total
        by_reason = Counter(base[key][1] for key in gained)
        lines.append(f"change {label} {len(gained)} {test:.2f} {fault:.2f} " +
                     " ".join(f"{reason}:{count}" for reason, count in sorted(by_reason.items())))
        recovered[label] = gained
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
