#!/usr/bin/env python3
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mutate.py SOURCE EDITS OUTPUT")
    source_path, edits_path, output_path = sys.argv[1:]

    with open(source_path) as handle:
        lines = handle.read().split("\n")
    with open(edits_path) as handle:
        edit_lines = [line for line in handle.read().split("\n") if line.strip()]

    # pairs of a removed line and its replacement
    if not edit_lines or len(edit_lines) % 2:
        sys.exit(f"{edits_path}: expected pairs of '-' and '+' lines")
    for index in range(0, len(edit_lines), 2):
        removed, added = edit_lines[index], edit_lines[index + 1]
        if not removed.startswith("-") or not added.startswith("+"):
            sys.exit(f"{edits_path}: pair {index // 2 + 1} is not a '-' line followed by a '+' line")
        old, new = removed[1:], added[1:]
        hits = [number for number, line in enumerate(lines) if line == old]
        if len(hits) != 1:
            sys.exit(f"{source_path}: '{old.strip()}' matches {len(hits)} lines, expected exactly 1")
        lines[hits[0]] = new
        print(f"{source_path}:{hits[0] + 1}: '{old.strip()}' -> '{new.strip()}'")

    with open(output_path, "w") as handle:
        handle.write("\n".join(lines))


main()
