#!/usr/bin/env python3
# Register map export
import argparse
import csv
import io
import json
import re
import sys

COLUMNS = ["Node", "Register", "Name", "Width", "Access", "Reset", "Fields", "Effect"]
ACCESS = {"RW", "RO", "W1C", "WO"}
TITLE = "Register map"
BROADCAST_NODE = 15


class TableError(Exception):
    pass


def fail(path, line, message):
    raise TableError(f"{path}:{line}: {message}")


def find_table(path, lines):
    directive = re.compile(r"^\.\. list-table::\s*(.*)$")
    found = [n for n, text in enumerate(lines) if directive.match(text) and directive.match(text).group(1) == TITLE]
    if not found:
        fail(path, 1, f"no list-table titled '{TITLE}'")
    if len(found) > 1:
        fail(path, found[1] + 1, f"a second list-table titled '{TITLE}'")
    return found[0]


# Collect the rows of a list-table as lists of (line, text) cells
def read_rows(path, lines, start):
    rows = []
    cell_indent = None
    n = start + 1
    while n < len(lines):
        text = lines[n]
        stripped = text.strip()
        if stripped.startswith(":") and not rows:
            n += 1
            continue
        if stripped == "":
            if rows and n + 1 < len(lines) and lines[n + 1].strip() and not lines[n + 1].startswith(" "):
                break
            n += 1
            continue
        if not text.startswith(" "):
            break
        row_match = re.match(r"^(\s*)\* - ?(.*)$", text)
        cell_match = re.match(r"^(\s*)- ?(.*)$", text)
        if row_match:
            cell_indent = len(row_match.group(1)) + 2
            rows.append([[n + 1, row_match.group(2).strip()]])
        elif cell_match and rows and len(cell_match.group(1)) == cell_indent:
            rows[-1].append([n + 1, cell_match.group(2).strip()])
        elif rows and len(text) - len(text.lstrip()) > cell_indent:
            cell = rows[-1][-1]
            cell[1] = (cell[1] + " " + stripped).strip()
        else:
            fail(path, n + 1, f"line not part of the table: {stripped!r}")
        n += 1
    if not rows:
        fail(path, start + 1, "the register table has no rows")
    return rows


def parse_number(path, line, text, what):
    cleaned = text.replace("`", "").replace("_", "").strip()
    try:
        if re.fullmatch(r"0[xX][0-9a-fA-F]+", cleaned):
            return int(cleaned, 16)
        if re.fullmatch(r"[0-9]+", cleaned):
            return int(cleaned, 10)
    except ValueError:
        pass
    fail(path, line, f"{what} is not a number: {text!r}")


def parse_range(path, line, text, what, low, high):
    match = re.fullmatch(r"(\S+)(?:\s+to\s+(\S+))?", text.strip())
    if not match:
        fail(path, line, f"{what} is not a number or a range 'A to B': {text!r}")
    first = parse_number(path, line, match.group(1), what)
    last = parse_number(path, line, match.group(2), what) if match.group(2) else first
    if first > last:
        fail(path, line, f"{what} range runs backwards: {text!r}")
    if first < low or last > high:
        fail(path, line, f"{what} {text!r} outside {low} to {high}")
    return list(range(first, last + 1))


def parse_names(path, line, text, count):
    names = re.findall(r"``([A-Z][A-Z0-9_]*)``", text)
    if text.strip() == "reserved":
        return None
    if len(names) == 1 and count == 1 and re.fullmatch(r"``[A-Z][A-Z0-9_]*``", text.strip()):
        return names
    match = re.fullmatch(r"``([A-Z_]+)([0-9]+)``\s+to\s+``([A-Z_]+)([0-9]+)``", text.strip())
    if match and match.group(1) == match.group(3):
        first, last = int(match.group(2)), int(match.group(4))
        if last - first + 1 == count:
            return [f"{match.group(1)}{k}" for k in range(first, last + 1)]
        fail(path, line, f"name range {text!r} holds {last - first + 1} names for {count} registers")
    fail(path, line, f"name is not ``NAME``, ``NAME0`` to ``NAMEn`` or 'reserved': {text!r}")


def parse_fields(path, line, text, width):
    fields = []
    used = 0
    if text.strip() == "":
        return fields
    for item in text.split(","):
        match = re.fullmatch(r"bits?\s+([0-9]+)(?::([0-9]+))?\s+``([A-Z][A-Z0-9_]*)``", item.strip())
        if not match:
            fail(path, line, f"field is not 'bit N ``NAME``' or 'bits H:L ``NAME``': {item.strip()!r}")
        msb = int(match.group(1))
        lsb = int(match.group(2)) if match.group(2) is not None else msb
        if lsb > msb:
            fail(path, line, f"field {match.group(3)} has its bits the wrong way round")
        if msb >= width:
            fail(path, line, f"field {match.group(3)} reaches bit {msb}, beyond the width {width}")
        bits = ((1 << (msb - lsb + 1)) - 1) << lsb
        if used & bits:
            fail(path, line, f"field {match.group(3)} overlaps another field")
        used |= bits
        fields.append({"name": match.group(3), "msb": msb, "lsb": lsb})
    return fields


def plain(text):
    return re.sub(r"``([^`]*)``", r"\1", text).strip()


