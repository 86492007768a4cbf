# ============================================================================
# check_views.py : hand-off views timed alone against sign-off's slack
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

SIGN_OFF_CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ":  "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
TOLERANCE = 0.02
UNMATCHED = re.compile(r"^(Warning|Error)\b.*\bnot found", re.M)
ERROR     = re.compile(r"^Error\b.*", re.M)
SLACK     = re.compile(r"^SLACK (\S+) (\S+) (setup|hold) \{(.*)\} (\S+)$", re.M)


def time_views(views, mode, corner, libraries, log_dir):
    """One sta session: the log, and the worst slack of each side and group."""
    environment = dict(os.environ, CHECK_VIEWS=views, CHECK_MODE=mode, CHECK_CORNER=corner,
                       CHECK_LIBS=libraries)
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/check_views.tcl"],
                         env=environment, capture_output=True, text=True)
    log = run.stdout + run.stderr
    with open(os.path.join(log_dir, f"{mode}_{corner}.log"), "w") as file:
        file.write(log)
    slacks = {}
    for _, _, side, group, value in SLACK.findall(log):
        slacks[(side, group)] = float(value)
    return run.returncode, log, slacks


# ============================================================================
# Self-test
# ============================================================================

# Each damaged copy of the views must fail the check for its own reason.
SELFTEST_CASES = [
    ("port that does not exist", "unmatched object",
     "set_input_delay 1.0000 -clock [get_clocks {clk_core}] -max [get_ports {iq_missing}]\n", None),
    ("core clock 0.3 ns faster", "against sign-off's",
     "create_clock -name clk_core -period 6.6440 [get_ports {clk_core}]\n", None),
    ("slow corner SPEF missing", "exit", None, "weevil_csre_slow.spef"),
]


def selftest(views, report, scratch):
    passed = 0
    for name, reason, sdc_line, removed in SELFTEST_CASES:
        damaged = os.path.join(scratch, re.sub(r"\W+", "_", name))
        os.makedirs(damaged, exist_ok=True)
        for entry in os.listdir(views):
            source = os.path.join(views, entry)
            target = os.path.join(damaged, entry)
            if os.path.isfile(source) and entry != removed and not os.path.lexists(target):
                os.symlink(os.path.abspath(source), target)
        if sdc_line:
            sdc_file = os.path.join(damaged, "weevil_csre_func.sdc")
            with open(os.path.join(views, "weevil_csre_func.sdc")) as file:
                text = file.read()
            if sdc_line.startswith("create_clock"):
                text = re.sub(r"^create_clock -name clk_core .*$", sdc_line.strip(), text, flags=re.M)
            else:
                text += sdc_line
            os.remove(sdc_file)
            with open(sdc_file, "w") as file:
                file.write(text)
        run = subprocess.run([sys.executable, __file__, damaged, report, "--modes", "func", "--corners", "slow"],
                             capture_output=True, text=True)
        with open(damaged + ".log", "w") as file:
            file.write(run.stdout + run.stderr)
        found = any(line.startswith("FAIL") and reason in line for line in run.stdout.splitlines())
        if run.returncode != 0 and found:
            print(f"bad input, {name}: check failed as it must")
            passed += 1
        else:
            print(f"bad input, {name}: check did not fail for '{reason}' (exit {run.returncode})")
    failed = len(SELFTEST_CASES) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("report")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--selftest", metavar="SCRATCH")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest(arguments.views, arguments.report, arguments.selftest)

    failures = []
    figures = {}
    if os.path.isfile(arguments.report):
        with open(arguments.report) as file:
            figures = json.load(file).get("figures", {})
    else:
        failures.append(f"no sign-off report at {arguments.report}")

    log_dir = os.path.join(arguments.views, "check")
    os.makedirs(log_dir, exist_ok=True)

    # ---- sessions ----
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode in arguments.modes.split():
            for corner in arguments.corners.split():
                libraries = os.environ.get(f"VIEW_{corner.upper()}_LIBS", "")
                if not libraries:
                    failures.append(f"{mode} {corner}: VIEW_{corner.upper()}_LIBS names no Liberty")
                    continue
                sessions[(mode, corner)] = pool.submit(time_views, arguments.views, mode, corner,
                                                       libraries, log_dir)

    # ---- comparison ----
    print(f"{'mode':6} {'corner':6} {'check':7} {'views (ns)':>11} {'sign-off (ns)':>14} "
          f"{'difference':>11}  result")
    for (mode, corner), session in sessions.items():
        status, log, slacks = session.result()
        where = f"{mode} {corner}"
        for line in UNMATCHED.finditer(log):
            failures.append(f"{where}: unmatched object: {line.group(0)}")
        for line in ERROR.finditer(log):
            if not UNMATCHED.match(line.group(0)):
                failures.append(f"{where}: {line.group(0)}")
        if status != 0:
            failures.append(f"{where}: sta ended with exit {status}")

        # Recovery and removal (group asynchronous) are shown apart, as
        # sign-off gives setup and hold without them.
        for side in ("setup", "hold"):
            timed = [value for (kind, group), value in slacks.items()
                     if kind == side and group != "asynchronous"]
            key = f"{side}_slack_{mode}_{SIGN_OFF_CORNERS[corner]}_ns"
            if not timed:
                failures.append(f"{where}: no {side} slack in the session's log")
                continue
            views_slack = min(timed)
            if key not in figures:
                failures.append(f"{where}: sign-off report has no {key}")
                print(f"{mode:6} {corner:6} {side:7} {views_slack:11.4f} {'missing':>14}")
                continue
            sign_off = figures[key]
            difference = views_slack - sign_off
            agrees = abs(difference) <= TOLERANCE * abs(sign_off)
            if not agrees:
                failures.append(f"{where}: {side} slack {views_slack:.4f} ns against sign-off's "
                                f"{sign_off:.4f} ns")
            print(f"{mode:6} {corner:6} {side:7} {views_slack:11.4f} {sign_off:14.4f} "
                  f"{difference:+11.4f}  {'within 2%' if agrees else 'OFF'}")
        for side, name in (("setup", "recovery"), ("hold", "removal")):
            if (side, "asynchronous") in slacks:
                print(f"{mode:6} {corner:6} {name:8}{slacks[(side, 'asynchronous')]:10.4f}")

    # ---- verdict ----
    if not sessions:
        failures.append("no session ran")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"views check: FAIL, {len(failures)} findings; logs in {log_dir}")
        sys.exit(1)
    print(f"views check: PASS, {len(sessions)} sessions; logs in {log_dir}")


if __name__ == "__main__":
    main()
