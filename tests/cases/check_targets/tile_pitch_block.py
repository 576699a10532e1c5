import os
import sys

import odb

# Writes a top database of eight tam_tile blocks in one column on a 100 um pitch, each origin
# snapped to the 0.192 um tile grid as the floorplan does, with tile OFFSET_TILE moved a further
# OFFSET_UM up (argument 2, in um; 0 leaves the column as the floorplan would place it).
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
tech = database.getTech()
dbu = tech.getDbUnitsPerMicron()
library = odb.dbLib.create(database, "tiles", tech, ",")
master = odb.dbMaster.create(library, "tam_tile")
master.setWidth(round(68.688 * dbu))
master.setHeight(round(96.120 * dbu))
master.setType("BLOCK")
master.setFrozen()
chip = odb.dbChip.create(database, tech)
block = odb.dbBlock.create(chip, "tile_pitch_block")
block.setDieArea(odb.Rect(0, 0, round(110 * dbu), round(950 * dbu)))
block.setCoreArea(odb.Rect(round(1 * dbu), round(1 * dbu), round(109 * dbu), round(949 * dbu)))
offset_tile = 5
offset_um = float(sys.argv[2])
for tower in range(8):
    y = round((144.3 + tower * 100.0 + 1.94) / 0.192) * 0.192
    if tower == offset_tile:
        y += offset_um
    instance = odb.dbInst.create(block, master, f"u_tile_{tower}")
    instance.setLocation(round(1.0 * dbu), round(y * dbu))
    instance.setPlacementStatus("FIRM")
odb.write_db(database, sys.argv[1])
