#!/usr/bin/env python3
# ==============================================================================
# plant.py
# Copy of an RTL unit with a planted mutation
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--line", type=int, required=True)
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--define", required=True)
parser.add_argument("--suffix", default="_planted")
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.read().split("\n")

# Refuse a line that has drifted, so a proof never runs on the wrong term
target = lines[args.line - 1]
if target.count(args.old) != 1:
    sys.exit(f"{args.source}:{args.line}: '{args.old}' not found exactly once")

mutated = target.replace(args.old, args.new)
lines[args.line - 1:args.line] = [
    f"`ifdef {args.define}",
    mutated,
    "`else",
    target,
    "`endif",
]

# The copy sits beside the clean unit, so its module takes a new name
text = "\n".join(lines)
text, count = re.subn(r"^(\s*module\s+)(\w+)", r"\g<1>\g<2>" + args.suffix, text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{args.source}: no module header")

with open(args.output, "w") as handle:
    handle.write(f"// Made by tb/proofs/plant.py from {args.source}, line {args.line}\n")
    handle.write(text)
