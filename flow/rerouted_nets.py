"""Nets whose wiring differs between two DEFs of one layout"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"rerouted nets: {message}")


def read_nets(path):
    """Each net's text in the NETS section, its connections and wires together."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    nets = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split(maxsplit=1)[0]
        nets[name.replace("\\", "")] = entry
    if not nets:
        fail(f"{path} has no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF that the change started from")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--touched", required=True, help="list of the nets that the change touched")
    parser.add_argument("--out", required=True, help="list to write")
    args = parser.parse_args()

    before = read_nets(args.start)
    after = read_nets(args.final)
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    if not touched:
        fail(f"{args.touched} names no net")
    changed = sorted(name for name in after if name in before and after[name] != before[name])
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    neighbours = [name for name in changed if name not in touched]
    with open(args.out, "w") as handle:
        for name in changed:
            handle.write(f"{name} {'touched' if name in touched else 'neighbour'}\n")
        for name in added:
            handle.write(f"{name} new\n")
        for name in removed:
            handle.write(f"{name} removed\n")
    print(f"rerouted nets: {len(changed)} changed ({len(changed) - len(neighbours)} touched, {len(neighbours)} neighbours "
          f"that the router moved), {len(added)} new, {len(removed)} removed; list in {args.out}")
    for name in neighbours:
        print(f"rerouted neighbour: {name}")


if __name__ == "__main__":
    main()
