#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

NET_START = re.compile(r"^\s*- (\S+)")
VIA_NAME = re.compile(r"^(?:VIA|via)(\d)_?(\d)", re.I)


def nets_of(path):
    # Each net's route elements as (layer, text), text being the points, the via or the patch
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            match = NET_START.match(line)
            if match:
                name = match.group(1)
                lines = [line]
            elif name is not None:
                lines.append(line)
            if name is not None and line.rstrip().endswith(";"):
                nets[name] = elements(" ".join(lines))
                name = None
    if not inside:
        raise SystemExit(f"{path}: no NETS section")
    return nets


def elements(text):
    found = set()
    match = re.search(r"\+ (?:ROUTED|FIXED) (.*?);", " ".join(text.split()))
    if not match:
        return found
    for element in match.group(1).split(" NEW "):
        tokens = element.split()
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        via = re.search(r"\)\s+([A-Za-z]\S*)$", rest)
        if via and not rest.endswith(")"):
            match_via = VIA_NAME.match(via.group(1))
            cut = f"V{match_via.group(1)}" if match_via else f"V{layer.lstrip('M')}"
            found.add((cut, rest))
        else:
            found.add((layer, rest))
    return found


def main():
    parser = argparse.ArgumentParser(description="Route shapes that differ between two DEFs, by layer")
    parser.add_argument("start")
    parser.add_argument("result")
    arguments = parser.parse_args()
    before = nets_of(arguments.start)
    after = nets_of(arguments.result)

    removed = defaultdict(int)
    added = defaultdict(int)
    nets_by_layer = defaultdict(set)
    changed = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, set())
        new = after.get(name, set())
        if old == new:
            continue
        changed.append(name)
        for layer, _ in old - new:
            removed[layer] += 1
            nets_by_layer[layer].add(name)
        for layer, _ in new - old:
            added[layer] += 1
            nets_by_layer[layer].add(name)

    print(f"{len(before)} nets in {arguments.start}, {len(after)} in {arguments.result}, "
          f"{len(set(after) - set(before))} new, {len(set(before) - set(after))} gone, {len(changed)} with other wires")
    print(f"{'layer':<7}{'nets':>6}{'shapes off':>12}{'shapes on':>11}")
    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer[0] == "V")
    for layer in sorted(nets_by_layer, key=order):
        print(f"{layer:<7}{len(nets_by_layer[layer]):>6}{removed[layer]:>12}{added[layer]:>11}")
    print("layers changed: " + (" ".join(sorted(nets_by_layer, key=order)) or "none"))
    print("nets: " + " ".join(changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
