#!/usr/bin/env python3
"""Compare the tables of scripts/estimate_spread.tcl between a view before routing and the
extraction of the routed database: how much better each view reads hold at FF than the
extraction, which hold margin in that view would have reached the endpoints left under a
target after routing, and how much slew rose from the view to the extraction.

    estimate_spread.py FOLDER VIEW [--target PS] [--margins 5,10,15] [--slew-margins 10,20,30]

Fails on a missing table or an unreadable row.
"""
import argparse
import sys


def read_table(path, columns):
    rows = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != columns:
                    sys.exit(f"FAIL  {path}:{number}: {len(fields)} fields, not {columns}")
                try:
                    rows[fields[0]] = float(fields[1])
                except ValueError:
                    sys.exit(f"FAIL  {path}:{number}: unreadable value {fields[1]!r}")
    except OSError as error:
        sys.exit(f"FAIL  {error}")
    if not rows:
        sys.exit(f"FAIL  {path} is empty")
    return rows


def percentile(values, fraction):
    return values[min(len(values) - 1, int(len(values) * fraction))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("view", choices=["est", "grt"])
    parser.add_argument("--target", type=float, default=5.0)
    parser.add_argument("--margins", default="5,10,15,20")
    parser.add_argument("--slew-margins", default="10,20,30,35")
    parser.add_argument("--slew-limit", type=float, default=320.0)
    args = parser.parse_args()

    view = read_table(f"{args.folder}/hold_{args.view}.tsv", 3)
    ext = read_table(f"{args.folder}/hold_ext.tsv", 3)
    # an endpoint of the extraction's table that the view's table lacks reads 60 ps or more
    # in the view, above every margin tried
    both = [(ext[pin], view[pin]) for pin in ext if pin in view]
    optimism = sorted(before - after for after, before in both)
    print(f"hold at FF, {args.view} against the extraction, {len(both)} endpoints under 60 ps in both")
    print("  the view reads better by: median {:.1f} ps, 90th percentile {:.1f}, 95th {:.1f}, "
          "99th {:.1f}, largest {:.1f}".format(percentile(optimism, 0.5), percentile(optimism, 0.9),
                                             percentile(optimism, 0.95), percentile(optimism, 0.99),
                                             optimism[-1]))
    under = {pin: slack for pin, slack in ext.items() if slack < args.target}
    print(f"  endpoints under {args.target:g} ps after routing: {len(under)}")
    for margin in [float(m) for m in args.margins.split(",")]:
        reached = sum(1 for pin in under if view.get(pin, 60.0) < margin)
        touched = sum(1 for slack in view.values() if slack < margin)
        print(f"  margin {margin:4g} ps: reaches {reached} of them, {touched} endpoints under it in the view")

    view_slew = read_table(f"{args.folder}/slew_{args.view}.tsv", 2)
    ext_slew = read_table(f"{args.folder}/slew_ext.tsv", 2)
    ratios = sorted(ext_slew[pin] / view_slew[pin] for pin in view_slew
                    if pin in ext_slew and view_slew[pin] > 220)
    over = [pin for pin, slew in ext_slew.items() if slew > args.slew_limit]
    print(f"slew, {args.view} against the extraction, {len(ratios)} pins over 220 ps in the view")
    print("  extraction over view: median {:.3f}, 95th percentile {:.3f}, 99th {:.3f}, largest {:.3f}"
          .format(percentile(ratios, 0.5), percentile(ratios, 0.95), percentile(ratios, 0.99), ratios[-1]))
    print(f"  pins over {args.slew_limit:g} ps after routing: {len(over)}")
    for margin in [float(m) for m in args.slew_margins.split(",")]:
        limit = args.slew_limit * (1 - margin / 100)
        reached = sum(1 for pin in over if view_slew.get(pin, 0.0) > limit)
        touched = sum(1 for slew in view_slew.values() if slew > limit)
        print(f"  margin {margin:4g}%: reaches {reached} of them, {touched} pins over {limit:.0f} ps in the view")


if __name__ == "__main__":
    main()
