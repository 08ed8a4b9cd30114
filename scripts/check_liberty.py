#!/usr/bin/env python3
"""Compares the Liberty models of pet_trainer with flat timing of the routed block in OpenSTA."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Kit corners: cell Liberty, SRAM Liberty, supply (V) and temperature (C)
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", 1.08, 125.0),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", 1.32, -40.0),
}
RELATIVE_LIMIT = 0.02
ABSOLUTE_LIMIT_NS = 0.010
STA_TIMEOUT_S = 1800

CHECK_TYPES = {
    "setup_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"),
    "rising_edge": ("clock_to_output", "rise"),
    "falling_edge": ("clock_to_output", "fall"),
}
CLOCK_TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
TABLES = {
    "setup": {"rise_constraint": "rise", "fall_constraint": "fall"},
    "hold": {"rise_constraint": "rise", "fall_constraint": "fall"},
    "clock_to_output": {"cell_rise": "rise", "cell_fall": "fall"},
}


class CheckError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"unreadable Liberty text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith(("/*", "//")) or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise CheckError(f"unreadable Liberty text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def peek():
        if position >= len(stream):
            raise CheckError("Liberty file ends inside a statement")
        return stream[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            raise CheckError(f"Liberty: expected '{expected}', found '{token}'")
        position += 1
        return token

    def statement(parent):
        name = take()
        if peek() == ":":
            take(":")
            value = []
            while peek() != ";":
                value.append(unquote(take()))
            take(";")
            parent.attributes[name] = " ".join(value)
            return
        take("(")
        args = []
        while peek() != ")":
            token = take()
            if token != ",":
                args.append(unquote(token))
        take(")")
        if position < len(stream) and stream[position] == "{":
            take("{")
            group = Group(name, args)
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                take(";")
            parent.complex.setdefault(name, []).append(args)

    top = Group("file", [])
    while position < len(stream):
        statement(top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(args):
    values = []
    for arg in args:
        for field in arg.split(","):
            if field.strip():
                values.append(float(field))
    return values


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if x <= axis[index + 1] or index == len(axis) - 2:
            x0, x1 = axis[index], axis[index + 1]
            y0, y1 = values[index], values[index + 1]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    raise CheckError("empty table")


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        if child.kind in ("pin", "bus", "bundle"):
            yield from pins(child)


def model_arcs(path, corner):
    """The model's arcs as {(kind, port, clock, edge, rf): table}, its pin capacitances and the
    number of its clock-tree arcs."""
    library = parse_liberty(path.read_text())
    units = library.attributes.get("time_unit"), library.complex.get("capacitive_load_unit")
    if units != ("1ns", [["1", "pF"]]):
        raise CheckError(f"{path}: units {units}, where 1ns and 1 pF are expected")
    _, _, volts, celsius = CORNERS[corner]
    nominal = float(library.attributes["nom_voltage"]), float(library.attributes["nom_temperature"])
    if abs(nominal[0] - volts) > 1e-6 or abs(nominal[1] - celsius) > 1e-6:
        raise CheckError(f"{path}: made at {nominal[0]} V and {nominal[1]} C, "
                         f"where the {corner} corner is {volts} V and {celsius} C")
    cells = library.find("cell")
    if [cell.args for cell in cells] != [["pet_trainer"]]:
        raise CheckError(f"{path}: cells {[cell.args for cell in cells]}, where pet_trainer alone is expected")
    arcs = {}
    capacitance = {}
    clock_tree = 0
    for pin in pins(cells[0]):
        port = pin.args[0]
        capacitance[port] = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.find("timing"):
            kind_type = timing.attributes.get("timing_type", "combinational")
            if kind_type in CLOCK_TREE_TYPES:
                clock_tree += 1
                continue
            if kind_type not in CHECK_TYPES:
                raise CheckError(f"{path}: pin {port} has a {kind_type} arc, which this check can't time")
            kind, edge = CHECK_TYPES[kind_type]
            clock = timing.attributes.get("related_pin")
            if not clock:
                raise CheckError(f"{path}: a {kind_type} arc of pin {port} has no related pin")
            found = False
            for table in timing.groups:
                if table.kind not in TABLES[kind]:
                    continue
                found = True
                key = (kind, port, clock, edge, TABLES[kind][table.kind])
                if key in arcs:
                    raise CheckError(f"{path}: arc {' '.join(key)} appears twice")
                values = numbers(table.complex.get("values", [[]])[0])
                axis = numbers(table.complex["index_1"][0]) if "index_1" in table.complex else [0.0]
                if not values or len(values) != len(axis):
                    raise CheckError(f"{path}: table {table.kind} of pin {port} has {len(values)} values "
                                     f"for {len(axis)} index points")
                arcs[key] = (axis, values)
            if not found:
                raise CheckError(f"{path}: a {kind_type} arc of pin {port} has no table")
    return arcs, capacitance, clock_tree


# Flat timing

def corner_libs(corner):
    cell_corner, sram_corner, _, _ = CORNERS[corner]
    libs = [Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib" / f"sg13g2_stdcell_{cell_corner}.lib"]
    macros = json.loads((ROOT / "design.json").read_text()).get("macros", [])
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libs += [sram_dir / f"{macro}_{sram_corner}.lib" for macro in macros]
    return libs


def flat_figures(corner, netlist, spef, sdc, scratch):
    out = scratch / f"flat_{corner}.tsv"
    log = scratch / f"flat_{corner}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, LIBS=" ".join(str(lib) for lib in corner_libs(corner)), NETLIST=str(netlist),
                       SPEF=str(spef), SDC=str(sdc), OUT=str(out))
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/check_liberty.tcl")]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=STA_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner}: flat timing ran over {STA_TIMEOUT_S} s; see {log}")
    except FileNotFoundError:
        raise CheckError("sta (OpenSTA) is not on the path")
    if result.returncode != 0 or not out.exists():
        errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
        raise CheckError(f"{corner}: flat timing failed (exit {result.returncode}): "
                         f"{errors[-1] if errors else 'no figures'}; see {log}")
    figures = {}
    loads = {}
    for number, line in enumerate(out.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 7:
            raise CheckError(f"{out}:{number}: {len(fields)} fields, where 7 are expected")
        kind, port, clock, edge, rf, value, load = fields
        key = (kind, port, clock, edge, rf)
        if key in figures:
            raise CheckError(f"{out}:{number}: figure {' '.join(key)} appears twice")
        figures[key] = float(value)
        if kind == "clock_to_output":
            loads[port] = float(load)
    return figures, loads


# Comparison

def compare(corner, model, capacitance, flat, loads, clock_tree):
    compared = 0
    outside = 0
    unmatched = 0
    largest = None
    for key in sorted(set(model) | set(flat)):
        kind, port, clock, edge, rf = key
        label = f"{corner:<5} {kind:<15} {port:<22} {clock:<9} {edge:<4} {rf:<4}"
        if key not in flat:
            print(f"{label} model arc with no flat path  UNMATCHED")
            unmatched += 1
            continue
        if key not in model:
            print(f"{label} flat {flat[key]:9.4f} with no model arc  UNMATCHED")
            unmatched += 1
            continue
        axis, values = model[key]
        # OpenSTA counts an output pin's own capacitance into the load that it drives, so a parent
        # reads the clock-to-output table at the port's load plus that capacitance.
        if kind == "clock_to_output":
            modelled = interpolate(axis, values, loads[port] + capacitance[port])
        else:
            modelled = values[0]
        measured = flat[key]
        difference = modelled - measured
        limit = max(RELATIVE_LIMIT * abs(measured), ABSOLUTE_LIMIT_NS)
        verdict = "ok" if abs(difference) <= limit else "OUTSIDE"
        compared += 1
        if verdict != "ok":
            outside += 1
        if largest is None or abs(difference) > abs(largest[1]):
            largest = (key, difference, limit)
        print(f"{label} model {modelled:9.4f} flat {measured:9.4f} diff {difference:+8.4f} "
              f"limit {limit:6.4f}  {verdict}")
    print(f"{corner}: {compared} arcs compared, {outside} outside, {unmatched} unmatched; "
          f"{clock_tree} clock-tree arcs of the model not compared")
    if largest:
        key, difference, limit = largest
        print(f"{corner}: largest difference {difference:+.4f} ns (limit {limit:.4f}) at {' '.join(key)}")
    return compared, outside, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", type=Path, required=True, help="folder of the built views")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/func.sdc")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="a Liberty file to check in place of the built one")
    parser.add_argument("--scratch", type=Path, help="folder for the flat timing (default VIEWS/check)")
    options = parser.parse_args()

    models = {corner: options.views / f"pet_trainer_{corner}.lib" for corner in options.corners}
    for entry in options.model:
        corner, _, path = entry.partition("=")
        if corner not in models or not path:
            parser.error(f"--model {entry}: CORNER=LIB with a corner among {' '.join(options.corners)}")
        models[corner] = Path(path)
    scratch = options.scratch or options.views / "check"
    scratch.mkdir(parents=True, exist_ok=True)
    netlist = options.views / "pet_trainer.v"

    failures = []
    inputs = [options.sdc, netlist] + list(models.values())
    inputs += [options.views / f"pet_trainer_{corner}.spef" for corner in options.corners]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"LIBERTY FAIL: missing {', '.join(missing)}")
        return 1

    parsed = {}
    for corner in options.corners:
        try:
            parsed[corner] = model_arcs(models[corner], corner)
        except (CheckError, OSError, KeyError, ValueError) as error:
            print(f"{corner}: {error}")
            failures.append(f"the {corner} model could not be read")
    with ThreadPoolExecutor(max_workers=max(1, len(parsed))) as pool:
        jobs = {corner: pool.submit(flat_figures, corner, netlist, options.views / f"pet_trainer_{corner}.spef",
                                    options.sdc, scratch) for corner in parsed}
    total = 0
    for corner, (model, capacitance, clock_tree) in parsed.items():
        try:
            flat, loads = jobs[corner].result()
        except (CheckError, OSError, KeyError, ValueError) as error:
            print(f"{corner}: {error}")
            failures.append(f"no flat timing at {corner}")
            continue
        compared, outside, unmatched = compare(corner, model, capacitance, flat, loads, clock_tree)
        total += compared
        if outside:
            failures.append(f"{outside} arcs at {corner} outside 2% or 10 ps")
        if unmatched:
            failures.append(f"{unmatched} arcs at {corner} unmatched")
        if not compared:
            failures.append(f"no arc compared at {corner}")
    if failures:
        print(f"LIBERTY FAIL: {'; '.join(failures)} ({total} arcs compared)")
        return 1
    print(f"LIBERTY PASS: {total} arcs at {', '.join(options.corners)} within 2% or 10 ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
