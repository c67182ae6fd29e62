#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import glob
import os
import re
import subprocess
import sys
import time

CELL_MODELS = "platforms/asap7/verilog/stdcell"
PATTERN_TAIL = 64
HALF_PERIOD_NS = 5
PROGRESS_CYCLES = 500
SPARE_FLOP_INPUTS = ("CLK", "D", "SE", "SI")


class NetlistError(Exception):
    pass


class ChainError(NetlistError):
    """A chain that cannot be followed, with the members found before the fault."""

    def __init__(self, message, members):
        super().__init__(message)
        self.members = members


class Netlist:
    """One module of a structural netlist: its ports, and each instance's pins.

    Bus pins of the cells named in bus_widths are split into one connection a bit (scan_in[3]).
    """

    def __init__(self, path, top, bus_widths=None):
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
            connections = {}
            widths = (bus_widths or {}).get(cell, {})
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^)]*?)\s*\)", pins):
                if widths.get(pin):
                    connections.update(bus_bits(pin, net.strip(), widths[pin]))
                else:
                    connections[pin] = net.strip()
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                self.sinks.setdefault(net, []).append((name, pin))


def bus_bits(pin, net, width):
    """One connection for each bit of a bus pin, from a concatenation or a bus net."""
    if net.startswith("{"):
        parts = [part.strip() for part in net.strip("{}").split(",")]
    elif re.fullmatch(r"\\\S+|[\w$]+", net):
        parts = [f"{net}[{bit}]" for bit in reversed(range(width))]
    else:
        parts = []
    if len(parts) != width:
        raise NetlistError(f"cannot split {net[:60]} over the {width} bits of {pin}")
    return {f"{pin}[{width - 1 - index}]": part for index, part in enumerate(parts)}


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


def chain_sinks(netlist, net, inverted, seen, partitions):
    """Scan inputs, lockup latches, partition chains and scan outputs that a net reaches through repeaters."""
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net) and netlist.ports.get(net.split("[")[0], ("",))[0] == "output":
        found.append(("port", net, inverted))
    for name, pin in netlist.sinks.get(net, []):
        cell, connections = netlist.instances[name]
        partition_input = re.fullmatch(r"scan_in\[(\d+)\]", pin)
        if cell in partitions and partition_input:
            found.append(("partition", (name, int(partition_input.group(1))), inverted))
        elif is_scan_flop(connections) and pin == "SI":
            found.append(("flop", name, inverted))
        elif is_lockup(cell) and pin == "D":
            found.append(("latch", name, inverted))
        elif is_repeater(cell) and pin == "A" and name not in seen:
            seen.add(name)
            output, inverts = is_repeater(cell)
            if output in connections:
                found.extend(chain_sinks(netlist, connections[output], inverted ^ inverts, seen, partitions))
    return found


def describe(kind, item):
    if kind == "partition":
        return f"{item[0]}/scan_in[{item[1]}]"
    return f"{kind} {item}"


def trace(netlist, chain, partitions):
    """One chain from scan_in to scan_out: its flops and partition chains in order, its length in
    flops, and whether scan_out is the inverse of the bit shifted in.

    partitions gives, for each partition module, the length and inversion of its own chains.
    """
    net = f"scan_in[{chain}]"
    inverted = False
    members = []
    length = 0
    visited = set()
    while True:
        sinks = chain_sinks(netlist, net, inverted, set(), partitions)
        if len(sinks) != 1:
            what = "nothing" if not sinks else ", ".join(describe(kind, item) for kind, item, _ in sinks[:4])
            raise ChainError(f"chain {chain}: after {length} flops, net {net} reaches {what}", members)
        kind, item, inverted = sinks[0]
        if kind == "port":
            if item != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends at {item}", members)
            return members, length, inverted
        if item in visited:
            raise ChainError(f"chain {chain} loops at {describe(kind, item)}", members)
        visited.add(item)
        if kind == "partition":
            name, inner = item
            cell, connections = netlist.instances[name]
            if inner not in partitions[cell]:
                raise ChainError(f"chain {chain} enters {name}/scan_in[{inner}], which is no chain of {cell}", members)
            if partitions[cell][inner] is None:
                raise ChainError(f"chain {chain} enters {name}/scan_in[{inner}], a broken chain of {cell}", members)
            inner_length, inner_inverted = partitions[cell][inner]
            members.append(item)
            length += inner_length
            inverted ^= inner_inverted
            output = f"scan_out[{inner}]"
        elif kind == "flop":
            cell, connections = netlist.instances[item]
            members.append(item)
            length += 1
            output = "QN" if "QN" in connections else "Q"
            inverted ^= output == "QN"
        else:
            cell, connections = netlist.instances[item]
            output = "Q"
        if output not in connections:
            raise ChainError(f"chain {chain}: {describe(kind, item)} drives nothing from {output}", members)
        net = connections[output]


