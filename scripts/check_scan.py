#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import glob
import os
import re
import subprocess
import sys

CELL_MODELS = "platforms/asap7/verilog/stdcell"
PATTERN_TAIL = 64
HALF_PERIOD_NS = 5


class NetlistError(Exception):
    pass


class Netlist:
    """One module of a structural netlist: its ports, and each instance's pins."""

    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*", "", text)
        modules = {match.group(1): match.group(2)
                   for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S)}
        if top not in modules:
            raise NetlistError(f"{path} holds no module {top}")
        self.ports = {}
        self.instances = {}
        self.sinks = {}
        body = modules[top].split(";", 1)[1]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement)
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 0
                for name in match.group(4).split(","):
                    self.ports[name.strip()] = (match.group(1), width)
                continue
            if words[0] in ("wire", "assign", "reg", "supply0", "supply1"):
                if words[0] == "assign":
                    raise NetlistError(f"assign statements are not handled: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise NetlistError(f"cannot read the statement {statement[:80]}")
            cell, name, pins = match.groups()
            connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^)]*?)\s*\)", pins)}
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                self.sinks.setdefault(net, []).append((name, pin))


def is_scan_flop(connections):
    return "SI" in connections and "SE" in connections


def is_lockup(cell):
    return re.match(r"DLL|DHL", cell) is not None


def is_repeater(cell):
    """Cells that pass one input to one output: (output pin, whether it inverts), or None."""
    if re.match(r"(BUF|HB)", cell):
        return "Y", False
    if re.match(r"INV", cell):
        return "Y", True
    return None


def chain_sinks(netlist, net, inverted, seen):
    """Scan inputs, lockup latches and scan outputs that a net reaches through repeaters."""
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net) and netlist.ports.get(net.split("[")[0], ("",))[0] == "output":
        found.append(("port", net, inverted))
    for name, pin in netlist.sinks.get(net, []):
        cell, connections = netlist.instances[name]
        if is_scan_flop(connections) and pin == "SI":
            found.append(("flop", name, inverted))
        elif is_lockup(cell) and pin == "D":
            found.append(("latch", name, inverted))
        elif is_repeater(cell) and pin == "A" and name not in seen:
            seen.add(name)
            output, inverts = is_repeater(cell)
            if output in connections:
                found.extend(chain_sinks(netlist, connections[output], inverted ^ inverts, seen))
    return found


