#!/usr/bin/env python3
import argparse
import re
import sys

WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


# NETS SECTION
# Each statement with its place in the text, so that the others are copied byte for byte
def net_statements(text, path):
    match = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no NETS section")
    statements = {}
    offset = match.start(2)
    for chunk in match.group(2).split(";")[:-1]:
        words = chunk.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"{path}: a NETS statement that does not start with '- name': {chunk.strip()[:60]}")
        if words[1] in statements:
            raise ValueError(f"{path}: net {words[1]} twice")
        statements[words[1]] = (offset, offset + len(chunk), chunk)
        offset += len(chunk) + 1
    if match.group(2).split(";")[-1].strip():
        raise ValueError(f"{path}: NETS ends without ';'")
    if len(statements) != int(match.group(1)):
        raise ValueError(f"{path}: NETS declares {match.group(1)} nets and holds {len(statements)}")
    return statements


def header(chunk):
    wiring = WIRING.search(chunk)
    return chunk[:wiring.start()].split() if wiring else chunk.split()


def vias(text):
    match = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS\b", text, re.S | re.M)
    return match.group(1).split() if match else []


def main():
    parser = argparse.ArgumentParser(
        description="Copy the wiring of the nets that a scratch route gave wires into the patched DEF, which "
                    "lacked them, and change nothing else")
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("output")
    parser.add_argument("--report", help="file that gets the names of the spliced nets")
    args = parser.parse_args()

    try:
        with open(args.patched) as file:
            patched_text = file.read()
        with open(args.scratch) as file:
            scratch_text = file.read()
        patched = net_statements(patched_text, args.patched)
        scratch = net_statements(scratch_text, args.scratch)
    except (OSError, ValueError) as error:
        print(f"FAIL  splice: unreadable input ({error})")
        sys.exit(1)

    # The router adds no via of its own, so a new definition would be wiring that the splice cannot carry
    if vias(patched_text) != vias(scratch_text):
        print("FAIL  splice: the scratch DEF defines vias that the patched DEF lacks")
        sys.exit(1)

    spliced = []
    failures = []
    for name, (_, _, chunk) in scratch.items():
        if not WIRING.search(chunk):
            continue
        if name not in patched:
            failures.append(f"net {name} is not in the patched DEF")
        elif WIRING.search(patched[name][2]):
            failures.append(f"net {name} has wires in the patched DEF")
        elif header(chunk) != header(patched[name][2]):
            failures.append(f"net {name} has other connections or properties in the scratch DEF")
        else:
            spliced.append(name)
    unrouted = [name for name, (_, _, chunk) in patched.items()
                if not WIRING.search(chunk) and name not in spliced and header(chunk).count("(") > 1]
    for name in unrouted:
        failures.append(f"net {name} has no wires in either DEF")
    if failures:
        for failure in failures:
            print(f"FAIL  splice: {failure}")
        sys.exit(1)
    if not spliced:
        print("FAIL  splice: the scratch DEF routed no net")
        sys.exit(1)

    # SPLICE
    pieces = []
    position = 0
    for start, end, name in sorted((patched[name][0], patched[name][1], name) for name in spliced):
        pieces.append(patched_text[position:start])
        pieces.append(scratch[name][2])
        position = end
    pieces.append(patched_text[position:])
    output_text = "".join(pieces)

    # The output must hold the patched DEF's statements unchanged but for the spliced nets' wiring
    output = net_statements(output_text, args.output)
    changed = [name for name in patched if output[name][2] != patched[name][2]]
    outside = output_text[:min(start for start, _, _ in output.values())] + output_text[max(end for _, end, _ in output.values()):]
    before = patched_text[:min(start for start, _, _ in patched.values())] + patched_text[max(end for _, end, _ in patched.values()):]
    if sorted(changed) != sorted(spliced) or outside != before:
        print("FAIL  splice: the output differs from the patched DEF beyond the spliced nets")
        sys.exit(1)
    with open(args.output, "w") as file:
        file.write(output_text)
    if args.report:
        with open(args.report, "w") as file:
            file.write("".join(f"{name}\n" for name in sorted(spliced)))
    print(f"PASS  splice: wiring of {len(spliced)} nets copied into {args.output}, every other statement as in {args.patched}")


if __name__ == "__main__":
    main()
