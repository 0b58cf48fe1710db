#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("cdm_lane", "cdm_cancel", "cdm_top")
PARTITIONS = ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_cancel")
RESIDUAL_MASTER = "fakeram_256x128"
RESIDUAL_COUNT = 4

# SPECIFICATION LIMITS
SLVT_LIMIT_PERCENT = 32.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
CHANNEL_LIMIT_UM = 12.0
FRAME_GATES = 1024
FRAME_LIMIT_MS = 20.0

MET = 0
MISSED = 1
COULD_NOT_RUN = 2


class CannotRun(Exception):
    pass


# DATABASES
def read_level(openroad, odb_path):
    if not odb_path.is_file():
        raise CannotRun(f"no database {odb_path}")
    helper = Path(__file__).resolve().parent / "metrics" / "read_level.py"
    with tempfile.TemporaryDirectory() as folder:
        json_path = Path(folder) / "level.json"
        try:
            result = subprocess.run([openroad, "-python", "-exit", "-no_splash", "-no_init", str(helper),
                                     str(odb_path), str(json_path)],
                                    capture_output=True, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"openroad timed out reading {odb_path}")
        if result.returncode != 0 or not json_path.is_file():
            lines = (result.stderr + result.stdout).strip().splitlines()
            reason = next((line for line in lines if "error" in line.lower() or "what()" in line), "")
            raise CannotRun(f"openroad could not read {odb_path} (exit {result.returncode}) {reason}".strip())
        return json.loads(json_path.read_text())


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


def cell_kind(name, master):
    # ASAP7 decaps are CORE SPACER like the fillers, and the flow inserts both as fill
    if master["type"] == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
        return "fill"
    if master["type"] == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    if master["type"].startswith("CORE"):
        return "cell"
    raise CannotRun(f"master {name} of type {master['type']} is neither a standard cell nor a macro")


