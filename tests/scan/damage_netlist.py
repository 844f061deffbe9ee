#!/usr/bin/env python3
import re
import sys


def instance_body(text, name):
    header = re.compile(r"^\s*SDFH\w+\s+(?:\\" + re.escape(name) + r"\s+|" + re.escape(name) + r"\s*)\(", re.M)
    match = header.search(text)
    if match is None:
        sys.exit(f"DAMAGE: no scan flop {name} in the netlist")
    end = text.index(");", match.end())
    return match.end(), end


def scan_input(text, name):
    start, end = instance_body(text, name)
    connection = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    return start + connection.start(1), start + connection.end(1)


def main():
    netlist_path, chain_path, output_path = sys.argv[1:]
    try:
        text = open(netlist_path).read()
        lines = open(chain_path).readlines()
    except OSError as error:
        sys.exit(f"DAMAGE: {error}")
    chains = {}
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and fields[0].isdigit():
            chains.setdefault(int(fields[0]), []).append(fields[3])
    if len(chains.get(2, [])) <= 110 or len(chains.get(9, [])) <= 40:
        sys.exit("DAMAGE: chain 2 or chain 9 is too short for the damage")

    # SWAPPED LINKS IN CHAIN 2
    first = scan_input(text, chains[2][100])
    second = scan_input(text, chains[2][110])
    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    edits = [(first, second_net), (second, first_net)]

    # BROKEN LINK IN CHAIN 9
    edits.append((scan_input(text, chains[9][40]), "1'b0"))

    for (start, end), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    open(output_path, "w").write(text)
    print("DAMAGE: chain 2 positions 100 and 110 swap SI, chain 9 position 40 has SI tied low")


if __name__ == "__main__":
    main()
