#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = Path(__file__).resolve().parent / "census.tcl"

# LEVELS
# Each level's flow configuration, and the partitions' view folder that the
# top's configuration reads, as the Makefile and mk/eco.mk call them.
LEVELS = {
    "cdm_lane": ("cdm_lane", None),
    "cdm_cancel": ("cdm_cancel", None),
    "cdm_top": ("cdm_top", "views"),
    "cdm_lane_eco": ("cdm_lane", None),
    "cdm_top_eco": ("cdm_top", "eco/views"),
}
CORNERS = {"SS": ("SLOW_LIB_FILES", "slow"), "FF": ("FAST_LIB_FILES", "fast")}
CLOCKS = ("clk", "axi_clk")

POWER_FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw")
OTHER_FIGURES = ("utilisation_pct", "ir_drop_pct", "placed_cells")
SLACK_CORNERS = ("SS", "TT", "FF")

# ORIGINS
ORIGINS = ("synthesis", "synthesis (ECO logic)", "hold repair", "setup and slew repair", "port buffers",
           "ECO boundary buffers", "clock tree", "tie cells")
HOLD = re.compile(r"(eco_)?hold\d+$")
REPAIR = re.compile(r"(eco_)?(place|wire|load_slew|max_cap|fanout|rebuffer|split|clone|gain)\d+$")
PORT = re.compile(r"(input|output)\d+$|scan_out_\d+_buffer$")
# The ECO joins its new logic to frozen nets through these: a buffer on each
# frozen register output or read-data net that the logic reads, a buffer at
# the start of its part of the scan chain, and a buffer or inverter on the
# scan-enable and reset trees (eco/splice.tcl, eco/place.tcl).
BOUNDARY = re.compile(r"eco_\w+_(buffer|tap)$")
CLOCK_NAME = re.compile(r"clkbuf_|clkload\d+$|delaybuf_|axi_clk_balance_|eco_clkbuf_")
ECO_LOGIC = re.compile(r"eco__\d+_$")
ECO_MODULES = ("u_config/u_gain_table/", "u_power/u_gain_scale/")
SYNTHESIZED = re.compile(r"_\d+_$")
CLOCK_FAMILIES = (("axi_clk_balance_*", re.compile(r"axi_clk_balance_")), ("delaybuf_*", re.compile(r"delaybuf_")),
                  ("clkload*", re.compile(r"clkload\d+$")), ("eco_clkbuf_*", re.compile(r"eco_clkbuf_")),
                  ("clkbuf_*", re.compile(r"clkbuf_")))

CHAIN_CLASSES = ("scan link, same leaf net", "scan link, same clock gate, different leaf", "scan link, different clock gate",
                 "scan path from a port or other cell", "scan link shared with logic", "register D input",
                 "macro or partition pin", "output port", "other logic")
LINK_CLASSES = CHAIN_CLASSES[:3]


class CannotRun(Exception):
    pass


