#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INPUT_EVENTS = {"D": "0", "U": "1", "N": "X"}
OUTPUT_EVENTS = {"L": "0", "H": "1", "X": None}
UNITS = {"ps": 1, "ns": 1000, "us": 1000000}
WORD = re.compile(r"[A-Za-z0-9_#%.\[\]]+")
CHARACTER = re.compile(r"[A-Za-z0-9#]")


class StilError(Exception):
    pass


# TOKENS
class Token:
    __slots__ = ("kind", "text", "line", "start", "end")

    def __init__(self, kind, text, line, start, end):
        self.kind, self.text, self.line, self.start, self.end = kind, text, line, start, end

    def __repr__(self):
        return f"{self.kind} {self.text!r} at line {self.line}"


def tokenize(text, source):
    tokens = []
    position, line, size = 0, 1, len(text)
    while position < size:
        char = text[position]
        if char == "\n":
            line += 1
            position += 1
        elif char in " \t\r\f":
            position += 1
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = size if end < 0 else end
        elif text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise StilError(f"{source}:{line}: comment not closed")
            line += text.count("\n", position, end)
            position = end + 2
        elif text.startswith("Ann", position) and re.match(r"Ann\s*\{\*", text[position:position + 16]):
            end = text.find("*}", position)
            if end < 0:
                raise StilError(f"{source}:{line}: annotation not closed")
            line += text.count("\n", position, end)
            position = end + 2
        elif char in "\"'":
            end = text.find(char, position + 1)
            if end < 0:
                raise StilError(f"{source}:{line}: string not closed")
            kind = "string" if char == '"' else "expression"
            tokens.append(Token(kind, text[position + 1:end], line, position, end + 1))
            line += text.count("\n", position, end)
            position = end + 1
        elif char in "{};:=":
            tokens.append(Token(char, char, line, position, position + 1))
            position += 1
        else:
            match = WORD.match(text, position)
            if not match:
                raise StilError(f"{source}:{line}: unexpected character {char!r}")
            tokens.append(Token("word", match.group(0), line, position, match.end()))
            position = match.end()
    return tokens


# STATEMENTS
class Statement:
    """W, V, Shift, Call or Macro. A V holds its assignments as (target, characters, value tokens)."""
    __slots__ = ("kind", "label", "name", "assignments", "body", "line", "start", "end")

    def __init__(self, kind, label, line, start):
        self.kind, self.label, self.line, self.start = kind, label, line, start
        self.name, self.assignments, self.body, self.end = None, [], [], start


class Table:
    def __init__(self, name, period):
        self.name, self.period, self.waves = name, period, {}


class Stil:
    def __init__(self, source):
        self.source = source
        self.signals = {}                  # name: "In" or "Out", in declaration order
        self.scan = {}                     # name: "ScanIn" or "ScanOut"
        self.groups = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.executed = []

    def members(self, name, where):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise StilError(f"{where}: unknown signal or group {name!r}")


