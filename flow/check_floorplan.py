#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the level's floorplan and scan rules.

The facts come from the stage check's JSON file, and the rules from
flow/LEVEL/floorplan.toml. A rule that names something the design lacks fails.
"""

import fnmatch
import json
import sys
import tomllib
from pathlib import Path

EDGE_TOLERANCE = 0.1


def inside(box, low, high, axis):
    first, second = (box[1], box[3]) if axis == "y" else (box[0], box[2])
    return first >= low - 1e-6 and second <= high + 1e-6


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def pin_edge(box, die, expected, inset=0.0):
    """The expected edge if the pin lies on it or stands back from it by at most the inset, else the nearest edge."""
    gaps = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    if gaps[expected] <= inset + EDGE_TOLERANCE:
        return expected
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= EDGE_TOLERANCE else "inside"


def band(rules, name, facts):
    """A y band of the die: absolute numbers, or 'corridor' for the band's blockage."""
    if name == "corridor":
        corridor = corridor_box(rules, facts)
        return corridor[1], corridor[3]
    if name == "north_half":
        return (facts["die"][1] + facts["die"][3]) / 2, facts["die"][3]
    if name == "south_half":
        return facts["die"][1], (facts["die"][1] + facts["die"][3]) / 2
    raise ValueError(f"unknown band {name}")


def corridor_box(rules, facts):
    corridor = rules["corridor"]
    boxes = [b["box"] for b in facts["routing_blockages"] if b["layer"] == corridor["layer"]]
    if len(boxes) != 1:
        raise ValueError(f"{len(boxes)} routing blockages on {corridor['layer']}, one expected")
    return boxes[0]


