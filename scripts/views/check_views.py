import argparse
import bisect
import csv
import os
import re
import shutil
import sys

CASES = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"

# Liberty against the block's own timing: within 2% or 2 ps
TOLERANCE_PCT = 2.0
TOLERANCE_PS = 2.0

# Standard SDC commands that a view may hold
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_driving_cell", "set_load", "set_input_transition", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_disable_timing",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_clocks", "get_nets", "get_lib_cells", "list"}

# Faults for the bad-input runs: the file that gets one fault, and the items that must fail
FAULTS = {
    "pin_renamed": ("rx_dte.lef", ["ports:lef", "pins:lef"]),
    "die_size": ("rx_dte.lef", ["lef:size"]),
    "arc_shifted": ("rx_dte_func_slow.lib", ["timing:func_slow"]),
    "sdc_source": ("rx_dte_shift_fast.sdc", ["sdc:shift_fast"]),
}

results = []


def item(name, failures, note=""):
    if failures:
        shown = "; ".join(failures[:5])
        more = f" (and {len(failures) - 5} more)" if len(failures) > 5 else ""
        results.append(False)
        print(f"FAIL {name}: {shown}{more}")
    else:
        results.append(True)
        print(f"PASS {name}" + (f": {note}" if note else ""))


# An item that can't run fails
def run(name, check):
    try:
        failures, note = check()
    except Exception as error:
        failures, note = [f"could not run: {error}"], ""
    item(name, failures, note)


def read(path):
    with open(path) as handle:
        return handle.read()


# Bus widths from bit names
def bits(names):
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(index)
    widths = {}
    for base, indices in groups.items():
        if None in indices:
            widths[base] = "scalar" if len(indices) == 1 else "mixed"
        else:
            widths[base] = f"[{max(indices)}:{min(indices)}] x{len(indices)}"
    return widths


# PORT LISTS
def netlist_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = direction
            elif re.match(r"\s*(wire|[A-Za-z0-9_]+_ASAP7_\S+|fakeram\S*)\s", line):
                break
    if not ports:
        raise ValueError(f"no port declarations in {path}")
    return ports


def lef_macro(path):
    text = read(path)
    macro = re.search(r"\nMACRO rx_dte\n(.*?)\nEND rx_dte", text, re.S)
    if not macro:
        raise ValueError(f"no MACRO rx_dte in {path}")
    body = macro.group(1)
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(pins) != body.count("\n  PIN "):
        raise ValueError(f"{body.count(chr(10) + '  PIN ') - len(pins)} unread PIN sections in {path}")
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", body)
    origin = re.search(r"\n  ORIGIN (\S+) (\S+) ;", body)
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S)
    covers = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                covers.setdefault(layer, [])
                continue
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer:
                covers[layer].append(tuple(map(float, found.groups())))
            elif line.strip():
                raise ValueError(f"unread obstruction line in {path}: {line.strip()}")
    return {"pins": pins, "size": tuple(map(float, size.groups())) if size else None,
            "origin": tuple(map(float, origin.groups())) if origin else (0.0, 0.0), "covers": covers}


def pin_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{path} has no rows")
    for row in rows:
        for key in ("x_um", "y_um", "width_um", "height_um"):
            row[key] = float(row[key])
    return rows


# Pins with their direction and arcs: {pin: {"direction": d, "arcs": [(related, type, {table: (index, values)})]}}
def liberty(path):
    text = read(path)
    cell = re.search(r"\n\s*cell\s*\(\"?rx_dte\"?\)", text)
    if not cell:
        raise ValueError(f"no cell rx_dte in {path}")
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        templates[match.group(1)] = [float(value) for value in index.group(1).split(",")] if index else []
    pins = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth, position = 1, match.end()
        while depth:
            next_open, next_close = text.find("{", position), text.find("}", position)
            if next_close < 0:
                raise ValueError(f"unbalanced braces at pin {name} in {path}")
            if 0 <= next_open < next_close:
                depth, position = depth + 1, next_open + 1
            else:
                depth, position = depth - 1, next_close + 1
        body = text[match.end():position - 1]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", block)
            tables = {}
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);', block):
                table_name, template, index, values = table.groups()
                index_values = [float(v) for v in index.split(",")] if index else templates.get(template, [])
                tables[table_name] = (index_values, [float(v) for v in values.split(",")])
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None, tables))
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs}
    if not pins:
        raise ValueError(f"no pins in {path}")
    return pins