def route(members, top):
    """A chain's order, with each run of the top's own flops counted."""
    steps = []
    for member in members:
        if isinstance(member, tuple):
            steps.append(member[0])
        elif steps and isinstance(steps[-1], int):
            steps[-1] += 1
        else:
            steps.append(1)
    return ", ".join(f"{step} {top} flop{'' if step == 1 else 's'}" if isinstance(step, int) else step for step in steps)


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


def write_bench(work, netlist, top, clock, holds, lengths, inversions):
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
        if direction == "input" and name in holds:
            settings.append(f"    {name} = {holds[name]};")
        elif direction == "input" and name not in (clock, "scan_in", "scan_en", "test_mode"):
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
        "        if (LENGTH[k] > 0 && cycle >= LENGTH[k]) begin",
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
        f"      if (cycle % {PROGRESS_CYCLES} == 0)",
        '        $display("scan_progress shift %0d of %0d", cycle, CYCLES);',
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


def read_chains(netlist, name, partitions, used_spares=None):
    """Trace every chain of a netlist: lengths, inversions, and a count of failures printed.

    used_spares maps each spare flop that a change has taken into the logic to the change's name.
    """
    direction, chains = netlist.ports.get("scan_in", ("", 0))
    if direction != "input" or chains == 0 or netlist.ports.get("scan_out", ("", 0))[1] != chains:
        raise NetlistError(f"{name} has no scan_in and scan_out buses of one width")
    lengths = []
    inversions = []
    chained = {}
    failures = 0
    for chain in range(chains):
        try:
            members, length, inverted = trace(netlist, chain, partitions)
        except ChainError as error:
            print(f"check_scan: FAIL {name} {error}")
            for member in error.members:
                chained[member] = chained.get(member, 0) + 1
            failures += 1
            lengths.append(0)
            inversions.append(False)
            continue
        for member in members:
            chained[member] = chained.get(member, 0) + 1
        lengths.append(length)
        inversions.append(inverted)
        order = f" ({route(members, name)})" if partitions else ""
        print(f"check_scan: {name} chain {chain}: {length} flops{order}, scan_out is the "
              f"{'inverse' if inverted else 'copy'} of the bit shifted in {length} cycles before")

    # Every scan flop and every partition chain on exactly one chain
    # Spare flops stay out of the chains, free or used by a change
    flops = {instance for instance, (cell, connections) in netlist.instances.items()
             if cell not in partitions and is_scan_flop(connections) and not instance.startswith("spare_")}
    spares, used, misused = spare_flops(netlist, name, partitions, used_spares or {})
    segments = {(instance, inner) for instance, (cell, _) in netlist.instances.items() if cell in partitions
                for inner in partitions[cell]}
    unchained = sorted(flops - chained.keys())
    unchained += sorted(f"{instance}/scan_in[{inner}]" for instance, inner in segments - chained.keys())
    twice = [member for member, count in chained.items() if count > 1]
    verdict = "FAIL" if unchained or twice or misused else "PASS"
    failures += verdict == "FAIL"
    partition_text = f" and {len(segments)} partition chains" if segments else ""
    spare_text = f"{spares} spare flops" + (f" ({used} in use)" if used else "")
    print(f"check_scan: {verdict} {name} structure: {len(flops)} scan flops{partition_text} and {spare_text}, {len(chained)} on the chains, "
          f"{len(unchained)} on none, {len(twice)} on several"
          + "".join(f", {member} unchained" for member in unchained[:3])
          + (f", {misused} spare flops wrongly wired" if misused else ""))
    return lengths, inversions, failures