def trace(netlist, chain):
    """The flops of one chain from scan_in to scan_out, and whether scan_out is the inverse of the bit shifted in."""
    net = f"scan_in[{chain}]"
    inverted = False
    flops = []
    visited = set()
    while True:
        sinks = chain_sinks(netlist, net, inverted, set())
        if len(sinks) != 1:
            what = "nothing" if not sinks else ", ".join(f"{kind} {name}" for kind, name, _ in sinks[:4])
            raise NetlistError(f"chain {chain}: after {len(flops)} flops, net {net} reaches {what}")
        kind, name, inverted = sinks[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends at {name}")
            return flops, inverted
        if name in visited:
            raise NetlistError(f"chain {chain} loops at {name}")
        visited.add(name)
        cell, connections = netlist.instances[name]
        if kind == "flop":
            flops.append(name)
            output = "QN" if "QN" in connections else "Q"
            inverted ^= output == "QN"
        else:
            output = "Q"
        if output not in connections:
            raise NetlistError(f"chain {chain}: {name} drives nothing from {output}")
        net = connections[output]


def write_models(work, flow_home):
    """The kit's RVT cell models, with a small clock-to-output delay on every register and latch.

    With no cell timing the clock tree adds no delay, so a register that its buffers reach a step
    later would already see its neighbour's new value. The delay keeps every shift to one stage.
    """
    source = os.path.join(flow_home, CELL_MODELS)
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError(f"no cell models in {source}")
    written = []
    for path in files + [os.path.join(source, "empty.v")]:
        text = open(path).read()
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", text)
        target = os.path.join(work, os.path.basename(path))
        open(target, "w").write(text)
        written.append(target)
    return written


def write_bench(work, netlist, top, clock, lengths, inversions):
    chains = len(lengths)
    cycles = max(lengths) + PATTERN_TAIL
    declarations = []
    connections = []
    settings = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        kind = "wire" if direction == "output" else "logic"
        declarations.append(f"  {kind} {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in (clock, "scan_in", "scan_en", "test_mode"):
            settings.append(f"    {name} = '0;")
    lines = [
        "// Scan shift bench",
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(int(value)) for value in inversions)}}};",
        "",
        *declarations,
        "  bit sent [CHAINS][CYCLES + 1];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int first_miss [CHAINS];",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // shift clock",
        "  initial begin",
        f"    {clock} = 1'b0;",
        f"    forever #{HALF_PERIOD_NS} {clock} = ~{clock};",
        "  end",
        "",
        "  // known pattern, a different one in each chain",
        "  function automatic bit pattern_bit(int chain, int cycle);",
        "    int unsigned value;",
        "    value = (cycle + 1) * 32'h9e37_79b1 ^ (chain + 1) * 32'h85eb_ca77;",
        "    value = value ^ (value >> 15);",
        "    value = value * 32'h2c1b_3c6d;",
        "    value = value ^ (value >> 12);",
        "    return value[7];",
        "  endfunction",
        "",
        "  // shift, comparing each chain's output with the bit shifted in LENGTH cycles before",
        "  initial begin",
        "    scan_en = 1'b1;",
        "    test_mode = 1'b1;",
        *settings,
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      sent[k][0] = pattern_bit(k, 0);",
        "      scan_in[k] = sent[k][0];",
        "      first_miss[k] = -1;",
        "    end",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        f"      @(posedge {clock});",
        f"      @(negedge {clock});",
        "      #1;",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        if (cycle >= LENGTH[k]) begin",
        "          compared[k]++;",
        "          if (scan_out[k] !== (sent[k][cycle - LENGTH[k]] ^ INVERT[k])) begin",
        "            mismatches[k]++;",
        "            if (first_miss[k] < 0)",
        "              first_miss[k] = cycle;",
        "          end",
        "        end",
        "        sent[k][cycle] = pattern_bit(k, cycle);",
        "        scan_in[k] = sent[k][cycle];",
        "      end",
        "    end",
        "    for (int k = 0; k < CHAINS; k++)",
        '      $display("scan_result chain %0d length %0d compared %0d mismatches %0d first %0d", k, LENGTH[k], compared[k],',
        "               mismatches[k], first_miss[k]);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = os.path.join(work, "scan_shift_tb.sv")
    open(path, "w").write("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description="Shift a known pattern through every scan chain of a placed or routed netlist.")
    parser.add_argument("netlist", help="placed or routed netlist of the partition")
    parser.add_argument("--top", default="link_port", help="module of the netlist to test")
    parser.add_argument("--clock", default="clk", help="clock input of that module")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro (repeatable)")
    parser.add_argument("--work", required=True, help="folder for the bench, the models and the log")
    parser.add_argument("--simulator", required=True, help="four-state simulator command: FILE_LIST TOP follow it")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.makedirs(arguments.work, exist_ok=True)
    failures = 0

    # Trace each chain through the netlist
    print(f"check_scan: reading {arguments.netlist}", flush=True)
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        direction, chains = netlist.ports.get("scan_in", ("", 0))
        if direction != "input" or chains == 0 or netlist.ports.get("scan_out", ("", 0))[1] != chains:
            raise NetlistError(f"{arguments.top} has no scan_in and scan_out buses of one width")
        for port in (arguments.clock, "scan_en", "test_mode"):
            if port not in netlist.ports:
                raise NetlistError(f"{arguments.top} has no port {port}")
        flops = {name for name, (cell, connections) in netlist.instances.items() if is_scan_flop(connections)}
    except NetlistError as error:
        print(f"check_scan: FAIL {error}")
        return 1
    lengths = []
    inversions = []
    chained = {}
    for chain in range(chains):
        try:
            members, inverted = trace(netlist, chain)
        except NetlistError as error:
            print(f"check_scan: FAIL {error}")
            failures += 1
            lengths.append(0)
            inversions.append(False)
            continue
        for name in members:
            chained[name] = chained.get(name, 0) + 1
        lengths.append(len(members))
        inversions.append(inverted)
        print(f"check_scan: chain {chain}: {len(members)} flops, scan_out is the {'inverse' if inverted else 'copy'} "
              f"of the bit shifted in {len(members)} cycles before")
    unchained = flops - chained.keys()
    twice = [name for name, count in chained.items() if count > 1]
    verdict = "FAIL" if unchained or twice else "PASS"
    failures += verdict == "FAIL"
    print(f"check_scan: {verdict} structure: {len(flops)} scan flops, {len(chained)} on the chains, "
          f"{len(unchained)} on none, {len(twice)} on several"
          + "".join(f", {name} unchained" for name in sorted(unchained)[:3]))
    if failures:
        print(f"check_scan: FAIL ({failures} failed, shift not simulated)")
        return 1

    # Simulate the shift with the kit's models
    try:
        models = write_models(arguments.work, flow_home)
    except (NetlistError, OSError) as error:
        print(f"check_scan: FAIL {error}")
        return 1
    netlist_copy = os.path.join(arguments.work, "netlist.v")
    text = open(arguments.netlist).read()
    open(netlist_copy, "w").write(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text))
    bench = write_bench(arguments.work, netlist, arguments.top, arguments.clock, lengths, inversions)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as stream:
        paths = models + arguments.model + [netlist_copy, bench]
        stream.write("\n".join(os.path.abspath(path) for path in paths) + "\n")
    log = os.path.join(arguments.work, "scan_shift.log")
    command = arguments.simulator.split() + [file_list, "scan_shift_tb"]
    print(f"check_scan: simulating {max(lengths) + PATTERN_TAIL} shift cycles, log {log}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    results = {}
    for line in open(log):
        match = re.match(r"scan_result chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if status != 0 or len(results) != chains:
        print(f"check_scan: FAIL the simulation ended with status {status} and {len(results)} of {chains} results; see {log}")
        return 1
    for chain in range(chains):
        length, compared, mismatches, first = results[chain]
        verdict = "PASS" if compared >= PATTERN_TAIL and mismatches == 0 else "FAIL"
        failures += verdict == "FAIL"
        detail = f", first at shift {first}" if mismatches else ""
        print(f"check_scan: {verdict} chain {chain}: {length} flops, {compared} bits compared, {mismatches} wrong{detail}")
    print(f"check_scan: {'FAIL' if failures else 'PASS'} {chains} chains, {sum(lengths)} flops ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
