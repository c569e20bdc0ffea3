#!/usr/bin/env python3
"""Fails when the flow constraints leave any endpoint's setup or hold check looser than a mode does."""
import argparse
import csv
import sys


def read_table(path):
    slacks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name = (row["endpoint"], row["check"])
            slack = float(row["slack_ps"])
            if name not in slacks or slack < slacks[name][0]:
                slacks[name] = (slack, row["clock"])
    if not slacks:
        raise SystemExit(f"{path}: no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoint table of the flow constraints")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ps, for rounding")
    parser.add_argument("--list", type=int, default=10, help="looser endpoints printed for each mode")
    parser.add_argument("modes", nargs="+", help="NAME=TABLE for each mode's endpoint table")
    args = parser.parse_args()

    flow = read_table(args.flow)
    for check in sorted({c for _, c in flow}):
        worst = min(s for (_, c), (s, _) in flow.items() if c == check)
        print(f"flow {check}: {sum(1 for _, c in flow if c == check)} endpoints, worst slack {worst:.1f} ps")
    failed = False
    for entry in args.modes:
        name, path = entry.split("=", 1)
        mode = read_table(path)
        looser = []
        for endpoint, (slack, clock) in sorted(mode.items()):
            if endpoint not in flow:
                looser.append((float("inf"), endpoint, slack, None, clock, ""))
                continue
            flow_slack, flow_clock = flow[endpoint]
            if flow_slack > slack + args.tolerance:
                looser.append((flow_slack - slack, endpoint, slack, flow_slack, clock, flow_clock))
        for check in sorted({c for _, c in mode}):
            margins = [flow[e][0] - s for e, (s, _) in mode.items() if e[1] == check and e in flow]
            count = sum(1 for e in mode if e[1] == check)
            misses = sum(1 for entry in looser if entry[1][1] == check)
            spread = f"{min(-m for m in margins):.1f} to {max(-m for m in margins):.1f} ps" if margins else "no endpoint in common"
            print(f"{name} {check}: {count} endpoints timed, {misses} looser in the flow constraints, "
                  f"flow slack below the mode's by {spread}")
        for gap, (endpoint, check), slack, flow_slack, clock, flow_clock in sorted(looser, reverse=True)[: args.list]:
            shown = "untimed" if flow_slack is None else f"{flow_slack:.1f} ps ({flow_clock})"
            print(f"  {endpoint} {check}: {name} {slack:.1f} ps ({clock}), flow {shown}")
        failed = failed or bool(looser)
    print("FAIL: the flow constraints are looser than a mode" if failed else
          "PASS: the flow constraints are at least as strict as every mode at every endpoint")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
