#!/usr/bin/env python3
# Power with every SRAM counted once

import argparse
import json
import os
import re
import sys
import tomllib

HEAD = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The check's macro power and the sum of its parts agree to rounding in the report
TOLERANCE_MW = 0.001


class PowerError(Exception):
    pass


def say(text):
    print(f"power once: {text}", flush=True)


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PowerError(f"can't read {path}: {error}")


# Collect macro_mw over a configuration and the files it includes
def macro_figures(path, root):
    data = load_toml(os.path.join(root, path))
    found = {}
    includes = data.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        found.update(macro_figures(name, root))
    found.update(data.get("power", {}).get("macro_mw", {}))
    return found


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        raise PowerError(f"no report {path}")
    except (OSError, ValueError) as error:
        raise PowerError(f"can't read {path}: {error}")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise PowerError(f"{path} has no figure {name}")
    return report


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        handle = open(path)
    except OSError as error:
        raise PowerError(f"no instance report {path}: {error.strerror}")
    rows = []
    with handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head != HEAD:
            raise PowerError(f"{path} line 1 is not the head line {' '.join(HEAD)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEAD):
                raise PowerError(f"{path} line {number} is not parsed: {line.strip()[:80]!r}")
            try:
                total_mw = float(fields[5]) * 1e3
            except ValueError:
                raise PowerError(f"{path} line {number} is not parsed: {line.strip()[:80]!r}")
            rows.append((fields[0], fields[1], total_mw))
    if not rows:
        raise PowerError(f"{path} lists no instance")
    return path, rows


# Sign-off figure, SRAM models and specification figures of one level
def measure(entry, root, sram_pattern):
    folder = os.path.join(root, entry["report"])
    report = read_report(folder)
    path, rows = read_instances(folder)
    figures = macro_figures(entry["config"], root)

    srams = [row for row in rows if re.match(sram_pattern, row[1])]
    if not srams:
        raise PowerError(f"{path} has no SRAM instance (cell matching {sram_pattern})")
    cells = sorted({row[1] for row in srams})
    missing = [cell for cell in cells if cell not in figures]
    if missing:
        raise PowerError(f"{entry['config']} gives no macro_mw for {', '.join(missing)}")

    level = {
        "run": entry["run"],
        "top": report.get("top", ""),
        "signoff": float(report["figures"]["power_mw"]),
        "macro": float(report["figures"]["macro_power_mw"]),
        "count": len(srams),
        "models": sum(row[2] for row in srams),
        "spec": sum(figures[row[1]] for row in srams),
        "figures": figures,
        "rows": rows,
        "path": path,
    }
    return level


def level_line(build, name, level, tiles=0):
    once = level["signoff"] - level["models"]
    say(f"{build:30s} {name:8s} {level['signoff']:9.3f} {level['models']:8.3f} {level['spec']:8.3f} {once:9.3f}"
        f"  {level['count']:2d} SRAMs{f' ({tiles} tiles)' if tiles else ''}, {level['run']}")
    return once


def build_lines(build, root, sram_pattern, per_die):
    tile = measure(build["tile"], root, sram_pattern)

    # The tile must hold exactly its models and the specification's figures as macro power
    if abs(tile["macro"] - tile["models"] - tile["spec"]) > TOLERANCE_MW:
        raise PowerError(f"{build['name']} tile: macro power {tile['macro']:.3f} mW is not its SRAM models "
                         f"{tile['models']:.3f} plus figures {tile['spec']:.3f} mW")
    tile_once = level_line(build["name"], "tile", tile)

    cluster = measure(build["cluster"], root, sram_pattern)
    tiles = [row for row in cluster["rows"] if row[1] == tile["top"]]
    if not tiles:
        raise PowerError(f"{cluster['path']} has no instance of {tile['top']}")

    # Find the tile figure that the cluster's check used, and hold it to the tile's own run. A cluster run with
    # --only counts its tiles at zero, and such a run's figure is the top alone plus the tiles' own figures.
    used = (cluster["macro"] - cluster["models"] - cluster["spec"] - sum(row[2] for row in tiles)) / len(tiles)
    expected = 0.0 if build["cluster"].get("tiles_at_zero") else tile["signoff"]
    if abs(used - expected) > TOLERANCE_MW:
        raise PowerError(f"{build['name']} cluster counts each tile at {used:.4f} mW, not "
                         f"{expected:.4f} mW")
    if build["cluster"].get("tiles_at_zero"):
        cluster["signoff"] += len(tiles) * tile["signoff"]
    cluster["count"] += len(tiles) * tile["count"]
    cluster["models"] += len(tiles) * tile["models"]
    cluster["spec"] += len(tiles) * tile["spec"]
    cluster_once = level_line(build["name"], "cluster", cluster, len(tiles))

    die = per_die * cluster["signoff"] / 1e3
    die_once = per_die * cluster_once / 1e3
    say(f"{build['name']:30s} {per_die} clusters {die:.2f} W as signed off, {die_once:.2f} W with SRAMs counted once")
    return {"build": build["name"], "tile": tile["signoff"], "tile_once": tile_once, "cluster": cluster["signoff"],
            "cluster_once": cluster_once, "die_w": die, "die_once_w": die_once}


def main():
    parser = argparse.ArgumentParser(description="sign-off power and power with every SRAM counted once")
    parser.add_argument("config", help="TOML file of the builds and their runs")
    parser.add_argument("--root", default=".", help="project root that the paths start from")
    parser.add_argument("--only", action="append", help="a build's name; repeat for more")
    parser.add_argument("--csv", help="write the table here too")
    args = parser.parse_args()

    try:
        config = load_toml(args.config)
        builds = config.get("build", [])
        if args.only:
            builds = [build for build in builds if build["name"] in args.only]
            unknown = set(args.only) - {build["name"] for build in builds}
            if unknown:
                raise PowerError(f"{args.config} has no build {', '.join(sorted(unknown))}")
        if not builds:
            raise PowerError(f"{args.config} lists no build")
        per_die = int(config.get("clusters_per_die", 16))
        sram_pattern = config.get("sram_cells", "^fakeram")

        say(f"{'build':30s} {'level':8s} {'sign-off':>9s} {'models':>8s} {'figures':>8s} {'once':>9s}  (mW)")
        results = [build_lines(build, args.root, sram_pattern, per_die) for build in builds]
    except (PowerError, KeyError) as error:
        text = f"missing key {error}" if isinstance(error, KeyError) else str(error)
        say(f"FAIL, {text}")
        return 1

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("build,tile_mw,tile_once_mw,cluster_mw,cluster_once_mw,die_w,die_once_w\n")
            for row in results:
                handle.write(f"{row['build']},{row['tile']:.3f},{row['tile_once']:.3f},{row['cluster']:.3f},"
                             f"{row['cluster_once']:.3f},{row['die_w']:.3f},{row['die_once_w']:.3f}\n")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
