import argparse
import collections
import concurrent.futures
import itertools
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LIMIT_PS = 1.0
FIGURE = re.compile(r"^(setup|hold)_slack_(.+)_([A-Z]+)_ns$")
VIEW = re.compile(r"^uoc_(.+)_([A-Z]+)\.sdc$")


def pairs_of_report(report):
    """Each (mode, corner) that sign-off timed, with its setup and hold figures."""
    found = {}
    for name, value in report.get("figures", {}).items():
        match = FIGURE.match(name)
        if match:
            check, mode, corner = match.groups()
            found.setdefault((mode, corner), {})[check] = value
    return found


def spef_difference(view, signoff):
    """The first line where two SPEF files differ, their *DATE lines aside; empty when they agree."""
    with open(view, "rb") as first, open(signoff, "rb") as second:
        number = 0
        for number, (one, other) in enumerate(itertools.zip_longest(first, second), 1):
            if one != other and not (one and other and one.startswith(b"*DATE") and other.startswith(b"*DATE")):
                return f"line {number}"
    return "" if number else "both empty"


def statements(path):
    """The commands of an SDC that write_sdc wrote, each joined over its continued lines."""
    joined = []
    for line in path.read_text().splitlines():
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1] + line.strip()
        else:
            joined.append(line)
    return collections.Counter(line for line in joined if line.strip() and not line.startswith("#"))


def sdc_difference(view, signoff):
    """A command that only one of the two constraints as read holds; empty when they agree.

    write_sdc lists some objects, such as the macros' library cells, in an order that changes between
    sessions, so the commands are compared as a set with their counts."""
    ours = statements(view)
    theirs = statements(signoff)
    if not ours:
        return "an empty file"
    only_ours = sorted((ours - theirs).elements())
    only_theirs = sorted((theirs - ours).elements())
    if only_ours:
        return f"'{only_ours[0]}', which sign-off's lacks ({len(only_ours)} such commands)"
    if only_theirs:
        return f"'{only_theirs[0]}', which the view's lacks ({len(only_theirs)} such commands)"
    return ""


def session(arguments, mode, corner):
    """One timing session; returns its exit status, or None after a time-out."""
    log = arguments.work / f"{mode}_{corner}.log"
    spef = arguments.spef.replace("CORNER", corner)
    environment = dict(os.environ, CHECKS_VIEWS=str(arguments.views), CHECKS_VIEWS_MODE=mode,
                       CHECKS_VIEWS_CORNER=corner, CHECKS_VIEWS_SPEF=str(arguments.views / spef),
                       CHECKS_VIEWS_WORK=str(arguments.work), CHECKS_VIEWS_MACROS=" ".join(arguments.macros))
    command = arguments.tool.split() + ["checks/views_timing.tcl"]
    (arguments.work / f"{mode}_{corner}_read.sdc").unlink(missing_ok=True)
    with open(log, "w") as output:
        try:
            return subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=arguments.seconds).returncode
        except subprocess.TimeoutExpired:
            return None


def figures_of_log(log, mode, corner):
    """The session's setup and hold in ns, or the reason there are none."""
    if not log.is_file():
        return None, "no log"
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.startswith(f"view {mode} {corner}:")]
    if len(lines) != 1:
        return None, f"{len(lines)} figure lines in {log}"
    match = re.fullmatch(rf"view {re.escape(mode)} {re.escape(corner)}: setup (\S+) ns, hold (\S+) ns", lines[0])
    if not match:
        return None, f"unparsed line '{lines[0]}' in {log}"
    try:
        values = {"setup": float(match.group(1)), "hold": float(match.group(2))}
    except ValueError:
        return None, f"unparsed line '{lines[0]}' in {log}"
    if not all(math.isfinite(value) and abs(value) < 1e6 for value in values.values()):
        return None, f"no path timed in {log}: {lines[0]}"
    return values, ""


