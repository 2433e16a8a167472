#!/usr/bin/env python3
# Usage: ungate.py CELL IN.il OUT.il
#
# Turns every flip-flop clocked through a clock gate of type CELL into a flip-flop with an enable on the
# gate's own clock, and removes the gates. The prover steps every register on each time step and ignores
# clock nets, so a gated register would otherwise load in every cycle. The gate's latch holds the enable
# over the high phase, so the register loads at a rising edge exactly when enable or scan enable was high
# before it. A gated clock that reaches anything but a flip-flop's clock pin stops the run.

import re
import sys


def fail(message):
    sys.stderr.write("ungate.py: %s\n" % message)
    sys.exit(1)


def parse_cells(lines):
    """Cells of one module as (first line, last line, type, name, {port: signal})."""
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell (\S+) (\S+)$", lines[index])
        if match:
            ports = {}
            end = index + 1
            while lines[end].strip() != "end":
                connect = re.match(r"\s*connect \\(\S+) (.+)$", lines[end])
                if connect:
                    ports[connect.group(1)] = connect.group(2).strip()
                end += 1
            cells.append((index, end, match.group(1), match.group(2), ports))
            index = end
        index += 1
    return cells


def ungate_module(lines, gate_type):
    cells = parse_cells(lines)
    gates = {cell[4]["GCLK"]: cell for cell in cells if cell[2] == gate_type}
    if not gates:
        return lines, 0

    # Gated clocks and their aliases may reach flip-flop clock pins and nothing else
    for line in lines:
        alias = re.match(r"\s*connect (\S+) (\S+)$", line)
        if alias and alias.group(2) in gates and alias.group(1) not in gates:
            gates[alias.group(1)] = gates[alias.group(2)]
    for first, last, kind, name, ports in cells:
        for port, signal in ports.items():
            words = set(re.findall(r"\\\S+", signal))
            if kind == gate_type or (kind == "$dff" and port == "CLK" and signal in gates):
                continue
            if words & set(gates):
                fail("gated clock %s reaches %s %s pin %s" % (" ".join(words & set(gates)), kind, name, port))

    replaced = {}
    wires = []
    added = []
    canonical = sorted(clock for clock, gate in gates.items() if gate[4]["GCLK"] == clock)
    for number, clock in enumerate(canonical):
        enable = "$ungate$enable$%d" % number
        ports = gates[clock][4]
        wires.append("  wire %s" % enable)
        added += ["  cell $or $ungate$or$%d" % number,
                  "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                  "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  "    connect \\A %s" % ports["ENA"], "    connect \\B %s" % ports["SE"],
                  "    connect \\Y %s" % enable, "  end"]
        replaced[clock] = (ports["CLK"], enable)
    for clock, gate in gates.items():
        replaced[clock] = replaced[gate[4]["GCLK"]]

    # REWRITE
    drop = set()
    for first, last, kind, name, ports in cells:
        if kind == gate_type:
            drop.update(range(first, last + 1))
            while first > 0 and lines[first - 1].strip().startswith("attribute "):
                first -= 1
                drop.add(first)
        elif kind == "$dff" and ports.get("CLK") in replaced:
            clock, enable = replaced[ports["CLK"]]
            lines[first] = lines[first].replace("cell $dff ", "cell $dffe ", 1)
            for index in range(first + 1, last):
                if re.match(r"\s*connect \\CLK ", lines[index]):
                    lines[index] = "    connect \\CLK %s\n    connect \\EN %s" % (clock, enable)
                elif re.match(r"\s*parameter \\CLK_POLARITY ", lines[index]):
                    lines[index] += "\n    parameter \\EN_POLARITY 1"
    kept = [line for index, line in enumerate(lines) if index not in drop]
    end = max(index for index, line in enumerate(kept) if line.strip() == "end")
    return kept[:1] + wires + kept[1:end] + added + kept[end:], len(canonical)


def main():
    if len(sys.argv) != 4:
        fail("usage: ungate.py CELL IN.il OUT.il")
    gate_type = "\\" + sys.argv[1]
    with open(sys.argv[2]) as handle:
        lines = handle.read().split("\n")

    # MODULES
    output = []
    module = None
    total = 0
    for line in lines:
        if module is None:
            if line.startswith("module "):
                module = [line]
            else:
                output.append(line)
        else:
            module.append(line)
            if line == "end":
                body, count = ungate_module(module, gate_type)
                output += body
                total += count
                module = None
    if total == 0:
        fail("no %s found in %s" % (sys.argv[1], sys.argv[2]))

    # Every register left must share one clock
    clocks = set(re.findall(r"cell \$dffe? \S+\n(?:    [^\n]*\n)*?    connect \\CLK (\S+)", "\n".join(output)))
    if len(clocks) != 1:
        fail("registers on %d clocks after ungating: %s" % (len(clocks), ", ".join(sorted(clocks))))
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(output))
    print("ungate.py: %d clock gates turned into enables, registers on %s" % (total, clocks.pop()))


if __name__ == "__main__":
    main()
