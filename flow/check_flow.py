#!/usr/bin/env python3
"""Hold a routed run's slack and router violations to zero, or to signoff/pending."""
import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+)$")
VIOLATIONS = re.compile(r"Number of violations = (\d+)")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summaries", nargs="+", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    misses = []

    for name in args.summaries:
        lines = Path(name).read_text().splitlines()
        if len(lines) != 1 or not SUMMARY.match(lines[0]):
            raise ValueError(f"{name}: no slack summary line")
        mode, stage, setup, _, hold = SUMMARY.match(lines[0]).groups()
        for kind, value in (("setup", float(setup)), ("hold", float(hold))):
            key = f"flow-{stage}-{kind}-{mode}"
            state = "listed" if key in listed else "open"
            if value < 0:
                misses.append((key, f"{value:.3f} ns", state))
            print(f"{'FAIL' if value < 0 else 'PASS'}  {key}: {value:.3f} ns")

    counts = VIOLATIONS.findall(Path(args.route_log).read_text())
    if not counts:
        raise ValueError(f"{args.route_log}: no router violation count")
    final = int(counts[-1])
    print(f"{'FAIL' if final else 'PASS'}  flow-route-drc: {final} violations")
    if final:
        misses.append(("flow-route-drc", f"{final} violations", "listed" if "flow-route-drc" in listed else "open"))

    unlisted = [miss for miss in misses if miss[2] == "open"]
    for key, figure, _ in unlisted:
        print(f"not in signoff/pending: {key} ({figure})")
    return 1 if unlisted else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot check: {error}")
        sys.exit(2)
