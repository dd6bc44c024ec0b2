#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SRAM_MODEL = KIT / "verilog" / "fakeram_256x128.v"
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
SHIFT_PERIOD_NS = 10.0
PATTERN_HEAD = [0, 0, 1, 1]

# flop outputs switch 20 ps after the clock in the run-time models, because with
# zero-delay clock buffers and gates a flop could otherwise see its neighbour's new data
CLOCK_TO_Q_NS = 0.02

SEQUENTIAL = re.compile(r"^(SDF[HL]|DFF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.name = ""
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.aliases = {}


def instance_name(token):
    return token.strip().lstrip("\\")


def expand_ports(kind, body, netlist):
    match = re.fullmatch(r"(?:\[(\d+):(\d+)\]\s*)?(.+)", body.strip(), re.S)
    names = [name.strip() for name in match.group(3).split(",")]
    target = netlist.inputs if kind == "input" else netlist.outputs
    for name in names:
        if not re.fullmatch(r"\\?\S+", name):
            raise CheckError(f"netlist: bad port declaration '{kind} {body.strip()}'")
        if match.group(1) is None:
            target.add(name)
            continue
        high, low = int(match.group(1)), int(match.group(2))
        for bit in range(min(high, low), max(high, low) + 1):
            target.add(f"{name}[{bit}]")


PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s(){}]*)\s*\)")
BUS_MEMBER = re.compile(r"\\\S+|[^\s,{}]+")


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"netlist: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    ended = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            if statement != "endmodule":
                raise CheckError("netlist: more than one module")
            ended = True
            continue
        if ended:
            raise CheckError("netlist: text after endmodule")
        head = statement.split(None, 1)
        keyword = head[0]
        rest = head[1] if len(head) > 1 else ""
        if keyword == "module":
            if netlist.name:
                raise CheckError("netlist: more than one module")
            netlist.name = rest.split("(")[0].strip()
            continue
        if keyword in ("input", "output"):
            expand_ports(keyword, rest, netlist)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            match = re.fullmatch(r"(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)", rest.strip())
            if not match:
                raise CheckError(f"netlist: unparsed assign '{statement[:80]}'")
            netlist.aliases[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|[\w\[\]$]+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise CheckError(f"netlist: unparsed statement '{statement[:80]}'")
        cell, name, body = match.group(1), instance_name(match.group(2)), match.group(3)
        if name in netlist.cells:
            raise CheckError(f"netlist: instance {name} appears twice")
        pins = {}
        for pin in PIN.finditer(body):
            if pin.group(2).startswith("{"):
                members = BUS_MEMBER.findall(pin.group(2))
                for index, member in enumerate(members):
                    pins[f"{pin.group(1)}[{len(members) - 1 - index}]"] = member
            else:
                pins[pin.group(1)] = pin.group(2)
        leftover = PIN.sub("", body).replace(",", "").strip()
        if leftover:
            raise CheckError(f"netlist: unparsed connection '{leftover[:80]}' on {name}")
        netlist.cells[name] = cell
        netlist.pins[name] = pins
    if not netlist.name or not ended:
        raise CheckError("netlist: no complete module")
    return netlist


def read_models():
    sources = sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*.v"))
    if not sources:
        raise CheckError(f"cell models: none under {KIT / 'verilog' / 'stdcell'}")
    text = "\n".join(source.read_text() for source in sources)
    primitives = {}
    for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    modules = {}
    for match in re.finditer(r"^module (\w+)\b.*?^endmodule", text, re.M | re.S):
        modules.setdefault(match.group(1), match.group(0))
    return primitives, modules


def model_outputs(module_text):
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", module_text, re.M):
        outputs.update(name.strip() for name in match.group(1).split(","))
    return outputs


def reduced_model(name, source):
    # keep the function, drop timing, and read the ports where the timing checks would delay them
    header, found, _ = source.partition("\t// Timing")
    if not found:
        raise CheckError(f"cell models: {name} has no timing section to drop")
    ports = re.match(r"module \w+\s*\(([^)]*)\)", header).group(1).replace(" ", "").split(",")
    delayed = {f"delayed_{port}" for port in ports}
    lines = []
    for line in header.splitlines():
        declaration = re.match(r"^(\s*)wire\s+([^;]*);\s*$", line)
        if declaration:
            names = [item.strip() for item in declaration.group(2).split(",")]
            names = [item for item in names if item not in delayed]
            if not names:
                continue
            line = f"{declaration.group(1)}wire {', '.join(names)};"
        lines.append(line)
    body = "\n".join(lines)
    body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
    body = re.sub(r"^module \w+", f"module {name}", body, count=1)
    if SEQUENTIAL.match(name):
        body, count = re.subn(r"^(\s*)buf \((QN?), (\w+)\);", rf"\1buf #({CLOCK_TO_Q_NS}) (\2, \3);", body, flags=re.M)
        if count != 1:
            raise CheckError(f"cell models: {name} has {count} output buffers, expected 1")
    return body + "\nendmodule\n"


def write_cell_library(netlist, path):
    primitives, modules = read_models()
    used = sorted(set(netlist.cells.values()))
    parts = ["`timescale 1ns/10ps"]
    parts.extend(primitives.values())
    outputs = {}
    missing = []
    for cell in used:
        if cell == "fakeram_256x128":
            try:
                source = SRAM_MODEL.read_text()
            except OSError as error:
                raise CheckError(f"sram model: {error}")
            # icarus rejects the edge-sensitive path in the specify block, and the block has no delays
            body, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\s*$", "", source, flags=re.M | re.S)
            if count != 1:
                raise CheckError(f"sram model: {count} specify blocks, expected 1")
            parts.append(body)
            outputs[cell] = model_outputs(source)
            continue
        match = re.fullmatch(r"(\w+_ASAP7_75t_)(R|L|SL)", cell)
        source = modules.get(match.group(1) + "R") if match else None
        if source is None:
            instances = [name for name, kind in netlist.cells.items() if kind == cell]
            if all(not netlist.pins[name] for name in instances):
                parts.append(f"module {cell};\nendmodule\n")
                outputs[cell] = set()
                continue
            missing.append(cell)
            continue
        parts.append(reduced_model(cell, source))
        outputs[cell] = model_outputs(source)
    if missing:
        raise CheckError(f"cell models: no model for {', '.join(missing)}")
    path.write_text("\n".join(parts))
    return outputs


def drivers_of(netlist, outputs):
    drivers = {}
    for name, cell in netlist.cells.items():
        for pin, net in netlist.pins[name].items():
            if pin.split("[")[0] in outputs[cell] and net:
                if net in drivers:
                    raise CheckError(f"netlist: net {net} has two drivers")
                drivers[net] = (name, pin)
    return drivers


def trace_back(netlist, drivers, net, through_gates=False):
    inverted = 0
    for _ in range(256):
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net in netlist.inputs:
            return ("port", net, inverted)
        if net not in drivers:
            return ("undriven", net, inverted)
        name, pin = drivers[net]
        cell = netlist.cells[name]
        if REPEATER.match(cell):
            net = netlist.pins[name].get("A", "")
        elif INVERTER.match(cell):
            net = netlist.pins[name].get("A", "")
            inverted ^= 1
        elif through_gates and CLOCK_GATE.match(cell):
            net = netlist.pins[name].get("CLK", "")
        else:
            return ("cell", (name, pin), inverted)
    return ("loop", net, inverted)


def describe(kind, source):
    if kind == "cell":
        return f"{source[0]}/{source[1]}"
    if kind == "port":
        return f"port {source}"
    return f"{kind} net {source}"


def read_chains(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"chain list: {error}")
    entries = []
    header_seen = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.lstrip().startswith("#"):
            continue
        if not header_seen:
            if fields != ["chain", "position", "instance", "clock", "edge", "inverted"]:
                raise CheckError(f"chain list: line {number}: expected the column header")
            header_seen = True
            continue
        if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[4] not in ("rise", "fall") or fields[5] not in ("0", "1"):
            raise CheckError(f"chain list: line {number}: unparsed '{line.strip()}'")
        entries.append((int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4], int(fields[5])))
    if not header_seen:
        raise CheckError("chain list: no column header")
    return entries


