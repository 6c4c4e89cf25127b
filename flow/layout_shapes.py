"""LEF and DEF readers for the abstract rewrite and the trial top check, in database units of 1000 a micron."""

import re

UNITS = 1000
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")


def to_units(text):
    return int(round(float(text) * UNITS))


def to_microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def place(rect, origin, orient):
    if orient not in ORIENTS:
        raise InputError(f"orientation {orient} is not handled")
    corners = [ORIENTS[orient](rect[0], rect[1]), ORIENTS[orient](rect[2], rect[3])]
    xs = [corner[0] + origin[0] for corner in corners]
    ys = [corner[1] + origin[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_tech(path):
    """Routing layers with width and largest spacing, and the fixed vias with their shapes."""
    layers = {}
    order = []
    vias = {}
    name = via = None
    in_table = False
    via_layer = None
    for line in read_lines(path):
        line = line.split("#")[0]
        words = line.split()
        if not words:
            continue
        if line.startswith("VIA ") and name is None and via is None:
            via = words[1]
            vias[via] = []
            continue
        if via is not None:
            if words[:2] == ["END", via]:
                via = None
            elif words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                vias[via].append((via_layer, tuple(to_units(word) for word in words[1:5])))
            continue
        if line.startswith("LAYER ") and name is None:
            name = words[1]
            layers[name] = {"type": None, "width": 0, "spacing": 0, "min_spacing": 0, "direction": None}
            order.append(name)
            in_table = False
            continue
        if name is None:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == name:
            name = None
            continue
        layer = layers[name]
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 3 and not in_table:
            layer["width"] = to_units(words[1])
        elif words[0] == "SPACING" and words[2:] == [";"]:
            layer["spacing"] = max(layer["spacing"], to_units(words[1]))
            layer["min_spacing"] = layer["min_spacing"] or to_units(words[1])
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table and words[0] == "WIDTH":
            # every spacing of the table, since the router can take an obstruction for wide metal
            for value in (word for word in words[2:] if word != ";"):
                layer["spacing"] = max(layer["spacing"], to_units(value))
                layer["min_spacing"] = layer["min_spacing"] or to_units(value)
            if words[-1] == ";":
                in_table = False
    routing = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
    if not routing:
        raise InputError(f"{path}: no routing layer")
    for layer in routing:
        if not layers[layer]["width"] or not layers[layer]["spacing"]:
            raise InputError(f"{path}: no width or spacing for {layer}")
    return layers, routing, vias


def read_macro(lines):
    """The first macro: index of its first line, size, pins with their shapes, and the bounds of its OBS section."""
    first = next((i for i, line in enumerate(lines) if line.strip() and not line.startswith("#")), None)
    size = obs_start = obs_end = None
    pins = []
    pin = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (to_units(words[1]), to_units(words[3]))
        elif words[0] == "PIN" and obs_start is None:
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            layer = None
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, tuple(to_units(word) for word in words[1:5])))
        elif pin is not None and words[0] == "POLYGON":
            raise InputError(f"pin {pin['name']} has a polygon, which is not handled")
        elif pin is not None and words[0] == "END" and words[1:2] == [pin["name"]]:
            pins.append(pin)
            pin = None
        elif words[0] == "OBS":
            obs_start = index
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = index
    if first is None or size is None:
        raise InputError("no macro with a SIZE")
    return first, size, pins, obs_start, obs_end


