#!/usr/bin/env python3
"""Port timing of a block's timing model held against flat timing of its netlists."""
import argparse
import csv
import sys

COLUMNS = ["port", "direction", "clock", "period", "late", "early"]

# figure name and the sign that makes a difference pessimistic
FIGURES = {
    ("input", "late"): ("setup", 1),
    ("input", "early"): ("hold", 1),
    ("output", "late"): ("latest change", 1),
    ("output", "early"): ("earliest change", -1),
}


class Unreadable(Exception):
    pass


def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise Unreadable(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields")
            port, direction, clock, period, late, early = fields
            if direction not in ("input", "output"):
                raise Unreadable(f"{path}:{number}: direction {direction}")
            try:
                values = [None if value == "none" else float(value) for value in (late, early)]
                float(period)
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {' '.join(fields)}")
            if port in rows:
                raise Unreadable(f"{path}:{number}: {port} given twice")
            rows[port] = (direction, clock, *values)
    if not rows:
        raise Unreadable(f"{path}: no ports")
    return rows


def number(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"),
                        help="a corner's name and its two port tables")
    parser.add_argument("--tolerance", type=float, required=True, help="optimism allowed in ns")
    parser.add_argument("--sample", nargs="*", default=[], help="ports listed one by one in the report")
    parser.add_argument("--title", default="timing model against flat timing")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = []
    summary = []
    samples = []
    for corner, flat_path, model_path in args.corner:
        try:
            flat = read_table(flat_path)
            model = read_table(model_path)
        except Unreadable as error:
            print(f"FAIL compare {corner}: cannot run: {error}")
            return 1

        for port in sorted(set(flat) ^ set(model)):
            failures.append(f"{corner} {port}: only in the {'flat' if port in flat else 'model'} table")

        # per figure: count, least and most pessimism, and the ports at both ends
        spread = {}
        for port in sorted(set(flat) & set(model)):
            direction, clock, *flat_values = flat[port]
            _, _, *model_values = model[port]
            for kind, flat_value, model_value in zip(("late", "early"), flat_values, model_values):
                name, sign = FIGURES[(direction, kind)]
                if (flat_value is None) != (model_value is None):
                    failures.append(f"{corner} {port} {name}: flat {number(flat_value)}, model {number(model_value)}")
                    continue
                if flat_value is None:
                    continue
                pessimism = sign * (model_value - flat_value)
                if pessimism < -args.tolerance:
                    failures.append(f"{corner} {port} {name}: model {model_value:.3f} ns, flat {flat_value:.3f} ns, "
                                    f"optimistic by {-pessimism:.3f} ns")
                entry = spread.setdefault(name, [0, (pessimism, port), (pessimism, port)])
                entry[0] += 1
                entry[1] = min(entry[1], (pessimism, port))
                entry[2] = max(entry[2], (pessimism, port))
                if port in args.sample and corner == args.corner[0][0]:
                    samples.append((corner, port, name, flat_value, model_value, pessimism))
        for name, (count, least, most) in spread.items():
            summary.append((corner, name, count, least, most))
        missing = [port for port in args.sample if port not in flat or port not in model]
        if missing:
            failures.append(f"{corner}: sample ports not timed: {' '.join(missing)}")

    lines = [args.title, ""]
    lines.append(f"Differences are model minus flat in ns, signed so that a positive one is pessimistic. "
                 f"Optimism beyond {args.tolerance:.3f} ns fails.")
    lines.append("")
    row = "{:<14} {:<16} {:>5}  {:>9}  {:<22} {:>9}  {:<22}"
    lines.append(row.format("corner", "figure", "ports", "least", "at", "most", "at"))
    for corner, name, count, least, most in summary:
        lines.append(row.format(corner, name, count, f"{least[0]:+.3f}", least[1], f"{most[0]:+.3f}", most[1]))
    lines.append("")
    row = "{:<22} {:<16} {:>8} {:>8} {:>9}"
    lines.append(f"Sample ports at {args.corner[0][0]}, in ns from the clock edge at the block's clock pin:")
    lines.append("")
    lines.append(row.format("port", "figure", "flat", "model", "pessimism"))
    for _, port, name, flat_value, model_value, pessimism in samples:
        lines.append(row.format(port, name, f"{flat_value:.3f}", f"{model_value:.3f}", f"{pessimism:+.3f}"))
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"compare: {'passed' if not failures else f'{len(failures)} failed'}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    for corner, name, count, least, most in summary:
        print(f"{corner} {name}: {count} ports, pessimism {least[0]:+.3f} to {most[0]:+.3f} ns")
    print(f"compare: {'passed' if not failures else f'{len(failures)} failed'}, report in {args.output}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