def level_figures(data):
    if data["unplaced"]:
        raise CannotRun(f"{data['design']} has {data['unplaced']} unplaced instances")
    square = float(data["units"]) ** 2
    core = data["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        raise CannotRun(f"{data['design']} has no core area")

    cells = slvt = 0
    cell_area = 0
    for name, master in data["masters"].items():
        kind = cell_kind(name, master)
        if kind == "fill":
            continue
        cell_area += master["area"] * master["count"]
        if kind == "cell":
            cells += master["count"]
            slvt += master["count"] if name.endswith(SLVT_SUFFIX) else 0

    macro_area = sum(overlap_area(hard["box"], core) for hard in data["hard"])
    srams = sum(1 for hard in data["hard"] if hard["master"] not in LEVELS)
    partitions = len(data["hard"]) - srams
    return {
        "cells": cells,
        "slvt_cells": slvt,
        "slvt_percent": 100.0 * slvt / cells if cells else None,
        "sram_macros": srams,
        "partitions": partitions,
        "core_um2": core_area / square,
        "cell_um2": cell_area / square,
        "macro_um2": macro_area / square,
        "utilisation_percent": 100.0 * (cell_area + macro_area) / core_area,
        "cell_utilisation_percent": 100.0 * cell_area / (core_area - macro_area),
    }


# CHANNELS AT THE TOP
def hard_instances(top):
    named = {hard["name"]: hard for hard in top["hard"]}
    missing = [name for name in PARTITIONS if name not in named]
    if missing:
        raise CannotRun(f"cdm_top has no hard instance {', '.join(missing)}")
    residual = sorted((hard for hard in top["hard"] if hard["master"] == RESIDUAL_MASTER),
                      key=lambda hard: (hard["box"][0], hard["box"][1]))
    if len(residual) != RESIDUAL_COUNT:
        raise CannotRun(f"cdm_top has {len(residual)} {RESIDUAL_MASTER} instances, {RESIDUAL_COUNT} expected")
    instances = [named[name] for name in PARTITIONS] + residual
    for hard in instances:
        if hard["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            raise CannotRun(f"{hard['name']} is {hard['status']}")
    return instances


def between(a, b, axis):
    # Gap along the axis when the two spans across it overlap, else None
    across = 1 - axis
    low = max(a[across], b[across])
    high = min(a[across + 2], b[across + 2])
    if high <= low:
        return None
    if a[axis] > b[axis]:
        a, b = b, a
    gap_box = [0, 0, 0, 0]
    gap_box[axis], gap_box[axis + 2] = a[axis + 2], b[axis]
    gap_box[across], gap_box[across + 2] = low, high
    return b[axis] - a[axis + 2], gap_box


def channels(top):
    units = float(top["units"])
    instances = hard_instances(top)
    result = []
    for i, first in enumerate(instances):
        for second in instances[i + 1:]:
            a, b = first["box"], second["box"]
            if overlap_area(a, b) > 0:
                result.append({"between": [first["name"], second["name"]], "axis": "xy", "gap_um": None,
                               "kind": "overlap"})
                continue
            for axis in (0, 1):
                found = between(a, b, axis)
                if found is None:
                    continue
                gap, gap_box = found
                if any(overlap_area(other["box"], gap_box) > 0 for other in instances
                       if other is not first and other is not second):
                    continue
                partitions = sum(hard["name"] in PARTITIONS for hard in (first, second))
                result.append({"between": [first["name"], second["name"]], "axis": "xy"[axis],
                               "gap_um": gap / units,
                               "kind": ("residual SRAMs", "partition and residual SRAM", "partitions")[partitions]})
    return result


def short_labels(found):
    # The residual SRAMs are named by their hierarchy without the wrapper path that they share
    names = sorted({name for channel in found for name in channel["between"]})
    sram_names = [name.replace("\\", "") for name in names if name not in PARTITIONS]
    suffix = os.path.commonprefix([name[::-1] for name in sram_names])[::-1] if len(sram_names) > 1 else ""
    suffix = suffix[suffix.find("."):] if "." in suffix else ""
    return {name: name.replace("\\", "").removesuffix(suffix) if name not in PARTITIONS else name
            for name in names}


# BENCH LOG
def bench_figures(log_path):
    if not log_path.is_file():
        raise CannotRun(f"no bench log {log_path}")
    figures = {}
    verdicts = []
    for number, line in enumerate(log_path.read_text(errors="replace").splitlines(), 1):
        line = line.strip()
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
        words = line.split()
        if len(words) < 2 or words[0] != "FIGURE" or words[1] not in ("gate_cycles", "loop_cycles"):
            continue
        if len(words) != 3 or not re.fullmatch(r"\d+", words[2]):
            raise CannotRun(f"{log_path}:{number}: unreadable figure line '{line}'")
        value = int(words[2])
        if figures.setdefault(words[1], value) != value:
            raise CannotRun(f"{log_path}: {words[1]} given twice, {figures[words[1]]} and {value}")
    for name in ("gate_cycles", "loop_cycles"):
        if name not in figures:
            raise CannotRun(f"{log_path}: no line 'FIGURE {name} N'")
    if not verdicts:
        raise CannotRun(f"{log_path}: no BENCH PASS or BENCH FAIL line, so the run did not finish")
    figures["verdict"] = "BENCH FAIL" if "BENCH FAIL" in verdicts else "BENCH PASS"
    return figures


def bench_limits(limits_path):
    if not limits_path.is_file():
        raise CannotRun(f"no limits file {limits_path}")
    try:
        limits = tomllib.loads(limits_path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{limits_path}: {error}")
    goals = {goal.get("figure"): goal.get("max") for goal in limits.get("goal", [])}
    result = {}
    for name in ("gate_cycles", "loop_cycles"):
        if not isinstance(goals.get(f"bench_{name}"), (int, float)):
            raise CannotRun(f"{limits_path}: no goal bench_{name} with a max")
        result[name] = goals[f"bench_{name}"]
    periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)):
        raise CannotRun(f"{limits_path}: no single clk period in mode func")
    result["period_ns"] = periods[0]
    return result


# REPORT
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def judge(items, name, value, limit, unit):
    status = "met" if value <= limit else "missed"
    items.append({"item": name, "value": value, "limit": limit, "unit": unit, "status": status})
    return status


def percent(value):
    return "-" if value is None else f"{value:.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Utilisation, SLVT share, channels and bench figures of every level.")
    parser.add_argument("--bench", required=True, type=Path, help="log of the bench's workload run")
    parser.add_argument("--stage", default="6_final", help="database of each level to read (default 6_final)")
    parser.add_argument("--build", default=ROOT / "build" / "flow", type=Path)
    parser.add_argument("--variant", default="base")
    parser.add_argument("--limits", default=ROOT / "signoff" / "cdm_top.limits.toml", type=Path)
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=FILE",
                        help="database of one level in place of the one under --build")
    parser.add_argument("--out", type=Path, help="folder for metrics.txt and metrics.json")
    arguments = parser.parse_args()
    out = arguments.out or ROOT / "build" / "metrics" / arguments.stage
    given = {}
    for entry in arguments.odb:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--odb {entry}: expected LEVEL=FILE with LEVEL one of {', '.join(LEVELS)}")
        given[level] = Path(path)

    errors = []
    items = []
    report = {"stage": arguments.stage, "bench_log": str(arguments.bench), "levels": {}, "block": None,
              "channels": [], "bench": None}
    lines = [f"Design metrics at {arguments.stage}", ""]

    # LEVELS
    openroad = os.environ.get("OPENROAD_EXE") or shutil.which("openroad")
    raw = {}
    for level in LEVELS:
        odb_path = given.get(level) or \
            arguments.build / level / "results" / "asap7" / level / arguments.variant / f"{arguments.stage}.odb"
        try:
            if not openroad:
                raise CannotRun("no openroad on the path")
            raw[level] = read_level(openroad, odb_path)
            if raw[level]["design"] != level:
                raise CannotRun(f"{odb_path} holds {raw[level]['design']}")
            report["levels"][level] = level_figures(raw[level])
            report["levels"][level]["odb"] = str(odb_path)
        except CannotRun as error:
            errors.append(str(error))

    if len(report["levels"]) == len(LEVELS):
        top_masters = [hard["master"] for hard in raw["cdm_top"]["hard"]]
        copies = {level: top_masters.count(level) for level in LEVELS[:2]}
        copies["cdm_top"] = 1
        levels = report["levels"]
        cells = sum(copies[level] * levels[level]["cells"] for level in LEVELS)
        slvt = sum(copies[level] * levels[level]["slvt_cells"] for level in LEVELS)
        report["block"] = {"copies": copies, "cells": cells, "slvt_cells": slvt,
                           "slvt_percent": 100.0 * slvt / cells if cells else None,
                           "sram_macros": sum(copies[level] * levels[level]["sram_macros"] for level in LEVELS)}

    rows = []
    for level, figures in report["levels"].items():
        status = "-"
        if figures["slvt_percent"] is None:
            errors.append(f"{level} has no standard cells")
        else:
            status = judge(items, f"{level} SLVT share", round(figures["slvt_percent"], 2), SLVT_LIMIT_PERCENT, "%")
        rows.append([level, f"{figures['cells']:,}", f"{figures['slvt_cells']:,}", percent(figures["slvt_percent"]),
                     status, figures["sram_macros"], figures["partitions"], f"{figures['core_um2']:,.0f}",
                     percent(figures["utilisation_percent"]), percent(figures["cell_utilisation_percent"])])
    block = report["block"]
    if block:
        status = judge(items, "block SLVT share", round(block["slvt_percent"], 2), SLVT_LIMIT_PERCENT, "%")
        rows.append(["block, every copy", f"{block['cells']:,}", f"{block['slvt_cells']:,}",
                     percent(block["slvt_percent"]), status, block["sram_macros"], "", "", "", ""])
    lines.append("Levels (cells without fill, taps and decaps; utilisation counts taps as cells)")
    lines += table(["level", "cells", "SLVT cells", "SLVT share", f"at most {SLVT_LIMIT_PERCENT:g}%", "SRAMs",
                    "partitions", "core um2", "cells and macros", "cells in free core"], rows)
    lines.append("")

    # CHANNELS
    if "cdm_top" in raw:
        try:
            report["channels"] = channels(raw["cdm_top"])
        except CannotRun as error:
            errors.append(str(error))
    labels = short_labels(report["channels"])
    rows = []
    for channel in report["channels"]:
        name = " to ".join(labels[instance] for instance in channel["between"])
        if channel["kind"] == "overlap":
            items.append({"item": f"channel {name}", "value": None, "limit": 0, "unit": "um", "status": "missed"})
            rows.append([name, "", "overlap", "", "missed"])
            continue
        gap = round(channel["gap_um"], 3)
        if channel["kind"] == "partitions":
            status = judge(items, f"channel {name}", gap, CHANNEL_LIMIT_UM, "um")
            rows.append([name, channel["axis"], f"{gap:.3f}", f"at most {CHANNEL_LIMIT_UM:g}", status])
        else:
            rows.append([name, channel["axis"], f"{gap:.3f}", "none", "-"])
    if rows:
        lines.append("Gaps between neighbouring hard instances of cdm_top (um)")
        lines += table(["between", "axis", "gap", "limit", "status"], rows)
        lines.append("")

    # BENCH
    try:
        limits = bench_limits(arguments.limits)
        figures = bench_figures(arguments.bench)
        period_us = figures["gate_cycles"] * limits["period_ns"] / 1000.0
        frame_ms = FRAME_GATES * period_us / 1000.0
        report["bench"] = dict(figures, period_ns=limits["period_ns"], gate_period_us=period_us, frame_ms=frame_ms)
        rows = []
        for name in ("gate_cycles", "loop_cycles"):
            status = judge(items, name, figures[name], limits[name], "cycles")
            rows.append([name, f"{figures[name]:,}", f"at most {limits[name]:,}", status])
        limit_us = limits["gate_cycles"] * limits["period_ns"] / 1000.0
        rows.append([f"gate period at {limits['period_ns'] * 1000:g} ps", f"{period_us:.3f} us",
                     f"at most {limit_us:.3f} us", "-"])
        status = judge(items, f"frame of {FRAME_GATES} gates", round(frame_ms, 3), FRAME_LIMIT_MS, "ms")
        rows.append([f"frame of {FRAME_GATES:,} gates", f"{frame_ms:.2f} ms", f"at most {FRAME_LIMIT_MS:g} ms", status])
        status = "met" if figures["verdict"] == "BENCH PASS" else "missed"
        items.append({"item": "bench verdict", "value": figures["verdict"], "limit": "BENCH PASS", "unit": "",
                      "status": status})
        rows.append(["bench verdict", figures["verdict"], "BENCH PASS", status])
        lines.append(f"Bench figures from {arguments.bench}")
        lines += table(["figure", "value", "limit", "status"], rows)
        lines.append("")
    except CannotRun as error:
        errors.append(str(error))

    # VERDICT
    missed = [item["item"] for item in items if item["status"] == "missed"]
    for error in errors:
        lines.append(f"could not run: {error}")
    if errors:
        verdict, code = "could not run", COULD_NOT_RUN
    elif missed:
        verdict, code = "missed", MISSED
    else:
        verdict, code = "met", MET
    summary = {"could not run": f"metrics: could not run, {len(errors)} input(s) missing or unreadable",
               "missed": f"metrics: {len(missed)} limit(s) missed: {', '.join(missed)}",
               "met": f"metrics: all {len(items)} limits met"}[verdict]
    lines.append(summary)
    report.update(items=items, errors=errors, verdict=verdict)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    out.mkdir(parents=True, exist_ok=True)
    (out / "metrics.txt").write_text(text)
    (out / "metrics.json").write_text(json.dumps(report, indent=1) + "\n")
    return code


if __name__ == "__main__":
    sys.exit(main())
