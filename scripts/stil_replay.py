#!/usr/bin/env python3
import argparse
import hashlib
import multiprocessing
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import stil_read
from final_scan import read_definition
from scan_shift import MACRO_MODELS, ROOT, cell_models

BENCH = "tb/final/stil_replay_tb.sv"
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?([^;]+);", re.MULTILINE)
SIGNAL = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)(?:\[(\d+)\])?$")
DRIVE = {"0": 0, "1": 1, "X": 2}


def fail(message):
    sys.exit(f"stil_replay: {message}")


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


# DESIGN PORTS
def design_ports(paths, top):
    """Port bits of the top module as (name, direction), from the netlist that defines it."""
    for path in paths:
        text = Path(path).read_text()
        match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
        if not match:
            continue
        bits = {}
        for direction, msb, lsb, names in PORT.findall(match.group(2)):
            if direction == "inout":
                fail(f"{top} has an inout port, which the replay cannot drive and compare")
            for name in names.split(","):
                name = name.strip()
                if msb == "":
                    bits[name] = (direction, [None])
                else:
                    first, last = int(msb), int(lsb)
                    step = -1 if first >= last else 1
                    bits[name] = (direction, list(range(first, last + step, step)))
        listed = [name.strip() for name in match.group(1).split(",")]
        if sorted(listed) != sorted(bits):
            fail(f"{path}: the port list of {top} and its declarations differ")
        return bits
    fail(f"no netlist defines module {top}")


def pin_maps(stil, ports, top):
    """Every STIL signal must be a port bit of the same direction, and every port bit a signal."""
    inputs, outputs = [], []
    seen = set()
    for name, kind in stil.signals.items():
        match = SIGNAL.match(name)
        if not match or match.group(1) not in ports:
            fail(f"signal {name} is not a port of {top}")
        base, bit = match.group(1), None if match.group(2) is None else int(match.group(2))
        direction, bits = ports[base]
        if bit not in bits:
            fail(f"signal {name} is not a bit of port {base} of {top}")
        if (kind == "In") != (direction == "input"):
            fail(f"signal {name} is {kind} in the STIL file and an {direction} of {top}")
        (inputs if kind == "In" else outputs).append(name)
        seen.add((base, bit))
    missing = [f"{base}" if bit is None else f"{base}[{bit}]" for base, (_, bits) in ports.items() for bit in bits
               if (base, bit) not in seen]
    if missing:
        fail(f"{len(missing)} port bits of {top} are not STIL signals, such as {missing[0]}")
    return inputs, outputs


def write_include(path, top, ports, inputs, outputs, contexts):
    in_index = {name: index for index, name in enumerate(inputs)}
    out_index = {name: index for index, name in enumerate(outputs)}
    quoted = lambda names: ", ".join('"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"' for name in names)
    lines = [f"localparam int INPUTS = {len(inputs)};", f"localparam int OUTPUTS = {len(outputs)};",
             f"localparam int CONTEXTS = {len(contexts)};",
             f"string OUTPUT_NAME [OUTPUTS] = '{{{quoted(outputs)}}};",
             f"string CONTEXT_NAME [CONTEXTS] = '{{{quoted(contexts)}}};",
             "logic [INPUTS-1:0] pin_in;", "wire [OUTPUTS-1:0] pin_out;", f"{top} dut ("]
    connections = []
    for base, (direction, bits) in ports.items():
        index, vector = (in_index, "pin_in") if direction == "input" else (out_index, "pin_out")
        names = [base if bit is None else f"{base}[{bit}]" for bit in bits]
        parts = [f"{vector}[{index[name]}]" for name in names]
        connections.append(f"  .{base}({parts[0] if len(parts) == 1 else '{' + ', '.join(parts) + '}'})")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(path).write_text("\n".join(lines) + "\n")


