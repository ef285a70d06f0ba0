#!/usr/bin/env python3
# ------------------------------------------------------------------
# fit_layer_capacitance.py
# Wire capacitance per layer from a routed DEF and its SPEF
# ------------------------------------------------------------------
"""Fits each routing layer's capacitance per micron to extracted nets.

Usage: fit_layer_capacitance.py ROUTED.def EXTRACTED.spef

Every net of more than 100 um contributes one equation: its total
extracted capacitance against its routed length on each layer. The
least-squares solution is printed for Metal2 to Metal5, beside the
figures that the platform gives the global router.
"""

import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM_PF_PER_UM = {"Metal1": 1e-10, "Metal2": 1.69121e-04, "Metal3": 1.82832e-04,
                      "Metal4": 1.66454e-04, "Metal5": 8.57431e-05}
SHORTEST_UM = 100.0
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(Metal\d)\s+(.*)")


def routed_lengths(path):
    """Length per layer of every net's wires, in microns."""
    lengths = {}
    units = None
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                continue
            match = SEGMENT.match(text)
            if not match or net is None:
                continue
            layer = match.group(1)
            last_x = last_y = None
            for x_text, y_text in POINT.findall(match.group(2)):
                x = last_x if x_text == "*" else float(x_text)
                y = last_y if y_text == "*" else float(y_text)
                if last_x is not None and layer in lengths[net]:
                    lengths[net][layer] += abs(x - last_x) + abs(y - last_y)
                last_x, last_y = x, y
    if units is None or not lengths:
        sys.exit(f"{path}: no UNITS line or no routed nets")
    for layers in lengths.values():
        for layer in layers:
            layers[layer] /= units
    return lengths


def extracted_capacitance(path):
    """Total capacitance of every net, in picofarads."""
    names = {}
    totals = {}
    in_map = False
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            if in_map:
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            if line.startswith("*D_NET"):
                fields = line.split()
                totals[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
    if unit != ["1", "PF"] or not totals:
        sys.exit(f"{path}: no *C_UNIT 1 PF line or no nets")
    return totals


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    totals = extracted_capacitance(sys.argv[2])

    rows = []
    values = []
    for net, layers in lengths.items():
        if net in totals and sum(layers.values()) > SHORTEST_UM:
            rows.append([layers[layer] for layer in LAYERS])
            values.append(totals[net])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets over {SHORTEST_UM:.0f} um found in both files")

    matrix = numpy.array(rows)
    measured = numpy.array(values)
    fitted = numpy.linalg.lstsq(matrix, measured, rcond=None)[0]
    platform = numpy.array([PLATFORM_PF_PER_UM[layer] for layer in LAYERS])

    print(f"{len(rows)} nets over {SHORTEST_UM:.0f} um")
    print(f"{'layer':8} {'fitted pF/um':>13} {'platform pF/um':>15}")
    for layer, value in zip(LAYERS[1:], fitted[1:]):
        print(f"{layer:8} {value:13.3e} {PLATFORM_PF_PER_UM[layer]:15.3e}")
    print(f"extracted over platform estimate, all fitted nets: {measured.sum() / (matrix @ platform).sum():.2f}")


if __name__ == "__main__":
    main()
