#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from scan_shift import MACRO_MODELS, ROOT, SLICES, cell_models, netlist

PERIOD_NS = 1.176
SCOPE = "beccles_ack_tb.dut"
THRESHOLDS = ("LVT", "RVT", "SLVT")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MACRO_LIBS = ("fakeregfile_128x64", "fakeram7_2048x39", "fakeram7_64x256")
LOGIC_GROUPS = ("Sequential", "Combinational", "Clock")
CLOCKS = ("clk", "hclk", "tck")
MACRO_OUTPUTS = {"fakeregfile_128x64": ("rdata_out", 64), "fakeram7_2048x39": ("rd_out", 39),
                 "fakeram7_64x256": ("rd_out", 256)}

MIN_ANNOTATED = 0.95
# Each run is measured over the window in which its signal is high: the workload's sustained-arrival
# window of 4,000 cycles, and the first MBIST march of each MBIST run.
RUNS = {
    "workload": ("beccles_ack_tb.window_on", "func"),
    "mbist_tap": ("beccles_ack_tb.dut.mbist_run", "mbist"),
    "mbist_ahb": ("beccles_ack_tb.dut.mbist_run", "mbist"),
}

WINDOW_MONITOR = """module activity_window;
  initial begin
    $timeformat(-12, 0, "", 0);
    wait ({signal} === 1'b1);
    $display("ACTIVITY START %t", $realtime);
    wait ({signal} === 1'b0);
    $display("ACTIVITY END %t", $realtime);
    $finish;
  end
endmodule

bind beccles_ack_tb activity_window u_activity_window ();
"""


# SIMULATION
def bench_files(work, platform):
    with open(ROOT / "designs" / "beccles_ack.json") as handle:
        design = json.load(handle)
    rtl = [ROOT / name for name in design["files"] if not name.startswith(("macros/", "tb/"))]
    bench = [ROOT / name for name in design["bench"]["files"] if name not in MACRO_MODELS]
    return [cell_models(platform, work)] + [ROOT / name for name in MACRO_MODELS] + rtl + bench


def simulate(simulator, files, run, work, start_ps=None):
    """Runs the bench up to the end of the run's window; with start_ps, the activity of the window is written."""
    signal = RUNS[run][0]
    monitor = work / f"{run}_window.sv"
    monitor.write_text(WINDOW_MONITOR.format(signal=signal))
    file_list = work / f"{run}.f"
    file_list.write_text("\n".join(str(name) for name in files + [monitor]) + "\n")

    environment = dict(os.environ)
    saif = work / f"{run}.saif"
    if start_ps is not None:
        environment.update(ACTIVITY_FILE=str(saif), ACTIVITY_SCOPE=SCOPE, ACTIVITY_FROM=str(start_ps))
    log = work / f"{run}{'' if start_ps is None else '_activity'}.log"
    command = shlex.split(simulator) + [str(file_list), "beccles_ack_tb", f"+test={run}", f"+period_ns={PERIOD_NS}"]
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text()
    start = re.search(r"ACTIVITY START (\d+)", text)
    end = re.search(r"ACTIVITY END (\d+)", text)
    if not start or not end:
        sys.exit(f"power_split: the {run} run never opened and closed its window, see {log}")
    return int(start.group(1)), int(end.group(1)), saif


# ACTIVITY
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    """Returns the duration and the toggle count and high time of every net, by dotted path."""
    duration = None
    nets = {}
    stack = []
    scope = []
    opening = False
    for token in re.findall(r'\(|\)|"[^"]*"|[^\s()]+', Path(path).read_text()):
        if token == "(":
            opening = True
            continue
        if opening:
            stack.append((token, [], {}))
            opening = False
            continue
        if token == ")":
            keyword, items, values = stack.pop()
            if keyword == "INSTANCE":
                scope.pop()
            elif keyword in ("T0", "T1", "TX", "TC"):
                stack[-1][2][keyword] = int(items[0])
            elif keyword == "DURATION":
                duration = int(items[0])
            elif values and stack and stack[-1][0] == "NET":
                nets[".".join(scope + [unescape(keyword)])] = values
            continue
        keyword, items, _ = stack[-1]
        items.append(token)
        if keyword == "INSTANCE" and len(items) == 1:
            scope.append(unescape(token))
    if duration is None:
        sys.exit(f"power_split: {path} gives no duration")
    return duration, nets