# CHUNKS
def pattern_groups(statements):
    """Setup statements, then the statements of each numbered pattern, then the rest."""
    prefix, groups, tail = [], [], []
    numbers = []
    for statement in statements:
        match = re.fullmatch(r"pattern (\d+)", statement.label or "")
        if match:
            if tail:
                fail(f"line {statement.line}: pattern {match.group(1)} follows the end of the patterns")
            number = int(match.group(1))
            if not numbers or numbers[-1] != number:
                if numbers and number != numbers[-1] + 1:
                    fail(f"line {statement.line}: pattern {number} follows pattern {numbers[-1]}")
                numbers.append(number)
                groups.append([])
            groups[-1].append(statement)
        elif groups:
            tail.append(statement)
        else:
            prefix.append(statement)
    return prefix, groups, tail, numbers


def masked(stil, statement):
    """A copy of a call whose output parameters compare nothing."""
    copy = stil_read.Statement(statement.kind, statement.label, statement.line, statement.start)
    copy.name, copy.body, copy.end = statement.name, statement.body, statement.end
    for target, value, tokens in statement.assignments:
        members = stil.members(target, f"line {statement.line}")
        if all(stil.signals[member] == "Out" for member in members):
            value = re.sub(r"[^X]", "X", value)
        copy.assignments.append((target, value, tokens))
    return copy


def chunks(stil, jobs):
    """Statement lists that each start from power-up: the setup and chain test, then a contiguous range
    of patterns. The first load of a later range unloads a pattern of the range before, so its
    unload is masked. The load that follows the range unloads its last pattern."""
    if len(stil.executed) != 1 or len(stil.bursts[stil.executed[0][0]]) != 1:
        fail("the file must execute exactly one pattern block to be split")
    statements = stil.patterns[stil.bursts[stil.executed[0][0]][0]]
    if jobs == 1:
        return [(statements, "all patterns")]
    prefix, groups, tail, numbers = pattern_groups(statements)
    if len(groups) < jobs:
        fail(f"{len(groups)} patterns cannot be split into {jobs} parts")
    for group in groups:
        if group[0].kind != "Call":
            fail(f"line {group[0].line}: a pattern must begin with a call of the load procedure")
    result = []
    for job in range(jobs):
        first, last = job * len(groups) // jobs, (job + 1) * len(groups) // jobs - 1
        part = list(prefix)
        for position in range(first, last + 1):
            group = groups[position]
            if position == first and first > 0:
                part += [masked(stil, group[0])] + group[1:]
            else:
                part += group
        part += [groups[last + 1][0]] if last + 1 < len(groups) else tail
        result.append((part, f"patterns {numbers[first]} to {numbers[last]}"))
    return result