def sdc_statements(path):
    text = read(path).replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def sdc_ports(statements):
    loads, inputs, outputs = set(), set(), set()
    for statement in statements:
        command = statement.split()[0]
        names = set(re.findall(r"get_ports \{([^}]+)\}", statement))
        if command == "set_load":
            loads |= names
        elif command in ("set_driving_cell", "set_input_delay"):
            inputs |= names
        elif command == "set_output_delay":
            outputs |= names
    if not loads:
        raise ValueError("no set_load")
    ports = {}
    for name in loads | inputs | outputs:
        if name in inputs and name in outputs:
            ports[name] = "both"
        elif name not in loads:
            ports[name] = "no load"
        else:
            ports[name] = "input" if name in inputs else "output"
    return ports


def compare_ports(reference, other):
    failures = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            failures.append(f"{name} missing")
        elif name not in reference:
            failures.append(f"{name} is not a port of the netlist")
        elif reference[name] != other[name]:
            failures.append(f"{name} is {other[name]}, {reference[name]} in the netlist")
    widths, other_widths = bits(reference), bits(other)
    for base in sorted(widths):
        if base in other_widths and widths[base] != other_widths[base]:
            failures.append(f"{base} is {other_widths[base]}, {widths[base]} in the netlist")
    return failures


# TIMING
def interpolate(index, values, point):
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise ValueError("table size differs from its index")
    place = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (point - low) / (high - low)


def block_figures(path):
    figures = {}
    for line in read(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"unread line in {path}: {line}")
        port, direction, clock = fields[:3]
        values = [None if value == "-" else float(value) for value in fields[3:]]
        figures[(port, clock)] = (direction, values)
    if not figures:
        raise ValueError(f"no figures in {path}")
    return figures


def derates(statements):
    found = {}
    for statement in statements:
        match = re.fullmatch(r"set_timing_derate (-early|-late) ([0-9.]+)", statement)
        if match:
            found[match.group(1)[1:]] = float(match.group(2))
    if set(found) != {"early", "late"}:
        raise ValueError("no global early and late derates in the SDC")
    return found


# The model's arcs against the block's own figures at the same corner and mode
def check_timing(views, case, groups):
    model = liberty(os.path.join(views, f"rx_dte_{case}.lib"))
    own = block_figures(os.path.join(views, "check", f"block_{case}.txt"))
    statements = sdc_statements(os.path.join(views, f"rx_dte_{case}.sdc"))
    derate = derates(statements)
    loads = {}
    for statement in statements:
        match = re.fullmatch(r"set_load -pin_load ([0-9.]+) \[get_ports \{([^}]+)\}\]", statement)
        if match:
            loads[match.group(2)] = float(match.group(1))
    failures = []
    compared = 0
    early = {}
    for (port, clock), (direction, values) in sorted(own.items()):
        if port not in model:
            failures.append(f"{port} has no pin in the model")
            continue
        arcs = [arc for arc in model[port]["arcs"] if arc[0] == clock]
        pairs = []
        if direction == "input":
            for kind, own_values in (("setup_rising", values[0:2]), ("hold_rising", values[2:4])):
                tables = [arc[2] for arc in arcs if arc[1] == kind]
                for edge, own_value in zip(("rise", "fall"), own_values):
                    table = tables[0].get(f"{edge}_constraint") if tables else None
                    pairs.append((f"{kind} {edge}", table[1][0] if table else None, own_value))
        else:
            tables = [arc[2] for arc in arcs if arc[1] == "rising_edge"]
            load = loads.get(port)
            if load is None:
                failures.append(f"{port} has no load in the SDC")
                continue
            for edge, late_value, early_value in (("rise", values[0], values[2]), ("fall", values[1], values[3])):
                table = tables[0].get(f"cell_{edge}") if tables else None
                delay = interpolate(*table, load) if table else None
                pairs.append((f"late clock-to-output {edge}", delay * derate["late"] if table else None, late_value))
                pairs.append((f"early clock-to-output {edge}", delay * derate["early"] if table else None, early_value))
        for label, model_value, own_value in pairs:
            if model_value is None and own_value is None:
                continue
            if label.startswith("early"):
                # Liberty gives one arc, from the latest path, so the shortest path is only reported
                if model_value is not None and own_value is not None:
                    spread = early.setdefault(interface(port), [0, 0.0, ""])
                    spread[0] += 1
                    if model_value - own_value > spread[1]:
                        spread[1], spread[2] = model_value - own_value, port
                continue
            if model_value is None or own_value is None:
                failures.append(f"{port} {label}: model {model_value}, own {own_value}")
                continue
            difference = model_value - own_value
            percent = 100.0 * abs(difference) / abs(own_value) if own_value else float("inf")
            compared += 1
            group = groups.setdefault((case, interface(port), label.split()[0]), [0, 0.0, 0.0])
            group[0] += 1
            group[1] = max(group[1], abs(difference))
            if abs(difference) > TOLERANCE_PS:
                group[2] = max(group[2], percent)
            if abs(difference) > TOLERANCE_PS and percent > TOLERANCE_PCT:
                failures.append(f"{port} {label}: model {model_value:.2f} ps, own {own_value:.2f} ps ({percent:.1f}%)")
    others = []
    for port, pin in sorted(model.items()):
        for related, kind, _ in pin["arcs"]:
            if kind in ("setup_rising", "hold_rising", "rising_edge") and (port, related) not in own:
                failures.append(f"{port} has {kind} arcs on {related} in the model and no own timing")
            elif kind not in ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                others.append(f"{related} to {port} {kind}")
    if others:
        print(f"note: {case} not compared: {len(others)} arcs, {', '.join(others)}")
    for prefix, (count, spread, port) in sorted(early.items()):
        print(f"note: {case} {prefix} early clock-to-output: the model's arc with the early derate is up to "
              f"{spread:.1f} ps later than the shortest path ({port}, {count} values)")
    return failures, f"{compared} values within {TOLERANCE_PCT:g}% or {TOLERANCE_PS:g} ps"


