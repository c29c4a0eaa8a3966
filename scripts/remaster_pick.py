#!/usr/bin/env python3
"""Choose the hold re-master changes of a speed grade's routed top.

Each round of flow/top_remaster.tcl times one corner a session and writes,
in its round folder, the worst packet-input path to each register with its
cells (CORNER.paths.tsv), the top's worst slack (CORNER.summary.tsv) and
each candidate change timed alone (CORNER.trials.tsv). This script reads a
round's three corners and either ends the stage, with the round's changes
as the result, or writes the changes and candidates of the next round.

A register is short where its hold at FF or TT is under the hold floor.
Its candidates are the cells on its worst FF and TT paths: each gate or
buffer in the other flavors of the same cell, and each buffer as another
buffer or delay cell of the list below, in any flavor, no wider than
itself. For each short register, one candidate or a pair on two cells is
chosen, estimated as the sum of the changes that each made alone, which
gives the largest least margin over the setup floor at SS and the hold
floor at FF and TT, which takes none of the three below its floor, or
below its start where it starts under the floor, and which leaves every
path through each cell to another register at least as far over those
floors as it was. The next round times the changes together, so that an
estimate never stands as a result, and lists candidates only for the
registers still short and those that no estimate lifted.
"""

import argparse
import itertools
import os
import re
import sys

