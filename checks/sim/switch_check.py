#!/usr/bin/env python3
# ------------------------------------------------------------------
# switch_check.py
# Clock switch simulation of the top netlist with SDF
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import netlist
from sim_tools import HERE, SRAM_MODELS, STDCELL_MODEL, CheckError, compile_bench, require, run

KIT_LIB = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib")
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C.lib", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
ROOT = "u_clk_switch/u_test_mux"
SWITCH_LIMIT_NS = 200.0
PHASE_LIMIT_PS = 5000
PERIOD_NS = {0: 10.0, 1: 18.518}
SOURCE_PROBE = {0: "clk_w", 1: "clk_n"}

# vvp inserts an interconnect delay at a cost that grows with the fanout
# of its net (0.4 s a load on a net of 2,474 loads), so wires of nets
# with more loads are left out of the SDF. Where such a wire ends at a
# watched pin, its delay is added to that pin's edges afterwards.
FANOUT_LIMIT = 64

# Only the clock networks, the switch, the APB slave and the reset
# synchronizers are annotated, since vvp's annotation time grows with the
# cells of a scope (2.6 ms a cell in the lane) and nothing else takes part
# in a MODE write. The rest of the design runs with zero delay.
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "A_BIST_CLK", "clk"}
ANNOTATED_PREFIXES = ("u_clk_switch/", "u_apb_regs/", "u_reset_sync_", "u_preset_sync_", "u_test_mux_")

# useful skew cells of the mode pass (flow/scripts/eco_modes.tcl), whose
# names the tool places under the load's unit (u_dec_port/skew_buffer...)
SKEW_PREFIX = "skew_buffer"


# ------------------------------------------------------------------
# Clock networks and paths in the netlist
# ------------------------------------------------------------------
def clock_cells(connectivity, ports):
    """Cells from the clock ports up to the register clock pins."""
    cells = set()
    pending = [connectivity.net(port) for port in ports]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in connectivity.loads.get(net, []):
            if pin in CLOCK_PINS and not instance.cell.startswith(("sg13g2_lgcp", "sg13g2_slgcp")):
                continue
            if instance.name in cells:
                continue
            cells.add(instance.name)
            for output in ("X", "Y", "GCLK"):
                next_net = connectivity.net_of.get((instance.name, output))
                if next_net is not None:
                    pending.append(next_net)
    return cells


def gates_on_path(connectivity, pin_key, stop_nets):
    """Clock gates between a clock pin and the root or a port."""
    gates = []
    net = connectivity.net_of.get(pin_key)
    for _ in range(200):
        if net is None or net in stop_nets:
            return gates
        driver = connectivity.driver.get(net)
        if driver is None:
            return gates
        instance, _ = driver
        cell = instance.cell
        if cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            gates.append(instance.name)
            net = connectivity.net_of.get((instance.name, "CLK"))
        elif re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            net = connectivity.net_of.get((instance.name, "A"))
        elif cell.startswith("sg13g2_mux2"):
            net = connectivity.net_of.get((instance.name, "A0"))
        else:
            raise CheckError(f"the clock path to {pin_key[0]}/{pin_key[1]} passes {cell} {instance.name}")
    raise CheckError(f"the clock path to {pin_key[0]}/{pin_key[1]} does not end")


# ------------------------------------------------------------------
# SDF
# ------------------------------------------------------------------
# vvp splits an SDF path at every dot, escaped or not, so it finds no
# instance whose name holds one (a generate block's, g_port[1].u_...).
# The simulation reads copies of the netlists with such dots made
# underscores, and every name taken from the SDF or from sta is mapped
# the same way.
def simulation_name(name):
    return name.replace(".", "_")


def unescape(name):
    return simulation_name(re.sub(r"\\(.)", r"\1", name))


def simulation_copy(source, target):
    with open(source) as handle:
        text = handle.read()
    names = set(re.findall(r"\\\S+", text))
    renamed = {name: simulation_name(name) for name in names if "." in name}
    clashes = sorted(set(renamed.values()) & names)
    if clashes:
        raise CheckError(f"{source}: renaming dotted names would clash with {clashes[0]}")
    text = re.sub(r"\\\S+", lambda match: renamed.get(match.group(0), match.group(0)), text)
    with open(target, "w") as handle:
        handle.write(text)
    return len(renamed)


