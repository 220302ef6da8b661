#!/usr/bin/env python3
# ===========================================================================
# check_liberty.py: block timing models against the port budgets
# ===========================================================================
import argparse
import bisect
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
OUTPUT_TYPES = ("rising_edge", "falling_edge")
UNTIMED_KINDS = ("constant_output", "unread_input")


class LibertyError(Exception):
    pass


def fail(text):
    print(f"check_liberty: {text}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[(){}:;,]|[^\s(){}:;,"]+|[ \t\r]+', re.S)


def tokens(text, name):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f"{name}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        word = match.group()
        if word == "\n":
            yield line, "\n"
        elif word.startswith('"'):
            yield line, word
        elif not word.startswith("/*") and word != "\\\n" and word.strip():
            yield line, word
        line += word.count("\n")
    if position != len(text):
        raise LibertyError(f"{name}:{line}: cannot read '{text[position:position + 20]}'")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error.strerror}")
    stream = list(tokens(text, path))
    index = 0
    root = Group("file", [])
    stack = [root]

    def next_word(skip_lines=True):
        nonlocal index
        while index < len(stream) and skip_lines and stream[index][1] == "\n":
            index += 1
        if index >= len(stream):
            raise LibertyError(f"{path}: unexpected end of file")
        index += 1
        return stream[index - 1]

    while True:
        while index < len(stream) and stream[index][1] in ("\n", ";"):
            index += 1
        if index >= len(stream):
            break
        line, word = next_word()
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}:{line}: unbalanced '}}'")
            stack.pop()
            continue
        name = word
        line, word = next_word()
        if word == ":":
            # A simple attribute ends at its semicolon or at the end of the line.
            values = []
            while index < len(stream) and stream[index][1] not in (";", "\n", "}"):
                values.append(unquote(stream[index][1]))
                index += 1
            if not values:
                raise LibertyError(f"{path}:{line}: attribute {name} has no value")
            stack[-1].attributes[name] = " ".join(values)
        elif word == "(":
            arguments = []
            while True:
                line, word = next_word()
                if word == ")":
                    break
                if word != ",":
                    arguments.append(unquote(word))
            follow = index
            while follow < len(stream) and stream[follow][1] == "\n":
                follow += 1
            if follow < len(stream) and stream[follow][1] == "{":
                index = follow + 1
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes.setdefault(name, arguments)
        else:
            raise LibertyError(f"{path}:{line}: cannot read '{name} {word}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text, path):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise LibertyError(f"{path}: cannot read the numbers '{text}'")


class Table:
    """One lookup table, its axes named by the template's variables"""

    def __init__(self, group, templates, path):
        self.axes = []
        template = templates.get(group.names[0] if group.names else "scalar")
        for axis in (1, 2, 3):
            index = group.attributes.get(f"index_{axis}")
            variable = None
            if template is not None:
                variable = template.attributes.get(f"variable_{axis}")
                if index is None:
                    index = template.attributes.get(f"index_{axis}")
            if index is None:
                break
            self.axes.append((variable, numbers(",".join(index), path)))
        rows = group.attributes.get("values")
        if rows is None:
            raise LibertyError(f"{path}: table {group.kind} has no values")
        self.rows = [numbers(row, path) for row in rows]
        width = len(self.axes[-1][1]) if self.axes else 1
        if any(len(row) != width for row in self.rows):
            raise LibertyError(f"{path}: table {group.kind} does not match its index")

    def worst(self):
        return max(max(row) for row in self.rows)

    def at_load(self, load):
        """Largest value over the other axes, interpolated at one load"""
        load_axes = [position for position, (variable, _) in enumerate(self.axes)
                     if variable == "total_output_net_capacitance"]
        if not self.axes:
            return self.rows[0][0]
        if len(load_axes) != 1 or len(self.axes) > 2:
            raise LibertyError("clock-to-output table without a single load axis")
        if len(self.axes) == 1:
            lines = [self.rows[0]]
        elif load_axes[0] == 1:
            lines = self.rows
        else:
            lines = [list(column) for column in zip(*self.rows)]
        index = self.axes[load_axes[0]][1]
        return max(interpolate(index, line, load) for line in lines)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def library_pins(library, path):
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, expected the block alone")
    cell = cells[0]
    pins = {}

    def add(group, inherited):
        timings = group.children("timing") or inherited
        for name in group.names:
            pins[name] = {"direction": group.attributes.get("direction"), "timing": timings}

    for group in cell.groups:
        if group.kind == "pin":
            add(group, [])
        elif group.kind == "bus":
            members = group.children("pin")
            for member in members:
                add(member, group.children("timing"))
            if not members:
                raise LibertyError(f"{path}: bus {group.names} has no pins")
    if not pins:
        raise LibertyError(f"{path}: cell {cell.names} has no pins")
    return cell.names[0], pins


# ---------------------------------------------------------------------------
# Budgets from the SDC
# ---------------------------------------------------------------------------
def read_budgets(sdc, mode, pins):
    with tempfile.NamedTemporaryFile("w", suffix=".ports", delete=False) as handle:
        for name, pin in sorted(pins.items()):
            handle.write(f"{name} {pin['direction']}\n")
        ports_file = handle.name
    try:
        result = subprocess.run(["tclsh", os.path.join(SCRIPTS, "sdc_budgets.tcl"), sdc, mode, ports_file],
                                capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot run the SDC reader: {error}")
    finally:
        os.unlink(ports_file)
    if result.returncode != 0:
        fail((result.stdout + result.stderr).strip() or "the SDC reader failed")

    clocks, delays, loads = {}, {}, {}
    for line in result.stdout.splitlines():
        words = line.split()
        try:
            if words[0] == "clock":
                clocks[words[1]] = {"source": words[2], "period": float(words[3]),
                                    "setup": float(words[4])}
            elif words[0] in ("input", "output"):
                if words[4] != "-":
                    delays[(words[0], words[1])] = (words[2], float(words[3]))
            elif words[0] == "load":
                loads[words[1]] = float(words[2])
            elif words[0] != "case":
                raise ValueError
        except (IndexError, ValueError):
            fail(f"cannot read the SDC reader's line '{line}'")
    if not clocks or not delays:
        fail(f"{sdc} sets no clock or no port delay in mode {mode}")
    return clocks, delays, loads


def untimed_ports(config):
    """Ports that the sign-off configuration lists as constant or unread"""
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config}: {error}")
    names = []
    for entry in settings.get("allow", []):
        if entry.get("what") in UNTIMED_KINDS:
            names.extend(entry.get("names", []))
    return names


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
CORNER = re.compile(r"^[a-z]+_(n?)(\d+)C_(\d+)v(\d+)$")


def corner_conditions(corner):
    match = CORNER.match(corner)
    if not match:
        fail(f"corner '{corner}' is not of the form ss_100C_1v60")
    temperature = float(match.group(2)) * (-1 if match.group(1) else 1)
    voltage = float(f"{match.group(3)}.{match.group(4)}")
    return temperature, voltage


def arc_tables(timing, kinds, templates, path):
    tables = []
    for kind in kinds:
        for group in timing.children(kind):
            tables.append(Table(group, templates, path))
    if not tables:
        raise LibertyError(f"{path}: timing group of type {timing.attributes.get('timing_type')} "
                           f"has no {' or '.join(kinds)} table")
    return tables


def check_library(path, corner, sdc, mode, untimed, show):
    misses = []
    try:
        library = parse_liberty(path)
        cell, pins = library_pins(library, path)
    except LibertyError as error:
        fail(str(error))

    temperature, voltage = corner_conditions(corner)
    try:
        nominal = (float(library.attributes["nom_temperature"]), float(library.attributes["nom_voltage"]))
    except (KeyError, ValueError):
        fail(f"{path}: no nominal temperature and voltage")
    if abs(nominal[0] - temperature) > 0.01 or abs(nominal[1] - voltage) > 0.001:
        misses.append(f"library is at {nominal[0]:g} C and {nominal[1]:g} V, not {corner}")

    templates = {group.names[0]: group for group in library.children("lu_table_template") if group.names}
    clocks, delays, loads = read_budgets(sdc, mode, pins)

    # The SDC refers every port budget to the clock's mean arrival at the
    # registers, and a parent balances its tree to the insertion delay
    # that the model gives at the clock pin (min_clock_tree_path and
    # max_clock_tree_path). An arc is judged against that reference: a
    # clock-to-output arc less the earliest insertion, a setup arc plus the
    # latest. A model without these arcs has no insertion delay.
    insertion = {}
    for clock in clocks.values():
        source = clock["source"]
        if source in insertion:
            continue
        early, late = 0.0, 0.0
        pin = pins.get(source)
        if pin is not None:
            for timing in pin["timing"]:
                kind = timing.attributes.get("timing_type")
                if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                    continue
                try:
                    values = [table.worst() for table in arc_tables(timing, ("cell_rise",), templates, path)]
                except LibertyError as error:
                    fail(f"{path}: clock pin {source}: {error}")
                if kind == "min_clock_tree_path":
                    early = min(values)
                else:
                    late = max(values)
        if late < early:
            fail(f"{path}: clock pin {source}: latest insertion {late:.3f} ns before earliest {early:.3f} ns")
        insertion[source] = (early, late)
        print(f"check_liberty {corner} insertion {source} earliest {early:.3f} ns latest {late:.3f} ns")

    checked = {"input": 0, "output": 0}
    over = {"input": 0, "output": 0}
    worst = {"input": None, "output": None}
    skipped = []
    for (direction, port), (clock_name, budget) in sorted(delays.items()):
        clock = clocks[clock_name]
        limit = clock["period"] - budget - clock["setup"]
        pin = pins.get(port)
        if pin is None:
            misses.append(f"{direction} {port} of the SDC is not a pin of {cell}")
            continue
        kinds = SETUP_TYPES if direction == "input" else OUTPUT_TYPES
        arcs = [timing for timing in pin["timing"]
                if timing.attributes.get("timing_type") in kinds
                and timing.attributes.get("related_pin") == clock["source"]]
        if not arcs:
            if any(fnmatch.fnmatchcase(port, name.replace("[", "[[]")) for name in untimed):
                skipped.append(port)
            else:
                word = "setup" if direction == "input" else "clock-to-output"
                misses.append(f"{direction} {port} has no {word} arc to {clock['source']}")
            continue
        try:
            if direction == "input":
                value = max(table.worst() for timing in arcs
                            for table in arc_tables(timing, ("rise_constraint", "fall_constraint"),
                                                    templates, path))
            else:
                if port not in loads:
                    misses.append(f"output {port} has no load in the SDC")
                    continue
                value = max(table.at_load(loads[port]) for timing in arcs
                            for table in arc_tables(timing, ("cell_rise", "cell_fall"), templates, path))
        except LibertyError as error:
            fail(f"{path}: pin {port}: {error}")
        early, late = insertion[clock["source"]]
        value = value + late if direction == "input" else value - early
        checked[direction] += 1
        margin = limit - value
        if worst[direction] is None or margin < worst[direction][0]:
            worst[direction] = (margin, port, value, limit)
        if margin < 0:
            over[direction] += 1
            word = "setup" if direction == "input" else "clock-to-output"
            misses.append(f"{direction} {port}: {word} {value:.3f} ns, limit {limit:.3f} ns "
                          f"({clock['period']:g} - {budget:g} - {clock['setup']:g} on {clock_name})")

    for text in misses[:show]:
        print(f"MISS  {corner} {text}")
    if len(misses) > show:
        print(f"MISS  {corner} {len(misses) - show} more")
    for direction in ("input", "output"):
        if worst[direction] is not None:
            margin, port, value, limit = worst[direction]
            print(f"check_liberty {corner} {direction}s {checked[direction]} over {over[direction]} worst {port} "
                  f"{value:.3f} ns limit {limit:.3f} ns margin {margin:+.3f} ns")
    if skipped:
        print(f"check_liberty {corner} listed without arcs {len(skipped)}: "
              + " ".join(skipped))
    if checked["input"] == 0 or checked["output"] == 0:
        misses.append("no input or no output arc was checked")
    verdict = "FAIL" if misses else "PASS"
    print(f"check_liberty {corner} {path}: {len(misses)} misses {verdict}")
    return not misses


def main():
    parser = argparse.ArgumentParser(description="Setup and clock-to-output arcs against the SDC's port budgets")
    parser.add_argument("views", nargs="+", metavar="LIB=CORNER",
                        help="timing model and its corner, for example cfp_top_slow.lib=ss_100C_1v60")
    parser.add_argument("--sdc", default="constraints/cfp.sdc", help="constraints with the budgets")
    parser.add_argument("--mode", default="func", help="SIGNOFF_MODE that the SDC is read in")
    parser.add_argument("--config", default="signoff/cfp.toml",
                        help="sign-off configuration whose constant and unread ports need no arc")
    parser.add_argument("--untimed", action="append", default=[], metavar="PORT",
                        help="port (or pattern) that the mode leaves without an arc")
    parser.add_argument("--show", type=int, default=20, help="misses printed per corner")
    args = parser.parse_args()

    untimed = untimed_ports(args.config) + args.untimed
    passed = True
    for view in args.views:
        path, separator, corner = view.rpartition("=")
        if not separator or not path:
            fail(f"'{view}' is not LIB=CORNER")
        passed = check_library(path, corner, args.sdc, args.mode, untimed, args.show) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
