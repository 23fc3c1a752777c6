#!/usr/bin/env python3
"""Raises the checks of a tile timing view to the input budgets of its SDC."""

import argparse
import re
import subprocess
import sys

# The SDC is run in a safe Tcl interpreter in which only clocks, uncertainty
# and input delays are recorded. A command that is not known there stops the
# script, so that a new kind of constraint is never passed over.
SDC_READER = r"""
set reader [interp create -safe]
foreach command {set_timing_derate set_max_transition set_driving_cell set_load
                 set_output_delay set_case_analysis} {
    $reader eval [list proc $command args {}]
}
foreach command {current_design all_inputs all_outputs} {
    $reader eval [list proc $command args [list return <$command>]]
}
$reader eval {
    proc get_ports {patterns args} {
        if {[llength $args] || [string match -* $patterns]} { error "get_ports with options" }
        return $patterns
    }
    proc get_clocks {patterns} { return $patterns }
    proc at_mean_arrival {clock} { list -clock $clock }
}

proc record_clock {args} {
    set name ""
    set period ""
    foreach {option value} $args {
        switch -- $option {
            -name { set name $value }
            -period { set period $value }
        }
    }
    if {$name eq "" || $period eq ""} { error "create_clock without -name or -period" }
    puts "clock $name $period"
}

proc record_uncertainty {args} {
    set checks {setup hold}
    set words {}
    foreach word $args {
        switch -- $word {
            -setup { set checks setup }
            -hold { set checks hold }
            default { lappend words $word }
        }
    }
    if {[llength $words] != 2} { error "cannot read set_clock_uncertainty $args" }
    lassign $words value clocks
    foreach clock $clocks {
        foreach check $checks { puts "uncertainty $clock $check $value" }
    }
}

proc record_input_delay {args} {
    set sides {max min}
    set clock ""
    set words {}
    for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        switch -- $word {
            -clock { set clock [lindex $args [incr at]] }
            -reference_pin { incr at }
            -max { set sides max }
            -min { set sides min }
            -add_delay {}
            default { lappend words $word }
        }
    }
    if {[llength $words] != 2 || $clock eq ""} { error "cannot read set_input_delay $args" }
    lassign $words value ports
    foreach pattern $ports {
        foreach side $sides { puts "input $side $pattern $value $clock" }
    }
}

# The sign-off's clock-arrival procedures are left out, and every other
# file is read as part of the SDC.
proc source_into {reader path} {
    if {[file tail $path] eq "sdc.tcl"} return
    set handle [open $path]
    set text [read $handle]
    close $handle
    $reader eval $text
}

$reader alias create_clock record_clock
$reader alias set_clock_uncertainty record_uncertainty
$reader alias set_input_delay record_input_delay
$reader alias source source_into $reader
$reader alias unknown apply {{command args} { error "unknown SDC command $command" }}
source_into $reader [lindex $argv 0]
"""

# Windows by check kind: setup-like checks bound the late arrival, hold-like
# checks the early one.
LATE_CHECKS = {"setup_rising", "recovery_rising"}
EARLY_CHECKS = {"hold_rising", "removal_rising"}


class Failure(Exception):
    pass


