#!/usr/bin/env python3
import re
import sys

LIMIT = 35.0

# statements other than instances
DECLARATIONS = ("module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def share(path):
    text = open(path).read()
    modules = set(re.findall(r"\bmodule\s+(\S+?)\s*[(;#]", text))
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    blocks = {}
    unparsed = []
    for statement in statements(text):
        if statement.split()[0] in DECLARATIONS or statement.startswith("`"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            unparsed.append(statement[:60])
            continue
        cell = match.group(1)
        if cell in modules:
            unparsed.append(f"{cell} is defined here, so the netlist is not flat")
            continue
        if PHYSICAL.match(cell):
            physical += 1
            continue
        standard = STANDARD.match(cell)
        if standard:
            counts[standard.group(2)] += 1
        else:
            blocks[cell] = blocks.get(cell, 0) + 1
    return counts, physical, blocks, unparsed


def main(paths):
    if not paths:
        print("usage: slvt_share.py NETLIST...")
        return 1
    failed = 0
    for path in paths:
        try:
            counts, physical, blocks, unparsed = share(path)
        except OSError as error:
            print(f"FAIL {path}: {error.strerror}")
            failed += 1
            continue
        total = sum(counts.values())
        if unparsed:
            for line in unparsed[:5]:
                print(f"     unparsed: {line}")
            print(f"FAIL {path}: {len(unparsed)} statements not understood")
            failed += 1
            continue
        if not total:
            print(f"FAIL {path}: no standard cells found")
            failed += 1
            continue
        percent = 100.0 * counts["SL"] / total
        ok = percent <= LIMIT
        others = ", ".join(f"{count} {name}" for name, count in sorted(blocks.items())) or "none"
        print(f"{'PASS' if ok else 'FAIL'} {path}: SLVT {counts['SL']} of {total} cells, {percent:.1f}% "
              f"(limit {LIMIT:.0f}%), LVT {counts['L']}, RVT {counts['R']}")
        print(f"     not counted: {physical} tap, fill and decap cells, blocks {others}")
        failed += not ok
    print(f"slvt_share: {'all passed' if not failed else f'{failed} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
