#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

MACRO_KINDS = {"macro"}
PHYSICAL_KINDS = {"tap", "fill"}
REGISTER_KINDS = {"flop", "clone"}
SKIPPED_PINS = {"SI", "SE", "CLK"}
CLOCK_PORTS = ("clk", "ring_clk")
GROUPS = ("clock", "combinational", "sequential")
PARTS = ("internal", "switching", "leakage", "total")

CLOCK_TREE = "clock tree"
TOP = "top level (itm)"
RESETS = "reset synchronizers"
UNASSIGNED = "unassigned: reaches no unit"
SPANNING = "unassigned: reaches several units"
LANE_PARTS = ("u_expander", "u_gain", "u_chroma", "u_matrix")
RESET_SYNCS = ("u_reset_sync", "u_ring_reset_sync", "u_compute_reset_sync")
DATAPATH = tuple(f"g_lane[{lane}].u_lane.{part}" for lane in (0, 1) for part in LANE_PARTS)
ARITHMETIC = re.compile(r"^(FAx|HAx|XOR\d|XNOR\d|MAJ|AO\d|OA\d|AOI\d|OAI\d)")
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"^(.*?)x(\d*)(?:p(\d+))?f?$")

UNIT_ORDER = (
    "u_window_filter", "u_luma_linebuf", "u_pixel_linebuf",
    "g_lane[0].u_lane", "g_lane[0].u_lane.u_expander", "g_lane[0].u_lane.u_chroma", "g_lane[0].u_lane.align",
    "g_lane[0].u_lane.u_gain", "g_lane[0].u_lane.u_matrix",
    "g_lane[1].u_lane", "g_lane[1].u_lane.u_expander", "g_lane[1].u_lane.u_chroma", "g_lane[1].u_lane.align",
    "g_lane[1].u_lane.u_gain", "g_lane[1].u_lane.u_matrix",
    "u_shadow_bank", "u_table_bank", "u_ring_node", "u_frame_timing", "u_fabric_pipe", TOP, RESETS, CLOCK_TREE,
    UNASSIGNED, SPANNING,
)

KIND_ROWS = (
    ("flop", "registers (flops)"),
    ("clone", "register clones"),
    ("clock_gate", "clock gates"),
    ("clock_buffer", "clock buffers"),
    ("hold_scan", "hold cells on scan links"),
    ("hold_functional", "hold cells, functional"),
    ("hold_port", "hold cells, port"),
    ("port", "port and scan_en buffers"),
    ("repair", "placement and repair buffers"),
    ("qn_inverter", "inverters behind QN-only flops"),
    ("arithmetic", "arithmetic in the lanes' datapath units"),
    ("logic", "other logic"),
)
TOOL_KINDS = {key for key, _ in KIND_ROWS if key != "arithmetic"} | MACRO_KINDS | PHYSICAL_KINDS

# ungated registers that the rtl loads on an enable (itm_fabric_pipe.sv, itm.sv, itm_shadow_bank.sv), with a
# pattern for their names and one for the activity name that carries the enable's duty. a leading ! inverts the
# duty because the flops have QN only. the shadow bank's read stage has no enable. its words are used on respond,
# a cycle after answer, and answer is start delayed by a cycle.
ENABLES = (
    ("u_fabric_pipe.stage_in_data", r"^u_fabric_pipe\.stage_in_data\[", "in_valid", r"fab_in_valid"),
    ("u_fabric_pipe.stage_out_data", r"^u_fabric_pipe\.stage_out_data\[", "stage_in_valid",
     r"!u_fabric_pipe\.stage_in_valid_reg\.QN"),
    ("in_y, in_cb, in_cr", r"^in_(y|cb|cr)\[", "pix_in_valid", r"pix_in_valid"),
    ("pix_out_y, pix_out_cb, pix_out_cr", r"^pix_out_(y|cb|cr)\[", "lane_valid",
     r"!g_lane\[\d+\]\.u_lane\.valid_pipe\[6\]_reg\.QN"),
    ("u_shadow_bank read stage", r"^u_shadow_bank\.(curve|gain|chroma|coefficient)_read", "none (needed at answer)",
     r"!u_shadow_bank\.answer_reg\.QN"),
    ("u_shadow_bank.response_data", r"^u_shadow_bank\.response_data\[", "respond",
     r"!u_shadow_bank\.respond_reg\.QN"),
    ("u_shadow_bank request fields", r"^u_shadow_bank\.(data|address|write|slope|gain|chroma)_load",
     "start (as answer)", r"!u_shadow_bank\.answer_reg\.QN"),
)


