#!/usr/bin/env python3
# Hand-off set check
#
# Usage: $PYTHON_EXE scripts/handoff_check.py FOLDER DESIGN [PARTITION ...]
#        $PYTHON_EXE scripts/handoff_check.py --signed-off SIGNOFF_DIR DATABASE [GDS]
# Exits 1 on a missing or faulty view, or on a level that sign-off has not
# passed on that database.

import hashlib
import json
import os
import re
import sys

import klayout.db as kdb

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]

failures = []


def say(message):
    print(f"handoff_check: {message}", flush=True)


def check(condition, message):
    if not condition:
        failures.append(message)
        say(f"FAIL, {message}")
    return condition


def netlist_modules(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        ports = []
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.replace(",", " ").split():
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    step = 1 if high >= low else -1
                    ports += [f"{port}[{bit}]" for bit in range(low, high + step, step)]
                else:
                    ports.append(port)
        cells = re.findall(r"^[ \t]*([A-Za-z_]\S*)[ \t]+(\S+)[ \t]*\(", body, re.M)
        instances = [(kind, instance.lstrip("\\")) for kind, instance in cells if kind != "module"]
        connected = set(re.findall(r"\.\w+\(\s*([^()\s]+)\s*\)", body))
        for sides in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;\s]+)\s*;", body, re.M):
            connected |= set(sides)
        if name in modules:
            modules[name]["count"] += 1
        else:
            modules[name] = {"ports": ports, "instances": instances, "connected": connected, "count": 1}
    return modules


def lef_pins(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    supplies = re.findall(r"^\s*USE\s+(POWER|GROUND)\s*;", text, re.M)
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.S | re.M)
    layers = re.findall(r"LAYER\s+(\S+)", obstruction.group(1)) if obstruction else []
    return macro.group(1) if macro else None, size, pins, supplies, layers