def parse_table(path):
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    start = find_table(path, lines)
    rows = read_rows(path, lines, start)

    # Header
    header_line = rows[0][0][0]
    header = [cell[1] for cell in rows[0]]
    for column in COLUMNS:
        if column not in header:
            fail(path, header_line, f"the register table has no column '{column}' (columns: {', '.join(header)})")
    if header != COLUMNS:
        fail(path, header_line, f"columns must be {', '.join(COLUMNS)} in that order, found {', '.join(header)}")

    registers = []
    reserved = []
    taken = {}
    for row in rows[1:]:
        line = row[0][0]
        if len(row) != len(COLUMNS):
            fail(path, line, f"row has {len(row)} cells, the header {len(COLUMNS)}")
        cell = {column: (row[k][0], row[k][1]) for k, column in enumerate(COLUMNS)}
        nodes = parse_range(path, cell["Node"][0], cell["Node"][1], "node", 0, BROADCAST_NODE - 1)
        indices = parse_range(path, cell["Register"][0], cell["Register"][1], "register", 0, 63)
        names = parse_names(path, cell["Name"][0], cell["Name"][1], len(indices))
        width = parse_number(path, cell["Width"][0], cell["Width"][1], "width")
        if width > 32:
            fail(path, cell["Width"][0], f"width {width} is over 32")
        access = cell["Access"][1].strip()
        if access not in ACCESS:
            fail(path, cell["Access"][0], f"access {access!r} is not one of {', '.join(sorted(ACCESS))}")
        reset_text = cell["Reset"][1]
        match = re.fullmatch(r"(.+?)(\s*\+\s*node)?", reset_text.strip())
        if not match or not reset_text.strip():
            fail(path, cell["Reset"][0], f"reset is empty")
        reset_base = parse_number(path, cell["Reset"][0], match.group(1), "reset")
        reset_adds_node = match.group(2) is not None
        fields = parse_fields(path, cell["Fields"][0], cell["Fields"][1], width)
        effect = plain(cell["Effect"][1])
        if not effect:
            fail(path, cell["Effect"][0], "effect is empty")
        if names is None and (fields or width != 0):
            fail(path, line, "a reserved row has width 0 and no fields")
        if names is not None and not fields:
            fail(path, cell["Fields"][0], f"register {names[0]} names no field")

        field_mask = 0
        for field in fields:
            field_mask |= ((1 << (field["msb"] - field["lsb"] + 1)) - 1) << field["lsb"]
        for node in nodes:
            reset = reset_base + (node if reset_adds_node else 0)
            if reset & ~field_mask:
                fail(path, cell["Reset"][0], f"reset 0x{reset:X} at node {node} sets bits outside the fields")
            for k, index in enumerate(indices):
                if (node, index) in taken:
                    fail(path, line, f"node {node} register {index} is also given on line {taken[(node, index)]}")
                taken[(node, index)] = line
                if names is None:
                    continue
                registers.append({
                    "node": node,
                    "register": index,
                    "name": names[k],
                    "width": width,
                    "access": access,
                    "reset": reset,
                    "field_mask": field_mask,
                    "write_mask": 0 if access == "RO" else field_mask,
                    "fields": fields,
                    "effect": effect,
                })
        if names is None:
            reserved.append({"nodes": [nodes[0], nodes[-1]], "registers": [indices[0], indices[-1]],
                             "access": access, "reset": reset_base, "effect": effect})
    if not registers:
        fail(path, header_line, "the register table holds no register")
    registers.sort(key=lambda entry: (entry["node"], entry["register"]))
    return registers, reserved


def write_json(path, source, registers, reserved):
    document = {
        "generated": f"by scripts/regmap.py from {source}; do not edit",
        "frame": {
            "node_bits": "5:2", "register_bits": "11:6", "write_bit": 1,
            "broadcast_node": BROADCAST_NODE, "broadcast": "writes to every tile",
        },
        "registers": [dict(entry, reset=f"0x{entry['reset']:08X}", field_mask=f"0x{entry['field_mask']:08X}",
                           write_mask=f"0x{entry['write_mask']:08X}") for entry in registers],
        "reserved": reserved,
    }
    with open(path, "w", encoding="utf-8") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")


def write_csv(path, source, registers):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(["node", "register", "name", "width", "access", "reset", "write_mask", "fields", "effect"])
    for entry in registers:
        fields = " ".join(f"{f['name']}[{f['msb']}:{f['lsb']}]" for f in entry["fields"])
        writer.writerow([entry["node"], entry["register"], entry["name"], entry["width"], entry["access"],
                         f"0x{entry['reset']:08X}", f"0x{entry['write_mask']:08X}", fields, entry["effect"]])
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"# generated by scripts/regmap.py from {source}; do not edit\n")
        handle.write(buffer.getvalue())


def main():
    parser = argparse.ArgumentParser(description="Export the register map table of the interface document.")
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--json")
    parser.add_argument("--csv")
    args = parser.parse_args()

    print(f"regmap: reading the '{TITLE}' table of {args.doc}")
    try:
        registers, reserved = parse_table(args.doc)
    except TableError as error:
        print(f"regmap: ERROR {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"regmap: ERROR cannot read {args.doc}: {error.strerror}", file=sys.stderr)
        return 1

    nodes = sorted({entry["node"] for entry in registers})
    for node in nodes:
        count = sum(1 for entry in registers if entry["node"] == node)
        print(f"regmap: node {node}: {count} registers")
    if args.json:
        write_json(args.json, args.doc, registers, reserved)
        print(f"regmap: wrote {args.json}")
    if args.csv:
        write_csv(args.csv, args.doc, registers)
        print(f"regmap: wrote {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
