#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_check.py
# Scan chain trace and shift simulation of a netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

import numpy as np

import netlist
from sim_tools import HERE, SRAM_MODELS, CheckError, compile_bench, require, simulate

PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FLOP_CELLS = re.compile(r"^sg13g2_s?df")
LATCH_CELLS = re.compile(r"^sg13g2_dl[hl]")
WINDOW = 64

# Registers start unknown, and a reset synchronizer holds its reset for
# two shift clocks, so the first bits of a pattern are not compared.
GUARD = 8


# ------------------------------------------------------------------
# Structural trace
# ------------------------------------------------------------------
class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.count = 0
        self.parity = 0
        self.lockups = 0
        self.problem = None


def chain_sinks(connectivity, net, port_nets, sub_levels):
    """Chain inputs reached from net through buffers and inverters."""
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in port_nets:
            sinks.append(("port", port_nets[net], parity))
        for instance, pin in connectivity.loads.get(net, []):
            cell = instance.cell
            if PASS_CELLS.match(cell):
                output = "Y" if "inv" in cell else "X"
                next_net = connectivity.net_of.get((instance.name, output))
                if next_net is not None:
                    pending.append((next_net, parity ^ ("inv" in cell)))
            elif pin == "SCD" and "SCE" in instance.pins:
                sinks.append(("flop", instance, parity))
            elif pin == "D" and LATCH_CELLS.match(cell):
                sinks.append(("lockup", instance, parity))
            elif cell in sub_levels and pin in sub_levels[cell]:
                sinks.append(("level", (instance, pin), parity))
    return sinks


def trace_chains(module, connectivity, sub_levels):
    inputs = connectivity.port_bits("scan_in")
    outputs = {connectivity.net(bit): bit for bit in connectivity.port_bits("scan_out")}
    chains = []
    visited = set()
    entered = {}
    for start in sorted(inputs, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1))):
        chain = Chain(start)
        chains.append(chain)
        net = connectivity.net(start)
        parity = 0
        for _ in range(1000000):
            sinks = chain_sinks(connectivity, net, outputs, sub_levels)
            if not sinks:
                chain.problem = f"open after {chain.flops[-1] if chain.flops else start}"
                break
            if len(sinks) > 1:
                names = ", ".join(describe(sink) for sink in sinks[:4])
                chain.problem = f"forks after {chain.flops[-1] if chain.flops else start} into {names}"
                break
            kind, item, step_parity = sinks[0]
            parity ^= step_parity
            if kind == "port":
                chain.end = item
                break
            if kind == "level":
                instance, pin = item
                end_pin, count, sub_parity = sub_levels[instance.cell][pin]
                if (instance.name, pin) in entered:
                    chain.problem = f"enters {instance.name}/{pin} a second time"
                    break
                entered[(instance.name, pin)] = chain.start
                chain.count += count
                chain.flops.append(f"{instance.name}/{pin}..{end_pin}")
                parity ^= sub_parity
                net = connectivity.net_of.get((instance.name, end_pin))
            else:
                if item.name in visited:
                    chain.problem = f"reaches {item.name} a second time"
                    break
                visited.add(item.name)
                if kind == "flop":
                    chain.count += 1
                    chain.flops.append(item.name)
                else:
                    chain.lockups += 1
                net = connectivity.net_of.get((item.name, "Q"))
            if net is None:
                chain.problem = f"output of {chain.flops[-1]} is open"
                break
        chain.parity = parity
    return chains, visited, entered


def describe(sink):
    kind, item, _ = sink
    if kind == "port":
        return item
    if kind == "level":
        return f"{item[0].name}/{item[1]}"
    return f"{item.name}/{'SCD' if kind == 'flop' else 'D'}"


def flops_of(module):
    return [instance.name for instance in module.instances if FLOP_CELLS.match(instance.cell)]


