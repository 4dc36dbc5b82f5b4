#!/usr/bin/env python3
"""Print the scan chain table of the integration notes from the flow's chain orders.

Usage: chain_table.py SLICE_SCAN_CHAINS TOP_SCAN_CHAINS

Each input is a scan_chains.txt written beside a placed database: one line a flop, with the
chain's number, its clock, the flop's position (0 next to scan_in) and its instance name. The
slice's chains are printed as 8s+k, since each of the four slices uses scan bits 8s to 8s+7. A
chain of odd length inverts its data, because the scan flops have only an inverted output.
"""
import sys


def read_chains(path):
    chains = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                sys.exit(f"chain_table: {path}:{number}: not 'chain clock position name': {line.rstrip()}")
            chain, clock, position, name = int(fields[0]), fields[1], int(fields[2]), fields[3]
            entry = chains.setdefault(chain, {"clock": clock, "flops": {}})
            if entry["clock"] != clock:
                sys.exit(f"chain_table: {path}:{number}: chain {chain} has two clocks")
            if position in entry["flops"]:
                sys.exit(f"chain_table: {path}:{number}: chain {chain} has position {position} twice")
            entry["flops"][position] = name.replace("\\", "")
    if not chains:
        sys.exit(f"chain_table: {path}: no chain")
    for chain, entry in chains.items():
        if sorted(entry["flops"]) != list(range(len(entry["flops"]))):
            sys.exit(f"chain_table: {path}: chain {chain} has a gap in its positions")
    return chains


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rows = []
    for path, label in ((sys.argv[1], lambda c: f"8s+{c}"), (sys.argv[2], str)):
        for chain, entry in sorted(read_chains(path).items()):
            flops = entry["flops"]
            clock = "``clk``" if entry["clock"] == "clk" else entry["clock"]
            rows.append((label(chain), clock, f"{len(flops):,}", "yes" if len(flops) % 2 else "no",
                         f"``{flops[0]}``", f"``{flops[len(flops) - 1]}``"))
    heads = ("Chain", "Clock", "Flops", "Inverts", "First flop", "Last flop")
    widths = [max(len(row[i]) for row in rows + [heads]) for i in range(len(heads))]
    widths = [max(w, m) for w, m in zip(widths, (7, 10, 5, 8, 67, 67))]
    rule = "  ".join("=" * w for w in widths)
    def line(row):
        return "  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip()
    print(rule)
    print(line(heads))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


if __name__ == "__main__":
    main()
