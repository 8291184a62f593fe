#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import ROOT, cell_models

# The top bench on the RTL, with every two-flop synchronizer replaced by a model whose first
# stages resolve a changed input one edge late at random, bit by bit.
DESIGN = "beccles_ack"
SYNC_RTL = "rtl/common/sync2.sv"
SYNC_MODEL = "tb/cdc/sync2_meta.sv"
MACRO_MODELS = ["macros/fakeregfile_128x64.sv", "macros/fakeram7_2048x39.sv", "macros/fakeram7_64x256.sv"]


def main():
    parser = argparse.ArgumentParser(description="A top bench run with a synchronizer model that resolves late at random.")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the cell models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs: FILELIST TOP ARGS")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--test", default="mbist_status", help="the bench's +test case")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    with open(ROOT / "designs" / f"{DESIGN}.json") as handle:
        design = json.load(handle)
    if SYNC_RTL not in design["files"]:
        sys.exit(f"sync_model_run: {SYNC_RTL} is not a file of {DESIGN}")

    # Bench files first, since the macro models import their package.
    files = [ROOT / name for name in design["bench"]["files"]]
    files += [ROOT / name for name in MACRO_MODELS]
    files.append(cell_models(args.platform, work))
    files += [ROOT / (SYNC_MODEL if name == SYNC_RTL else name) for name in design["files"]]
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(name) for name in files) + "\n")

    # The bench prints on standard output and the simulator's own messages go to the error log,
    # so the last line of the log is the bench's.
    log = work / f"{args.test}.log"
    errors = work / f"{args.test}.err"
    with open(log, "w") as handle, open(errors, "w") as error_handle:
        result = subprocess.run(shlex.split(args.simulator) + [str(file_list), design["bench"]["top"], f"+test={args.test}"],
                                stdout=handle, stderr=error_handle, cwd=ROOT)
    lines = [line.rstrip() for line in log.read_text().splitlines() if line.strip()]
    for line in lines:
        if line.startswith(("BENCH ", "check failed", f"{args.test}:")):
            print(line)
    if result.returncode != 0:
        print(f"the simulator exited {result.returncode}, see {errors}")
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    print(f"{'PASS' if passed else 'FAIL'} {DESIGN} bench with the synchronizer model, +test={args.test}, "
          f"in {time.time() - started:.0f} s, log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
