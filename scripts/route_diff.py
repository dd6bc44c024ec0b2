#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"ROUTE DIFF FAIL: {message}")
    sys.exit(1)


def read_nets(path):
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    text = Path(path).read_text()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"no NETS section in {path}")
    nets = {}
    for statement in match.group(2).split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            fail(f"can't read net statement in {path}: {statement[:80]}")
        name = head.group(1).replace("\\", "")
        routing = statement.find("+ ROUTED")
        nets[name] = " ".join(statement[routing:].split()) if routing >= 0 else ""
    if len(nets) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} nets and holds {len(nets)}")
    return nets


def read_names(paths):
    names = set()
    for path in paths:
        if not Path(path).is_file():
            fail(f"no net list {path}")
        names.update(line.strip().replace("\\", "") for line in Path(path).read_text().splitlines() if line.strip())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("touched", nargs="+")
    parser.add_argument("--list", type=int, default=20)
    parser.add_argument("--max-changed-pct", type=float, default=0.0)
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    touched = read_names(args.touched)
    missing = sorted(name for name in touched if name not in after)
    if missing:
        fail(f"{len(missing)} touched nets are not in {args.after}, such as {missing[0]}")

    new = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    untouched = [name for name in before if name in after and name not in touched]
    changed = [name for name in untouched if before[name] != after[name]]
    unrouted = [name for name in after if not after[name] and (name in touched or name in new)]
    rerouted = [name for name in touched if name in before and before[name] != after[name]]

    print(f"nets before {len(before)}, after {len(after)}, new {len(new)}, removed {len(removed)}")
    print(f"touched {len(touched)}, of them rerouted {len(rerouted)}")
    print(f"untouched {len(untouched)}, routing unchanged {len(untouched) - len(changed)}, changed {len(changed)}")
    for name in changed[:args.list]:
        print(f"changed {name}")
    if removed:
        fail(f"{len(removed)} nets removed, such as {removed[0]}")
    if unrouted:
        fail(f"{len(unrouted)} touched or new nets have no routing, such as {unrouted[0]}")
    share = 100.0 * len(changed) / max(len(untouched), 1)
    print(f"untouched nets changed: {share:.2f}% against {args.max_changed_pct:.2f}%")
    if share > args.max_changed_pct:
        fail(f"{len(changed)} untouched nets changed their routing")
    print("ROUTE DIFF PASS")


if __name__ == "__main__":
    main()
