#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist, and every flop on a chain."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, NetlistError, escaped, kit_models, write_variant_models  # noqa: E402
from simulation import run_simulation, SimulationError  # noqa: E402

SCAN_HALF_NS = 5
SOURCE_HALF_NS = {"core_clk": 0.470588, "bf_clk": 1.0172525}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    for column in ("chain", "position", "instance"):
        if column not in header:
            fail(f"{path} has no column {column}")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        try:
            chain = int(row["chain"])
            position = int(row["position"])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(chain, {})
        if position in chains[chain]:
            fail(f"{path}:{number}: position {position} of chain {chain} is given twice")
        chains[chain][position] = row["instance"].replace("\\", "")
    ordered = {}
    for chain, members in sorted(chains.items()):
        if sorted(members) != list(range(len(members))):
            fail(f"{path}: chain {chain} has gaps in its positions")
        ordered[chain] = [members[position] for position in range(len(members))]
    return ordered


def check_membership(netlist, chains):
    # Spare flops are added after stitching and stay off the chains, SI and SE tied low.
    everything = netlist.sequential()
    flops = [(master, name) for master, name in everything if not name.startswith("spare_")]
    names = [name for _, name in flops]
    on_chain = [name for members in chains.values() for name in members]
    latches = [name for master, name in flops if master.startswith(("DHL", "DLL"))]
    plain_flops = [name for master, name in flops if not master.startswith("SDF")]
    problems = []
    if latches:
        problems.append(f"{len(latches)} latches, such as {latches[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    missing = sorted(set(names) - set(on_chain))
    unknown = sorted(set(on_chain) - set(names))
    twice = len(on_chain) - len(set(on_chain))
    if missing:
        problems.append(f"{len(missing)} flops on no chain, such as {missing[0]}")
    if unknown:
        problems.append(f"{len(unknown)} chain members not in the netlist, such as {unknown[0]}")
    if twice:
        problems.append(f"{twice} chain members listed twice")
    spares = sorted(set(name for _, name in everything) - set(names))
    on_chain_spares = sorted(set(spares) & set(on_chain))
    if on_chain_spares:
        problems.append(f"{len(on_chain_spares)} spare flops listed on a chain, such as {on_chain_spares[0]}")
    print(f"flops: {len(names)} in the netlist, {len(on_chain)} on {len(chains)} chains, {len(spares)} spare flops off the chains")
    return problems


def write_testbench(path, netlist, lengths, extra):
    scan_width = netlist.ports.get("scan_in", (None, 0))[1]
    total = max(lengths) + extra
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(lengths)};")
    lines.append(f"  localparam int CYCLES = {total};")
    lines.append("  int LENGTH [CHAINS];")
    lines.append("")
    for port, (direction, width) in sorted(netlist.ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "wire" if direction == "output" else "reg"
        lines.append(f"  {kind} {vector}{port};")
    lines += ["", "  // DESIGN", f"  {escaped(netlist.top)} dut ("]
    lines.append(",\n".join(f"    .{escaped(port)}({port})" for port in sorted(netlist.ports)))
    lines += ["  );", ""]
    lines += ["  // CLOCKS", "  initial scan_clk = 1'b0;"]
    for clock, half in SOURCE_HALF_NS.items():
        if clock in netlist.ports:
            lines.append(f"  initial {clock} = 1'b0;")
            lines.append(f"  always #({half}) {clock} = ~{clock};")
    lines.append("")
    lines.append("  // PATTERNS")
    lines.append("  // One Galois LFSR a chain, each from its own seed.")
    lines.append(f"  reg sent [CHAINS][CYCLES];")
    lines.append("  reg [31:0] state [CHAINS];")
    lines.append("  int errors = 0;")
    lines.append("  int compared = 0;")
    lines.append("")
    lines.append("  initial begin")
    for port, (direction, width) in sorted(netlist.ports.items()):
        if direction == "input" and port not in SOURCE_HALF_NS and port != "scan_clk":
            value = "'1" if port in ("test_mode", "scan_en", "core_rst_n", "bf_rst_n") else "'0"
            lines.append(f"    {port} = {value};")
    lines += [f"    LENGTH[{chain}] = {length};" for chain, length in enumerate(lengths)]
    lines += [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));",
        "    end",
        "    #(20);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          compared++;",
        "          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0])) begin",
        "            errors++;",
        "            if (errors <= 20) begin",
        "              $display(\"SCAN MISMATCH chain %0d cycle %0d: out %b, expected %b\", chain, cycle, scan_out[chain],",
        "                       sent[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0]);",
        "            end",
        "          end",
        "        end",
        "        sent[chain][cycle] = state[chain][0];",
        "        scan_in[chain] = state[chain][0];",
        "        state[chain] = state[chain][0] ? (state[chain] >> 1) ^ 32'h8020_0003 : state[chain] >> 1;",
        "      end",
        f"      #({SCAN_HALF_NS}) scan_clk = 1'b1;",
        f"      #({SCAN_HALF_NS}) scan_clk = 1'b0;",
        "    end",
        "    $display(\"SCAN RESULT chains %0d cycles %0d compared %0d errors %0d\", CHAINS, CYCLES, compared, errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    if scan_width != len(lengths):
        raise NetlistError(f"the netlist has {scan_width} scan inputs for {len(lengths)} chains")
    open(path, "w").write("\n".join(lines) + "\n")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--expect-chains", type=int, default=16)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command line; {files} {top} {work} are filled in")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    chains = read_chains(options.chains)
    if sorted(chains) != list(range(options.expect_chains)):
        fail(f"{options.chains} lists chains {sorted(chains)}, not 0 to {options.expect_chains - 1}")
    try:
        netlist = Netlist(options.netlist)
        problems = check_membership(netlist, chains)
        lengths = [len(chains[chain]) for chain in sorted(chains)]
        print("chain lengths: " + " ".join(str(length) for length in lengths))

        # SIMULATION FILES
        os.makedirs(options.work, exist_ok=True)
        files, models = kit_models()
        variants = os.path.join(options.work, "cell_variants.v")
        missing = write_variant_models([master for master, _, _ in netlist.instances], models, variants)
        missing = [master for master in missing
                   if not any(master in open(model).read() for model in options.models)]
        if missing:
            fail(f"no model for {', '.join(missing)}")
        bench = os.path.join(options.work, "scan_shift_tb.sv")
        cycles = write_testbench(bench, netlist, lengths, options.extra_cycles)
        sources = files + [variants] + options.models + [options.netlist, bench]
        log = run_simulation(options.simulate, sources, "scan_shift_tb", options.work, options.timeout)
    except (NetlistError, SimulationError) as error:
        fail(str(error))

    # RESULT
    result = [line for line in log.splitlines() if line.startswith("SCAN RESULT")]
    for line in log.splitlines():
        if line.startswith("SCAN MISMATCH"):
            print(line)
    if len(result) != 1:
        fail("the simulation printed no result line")
    words = result[0].split()
    figures = dict(zip(words[2::2], (int(word) for word in words[3::2])))
    print(f"shift: {cycles} cycles, {figures['compared']} bits compared, {figures['errors']} wrong")
    expected = sum(cycles - length for length in lengths)
    if figures["compared"] != expected:
        problems.append(f"{figures['compared']} bits compared, {expected} expected")
    if figures["errors"]:
        problems.append(f"{figures['errors']} bits wrong at the scan outputs")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("PASS: every flop is on a chain and every chain shifts")


if __name__ == "__main__":
    main()
