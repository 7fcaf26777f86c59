#!/usr/bin/env python3
import re
import sys

# the measured tick, where a run does not name it
SCAN_TICK = 4
WORK_LIMIT = 32768
LOAD_RATE = 0.99
# each of the four framers can hold one fragment of credit back at either edge of the work
OFFER_SHORTFALL = 4
# 8 fragments accepted before the work wait in the input buffers, and the last guard's 3 idle merge cycles free 2 spare entries
EDGE_FRAGMENTS = 10
FIGURES = ("load_frags_per_cycle", "scan_tick_visits", "scan_tick_work_cycles", "ticks_overrun", "ticks_lost",
           "expiry_lateness_ticks", "framer_short_cycles", "interval_cycles", "interval_offered_per_cycle",
           "interval_frags_per_cycle", "interval_backlog_end")
WORK_FIGURES = ("scan_tick_offered_frags", "scan_tick_accepted_frags", "scan_tick_offered_per_cycle",
                "scan_tick_frags_per_cycle", "scan_tick_backlog_end")
KINDS = ("walk", "walk_push", "walk_wait", "scan", "scan_wait")
HOLDS = ("claim", "cursor", "no_entry", "guard", "write_back", "queue", "port")


class MissingFigure(Exception):
    pass


def read_run(path):
    match = re.search(r"(base|revised)/(\d+)/(\d+)\.log$", path)
    if not match:
        raise MissingFigure(f"{path}: the name gives no policy, size and interval")
    run = {"policy": match.group(1), "entries": int(match.group(2)), "interval": int(match.group(3))}
    try:
        text = open(path).read()
    except OSError as error:
        raise MissingFigure(f"{path}: {error.strerror}")

    named = re.search(r"^LOAD work_tick (\d+)$", text, re.M)
    work_tick = int(named.group(1)) if named else SCAN_TICK
    run["tick"] = work_tick

    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    for name in FIGURES:
        if name not in figures:
            raise MissingFigure(f"{path}: no FIGURE {name}")
    run["work"] = int(figures["scan_tick_work_cycles"])
    run["late"] = int(figures["ticks_overrun"])
    run["lost"] = int(figures["ticks_lost"])
    run["lateness"] = int(figures["expiry_lateness_ticks"])
    run["short"] = int(figures["framer_short_cycles"])
    run["interval_cycles"] = int(figures["interval_cycles"])
    run["interval_offered"] = float(figures["interval_offered_per_cycle"])
    run["interval_accepted"] = float(figures["interval_frags_per_cycle"])
    run["interval_backlog"] = int(figures["interval_backlog_end"])
    if run["interval_cycles"] != run["interval"]:
        raise MissingFigure(f"{path}: tick {work_tick + 1} came {run['interval_cycles']} cycles after tick {work_tick}")

    tick = re.search(rf"^tick {work_tick}: walk (\d+) visits, scan (\d+) visits, (.*)$", text, re.M)
    if not tick:
        raise MissingFigure(f"{path}: no line for tick {work_tick}")
    run["walk"] = int(tick.group(1))
    run["scan"] = int(tick.group(2))
    run["ended"] = tick.group(3).startswith("work ended")
    run["visits"] = int(figures["scan_tick_visits"])
    if run["walk"] + run["scan"] != run["visits"]:
        raise MissingFigure(f"{path}: the visits of tick {work_tick} do not add up to FIGURE scan_tick_visits")
    run["loss"] = None
    if run["ended"]:
        for name in WORK_FIGURES:
            if name not in figures:
                raise MissingFigure(f"{path}: no FIGURE {name}")
        run["work_offered"] = float(figures["scan_tick_offered_per_cycle"])
        run["work_accepted"] = float(figures["scan_tick_frags_per_cycle"])
        run["backlog"] = int(figures["scan_tick_backlog_end"])
        run["offered_frags"] = int(figures["scan_tick_offered_frags"])
        run["lost_frags"] = run["offered_frags"] - int(figures["scan_tick_accepted_frags"])
        if run["visits"] == 0:
            raise MissingFigure(f"{path}: tick {work_tick} made no visits")
        run["loss"] = run["lost_frags"] / run["visits"]
        run["bound"] = 1.0 + EDGE_FRAGMENTS / run["visits"]

    load = re.search(r"^LOAD tick_cycles (\d+) entries (\d+)$", text, re.M)
    if not load:
        raise MissingFigure(f"{path}: no LOAD line, so the run had no +visit_report")
    if (int(load.group(1)), int(load.group(2))) != (run["interval"], run["entries"]):
        raise MissingFigure(f"{path}: ran with {load.group(1)} cycles and {load.group(2)} entries")

    run["kinds"] = {}
    for kind in KINDS:
        line = re.search(rf"^VISITS {kind} (\d+) cycles (\d+)((?: \w+ \d+)+)$", text, re.M)
        if not line:
            raise MissingFigure(f"{path}: no VISITS {kind}")
        holds = dict((name, int(value)) for name, value in re.findall(r" (\w+) (\d+)", line.group(3)))
        if set(holds) != set(HOLDS) or sum(holds.values()) != int(line.group(2)):
            raise MissingFigure(f"{path}: VISITS {kind} does not add up")
        run["kinds"][kind] = {"visits": int(line.group(1)), "cycles": int(line.group(2)), "holds": holds}

    run["phases"] = {}
    for phase in ("walk", "scan"):
        line = re.search(rf"^PHASE {phase}((?: \w+ [\d.]+)+)$", text, re.M)
        if not line:
            raise MissingFigure(f"{path}: no PHASE {phase}")
        run["phases"][phase] = dict((name, float(value)) for name, value in re.findall(r" (\w+) ([\d.]+)", line.group(1)))
        if "cycles" not in run["phases"][phase] or "merge_idle" not in run["phases"][phase]:
            raise MissingFigure(f"{path}: PHASE {phase} lacks its cycles")

    bench = re.findall(r"^BENCH (PASS|FAIL).*$", text, re.M)
    if not bench:
        raise MissingFigure(f"{path}: no BENCH line")
    problems = []
    if not run["ended"]:
        problems.append("work not ended")
    elif run["work"] > WORK_LIMIT:
        problems.append(f"work {run['work']} cycles")
    if run["loss"] is not None and run["lost_frags"] > run["visits"] + EDGE_FRAGMENTS:
        problems.append(f"loss {run['loss']:.4f} a visit against {run['bound']:.4f}")
    if run["ended"] and run["offered_frags"] < LOAD_RATE * run["work"] - OFFER_SHORTFALL:
        problems.append(f"offered {run['offered_frags']} in {run['work']} cycles")
    if run["short"]:
        problems.append(f"framers short of buffers in {run['short']} port-cycles")
    if run["lost"]:
        problems.append(f"{run['lost']} lost")
    if run["late"]:
        problems.append(f"{run['late']} late")
    if run["lateness"]:
        problems.append("expiry late")
    if bench[-1] != "PASS" and not problems:
        problems.append("bench failed")
    run["verdict"] = "pass" if bench[-1] == "PASS" and not problems else "miss: " + ", ".join(problems)
    return run