def activity_lines(nets, prefix, objects, cycles, duration):
    """set_power_activity for every input port, register output and macro output that the RTL activity names."""
    registers, ports, macros = objects
    lines = []
    matched = 0
    for name, pin in registers:
        rtl = re.sub(r"\$_\w+_$", "", unescape(name))
        values = nets.get(f"{prefix}{rtl}")
        if values is not None:
            high = values["T0"]
        else:
            # Kit cells instantiated in the RTL (synchronizers, reset flops) keep their own QN.
            values = nets.get(f"{prefix}{rtl}.QN")
            if values is None:
                continue
            high = values["T1"]
        matched += 1
        lines.append(f"set_power_activity -pins [get_pins {{{name}/{pin}}}] -clock clk "
                     f"-activity {values['TC'] / cycles:.6f} -duty {high / duration:.4f}")
    for port in ports:
        if port in CLOCKS:
            continue
        values = nets.get(f"{prefix}{port}")
        if values is None:
            continue
        lines.append(f"set_power_activity -input_ports [get_ports {{{port}}}] -clock clk "
                     f"-activity {values['TC'] / cycles:.6f} -duty {values['T1'] / duration:.4f}")
    for name, pin, width in macros:
        for bit in range(width):
            values = nets.get(f"{prefix}{unescape(name)}.{pin}[{bit}]")
            if values is None:
                continue
            lines.append(f"set_power_activity -pins [get_pins {{{name}/{pin}[{bit}]}}] -clock clk "
                         f"-activity {values['TC'] / cycles:.6f} -duty {values['T1'] / duration:.4f}")
    return lines, matched


