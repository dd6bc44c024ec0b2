#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import REPO, SRAM_MODEL, CheckError, read_netlist, run, write_cell_library

CONTROLS = ["fab_out_valid", "ring_out_ack", "ring_out_valid",
            "pix_out_eof", "pix_out_eol", "pix_out_sof", "pix_out_valid"]
PHASES = ["both resets", "rst_n alone", "ring_rst_n alone"]

# 8 ring_clk periods, the minimum low time of either reset
RESET_NS = 80


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=str(REPO / "build" / "simcheck" / "reset"))
    parser.add_argument("--idle", type=int, default=1000, help="idle time after each release, ns")
    parser.add_argument("--timeout", type=int, default=900, help="limit for compile and for run, s")
    arguments = parser.parse_args()

    started = time.monotonic()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    testbench = REPO / "tests" / "reset" / "reset_xcheck_tb.sv"
    errors = []
    samples = 0
    try:
        for path in (arguments.netlist, SRAM_MODEL, testbench):
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        netlist_copy = work / "itm.v"
        shutil.copyfile(arguments.netlist, netlist_copy)
        netlist = read_netlist(netlist_copy)
        missing = [port for port in CONTROLS + ["rst_n", "ring_rst_n", "clk", "ring_clk", "scan_en"]
                   if port not in netlist.inputs | netlist.outputs]
        if missing:
            raise CheckError(f"netlist has no port {', '.join(missing)}")
        write_cell_library(netlist, work / "cells.v")

        binary = work / "sim.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", testbench.stem,
                   f"-DRESET_NS={RESET_NS}", f"-DIDLE_NS={arguments.idle}",
                   str(work / "cells.v"), str(netlist_copy), str(testbench)]
        compile_started = time.monotonic()
        run(command, work / "compile.log", arguments.timeout, work)
        run_started = time.monotonic()
        run(["vvp", "-n", str(binary)], work / "sim.log", arguments.timeout, work)
        print(f"icarus: compile {run_started - compile_started:.0f} s, "
              f"{3 * (RESET_NS + arguments.idle)} ns simulated in {time.monotonic() - run_started:.0f} s")

        done = False
        for line in (work / "sim.log").read_text().splitlines():
            if not line.startswith("XCHECK"):
                continue
            match = re.fullmatch(r"XCHECK x phase (\d) bit (\d) value (\S) at ([\d.]+) ns", line)
            if match:
                phase, bit = int(match.group(1)), int(match.group(2))
                errors.append(f"{CONTROLS[bit]} is {match.group(3)} at {match.group(4)} ns, after {PHASES[phase]}")
                continue
            match = re.fullmatch(r"XCHECK done (\d+) samples", line)
            if match:
                done = True
                samples = int(match.group(1))
                continue
            raise CheckError(f"simulation: unparsed line '{line}'")
        if not done:
            raise CheckError("simulation ended before the last phase")
        if samples == 0:
            raise CheckError("simulation took no samples")
    except CheckError as error:
        errors.append(str(error))
    except (OSError, ValueError) as error:
        errors.append(f"{type(error).__name__}: {error}")

    for error in errors:
        print(error)
    elapsed = time.monotonic() - started
    if errors:
        noun = "problem" if len(errors) == 1 else "problems"
        print(f"RESET XCHECK FAIL: {len(errors)} {noun} on {arguments.netlist} ({elapsed:.0f} s)")
        return 1
    print(f"RESET XCHECK PASS: {len(CONTROLS)} control outputs known in {samples} samples after "
          f"{', '.join(PHASES)}, on {arguments.netlist} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