def check_structure(netlist, outputs, entries):
    errors = []
    chain_count = len([port for port in netlist.inputs if re.fullmatch(r"scan_in\[\d+\]", port)])
    if chain_count != len(CHAIN_CLOCKS):
        errors.append(f"netlist has {chain_count} scan inputs, expected {len(CHAIN_CLOCKS)}")
    drivers = drivers_of(netlist, outputs)

    # membership
    chains = {}
    listed = {}
    for chain, position, instance, clock, edge, inverted in entries:
        if instance in listed:
            errors.append(f"{instance} is listed twice")
        listed[instance] = (chain, position)
        if chain >= len(CHAIN_CLOCKS):
            errors.append(f"chain {chain} of {instance} does not exist")
            continue
        if position in chains.setdefault(chain, {}):
            errors.append(f"chain {chain} position {position} is listed twice")
        chains[chain][position] = (instance, clock, edge, inverted)
    unchained = []
    for name, cell in netlist.cells.items():
        if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell):
            errors.append(f"{name} is a {cell}, not a scan flop")
        elif SCAN_FLOP.match(cell) and name not in listed:
            unchained.append(name)
    if unchained:
        def inputs_of(name):
            return tuple(str(trace_back(netlist, drivers, netlist.pins[name].get(pin, "")))
                         for pin in ("D", "SI", "SE", "CLK"))
        listed_inputs = {inputs_of(name) for name in listed if name in netlist.cells}
        twins = sum(inputs_of(name) in listed_inputs for name in unchained)
        errors.append(f"{len(unchained)} scan flops are in no chain ({twins} of them take D, SI, SE and CLK "
                      f"from the sources of a listed flop), for example {', '.join(sorted(unchained)[:3])}")
    for name in listed:
        if name not in netlist.cells:
            errors.append(f"{name} of chain {listed[name][0]} position {listed[name][1]} is not in the netlist")
        elif not SCAN_FLOP.match(netlist.cells[name]):
            errors.append(f"{name} of chain {listed[name][0]} is a {netlist.cells[name]}, not a scan flop")

    for name, cell in netlist.cells.items():
        if CLOCK_GATE.match(cell):
            kind, source, _ = trace_back(netlist, drivers, netlist.pins[name].get("SE", ""))
            if (kind, source) != ("port", "scan_en"):
                errors.append(f"clock gate {name} has SE from {describe(kind, source)}, not scan_en")

    # order, clocks and inversion along each chain
    lengths = {}
    phases = {}
    for chain in range(len(CHAIN_CLOCKS)):
        positions = chains.get(chain, {})
        length = len(positions)
        lengths[chain] = 0
        if length == 0:
            errors.append(f"chain {chain} is empty")
            continue
        if sorted(positions) != list(range(length)):
            errors.append(f"chain {chain} positions are not 0 to {length - 1}")
            continue
        lengths[chain] = length
        previous = None
        previous_inverted = 0
        for position in range(length):
            instance, clock, edge, inverted = positions[position]
            if clock != CHAIN_CLOCKS[chain]:
                errors.append(f"chain {chain} position {position} is listed on {clock}, expected {CHAIN_CLOCKS[chain]}")
            if instance not in netlist.cells or not SCAN_FLOP.match(netlist.cells[instance]):
                previous = None
                continue
            pins = netlist.pins[instance]
            flavor = SCAN_FLOP.match(netlist.cells[instance]).group(1)
            if (flavor == "H") != (edge == "rise"):
                errors.append(f"{instance} is a {netlist.cells[instance]} but listed on the {edge} edge")
            kind, source, _ = trace_back(netlist, drivers, pins.get("CLK", ""), through_gates=True)
            if (kind, source) != ("port", clock):
                errors.append(f"{instance} is clocked from {describe(kind, source)}, listed on {clock}")
            kind, source, _ = trace_back(netlist, drivers, pins.get("SE", ""))
            if (kind, source) != ("port", "scan_en"):
                errors.append(f"{instance} has SE from {describe(kind, source)}, not scan_en")
            kind, source, path_inverted = trace_back(netlist, drivers, pins.get("SI", ""))
            if position == 0:
                expected = ("port", f"scan_in[{chain}]")
                implied = path_inverted
            else:
                expected = ("cell", (previous, "QN")) if previous else None
                implied = previous_inverted ^ 1 ^ path_inverted
            if expected and (kind, source) != expected:
                errors.append(f"chain {chain} position {position} {instance} takes SI from {describe(kind, source)}, "
                              f"expected {describe(*expected)}")
            elif expected and implied != inverted:
                errors.append(f"chain {chain} position {position} {instance} holds the bit with inversion {implied}, listed {inverted}")
            previous = instance
            previous_inverted = inverted
        kind, source, path_inverted = trace_back(netlist, drivers, f"scan_out[{chain}]")
        last = positions[length - 1][0]
        if (kind, source) != ("cell", (last, "QN")):
            errors.append(f"scan_out[{chain}] comes from {describe(kind, source)}, expected {last}/QN")
        phases[chain] = positions[length - 1][3] ^ 1 ^ path_inverted
    return errors, lengths, phases, chains


