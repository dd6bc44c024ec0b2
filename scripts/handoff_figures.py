#!/usr/bin/env python3
"""Figure tables of the hand-off folder, in reStructuredText."""
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views_check import CORNERS, MODES, group_end, read_ports  # noqa: E402

EDGES = ("west", "south", "east", "north")
SUPPLIES = ("VDD", "VSS")


class Missing(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Missing(str(error))


def digest(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()
    except OSError as error:
        raise Missing(str(error))


def table(title, header, rows):
    if not rows:
        raise Missing(f"no rows for the table '{title}'")
    lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``"


# abstract
def read_abstract(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Missing(f"no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    raise Missing(f"{path}: a shape of {name} has no layer")
                shapes.append((layer, *(float(value) for value in found.groups())))
        if not shapes:
            raise Missing(f"{path}: pin {name} has no shape")
        pins[name] = shapes
    if not pins:
        raise Missing(f"no pins in {path}")
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    distance = {"west": x0, "south": y0, "east": width - x1, "north": height - y1}
    edge = min(distance, key=distance.get)
    center = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
    return edge, center


def bus(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def bits(names):
    """scan_in[0:6] for a run of bits, the name for a single port"""
    parts = [bus(name) for name in names]
    base = {part[0] for part in parts}
    indices = sorted(part[1] for part in parts if part[1] is not None)
    if len(base) != 1:
        raise Missing(f"ports of several buses in one group: {sorted(names)[:4]}")
    base = base.pop()
    if not indices:
        return literal(base)
    if indices == list(range(indices[0], indices[-1] + 1)):
        return literal(f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{base}[{indices[0]}]")
    return literal(f"{base}[{','.join(str(index) for index in indices)}]")


def pin_rows(width, height, pins):
    groups = {}
    for name, shapes in pins.items():
        if name in SUPPLIES:
            continue
        for shape in shapes:
            edge, center = edge_of(shape, width, height)
            groups.setdefault((bus(name)[0], edge, shape[0]), []).append((center, name))
    rows = []
    for (base, edge, layer), members in groups.items():
        centers = [center for center, _ in members]
        names = {name for _, name in members}
        rows.append((EDGES.index(edge), min(centers),
                     [literal(base), edge, layer, str(len(names)), f"{min(centers):.2f}", f"{max(centers):.2f}"]))
    return [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]


def supply_rows(pins, netlist_ports):
    rows = []
    for name in SUPPLIES:
        if name not in pins:
            raise Missing(f"the abstract has no {name} pin")
        if name not in netlist_ports:
            raise Missing(f"the netlist with supply pins has no {name} port")
        layers = sorted({shape[0] for shape in pins[name]})
        vertical = sum(1 for _, x0, y0, x1, y1 in pins[name] if y1 - y0 > x1 - x0)
        widths = sorted({round(min(x1 - x0, y1 - y0), 3) for _, x0, y0, x1, y1 in pins[name]})
        positions = sorted((x0 + x1) / 2 for _, x0, y0, x1, y1 in pins[name])
        rows.append([literal(name), ", ".join(layers), str(len(pins[name])),
                     "vertical" if vertical == len(pins[name]) else f"{vertical} vertical",
                     ", ".join(f"{width:g}" for width in widths),
                     f"{positions[0]:.2f} to {positions[-1]:.2f}"])
    return rows


def feed_rows(config, pins):
    try:
        sources = tomllib.loads(read_text(config))["power"]["sources"]
    except (KeyError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"no power sources in {config}: {error}")
    rows = []
    for rail in SUPPLIES:
        points = sources.get(rail)
        if not points:
            raise Missing(f"{config} has no feed points for {rail}")
        for layer, x, y in points:
            if not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                       for shape in pins[rail]):
                raise Missing(f"feed point of {rail} at {layer} ({x}, {y}) lies on no {rail} pin of the abstract")
        layers = sorted({layer for layer, _, _ in points})
        xs = sorted({x for _, x, _ in points})
        ys = sorted({y for _, _, y in points})
        rows.append([literal(rail), ", ".join(layers), str(len(points)),
                     ", ".join(f"{x:g}" for x in xs), ", ".join(f"{y:g}" for y in ys)])
    return rows


# timing models
def numbers(text):
    return [float(value) for value in re.findall(r"[-\d.eE+]+", text)]


def read_model(path):
    text = read_text(path)
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = text[match.end():group_end(text, match.end() - 1) - 1]
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = body[timing.end():group_end(body, timing.end() - 1) - 1]
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", arc)
            related = re.search(r"\brelated_pin\s*:\s*\"?([^\";]+)\"?", arc)
            tables = {}
            for table_name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                found = re.search(rf"\b{table_name}\s*\([^)]*\)\s*\{{(.*?)\}}", arc, re.S)
                if not found:
                    continue
                index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", found.group(1))
                values = re.search(r"values\s*\(\s*\"([^\"]*)\"", found.group(1))
                if not values:
                    raise Missing(f"{path}: {table_name} of {match.group(1)} has no values")
                tables[table_name] = (numbers(index.group(1)) if index else None, numbers(values.group(1)))
            if kind:
                arcs.append((kind.group(1), related.group(1).strip() if related else None, tables))
        pins[match.group(1)] = arcs
    if not pins:
        raise Missing(f"no pins in {path}")
    return pins


def at_load(index, values, load):
    if index is None:
        if len(values) != 1:
            raise Missing("a table without an index holds several values")
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise Missing("a table's index and values differ in length")
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if load <= high or position == len(index) - 2:
            return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)


def port_group(name):
    found = re.match(r"(pix|fab|ring)_(in|out)_", name)
    return f"{found.group(1)}_{found.group(2)}_*" if found else bus(name)[0]


def port_timing(models, load):
    """{(group, clock edge, check): {corner: (worst, names)}}"""
    found = {}
    for corner, pins in models.items():
        for name, arcs in pins.items():
            if name in SUPPLIES:
                continue
            for kind, related, tables in arcs:
                if kind.startswith(("setup_", "hold_")):
                    check = kind.split("_")[0]
                    edge = "rise" if kind.endswith("rising") else "fall"
                    value = max(tables[key][1][0] for key in ("rise_constraint", "fall_constraint") if key in tables)
                    entries = [(check, value, max)]
                elif kind in ("rising_edge", "falling_edge"):
                    edge = "rise" if kind == "rising_edge" else "fall"
                    delays = [at_load(*tables[key], load) for key in ("cell_rise", "cell_fall") if key in tables]
                    entries = [("clock-to-output max", max(delays), max), ("clock-to-output min", min(delays), min)]
                else:
                    continue
                for check, value, pick in entries:
                    key = (port_group(name), f"{related} {edge}", check)
                    slot = found.setdefault(key, {}).setdefault(corner, [None, set()])
                    slot[0] = value if slot[0] is None else pick(slot[0], value)
                    slot[1].add(name)
    return found


def timing_rows(found):
    order = {"setup": 0, "hold": 1, "clock-to-output max": 2, "clock-to-output min": 3}
    rows = []
    for (group, clock, check), corners in sorted(found.items(), key=lambda item: (item[0][0], item[0][1],
                                                                                  order[item[0][2]])):
        missing = [corner for corner in CORNERS if corner not in corners]
        if missing:
            raise Missing(f"{group} {check} is in no model at {', '.join(missing)}")
        names = set().union(*(corners[corner][1] for corner in CORNERS))
        label = literal(group) if group.endswith("*") else bits(names)
        rows.append([label, f"``{clock.split()[0]}`` {clock.split()[1]}", check]
                    + [f"{corners[corner][0]:.1f}" for corner in ("ss", "tt", "ff")])
    return rows


def insertion_rows(models):
    rows = []
    for mode in MODES:
        for corner in ("ss", "tt", "ff"):
            cells = []
            for clock in ("clk", "ring_clk"):
                arcs = models[mode][corner].get(clock, [])
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    values = [value for arc_kind, _, tables in arcs if arc_kind == kind
                              for key in ("cell_rise", "cell_fall") if key in tables for value in tables[key][1]]
                    if not values:
                        raise Missing(f"the {mode} model at {corner} has no {kind} on {clock}")
                    cells.append(f"{(min if kind.startswith('min') else max)(values):.1f}")
            rows.append([mode, corner.upper()] + cells)
    return rows


# per-session figures of the views stage
def read_session(path):
    references = {}
    sram = {}
    for line in read_text(path).splitlines():
        fields = line.split(maxsplit=3)
        if len(fields) == 4 and fields[0] == "reference":
            references[fields[1]] = (float(fields[2]), fields[3])
        elif len(fields) == 4 and fields[0] == "sram":
            sram[fields[1]] = (float(fields[2]), fields[3])
        elif line.strip():
            raise Missing(f"{path}: line does not parse: {line}")
    if set(references) != {"clk", "ring_clk"} or set(sram) != {"setup", "hold"}:
        raise Missing(f"{path} lacks a reference or an SRAM figure")
    return references, sram


def chain_rows(path):
    chains = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0].isdigit() and fields[1].isdigit():
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[3], fields[4]))
    if not chains:
        raise Missing(f"no chain in {path}")
    rows = []
    for chain, members in sorted(chains.items()):
        positions = sorted(position for position, _, _ in members)
        if positions != list(range(len(positions))):
            raise Missing(f"{path}: chain {chain} has gaps or repeats in its positions")
        clocks = {clock for _, clock, _ in members}
        if len(clocks) != 1:
            raise Missing(f"{path}: chain {chain} mixes the clocks {sorted(clocks)}")
        falling = sum(1 for _, _, edge in members if edge == "fall")
        rows.append([str(chain), literal(clocks.pop()), str(len(members)), str(falling),
                     literal(f"scan_in[{chain}]"), literal(f"scan_out[{chain}]")])
    return rows


# sign-off figures of the same layout
def signoff_rows(path, gds_digest, config):
    try:
        report = json.loads(read_text(path))
        checks = report["checks"]
        figures = report["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Missing(f"{path} does not read as a sign-off report: {error}")
    try:
        gds = tomllib.loads(read_text(config))["files"]["gds"]
    except (KeyError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"no [files] gds in {config}: {error}")
    layouts = [value for key, value in report.get("inputs", {}).items() if key == gds]
    if layouts != [gds_digest]:
        raise Missing(f"{path} is the report of another layout (GDS {layouts[0][:12] if layouts else 'none'}, "
                      f"handed off {gds_digest[:12]})")
    try:
        total = next(item["text"] for item in checks["power"]["items"] if item["name"] == "total")
        power = [[name, f"{figures[key]:.2f}"] for name, key in (
            ("SRAMs (six)", "macro_power_mw"), ("clock tree", "clock_power_mw"),
            ("registers", "sequential_power_mw"), ("logic", "combinational_power_mw"),
            ("total", "power_mw"), ("leakage, within the total", "leakage_power_mw"))]
        drops = []
        for item in checks["ir"]["items"]:
            found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at \S+ \(([\d.]+), ([\d.]+)\)",
                             item["text"])
            if not item["name"].startswith("drop/") or not found:
                raise Missing(f"{path}: IR item does not parse: {item}")
            drops.append([literal(item["name"][5:]), f"{float(found.group(1)):.2f}", found.group(3),
                          found.group(2), f"({found.group(4)}, {found.group(5)})"])
    except (KeyError, StopIteration, TypeError) as error:
        raise Missing(f"{path} has no power or IR figure: {error}")
    if not drops:
        raise Missing(f"{path} has no IR drop item")
    return report.get("verdict", "none"), total, power, drops


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--views", required=True, help="the views stage's folder, for its per-session figures")
    parser.add_argument("--chains", required=True, help="scan chain listing of the clock tree stage")
    parser.add_argument("--config", required=True, help="sign-off configuration with the power sources")
    parser.add_argument("--signoff-report", required=True, help="sign-off report.json of the same layout")
    parser.add_argument("--run", required=True, help="the run that made the layout, as the tables name it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args(argv[1:])
    handoff = Path(args.handoff)
    try:
        width, height, pins = read_abstract(handoff / "itm.lef")
        supply_ports = read_ports(handoff / "itm_pg.v")
        ports = read_ports(handoff / "itm.v")
        if set(supply_ports) - set(ports) != set(SUPPLIES) or set(ports) - set(supply_ports):
            raise Missing("the two netlists differ in ports by more than VDD and VSS")
        missing = sorted(set(ports) - set(pins))
        if missing:
            raise Missing(f"the abstract has no pin for {len(missing)} ports, first {missing[0]}")
        models = {mode: {corner: read_model(handoff / f"itm_{mode}_{corner}.lib") for corner in CORNERS}
                  for mode in MODES}
        loads = re.findall(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", read_text(handoff / "itm_func_tt.sdc"), re.M)
        if len(loads) != 1:
            raise Missing("the func SDC sets no single load on all outputs")
        load = float(loads[0])
        sessions = {(mode, corner): read_session(Path(args.views) / f"itm_{mode}_{corner}_figures.txt")
                    for mode in MODES for corner in CORNERS}
        gds_digest = digest(handoff / "itm.gds")
        verdict, total, power, drops = signoff_rows(args.signoff_report, gds_digest, args.config)

        parts = [
            "Figures of the hand-off\n=======================\n",
            f"Figures of {args.run}, layout GDS sha256 ``{gds_digest[:12]}``. Times are in ps and positions in um. "
            f"The abstract's outline is {width:g} x {height:g} um. The sign-off report of this layout ends {verdict}.\n",
            table("Signal pins", ["Ports", "Edge", "Layer", "Pins", "From", "To"], pin_rows(width, height, pins)),
            table("Supply pins", ["Rail", "Layer", "Straps", "Direction", "Width", "Centres (x)"],
                  supply_rows(pins, supply_ports)),
            table("Feed points", ["Rail", "Layer", "Points", "x", "y"], feed_rows(args.config, pins)),
            table("Clock insertion", ["Mode", "Corner", "clk min", "clk max", "ring_clk min", "ring_clk max"],
                  insertion_rows(models)),
            table("Reference registers", ["Mode", "Corner", "Clock", "Mean arrival", "Register clock pin"],
                  [[mode, corner.upper(), literal(clock), f"{sessions[(mode, corner)][0][clock][0]:.1f}",
                    literal(sessions[(mode, corner)][0][clock][1])]
                   for mode in MODES for corner in ("ss", "tt", "ff") for clock in ("clk", "ring_clk")]),
        ]
        for mode in MODES:
            parts.append(table(f"Port timing, {mode}", ["Ports", "Clock", "Check", "SS", "TT", "FF"],
                               timing_rows(port_timing(models[mode], load))))
        parts += [
            f"Clock-to-output is taken at the SDC's load of {load:g} fF.\n",
            table("Scan chains", ["Chain", "Clock", "Flops", "Falling-edge flops", "In", "Out"],
                  chain_rows(args.chains)),
            table("SRAM paths (estimates)", ["Mode", "Corner", "Worst setup", "Worst hold"],
                  [[mode, corner.upper(), f"{sessions[(mode, corner)][1]['setup'][0]:.1f}",
                    f"{sessions[(mode, corner)][1]['hold'][0]:.1f}"]
                   for mode in MODES for corner in ("ss", "tt", "ff")]),
            table("Power (estimates)", ["Share", "mW"], power),
            f"Power: {total}.\n",
            table("Static IR drop (estimates)", ["Rail", "Drop (%)", "Drop (mV)", "Limit (%)", "Worst at (um)"],
                  drops),
        ]
    except (Missing, OSError, ValueError) as error:
        print(f"HANDOFF FIGURES FAIL: {error}")
        return 1
    output = Path(args.output)
    output.with_suffix(".new").write_text("\n".join(parts))
    output.with_suffix(".new").replace(output)
    print(f"figures: {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
