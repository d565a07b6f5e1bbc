#!/usr/bin/env python3
"""Scan shift test of a layout netlist: chains traced from the netlist, then flushed in simulation."""

import argparse
import json
import os
import re
import sys

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
EXTRA_BITS = 32

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{};:,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        yield kind, match.group()


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_to(self, stop):
        while self.take() != stop:
            pass


def read_expression(reader):
    """A net as a key (name or name[bit]), a constant, or a list for a concatenation."""
    if reader.peek() == "{":
        reader.take()
        parts = []
        while True:
            parts.append(read_expression(reader))
            if reader.take() == "}":
                return parts
    if reader.peek() == ")":
        return None
    word = reader.take()
    if "'" in word or word.isdigit():
        return "const:" + word
    if reader.peek() == "[":
        reader.take()
        index = reader.take()
        if reader.peek() == ":":
            raise NetlistError(f"part select of {word} in a connection")
        reader.take("]")
        return f"{word}[{index}]"
    return word


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    while reader.peek() not in ("module", None):
        reader.take()
    reader.take("module")
    design = {"name": reader.take(), "ports": [], "instances": {}, "assigns": {}}
    reader.skip_to(";")
    while True:
        word = reader.take()
        if word == "endmodule":
            return design
        if word in ("input", "output", "inout"):
            width = None
            if reader.peek() == "[":
                reader.take()
                high = int(reader.take())
                reader.take(":")
                low = int(reader.take())
                reader.take("]")
                width = (high, low)
            while True:
                design["ports"].append((word, reader.take(), width))
                if reader.take() == ";":
                    break
        elif word in ("wire", "reg", "supply0", "supply1", "tri"):
            reader.skip_to(";")
        elif word == "assign":
            target = read_expression(reader)
            reader.take("=")
            source = read_expression(reader)
            reader.take(";")
            design["assigns"][target] = source
        else:
            master = word
            if reader.peek() == "#":
                raise NetlistError(f"parameters on an instance of {master}")
            instance = reader.take()
            pins = {}
            reader.take("(")
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = read_expression(reader)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            design["instances"][instance] = (master, pins)


