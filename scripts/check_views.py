#!/usr/bin/env python3
# Comparison of the hand-off views with the routed block
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# Read a Liberty file into nested groups
# A group is (kind, arguments, attributes, subgroups). A complex attribute keeps its argument list.
def parse_liberty(path):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, args):
        nonlocal position
        attributes, groups = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[name] = value
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    groups.append(group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, values)
            else:
                raise ValueError(f"{path}: cannot read the Liberty text near '{name} {tokens[position]}'")
        position += 1
        return (kind, args, attributes, groups)

    if tokens[0] != "library":
        raise ValueError(f"{path}: not a Liberty library")
    position = 1
    args = arguments()
    position += 1
    return group("library", args)


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


# Interpolate a table at the given variable values
# Values outside an index are extrapolated from its last two points, as a timer does.
def lookup(table, templates, point):
    kind, args, attributes, _ = table
    if args[0] == "scalar":
        return numbers(attributes["values"])[0]
    template = templates[args[0]]
    variables = [template[2][f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in template[2]]
    indexes = [numbers(attributes.get(f"index_{n}", template[2].get(f"index_{n}")))
               for n in range(1, len(variables) + 1)]
    values = numbers(attributes["values"])

    def weights(index, x):
        if len(index) == 1:
            return [(0, 1.0)]
        at = 0
        while at < len(index) - 2 and x > index[at + 1]:
            at += 1
        share = (x - index[at]) / (index[at + 1] - index[at])
        return [(at, 1 - share), (at + 1, share)]

    for variable in variables:
        if variable not in point:
            raise ValueError(f"table {args[0]} has variable {variable}, which the check does not set")
    result = 0.0
    if len(variables) == 1:
        for at, weight in weights(indexes[0], point[variables[0]]):
            result += weight * values[at]
    elif len(variables) == 2:
        for row, row_weight in weights(indexes[0], point[variables[0]]):
            for column, column_weight in weights(indexes[1], point[variables[1]]):
                result += row_weight * column_weight * values[row * len(indexes[1]) + column]
    else:
        raise ValueError(f"table {args[0]} has {len(variables)} variables")
    return result


# Collect the port figures of one Liberty view
# Checks are read with the clock pin and the data pin switching at once, since neither port has a driver in
# the flat timing. Clock-to-output is read at the SDC's load plus the pin's own capacitance, which the
# top's timer adds to the net. Pulse-width checks are not compared.
def liberty_figures(path, load):
    library = parse_liberty(path)
    templates = {group[1][0]: group for group in library[3] if group[0].endswith("_template")}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, where the view must hold one")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append((group[1][0], group))
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    name = member[1][0]
                    pins.append((name if name.startswith(group[1][0]) else f"{group[1][0]}[{name.strip('[]')}]", member))
    figures = {}
    for name, pin in pins:
        pin_load = load + float(pin[2].get("capacitance", 0))
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            clock = timing[2].get("related_pin", "")
            tables = {group[0]: group for group in timing[3]}
            if kind in ("setup_rising", "hold_rising"):
                figure = kind.split("_")[0]
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        value = lookup(tables[f"{edge}_constraint"], templates, point)
                        key = (name, figure, edge)
                        # Two groups of one check: the tighter binds
                        figures[key] = (clock, max(value, figures.get(key, (clock, value))[1]))
            elif kind == "rising_edge":
                point = {"input_net_transition": 0.0, "related_pin_transition": 0.0,
                         "total_output_net_capacitance": pin_load}
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" not in tables:
                        continue
                    value = lookup(tables[f"cell_{edge}"], templates, point)
                    late = (name, "clock_to_output_max", edge)
                    early = (name, "clock_to_output_min", edge)
                    figures[late] = (clock, max(value, figures.get(late, (clock, value))[1]))
                    figures[early] = (clock, min(value, figures.get(early, (clock, value))[1]))
            elif kind == "minimum_period":
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        figures[(name, "minimum_period", edge)] = (clock, lookup(tables[f"{edge}_constraint"], templates, {}))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                figure = "clock_tree_" + kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        value = lookup(tables[f"cell_{edge}"], templates, {"input_net_transition": 0.0})
                        figures[(name, figure, edge)] = (clock or name, value)
            elif kind != "min_pulse_width":
                raise ValueError(f"{path}: pin {name} has a {kind} arc, which the check does not compare")
    return figures


def flat_figures(path):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            port, figure, edge, clock, value = fields
            figures[(port, figure, edge)] = (clock, float(value))
    return figures


# Compare one corner's view with flat timing
def compare_timing(corner, liberty, table, load, tolerance):
    view = liberty_figures(liberty, load)
    flat = flat_figures(table)
    problems = []
    worst = {}
    asynchronous = {key[0] for key in flat if key[1] == "asynchronous"}
    for port in sorted(asynchronous):
        arcs = sorted(f"{key[1]} {key[2]}" for key in view if key[0] == port)
        slack = min(value for key, (_, value) in flat.items() if key[0] == port)
        print(f"check views {corner}: {port} asynchronous, {slack:.1f} ps of slack to its bound in flat timing, "
              f"{'arcs ' + ', '.join(arcs) if arcs else 'no arc'} in the view")
        if arcs:
            problems.append(f"{port}: asynchronous input with arcs in the view ({', '.join(arcs)})")
    for key in sorted(set(view) | set(flat)):
        port, figure, edge = key
        if port in asynchronous:
            continue
        if key not in flat:
            problems.append(f"{port} {figure} {edge}: in the view, but flat timing has no such path")
            continue
        if key not in view:
            problems.append(f"{port} {figure} {edge}: flat timing has it, the view does not")
            continue
        if view[key][0] != flat[key][0]:
            problems.append(f"{port} {figure} {edge}: related to {view[key][0]} in the view, {flat[key][0]} in flat timing")
        difference = view[key][1] - flat[key][1]
        if figure not in worst or abs(difference) > abs(worst[figure][0]):
            worst[figure] = (difference, port, edge, view[key][1], flat[key][1])
        if abs(difference) > tolerance:
            problems.append(f"{port} {figure} {edge}: view {view[key][1]:.2f} ps, flat {flat[key][1]:.2f} ps, "
                            f"difference {difference:+.2f} ps")
    if not flat:
        problems.append(f"{table}: no flat figure")
    print(f"check views {corner}: {len(view)} view figures, {len(flat)} flat figures")
    for figure in ("setup", "hold", "clock_to_output_max", "clock_to_output_min", "minimum_period",
                   "clock_tree_min", "clock_tree_max"):
        if figure not in worst:
            problems.append(f"no {figure} figure in the view or in flat timing")
            continue
        difference, port, edge, in_view, in_flat = worst[figure]
        print(f"check views {corner}: largest {figure} difference {difference:+.2f} ps at {port} ({edge}), "
              f"view {in_view:.2f}, flat {in_flat:.2f}")
    largest = max((abs(item[0]) for item in worst.values()), default=float("inf"))
    return problems, largest


# Place a pin shape by its orientation
def transform(orientation, x0, y0, x1, y1):
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    moved = [turn[orientation](x, y) for x, y in corners]
    xs, ys = [x for x, _ in moved], [y for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


# Read the pins of a DEF or a LEF as {name: (direction, use, {(layer, x0, y0, x1, y1)})} in DEF units
def def_pins(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for entry in re.split(r"^\s*- ", section[2], flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in re.split(r"\+ PORT", entry)[1:]:
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layers or not place or re.search(r"POLYGON|VIA", port):
                raise ValueError(f"{path}: cannot read a port of pin {name}")
            x, y, orientation = int(place[1]), int(place[2]), place[3]
            for layer, *box in layers:
                x0, y0, x1, y1 = transform(orientation, *map(int, box))
                shapes.add((layer, x + x0 - die[0], y + y0 - die[1], x + x1 - die[0], y + y1 - die[1]))
        pins[name] = (direction[1] if direction else "", use[1] if use else "SIGNAL", shapes)
    if len(pins) != int(section[1]):
        raise ValueError(f"{path}: read {len(pins)} pins of {section[1]}")
    return pins, units, (die[2] - die[0], die[3] - die[1])


def lef_pins(path, units):
    with open(path) as stream:
        text = re.sub(r"#.*", "", stream.read())
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, where the abstract must hold one")
    body = macros[0][1]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = set()
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                shapes.add((layer, x0, y0, x1, y1))
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}' in pin {name}")
        pins[name] = (direction[1] if direction else "", use[1] if use else "SIGNAL", shapes)
    blocked = {}
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    layer = None
    for line in (obstruction[1] if obstruction else "").splitlines():
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            blocked.setdefault(layer, []).append(tuple(round(float(value) * units) for value in words[1:5]))
    return pins, (round(float(size[1]) * units), round(float(size[2]) * units)) if size else None, blocked


# Compare the abstract with the DEF
# Signal layers M1 to M7 must be blocked over the whole die. The supply pins must carry USE POWER and USE
# GROUND and lie on the top supply layers.
def compare_abstract(lef, def_path):
    placed, units, die = def_pins(def_path)
    abstract, size, blocked = lef_pins(lef, units)
    problems = []
    if size != die:
        problems.append(f"abstract size {size} dbu, die {die} dbu")
    largest = 0
    for name in sorted(set(placed) | set(abstract)):
        if name not in abstract:
            problems.append(f"pin {name}: in the DEF, not in the abstract")
            continue
        if name not in placed:
            problems.append(f"pin {name}: in the abstract, not in the DEF")
            continue
        lef_direction, lef_use, lef_shapes = abstract[name]
        def_direction, def_use, def_shapes = placed[name]
        if (lef_direction, lef_use) != (def_direction, def_use):
            problems.append(f"pin {name}: {lef_direction} {lef_use} in the abstract, {def_direction} {def_use} in the DEF")
        if lef_shapes != def_shapes:
            extra, missing = sorted(lef_shapes - def_shapes), sorted(def_shapes - lef_shapes)
            problems.append(f"pin {name}: {len(extra)} shapes only in the abstract {extra[:2]}, "
                            f"{len(missing)} only in the DEF {missing[:2]}")
            for shape in extra:
                nearest = min((max(abs(a - b) for a, b in zip(shape[1:], other[1:]))
                               for other in def_shapes if other[0] == shape[0]), default=float("inf"))
                largest = max(largest, nearest)
    supplies = [name for name, (_, use, _) in abstract.items() if use in ("POWER", "GROUND")]
    for use in ("POWER", "GROUND"):
        if not any(pin[1] == use for pin in abstract.values()):
            problems.append(f"abstract: no pin with USE {use}")
    for name in supplies:
        layers = {shape[0] for shape in abstract[name][2]}
        if not layers or layers - {"M8", "M9"}:
            problems.append(f"abstract: supply pin {name} on {', '.join(sorted(layers)) or 'no layer'}, not on M8 or M9")
    whole = (0, 0) + die
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if whole not in blocked.get(layer, []):
            problems.append(f"abstract: {layer} is not blocked over the whole die")
    shapes = sum(len(pin[2]) for pin in abstract.values())
    print(f"check views abstract: {len(abstract)} pins ({', '.join(sorted(supplies))} as supply) with {shapes} shapes, "
          f"against {len(placed)} DEF pins; blocked layers {', '.join(sorted(blocked))}")
    print(f"check views abstract: largest pin shape difference {largest / units:.3f} um")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare Liberty views with flat timing and the abstract with the DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True, help="SDC whose set_load on all outputs gives the load")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("corners", nargs="+", help="NAME:LIBERTY:FLAT_TABLE")
    args = parser.parse_args()

    with open(args.sdc) as stream:
        found = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", stream.read(), re.M)
    if not found:
        print(f"check views: no set_load on all outputs in {args.sdc}")
        return 1
    load = float(found[1])

    failures = []
    largest = {}
    for corner in args.corners:
        name, liberty, table = corner.split(":")
        problems, largest[name] = compare_timing(name, liberty, table, load, args.tolerance)
        failures += [f"{name}: {problem}" for problem in problems]
    failures += compare_abstract(args.lef, args.def_path)

    for failure in failures[:40]:
        print(f"check views: {failure}")
    if len(failures) > 40:
        print(f"check views: and {len(failures) - 40} more")
    summary = ", ".join(f"{name} {value:.2f} ps" for name, value in largest.items())
    verdict = "FAIL" if failures else "PASS"
    print(f"check views: {verdict} largest timing difference {summary} (tolerance {args.tolerance:g} ps), "
          f"{len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"check views: FAIL cannot run: {error}")
        sys.exit(1)
