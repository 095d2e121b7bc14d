#!/usr/bin/env python3
# Register map of the deep-memory derivative
import argparse
import re
import sys

SECTION = "Deep-memory derivative"
MAP_TITLE = "Register map"
MEMORY_TITLE = "Memory registers of the deep-memory derivative"
REPLACED = [("8", "1", "``ERRORS``"), ("8", "2", "``INFO``"), ("8", "3 to 63", "reserved")]


def stop(message):
    print(f"regmap dm: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# Lines of a list-table titled title: its directive, its rows as lists of lines, and the line after it
def table(lines, title, where):
    starts = [n for n, line in enumerate(lines) if line.rstrip() == f".. list-table:: {title}"]
    if len(starts) != 1:
        stop(f"{len(starts)} list-tables titled '{title}' in {where}, not 1")
    n = starts[0] + 1
    while n < len(lines) and (lines[n].strip().startswith(":") or not lines[n].strip()):
        n += 1
    rows = []
    while n < len(lines):
        line = lines[n]
        if line.strip() and not line.startswith(" "):
            break
        if re.match(r"^   \* - ", line):
            rows.append([line])
        elif rows:
            rows[-1].append(line)
        else:
            stop(f"line {n + 1} of {where} is no row of '{title}': {line.strip()!r}")
        n += 1

    # Blank lines after the last row belong to the text that follows
    end = n
    while rows and not rows[-1][-1].strip():
        rows[-1].pop()
        end -= 1
    if len(rows) < 2:
        stop(f"'{title}' in {where} has no rows below its header")
    return starts[0], rows, end


# First cells of a row: node, register, name
def key(row):
    cells = [re.sub(r"^\s*\*?\s*- ?", "", line).strip() for line in row if re.match(r"^\s*(\* )?- ", line)]
    return tuple(cells[:3])


parser = argparse.ArgumentParser(description="the specification's register map with the deep-memory registers")
parser.add_argument("--doc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Split the document at the derivative's section, which must come after the register map
text = open(args.doc, encoding="utf-8").read()
lines = text.split("\n")
headings = [n for n in range(len(lines) - 1) if lines[n] == SECTION and re.fullmatch(r"-{%d,}" % len(SECTION), lines[n + 1])]
if len(headings) != 1:
    stop(f"{len(headings)} sections '{SECTION}' in {args.doc}, not 1")
head, tail = lines[:headings[0]], lines[headings[0]:]
print(f"regmap dm: section '{SECTION}' from line {headings[0] + 1} of {args.doc}")

# Rows of the derivative's table, all of node 8, each register 1 to 63 given once
_, memory_rows, _ = table(tail, MEMORY_TITLE, f"section '{SECTION}'")
memory_rows = memory_rows[1:]
covered = []
for row in memory_rows:
    node, register, name = key(row)
    if node != "8":
        stop(f"row {name} of '{MEMORY_TITLE}' is of node {node}, not 8")
    match = re.fullmatch(r"(\d+)(?: to (\d+))?", register)
    if not match:
        stop(f"row {name} of '{MEMORY_TITLE}' has register {register!r}")
    covered += range(int(match.group(1)), int(match.group(2) or match.group(1)) + 1)
if sorted(covered) != list(range(1, 64)):
    stop(f"'{MEMORY_TITLE}' does not give each of node 8's registers 1 to 63 exactly once")
print(f"regmap dm: {len(memory_rows)} rows of '{MEMORY_TITLE}', node 8 registers 1 to 63")

# Release 1.2's rows that they replace, each found once and together in the register map
start, map_rows, end = table(head, MAP_TITLE, f"the text before section '{SECTION}'")
keys = [key(row) for row in map_rows]
places = []
for replaced in REPLACED:
    found = [k for k, found_key in enumerate(keys) if found_key == replaced]
    if len(found) != 1:
        stop(f"{len(found)} rows node {replaced[0]}, register {replaced[1]}, {replaced[2]} in '{MAP_TITLE}', not 1")
    places.append(found[0])
if places != list(range(places[0], places[0] + len(REPLACED))):
    stop(f"the rows of node 8 registers 1 to 63 in '{MAP_TITLE}' are not together in order")

# Substitute and write
map_rows[places[0]:places[-1] + 1] = memory_rows
first_row = start + 1
while not re.match(r"^   \* - ", head[first_row]):
    first_row += 1
head[first_row:end] = [line for row in map_rows for line in row]
with open(args.out, "w", encoding="utf-8") as out:
    out.write("\n".join(head + tail))
print(f"regmap dm: node 8's rows ERRORS, INFO and reserved 3 to 63 replaced by {len(memory_rows)} rows in {args.out}")
