#!/usr/bin/env python3
"""Hold queue against a reset mutant of one of its registers, proved equal at the outputs or not."""

import argparse
import os
import re
import signal
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FORMAL = Path(__file__).resolve().parent
REPO = FORMAL.parent
SOURCE = REPO / "rtl" / "txs_hold_queue.sv"
SBY = FORMAL / "hold_queue_miter.sby"
MITER = FORMAL / "hold_queue_miter.sv"
TASKS = ["depth4", "depth6"]
CROSS_CHECKS = ["multiclock"]

# The surviving mutant: '!rst_n' stuck at 0 in the logic of one register of this block
CONDITION = "!rst_n || state[DOWN]"
MUTATED = "state[DOWN]"
RESET = f"if ({CONDITION}) begin"

# An undecided proof fails. sby stops at its own timeout of 600 s; this one catches a hang.
TIMEOUT = 660

# Inputs shown for a counterexample
SHOWN = ["rst_n", "port_enable", "link_up", "lane_rst_n", "slot_load", "slot_kind", "ack_valid",
         "ack_good", "ack_seq", "credit_valid", "sync_sent", "header_sent", "header_sent_seq",
         "payload_busy", "payload_seq", "scan_en"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def mutate(text, register):
    lines = text.splitlines()

    # Module name
    names = [i for i, line in enumerate(lines) if line == "module txs_hold_queue"]
    if len(names) != 1:
        fail(f"{SOURCE.name}: expected one 'module txs_hold_queue' line, found {len(names)}")
    lines[names[0]] = "module txs_hold_queue_mutant"

    # Reset block
    found = [i for i, line in enumerate(lines) if line.strip() == RESET]
    if len(found) != 1:
        fail(f"{SOURCE.name}: expected one '{RESET}', found {len(found)}")
    start = found[0]
    indent = lines[start][: len(lines[start]) - len(lines[start].lstrip())]
    middle = lines.index(indent + "end else begin", start)
    close = lines.index(indent + "end", middle)

    assignment = re.compile(r"^\s*(\w+)\s*<=")
    reset_targets = [m.group(1) for m in map(assignment.match, lines[start + 1:middle]) if m]
    if register not in reset_targets:
        fail(f"{register} is not reset at {SOURCE.name}:{start + 1}; "
             f"choose one of {', '.join(reset_targets)}")

    # Normal update of the one register
    # We keep the branch's control lines and drop the other registers' assignments, and hold the
    # register first, since the normal update assigns it only under its own conditions.
    update = [line for line in lines[middle + 1:close]
              if not (assignment.match(line) and assignment.match(line).group(1) != register)]

    # The register takes its normal update where only the stuck term would have reset it
    override = [f"{indent}if (({CONDITION}) && !({MUTATED})) begin",
                f"{indent}  {register} <= {register};",
                *update,
                f"{indent}end"]
    lines[close + 1:close + 1] = override

    header = f"// Generated from rtl/{SOURCE.name}: '!rst_n' stuck at 0 in the logic of {register}"
    return "\n".join([header, *lines]) + "\n", start + 1


def prove(task, workdir, env):
    began = time.monotonic()
    run = subprocess.Popen(["sby", "-f", "-d", str(workdir), str(SBY), task], env=env,
                           cwd=FORMAL, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                           text=True, start_new_session=True)
    try:
        log, _ = run.communicate(timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGTERM)
        log, _ = run.communicate()
        return "TIMEOUT", log, time.monotonic() - began

    status_file = workdir / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if run.returncode != 0 and status == "PASS":
        status = "ERROR"

    # A counterexample whose trace could not be written still fails the check
    if status == "ERROR" and "returned FAIL" in log:
        status = "FAIL"
    return status, log, time.monotonic() - began


def read_vcd(path):
    codes = {}
    values = {}
    scope = []
    time_step = 0
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope:
            codes.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            time_step = int(words[0][1:])
        elif words[0][0] in "01xz" and words[0][1:] in codes:
            for name in codes[words[0][1:]]:
                values.setdefault(name, {})[time_step] = words[0][0]
        elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
            for name in codes[words[1]]:
                values.setdefault(name, {})[time_step] = words[0][1:]
    return values


def steps(trace, shown, last):
    values = read_vcd(trace)
    shown = [name for name in shown if name in values]

    # Values at every rising edge of clk, held between changes
    times = sorted({t for changes in values.values() for t in changes})
    table = {name: [] for name in shown + ["clk"]}
    for name in table:
        value = "x"
        for t in times:
            value = values[name].get(t, value)
            table[name].append(value)
    edges = [index for index, value in enumerate(table["clk"]) if value == "1"][:last + 1]

    def number(bits):
        return str(int(bits, 2)) if set(bits) <= {"0", "1"} else bits

    rows = ["  step " + " ".join(shown)]
    for step, index in enumerate(edges):
        cells = [number(table[name][index]).rjust(len(name)) for name in shown]
        rows.append(f"  {step:4d} " + " ".join(cells))
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--register", default="head",
                        help="register of the reset block whose '!rst_n' term sticks at 0 (head)")
    parser.add_argument("--task", choices=TASKS + CROSS_CHECKS, action="append",
                        help="sby task, repeatable (depth4 and depth6; multiclock is the slow "
                             "cross-check of the clock-gate model)")
    parser.add_argument("--work", type=Path, help="work folder, kept (a new temporary folder)")
    args = parser.parse_args()

    work = args.work or Path(tempfile.mkdtemp(prefix="txs-hold-queue-equiv-"))
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()

    # Mutant
    mutant, line = mutate(SOURCE.read_text(), args.register)
    mutant_file = work / f"txs_hold_queue_{args.register}.sv"
    mutant_file.write_text(mutant)
    print(f"mutant: rtl/{SOURCE.name}:{line} '!rst_n' stuck at 0 in the logic of {args.register}")
    print(f"work: {work}")

    # Proofs, two at a time
    env = dict(os.environ, HOLD_QUEUE_MUTANT=str(mutant_file))
    tasks = args.task or TASKS
    workdirs = {task: work / f"{args.register}_{task}" for task in tasks}
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(tasks, pool.map(lambda task: prove(task, workdirs[task], env), tasks)))

    # Report
    failed = []
    for task, (status, log, seconds) in results.items():
        print(f"{task}: {status} in {seconds:.1f} s")
        if status == "PASS":
            continue
        failed.append(task)

        # Failed outputs and the steps that lead there
        shown = SHOWN + ["gold.state", f"gold.{args.register}", f"gate.{args.register}"]
        last = 0
        for entry in log.splitlines():
            place = re.search(r"failed assertion .* at hold_queue_miter\.sv:(\d+)\.\S+ step (\d+)",
                              entry)
            if place:
                last = max(last, int(place.group(2)))
                source = MITER.read_text().splitlines()[int(place.group(1)) - 1].strip()
                print(f"  failed: {source}")
                output = re.search(r"original\.(\w+)", source)
                if output:
                    shown += [f"gold.{output.group(1)}", f"gate.{output.group(1)}"]
        traces = sorted(workdirs[task].glob("engine_*/trace*.vcd"))
        for trace in traces:
            print(f"  counterexample: {trace}")
            print(steps(trace, list(dict.fromkeys(shown)), last))
        if not traces:
            print(f"  log: {workdirs[task] / 'logfile.txt'}")

    if failed:
        print(f"FAIL: {args.register} mutant differs or is undecided at {', '.join(failed)}")
        return 1
    print(f"PASS: {args.register} mutant equal to the original at every output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