# ------------------------------------------------------------------
# Measured lengths
# ------------------------------------------------------------------
def read_samples(path, width, cycles):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    if len(lines) != cycles + 1 or lines[-1] != "end":
        raise CheckError(f"{path}: {len(lines)} lines for {cycles} cycles, or no end mark")
    samples = np.full((cycles, width), -1, dtype=np.int8)
    for cycle, line in enumerate(lines[:-1]):
        if len(line) != width:
            raise CheckError(f"{path}: line {cycle + 1} is not {width} bits wide")
        for position, char in enumerate(line):
            if char in "01":
                samples[cycle, width - 1 - position] = int(char)
    return samples


def measure(patterns, samples):
    """For each output bit: the input, lag and inversion that it repeats."""
    cycles, width = patterns.shape
    results = {}
    for output in range(width):
        observed = samples[:, output]
        tail = observed[cycles - WINDOW:]
        if (tail < 0).any():
            results[output] = (None, f"{int((tail < 0).sum())} of the last {WINDOW} samples unknown")
            continue
        found = []
        for source in range(width):
            stream = patterns[:, source]
            for inverted in (0, 1):
                reference = stream ^ inverted
                windows = np.lib.stride_tricks.sliding_window_view(reference, WINDOW)
                for lag in np.nonzero((windows[:cycles - WINDOW + 1][::-1] == tail).all(axis=1))[0]:
                    lag = int(lag)
                    if (observed[lag + GUARD:] == reference[GUARD:cycles - lag]).all():
                        found.append((source, lag, inverted))
        if len(found) != 1:
            results[output] = (None, "repeats no input" if not found else f"fits {len(found)} inputs")
        else:
            results[output] = (found[0], None)
    return results


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
def shift(level, netlists, models, work, patterns):
    cycles, width = patterns.shape
    bench = os.path.join(HERE, "scan_top_tb.sv" if level == "deint_top" else "scan_lane_tb.sv")
    pattern_file = os.path.join(work, "patterns.txt")
    output_file = os.path.join(work, "shifted.txt")
    with open(pattern_file, "w") as handle:
        for row in patterns:
            handle.write("".join(str(bit) for bit in row[::-1]) + "\n")
    if os.path.exists(output_file):
        os.remove(output_file)
    top = "scan_top_tb" if level == "deint_top" else "scan_lane_tb"
    executable = compile_bench(bench, top, netlists, models, work)
    simulate(executable, [f"+patterns={pattern_file}", f"+cycles={cycles}", f"+output={output_file}"], work)
    if not os.path.exists(output_file):
        raise CheckError("the bench wrote no samples (log simulate.log)")
    return read_samples(output_file, width, cycles)


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
def check(arguments):
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    require(arguments.netlist, arguments.models, *SRAM_MODELS)
    if arguments.level == "deint_top":
        require(arguments.lane_netlist)
    directions = netlist.cell_directions([arguments.models] + SRAM_MODELS[:1])

    problems = []
    lines = []
    sub_levels = {}
    netlists = [arguments.netlist]
    lane_unchained = []
    lane_flop_count = 0
    lane_chains = {}
    if arguments.level == "deint_top":
        lane = netlist.read(arguments.lane_netlist).get("deint_lane")
        if lane is None:
            raise CheckError(f"{arguments.lane_netlist} holds no module deint_lane")
        lane_connectivity = netlist.Connectivity(lane, directions)
        chains, visited, _ = trace_chains(lane, lane_connectivity, {})
        lane_flop_count = len(flops_of(lane))
        lane_unchained = sorted(set(flops_of(lane)) - visited)
        entry = {}
        for chain in chains:
            lane_chains[chain.start] = chain
            if chain.problem is None:
                entry[chain.start] = (chain.end, chain.count, chain.parity)
            else:
                problems.append(f"lane chain from {chain.start} {chain.problem}")
        sub_levels["deint_lane"] = entry
        directions["deint_lane"] = lane.direction
        netlists.append(arguments.lane_netlist)

    design = netlist.read(arguments.netlist).get(arguments.level)
    if design is None:
        raise CheckError(f"{arguments.netlist} holds no module {arguments.level}")
    connectivity = netlist.Connectivity(design, directions)
    chains, visited, entered = trace_chains(design, connectivity, sub_levels)

    # Flops in no chain
    own_flops = flops_of(design)
    unchained = sorted(set(own_flops) - visited)
    lane_instances = [instance.name for instance in design.instances if instance.cell in sub_levels]
    total_flops = len(own_flops) + lane_flop_count * len(lane_instances)
    for instance in lane_instances:
        unchained += [f"{instance}/{name}" for name in lane_unchained]
        for start, chain in lane_chains.items():
            if (instance, start) not in entered:
                unchained += [f"{instance}/{name}" for name in chain.flops]
    for chain in chains:
        if chain.problem:
            problems.append(f"chain from {chain.start} {chain.problem}")
    if unchained:
        shown = ", ".join(unchained[:12]) + (", ..." if len(unchained) > 12 else "")
        problems.append(f"{len(unchained)} of {total_flops} flops are in no chain: {shown}")

    # Shift
    traced = [chain.count for chain in chains if chain.problem is None]
    longest = max(traced + [total_flops // max(len(chains), 1)])
    # Lags up to 64 cycles beyond the longest traced chain can be measured,
    # and a longer chain fails as one that repeats no input.
    cycles = longest + 2 * WINDOW + GUARD + 64
    generator = np.random.default_rng(20240917)
    patterns = generator.integers(0, 2, size=(cycles, len(chains)), dtype=np.int8)
    samples = shift(arguments.level, netlists, arguments.models, arguments.work, patterns)
    results = measure(patterns, samples)

    lines.append(f"{'chain':<14}{'scan_out':<14}{'traced':>8}{'shifted':>9}{'lockups':>9}  result")
    ends = {}
    for index, chain in enumerate(chains):
        output = int(re.search(r"\[(\d+)\]", chain.end).group(1)) if chain.end else None
        measured, reason = results.get(output, (None, "no output")) if output is not None else (None, "no end")
        if chain.end:
            ends.setdefault(chain.end, []).append(chain.start)
        shifted = "-"
        verdict = "ok"
        if chain.problem:
            verdict = f"broken: {chain.problem}"
        elif measured is None:
            verdict = f"shift fails: {chain.end} {reason}"
        else:
            source, lag, inverted = measured
            shifted = str(lag)
            if source != index or lag != chain.count or inverted != chain.parity:
                verdict = (f"shift differs: {chain.end} repeats scan_in[{source}]"
                           f"{' inverted' if inverted else ''} after {lag} cycles")
        if verdict != "ok" and not chain.problem:
            problems.append(f"chain from {chain.start}: {verdict}")
        lines.append(f"{chain.start:<14}{chain.end or '-':<14}{chain.count if chain.end else '-':>8}"
                     f"{shifted:>9}{chain.lockups:>9}  {verdict}")
    for end, starts in ends.items():
        if len(starts) > 1:
            problems.append(f"{end} ends {len(starts)} chains")

    print("\n".join(lines))
    for problem in problems:
        print(f"  problem: {problem}")
    lengths = [chain.count for chain in chains if chain.end]
    span = f"{min(lengths)} to {max(lengths)}" if lengths else "no"
    figures = (f"{len(chains)} chains of {span} flops, {cycles} shift cycles, "
               f"{total_flops - len(unchained)} of {total_flops} flops in chains, {time.time() - started:.0f} s")
    if problems:
        print(f"SCAN FAIL {arguments.level}: {len(problems)} problems; {figures}")
        return 1
    print(f"SCAN PASS {arguments.level}: {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--level", required=True, choices=["deint_lane", "deint_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--models", required=True, help="kit cell models made by kit_models.py")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        status = check(arguments)
    # Whatever stops the check is a failure
    except Exception as error:
        print(f"SCAN FAIL {arguments.level}: the check could not run: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
