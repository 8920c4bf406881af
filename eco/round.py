#!/usr/bin/env python3
"""One timing ECO round on a copy of the previous round's database, the base's for round 1."""

import argparse
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import instance_changes  # noqa: E402
import plan  # noqa: E402


class RoundFailed(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def signoff_parasitics(folder, def_path):
    """the SS and FF parasitics of a sign-off run in folder, if that run read this DEF"""
    try:
        inputs = json.load(open(os.path.join(folder, "report.json")))["inputs"]
    except (OSError, ValueError, KeyError):
        return None
    spefs = [os.path.join(folder, "parasitics", f"{corner}.spef") for corner in ("SS", "FF")]
    judged = {value for name, value in inputs.items() if name.endswith("6_final.def")}
    if digest(def_path) in judged and all(os.path.isfile(spef) for spef in spefs):
        return spefs
    return None


def discard(round_dir):
    """a failed round keeps its files for a look, but not the database that make takes for the round's result"""
    database = os.path.join(round_dir, "6_final.odb")
    if os.path.exists(database):
        os.rename(database, os.path.join(round_dir, "6_final.failed.odb"))


def extract(command, def_path, spef, round_dir):
    """the DEF's parasitics by the extraction that sign-off runs, once for both corners, since the kit has one set
    of RC rules"""
    if not (os.path.isfile(spef) and os.path.getmtime(spef) >= os.path.getmtime(def_path)):
        env = dict(os.environ, ECO_EXTRACT_DEF=def_path, ECO_EXTRACT_SPEF=spef + ".new")
        run(shlex.split(command) + ["eco/extract.tcl"], os.path.join(round_dir, "extract.log"), env)
        os.replace(spef + ".new", spef)
    return spef, spef


def run(command, log, env):
    with open(log, "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if status != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-5:]
        raise RoundFailed(f"{' '.join(command[:3])} exited {status}, see {log}: " + " | ".join(tail))


def slvt_count(instances):
    cells = [master for master, _ in instances.values() if not master.startswith("TAPCELL")
             and master.rsplit("_", 1)[-1] in ("R", "L", "SL") and "_ASAP7_75t_" in master]
    return sum(1 for master in cells if master.endswith("_SL")), len(cells)


def read_summary(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if words and words[0] in ("slow", "fast"):
            for key, value in zip(words[1::2], words[2::2]):
                figures[f"{words[0]}_{key}"] = float(value)
        elif words and words[0] == "failing_ends":
            figures["failing_ends"] = int(words[1])
    if len(figures) != 9:
        raise RoundFailed(f"{path}: cannot read the timing summary")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--round", type=int, required=True)
    parser.add_argument("--base", required=True, help="the base's build folder, with 6_final.odb and .def")
    parser.add_argument("--eco", required=True, help="the revision's folder, one round_N below it for each round")
    parser.add_argument("--base-signoff", required=True, help="the sign-off run of the base, for its parasitics")
    parser.add_argument("--layout-run", required=True, help="command line that runs a layout script")
    parser.add_argument("--extract-run", required=True,
                        help="command line that runs the extraction script as sign-off runs its extraction")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period", type=float, required=True, help="clk period, ps")
    parser.add_argument("--setup-margin", type=float, required=True, help="setup slack aimed at, ps")
    parser.add_argument("--hold-margin", type=float, required=True, help="hold slack kept, ps")
    parser.add_argument("--touch-max", type=float, required=True, help="percent of the base's placed instances")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of cells")
    parser.add_argument("--edits", type=int, required=True, help="most edits in one round")
    parser.add_argument("--path-limit", type=int, required=True)
    parser.add_argument("--fanout", type=int, required=True,
                        help="fanout from which a net's other loads are buffered")
    parser.add_argument("--wire", type=float, required=True, help="wire delay from which a wire is buffered, ps")
    parser.add_argument("--buffers", required=True, help="buffer cells tried, separated by spaces")
    args = parser.parse_args()

    number = args.round
    round_dir = os.path.join(args.eco, f"round_{number}")
    start_dir = args.base if number == 1 else os.path.join(args.eco, f"round_{number - 1}")
    start_db = os.path.join(start_dir, "6_final.odb")
    start_def = os.path.join(start_dir, "6_final.def")
    base_def = os.path.join(args.base, "6_final.def")
    earlier = [os.path.join(args.eco, f"round_{index}", "6_final.def") for index in range(1, number)]
    os.makedirs(round_dir, exist_ok=True)
    for name in ("6_final.odb", "6_final.failed.odb", "6_final.def", "summary.txt", "route_faults.txt"):
        if os.path.exists(os.path.join(round_dir, name)):
            os.remove(os.path.join(round_dir, name))

    try:
        for path in [start_db, start_def, base_def] + earlier:
            if not os.path.isfile(path):
                raise RoundFailed(f"no {path}")

        # sign-off's parasitics of the start: those of the base's sign-off run if it read this DEF, else the same
        # extraction run here
        if number == 1:
            spefs = signoff_parasitics(args.base_signoff, start_def) or \
                extract(args.extract_run, start_def, os.path.join(args.eco, "base.spef"), round_dir)
        else:
            spefs = signoff_parasitics(os.path.join(start_dir, "signoff"), start_def) or \
                extract(args.extract_run, start_def, os.path.join(start_dir, "signoff.spef"), round_dir)

        env = dict(os.environ, ECO_START_DB=start_db, ECO_SPEF_SLOW=spefs[0], ECO_SPEF_FAST=spefs[1],
                   ECO_SDC=args.sdc, ECO_PERIOD=f"{args.period:g}", SDC_CLK_PERIOD=f"{args.period:g}",
                   ECO_ROUND_DIR=round_dir, ECO_SETUP_MARGIN=f"{args.setup_margin:g}",
                   ECO_HOLD_MARGIN=f"{args.hold_margin:g}", ECO_PATH_LIMIT=str(args.path_limit),
                   ECO_FANOUT=str(args.fanout), ECO_WIRE_PS=f"{args.wire:g}", ECO_BUFFERS=args.buffers,
                   ECO_ROUND=str(number))
        env.pop("SDC_MODE", None)

        # paths and trials
        run(shlex.split(args.layout_run) + ["eco/paths.tcl"], os.path.join(round_dir, "paths.log"), env)
        before = read_summary(os.path.join(round_dir, "before.txt"))

        # budget and SLVT count
        base = instance_changes.read_def(base_def)
        start = instance_changes.read_def(start_def)
        placed = sum(1 for _, place in base.values() if place and place[0] in instance_changes.PLACED)
        bound = int(placed * args.touch_max / 100.0)
        used = sum(len(found) for found in instance_changes.changes(base, start).values())
        budget = min(args.edits, bound - used)
        if budget <= 0:
            raise RoundFailed(f"the revision has touched {used} instances of its {bound}, none are left")
        slvt = slvt_count(start)

        paths = plan.read_paths(os.path.join(round_dir, "paths.tsv"))
        if not paths:
            # the start meets the aim everywhere, so the round's layout is the start's, unchanged
            for name in ("6_final.odb", "6_final.def", "6_final.v", "6_final.spef"):
                shutil.copyfile(os.path.join(start_dir, name), os.path.join(round_dir, name))
            chosen = []
            own = after = before
            print(f"eco round {number}: no path under {args.setup_margin:g} ps in the start; the round keeps it "
                  "as it is")
        else:
            options = plan.read_options(os.path.join(round_dir, "trials.tsv"), os.path.join(round_dir, "buffers.tsv"),
                                        args.setup_margin)

            # edits whose nets an earlier route could not finish are left out, save changes of threshold
            refused = set()
            for path in [os.path.join(args.eco, f"round_{index}", "refused.txt") for index in range(1, number)]:
                refused.update(open(path).read().split())
            refused_here = os.path.join(round_dir, "refused.txt")
            open(refused_here, "w").close()
            for attempt in (1, 2, 3):
                # the last attempt takes changes of threshold alone, which keep every wire
                usable = [option for option in options
                          if plan.is_swap(option) or (attempt < 3 and option.instance not in refused)]
                chosen, left, slvt_after = plan.choose(paths, usable, args.setup_margin, args.hold_margin, slvt,
                                                       args.slvt_max, budget)
                if not chosen:
                    raise RoundFailed(f"no edit found for the {len(paths)} paths under {args.setup_margin:g} ps")
                plan.write_edits(os.path.join(round_dir, "edits.tcl"), chosen)
                plan.write_report(os.path.join(round_dir, "plan.txt"), paths, chosen, left, args.setup_margin, slvt,
                                  slvt_after)

                # the round's layout
                faults = os.path.join(round_dir, "route_faults.txt")
                if os.path.exists(faults):
                    os.remove(faults)
                try:
                    run(shlex.split(args.layout_run) + ["eco/round.tcl"], os.path.join(round_dir, "round.log"), env)
                    break
                except RoundFailed:
                    named = set(open(faults).read().split()) if os.path.exists(faults) else set()
                    routed = {option.instance for option in chosen if not plan.is_swap(option)}
                    dropped = routed & named
                    if attempt == 3 or not routed:
                        raise
                    if dropped:
                        print(f"eco round {number}: the route could not finish the nets of {', '.join(sorted(dropped))}; "
                              "planned again without them")
                    else:
                        # the route broke nets that the round did not give it (on the base of commit 9ee0c9d, 96 opens
                        # on port nets beside 23 rerouted nets), so the next plan takes changes of threshold alone,
                        # which keep every wire
                        dropped = {option.instance for option in options if not plan.is_swap(option)}
                        print(f"eco round {number}: the route broke nets that it was not given; planned again with "
                              "changes of threshold alone")
                    refused |= dropped
                    with open(refused_here, "a") as out:
                        out.write("\n".join(sorted(dropped)) + "\n")
            own = read_summary(os.path.join(round_dir, "own.txt"))

            # timing on the extraction as sign-off makes it, which the next round reads too
            round_def = os.path.join(round_dir, "6_final.def")
            round_spefs = extract(args.extract_run, round_def, os.path.join(round_dir, "signoff.spef"), round_dir)
            env.update(ECO_START_DB=os.path.join(round_dir, "6_final.odb"), ECO_SPEF_SLOW=round_spefs[0],
                       ECO_SPEF_FAST=round_spefs[1])
            run(shlex.split(args.layout_run) + ["eco/timing.tcl"], os.path.join(round_dir, "timing.log"), env)
            after = read_summary(os.path.join(round_dir, "after.txt"))

        layouts = [base] + [instance_changes.read_def(path) for path in earlier] + \
            [instance_changes.read_def(os.path.join(round_dir, "6_final.def"))]
    except (OSError, RoundFailed, plan.Unreadable, instance_changes.Unreadable, ValueError) as error:
        print(f"eco round {number}: FAIL {error}")
        discard(round_dir)
        return 1

    this_round = instance_changes.changes(layouts[-2], layouts[-1])
    total = instance_changes.changes(base, layouts[-1])
    touched = sum(len(found) for found in total.values())
    slvt_end = slvt_count(layouts[-1])
    lines = [
        f"round {number} on {start_db}",
        f"parasitics read: {spefs[0]} (slow), {spefs[1]} (fast)",
        f"paths under {args.setup_margin:g} ps: {len(paths)}; edits chosen {len(chosen)}",
        "",
        f"{'':24s} {'before':>10s} {'after':>10s}",
        f"{'setup WNS slow (ps)':24s} {before['slow_setup_wns']:10.2f} {after['slow_setup_wns']:10.2f}",
        f"{'setup TNS slow (ps)':24s} {before['slow_setup_tns']:10.2f} {after['slow_setup_tns']:10.2f}",
        f"{'failing ends slow':24s} {before['failing_ends']:10d} {after['failing_ends']:10d}",
        f"{'hold WNS fast (ps)':24s} {before['fast_hold_wns']:10.2f} {after['fast_hold_wns']:10.2f}",
        f"{'hold WNS slow (ps)':24s} {before['slow_hold_wns']:10.2f} {after['slow_hold_wns']:10.2f}",
        f"{'setup WNS slow, own (ps)':24s} {'':>10s} {own['slow_setup_wns']:10.2f}",
        "before: on sign-off's extraction of the start; after: on the same extraction of the round; own: on the "
        "round's own extraction",
        "",
        "this round: " + ", ".join(f"{kind} {len(this_round[kind])}" for kind in instance_changes.KINDS),
        "in all: " + ", ".join(f"{kind} {len(total[kind])}" for kind in instance_changes.KINDS)
        + f"; {touched} of {placed} placed instances ({100.0 * touched / placed:.2f}%), at most {bound}",
        f"SLVT: {slvt_end[0]} of {slvt_end[1]} cells ({100.0 * slvt_end[0] / slvt_end[1]:.2f}%), "
        f"at most {args.slvt_max:g}%",
    ]
    failures = []
    if touched > bound:
        failures.append(f"{touched} instances touched, over {bound}")
    if 100.0 * slvt_end[0] / slvt_end[1] > args.slvt_max:
        failures.append(f"SLVT share over {args.slvt_max:g}%")
    if after["fast_hold_wns"] < 0 or after["slow_hold_wns"] < 0:
        failures.append("hold fails")
    lines.append("")
    lines.append(f"eco round {number}: " + ("FAIL " + "; ".join(failures) if failures else "PASS"))
    with open(os.path.join(round_dir, "summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        discard(round_dir)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
