#!/usr/bin/env python3
"""Copy the RTL with one reset assignment deleted, for the reset check's own test case."""

import argparse
import pathlib
import sys


def collapse(text):
    return " ".join(text.split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copy and its file list")
    parser.add_argument("--file", required=True, help="name of the RTL file to change")
    parser.add_argument("--line", required=True, help="the reset assignment to delete, spacing ignored")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").unlink(missing_ok=True)
    target = collapse(args.line)
    copies = []
    deleted = 0

    for source in map(pathlib.Path, args.sources):
        lines = source.read_text().splitlines(keepends=True)
        if source.name == args.file:
            kept = [line for line in lines if collapse(line) != target]
            deleted += len(lines) - len(kept)
            lines = kept
        copy = out / source.name
        copy.write_text("".join(lines))
        copies.append(copy)

    # The case is void unless exactly one line went, so anything else stops here.
    if deleted != 1:
        print(f"drop_reset: {deleted} lines of {args.file} match '{args.line}', expected exactly 1", file=sys.stderr)
        return 1

    (out / "files.f").write_text("".join(f"{copy}\n" for copy in copies))
    print(f"drop_reset: {args.file} copied without '{target}' into {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
