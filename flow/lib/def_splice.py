"""Splice the routes of the changed nets into the patched DEF."""
import argparse
import re
import sys


def sections(text, name):
    start = re.search(rf"^{name} \d+ ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        raise SystemExit(f"splice: no {name} section")
    return start, end


def entries(body):
    """Net or via entries of a section body, by name."""
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(0).strip("\n")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

patched = open(args.patched).read()
routed = open(args.routed).read()
changed = [line.strip() for line in open(args.nets) if line.strip()]

# Routed entries of the changed nets
start, end = sections(routed, "NETS")
routed_nets = entries(routed[start.end():end.start()])
start, end = sections(patched, "NETS")
body = patched[start.end():end.start()]
patched_nets = entries(body)
for name in changed:
    escaped = name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")
    key = name if name in patched_nets else escaped
    if key not in patched_nets or key not in routed_nets:
        raise SystemExit(f"splice: net {name} is missing from a DEF")
    if "ROUTED" not in routed_nets[key]:
        raise SystemExit(f"splice: net {name} has no route")
    body = body.replace(patched_nets[key], routed_nets[key], 1)
patched = patched[:start.end()] + body + patched[end.start():]

# Vias that the router made and the patched DEF lacks
if not re.search(r"^VIAS \d+ ;", routed, re.M):
    open(args.out, "w").write(patched)
    print(f"splice: {len(changed)} routed nets into {args.out}")
    sys.exit(0)
start, end = sections(routed, "VIAS")
routed_vias = entries(routed[start.end():end.start()])
start, end = sections(patched, "VIAS")
patched_vias = entries(patched[start.end():end.start()])
extra = [text for name, text in routed_vias.items() if name not in patched_vias]
if extra:
    count = len(patched_vias) + len(extra)
    patched = (patched[:start.start()] + f"VIAS {count} ;\n" + patched[start.end():end.start()].strip("\n") + "\n"
               + "\n".join(extra) + "\n" + patched[end.start():])
open(args.out, "w").write(patched)
print(f"splice: {len(changed)} routed nets and {len(extra)} new vias into {args.out}")
