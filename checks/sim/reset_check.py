#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_check.py
# Four-state reset simulation of a netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

from sim_tools import HERE, SRAM_MODELS, CheckError, compile_bench, require, simulate

EXPECTED = {
    "deint_top": ["dec_valid", "dec_sof", "dec_eof", "dec_lane[0]", "dec_lane[1]", "apb_pready", "apb_pslverr",
                  "apb_irq", "clk_dp_out"],
    "deint_lane": ["wr_valid", "wr_last", "wr_abort", "frm_start", "frm_skip", "frm_abort", "frm_overflow",
                   "frm_idle"],
}
OUTPUT_LINE = re.compile(r"^RESET output (\S+) unknown (\d+) changes (\d+) first (\S+) value (\S+)$")


def check(arguments):
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    netlists = [arguments.netlist]
    if arguments.level == "deint_top":
        netlists.append(arguments.lane_netlist)
    require(*netlists, arguments.models, *SRAM_MODELS)

    top = "reset_top_tb" if arguments.level == "deint_top" else "reset_lane_tb"
    executable = compile_bench(os.path.join(HERE, f"{top}.sv"), top, netlists, arguments.models, arguments.work)
    log = simulate(executable, [], arguments.work)

    lines = log.splitlines()
    if "RESET end" not in lines:
        raise CheckError("the bench gave no result (log simulate.log)")
    window = next((line[len("RESET window "):] for line in lines if line.startswith("RESET window ")), "?")
    clocks = {}
    for line in lines:
        match = re.match(r"^RESET clock (\S+) (\d+)$", line)
        if match:
            clocks[match.group(1)] = int(match.group(2))
    results = {}
    for line in lines:
        match = OUTPUT_LINE.match(line)
        if match:
            name, unknown, changes, first, value = match.groups()
            results[name] = (int(unknown), int(changes), float(first), value)
    missing = [name for name in EXPECTED[arguments.level] if name not in results]
    if missing:
        raise CheckError(f"no result for {', '.join(missing)} (log simulate.log)")

    failed = []
    print(f"{'output':<14}{'value':>6}{'unknown':>9}{'changes':>9}  result")
    for name in EXPECTED[arguments.level]:
        unknown, changes, first, value = results[name]
        verdict = "ok"
        if unknown:
            verdict = f"X or Z in {unknown} samples, first {first:.1f} ns after release, last value {value}"
        elif name in clocks and changes < clocks[name]:
            verdict = f"{changes} edges, at least {clocks[name]} expected"
        if verdict != "ok":
            failed.append(name)
        print(f"{name:<14}{value:>6}{unknown:>9}{changes:>9}  {verdict}")

    figures = f"{len(EXPECTED[arguments.level])} outputs watched {window}, {time.time() - started:.0f} s"
    if failed:
        print(f"RESET4 FAIL {arguments.level}: {', '.join(failed)} not known; {figures}")
        return 1
    print(f"RESET4 PASS {arguments.level}: every output known; {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation")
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
        print(f"RESET4 FAIL {arguments.level}: the check could not run: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
