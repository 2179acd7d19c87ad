#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import check_cells, simulate
from scan_netlist import Library, NetlistError, read_netlist

LANES = range(4)
COMMAND_FIELDS = ["bank", "row", "column", "write", "wbuf", "tag"]
RELEASE_FIELDS = ["tag", "id", "write", "wbuf"]

# OUTPUTS BY LEVEL
# control: never X or Z once the reset ends. qualified: X or Z allowed while the valid named is low.
# cmdN_refresh is a command field in the interface, but it is checked as a control output, because
# a scheduler that decodes the REFpb flag ahead of the valid would take an X from it.
# csr_rdata is 0 while csr_ack is low, so it is a control output too. scan_out shows flop contents
# in functional mode and is not checked.
LEVELS = {
    "queich_rrd": {
        "control": ["req0_ready", "req1_ready", "rel0_valid", "rel1_valid", "csr_ack", "csr_rdata"]
                   + [f"cmd{lane}_valid" for lane in LANES] + [f"cmd{lane}_refresh" for lane in LANES],
        "qualified": {**{f"cmd{lane}_{field}": f"cmd{lane}_valid" for lane in LANES for field in COMMAND_FIELDS},
                      **{f"rel{port}_{field}": f"rel{port}_valid" for port in (0, 1) for field in RELEASE_FIELDS}},
        "unchecked": ["scan_out"],
        "resets": ["rst_n", "csr_rst_n"],
        "reset_ns": 80.0,
        "cycles": 1000,
        "driven": [f"cpl{lane}_{field}" for lane in LANES for field in ("valid", "tag", "refresh")]
                  + [f"req{port}_{field}" for port in (0, 1) for field in ("valid", "data")]
                  + ["csr_req", "csr_write", "csr_addr", "csr_wdata"],
        "stimulus": [f"  netlist_lane_answer u_answer_{lane} (.clk(clk), .rst_n(rst_n), .cmd_valid(cmd{lane}_valid),\n"
                     f"    .cmd_refresh(cmd{lane}_refresh), .cmd_tag(cmd{lane}_tag), .cpl_valid(cpl{lane}_valid),\n"
                     f"    .cpl_tag(cpl{lane}_tag), .cpl_refresh(cpl{lane}_refresh));" for lane in LANES]
                    + [f"  netlist_request_source #(.INTERVAL({20 + 7 * port}), .ID(8'd{16 * port})) u_source_{port} (.clk(clk),\n"
                       f"    .rst_n(rst_n), .ready(req{port}_ready), .valid(req{port}_valid), .data(req{port}_data),\n"
                       f"    .done(source_done[{port}]));" for port in (0, 1)]
                    + ["  netlist_csr_read u_read (.csr_clk(csr_clk), .csr_rst_n(csr_rst_n), .rst_n(rst_n), .csr_ack(csr_ack),\n"
                       "    .csr_req(csr_req), .csr_write(csr_write), .csr_addr(csr_addr), .csr_wdata(csr_wdata),\n"
                       "    .done(read_done));",
                       "  logic [1:0] source_done;",
                       "  logic read_done;",
                       "  assign stimulus_done = read_done && source_done == 2'b11;"],
        "sources": ["netlist_lane_answer.sv", "netlist_request_source.sv", "netlist_csr_read.sv"],
    },
    "rrd_redirector": {
        "control": ["req_credit", "done_valid", "unknown_tag", "cmd_valid", "cmd_refresh"],
        "qualified": {"done_tag": "done_valid", **{f"cmd_{field}": "cmd_valid" for field in COMMAND_FIELDS}},
        "unchecked": ["scan_out"],
        "resets": ["rst_n"],
        "reset_cycles": 4,
        "cycles": 500,
        "held": {"cfg_refresh_duration": 136, "cfg_postpone_limit": 8},
        "driven": ["refresh_due", "cpl_valid", "cpl_tag", "cpl_refresh"],
        "stimulus": ["  netlist_refresh_due u_due (.clk(clk), .rst_n(rst_n), .refresh_due(refresh_due));",
                     "  netlist_lane_answer u_answer (.clk(clk), .rst_n(rst_n), .cmd_valid(cmd_valid),\n"
                     "    .cmd_refresh(cmd_refresh), .cmd_tag(cmd_tag), .cpl_valid(cpl_valid), .cpl_tag(cpl_tag),\n"
                     "    .cpl_refresh(cpl_refresh));",
                     "  assign stimulus_done = 1'b1;"],
        "sources": ["netlist_refresh_due.sv", "netlist_lane_answer.sv"],
    },
    "rrd_ordering": {
        "control": ["free_valid", "rel0_valid", "rel1_valid"],
        "qualified": {**{f"free_tag{index}": f"free_valid[{index}]" for index in range(4)},
                      **{f"rel{port}_{field}": f"rel{port}_valid" for port in (0, 1) for field in RELEASE_FIELDS}},
        "unchecked": ["scan_out"],
        "resets": ["rst_n"],
        "reset_cycles": 4,
        "cycles": 500,
        "driven": [],
        "stimulus": ["  assign stimulus_done = 1'b1;"],
        "sources": [],
    },
}


