#!/usr/bin/env python3
import os
import re
import subprocess
import sys

import sweep_load


def figure(text, name):
    match = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
    if not match:
        sys.exit(f"the clean log has no FIGURE {name}")
    return int(match.group(1))


def set_figure(text, name, value):
    return re.sub(rf"^FIGURE {name} \S+$", f"FIGURE {name} {value}", text, flags=re.M)


def bad_copies(text):
    visits = figure(text, "scan_tick_visits")
    offered = figure(text, "scan_tick_offered_frags")
    work = figure(text, "scan_tick_work_cycles")
    at_bound = offered - visits - sweep_load.EDGE_FRAGMENTS

    # name, edited log, text that the check must print, or None where it must pass
    yield "clean", text, None
    yield "loss_at_bound", set_figure(text, "scan_tick_accepted_frags", at_bound), None
    yield "loss_over_bound", set_figure(text, "scan_tick_accepted_frags", at_bound - 1), "a visit"
    yield "work_over_limit", set_figure(text, "scan_tick_work_cycles", sweep_load.WORK_LIMIT + 1), "work 32769 cycles"
    yield "work_not_ended", re.sub(r"^(tick 4: .*), work ended .*$", r"\1, work not ended when the load stopped", text,
                                   flags=re.M), "work not ended"
    yield "offer_short", set_figure(text, "scan_tick_offered_frags", int(sweep_load.LOAD_RATE * work) - 5), "offered"
    yield "framers_short", set_figure(text, "framer_short_cycles", 1), "short of buffers"
    yield "tick_late", set_figure(text, "ticks_overrun", 1), "1 late"
    yield "tick_lost", set_figure(text, "ticks_lost", 1), "1 lost"
    yield "figure_missing", re.sub(r"^FIGURE interval_backlog_end .*\n", "", text, flags=re.M), "no figures"
    yield "bench_failed", text.replace("BENCH PASS", "BENCH FAIL 1 errors"), "bench failed"


def main(log, folder):
    match = re.search(r"(base|revised)/(\d+)/(\d+)\.log$", log)
    if not match:
        sys.exit(f"{log}: the name gives no policy, size and interval")
    text = open(log).read()
    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sweep_load.py")

    status = 0
    for name, edited, expected in bad_copies(text):
        path = os.path.join(folder, name, match.group(0))
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as copy:
            copy.write(edited)
        if edited == text and name != "clean":
            print(f"{name}: the edit changed nothing")
            status = 1
            continue
        result = subprocess.run([sys.executable, check, path], capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()
        if expected is None:
            if result.returncode == 0:
                print(f"{name}: passes as it must, {verdict}")
            else:
                print(f"{name}: fails, although it must pass: {verdict}")
                status = 1
            continue
        found = [line for line in result.stdout.splitlines() if expected in line and line.startswith(("miss", "no "))]
        if result.returncode != 0 and found:
            print(f"{name}: caught, {found[0]}")
        else:
            print(f"{name}: NOT caught (exit {result.returncode}), see {path}")
            status = 1
    return status


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: sweep_load_fault.py LOG FOLDER")
    sys.exit(main(sys.argv[1], sys.argv[2]))
