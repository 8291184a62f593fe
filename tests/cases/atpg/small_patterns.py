#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
from final_scan import read_definition  # noqa: E402

INPUTS = ["clk", "rst_n", "data_in[0]", "data_in[1]", "data_in[2]", "data_in[3]", "tck", "tms", "tdi", "trst_n",
          "scan_en", "scan_in[0]", "scan_in[1]"]
OUTPUTS = ["data_out[0]", "data_out[1]", "data_out[2]", "data_out[3]", "tdo", "scan_out[0]", "scan_out[1]"]
CLOCKS = ["clk"]
TAP_CLOCK = "tck"
DATA = ["rst_n", "data_in[0]", "data_in[1]", "data_in[2]", "data_in[3]"]
MEASURED = ["data_out[0]", "data_out[1]", "data_out[2]", "data_out[3]", "tdo"]
SCAN_MODE = 0xC
IR_LENGTH = 4


# DESIGN MODEL
# Next state of every chain flop as small.sv gives it, in QN values, with test_mode high.
def next_state(a, b, data, rst_n):
    d = data
    next_a = [
        d[1] & d[2] & rst_n,
        a[0] ^ b[6],
        d[0] & b[2],
        a[2] | (d[2] & b[5]),
        1 - (a[3] ^ d[1]),
        a[4] & a[1],
        0,
        a[6] | b[3],
    ]
    next_b = [
        d[0] ^ b[6],
        1 - (d[1] & b[0]),
        b[1] | d[2],
        b[2] & rst_n,
        b[3] ^ a[4],
        a[7] if d[3] else b[4],
        1 - (b[5] | a[0]),
    ]
    return [1 - value for value in next_a], [1 - value for value in next_b]


def outputs(a, b, data):
    return [a[7] ^ b[6], a[3] & data[0], 1 - (b[4] | a[5]), b[2] ^ a[1] ^ data[3], 0]


# TAP MODEL
NEXT = {
    "reset": ("idle", "reset"), "idle": ("idle", "select_dr"), "select_dr": ("capture_dr", "select_ir"),
    "capture_dr": ("shift_dr", "exit1_dr"), "shift_dr": ("shift_dr", "exit1_dr"), "exit1_dr": ("pause_dr", "update_dr"),
    "pause_dr": ("pause_dr", "exit2_dr"), "exit2_dr": ("shift_dr", "update_dr"), "update_dr": ("idle", "select_dr"),
    "select_ir": ("capture_ir", "reset"), "capture_ir": ("shift_ir", "exit1_ir"), "shift_ir": ("shift_ir", "exit1_ir"),
    "exit1_ir": ("pause_ir", "update_ir"), "pause_ir": ("pause_ir", "exit2_ir"), "exit2_ir": ("shift_ir", "update_ir"),
    "update_ir": ("idle", "select_dr"),
}


def tap_vectors(instruction):
    """(trst_n, tms, tdi, expected tdo) for each tck cycle. tdo changes at the falling edge, so a cycle
    strobes what the cycle before left."""
    steps = [(0, 1, 0)] + [(1, 1, 0)] * 5 + [(1, 0, 0), (1, 1, 0), (1, 1, 0), (1, 0, 0), (1, 0, 0)]
    bits = [(instruction >> index) & 1 for index in range(IR_LENGTH)]
    steps += [(1, 1 if index == IR_LENGTH - 1 else 0, bit) for index, bit in enumerate(bits)]
    steps += [(1, 1, 0), (1, 0, 0), (1, 0, 0)]
    vectors = []
    state, shift, tdo = None, None, None
    for trst_n, tms, tdi in steps:
        vectors.append((trst_n, tms, tdi, tdo))
        if not trst_n:
            state, tdo = "reset", 0
            continue
        if state == "capture_ir":
            shift = [1, 0, 0, 0]
        elif state == "shift_ir":
            shift = shift[1:] + [tdi]
        state = NEXT[state][tms]
        tdo = shift[0] if state == "shift_ir" else 0
    if state != "idle":
        sys.exit(f"small_patterns: the TAP sequence ends in {state}")
    return vectors