class Parser:
    def __init__(self, text, source):
        self.source = source
        self.tokens = tokenize(text, source)
        self.index = 0
        self.stil = Stil(source)

    # Token helpers
    def where(self, token=None):
        token = token or self.peek()
        return f"{self.source}:{token.line}" if token else f"{self.source}: end of file"

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, kind=None, text=None):
        token = self.peek()
        if token is None:
            raise StilError(f"{self.source}: unexpected end of file")
        if (kind and token.kind != kind) or (text is not None and token.text != text):
            wanted = text if text is not None else kind
            raise StilError(f"{self.where(token)}: expected {wanted}, found {token.text!r}")
        self.index += 1
        return token

    def name(self):
        token = self.peek()
        if token is not None and token.kind in ("string", "word"):
            self.index += 1
            return token.text
        raise StilError(f"{self.where(token)}: expected a name, found {token.text if token else 'end of file'!r}")

    def at(self, kind, text=None):
        token = self.peek()
        return token is not None and token.kind == kind and (text is None or token.text == text)

    # File
    def parse(self):
        self.take("word", "STIL")
        version = self.take("word")
        if version.text != "1.0":
            raise StilError(f"{self.where(version)}: STIL version {version.text} is not read")
        self.take(";")
        blocks = {"Header": self.header, "Signals": self.signals, "SignalGroups": self.signal_groups,
                  "Timing": self.timing, "PatternBurst": self.pattern_burst, "PatternExec": self.pattern_exec,
                  "Procedures": self.procedures, "MacroDefs": self.macro_defs, "Pattern": self.pattern}
        while self.peek() is not None:
            token = self.take("word")
            if token.text not in blocks:
                raise StilError(f"{self.where(token)}: unknown block {token.text}")
            blocks[token.text]()
        self.check()
        return self.stil

    def header(self):
        self.take("{")
        while not self.at("}"):
            token = self.take("word")
            if token.text not in ("Title", "Source"):
                raise StilError(f"{self.where(token)}: unknown Header statement {token.text}")
            self.take("string")
            self.take(";")
        self.take("}")

    def signals(self):
        self.take("{")
        while not self.at("}"):
            token = self.peek()
            name = self.name()
            if name in self.stil.signals:
                raise StilError(f"{self.where(token)}: signal {name} declared twice")
            direction = self.take("word").text
            if direction not in ("In", "Out"):
                raise StilError(f"{self.where(token)}: signal {name} has type {direction}, only In and Out are read")
            self.stil.signals[name] = direction
            if self.at("{"):
                self.take("{")
                role = self.take("word")
                wanted = "ScanIn" if direction == "In" else "ScanOut"
                if role.text != wanted:
                    raise StilError(f"{self.where(role)}: unknown attribute {role.text} of {direction} signal {name}")
                self.take(";")
                self.take("}")
                self.stil.scan[name] = role.text
                if self.at(";"):
                    self.take(";")
            else:
                self.take(";")
        self.take("}")

    def signal_groups(self):
        self.take("{")
        while not self.at("}"):
            token = self.peek()
            name = self.name()
            if name in self.stil.groups or name in self.stil.signals:
                raise StilError(f"{self.where(token)}: group {name} declared twice or named as a signal")
            self.take("=")
            expression = self.take("expression")
            members = []
            for part in expression.text.split("+"):
                part = part.strip()
                if len(part) >= 2 and part[0] == part[-1] == '"':
                    part = part[1:-1]
                if not part:
                    raise StilError(f"{self.where(expression)}: empty member in group {name}")
                members += self.stil.members(part, self.where(expression))
            if len(set(members)) != len(members):
                raise StilError(f"{self.where(expression)}: group {name} names a signal twice")
            self.stil.groups[name] = members
            self.take(";")
        self.take("}")

    def time(self, token):
        match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*(ps|ns|us)\s*", token.text)
        if not match:
            raise StilError(f"{self.where(token)}: unread time '{token.text}'")
        value = float(match.group(1)) * UNITS[match.group(2)]
        if value != int(value):
            raise StilError(f"{self.where(token)}: time '{token.text}' is finer than 1 ps")
        return int(value)

    def timing(self):
        self.take("{")
        while not self.at("}"):
            keyword = self.take("word")
            if keyword.text != "WaveformTable":
                raise StilError(f"{self.where(keyword)}: unknown Timing statement {keyword.text}")
            name = self.name()
            if name in self.stil.tables:
                raise StilError(f"{self.where(keyword)}: waveform table {name} declared twice")
            self.take("{")
            period = None
            table = None
            while not self.at("}"):
                statement = self.take("word")
                if statement.text == "Period":
                    period = self.time(self.take("expression"))
                    self.take(";")
                    table = Table(name, period)
                elif statement.text == "Waveforms":
                    if table is None:
                        raise StilError(f"{self.where(statement)}: Waveforms before Period in table {name}")
                    self.waveforms(table)
                else:
                    raise StilError(f"{self.where(statement)}: unknown WaveformTable statement {statement.text}")
            self.take("}")
            if table is None or period <= 0:
                raise StilError(f"{self.where(keyword)}: waveform table {name} has no period")
            self.stil.tables[name] = table
        self.take("}")

    def waveforms(self, table):
        self.take("{")
        while not self.at("}"):
            target_token = self.peek()
            target = self.name()
            signals = self.stil.members(target, self.where(target_token))
            self.take("{")
            while not self.at("}"):
                character_token = self.take("word")
                character = character_token.text
                if len(character) != 1 or not CHARACTER.fullmatch(character) or character == "#":
                    raise StilError(f"{self.where(character_token)}: waveform character '{character}' "
                                    f"is not one character")
                self.take("{")
                events = []
                while not self.at("}"):
                    moment = self.time(self.take("expression"))
                    event = self.take("word")
                    self.take(";")
                    if moment >= table.period:
                        raise StilError(f"{self.where(event)}: event at {moment} ps is outside the period "
                                        f"of {table.name}")
                    if events and moment <= events[-1][0]:
                        raise StilError(f"{self.where(event)}: events of '{character}' are not in time order")
                    events.append((moment, event.text))
                self.take("}")
                if not events:
                    raise StilError(f"{self.where(character_token)}: waveform '{character}' has no event")
                for signal in signals:
                    allowed = INPUT_EVENTS if self.stil.signals[signal] == "In" else OUTPUT_EVENTS
                    for _, event in events:
                        if event not in allowed:
                            raise StilError(f"{self.where(character_token)}: event {event} on "
                                            f"{self.stil.signals[signal]} signal {signal}")
                    waves = table.waves.setdefault(signal, {})
                    if character in waves and waves[character] != tuple(events):
                        raise StilError(f"{self.where(character_token)}: waveform '{character}' of {signal} "
                                        f"given twice in {table.name}")
                    waves[character] = tuple(events)
            self.take("}")
        self.take("}")

    def pattern_burst(self):
        name = self.name()
        self.take("{")
        self.take("word", "PatList")
        self.take("{")
        patterns = []
        while not self.at("}"):
            patterns.append(self.name())
            self.take(";")
        self.take("}")
        self.take("}")
        self.stil.bursts[name] = patterns

    def pattern_exec(self):
        self.take("{")
        while not self.at("}"):
            keyword = self.take("word")
            if keyword.text != "PatternBurst":
                raise StilError(f"{self.where(keyword)}: unknown PatternExec statement {keyword.text}")
            self.stil.executed.append((self.name(), self.where(keyword)))
            self.take(";")
        self.take("}")

    def procedures(self):
        self.named_blocks(self.stil.procedures, "procedure", True)

    def macro_defs(self):
        self.named_blocks(self.stil.macros, "macro", False)

    def named_blocks(self, store, kind, in_procedure):
        self.take("{")
        while not self.at("}"):
            token = self.peek()
            name = self.name()
            if name in store:
                raise StilError(f"{self.where(token)}: {kind} {name} defined twice")
            self.take("{")
            store[name] = self.statements(in_procedure=in_procedure, in_macro=not in_procedure)
            self.take("}")
        self.take("}")

    def pattern(self):
        token = self.peek()
        name = self.name()
        if name in self.stil.patterns:
            raise StilError(f"{self.where(token)}: pattern {name} defined twice")
        self.take("{")
        self.stil.patterns[name] = self.statements()
        self.take("}")

    def statements(self, in_procedure=False, in_macro=False, in_shift=False):
        result = []
        while not self.at("}"):
            label = None
            if self.at("string") and self.peek(1) is not None and self.peek(1).kind == ":":
                label = self.take("string").text
                self.take(":")
            keyword = self.take("word")
            statement = Statement(keyword.text, label, keyword.line, keyword.start)
            if keyword.text in ("W", "WaveformTable") and not in_shift:
                statement.kind = "W"
                statement.name = self.name()
                self.take(";")
            elif keyword.text in ("V", "Vector"):
                statement.kind = "V"
                self.take("{")
                statement.assignments = self.assignments()
                self.take("}")
            elif keyword.text == "Shift" and (in_procedure or in_macro) and not in_shift:
                self.take("{")
                statement.body = self.statements(in_shift=True)
                self.take("}")
                if not statement.body or any(item.kind != "V" for item in statement.body):
                    raise StilError(f"{self.where(keyword)}: a Shift must hold vectors alone")
            elif keyword.text in ("Call", "Macro") and not in_shift:
                statement.name = self.name()
                if self.at("{"):
                    self.take("{")
                    statement.assignments = self.assignments()
                    self.take("}")
                else:
                    self.take(";")
            else:
                raise StilError(f"{self.where(keyword)}: statement {keyword.text} is not read here")
            statement.end = self.tokens[self.index - 1].end
            result.append(statement)
        return result

    def assignments(self):
        result = []
        while not self.at("}"):
            target_token = self.peek()
            target = self.name()
            self.stil.members(target, self.where(target_token))
            self.take("=")
            values = []
            while not self.at(";"):
                token = self.take("word")
                for char in token.text:
                    if not CHARACTER.fullmatch(char):
                        raise StilError(f"{self.where(token)}: '{char}' in the value of {target} is not a "
                                        f"waveform character")
                values.append(token)
            self.take(";")
            if not values:
                raise StilError(f"{self.where(target_token)}: {target} is assigned no value")
            result.append((target, "".join(token.text for token in values), values))
        return result

    def check(self):
        stil = self.stil
        if not stil.signals:
            raise StilError(f"{self.source}: no Signals block")
        if not stil.executed:
            raise StilError(f"{self.source}: no PatternExec names a burst")
        for burst, where in stil.executed:
            if burst not in stil.bursts:
                raise StilError(f"{where}: unknown pattern burst {burst}")
            for pattern in stil.bursts[burst]:
                if pattern not in stil.patterns:
                    raise StilError(f"{where}: burst {burst} names unknown pattern {pattern}")
        for kind, store in (("procedure", stil.procedures), ("macro", stil.macros), ("pattern", stil.patterns)):
            for name, statements in store.items():
                self.check_statements(statements, f"{kind} {name}")

    def check_statements(self, statements, owner):
        for statement in statements:
            where = f"{self.source}:{statement.line}"
            if statement.kind == "W" and statement.name not in self.stil.tables:
                raise StilError(f"{where}: {owner} selects unknown waveform table {statement.name}")
            if statement.kind == "Call" and statement.name not in self.stil.procedures:
                raise StilError(f"{where}: {owner} calls unknown procedure {statement.name}")
            if statement.kind == "Macro" and statement.name not in self.stil.macros:
                raise StilError(f"{where}: {owner} uses unknown macro {statement.name}")
            self.check_statements(statement.body, owner)