def netlist_objects(verilog):
    """Registers with their output pin, input ports and macros with their outputs, of a flat Verilog netlist."""
    text = Path(verilog).read_text()
    registers = []
    macros = []
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s+\(", text, re.M):
        name = re.sub(r"([\[\]])", r"\\\1", name[1:] if name.startswith("\\") else name)
        if re.match(r"(SDFH|DFFHQN|DFFASRHQN|DFFLQN)", cell):
            registers.append((name, "QN"))
        elif cell in MACRO_OUTPUTS:
            macros.append((name, *MACRO_OUTPUTS[cell]))
    ports = []
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for port in names.split(","):
            port = port.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports += [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(port)
    return registers, ports, macros


# POWER
def liberty_files(platform, extra):
    libs = []
    for threshold in THRESHOLDS:
        for group in CELL_GROUPS:
            libs += sorted((Path(platform) / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_2*.lib*"))
    libs += [Path(platform) / "lib" / "NLDM" / f"{macro}.lib" for macro in MACRO_LIBS]
    return libs + [Path(name) for name in extra]


def report_power(layout, def_file, spef, lefs, libs, sdc, platform, activity_files, work, name):
    """Logic power in mW of a level for each activity file, from the report's group totals. Wires are
    the extracted ones where a SPEF is given, else estimated from placement."""
    lines = [f"read_lef {lef}" for lef in lefs] + [f"read_liberty {lib}" for lib in libs]
    lines += [f"read_def {def_file}", f"read_sdc {sdc}", f"source {platform}/setRC.tcl"]
    lines += [f"read_spef {spef}"] if spef else ["estimate_parasitics -placement"]
    for activity in activity_files:
        lines += [f"source {activity}", f'puts "POWER REPORT {activity}"', "report_power"]
    script = work / f"{name}.tcl"
    script.write_text("\n".join(lines) + "\n")
    log = work / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(layout) + [str(script)], stdout=handle, stderr=subprocess.STDOUT)
    reports = log.read_text().split("POWER REPORT ")[1:]
    if result.returncode != 0 or len(reports) != len(activity_files):
        sys.exit(f"power_split: the power report of {name} failed, see {log}")
    figures = []
    for report in reports:
        groups = {}
        for group in LOGIC_GROUPS + ("Macro", "Total"):
            match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
            if not match:
                sys.exit(f"power_split: no {group} line in the power report of {name}, see {log}")
            groups[group] = float(match.group(4)) * 1e3
        figures.append(groups)
    return figures


# SIGN-OFF'S WORKLOAD
def configuration(path):
    """The tables of a sign-off configuration and of the files it includes."""
    if not Path(path).is_file():
        sys.exit(f"power_split: {path} does not exist")
    with open(path, "rb") as handle:
        tables = [tomllib.load(handle)]
    included = tables[0].get("include", [])
    for name in [included] if isinstance(included, str) else included:
        tables += configuration(ROOT / name)
    return tables


def signoff_plusargs(path):
    """The bench run whose activity sign-off takes for power and drop: [power] workload, else the
    run named *workload*, else the first. Returns the design and the run's plusargs."""
    tables = configuration(path)
    chosen = next((table["power"]["workload"] for table in tables if "workload" in table.get("power", {})), None)
    design = next((table["design"] for table in tables if "design" in table), None)
    if design is None:
        sys.exit(f"power_split: {path} names no design")
    with open(ROOT / design) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    words = [{word.lstrip("+") for word in entry.split()} for entry in plusargs]
    if chosen is not None:
        wanted = {word.lstrip("+") for word in chosen.replace(",", " ").split()}
        matches = [entry for entry, given in zip(plusargs, words) if wanted <= given]
    else:
        matches = [entry for entry in plusargs if "workload" in entry] or plusargs[:1]
    if not matches:
        sys.exit(f"power_split: sign-off's workload '{chosen}' matches no run of {design}")
    return design, matches[0]


def signoff_run(path):
    _, plusargs = signoff_plusargs(path)
    test = re.search(r"\+?test=(\w+)", plusargs)
    if not test or test.group(1) not in RUNS:
        sys.exit(f"power_split: sign-off takes the run '{plusargs}', which this comparison does not measure")
    return test.group(1)


# THE SLICE'S OWN RUN
def slice_run_power(args, objects, work):
    """Logic power of one slice over the whole run that the slice's sign-off takes from its own bench."""
    design_path, plusargs = signoff_plusargs(args.slice_config)
    with open(ROOT / design_path) as handle:
        design = json.load(handle)
    top = design["bench"]["top"]
    rtl = [ROOT / name for name in design["files"] if not name.startswith(("macros/", "tb/"))]
    bench = [ROOT / name for name in design["bench"]["files"] if name not in MACRO_MODELS]
    files = [cell_models(args.platform, work)] + [ROOT / name for name in MACRO_MODELS] + rtl + bench
    file_list = work / "slice_run.f"
    file_list.write_text("\n".join(str(name) for name in files) + "\n")
    saif = work / "slice_run.saif"
    environment = dict(os.environ, ACTIVITY_FILE=str(saif), ACTIVITY_SCOPE=f"{top}.dut", ACTIVITY_FROM="0")
    log = work / "slice_run.log"
    command = shlex.split(args.simulator) + [str(file_list), top] + plusargs.split() + [f"+period_ns={PERIOD_NS}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or "BENCH PASS" not in log.read_text() or not saif.exists():
        sys.exit(f"power_split: the slice run '{plusargs}' failed or wrote no activity, see {log}")
    duration, nets = read_saif(saif)
    cycles = duration / (PERIOD_NS * 1000)
    lines, matched = activity_lines(nets, f"{top}.dut.", objects, cycles, duration)
    print(f"slice run '{plusargs}': {cycles:.0f} cycles, {matched} of {len(objects[0])} registers annotated")
    if matched < MIN_ANNOTATED * len(objects[0]):
        sys.exit("power_split: too few slice registers carry activity in the slice's own run")
    activity = work / "slice_run_activity.tcl"
    activity.write_text("\n".join(lines) + "\n")
    libs = liberty_files(args.platform, [])
    spef = Path(args.slice_spef).resolve() if args.slice_spef else None
    figures = report_power(args.layout, Path(args.slice).resolve(), spef, args.lef, libs,
                           ROOT / "sdc" / "ack_slice" / "func.sdc", args.platform, [activity], work, "slice_run")
    return plusargs, sum(figures[0][group] for group in LOGIC_GROUPS)


def judge(totals, config):
    """Passes where the run that sign-off takes draws the most logic power."""
    larger = max(totals, key=totals.get)
    print(f"{larger} draws more logic power ({totals[larger]:.2f} mW)")
    if not config:
        return 0
    taken = signoff_run(config)
    if totals[taken] < totals[larger]:
        print(f"FAIL sign-off takes the {taken} run ({totals[taken]:.2f} mW) for power and drop, "
              f"below {larger} ({totals[larger]:.2f} mW)")
        return 1
    print(f"PASS sign-off takes the {taken} run, the larger logic power")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Logic power of the workload and MBIST runs on the levels.")
    parser.add_argument("top", nargs="?", help="placed or routed DEF of beccles_ack")
    parser.add_argument("slice", nargs="?", help="placed or routed DEF of ack_slice")
    parser.add_argument("--top-spef", help="parasitics of the routed top")
    parser.add_argument("--slice-spef", help="parasitics of the routed slice")
    parser.add_argument("--config", help="sign-off configuration whose workload must be the larger")
    parser.add_argument("--totals", help="logic power of each run from an earlier comparison, in place of a new one")
    parser.add_argument("--slice-config", help="the slice's sign-off configuration, whose own run must draw at least "
                                               "the power of one slice in the larger top run")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--lib", action="append", default=[], help="timing view of ack_slice for the top")
    parser.add_argument("--platform", help="ASAP7 platform folder")
    parser.add_argument("--simulator", help="command that compiles and runs: FILELIST TOP ARGS")
    parser.add_argument("--layout", help="command that runs an OpenROAD script")
    parser.add_argument("--work", help="scratch folder")
    args = parser.parse_args()

    if args.totals:
        if not Path(args.totals).is_file():
            sys.exit(f"power_split: {args.totals} does not exist")
        totals = json.loads(Path(args.totals).read_text())
        if set(totals) != set(RUNS):
            sys.exit(f"power_split: {args.totals} gives the runs {sorted(totals)}, expected {sorted(RUNS)}")
        return judge(totals, args.config)
    if not all((args.top, args.slice, args.platform, args.simulator, args.layout, args.work)):
        sys.exit("power_split: a comparison needs both DEFs, --platform, --simulator, --layout and --work")
    for path in [args.top, args.slice] + [name for name in (args.top_spef, args.slice_spef) if name]:
        if not Path(path).is_file():
            sys.exit(f"power_split: {path} does not exist")

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "decision.json").unlink(missing_ok=True)
    files = bench_files(work, args.platform)
    levels = {"beccles_ack": netlist(args.top, args.lef, work, "beccles_ack", args.layout),
              "ack_slice": netlist(args.slice, args.lef, work, "ack_slice", args.layout)}
    objects = {level: netlist_objects(path) for level, path in levels.items()}

    # ACTIVITY OF EACH RUN
    activity = {"beccles_ack": {}, "ack_slice": {}}
    windows = {}
    for run in RUNS:
        start, end, _ = simulate(args.simulator, files, run, work)
        _, _, saif = simulate(args.simulator, files, run, work, start)
        duration, nets = read_saif(saif)
        if abs(duration - (end - start)) > 1:
            sys.exit(f"power_split: the {run} activity covers {duration} ps, the window {end - start} ps")
        cycles = duration / (PERIOD_NS * 1000)
        windows[run] = cycles
        prefixes = {"beccles_ack": [f"{SCOPE}."], "ack_slice": [f"{SCOPE}.u_slice{index}." for index in range(SLICES)]}
        for level, level_prefixes in prefixes.items():
            registers = objects[level][0]
            for index, prefix in enumerate(level_prefixes):
                lines, matched = activity_lines(nets, prefix, objects[level], cycles, duration)
                path = work / f"{run}_{level}_{index}.tcl"
                path.write_text("\n".join(lines) + "\n")
                activity[level].setdefault(run, []).append(path)
                print(f"{run}: {prefix.rstrip('.')} {matched} of {len(registers)} registers annotated from the RTL")
                if matched < MIN_ANNOTATED * len(registers):
                    sys.exit(f"power_split: too few registers of {level} carry RTL activity, "
                             f"the netlist does not follow the RTL names")

    # POWER
    sdc_of = {run: mode for run, (_, mode) in RUNS.items()}
    power = {}
    for level, def_file, spef in (("beccles_ack", args.top, args.top_spef), ("ack_slice", args.slice, args.slice_spef)):
        libs = liberty_files(args.platform, args.lib if level == "beccles_ack" else [])
        spef = Path(spef).resolve() if spef else None
        for run in RUNS:
            sdc = ROOT / "sdc" / level / f"{sdc_of[run]}.sdc"
            power[(level, run)] = report_power(args.layout, Path(def_file).resolve(), spef, args.lef, libs, sdc,
                                               args.platform, activity[level][run], work, f"{level}_{run}")

    # RESULT
    print(f"{'run':<10} {'cycles':>7} {'top mW':>8} {'slices mW':>10} {'logic mW':>9}")
    totals = {}
    for run in RUNS:
        top = sum(power[("beccles_ack", run)][0][group] for group in LOGIC_GROUPS)
        slices = sum(sum(figures[group] for group in LOGIC_GROUPS) for figures in power[("ack_slice", run)])
        totals[run] = top + slices
        print(f"{run:<10} {windows[run]:>7.0f} {top:>8.2f} {slices:>10.2f} {totals[run]:>9.2f}")
    (work / "totals.json").write_text(json.dumps(totals, indent=2) + "\n")
    print(f"wires {'extracted' if args.top_spef and args.slice_spef else 'estimated from placement'}, "
          f"in {time.time() - started:.0f} s")
    verdict = judge(totals, args.config)

    # The slice is signed off at the activity of its own bench, which must not fall below what a
    # slice draws in the larger of the top's runs.
    if args.slice_config:
        larger = max(totals, key=totals.get)
        per_slice = max(sum(figures[group] for group in LOGIC_GROUPS) for figures in power[("ack_slice", larger)])
        plusargs, own = slice_run_power(args, objects["ack_slice"], work)
        print(f"slice logic power: {own:.2f} mW in its own run '{plusargs}', {per_slice:.2f} mW for the busiest "
              f"slice in the top's {larger} run")
        if own < per_slice:
            print(f"FAIL the slice's sign-off takes '{plusargs}' at {own:.2f} mW, below the {per_slice:.2f} mW "
                  f"of a slice in the top's {larger} run")
            verdict = 1
        else:
            print(f"PASS the slice's sign-off run draws at least a slice's share of the top's {larger} run")
        # The decision is kept for the slice's power at the top, which takes it from the slice's sign-off run
        decision = {"larger": larger, "totals": totals, "slice_run": plusargs, "slice_run_mw": own,
                    "busiest_slice_mw": per_slice, "slice_run_covers": own >= per_slice}
        (work / "decision.json").write_text(json.dumps(decision, indent=2) + "\n")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
