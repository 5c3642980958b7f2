# Views check: Liberty arcs and abstract against the routed block
import argparse
import os
import re
import sys

TOLERANCE_PCT = 1.0
TOLERANCE_PS = 0.5
DIE_NM = 1.0


class Unreadable(Exception):
    pass


# Liberty reader
# Groups become (name, arguments, attributes, children), and complex attributes keep their
# argument lists.
def parse_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!]+|[(){};:,]', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        children = []
        while True:
            if position >= len(tokens):
                raise Unreadable(f"{path}: group {name} is not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, arguments, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    if tokens[position] in ("{", "}"):
                        raise Unreadable(f"{path}: attribute {key} has no semicolon")
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                attributes[key] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(key, []).append(values)
            else:
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after {key}")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise Unreadable(f"{path} does not start with a library group")
    position = 2
    while tokens[position] != ")":
        position += 1
    position += 2
    return group("library", [tokens[2].strip('"')])


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


# Collect the pins and arcs of the model's cell
def read_model(path):
    library = parse_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == ["tx_dpd"]]
    if len(cells) != 1:
        raise Unreadable(f"{path} has no cell tx_dpd")
    cell = cells[0]
    pins = {}
    supplies = {}
    arcs = {}

    def table(group):
        attributes = group[2]
        if "values" not in attributes:
            raise Unreadable(f"{path}: table {group[0]} has no values")
        values = numbers(" ".join(attributes["values"][0]))
        if "index_2" in attributes:
            raise Unreadable(f"{path}: table {group[0]} has two axes")
        index = numbers(" ".join(attributes["index_1"][0])) if "index_1" in attributes else []
        if index and len(index) != len(values):
            raise Unreadable(f"{path}: table {group[0]} has {len(index)} indices and {len(values)} values")
        return (index, values)

    def add_pin(group, direction):
        name = group[1][0]
        attributes = group[2]
        direction = attributes.get("direction", direction)
        pins[name] = (direction, float(attributes.get("capacitance", "0")))
        for timing in (child for child in group[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin", "")
            tables = {child[0]: table(child) for child in timing[3]}
            if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                check, edge = kind.split("_")
                for rf in ("rise", "fall"):
                    if f"{rf}_constraint" in tables:
                        arcs[(check, name, related, edge, rf)] = tables[f"{rf}_constraint"]
            elif kind in ("rising_edge", "falling_edge"):
                for rf in ("rise", "fall"):
                    if f"cell_{rf}" in tables:
                        arcs[("clock_to_output", name, related, kind.split("_")[0], rf)] = tables[f"cell_{rf}"]
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                arcs[(kind, name, related, "", "")] = None

    for child in cell[3]:
        if child[0] == "pin":
            add_pin(child, "")
        elif child[0] == "bus":
            for member in (grandchild for grandchild in child[3] if grandchild[0] == "pin"):
                add_pin(member, child[2].get("direction", ""))
        elif child[0] == "pg_pin":
            supplies[child[1][0]] = child[2].get("pg_type", "")
    return {"area": float(cell[2].get("area", "nan")), "pins": pins, "supplies": supplies, "arcs": arcs}


# Read a session's figures, which end with 'complete'
def read_figures(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} does not exist")
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines or lines[-1] != ["complete"]:
        raise Unreadable(f"{path} is incomplete")
    return lines[:-1]


def read_timing(path, corner):
    lines = read_figures(path)
    if lines[0] != ["corner", corner]:
        raise Unreadable(f"{path} is not for corner {corner}")
    arcs = {}
    untimed = set()
    for fields in lines[1:]:
        if fields[0] in ("setup", "hold") and len(fields) == 6:
            arcs[(fields[0], fields[1], fields[2], fields[3], fields[4])] = (float(fields[5]), 0.0)
        elif fields[0].startswith("clock_to_output") and len(fields) == 7:
            arcs[(fields[0], fields[1], fields[2], fields[3], fields[4])] = (float(fields[5]), float(fields[6]))
        elif fields[0] == "untimed" and len(fields) == 2:
            untimed.add(fields[1])
        else:
            raise Unreadable(f"{path}: unparsed line '{' '.join(fields)}'")
    return arcs, untimed


def read_layout(path):
    layout = {"pins": {}, "used": {}}
    for fields in read_figures(path):
        if fields[0] == "die" and len(fields) == 5:
            layout["die"] = [float(value) for value in fields[1:]]
        elif fields[0] == "pin" and len(fields) == 9:
            name, direction, use, layer = fields[1:5]
            entry = layout["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
            entry["shapes"].append((layer, tuple(float(value) for value in fields[5:])))
        elif fields[0] == "used" and len(fields) == 3:
            layout["used"].setdefault(fields[1], set()).add(fields[2])
        else:
            raise Unreadable(f"{path}: unparsed line '{' '.join(fields)}'")
    if "die" not in layout:
        raise Unreadable(f"{path} gives no die")
    return layout


# LEF reader for one macro
def read_lef(path):
    with open(path) as stream:
        lines = [line.split("#")[0].split() for line in stream]
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    in_obstructions = False
    layer = None
    for fields in lines:
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro["name"] = fields[1]
        elif fields[0] == "SIZE" and len(fields) >= 4 and fields[2] == "BY":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif fields[0] == "ORIGIN":
            macro["origin"] = (float(fields[1]), float(fields[2]))
        elif fields[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            macro["pins"][fields[1]] = pin
        elif fields[0] == "OBS":
            in_obstructions = True
        elif fields[0] == "END" and len(fields) == 1 and in_obstructions:
            in_obstructions = False
        elif fields[0] == "END" and len(fields) == 2 and pin is not None:
            pin = None
        elif fields[0] == "DIRECTION" and pin is not None:
            pin["direction"] = fields[1]
        elif fields[0] == "USE" and pin is not None:
            pin["use"] = fields[1]
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            values = [float(value) for value in fields[1:] if value != ";"]
            if len(values) != 4:
                raise Unreadable(f"{path}: unparsed RECT {' '.join(fields)}")
            if in_obstructions:
                macro["obstructions"].setdefault(layer, []).append(tuple(values))
            elif pin is not None:
                pin["shapes"].append((layer, tuple(values)))
    if "size" not in macro or not macro["pins"]:
        raise Unreadable(f"{path} has no SIZE or no pins")
    return macro


def interpolate(index, values, load):
    if not index:
        return values[0]
    low = 0
    while low < len(index) - 2 and load > index[low + 1]:
        low += 1
    return values[low] + (values[low + 1] - values[low]) * (load - index[low]) / (index[low + 1] - index[low])


def side(shape, die):
    layer, (x0, y0, x1, y1) = shape
    near = 0.0005
    sides = []
    if abs(x0 - die[0]) < near:
        sides.append("west")
    if abs(x1 - die[2]) < near:
        sides.append("east")
    if abs(y0 - die[1]) < near:
        sides.append("south")
    if abs(y1 - die[3]) < near:
        sides.append("north")
    return "+".join(sides) if sides else "inside"


results = []


def verdict(name, passed, detail):
    results.append(bool(passed))
    print(f"check {name:<52} {'PASS' if passed else 'FAIL'}  {detail}", flush=True)


# Compare one kind of arc between the model and the block
def compare_arcs(corner, kind, model, block):
    name = f"liberty {corner} {kind}"
    model_kind = "clock_to_output" if kind.startswith("clock_to_output") else kind
    expected = {(model_kind,) + key[1:]: value for key, value in block.items() if key[0] == kind}
    found = {key: value for key, value in model["arcs"].items() if key[0] == model_kind}
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    worst = (0.0, None)
    outside = []
    for key in sorted(set(expected) & set(found)):
        figure, load = expected[key]
        index, values = found[key]
        if model_kind == "clock_to_output":
            value = interpolate(index, values, model["pins"][key[1]][1] + load)
        else:
            value = values[0]
        difference = abs(value - figure)
        if difference > max(TOLERANCE_PS, TOLERANCE_PCT / 100 * abs(figure)):
            outside.append((difference, key, value, figure))
        if difference >= worst[0]:
            worst = (difference, key, value, figure)
    ports = len({key[1] for key in expected})
    problems = []
    if missing:
        problems.append(f"{len(missing)} arcs missing from the model, such as {' '.join(missing[0][1:])}")
    if extra:
        problems.append(f"{len(extra)} arcs not in the block, such as {' '.join(extra[0][1:])}")
    if outside:
        difference, key, value, figure = max(outside)
        problems.append(f"{len(outside)} of {len(expected)} values outside {TOLERANCE_PCT:g}% or {TOLERANCE_PS:g} ps, "
                        f"worst {key[1]} {key[4]} from {key[2]}: model {value:.2f}, block {figure:.2f} ps")
    if not expected:
        problems.append("the block has no such arc")
    if problems:
        verdict(name, False, "; ".join(problems))
    else:
        difference, key, value, figure = worst
        verdict(name, True, f"{len(expected)} values on {ports} ports, largest difference {difference:.3f} ps "
                            f"({key[1]} {key[4]}, {figure:.2f} ps)")


def check_cell(corner, model, layout, untimed):
    die = layout["die"]
    footprint = (die[2] - die[0]) * (die[3] - die[1])
    signals = {name: entry for name, entry in layout["pins"].items() if entry["use"] not in ("POWER", "GROUND")}
    supplies = {name: entry["use"] for name, entry in layout["pins"].items() if entry["use"] in ("POWER", "GROUND")}
    problems = []
    if abs(model["area"] - footprint) > 0.01:
        problems.append(f"area {model['area']:.2f} um2 for a footprint of {footprint:.2f}")
    if set(model["pins"]) != set(signals):
        odd = sorted(set(model["pins"]) ^ set(signals))
        problems.append(f"{len(odd)} signal pins differ from the block's, such as {odd[0]}")
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    wrong = [name for name in set(model["pins"]) & set(signals)
             if model["pins"][name][0] != directions.get(signals[name]["direction"])]
    if wrong:
        problems.append(f"{len(wrong)} pins with the wrong direction, such as {sorted(wrong)[0]}")
    pg_types = {"POWER": "primary_power", "GROUND": "primary_ground"}
    if {name: pg_types[use] for name, use in supplies.items()} != model["supplies"]:
        problems.append(f"supply pins {model['supplies']} for the block's {supplies}")
    others = sorted({key[0] for key in model["arcs"]} - {"setup", "hold", "clock_to_output"})
    if others:
        problems.append(f"arcs of a kind the check does not compare: {' '.join(others)}")
    timed = {key[1] for key in model["arcs"]}
    if timed & untimed:
        problems.append(f"arcs on inputs the block does not time, such as {sorted(timed & untimed)[0]}")
    detail = (f"{len(model['pins'])} signal pins, supplies {' '.join(sorted(model['supplies']))}, "
              f"area {model['area']:.1f} um2, {len(untimed)} inputs without arcs")
    verdict(f"liberty {corner} cell", not problems, "; ".join(problems) if problems else detail)


def check_lef(lef, layout):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    tolerance = DIE_NM / 1000

    # Size
    size_ok = (abs(lef["size"][0] - width) < tolerance and abs(lef["size"][1] - height) < tolerance
               and lef.get("origin", (0.0, 0.0)) == (0.0, 0.0) and lef.get("name") == "tx_dpd")
    verdict("lef size", size_ok, f"{lef['size'][0]:g} by {lef['size'][1]:g} um for a die of {width:g} by {height:g} um")

    # Pins and their shapes
    problems = []
    names = set(lef["pins"])
    expected = set(layout["pins"])
    if names != expected:
        odd = sorted(names ^ expected)
        problems.append(f"{len(odd)} pins differ in name, such as {odd[0]}")
    moved = []
    for name in sorted(names & expected):
        pin, block = lef["pins"][name], layout["pins"][name]
        directions_match = pin["direction"] == block["direction"]
        uses_match = pin["use"] == block["use"] or (pin["use"] in ("SIGNAL", "CLOCK") and block["use"] in ("SIGNAL", "CLOCK"))
        shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in pin["shapes"])
        block_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in block["shapes"])
        if not (directions_match and uses_match and shapes == block_shapes):
            moved.append(name)
    if moved:
        problems.append(f"{len(moved)} pins differ in direction, use or shape, such as {moved[0]}")
    verdict("lef pins", not problems, "; ".join(problems) if problems
            else f"{len(names)} pins with {sum(len(pin['shapes']) for pin in lef['pins'].values())} shapes match")

    # Sides
    counts = {}
    wrong = []
    for name in sorted(names & expected):
        lef_sides = sorted({side(shape, die) for shape in lef["pins"][name]["shapes"]})
        block_sides = sorted({side(shape, die) for shape in layout["pins"][name]["shapes"]})
        if lef_sides != block_sides:
            wrong.append(f"{name} on {'/'.join(lef_sides)} for {'/'.join(block_sides)}")
        for label in lef_sides:
            counts[label] = counts.get(label, 0) + 1
    summary = ", ".join(f"{counts[label]} {label}" for label in sorted(counts))
    verdict("lef sides", not wrong and bool(names), f"{len(wrong)} pins on another side, such as {wrong[0]}" if wrong else summary)

    # Layers of the pins and the obstructions
    problems = []
    wrong = [name for name in sorted(names & expected)
             if sorted({shape[0] for shape in lef["pins"][name]["shapes"]})
             != sorted({shape[0] for shape in layout["pins"][name]["shapes"]})]
    if wrong:
        problems.append(f"{len(wrong)} pins on another layer, such as {wrong[0]}")
    for layer in sorted(layout["used"]):
        boxes = lef["obstructions"].get(layer, [])
        if not any(box[0] <= die[0] + tolerance and box[1] <= die[1] + tolerance
                   and box[2] >= die[2] - tolerance and box[3] >= die[3] - tolerance for box in boxes):
            problems.append(f"{layer} carries {' and '.join(sorted(layout['used'][layer]))} wiring "
                            "but is not obstructed over the die")
    pin_layers = sorted({shape[0] for pin in lef["pins"].values() for shape in pin["shapes"]})
    verdict("lef layers", not problems, "; ".join(problems) if problems else
            f"pins on {' '.join(pin_layers)}, obstructions on {' '.join(sorted(lef['obstructions']))}")


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--figures", required=True)
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
arguments = parser.parse_args()
print(f"views_check: views in {arguments.views}, block figures in {arguments.figures}", flush=True)

try:
    layout = read_layout(os.path.join(arguments.figures, "layout.txt"))
    layout_error = None
except (Unreadable, OSError, ValueError, IndexError) as error:
    layout, layout_error = None, str(error)

for corner in arguments.corners:
    # The late model serves setup (read_liberty -max), the early one hold (-min): both carry the
    # inputs' arcs, and their outputs' tables hold the late and the early delays
    late_kinds = ("setup", "hold", "clock_to_output", "clock_to_output_unloaded")
    early_kinds = ("setup", "hold", "clock_to_output_early", "clock_to_output_early_unloaded")
    names = ([f"liberty {corner} {kind}" for kind in ("cell",) + late_kinds]
             + [f"liberty {corner}_early {kind}" for kind in ("cell",) + early_kinds])
    try:
        if layout_error:
            raise Unreadable(layout_error)
        model = read_model(os.path.join(arguments.views, f"tx_dpd_{corner}.lib"))
        early = read_model(os.path.join(arguments.views, f"tx_dpd_{corner}_early.lib"))
        block, untimed = read_timing(os.path.join(arguments.figures, f"timing_{corner}.txt"), corner)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        for name in names:
            verdict(name, False, f"could not run: {error}")
        continue
    check_cell(corner, model, layout, untimed)
    for kind in late_kinds:
        compare_arcs(corner, kind, model, block)
    check_cell(f"{corner}_early", early, layout, untimed)
    for kind in early_kinds:
        compare_arcs(f"{corner}_early", kind, early, block)

try:
    if layout_error:
        raise Unreadable(layout_error)
    lef = read_lef(os.path.join(arguments.views, "tx_dpd.lef"))
except (Unreadable, OSError, ValueError, IndexError) as error:
    for name in ("lef size", "lef pins", "lef sides", "lef layers"):
        verdict(name, False, f"could not run: {error}")
else:
    check_lef(lef, layout)

failed = results.count(False)
print(f"views_check: {len(results) - failed} passed, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
