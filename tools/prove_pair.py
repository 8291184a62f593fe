#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

VERDICTS = {0: "equivalent", 1: "different", 2: "undecided", 3: "refused", 4: "refused", 5: "failed"}

parser = argparse.ArgumentParser()
parser.add_argument("golden")
parser.add_argument("candidate")
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--budget", type=int, default=600)
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
args = parser.parse_args()

# eqcheck refuses paths through links and inputs in its own folder, so the netlists must sit
# one level below the real work folder.
work = Path(os.path.realpath(args.work))
netlists = [Path(os.path.realpath(path)) for path in (args.golden, args.candidate)]
for path in netlists:
    if not path.is_file():
        sys.exit(f"prove_pair: no netlist {path}")
    if path.parent == work or work not in path.parents:
        sys.exit(f"prove_pair: {path} must lie in a folder below {work}")

lib_dir = Path(args.platform) / "lib" / "NLDM"
libs = []
for vt in ("LVT", "RVT", "SLVT"):
    libs += [lib_dir / f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
             lib_dir / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
             lib_dir / f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
             lib_dir / f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
             lib_dir / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"]
missing = [str(lib) for lib in libs if not lib.is_file()]
if missing:
    sys.exit(f"prove_pair: no Liberty file {missing[0]}")

# Both sides are one combinational frame, so the job names no clock and no register rule.
job = work / "job.yaml"
relative = [os.path.relpath(path, work) for path in netlists]
job.write_text(
    f"input_paths: [{relative[0]}, {relative[1]}]\n"
    f"verilog_design1_top: {args.top}\n"
    f"verilog_design2_top: {args.top}\n"
    f"liberty_files: [{', '.join(str(lib) for lib in libs)}]\n"
    "mode: strict\n"
    "no_guess: true\n"
    f"budget_wall_s: {args.budget}\n"
    f"threads: {args.threads}\n"
    "report_json: report.json\n"
    "log_file: eqcheck.log\n")
report = work / "report.json"
if report.exists():
    report.unlink()
run = subprocess.run(["eqcheck", "--config", job.name], cwd=work, capture_output=True, text=True)
(work / "verdict.txt").write_text(run.stdout + run.stderr)

verdict = VERDICTS.get(run.returncode, "failed")
result = {"verdict": verdict, "exit": run.returncode, "compared": None, "points": [], "witness": {},
          "message": ""}
lines = [line for line in (run.stdout + run.stderr).splitlines() if line.strip()]
verdict_lines = [line for line in lines if "Verdict" in line]
result["message"] = (verdict_lines or lines or ["no output"])[-1].split("] ")[-1][:300]
if report.is_file():
    data = json.loads(report.read_text())
    comparison = data.get("comparison", {})
    result["compared"] = comparison.get("compare_points_compared")
    for difference in comparison.get("differences", []):
        result["points"].append(difference.get("golden"))
        if not result["witness"]:
            result["witness"] = difference.get("witness", {})
    # Any point that the tool set aside turns a pass into a refusal.
    for design in data.get("designs", []):
        points = design.get("compare_points", {})
        set_aside = {key: count for key, count in points.get("skipped", {}).items() if count}
        if points.get("one_sided") or points.get("open") or points.get("broken") or set_aside:
            if verdict == "equivalent":
                verdict = result["verdict"] = "refused"
            result["message"] += f"; {design.get('role')} points set aside: {set_aside or points}"
elif verdict == "equivalent":
    result["verdict"] = verdict = "failed"
    result["message"] = "no report"
(work / "result.json").write_text(json.dumps(result, indent=1))
print(f"{verdict}: {result['message']}")
sys.exit({"equivalent": 0, "different": 1}.get(verdict, 2))