def run(command, log, timeout, cwd):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]}: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-5:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}: " + " | ".join(tail))


def simulation_tests(work, netlist_path, library, testbench, defines, timeout):
    binary = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", testbench.stem]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{work}", str(library), str(netlist_path), str(testbench)]
    started = time.monotonic()
    run(command, work / "compile.log", timeout, work)
    compiled = time.monotonic()
    run(["vvp", "-n", str(binary)], work / "sim.log", timeout, work)
    return compiled - started, time.monotonic() - compiled


def write_stimulus(work, lengths, margin, seed):
    generator = random.Random(seed)
    longest = max(lengths.values())
    pattern_length = longest + margin
    slots = pattern_length + longest + 2
    streams = []
    for chain in range(len(CHAIN_CLOCKS)):
        bits = PATTERN_HEAD + [generator.getrandbits(1) for _ in range(slots - len(PATTERN_HEAD))]
        streams.append(bits)
    with open(work / "scan_in.mem", "w") as memory:
        for slot in range(slots):
            memory.write("".join(str(streams[chain][slot]) for chain in reversed(range(len(CHAIN_CLOCKS)))) + "\n")
    return streams, slots, pattern_length


def write_flop_dump(work, chains, lengths):
    lines = {"clk": [], "ring_clk": []}
    for chain in range(len(CHAIN_CLOCKS)):
        for position in range(lengths[chain]):
            instance = chains[chain][position][0]
            lines[CHAIN_CLOCKS[chain]].append(
                f'$fdisplay(dump, "{chain} {position} %b", dut.\\{instance} .QN);')
    (work / "dump_clk.svh").write_text("\n".join(lines["clk"]) + "\n")
    (work / "dump_ring.svh").write_text("\n".join(lines["ring_clk"]) + "\n")


