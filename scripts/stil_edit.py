#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import stil_read

LEVEL = {"D": 0, "U": 1, "N": None}
TAP_NEXT = {
    "reset": ("idle", "reset"), "idle": ("idle", "select_dr"), "select_dr": ("capture_dr", "select_ir"),
    "capture_dr": ("shift_dr", "exit1_dr"), "shift_dr": ("shift_dr", "exit1_dr"), "exit1_dr": ("pause_dr", "update_dr"),
    "pause_dr": ("pause_dr", "exit2_dr"), "exit2_dr": ("shift_dr", "update_dr"), "update_dr": ("idle", "select_dr"),
    "select_ir": ("capture_ir", "reset"), "capture_ir": ("shift_ir", "exit1_ir"), "shift_ir": ("shift_ir", "exit1_ir"),
    "exit1_ir": ("pause_ir", "update_ir"), "pause_ir": ("pause_ir", "exit2_ir"), "exit2_ir": ("shift_ir", "update_ir"),
    "update_ir": ("idle", "select_dr"),
}


def fail(message):
    sys.exit(f"stil_edit: {message}")


def pattern_statements(stil):
    return [statement for burst, _ in stil.executed for pattern in stil.bursts[burst]
            for statement in stil.patterns[pattern]]


# EXPECTED BIT
def flip_expected(stil, text, number):
    """Flips the L or H at position NUMBER among the output characters that the pattern calls pass."""
    seen = 0
    for statement in pattern_statements(stil):
        if statement.kind not in ("Call", "Macro"):
            continue
        for target, _, tokens in statement.assignments:
            members = stil.members(target, f"line {statement.line}")
            if not all(stil.signals[member] == "Out" for member in members):
                continue
            position = 0
            for token in tokens:
                for offset, char in enumerate(token.text):
                    if char in "LH":
                        if seen == number:
                            where = token.start + offset
                            flipped = "H" if char == "L" else "L"
                            print(f"edit: line {token.line}, {statement.label or statement.name}, {target} character "
                                  f"{position}: {char} to {flipped}")
                            return text[:where] + flipped + text[where + 1:]
                        seen += 1
                    position += 1
    fail(f"the pattern calls pass {seen} expected characters L or H, none at position {number}")


# TAP INSTRUCTION
def level_at(table, signal, char, moment):
    """Value an input holds at a time of the cycle, from its waveform alone."""
    value = "keep"
    for event_time, event in table.waves[signal][char]:
        if event_time <= moment:
            value = LEVEL[event]
    return value


def rising_edge(table, signal, char):
    previous = None
    for moment, event in table.waves[signal][char]:
        if LEVEL[event] == 1 and previous == 0:
            return moment
        previous = LEVEL[event]
    return None


def instruction_scans(stil):
    """Each Shift-IR of the setup, as the list of (cycle, tdi) of its shifting edges, with the IR it updated."""
    names = list(stil.signals)
    index = {name: position for position, name in enumerate(names)}
    for name in ("tck", "tms", "tdi", "trst_n"):
        if name not in index:
            fail(f"the file has no signal {name}")
    state, scans, current = None, [], None
    levels = {}
    statements = []
    for statement in pattern_statements(stil):
        if statement.kind == "Call" and statement.name in stil.procedures:
            break
        statements.append(statement)
    expander = stil_read.Expander(stil)
    for cycle in expander.run(statements):
        table, chars = cycle.table, cycle.chars
        for name in ("tms", "tdi", "trst_n"):
            value = level_at(table, name, chars[index[name]], table.period)
            if value != "keep":
                levels[name] = value
        if levels.get("trst_n") == 0:
            state, current = "reset", None
            continue
        edge = rising_edge(table, "tck", chars[index["tck"]])
        if edge is None:
            continue
        tms = level_at(table, "tms", chars[index["tms"]], edge)
        tdi = level_at(table, "tdi", chars[index["tdi"]], edge)
        tms = levels.get("tms") if tms == "keep" else tms
        tdi = levels.get("tdi") if tdi == "keep" else tdi
        if state is None or tms is None:
            fail(f"cycle {cycle.number}: tck rises with the TAP state or tms unknown")
        if state == "shift_ir":
            current.append((cycle, tdi))
        elif state == "capture_ir":
            current = []
        elif state == "update_ir" and current is not None:
            scans.append(current)
            current = None
        state = TAP_NEXT[state][tms]
    if state == "update_ir" and current is not None:
        fail("the setup ends in Update-IR")
    return scans