def print_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)).rstrip())


def per_visit(cycles, visits):
    return f"{cycles / visits:.1f}" if visits else "-"


def main(paths):
    runs = []
    broken = []
    for path in paths:
        try:
            runs.append(read_run(path))
        except MissingFigure as error:
            broken.append(str(error))

    rows = []
    for run in runs:
        scan_cycles = run["phases"]["scan"]["cycles"]
        ended = run["loss"] is not None
        rows.append([run["policy"], run["entries"], run["interval"], run["tick"],
                     run["work"] if run["ended"] else f">{run['work']}", run["walk"], run["scan"],
                     per_visit(scan_cycles, run["scan"]), run["late"], run["lost"],
                     f"{run['loss']:.3f}" if ended else "-", f"{run['bound']:.3f}" if ended else "-", run["verdict"]])
    print_table(["policy", "entries", "interval", "tick", "work", "walk", "scan", "cycles/scan visit", "late", "lost",
                 "loss/visit", "bound", "verdict"], rows)

    print()
    rows = []
    for run in runs:
        ended = run["loss"] is not None
        rows.append([run["policy"], run["entries"], run["interval"],
                     f"{run['work_offered']:.3f}" if ended else "-", f"{run['work_accepted']:.3f}" if ended else "-",
                     run["backlog"] if ended else "-", f"{run['interval_offered']:.3f}",
                     f"{run['interval_accepted']:.3f}", run["interval_backlog"], run["short"]])
    print_table(["policy", "entries", "interval", "work offered", "work accepted", "backlog", "interval offered",
                 "interval accepted", "backlog at next tick", "framer short"], rows)

    print()
    rows = []
    for run in runs:
        for kind in KINDS:
            entry = run["kinds"][kind]
            holds = entry["holds"]
            rows.append([run["policy"], run["entries"], run["interval"], kind, entry["visits"], entry["cycles"],
                         per_visit(entry["cycles"], entry["visits"])]
                        + [holds[name] for name in HOLDS[1:]])
    print_table(["policy", "entries", "interval", "kind", "visits", "cycles", "per visit", "cursor", "no entry",
                 "guard", "write-back", "queue", "port"], rows)

    print()
    rows = []
    for run in runs:
        for phase in ("walk", "scan"):
            figures = run["phases"][phase]
            rows.append([run["policy"], run["entries"], run["interval"], phase, int(figures["cycles"]),
                         int(figures["merge_idle"]), int(figures.get("idle_guard", 0)),
                         int(figures.get("idle_blocked", 0)), f"{figures.get('offered', 0):.3f}",
                         int(figures.get("pool_empty", 0)), int(figures.get("backlog_end", 0)),
                         f"{figures.get('entries_held', 0):.1f}"])
    print_table(["policy", "entries", "interval", "phase", "cycles", "merge idle", "guard", "blocked", "offered",
                 "pool empty", "backlog", "entries held"], rows)

    misses = [run for run in runs if run["verdict"] != "pass"]
    print()
    for error in broken:
        print(f"no figures: {error}")
    for run in misses:
        print(f"miss: {run['policy']} at {run['entries']} entries, ticks {run['interval']} cycles apart, "
              f"{run['verdict'][6:]}")
    print(f"{len(runs) - len(misses)} of {len(paths)} runs pass, {len(misses)} miss, {len(broken)} without figures")
    return 1 if broken or misses or not paths else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
