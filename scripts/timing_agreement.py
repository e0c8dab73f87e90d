#!/usr/bin/env python3
"""How the flow's final timing agrees with sign-off's.

For each mode, and for SS and FF (the corners that the flow loads), takes sign-off's worst 100 setup
and worst 100 hold endpoints from a whole sign-off run (timing/MODE/CORNER/sta.tsv), times the same
endpoints in the flow's own way on the routed database (scripts/timing_agreement.tcl: both corners
in one session, the platform's extraction) and prints, per mode, corner and check, how far the
flow's slack stands above sign-off's: the largest and the mean difference, and the endpoint with the
largest. A positive difference means the flow saw more slack than sign-off. Paths from input
ports and to output ports are listed apart from those between registers: port delays count from
a reference pin that each session chooses for itself, and the flow's two-corner session mixes the
forwarded clocks' latencies.

    scripts/timing_agreement.py --odb 6_final.odb --signoff build/signoff-full --work DIR [--count 100] [--reuse]

Fails when a report is missing, an endpoint cannot be timed, or a line cannot be read.
"""
import argparse
import os
import statistics
import subprocess
import sys

CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"timing-agreement: FAIL: {message}")
    sys.exit(1)


def signoff_worst(path, count):
    """Worst COUNT endpoints of each check in a sign-off sta.tsv, as {check: [(endpoint, slack_ps)]}."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    rows = {"max": [], "min": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in rows:
                fail(f"unread slack line in {path}: {line.strip()}")
            check, kind, endpoint = fields[1], fields[2], fields[5]
            if kind not in ("setup", "hold", "output setup", "output hold", "recovery", "removal"):
                fail(f"unknown check {kind} in {path}")
            rows[check].append((endpoint, float(fields[4]) * 1000.0, fields[6]))
    result = {}
    for check, found in rows.items():
        if not found:
            fail(f"no {CHECKS[check]} endpoints in {path}")
        # An endpoint can appear once per path group; keep its worst slack
        worst = {}
        for endpoint, slack, start in found:
            if endpoint not in worst or slack < worst[endpoint][0]:
                worst[endpoint] = (slack, start)
        ranked = sorted(worst.items(), key=lambda item: item[1][0])[:count]
        result[check] = [(endpoint, slack, start) for endpoint, (slack, start) in ranked]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff", required=True, help="the folder of a whole sign-off run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--reuse", action="store_true", help="read the flow's timing of an earlier call again")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    lines = []
    for mode in ("func", "shift"):
        worst = {}
        endpoints = os.path.join(args.work, f"{mode}_endpoints.txt")
        with open(endpoints, "w") as handle:
            for corner, flow_corner in CORNERS.items():
                worst[corner] = signoff_worst(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"), args.count)
                for check, rows in worst[corner].items():
                    for endpoint, _, _ in rows:
                        handle.write(f"{flow_corner} {check} {{{endpoint}}}\n")
        out = os.path.join(args.work, f"{mode}_flow.txt")
        log = os.path.join(args.work, f"{mode}.log")
        if not (args.reuse and os.path.exists(out) and os.path.getmtime(out) > os.path.getmtime(endpoints) - 1e9
                and os.path.getmtime(out) > os.path.getmtime(args.odb)):
            if os.path.exists(out):
                os.remove(out)
            env = dict(os.environ, ODB=args.odb, MODE=mode, ENDPOINTS=endpoints, OUT=out)
            with open(log, "w") as handle:
                run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                      os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing_agreement.tcl")],
                                     stdout=handle, stderr=subprocess.STDOUT, env=env)
            if run.returncode != 0 or not os.path.exists(out):
                fail(f"the flow's timing of mode {mode} failed, see {log}")
        flow = {}
        with open(out) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) != 4:
                    fail(f"unread line in {out}: {line.strip()}")
                corner, check, endpoint, slack = parts
                endpoint = endpoint.strip("{}")
                if slack == "missing":
                    fail(f"{endpoint} is not in the flow's database")
                flow[(corner, check, endpoint)] = None if slack == "none" else float(slack)
        for corner, flow_corner in CORNERS.items():
            for check in ("max", "min"):
                groups = (("register to register", lambda e, s: "/" in e and "/" in s),
                          ("input port to register", lambda e, s: "/" in e and "/" not in s),
                          ("to output port", lambda e, s: "/" not in e))
                for group, keep in groups:
                    deltas = []
                    pathless = []
                    for endpoint, slack, start in worst[corner][check]:
                        if not keep(endpoint, start):
                            continue
                        key = (flow_corner, check, endpoint)
                        if key not in flow:
                            fail(f"{endpoint} was not timed by the flow")
                        if flow[key] is None:
                            pathless.append(endpoint)
                        else:
                            deltas.append((flow[key] - slack, endpoint, slack, flow[key]))
                    if pathless:
                        lines.append(f"{mode:6} {corner:3} {CHECKS[check]:6} {group:22} {len(pathless):4} "
                                     f"with no path in the flow's session, such as {pathless[0]}")
                    if not deltas:
                        continue
                    largest = max(deltas)
                    lines.append(f"{mode:6} {corner:3} {CHECKS[check]:6} {group:22} {len(deltas):4} "
                                 f"{largest[0]:+8.1f} {statistics.mean(d[0] for d in deltas):+8.1f} "
                                 f"{min(d[0] for d in deltas):+8.1f}  {largest[1]} "
                                 f"(sign-off {largest[2]:.1f}, flow {largest[3]:.1f})")
    header = (f"{'mode':6} {'cor':3} {'check':6} {'paths':22} {'n':>4} {'max':>8} {'mean':>8} {'min':>8}  "
              "endpoint of the largest difference (flow slack minus sign-off slack, ps)")
    report = os.path.join(args.work, "timing_agreement.txt")
    with open(report, "w") as handle:
        handle.write(f"# Generated by scripts/timing_agreement.py from {args.odb} and {args.signoff}\n")
        handle.write(header + "\n")
        handle.write("\n".join(lines) + "\n")
    print(header)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
