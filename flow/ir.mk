# IR MAPS
# Flat drop of every tile instance and the block at 1.25 times peak, from the final databases
# and the sign-off power reports. IR_TOP_POWER=from-tile stands in for the top's report with
# the tile's power per um2 of cell area, until the top has one.
IR_DIR ?= build/ir
IR_TILE_DB ?= build/tam_tile/final.odb
IR_TOP_DB ?= build/tam_top/final.odb
IR_TILE_POWER ?= build/signoff/tam_tile/power/instances.tsv
IR_TOP_POWER ?= build/signoff/tam_top/power/instances.tsv
IR_TOP_ARGS := $(if $(filter from-tile,$(IR_TOP_POWER)),--top-power-from-tile,--top-power $(IR_TOP_POWER))

.PHONY: ir-maps ir-maps-test

ir-maps:
	$(PYTHON_EXE) scripts/ir_maps.py --tile-db $(IR_TILE_DB) --top-db $(IR_TOP_DB) \
	  --tile-power $(IR_TILE_POWER) $(IR_TOP_ARGS) --sources signoff/tam_top.bumps.toml --out $(IR_DIR)

ir-maps-test:
	bash tests/cases/ir_maps/run.sh
