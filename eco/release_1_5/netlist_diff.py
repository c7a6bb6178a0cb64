"""Compare two flat gate-level netlists of one level, cell by cell and pin by
pin, and fail unless they differ in exactly the listed changes.

A change in metal keeps every cell of its base. Each line of the change list
names one pin and the nets it has before and after, with "-" for no net:

    INSTANCE PIN BASE_NET CHANGED_NET

Nets are compared by name, so a net renamed under the same pins is reported
too. Every cell is compared, fillers and taps included.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\.|\(|\)|;|,|\[|\]|:|\d+|=|\{|\}|'[^\s,;)]*|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def tokens(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0).strip()
        if token.startswith("\\"):
            token = token[1:]
        yield token


def read_netlist(path):
    """Return {instance: (master, {pin: net})} and the list of assign lines."""
    cells = {}
    assigns = []
    statement = []
    for token in tokens(path):
        statement.append(token)
        if token != ";":
            continue
        words = statement
        statement = []
        if not words or words[0] in ("module",) or words[0] in KEYWORDS - {"assign"}:
            continue
        if words[0] == "assign":
            assigns.append(" ".join(words[1:-1]))
            continue
        if len(words) < 4 or words[2] != "(":
            raise ValueError(f"{path}: unexpected statement: {' '.join(words[:8])}")
        master, name = words[0], words[1]
        pins = {}
        body = words[3:-2]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise ValueError(f"{path}: {name}: unexpected pin list near {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            close = body.index(")", index + 3)
            net = "".join(body[index + 3:close]) or "-"
            pins[pin] = net
            index = close + 1
        if name in cells:
            raise ValueError(f"{path}: instance {name} appears twice")
        cells[name] = (master, pins)
    if statement and statement != ["endmodule"]:
        raise ValueError(f"{path}: text after the last statement: {' '.join(statement[:8])}")
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells, assigns


def read_changes(path):
    changes = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: want INSTANCE PIN BASE_NET CHANGED_NET")
        changes[(fields[0], fields[1])] = (fields[2], fields[3])
    if not changes:
        raise ValueError(f"{path}: no changes listed")
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("base", help="netlist of the base layout")
    parser.add_argument("changed", help="netlist of the changed layout")
    parser.add_argument("--changes", required=True, help="the listed pin changes")
    args = parser.parse_args()
    try:
        base, base_assigns = read_netlist(args.base)
        changed, changed_assigns = read_netlist(args.changed)
        changes = read_changes(args.changes)
    except (OSError, ValueError) as error:
        print(f"netlist_diff: {error}")
        return 1

    faults = []
    seen = set()
    for name in sorted(set(base) | set(changed)):
        if name not in changed:
            faults.append(f"{name}: removed")
            continue
        if name not in base:
            faults.append(f"{name}: added")
            continue
        base_master, base_pins = base[name]
        changed_master, changed_pins = changed[name]
        if base_master != changed_master:
            faults.append(f"{name}: {base_master} became {changed_master}")
        for pin in sorted(set(base_pins) | set(changed_pins)):
            before = base_pins.get(pin, "-")
            after = changed_pins.get(pin, "-")
            key = (name, pin)
            if key in changes:
                seen.add(key)
                if (before, after) != changes[key]:
                    faults.append(f"{name}/{pin}: {before} -> {after}, listed as {changes[key][0]} -> {changes[key][1]}")
            elif before != after:
                faults.append(f"{name}/{pin}: {before} -> {after}, not listed")
    for key in sorted(set(changes) - seen):
        faults.append(f"{key[0]}/{key[1]}: listed, but no such pin in either netlist")
    if sorted(base_assigns) != sorted(changed_assigns):
        faults.append("the assign statements differ")

    pins = sum(len(pins) for _, pins in changed.values())
    print(f"netlist_diff: {len(changed)} cells and {pins} pins compared, {len(changes)} changes listed, "
          f"{len(seen)} found")
    for fault in faults:
        print(f"netlist_diff: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