def declaration(module, name):
    width = module.width(name)
    return f"  logic [{width - 1}:0] {name};" if name in module.ranges else f"  logic {name};"


def write_testbench(path, module, level, clocks):
    settings = LEVELS[level]
    outputs = [name for name in module.port_order if module.directions[name] == "output"]
    listed = set(settings["control"]) | set(settings["qualified"]) | set(settings["unchecked"])
    missing = [name for name in outputs if name not in listed]
    if missing:
        raise NetlistError(f"outputs of {level} with no class: {', '.join(missing)}")
    absent = [name for name in listed if name not in module.directions]
    if absent:
        raise NetlistError(f"{level} has no output {', '.join(sorted(absent))}")

    clock_period = {clock["port"]: clock["period_ns"] for clock in clocks}
    main_period = clock_period["clk"]
    if "reset_ns" in settings:
        reset_ns = settings["reset_ns"]
    else:
        reset_ns = settings["reset_cycles"] * main_period
    held = settings.get("held", {})

    lines = ["`timescale 1ns/1ps", "module xstate_tb;", ""]
    lines += [declaration(module, name) for name in module.port_order]
    lines += ["  logic released;", "  logic stimulus_done;", "  int checks;", "  int unknowns;", "  int reported;",
              f"  realtime known_since [{len(settings['control'])}];",
              f"  int qualified_high [{len(settings['qualified']) or 1}];", ""]
    lines.append(f"  {module.name} u_dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in module.port_order))
    lines += ["  );", ""]

    lines.append("  // STIMULUS")
    lines += settings["stimulus"]
    lines.append("")
    for clock, period in clock_period.items():
        lines += [f"  initial {clock} = 1'b0;", f"  always #{period / 2:.4f} {clock} = ~{clock};"]
    lines += ["", "  initial begin", "    released = 1'b0;"]
    for name in module.port_order:
        if module.directions[name] != "input" or name in clock_period or name in settings["driven"]:
            continue
        value = 0 if name in settings["resets"] else held.get(name, 0)
        lines.append(f"    {name} = {value};")
    lines.append(f"    #{reset_ns:.4f};")
    lines += [f"    {name} = 1'b1;" for name in settings["resets"]]
    lines += ["    released = 1'b1;", "  end", ""]

    lines += ["  // CHECKS", "  function automatic void unknown(input string name, input string value);",
              "    unknowns++;", "    if (reported < 20) begin",
              "      reported++;", "      $display(\"unknown: %s = %s at %0t ps\", name, value, $time);", "    end",
              "  endfunction", "", "  function automatic void check();"]
    for index, name in enumerate(settings["control"]):
        lines += [f"    if ($isunknown({name})) begin",
                  f"      known_since[{index}] = -1.0;",
                  f"      if (released) unknown(\"{name}\", $sformatf(\"%b\", {name}));",
                  f"    end else if (known_since[{index}] < 0.0) begin",
                  f"      known_since[{index}] = $realtime;",
                  "    end"]
    for index, (name, valid) in enumerate(settings["qualified"].items()):
        lines += [f"    if (released && {valid} === 1'b1) begin",
                  f"      qualified_high[{index}]++;",
                  f"      if ($isunknown({name})) unknown(\"{name} with {valid} high\", $sformatf(\"%b\", {name}));",
                  "    end"]
    lines += ["    if (released) checks++;", "  endfunction", ""]
    lines += [f"  always @(negedge {clock}) check();" for clock in clock_period]
    lines += ["", "  initial begin"]
    lines += [f"    known_since[{index}] = -1.0;" for index in range(len(settings["control"]))]
    lines += ["    checks = 0;", "    unknowns = 0;", "    reported = 0;"]
    lines += [f"    qualified_high[{index}] = 0;" for index in range(len(settings["qualified"]))]
    lines += ["    wait (released === 1'b1);", f"    repeat ({settings['cycles']}) @(posedge clk);"]
    for index, name in enumerate(settings["control"]):
        lines.append(f"    $display(\"known from: {name} %0.3f ns\", known_since[{index}]);")
    for index, (name, valid) in enumerate(settings["qualified"].items()):
        lines.append(f"    $display(\"qualified: {name} checked in %0d samples with {valid} high\", qualified_high[{index}]);")
    lines += ["    if (stimulus_done !== 1'b1)", "      $error(\"the stimulus did not finish\");",
              f"    $display(\"xstate {level}: %0d samples after reset, %0d unknown\", checks, unknowns);",
              "    if (unknowns > 0)", "      $error(\"%0d unknown values on control outputs or qualified data\", unknowns);",
              "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return reset_ns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--link", action="append", default=[], help="netlists of the partitions")
    parser.add_argument("--design", required=True, help="the level's design JSON")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--timeout", type=float, default=900, help="seconds")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    try:
        with open(args.design) as handle:
            clocks = json.load(handle)["clocks"]
        library = Library(args.flow_home, root)
        modules = {}
        for path in args.link + [args.netlist]:
            found = read_netlist(path)
            for module in found:
                modules[module.name] = module
        top = found[-1]
        if top.name != args.level:
            raise NetlistError(f"{args.netlist} holds {top.name}, not {args.level}")
        cells = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
        models = os.path.join(args.out, "cells.v")
        library.write_models(cells, models)
        check_cells(library, args.out, args.simulate, root)
        testbench = os.path.join(args.out, "xstate_tb.sv")
        reset_ns = write_testbench(testbench, top, args.level, clocks)
        sources = [os.path.join(root, "tb", "netlist", name) for name in LEVELS[args.level]["sources"]]
        macros = [path for path in library.project_files if os.path.basename(path)[:-2] in cells]
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            for path in [models] + macros + args.link + [args.netlist] + sources + [testbench]:
                if not os.path.isfile(path):
                    raise NetlistError(f"{path}: no such file")
                handle.write(os.path.abspath(path) + "\n")
        command = shlex.split(args.simulate.format(files=os.path.abspath(os.path.join(args.out, "files.f")),
                                                   top="xstate_tb"))
        simulation_start = time.time()
        # A run that found unknowns ends with an error of its own, which is read below.
        status, text = simulate(command, args.out, os.path.join(args.out, "simulation.log"), args.timeout,
                                accept=lambda text: re.search(rf"^xstate {args.level}: \d+ samples after reset, [1-9]",
                                                              text, re.M) is not None)
        simulation_seconds = time.time() - simulation_start
        summary = [line for line in text.splitlines() if line.startswith(f"xstate {args.level}:")]
        if not summary:
            raise NetlistError("the simulation ended without its summary")
    except NetlistError as error:
        print(f"FAIL {os.path.basename(args.netlist)}: {error}")
        return 1

    for line in text.splitlines():
        if line.startswith(("known from:", "qualified:", "unknown:")):
            print(line)
    result = "pass" if status == 0 else "FAIL"
    print(f"{summary[0]}, reset {reset_ns:.1f} ns, {LEVELS[args.level]['cycles']} clk cycles after it, "
          f"setup {simulation_start - start:.0f} s, simulation {simulation_seconds:.0f} s: {result}")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
