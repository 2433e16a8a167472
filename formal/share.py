#!/usr/bin/env python3
# Usage: share.py GOLD GATE KEPT IN.il OUT.il
#
# In a flat module holding two copies of a design under the instance prefixes GOLD and GATE, every register
# of GATE whose name matches one of GOLD and whose names are not listed in KEPT (comma separated, names below
# the prefix) is removed, and GOLD's register drives its outputs instead. A register pair under the same
# state then gives the solver one copy of the logic that reads it, so identical logic folds together. The
# claim that the pair would have stayed equal is kept: each such register gets an assertion, one cycle
# later, that both copies computed the same next value. Registers in KEPT stay in both copies, for
# relations that the checker states itself.

import re
import sys


def fail(message):
    sys.stderr.write("share.py: %s\n" % message)
    sys.exit(1)


def cell_blocks(lines):
    blocks = []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell (\S+) (\S+)$", lines[index])
        if match:
            end = index
            while lines[end].strip() != "end":
                end += 1
            ports = {}
            params = {}
            for line in lines[index + 1:end]:
                connect = re.match(r"\s*connect \\(\S+) (.+)$", line)
                param = re.match(r"\s*parameter \\(\S+) (.+)$", line)
                if connect:
                    ports[connect.group(1)] = connect.group(2).strip()
                if param:
                    params[param.group(1)] = param.group(2).strip()
            blocks.append((index, end, match.group(1), match.group(2), ports, params))
            index = end
        index += 1
    return blocks


def names(signal):
    return re.findall(r"\\([^\s\[\]{}]+)", signal)


def main():
    if len(sys.argv) != 6:
        fail("usage: share.py GOLD GATE KEPT IN.il OUT.il")
    gold, gate = sys.argv[1] + ".", sys.argv[2] + "."
    kept = set(name for name in sys.argv[3].split(",") if name)
    with open(sys.argv[4]) as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith("module ")]
    ends = [index for index, line in enumerate(lines) if line == "end"]
    holding = [start for start in starts
               if any("\\" + gold in line for line in lines[start:min(end for end in ends if end > start)])]
    if len(holding) != 1:
        fail("expected one flat module holding %s, found %d" % (sys.argv[1], len(holding)))
    start = holding[0]
    stop = min(end for end in ends if end > start)

    # REGISTER PAIRS
    blocks = [(first + start, last + start) + tuple(rest)
              for first, last, *rest in [tuple(block) for block in cell_blocks(lines[start:stop + 1])]]
    registers = [block for block in blocks if block[2] in ("$dff", "$dffe")]
    by_output = {block[4]["Q"]: block for block in registers}
    pairs = []
    seen_kept = set()
    for block in registers:
        output = block[4]["Q"]
        register_names = names(output)
        if not register_names or not all(name.startswith(gate) for name in register_names):
            continue
        local = [name[len(gate):] for name in register_names]
        if any(name in kept for name in local):
            seen_kept.update(name for name in local if name in kept)
            continue
        partner = by_output.get(output.replace("\\" + gate, "\\" + gold))
        if partner is None:
            fail("no register of %s drives %s" % (sys.argv[1], output.replace("\\" + gate, "\\" + gold)))
        pairs.append((partner, block))
    if kept - seen_kept:
        fail("registers in the kept list not found: %s" % ", ".join(sorted(kept - seen_kept)))
    if not pairs:
        fail("no register pairs to share")

    # REWRITE
    drop = set()
    wires = []
    added = []

    def next_value(block, tag):
        ports, params = block[4], block[5]
        if block[2] == "$dff":
            return ports["D"]
        name = "$share$next$%s" % tag
        wires.append("  wire width %s %s" % (params["WIDTH"], name))
        added.extend(["  cell $mux $share$mux$%s" % tag, "    parameter \\WIDTH %s" % params["WIDTH"],
                      "    connect \\A %s" % (ports["Q"] if params.get("EN_POLARITY", "1") == "1" else ports["D"]),
                      "    connect \\B %s" % (ports["D"] if params.get("EN_POLARITY", "1") == "1" else ports["Q"]),
                      "    connect \\S %s" % ports["EN"], "    connect \\Y %s" % name, "  end"])
        return name

    for number, (partner, block) in enumerate(pairs):
        drop.update(range(block[0], block[1] + 1))
        width = partner[5]["WIDTH"]
        label = "%d_%s" % (number, names(block[4]["Q"])[0][len(gate):].replace(".", "_"))
        gold_next = next_value(partner, "gold_" + label)
        gate_next = next_value((block[0], block[1], block[2], block[3],
                                dict(block[4], Q=partner[4]["Q"]), block[5]), "gate_" + label)
        equal = "\\share_equal.%s" % label
        held = "\\share_held.%s" % label
        wires += ["  wire %s" % equal, "  wire %s" % held]
        added += ["  connect %s %s" % (block[4]["Q"], partner[4]["Q"]),
                  "  cell $eq $share$eq$%s" % label,
                  "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH %s" % width,
                  "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH %s" % width, "    parameter \\Y_WIDTH 1",
                  "    connect \\A %s" % gold_next, "    connect \\B %s" % gate_next,
                  "    connect \\Y %s" % equal, "  end",
                  "  cell $dff $share$dff$%s" % label,
                  "    parameter \\CLK_POLARITY 1", "    parameter \\WIDTH 1",
                  "    connect \\CLK %s" % partner[4]["CLK"], "    connect \\D %s" % equal,
                  "    connect \\Q %s" % held, "  end",
                  "  cell $assert $share$assert$%s" % label,
                  "    connect \\A %s" % held, "    connect \\EN 1'1", "  end"]

    output = (lines[:start + 1] + wires + [line for index, line in enumerate(lines[start + 1:stop], start + 1)
                                          if index not in drop] + added + lines[stop:])
    with open(sys.argv[5], "w") as handle:
        handle.write("\n".join(output))
    print("share.py: %d register pairs share their state, %d kept in both copies" % (len(pairs), len(seen_kept)))


if __name__ == "__main__":
    main()