def main():
    parser = argparse.ArgumentParser(description="Time each mode and corner of the views and compare with sign-off.")
    parser.add_argument("report", type=Path, help="report.json of the sign-off run")
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("work", type=Path, help="folder for the sessions' logs and reports")
    parser.add_argument("--spef", default="uoc.spef", help="the views' SPEF, CORNER standing for the corner")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters, read from the kit's Liberty")
    parser.add_argument("--only", default=".", help="regular expression on MODE_CORNER")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seconds", type=int, default=1200, help="time-out of each session")
    parser.add_argument("--tool", default="sta -no_init -no_splash -threads 1 -exit")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    where = lambda: f"{arguments.report}, {arguments.views}, {time.time() - start:.0f} s"
    fail = lambda text: print(f"check-views-timing: FAIL {text} ({where()})")

    # INPUTS
    try:
        report = json.loads(arguments.report.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot run, cannot read the sign-off report: {error}")
        return 1
    only = re.compile(arguments.only)
    timed = {pair: values for pair, values in pairs_of_report(report).items() if only.search("_".join(pair))}
    viewed = set()
    if arguments.views.is_dir():
        for path in arguments.views.iterdir():
            match = VIEW.match(path.name)
            if match and only.search("_".join(match.groups())):
                viewed.add(match.groups())
    problems = []
    for mode, corner in sorted(set(timed) - viewed):
        problems.append(f"{mode} {corner}: sign-off timed it and no view SDC uoc_{mode}_{corner}.sdc exists")
    for mode, corner in sorted(viewed - set(timed)):
        problems.append(f"{mode} {corner}: the view SDC has no sign-off figure")
    for (mode, corner), values in sorted(timed.items()):
        for check in ("setup", "hold"):
            if not isinstance(values.get(check), (int, float)):
                problems.append(f"{mode} {corner}: no figure {check}_slack_{mode}_{corner}_ns in the sign-off report")
    pairs = [pair for pair in timed if pair in viewed]
    if not pairs:
        problems.append(f"nothing to compare for --only '{arguments.only}'")

    # The view SPEF must be the parasitics that sign-off extracted and timed at each corner.
    notes = []
    for corner in dict.fromkeys(corner for _, corner in pairs):
        view = arguments.views / arguments.spef.replace("CORNER", corner)
        signoff = arguments.report.parent / "parasitics" / f"{corner}.spef"
        try:
            difference = spef_difference(view, signoff)
        except OSError as error:
            problems.append(f"{corner}: cannot compare the view SPEF with sign-off's extraction: {error}")
            continue
        if difference:
            problems.append(f"{corner}: {view} differs from sign-off's extraction {signoff} at {difference}")
        else:
            notes.append(corner)
    if notes:
        print(f"parasitics: the view SPEF equals sign-off's extraction at {', '.join(notes)}, its date aside")

    # SESSIONS
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        statuses = dict(zip(pairs, pool.map(lambda pair: session(arguments, *pair), pairs)))

    # COMPARISON
    compared = missed = agreed = 0
    rows = []
    for mode, corner in pairs:
        log = arguments.work / f"{mode}_{corner}.log"
        status = statuses[(mode, corner)]
        values, reason = figures_of_log(log, mode, corner)
        if status is None:
            problems.append(f"{mode} {corner}: no verdict after {arguments.seconds} s, see {log}")
            continue
        if status != 0 or values is None:
            errors = [line for line in log.read_text(errors="replace").splitlines() if "rror" in line][-1:]
            problems.append(f"{mode} {corner}: the session ended with status {status}, {reason or 'figures printed'}"
                            + (f": {errors[0]}" if errors else "") + f", see {log}")
            continue
        # The timer's state after reading must equal sign-off's, derates and exceptions included, which the
        # worst slacks alone would not show where no worst path passes them.
        read = arguments.work / f"{mode}_{corner}_read.sdc"
        effective = arguments.report.parent / "timing" / mode / corner / "effective.sdc"
        try:
            difference = sdc_difference(read, effective)
        except OSError as error:
            problems.append(f"{mode} {corner}: cannot compare the constraints as read with sign-off's: {error}")
        else:
            if difference:
                problems.append(f"{mode} {corner}: the constraints as read differ from sign-off's {effective}: {difference}")
            else:
                agreed += 1
        for check in ("setup", "hold"):
            signoff = timed[(mode, corner)].get(check)
            if not isinstance(signoff, (int, float)):
                continue
            difference = (values[check] - signoff) * 1000
            compared += 1
            miss = abs(difference) > LIMIT_PS
            missed += miss
            rows.append(f"{mode} {corner} {check}: sign-off {signoff:.6f} ns, view {values[check]:.6f} ns, "
                        f"difference {difference:+.3f} ps{', MISS over 1 ps' if miss else ''}")

    for row in rows:
        print(row)
    for problem in problems:
        print(f"  {problem}")
    total = 2 * len(pairs)
    if problems or missed:
        parts = ([f"{missed} of {total} figures more than {LIMIT_PS:g} ps from sign-off"] if missed else []) \
            + ([f"{len(problems)} fault{'s' if len(problems) > 1 else ''} in inputs, constraints, sessions or figures"]
               if problems else [])
        fail(", ".join(parts))
        return 1
    print(f"check-views-timing: PASS {compared} of {total} figures within {LIMIT_PS:g} ps of sign-off, constraints as read "
          f"equal to sign-off's in {agreed} of {len(pairs)} ({where()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
