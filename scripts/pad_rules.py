#!/usr/bin/env python3
"""Runs the flow's KLayout rule deck on two supply vias of a level, each drawn alone.

Reads the two vias' rule parameters (CUTSIZE, CUTSPACING, ENCLOSURE, ROWCOL) from the VIAS section
of a DEF, draws each as its M4 pad, its V4 cuts and an M5 strap as wide as the cuts and 2 um long,
with no memory under it, 10 um from the other, and runs the deck on that GDS. Prints every marker
by via and rule. The stock via must show M4.W.3 (the deck sees the fault that it is run for) and
the new via must show no marker at all.

usage: pad_rules.py DEF STOCK_VIA NEW_VIA WORK_DIR
exit status: 0 as above, 1 otherwise, 2 could not run
"""
import os
import re
import subprocess
import sys

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    print("pad_rules: the klayout module is missing")
    sys.exit(2)

DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
LAYERS = {"M4": (40, 0), "V4": (45, 0), "M5": (50, 0)}
STRAP = 1000  # nm above and below the via's centre


class Unparsed(Exception):
    pass


def via_rule(def_path, name):
    text = open(def_path).read()
    found = re.search(r"^\s*-\s+" + re.escape(name) + r"\s+(.*?);", text, re.M | re.S)
    if not found:
        raise Unparsed(f"no via {name} in {def_path}")
    body = found.group(1)
    values = {}
    for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
        item = re.search(r"\+\s*" + key + r"((?:\s+-?\d+){" + str(count) + "})", body)
        if not item:
            raise Unparsed(f"via {name}: no {key}")
        values[key] = [int(value) for value in item.group(1).split()]
    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
    if not layers or layers.groups() != ("M4", "V4", "M5"):
        raise Unparsed(f"via {name}: not an M4-V4-M5 via")
    return values


def draw(cell, layout, rule, cx):
    """The via centred at (cx, 0), in nm (the layout's unit is 1 nm)."""
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    rows, cols = rule["ROWCOL"]
    width = cols * cut_x + (cols - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = cx - width // 2, -height // 2
    m4, v4, m5 = (layout.layer(*LAYERS[name]) for name in ("M4", "V4", "M5"))
    cell.shapes(m4).insert(db.Box(left - bottom_x, low - bottom_y, left + width + bottom_x, low + height + bottom_y))
    for row in range(rows):
        for col in range(cols):
            x = left + col * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            cell.shapes(v4).insert(db.Box(x, y, x + cut_x, y + cut_y))
    cell.shapes(m5).insert(db.Box(left - top_x, -STRAP, left + width + top_x, STRAP))
    return (left - bottom_x) / 1000.0, (left + width + bottom_x) / 1000.0


def main(argv):
    if len(argv) != 5:
        print(__doc__)
        return 2
    def_path, stock, new, work = argv[1:]
    if not os.path.isfile(DECK):
        print("pad_rules: no rule deck at", DECK)
        return 2
    os.makedirs(work, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("PADS")
    spans = {}
    for index, name in enumerate((stock, new)):
        spans[name] = draw(top, layout, via_rule(def_path, name), index * 10000)
    gds = os.path.join(work, "pads.gds")
    report = os.path.join(work, "pads.lyrdb")
    layout.write(gds)
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(work, "deck.log"), "w") as log:
        result = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    if result.returncode != 0 or not os.path.isfile(report):
        print(f"pad_rules: the deck did not finish (exit {result.returncode}), see {work}/deck.log")
        return 2
    database = rdb.ReportDatabase("")
    database.load(report)
    markers = {stock: [], new: []}
    categories = 0
    for category in database.each_category():
        categories += 1
    if categories == 0:
        print("pad_rules: the report has no rule categories")
        return 2
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            else:
                raise Unparsed(f"a {rule} marker without a place: {value}")
            centre = box.center().x
            owner = stock if centre < 5.0 else new
            markers[owner].append((rule, str(value)))
    print(f"pad_rules: the deck ran {categories} rules on {gds}")
    for name in (stock, new):
        left, right = spans[name]
        found = markers[name]
        print(f"{name} (M4 pad from x = {left:.3f} to {right:.3f} um): {len(found)} markers")
        for rule, value in found:
            print(f"  {rule} {value}")
    stock_rules = {rule for rule, _ in markers[stock]}
    if "M4.W.3" not in stock_rules:
        print("pad_rules: the stock via shows no M4.W.3 marker")
        return 1
    if markers[new]:
        print("pad_rules: the new via breaks the deck")
        return 1
    print("pad_rules: the stock via breaks M4.W.3, the new via breaks no rule")
    return 0


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except (OSError, Unparsed, subprocess.TimeoutExpired) as error:
        print("pad_rules: could not run:", error)
        status = 2
    sys.exit(status)