def interface(port):
    for prefix in ("s_axis_", "m_axi_rd_", "m_axi_wr_", "apb_", "scan_"):
        if port.startswith(prefix):
            return prefix
    return port


# ITEMS
def check(views):
    paths = {name: os.path.join(views, name) for name in
             ["rx_dte.gds", "rx_dte.lef", "rx_dte.v", "rx_dte_pg.v", "rx_dte_pins.csv", "rx_dte.spef"]
             + [f"rx_dte_{case}.{suffix}" for case in CASES for suffix in ("sdc", "lib")]}
    run("files", lambda: ([f"{name} missing or empty" for name, path in paths.items()
                           if not os.path.isfile(path) or os.path.getsize(path) == 0], f"{len(paths)} views"))

    netlist = {}

    def ports_netlist():
        netlist.update(netlist_ports(paths["rx_dte.v"]))
        supplied = netlist_ports(paths["rx_dte_pg.v"])
        failures = compare_ports(netlist, {name: direction for name, direction in supplied.items()
                                           if name not in ("VDD", "VSS")})
        failures += [f"rx_dte_pg.v has no {name}" for name in ("VDD", "VSS") if name not in supplied]
        return failures, f"{len(netlist)} ports in {len(bits(netlist))} names, rx_dte_pg.v the same with VDD and VSS"
    run("ports:netlist", ports_netlist)

    lef = {}

    def ports_lef():
        lef.update(lef_macro(paths["rx_dte.lef"]))
        signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        return compare_ports(netlist, signals), f"{len(signals)} signal pins"
    run("ports:lef", ports_lef)

    table = []

    def ports_pins():
        table.extend(pin_table(paths["rx_dte_pins.csv"]))
        return compare_ports(netlist, {row["name"]: row["direction"] for row in table}), f"{len(table)} rows"
    run("ports:pins", ports_pins)

    for case in CASES:
        run(f"ports:liberty:{case}", lambda case=case: (
            compare_ports(netlist, {name: pin["direction"] for name, pin in
                                    liberty(paths[f"rx_dte_{case}.lib"]).items() if name not in ("VDD", "VSS")}), ""))
        run(f"ports:sdc:{case}", lambda case=case: (
            compare_ports(netlist, sdc_ports(sdc_statements(paths[f"rx_dte_{case}.sdc"]))), ""))

    def lef_size():
        die = [float(value) for value in read(os.path.join(views, "work", "die.txt")).split()]
        width, height = die[2] - die[0], die[3] - die[1]
        if lef["size"] is None:
            return ["no SIZE"], ""
        failures = []
        if abs(lef["size"][0] - width) > 0.0005 or abs(lef["size"][1] - height) > 0.0005:
            failures.append(f"SIZE {lef['size'][0]} BY {lef['size'][1]}, die {width:.3f} by {height:.3f} um")
        if lef["origin"] != (0.0, 0.0):
            failures.append(f"ORIGIN {lef['origin']}")
        return failures, f"{width:.3f} x {height:.3f} um"
    run("lef:size", lef_size)

    def lef_layers():
        width, height = lef["size"]
        failures = []
        if sorted(lef["covers"]) != SIGNAL_LAYERS:
            failures.append(f"obstructions on {' '.join(sorted(lef['covers']))}")
        for layer, rects in sorted(lef["covers"].items()):
            if (0.0, 0.0, width, height) not in rects:
                failures.append(f"{layer} obstruction does not cover the outline")
        for name in ("VDD", "VSS"):
            pin = lef["pins"].get(name)
            if pin is None or pin["use"] not in ("POWER", "GROUND"):
                failures.append(f"no supply pin {name}")
            elif not pin["shapes"] or {shape[0] for shape in pin["shapes"]} != {SUPPLY_LAYER}:
                failures.append(f"{name} on {sorted({shape[0] for shape in pin['shapes']})}")
        return failures, "obstructions on M1 to M7 over the outline, VDD and VSS on M9"
    run("lef:layers", lef_layers)

    def pins_lef():
        failures = []
        shapes = {}
        for name, pin in lef["pins"].items():
            if pin["use"] not in ("POWER", "GROUND"):
                for layer, x0, y0, x1, y1 in pin["shapes"]:
                    shapes.setdefault(name, []).append((layer, round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3),
                                                        round(x1 - x0, 3), round(y1 - y0, 3)))
        rows = {}
        sides = {}
        for row in table:
            rows.setdefault(row["name"], []).append((row["layer"], round(row["x_um"], 3), round(row["y_um"], 3),
                                                     round(row["width_um"], 3), round(row["height_um"], 3)))
            if row["side"] not in ("west", "east", "south", "north"):
                failures.append(f"{row['name']} is not on the die edge")
            key = (interface(row["name"]), row["side"])
            sides.setdefault(key, set()).add(row["layer"])
        for name in sorted(set(shapes) | set(rows)):
            if sorted(shapes.get(name, [])) != sorted(rows.get(name, [])):
                failures.append(f"{name}: LEF {shapes.get(name)}, table {rows.get(name)}")
        summary = ", ".join(f"{prefix} {side} {'/'.join(sorted(layers))}" for (prefix, side), layers in sorted(sides.items())
                            if prefix.endswith("_"))
        return failures, summary
    run("pins:lef", pins_lef)

    for case in CASES:
        def standalone(case=case):
            failures = []
            for statement in sdc_statements(paths[f"rx_dte_{case}.sdc"]):
                command = statement.split()[0]
                if command not in SDC_COMMANDS:
                    failures.append(f"command {command}")
                outside = re.sub(r"\{[^}]*\}", "{}", statement)
                for query in re.findall(r"\[\s*(\S+)", outside):
                    if query not in SDC_QUERIES:
                        failures.append(f"{command} calls {query}")
                if "-reference_pin" in outside:
                    failures.append(f"{command} with -reference_pin")
                if "$" in outside:
                    failures.append(f"{command} reads a variable")
            return failures, "standard SDC commands and numbers only"
        run(f"sdc:{case}", standalone)

    groups = {}
    for case in CASES:
        run(f"timing:{case}", lambda case=case: check_timing(views, case, groups))
    for (case, prefix, kind), (count, worst_ps, worst_pct) in sorted(groups.items()):
        print(f"note: {case} {prefix} {kind}: {count} values, largest difference {worst_ps:.2f} ps"
              + (f" ({worst_pct:.2f}% where over {TOLERANCE_PS:g} ps)" if worst_pct else ""))