def char_for(table, signal, value):
    for char, events in table.waves[signal].items():
        if len(events) == 1 and LEVEL[events[0][1]] == value:
            return char
    fail(f"table {table.name} has no waveform that drives {signal} to {value}")


def set_instruction(stil, text, instruction, length):
    scans = instruction_scans(stil)
    if not scans:
        fail("the setup loads no instruction")
    scan = scans[-1]
    if len(scan) < length:
        fail(f"the last Shift-IR of the setup shifts {len(scan)} bits, the IR has {length}")
    old = sum((bit or 0) << position for position, (_, bit) in enumerate(scan[-length:]))
    edits = {}
    for position, (cycle, _) in enumerate(scan[-length:]):
        bit = (instruction >> position) & 1
        char = char_for(cycle.table, "tdi", bit)
        statement = cycle.statement
        if id(statement) in edits and edits[id(statement)][1] != char:
            fail(f"line {statement.line}: one vector makes several Shift-IR cycles with other tdi bits")
        edits[id(statement)] = (statement, char)

    # Splices from the end of the file, so that earlier offsets hold
    splices = []
    for statement, char in edits.values():
        done = False
        for target, _, tokens in statement.assignments:
            members = stil.members(target, f"line {statement.line}")
            if "tdi" in members:
                position = members.index("tdi")
                for token in tokens:
                    if position < len(token.text):
                        splices.append((token.start + position, token.start + position + 1, char))
                        break
                    position -= len(token.text)
                done = True
        if not done:
            opening = text.index("{", statement.start) + 1
            splices.append((opening, opening, f' "tdi" = {char};'))
    for start, end, replacement in sorted(splices, reverse=True):
        text = text[:start] + replacement + text[end:]
    print(f"edit: the setup loads instruction 0x{instruction:X} instead of 0x{old:X} "
          f"({len(edits)} vectors changed)")
    return text


def ir_length(path):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "ir_length":
            return int(words[1])
    fail(f"{path} gives no ir_length")


def main():
    parser = argparse.ArgumentParser(description="Writes a fault case of a STIL pattern file by one edit.")
    parser.add_argument("stil", help="STIL file to read")
    parser.add_argument("--out", required=True, help="STIL file to write")
    parser.add_argument("--flip-expected", type=int, help="flip the Nth L or H of the pattern calls, from 0")
    parser.add_argument("--instruction", help="instruction that the setup loads instead, such as 0x1")
    parser.add_argument("--tap", help="TAP description, for the IR length")
    args = parser.parse_args()
    if (args.flip_expected is None) == (args.instruction is None):
        fail("give exactly one of --flip-expected and --instruction")
    text = Path(args.stil).read_text() if Path(args.stil).is_file() else fail(f"{args.stil} does not exist")
    try:
        stil = stil_read.parse(text, args.stil)
        if args.flip_expected is not None:
            text = flip_expected(stil, text, args.flip_expected)
        else:
            if not args.tap:
                fail("--instruction needs --tap")
            length = ir_length(args.tap)
            text = set_instruction(stil, text, int(args.instruction, 0), length)
            check = stil_read.parse(text, args.out)
            scan = instruction_scans(check)[-1][-length:]
            loaded = sum((bit or 0) << position for position, (_, bit) in enumerate(scan))
            if loaded != int(args.instruction, 0):
                fail(f"the edited setup loads 0x{loaded:X}")
    except stil_read.StilError as error:
        fail(str(error))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
