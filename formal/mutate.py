#!/usr/bin/env python3
# Usage: mutate.py NUMBER OUTDIR
#
# Writes a copy of the lane RTL with one surviving mutant of the lane's sign-off, built from rtl/ at run time.
# The copy's modules carry the suffix _mutant (srm_lane and the mutated submodule), so that both designs can be
# read together. Number 0 gives an unchanged copy, the bad input of the checks that expect a difference.

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# MUTANTS
# number: (file, module, line as in rtl/, line as mutated)
MUTANTS = {
    0: ("srm_lane.sv", "srm_lane", None, None),
    21: ("srm_lane.sv", "srm_lane",
         "    .bit_index    (arm_bit),",
         "    .bit_index    (arm_bit | 8'h04),"),
    24: ("srm_lane_merge.sv", "srm_lane_merge",
         "    assign right[slot] = valid_in[slot] && !last_beyond && precedes(csn_stop, start_in[slot]);",
         "    assign right[slot] = valid_in[slot] && 1'b1 && precedes(csn_stop, start_in[slot]);"),
    90: ("srm_lane_merge.sv", "srm_lane_merge",
         "    assign stops_higher[slot] = !last_beyond && precedes(csn_stop, stop_in[slot]);",
         "    assign stops_higher[slot] = !1'b0 && precedes(csn_stop, stop_in[slot]);"),
    98: ("srm_lane_merge.sv", "srm_lane_merge",
         "  assign range_wraps = last_beyond ? cum_in[13:12] == 2'b11 : csn_stop < cum_in[13:0];",
         "  assign range_wraps = last_beyond ? !(cum_in[13:12] == 2'b11) : csn_stop < cum_in[13:0];"),
}


def fail(message):
    sys.stderr.write("mutate.py: %s\n" % message)
    sys.exit(1)


def read(name):
    with open(os.path.join(ROOT, "rtl", name)) as handle:
        return handle.read().split("\n")


def rename(lines, module):
    pattern = re.compile(r"^(module\s+|\s*)(%s)\b" % module)
    renamed = [pattern.sub(r"\1\2_mutant", line) for line in lines]
    if renamed == lines:
        fail("found no declaration or instance of %s" % module)
    return renamed


def main():
    if len(sys.argv) != 3 or not sys.argv[1].isdigit() or int(sys.argv[1]) not in MUTANTS:
        fail("usage: mutate.py {%s} OUTDIR" % ",".join(str(number) for number in sorted(MUTANTS)))
    number = int(sys.argv[1])
    outdir = sys.argv[2]
    name, module, original, mutated = MUTANTS[number]

    # MUTATION
    lines = read(name)
    hits = [index for index, line in enumerate(lines) if line == original]
    if original is not None:
        if len(hits) != 1:
            fail("mutant %d: expected one line '%s' in rtl/%s, found %d" % (number, original.strip(), name, len(hits)))
        lines[hits[0]] = mutated

    # RENAMED COPIES
    os.makedirs(outdir, exist_ok=True)
    copies = {name: rename(lines, module)}
    if name != "srm_lane.sv":
        copies["srm_lane.sv"] = rename(rename(read("srm_lane.sv"), module), "srm_lane")
    for copy, text in copies.items():
        target = os.path.join(outdir, copy.replace(".sv", "_mutant.sv"))
        with open(target, "w") as handle:
            handle.write("\n".join(text))
        print(target)
    if original is None:
        print("mutant 0: an unchanged copy", file=sys.stderr)
    else:
        print("mutant %d: rtl/%s:%d: %s" % (number, name, hits[0] + 1, mutated.strip()), file=sys.stderr)


if __name__ == "__main__":
    main()
