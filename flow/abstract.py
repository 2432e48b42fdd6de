import argparse
import json
import re
import sys

# LEF READER
# Only the statements that write_abstract_lef and this script write are known. Anything else stops
# the read, so that a shape can never be skipped unseen.
MACRO_KEYWORDS = {"FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"}
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"}
HEADER_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


def statements(text):
    number = 0
    pending = []
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        words = line.replace(";", " ; ").split()
        for word in words:
            if not pending:
                start = number
            if word == ";":
                yield start, pending
                pending = []
            else:
                pending.append(word)
        # Block keywords stand alone on their line without a semicolon.
        if pending and pending[0] in {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS"}:
            yield start, pending
            pending = []
    if pending:
        raise LefError("line %d: statement without an end" % start)


def read_lef(text):
    macro = None
    pin = None
    layer = None
    section = "library"
    for number, words in statements(text):
        keyword = words[0]
        if section == "library":
            if keyword in HEADER_KEYWORDS:
                continue
            if keyword == "UNITS":
                section = "units"
                continue
            if keyword == "MACRO":
                if macro is not None:
                    raise LefError("line %d: a second macro, %s" % (number, words[1]))
                macro = {"name": words[1], "size": None, "pins": {}, "obstructions": []}
                section = "macro"
                continue
            if words == ["END", "LIBRARY"]:
                continue
        elif section == "units":
            if keyword == "DATABASE":
                continue
            if words == ["END", "UNITS"]:
                section = "library"
                continue
        elif section == "macro":
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if keyword in MACRO_KEYWORDS:
                continue
            if keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][pin["name"]] = pin
                section = "pin"
                continue
            if keyword == "OBS":
                section = "obs"
                layer = None
                continue
            if words == ["END", macro["name"]]:
                section = "library"
                continue
        elif section == "pin":
            if keyword == "USE":
                pin["use"] = words[1]
                continue
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
                continue
            if keyword in PIN_KEYWORDS:
                continue
            if keyword == "PORT":
                section = "port"
                layer = None
                continue
            if words == ["END", pin["name"]]:
                section = "macro"
                continue
        elif section in {"port", "obs"}:
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword == "RECT":
                if layer is None or len(words) != 5:
                    raise LefError("line %d: rectangle without a layer or with %d numbers" % (number, len(words) - 1))
                box = tuple(float(word) for word in words[1:])
                shape = (layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if section == "port":
                    pin["shapes"].append(shape)
                else:
                    macro["obstructions"].append(shape)
                continue
            if words == ["END"]:
                section = "pin" if section == "port" else "macro"
                continue
        raise LefError("line %d: unexpected statement in %s: %s" % (number, section, " ".join(words)))
    if macro is None or macro["size"] is None:
        raise LefError("no macro with a size")
    if section != "library":
        raise LefError("the file ends inside a %s" % section)
    return macro


# GEOMETRY
def union_length(intervals):
    total = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def union_area(boxes):
    """Area of the union of (x1, y1, x2, y2) boxes, by strips between their x edges."""
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = [(box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right]
        area += (right - left) * union_length(spans)
    return area


# FIX
def fix(arguments):
    tracks = json.load(open(arguments.tracks))
    text = open(arguments.stock).read()
    macro = read_lef(text)
    width, height = macro["size"]
    layer = tracks["layer"]
    spacing = tracks["spacing"]
    reserved = sorted(tracks["reserved"])

    # supply metal clear of the reserve
    for low, high in tracks["supply"]:
        for reserved_low, reserved_high in reserved:
            if low < reserved_high + spacing - 1e-6 and high > reserved_low - spacing + 1e-6:
                raise LefError("supply metal on %s at %.3f to %.3f is within spacing of the reserved track at %.3f"
                               % (layer, low, high, (reserved_low + reserved_high) / 2))
    if tracks["unpinned_top"]:
        raise LefError("%d supply shapes on the top layer are not pins" % tracks["unpinned_top"])

    # M7 BETWEEN THE RESERVED TRACKS
    # Each obstruction ends one spacing short of a reserved wire, which may then run the full height.
    # The obstructions are two tracks wide, and DESIGNRULEWIDTH gives them the spacing of a minimum
    # wire, which is what the block has on those tracks.
    boxes = []
    left = 0.0
    for low, high in reserved:
        if low - spacing > left + 1e-6:
            boxes.append((left, low - spacing))
        left = high + spacing
    if width > left + 1e-6:
        boxes.append((left, width))
    lines = ["    LAYER %s DESIGNRULEWIDTH %.3f ;" % (layer, tracks["width"])]
    lines += ["     RECT  %.3f 0 %.3f %.3f ;" % (low, high, height) for low, high in boxes]

    # OBSTRUCTIONS
    # The stock writer covers M7 and the top layer whole. The top layer holds only the supply pins,
    # so its cover goes, and the new M7 obstructions take the place of the old.
    output = []
    section = None
    inserted = False
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif section and words[:1] == ["END"]:
            section = None
        elif section and words[:1] == ["LAYER"]:
            section = "drop" if words[1] in (layer, tracks["top"]) else "obs"
            if words[1] == layer and not inserted:
                output.extend(lines)
                inserted = True
            if section == "drop":
                continue
        elif section == "drop":
            continue
        output.append(line)
    result = "\n".join(output) + "\n"
    fixed = read_lef(result)
    if not any(shape[0] == layer for shape in fixed["obstructions"]):
        raise LefError("the stock abstract has no %s obstruction to replace" % layer)
    open(arguments.output, "w").write(result)
    print("abstract: %d %s obstructions between %d reserved tracks, top layer %s left to its pins"
          % (len(boxes), layer, len(reserved), tracks["top"]))


# CHECK
# The track grid and the reserved count come from the database. Whether a track is free is judged
# from the LEF alone, by the room a minimum wire with its spacing needs over the full height.
def netlist_ports(path, module):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not match:
        raise LefError("module %s not found in %s" % (module, path))
    bits = 0
    for kind, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        bits += width * len(names.split(","))
    return bits


def check(arguments):
    tracks = json.load(open(arguments.tracks))
    macro = read_lef(open(arguments.lef).read())
    width, height = macro["size"]
    layer = tracks["layer"]
    half = tracks["width"] / 2
    spacing = tracks["spacing"]
    failures = []

    # RESERVED TRACKS
    # free, obstructed or partly obstructed
    m7 = [shape[1:] for shape in macro["obstructions"] if shape[0] == layer]
    m7 += [shape[1:] for pin in macro["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
    reserved = sorted(round((low + high) / 2, 4) for low, high in tracks["reserved"])
    free = []
    blocked = 0
    partial = []
    for index in range(tracks["tracks"]):
        x = tracks["first"] + index * tracks["pitch"]
        near = [box for box in m7 if box[0] < x + half + spacing - 1e-6 and box[2] > x - half - spacing + 1e-6]
        if not near:
            free.append(round(x, 4))
            continue
        covering = [(box[1], box[3]) for box in m7 if box[0] <= x - half + 1e-6 and box[2] >= x + half - 1e-6]
        if union_length(covering) >= height - 1e-6:
            blocked += 1
        else:
            partial.append(round(x, 4))
    share = len(reserved) / tracks["tracks"]
    print("abstract: %d %s tracks, %d free, %d obstructed, %d partly obstructed, %d reserved (%.1f%%)"
          % (tracks["tracks"], layer, len(free), blocked, len(partial), len(reserved), 100 * share))
    if free != reserved:
        missing = sorted(set(reserved) - set(free))
        extra = sorted(set(free) - set(reserved))
        failures.append("free %s tracks differ from the reserved ones: %d reserved not free (first %s), %d free not reserved (first %s)"
                        % (layer, len(missing), missing[:3], len(extra), extra[:3]))
    if partial:
        failures.append("%d %s tracks partly obstructed (first %s)" % (len(partial), layer, partial[:3]))
    if not 0.30 <= share <= 0.37:
        failures.append("%d reserved tracks of %d is not about a third" % (len(reserved), tracks["tracks"]))

    # LOWER LAYERS
    for name in arguments.covered:
        boxes = [shape[1:] for shape in macro["obstructions"] if shape[0] == name]
        covered = union_area(boxes) / (width * height) if boxes else 0.0
        if covered < 1 - 1e-9:
            failures.append("%s obstructions cover %.1f%% of the block, not all of it" % (name, 100 * covered))

    # SUPPLY PINS
    top = tracks["top"]
    top_obstructions = [shape[1:] for shape in macro["obstructions"] if shape[0] == top]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            failures.append("no %s pin %s" % (use.lower(), name))
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [top]:
            failures.append("pin %s is on %s, not on %s alone" % (name, " ".join(layers) or "no layer", top))
        for shape in pin["shapes"]:
            if any(box[0] < shape[3] and box[2] > shape[1] and box[1] < shape[4] and box[3] > shape[2] for box in top_obstructions):
                failures.append("pin %s at x %.3f lies under a %s obstruction" % (name, shape[1], top))
                break
        print("abstract: pin %s has %d %s shapes" % (name, len(pin["shapes"]), top))

    # SIGNAL PINS
    signals = [pin for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    layers = {}
    for pin in signals:
        edge = [shape for shape in pin["shapes"]
                if shape[1] <= 1e-6 or shape[2] <= 1e-6 or shape[3] >= width - 1e-6 or shape[4] >= height - 1e-6]
        if not edge:
            failures.append("signal pin %s has no shape on the block edge" % pin["name"])
        for shape in pin["shapes"]:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
    print("abstract: %d signal pins, shapes by layer %s"
          % (len(signals), ", ".join("%s %d" % item for item in sorted(layers.items()))))
    # netlist ports
    if arguments.netlist:
        bits = netlist_ports(arguments.netlist, macro["name"])
        if bits != len(signals):
            failures.append("%d signal pins against %d port bits in the netlist" % (len(signals), bits))

    # VERDICT
    for failure in failures:
        print("abstract: FAIL: " + failure)
    if failures:
        sys.exit(1)
    print("abstract: PASS")


# SIGNAL WIRING
# The routed nets of the DEF, read for their M7 metal alone. A wire's ends reach half its width, or
# its extension, past the end points. Patches and via landings count as well.
def route_shapes(words, layer, width, vias, scale):
    shapes = []
    current = None
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise LefError("a point with %d values" % len(values))
            x = point[0] if values[0] == "*" else float(values[0]) / scale
            y = point[1] if values[1] == "*" else float(values[1]) / scale
            reach = max(width / 2, float(values[2]) / scale) if len(values) == 3 else width / 2
            if point is not None and current == layer:
                shapes.append((min(x, point[0]) - reach, max(x, point[0]) + reach))
            point = (x, y)
            index = end + 1
        elif word == "RECT":
            values = [float(value) / scale for value in words[index + 2:index + 6]]
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise LefError("a patch without its four values")
            if current == layer:
                shapes.append((point[0] + values[0], point[0] + values[2]))
            index += 7
        elif word == "VIRTUAL":
            end = words.index(")", index)
            point = None
            index = end + 1
        elif word == "MASK":
            index += 2
        elif current is None:
            current = word
            index += 1
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if words[index] == "TAPER" else 2
        elif word in vias:
            via = vias[word]
            if current not in (via["bottom"], via["top"]):
                raise LefError("via %s from %s" % (word, current))
            if via["m7"] is not None:
                shapes.append((point[0] + via["m7"][0], point[0] + via["m7"][1]))
            current = via["top"] if current == via["bottom"] else via["bottom"]
            index += 1
        else:
            raise LefError("unknown via or word %s" % word)
    return shapes


def wires(arguments):
    tracks = json.load(open(arguments.tracks))
    layer = tracks["layer"]
    spacing = tracks["spacing"]
    reserved = sorted(tracks["reserved"])
    scale = None
    section = None
    statement = []
    nets = 0
    shapes = 0
    failures = []
    for number, line in enumerate(open(arguments.defined), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:2] == ["UNITS", "DISTANCE"]:
                scale = float(words[3])
            elif words[0] == "NETS":
                if scale is None:
                    raise LefError("line %d: NETS before UNITS" % number)
                section = "nets"
            continue
        if words[:2] == ["END", "NETS"]:
            section = "done"
            break
        statement += words
        if statement[-1] != ";":
            continue
        # one net
        name = statement[1]
        rule = None
        width = tracks["width"]
        parts = []
        index = 0
        while index < len(statement):
            if statement[index] == "+" and statement[index + 1] == "NONDEFAULTRULE":
                rule = statement[index + 2]
            if statement[index] == "+" and statement[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 2
                route = []
                while statement[index] not in ("+", ";"):
                    if statement[index] == "NEW":
                        parts.append(route)
                        route = []
                    else:
                        route.append(statement[index])
                    index += 1
                parts.append(route)
                continue
            index += 1
        if rule is not None:
            width = tracks["rules"].get(rule, width)
        try:
            found = [shape for route in parts for shape in route_shapes(route, layer, width, tracks["vias"], scale)]
        except LefError as error:
            raise LefError("net %s: %s" % (name, error))
        nets += 1
        shapes += len(found)
        for low, high in found:
            for reserved_low, reserved_high in reserved:
                if low < reserved_high + spacing - 1e-6 and high > reserved_low - spacing + 1e-6:
                    failures.append("net %s has %s metal at %.3f to %.3f, within spacing of the reserved track at %.3f"
                                    % (name, layer, low, high, (reserved_low + reserved_high) / 2))
        statement = []
    if section != "done":
        raise LefError("no complete NETS section in %s" % arguments.defined)
    print("wires: %d nets, %d %s shapes" % (nets, shapes, layer))
    for failure in failures[:20]:
        print("wires: FAIL: " + failure)
    if failures:
        print("wires: FAIL: %d shapes within spacing of a reserved track" % len(failures))
        sys.exit(1)
    print("wires: PASS")


# COMMANDS
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("fix")
command.add_argument("stock")
command.add_argument("tracks")
command.add_argument("output")
command.set_defaults(run=fix)
command = commands.add_parser("check")
command.add_argument("lef")
command.add_argument("tracks")
command.add_argument("--netlist")
command.add_argument("--covered", nargs="*", default=["M1", "M2", "M3", "M4", "M5", "M6"])
command.set_defaults(run=check)
command = commands.add_parser("wires")
command.add_argument("defined")
command.add_argument("tracks")
command.set_defaults(run=wires)
arguments = parser.parse_args()
try:
    arguments.run(arguments)
except (LefError, OSError, ValueError, KeyError) as error:
    sys.exit("abstract: FAIL: %s" % error)