def parse(text, source="<text>"):
    return Parser(text, source).parse()


def read(path):
    path = Path(path)
    if not path.is_file():
        raise StilError(f"{path} does not exist")
    return parse(path.read_text(), str(path))


# CYCLES
class Cycle:
    """One tester cycle. chars holds the waveform character of every signal in Signals order and is
    shared between cycles, so copy it to keep it. changed lists the signals whose character differs
    from the cycle before, or None where the table changed. statement is the V that made it."""
    __slots__ = ("number", "table", "label", "procedure", "shift", "chars", "changed", "statement")


class Expander:
    def __init__(self, stil):
        self.stil = stil
        self.names = list(stil.signals)
        self.index = {name: position for position, name in enumerate(self.names)}
        self.chars = [None] * len(self.names)
        self.table = None
        self.last_table = None
        self.number = 0
        self.plans = {}
        self.defined = {name: [set(table.waves.get(signal, {})) for signal in self.names]
                        for name, table in stil.tables.items()}

    def run(self, statements, owner="pattern"):
        for statement in statements:
            yield from self.statement(statement, statement.label, None, None, owner)

    def statement(self, statement, label, procedure, parameters, owner):
        where = f"{self.stil.source}:{statement.line}"
        if statement.kind == "W":
            self.table = self.stil.tables[statement.name]
        elif statement.kind == "V":
            yield self.vector(statement, label, procedure, parameters, None)
        elif statement.kind == "Shift":
            yield from self.shift(statement, label, procedure, parameters, where)
        elif statement.kind in ("Call", "Macro"):
            body = (self.stil.procedures if statement.kind == "Call" else self.stil.macros)[statement.name]
            inner = self.parameters(statement, where)
            saved = self.table
            for item in body:
                yield from self.statement(item, label, statement.name if statement.kind == "Call" else procedure,
                                          inner, f"{statement.kind.lower()} {statement.name}")
            for name, stream in inner.items():
                if stream[1] != len(stream[0]):
                    raise StilError(f"{where}: {statement.kind} {statement.name} used {stream[1]} characters of "
                                    f"the parameter {name}, which has {len(stream[0])}")
            if statement.kind == "Call":
                self.table = saved
        else:
            raise StilError(f"{where}: statement {statement.kind} is not read in {owner}")

    @staticmethod
    def parameters(statement, where):
        result = {}
        for target, value, _ in statement.assignments:
            if target in result:
                raise StilError(f"{where}: parameter {target} given twice")
            if "#" in value:
                raise StilError(f"{where}: parameter {target} holds '#'")
            result[target] = [value, 0]
        return result

    def shift(self, statement, label, procedure, parameters, where):
        if parameters is None:
            raise StilError(f"{where}: Shift outside a procedure or macro call")
        used = set()
        for vector in statement.body:
            for target, value, _ in vector.assignments:
                members = self.stil.members(target, where)
                for position, char in enumerate(value):
                    if char == "#":
                        used.add(target if target in parameters else members[position])
        if not used:
            raise StilError(f"{where}: Shift takes no parameter")
        missing = sorted(name for name in used if name not in parameters)
        if missing:
            raise StilError(f"{where}: Shift needs the parameter {missing[0]}, which the call does not give")
        remaining = {name: len(parameters[name][0]) - parameters[name][1] for name in used}
        counts = set(remaining.values())
        if len(counts) != 1:
            shortest = min(remaining, key=remaining.get)
            longest = max(remaining, key=remaining.get)
            raise StilError(f"{where}: Shift parameters differ in length: {shortest} has {remaining[shortest]} "
                            f"characters and {longest} {remaining[longest]}")
        cycles = counts.pop()
        if cycles == 0:
            raise StilError(f"{where}: Shift parameters are empty")
        for count in range(cycles):
            for vector in statement.body:
                yield self.vector(vector, label, procedure, parameters, count)

    def plan(self, statement, where):
        """Signal index and character of every position of a vector's assignments, made once."""
        found = self.plans.get(id(statement))
        if found is None:
            found = []
            for target, value, _ in statement.assignments:
                members = self.stil.members(target, where)
                if len(value) != len(members):
                    raise StilError(f"{where}: {target} has {len(members)} signals and is given {len(value)} "
                                    f"characters")
                found.append((target, [(self.index[signal], signal, char) for signal, char in zip(members, value)]))
            self.plans[id(statement)] = (statement, found)
        else:
            found = found[1]
        return found

    def vector(self, statement, label, procedure, parameters, shift):
        where = f"{self.stil.source}:{statement.line}"
        if self.table is None:
            raise StilError(f"{where}: vector before any waveform table is selected")
        table = self.table
        chars = self.chars
        changed = []
        for target, slots in self.plan(statement, where):
            group_stream = parameters.get(target) if parameters else None
            for index, signal, char in slots:
                if char == "#":
                    stream = group_stream or (parameters.get(signal) if parameters else None)
                    if stream is None:
                        raise StilError(f"{where}: '#' for {signal}, but no parameter of the call gives it")
                    text, used = stream
                    if used >= len(text):
                        raise StilError(f"{where}: the parameter for {signal} is too short")
                    char = text[used]
                    stream[1] = used + 1
                if chars[index] != char:
                    chars[index] = char
                    changed.append(index)
        if table is not self.last_table:
            changed = None
            self.last_table = table
            self.check_all(table, where)
        else:
            defined = self.defined[table.name]
            for index in changed:
                if chars[index] not in defined[index]:
                    self.check_one(table, index, where)
        cycle = Cycle()
        cycle.number, cycle.table, cycle.label = self.number, table, label
        cycle.procedure, cycle.shift, cycle.chars, cycle.changed = procedure, shift, chars, changed
        cycle.statement = statement
        self.number += 1
        return cycle

    def check_one(self, table, index, where):
        char = self.chars[index]
        if char is None:
            if self.stil.signals[self.names[index]] == "In":
                raise StilError(f"{where}: input {self.names[index]} has no value")
            return
        waves = table.waves.get(self.names[index])
        if waves is None or char not in waves:
            raise StilError(f"{where}: waveform character '{char}' of {self.names[index]} is not defined "
                            f"in table {table.name}")

    def check_all(self, table, where):
        for index in range(len(self.names)):
            self.check_one(table, index, where)