# CHAINS
def shift(contents, stream, compare_all):
    """Shifts a 0/1 stream through a chain whose flop outputs are contents (None for unknown) and returns the
    scan_out characters. Each scan flop inverts, and a chain this short may compare only its own length."""
    length = len(contents)
    expected = []
    for cycle, bit in enumerate(stream):
        seen = contents[-1]
        if seen is None or (cycle >= length and not compare_all):
            expected.append("X")
        else:
            expected.append("H" if seen else "L")
        contents[1:] = [None if value is None else 1 - value for value in contents[:-1]]
        contents[0] = 1 - int(bit)
    return "".join(expected)


# STIL
def vector(assignments):
    return "V { " + " ".join(f'"{name}" = {value};' for name, value in assignments) + " }"


def group(names):
    return " + ".join(f'"{name}"' for name in names)


def write(path, chains, patterns, seed):
    generator = random.Random(seed)
    longest = max(chain["length"] for chain in chains)
    scan_in = [f"scan_in[{chain['bit']}]" for chain in chains]
    scan_out = [f"scan_out[{chain['bit']}]" for chain in chains]
    plain_inputs = [name for name in INPUTS if name not in CLOCKS + [TAP_CLOCK]]
    lines = ["STIL 1.0;", "", "Header {", '  Title "atpg_small stuck-at patterns";',
             f'  Source "tests/cases/atpg/small_patterns.py, seed {seed}";', "}", "", "Signals {"]
    for name in INPUTS:
        lines.append(f'  "{name}" In' + (" { ScanIn; }" if name in scan_in else ";"))
    for name in OUTPUTS:
        lines.append(f'  "{name}" Out' + (" { ScanOut; }" if name in scan_out else ";"))
    lines += ["}", "", "SignalGroups {",
              f"  \"_clk\" = '{group(CLOCKS)}';", f"  \"_tck\" = '{group([TAP_CLOCK])}';",
              f"  \"_in\" = '{group(plain_inputs)}';", f"  \"_out\" = '{group(OUTPUTS)}';",
              f"  \"_si\" = '{group(scan_in)}';", f"  \"_so\" = '{group(scan_out)}';",
              f"  \"_pi\" = '{group(DATA)}';", f"  \"_po\" = '{group(MEASURED)}';", "}", ""]
    lines += """Timing {
  WaveformTable "_tap_" {
    Period '100ns';
    Waveforms {
      "_in"  { 0 { '0ns' D; } 1 { '0ns' U; } N { '0ns' N; } }
      "_clk" { 0 { '0ns' D; } }
      "_tck" { 0 { '0ns' D; } P { '0ns' D; '50ns' U; '90ns' D; } }
      "_out" { X { '0ns' X; } L { '0ns' X; '40ns' L; } H { '0ns' X; '40ns' H; } }
    }
  }
  WaveformTable "_test_" {
    Period '10ns';
    Waveforms {
      "_in"  { 0 { '0ns' D; } 1 { '0ns' U; } N { '0ns' N; } }
      "_tck" { 0 { '0ns' D; } }
      "_clk" { 0 { '0ns' D; } P { '0ns' D; '6ns' U; '9ns' D; } }
      "_out" { X { '0ns' X; } L { '0ns' X; '2ns' L; } H { '0ns' X; '2ns' H; } }
    }
  }
}

PatternBurst "_burst_" { PatList { "_pattern_"; } }
PatternExec { PatternBurst "_burst_"; }
""".splitlines()

    # Procedures
    shift_inputs = {name: "0" for name in plain_inputs}
    shift_inputs.update({"rst_n": "1", "trst_n": "1", "scan_en": "1"})
    clocks_low = "0" * len(CLOCKS)
    lines += ["Procedures {", '  "load_unload" {', '    W "_test_";',
              "    " + vector([("_in", "".join(shift_inputs[name] for name in plain_inputs)), ("_clk", clocks_low),
                               ("_tck", "0"), ("_out", "X" * len(OUTPUTS))]),
              "    Shift { " + vector([("_si", "#" * len(scan_in)), ("_so", "#" * len(scan_out)),
                                       ("_clk", "P" * len(CLOCKS))]) + " }",
              "  }", '  "capture" {', '    W "_test_";',
              "    " + vector([("_pi", "#" * len(DATA)), ("_po", "#" * len(MEASURED)), ("_so", "L" * len(scan_out)),
                               ("scan_en", "0"), ("_clk", "P" * len(CLOCKS))]),
              "  }", "}", ""]

    # Test setup: trst_n low at power-up, SCAN_MODE through Shift-IR, then Run-Test/Idle
    lines += ["MacroDefs {", '  "test_setup" {', '    W "_tap_";']
    setup = {name: "0" for name in plain_inputs}
    for trst_n, tms, tdi, tdo in tap_vectors(SCAN_MODE):
        setup.update({"trst_n": str(trst_n), "tms": str(tms), "tdi": str(tdi)})
        expected = ["X"] * len(OUTPUTS)
        if tdo is not None:
            expected[OUTPUTS.index("tdo")] = "H" if tdo else "L"
        lines.append("    " + vector([("_in", "".join(setup[name] for name in plain_inputs)), ("_clk", clocks_low),
                                      ("_tck", "P" if trst_n else "0"), ("_out", "".join(expected))]))
    setup.update({"tms": "0", "tdi": "0", "trst_n": "1", "rst_n": "1"})
    lines += ['    W "_test_";',
              "    " + vector([("_in", "".join(setup[name] for name in plain_inputs)), ("_clk", clocks_low),
                               ("_tck", "0"), ("_out", "X" * len(OUTPUTS))]),
              "  }", "}", ""]

    # Patterns
    contents = {chain["bit"]: [None] * chain["length"] for chain in chains}
    lines += ['Pattern "_pattern_" {', '  W "_test_";', '  "setup": Macro "test_setup";']

    def load_unload(label, streams, compare_all):
        parameters = []
        for chain in chains:
            parameters.append((f"scan_in[{chain['bit']}]", streams[chain["bit"]]))
        for chain in chains:
            unload = shift(contents[chain["bit"]], streams[chain["bit"]], compare_all)
            parameters.append((f"scan_out[{chain['bit']}]", unload))
        lines.append(f'  "{label}": Call "load_unload" {{ '
                     + " ".join(f'"{name}" = {value};' for name, value in parameters) + " }")

    flush = 2 * longest
    load_unload("chain_test", {chain["bit"]: "".join("0011"[cycle % 4] for cycle in range(flush)) for chain in chains},
                True)
    for number in range(1, patterns + 1):
        streams = {chain["bit"]: "".join(generator.choice("01") for _ in range(longest)) for chain in chains}
        load_unload(f"pattern {number}", streams, False)
        data = [generator.randrange(2) for _ in DATA]
        rst_n, data_in = data[0], data[1:]
        a, b = contents[0], contents[1]
        expected = outputs(a, b, data_in)
        contents[0], contents[1] = next_state(a, b, data_in, rst_n)
        lines.append(f'  "pattern {number}": Call "capture" {{ "_pi" = {"".join(map(str, data))}; '
                     f'"_po" = {"".join("H" if value else "L" for value in expected)}; }}')
    load_unload("end", {chain["bit"]: "0" * longest for chain in chains}, False)
    lines += ["}"]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes stuck-at patterns of atpg_small from a model of its RTL.")
    parser.add_argument("--chains", required=True, help="chain definition of atpg_small")
    parser.add_argument("--out", required=True, help="STIL file to write")
    parser.add_argument("--patterns", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    chains = read_definition(args.chains)
    names = [[name for name, _ in chain["flops"]] for chain in chains]
    if names != [[f"u_a{index}" for index in range(8)], [f"u_b{index}" for index in range(7)]]:
        sys.exit(f"small_patterns: {args.chains} does not give the chains of the model (u_a0 to u_a7, u_b0 to u_b6)")
    write(args.out, chains, args.patterns, args.seed)
    print(f"small_patterns: {args.out}, chain test and {args.patterns} patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
