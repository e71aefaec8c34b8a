#!/usr/bin/env python3
"""Cumulative antenna ratios of a GDS, SRAM metal and gates included, with layer-by-layer diode credit."""

# The kit's antenna deck clears every gate whose net holds a diode or driver anywhere, even one that only a
# higher metal joins, and check_antennas does not see the metal and gates inside the SRAMs. This check runs
# the kit's deck with two changes: a layer's metal counts for a gate until a diode or driver joins the gate
# through that layer or a lower one, and the limit is the one without a diode (Ant.b, 200). The deck is
# written into the build folder at run time, and the check fails when the kit's deck no longer has the
# lines that it changes.
# Seen to fail on antenna_bad.gds from tests/cases/antenna_layouts.py (Metal2 on a diode joined through
# Metal4) and to pass on its antenna_good.gds (the same diode joined on Metal1).

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each change: the kit's text, what replaces it, and how often the text must occur
CHANGES = [
    # No whole-net diode credit, so every gate is judged against Ant.b
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    # Each layer's ratio sees the diodes joined through that layer
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print(f"FAIL antenna_gds: {message}")
    sys.exit(1)


def write_deck(kit_deck, deck):
    try:
        text = open(kit_deck).read()
    except OSError as error:
        fail(f"cannot read the kit's antenna deck: {error}")
    for old, new, count in CHANGES:
        found = text.count(old)
        if found != count:
            fail(f"the kit's antenna deck has {found} of '{old}', {count} expected")
        text = text.replace(old, new)

    # The deck finds its rule values beside itself.
    lines = text.splitlines(keepends=True)
    anchored = [i for i, line in enumerate(lines) if re.match(r"\s*script_dir = ", line)]
    if len(anchored) != 1:
        fail(f"the kit's antenna deck sets script_dir {len(anchored)} times, once expected")
    lines[anchored[0]] = f"  script_dir = '{os.path.dirname(kit_deck)}'\n"
    with open(deck, "w") as out:
        out.write("".join(lines))


# Categories and their markers in a KLayout report database: rule, cell, polygon and the deck's ratios
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    categories = [(c.findtext("name") or "").strip("'") for c in root.iter("category")]
    markers = []
    for item in root.iter("item"):
        marker = {"rule": (item.findtext("category") or "").strip("'"), "cell": item.findtext("cell") or "",
                  "points": [], "ratios": {}}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                marker["ratios"][tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon:"):
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text[len("polygon:"):])]
                marker["points"] = list(zip(numbers[0::2], numbers[1::2]))
        markers.append(marker)
    return categories, markers


# The deck's name for the cumulative ratio up to a layer
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
PARTS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]


def describe(marker):
    points = marker["points"]
    where = "no location"
    if points:
        where = f"({sum(x for x, y in points) / len(points):.2f}, {sum(y for x, y in points) / len(points):.2f})"
    text = f"{marker['rule']} in {marker['cell']} at {where}"
    layer = marker["rule"].split("_", 1)[-1]
    total = marker["ratios"].get(SUMS.get(layer, ""))
    if total is not None:
        parts = " ".join(f"{name.split('_')[0]} {marker['ratios'][name]:.1f}" for name in PARTS
                         if marker["ratios"].get(name))
        text += f", ratio {total:.1f} ({parts})"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    if not os.path.isfile(args.gds):
        fail(f"missing {args.gds}")
    os.makedirs(args.build, exist_ok=True)
    deck = os.path.join(args.build, "antenna_layered.drc")
    report = os.path.join(args.build, "antenna.lyrdb")
    log = os.path.join(args.build, "antenna.log")
    write_deck(os.path.join(pdk_root, DECKS, "antenna.drc"), deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd",
               f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd",
               f"log={log}.deck"]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail("klayout not found")
    except subprocess.TimeoutExpired:
        fail(f"the deck ran past {args.timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, see {log}")

    categories, markers = read_report(report)
    ratio_rules = [name for name in categories if name.startswith("Ant.b_")]
    if len(ratio_rules) != 7:
        fail(f"the report has {len(ratio_rules)} Ant.b categories, 7 expected (Metal1 to TopMetal2)")

    counts = {}
    for number, marker in enumerate(markers):
        counts[marker["rule"]] = counts.get(marker["rule"], 0) + 1
        if number < 100:
            print(f"antenna_gds: {describe(marker)}")
    if markers:
        summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        fail(f"{len(markers)} markers in {args.gds}: {summary}; report {report}")
    print(f"PASS antenna_gds: {args.gds} ({args.top}), no antenna marker in {len(categories)} rules")


if __name__ == "__main__":
    main()
