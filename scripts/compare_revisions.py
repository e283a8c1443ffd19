#!/usr/bin/env python3
# Drop-in comparison of a revision's hand-off views with A0's
#
# Usage: compare_revisions.py --sdc SDC --insertion PS --means BASE.txt NEW.txt [--arcs PS] [--extremes PS]
#                             BASE_VIEWS NEW_VIEWS
#
# A revision that replaces A0 in the chip's slot must have A0's outline and every pin on the same layer at the
# same place, and its clock must arrive at its registers when A0's did: the port budgets count from the block's
# mean clock arrival, and the chip's tree is balanced to A0's. The check reads the abstract (nannygai_acq.lef)
# and the timing models at SS, TT and FF (nannygai_acq_ss.lib and so on) of both folders, and the mean clock
# insertion of each at each corner (scripts/mean_insertion.tcl, one line 'mean insertion CORNER CLOCK PS' each),
# and fails when the outline differs, a pin is missing, added or differs in direction, use or shapes, or a
# clock's mean insertion differs from A0's by more than --insertion ps at some corner.
#
# It also prints each corner's earliest and latest clock arrival in the models (their clock tree paths, which
# the SRAM clock pins set in both revisions) and each corner's port arc that lost most against A0's (setup,
# hold, clock-to-output at the SDC's load). With --extremes, a clock tree path that differs from A0's by more
# than that fails; with --arcs, an arc worse than A0's by more than that fails. Arcs better than A0's pass.
# With --groups FILE, it also writes a table of each port group (a bus or a single port) at each corner and for
# each figure: the group's worst arc in both revisions (the largest setup or hold requirement, the latest
# clock-to-output maximum, the earliest clock-to-output minimum), their difference, and the arc that changed
# most against A0's. The table is printed only; it judges nothing.
# With --other-outline (E0, which is not a drop-in), the outline and the pins' places are printed only, and the
# pins' names, directions and uses are still judged.
# --base-name names another base revision in the messages (D0's table of port groups against C0's), and
# without --insertion the mean insertion is printed only, as for D0, whose chip is timed anew at its clock.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import lef_pins, liberty_figures  # noqa: E402

CORNERS = ("ss", "tt", "ff")
UNITS = 1000
# Which way is worse for each figure: a larger setup or hold requirement, or a later output, is worse; an
# earlier output is worse for the chip's hold.
WORSE = {"setup": 1, "hold": 1, "clock_to_output_max": 1, "clock_to_output_min": -1}


def read_means(path):
    means = {}
    with open(path) as stream:
        for line in stream:
            found = re.fullmatch(r"mean insertion (\S+) (\S+) (-?[\d.]+)\s*", line)
            if found:
                key = (found[1], found[2])
                if key in means:
                    raise ValueError(f"{path}: two figures for {key[0]} {key[1]}")
                means[key] = float(found[3])
            elif line.strip():
                raise ValueError(f"{path}: unread line {line.strip()!r}")
    return means