def check(rules, facts):
    faults = list(facts.get("faults", []))
    die = facts["die"]

    # utilization
    low, high = rules["utilization_pct"]
    if not low <= facts["utilization_pct"] <= high:
        faults.append(f"utilization {facts['utilization_pct']:.1f}% outside {low} to {high}%")

    # routing layers
    if facts["routing_layers"] != rules["routing_layers"]:
        faults.append(f"routing layers {facts['routing_layers']}, expected {rules['routing_layers']}")

    # corridor
    if "corridor" in rules:
        corridor = corridor_box(rules, facts)
        height = corridor[3] - corridor[1]
        if abs(height - rules["corridor"]["height"]) > 0.1:
            faults.append(f"corridor {height:.2f} um tall, expected {rules['corridor']['height']}")
        middle = (corridor[1] + corridor[3]) / 2
        if abs(middle - (die[1] + die[3]) / 2) > 0.1:
            faults.append(f"corridor centred at y = {middle:.2f} um, not at mid-height")
        if corridor[0] > die[0] or corridor[2] < die[2]:
            faults.append("corridor blockage does not span the die")
        for shape in facts["supply_shapes"]:
            if shape["layer"] == rules["corridor"]["layer"] and overlaps(shape["box"], corridor):
                faults.append(f"{shape['net']} strap on {shape['layer']} inside the corridor")
                break
        for pin in facts["pins"]:
            if pin["layer"] == rules["corridor"]["layer"] and overlaps(pin["box"], corridor):
                faults.append(f"pin {pin['name']} on {pin['layer']} inside the corridor")

    # supply pins
    for layer in rules.get("supply_pin_layers", []):
        if not any(s["layer"] == layer for s in facts["supply_shapes"]):
            faults.append(f"no supply straps on {layer}")

    # supply wire widths
    for layer, width in rules.get("supply_min_width", {}).items():
        shapes = [s for s in facts["supply_shapes"] if s["layer"] == layer]
        if not shapes:
            faults.append(f"no supply wires on {layer}")
        for shape in shapes:
            box = shape["box"]
            narrow = min(box[2] - box[0], box[3] - box[1])
            if narrow < width - 1e-6:
                faults.append(f"{shape['net']} wire on {layer} {narrow:.3f} um wide at ({box[0]:.3f}, {box[1]:.3f}),"
                              f" narrower than {width}")

    # pins
    matched = set()
    for rule in rules["pins"]:
        pins = [p for p in facts["pins"] if any(fnmatch.fnmatchcase(p["name"], pattern) for pattern in rule["ports"])]
        if not pins:
            faults.append(f"no pin matches {rule['ports']}")
            continue
        for pin in pins:
            matched.add(pin["name"])
            edge = pin_edge(pin["box"], die, rule["edge"], rule.get("inset", 0.0))
            if edge != rule["edge"]:
                faults.append(f"pin {pin['name']} on the {edge} edge, expected {rule['edge']}")
            if pin["layer"] != rule["layer"]:
                faults.append(f"pin {pin['name']} on {pin['layer']}, expected {rule['layer']}")
            if "band" in rule:
                low, high = band(rules, rule["band"], facts)
                if not inside(pin["box"], low, high, "y"):
                    faults.append(f"pin {pin['name']} outside the {rule['band']} band")
    for pin in facts["pins"]:
        if pin["name"] not in matched:
            faults.append(f"pin {pin['name']} has no rule")

    # macros
    for rule in rules["macros"]:
        macros = [m for m in facts["macros"] if m["master"] == rule["master"]]
        if len(macros) != rule["count"]:
            faults.append(f"{len(macros)} instances of {rule['master']}, expected {rule['count']}")
        for macro in macros:
            box = macro["box"]
            if macro["orient"] != rule["orient"]:
                faults.append(f"macro {macro['name']} in {macro['orient']}, expected {rule['orient']}")
            if rule.get("edge") == "east" and abs(box[2] - facts["core"][2]) > EDGE_TOLERANCE:
                faults.append(f"macro {macro['name']} is not against the east edge")
            if "band" in rule:
                low, high = band(rules, rule["band"], facts)
                if not inside(box, low, high, "y"):
                    faults.append(f"macro {macro['name']} outside the {rule['band']}")
            if "keepout" in rule:
                side, width = rule["keepout"]["side"], rule["keepout"]["width"]
                gap = rule["keepout"].get("gap", 0.0)
                wanted = [box[0] - gap - width, box[1], box[0] - gap, box[3]]
                if side != "west":
                    raise ValueError(f"keep-out side {side} is not handled")
                soft = [b["box"] for b in facts["placement_blockages"] if b["soft"]]
                if not any(b[0] <= wanted[0] + 0.01 and b[2] >= wanted[2] - 0.01
                           and b[1] <= wanted[1] + 0.01 and b[3] >= wanted[3] - 0.01 for b in soft):
                    faults.append(f"macro {macro['name']} has no {width} um keep-out on its {side} side")

    # scan
    scan = rules.get("scan")
    if scan:
        chains = facts["scan_chains"]
        if len(chains) != scan["chains"]:
            faults.append(f"{len(chains)} scan chains, expected {scan['chains']}")
        stitched = 0
        for chain in chains:
            stitched += chain["flops"]
            if chain["flops"] > scan["max_flops"]:
                faults.append(f"scan chain {chain['chain']} holds {chain['flops']} flops, over {scan['max_flops']}")
            if chain["scan_out"] != f"scan_out[{chain['chain']}]":
                faults.append(f"scan chain {chain['chain']} ends at '{chain['scan_out']}', not at its scan_out")
        if stitched != facts["flops"] - scan.get("unscanned", 0):
            faults.append(f"{stitched} of {facts['flops']} flops are on the chains")

    return faults


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py LEVEL FACTS.json")
    level, facts_path = sys.argv[1], sys.argv[2]
    rules_path = Path(__file__).parent / level / "floorplan.toml"
    with open(rules_path, "rb") as handle:
        rules = tomllib.load(handle)
    with open(facts_path) as handle:
        facts = json.load(handle)
    try:
        faults = check(rules, facts)
    except (KeyError, ValueError) as error:
        faults = [f"check could not run: {error}"]
    shown = {}
    for fault in faults:
        kind = " ".join(fault.split()[:2])
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 10:
            print(f"FAULT: {fault}")
        elif shown[kind] == 11:
            print(f"FAULT: ... more like '{kind}'")
    if faults:
        print(f"{level} {facts.get('stage', '?')}: {len(faults)} floorplan faults")
        sys.exit(1)
    print(f"{level} {facts['stage']}: floorplan rules hold")


if __name__ == "__main__":
    main()