class Failure(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(str(error))


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not finite")
    return value


def close(a, b, relative=1e-9, absolute=1e-15):
    return abs(a - b) <= max(absolute, relative * max(abs(a), abs(b)))


def table_lines(path, header, width):
    lines = read_lines(path)
    if not lines or lines[0] != "\t".join(header):
        raise Failure(f"{path}:1: the header is not '{' '.join(header)}'")
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != width:
            raise Failure(f"{path}:{index}: {len(fields)} fields, not {width}")
        yield f"{path}:{index}", fields


# inputs
def read_instances(path):
    instances = {}
    header = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    for where, (name, cell, *values) in table_lines(path, header, 6):
        internal, switching, leakage, total = (number(text, where) for text in values)
        # the kit's internal power tables hold negative entries (AND3x1 among them), so a cell's
        # internal power may read slightly below zero; switching power and leakage may not
        if min(switching, leakage) < 0:
            raise Failure(f"{where}: negative switching power or leakage")
        if not close(internal + switching + leakage, total, 1e-6):
            raise Failure(f"{where}: internal, switching and leakage do not add up to the total")
        if name in instances:
            raise Failure(f"{where}: {name} is listed twice")
        instances[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                           "total": total}
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_groups(path):
    groups = {}
    finished = False
    for index, line in enumerate(read_lines(path), 1):
        if match := re.fullmatch(r"GROUP (\w+) (\S+)", line):
            groups[match[2]] = match[1]
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not re.fullmatch(r"CLOCK \S+ \S+ \d+", line) and not line.startswith("[WARNING"):
            raise Failure(f"{path}:{index}: can't parse '{line[:80]}'")
    if not finished:
        raise Failure(f"{path} has no SCRIPT FINISHED: its run did not end")
    if not groups:
        raise Failure(f"{path} has no GROUP line")
    return groups


def read_report(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no figures ({error})")
    wanted = ("standard_cell_power_mw",) + tuple(f"{group}_power_mw" for group in GROUPS)
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no {', '.join(missing)}")
    return {name: float(figures[name]) for name in wanted}


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for index, line in enumerate(read_lines(path), 1):
        if line.startswith("foreach "):
            break
        match = pattern.fullmatch(line)
        if not match:
            raise Failure(f"{path}:{index}: can't parse '{line[:80]}'")
        where = f"{path}:{index}"
        activity[match[1].replace("\\", "")] = (number(match[2], where), number(match[3], where))
    else:
        raise Failure(f"{path} ends before the loop that applies the activity")
    if "clk" not in activity:
        raise Failure(f"{path} gives no activity for the port clk")
    return activity


def read_cells(path):
    cells = {}
    header = ("instance", "cell", "kind", "area_um2", "clock_branch", "launch", "register_total_w",
              "clock_pin_internal_w")
    for where, (name, cell, kind, area, branch, launch, register_total, clock_pin) in table_lines(path, header, 8):
        if kind not in TOOL_KINDS:
            raise Failure(f"{where}: unknown kind '{kind}'")
        row = {"cell": cell, "kind": kind, "area": number(area, where), "branch": branch, "launch": launch}
        if kind in REGISTER_KINDS:
            row["register_total"] = number(register_total, where)
            row["clock_pin"] = number(clock_pin, where)
        elif register_total or clock_pin:
            raise Failure(f"{where}: {name} is no register but has register power")
        cells[name] = row
    return cells


# ports are left out of the nets
def read_nets(path):
    nets = []
    for where, fields in table_lines(path, ("net", "driver", "loads"), 3):
        ends = []
        for end in [fields[1]] + fields[2].split():
            if end == "" or end.startswith("<"):
                ends.append(None)
            elif "/" in end:
                ends.append(tuple(end.rsplit("/", 1)))
            else:
                raise Failure(f"{where}: '{end}' is neither instance/pin nor <port>")
        nets.append((ends[0][0] if ends[0] else None, [end for end in ends[1:] if end]))
    return nets


def read_masters(path):
    return {name: number(area, where) for where, (name, area) in table_lines(path, ("master", "area_um2"), 2)}


def read_clones(path):
    lines = [line for line in read_lines(path) if not line.startswith("#")]
    if not lines or not lines[0].startswith("original\tclone\t"):
        raise Failure(f"{path}: no header 'original, clone, ...'")
    clones = set()
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Failure(f"{path}: row {index} has {len(fields)} fields, not 5")
        clones.add(fields[1].replace("\\", ""))
    return clones


def read_synthesis(path):
    masters = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in read_lines(path):
        if match := pattern.match(line):
            masters[match[2].lstrip("\\")] = match[1]
    if not masters:
        raise Failure(f"{path} instantiates no kit cell")
    return masters


def read_dont_use(path):
    text = "\n".join(read_lines(path))
    patterns = {}
    for name in ("synth_dont_use", "dont_use"):
        match = re.search(rf"^set {name} \{{([^}}]*)\}}$", text, re.M)
        if not match:
            raise Failure(f"{path} sets no {name}")
        patterns[name] = match[1].split()
    return patterns


# cells
def split_cell(cell):
    # NAND2x1p5_ASAP7_75t_L is NAND2, 1.5, L
    kit = KIT_CELL.match(cell)
    match = DRIVE.match(kit[1]) if kit else None
    if not match or (match[2] == "" and match[3] is None):
        raise Failure(f"no drive strength in the cell name {cell}")
    return match[1], float(match[2] or 0) + (float("0." + match[3]) if match[3] else 0.0), kit[2]


def smallest_areas(masters, patterns):
    least = {}
    for master, area in masters.items():
        if not KIT_CELL.match(master) or any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            continue
        try:
            function, _, flavour = split_cell(master)
        except Failure:
            continue
        least[(function, flavour)] = min(area, least.get((function, flavour), area))
    return least


def unit_by_name(name, kind):
    if kind == "clock_buffer":
        return CLOCK_TREE
    if "." not in name:
        return TOP if re.search(r"_reg(_clone\d+)?$", name) else None
    parts = name.split(".")
    if re.fullmatch(r"g_lane\[\d+\]", parts[0]) and len(parts) > 2 and parts[1] == "u_lane":
        lane = f"{parts[0]}.u_lane"
        if len(parts) > 3 and parts[2] in LANE_PARTS:
            return f"{lane}.{parts[2]}"
        if len(parts) > 3 and re.fullmatch(r"align\[\d+\]", parts[2]):
            return f"{lane}.align"
        return lane
    if parts[0] in RESET_SYNCS:
        return RESETS
    return parts[0]


def assign_units(cells, nets):
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for driver, ends in nets:
        for load, pin in ends:
            if driver and pin not in SKIPPED_PINS:
                loads[driver].append(load)
                drivers[load].append(driver)
    units = {}
    for name, row in cells.items():
        unit = None if row["kind"] in PHYSICAL_KINDS else unit_by_name(name, row["kind"])
        if unit:
            units[name] = (unit, "name")

    def walkable(name):
        return name not in units and cells[name]["kind"] not in REGISTER_KINDS | {"hold_scan"}

    # units of the named cells reached through unnamed cells, without recursion because the cones are deep
    def reach(start, neighbours, memo):
        stack = [(start, False)]
        expanding = set()
        while stack:
            name, done = stack.pop()
            if not done:
                if name in memo or name in expanding:
                    continue
                expanding.add(name)
                stack.append((name, True))
                stack.extend((other, False) for other in neighbours.get(name, ())
                             if walkable(other) and other not in memo and other not in expanding)
                continue
            expanding.discard(name)
            found = set()
            for other in neighbours.get(name, ()):
                if other in units:
                    if units[other][0] != CLOCK_TREE:
                        found.add(units[other][0])
                elif walkable(other):
                    found |= memo.get(other, set())
            memo[name] = found
        return memo[start]

    forward_memo = {}
    backward_memo = {}
    found = {}
    for name, row in cells.items():
        if name in units or row["kind"] in PHYSICAL_KINDS or row["kind"] == "hold_scan":
            continue
        forward = forward_memo[name] if name in forward_memo else reach(name, loads, forward_memo)
        if len(forward) == 1:
            found[name] = (next(iter(forward)), "loads")
            continue
        backward = backward_memo[name] if name in backward_memo else reach(name, drivers, backward_memo)
        if len(backward) == 1:
            found[name] = (next(iter(backward)), "drivers")
        else:
            found[name] = (SPANNING if forward or backward else UNASSIGNED, "none")
    units.update(found)

    # scan hold cells
    for name, row in cells.items():
        if row["kind"] == "hold_scan":
            launch = row["launch"].rsplit(".", 1)[0]
            if launch not in units:
                raise Failure(f"the scan hold cell {name} is launched by {launch}, which has no unit")
            units[name] = (units[launch][0], "launch")
    return units


# tables
def table(title, header, rows, note=""):
    if not rows:
        raise Failure(f"no rows for the table '{title}'")
    lines = [title, "-" * len(title), ""]
    if note:
        lines += [textwrap.fill(note, 79, break_long_words=False, break_on_hyphens=False), ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:,.3f}"


def share(watts, total):
    return f"{100.0 * watts / total:.1f}%"


def label(unit):
    return f"``{unit}``" if unit.startswith(("u_", "g_")) else unit


class Block:
    def __init__(self, args):
        for path in (args.instances, args.groups, args.report, args.activity, args.cells, args.nets, args.clones,
                     args.synthesis, args.masters, args.setup):
            if not Path(path).is_file():
                raise Failure(f"no {path}")
        self.args = args
        instances = read_instances(args.instances)
        groups = read_groups(args.groups)
        report = read_report(args.report)
        self.activity = read_activity(args.activity)
        self.cells = read_cells(args.cells)
        self.nets = read_nets(args.nets)
        self.synthesised = read_synthesis(args.synthesis)
        self.masters = read_masters(args.masters)
        self.dont_use = read_dont_use(args.setup)
        clones = read_clones(args.clones)

        if instances.keys() != self.cells.keys():
            only_power = sorted(instances.keys() - self.cells.keys())
            only_layout = sorted(self.cells.keys() - instances.keys())
            raise Failure(f"{len(only_power)} instances only in {args.instances} (first {only_power[:3]}), "
                          f"{len(only_layout)} only in {args.cells} (first {only_layout[:3]})")
        for name, row in self.cells.items():
            if row["cell"] != instances[name]["cell"]:
                raise Failure(f"{name} is a {instances[name]['cell']} in {args.instances}, a {row['cell']} in "
                              f"{args.cells}")
            row.update(instances[name])
            row["group"] = "macro" if row["kind"] in MACRO_KINDS else groups.get(name, "combinational")
            if row["group"] not in GROUPS + ("macro",):
                raise Failure(f"{name} is in the unknown group '{row['group']}'")
        standard = {name: row for name, row in self.cells.items() if row["kind"] not in MACRO_KINDS}

        # sums against sign-off
        self.total = sum(row["total"] for row in standard.values())
        if not close(self.total * 1e3, report["standard_cell_power_mw"]):
            raise Failure(f"the standard cells add up to {self.total * 1e3:.6f} mW, sign-off reports "
                          f"{report['standard_cell_power_mw']:.6f} mW")
        self.by_group = {group: sum(row["total"] for row in standard.values() if row["group"] == group)
                         for group in GROUPS}
        for group in GROUPS:
            if not close(self.by_group[group] * 1e3, report[f"{group}_power_mw"]):
                raise Failure(f"the {group} group adds up to {self.by_group[group] * 1e3:.6f} mW, sign-off reports "
                              f"{report[f'{group}_power_mw']:.6f} mW")
        for name, row in standard.items():
            if row["kind"] in REGISTER_KINDS and not close(row["register_total"], row["total"], 1e-6):
                raise Failure(f"{args.cells} gives {name} {row['register_total']:.6g} W, sign-off {row['total']:.6g} W:"
                              " its power run is not sign-off's")
        layout_clones = {name for name, row in self.cells.items() if row["kind"] == "clone"}
        if layout_clones != clones:
            raise Failure(f"{len(layout_clones - clones)} clones of the layout are not in {args.clones}, "
                          f"{len(clones - layout_clones)} listed ones are not in the layout")

        self.units = assign_units(self.cells, self.nets)
        for name, row in standard.items():
            row["unit"], row["how"] = self.units.get(name, ("", ""))
            datapath = row["kind"] == "logic" and row["unit"] in DATAPATH and ARITHMETIC.match(row["cell"])
            row["row"] = "arithmetic" if datapath else row["kind"]
        self.placed = {name: row for name, row in standard.items() if row["kind"] not in PHYSICAL_KINDS}
        self.physical = [row for row in standard.values() if row["kind"] in PHYSICAL_KINDS]
        if any(row["total"] for row in self.physical):
            raise Failure("tap, fill or decap cells have power, and the tables leave them out")
        self.clock_rate = self.activity["clk"][0]

    def duty(self, name):
        key = name.lstrip("!")
        if key not in self.activity:
            raise Failure(f"{self.args.activity} gives no activity for {key}")
        return 1.0 - self.activity[key][1] if name.startswith("!") else self.activity[key][1]

    # the first activity name in sorted order that matches, for registers whose instance name depends on synthesis
    def duty_like(self, pattern):
        match = re.compile(pattern.lstrip("!")).fullmatch
        names = sorted(name for name in self.activity if match(name))
        if not names:
            raise Failure(f"{self.args.activity} gives no activity for a name like {pattern.lstrip('!')}")
        return self.duty("!" * pattern.startswith("!") + names[0])

    def checked(self, watts, title):
        if not close(watts, self.total):
            raise Failure(f"the table '{title}' adds up to {watts * 1e3:.6f} mW, not {self.total * 1e3:.6f} mW")

    def domain(self, name):
        branch = self.cells[name]["branch"]
        for _ in range(16):
            if branch in CLOCK_PORTS:
                return branch
            if branch not in self.cells:
                raise Failure(f"the clock branch {branch} above {name} is no cell")
            branch = self.cells[branch]["branch"]
        raise Failure(f"no clock port above {name}")

    def write_units(self, path):
        Path(path).write_text("instance\tcell\tkind\tunit\tfound_by\n" + "".join(
            f"{name}\t{row['cell']}\t{row['row']}\t{row['unit']}\t{row['how']}\n"
            for name, row in sorted(self.placed.items())))


def unit_tables(block):
    def rows_by(key, title):
        sums = defaultdict(lambda: defaultdict(float))
        counts = defaultdict(int)
        for row in block.placed.values():
            unit = key(row["unit"])
            counts[unit] += 1
            sums[unit][row["group"]] += row["total"]
            sums[unit]["all"] += row["total"]
        block.checked(sum(entry["all"] for entry in sums.values()), title)
        order = [unit for unit in UNIT_ORDER if unit in counts] + sorted(set(counts) - set(UNIT_ORDER))
        rows = [[label(unit), f"{counts[unit]:,}", *(mw(sums[unit][group]) for group in GROUPS),
                 mw(sums[unit]["all"]), share(sums[unit]["all"], block.total)] for unit in order]
        rows.append(["all", f"{len(block.placed):,}", *(mw(block.by_group[group]) for group in GROUPS),
                     mw(block.total), "100.0%"])
        return rows

    lanes = sorted({row["unit"] for row in block.placed.values()
                    if row["kind"] in REGISTER_KINDS and re.fullmatch(r"g_lane\[\d+\]\.u_lane", row["unit"])})
    lane_note = "A lane's own row holds its valid pipeline"
    if len(lanes) == 1:
        lane_note += "; synthesis kept one for both lanes, in lane " + re.search(r"\d+", lanes[0])[0]
    header = ["Unit", "Cells", "Clock (mW)", "Combinational (mW)", "Sequential (mW)", "Total (mW)", "Share"]
    whole_lanes = "By unit"
    split_lanes = "By unit, the lanes split"
    text = [table(whole_lanes, header, rows_by(lambda unit: re.sub(r"(\.u_lane)\..*", r"\1", unit), whole_lanes),
                  "Clock, combinational and sequential as sign-off groups them. The clock gates count in their "
                  "units, the clock buffers in the clock tree."),
            table(split_lanes, header, rows_by(lambda unit: unit, split_lanes), lane_note + ".")]

    how = defaultdict(lambda: [0, 0.0])
    for row in block.placed.values():
        how[row["how"]][0] += 1
        how[row["how"]][1] += row["total"]
    rules = {"name": "the path in its name", "loads": "the units its outputs reach",
             "drivers": "the units that drive it", "launch": "the register launching its scan link",
             "none": "none: no unit or several both ways"}
    text.append(table("How the cells got their unit", ["Rule", "Cells", "Power (mW)", "Share"],
                      [[rules[key], f"{how[key][0]:,}", mw(how[key][1]), share(how[key][1], block.total)]
                       for key in rules if key in how]))
    return text


def unit_kind_table(block):
    columns = (("registers", {"flop", "clone"}), ("clock cells", {"clock_gate", "clock_buffer"}),
               ("hold cells", {"hold_scan", "hold_functional", "hold_port"}), ("port buffers", {"port"}),
               ("repair buffers", {"repair"}), ("QN inverters", {"qn_inverter"}), ("arithmetic", {"arithmetic"}),
               ("other logic", {"logic"}))
    sums = defaultdict(lambda: defaultdict(float))
    for row in block.placed.values():
        column = next(title for title, kinds in columns if row["row"] in kinds)
        sums[row["unit"]][column] += row["total"]
    title = "By unit and kind"
    block.checked(sum(sum(entry.values()) for entry in sums.values()), title)
    order = [unit for unit in UNIT_ORDER if unit in sums] + sorted(set(sums) - set(UNIT_ORDER))
    rows = [[label(unit), *(mw(sums[unit][column]) for column, _ in columns), mw(sum(sums[unit].values()))]
            for unit in order]
    return table(title, ["Unit", *(f"{column} (mW)" for column, _ in columns), "Total (mW)"], rows)


def kind_table(block):
    kinds = defaultdict(lambda: defaultdict(float))
    for row in block.placed.values():
        entry = kinds[row["row"]]
        entry["cells"] += 1
        entry["area"] += row["area"]
        for part in PARTS:
            entry[part] += row[part]
    title = "By kind of cell"
    block.checked(sum(kinds[key]["total"] for key, _ in KIND_ROWS), title)
    rows = [[name, f"{int(kinds[key]['cells']):,}", f"{kinds[key]['area']:,.1f}",
             *(mw(kinds[key][part]) for part in PARTS), share(kinds[key]["total"], block.total)]
            for key, name in KIND_ROWS]
    rows.append(["all", f"{len(block.placed):,}", f"{sum(row['area'] for row in block.placed.values()):,.1f}",
                 *(mw(sum(row[part] for row in block.placed.values())) for part in PARTS), "100.0%"])
    return table(title, ["Kind", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                         "Total (mW)", "Share"], rows,
                 "Arithmetic: FA, HA, XOR, XNOR, MAJ, AO, OA, AOI and OAI cells of the expander, gain, chroma and "
                 "matrix units of both lanes. Area from the LEF sizes in the database.")


def scan_hold_table(block):
    holds = [(name, row) for name, row in block.placed.items() if row["kind"] == "hold_scan"]
    same_rate = 0
    for name, row in holds:
        launch = block.activity.get(row["launch"])
        own = block.activity.get(f"{name}.A")
        if launch is None or own is None:
            raise Failure(f"{block.args.activity} gives no activity for {name}.A or {row['launch']}")
        same_rate += close(launch[0], own[0], 1e-6)
    by_launch = defaultdict(lambda: [0] + [0.0] * len(PARTS))
    for name, row in holds:
        entry = by_launch[(row["unit"], block.domain(row["launch"].rsplit(".", 1)[0]))]
        entry[0] += 1
        for index, part in enumerate(PARTS, 1):
            entry[index] += row[part]
    rows = [[label(unit), clock, f"{entry[0]:,}", *(mw(value) for value in entry[1:]), share(entry[-1], block.total)]
            for (unit, clock), entry in sorted(by_launch.items(), key=lambda item: -item[1][-1])]
    sums = [sum(row[part] for _, row in holds) for part in PARTS]
    rows.append(["all", "", f"{len(holds):,}", *(mw(value) for value in sums), share(sums[-1], block.total)])
    scan_en = block.activity.get("scan_en")
    if scan_en is None:
        raise Failure(f"{block.args.activity} gives no activity for scan_en")
    return table("Hold cells on scan links, by the unit of the launching register",
                 ["Unit", "Clock", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"],
                 rows,
                 f"scan_en toggles {scan_en[0]:g} times a second with a duty of {scan_en[1]:g} in the workload. The "
                 f"input of {same_rate:,} of the {len(holds):,} cells toggles at the rate of the launching register's "
                 f"QN. Internal and switching together: {mw(sums[0] + sums[1])} mW.")


def gate_table(block):
    behind = defaultdict(list)
    buffers_below = defaultdict(list)
    families = defaultdict(list)
    for name, row in block.placed.items():
        if row["kind"] in REGISTER_KINDS:
            behind[row["branch"]].append(row)
        elif row["kind"] == "clock_buffer":
            buffers_below[row["branch"]].append(row)
        elif row["kind"] == "clock_gate":
            # copies that cts makes of a large gate (u_icg_split1, ...) count with the original
            families[re.sub(r"_split\d+$", "", re.sub(r"\[\d+\]", "[*]", name))].append(name)
    all_gates = sorted(gate for gates in families.values() for gate in gates)
    for gate in all_gates:
        if f"{gate}.GCLK" not in block.activity:
            raise Failure(f"{block.args.activity} gives no activity for {gate}.GCLK")

    def pulses(gate):
        return block.activity[f"{gate}.GCLK"][0] / block.clock_rate

    def spread(values):
        low, high = min(values), max(values)
        return f"{low:.4f}" if f"{low:.4f}" == f"{high:.4f}" else f"{low:.4f} to {high:.4f}"

    if block.args.gates:
        lines = ["gate\tena_duty\tgclk_pulses_per_cycle\tflops\tflops_w\tclock_pins_w\tbuffers_below_w\tgate_w\n"]
        for gate in all_gates:
            lines.append("\t".join(str(value) for value in (
                gate, block.duty(f"{gate}.ENA"), pulses(gate), len(behind[gate]),
                sum(flop["total"] for flop in behind[gate]), sum(flop["clock_pin"] for flop in behind[gate]),
                sum(row["total"] for row in buffers_below[gate]), block.placed[gate]["total"])) + "\n")
        Path(block.args.gates).write_text("".join(lines))

    rows = []
    for family, gates in sorted(families.items(), key=lambda item: -sum(
            flop["clock_pin"] for gate in item[1] for flop in behind[gate])):
        flops = [flop for gate in gates for flop in behind[gate]]
        rows.append([f"``{family.removesuffix('.u_icg')}``", f"{len(gates)}", f"{len(flops):,}",
                     spread([block.duty(f"{gate}.ENA") for gate in gates]), spread([pulses(gate) for gate in gates]),
                     mw(sum(flop["total"] for flop in flops)), mw(sum(flop["clock_pin"] for flop in flops)),
                     mw(sum(row["total"] for gate in gates for row in buffers_below[gate])),
                     mw(sum(block.placed[gate]["total"] for gate in gates))])
    clock_pins = sum(row["clock_pin"] for row in block.placed.values() if row["kind"] in REGISTER_KINDS)
    gated = sum(flop["clock_pin"] for gate, flops in behind.items() if gate not in CLOCK_PORTS for flop in flops)
    valids = ", ".join(f"{name} {block.duty_like(signal):.4f}" for name, signal in (
        ("pix_in_valid", r"pix_in_valid"),
        ("the lanes' valid pipeline", r"!g_lane\[\d+\]\.u_lane\.valid_pipe\[1\]_reg\.QN"),
        ("fab_in_valid", r"fab_in_valid")))
    return table("Clock gates and the registers behind them",
                 ["Gates", "Count", "Flops", "ENA duty", "GCLK pulses a clk cycle", "Flops (mW)",
                  "Flops' clock pins (mW)", "Clock buffers below (mW)", "Gates (mW)"], rows,
                 f"Duty and pulses from the activity of the power run; clk toggles {block.clock_rate:g} times a "
                 f"second. Duty of the data valids: {valids}. Clock pins: the registers' internal power with "
                 f"every pin but CLK held still (scripts/power_kinds.tcl); {mw(clock_pins)} mW for all registers, "
                 f"{mw(gated)} mW of it behind the gates.")


def clock_tables(block):
    fanout = defaultdict(list)
    for driver, ends in block.nets:
        if driver:
            fanout[driver].extend(ends)
    ungated = [(name, row) for name, row in block.placed.items() if row["kind"] in REGISTER_KINDS
               and row["branch"] in CLOCK_PORTS]
    group_of = {name: next((title for title, pattern, _, _ in ENABLES if re.search(pattern, name)), None)
                for name, _ in ungated}
    sinks_of = {}

    def sinks(buffer):
        if buffer not in sinks_of:
            found = set()
            for load, _ in fanout[buffer]:
                kind = block.cells[load]["kind"]
                if kind == "clock_buffer":
                    found |= sinks(load)
                elif kind in REGISTER_KINDS | MACRO_KINDS | {"clock_gate"}:
                    found.add(load)
                else:
                    raise Failure(f"the clock buffer {buffer} drives {load}, a {kind}")
            sinks_of[buffer] = frozenset(found)
        return sinks_of[buffer]

    # buffers by what they feed
    feeds = defaultdict(lambda: [0, 0.0])
    own_buffers = defaultdict(float)
    for name, row in block.placed.items():
        if row["kind"] != "clock_buffer":
            continue
        below = sinks(name)
        kinds = {block.cells[sink]["kind"] for sink in below}
        units = {block.units[sink][0] for sink in below}
        if row["branch"] not in CLOCK_PORTS:
            feed = f"below the gates of {label(block.units[row['branch']][0])}"
        elif kinds <= REGISTER_KINDS and len(units) == 1:
            feed = f"ungated registers of {label(next(iter(units)))}"
            groups = {group_of.get(sink) for sink in below}
            if len(groups) == 1 and None not in groups:
                own_buffers[next(iter(groups))] += row["total"]
        elif kinds == {"clock_gate"}:
            feed = "clock gates only"
        else:
            feed = "common trunk"
        entry = feeds[(feed, block.domain(name))]
        entry[0] += 1
        entry[1] += row["total"]
    rows = [[feed, clock, f"{count:,}", mw(watts), share(watts, block.total)]
            for (feed, clock), (count, watts) in sorted(feeds.items(), key=lambda item: -item[1][1])]
    buffers = sum(watts for _, watts in feeds.values())
    rows.append(["all", "", f"{sum(count for count, _ in feeds.values()):,}", mw(buffers), share(buffers, block.total)])
    text = [table("Clock buffers by what they feed", ["Feeds", "Clock", "Buffers", "Power (mW)", "Share"], rows,
                  "A buffer below a gate counts for the gate's unit. A buffer above the gates counts for a unit if "
                  "every register it reaches is that unit's and ungated; one that reaches clock gates alone feeds "
                  "the gates; the rest is common trunk.")]

    # ungated registers
    grouped = defaultdict(list)
    for name, row in ungated:
        grouped[group_of[name] or (row["unit"], row["branch"])].append(row)
    rows = []
    saved = [0.0, 0.0]
    for title, pattern, enable, signal in ENABLES:
        flops = grouped.pop(title, [])
        if not flops:
            raise Failure(f"no ungated register matches {pattern} ({title})")
        clock_pins = sum(flop["clock_pin"] for flop in flops)
        idle = 1.0 - block.duty_like(signal)
        saved[0] += clock_pins * idle
        saved[1] += (clock_pins + own_buffers[title]) * idle
        rows.append([title, ", ".join(sorted({flop["branch"] for flop in flops})), f"{len(flops)}",
                     mw(sum(flop["total"] for flop in flops)), mw(clock_pins), mw(own_buffers[title]), enable,
                     f"{1.0 - idle:.4f}", mw(clock_pins * idle), mw((clock_pins + own_buffers[title]) * idle)])
    for (unit, clock), flops in sorted(grouped.items(), key=lambda item: -sum(flop["clock_pin"] for flop in item[1])):
        rows.append([f"other registers of {label(unit)}", clock, f"{len(flops)}",
                     mw(sum(flop["total"] for flop in flops)), mw(sum(flop["clock_pin"] for flop in flops)),
                     "", "", "", "", ""])
    rows.append(["all", "", f"{len(ungated):,}", mw(sum(row["total"] for _, row in ungated)),
                 mw(sum(row["clock_pin"] for _, row in ungated)), mw(sum(own_buffers.values())), "", "",
                 mw(saved[0]), mw(saved[1])])
    text.append(table("Registers on the ungated clock",
                      ["Registers", "Clock", "Flops", "Flops (mW)", "Clock pins (mW)", "Their own clock buffers (mW)",
                       "Load enable in the RTL", "Its duty", "Saved if gated: clock pins (mW)",
                       "With their own buffers (mW)"], rows,
                      "Saved if gated: the power times the share of cycles without the enable, an estimate. Their "
                      "own clock buffers: buffers above the gates that reach these registers and no other register, "
                      "gate or SRAM."))
    return text


def repair_table(block):
    load_count = defaultdict(int)
    for driver, ends in block.nets:
        if driver:
            load_count[driver] += len(ends)
    names = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    units = defaultdict(lambda: [0, 0.0])
    for name, row in block.placed.items():
        if row["kind"] == "repair":
            entry = names[re.sub(r"\d+$", "", name)]
            entry[0] += 1
            entry[1] += row["area"]
            entry[2] += row["total"]
            if load_count[name] == 1:
                entry[3] += 1
                entry[4] += row["total"]
            units[row["unit"]][0] += 1
            units[row["unit"]][1] += row["total"]
    rows = [[f"``{prefix}N``", f"{count:,}", f"{area:,.1f}", mw(watts), share(watts, block.total),
             f"{single:,} / {mw(single_watts)}"]
            for prefix, (count, area, watts, single, single_watts) in sorted(names.items(),
                                                                              key=lambda item: -item[1][2])]
    sums = [sum(entry[index] for entry in names.values()) for index in range(5)]
    rows.append(["all", f"{sums[0]:,}", f"{sums[1]:,.1f}", mw(sums[2]), share(sums[2], block.total),
                 f"{sums[3]:,} / {mw(sums[4])}"])
    biggest = sorted(units.items(), key=lambda item: -item[1][1])[:8]
    return table("Placement and repair buffers by name", ["Name", "Cells", "Area (um2)", "Power (mW)", "Share",
                                                          "Driving one pin: cells / mW"], rows,
                 "The units with most of their power: " + ", ".join(
                     f"{label(unit)} {count:,} ({mw(watts)} mW)" for unit, (count, watts) in biggest) + ".")


def drive_table(block):
    least_synth = smallest_areas(block.masters, block.dont_use["synth_dont_use"])
    least_flow = smallest_areas(block.masters, block.dont_use["dont_use"])
    logic = [(name, row) for name, row in block.placed.items() if row["row"] in ("logic", "arithmetic")]
    columns = ("at the smallest", "above it, as synthesised", "above it, resized after synthesis",
               "above it, added after synthesis")
    sizes = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    above = defaultdict(lambda: [0, 0.0])
    synthesised = [0, 0]
    for name, row in logic:
        function, drive, flavour = split_cell(row["cell"])
        if (function, flavour) not in least_flow:
            raise Failure(f"{name} is a {row['cell']}, of which the flow's dont_use list allows no size")
        origin = block.synthesised.get(name)
        if origin is not None:
            origin_function, _, origin_flavour = split_cell(origin)
            if origin not in block.masters or (origin_function, origin_flavour) not in least_synth:
                raise Failure(f"{name} is synthesised as {origin}, which synthesis may not use")
            synthesised[0] += 1
            synthesised[1] += block.masters[origin] > least_synth[(origin_function, origin_flavour)] + 1e-6
        if row["area"] <= least_flow[(function, flavour)] + 1e-6:
            column = columns[0]
        else:
            column = columns[3] if origin is None else columns[1] if origin == row["cell"] else columns[2]
            above[function][0] += 1
            above[function][1] += row["total"]
        band = "x2 and above" if drive >= 2 else "x1 and x1p5" if drive >= 1 else "below x1"
        for key in (band, "all"):
            for entry in (sizes[key][column], sizes[key]["all"]):
                entry[0] += 1
                entry[1] += row["total"]
    rows = [[band] + [f"{sizes[band][column][0]:,} / {mw(sizes[band][column][1])}" for column in columns + ("all",)]
            for band in ("below x1", "x1 and x1p5", "x2 and above", "all") if band in sizes]
    biggest = sorted(above.items(), key=lambda item: -item[1][1])[:8]
    return table("Logic cells by drive strength", ["Drive", *(f"{column}: cells / mW" for column in columns),
                                                   "all: cells / mW"], rows,
                 "The logic and arithmetic rows of the kind table. The smallest: the least area among the masters of "
                 "the same function and flavour that the flow's dont_use list allows. The synthesised cell is the one "
                 "of the same instance name in the synthesised netlist; of the "
                 f"{synthesised[0]:,} cells found there, {synthesised[1]:,} were mapped above the smallest size that "
                 "synthesis may use. Above the smallest, by function: " + (", ".join(
                     f"{function} {count:,} ({mw(watts)} mW)" for function, (count, watts) in biggest) or "none") + ".")


def leakage_table(block):
    flavours = defaultdict(lambda: [0, 0.0])
    for row in block.placed.values():
        kit = KIT_CELL.match(row["cell"])
        if not kit:
            raise Failure(f"{row['cell']} is no cell of the kit")
        flavours[kit[2]][0] += 1
        flavours[kit[2]][1] += row["leakage"]
    leakage = sum(watts for _, watts in flavours.values())
    names = {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}
    rows = [[names[key], f"{flavours[key][0]:,}", mw(flavours[key][1]), share(flavours[key][1], leakage)]
            for key in names]
    rows.append(["all", f"{len(block.placed):,}", mw(leakage), "100.0%"])
    return table("Leakage by threshold flavour", ["Flavour", "Cells", "Leakage (mW)", "Share of leakage"], rows)


def main(argv):
    parser = argparse.ArgumentParser(description="Standard cells' power of a layout by unit and by kind of cell.")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--groups", required=True, help="sign-off's power/clocks.log")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--cells", required=True, help="cells table of power_kinds.tcl")
    parser.add_argument("--nets", required=True, help="nets table of power_kinds.tcl")
    parser.add_argument("--masters", required=True, help="masters table of power_kinds.tcl")
    parser.add_argument("--clones", required=True, help="clones.tsv of the clone stage")
    parser.add_argument("--synthesis", required=True, help="synthesised netlist")
    parser.add_argument("--setup", required=True, help="flow setup with the dont_use lists")
    parser.add_argument("--out", required=True, help="tables written (reStructuredText)")
    parser.add_argument("--units", help="unit of each cell, written")
    parser.add_argument("--gates", help="figures of each clock gate, written")
    args = parser.parse_args(argv[1:])
    try:
        block = Block(args)
        text = [textwrap.fill(
            f"{len(block.placed):,} placed standard cells draw {mw(block.total)} mW: {mw(block.by_group['clock'])} "
            f"clock, {mw(block.by_group['combinational'])} combinational and {mw(block.by_group['sequential'])} "
            f"sequential, as sign-off reports. The {len(block.physical):,} tap, fill and decap cells draw nothing and "
            "are left out.", 79) + "\n"]
        text += unit_tables(block)
        text.append(kind_table(block))
        text.append(unit_kind_table(block))
        text.append(scan_hold_table(block))
        text.append(gate_table(block))
        text += clock_tables(block)
        text.append(repair_table(block))
        text.append(drive_table(block))
        text.append(leakage_table(block))
        if args.units:
            block.write_units(args.units)
        Path(args.out).write_text("\n".join(text))
    except Failure as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1
    print(f"POWER BREAKDOWN PASS: {len(block.placed):,} cells, {block.total * 1e3:.4f} mW as sign-off reports "
          f"(clock {block.by_group['clock'] * 1e3:.4f}, combinational {block.by_group['combinational'] * 1e3:.4f}, "
          f"sequential {block.by_group['sequential'] * 1e3:.4f}); tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
