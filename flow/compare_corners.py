import argparse
import re
import sys

# LIBERTY READER
# Groups, simple attributes and complex attributes. Anything else stops the read.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position and text[position:match.start()].strip():
            raise LibertyError("unreadable text at offset %d" % position)
        position = match.end()
        comment, string, mark, word = match.groups()
        if comment:
            continue
        if string:
            yield "string", string[1:-1]
        elif mark:
            yield "mark", mark
        elif word:
            yield "word", word
    if text[position:].strip():
        raise LibertyError("unreadable text at offset %d" % position)


def read_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise LibertyError("the file ends inside a group")
        index += 1
        return stream[index - 1]

    def group(kind, names):
        node = {"kind": kind, "names": names, "attributes": {}, "groups": []}
        while True:
            category, value = take()
            if (category, value) == ("mark", "}"):
                return node
            if category != "word":
                raise LibertyError("expected a name, found %r" % value)
            name = value
            category, mark = take()
            if mark == ":":
                parts = []
                while True:
                    category, value = take()
                    if (category, value) == ("mark", ";"):
                        break
                    parts.append(value)
                node["attributes"][name] = " ".join(parts)
            elif mark == "(":
                arguments = []
                while True:
                    category, value = take()
                    if (category, value) == ("mark", ")"):
                        break
                    if (category, value) != ("mark", ","):
                        arguments.append(value)
                category, value = take()
                if (category, value) == ("mark", "{"):
                    node["groups"].append(group(name, arguments))
                elif (category, value) == ("mark", ";"):
                    node["attributes"].setdefault(name, []).append(arguments)
                else:
                    index -= 1
                    node["attributes"].setdefault(name, []).append(arguments)
            else:
                raise LibertyError("expected ':' or '(' after %s" % name)

    category, kind = take()
    if kind != "library" or take() != ("mark", "("):
        raise LibertyError("no library group")
    names = []
    while True:
        category, value = take()
        if (category, value) == ("mark", ")"):
            break
        names.append(value)
    if take() != ("mark", "{"):
        raise LibertyError("no library body")
    library = group("library", names)
    if index != len(stream):
        raise LibertyError("text after the library group")
    return library


# TABLES
def numbers(node, name):
    values = []
    for table in node["groups"]:
        if table["kind"] != name:
            continue
        for arguments in table["attributes"].get("values", []):
            for argument in arguments:
                values += [float(value) for value in argument.split(",") if value.strip()]
    return values


def pins(cell):
    for node in cell["groups"]:
        if node["kind"] == "pin":
            yield node["names"][0], node
        elif node["kind"] == "bus":
            for child in node["groups"]:
                if child["kind"] == "pin":
                    yield child["names"][0], child


# ARCS
# Each clock edge that launches an output gives its cell_rise and cell_fall tables. The two views are
# compared entry by entry, and reported at the lightest and the heaviest load.
def corner(path, cell_name):
    library = read_liberty(open(path).read())
    cells = [node for node in library["groups"] if node["kind"] == "cell" and node["names"] == [cell_name]]
    if len(cells) != 1:
        raise LibertyError("%s: %d cells named %s" % (path, len(cells), cell_name))
    arcs = {}
    for pin, node in pins(cells[0]):
        for timing in node["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            rise = numbers(timing, "cell_rise")
            fall = numbers(timing, "cell_fall")
            if not rise or len(rise) != len(fall):
                raise LibertyError("%s: arc %s to %s has no delay table" % (path, timing["attributes"].get("related_pin"), pin))
            arcs[(pin, timing["attributes"].get("related_pin"), kind)] = [max(pair) for pair in zip(rise, fall)]
    voltage = float(library["attributes"].get("nom_voltage", "nan"))
    return arcs, voltage, library["attributes"].get("time_unit", "?")


parser = argparse.ArgumentParser()
parser.add_argument("slow")
parser.add_argument("fast")
parser.add_argument("--cell", default="uoc")
parser.add_argument("--output", default="uop_valid")
parser.add_argument("--ratio", type=float, default=0.9)
arguments = parser.parse_args()

# VIEWS
try:
    slow, slow_voltage, unit = corner(arguments.slow, arguments.cell)
    fast, fast_voltage, fast_unit = corner(arguments.fast, arguments.cell)
except (LibertyError, OSError, ValueError) as error:
    sys.exit("corners: FAIL: %s" % error)

# CORNER ORDER
failures = []
if unit != fast_unit:
    failures.append("time units differ, %s and %s" % (unit, fast_unit))
if not fast_voltage > slow_voltage:
    failures.append("the fast view's voltage %s is not above the slow view's %s" % (fast_voltage, slow_voltage))
if not slow:
    failures.append("the slow view has no clock-to-output arc")
if set(slow) != set(fast):
    failures.append("the views have different arcs, %d only slow and %d only fast"
                    % (len(set(slow) - set(fast)), len(set(fast) - set(slow))))
common = sorted(set(slow) & set(fast))
# A view written with both corners loaded came out within 1% of the slow one at light loads, so each
# entry of the fast view must lie clearly below the slow one.
slower = [arc for arc in common if len(fast[arc]) != len(slow[arc])
          or not all(f <= arguments.ratio * s for f, s in zip(fast[arc], slow[arc]))]
if slower:
    pin, clock, kind = slower[0]
    failures.append("%d clock-to-output arcs not %.0f%% faster at the fast corner, first %s from %s: %.1f against %.1f"
                    % (len(slower), 100 * (1 - arguments.ratio), pin, clock, fast[slower[0]][0], slow[slower[0]][0]))

# NAMED OUTPUT
named = [arc for arc in common if re.fullmatch(re.escape(arguments.output) + r"(\[\d+\])?", arc[0])]
if not named:
    failures.append("no clock-to-output arc of %s" % arguments.output)
else:
    for place, load in ((0, "lightest"), (-1, "heaviest")):
        print("corners: %s clock-to-output at the %s load %.1f at the slow corner, %.1f at the fast corner (%s, worst of %d bits)"
              % (arguments.output, load, max(slow[arc][place] for arc in named), max(fast[arc][place] for arc in named), unit, len(named)))
if common:
    ratios = [f / s for arc in common for f, s in zip(fast[arc], slow[arc]) if s > 0]
    print("corners: %d clock-to-output arcs, fast over slow %.2f to %.2f, voltages %s and %s"
          % (len(common), min(ratios), max(ratios), slow_voltage, fast_voltage))

for failure in failures:
    print("corners: FAIL: " + failure)
if failures:
    sys.exit(1)
print("corners: PASS")
