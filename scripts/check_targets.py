#!/usr/bin/env python3
# Target check of the final layouts

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time

LEVELS = ("gve_slice", "gve_top")
RAILS = ("VDD", "VSS")
UTILIZATION_PCT = {"gve_slice": 52.0, "gve_top": 54.0}
UTILIZATION_TOLERANCE = 3.0
CHANNEL_UM = 12.0
SLVT_PCT = 25.0
IR_DROP_PCT = 3.0
FIGURE_KEYS = {
    "gve_slice": ("database", "cells", "slvt_cells", "lvt_cells", "rvt_cells", "tap_cells", "fill_cells",
                  "decap_cells", "utilization_pct"),
    "gve_top": ("database", "cells", "slvt_cells", "lvt_cells", "rvt_cells", "tap_cells", "fill_cells",
                "decap_cells", "utilization_pct", "slices", "channel_um"),
}

failures = 0


def verdict(target, ok, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} {target}: {text}", flush=True)


class Missing(Exception):
    pass


# Figures from the layouts
def extract(level, database, out_dir):
    figures_file = os.path.join(out_dir, f"{level}.figures")
    log_file = os.path.join(out_dir, f"{level}.log")
    if os.path.exists(figures_file):
        os.remove(figures_file)
    if not os.path.exists(database):
        verdict(f"figures {level}", False, f"{database} is missing")
        return None
    print(f"check_targets: measuring {database}", flush=True)
    environment = dict(os.environ, TARGET_LEVEL=level, TARGET_DATABASE=database, FIGURES=figures_file)
    command = [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "scripts/target_figures.tcl"]
    with open(log_file, "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=900).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            verdict(f"figures {level}", False, f"OpenROAD did not finish: {error}")
            return None
    if status != 0 or not os.path.exists(figures_file):
        verdict(f"figures {level}", False, f"OpenROAD stopped with status {status}, see {log_file}")
        return None
    return figures_file


def read_figures(files):
    figures = {}
    for path in files:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            verdict("figures", False, f"{path} cannot be read: {error.strerror}")
            continue
        for number, line in enumerate(lines, 1):
            found = re.fullmatch(r"(gve_slice|gve_top)\.([a-z_]+)=(\S+)", line)
            if not found or found[2] not in FIGURE_KEYS[found[1]]:
                verdict("figures", False, f"{path} line {number} not understood: {line!r}")
                continue
            figures[(found[1], found[2])] = found[3]
    return figures


def number(figures, level, key):
    if (level, key) not in figures:
        raise Missing(f"no figure {level}.{key}")
    try:
        value = float(figures[(level, key)])
    except ValueError:
        raise Missing(f"{level}.{key} is not a number: {figures[(level, key)]}")
    if not math.isfinite(value):
        raise Missing(f"{level}.{key} is not a number: {figures[(level, key)]}")
    return value


# Static IR drop per rail, from a sign-off report
def rail_drops(level, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Missing(f"{path} cannot be read: {error.strerror}")
    except ValueError as error:
        raise Missing(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or report.get("top") != level:
        raise Missing(f"{path} is not a report of {level}")
    if "ir" in report.get("not_run", []):
        raise Missing(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Missing(f"{path} has no ir check")
    items = {item.get("name"): item for item in check.get("items", []) if isinstance(item, dict)}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            drops[rail] = f"{path} has no item drop/{rail}"
            continue
        found = re.match(r"([-+0-9.eE]+) % \(at most [-+0-9.eE]+\)", str(item.get("text", "")))
        if item.get("status") not in ("pass", "fail"):
            drops[rail] = f"{path}: drop/{rail} was not measured: {item.get('text')}"
        elif not found:
            drops[rail] = f"{path}: drop/{rail} not understood: {item.get('text')!r}"
        else:
            drops[rail] = float(found[1])
    figure = check.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
        raise Missing(f"{path} has no figure ir_drop_pct")
    # The items carry five significant digits, the figure all of them
    values = [value for value in drops.values() if isinstance(value, float)]
    if len(values) == len(RAILS) and abs(max(values) - figure["value"]) > 1e-4 * max(1.0, figure["value"]):
        raise Missing(f"{path}: the worst rail, {max(values):.5g}%, is not its ir_drop_pct, {figure['value']:.5g}%")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Hold the final layouts and sign-off reports to the targets.")
    parser.add_argument("--slice-db", default="build/gve_slice/final.odb")
    parser.add_argument("--top-db", default="build/gve_top/final.odb")
    parser.add_argument("--slice-report", default="build/signoff/gve_slice/report.json")
    parser.add_argument("--top-report", default="build/signoff/gve_top/report.json")
    parser.add_argument("--figures", action="append", help="judge this key=value report instead of measuring")
    parser.add_argument("--out", default="build/checks/targets")
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    # Measure or read the figures
    if arguments.figures:
        files = arguments.figures
        print(f"check_targets: figures from {', '.join(files)}", flush=True)
    else:
        databases = {"gve_slice": arguments.slice_db, "gve_top": arguments.top_db}
        files = [path for path in (extract(level, databases[level], arguments.out) for level in LEVELS) if path]
    figures = read_figures(files)
    for level in LEVELS:
        if (level, "database") in figures:
            print(f"check_targets: {level} measured on {figures[(level, 'database')]}", flush=True)

    # Utilization
    for level in LEVELS:
        target = f"utilization {level}"
        try:
            value = number(figures, level, "utilization_pct")
        except Missing as error:
            verdict(target, False, str(error))
            continue
        verdict(target, abs(value - UTILIZATION_PCT[level]) <= UTILIZATION_TOLERANCE,
                f"{value:.1f}% (target {UTILIZATION_PCT[level]:.0f}% within {UTILIZATION_TOLERANCE:.0f} points)")

    # Channels between slices
    try:
        slices = number(figures, "gve_top", "slices")
        width = number(figures, "gve_top", "channel_um")
        if slices != 4:
            raise Missing(f"the top holds {slices:.0f} slices, not 4")
        verdict("channel gve_top", width <= CHANNEL_UM, f"widest {width:.3f} um (at most {CHANNEL_UM:.0f} um)")
    except Missing as error:
        verdict("channel gve_top", False, str(error))

    # SLVT share
    for level in LEVELS:
        target = f"slvt {level}"
        try:
            cells, slvt, taps, fill, decap = (number(figures, level, key) for key in
                                              ("cells", "slvt_cells", "tap_cells", "fill_cells", "decap_cells"))
            if cells <= 0:
                raise Missing(f"{level} counts no cells")
        except Missing as error:
            verdict(target, False, str(error))
            continue
        share = 100 * slvt / cells
        verdict(target, share <= SLVT_PCT,
                f"{share:.2f}% (at most {SLVT_PCT:.0f}%), {slvt:.0f} of {cells:.0f} cells, "
                f"not counting {taps:.0f} taps, {fill:.0f} fill and {decap:.0f} decap cells")

    # Static IR drop of both levels together
    drops = {}
    for level, path in (("gve_slice", arguments.slice_report), ("gve_top", arguments.top_report)):
        try:
            drops[level] = rail_drops(level, path)
        except Missing as error:
            drops[level] = {rail: str(error) for rail in RAILS}
    for rail in RAILS:
        target = f"ir_drop {rail}"
        parts = [drops[level][rail] for level in LEVELS]
        problems = [part for part in parts if isinstance(part, str)]
        if problems:
            verdict(target, False, ", and ".join(problems))
            continue
        total = sum(parts)
        verdict(target, total <= IR_DROP_PCT,
                f"{parts[0]:.3f}% slice + {parts[1]:.3f}% top = {total:.3f}% (at most {IR_DROP_PCT:.0f}%)")

    seconds = time.time() - start
    if failures:
        print(f"check_targets: FAILED with {failures} FAIL lines, {seconds:.0f} s")
        return 1
    print(f"check_targets: passed, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_targets: {type(error).__name__}: {error}")
        sys.exit(1)