def read_cell_directions(paths):
    """Pin directions of every module in the cell models."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            header = match.group(2) or ""
            for ansi in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", header):
                pins[ansi.group(2)] = ansi.group(1)
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(3)):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(2))
                for name in re.findall(r"\w+", names):
                    pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


def model_name(master, directions):
    """The model of a cell, where a threshold flavour shares the pins of the regular one."""
    if master in directions:
        return master
    flavour = re.match(r"(.*_ASAP7_75t_)(L|SL)$", master)
    if flavour and flavour.group(1) + "R" in directions:
        return flavour.group(1) + "R"
    return None


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if re.match(r"(BUF|HB\d)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"DLL", base):
        return "lockup"
    if re.match(r"AND2x", base):
        return "and"
    return "other"


def trace_chains(design, directions, chains):
    instances = design["instances"]
    drivers = {}
    for name, (master, pins) in instances.items():
        model = model_name(master, directions)
        if model is None:
            continue
        for pin, net in pins.items():
            if directions[model].get(pin) == "output" and isinstance(net, str):
                drivers[net] = (name, pin)
    scan_flops = sorted(name for name, (master, pins) in instances.items() if "SI" in pins and "SE" in pins)
    inputs = {f"{port}[{bit}]" if width else port
              for direction, port, width in design["ports"] if direction == "input"
              for bit in (range(min(width), max(width) + 1) if width else [None])}

    def source(net):
        while net in design["assigns"]:
            net = design["assigns"][net]
        return net

    def step_back(net, allowed, seen):
        """Walk from a net towards its source through the allowed cells; returns (what, net, inversions, latches)."""
        inversions = 0
        latches = 0
        while True:
            net = source(net)
            if not isinstance(net, str) or net.startswith("const:"):
                return ("constant", net, inversions, latches)
            if net in inputs:
                return ("port", net, inversions, latches)
            if net not in drivers:
                return ("undriven", net, inversions, latches)
            name, pin = drivers[net]
            if name in seen:
                return ("loop", name, inversions, latches)
            master, pins = instances[name]
            kind = cell_kind(master)
            if "SI" in pins and pin == "QN":
                return ("flop", name, inversions, latches)
            if kind == "buffer" or kind == "inverter":
                inversions += kind == "inverter"
                net = pins.get("A")
            elif kind == "lockup" and "lockup" in allowed:
                latches += 1
                net = pins.get("D")
            elif kind == "and" and "and" in allowed:
                return ("and", name, inversions, latches)
            else:
                return ("cell", f"{name} ({master})", inversions, latches)
            seen.add(name)

    results = []
    owner = {}
    for index in range(chains):
        chain = {"index": index, "flops": [], "inversions": 0, "lockups": 0, "error": None}
        results.append(chain)
        seen = set()
        what, where, inversions, latches = step_back(f"{SCAN_OUT}[{index}]", {"and"}, seen)
        if what != "and":
            chain["error"] = f"{SCAN_OUT}[{index}] is not driven by a test mode gate but by {what} {where}"
            continue
        gate_pins = instances[where][1]
        chain["inversions"] += inversions
        held = [pin for pin in ("A", "B") if step_back(gate_pins.get(pin), set(), set())[:2] == ("port", "test_mode")]
        if len(held) != 1:
            chain["error"] = f"the gate {where} on {SCAN_OUT}[{index}] is not held by test_mode"
            continue
        net = gate_pins["B" if held == ["A"] else "A"]
        while True:
            what, where, inversions, latches = step_back(net, {"lockup"}, seen)
            chain["inversions"] += inversions
            chain["lockups"] += latches
            if what == "flop":
                if where in owner:
                    chain["error"] = f"{where} is also on chain {owner[where]}"
                    break
                owner[where] = index
                seen.add(where)
                chain["flops"].append(where)
                chain["inversions"] += 1
                net = instances[where][1].get("SI")
            elif what == "port" and where == f"{SCAN_IN}[{index}]":
                break
            else:
                chain["error"] = f"chain stops at {what} {where}"
                break
        chain["flops"].reverse()

    # Full scan: every scan flop sits on exactly one chain
    missing = [name for name in scan_flops if name not in owner]
    return results, scan_flops, missing


def write_bench(design, chains, folder, period):
    lengths = [len(chain["flops"]) for chain in chains]
    inverts = [chain["inversions"] % 2 for chain in chains]
    cycles = max(2 * length + EXTRA_BITS for length in lengths)
    high = period / 2
    sample = period * 0.4

    declarations = []
    connections = []
    for direction, port, width in design["ports"]:
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            declarations.append(f"  logic {vector}{port} = '0;")
        else:
            declarations.append(f"  wire {vector}{port};")
        connections.append(f"    .{port}({port})")

    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {len(chains)};
  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};
  localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};
  localparam int EXTRA = {EXTRA_BITS};
  localparam int CYCLES = {cycles};

{chr(10).join(declarations)}

  {design["name"]} dut (
{("," + chr(10)).join(connections)}
  );

  bit pattern [CHAINS][CYCLES];
  int misses [CHAINS];
  int checked [CHAINS];

  initial begin
    logic [31:0] state;
    int failed;

    // xorshift32 stream of its own for every chain
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h2545F491 ^ (32'h9E3779B9 * (k + 1));
      for (int i = 0; i < LENGTH[k] + EXTRA; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][i] = state[0];
      end
    end

    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = 1'b0;
    #({period});

    // Bit i enters at rising edge i + 1 and must reach {SCAN_OUT} at edge i + LENGTH
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++)
        {SCAN_IN}[k] = cycle < LENGTH[k] + EXTRA ? pattern[k][cycle] : 1'b0;
      #({high}) scan_clk = 1'b1;
      #({sample});
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        logic expected;
        index = cycle + 1 - LENGTH[k];
        if (index < 0 || index >= LENGTH[k] + EXTRA)
          continue;
        expected = pattern[k][index] ^ INVERT[k];
        checked[k]++;
        if ({SCAN_OUT}[k] !== expected) begin
          misses[k]++;
          if (misses[k] <= 4)
            $display("SHIFT MISS chain %0d bit %0d at edge %0d: expected %b, seen %b", k, index, cycle + 1,
                     expected, {SCAN_OUT}[k]);
        end
      end
      #({period - high - sample}) scan_clk = 1'b0;
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SHIFT CHAIN %0d length %0d bits %0d misses %0d %s", k, LENGTH[k], checked[k], misses[k],
               misses[k] == 0 && checked[k] == LENGTH[k] + EXTRA ? "PASS" : "FAIL");
      failed += misses[k] != 0 || checked[k] != LENGTH[k] + EXTRA;
    end
    $display("SHIFT END %0d cycles, %0d chains failed", CYCLES, failed);
    if (failed != 0)
      $error("%0d scan chains failed to shift", failed);
    $finish;
  end

endmodule
"""
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path, cycles