def statements(path, sections, header):
    """Statements of the named DEF sections as (section, words); the die area and units go into header."""
    section = None
    words = []
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        for line in handle:
            if section is None:
                start = line.split()
                if start[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if int(start[3]) != UNITS:
                        raise InputError(f"{path}: {start[3]} units a micron, not {UNITS}")
                    header["units"] = UNITS
                elif start[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in start if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: the die area is no rectangle")
                    header["die"] = tuple(numbers)
                elif start and start[0] in sections:
                    if "die" not in header or "units" not in header:
                        raise InputError(f"{path}: no units or die area ahead of {start[0]}")
                    section = start[0]
                continue
            line_words = line.split()
            if line_words[:2] == ["END", section]:
                section = None
                continue
            words.extend(line_words)
            if words and words[-1] == ";":
                yield section, words
                words = []
    if "die" not in header:
        raise InputError(f"{path}: no die area")


def points_of(words, start):
    """Numbers of the parenthesized group that starts at words[start], and the index after it."""
    end = words.index(")", start)
    return words[start + 1 : end], end + 1


def read_def_via(words, vias):
    """Adds the shapes of one via of the VIAS section."""
    name = words[1]
    keys = {}
    shapes = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "RECT":
            layer = words[index + 2]
            low, after = points_of(words, index + 3)
            high, index = points_of(words, after)
            shapes.append((layer, (int(low[0]), int(low[1]), int(high[0]), int(high[1]))))
            continue
        values = []
        index += 2
        while index < len(words) and words[index] not in ("+", ";"):
            values.append(words[index])
            index += 1
        keys[key] = values
    if "VIARULE" in keys:
        if "ORIGIN" in keys or "OFFSET" in keys or "PATTERN" in keys:
            raise InputError(f"via {name}: ORIGIN, OFFSET and PATTERN are not handled")
        cut_x, cut_y = (int(value) for value in keys["CUTSIZE"])
        bottom, cut, top = keys["LAYERS"]
        space_x, space_y = (int(value) for value in keys["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in keys["ENCLOSURE"])
        rows, columns = (int(value) for value in keys.get("ROWCOL", ["1", "1"]))
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        shapes = [(bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)),
                  (cut, (-half_x, -half_y, half_x, half_y)),
                  (top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))]
    elif not shapes:
        raise InputError(f"via {name} has neither a rule nor shapes")
    vias[name] = shapes


def read_pin(words, pins, nets):
    """Adds the placed shapes and the net of one pin of the PINS section."""
    name = words[1]
    if "NET" in words:
        nets[name] = words[words.index("NET") + 1]
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        if words[index:index + 2] == ["+", "PORT"]:
            if shapes:
                ports.append(shapes)
            shapes = []
            index += 2
        elif words[index:index + 2] == ["+", "LAYER"]:
            layer = words[index + 2]
            low, after = points_of(words, words.index("(", index))
            high, index = points_of(words, after)
            shapes.append([layer, (int(low[0]), int(low[1]), int(high[0]), int(high[1]))])
        elif words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            origin, after = points_of(words, index + 2)
            orient = words[after]
            for shape in shapes:
                shape[1] = place(shape[1], (int(origin[0]), int(origin[1])), orient)
            ports.append(shapes)
            shapes = []
            index = after + 1
        elif words[index:index + 2] == ["+", "POLYGON"]:
            raise InputError(f"pin {name} has a polygon, which is not handled")
        else:
            index += 1
    pins[name] = [(layer, rect) for port in ports for layer, rect in port]


def read_component(words, placed):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            origin, after = points_of(words, index + 1)
            placed[words[1]] = (words[2], (int(origin[0]), int(origin[1])), words[after])
            return


def read_wiring(words, widths, vias, special):
    """Metal shapes of one NETS or SPECIALNETS statement: wires and patches as rects, vias as shape lists."""
    wires = []
    placed_vias = []
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        width = widths.get(layer)
        if special and re.fullmatch(r"\d+", words[index]):
            width = int(words[index])
            index += 1
        while words[index] == "+":
            index += 3 if words[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
        if width is None:
            raise InputError(f"wire on {layer}, which is no routing layer")
        extension = 0 if special else width // 2
        points = []
        last = None
        while index < len(words) and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word == "(":
                values, index = points_of(words, index)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append((x, y, int(values[2]) if len(values) > 2 else extension))
            elif word == "RECT":
                values, index = points_of(words, index + 1)
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                wires.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            elif word in ("VIRTUAL", "TAPER"):
                index += 1
            elif word == "TAPERRULE":
                index += 2
            elif word == "MASK":
                index += 2
            else:
                if word not in vias:
                    raise InputError(f"via {word} is not defined")
                placed_vias.append([(via_layer, place(rect, last, "N")) for via_layer, rect in vias[word]])
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    raise InputError(f"rotated via {word} is not handled")
        half = width // 2
        for start, end in zip(points, points[1:]):
            if start[0] == end[0]:
                low, high = sorted((start, end), key=lambda point: point[1])
                wires.append((layer, (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])))
            elif start[1] == end[1]:
                low, high = sorted((start, end), key=lambda point: point[0])
                wires.append((layer, (low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)))
            else:
                raise InputError(f"diagonal wire on {layer}")
    return wires, placed_vias


def read_net(words, widths, vias, special):
    """Connections and metal of one net: {"pins": [(component, pin)], "wires": [...], "vias": [...]}."""
    net = {"name": words[1], "pins": [], "special": special}
    index = 2
    while index < len(words) and words[index] == "(":
        values, index = points_of(words, index)
        net["pins"].append((values[0], values[1]))
    net["wires"], net["vias"] = read_wiring(words[index:], widths, vias, special)
    return net