def cycles(stil):
    """Every cycle of the executed bursts, in order."""
    expander = Expander(stil)
    for burst, _ in stil.executed:
        for pattern in stil.bursts[burst]:
            yield from expander.run(stil.patterns[pattern])


# CLI
def cycle_line(cycle, inputs, outputs):
    chars = cycle.chars
    label = cycle.label or "-"
    where = cycle.procedure or "-"
    shift = "-" if cycle.shift is None else str(cycle.shift)
    return (f"{cycle.number} {cycle.table.name} \"{label}\" {where} {shift} "
            f"{''.join(chars[index] for index in inputs)} {''.join(chars[index] or 'X' for index in outputs)}")


def main():
    parser = argparse.ArgumentParser(description="Reads a STIL pattern file and lists its tester cycles.")
    parser.add_argument("stil", help="STIL file")
    parser.add_argument("--cycles", help="write the cycle list to this file")
    args = parser.parse_args()
    try:
        stil = read(args.stil)
        names = list(stil.signals)
        inputs = [index for index, name in enumerate(names) if stil.signals[name] == "In"]
        outputs = [index for index, name in enumerate(names) if stil.signals[name] == "Out"]
        handle = open(args.cycles, "w") if args.cycles else None
        if handle:
            handle.write("# cycle table label procedure shift inputs outputs\n")
            handle.write("inputs " + " ".join(names[index] for index in inputs) + "\n")
            handle.write("outputs " + " ".join(names[index] for index in outputs) + "\n")
        count = 0
        compares = 0
        is_output = [stil.signals[name] == "Out" for name in names]
        strobes = [0] * len(names)
        current = 0
        for cycle in cycles(stil):
            count += 1
            for index in (outputs if cycle.changed is None else cycle.changed):
                if is_output[index]:
                    char = cycle.chars[index]
                    events = () if char is None else cycle.table.waves[names[index]][char]
                    value = sum(1 for _, event in events if OUTPUT_EVENTS[event] is not None)
                    current += value - strobes[index]
                    strobes[index] = value
            compares += current
            if handle:
                handle.write(cycle_line(cycle, inputs, outputs) + "\n")
        if handle:
            handle.close()
    except StilError as error:
        sys.exit(f"stil_read: {error}")
    print(f"{args.stil}: {len(inputs)} inputs, {len(outputs)} outputs, {len(stil.groups)} groups, "
          f"{len(stil.tables)} waveform tables, {len(stil.procedures)} procedures, {len(stil.macros)} macros, "
          f"{count} cycles, {compares} output strobes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
