#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import Counter
from pathlib import Path

# The chain tracer of the scan shift check serves here too, so both read the chains alike.
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff"))
from scan_shift import CheckError, Graph, SCAN_FLOP, clock_root, read_cell_pins, read_netlist, trace_chains  # noqa: E402

FIELDS = ["chain", "clock", "falling_edge_flops", "scan_in", "scan_out", "length", "first", "last"]


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist, traced from scan_in to scan_out")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="alfonsino")
    parser.add_argument("--cells", nargs="+", required=True, help="cell model files, for pin directions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    try:
        graph = Graph(read_netlist(args.netlist, args.top), read_cell_pins(args.cells))
        members = trace_chains(graph, args.chains, "scan_in", "scan_out")
        memo = {}
        rows = []
        for chain, order in members.items():
            if not order:
                raise CheckError(f"chain {chain} holds no flop")
            roots = Counter()
            falling = 0
            for flop in order:
                root, inversions = clock_root(graph, flop, "CLK", memo)
                roots[root] += 1
                falling += inversions % 2
            if len(roots) != 1:
                raise CheckError(f"chain {chain} mixes clocks: {dict(roots)}")
            rows.append({"chain": chain, "clock": next(iter(roots)), "falling_edge_flops": falling,
                         "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]", "length": len(order),
                         "first": order[0], "last": order[-1]})
        chained = {flop for order in members.values() for flop in order}
        loose = [name for name, (cell, _) in graph.netlist.instances.items()
                 if SCAN_FLOP.fullmatch(cell) and name not in chained]
        if loose:
            raise CheckError(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    except (CheckError, OSError) as error:
        print(f"scan chains: error: {error}")
        return 1

    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"scan chain {row['chain']}: {row['clock']}, {row['length']} flops "
              f"({row['falling_edge_flops']} on the falling edge), {row['first']} to {row['last']}")
    print(f"scan chains: {len(rows)} chains, {len(chained)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
