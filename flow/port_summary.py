"""Port timing of the block's Liberty views, grouped by interface, as tables for the hand-off note."""

import argparse
import re
import sys

GROUPS = [
    ("fetch", "fetch_"),
    ("redirect", "redirect_"),
    ("uop", "uop_"),
    ("ring", "ring_"),
    ("scan", "scan_"),
]
# The SDC loads each output with 5 fF, so clock-to-output is read at the first table index at or above it.
OUTPUT_LOAD_FF = 5.0


def group_of(pin):
    for name, prefix in GROUPS:
        if pin.startswith(prefix):
            return name
    return "control"


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?", text)]


def read_liberty(path):
    """Return the pins of the one cell with their direction and timing arcs."""
    pins = {}
    stack = []
    pin = None
    arc = None
    table = None
    with open(path) as file:
        text = file.read()
    for line_number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("/*") or line.startswith("*"):
            continue
        opening = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if opening:
            kind, name = opening.groups()
            stack.append(kind)
            if kind == "pin":
                pin = {"name": name, "direction": None, "arcs": []}
                pins[name] = pin
            elif kind == "timing":
                arc = {"type": None, "related": None, "tables": {}}
                if pin is None:
                    raise SystemExit(f"{path}:{line_number}: timing group outside a pin")
                pin["arcs"].append(arc)
            elif arc is not None and kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                table = {"index_1": None, "values": None}
                arc["tables"][kind] = table
            continue
        if line == "}":
            if not stack:
                raise SystemExit(f"{path}:{line_number}: unbalanced brace")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                arc = None
            elif kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                table = None
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?$', line)
        if attribute:
            key, value = attribute.groups()
            if pin is not None and arc is None and key == "direction":
                pin["direction"] = value
            elif arc is not None and key == "timing_type":
                arc["type"] = value
            elif arc is not None and key == "related_pin":
                arc["related"] = value
            continue
        complex_attribute = re.match(r'^(index_1|values)\s*\((.*)\)\s*;?$', line)
        if complex_attribute and table is not None:
            table[complex_attribute.group(1)] = numbers(complex_attribute.group(2))
    if stack:
        raise SystemExit(f"{path}: {len(stack)} groups left open")
    return pins


def at_load(table):
    values = table["values"]
    index = table["index_1"]
    if not values:
        raise SystemExit("a timing table has no values")
    if index is None or len(index) != len(values):
        return max(values)
    for load, value in zip(index, values):
        if load >= OUTPUT_LOAD_FF:
            return value
    return values[-1]


def summarize(pins):
    rows = {}
    insertion = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            kind = arc["type"]
            tables = arc["tables"]
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                value = max(at_load(table) for table in tables.values())
                insertion.setdefault(name, {})[kind] = value
                continue
            if kind not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            if not tables:
                raise SystemExit(f"pin {name}: arc {kind} without a table")
            value = max(at_load(table) for table in tables.values())
            key = (group_of(name.split("[")[0]), arc["related"])
            row = rows.setdefault(key, {})
            previous = row.get(kind)
            if previous is None or value > previous[0]:
                row[kind] = (value, name)
    return rows, insertion


def read_pins(path):
    """Return the die size in um and each signal pin's side, layer and place along its edge."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise SystemExit(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    width = int(die.group(1)) / scale
    height = int(die.group(2)) / scale
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise SystemExit(f"{path}: pin {name} has no layer or place")
        x = int(place.group(1)) / scale
        y = int(place.group(2)) / scale
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(distances, key=distances.get)
        if distances[side] > 0.2:
            raise SystemExit(f"{path}: pin {name} at ({x}, {y}) is not on the die edge")
        along = y if side in ("west", "east") else x
        pins.append((side, layer.group(1), along, name))
    return width, height, pins


def print_pins(path):
    width, height, pins = read_pins(path)
    print(f"die {width:.3f} x {height:.3f} um, {len(pins)} signal pins")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - side\n     - layer\n     - pins\n     - from\n     - to\n     - first pin\n     - last pin")
    for side in ("west", "north", "east", "south"):
        on_side = sorted(pin for pin in pins if pin[0] == side)
        if not on_side:
            continue
        layers = sorted({pin[1] for pin in on_side})
        first = min(on_side, key=lambda pin: pin[2])
        last = max(on_side, key=lambda pin: pin[2])
        print(f"   * - {side}\n     - {', '.join(layers)}\n     - {len(on_side)}\n     - {first[2]:.3f} um\n"
              f"     - {last[2]:.3f} um\n     - ``{first[3]}``\n     - ``{last[3]}``")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--def", dest="def_file")
    arguments = parser.parse_args()
    if arguments.def_file:
        print_pins(arguments.def_file)
    corners = {"SS": summarize(read_liberty(arguments.slow)), "FF": summarize(read_liberty(arguments.fast))}
    if set(corners["SS"][0]) != set(corners["FF"][0]):
        raise SystemExit("the two views hold different port groups")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - clock\n     - SS min\n     - SS max\n     - FF min\n     - FF max")
    for clock in sorted(corners["SS"][1]):
        cells = [clock]
        for corner in ("SS", "FF"):
            paths = corners[corner][1].get(clock, {})
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in paths:
                    raise SystemExit(f"{corner}: {clock} has no {kind}")
                cells.append(f"{paths[kind]:.1f} ps")
        print("   * - " + "\n     - ".join(f"``{cells[0]}``" if i == 0 else cell for i, cell in enumerate(cells)))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - ports\n     - clock\n     - setup SS\n     - hold FF\n     - clock to output SS\n     - clock to output FF")
    for key in sorted(corners["SS"][0]):
        group, clock = key
        cells = [f"``{group}``", f"``{clock}``"]
        for corner, kind in (("SS", "setup_rising"), ("FF", "hold_rising"), ("SS", "rising_edge"), ("FF", "rising_edge")):
            entry = corners[corner][0][key].get(kind)
            cells.append("none" if entry is None else f"{entry[0]:.1f} ps ({entry[1]})")
        print("   * - " + "\n     - ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
