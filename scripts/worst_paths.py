#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# keep scripts/ free of bytecode from the shared parser
sys.dont_write_bytecode = True
from slack_compare import Failure, flow_paths, signoff_paths, worst

STAGE = re.compile(r"(?:^|\.)stage(\d\d)_")


def register(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def stage(pin):
    if "/" not in pin:
        return "port"
    match = STAGE.search(register(pin))
    return f"stage{match.group(1)}" if match else "-"


def unit(pin):
    name = register(pin)
    depth = 0
    cut = -1
    for index, character in enumerate(name):
        depth += {"[": 1, "]": -1}.get(character, 0)
        if character == "." and depth == 0:
            cut = index
    return name[:cut] if cut > 0 else "top"


def main():
    parser = argparse.ArgumentParser(description="worst setup paths with their registers' stages, sign-off against own session")
    parser.add_argument("--signoff", default="build/signoff/itm", help="sign-off run folder")
    parser.add_argument("--paths", default="build/itm/reports/paths", help="folder of the own session's path reports")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", help="table file")
    arguments = parser.parse_args()

    try:
        reference = signoff_paths(arguments.signoff, arguments.mode, arguments.corner, "max")
        own = flow_paths(arguments.paths, arguments.mode, arguments.corner, "setup")
        if not all(row[3] for row in own):
            raise Failure(f"{arguments.paths} has no summary of the {arguments.mode} {arguments.corner} setup paths")
    except Failure as error:
        text = f"WORST PATHS FAIL: {error}\n"
        if arguments.out:
            Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.out).write_text(text)
        print(text, end="")
        return 1

    own_slack = {(row[1], row[3]): row[0] for row in own}
    reference_slack = {(row[1], row[2]): row[0] for row in reference}
    lines = [f"{arguments.count} worst setup paths of {arguments.mode} at {arguments.corner}, "
             f"sign-off {arguments.signoff} and own session {arguments.paths}",
             f"{'rank':>4} {'sign-off':>9} {'own':>9}  {'start register':<56} {'stage':<8} "
             f"{'end register':<64} {'stage':<8} unit"]
    problems = []
    for rank, (slack, end, start) in enumerate(worst(reference, arguments.count), 1):
        mine = own_slack.get((end, start))
        if mine is None:
            problems.append(f"{start} to {end} is not in the own report")
        lines.append(f"{rank:4d} {slack:9.2f} {'-' if mine is None else f'{mine:9.2f}':>9}  {register(start):<56} "
                     f"{stage(start):<8} {register(end):<64} {stage(end):<8} {unit(end)}")
    chosen = {(end, start) for _, end, start in worst(reference, arguments.count)}
    for slack, end, _, start in worst(own, arguments.count):
        if (end, start) not in reference_slack:
            problems.append(f"{start} to {end} of the own list is not in sign-off's")
        elif (end, start) not in chosen:
            lines.append(f"own list only: {start} to {end}, {slack:.2f} ps (sign-off {reference_slack[(end, start)]:.2f} ps)")

    lines += [f"problem: {text}" for text in problems]
    if problems:
        lines.append(f"WORST PATHS FAIL: {len(problems)} of the worst paths not found in the other list")
    else:
        lines.append(f"WORST PATHS PASS: {arguments.count} worst setup paths of {arguments.mode} at {arguments.corner}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
