#!/usr/bin/env python3

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

NETLIST_TCL = """
source flow/common/platform.tcl
read_db {database}
set block [ord::get_db_block]

# taps and other cells without signal pins have no model
foreach inst [$block getInsts] {{
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {{
    if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
      incr signals
    }}
  }}
  if {{$signals == 0}} {{
    odb::dbInst_destroy $inst
  }}
}}
write_verilog {netlist}

set channel [open {liberty} w]
puts $channel [join [cell_liberty slow] \\n]
close $channel
"""

TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
{declarations}
  integer cycle;
  integer position;
  integer passed;
  integer errors [0:{last}];
  integer flop_lines [0:{last}];
  integer flops_wrong [0:{last}];
  reg [{width}:0] pattern [0:{last}];
{flop_declarations}

  {top} dut (
{connections}
  );

{flop_states}

  initial begin
{flop_names}
  end

  initial begin
{pattern_load}
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      errors[cycle] = 0;
      flop_lines[cycle] = 0;
    end
{flop_clear}
{hold}
    #5;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
{drive}
{check}
      #5;
{clocks_high}
      #5;
{clocks_low}
    end
{summary}
    $finish;
  end

endmodule
"""


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"scan_shift: {command[0]} failed, see {log}")


# A chain's row is followed by its flops, one a line from scan_in to
# scan_out, named as in the database, whose escapes the netlist drops.
def read_chains(path):
    rows = Path(path).read_text().split("\n")[1:]
    chains = []
    for row in rows:
        fields = row.split()
        if len(fields) == 5:
            scan_in, scan_out, clock, flops, _ = fields
            chains.append((scan_in, scan_out, clock, int(flops), []))
        elif len(fields) == 1 and chains:
            chains[-1][4].append((None, re.sub(r"\\(.)", r"\1", fields[0])))
        elif fields:
            sys.exit(f"scan_shift: {path} has a line that is neither a chain nor a flop: {row}")
    for scan_in, _, _, flops, members in chains:
        if not members:
            sys.exit(f"scan_shift: {path} names no flops of {scan_in}, so their order cannot be checked")
        if len(members) != flops:
            sys.exit(f"scan_shift: {path} gives {scan_in} {flops} flops and names {len(members)}")
    return chains


def port_bit(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not found:
        sys.exit(f"scan_shift: {name} is not a bit of a port")
    return found.group(1), int(found.group(2))


# A block's chain i, in an instance whose chains start at top chain first,
# runs from the top's scan_in[first + i] to its scan_out[first + i].
def block_chains(report, placements):
    chains = []
    for placement in placements:
        instance, _, first = placement.partition(":")
        if not first.isdigit():
            sys.exit(f"scan_shift: {placement} is not INSTANCE:FIRST_CHAIN")
        for scan_in, scan_out, clock, flops, members in read_chains(report):
            in_port, in_index = port_bit(scan_in)
            out_port, out_index = port_bit(scan_out)
            chains.append((f"{in_port}[{int(first) + in_index}]", f"{out_port}[{int(first) + out_index}]",
                           f"{clock} in {instance}", flops, [(instance, name) for _, name in members]))
    return chains


def port_width(ports, port):
    if port not in ports:
        sys.exit(f"scan_shift: the netlist has no {port}")
    width = ports[port][1]
    return int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 1


# every bit of the top's scan ports on exactly one chain
def check_cover(chains, ports):
    for port in ("scan_in", "scan_out"):
        bits = port_width(ports, port)
        used = sorted(port_bit(chain[0 if port == "scan_in" else 1])[1] for chain in chains)
        if used != list(range(bits)):
            sys.exit(f"scan_shift: {port} has {bits} bits and the chain reports give {used}")


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(r"^module\s+\\?" + re.escape(top) + r"\b.*?;(.*?)^endmodule", text, re.S | re.M)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


# A chain's stream opens with its scan_in bit number, each bit followed by
# its complement, so that no two chains carry the same stream and every
# chain must pass both values. The rest is random from the chain's own seed.
def chain_pattern(seed, number, label_bits, length):
    label = ""
    for position in reversed(range(label_bits)):
        bit = (number >> position) & 1
        label += f"{bit}{1 - bit}"
    generator = random.Random(f"{seed}:{number}")
    return label + "".join(generator.choice("01") for _ in range(length - len(label)))


def parse_swap(option, text, ports):
    bits = port_width(ports, "scan_in")
    found = re.fullmatch(r"(\d+),(\d+)", text)
    pair = [int(number) for number in found.groups()] if found else []
    if len(set(pair)) != 2 or max(pair) >= bits:
        sys.exit(f"scan_shift: {option} needs two different bits of scan_in[{bits - 1}:0], not {text}")
    return {pair[0]: pair[1], pair[1]: pair[0]}


# The ports stay and the two flop lists trade places, as a chain report that
# gives one chain's flops to another of the same length would.
def swap_lists(chains, swap):
    numbers = {port_bit(chain[0])[1]: index for index, chain in enumerate(chains)}
    first, second = (numbers[number] for number in sorted(swap))
    if chains[first][3] != chains[second][3]:
        sys.exit(f"scan_shift: --swap-lists needs two chains of one length, not {chains[first][3]} "
                 f"and {chains[second][3]} flops")
    swapped = list(chains)
    swapped[first] = chains[first][:4] + (chains[second][4],)
    swapped[second] = chains[second][:4] + (chains[first][4],)
    return swapped


# Spare cells start with this prefix (flow/common/spare_cells.tcl). Spare
# flops have D, SI and SE tied and join no chain.
SPARE_PREFIX = "spare_"


# every named flop a functional scan flop of its netlist, on one chain only,
# and every functional scan flop named
def check_members(chains, netlists):
    pattern = re.compile(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", re.M)
    flops = {instance: set(pattern.findall(Path(netlist).read_text())) for instance, netlist in netlists.items()}
    seen = set()
    for scan_in, _, _, _, members in chains:
        for member in members:
            instance, name = member
            where = f" of {instance}" if instance else ""
            if name not in flops[instance]:
                sys.exit(f"scan_shift: {scan_in} names {name}, which is no scan flop{where} in the netlist")
            if name.startswith(SPARE_PREFIX):
                sys.exit(f"scan_shift: {scan_in} names {name}, a spare flop{where}, which joins no chain")
            if member in seen:
                sys.exit(f"scan_shift: {name} is named on two chains")
            seen.add(member)
    for instance, names in flops.items():
        spares = {name for name in names if name.startswith(SPARE_PREFIX)}
        missing = sorted(name for name in names - spares if (instance, name) not in seen)
        if missing:
            where = f" of {instance}" if instance else ""
            sys.exit(f"scan_shift: {len(missing)} scan flops{where} are on no chain, first {missing[0]}")
        print(f"{instance or 'top'}: {len(names) - len(spares)} scan flops on the chains, {len(spares)} spare flops apart")


def write_testbench(path, top, ports, chains, seed, swap):
    longest = max(chain[3] for chain in chains)
    cycles = 2 * longest
    clocks = sorted({chain[2].split()[0] for chain in chains})
    label_bits = max(port_bit(chain[0])[1] for chain in chains).bit_length() or 1

    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        declarations.append(f"  {kind} {width or ''} {name};")
        connections.append(f"    .{name}({name})")

    hold = []
    for name, (direction, _) in ports.items():
        if direction == "input" and name not in clocks:
            value = "'1" if name in ("scan_en", "test_mode") else "'0"
            hold.append(f"    {name} = {value};")
    hold += [f"    {clock} = 1'b0;" for clock in clocks]

    pattern_load = []
    drive = []
    check = []
    summary = []
    flop_declarations = []
    flop_states = []
    flop_names = []
    flop_clear = []
    for index, (scan_in, scan_out, clock, flops, members) in enumerate(chains):
        in_port, number = port_bit(scan_in)
        bits = chain_pattern(seed, number, label_bits, cycles)
        pattern_load.append(f"    pattern[{index}] = {cycles}'b{bits[::-1]};")
        drive.append(f"      {in_port}[{swap.get(number, number)}] = pattern[{index}][cycle];")
        # ASAP7's scan flop has QN only, so a chain of odd length inverts
        inversion = "~" if flops % 2 else ""
        # before its edge, cycle c sees the bit shifted in at cycle c - flops
        check.append(
            f"      if (cycle >= {flops} && cycle < {2 * flops} && "
            f"{scan_out} !== {inversion}pattern[{index}][cycle - {flops}]) begin\n"
            f"        if (errors[{index}] < 3)\n"
            f"          $display(\"{scan_out} cycle %0d: %b\", cycle, {scan_out});\n"
            f"        errors[{index}] = errors[{index}] + 1;\n"
            f"      end")

        # SI of each flop takes the QN of the one before it, so the flop at
        # position k (0 at scan_in) stores the bit shifted in k + 1 edges
        # earlier, inverted k times. Its QN, read here, shows that bit
        # inverted when k is even and as it was when k is odd. The state
        # vector holds the flop at position k in bit flops - 1 - k, so that
        # before the edge of cycle c it equals pattern bits c - flops to
        # c - 1 with the even positions inverted.
        state = f"state_{index}"
        mismatch = f"mismatch_{index}"
        wrong = f"wrong_{index}"
        names = f"name_{index}"
        inverted = sum(1 << (flops - 1 - position) for position in range(0, flops, 2))
        flop_declarations.append(f"  wire [{flops - 1}:0] {state};")
        flop_declarations.append(f"  reg [{flops - 1}:0] {mismatch};")
        flop_declarations.append(f"  reg [{flops - 1}:0] {wrong};")
        flop_declarations.append(f"  string {names} [0:{flops - 1}];")
        for position, (instance, name) in enumerate(members):
            bit = flops - 1 - position
            reference = f"dut.{instance + '.' if instance else ''}\\{name} .QN"
            flop_states.append(f"  assign {state}[{bit}] = {reference};")
            flop_names.append(f"    {names}[{bit}] = \"{instance + '/' if instance else ''}{name}\";")
        flop_clear.append(f"    {wrong} = '0;")

        # The flops are first read once the chain's own pattern has filled
        # it, and again in every cycle of the shift out, since one reading
        # cannot see two neighbours swapped whose bits agree.
        check.append(
            f"      if (cycle >= {flops} && cycle < {2 * flops}) begin\n"
            f"        {mismatch} = {state} ^ pattern[{index}][cycle - {flops} +: {flops}] ^ {flops}'h{inverted:x};\n"
            f"        if ({mismatch} != 0) begin\n"
            f"          for (position = 0; position < {flops}; position = position + 1)\n"
            f"            if ({mismatch}[position] && !{wrong}[position] && flop_lines[{index}] < 3) begin\n"
            f"              $display(\"%s, flop %0d of {scan_in}, cycle %0d: QN %b\", {names}[position], "
            f"{flops - 1} - position, cycle, {state}[position]);\n"
            f"              flop_lines[{index}] = flop_lines[{index}] + 1;\n"
            f"            end\n"
            f"          {wrong} = {wrong} | {mismatch};\n"
            f"        end\n"
            f"      end")

        summary.append(f"    flops_wrong[{index}] = $countones({wrong});")
        summary.append(
            f"    $display(\"chain {scan_in} -> {scan_out} on {clock}, {flops} flops: %0d of {flops} bits wrong, "
            f"%0d of {flops} flops wrong\", errors[{index}], flops_wrong[{index}]);")

    summary.append("    passed = 0;")
    summary.append(f"    for (cycle = 0; cycle <= {len(chains) - 1}; cycle = cycle + 1)")
    summary.append("      passed = passed + (errors[cycle] == 0 && flops_wrong[cycle] == 0);")
    summary.append(f"    $display(\"%0d passed, %0d failed\", passed, {len(chains)} - passed);")

    Path(path).write_text(TESTBENCH.format(
        declarations="\n".join(declarations), last=len(chains) - 1, width=cycles - 1, top=top,
        flop_declarations="\n".join(flop_declarations), flop_states="\n".join(flop_states),
        flop_names="\n".join(flop_names), flop_clear="\n".join(flop_clear),
        connections=",\n".join(connections), pattern_load="\n".join(pattern_load), hold="\n".join(hold),
        cycles=cycles, drive="\n".join(drive),
        clocks_high="\n".join(f"      {clock} = 1'b1;" for clock in clocks),
        clocks_low="\n".join(f"      {clock} = 1'b0;" for clock in clocks),
        check="\n".join(check), summary="\n".join(summary)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--chains", required=True, help="the stitch's report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of cells without a Liberty function")
    parser.add_argument("--block", nargs="+", action="append", default=[],
                        metavar="MODULE NETLIST CHAINS INSTANCE:FIRST_CHAIN",
                        help="a hardened block's netlist, its stitch's report and where its chains sit at the top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap-chains", metavar="I,J",
                        help="drive chain I's stream into scan_in[J] and chain J's into scan_in[I], a run that must fail")
    parser.add_argument("--swap-lists", metavar="I,J",
                        help="swap the flop lists of the chains on scan_in[I] and scan_in[J], a run that must fail")
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{arguments.top}.v"
    liberty = work / "liberty.txt"
    cells = work / "cells.v"
    testbench = work / "scan_shift_tb.sv"

    # chain reports first, since a report without flops ends the run
    chains = read_chains(arguments.chains)
    block_netlists = []
    member_netlists = {None: netlist}
    for block in arguments.block:
        if len(block) < 4:
            sys.exit("scan_shift: --block needs MODULE NETLIST CHAINS and at least one INSTANCE:FIRST_CHAIN")
        module, block_netlist, report = block[:3]
        if not re.search(r"^module\s+\\?" + re.escape(module) + r"\b", Path(block_netlist).read_text(), re.M):
            sys.exit(f"scan_shift: {block_netlist} has no module {module}")
        block_netlists.append(block_netlist)
        chains += block_chains(report, block[3:])
        member_netlists.update({placement.partition(":")[0]: block_netlist for placement in block[3:]})

    # netlist and the flow's Liberty list
    script = work / "netlist.tcl"
    script.write_text(NETLIST_TCL.format(database=arguments.database, netlist=netlist, liberty=liberty))
    run(["openroad", "-exit", "-no_init", str(script)], work / "netlist.log")

    # cell models from Liberty, less those modelled by hand
    modelled = set()
    for model in arguments.models:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty.read_text().split()]
    commands += [f"delete {name}" for name in sorted(modelled)]
    commands.append(f"write_verilog -noattr {cells}")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "cells.log")

    ports = read_ports(netlist, arguments.top)
    check_cover(chains, ports)
    check_members(chains, member_netlists)
    swap = parse_swap("--swap-chains", arguments.swap_chains, ports) if arguments.swap_chains else {}
    if arguments.swap_lists:
        chains = swap_lists(chains, parse_swap("--swap-lists", arguments.swap_lists, ports))
    write_testbench(testbench, arguments.top, ports, chains, arguments.seed, swap)

    # Verilator, since Icarus took 7 minutes for 6,302 cycles of the partition
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
         "--top-module", "scan_shift_tb", "-j", arguments.threads, "--build-jobs", arguments.threads,
         "--Mdir", str(work / "obj"), "-o", "scan_shift_tb",
         str(testbench), str(netlist), *block_netlists, str(cells), *arguments.models], work / "compile.log")
    result = subprocess.run([str(work / "obj" / "scan_shift_tb")], capture_output=True, text=True)
    (work / "simulate.log").write_text(result.stdout + result.stderr)
    if swap:
        print("scan_in[{}] and scan_in[{}] swapped in the bench".format(*sorted(swap)))
    if arguments.swap_lists:
        print("the flop lists of scan_in[{}] and scan_in[{}] swapped in the bench".format(
            *sorted(parse_swap("--swap-lists", arguments.swap_lists, ports))))
    print(result.stdout, end="")

    summary = re.search(r"^(\d+) passed, (\d+) failed$", result.stdout, re.M)
    if result.returncode != 0 or not summary or int(summary.group(2)) > 0 or int(summary.group(1)) != len(chains):
        sys.exit(1)


if __name__ == "__main__":
    main()
