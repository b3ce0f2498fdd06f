#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of a level's chains
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

# Walking one, alternating bits, then a run of ones and an irregular tail, so
# that a chain one flip-flop longer or shorter than traced cannot match.
PATTERN = [0] * 8 + [1] + [0] * 15 + [1, 0] * 8 + [1] * 8 + [0] * 8 + [1, 1, 0, 0, 1, 0, 1, 0]

SHIFT_PERIOD_NS = 10.0


def fail(level, message):
    print(f"FAIL scan_shift {level}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_bench(path, module, chains, clocks, resets, held):
    count = len(chains)
    longest = max(chain.length for chain in chains)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS  = {count};",
        f"  localparam int PATTERN = {len(PATTERN)};",
        f"  localparam int EDGES   = {longest + len(PATTERN)};",
        f"  localparam int INDEX  [CHAINS] = '{{{', '.join(str(c.index) for c in chains)}}};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(c.length) for c in chains)}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(int(c.inverted)) for c in chains)}}};",
        f"  localparam bit [PATTERN-1:0] BITS = {len(PATTERN)}'b{''.join(str(b) for b in reversed(PATTERN))};",
        "",
    ]
    for name in module.port_order:
        lines.append(gate_netlist.declare(module.ports[name]))
    lines += ["", f"  {module.name} dut ("]
    lines += [",\n".join(f"    .{name}({name})" for name in module.port_order), "  );", ""]

    lines += [
        "  // one shift clock for every domain",
        "  logic clock = 1'b0;",
        f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;",
    ]
    for name in clocks:
        lines.append(f"  assign {name} = clock;")
    lines.append("")

    lines += [
        "  function automatic logic bit_at(int position);",
        "    return (position >= 0 && position < PATTERN) ? BITS[position] : 1'b0;",
        "  endfunction",
        "",
        "  int mismatches [CHAINS];",
        "  int compared   [CHAINS];",
        "  int first_edge [CHAINS];",
        "",
        "  initial begin",
    ]
    for name in module.port_order:
        port = module.ports[name]
        if port.direction != "input" or name in clocks or name == "scan_in":
            continue
        if name in held:
            value = held[name]
        elif name in resets:
            value = 1 - resets[name]
        else:
            value = 0
        lines.append(f"    {name} = '{value};")
    lines += [
        "    scan_in = '0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      mismatches[c] = 0;",
        "      compared[c] = 0;",
        "      first_edge[c] = -1;",
        "      scan_in[INDEX[c]] = bit_at(0);",
        "    end",
        "",
        "    // bit k enters before rising edge k+1; edge_count rising edges",
        "    // precede each falling edge",
        "    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin",
        "      @(negedge clock);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (edge_count >= LENGTH[c]) begin",
        "          compared[c]++;",
        "          if (scan_out[INDEX[c]] !== (bit_at(edge_count - LENGTH[c]) ^ INVERT[c])) begin",
        "            mismatches[c]++;",
        "            if (first_edge[c] < 0) first_edge[c] = edge_count;",
        "          end",
        "        end",
        "        scan_in[INDEX[c]] = bit_at(edge_count);",
        "      end",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++) begin",
        '      $display("SCAN chain %0d length %0d invert %0d compared %0d mismatches %0d first_edge %0d",',
        "               INDEX[c], LENGTH[c], INVERT[c], compared[c], mismatches[c], first_edge[c]);",
        "    end",
        '    $display("SCAN DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def prepare(args):
    level = args.level
    for path in [args.netlist, args.design, args.sdc] + args.blocks + args.models:
        if not os.path.isfile(path):
            fail(level, f"missing input {path}")
    try:
        modules = gate_netlist.read([args.netlist] + args.blocks)
        if level not in modules:
            fail(level, f"{args.netlist} holds no module {level}")
        top = modules[level]
        cache = {}
        chains = [gate_netlist.trace_chain(modules, top, index, cache)
                  for index in range(gate_netlist.chain_count(top))]
        held = gate_netlist.case_analysis(args.sdc)
    except (gate_netlist.NetlistError, ValueError, KeyError, IndexError) as error:
        fail(level, f"cannot trace the chains: {error}")

    if held.get("scan_en") != 1:
        fail(level, f"{args.sdc} does not hold scan_en at 1")
    try:
        periods, reset_ports = gate_netlist.design_ports(args.design)
    except (ValueError, KeyError) as error:
        fail(level, f"cannot read {args.design}: {error}")
    clocks = list(periods)
    resets = {name: reset["active"] for name, reset in reset_ports.items()}
    for name in clocks + list(resets) + list(held):
        if name not in top.ports:
            fail(level, f"port {name} is not on {level}")

    if len(args.expect) != len(chains):
        fail(level, f"{len(chains)} chains traced, {len(args.expect)} expected")
    for chain, expect in zip(chains, args.expect):
        through, _, clock = expect.partition("@")
        found = " ".join(chain.blocks) or "own"
        if chain.length == 0:
            fail(level, f"chain {chain.index} holds no flip-flop")
        if chain.clocks != {clock}:
            fail(level, f"chain {chain.index} is clocked by {', '.join(sorted(chain.clocks))}, not {clock}")
        if found != through:
            fail(level, f"chain {chain.index} passes {found}, not {through}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.txt"), "w") as table:
        table.write(f"{'chain':<7}{'length':>8}  {'inverted':<10}{'clock':<10}through\n")
        for chain in chains:
            table.write(f"{chain.index:<7}{chain.length:>8}  {'yes' if chain.inverted else 'no':<10}"
                        f"{next(iter(chain.clocks)):<10}{' '.join(chain.blocks) or '-'}\n")
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, top, chains, clocks, resets, held)
    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.write("\n".join([bench] + args.models + args.blocks + [args.netlist]) + "\n")
    print(open(os.path.join(args.out, "chains.txt")).read(), end="")


