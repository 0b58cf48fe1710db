import json
import sys

import odb

odb_path, json_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
if odb.read_db(database, odb_path) is None or database.getChip() is None:
    sys.exit(f"read_level: {odb_path} holds no design")
block = database.getChip().getBlock()


def box(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


# Standard cells are summed by master, hard instances listed one by one
masters = {}
hard = []
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        unplaced += 1
    if master.isBlock():
        hard.append({"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
                     "orient": inst.getOrient(), "status": inst.getPlacementStatus()})
        continue
    entry = masters.setdefault(master.getName(), {"type": master.getType(), "count": 0,
                                                  "area": master.getWidth() * master.getHeight()})
    entry["count"] += 1

with open(json_path, "w") as out:
    json.dump({"design": block.getName(), "units": block.getDbUnitsPerMicron(),
               "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
               "unplaced": unplaced, "masters": masters, "hard": hard}, out)