def fail(message):
    print(f"census: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
# The level's sign-off configuration names its files relative to the
# checkout, with the build under build/.
def build_path(build, root, text):
    if text.startswith("build/"):
        return build / text[len("build/"):]
    return root / text


def level_inputs(level, build, root, flow_home):
    config_path = root / "signoff" / f"{level}.toml"
    if not config_path.is_file():
        raise CannotRun(f"{level}: no sign-off configuration {config_path}")
    config = tomllib.loads(config_path.read_text())
    if "odb" not in config.get("files", {}):
        raise CannotRun(f"{level}: {config_path} names no odb in [files]")
    odb = build_path(build, root, config["files"]["odb"])
    if not odb.is_file():
        raise CannotRun(f"{level}: no database {odb}")
    signoff = build / "signoff" / level
    spef = {corner: signoff / "parasitics" / f"{corner}.spef" for corner in CORNERS}
    for path in spef.values():
        if not path.is_file():
            raise CannotRun(f"{level}: no parasitics {path}")
    report = signoff / "report.json"
    if not report.is_file():
        raise CannotRun(f"{level}: no sign-off report {report}")
    instances = signoff / "power" / "instances.tsv"
    if not instances.is_file():
        raise CannotRun(f"{level}: no instance power {instances}")
    modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    if "func" not in modes or len(modes["func"]) != 1:
        raise CannotRun(f"{level}: {config_path} names no single func SDC")
    sdc = root / modes["func"][0]
    if not sdc.is_file():
        raise CannotRun(f"{level}: no SDC {sdc}")

    figures = json.loads(report.read_text())
    if figures.get("name") != level:
        raise CannotRun(f"{report} is the report of {figures.get('name')}, not {level}")
    figures = figures.get("figures", {})
    needed = list(POWER_FIGURES + OTHER_FIGURES)
    needed += [f"{side}_slack_{mode}_{corner}_ns" for mode in modes for side in ("setup", "hold")
               for corner in SLACK_CORNERS]
    for name in needed:
        if not isinstance(figures.get(name), (int, float)):
            raise CannotRun(f"{level}: {report} has no figure {name}")

    design, views = LEVELS[level]
    partitions = {macro["name"]: macro["lib"] for macro in config.get("macro", []) if "lib" in macro}
    libraries = flow_libraries(root, flow_home, design, build / views if views else None)
    for corner, (_, role) in CORNERS.items():
        kept = [path for path in libraries[corner]
                if not any(Path(path).name.startswith(f"{name}_") for name in partitions)]
        for name, views_of in partitions.items():
            path = build_path(build, root, views_of[role])
            if not path.is_file():
                raise CannotRun(f"{level}: no {role} view {path} of {name}")
            kept.append(str(path))
        libraries[corner] = kept

    return {"level": level, "odb": odb, "spef": spef, "sdc": sdc, "report": report, "figures": figures,
            "instances": instances, "modes": list(modes), "libraries": libraries, "partitions": list(partitions),
            "signoff": signoff}


def quiet_environment():
    return {key: value for key, value in os.environ.items()
            if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}


def flow_libraries(root, flow_home, design, views):
    command = ["make", "-s", "--no-print-directory", "-f", f"{flow_home}/Makefile", f"FLOW_HOME={flow_home}",
               f"DESIGN_CONFIG={root}/flow/{design}/config.mk"]
    if views:
        command.append(f"VIEWS={views}")
    command += [f"print-{variable}" for variable, _ in CORNERS.values()]
    result = subprocess.run(command, capture_output=True, text=True, env=quiet_environment(), cwd=root)
    if result.returncode != 0:
        raise CannotRun(f"{design}: the flow cannot print its Liberty lists (exit {result.returncode})")
    found = {}
    for corner, (variable, _) in CORNERS.items():
        match = re.search(rf"^{variable}: (.*)$", result.stdout, re.M)
        if not match or not match.group(1).split():
            raise CannotRun(f"{design}: the flow printed no {variable}")
        found[corner] = match.group(1).split()
        for path in found[corner]:
            if not Path(path).is_file():
                raise CannotRun(f"{design}: no Liberty file {path}")
    return found


# OPENROAD SESSIONS
def run_session(inputs, corner, work, openroad, threads, timeout):
    level = inputs["level"]
    out = work / f"{level}.{corner}.tsv"
    log = work / f"{level}.{corner}.log"
    out.unlink(missing_ok=True)
    environment = quiet_environment()
    environment.update({
        "CENSUS_LIBS": " ".join(inputs["libraries"][corner]),
        "CENSUS_ODB": str(inputs["odb"]),
        "CENSUS_SPEF": str(inputs["spef"][corner]),
        "CENSUS_SDC": str(inputs["sdc"]),
        "CENSUS_ROOT": str(ROOT),
        "CENSUS_OUT": str(out),
        "CENSUS_NETLIST": "1" if corner == "SS" else "0",
    })
    try:
        with open(log, "w") as file:
            result = subprocess.run([openroad, "-exit", "-no_splash", "-no_init", "-threads", str(threads), str(TCL)],
                                    stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=timeout,
                                    cwd=work)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{level} {corner}: openroad timed out after {timeout} s ({log})")
    except OSError as error:
        raise CannotRun(f"{level} {corner}: cannot start {openroad}: {error.strerror}")
    lines = log.read_text(errors="replace").splitlines()
    if result.returncode != 0 or not out.is_file():
        reason = next((line for line in reversed(lines) if line.startswith(("census:", "Error"))), "")
        raise CannotRun(f"{level} {corner}: openroad failed (exit {result.returncode}, {log}) {reason}".strip())
    records = [line.split("\t") for line in out.read_text().splitlines()]
    if not records or records[-1] != ["end"]:
        raise CannotRun(f"{level} {corner}: {out} ends early")
    return records


# NETLIST
class Netlist:
    def __init__(self, records):
        self.masters = {}
        self.insts = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.clock_nets = set()
        self.ports = {}
        for record in records:
            kind = record[0]
            if kind == "master":
                name, kind_of, block, area, function = record[1:6]
                clock_pins = record[6].split() if len(record) > 6 else []
                self.masters[name] = {"type": kind_of, "block": block == "1", "area": float(area),
                                      "function": function, "clock_pins": clock_pins}
            elif kind == "inst":
                name, path, master, register = record[1:5]
                leaf = name[len(path) + 1:] if path and name.startswith(path + "/") else name
                self.insts[name] = {"leaf": leaf, "master": master, "register": register == "1"}
            elif kind == "pin":
                inst, pin, direction, net, clock = record[1:6]
                self.pins[inst][pin] = (direction, net, clock == "1")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            elif kind == "clock_net":
                self.clock_nets.add(record[1])
            elif kind == "port":
                name, direction, net = record[1:4]
                self.ports[name] = (direction, net)
                if direction == "INPUT":
                    self.driver[net] = ("", name)
                else:
                    self.loads[net].append(("", name))
        if not self.insts:
            raise CannotRun("the netlist dump holds no instance")

    def master(self, inst):
        return self.masters[self.insts[inst]["master"]]

    def function(self, inst):
        return self.master(inst)["function"]

    def inputs(self, inst):
        return [(pin, net) for pin, (direction, net, _) in self.pins[inst].items() if direction == "INPUT"]

    def outputs(self, inst):
        return [(pin, net) for pin, (direction, net, _) in self.pins[inst].items() if direction == "OUTPUT"]

    def input_net(self, inst):
        inputs = self.inputs(inst)
        return inputs[0][1] if inputs else None

    def is_scan_flop(self, inst):
        return self.insts[inst]["register"] and "SI" in self.pins[inst]

    def clock_net(self, inst):
        for pin, (direction, net, clock) in self.pins[inst].items():
            if clock and direction == "INPUT":
                return net
        return None


def is_physical(master):
    return (master["type"] in ("CORE_SPACER", "CORE_WELLTAP") or master["type"].startswith("ENDCAP")
            or master["type"] == "CORE_ANTENNACELL" or re.match(r"(DECAP|FILLER|TAPCELL)", master["name"] or ""))


def classify(netlist):
    origin = {}
    flagged = Counter()
    for name, inst in netlist.insts.items():
        master = dict(netlist.masters[inst["master"]], name=inst["master"])
        leaf = inst["leaf"]
        function = master["function"]
        if is_physical(master):
            kind = "physical"
        elif master["block"]:
            kind = "macros and partitions"
        elif re.match(r"TIE(HI|LO)", inst["master"]):
            kind = "tie cells"
        elif HOLD.match(leaf):
            kind = "hold repair"
        elif REPAIR.match(leaf):
            kind = "setup and slew repair"
        elif PORT.match(leaf):
            kind = "port buffers"
        elif BOUNDARY.match(leaf):
            kind = "ECO boundary buffers"
        elif CLOCK_NAME.match(leaf) or function in ("buffer", "inverter") and drives_clock(netlist, name):
            kind = "clock tree"
        elif ECO_LOGIC.match(leaf) or name.startswith(ECO_MODULES) or leaf.startswith("eco_"):
            kind = "synthesis (ECO logic)"
        else:
            kind = "synthesis"
        rtl_name = inst["register"] or function == "clock_gate"
        known = SYNTHESIZED.match(leaf) or ECO_LOGIC.match(leaf) or "$_" in leaf or rtl_name
        if kind.startswith("synthesis") and not known:
            flagged[re.sub(r"\d+", "N", leaf)] += 1
        origin[name] = kind
    return origin, flagged


def drives_clock(netlist, inst):
    for _, net in netlist.outputs(inst):
        if net in netlist.clock_nets:
            return True
        loads = netlist.loads.get(net, [])
        if loads and all(load and netlist.pins[load][pin][2] for load, pin in loads):
            return True
    return False


def origin_table(netlist, origin):
    rows = {kind: {"cells": 0, "area_um2": 0.0} for kind in ORIGINS + ("macros and partitions", "physical")}
    for name, kind in origin.items():
        rows[kind]["cells"] += 1
        rows[kind]["area_um2"] += netlist.master(name)["area"]
    rows["total"] = {"cells": sum(rows[kind]["cells"] for kind in ORIGINS),
                     "area_um2": sum(rows[kind]["area_um2"] for kind in ORIGINS)}
    return rows


# CLOCK STRUCTURE
# The gate of a register is the first clock gate above its clock pin, through
# buffers and inverters, or else the root that the walk ends at.
def clock_gate_of(netlist, net, memo):
    walked = []
    while net not in memo:
        walked.append(net)
        inst, pin = netlist.driver.get(net, (None, None))
        if inst is None:
            found = ("undriven", net)
            break
        if inst == "":
            found = ("port", pin)
            break
        function = netlist.function(inst)
        if function == "clock_gate":
            found = ("gate", inst)
            break
        if function not in ("buffer", "inverter"):
            found = ("cell", inst)
            break
        net = netlist.input_net(inst)
    else:
        found = memo[net]
    for one in walked:
        memo[one] = found
    return found


# The clock of a tree cell is the port that its input traces back to,
# through buffers, inverters and clock gates.
def clock_root(netlist, inst, memo):
    if netlist.function(inst) == "clock_gate":
        net = netlist.clock_net(inst)
    else:
        net = netlist.input_net(inst)
    walked = []
    while net is not None and net not in memo:
        walked.append(net)
        driver, pin = netlist.driver.get(net, (None, None))
        if driver is None:
            found = "undriven"
            break
        if driver == "":
            found = pin
            break
        function = netlist.function(driver)
        if function == "clock_gate":
            net = netlist.clock_net(driver)
        elif function in ("buffer", "inverter"):
            net = netlist.input_net(driver)
        else:
            found = "other"
            break
    else:
        found = memo[net] if net is not None else "undriven"
    for one in walked:
        memo[one] = found
    return found


def clock_tree_table(netlist, origin):
    memo = {}
    masters = defaultdict(Counter)
    families = defaultdict(Counter)
    for name, kind in origin.items():
        if kind != "clock tree":
            continue
        clock = clock_root(netlist, name, memo)
        masters[netlist.insts[name]["master"]][clock] += 1
        leaf = netlist.insts[name]["leaf"]
        family = next((label for label, pattern in CLOCK_FAMILIES if pattern.match(leaf)), "by its net")
        families[family][clock] += 1
    return {"masters": {master: dict(counts) for master, counts in sorted(masters.items())},
            "families": {family: dict(counts) for family, counts in families.items()}}


# HOLD CHAINS
# A chain starts at a hold buffer whose input comes from anything else and
# takes in every hold buffer behind it. Its ends are the other pins and the
# ports on the nets that its buffers drive.
def hold_chains(netlist, origin):
    hold = {name for name, kind in origin.items() if kind == "hold repair"}
    gates = {}
    rows = {kind: {"chains": 0, "buffers": 0} for kind in CHAIN_CLASSES}
    counted = 0
    for head in sorted(hold):
        source = netlist.driver.get(netlist.input_net(head), (None, None))
        if source[0] in hold:
            continue
        buffers = 0
        ends = []
        waiting = [head]
        while waiting:
            inst = waiting.pop()
            buffers += 1
            for _, net in netlist.outputs(inst):
                for load, pin in netlist.loads.get(net, []):
                    if load in hold:
                        waiting.append(load)
                    else:
                        ends.append((load, pin))
        kind = chain_class(netlist, source, ends, gates)
        rows[kind]["chains"] += 1
        rows[kind]["buffers"] += buffers
        counted += buffers
    if counted != len(hold):
        raise CannotRun(f"hold chains hold {counted} of {len(hold)} hold buffers")
    rows["total"] = {"chains": sum(row["chains"] for row in rows.values()), "buffers": counted}
    return rows


def register_output(netlist, source):
    inst, pin = source
    return bool(inst) and netlist.is_scan_flop(inst) and pin in ("QN", "Q")


def link_class(netlist, source_inst, sink_inst, gates):
    source_net = netlist.clock_net(source_inst)
    sink_net = netlist.clock_net(sink_inst)
    if source_net == sink_net:
        return CHAIN_CLASSES[0]
    if clock_gate_of(netlist, source_net, gates) == clock_gate_of(netlist, sink_net, gates):
        return CHAIN_CLASSES[1]
    return CHAIN_CLASSES[2]


def chain_class(netlist, source, ends, gates):
    scan_ends = [(inst, pin) for inst, pin in ends if inst and pin == "SI" and netlist.is_scan_flop(inst)]
    if ends and len(scan_ends) == len(ends):
        if not register_output(netlist, source):
            return CHAIN_CLASSES[3]
        classes = [link_class(netlist, source[0], inst, gates) for inst, _ in scan_ends]
        return max(classes, key=CHAIN_CLASSES.index)
    if scan_ends:
        return CHAIN_CLASSES[4]
    if any(inst and netlist.master(inst)["block"] for inst, _ in ends):
        return CHAIN_CLASSES[6]
    if any(not inst for inst, _ in ends):
        return CHAIN_CLASSES[7]
    if ends and all(netlist.insts[inst]["register"] and pin == "D" for inst, pin in ends):
        return CHAIN_CLASSES[5]
    return CHAIN_CLASSES[8]


# Every scan input, traced back through hold buffers alone.
def scan_links(netlist, origin):
    gates = {}
    rows = {kind: {"links": 0, "buffered": 0} for kind in LINK_CLASSES}
    otherwise = Counter()
    for inst in sorted(netlist.insts):
        if not netlist.is_scan_flop(inst):
            continue
        net = netlist.pins[inst]["SI"][1]
        buffered = False
        while True:
            source = netlist.driver.get(net, (None, None))
            if source[0] and origin.get(source[0]) == "hold repair":
                buffered = True
                net = netlist.input_net(source[0])
                continue
            break
        if register_output(netlist, source):
            kind = link_class(netlist, source[0], inst, gates)
            rows[kind]["links"] += 1
            rows[kind]["buffered"] += buffered
        elif source[0] is None:
            otherwise["undriven"] += 1
        elif source[0] == "":
            otherwise[f"port {source[1]}"] += 1
        else:
            otherwise[origin[source[0]]] += 1
    rows["total"] = {"links": sum(row["links"] for row in rows.values()),
                     "buffered": sum(row["buffered"] for row in rows.values())}
    return rows, dict(otherwise)


# CLOCK ARRIVAL
def clock_order(clock):
    return (CLOCKS.index(clock) if clock in CLOCKS else len(CLOCKS), clock)


def arrival_table(records, netlist, partitions):
    sinks = defaultdict(lambda: defaultdict(list))
    skews = {}
    derates = []
    parasitics = None
    unclocked = 0
    for record in records:
        if record[0] == "sink":
            clock, pin, master, late = record[1], record[2], record[3], float(record[4])
            if master in partitions:
                row = "partition pins"
            elif netlist.masters.get(master, {}).get("block"):
                row = "memories"
            else:
                row = "top registers" if partitions else "registers"
            sinks[clock][row].append(late)
            if row != "partition pins":
                sinks[clock]["registers and memories"].append(late)
        elif record[0] == "skew":
            skews[record[1]] = float(record[2])
        elif record[0] == "derate":
            derates.append(record[1])
        elif record[0] == "parasitics":
            parasitics = (int(record[1]), int(record[2]))
        elif record[0] == "unclocked":
            unclocked = int(record[1])
    table = {}
    for clock, rows in sorted(sinks.items(), key=lambda item: clock_order(item[0])):
        table[clock] = {}
        for row in ("top registers", "registers", "memories", "registers and memories", "partition pins"):
            if row not in rows:
                continue
            values = rows[row]
            table[clock][row] = {"sinks": len(values), "mean_ps": sum(values) / len(values),
                                 "min_ps": min(values), "max_ps": max(values), "skew_ps": max(values) - min(values)}
        if clock not in skews:
            raise CannotRun(f"no report_clock_skew figure for {clock}")
        table[clock]["report_clock_skew_ps"] = skews[clock]
    if parasitics is None:
        raise CannotRun("the session reported no parasitic annotation")
    return table, derates, parasitics, unclocked


# The derates as write_sdc gives them back, grouped by value.
DERATE = re.compile(r"set_timing_derate(?: -(cell_delay|net_delay))? -(early|late) ([0-9.]+)"
                    r"(?: \[get_lib_cells \{([^/}]+)/[^}]*\}\])?$")


def derate_text(lines):
    found = defaultdict(dict)
    for line in lines:
        match = DERATE.match(line)
        if not match:
            raise CannotRun(f"cannot read the derate '{line}'")
        scope, side, value, cell = match.groups()
        found[(scope, cell)][side] = float(value)
    grouped = defaultdict(list)
    for (scope, cell), sides in found.items():
        grouped[(sides.get("early", 1.0), sides.get("late", 1.0), scope, cell is None)].append(cell)
    parts = []
    for (early, late, scope, whole), cells in grouped.items():
        where = scope.replace("_", " ") + "s" if scope else "every delay"
        if not whole:
            where += " of " + ", ".join(cells)
        parts.append(f"{early:.2f} early and {late:.2f} late on {where}")
    return "; ".join(parts) or "none"


# POWER
def instance_power(path, origin):
    by_origin = Counter()
    unknown = []
    total = 0.0
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise CannotRun(f"{path}: unexpected header")
        column = header.index("total_w")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            watts = float(fields[column])
            total += watts
            kind = origin.get(fields[0])
            if kind is None:
                unknown.append(fields[0])
                continue
            by_origin[kind] += watts * 1e3
    if unknown:
        raise CannotRun(f"{path} names {len(unknown)} instances that the database does not hold, {unknown[0]} first")
    return {kind: by_origin[kind] for kind in ORIGINS + ("macros and partitions", "physical")}, total * 1e3


# ONE LEVEL
def census_level(inputs, sessions):
    netlist = Netlist(sessions["SS"])
    origin, flagged = classify(netlist)
    cells = origin_table(netlist, origin)
    hold_named = sum(1 for name, kind in origin.items() if kind == "hold repair" and name == netlist.insts[name]["leaf"])
    chains = hold_chains(netlist, origin)
    links, otherwise = scan_links(netlist, origin)
    tree = clock_tree_table(netlist, origin)
    arrival = {}
    derates = parasitics = None
    for corner in CORNERS:
        arrival[corner], derates, parasitics, unclocked = arrival_table(sessions[corner], netlist,
                                                                        inputs["partitions"])
    power, power_total = instance_power(inputs["instances"], origin)
    figures = inputs["figures"]
    slack = {f"{side}_{mode}_{corner}": figures[f"{side}_slack_{mode}_{corner}_ns"] * 1e3
             for mode in inputs["modes"] for side in ("setup", "hold") for corner in SLACK_CORNERS}
    return {
        "level": inputs["level"],
        "database": str(inputs["odb"]),
        "signoff": str(inputs["signoff"]),
        "sdc": str(inputs["sdc"]),
        "cells": cells,
        "hold_named_at_top": hold_named,
        "unclassified": dict(flagged),
        "hold_chains": chains,
        "scan_links": links,
        "scan_inputs_otherwise": otherwise,
        "clock_tree": tree,
        "arrival": arrival,
        "derates": derate_text(derates),
        "unannotated_drivers": parasitics[0],
        "connected_nets": parasitics[1],
        "unclocked_sinks": unclocked,
        "power": {name: figures[name] for name in POWER_FIGURES},
        "instance_power_mw": power,
        "instance_power_total_mw": power_total,
        "placed_cells": figures["placed_cells"],
        "utilisation_pct": figures["utilisation_pct"],
        "ir_drop_pct": figures["ir_drop_pct"],
        "slack_ps": slack,
    }


# SUMMARY FIGURES
# The rows of the summary and of --compare, each read from a level's result.
def arrival_figure(clock, corner, field):
    def read(result):
        rows = result["arrival"][corner].get(clock)
        if rows is None:
            return None
        if field == "report_clock_skew_ps":
            return rows[field]
        row = rows.get("top registers") or rows.get("registers")
        return row[field] if row else None
    return read


def summary_rows():
    rows = [("cells (standard cells)", lambda r: r["cells"]["total"]["cells"], "count"),
            ("cell area, um2", lambda r: r["cells"]["total"]["area_um2"], "area")]
    for kind in ORIGINS:
        rows.append((f"  {kind}", lambda r, kind=kind: r["cells"][kind]["cells"], "count"))
    rows += [("hold buffers, % of cells", lambda r: 100.0 * r["cells"]["hold repair"]["cells"] / r["cells"]["total"]["cells"], "percent"),
             ("hold buffers named at the top module", lambda r: r["hold_named_at_top"], "count"),
             ("macros and partitions", lambda r: r["cells"]["macros and partitions"]["cells"], "count"),
             ("physical cells", lambda r: r["cells"]["physical"]["cells"], "count"),
             ("hold chains", lambda r: r["hold_chains"]["total"]["chains"], "count")]
    for kind in CHAIN_CLASSES:
        rows.append((f"  buffers: {kind}", lambda r, kind=kind: r["hold_chains"][kind]["buffers"], "count"))
    rows += [("scan links", lambda r: r["scan_links"]["total"]["links"], "count"),
             ("  of them buffered", lambda r: r["scan_links"]["total"]["buffered"], "count")]
    for clock in CLOCKS:
        rows.append((f"clock tree cells, {clock}",
                     lambda r, clock=clock: sum(counts.get(clock, 0) for counts in r["clock_tree"]["masters"].values()) or None,
                     "count"))
    for clock in CLOCKS:
        for corner in CORNERS:
            rows += [(f"{clock} {corner} mean arrival, ps", arrival_figure(clock, corner, "mean_ps"), "ps"),
                     (f"{clock} {corner} skew, ps", arrival_figure(clock, corner, "skew_ps"), "ps"),
                     (f"{clock} {corner} report_clock_skew, ps", arrival_figure(clock, corner, "report_clock_skew_ps"), "ps")]
    rows += [("power, mW", lambda r: r["power"]["power_mw"], "mw"),
             ("  clock, mW", lambda r: r["power"]["clock_power_mw"], "mw"),
             ("  sequential, mW", lambda r: r["power"]["sequential_power_mw"], "mw"),
             ("  combinational, mW", lambda r: r["power"]["combinational_power_mw"], "mw"),
             ("  macro, mW", lambda r: r["power"]["macro_power_mw"], "mw"),
             ("  leakage, mW", lambda r: r["power"]["leakage_power_mw"], "mw"),
             ("  hold buffers, mW", lambda r: r["instance_power_mw"]["hold repair"], "mw"),
             ("  clock tree cells, mW", lambda r: r["instance_power_mw"]["clock tree"], "mw"),
             ("  setup and slew repair, mW", lambda r: r["instance_power_mw"]["setup and slew repair"], "mw"),
             ("utilisation, %", lambda r: r["utilisation_pct"], "percent"),
             ("IR drop, %", lambda r: r["ir_drop_pct"], "percent3"),
             ("setup slack func SS, ps", lambda r: r["slack_ps"].get("setup_func_SS"), "ps"),
             ("setup slack shift SS, ps", lambda r: r["slack_ps"].get("setup_shift_SS"), "ps"),
             ("hold slack func FF, ps", lambda r: r["slack_ps"].get("hold_func_FF"), "ps"),
             ("hold slack shift FF, ps", lambda r: r["slack_ps"].get("hold_shift_FF"), "ps")]
    return rows


# TEXT
def number(value, style):
    if value is None:
        return "-"
    if style == "count":
        return f"{value:,.0f}"
    if style == "area":
        return f"{value:,.1f}"
    if style == "mw":
        return f"{value:,.3f}"
    if style == "percent3":
        return f"{value:.3f}"
    return f"{value:,.1f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                       for column, cell in enumerate(row)) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def level_text(result):
    lines = [f"{result['level']}", "=" * len(result["level"]),
             f"database {result['database']}", f"sign-off {result['signoff']}", f"SDC {result['sdc']}", ""]

    cells = result["cells"]
    power = result["instance_power_mw"]
    rows = [[kind, number(cells[kind]["cells"], "count"), number(cells[kind]["area_um2"], "area"),
             number(power[kind], "mw")] for kind in ORIGINS]
    rows.append(["total", number(cells["total"]["cells"], "count"), number(cells["total"]["area_um2"], "area"),
                 number(sum(power[kind] for kind in ORIGINS), "mw")])
    for kind in ("macros and partitions", "physical"):
        rows.append([kind, number(cells[kind]["cells"], "count"), number(cells[kind]["area_um2"], "area"),
                     number(power[kind], "mw")])
    lines += table(["cells by origin", "cells", "area um2", "power mW"], rows)
    lines.append(f"sign-off placed_cells {result['placed_cells']:,.0f}; hold buffers named at the top module "
                 f"(no module path) {result['hold_named_at_top']:,}")
    if cells["ECO boundary buffers"]["cells"]:
        lines.append("ECO boundary buffers are the eco_*_buffer and eco_*_tap cells that join the new logic to frozen "
                     "nets: register outputs and read data, the scan chain, and the scan-enable and reset trees.")
    if result["unclassified"]:
        lines.append("leaf names counted as synthesis that match no known pattern:")
        lines += [f"  {pattern} ({count})" for pattern, count in sorted(result["unclassified"].items())]
    else:
        lines.append("every leaf name counted as synthesis is a synthesized or RTL name")
    lines.append("")

    chains = result["hold_chains"]
    rows = [[kind, number(chains[kind]["chains"], "count"), number(chains[kind]["buffers"], "count")]
            for kind in CHAIN_CLASSES + ("total",)]
    lines += table(["hold buffers by what they serve", "chains", "buffers"], rows)
    lines.append("")
    links = result["scan_links"]
    rows = [[kind, number(links[kind]["links"], "count"), number(links[kind]["buffered"], "count")]
            for kind in LINK_CLASSES + ("total",)]
    lines += table(["scan links (SI from a register QN)", "links", "buffered"], rows)
    if result["scan_inputs_otherwise"]:
        lines.append("scan inputs fed otherwise: " + ", ".join(
            f"{source} {count:,}" for source, count in sorted(result["scan_inputs_otherwise"].items())))
    lines.append("")

    tree = result["clock_tree"]
    clocks = sorted({clock for counts in tree["masters"].values() for clock in counts}, key=clock_order)
    rows = [[master] + [number(counts.get(clock), "count") for clock in clocks] for master, counts in tree["masters"].items()]
    rows.append(["total"] + [number(sum(counts.get(clock, 0) for counts in tree["masters"].values()), "count")
                             for clock in clocks])
    lines += table(["clock tree cells by master"] + clocks, rows)
    rows = [[family] + [number(counts.get(clock), "count") for clock in clocks]
            for family, counts in sorted(tree["families"].items())]
    lines += [""] + table(["clock tree cells by name"] + clocks, rows)
    lines.append("")

    rows = []
    for corner in CORNERS:
        for clock, entries in result["arrival"][corner].items():
            for row, values in entries.items():
                if row == "report_clock_skew_ps":
                    continue
                rows.append([f"{clock} {corner} {row}", number(values["sinks"], "count"), number(values["mean_ps"], "ps"),
                             number(values["min_ps"], "ps"), number(values["max_ps"], "ps"),
                             number(values["skew_ps"], "ps")])
            rows.append([f"{clock} {corner} report_clock_skew -setup", "", "", "", "",
                         number(entries["report_clock_skew_ps"], "ps")])
    lines += table(["clock arrival, late, rising edge", "sinks", "mean ps", "min ps", "max ps", "skew ps"], rows)
    lines.append("Arrivals are the late ones of the rising edge, propagated, with the SDC's derates alone: "
                 f"{result['derates']}.")
    lines.append("report_clock_skew takes the late launch and early capture arrival of each timed pair, clock gates "
                 "and partitions included, adds the setup uncertainty and removes the common path.")
    lines.append(f"parasitics: {result['unannotated_drivers']:,} of {result['connected_nets']:,} connected nets' "
                 f"drivers without parasitics; {result['unclocked_sinks']:,} register clock pins reached by no clock")
    lines.append("")

    rows = [[name, number(result["power"][name], "mw")] for name in POWER_FIGURES]
    rows.append(["instances.tsv total", number(result["instance_power_total_mw"], "mw")])
    lines += table(["power, sign-off report", "mW"], rows)
    extra = result["power"]["power_mw"] - result["instance_power_total_mw"]
    macro = result["instance_power_mw"]["macros and partitions"]
    lines.append(f"power_mw exceeds the instances' total by {extra:.3f} mW, and macro_power_mw the macros' "
                 f"{macro:.3f} mW on the instances by {result['power']['macro_power_mw'] - macro:.3f} mW.")
    lines.append("")

    slack = result["slack_ps"]
    modes = sorted({key.split("_")[1] for key in slack}, key=lambda mode: (mode != "func", mode))
    rows = [[f"{side} {mode}"] + [number(slack[f"{side}_{mode}_{corner}"], "ps") for corner in SLACK_CORNERS]
            for mode in modes for side in ("setup", "hold")]
    lines += table(["worst slack, ps"] + list(SLACK_CORNERS), rows)
    lines.append(f"utilisation {result['utilisation_pct']:.1f}%, static IR drop {result['ir_drop_pct']:.3f}%")
    return lines


def summary_text(results, title="summary"):
    names = [result["level"] for result in results]
    rows = [[label] + [number(read(result), style) for result in results] for label, read, style in summary_rows()]
    return [title, "=" * len(title)] + table([""] + names, rows)


def safe(read, result):
    try:
        return read(result)
    except (KeyError, TypeError, ZeroDivisionError):
        return None


def compare(old_path, new_path):
    try:
        old, new = (json.loads(Path(path).read_text()) for path in (old_path, new_path))
        old["levels"], new["levels"], old["build"], new["build"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the census files: {error}")
    lines = [f"before {old_path} ({old['build']})", f"after  {new_path} ({new['build']})", ""]
    for level in list(dict.fromkeys(list(old["levels"]) + list(new["levels"]))):
        before, after = old["levels"].get(level), new["levels"].get(level)
        rows = []
        for label, read, style in summary_rows():
            a = safe(read, before) if before else None
            b = safe(read, after) if after else None
            change = "-"
            if a is not None and b is not None:
                change = ("+" if b > a else "") + number(b - a, style)
            rows.append([label, number(a, style), number(b, style), change])
        lines += table([level, "before", "after", "change"], rows) + [""]
    print("\n".join(lines))


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Cells by origin, hold buffers, clock trees and power of each level.")
    parser.add_argument("--compare", nargs=2, metavar=("OLD", "NEW"), help="print two census.json files side by side")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--levels", default=" ".join(LEVELS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    if args.compare:
        for path in args.compare:
            if not Path(path).is_file():
                fail(f"no census file {path}")
        compare(*args.compare)
        return

    build = args.build.absolute()
    out = (args.out or build / "census" / "census.txt").absolute()
    levels = args.levels.split()
    for level in levels:
        if level not in LEVELS:
            fail(f"unknown level {level}; the levels are {' '.join(LEVELS)}")
    try:
        inputs = {level: level_inputs(level, build, ROOT, args.flow_home) for level in levels}
    except CannotRun as error:
        fail(str(error))

    work = out.parent / f"{out.stem}.work"
    work.mkdir(parents=True, exist_ok=True)
    sessions = defaultdict(dict)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, inputs[level], corner, work, args.openroad, args.threads, args.timeout):
                   (level, corner) for level in levels for corner in CORNERS}
        try:
            for future in concurrent.futures.as_completed(futures):
                level, corner = futures[future]
                sessions[level][corner] = future.result()
        except CannotRun as error:
            for other in futures:
                other.cancel()
            fail(str(error))

    results = []
    for level in levels:
        try:
            results.append(census_level(inputs[level], sessions[level]))
        except CannotRun as error:
            fail(f"{level}: {error}")

    lines = [f"census of {build}", ""]
    for result in results:
        lines += level_text(result) + [""]
    lines += summary_text(results)
    text = "\n".join(lines) + "\n"
    out.write_text(text)
    out.with_suffix(".json").write_text(json.dumps({"build": str(build), "levels": {r["level"]: r for r in results}},
                                                   indent=1) + "\n")
    print(text, end="")


if __name__ == "__main__":
    main()
