#!/usr/bin/env python3
import argparse
import importlib.machinery
import os
import re
import sys

net_wiring = importlib.machinery.SourceFileLoader(
    "net_wiring", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "net_wiring")).load_module()


def placements(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{path}: no UNITS or COMPONENTS")
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return int(units.group(1)), places


def length(paths):
    total = 0
    for path in paths:
        points = [item for item in path if isinstance(item, tuple) and len(item) in (2, 3)]
        for first, second in zip(points, points[1:]):
            total += abs(int(second[0]) - int(first[0])) + abs(int(second[1]) - int(first[1]))
    return total


def main():
    parser = argparse.ArgumentParser(description="Routed length of the nets that a metal-only patch routed, and "
                                                 "how far each used spare stands from the cells that it drives")
    parser.add_argument("def_file")
    parser.add_argument("routed", help="file with the names of the routed nets, one a line")
    parser.add_argument("spares", nargs="+", help="used spare instances")
    args = parser.parse_args()
    try:
        _, sections = net_wiring.read_def(args.def_file)
        units, places = placements(args.def_file)
        with open(args.routed) as file:
            routed = [line.split()[0] for line in file if line.strip() and not line.startswith("#")]
    except (OSError, ValueError) as error:
        sys.exit(f"d1_figures: unreadable input ({error})")

    nets = sections["NETS"]
    print(f"{'net':24} {'routed_um':>10}")
    longest = None
    for name in routed:
        if name not in nets:
            sys.exit(f"d1_figures: routed net {name} is not in {args.def_file}")
        connections, paths, _ = net_wiring.parse_net(name, nets[name], False)
        if not paths:
            sys.exit(f"d1_figures: routed net {name} has no wires")
        microns = length(paths) / units
        print(f"{name:24} {microns:10.2f}")
        if longest is None or microns > longest[1]:
            longest = (name, microns)
    print(f"longest: {longest[0]} {longest[1]:.2f} um")

    print(f"{'spare':20} {'sink':44} {'distance_um':>11}")
    for spare in args.spares:
        if spare not in places:
            sys.exit(f"d1_figures: spare {spare} is not placed in {args.def_file}")
        driven = [name for name, words in nets.items()
                  if f"( {spare} Y )" in " ".join(words[:words.index("+")] if "+" in words else words)]
        if len(driven) != 1:
            sys.exit(f"d1_figures: spare {spare} drives {len(driven)} nets")
        connections, _, _ = net_wiring.parse_net(driven[0], nets[driven[0]], False)
        for connection in sorted(connections):
            instance, pin = connection.split()
            instance = instance.replace("\\", "")
            if instance == spare:
                continue
            sx, sy = places[spare]
            x, y = places[instance]
            print(f"{spare:20} {instance + '/' + pin:44} {(abs(x - sx) + abs(y - sy)) / units:11.2f}")


if __name__ == "__main__":
    main()
