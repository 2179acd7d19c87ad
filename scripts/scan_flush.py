#!/usr/bin/env python3
import argparse
import json
import os
import random
import shlex
import signal
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import Design, Library, NetlistError, cell_kind, read_netlist, trace_to_port

SHIFT_PERIOD_NS = 10


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inversions = 0
        self.inverters = 0
        self.buffers = 0
        self.segments = []
        self.members = []
        self.clock = None

    @property
    def polarity(self):
        return "inverting" if self.inversions % 2 else "non-inverting"


def scan_bits(design, name):
    module = design.module
    if name not in module.directions:
        raise NetlistError(f"{module.name} has no port {name}")
    return module.port_bits(name)


def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0


def check_scan_enable(design, instance, pin):
    try:
        port, inversions, _ = trace_to_port(design, design.net(instance, pin))
    except NetlistError as error:
        raise NetlistError(f"{pin} of {instance.name}: {error}")
    if port != "scan_en" or inversions % 2:
        raise NetlistError(f"{pin} of {instance.name} is on {'inverted ' if inversions % 2 else ''}{port}, not scan_en")


def clock_of(design, flop):
    try:
        port, inversions, _ = trace_to_port(design, design.net(flop, "CLK"), through_gates=True)
        return port + (" inverted" if inversions % 2 else "")
    except NetlistError:
        return "untraced"


