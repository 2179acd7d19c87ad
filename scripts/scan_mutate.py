#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import trace_module
from scan_netlist import Design, Library, NetlistError, cell_kind, read_netlist

INVERTER = "INVx1_ASAP7_75t_R"


def chain_flop(design, chain_index, position):
    chains, _, _ = trace_module(design, {})
    members = chains[chain_index].members
    if not 1 <= position <= len(members):
        raise NetlistError(f"chain {chain_index} has {len(members)} flops, not {position}")
    return design.by_name[members[position - 1]]


def output_flop(design, port):
    net = design.find(port)
    while True:
        source, pin = design.driver(net)
        if source in ("port", "constant"):
            raise NetlistError(f"{port} comes from {source} {pin}, not from a flop")
        kind = cell_kind(source.cell)
        if kind == "scan flop":
            return source
        if kind not in ("buffer", "inverter"):
            raise NetlistError(f"{port} is driven through {source.cell} {source.name}; name a flop's output")
        net = design.net(source, "A")


def rewire(text, instance, pin, new):
    span = text[instance.position:instance.end]
    span, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({new})", span)
    if count != 1:
        raise NetlistError(f"{instance.name} has no pin {pin} to rewire")
    return text[:instance.position] + span + text[instance.end:]


def connection(text, instance, pin):
    match = re.search(rf"\.{pin}\s*\(([^()]*)\)", text[instance.position:instance.end])
    if not match or not match.group(1).strip():
        raise NetlistError(f"{pin} of {instance.name} is not connected")
    return match.group(1).strip()


def insert_before(text, instance, lines):
    return text[:instance.position] + "".join(line + "\n " for line in lines) + text[instance.position:]


def mutate(path, words, library):
    with open(path) as handle:
        text = handle.read()
    if not words or words[0] == "none":
        return text
    operation, arguments = words[0], words[1:]
    if operation == "garbage":
        marker = text.rindex("endmodule")
        return text[:marker] + " @ this line is no Verilog\n" + text[marker:]
    module = read_netlist(path)[-1]
    design = Design(module, library, {})

    if operation in ("break", "invert-si", "invert-clock", "float-clock"):
        flop = chain_flop(design, int(arguments[0]), int(arguments[1]))
        if operation == "break":
            return insert_before(rewire(text, flop, "SI", "scan_mutant_open"), flop, ["wire scan_mutant_open;"])
        if operation == "float-clock":
            return rewire(text, flop, "CLK", "")
        pin = "SI" if operation == "invert-si" else "CLK"
        old = connection(text, flop, pin)
        text = rewire(text, flop, pin, "scan_mutant_net")
        return insert_before(text, flop, ["wire scan_mutant_net;",
                                          f"{INVERTER} scan_mutant_inverter (.A({old}), .Y(scan_mutant_net));"])

    if operation == "redeclare-wire":
        match = re.search(r"^ wire [^;]*;\n", text, re.M)
        if not match:
            raise NetlistError("the netlist declares no wire")
        return text[:match.end()] + match.group() + text[match.end():]

    if operation == "hold-output":
        flop = output_flop(design, arguments[0])
        output = connection(text, flop, "QN")
        text = rewire(text, flop, "D", "scan_mutant_hold")
        return insert_before(text, flop, ["wire scan_mutant_hold;",
                                          f"{INVERTER} scan_mutant_inverter (.A({output}), .Y(scan_mutant_hold));"])

    raise NetlistError(f"unknown mutation {operation}")


def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 5 or fields[3] not in ("pass", "fail"):
                raise NetlistError(f"{path}:{number}: expected name | mutation | options | pass or fail | pattern")
            cases.append(fields)
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("check", nargs=argparse.REMAINDER,
                        help="the check's command, with {netlist} and {out} where the case's go")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    check = args.check[1:] if args.check[:1] == ["--"] else args.check
    if not check:
        print("no check command given")
        return 2

    try:
        cases = read_cases(args.cases)
        library = Library(args.flow_home, root)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 2
    misses = 0
    for name, mutation, options, expected, message in cases:
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "netlist.v")
        words = mutation.split()
        try:
            if words and words[0] == "missing":
                netlist = os.path.join(folder, "no_such_netlist.v")
                if os.path.exists(netlist):
                    os.remove(netlist)
            else:
                with open(netlist, "w") as handle:
                    handle.write(mutate(args.netlist, words, library))
        except (NetlistError, StopIteration) as error:
            print(f"case {name}: MISS, the mutation could not be made: {error}")
            misses += 1
            continue
        command = [word.replace("{netlist}", netlist).replace("{out}", os.path.join(folder, "run")) for word in check]
        command += shlex.split(options)
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(run.stdout)
        outcome = "pass" if run.returncode == 0 else "fail"
        found = re.search(message, run.stdout) is not None
        summary = next((line for line in reversed(run.stdout.splitlines()) if line.strip()), "")
        if outcome == expected and found:
            print(f"case {name}: {outcome} as expected: {summary}")
        else:
            misses += 1
            print(f"case {name}: MISS, expected {expected} with /{message}/, got {outcome} (exit {run.returncode}): {summary}")
    print(f"{len(cases) - misses} of {len(cases)} cases behaved as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
