#!/usr/bin/env python3
"""Run-time copy of a register file's Liberty without its internal power groups."""

import argparse
import gzip


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def strip_internal_power(lines):
    kept = []
    depth = 0
    removed = 0
    for line in lines:
        if depth == 0 and line.strip().startswith("internal_power"):
            depth = line.count("{") - line.count("}")
            removed += 1
            if depth <= 0:
                raise ValueError("internal_power group without a body: " + line.strip())
            continue
        if depth > 0:
            depth += line.count("{") - line.count("}")
            continue
        kept.append(line)
    if depth != 0:
        raise ValueError("unbalanced braces in an internal_power group")
    return kept, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open_text(args.source) as source:
        lines = source.readlines()
    kept, removed = strip_internal_power(lines)

    # A view with no power groups left would mean the kit's file changed its layout.
    if removed == 0:
        raise SystemExit(f"{args.source}: no internal_power group found")
    if any("internal_power" in line for line in kept):
        raise SystemExit(f"{args.source}: internal_power left after stripping")

    with open(args.target, "w") as target:
        target.write(f"/* {args.source} without its internal_power groups, written by scripts/macro_power_view.py */\n")
        target.writelines(kept)
    print(f"{args.target}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