def spare_flops(netlist, name, partitions, used_spares):
    """Count the spare flops, the used ones that a change names, with SE and SI still on their
    group's tie net, and the wrongly wired ones, printing the last two. A free spare flop has every
    input on the tie net."""
    spares = used = misused = 0
    for instance, (cell, connections) in sorted(netlist.instances.items()):
        if cell in partitions or not is_scan_flop(connections) or not instance.startswith("spare_"):
            continue
        group = re.match(r"spare_(\d+)_", instance)
        tie = f"spare_{group.group(1)}_low" if group else None
        inputs = {pin: net for pin, net in connections.items() if pin in SPARE_FLOP_INPUTS}
        change = used_spares.get(instance)
        spares += 1
        if tie and len(inputs) == len(SPARE_FLOP_INPUTS) and set(inputs.values()) == {tie}:
            if change:
                print(f"check_scan: FAIL {name} {instance}: named as used by {change}, but every input is on {tie}")
                misused += 1
            continue
        if not change:
            print(f"check_scan: FAIL {name} {instance}: a spare flop with inputs off its tie net {tie}, which no change names")
            misused += 1
        elif inputs.get("SE") != tie or inputs.get("SI") != tie:
            print(f"check_scan: FAIL {name} {instance}: used by {change}, but its SE ({inputs.get('SE')}) and "
                  f"SI ({inputs.get('SI')}) are not both on {tie}")
            misused += 1
        else:
            print(f"check_scan: {name} {instance}: spare register used by {change}, outside the chains "
                  f"(SE and SI on {tie})")
            used += 1
    for instance, change in sorted(used_spares.items()):
        cell, connections = netlist.instances.get(instance, ("", {}))
        if not instance.startswith("spare_") or not is_scan_flop(connections) or cell in partitions:
            print(f"check_scan: FAIL {name} {instance}: named as used by {change}, but {name} has no spare flop of that name")
            misused += 1
    return spares, used, misused


def write_unknown(work, model):
    """A stand-in for the module of a model, with the same ports and every output unknown."""
    text = re.sub(r"//[^\n]*", "", open(model).read())
    match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    header = match.group(2) if match else ""
    ports = re.findall(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+)?(\[[^\]]*\]\s*)?(\w+)", header)
    if not any(direction == "output" for direction, _, _ in ports):
        raise NetlistError(f"{model} declares no module with outputs in its header")
    module = match.group(1)
    lines = [f"// Unknown stand-in for {module}", "", f"module {module} ("]
    lines.append(",\n".join(f"  {direction} logic {vector.strip() + ' ' if vector else ''}{name}"
                            for direction, vector, name in ports))
    lines += [");", ""]
    lines += [f"  assign {name} = 'x;" for direction, _, name in ports if direction == "output"]
    lines += ["", "endmodule", ""]
    target = os.path.join(work, f"unknown_{module}.sv")
    open(target, "w").write("\n".join(lines))
    return target


def copy_netlist(source, target):
    """Copy a netlist with every cell taken to its RVT model."""
    text = open(source).read()
    open(target, "w").write(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text))
    return target


def simulate(command, log, timeout):
    """Run the simulator into a log, echoing its progress; the exit status, or None on a time-out."""
    start = time.monotonic()
    pending = ""
    with open(log, "w") as stream, open(log) as reader:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT)
        while True:
            try:
                status = process.wait(timeout=2)
            except subprocess.TimeoutExpired:
                status = None
            lines = (pending + reader.read()).split("\n")
            pending = lines.pop()
            for line in lines:
                if line.startswith("scan_progress"):
                    print(f"check_scan: {line[len('scan_progress '):]} after {time.monotonic() - start:.0f} s", flush=True)
            if status is not None:
                return status
            if time.monotonic() - start > timeout:
                process.kill()
                process.wait()
                return None


