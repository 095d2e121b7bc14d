#!/usr/bin/env python3
"""Case values of the resolved constraints."""
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--modes", nargs="+", required=True, help="mode=written=resolved triples")
parser.add_argument("--out", required=True, help="table of the case values with a verdict")
args = parser.parse_args()

VALUES = {"0": "0", "zero": "0", "1": "1", "one": "1", "rise": "rising", "rising": "rising",
          "fall": "falling", "falling": "falling"}
CASE_LINE = re.compile(r"set_case_analysis\s+(\S+)\s+\[(get_ports|get_pins)\s+(\{[^{}]*\}|[^\s{}\[\]]+)\s*\]")


def commands(path):
    """Top-level commands of an SDC file, with continued lines joined."""
    if not path.is_file():
        raise SystemExit(f"readback: missing {path}")
    command = ""
    comment = False
    for line in path.read_text().splitlines():
        if comment or (not command and line.lstrip().startswith("#")):
            comment = line.endswith("\\")
            continue
        command += line + "\n"
        if command.endswith("\\\n") or command.count("{") != command.count("}") \
                or command.count("[") != command.count("]"):
            continue
        text = command.strip()
        command = ""
        if text:
            yield " ".join(text.replace("\\\n", " ").split())
    if command.strip():
        raise SystemExit(f"readback: {path} ends inside a command")


def cases(path):
    """Each set_case_analysis of a file as (value, kind, names), in file order."""
    found = []
    for text in commands(path):
        if not text.startswith("set_case_analysis"):
            continue
        match = CASE_LINE.fullmatch(text)
        if not match or match.group(1) not in VALUES:
            raise SystemExit(f"readback: unparsed case line in {path}: {text}")
        names = match.group(3).strip("{}").replace("\\[", "[").replace("\\]", "]").split()
        if not names:
            raise SystemExit(f"readback: case line without an object in {path}: {text}")
        found.append((VALUES[match.group(1)], match.group(2), names))
    return found


def pattern(name):
    """Regular expression of an object pattern, with * and ? as the only wildcards."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in name))


rows = []
failed = []
for triple in args.modes:
    mode, written_path, resolved_path = triple.split("=")
    written = cases(Path(written_path))
    if not written:
        raise SystemExit(f"readback: {mode}: no set_case_analysis in {written_path}")

    # Collect the resolved values
    resolved = {}
    for value, kind, names in cases(Path(resolved_path)):
        for name in names:
            if resolved.get((kind, name), value) != value:
                failed.append(f"{mode}: {kind} {name} is held at both {resolved[(kind, name)]} and {value} "
                              f"in {resolved_path}")
            resolved[(kind, name)] = value

    # Match each written line to the resolved objects, a later line taking an object set twice
    expected = {}
    for value, kind, names in written:
        for name in names:
            regex = pattern(name)
            matched = [key for key in resolved if key[0] == kind and regex.fullmatch(key[1])]
            if not matched:
                failed.append(f"{mode}: {kind} {name} has no case value in {resolved_path}, "
                              f"written {value} in {written_path}")
            for key in matched:
                expected[key] = value
    for key, value in sorted(resolved.items()):
        if key not in expected:
            failed.append(f"{mode}: {key[0]} {key[1]} is held at {value} in {resolved_path}, "
                          f"and {written_path} holds it at no value")
        elif expected[key] != value:
            failed.append(f"{mode}: {key[0]} {key[1]} is held at {value} in {resolved_path}, "
                          f"written {expected[key]} in {written_path}")
        rows.append(["case", mode, key[0], key[1], expected.get(key, "none"), value])
    ports = ", ".join(f"{key[1]} {value}" for key, value in sorted(resolved.items()) if key[0] == "get_ports")
    pins = sum(1 for key in resolved if key[0] == "get_pins")
    print(f"readback: {mode}: {len(resolved)} case values in {resolved_path} (ports {ports or 'none'}; "
          f"{pins} pins)")

# Write the table with its verdict
for message in failed:
    print(f"readback: {message}")
    rows.append(["difference", message])
verdict = "FAIL" if failed else "PASS"
rows.append(["verdict", verdict])
Path(args.out).write_text("".join("\t".join(row) + "\n" for row in rows))
print(f"readback: case values of the resolved constraints {verdict}")
