#!/usr/bin/env python3
"""Flow slack against sign-off slack, endpoint by endpoint"""

import argparse
import sys

GROUPS = ("egress", "bist", "register", "core")
WORST_COUNT = 20
LIMIT = 0.03


class TableError(Exception):
    pass


def read_slacks(path, side):
    """Return {endpoint: (slack, group or None)} of one side, and the references."""
    slacks = {}
    references = {}
    ended = False
    try:
        stream = open(path)
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise TableError(f"{path}:{number}: line after the end line")
            if kind == "end":
                ended = True
            elif kind == "slack":
                # Sign-off lines carry whether the end is a port, flow lines carry the group
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise TableError(f"{path}:{number}: slack line does not parse")
                group = fields[3] if fields[3] in GROUPS else None
                if group is None and fields[3] not in ("0", "1"):
                    raise TableError(f"{path}:{number}: unknown group {fields[3]}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise TableError(f"{path}:{number}: slack {fields[4]} is not a number")
                if fields[1] != side:
                    continue
                endpoint = fields[5]
                if endpoint not in slacks or slack < slacks[endpoint][0]:
                    slacks[endpoint] = (slack, group)
            elif kind == "reference":
                if len(fields) != 4:
                    raise TableError(f"{path}:{number}: reference line does not parse")
                references[fields[1]] = (fields[2], fields[3])
    if not ended:
        raise TableError(f"{path}: no end line, the file is cut short")
    if not slacks:
        raise TableError(f"{path}: no {side} slack")
    return slacks, references


def compare(mode, corner, check, side, signoff_path, flow_path):
    """Print the table of one check and return its rows' differences."""
    signoff, signoff_references = read_slacks(signoff_path, side)
    flow, flow_references = read_slacks(flow_path, side)

    # Check both sides for the same endpoints
    missing_flow = sorted(set(signoff) - set(flow))
    missing_signoff = sorted(set(flow) - set(signoff))
    for name, missing in (("flow", missing_flow), ("sign-off", missing_signoff)):
        if missing:
            raise TableError(f"{mode} {corner} {check}: {len(missing)} endpoints missing on the {name} side, "
                             f"first {missing[0]}")

    # Pick the worst endpoints and the worst of each group by the sign-off
    ranked = sorted(signoff, key=lambda endpoint: (signoff[endpoint][0], endpoint))
    chosen = ranked[:WORST_COUNT]
    for group in GROUPS:
        members = [endpoint for endpoint in ranked if flow[endpoint][1] == group]
        if members and members[0] not in chosen:
            chosen.append(members[0])

    print(f"\n{mode} {check} at the {corner} corner, slack in ns")
    for clock in sorted(set(signoff_references) | set(flow_references)):
        pin, latency = signoff_references.get(clock, ("-", "-"))
        flow_pin, flow_latency = flow_references.get(clock, ("-", "-"))
        print(f"  {clock} budgets from: sign-off {pin} at {latency}, flow {flow_pin} at {flow_latency}")
    print(f"  {'endpoint':<58} {'group':<9} {'sign-off':>9} {'flow':>9} {'diff':>7}")
    differences = []
    for endpoint in chosen:
        slack = signoff[endpoint][0]
        flow_slack, group = flow[endpoint]
        difference = flow_slack - slack
        differences.append(difference)
        print(f"  {endpoint:<58} {group:<9} {slack:9.3f} {flow_slack:9.3f} {difference:+7.3f}")

    # Sum up every endpoint of the check
    everything = [flow[endpoint][0] - signoff[endpoint][0] for endpoint in signoff]
    worst = max(everything, key=abs)
    print(f"  listed: {len(chosen)}, worst difference {max(differences, key=abs):+.3f}, "
          f"{sum(abs(value) > LIMIT for value in differences)} over {LIMIT}; "
          f"all {len(everything)} endpoints: worst difference {worst:+.3f}, "
          f"{sum(abs(value) > LIMIT for value in everything)} over {LIMIT}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", nargs=5, action="append", required=True,
                        metavar=("MODE", "SIGNOFF_SLOW", "FLOW_SLOW", "SIGNOFF_FAST", "FLOW_FAST"),
                        help="a mode's sign-off sta.tsv and flow endpoint file at the slow and the fast corner")
    parser.add_argument("--limit", type=float,
                        help="fail when a listed endpoint differs by more than this, in ns")
    arguments = parser.parse_args()

    differences = []
    try:
        for mode, signoff_slow, flow_slow, signoff_fast, flow_fast in arguments.mode:
            differences += compare(mode, "slow", "setup", "max", signoff_slow, flow_slow)
            differences += compare(mode, "fast", "hold", "min", signoff_fast, flow_fast)
    except TableError as error:
        print(f"correlation: {error}", file=sys.stderr)
        return 1

    # Judge the listed endpoints
    worst = max(differences, key=abs)
    limit = LIMIT if arguments.limit is None else arguments.limit
    over = sum(abs(value) > limit for value in differences)
    print(f"\ncorrelation: {len(differences)} listed endpoints, worst difference {worst:+.3f} ns, "
          f"{over} over {limit} ns")
    if arguments.limit is not None and over:
        print(f"correlation: {over} listed endpoints differ by more than {arguments.limit} ns", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
