#!/usr/bin/env python3
"""Checks the block's views for the top against the routed netlist and DEF."""
import argparse
import collections
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TOP = "itm"
MODES = ("func", "shift")
# operating points of the kit's corners: voltage, temperature
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
CLOCKS = {"clk", "ring_clk"}
# held by case analysis in the function mode, so the view has no arc on it
CASE_HELD = {"scan_en"}
# asynchronous resets: bounded by set_max_delay, with no hold check
RESETS = {"rst_n", "ring_rst_n"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
STA = ["sta", "-no_init", "-no_splash", "-exit"]
STA_TIMEOUT = 300
HELPER = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival")

# An SDC in plain sta, written back as the timer holds it. With GUARDED=1 the
# sign-off helper can't be sourced, so a file that still needs it fails to read.
SDC_SESSION = r"""
source flow/itm/setup.tcl
if {$::env(GUARDED)} {
    rename source plain_source
    proc source {args} {
        if {[string match /opt/signoff/* [file normalize [lindex $args end]]]} {
            error "sources [lindex $args end]"
        }
        uplevel 1 [list plain_source {*}$args]
    }
}
foreach lib [corner_libs tt] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design itm
if {[catch { read_sdc $::env(SDC) } message]} {
    puts "SDC ERROR: $message"
    exit 1
}
foreach command {at_mean_arrival mean_clock_arrival} {
    if {$::env(GUARDED) && [info commands $command] ne ""} {
        puts "SDC ERROR: $command is defined after reading"
        exit 1
    }
}
write_sdc -no_timestamp -digits 4 $::env(WRITTEN)

# reference pins against each clock's register clock pins
set f [open $::env(WRITTEN)]
set text [read $f]
close $f
set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]}
set references {}
foreach {match clock pin} [regexp -all -inline -- $pattern $text] { dict set references $clock $pin 1 }
dict for {clock pins} $references {
    set registers {}
    foreach register [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set registers [get_full_name $register] 1
    }
    foreach pin [dict keys $pins] {
        puts "REFERENCE $clock [expr {[dict exists $registers $pin] ? "register" : "other"}] $pin"
    }
}
puts "SDC WRITTEN"
"""


class Problems(list):
    def add(self, text):
        self.append(text)


def read_ports(path):
    text = open(path).read()
    header = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise ValueError(f"no module {TOP} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", header.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"no ports in module {TOP} of {path}")
    return ports


def group_end(text, start):
    """index after the brace that closes the group whose '{' is at start"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def first_value(body, table):
    match = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(\s*\"\s*([-\d.eE+]+)", body, re.S)
    return float(match.group(1)) if match else None


def read_liberty(path):
    text = open(path).read()
    header = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([-\d.]+)", text)
        header[key] = float(match.group(1)) if match else None
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        end = group_end(text, match.end() - 1)
        body = text[match.end():end - 1]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = body[timing.end():group_end(body, timing.end() - 1) - 1]
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", arc)
            related = re.search(r"\brelated_pin\s*:\s*\"?([^\";]+)\"?", arc)
            arcs.append({
                "type": kind.group(1) if kind else "combinational",
                "related": related.group(1).strip() if related else None,
                "rise": first_value(arc, "cell_rise"),
                "fall": first_value(arc, "cell_fall"),
            })
        pins[match.group(1)] = (direction.group(1) if direction else None, arcs)
    return (cell.group(1) if cell else None), header, pins


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        shapes = len(re.findall(r"\bRECT\b", body))
        pins[name] = (direction.group(1).lower() if direction else None, use.group(1) if use else None, shapes)
    return macro.group(1), (tuple(float(v) for v in size.groups()) if size else None), pins


def read_die(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"no UNITS or DIEAREA in {path}")
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    scale = float(units.group(1))
    return (x1 - x0) / scale, (y1 - y0) / scale


def check_view(label, corner, path, ports, problems):
    cell, header, pins = read_liberty(path)
    if cell != TOP:
        problems.add(f"{label}: cell is {cell}, not {TOP}")
    voltage, temperature = CORNERS[corner]
    if header["nom_voltage"] is None or abs(header["nom_voltage"] - voltage) > 1e-6 \
            or header["nom_temperature"] is None or abs(header["nom_temperature"] - temperature) > 1e-6:
        problems.add(f"{label}: operating point {header['nom_voltage']} V {header['nom_temperature']} C, "
                     f"not {voltage} V {temperature} C")
    signal = {name: value for name, value in pins.items() if name not in SUPPLIES}
    for name in sorted(set(ports) - set(signal)):
        problems.add(f"{label}: port {name} has no pin")
    for name in sorted(set(signal) - set(ports)):
        problems.add(f"{label}: pin {name} is not a port")
    figures = {}
    for name in sorted(set(ports) & set(signal)):
        direction, arcs = signal[name]
        if direction != ports[name]:
            problems.add(f"{label}: pin {name} is {direction}, the port {ports[name]}")
            continue
        kinds = {arc["type"] for arc in arcs}
        unclocked = [arc for arc in arcs if arc["related"] not in CLOCKS]
        base = re.sub(r"\[\d+\]$", "", name)
        if name in CLOCKS:
            wanted = {"max_clock_tree_path", "min_clock_tree_path"}
            unclocked = []
        elif base in CASE_HELD:
            wanted = set()
        elif name in RESETS:
            wanted = {"setup"}
        elif direction == "input":
            wanted = {"setup", "hold"}
        else:
            wanted = {"edge"}
        if not wanted and arcs:
            problems.add(f"{label}: pin {name} is held by case analysis but has {len(arcs)} arcs")
        for kind in sorted(wanted):
            if not any(kind in arc_kind for arc_kind in kinds):
                problems.add(f"{label}: pin {name} has no {kind} arc (has {sorted(kinds) or 'none'})")
        if unclocked:
            problems.add(f"{label}: pin {name} has {len(unclocked)} arcs not related to a clock")
        for arc in arcs:
            if arc["type"] in ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"):
                for edge in ("rise", "fall"):
                    if arc[edge] is not None:
                        figures[(name, arc["type"], arc["related"], edge)] = arc[edge]
    return figures


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def sdc_statements(text):
    """write_sdc output as one line a statement, blanks collapsed"""
    statements = []
    current = []
    for line in text.splitlines():
        stripped = line.strip()
        if not current and (not stripped or stripped.startswith("#")):
            continue
        current.append(stripped.rstrip("\\").strip())
        if not stripped.endswith("\\"):
            statements.append(" ".join(" ".join(current).split()))
            current = []
    if current:
        raise ValueError("write_sdc output ends inside a statement")
    return statements


def read_in_sta(sdc, netlist, work, guarded):
    """the statements that sta holds after reading the SDC, its reference pins, or the reason it did not read"""
    tag = "guarded" if guarded else "source"
    written = work / f"{Path(sdc).stem}_{tag}.sdc"
    log = work / f"{Path(sdc).stem}_{tag}.log"
    script = work / "session.tcl"
    environment = dict(os.environ, GUARDED="1" if guarded else "0", NETLIST=str(Path(netlist).resolve()),
                       SDC=str(Path(sdc).resolve()), WRITTEN=str(written))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        with open(log, "w") as output:
            result = subprocess.run(STA + [str(script)], cwd=REPO, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=STA_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise ValueError(f"sta timed out after {STA_TIMEOUT} s on {sdc}")
    except OSError as error:
        raise ValueError(f"could not start sta: {error}")
    lines = log.read_text(errors="replace").splitlines()
    refused = [line[len("SDC ERROR: "):] for line in lines if line.startswith("SDC ERROR: ")]
    if refused:
        if not guarded:
            raise ValueError(f"{sdc} does not read in sta: {refused[-1]}")
        return None, None, refused[-1]
    if result.returncode != 0 or "SDC WRITTEN" not in lines or not written.is_file():
        tail = " | ".join(line for line in lines[-3:] if line.strip())
        raise ValueError(f"sta exited {result.returncode} on {sdc} without writing it back: {tail}")
    references = [tuple(line.split(maxsplit=3)[1:]) for line in lines if line.startswith("REFERENCE ")]
    return sdc_statements(written.read_text()), references, None


REFERENCE_PIN = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
PORTS = re.compile(r"get_ports \{([^}]+)\}")


def check_sdc(label, corner, path, source, source_statements, session, problems):
    text = Path(path).read_text()
    header = []
    for line in text.splitlines():
        if not line.startswith("#"):
            break
        header.append(line)
    header = "\n".join(header)
    source_digest = digest(source)[:12]
    if Path(source).name not in header or source_digest not in header:
        problems.add(f"{label}: the comment at the top does not name {Path(source).name} (sha256 {source_digest})")
    if not re.search(rf"\b{corner.upper()}\b", header):
        problems.add(f"{label}: the comment at the top names no {corner.upper()} corner")
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.search(r"^\s*source\b", code) or any(word in code for word in HELPER):
            problems.add(f"{label}: line {number} needs the sign-off helper: {line.strip()}")

    statements, references, refused = session
    if refused:
        problems.add(f"{label}: does not read in plain sta without /opt/signoff: {refused}")
        return {}
    clocks = {match.group(1) for statement in statements
              for match in [re.match(r"create_clock -name (\S+)", statement)] if match}
    propagated = {clock for statement in statements if statement.startswith("set_propagated_clock")
                  for clock in re.findall(r"get_clocks \{([^}]+)\}", statement)}
    for clock in sorted(clocks - propagated):
        problems.add(f"{label}: clock {clock} is not propagated")

    kept = []
    unreferenced = []
    for statement in statements:
        if statement.startswith("set_propagated_clock"):
            continue
        if statement.startswith(("set_input_delay", "set_output_delay")) and "-reference_pin" not in statement:
            unreferenced.append(statement)
        kept.append(REFERENCE_PIN.sub("", statement))
    if unreferenced:
        problems.add(f"{label}: {len(unreferenced)} port delays count from no reference pin, "
                     f"first: {unreferenced[0]}")
    chosen = {}
    for clock, kind, pin in references:
        chosen.setdefault(clock, []).append(pin)
        if kind != "register":
            problems.add(f"{label}: reference pin {pin} of {clock} is no register clock pin on {clock}")
    for clock, pins in sorted(chosen.items()):
        if len(pins) != 1:
            problems.add(f"{label}: {clock} counts from {len(pins)} reference pins, not one")

    # the same constraints as the source, reference pins aside
    for name, one, other in (("missing", source_statements, kept), ("added", kept, source_statements)):
        differ = collections.Counter(one) - collections.Counter(other)
        if not differ:
            continue
        lines = sorted(differ.elements())
        ports = sorted({port for line in lines for port in PORTS.findall(line)})
        shown = ", ".join(ports[:6]) + (f" and {len(ports) - 6} more" if len(ports) > 6 else "")
        problems.add(f"{label}: {len(lines)} constraints {name} against {Path(source).name}"
                     + (f", on ports {shown}" if ports else "") + f"; first: {lines[0]}")
    return {clock: pins[0] for clock, pins in chosen.items()}


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"function-mode model at {corner}")
    for corner in CORNERS:
        parser.add_argument(f"--shift-{corner}", required=True, help=f"shift-mode model at {corner}")
    for mode in MODES:
        parser.add_argument(f"--{mode}-source", required=True, help=f"the {mode} SDC that the flow reads")
        parser.add_argument(f"--{mode}-sdc", required=True, nargs=len(CORNERS),
                            metavar=tuple(corner.upper() for corner in CORNERS),
                            help=f"the {mode} SDC written out for the top, at each corner")
    args = parser.parse_args(argv[1:])
    models = {(mode, corner): getattr(args, corner if mode == "func" else f"{mode}_{corner}")
              for mode in MODES for corner in CORNERS}
    written = {(mode, corner): path for mode in MODES
               for corner, path in zip(CORNERS, getattr(args, f"{mode}_sdc"))}
    sources = {mode: getattr(args, f"{mode}_source") for mode in MODES}

    def label(mode, corner):
        return corner if mode == "func" else f"{mode} {corner}"

    problems = Problems()
    try:
        ports = read_ports(args.netlist)
        width, height = read_die(args.def_file)
        macro, size, lef_pins = read_lef(args.lef)
        figures = {key: check_view(label(*key), key[1], path, ports, problems) for key, path in models.items()}
        for path in list(written.values()) + list(sources.values()):
            if not Path(path).is_file():
                raise ValueError(f"no SDC {path}")

        # each SDC in a session of its own, two at a time
        with tempfile.TemporaryDirectory(prefix="views_check_") as folder:
            work = Path(folder)
            (work / "session.tcl").write_text(SDC_SESSION)
            with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                source_runs = {mode: pool.submit(read_in_sta, path, args.netlist, work, False)
                               for mode, path in sources.items()}
                written_runs = {key: pool.submit(read_in_sta, path, args.netlist, work, True)
                                for key, path in written.items()}
                source_statements = {mode: run.result()[0] for mode, run in source_runs.items()}
                sessions = {key: run.result() for key, run in written_runs.items()}
        for mode, statements in source_statements.items():
            if not any(statement.startswith("set_input_delay") for statement in statements):
                raise ValueError(f"{sources[mode]} sets no input delay in sta")
        references = {key: check_sdc(f"sdc {key[0]} {key[1]}", key[1], path, sources[key[0]],
                                     source_statements[key[0]], sessions[key], problems)
                      for key, path in written.items()}
    except (OSError, ValueError) as error:
        print(f"VIEWS FAIL: {error}")
        return 1

    # abstract
    if macro != TOP:
        problems.add(f"lef: macro is {macro}, not {TOP}")
    if size is None or abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        problems.add(f"lef: size {size} differs from the die {width} x {height} um")
    for name in sorted(set(ports) - set(lef_pins)):
        problems.add(f"lef: port {name} has no pin")
    for name, (direction, use, shapes) in sorted(lef_pins.items()):
        if name in SUPPLIES:
            if use != SUPPLIES[name]:
                problems.add(f"lef: {name} is USE {use}, not {SUPPLIES[name]}")
        elif name not in ports:
            problems.add(f"lef: pin {name} is not a port")
        elif direction != ports[name]:
            problems.add(f"lef: pin {name} is {direction}, the port {ports[name]}")
        if not shapes:
            problems.add(f"lef: pin {name} has no shape")
    for name in SUPPLIES:
        if name not in lef_pins:
            problems.add(f"lef: no {name} pin")

    # each corner slower than the next faster one, arc by arc
    compared = {}
    for mode in MODES:
        prefix = "order" if mode == "func" else f"{mode} order"
        views = {corner: figures[(mode, corner)] for corner in CORNERS}
        common = set(views["ss"]) & set(views["tt"]) & set(views["ff"])
        compared[mode] = len(common)
        if not common:
            problems.add(f"{prefix}: no clock-to-output or insertion arc common to the three views")
        disordered = sorted(key for key in common if not views["ff"][key] < views["tt"][key] < views["ss"][key])
        for key in disordered[:20]:
            problems.add(f"{prefix}: {key[0]} {key[1]} {key[3]}: ff {views['ff'][key]:.1f}, "
                         f"tt {views['tt'][key]:.1f}, ss {views['ss'][key]:.1f} ps")
        if len(disordered) > 20:
            problems.add(f"{prefix}: {len(disordered) - 20} more arcs out of order")

    print(f"{'mode':<7}{'corner':<8}{'insertion clk':>15}{'insertion ring_clk':>20}{'worst clock-to-output':>23}")
    for mode, corner in models:
        values = figures[(mode, corner)]
        insertion = {clock: max((v for k, v in values.items() if k[0] == clock and k[1] == "max_clock_tree_path"),
                                default=float("nan")) for clock in sorted(CLOCKS)}
        output = max((v for k, v in values.items() if k[1].endswith("_edge")), default=float("nan"))
        print(f"{mode:<7}{corner:<8}{insertion['clk']:>13.1f}ps{insertion['ring_clk']:>18.1f}ps{output:>21.1f}ps")
    print(f"{'mode':<7}{'corner':<8}reference pins")
    for (mode, corner), chosen in references.items():
        named = ", ".join(f"{clock} {pin}" for clock, pin in sorted(chosen.items())) or "none"
        print(f"{mode:<7}{corner:<8}{named}")
    print(f"ports {len(ports)}, arcs compared across corners {compared['func']} func and {compared['shift']} shift, "
          f"lef pins {len(lef_pins)}, sdc files {len(written)}")
    for problem in problems:
        print(problem)
    if problems:
        print(f"VIEWS FAIL: {len(problems)} problem{'s' if len(problems) != 1 else ''}")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