def judge(args):
    level = args.level
    table = os.path.join(args.out, "chains.txt")
    if not os.path.isfile(table):
        fail(level, f"missing chain table {table}")
    expected = {}
    for line in open(table).readlines()[1:]:
        fields = line.split()
        try:
            expected[int(fields[0])] = int(fields[1])
        except (IndexError, ValueError):
            fail(level, f"cannot read chain table line '{line.strip()}'")
    if not os.path.isfile(args.log):
        fail(level, f"missing simulation log {args.log}")

    results = {}
    done = False
    for line in open(args.log):
        if line.startswith("SCAN chain"):
            match = re.fullmatch(r"SCAN chain (\d+) length (\d+) invert ([01]) compared (\d+) "
                                 r"mismatches (\d+) first_edge (-?\d+)", line.strip())
            if not match:
                fail(level, f"cannot read '{line.strip()}'")
            results[int(match.group(1))] = [int(group) for group in match.groups()[1:]]
        elif line.strip() == "SCAN DONE":
            done = True
    if args.status != 0 or not done:
        fail(level, f"the simulation did not finish (exit {args.status}, see {args.log})")

    missing = sorted(set(expected) - set(results))
    if missing:
        fail(level, f"no result for chains {missing}")
    bad = []
    for index, (length, invert, compared, mismatches, first_edge) in sorted(results.items()):
        if length != expected[index] or compared < len(PATTERN) or mismatches:
            bad.append(f"chain {index} ({mismatches} of {compared} bits wrong, first after edge {first_edge})")
    lengths = "/".join(str(expected[index]) for index in sorted(expected))
    flops = sum(expected.values())
    summary = f"{len(expected)} chains, {flops} flip-flops, lengths {lengths}"
    if bad:
        fail(level, f"{summary}; {'; '.join(bad)} ({args.seconds} s)")
    inverted = sum(1 for result in results.values() if result[1])
    print(f"PASS scan_shift {level}: {summary}, {inverted} inverting; the {len(PATTERN)}-bit "
          f"pattern arrived whole on every chain after exactly its length ({args.seconds} s)")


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
    parser.add_argument("--expect", nargs="*", default=[],
                        help="for each chain, the partition chain it passes and its clock: u_ch0.1@ck_core, own@ck_apb")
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