# VECTOR FILE
class VectorWriter:
    def __init__(self, stil, inputs, outputs, contexts):
        self.stil = stil
        self.names = list(stil.signals)
        self.pin = {}
        for position, name in enumerate(inputs):
            self.pin[self.names.index(name)] = position
        for position, name in enumerate(outputs):
            self.pin[self.names.index(name)] = position
        self.is_input = [stil.signals[name] == "In" for name in self.names]
        self.contexts = contexts
        self.context_index = {name: index for index, name in enumerate(contexts)}
        self.waves = {}

    def context(self, cycle):
        name = cycle.label or "unlabelled"
        if cycle.procedure:
            name += f", {cycle.procedure}"
        if name not in self.context_index:
            self.context_index[name] = len(self.contexts)
            self.contexts.append(name)
        return self.context_index[name]

    def events(self, table, index, char):
        """Drives or strobes of one signal's character, coded for the bench."""
        key = (table.name, index, char)
        found = self.waves.get(key)
        if found is None:
            found = []
            for moment, event in table.waves[self.names[index]][char]:
                if self.is_input[index]:
                    found.append((moment, DRIVE[stil_read.INPUT_EVENTS[event]]))
                elif stil_read.OUTPUT_EVENTS[event] is not None:
                    found.append((moment, int(stil_read.OUTPUT_EVENTS[event])))
            self.waves[key] = found
        return found

    def write(self, statements, path):
        expander = stil_read.Expander(self.stil)
        levels = [None] * len(self.names)
        pulsing, strobing = set(), set()
        count = strobes = 0
        with open(path, "w") as handle:
            for cycle in expander.run(statements):
                table, chars = cycle.table, cycle.chars
                dirty = range(len(self.names)) if cycle.changed is None else cycle.changed
                active = set()
                for index in dirty:
                    char = chars[index]
                    events = [] if char is None else self.events(table, index, char)
                    if self.is_input[index]:
                        active.add(index)
                        if len(events) > 1:
                            pulsing.add(index)
                        else:
                            pulsing.discard(index)
                    elif events:
                        strobing.add(index)
                    else:
                        strobing.discard(index)
                active |= pulsing
                slots = {}
                for index in strobing:
                    for moment, expected in self.events(table, index, chars[index]):
                        slots.setdefault(moment, ([], []))[0].append(self.pin[index] * 2 + expected)
                        strobes += 1
                for index in active:
                    level = levels[index]
                    for moment, value in self.events(table, index, chars[index]):
                        if value != level:
                            slots.setdefault(moment, ([], []))[1].append(self.pin[index] * 4 + value)
                            level = value
                    levels[index] = level
                fields = ["c", str(table.period), str(self.context(cycle)), str(-1 if cycle.shift is None else cycle.shift),
                          str(len(slots))]
                for moment in sorted(slots):
                    compares, drives = slots[moment]
                    fields += [str(moment), str(len(compares))] + [str(code) for code in compares]
                    fields += [str(len(drives))] + [str(code) for code in drives]
                handle.write(" ".join(fields) + "\n")
                count += 1
            handle.write(f"e {count}\n")
        return count, strobes


# Parts are handed to the writing processes by number: they inherit the parsed file at the fork,
# which is far cheaper than sending it to each.
PARTS = []


def write_part(number):
    stil, inputs, outputs, statements, folder, top, ports = PARTS[number]
    contexts = []
    writer = VectorWriter(stil, inputs, outputs, contexts)
    totals = writer.write(statements, folder / "vectors.txt")
    write_include(folder / "stil_replay.svh", top, ports, inputs, outputs, contexts or ["unlabelled"])
    return totals


# RESULTS
def annotate(line, chains):
    """Names the flop behind a scan_out mismatch in a shift of the load procedure."""
    match = re.search(r"shift (\d+): scan_out\[(\d+)\] is", line)
    if not match or chains is None:
        return line
    shift, bit = int(match.group(1)), int(match.group(2))
    chain = chains.get(bit)
    if chain is None or shift >= chain["length"]:
        return line
    position = chain["length"] - 1 - shift
    return f"{line} (position {position}, {chain['flops'][position][0]})"


