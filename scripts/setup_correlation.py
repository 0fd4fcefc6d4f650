#!/usr/bin/env python3
"""Compare the flow's setup slack of a routed layout with the sign-off's."""

import argparse
import re
import sys


def signoff_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[:3] == ["slack", "max", "setup"]:
                endpoint = fields[5]
                slacks[endpoint] = min(float(fields[4]), slacks.get(endpoint, float("inf")))
    return slacks


def flow_slacks(path):
    slacks = {}
    pattern = re.compile(r"^(\S+)\s.*\s(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                endpoint = match.group(1)
                slacks[endpoint] = min(float(match.group(4)), slacks.get(endpoint, float("inf")))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_tsv", help="the sign-off's sta.tsv of the slow corner")
    parser.add_argument("flow_report", help="correlation_setup_slow.txt of scripts/setup_correlation.tcl")
    parser.add_argument("--window", type=float, default=0.6, help="sign-off slack below which endpoints count (ns)")
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff_tsv)
    flow = flow_slacks(args.flow_report)
    if not signoff or not flow:
        sys.exit(f"setup correlation: {len(signoff)} sign-off and {len(flow)} flow endpoints read")
    missing = [endpoint for endpoint in signoff if endpoint not in flow]
    if missing:
        sys.exit(f"setup correlation: {len(missing)} sign-off endpoints not in the flow's report, such as {missing[0]}")

    near = [endpoint for endpoint in signoff if signoff[endpoint] < args.window]
    if not near:
        sys.exit(f"setup correlation: no endpoint within {args.window} ns at sign-off")
    over = max(near, key=lambda endpoint: flow[endpoint] - signoff[endpoint])
    under = min(near, key=lambda endpoint: flow[endpoint] - signoff[endpoint])
    print(f"setup correlation: {len(near)} endpoints within {args.window} ns at sign-off, of {len(signoff)}")
    print(f"setup correlation: flow over sign-off by at most {flow[over] - signoff[over]:.4f} ns ({over})")
    print(f"setup correlation: flow under sign-off by at most {signoff[under] - flow[under]:.4f} ns ({under})")
    worst = min(signoff, key=signoff.get)
    print(f"setup correlation: worst endpoint {worst}: sign-off {signoff[worst]:.4f} ns, flow {flow[worst]:.4f} ns")


if __name__ == "__main__":
    main()
