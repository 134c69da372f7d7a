#!/usr/bin/env python3
"""Write the scan shift testbench of iqm from the flow's chain list and netlist."""

import argparse
import re
import sys

CHAIN_COUNT = 16
CLOCKS = ("clk_core", "clk_reg")

# Extra shift cycles beyond the longest chain in each pattern, and the cycles
# run with one clock stopped.
MARGIN = 64
ONE_CLOCK_CYCLES = 64


def fail(message):
    print(f"scan_sim: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                if len(fields) != 6 or not fields[1].isdigit() or not fields[3].isdigit():
                    fail(f"{path}:{number}: cannot parse '{line}'")
                index = int(fields[1])
                if index != len(chains):
                    fail(f"{path}:{number}: chain {index} out of order")
                if fields[2] not in CLOCKS:
                    fail(f"{path}:{number}: unknown clock {fields[2]}")
                if fields[4] != f"scan_in[{index}]" or fields[5] != f"scan_out[{index}]":
                    fail(f"{path}:{number}: chain {index} is not from scan_in[{index}] to scan_out[{index}]")
                chains.append({"index": index, "clock": fields[2], "length": int(fields[3]), "flops": []})
            elif len(fields) == 1 and chains:
                chains[-1]["flops"].append(fields[0].replace("\\", ""))
            else:
                fail(f"{path}:{number}: cannot parse '{line}'")

    if len(chains) != CHAIN_COUNT:
        fail(f"{path}: {len(chains)} chains, expected {CHAIN_COUNT}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"{path}: chain {chain['index']} gives length {chain['length']} "
                 f"and lists {len(chain['flops'])} flops")
    if [chain["clock"] for chain in chains].count("clk_reg") != 1:
        fail(f"{path}: exactly one chain must be clocked by clk_reg")
    return chains


def read_scan_flops(path):
    instance = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    flops = set()
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if match:
                flops.add(match.group(2).lstrip("\\"))
    return flops


def check_against_netlist(chains, flops):
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        seen = set()
        twice = [flop for flop in listed if flop in seen or seen.add(flop)]
        fail(f"flops listed twice: {' '.join(twice[:5])}")
    missing = [flop for flop in listed if flop not in flops]
    if missing:
        fail(f"{len(missing)} listed flops are not scan flops of the netlist: {' '.join(missing[:5])}")
    unlisted = sorted(flops - set(listed))
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are in no chain: {' '.join(unlisted[:5])}")


def write_testbench(chains, path, seed):
    longest = max(chain["length"] for chain in chains)
    lines = []
    add = lines.append

    add("// Scan shift testbench of iqm, written by scripts/scan_shift_tb.py")
    add("`timescale 1ns/1ps")
    add("")
    add("module iqm_scan_tb;")
    add("")
    add("    reg clk_core = 1'b0;")
    add("    reg clk_reg = 1'b0;")
    add("    reg core_running = 1'b1;")
    add("    reg reg_running = 1'b1;")
    add("    reg [15:0] scan_in = 16'd0;")
    add("    wire [15:0] scan_out;")
    add("    integer errors = 0;")
    add("    integer checks = 0;")
    add("    integer cycles = 0;")
    add("")
    add("    iqm dut (")
    ties = [
        ("clk_core", "clk_core"), ("rst_core_n", "1'b1"), ("in_valid", "1'b0"), ("in_sop", "1'b0"),
        ("in_eop", "1'b0"), ("in_port", "2'd0"), ("in_dest", "6'd0"), ("in_data", "512'd0"),
        ("arb_req_credit", "3'd0"), ("arb_gnt_valid", "1'b0"), ("arb_gnt_queue", "6'd0"),
        ("clk_reg", "clk_reg"), ("rst_reg_n", "1'b1"), ("reg_req", "1'b0"), ("reg_we", "1'b0"),
        ("reg_addr", "12'd0"), ("reg_wdata", "32'd0"), ("scan_en", "1'b1"), ("scan_in", "scan_in"),
        ("scan_out", "scan_out"),
    ]
    add(",\n".join(f"        .{port} ({net})" for port, net in ties))
    add("    );")

    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        add("")
        add(f"    // chain {index}, {chain['clock']}, {length} flops")
        references = [f"dut.\\{flop} .QN" for flop in reversed(chain["flops"])]
        add(f"    wire [{length - 1}:0] chain{index} = {{")
        add(",\n".join(f"        {reference}" for reference in references))
        add("    };")
        add(f"    reg [{length - 1}:0] model{index};")
        add(f"    reg [{length - 1}:0] filled{index} = {length}'d0;")
        shifted = f"scan_in[{index}]" if length == 1 else f"{{model{index}[{length - 2}:0], scan_in[{index}]}}"
        mask = "1'b1" if length == 1 else f"{{filled{index}[{length - 2}:0], 1'b1}}"
        add("")
        add(f"    always @(posedge {chain['clock']}) begin")
        add(f"        model{index} <= ~{shifted};")
        add(f"        filled{index} <= {mask};")
        add("    end")

    add("")
    add("    // Every flop against the model, and each scan output once its chain is full")
    add("    task check_chains;")
    add("        integer position;")
    add("        begin")
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        add(f"            if (((chain{index} ^ model{index}) & filled{index}) != {length}'d0) begin")
        add(f"                for (position = 0; position < {length}; position = position + 1) begin")
        add(f"                    if (filled{index}[position] && chain{index}[position] !== model{index}[position]) begin")
        add("                        errors = errors + 1;")
        add("                        if (errors <= 10) begin")
        add(f"                            $display(\"scan_sim: mismatch chain {index} position %0d cycle %0d\", position, cycles);")
        add("                        end")
        add("                    end")
        add("                end")
        add("            end")
        add(f"            if (filled{index}[{length - 1}]) begin")
        add("                checks = checks + 1;")
        add(f"                if (scan_out[{index}] !== model{index}[{length - 1}]) begin")
        add("                    errors = errors + 1;")
        add("                    if (errors <= 10) begin")
        add(f"                        $display(\"scan_sim: mismatch chain {index} scan_out cycle %0d\", cycles);")
        add("                    end")
        add("                end")
        add("            end")
    add("        end")
    add("    endtask")

    add("")
    add("    // One shift cycle of 10 ns: clk_core rises at 0 ns, clk_reg at 2 ns, scan_in")
    add("    // changes at 5 ns, and the chains are compared at 8 ns.")
    add("    task shift;")
    add("        input [15:0] pattern;")
    add("        begin")
    add("            clk_core = core_running;")
    add("            #2;")
    add("            clk_reg = reg_running;")
    add("            #3;")
    add("            clk_core = 1'b0;")
    add("            scan_in = pattern;")
    add("            #2;")
    add("            clk_reg = 1'b0;")
    add("            #1;")
    add("            check_chains;")
    add("            cycles = cycles + 1;")
    add("            #2;")
    add("        end")
    add("    endtask")

    add("")
    add("    // Patterns")
    add("    // A walking one per chain, then random data, each longer than the longest")
    add("    // chain. Then each clock runs alone, and the other clock's chains must hold.")
    add(f"    localparam LONGEST = {longest};")
    add(f"    localparam PATTERN_CYCLES = LONGEST + {MARGIN};")
    add(f"    localparam ONE_CLOCK_CYCLES = {ONE_CLOCK_CYCLES};")
    add(f"    integer seed = {seed};")
    add("    integer step;")
    add("    integer bit_index;")
    add("    reg [15:0] walking;")
    add("")
    add("    initial begin")
    add("        // Let scan_en settle through its buffers before the first edge.")
    add("        #10;")
    add("        for (step = 0; step < PATTERN_CYCLES; step = step + 1) begin")
    add("            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin")
    add("                walking[bit_index] = ((step + 5 * bit_index) % 61) == 0;")
    add("            end")
    add("            shift(walking);")
    add("        end")
    add("        for (step = 0; step < PATTERN_CYCLES; step = step + 1) begin")
    add("            shift($random(seed));")
    add("        end")
    add("        reg_running = 1'b0;")
    add("        for (step = 0; step < ONE_CLOCK_CYCLES; step = step + 1) begin")
    add("            shift($random(seed));")
    add("        end")
    add("        reg_running = 1'b1;")
    add("        core_running = 1'b0;")
    add("        for (step = 0; step < ONE_CLOCK_CYCLES; step = step + 1) begin")
    add("            shift($random(seed));")
    add("        end")
    add("")
    add("        if (checks == 0) begin")
    add("            $display(\"scan_sim: FAIL no scan output was compared\");")
    add("        end else if (errors) begin")
    add("            $display(\"scan_sim: FAIL %0d mismatches in %0d cycles\", errors, cycles);")
    add("        end else begin")
    add("            $display(\"scan_sim: PASS %0d cycles, %0d scan output compares, every flop matched\", cycles, checks);")
    add("        end")
    add("        $finish;")
    add("    end")
    add("")
    add("endmodule")

    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    flops = read_scan_flops(args.netlist)
    if not flops:
        fail(f"no scan flops in {args.netlist}")
    check_against_netlist(chains, flops)
    write_testbench(chains, args.out, args.seed)

    lengths = " ".join(str(chain["length"]) for chain in chains)
    print(f"scan_sim: {len(flops)} scan flops in {len(chains)} chains, lengths {lengths}")


if __name__ == "__main__":
    main()
