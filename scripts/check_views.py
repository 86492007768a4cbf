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


REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]")


def time_views(views, mode, corner, libraries, log_dir, sdc, stem):
    """One sta session: the log, and the worst slack of each side and group."""
    environment = dict(os.environ, CHECK_VIEWS=views, CHECK_MODE=mode, CHECK_CORNER=corner,
                       CHECK_LIBS=libraries, CHECK_SDC=sdc)
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/check_views.tcl"],
                         env=environment, capture_output=True, text=True)
    log = run.stdout + run.stderr
    with open(os.path.join(log_dir, f"{stem}.log"), "w") as file:
        file.write(log)
    slacks = {}
    for _, _, side, group, value in SLACK.findall(log):
        slacks[(side, group)] = float(value)
    return run.returncode, log, slacks


# ============================================================================
# Sign-off's reference pins
# ============================================================================

# The port budgets count from one register clock pin for each clock
# (-reference_pin).  The SDC helper chooses the register nearest the mean
# clock arrival over the corners loaded in its session: sign-off loads one
# corner a session, and the hand-off SDC is written once for every corner,
# so the two may choose different registers and their port paths differ by
# those registers' arrival.  A copy of the views' SDC that counts from
# sign-off's pins at each corner compares like with like; the views as
# delivered are timed too and shown beside it.
def sign_off_references(report, mode, corner):
    """Clock name to the reference pin in sign-off's effective SDC, or an error."""
    path = os.path.join(os.path.dirname(report), "timing", mode, SIGN_OFF_CORNERS[corner],
                        "effective.sdc")
    if not os.path.isfile(path):
        return None, f"no effective SDC of sign-off at {path}"
    pins = {}
    with open(path) as file:
        for clock, pin in REFERENCE.findall(file.read()):
            pins.setdefault(clock, set()).add(pin)
    if not pins:
        return None, f"no -reference_pin in {path}"
    for clock, names in pins.items():
        if len(names) != 1:
            return None, f"{len(names)} reference pins for {clock} in {path}"
    return {clock: names.pop() for clock, names in pins.items()}, None


def like_sdc(views, mode, pins, target):
    """The views' SDC with each clock's reference pin replaced by sign-off's."""
    with open(os.path.join(views, f"weevil_csre_{mode}.sdc")) as file:
        text = file.read()
    missing = set()

    def replace(match):
        clock = match.group(1)
        if clock not in pins:
            missing.add(clock)
            return match.group(0)
        start, end = match.span(2)
        whole = match.group(0)
        offset = match.start(0)
        return whole[:start - offset] + pins[clock] + whole[end - offset:]

    text = REFERENCE.sub(replace, text)
    with open(target, "w") as file:
        file.write(text)
    return sorted(missing)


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
    ("sign-off's effective SDC missing", "no effective SDC", None, "report-only"),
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
        checked = report
        if removed == "report-only":
            # The report alone, without sign-off's timing folder beside it
            checked = os.path.join(damaged, "report", "report.json")
            os.makedirs(os.path.dirname(checked), exist_ok=True)
            if not os.path.lexists(checked):
                os.symlink(os.path.abspath(report), checked)
        run = subprocess.run([sys.executable, __file__, damaged, checked, "--modes", "func", "--corners", "slow"],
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
    parser.add_argument("--modes", default="func shift capture")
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
                delivered = pool.submit(time_views, arguments.views, mode, corner, libraries, log_dir,
                                        os.path.join(arguments.views, f"weevil_csre_{mode}.sdc"),
                                        f"{mode}_{corner}")
                like = None
                pins, error = sign_off_references(arguments.report, mode, corner)
                if error:
                    failures.append(f"{mode} {corner}: {error}")
                else:
                    target = os.path.join(log_dir, f"{mode}_{corner}_sign_off_pins.sdc")
                    missing = like_sdc(arguments.views, mode, pins, target)
                    if missing:
                        failures.append(f"{mode} {corner}: sign-off has no reference pin for "
                                        f"{', '.join(missing)}")
                    like = pool.submit(time_views, arguments.views, mode, corner, libraries, log_dir,
                                       target, f"{mode}_{corner}_sign_off_pins")
                sessions[(mode, corner)] = (delivered, like)

    # ---- comparison ----
    # Setup and hold are judged at sign-off's reference pins; the views as
    # delivered are shown beside them with their difference from sign-off.
    print(f"{'mode':6} {'corner':6} {'check':8} {'views at sign-off pins':>22} {'sign-off':>9} "
          f"{'difference':>11}  {'result':10} {'as delivered':>12} {'difference':>11}")
    for (mode, corner), (delivered, like) in sessions.items():
        where = f"{mode} {corner}"
        results = {}
        for name, session in (("as delivered", delivered), ("at sign-off pins", like)):
            if session is None:
                continue
            status, log, slacks = session.result()
            results[name] = slacks
            for line in UNMATCHED.finditer(log):
                failures.append(f"{where} {name}: unmatched object: {line.group(0)}")
            for line in ERROR.finditer(log):
                if not UNMATCHED.match(line.group(0)):
                    failures.append(f"{where} {name}: {line.group(0)}")
            if status != 0:
                failures.append(f"{where} {name}: sta ended with exit {status}")

        # Recovery and removal (group asynchronous) are shown apart, as
        # sign-off gives setup and hold without them.
        def worst(slacks, side):
            timed = [value for (kind, group), value in slacks.items()
                     if kind == side and group != "asynchronous"]
            return min(timed) if timed else None

        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_{SIGN_OFF_CORNERS[corner]}_ns"
            shown = worst(results.get("as delivered", {}), side)
            judged = worst(results.get("at sign-off pins", {}), side)
            if "at sign-off pins" in results and judged is None:
                failures.append(f"{where}: no {side} slack in the session's log")
            if "as delivered" in results and shown is None:
                failures.append(f"{where}: no {side} slack in the delivered views' log")
            if key not in figures:
                failures.append(f"{where}: sign-off report has no {key}")
                continue
            sign_off = figures[key]
            if judged is None:
                continue
            difference = judged - sign_off
            agrees = abs(difference) <= TOLERANCE * abs(sign_off)
            if not agrees:
                failures.append(f"{where}: {side} slack {judged:.4f} ns against sign-off's "
                                f"{sign_off:.4f} ns")
            delivered_text = f"{shown:12.4f} {shown - sign_off:+11.4f}" if shown is not None else f"{'none':>12}"
            print(f"{mode:6} {corner:6} {side:8} {judged:22.4f} {sign_off:9.4f} "
                  f"{difference:+11.4f}  {'within 2%' if agrees else 'OFF':10} {delivered_text}")
        for side, name in (("setup", "recovery"), ("hold", "removal")):
            slacks = results.get("at sign-off pins", {})
            if (side, "asynchronous") in slacks:
                print(f"{mode:6} {corner:6} {name:8} {slacks[(side, 'asynchronous')]:22.4f}")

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
