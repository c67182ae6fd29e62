#!/usr/bin/env python3
# Signals of ECO 1 in the routed netlist

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

VECTORS = 16384
ALL = (1 << VECTORS) - 1


def read_cells(library_dir):
    functions = {}
    sequential = set()
    for path in sorted(glob.glob(f"{library_dir}/asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                sequential.add(name)
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                attributes = pin.group(2)
                function = re.search(r'function\s*:\s*"([^"]*)"', attributes)
                if function and re.search(r"direction\s*:\s*output", attributes):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(name, {})[pin.group(1)] = compile(expression, name, "eval")

            # Take a clock gate's output as a register's, since its function names the supplies
            if any({"VDD", "VSS"} & set(code.co_names) for code in functions.get(name, {}).values()):
                sequential.add(name)
                del functions[name]
    return functions, sequential


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instances[name.lstrip("\\")] = (cell, dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)))
    return instances


def main():
    parser = argparse.ArgumentParser(description="Find the nets that ECO 1 joins, by their function over random register states.")
    parser.add_argument("netlist")
    parser.add_argument("--libraries", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--output", required=True, help="Tcl file of candidate nets")
    arguments = parser.parse_args()

    functions, sequential = read_cells(arguments.libraries)
    instances = read_netlist(arguments.netlist)
    if not functions or not instances:
        print("eco1_signals: FAIL no cells or no instances read")
        return 1
    print(f"eco1_signals: {len(instances)} instances, {len(functions)} cell functions")

    # Drivers of every net
    driver = {}
    for name, (cell, pins) in instances.items():
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if pin in outputs or (cell in sequential and pin in ("Q", "QN", "GCLK")):
                driver[net] = (name, pin)

    # Draw register states, with addresses and handshake bits biased so that decodes occur
    generator = random.Random(1)

    def draw(probability):
        if probability == 0.5:
            return generator.getrandbits(VECTORS)
        return sum(1 << bit for bit in range(VECTORS) if generator.random() < probability)

    def draw_address():
        addresses = [generator.randrange(0x20) for _ in range(VECTORS)]
        return [sum(1 << bit for bit, address in enumerate(addresses) if address >> place & 1) for place in range(8)]

    core_address = draw_address()
    mgmt_address = draw_address()
    biased = {}
    for place in range(8):
        biased[f"u_reg_port.bridge_address[{place}]"] = core_address[place]
        biased[f"u_reg_port.address_q[{place}]"] = mgmt_address[place]
    for name, probability in [
        ("u_reg_port.u_request_sync.sync_out", 0.8), ("u_core_regs.armed", 0.8), ("u_core_regs.acknowledge", 0.2),
        ("u_reg_port.bridge_write", 0.8), ("u_clock_reset.u_mgmt_running_sync.sync_out", 0.8),
        ("u_reg_port.request_q", 0.8), ("u_reg_port.state[0]", 0.2), ("u_reg_port.state[1]", 0.2),
        ("u_clock_reset.u_core_reset.sync_out", 0.8), ("u_clock_reset.u_mgmt_reset.sync_out", 0.8),
    ]:
        biased[name] = draw(probability)

    # Saturate each counter in a quarter of the states, since a match must hold there too
    for kind, count in (("crc_errors", 6), ("replays", 6), ("poisoned_packets", 2)):
        for index in range(count):
            full = draw(0.25)
            for place in range(16):
                biased[f"u_core_regs.{kind}[{index}][{place}]"] = full | draw(0.5)

    # Set each register's outputs, found by the register's name without the synthesis suffix
    register = {}
    value = {"1'b0": 0, "1'b1": ALL}
    for name, (cell, pins) in instances.items():
        if cell not in sequential:
            continue
        base = name.split("$")[0]
        state = biased.get(base)
        if state is None:
            state = draw(0.5)
        register[base] = state
        for pin, net in pins.items():
            if pin in ("Q", "GCLK"):
                value[net] = state
            elif pin == "QN":
                value[net] = ~state & ALL

    # Evaluate a net from its cone, with test inputs mostly low
    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            source = driver.get(top)
            if source is None:
                value[top] = draw(0.02) if re.search(r"test_mode|scan_en", top) else draw(0.5)
                stack.pop()
                continue
            name, pin = source
            cell, pins = instances[name]
            code = functions[cell][pin]
            missing = [pins[input_pin] for input_pin in code.co_names if pins[input_pin] not in value]
            if missing:
                stack.extend(missing)
                continue
            value[top] = eval(code, {}, {input_pin: value[pins[input_pin]] for input_pin in code.co_names}) & ALL
            stack.pop()
        return value[net]

    def state(name):
        if name not in register:
            raise KeyError(f"no register {name}")
        return register[name]

    def output_of(name, pin):
        if name not in instances:
            raise KeyError(f"no instance {name}")
        return evaluate(instances[name][1][pin])

    def register_net(name):
        for instance, (cell, pins) in instances.items():
            if cell in sequential and instance.split("$")[0] == name:
                return pins.get("QN") or pins.get("Q")
        raise KeyError(f"no register {name}")

    # Follow buffers and inverters back from a net to the net that they repeat
    def repeated(net):
        while net in driver:
            name, pin = driver[net]
            cell, pins = instances[name]
            if not re.match(r"(BUF|INV|HB)", cell):
                break
            net = pins["A"]
        return net

    def address_is(bits, address):
        result = ALL
        for place, bit in enumerate(bits):
            result &= bit if address >> place & 1 else ~bit & ALL
        return result

    # Write the functions that the change needs
    try:
        core_reset_n = output_of("u_clock_reset.u_core_reset.u_bypass", "Y")
        mgmt_reset_n = output_of("u_clock_reset.u_mgmt_reset.u_bypass", "Y")
        write_strobe = (state("u_reg_port.u_request_sync.sync_out") & state("u_core_regs.armed")
                        & ~state("u_core_regs.acknowledge") & state("u_clock_reset.u_mgmt_running_sync.sync_out")
                        & state("u_reg_port.bridge_write")) & ALL
        bridge_address = [state(f"u_reg_port.bridge_address[{place}]") for place in range(8)]
        port_address = [state(f"u_reg_port.address_q[{place}]") for place in range(8)]
        idle = ~state("u_reg_port.state[0]") & ~state("u_reg_port.state[1]") & ALL
        anchors = {
            "core_reset_n": instances["u_clock_reset.u_core_reset.u_bypass"][1]["Y"],
            "mgmt_reset_n": instances["u_clock_reset.u_mgmt_reset.u_bypass"][1]["Y"],
            "write": register_net("u_reg_port.write_q"),
            "write_data_2": register_net("u_reg_port.wdata_q[2]"),
            "locked": register_net("u_clock_reset.u_lock_sync.sync_out"),
        }
        wanted = {
            "core_reset_n": core_reset_n,
            "mgmt_reset_n": mgmt_reset_n,
            "new_access": mgmt_reset_n & idle & state("u_reg_port.request_q"),
            "is_status": address_is(port_address, 0x09),
            "write": state("u_reg_port.write_q"),
            "write_data_2": state("u_reg_port.wdata_q[2]"),
            "locked": state("u_clock_reset.u_lock_sync.sync_out"),
        }
        for link in range(6):
            wanted[f"clear_or_reset_link{link}"] = (write_strobe & address_is(bridge_address, 0x10 + link)) | (~core_reset_n & ALL)
            wanted[f"crc_event{link}"] = state(f"u_core_regs.crc_event[{link}]")
            wanted[f"replay_event{link}"] = state(f"u_core_regs.replay_event[{link}]")
            anchors[f"crc_event{link}"] = register_net(f"u_core_regs.crc_event[{link}]")
            anchors[f"replay_event{link}"] = register_net(f"u_core_regs.replay_event[{link}]")
        for counter in range(2):
            wanted[f"clear_or_reset_poison{counter}"] = (write_strobe & address_is(bridge_address, 0x18 + counter)) | (~core_reset_n & ALL)
            wanted[f"poison_event{counter}"] = state(f"u_core_regs.poison_event[{counter}]")
            anchors[f"poison_event{counter}"] = register_net(f"u_core_regs.poison_event[{counter}]")
    except KeyError as error:
        print(f"eco1_signals: FAIL {error.args[0]}")
        return 1

    # Match every net of the netlist against them, in both polarities
    matches = defaultdict(list)
    lookup = {}
    for function, signature in wanted.items():
        if bin(signature).count("1") in (0, VECTORS):
            print(f"eco1_signals: FAIL {function} is constant over the drawn states")
            return 1
        lookup[signature] = (function, "")
        lookup[~signature & ALL] = (function, ",inverted")
    for net in sorted(set(driver)):
        signature = evaluate(net)
        if signature in lookup:
            function, polarity = lookup[signature]

            # Take a register's or a reset's copy only through buffers and inverters
            if function in anchors and repeated(net) != anchors[function]:
                print(f"eco1_signals: {net} matches {function}{polarity} but is no buffered copy of it, left out")
                continue
            matches[function + polarity].append(net)

    status = 0
    with open(arguments.output, "w") as output:
        output.write(f"# Generated by flow/torus_router/eco1_signals.py from {arguments.netlist}\n")
        output.write(f"# Nets equal to each function over {VECTORS} drawn register states, either polarity\n")
        for function in wanted:
            for polarity in ("", ",inverted"):
                nets = matches.get(function + polarity, [])
                output.write(f"set eco_nets({function}{polarity}) {{{' '.join(nets)}}}\n")
            found = len(matches.get(function, [])) + len(matches.get(function + ",inverted", []))
            print(f"eco1_signals: {function}: {len(matches.get(function, []))} nets, {len(matches.get(function + ',inverted', []))} inverted")
            if found == 0:
                status = 1
                print(f"eco1_signals: FAIL no net carries {function}")
    print(f"eco1_signals: {'PASS' if status == 0 else 'FAIL'} {len(wanted)} functions")
    return status


if __name__ == "__main__":
    sys.exit(main())