def check_shift(work, streams, slots, pattern_length, lengths, phases, chains):
    errors = []
    observed = {"clk": {}, "ring_clk": {}}
    for line in (work / "scan_out.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in observed:
            raise CheckError(f"simulation: unparsed output line '{line}'")
        observed[fields[0]][int(fields[1])] = fields[2][::-1]
    for chain in range(len(CHAIN_CLOCKS)):
        clock = CHAIN_CLOCKS[chain]
        bit = chain if clock == "clk" else 0
        length = lengths[chain]
        values = observed[clock]
        if len(values) != slots + 1:
            errors.append(f"chain {chain}: {len(values)} of {slots + 1} strobes recorded")
            continue
        if values[length - 1][bit] != "x":
            errors.append(f"chain {chain}: scan_out is {values[length - 1][bit]} after {length - 1} shifts, the pattern came out early")
        wrong = []
        for slot in range(slots - length + 1):
            expected = str(streams[chain][slot] ^ phases[chain])
            if values[slot + length][bit] != expected:
                wrong.append(slot)
        if wrong:
            errors.append(f"chain {chain}: {len(wrong)} of {slots - length + 1} bits differ after {length} shifts, first at bit {wrong[0]}")
        elif slots - length + 1 < pattern_length:
            errors.append(f"chain {chain}: only {slots - length + 1} bits returned")

    dumped = {}
    for line in (work / "flops.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise CheckError(f"simulation: unparsed dump line '{line}'")
        dumped[(int(fields[0]), int(fields[1]))] = fields[2]
    for chain in range(len(CHAIN_CLOCKS)):
        wrong = []
        for position in range(lengths[chain]):
            source = slots - 1 - position
            state = streams[chain][source] ^ chains[chain][position][3]
            if dumped.get((chain, position)) != str(state ^ 1):
                wrong.append(position)
        if wrong:
            errors.append(f"chain {chain}: {len(wrong)} flops hold the wrong bit at the end, first at position {wrong[0]}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", default=str(REPO / "build" / "simcheck" / "scan"))
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="limit for compile and for run, s")
    parser.add_argument("--show", type=int, default=20, help="problems printed")
    arguments = parser.parse_args()

    started = time.monotonic()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    testbench = REPO / "tests" / "scan" / "scan_flush_tb.sv"
    errors = []
    try:
        for path in (arguments.netlist, arguments.chains, SRAM_MODEL, testbench):
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        netlist_copy = work / "itm.v"
        chains_copy = work / "scan_chains.txt"
        shutil.copyfile(arguments.netlist, netlist_copy)
        shutil.copyfile(arguments.chains, chains_copy)
        netlist = read_netlist(netlist_copy)
        outputs = write_cell_library(netlist, work / "cells.v")
        entries = read_chains(chains_copy)
        structure, lengths, phases, chains = check_structure(netlist, outputs, entries)
        errors += [f"structure: {error}" for error in structure]
        for chain in sorted(phases):
            print(f"chain {chain}: {lengths[chain]} flops on {CHAIN_CLOCKS[chain]}, "
                  f"scan_out {'inverted' if phases[chain] else 'true'}")
        runnable = all(lengths[chain] for chain in range(len(CHAIN_CLOCKS))) and all(
            chains[chain][position][0] in netlist.cells
            for chain in range(len(CHAIN_CLOCKS)) for position in range(lengths[chain]))
        if not runnable:
            raise CheckError("chain list and netlist disagree too far to simulate")
        streams, slots, pattern_length = write_stimulus(work, lengths, arguments.margin, arguments.seed)
        write_flop_dump(work, chains, lengths)
        defines = [f"SLOTS={slots}", f"PERIOD={SHIFT_PERIOD_NS}"]
        for stale in ("scan_out.txt", "flops.txt"):
            (work / stale).unlink(missing_ok=True)
        compile_seconds, run_seconds = simulation_tests(work, netlist_copy, work / "cells.v", testbench, defines, arguments.timeout)
        print(f"icarus: compile {compile_seconds:.0f} s, {slots} shifts in {run_seconds:.0f} s")
        errors += [f"shift: {error}" for error in check_shift(work, streams, slots, pattern_length, lengths, phases, chains)]
    except CheckError as error:
        errors.append(str(error))
    except (OSError, ValueError) as error:
        errors.append(f"{type(error).__name__}: {error}")

    for error in errors[:arguments.show]:
        print(error)
    if len(errors) > arguments.show:
        print(f"... and {len(errors) - arguments.show} more")
    elapsed = time.monotonic() - started
    if errors:
        noun = "problem" if len(errors) == 1 else "problems"
        print(f"SCAN FLUSH FAIL: {len(errors)} {noun} on {arguments.netlist} ({elapsed:.0f} s)")
        return 1
    print(f"SCAN FLUSH PASS: {len(CHAIN_CLOCKS)} chains, {sum(lengths.values())} flops, "
          f"longest {max(lengths.values())}, on {arguments.netlist} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