def liberty_pins(path):
    # Each pin with its timing groups, as (timing_type, related_pin, first delay value)
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        start = match.end()
        depth = 1
        position = start
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        body = text[start:position]
        clock = re.search(r"clock\s*:\s*true", body) is not None
        arcs = []
        for group in re.split(r"timing\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            values = re.search(r'(?:cell_rise|cell_fall)\([^)]*\)\s*\{.*?values\("([^"]+)"\)', group, re.S)
            first = float(values.group(1).split(",")[0]) if values else None
            arcs.append((kind.group(1) if kind else "", related.group(1) if related else "", first))
        pins[match.group(1)] = {"clock": clock, "arcs": arcs}
    return pins


def spef_summary(path):
    design = None
    scale, unit = "1", "?"
    nets = 0
    capacitance = 0.0
    names = set()
    with open(path) as handle:
        for line in handle:
            header = re.match(r'\*DESIGN\s+"?([^"\s]+)', line)
            if header:
                design = header.group(1)
            elif line.startswith("*C_UNIT"):
                scale, unit = line.split()[1:3]
            elif line.startswith("*D_NET"):
                nets += 1
                capacitance += float(line.split()[2])
                name = line.split()[1]
                if "/" in name:
                    names.add(name.split("/")[0])
            elif line.startswith("*") and line[1:2].isdigit() and "/" in line:
                names.add(line.split()[1].split("/")[0])
    return design, nets, capacitance * float(scale), unit[0].lower() + "F", names


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


def signed_off(folder, database, gds):
    # Sign-off's record, its verdict, and the layout that it judged
    record = os.path.join(folder, "report.json")
    if not os.path.isfile(record):
        say(f"FAIL, no sign-off record {record}")
        return 1
    try:
        report = json.load(open(record))
        name, verdict, inputs = report["name"], report["verdict"], report["inputs"]
    except (ValueError, KeyError) as error:
        say(f"FAIL, cannot read {record}: {error}")
        return 1
    if verdict != "PASS":
        say(f"FAIL, sign-off's verdict on {name} in {record} is {verdict}, not PASS (signoff run signoff/{name}.toml)")
        return 1
    # Its inputs are named from the project root, through the links that it read them by
    for layout in (database, gds):
        if layout is None:
            continue
        if not os.path.isfile(layout):
            say(f"FAIL, {layout} is missing")
            return 1
        recorded = [key for key in inputs if os.path.realpath(key) == os.path.realpath(layout)]
        if not recorded:
            say(f"FAIL, {layout} is not among the inputs of {record}, so run sign-off on {name} with it")
            return 1
        if digest(layout) != inputs[recorded[0]]:
            say(f"FAIL, {layout} is not the layout that sign-off judged ({recorded[0]}), so run sign-off on {name} again")
            return 1
        say(f"{name}: {layout} is the layout that sign-off passed")

    # Sign-off's export and extraction of that layout
    files = [os.path.join(folder, "layout", name) for name in ("final.odb", "final.v", "final.pg.v")]
    files += [os.path.join(folder, "parasitics", f"{corner}.spef") for corner in CORNERS]
    missing = [path for path in files if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        say(f"FAIL, sign-off's extraction lacks {', '.join(missing)}")
        return 1
    say(f"{name}: sign-off's netlist and extraction in {folder}")
    return 0


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "--signed-off":
        return signed_off(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) > 4 else None)
    if len(sys.argv) < 3:
        say("usage: handoff_check.py FOLDER DESIGN [PARTITION ...]")
        return 2
    folder, design, parts = sys.argv[1], sys.argv[2], sys.argv[3:]

    # Every file of the set
    files = {"gds": f"{design}.gds", "lef": f"{design}.lef", "netlist": f"{design}.v",
             "supplied netlist": f"{design}.pg.v"}
    files.update({f"lib {corner}": f"{design}_{corner}.lib" for corner in CORNERS})
    files.update({f"spef {corner}": f"{design}_{corner}.spef" for corner in CORNERS})
    files.update({f"sdc {mode}": f"{design}.{mode}.sdc" for mode in MODES})
    present = True
    for key, name in files.items():
        path = os.path.join(folder, name)
        if check(os.path.isfile(path) and os.path.getsize(path) > 0, f"{path} is missing or empty"):
            say(f"{path}, {os.path.getsize(path)} bytes")
        else:
            present = False
    if not present:
        say(f"FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''}")
        return 1
    path = {key: os.path.join(folder, name) for key, name in files.items()}

    # Netlist: each module once, the partitions ahead of the top
    modules = netlist_modules(path["netlist"])
    for name, module in modules.items():
        check(module["count"] == 1, f"module {name} is written {module['count']} times in the netlist")
    check(design in modules, f"the netlist has no module {design}")
    if design not in modules:
        say(f"FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''}")
        return 1
    ports = modules[design]["ports"]
    unconnected = [port for port in ports if port not in modules[design]["connected"]]
    for part in parts:
        check(part in modules, f"the netlist has no module {part}")
        copies = [instance for kind, instance in modules[design]["instances"] if kind == part]
        check(copies, f"{design} places no {part}")
    leaf_cells = {kind for module in modules.values() for kind, _ in module["instances"]} - set(modules)
    say(f"netlist: {len(modules)} modules, {len(ports)} ports on {design} ({len(unconnected)} unconnected inside), "
        f"{len(leaf_cells)} kinds of leaf cell")

    # The same modules with supply pins
    supplied = netlist_modules(path["supplied netlist"])
    check(sorted(supplied) == sorted(modules), "the netlists with and without supplies hold different modules")
    for name, module in supplied.items():
        check(module["count"] == 1, f"module {name} is written {module['count']} times in the supplied netlist")
    extra = sorted(set(supplied.get(design, {"ports": []})["ports"]) - set(ports))
    check({"VDD", "VSS"} <= set(extra), f"the supplied netlist's {design} has no VDD or VSS port")
    say(f"supplied netlist: the same {len(supplied)} modules, with {' '.join(extra)} on {design}")

    # Abstract: outline, every port a pin, supplies, obstructions
    macro, size, pins, supplies, layers = lef_pins(path["lef"])
    check(macro == design, f"the LEF's macro is {macro}, not {design}")
    check(size is not None, "the LEF has no SIZE")
    missing = sorted(set(ports) - set(pins))
    check(not missing, f"the LEF lacks {len(missing)} pins, such as {missing[:5]}")
    check("POWER" in supplies and "GROUND" in supplies, "the LEF has no power or no ground pin")
    check(layers, "the LEF has no obstruction")
    say(f"LEF: {design} {size.group(1) if size else '?'} x {size.group(2) if size else '?'} um, {len(pins)} pins, "
        f"obstructions on {', '.join(dict.fromkeys(layers))}")

    # Constraints of each mode, which must read without the project's files
    held = {}
    for mode in MODES:
        text = open(path[f"sdc {mode}"]).read()
        clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
        check(clocks, f"{path[f'sdc {mode}']} defines no clock")
        check(not re.search(r"^\s*source\b", text, re.M), f"{path[f'sdc {mode}']} sources another file")
        cases = re.findall(r"^set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]", text, re.M)
        held[mode] = {port: value for value, port in cases}
        say(f"SDC {mode}: clocks {' '.join(clocks)}, case analysis "
            f"{' '.join(f'{port}={value}' for port, value in held[mode].items()) or 'none'}")
    check(held["func"].get("scan_en") == "0", "the functional constraints do not hold scan_en at 0")
    check(held["shift"].get("scan_en") == "1", "the shift constraints do not hold scan_en at 1")

    # Timing models: every port, clocks, an arc on every port that the mode times
    clocks = {}
    delays = {}
    for corner in CORNERS:
        library = liberty_pins(path[f"lib {corner}"])
        missing = sorted(set(ports) - set(library))
        check(not missing, f"{corner} model lacks {len(missing)} ports, such as {missing[:5]}")
        counts = {}
        for pin, entry in library.items():
            for kind, _, _ in entry["arcs"]:
                counts[kind] = counts.get(kind, 0) + 1
        untimed = []
        outputs = []
        for pin, entry in library.items():
            kinds = {kind for kind, _, _ in entry["arcs"]}
            # Ports that the mode holds or that reach nothing carry no arc
            if pin in held["func"] or pin in unconnected or pin in ("VDD", "VSS"):
                continue
            if entry["clock"]:
                if check({"min_clock_tree_path", "max_clock_tree_path"} <= kinds, f"{corner}: clock {pin} has no insertion delay"):
                    clocks.setdefault(corner, {})[pin] = max(first for kind, _, first in entry["arcs"] if kind == "max_clock_tree_path")
            elif kinds & {"rising_edge", "falling_edge", "combinational"}:
                outputs += [first for kind, _, first in entry["arcs"] if first is not None and kind in ("rising_edge", "falling_edge")]
            elif not kinds & {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}:
                untimed.append(pin)
        check(not untimed, f"{corner}: {len(untimed)} ports have no arc, such as {untimed[:5]}")
        check(counts.get("hold_rising", 0) + counts.get("hold_falling", 0) > 0, f"{corner}: the model has no hold arc")
        check(outputs, f"{corner}: the model has no clock-to-output arc")
        delays[corner] = sum(outputs) / len(outputs) if outputs else 0.0
        say(f"{corner} model: {len(library)} pins, clocks {' '.join(sorted(clocks.get(corner, {})))}, "
            + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
            + f", mean clock-to-output {delays[corner]:.3f} ns")

    # A corner must not carry another corner's delays
    slow, typical, fast = CORNERS
    check(delays[slow] > delays[typical] > delays[fast],
          "clock-to-output does not fall from slow to typical to fast: "
          + ", ".join(f"{delays[corner]:.3f}" for corner in CORNERS))
    for clock in clocks.get(slow, {}):
        values = [clocks.get(corner, {}).get(clock, 0.0) for corner in CORNERS]
        check(values[0] > values[1] > values[2],
              f"insertion delay of {clock} does not fall from slow to fast: {', '.join(f'{value:.3f}' for value in values)}")

    # Parasitics of each corner, with the partitions' wires inside
    capacitances = []
    for corner in CORNERS:
        spef_design, nets, capacitance, unit, names = spef_summary(path[f"spef {corner}"])
        check(spef_design == design, f"{corner} SPEF is of {spef_design}, not {design}")
        check(nets > 0, f"{corner} SPEF has no net")
        for part in parts:
            inside = [instance for kind, instance in modules[design]["instances"] if kind == part]
            absent = [instance for instance in inside if instance not in names]
            check(not absent, f"{corner} SPEF has no wires inside {', '.join(absent)}")
        capacitances.append(capacitance)
        say(f"{corner} SPEF: {nets} nets, {capacitance:.1f} {unit} of wire capacitance")
    check(capacitances[0] > capacitances[1] > capacitances[2],
          "wire capacitance does not fall from slow to typical to fast")

    # Layout: the design on top, every cell that the netlist places drawn
    layout = kdb.Layout()
    layout.read(path["gds"])
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [design], f"the GDS's top cells are {tops}, not {design}")
    empty = []
    for name in sorted(leaf_cells | set(parts)):
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty():
            empty.append(name)
    check(not empty, f"the GDS lacks or has empty {len(empty)} cells, such as {empty[:5]}")
    say(f"GDS: top cell {', '.join(tops)}, {layout.cells()} cells, {len(leaf_cells | set(parts)) - len(empty)} kinds placed and drawn")

    if failures:
        say(f"FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''}")
        return 1
    say(f"pass, {len(files)} files in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