def port_groups(corner, base, new):
    # One row for each port group and figure at this corner
    groups = {}
    for key in set(base) & set(new):
        port, figure, edge = key
        if figure not in WORSE:
            continue
        groups.setdefault((re.sub(r"\[\d+\]$", "", port), figure), []).append(key)
    rows = []
    for (group, figure), keys in sorted(groups.items()):
        sign = WORSE[figure]
        new_worst = max(keys, key=lambda key: sign * new[key][1])
        base_worst = max(keys, key=lambda key: sign * base[key][1])
        change = sign * (new[new_worst][1] - base[base_worst][1])
        largest = max(keys, key=lambda key: sign * (new[key][1] - base[key][1]))
        largest_change = sign * (new[largest][1] - base[largest][1])
        rows.append(f"{corner:<6} {group:<14} {figure:<20} {new[new_worst][1]:8.1f} {base[base_worst][1]:9.1f} "
                    f"{change:+7.1f}  {largest_change:+.1f} ({largest[0]} {largest[2]})")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare a revision's views with A0's")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--insertion", type=float, help="ps, on the mean insertion; only printed without it")
    parser.add_argument("--base-name", default="A0", help="name of the base revision in the messages")
    parser.add_argument("--means", nargs=2, required=True, metavar=("BASE", "NEW"))
    parser.add_argument("--arcs", type=float, help="ps; arcs are only printed without it")
    parser.add_argument("--extremes", type=float, help="ps; clock tree paths are only printed without it")
    parser.add_argument("--groups", help="file for the table of port groups")
    parser.add_argument("--other-outline", action="store_true", help="outline and pin places printed only")
    parser.add_argument("base")
    parser.add_argument("new")
    args = parser.parse_args()

    with open(args.sdc) as stream:
        found = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", stream.read(), re.M)
    if not found:
        print(f"compare revisions: no set_load on all outputs in {args.sdc}")
        return 1
    load = float(found[1])
    problems = []

    # Outline and pins
    base_pins, base_size, _ = lef_pins(os.path.join(args.base, "nannygai_acq.lef"), UNITS)
    new_pins, new_size, _ = lef_pins(os.path.join(args.new, "nannygai_acq.lef"), UNITS)
    if base_size != new_size and not args.other_outline:
        problems.append(f"outline {new_size} against {base_size} (nm)")
    moved = 0
    for name in sorted(set(base_pins) | set(new_pins)):
        if name not in new_pins:
            problems.append(f"pin {name}: missing")
        elif name not in base_pins:
            problems.append(f"pin {name}: added")
        elif base_pins[name][:2] != new_pins[name][:2]:
            problems.append(f"pin {name}: direction or use differs")
        elif base_pins[name] != new_pins[name]:
            moved += 1
            if not args.other_outline:
                problems.append(f"pin {name}: shapes differ")
    if args.other_outline:
        print(f"compare revisions: outline {base_size[0] / UNITS:.3f} x {base_size[1] / UNITS:.3f} um in {args.base_name}, "
              f"{moved} pins placed elsewhere (printed only)")
    print(f"compare revisions: outline {new_size[0] / UNITS:.3f} x {new_size[1] / UNITS:.3f} um, "
          f"{len(new_pins)} pins against {len(base_pins)}")

    # Mean insertion, corner by corner
    base_means = read_means(args.means[0])
    new_means = read_means(args.means[1])
    if set(base_means) != set(new_means) or {corner for corner, _clock in base_means} != set(CORNERS):
        problems.append(f"mean insertion for {sorted(new_means)} against {sorted(base_means)}: "
                        f"every corner of {', '.join(CORNERS)} is needed for both")
    for key in sorted(set(base_means) & set(new_means)):
        corner, clock = key
        difference = new_means[key] - base_means[key]
        print(f"compare revisions {corner}: {clock} mean insertion {new_means[key]:.1f} ps ({args.base_name} {base_means[key]:.1f}, "
              f"{difference:+.1f})")
        if args.insertion is not None and abs(difference) > args.insertion:
            problems.append(f"{corner}: {clock} mean insertion {new_means[key]:.1f} ps against {args.base_name}'s {base_means[key]:.1f}")

    # Timing models, corner by corner
    group_rows = []
    for corner in CORNERS:
        base = liberty_figures(os.path.join(args.base, f"nannygai_acq_{corner}.lib"), load)
        new = liberty_figures(os.path.join(args.new, f"nannygai_acq_{corner}.lib"), load)
        for key in sorted(set(base) - set(new)):
            problems.append(f"{corner}: {key[0]} {key[1]} ({key[2]}) missing")
        for key in sorted(set(new) - set(base)):
            problems.append(f"{corner}: {key[0]} {key[1]} ({key[2]}) added")
        insertion = {}
        worst_arc = (0.0, None)
        for key in sorted(set(base) & set(new)):
            port, figure, edge = key
            difference = new[key][1] - base[key][1]
            if figure.startswith("clock_tree_"):
                insertion.setdefault(port, []).append((figure, edge, base[key][1], new[key][1]))
                if args.extremes is not None and abs(difference) > args.extremes:
                    problems.append(f"{corner}: {port} {figure} ({edge}) {new[key][1]:.1f} ps against {args.base_name}'s "
                                    f"{base[key][1]:.1f}")
            elif figure in WORSE:
                worse = difference * WORSE[figure]
                if worse > worst_arc[0]:
                    worst_arc = (worse, key)
                if args.arcs is not None and worse > args.arcs:
                    problems.append(f"{corner}: {port} {figure} ({edge}) {new[key][1]:.1f} ps, "
                                    f"{worse:.1f} ps worse than {args.base_name}'s {base[key][1]:.1f}")
        for port, rows in sorted(insertion.items()):
            text = ", ".join(f"{figure[11:]} {edge} {new_value:.1f} ({args.base_name} {base_value:.1f})"
                             for figure, edge, base_value, new_value in rows)
            print(f"compare revisions {corner}: {port} clock tree paths {text}")
        group_rows += port_groups(corner, base, new)
        if worst_arc[1]:
            port, figure, edge = worst_arc[1]
            print(f"compare revisions {corner}: worst arc {port} {figure} ({edge}) {worst_arc[0]:.1f} ps worse than {args.base_name}'s")
        else:
            print(f"compare revisions {corner}: no arc worse than {args.base_name}'s")

    if args.groups:
        with open(args.groups, "w") as stream:
            stream.write(f"# Generated by scripts/compare_revisions.py --groups from the views in {args.base} ({args.base_name}) and "
                         f"{args.new}\n")
            stream.write("# ps, at the SDC's output load. worst: the group's worst arc in each revision (largest setup "
                         "or hold, latest clock_to_output_max, earliest clock_to_output_min); change: worse (+) or "
                         "better (-) for the chip; largest arc change: the one arc of the group that lost most\n")
            stream.write(f"{'corner':<6} {'group':<14} {'figure':<20} {'worst':>8} {f'{args.base_name} worst':>9} {'change':>7}  "
                         f"largest arc change\n")
            for row in group_rows:
                stream.write(row + "\n")
        print(f"compare revisions: {len(group_rows)} rows of port groups in {args.groups}")

    for problem in problems[:40]:
        print(f"compare revisions: {problem}")
    if len(problems) > 40:
        print(f"compare revisions: and {len(problems) - 40} more")
    verdict = "FAIL" if problems else "PASS"
    judged = [f"mean insertion within {args.insertion:g} ps" if args.insertion is not None else "mean insertion printed only"]
    if args.extremes is not None:
        judged.append(f"clock tree paths within {args.extremes:g} ps")
    if args.arcs is not None:
        judged.append(f"arcs at most {args.arcs:g} ps worse than {args.base_name}'s")
    shape = "pin names, directions and uses equal" if args.other_outline else "outline and pins equal"
    print(f"compare revisions: {verdict}, {len(problems)} problems ({shape}, {', '.join(judged)})")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"compare revisions: FAIL cannot run: {error}")
        sys.exit(1)