def write_flavours(design, directions, folder):
    """Low and super-low threshold cells as wrappers of the regular ones, whose pins they share."""
    path = os.path.join(folder, "flavour_cells.v")
    masters = sorted({master for master, pins in design["instances"].values()})
    with open(path, "w") as handle:
        for master in masters:
            model = model_name(master, directions)
            if model is None or model == master:
                continue
            pins = sorted(directions[model])
            handle.write(f"module {master} ({', '.join(pins)});\n")
            for pin in pins:
                handle.write(f"  {directions[model][pin]} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            handle.write(f"  {model} regular ({connections});\nendmodule\n\n")
    return path


def prepare(arguments):
    for path in [arguments.netlist] + arguments.models + arguments.macros:
        if not os.path.isfile(path):
            sys.exit(f"scan shift: FAIL, no file {path}")
    if not arguments.models:
        sys.exit("scan shift: FAIL, no cell models given")
    os.makedirs(arguments.build, exist_ok=True)

    directions = read_cell_directions(arguments.models)
    try:
        design = read_netlist(arguments.netlist)
    except NetlistError as error:
        sys.exit(f"scan shift: FAIL, {arguments.netlist}: {error}")
    unknown = sorted({master for master, pins in design["instances"].values()
                      if model_name(master, directions) is None})
    macros = read_cell_directions(arguments.macros)
    unknown = [master for master in unknown if master not in macros]
    if unknown:
        sys.exit(f"scan shift: FAIL, no model for {', '.join(unknown)}")

    chains, scan_flops, missing = trace_chains(design, directions, arguments.chains)
    broken = [chain for chain in chains if chain["error"]]
    for chain in chains:
        status = f"FAIL, {chain['error']}" if chain["error"] else "traced"
        print(f"chain {chain['index']}: {len(chain['flops'])} flops, {chain['lockups']} lockup latches, "
              f"{chain['inversions']} inversions, {status}")
    if missing:
        print(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, first {missing[0]}")
    if broken or missing:
        sys.exit("scan shift: FAIL, the chains do not trace from scan_in to scan_out")

    with open(os.path.join(arguments.build, "chains.json"), "w") as handle:
        json.dump({"netlist": arguments.netlist, "period_ns": arguments.period, "chains": chains}, handle, indent=1)
    bench, cycles = write_bench(design, chains, arguments.build, arguments.period)
    flavours = write_flavours(design, directions, arguments.build)
    with open(os.path.join(arguments.build, "files.f"), "w") as handle:
        for path in [bench, arguments.netlist, flavours] + arguments.models + arguments.macros:
            handle.write(os.path.abspath(path) + "\n")
    print(f"scan shift: {len(scan_flops)} scan flops on {len(chains)} chains, {cycles} cycles of "
          f"{arguments.period:g} ns to simulate")


def judge(arguments):
    """Per chain verdict from the simulation log; anything short of a full, clean report fails."""
    with open(os.path.join(arguments.build, "chains.json")) as handle:
        record = json.load(handle)
    chains = record["chains"]
    verdicts = {}
    end = None
    misses = []
    if os.path.isfile(arguments.log):
        with open(arguments.log) as handle:
            for line in handle:
                found = re.match(r"SHIFT CHAIN (\d+) length (\d+) bits (\d+) misses (\d+) (PASS|FAIL)\s*$", line)
                if found:
                    verdicts[int(found.group(1))] = found.groups()[1:]
                elif line.startswith("SHIFT MISS"):
                    misses.append(line.rstrip())
                elif line.startswith("SHIFT END"):
                    end = line.rstrip()
    for line in misses[:16]:
        print(line)
    failed = 0
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        if index not in verdicts:
            failed += 1
            print(f"chain {index}: {length} flops, FAIL, no result in {arguments.log}")
            continue
        seen_length, bits, count, verdict = verdicts[index]
        if int(seen_length) != length or verdict != "PASS":
            failed += 1
            verdict = "FAIL"
        print(f"chain {index}: {length} flops, {chain['lockups']} lockup latches, "
              f"{'inverting' if chain['inversions'] % 2 else 'non-inverting'}, {bits} bits, {count} misses, {verdict}")
    if end is None:
        print(f"no end of the shift run in {arguments.log}")
    if arguments.status != 0:
        print(f"the simulation exited with {arguments.status}")
    if failed or end is None or arguments.status != 0:
        print(f"scan shift: FAIL, {failed} of {len(chains)} chains failed, {record['netlist']}")
        return 1
    print(f"scan shift: PASS, {len(chains)} chains, {sum(len(c['flops']) for c in chains)} flops, "
          f"{record['netlist']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the testbench")
    first.add_argument("netlist")
    first.add_argument("build")
    first.add_argument("--models", nargs="+", default=[], help="cell models of the kit")
    first.add_argument("--macros", nargs="*", default=[], help="models of the memory macros")
    first.add_argument("--chains", type=int, default=8)
    first.add_argument("--period", type=float, default=10.0, help="scan_clk period in ns")
    second = commands.add_parser("judge", help="read the simulation log")
    second.add_argument("build")
    second.add_argument("log")
    second.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
