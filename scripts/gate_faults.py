#!/usr/bin/env python3
# ============================================================================
# gate_faults.py : clock gates held open or closed against the bench
# ============================================================================
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SCOPE = "gate_faults_tb.u_bench.dut."
CELL_SUFFIX = ".u_cell.select_fault"
KINDS = ("load", "idle")


class FaultError(Exception):
    pass


def read_groups(path, runs):
    groups = []
    try:
        with open(path) as source:
            text = source.readlines()
    except OSError as error:
        raise FaultError(f"no gate groups: {error}")
    for number, line in enumerate(text, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = line.split()
        if len(parts) != 5:
            raise FaultError(f"{path}:{number}: a name, a path pattern, a kind, a gate count and runs are expected")
        name, pattern, kind, count, order = parts
        if kind not in KINDS:
            raise FaultError(f"{path}:{number}: kind {kind} is neither load nor idle")
        if not count.isdigit():
            raise FaultError(f"{path}:{number}: gate count {count} is not a number")
        order = order.split(",")
        unknown = [run for run in order if run not in runs]
        if unknown:
            raise FaultError(f"{path}:{number}: {', '.join(unknown)} not among the bench's runs")
        groups.append({"name": name, "pattern": pattern, "kind": kind, "count": int(count), "runs": order,
                       "line": number})
    if not groups:
        raise FaultError(f"{path} holds no group")
    return groups


def label_of(path):
    if not path.startswith(SCOPE) or not path.endswith(CELL_SUFFIX):
        raise FaultError(f"fault cell {path} is not under {SCOPE}")
    return path[len(SCOPE):-len(CELL_SUFFIX)]


def selected(pattern, path):
    return any(part and part in path for part in pattern.split(","))


# ============================================================================
# One simulation
# ============================================================================

def simulate(arguments, run, plusargs, log, timeout):
    """Runs the bench and says how it ended: pass, fail, hang or error."""
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run([arguments.sim, f"+test={run}", *plusargs], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - started
    with open(log, errors="replace") as output:
        text = output.read()
    faults = re.findall(r"^GATE FAULT (?:open|closed) (\S+)$", text, re.M)
    passed = re.search(r"^BENCH PASS$", text, re.M)
    failed = re.search(r"^BENCH FAIL.*$", text, re.M)
    stopped = re.search(r"^%Error.*$", text, re.M)
    if status is None:
        verdict, detail = "hang", f"wall-clock limit of {timeout:.0f} s"
    elif failed and "watchdog" in failed.group(0):
        verdict, detail = "hang", failed.group(0)
    elif failed:
        verdict, detail = "fail", failed.group(0)
    elif passed and status == 0:
        verdict, detail = "pass", "BENCH PASS"
    elif stopped and status != 0:
        verdict, detail = "fail", stopped.group(0)
    else:
        verdict, detail = "error", f"ended with status {status} and no bench verdict"
    return {"run": run, "verdict": verdict, "detail": detail[:160], "seconds": seconds, "faults": faults,
            "log": log}


# ============================================================================
# One group, one fault
# ============================================================================

def try_group(arguments, group, mode):
    work = os.path.join(arguments.work, f"{group['name']}_{mode}")
    os.makedirs(work, exist_ok=True)
    plusarg = f"+gate_{mode}={group['pattern']}"
    tries = []
    result = {"group": group, "mode": mode, "tries": tries, "caught": None, "error": None}

    if mode == "open" and group["kind"] == "idle":
        # Held open, an idle gate shows only in its duty: the workload run is
        # traced and the activity report must find the gate over its bound.
        trace = os.path.join(work, "workload.vcd")
        log = os.path.join(work, "workload.log")
        outcome = simulate(arguments, "workload", [plusarg, f"+trace={trace}"], log, arguments.timeout)
        tries.append(outcome)
        if len(outcome["faults"]) != group["count"]:
            result["error"] = f"{len(outcome['faults'])} cells held open, {group['count']} expected"
        elif outcome["verdict"] == "error":
            result["error"] = f"workload: {outcome['detail']}, see {log}"
        elif outcome["verdict"] != "pass":
            outcome["note"] = "the bench fails as well, so the gate acts as a load gate"
        if result["error"] is None and outcome["verdict"] == "pass":
            report = os.path.join(work, "activity.txt")
            command = [sys.executable, arguments.activity, "--trace", trace, "--run-log", log,
                       "--scope", SCOPE.rstrip("."), "--bounds", arguments.bounds, "--output", report,
                       *arguments.sources]
            with open(os.path.join(work, "activity.log"), "w") as output:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
            with open(os.path.join(work, "activity.log")) as output:
                text = output.read()
            labels = {label_of(path) for path in outcome["faults"]}
            over = [line for line in re.findall(r"^DUTY FAIL (\S+) pulses at .*$", text, re.M)]
            lines = [line for line in re.findall(r"^DUTY FAIL \S+ pulses at .*$", text, re.M)
                     if line.split()[2] in labels]
            if status != 0 and not re.search(r"^GATES ", text, re.M):
                result["error"] = f"activity report did not run, see {work}/activity.log"
            elif lines:
                outcome["verdict"] = "duty"
                outcome["detail"] = lines[0]
                result["caught"] = outcome
            else:
                outcome["detail"] = f"every duty within its bound ({len(over)} other gates over)"
        elif result["error"] is None and outcome["verdict"] in ("fail", "hang"):
            result["caught"] = outcome
        if os.path.exists(trace):
            os.remove(trace)
        return result

    for run in group["runs"]:
        log = os.path.join(work, f"{run}.log")
        outcome = simulate(arguments, run, [plusarg], log, arguments.timeout)
        tries.append(outcome)
        if len(outcome["faults"]) != group["count"]:
            result["error"] = f"{len(outcome['faults'])} cells held {mode}, {group['count']} expected"
            break
        if outcome["verdict"] == "error":
            result["error"] = f"{run}: {outcome['detail']}, see {log}"
            break
        if outcome["verdict"] in ("fail", "hang"):
            result["caught"] = outcome
            break
    return result


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock gates held open or closed against the bench")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--bounds", required=True)
    parser.add_argument("--activity", required=True, help="register_activity.py")
    parser.add_argument("--only", nargs="*", default=[], help="groups to run, all when absent")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        groups = read_groups(arguments.groups, arguments.runs)

        # ---- every gate in exactly one group ----
        log = os.path.join(arguments.work, "gate_list.log")
        with open(log, "w") as output:
            subprocess.run([arguments.sim, "+gate_list", "+test=workload"], stdout=output,
                           stderr=subprocess.STDOUT, timeout=60, check=True)
        cells = re.findall(r"^GATE CELL (\S+)$", open(log).read(), re.M)
        if not cells:
            raise FaultError(f"the fault cell named no gate, see {log}")
        problems = []
        for group in groups:
            found = [cell for cell in cells if selected(group["pattern"], cell)]
            if len(found) != group["count"]:
                problems.append(f"group {group['name']} ({group['pattern']}) matches {len(found)} gates, "
                                f"{group['count']} listed")
        for cell in cells:
            owners = [group["name"] for group in groups if selected(group["pattern"], cell)]
            if len(owners) != 1:
                problems.append(f"gate {label_of(cell)} is in {len(owners)} groups"
                                + (f" ({', '.join(owners)})" if owners else ""))
        if problems:
            raise FaultError("; ".join(problems))
    except (FaultError, OSError, subprocess.SubprocessError) as error:
        print(f"gate_faults: FAIL: {error}", file=sys.stderr)
        return 1

    # ---- faults ----
    chosen = [group for group in groups if not arguments.only or group["name"] in arguments.only]
    if len(chosen) != (len(arguments.only) if arguments.only else len(groups)):
        print(f"gate_faults: FAIL: not every group of --only {' '.join(arguments.only)} is listed", file=sys.stderr)
        return 1
    tasks = [(group, mode) for group in chosen for mode in ("closed", "open")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda task: try_group(arguments, *task), tasks))

    rows = []
    survivors = []
    errors = []
    for result in results:
        group = result["group"]
        tries = result["tries"]
        if result["error"]:
            errors.append(f"{group['name']} held {result['mode']}: {result['error']}")
            seen = f"ERROR {result['error']}"
        elif result["caught"]:
            caught = result["caught"]
            seen = f"{caught['verdict']} in {caught['run']}: {caught['detail']}"
        else:
            survivors.append(f"{group['name']} held {result['mode']}")
            seen = "SURVIVES " + ", ".join(f"{outcome['run']} {outcome['verdict']}" for outcome in tries)
        notes = [outcome["note"] for outcome in tries if "note" in outcome]
        rows.append([group["name"], group["kind"], group["count"], result["mode"], len(tries),
                     f"{sum(outcome['seconds'] for outcome in tries):.0f}", seen + (f" ({notes[0]})" if notes else "")])

    widths = [max(len(str(row[column])) for row in rows + [["group", "kind", "gates", "fault", "runs", "s", ""]])
              for column in range(6)]
    heading = ["group", "kind", "gates", "fault", "runs", "s", "seen as"]
    print("GATE FAULTS each gate group held closed and held open, runs tried in the listed order")
    for row in [heading] + rows:
        print("  " + "  ".join(str(cell).ljust(width) if column in (0, 1, 3) else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row[:6], widths))) + "  " + row[6])
    print()
    for survivor in survivors:
        print(f"SURVIVOR {survivor}")
    for error in errors:
        print(f"ERROR {error}")
    caught = len(results) - len(survivors) - len(errors)
    print(f"gate-faults: {len(chosen)} of {len(groups)} groups, {len(cells)} gates, {caught} of {len(results)} faults caught, "
          f"{len(survivors)} survive, {len(errors)} errors, {time.time() - started:.0f} s")
    return 1 if survivors or errors else 0


if __name__ == "__main__":
    sys.exit(main())