CORNERS = ("SS", "FF", "TT")
FLAVORS = ("R", "L", "SL")
BUFFERS = ("BUFx2", "BUFx3", "BUFx4", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


def fail(text):
    sys.exit(f"remaster pick: FAIL {text}")


def read_tsv(path, header):
    """Return the rows of a tab-separated file whose first line is header."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as listing:
        lines = listing.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} has no header {header}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unreadable line in {path}: {line}")
        rows.append(fields)
    return rows


def read_paths(round_dir, corner):
    """Return {endpoint pin: (slack, [(instance, master)])}."""
    paths = {}
    for endpoint, slack, cells in read_tsv(os.path.join(round_dir, f"{corner}.paths.tsv"),
                                           ["endpoint", "slack_ps", "cells"]):
        pairs = []
        for cell in cells.split(","):
            if cell:
                name, _, master = cell.rpartition(":")
                pairs.append((name, master))
        paths[endpoint] = (float(slack), pairs)
    return paths


def read_summary(round_dir, corner):
    rows = read_tsv(os.path.join(round_dir, f"{corner}.summary.tsv"), ["figure", "slack_ps"])
    return {figure: float(slack) for figure, slack in rows}


def read_changes(path):
    """Return [(instance, from, to)] of a change list, in order."""
    if not os.path.exists(path):
        return []
    return [tuple(row) for row in read_tsv(path, ["instance", "from", "to"])]


def write_tsv(path, header, rows):
    with open(path, "w") as listing:
        listing.write("\t".join(header) + "\n")
        for row in rows:
            listing.write("\t".join(str(field) for field in row) + "\n")


def lef_widths(lef_dir):
    """Return {master: width in um} of the standard cells' LEFs."""
    widths = {}
    for name in sorted(os.listdir(lef_dir)):
        if not re.match(r"asap7sc7p5t_28_(R|L|SL)_1x_.*\.lef$", name):
            continue
        master = None
        with open(os.path.join(lef_dir, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    widths[master] = float(words[1])
                    master = None
    if not widths:
        fail(f"no cell sizes in {lef_dir}")
    return widths


def alternatives(name, master, widths):
    """Return the masters that a cell may take instead of its own."""
    if SEQUENTIAL.match(master) or re.match(r"^(input|output)\d+$", name):
        return []
    match = CELL.match(master)
    if not match:
        return []
    base, _ = match.groups()
    found = [f"{base}_ASAP7_75t_{flavor}" for flavor in FLAVORS]
    if base in BUFFERS or re.match(r"^BUFx\d+f?$", base):
        for other in BUFFERS:
            for flavor in FLAVORS:
                candidate = f"{other}_ASAP7_75t_{flavor}"
                if candidate in widths and widths[candidate] <= widths[master] + 1e-9:
                    found.append(candidate)
    return sorted({cell for cell in found if cell in widths and cell != master})


def margin(setup, hold_ff, hold_tt, floors):
    setup_floor, hold_floor = floors
    return min(setup - setup_floor, hold_ff - hold_floor, hold_tt - hold_floor)


def round_state(round_dir):
    """Return (changes, summaries, packet-input paths) of a timed round, or None."""
    if not all(os.path.exists(os.path.join(round_dir, f"{corner}.summary.tsv")) for corner in CORNERS):
        return None
    return (read_changes(os.path.join(round_dir, "base.tsv")),
            {corner: read_summary(round_dir, corner) for corner in CORNERS},
            {corner: read_paths(round_dir, corner) for corner in CORNERS})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--round-dir", required=True)
    parser.add_argument("--next-dir", required=True, help="folder of the next round")
    parser.add_argument("--base", required=True, help="changes that this round made")
    parser.add_argument("--result", required=True, help="the stage's changes, written when it ends")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--setup-floor-ps", type=float, required=True)
    parser.add_argument("--hold-floor-ps", type=float, required=True)
    parser.add_argument("--hold-goal-ps", type=float, required=True)
    parser.add_argument("--last", action="store_true", help="this round may not ask for another")
    args = parser.parse_args()
    floors = (args.setup_floor_ps, args.hold_floor_ps)

    paths = {corner: read_paths(args.round_dir, corner) for corner in CORNERS}
    summary = {corner: read_summary(args.round_dir, corner) for corner in CORNERS}
    base = read_changes(args.base)

    def hold_at(corner, endpoint):
        return paths[corner][endpoint][0] if endpoint in paths[corner] else 60.0

    def setup_at(endpoint):
        return paths["SS"][endpoint][0] if endpoint in paths["SS"] else 60.0

    def state(endpoint):
        return (setup_at(endpoint), hold_at("FF", endpoint), hold_at("TT", endpoint))

    # Registers short of the hold floor at FF or TT or of the setup floor
    # at SS, worst first
    short = {endpoint for corner in ("FF", "TT") for endpoint, (slack, _) in paths[corner].items()
             if slack < args.hold_floor_ps}
    short |= {endpoint for endpoint, (slack, _) in paths["SS"].items() if slack < args.setup_floor_ps}
    short = sorted(short, key=lambda endpoint: margin(*state(endpoint), floors))
    for corner in CORNERS:
        kind = "setup" if corner == "SS" else "hold"
        print(f"remaster pick: {corner} {kind} worst {summary[corner]['worst']:.1f} ps, "
              f"packet inputs {summary[corner]['packet_inputs']:.1f} ps")
    for endpoint in short:
        setup, hold_ff, hold_tt = state(endpoint)
        print(f"remaster pick: short: {endpoint} setup SS {setup:.1f}, hold FF {hold_ff:.1f}, TT {hold_tt:.1f} ps")

    # Choose from this round's trials
    first = not os.path.exists(os.path.join(args.round_dir, "candidates.tsv"))
    chosen = {}
    settled = set()
    planned = {}
    if not first:
        trials = {}
        header = ["endpoint", "instance", "from", "to", "endpoint_ps", "endpoint_before_ps", "through_ps",
                  "through_before_ps"]
        for corner in CORNERS:
            for endpoint, name, source, to, at_end, end_before, through, before in read_tsv(
                    os.path.join(args.round_dir, f"{corner}.trials.tsv"), header):
                trials.setdefault((endpoint, name, to), {})[corner] = (
                    float(at_end) - float(end_before), float(through), float(before))
        trials = {key: value for key, value in trials.items() if set(value) == set(CORNERS)}
        for endpoint in short:
            # Changes chosen for registers before this one that lie on its
            # paths count in its start
            start = list(state(endpoint))
            for name, to in chosen.items():
                if (endpoint, name, to) in trials:
                    for index, corner in enumerate(CORNERS):
                        start[index] += trials[(endpoint, name, to)][corner][0]
            start = tuple(start)
            singles = []
            for (trial_end, name, to), by_corner in trials.items():
                if trial_end != endpoint or name in chosen:
                    continue
                # Every path through the cell to another register keeps its
                # distance over the floors
                through_ok = all(
                    by_corner[corner][1] >= min(floor, by_corner[corner][2]) - 0.05
                    for corner, floor in (("SS", args.setup_floor_ps), ("FF", args.hold_floor_ps),
                                          ("TT", args.hold_floor_ps)))
                if through_ok:
                    singles.append((name, to, tuple(by_corner[corner][0] for corner in CORNERS)))
            start_margin = margin(*start, floors)
            options = [[single] for single in singles]
            options += [list(pair) for pair in itertools.combinations(singles, 2) if pair[0][0] != pair[1][0]]
            # No option takes a slack below its floor, or below its start
            # where it starts under the floor
            bounds = (min(args.setup_floor_ps, start[0]), min(args.hold_floor_ps, start[1]),
                      min(args.hold_floor_ps, start[2]))
            scored = []
            for option in options:
                estimate = tuple(value + sum(item[2][index] for item in option)
                                 for index, value in enumerate(start))
                if any(value < bound - 0.05 for value, bound in zip(estimate, bounds)):
                    continue
                # Registers already planned in this round whose paths run
                # through the option's cells keep their floors, or their
                # plan where it lies under them
                others = {}
                for other, planned_state in planned.items():
                    deltas = [trials[(other, name, to)] for name, to, _ in option if (other, name, to) in trials]
                    if deltas:
                        others[other] = tuple(value + sum(delta[corner][0] for delta in deltas)
                                              for value, corner in zip(planned_state, CORNERS))
                if any(value < min(floor, planned[other][index]) - 0.05
                       for other, values in others.items()
                       for index, (value, floor) in enumerate(zip(values, (args.setup_floor_ps, args.hold_floor_ps,
                                                                          args.hold_floor_ps)))):
                    continue
                scored.append((margin(*estimate, floors), option, estimate, others))
            best_margin = max((item[0] for item in scored), default=start_margin)
            if best_margin <= start_margin + 0.2:
                planned[endpoint] = start
                if start_margin >= 0:
                    settled.add(endpoint)
                print(f"remaster pick: {endpoint}: no candidate lifts its least margin")
                continue
            # Of the options within 0.3 ps of the best, the fewest changes
            near = [item for item in scored if item[0] >= best_margin - 0.3]
            value, option, estimate, others = min(near, key=lambda item: (len(item[1]), -item[0]))
            for name, to, _ in option:
                chosen[name] = to
            planned.update(others)
            planned[endpoint] = estimate
            if value >= 0:
                settled.add(endpoint)
            print(f"remaster pick: {endpoint}: " + ", ".join(f"{name} to {to}" for name, to, _ in option)
                  + f", estimated setup SS {estimate[0]:.1f}, hold FF {estimate[1]:.1f}, TT {estimate[2]:.1f} ps")

    if (not chosen and not (first and short)) or args.last:
        # End with the timed round that keeps sign-off's bars at every
        # corner and holds the most at FF and TT; round 0, which changes
        # nothing, is one of them
        parent = os.path.dirname(os.path.abspath(args.round_dir))
        rounds = []
        for name in sorted(os.listdir(parent)):
            match = re.match(r"^round(\d+)$", name)
            if match:
                timed = round_state(os.path.join(parent, name))
                if timed:
                    rounds.append((int(match.group(1)), timed))
        best = None
        for number, (changes, sums, _) in sorted(rounds):
            if min(sums[corner]["worst"] for corner in CORNERS) < 0:
                print(f"remaster pick: round {number} misses sign-off's bar and is not kept")
                continue
            value = (min(sums["FF"]["packet_inputs"], sums["TT"]["packet_inputs"]), -len(changes))
            if best is None or value > best[0]:
                best = (value, number, changes, sums)
        if best is None:
            fail("no timed round keeps sign-off's bars, round 0 among them")
        _, number, changes, sums = best
        write_tsv(args.result, ["instance", "from", "to"], changes)
        kept_paths = dict(rounds)[number][2]
        missed = sorted({endpoint for corner in ("FF", "TT") for endpoint, (slack, _) in kept_paths[corner].items()
                         if slack < args.hold_goal_ps})
        for endpoint in missed:
            worst = min(kept_paths[corner][endpoint][0] for corner in ("FF", "TT") if endpoint in kept_paths[corner])
            print(f"remaster pick: short of the hold goal: {endpoint} keeps {worst:.1f} ps")
        print(f"remaster pick: ended with round {number}'s {len(changes)} changes: setup SS "
              f"{sums['SS']['worst']:.1f} ps, hold FF {sums['FF']['worst']:.1f} ps, TT {sums['TT']['worst']:.1f} ps, "
              f"{len(missed)} registers under the hold goal")
        return

    # The next round: this round's changes with the chosen ones, and the
    # candidates of the registers still short
    merged = {name: [source, to] for name, source, to in base}
    masters = {}
    for corner in CORNERS:
        for _, (_, cells) in paths[corner].items():
            for name, master in cells:
                masters[name] = master
    for name, to in chosen.items():
        if name in merged:
            merged[name][1] = to
        else:
            merged[name] = [masters[name], to]
    next_base = [(name, source, to) for name, (source, to) in merged.items() if source != to]
    os.makedirs(args.next_dir, exist_ok=True)
    write_tsv(os.path.join(args.next_dir, "base.tsv"), ["instance", "from", "to"], next_base)
    widths = lef_widths(args.lef_dir)
    rows = []
    for endpoint in short:
        # A register whose chosen changes are estimated to lift it over the
        # floors waits for the next round to time them
        if endpoint in settled:
            continue
        cells = {}
        for corner in CORNERS:
            if endpoint in paths[corner]:
                for name, master in paths[corner][endpoint][1]:
                    cells[name] = merged[name][1] if name in merged else master
        for name, master in sorted(cells.items()):
            for to in alternatives(name, master, widths):
                rows.append((endpoint, name, master, to))
    write_tsv(os.path.join(args.next_dir, "candidates.tsv"), ["endpoint", "instance", "from", "to"], rows)
    print(f"remaster pick: next round: {len(next_base)} changes, {len(rows)} candidates for "
          f"{len(short) - len(settled)} registers")


if __name__ == "__main__":
    main()