def main():
    parser = argparse.ArgumentParser(description="Replays a STIL pattern file on a netlist from power-up.")
    parser.add_argument("stil", help="STIL pattern file")
    parser.add_argument("--netlist", action="append", required=True, help="Verilog netlist, the top's last")
    parser.add_argument("--top", required=True, help="module of the design")
    parser.add_argument("--chains", help="chain definition, to name the flop of a scan_out mismatch")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the cell models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs: FILELIST TOP ARGS")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--result", required=True, help="result file to write")
    parser.add_argument("--jobs", type=int, default=1, help="parallel parts, each from power-up")
    parser.add_argument("--threads", type=int, default=4, help="simulator threads shared by the parts")
    parser.add_argument("--shown", type=int, default=20, help="mismatches printed by each part")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed to each part")
    args = parser.parse_args()

    started = time.time()
    if args.jobs < 1:
        fail("--jobs must be 1 or more")
    for path in args.netlist:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    try:
        stil = stil_read.read(args.stil)
    except stil_read.StilError as error:
        fail(str(error))
    chains = None
    if args.chains:
        chains = {chain["bit"]: chain for chain in read_definition(args.chains)}
    ports = design_ports(args.netlist, args.top)
    inputs, outputs = pin_maps(stil, ports, args.top)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # VECTORS
    # Each part is written by a process of its own and compiled in a folder of its own, with the
    # names of its own pattern labels.
    parts = chunks(stil, args.jobs)
    folders = [work / f"part_{number}" for number in range(len(parts))]
    for folder in folders:
        folder.mkdir(exist_ok=True)
    PARTS[:] = [(stil, inputs, outputs, statements, folder, args.top, ports)
                for (statements, _), folder in zip(parts, folders)]
    workers = max(1, min(len(parts), args.threads))
    try:
        if workers == 1:
            totals = [write_part(number) for number in range(len(parts))]
        else:
            with multiprocessing.get_context("fork").Pool(workers) as pool:
                totals = pool.map(write_part, range(len(parts)), chunksize=1)
    except stil_read.StilError as error:
        fail(str(error))
    written = time.time()
    print(f"stil: {args.stil}, {len(inputs)} inputs, {len(outputs)} outputs, {len(parts)} parts, "
          f"{sum(count for count, _ in totals)} cycles, {sum(strobes for _, strobes in totals)} strobes, "
          f"vectors written in {written - started:.0f} s")

    # SIMULATION
    models = [cell_models(args.platform, work)] + [ROOT / name for name in MACRO_MODELS]
    files = models + [Path(path).resolve() for path in args.netlist] + [ROOT / BENCH]
    threads = max(1, args.threads // len(parts))
    environment = dict(os.environ, SIM_THREADS=str(threads))
    if len(parts) > 1:
        environment["SIM_BUILD_THREADS"] = "0"
    runs = []
    for folder in folders:
        file_list = folder / "files.f"
        file_list.write_text("\n".join([f"+incdir+{folder}"] + [str(item) for item in files]) + "\n")
        log = folder / "replay.log"
        command = shlex.split(args.simulator) + [str(file_list), "stil_replay_tb", f"+vectors={folder / 'vectors.txt'}",
                                                 f"+shown={args.shown}"]
        handle = open(log, "w")
        runs.append((subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment),
                     handle, log))
    codes = []
    for process, handle, log in runs:
        try:
            codes.append(process.wait(timeout=max(1, args.timeout - (time.time() - written))))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            codes.append(None)
        handle.close()

    # RESULTS
    lines = [f"stil {args.stil} sha256 {digest(args.stil)}"]
    lines += [f"netlist {path} sha256 {digest(path)}" for path in args.netlist]
    passed = True
    cycles = compared = mismatches = 0
    for number, ((_, span), (count, strobes), code, (_, _, log)) in enumerate(zip(parts, totals, codes, runs)):
        text = log.read_text()
        summary = re.search(r"^STIL REPLAY (\d+) cycles, (\d+) bits compared, (\d+) mismatches$", text, re.MULTILINE)
        part_passed = code == 0 and summary is not None and any(line.strip() == "STIL PASS" for line in text.splitlines())
        state = "timed out" if code is None else f"exit {code}"
        if summary:
            cycles += int(summary.group(1))
            compared += int(summary.group(2))
            mismatches += int(summary.group(3))
            if int(summary.group(1)) != count or int(summary.group(2)) != strobes:
                part_passed = False
                state += f", expected {count} cycles and {strobes} strobes"
        lines.append(f"part {number}, {span}: {summary.group(0) if summary else 'no summary'}, {state}, log {log}")
        for line in text.splitlines():
            if line.startswith("STIL MISMATCH") or "rror" in line or "STIL FAIL" in line:
                lines.append("  " + annotate(line, chains))
        passed = passed and part_passed
    passed = passed and compared > 0 and mismatches == 0
    lines.append(f"{'PASS' if passed else 'FAIL'} STIL replay of {args.top}: {cycles} cycles, {compared} bits compared, "
                 f"{mismatches} mismatches, {len(parts)} parts, {time.time() - started:.0f} s "
                 f"({time.time() - written:.0f} s simulated)")
    Path(args.result).parent.mkdir(parents=True, exist_ok=True)
    Path(args.result).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