def split_pin(path):
    """Instance and pin of an SDF pin path with escaped names."""
    position = len(path)
    while True:
        position = path.rfind("/", 0, position)
        if position < 0:
            return None, unescape(path)
        if position == 0 or path[position - 1] != "\\":
            return unescape(path[:position]), unescape(path[position + 1:])


def typical(triple):
    values = triple.strip("()").split(":")
    return float(values[1] if len(values) == 3 else values[0]) if triple != "()" else 0.0


def trim_sdf(source, target, annotated, watched):
    """Writes the SDF of the annotated cells; returns dropped wire delays at watched pins and counts."""
    with open(source) as handle:
        lines = handle.read().split("\n")
    header = []
    cells = []
    interconnects = []
    position = 0
    # The operating conditions carry no typical value, which vvp reports
    # as an error, and they are not needed.
    while position < len(lines) and lines[position] != " (CELL":
        if not re.match(r"\s*\((VOLTAGE|PROCESS|TEMPERATURE) ", lines[position]):
            header.append(lines[position])
        position += 1
    while position < len(lines):
        if lines[position] != " (CELL":
            position += 1
            continue
        end = position
        while lines[end] != " )":
            end += 1
        block = lines[position:end + 1]
        instance = unescape(block[2].strip()[len("(INSTANCE"):-1].strip())
        if instance == "":
            interconnects.extend(line for line in block if line.strip().startswith("(INTERCONNECT"))
        elif instance in annotated:
            cells.append("\n".join(block).replace("\\.", "_"))
        position = end + 1

    fanout = {}
    parsed = []
    for line in interconnects:
        match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) (\([^)]*\))( \([^)]*\))?\)$", line)
        if not match:
            raise CheckError(f"{source}: unread line {line.strip()}")
        fall = match.group(4).strip() if match.group(4) else match.group(3)
        parsed.append((match.group(1), split_pin(match.group(2)), match.group(3), fall, line))
        fanout[match.group(1)] = fanout.get(match.group(1), 0) + 1
    kept = []
    dropped = {}
    dropped_count = 0
    for driver, (instance, pin), rise, fall, line in parsed:
        if instance not in annotated and (instance, pin) not in watched:
            continue
        if fanout[driver] > FANOUT_LIMIT:
            dropped_count += 1
            dropped[(instance, pin)] = (typical(rise), typical(fall))
            continue
        kept.append(line.replace("\\.", "_"))

    with open(target, "w") as handle:
        handle.write("\n".join(header) + "\n")
        if kept:
            design = next(line for line in header if "(DESIGN" in line).split('"')[1]
            handle.write(f' (CELL\n  (CELLTYPE "{design}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
            handle.write("\n".join(kept) + "\n   )\n  )\n )\n")
        for block in cells:
            handle.write(block + "\n")
        handle.write(")\n")
    return dropped, len(cells), len(kept), dropped_count


def read_arrivals(path):
    arrivals = {"root": None, "lane": {}, "sink": {}, "edges": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                continue
            kind, pin, rise, fall = fields
            try:
                value = (float(rise), float(fall))
            except ValueError:
                continue
            if kind == "root":
                arrivals["root"] = value
            else:
                arrivals[kind][pin] = value
    return arrivals


def pin_key(full_name):
    instance, _, pin = full_name.rpartition("/")
    return simulation_name(instance), pin


def verilog_path(scope, instance, pin):
    return f"{scope}.\\{instance} .{pin}"


# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------
def read_edges(path, count):
    edges = [[] for _ in range(count)]
    events = {"write": [], "status": [], "window": [], "error": [], "end": False}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "edge":
                edges[int(fields[1])].append((float(fields[2]), fields[3]))
            elif fields[0] == "write":
                events["write"].append((int(fields[1]), float(fields[2]), float(fields[3])))
            elif fields[0] == "status":
                events["status"].append((int(fields[1]), fields[2]))
            elif fields[0] == "window":
                events["window"].append(float(fields[1]))
            elif fields[0] == "error":
                events["error"].append(line.strip())
            elif fields[0] == "end":
                events["end"] = True
    return edges, events


def shifted(edges, wire):
    rise, fall = wire
    return sorted((t + (rise if value == "1" else fall if value == "0" else 0.0), value) for t, value in edges)


def phases(edges, start, end, intervals):
    """Shortest high and low phase in ps, the shortest that starts in an interval, and unknown values."""
    inside = [(t, value) for t, value in edges if start <= t <= end]
    unknown = sum(1 for _, value in inside if value not in "01")
    shortest = {"1": None, "0": None}
    switching = None
    for (t0, v0), (t1, _) in zip(inside, inside[1:]):
        if v0 not in "01":
            continue
        length = round((t1 - t0) * 1000)
        if shortest[v0] is None or length < shortest[v0]:
            shortest[v0] = length
        if any(low <= t0 <= high for low, high in intervals) and (switching is None or length < switching):
            switching = length
    return shortest["1"], shortest["0"], switching, unknown


def first_new_edge(root, target, after):
    """First root rise after a time that starts two periods of the new source."""
    period = PERIOD_NS[target]
    root_rises = [t for t, value in root if value == "1" and t >= after]
    for t0, t1, t2 in zip(root_rises, root_rises[1:], root_rises[2:]):
        if abs((t1 - t0) - period) < 1.0 and abs((t2 - t1) - period) < 1.0:
            return t0
    return None


def insertion(root, sink, start, end, expected):
    """Median delay from a root rise to the sink rise nearest the STA figure after it."""
    root_rises = [t for t, value in root if value == "1" and start <= t <= end]
    delays = []
    for t, value in sink:
        if value != "1" or not start <= t <= end or not root_rises:
            continue
        nearest = min(root_rises, key=lambda r: abs(t - r - expected))
        delays.append(t - nearest)
    delays.sort()
    return delays[len(delays) // 2] if delays else None


def rises(edges, start, end):
    return sum(1 for t, value in edges if value == "1" and start <= t <= end)


# ------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------
def spef_for(pattern, corner):
    if pattern in ("", "none"):
        return ""
    return pattern.replace("{corner}", corner)


def run_corner(corner, arguments, design):
    work = os.path.join(arguments.work, corner)
    os.makedirs(work, exist_ok=True)
    stdcell, suffix = CORNERS[corner]
    stdcell_lib = os.path.join(KIT_LIB, stdcell)
    sram_lib = os.path.join(arguments.sram_libs, f"{SRAM}_{suffix}.lib")
    lane_view = arguments.lane_views.replace("{corner}", corner)
    top_spef = spef_for(arguments.top_spef, corner)
    lane_spef = spef_for(arguments.lane_spef, corner)
    require(stdcell_lib, sram_lib, lane_view, arguments.top_sdc, arguments.lane_sdc)
    if top_spef:
        require(top_spef)
    if lane_spef:
        require(lane_spef)

    # SDF and arrivals, one sta session a level
    sessions = {
        "deint_top": (arguments.top_netlist, [stdcell_lib, sram_lib, lane_view], top_spef, arguments.top_sdc),
        "deint_lane": (arguments.lane_netlist, [stdcell_lib], lane_spef, arguments.lane_sdc),
    }

    def sta(level):
        netlist_path, libs, spef, sdc = sessions[level]
        environment = dict(os.environ, LEVEL=level, NETLIST=os.path.abspath(netlist_path),
                           LIBS=" ".join(os.path.abspath(lib) for lib in libs),
                           SPEF=os.path.abspath(spef) if spef else "", SDC=os.path.abspath(sdc),
                           SDF=os.path.join(work, f"{level}.sdf"), ARRIVALS=os.path.join(work, f"{level}.arrivals"))
        log = os.path.join(work, f"sta_{level}.log")
        with open(log, "w") as handle:
            try:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                         os.path.join(HERE, "switch_sdf.tcl")], env=environment, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=900)
            except subprocess.TimeoutExpired:
                raise CheckError(f"sta for {level} at {corner} timed out (log {log})")
        with open(log) as handle:
            text = handle.read()
        if result.returncode != 0 or "switch_sdf: wrote" not in text or re.search(r"^Error", text, re.M):
            raise CheckError(f"sta for {level} at {corner} failed (log {log})")

    for level in sessions:
        sta(level)

    top_arrivals = read_arrivals(os.path.join(work, "deint_top.arrivals"))
    lane_arrivals = read_arrivals(os.path.join(work, "deint_lane.arrivals"))
    if top_arrivals["root"] is None or not top_arrivals["sink"] or not lane_arrivals["sink"]:
        raise CheckError(f"no clock arrivals at {corner} (logs sta_*.log)")

    # Farthest sinks: the top's own and, through the lane of the latest
    # clock pin, the lane's
    root_rise = top_arrivals["root"][0]
    own_sinks = {pin: value for pin, value in top_arrivals["sink"].items()
                 if pin.rpartition("/")[0] not in design["lanes"]}
    if not own_sinks:
        raise CheckError(f"no register clock pins of clk_dp in the top at {corner}")
    top_sink, top_arrival = max(own_sinks.items(), key=lambda item: item[1][0])
    lane_pin, lane_clock = max(top_arrivals["lane"].items(), key=lambda item: item[1][0])
    lane_sink, lane_arrival = max(lane_arrivals["sink"].items(), key=lambda item: item[1][0])
    lane_instance = lane_pin.rpartition("/")[0]
    candidates = [
        ("sink_top", "dut", pin_key(top_sink), top_arrival[0] - root_rise),
        ("sink_lane", f"dut.{lane_instance}", pin_key(lane_sink), lane_clock[0] - root_rise + lane_arrival[0]),
    ]

    # Phase at every clock pin of clk_dp from the arrivals: a top
    # register's high phase is its fall less its rise, and a lane
    # register's is the lane pin's plus the change inside the lane
    if "clk_dp" not in top_arrivals["edges"] or "clk_dp" not in lane_arrivals["edges"]:
        raise CheckError(f"no clk_dp edges in the arrivals at {corner} (logs sta_*.log)")
    top_period = PERIOD_NS[0]
    lane_rise, lane_fall = lane_arrivals["edges"]["clk_dp"]
    sta_phases = []
    for pin, (rise, fall) in own_sinks.items():
        high = fall - rise
        sta_phases.append((min(high, top_period - high), high, pin))
    for lane, (lane_pin_rise, lane_pin_fall) in top_arrivals["lane"].items():
        instance = lane.rpartition("/")[0]
        lane_high = lane_pin_fall - lane_pin_rise
        for pin, (rise, fall) in lane_arrivals["sink"].items():
            high = lane_high + (fall - rise) - (lane_fall - lane_rise)
            sta_phases.append((min(high, top_period - high), high, f"{instance}/{pin}"))
    sta_phases.sort()

    # The farthest sink of every other lane, and every top register that
    # the mode pass clocked later through a cell of its own, since a
    # buffer's rise and fall differ and its phase is not the latest sink's
    for pin, clock in sorted(top_arrivals["lane"].items()):
        instance = pin.rpartition("/")[0]
        if instance != lane_instance:
            candidates.append((f"lane_{len(candidates)}", f"dut.{instance}", pin_key(lane_sink),
                               clock[0] - root_rise + lane_arrival[0]))
    for pin, arrival in sorted(own_sinks.items()):
        driver = design["top"].driver.get(design["top"].net_of.get(pin_key(pin)))
        if driver is not None and driver[0].name.rpartition("/")[2].startswith(SKEW_PREFIX) and pin != top_sink:
            candidates.append((f"skew_{len(candidates)}", "dut", pin_key(pin), arrival[0] - root_rise))

    # Trimmed SDF
    top_cells = design["top_cells"]
    lane_cells = design["lane_cells"]
    top_watched = {key for _, scope, key, _ in candidates if scope == "dut"} | {(ROOT, "Y")}
    lane_watched = {candidates[1][2]}
    top_dropped, top_count, top_wires, top_left = trim_sdf(os.path.join(work, "deint_top.sdf"),
                                                           os.path.join(work, "top_trim.sdf"), top_cells, top_watched)
    lane_dropped, lane_count, lane_wires, lane_left = trim_sdf(os.path.join(work, "deint_lane.sdf"),
                                                               os.path.join(work, "lane_trim.sdf"), lane_cells,
                                                               lane_watched)
    if top_count == 0 or lane_count == 0:
        raise CheckError(f"no annotated cells found in the SDF at {corner}")

    # The bench holds the clock gates on the way to the watched sinks open,
    # so that each sink sees every pulse of clk_dp. Their delays stay
    # annotated.
    forced = []
    for _, scope, key, _ in candidates:
        if scope == "dut":
            forced += [("dut", name) for name in gates_on_path(design["top"], key, {design["root_net"]})]
            continue
        instance = scope[len("dut."):]
        forced += [("dut", name) for name in gates_on_path(design["top"], (instance, "clk"), {design["root_net"]})]
        forced += [(scope, name) for name in gates_on_path(design["lane"], key, {design["lane_clock_net"]})]
    forced = sorted(set(forced))

    # Probes
    probes = [("clk_w", "clk_w", (0.0, 0.0)), ("clk_n", "clk_n", (0.0, 0.0)), ("pclk", "pclk", (0.0, 0.0)),
              ("root", verilog_path("dut", ROOT, "Y"), (0.0, 0.0)),
              ("gated_w", verilog_path("dut", "u_clk_switch/u_gate_w", "GCLK"), (0.0, 0.0)),
              ("gated_n", verilog_path("dut", "u_clk_switch/u_gate_n", "GCLK"), (0.0, 0.0)),
              ("clk_dp_out", "clk_dp_out", (0.0, 0.0))]
    for label, scope, key, _ in candidates:
        dropped = (top_dropped if scope == "dut" else lane_dropped).get(key, (0.0, 0.0))
        probes.append((label, verilog_path(scope, *key), dropped))

    vcd = os.path.join(os.path.abspath(arguments.handoff), f"switch_{corner}.vcd")
    os.makedirs(os.path.dirname(vcd), exist_ok=True)
    include = os.path.join(work, "switch_probes.svh")
    with open(include, "w") as handle:
        handle.write(f"// Generated by checks/sim/switch_check.py for the {corner} corner\n\n")
        for label, path, _ in probes:
            handle.write(f"wire probe_{label} = {path};\n")
        handle.write(f"\nlocalparam int PROBES = {len(probes)};\n")
        handle.write("wire [PROBES-1:0] probe = {" + ", ".join(f"probe_{label}" for label, _, _ in
                                                          reversed(probes)) + "};\n\n")
        handle.write("initial begin\n")
        handle.write(f'  $sdf_annotate("{os.path.join(work, "top_trim.sdf")}", dut);\n')
        for lane in design["lanes"]:
            handle.write(f'  $sdf_annotate("{os.path.join(work, "lane_trim.sdf")}", dut.{lane});\n')
        for scope, name in forced:
            handle.write(f"  force {verilog_path(scope, name, 'GATE')} = 1'b1;\n")
        handle.write(f'  $dumpfile("{vcd}");\n  $dumpvars(1, switch_tb);\nend\n')

    executable = compile_bench(os.path.join(HERE, "switch_tb.sv"), "switch_tb", design["netlists"], STDCELL_MODEL, work,
                               ["-gspecify", "-ginterconnect", f"-I{work}"])
    edge_file = os.path.join(work, "edges.txt")
    if os.path.exists(edge_file):
        os.remove(edge_file)
    run(["vvp", "-n", executable, "-sdf-warn", f"+edges={edge_file}"], os.path.join(work, "simulate.log"), 900)
    with open(os.path.join(work, "simulate.log")) as handle:
        log = handle.read()
    sdf_errors = [line for line in log.splitlines() if "SDF ERROR" in line or line.startswith("VPI error")]
    sdf_warnings = {}
    for line in log.splitlines():
        match = re.search(r"SDF WARNING: \S+ (.*)$", line)
        if match:
            sdf_warnings[match.group(1)] = sdf_warnings.get(match.group(1), 0) + 1
    if not os.path.exists(edge_file):
        raise CheckError(f"the bench wrote no edges at {corner} (log {work}/simulate.log)")

    edges, events = read_edges(edge_file, len(probes))
    index = {label: position for position, (label, _, _) in enumerate(probes)}
    result = {"corner": corner, "problems": [], "sdf": (top_count + lane_count, top_wires + lane_wires,
                                                         top_left + lane_left), "sdf_warnings": sdf_warnings,
              "sta_phases": sta_phases}
    problems = result["problems"]
    under = [entry for entry in sta_phases if entry[0] * 1000 < PHASE_LIMIT_PS]
    if under:
        problems.append(f"sta: {len(under)} of {len(sta_phases)} clk_dp clock pins have a phase under "
                        f"{PHASE_LIMIT_PS / 1000:.1f} ns, the shortest {under[0][0]:.3f} ns at {under[0][2]}")
    problems.extend(events["error"])
    problems.extend(f"SDF: {line.strip()}" for line in sdf_errors[:3])
    if len(sdf_errors) > 3:
        problems.append(f"SDF: {len(sdf_errors)} errors in all")
    if not events["end"] or len(events["window"]) != 2 or len(events["write"]) != 2:
        problems.append("the bench did not finish both switches")
        return result
    start, end = events["window"]

    # Switch times
    result["switch"] = []
    intervals = []
    for target, setup, done in events["write"]:
        root = edges[index["root"]]
        new_edge = first_new_edge(root, target, setup)
        if new_edge is None:
            problems.append(f"no clk_dp edge of {SOURCE_PROBE[target]} after the MODE write of {target}")
            intervals.append((setup, setup + SWITCH_LIMIT_NS))
            continue
        result["switch"].append((target, new_edge - setup, new_edge - done))

        # The phases that the switch makes: the old source's last pulse,
        # the gap and the new source's first period
        old_rises = [t for t, value in root if value == "1" and setup <= t < new_edge]
        intervals.append((old_rises[-1] if old_rises else setup, new_edge + PERIOD_NS[target]))
    for target, status in events["status"]:
        if status != f"0{target}":
            problems.append(f"STATUS reads busy,mode = {status} after the switch to {target}")

    # Phases
    result["phases"] = []
    sinks = {candidate[0]: candidate for candidate in candidates}
    for label, _, wire in probes:
        if label != "root" and label not in sinks:
            continue
        waveform = shifted(edges[index[label]], wire)
        if label == "root":
            name, sta_delay, delay = f"{ROOT}/Y", 0.0, 0.0
        else:
            _, scope, key, sta_delay = sinks[label]
            name = "/".join([scope[len("dut"):].lstrip("."), *key]).lstrip("/")
            delay = insertion(edges[index["root"]], waveform, start, events["write"][0][1], sta_delay)

            # Every pulse of the root must reach the sink, with one pulse
            # allowed either way at the ends of the window.
            lost = rises(edges[index["root"]], start, end - sta_delay) - rises(waveform, start + sta_delay, end)
            if abs(lost) > 1:
                problems.append(f"{label}: {lost} of the root's pulses do not reach {name}")
        high, low, switching, unknown = phases(waveform, start, end,
                                               [(low + sta_delay, high + sta_delay) for low, high in intervals])
        result["phases"].append((label, name, high, low, switching, delay, sta_delay, wire))
        if unknown:
            problems.append(f"{label}: {unknown} unknown values in the window")
        if high is None or low is None:
            problems.append(f"{label}: no full clock phase in the window")
            continue
        if high < PHASE_LIMIT_PS or low < PHASE_LIMIT_PS:
            problems.append(f"{label}: shortest phase {min(high, low) / 1000:.3f} ns at {name}")
    if result["switch"]:
        worst = max(item[1] for item in result["switch"])
        if worst > SWITCH_LIMIT_NS:
            problems.append(f"switch_ns {worst:.1f} from the setup phase")
    result["forced"] = len(forced)
    return result


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
def prepare(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    top_copy = os.path.join(arguments.work, "deint_top_sim.v")
    lane_copy = os.path.join(arguments.work, "deint_lane_sim.v")
    renamed = simulation_copy(arguments.top_netlist, top_copy) + simulation_copy(arguments.lane_netlist, lane_copy)
    directions = netlist.cell_directions([STDCELL_MODEL, SRAM_MODELS[0]])
    lane_module = netlist.read(lane_copy).get("deint_lane")
    top_module = netlist.read(top_copy).get("deint_top")
    if lane_module is None or top_module is None:
        raise CheckError("the netlists hold no deint_top and deint_lane")
    directions["deint_lane"] = lane_module.direction
    top = netlist.Connectivity(top_module, directions)
    lane = netlist.Connectivity(lane_module, directions)
    top_cells = clock_cells(top, ["clk_w", "clk_n", "pclk", "scan_clk"])
    top_cells |= {instance.name for instance in top_module.instances if instance.name.startswith(ANNOTATED_PREFIXES)}
    lanes = [instance.name for instance in top_module.instances if instance.cell == "deint_lane"]
    top_cells -= set(lanes)
    root_net = top.net_of.get((ROOT, "Y"))
    if root_net is None:
        raise CheckError(f"the top netlist has no {ROOT}")
    return {"top": top, "lane": lane, "top_cells": top_cells, "lane_cells": clock_cells(lane, ["clk"]),
            "lanes": lanes, "root_net": root_net, "lane_clock_net": lane.net("clk"),
            "netlists": [top_copy, lane_copy], "renamed": renamed}


def check(arguments):
    started = time.time()
    require(arguments.top_netlist, arguments.lane_netlist, STDCELL_MODEL, *SRAM_MODELS)
    if os.path.isdir(arguments.handoff):
        for name in os.listdir(arguments.handoff):
            if re.fullmatch(r"switch_\w+\.vcd", name):
                os.remove(os.path.join(arguments.handoff, name))
    design = prepare(arguments)
    corners = arguments.corners.split(",")
    for corner in corners:
        if corner not in CORNERS:
            raise CheckError(f"unknown corner {corner}")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as jobs:
        futures = [jobs.submit(run_corner, corner, arguments, design) for corner in corners]
        results = [future.result() for future in futures]

    print(f"{'corner':<7}{'direction':<12}{'from setup':>12}{'from pready':>13}")
    for result in results:
        for target, from_setup, from_pready in result.get("switch", []):
            print(f"{result['corner']:<7}{'to ' + SOURCE_PROBE[target]:<12}{from_setup:>10.1f}ns{from_pready:>11.1f}ns")
    print(f"\n{'corner':<7}{'pin':<11}{'high':>8}{'low':>8}{'switching':>11}{'insertion':>11}{'sta':>8}  name")
    for result in results:
        for label, name, high, low, switching, delay, sta_delay, wire in result.get("phases", []):
            texts = [f"{value / 1000:.3f}" if value is not None else "-" for value in (high, low, switching)]
            delay_text = f"{delay:.3f}" if delay is not None else "-"
            note = f" (wire {wire[0]:.3f}/{wire[1]:.3f} ns added)" if wire != (0.0, 0.0) else ""
            print(f"{result['corner']:<7}{label:<11}{texts[0]:>8}{texts[1]:>8}{texts[2]:>11}{delay_text:>11}"
                  f"{sta_delay:>8.3f}  {name}{note}")
    print(f"\nShortest phases at clk_dp clock pins from the sta arrivals (wideband)")
    print(f"{'corner':<7}{'phase':>8}{'high':>8}  pin")
    for result in results:
        for phase, high, pin in result.get("sta_phases", [])[:5]:
            print(f"{result['corner']:<7}{phase:>8.3f}{high:>8.3f}  {pin}")
    print()
    for result in results:
        cells, wires, left = result["sdf"]
        warnings = ", ".join(f"{count} {text}" for text, count in sorted(result["sdf_warnings"].items()))
        print(f"{result['corner']}: {cells} cells and {wires} wires annotated, {left} wires of large nets left out, "
              f"{result.get('forced', 0)} clock gates held open; SDF warnings: {warnings or 'none'}")
        for problem in result["problems"]:
            print(f"  problem ({result['corner']}): {problem}")
    if design["renamed"]:
        print(f"{design['renamed']} dotted names made underscores in the simulation copies")

    switch_worst = max((item[1] for result in results for item in result.get("switch", [])), default=None)
    pready_worst = max((item[2] for result in results for item in result.get("switch", [])), default=None)
    phase_worst = min((min(item[2], item[3]) for result in results for item in result.get("phases", [])
                       if item[2] is not None and item[3] is not None), default=None)
    figures = (f"switch_ns {switch_worst:.1f} from the setup phase, {pready_worst:.1f} from pready"
               if switch_worst is not None else "no switch measured")
    figures += f", shortest phase {phase_worst / 1000:.3f} ns" if phase_worst is not None else ", no phase measured"
    sta_worst = min((result["sta_phases"][0][0] for result in results if result.get("sta_phases")), default=None)
    figures += f" (sta: {sta_worst:.3f} ns)" if sta_worst is not None else ", no sta phase"
    figures += f", corners {','.join(corners)}, {time.time() - started:.0f} s"
    failed = [result for result in results if result["problems"]]
    if failed:
        print(f"SWITCH FAIL: {sum(len(result['problems']) for result in failed)} problems; {figures}")
        return 1
    print(f"SWITCH PASS: {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Clock switch simulation with SDF")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path with {corner}, or none")
    parser.add_argument("--lane-spef", required=True, help="path with {corner}, or none")
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--lane-sdc", required=True)
    parser.add_argument("--lane-views", required=True, help="lane Liberty path with {corner}")
    parser.add_argument("--sram-libs", required=True, help="folder of the SRAM Liberty files")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--work", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    try:
        status = check(arguments)
    # Whatever stops the check is a failure
    except Exception as error:
        print(f"SWITCH FAIL: the check could not run: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
