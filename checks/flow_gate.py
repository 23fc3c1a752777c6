#!/usr/bin/env python3
"""Hold a flow stage's results to zero violations, except rows in the pending list."""
import argparse
import json
import re
import sys


def pending_keys(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            keys[key] = reason.strip()
    return keys


def slack(report, kind):
    pattern = re.compile(rf"^{kind} worst slack: worst slack (max|min) (-?[0-9.]+)")
    with open(report) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                return float(found.group(2))
    raise ValueError(f"{report}: no '{kind} worst slack' line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", required=True, help="prefix of the own pending keys, such as ixf_tile_routed")
    parser.add_argument("--timing", required=True, help="the stage's timing report")
    parser.add_argument("--route-json", help="the router's metrics, for the violation count")
    args = parser.parse_args()

    try:
        pending = pending_keys(args.pending)
        figures = {
            "setup": slack(args.timing, "setup"),
            "hold": slack(args.timing, "hold"),
        }
        if args.route_json:
            with open(args.route_json) as handle:
                metrics = json.load(handle)
            figures["drc"] = -float(metrics["detailedroute__route__drc_errors"])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL unreadable: {error}")
        return 1

    failed = 0
    for name, value in figures.items():
        key = f"{args.key}_{name}"
        shown = f"{-value:.0f} violations" if name == "drc" else f"{value:+.3f} ns"
        if value < 0 and key not in pending:
            print(f"FAIL {key}: {shown}, not listed in {args.pending}")
            failed += 1
        elif value < 0:
            print(f"OPEN {key}: {shown} ({pending[key]})")
        elif key in pending:
            print(f"FAIL {key}: {shown} now passes, so its pending row must go")
            failed += 1
        else:
            print(f"PASS {key}: {shown}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
