#!/usr/bin/env python3
# ============================================================================
# reset_state.py : control outputs known after reset, four-state
# ============================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

# Cycles of each clock, counted on the slowest, for which the resets are
# held, after which the outputs are judged, and which run after release.
RESET_CYCLES   = 16
SETTLED_CYCLES = 8
RUN_CYCLES     = 64


def fail(level, message):
    print(f"FAIL reset_state {level}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_bench(path, module, periods, resets, held, outputs):
    fastest = min(periods, key=periods.get)
    slowest = max(periods.values())
    reset_ns = RESET_CYCLES * slowest
    # Release on a falling edge of the fastest clock, away from its rising one.
    release_ns = (math.ceil(reset_ns / periods[fastest]) + 0.5) * periods[fastest]
    settled_ns = SETTLED_CYCLES * slowest
    end_ns = release_ns + RUN_CYCLES * slowest

    lines = ["`timescale 1ns/1ps", "module reset_state_tb;", ""]
    for name in module.port_order:
        lines.append(gate_netlist.declare(module.ports[name]))
    lines += ["", f"  {module.name} dut ("]
    lines += [",\n".join(f"    .{name}({name})" for name in module.port_order), "  );", ""]

    lines.append("  // clocks")
    for name, period in periods.items():
        lines.append(f"  initial {name} = 1'b0;")
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    lines.append("")

    lines.append("  // unknown samples of each output")
    for name in outputs:
        lines += [f"  int {name}_samples = 0;", f"  int {name}_unknown = 0;", f"  realtime {name}_first = -1;"]
    lines += [
        "",
        f"  always @(negedge {fastest}) begin",
        f"    if ($realtime >= {settled_ns:.4f}) begin",
    ]
    for name in outputs:
        lines += [
            f"      {name}_samples++;",
            f"      if ($isunknown({name})) begin",
            f"        {name}_unknown++;",
            f"        if ({name}_first < 0) {name}_first = $realtime;",
            "      end",
        ]
    lines += ["    end", "  end", ""]

    # Inputs idle at zero; the mode's case analysis holds its ports.
    lines.append("  initial begin")
    for name in module.port_order:
        port = module.ports[name]
        if port.direction != "input" or name in periods:
            continue
        if name in resets:
            value = resets[name]["active"]
        else:
            value = held.get(name, 0)
        lines.append(f"    {name} = '{value};")
    lines.append(f"    #{release_ns:.4f};")
    for name, reset in resets.items():
        lines.append(f"    {name} = '{1 - reset['active']};")
    lines.append(f"    #{end_ns - release_ns:.4f};")
    for name in outputs:
        lines.append(f'    $display("RESET output {name} width %0d samples %0d unknown %0d first_ns %0.3f",'
                     f" $bits({name}), {name}_samples, {name}_unknown, {name}_first);")
    lines += ['    $display("RESET DONE");', "    $finish;", "  end", "", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return release_ns, settled_ns, end_ns


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def prepare(args):
    level = args.level
    for path in [args.netlist, args.design, args.sdc] + args.blocks + args.models:
        if not os.path.isfile(path):
            fail(level, f"missing input {path}")
    if not args.outputs:
        fail(level, "no control outputs are listed")
    try:
        modules = gate_netlist.read([args.netlist] + args.blocks)
        held = gate_netlist.case_analysis(args.sdc)
        periods, resets = gate_netlist.design_ports(args.design)
    except (gate_netlist.NetlistError, ValueError, KeyError) as error:
        fail(level, f"cannot read the inputs: {error}")
    if level not in modules:
        fail(level, f"{args.netlist} holds no module {level}")
    top = modules[level]
    for name in list(periods) + list(resets) + list(held):
        if name not in top.ports or top.ports[name].direction != "input":
            fail(level, f"{name} is not an input of {level}")
    for name in args.outputs:
        if name not in top.ports or top.ports[name].direction != "output":
            fail(level, f"{name} is not an output of {level}")

    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "reset_state_tb.sv")
    release_ns, settled_ns, end_ns = write_bench(bench, top, periods, resets, held, args.outputs)
    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.write("\n".join([bench] + args.models + args.blocks + [args.netlist]) + "\n")
    print(f"resets {', '.join(resets)} released at {release_ns:.1f} ns, "
          f"outputs judged from {settled_ns:.1f} ns to {end_ns:.1f} ns")


def judge(args):
    level = args.level
    if not os.path.isfile(args.log):
        fail(level, f"missing simulation log {args.log}")
    results = {}
    done = False
    for line in open(args.log):
        if line.startswith("RESET output"):
            match = re.fullmatch(r"RESET output (\w+) width (\d+) samples (\d+) unknown (\d+) "
                                 r"first_ns (-?[\d.]+)", line.strip())
            if not match:
                fail(level, f"cannot read '{line.strip()}'")
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)),
                                       int(match.group(4)), float(match.group(5)))
        elif line.strip() == "RESET DONE":
            done = True
    if args.status != 0 or not done:
        fail(level, f"the simulation did not finish (exit {args.status}, see {args.log})")

    missing = [name for name in args.outputs if name not in results]
    if missing:
        fail(level, f"no result for {', '.join(missing)}")
    bits = sum(results[name][0] for name in args.outputs)
    samples = min(results[name][1] for name in args.outputs)
    if samples == 0:
        fail(level, "no output was sampled")
    unknown = [f"{name} ({results[name][2]} samples, first at {results[name][3]:.1f} ns)"
               for name in args.outputs if results[name][2]]
    summary = f"{len(args.outputs)} control outputs, {bits} bits, {samples} samples each"
    if unknown:
        fail(level, f"{summary}; unknown: {', '.join(unknown)} ({args.seconds} s)")
    print(f"PASS reset_state {level}: {summary}, none unknown from reset on ({args.seconds} s)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--design")
    parser.add_argument("--sdc")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log")
    parser.add_argument("--status", type=int, default=0)
    parser.add_argument("--seconds", type=int, default=0)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