# Each chain is followed from scan_out[i] back to scan_in[i].
def trace_module(design, child_chains):
    module = design.module
    inputs = scan_bits(design, "scan_in")
    outputs = scan_bits(design, "scan_out")
    if len(inputs) != len(outputs):
        raise NetlistError(f"{module.name}: {len(inputs)} scan inputs and {len(outputs)} scan outputs")

    flops = [instance for instance in module.instances if cell_kind(instance.cell) == "scan flop"]
    plain = [instance for instance in module.instances if cell_kind(instance.cell) == "plain sequential"]
    if plain:
        raise NetlistError(f"{module.name}: {len(plain)} flops or latches without scan, first {plain[0].name}")
    for flop in flops:
        check_scan_enable(design, flop, "SE")
    gates = [instance for instance in module.instances if cell_kind(instance.cell) == "clock gate"]
    for gate in gates:
        check_scan_enable(design, gate, "SE")
    children = [instance for instance in module.instances if instance.cell in child_chains]
    for child in children:
        check_scan_enable(design, child, "scan_en")

    chains = []
    chained = set()
    entered = set()
    for output in sorted(outputs, key=bit_index):
        chain = Chain(bit_index(output))
        own = 0
        net = design.find(output)
        seen = set()
        try:
            while True:
                if net in seen:
                    raise NetlistError(f"loop through net {net}")
                seen.add(net)
                source, pin = design.driver(net)
                if source == "port":
                    if pin != f"scan_in[{chain.index}]":
                        raise NetlistError(f"starts at {pin}, not scan_in[{chain.index}]")
                    break
                if source == "constant":
                    raise NetlistError(f"net {net} is tied to {pin[1:]}")
                kind = cell_kind(source.cell)
                if kind == "buffer":
                    chain.buffers += 1
                    net = design.net(source, "A")
                elif kind == "inverter":
                    chain.inverters += 1
                    chain.inversions += 1
                    net = design.net(source, "A")
                elif kind == "scan flop" and pin == "QN":
                    if source.name in chained:
                        raise NetlistError(f"flop {source.name} is on two chains")
                    chained.add(source.name)
                    chain.flops += 1
                    chain.members.append(source.name)
                    own += 1
                    chain.inversions += 1
                    chain.clock = chain.clock or clock_of(design, source)
                    net = design.net(source, "SI")
                elif source.cell in child_chains and pin.startswith("scan_out["):
                    inner = child_chains[source.cell][bit_index(pin)]
                    if (source.name, inner.index) in entered:
                        raise NetlistError(f"{source.name} chain {inner.index} is entered twice")
                    entered.add((source.name, inner.index))
                    chain.segments.append((source.name, inner.index, inner.flops))
                    chain.flops += inner.flops
                    chain.inversions += inner.inversions
                    chain.inverters += inner.inverters
                    chain.buffers += inner.buffers
                    chain.clock = chain.clock or inner.clock
                    net = design.net(source, f"scan_in[{inner.index}]")
                else:
                    raise NetlistError(f"net {net} is driven by {source.cell} {source.name} pin {pin}")
        except NetlistError as error:
            raise NetlistError(f"{module.name} chain {chain.index}: trace stops after {chain.flops} flops: {error}")
        chain.segments.append((module.name, chain.index, own))
        chain.segments.reverse()
        chain.members.reverse()
        chains.append(chain)

    missing = [flop.name for flop in flops if flop.name not in chained]
    if missing:
        raise NetlistError(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
    for child in children:
        for inner in child_chains[child.cell]:
            if (child.name, inner.index) not in entered:
                raise NetlistError(f"{module.name}: chain {inner.index} of {child.name} is on no chain of the top")
    return chains, len(flops), len(gates)


def trace_level(netlist, links, library):
    modules = {}
    for path in links + [netlist]:
        for module in read_netlist(path):
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice")
            modules[module.name] = module
    top = list(modules.values())[-1]
    traced = {}
    for name, module in modules.items():
        design = Design(module, library, {child: modules[child] for child in traced})
        traced[name] = trace_module(design, {child: traced[child][0] for child in traced})
    used = {instance.cell for module in modules.values() for instance in module.instances}
    return top, traced, used - set(modules)


# TESTBENCH
def write_testbench(path, module, clocks, held, cycles):
    width = len(module.port_bits("scan_in"))
    connections = []
    for name in module.port_order:
        direction = module.directions[name]
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif name in clocks:
            value = "shift_clock"
        elif name == "scan_en":
            value = "1'b1"
        elif direction == "input":
            value = f"{module.width(name)}'d{held.get(name, 0)}"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    text = f"""`timescale 1ns/10ps
module scan_flush_tb;

  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg shift_clock;
  integer dump;
  integer cycle;

  {module.name} u_dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    $readmemb("stimulus.mem", stimulus);
    dump = $fopen("observed.txt", "w");
    shift_clock = 1'b0;
    scan_in = {width}'d0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1 scan_in = stimulus[cycle];
      #3 $fwrite(dump, "%b\\n", scan_out);
      #1 shift_clock = 1'b1;
      #{SHIFT_PERIOD_NS // 2} shift_clock = 1'b0;
    end
    $fclose(dump);
    $display("scan flush: %0d shift cycles done", {cycles});
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def stimulus_bits(chains, pattern):
    longest = max(chain.flops for chain in chains)
    cycles = longest + pattern
    rows = []
    for chain in chains:
        draw = random.Random(1000 + chain.index)
        rows.append([draw.getrandbits(1) for _ in range(cycles)])
    return cycles, rows


def compare(chains, rows, observed_path, cycles):
    if not os.path.isfile(observed_path):
        raise NetlistError(f"{observed_path}: the simulation wrote no observations")
    with open(observed_path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        raise NetlistError(f"{observed_path}: {len(lines)} of {cycles} cycles observed")
    width = len(chains)
    results = []
    for chain, bits in zip(chains, rows):
        flip = chain.inversions % 2
        compared = unknown = wrong = 0
        first_wrong = None
        for cycle in range(chain.flops, cycles):
            seen = lines[cycle][width - 1 - chain.index]
            expected = str(bits[cycle - chain.flops] ^ flip)
            compared += 1
            if seen not in "01":
                unknown += 1
            elif seen != expected:
                wrong += 1
            if seen != expected and first_wrong is None:
                first_wrong = cycle
        results.append((compared, unknown, wrong, first_wrong))
    return results


def simulate(command, folder, log_path, timeout, accept=lambda text: False):
    # The simulator runs in a process group of its own, so that a time-out ends all it started.
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise NetlistError(f"the simulation ran past {timeout:g} s")
    with open(log_path) as log:
        text = log.read()
    if status != 0 and not accept(text):
        print(text[-2000:])
        raise NetlistError(f"the simulator exited with {status}")
    return status, text


def check_cells(library, folder, template, root):
    folder = os.path.join(folder, "cells")
    os.makedirs(folder, exist_ok=True)
    models = os.path.join(folder, "cells.v")
    library.write_models({"SDFHx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"}, models)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        handle.write(f"{os.path.abspath(models)}\n{os.path.join(root, 'tb', 'netlist', 'netlist_cell_check.sv')}\n")
    command = shlex.split(template.format(files=os.path.abspath(files), top="netlist_cell_check"))
    _, text = simulate(command, folder, os.path.join(folder, "simulation.log"), 120)
    if "cell check: pass" not in text:
        raise NetlistError("the cell models failed their own check")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--link", action="append", default=[], help="netlists of the partitions")
    parser.add_argument("--design", required=True, help="the level's design JSON")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--timeout", type=float, default=600, help="seconds")
    parser.add_argument("--pattern", type=int, default=16, help="bits compared beyond the longest chain")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = [design["reset"]] + design.get("more_resets", [])
        held = {reset["port"]: 1 if reset["active"] == "low" else 0 for reset in resets}

        library = Library(args.flow_home, root)
        top, traced, cells = trace_level(args.netlist, args.link, library)
        trace_seconds = time.time() - start
        for name, (chains, flops, gates) in traced.items():
            print(f"{name}: {flops} scan flops, {gates} clock gates on scan_en, {len(chains)} chains traced")
        chains = traced[top.name][0]
        for chain in chains:
            if chain.clock not in clocks:
                print(f"chain {chain.index}: first flop clocked by {chain.clock}")

        models = os.path.join(args.out, "cells.v")
        library.write_models(cells, models)
        check_cells(library, args.out, args.simulate, root)
        cycles, rows = stimulus_bits(chains, args.pattern)
        with open(os.path.join(args.out, "stimulus.mem"), "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(rows[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
        with open(os.path.join(args.out, "expected.txt"), "w") as handle:
            for chain, bits in zip(chains, rows):
                flip = chain.inversions % 2
                handle.write(f"chain {chain.index} flops {chain.flops} {chain.polarity} "
                             f"{''.join(str(bit ^ flip) for bit in bits[:cycles - chain.flops])}\n")
        testbench = os.path.join(args.out, "scan_flush_tb.sv")
        write_testbench(testbench, top, clocks, held, cycles)
        macros = [path for path in library.project_files
                  if os.path.basename(path)[:-2] in cells]
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            for path in [models] + macros + args.link + [args.netlist, testbench]:
                handle.write(os.path.abspath(path) + "\n")

        command = shlex.split(args.simulate.format(files=os.path.abspath(os.path.join(args.out, "files.f")),
                                                   top="scan_flush_tb"))
        observed = os.path.join(args.out, "observed.txt")
        if os.path.exists(observed):
            os.remove(observed)
        simulation_start = time.time()
        log_path = os.path.join(args.out, "simulation.log")
        status, text = simulate(command, args.out, log_path, args.timeout)
        simulation_seconds = time.time() - simulation_start
        if f"scan flush: {cycles} shift cycles done" not in text:
            raise NetlistError("the simulation did not reach the end of the shift")
        results = compare(chains, rows, observed, cycles)
    except NetlistError as error:
        print(f"FAIL {os.path.basename(args.netlist)}: {error}")
        return 1

    failed = 0
    for chain, (compared, unknown, wrong, first_wrong) in zip(chains, results):
        result = "pass" if unknown == 0 and wrong == 0 else f"FAIL from cycle {first_wrong}"
        failed += result != "pass"
        print(f"chain {chain.index}: {chain.flops} flops, {chain.inverters} inverters and {chain.buffers} buffers "
              f"on {chain.clock}, {chain.polarity}, {compared} bits compared, "
              f"{unknown} unknown, {wrong} wrong: {result}")
        if len(chain.segments) > 1:
            print(f"chain {chain.index} runs through " + ", ".join(
                f"{name} {flops}" if name == top.name else f"{name} chain {index} {flops}"
                for name, index, flops in chain.segments))
    total = sum(chain.flops for chain in chains)
    verdict = "pass" if failed == 0 else f"FAIL on {failed} chains"
    print(f"level {top.name}: {len(chains)} chains, {total} flops, {cycles} shift cycles, "
          f"trace {trace_seconds:.0f} s, simulation {simulation_seconds:.0f} s, {verdict}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
