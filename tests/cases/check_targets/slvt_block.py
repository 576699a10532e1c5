import os
import sys

import odb

# Writes a database of two SLVT inverters and one RVT inverter (67% SLVT), placed in a small die.
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
for flavour in ("R", "SL"):
    odb.read_lef(database, os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
chip = odb.dbChip.create(database, database.getTech())
block = odb.dbBlock.create(chip, "slvt_block")
block.setDieArea(odb.Rect(0, 0, 20000, 20000))
block.setCoreArea(odb.Rect(1000, 1000, 19000, 19000))
for index, master in enumerate(("INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_R")):
    instance = odb.dbInst.create(block, database.findMaster(master), f"cell_{index}")
    instance.setLocation(1000 * index, 0)
    instance.setPlacementStatus("PLACED")
odb.write_db(database, sys.argv[1])