# BAD INPUTS
# A copy of the views with one fault, the other files linked
def corrupt(fault, views, scratch):
    name, _ = FAULTS[fault]
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)
    for entry in os.listdir(views):
        source = os.path.join(os.path.abspath(views), entry)
        if entry in ("work", "check") or entry != name:
            os.symlink(source, os.path.join(scratch, entry))
    text = read(os.path.join(views, name))
    if fault == "pin_renamed":
        changed = text.replace("PIN s_axis_tdata[7]\n", "PIN s_axis_tdata_7\n", 1).replace(
            "END s_axis_tdata[7]\n", "END s_axis_tdata_7\n", 1)
    elif fault == "die_size":
        changed = re.sub(r"SIZE (\S+) BY", lambda match: f"SIZE {float(match.group(1)) + 0.5:.3f} BY", text, count=1)
    elif fault == "arc_shifted":
        match = re.search(r'pin\("s_axis_tdata\[0\]"\).*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([^"]+)"', text, re.S)
        changed = text[:match.start(1)] + f"{float(match.group(1)) * 1.1:.5f}" + text[match.end(1):] if match else text
    else:
        changed = "source /opt/signoff/sdc.tcl\n" + text
    if changed == text:
        raise SystemExit(f"fault {fault} changed nothing in {name}")
    with open(os.path.join(scratch, name), "w") as handle:
        handle.write(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="?")
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--scratch")
    parser.add_argument("--expects", choices=sorted(FAULTS), help="print the items that this fault must fail")
    args = parser.parse_args()
    if args.expects:
        print(" ".join(FAULTS[args.expects][1]))
        return 0
    views = args.views
    if args.fault:
        corrupt(args.fault, views, args.scratch)
        views = args.scratch
    check(views)
    passed = sum(results)
    print(f"views: {passed} of {len(results)} items pass")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
