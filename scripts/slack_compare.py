#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = [("setup", "max", "SS"), ("hold", "min", "FF")]

GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
END_ROW = re.compile(r"^(\S+) \(([^()]*)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SUMMARY_ROW = re.compile(r"^(\S+) \(([^()]*)\)\s+(\S+) \(([^()]*)\)\s+(-?\d+\.\d+)$")
HEADER = re.compile(r"^\s*(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|Startpoint\s+Endpoint\s+Slack|-+)\s*$")


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")


# sign-off's paths of one mode and corner, one for each endpoint and group, slack in ps
def signoff_paths(folder, mode, corner, side):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    rows = []
    worst = None
    ended = False
    for number, line in enumerate(read_text(path), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6 and fields[1] == side:
            try:
                rows.append((float(fields[4]) * 1000.0, fields[5], fields[6] if len(fields) > 6 else ""))
            except ValueError:
                raise Failure(f"{path}:{number}: slack {fields[4]!r} is not a number")
        elif fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
            try:
                worst = float(fields[2]) * 1000.0
            except ValueError:
                raise Failure(f"{path}:{number}: worst slack {fields[2]!r} is not a number")
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Failure(f"{path} stops before its end line")
    if worst is None or not rows:
        raise Failure(f"{path} has no {side} slacks")
    if abs(min(row[0] for row in rows) - worst) > 0.001:
        raise Failure(f"{path}: worst {side} slack {worst:.3f} ps is not the least of its paths")
    return rows


# the flow's paths in OpenSTA's end format, slack in ps
def flow_paths(folder, mode, corner, check):
    path = Path(folder) / f"paths_{mode}_{corner}_{check}.txt"
    rows = []
    group = None
    for number, line in enumerate(read_text(path), 1):
        if not line.strip() or HEADER.match(line):
            continue
        heading = GROUP.match(line)
        row = END_ROW.match(line)
        if heading:
            group = heading.group(2)
        elif row and group is not None:
            rows.append([float(row.group(5)), row.group(1), group, ""])
        else:
            raise Failure(f"{path}:{number}: can't read {line.strip()!r}")
    if not rows:
        raise Failure(f"{path} holds no path")

    # The end format names no startpoint; the summary of the same paths, where there is one, does.
    summary = path.with_name(f"{path.stem}_summary.txt")
    if summary.is_file():
        starts = []
        for number, line in enumerate(read_text(summary), 1):
            if not line.strip() or HEADER.match(line):
                continue
            row = SUMMARY_ROW.match(line)
            if not row:
                raise Failure(f"{summary}:{number}: can't read {line.strip()!r}")
            starts.append((row.group(3), row.group(1)))
        if [end for end, _ in starts] != [row[1] for row in rows]:
            raise Failure(f"{summary} does not list the paths of {path}")
        for row, (_, start) in zip(rows, starts):
            row[3] = start
    return [tuple(row) for row in rows]


def worst(rows, count):
    return sorted(rows, key=lambda row: (row[0], row[1]))[:count]


# same endpoint, and same startpoint where the endpoint has several paths
def counterpart(end, start, candidates, several, name, start_of):
    same_end = [other for other in candidates if other[1] == end]
    if not same_end:
        raise Failure(f"{end} is not in the {name} report")
    if len(same_end) == 1 and not several:
        return same_end[0]
    if not start or not any(start_of(other) for other in same_end):
        raise Failure(f"{end} has several paths and the flow's report, without its summary, names no startpoint")
    chosen = [other for other in same_end if start_of(other) == start]
    if not chosen:
        raise Failure(f"{end} from {start} is not in the {name} report")
    return chosen[0]


def compare(signoff, flow, mode, check, side, corner, count):
    reference = signoff_paths(signoff, mode, corner, side)
    own = flow_paths(flow, mode, corner, check)
    reference_ends = {}
    for row in reference:
        reference_ends.setdefault(row[1], []).append(row)
    own_ends = {}
    for row in own:
        own_ends.setdefault(row[1], []).append(row)

    pairs = {}
    missing = []
    for row in worst(reference, count):
        try:
            match = counterpart(row[1], row[2], own, len(reference_ends[row[1]]) > 1, "flow's",
                                lambda other: other[3])
            pairs[(row[1], row[2])] = (match, row)
        except Failure as error:
            missing.append(str(error))
    for row in worst(own, count):
        try:
            match = counterpart(row[1], row[3], reference, len(own_ends[row[1]]) > 1, "sign-off",
                                lambda other: other[2])
            pairs[(match[1], match[2])] = (row, match)
        except Failure as error:
            missing.append(str(error))

    table = []
    for (end, start), (own_row, reference_row) in sorted(pairs.items(), key=lambda item: item[1][1][0]):
        table.append((mode, check, corner, end, start, own_row[0], reference_row[0]))
    return table, sorted(set(missing))


def main():
    parser = argparse.ArgumentParser(description="flow's slack against sign-off's on the worst paths of each mode")
    parser.add_argument("--signoff", default="build/signoff/itm", help="sign-off run folder")
    parser.add_argument("--flow", default="build/itm/reports/paths", help="folder of paths_MODE_CORNER_CHECK.txt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--out", help="table file")
    arguments = parser.parse_args()

    lines = [f"flow {arguments.flow} against sign-off {arguments.signoff}, "
             f"{arguments.count} worst paths of each list, limit {arguments.tolerance:.1f} ps",
             f"{'mode':<6} {'check':<6} {'corner':<6} {'flow (ps)':>10} {'sign-off':>10} {'diff':>8}  "
             f"{'endpoint':<64} startpoint"]
    over = []
    missing = []
    paths = 0
    try:
        for mode in arguments.modes:
            for check, side, corner in CHECKS:
                table, lost = compare(arguments.signoff, arguments.flow, mode, check, side, corner, arguments.count)
                missing += [f"{mode} {check} {corner}: {text}" for text in lost]
                for mode_name, check_name, corner_name, end, start, own, reference in table:
                    difference = own - reference
                    flag = "" if abs(difference) <= arguments.tolerance else "  OVER"
                    if flag:
                        over.append(f"{mode} {check} {corner} {end}")
                    lines.append(f"{mode_name:<6} {check_name:<6} {corner_name:<6} {own:10.2f} {reference:10.2f} "
                                 f"{difference:8.2f}  {end:<64} {start}{flag}")
                    paths += 1
        lines += [f"not found: {text}" for text in missing]
        if over or missing:
            verdict = (f"SLACK COMPARE FAIL: {len(over)} of {paths} paths differ by more than "
                       f"{arguments.tolerance:.1f} ps, {len(missing)} not found")
            if over:
                verdict += f", first {over[0]}"
        else:
            verdict = f"SLACK COMPARE PASS: {paths} paths within {arguments.tolerance:.1f} ps"
    except Failure as error:
        verdict = f"SLACK COMPARE FAIL: {error}"
    lines.append(verdict)

    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    print(text, end="")
    return 0 if verdict.startswith("SLACK COMPARE PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
