#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import ROOT, cell_models

# Each design's bench runs under a wrapper that probes the test points inside the RTL. The
# sign-off benches may not reach inside the design, so these probes live apart from them.
WRAPPERS = {
    "ack_slice": "slice_test_points_tb",
    "beccles_ack": "top_test_points_tb",
}
MACRO_MODELS = ["macros/fakeregfile_128x64.sv", "macros/fakeram7_2048x39.sv", "macros/fakeram7_64x256.sv"]


def main():
    parser = argparse.ArgumentParser(description="A bench run with probes on the scan test points of the RTL.")
    parser.add_argument("design", choices=sorted(WRAPPERS))
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the cell models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs: FILELIST TOP ARGS")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--test", default="scan", help="the bench's +test case")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    with open(ROOT / "designs" / f"{args.design}.json") as handle:
        design = json.load(handle)

    # Bench files first, since the macro models import their package.
    wrapper = WRAPPERS[args.design]
    files = [ROOT / name for name in design["bench"]["files"]]
    files += [ROOT / name for name in MACRO_MODELS]
    files.append(cell_models(args.platform, work))
    files += [ROOT / name for name in design["files"]]
    files += [ROOT / "tb" / "scan" / name for name in ("gate_watch.sv", "ram_watch.sv", f"{wrapper}.sv")]
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(name) for name in files) + "\n")

    log = work / "test_points.log"
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.simulator) + [str(file_list), wrapper, f"+test={args.test}"],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("PROBE ") or "Error" in line or "error" in line.split(":")[0]:
            print(line)
    passed = result.returncode == 0 and "BENCH PASS" in (line.strip() for line in lines)
    print(f"{'PASS' if passed else 'FAIL'} test points of the {args.design} RTL, +test={args.test}, "
          f"in {time.time() - started:.0f} s, log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