def read_budgets(sdc):
    run = subprocess.run(["tclsh", "/dev/stdin", sdc], input=SDC_READER, text=True, capture_output=True)
    if run.returncode != 0:
        raise Failure(f"{sdc}: {run.stderr.strip().splitlines()[0] if run.stderr.strip() else 'the reader stopped'}")
    clocks = {}
    delays = []
    for line in run.stdout.splitlines():
        fields = line.split()
        try:
            if fields[0] == "clock" and len(fields) == 3:
                clocks.setdefault(fields[1], {})["period"] = float(fields[2])
            elif fields[0] == "uncertainty" and len(fields) == 4:
                clocks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif fields[0] == "input" and len(fields) == 5:
                delays.append((fields[1], fields[2], float(fields[3]), fields[4]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{sdc}: unread line from the SDC reader: {line!r}")
    return clocks, delays


def port_pattern(pattern):
    """An SDC port pattern, in which only * and ? are wildcards."""
    text = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.compile(text + r"\Z")


def group_of(pattern):
    """The pin group that a pattern names: its name without wildcards and bit selects."""
    return re.sub(r"\[\*\]$", "", pattern).rstrip("*_")


def read_lef_inputs(path):
    inputs = []
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin is not None:
                if words[1] == "INPUT":
                    inputs.append(pin)
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
    if not inputs:
        raise Failure(f"{path}: no input pin")
    return inputs


def read_insertion(path):
    insertion = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise Failure(f"{path}: unread line {line.strip()!r}")
            try:
                insertion[fields[0]] = float(fields[1])
            except ValueError:
                raise Failure(f"{path}: unread line {line.strip()!r}")
    return insertion


# Liberty

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[A-Za-z_][A-Za-z0-9_.\[\]]*|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, args, parent):
        self.kind = kind
        self.args = args
        self.parent = parent
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise Failure(f"unreadable Liberty text at offset {at}: {text[at:at + 40]!r}")
        word = match.group()
        if not (word.isspace() or word == "\\\n" or word.startswith("/*")):
            yield word, match.start(), match.end()
        at = match.end()


def parse_liberty(text):
    """The group tree, with the span of every complex attribute's arguments."""
    stream = tokens(text)
    root = Group("root", [], None)
    current = root
    pending = []
    for word, start, end in stream:
        if word == "}":
            if pending or current is root:
                raise Failure(f"unbalanced group at offset {start}")
            current = current.parent
            continue
        pending.append((word, start, end))
        if word == ";" or word == "{":
            statement = pending
            pending = []
            name = statement[0][0]
            if len(statement) >= 3 and statement[1][0] == ":":
                current.attributes[name] = " ".join(w for w, _, _ in statement[2:-1]).strip('"')
            elif len(statement) >= 3 and statement[1][0] == "(":
                close = max(i for i, (w, _, _) in enumerate(statement) if w == ")")
                args = [w.strip('"') for w, _, _ in statement[2:close] if w != ","]
                if word == "{":
                    group = Group(name, args, current)
                    current.groups.append(group)
                    current = group
                else:
                    current.complex[name] = (args, statement[1][2], statement[close][1])
            elif word == ";" and len(statement) == 1:
                continue
            else:
                raise Failure(f"unread Liberty statement at offset {statement[0][1]}: {' '.join(w for w, _, _ in statement)[:60]}")
    if current is not root or pending:
        raise Failure("the Liberty file ends inside a group")
    return root


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Failure(f"{where}: unreadable numbers {text!r}")


def lookup_table(table, templates, where):
    """Variables, indices and rows of values of one table, checked against its template."""
    name = table.args[0] if table.args else ""
    template = templates.get(name)
    if name != "scalar" and template is None:
        raise Failure(f"{where}: table template {name!r} is not defined")
    variables = []
    indices = []
    for number in ("1", "2"):
        source = table.complex.get("index_" + number) or (template.complex.get("index_" + number) if template else None)
        if source:
            indices.append(numbers(source[0][0], where))
            variables.append(template.attributes.get("variable_" + number, "") if template else "")
    if "values" not in table.complex:
        raise Failure(f"{where}: no values")
    rows = [numbers(row, where) for row in table.complex["values"][0]]
    shape = [1, 1] if not indices else [1, len(indices[0])] if len(indices) == 1 else [len(indices[0]), len(indices[1])]
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise Failure(f"{where}: {len(rows)} rows of {[len(row) for row in rows]} values, "
                      f"the template gives {shape[0]} of {shape[1]}")
    return variables, indices, rows


def interpolate(points, values, at):
    if at <= points[0]:
        return values[0]
    for low, high, low_value, high_value in zip(points, points[1:], values, values[1:]):
        if at <= high:
            return low_value + (high_value - low_value) * (at - low) / (high - low)
    return values[-1]


def clock_tree_growth(pin, templates):
    """Insertion added by the clock's slew at the pin, from the view's clock-tree arcs, as a function of slew."""
    curves = []
    for timing in pin.groups:
        if timing.kind == "timing" and timing.attributes.get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"):
            for table in timing.groups:
                if table.kind == "cell_rise":
                    variables, indices, rows = lookup_table(table, templates, f"{pin.args[0]} clock tree")
                    if variables != ["input_net_transition"]:
                        raise Failure(f"{pin.args[0]}: clock-tree table over {variables}")
                    curves.append((indices[0], rows[0]))
    if len(curves) != 2:
        raise Failure(f"{pin.args[0]}: {len(curves)} rising clock-tree tables in the view, not a min and a max")

    def growth(slew):
        return sum(interpolate(points, values, slew) - values[0] for points, values in curves) / 2
    return growth


def format_values(rows):
    return ",\\\n ".join('"' + ",".join(row) + '"' for row in rows)


def number_text(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="view as written by the timing model")
    parser.add_argument("--lef", required=True, help="the tile's abstract, whose pins the view must carry")
    parser.add_argument("--sdc", required=True, help="the tile's constraints with its budgets")
    parser.add_argument("--insertion", required=True, help="mean clock arrival at the registers, one 'CLOCK NS' a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--groups", required=True,
                        help="input groups whose budgets the top must see, such as 'operand chain_in rst_n'")
    parser.add_argument("--sides", default="max min",
                        help="sides whose checks are raised: max (setup, recovery), min (hold, removal) or both")
    options = parser.parse_args()
    sides_raised = set(options.sides.split())
    if not sides_raised or sides_raised - {"max", "min"}:
        raise Failure(f"--sides takes max and min, not {options.sides!r}")

    clocks, delays = read_budgets(options.sdc)
    insertion = read_insertion(options.insertion)
    with open(options.liberty) as handle:
        text = handle.read()
    root = parse_liberty(text)

    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Failure(f"{options.liberty}: {len(libraries)} library groups, not one")
    library = libraries[0]
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template" and group.args}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Failure(f"{options.liberty}: {len(cells)} cells, not one")
    pins = {}
    for group in cells[0].groups:
        for pin in [group] + (group.groups if group.kind == "bus" else []):
            if pin.kind == "pin" and pin.args:
                pins[pin.args[0]] = pin

    # budget of each input of the abstract: the last delay that the SDC sets
    # on it, per side
    budgets = {}
    abstract_inputs = read_lef_inputs(options.lef)
    for side, pattern, value, clock in delays:
        matcher = port_pattern(pattern)
        inputs = [name for name in abstract_inputs if matcher.match(name)]
        if not inputs:
            raise Failure(f"the budget on {pattern} names no input pin of the abstract")
        for name in inputs:
            budgets.setdefault(name, {})[side] = (value, clock, group_of(pattern))

    groups = options.groups.split()
    budgeted_groups = {group for sides in budgets.values() for _, _, group in sides.values()}
    unknown = sorted(set(groups) - budgeted_groups)
    if unknown:
        raise Failure(f"no input budget in the SDC for the group {', '.join(unknown)}")

    replacements = []
    summary = {}
    growth = {}
    left = set()
    for name, sides in sorted(budgets.items()):
        pin_groups = {group for _, _, group in sides.values()}
        if not pin_groups & set(groups):
            left |= pin_groups
            continue
        if name not in pins or pins[name].attributes.get("direction") != "input":
            raise Failure(f"{name}: budgeted input of the abstract, which the view lacks")
        pin = pins[name]
        checks = [timing for timing in pin.groups if timing.kind == "timing"]
        kinds = set()
        for timing in checks:
            kind = timing.attributes.get("timing_type", "")
            if kind in LATE_CHECKS:
                side = "max"
            elif kind in EARLY_CHECKS:
                side = "min"
            else:
                raise Failure(f"{name}: no window rule for a {kind or 'combinational'} arc")
            if side not in sides_raised:
                kinds.add(side)
                continue
            if side not in sides:
                raise Failure(f"{name}: {kind} arc but no -{side} budget in the SDC")
            budget, clock, group = sides[side]
            related = timing.attributes.get("related_pin")
            if related != clock:
                raise Failure(f"{name}: {kind} arc to {related}, budget against {clock}")
            if clock not in clocks or "period" not in clocks[clock]:
                raise Failure(f"the SDC defines no clock {clock}")
            if clock not in insertion:
                raise Failure(f"{options.insertion}: no mean insertion of {clock}")
            if insertion[clock] <= 0:
                raise Failure(f"{options.insertion}: mean insertion of {clock} is {insertion[clock]} ns, so the view has no clock tree")
            check = "setup" if side == "max" else "hold"
            if check not in clocks[clock]:
                raise Failure(f"the SDC sets no {check} uncertainty on {clock}")
            # The window at an ideal clock edge, and later by the clock's slew
            # at the pin, which lengthens the tree.
            if side == "max":
                window = clocks[clock]["period"] - clocks[clock]["setup"] - insertion[clock] - budget
                sign = -1
            else:
                window = insertion[clock] + budget - clocks[clock]["hold"]
                sign = 1
            if clock not in growth:
                if clock not in pins:
                    raise Failure(f"the view has no clock pin {clock}")
                growth[clock] = clock_tree_growth(pins[clock], templates)
            kinds.add(side)

            tables = [table for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
            if not tables:
                raise Failure(f"{name}: {kind} arc without a constraint table")
            record = summary.setdefault((group, kind), {"pins": set(), "window": window, "extracted": [], "raised": 0, "entries": 0})
            record["pins"].add(name)
            if abs(record["window"] - window) > 0.0005:
                raise Failure(f"{name}: window {window:.3f} ns in group {group}, which has {record['window']:.3f} ns")
            for table in tables:
                where = f"{name} {kind} {table.kind}"
                variables, indices, rows = lookup_table(table, templates, where)
                if "related_pin_transition" not in variables:
                    raise Failure(f"{where}: table over {variables}, without the clock's slew")
                by_row = variables[0] == "related_pin_transition" and len(variables) == 2
                words = [row.split(",") for row in table.complex["values"][0]]
                _, start, end = table.complex["values"]
                for row_index, row in enumerate(rows):
                    for column_index, value in enumerate(row):
                        slew = indices[0][row_index] if by_row else indices[-1][column_index]
                        bound = window + sign * growth[clock](slew)
                        if value < bound:
                            words[row_index][column_index] = number_text(bound)
                            record["raised"] += 1
                record["extracted"].extend(value for row in rows for value in row)
                record["entries"] += sum(len(row) for row in rows)
                replacements.append((start, end, format_values(words)))
        missing = {"max", "min"} & set(sides) - kinds
        if missing and checks:
            raise Failure(f"{name}: budget -{' and -'.join(sorted(missing))} but no matching check in the view")
        if not checks:
            raise Failure(f"{name}: budgeted in the SDC but without a check in the view")

    output = text
    for start, end, values in sorted(replacements, reverse=True):
        output = output[:start] + values + output[end:]
    with open(options.output, "w") as handle:
        handle.write(output)

    for clock, value in sorted(insertion.items()):
        print(f"mean insertion of {clock}: {value:.3f} ns")
    print(f"{'group':<12} {'check':<13} {'pins':>5} {'extracted (ns)':>18} {'window (ns)':>16} {'entries raised':>16}")
    for (group, kind), record in sorted(summary.items()):
        low, high = min(record["extracted"]), max(record["extracted"])
        window = f"{record['window']:.3f}"
        print(f"{group:<12} {kind:<13} {len(record['pins']):>5} {low:>8.3f} to {high:>6.3f} {window:>16} "
              f"{record['raised']:>7} of {record['entries']:<6}")
    if left:
        print(f"left as extracted: {', '.join(sorted(left))}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"budget_window: {error}", file=sys.stderr)
        sys.exit(1)