def main():
    parser = argparse.ArgumentParser(description="Shift a known pattern through every scan chain of a placed or routed netlist.")
    parser.add_argument("netlist", help="placed or routed netlist")
    parser.add_argument("--top", default="link_port", help="module of the netlist to test")
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a module that the top instantiates and chains through (repeatable)")
    parser.add_argument("--clock", default="clk", help="shift clock input of the top")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value through the shift; other inputs are held at 0 (repeatable)")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro (repeatable)")
    parser.add_argument("--unknown", action="append", default=[],
                        help="model of a block that the shift must not depend on, driven unknown instead (repeatable)")
    parser.add_argument("--used-spare", action="append", default=[], metavar="INSTANCE",
                        help="spare flop of the top that a change has taken into the logic, outside the chains (repeatable)")
    parser.add_argument("--change", default="a change", help="name of the change that uses them, for the report")
    parser.add_argument("--work", required=True, help="folder for the bench, the models and the log")
    parser.add_argument("--simulator", required=True, help="four-state simulator command: FILE_LIST TOP follow it")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds the simulation may take")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.makedirs(arguments.work, exist_ok=True)
    failures = 0

    # Trace the partitions' chains, then the top's through them
    partitions = {}
    bus_widths = {}
    try:
        for path in arguments.partition:
            print(f"check_scan: reading {path}", flush=True)
            modules = set(re.findall(r"^\s*module\s+(\S+)", open(path).read(), re.M))
            if len(modules) != 1:
                raise NetlistError(f"{path} holds {len(modules)} modules, not one partition")
            module = modules.pop()
            partition = Netlist(path, module)
            lengths, inversions, partition_failures = read_chains(partition, module, {})
            failures += partition_failures
            partitions[module] = {chain: (length, inverted) if length else None
                                  for chain, (length, inverted) in enumerate(zip(lengths, inversions))}
            bus_widths[module] = {port: width for port, (direction, width) in partition.ports.items()}
        print(f"check_scan: reading {arguments.netlist}", flush=True)
        netlist = Netlist(arguments.netlist, arguments.top, bus_widths)
        for port in (arguments.clock, "scan_en", "test_mode"):
            if port not in netlist.ports:
                raise NetlistError(f"{arguments.top} has no port {port}")
        holds = {}
        for hold in arguments.hold:
            port, _, value = hold.partition("=")
            if netlist.ports.get(port, ("",))[0] != "input" or value not in ("0", "1"):
                raise NetlistError(f"cannot hold {hold}: {arguments.top} needs an input and 0 or 1")
            holds[port] = f"'{value}" if netlist.ports[port][1] else f"1'b{value}"
        used_spares = {instance: arguments.change for instance in arguments.used_spare}
        lengths, inversions, top_failures = read_chains(netlist, arguments.top, partitions, used_spares)
        failures += top_failures
    except (NetlistError, OSError) as error:
        print(f"check_scan: FAIL {error}")
        return 1
    chains = len(lengths)
    if not any(lengths):
        print(f"check_scan: FAIL ({failures} failed, no chain to shift)")
        return 1

    # Simulate the shift with the kit's models
    try:
        models = write_models(arguments.work, flow_home)
        models += [write_unknown(arguments.work, path) for path in arguments.unknown]
        netlists = [copy_netlist(path, os.path.join(arguments.work, f"partition_{index}.v"))
                    for index, path in enumerate(arguments.partition)]
        netlists.append(copy_netlist(arguments.netlist, os.path.join(arguments.work, "netlist.v")))
    except (NetlistError, OSError) as error:
        print(f"check_scan: FAIL {error}")
        return 1
    bench = write_bench(arguments.work, netlist, arguments.top, arguments.clock, holds, lengths, inversions)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as stream:
        paths = models + arguments.model + netlists + [bench]
        stream.write("\n".join(os.path.abspath(path) for path in paths) + "\n")
    log = os.path.join(arguments.work, "scan_shift.log")
    command = arguments.simulator.split() + [file_list, "scan_shift_tb"]
    print(f"check_scan: simulating {max(lengths) + PATTERN_TAIL} shift cycles on {arguments.clock}, log {log}", flush=True)
    start = time.monotonic()
    status = simulate(command, log, arguments.timeout)
    if status is None:
        print(f"check_scan: FAIL the simulation took over {arguments.timeout:.0f} s; see {log}")
        return 1
    print(f"check_scan: simulation ended after {time.monotonic() - start:.0f} s", flush=True)
    results = {}
    for line in open(log):
        match = re.match(r"scan_result chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if status != 0 or len(results) != chains:
        print(f"check_scan: FAIL the simulation ended with status {status} and {len(results)} of {chains} results; see {log}")
        return 1
    for chain in range(chains):
        if not lengths[chain]:
            print(f"check_scan: FAIL chain {chain}: not traced, not shifted")
            continue
        length, compared, mismatches, first = results[chain]
        verdict = "PASS" if compared >= PATTERN_TAIL and mismatches == 0 else "FAIL"
        failures += verdict == "FAIL"
        detail = f", first at shift {first}" if mismatches else ""
        print(f"check_scan: {verdict} chain {chain}: {length} flops, {compared} bits compared, {mismatches} wrong{detail}")
    print(f"check_scan: {'FAIL' if failures else 'PASS'} {chains} chains, {sum(lengths)} flops ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
