SHELL := bash
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp
.DEFAULT_GOAL := tile

YOSYS := yosys
OPENROAD := openroad -no_init -exit
PYTHON_EXE ?= python3
STAMP := flow/common/stamp.sh
RUN := flow/common/run_stage.sh

COMMON_TCL := flow/common/platform.tcl flow/common/openroad.tcl
KIT := /opt/orfs/flow/platforms/asap7
KIT_LEF := $(KIT)/lef
LAYOUT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ------------------------------------------------------------------------------------------
# TOP
# The top's own flow and its targets. It comes ahead of the tile's rules, so that these
# rules make the tile's views that the top reads.
-include flow/top/top.mk
-include flow/ir.mk
# ------------------------------------------------------------------------------------------

# TILE
TILE := build/tam_tile
TILE_RTL := rtl/common/tam_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv \
  $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC ?= constraints/tam_tile.func.sdc
TILE_SHIFT_SDC ?= constraints/tam_tile.shift.sdc
TILE_VIEWS_SDC ?= constraints/tam_tile.views.sdc
TILE_ENV := TOP=tam_tile OUT_DIR=$(TILE) SDC=$(TILE_SDC) SHIFT_SDC=$(TILE_SHIFT_SDC)
TILE_SETTINGS := flow/tile/settings.tcl
COUNT_DEPTHS := 8 16 24

# The views come from the routed tile. VIEWS_FROM=place writes them from the placed
# database instead, with ideal clocks and estimated wires, for a quick start at the top.
VIEWS_FROM ?= final
ifeq ($(VIEWS_FROM),place)
VIEWS_INPUTS := $(TILE)/place.odb
VIEWS_ENV := VIEWS_DB=$(TILE)/place.odb SPEF= CLOCK_TREE=0
else
VIEWS_INPUTS := $(TILE)/final.odb $(TILE)/final.spef
VIEWS_ENV := VIEWS_DB=$(TILE)/final.odb SPEF=$(TILE)/final.spef CLOCK_TREE=1
endif
VIEWS := $(TILE)/views/tam_tile.lef $(foreach corner,ss tt ff,$(TILE)/views/tam_tile_$(corner).lib)

.PHONY: tile tile-synth tile-count tile-floorplan tile-pdn tile-scan tile-place tile-cts tile-route \
  tile-eco tile-final tile-gds tile-views tile-picture tile-handoff FORCE

tile: tile-place
tile-synth: $(TILE)/synth.v
tile-count: $(TILE)/count.txt
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-scan: $(TILE)/scan.odb
tile-place: $(TILE)/place.odb
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/route.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-views: $(VIEWS)
tile-picture: $(TILE)/tile_final.png
tile-handoff: $(TILE)/handoff/stamp

FORCE:

# Each stamp holds the hash of a stage's inputs and changes only with their content.
$(TILE)/stamps/synth: FORCE
	@$(STAMP) $@ $(TILE_RTL) flow/tile/synth.tcl flow/common/platform.tcl \
	  flow/common/clock_gate_cell.v flow/common/flop_map.v

$(TILE)/stamps/count: FORCE
	@$(STAMP) $@ -v "$(COUNT_DEPTHS)" $(TILE_RTL) flow/tile/count.sh flow/tile/synth.tcl \
	  flow/common/platform.tcl flow/common/clock_gate_cell.v flow/common/flop_map.v

$(TILE)/stamps/floorplan: $(TILE)/synth.v FORCE
	@$(STAMP) $@ $< $(TILE_SDC) flow/tile/floorplan.tcl $(TILE_SETTINGS) $(COMMON_TCL)

$(TILE)/stamps/pdn: $(TILE)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/tile/pdn.tcl $(TILE_SETTINGS) $(COMMON_TCL)

$(TILE)/stamps/scan: $(TILE)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/tile/scan.tcl flow/common/scan.tcl $(COMMON_TCL)

$(TILE)/stamps/place: $(TILE)/scan.odb FORCE
	@$(STAMP) $@ $< $(TILE_SDC) flow/tile/place.tcl flow/common/scan.tcl $(TILE_SETTINGS) \
	  flow/common/layout_image.py $(COMMON_TCL)

$(TILE)/stamps/cts: $(TILE)/place.odb FORCE
	@$(STAMP) $@ $< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/cts.tcl flow/common/scan.tcl $(TILE_SETTINGS) $(COMMON_TCL)

$(TILE)/stamps/route: $(TILE)/cts.odb FORCE
	@$(STAMP) $@ $< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/route.tcl $(TILE_SETTINGS) $(COMMON_TCL)

$(TILE)/stamps/eco: $(TILE)/route.odb FORCE
	@$(STAMP) $@ $< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/eco.tcl $(TILE_SETTINGS) $(COMMON_TCL)

$(TILE)/stamps/final: $(TILE)/eco.odb FORCE
	@$(STAMP) $@ $< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/final.tcl $(TILE_SETTINGS) $(COMMON_TCL)

$(TILE)/stamps/gds: $(TILE)/final.odb FORCE
	@$(STAMP) $@ $(TILE)/final.def flow/common/stream_gds.py

$(TILE)/stamps/views: $(VIEWS_INPUTS) FORCE
	@$(STAMP) $@ -v "$(VIEWS_FROM)" $(VIEWS_INPUTS) $(TILE_SDC) $(TILE_VIEWS_SDC) flow/tile/views.tcl \
	  $(COMMON_TCL)

# STAGES
$(TILE)/synth.v: $(TILE)/stamps/synth
	$(RUN) synth $(TILE)/logs/synth.log env $(TILE_ENV) RTL_FILES="$(TILE_RTL)" \
	  $(YOSYS) -c flow/tile/synth.tcl

$(TILE)/count.txt: $(TILE)/stamps/count
	$(RUN) count $(TILE)/logs/count.log flow/tile/count.sh $(TILE) $(COUNT_DEPTHS)

$(TILE)/floorplan.odb: $(TILE)/stamps/floorplan
	$(RUN) floorplan $(TILE)/logs/floorplan.log env $(TILE_ENV) $(OPENROAD) flow/tile/floorplan.tcl

$(TILE)/pdn.odb: $(TILE)/stamps/pdn
	$(RUN) pdn $(TILE)/logs/pdn.log env $(TILE_ENV) $(OPENROAD) flow/tile/pdn.tcl

$(TILE)/scan.odb: $(TILE)/stamps/scan
	$(RUN) scan $(TILE)/logs/scan.log env $(TILE_ENV) $(OPENROAD) flow/tile/scan.tcl

$(TILE)/place.odb: $(TILE)/stamps/place
	$(RUN) place $(TILE)/logs/place.log env $(TILE_ENV) $(OPENROAD) flow/tile/place.tcl
	$(PYTHON_EXE) flow/common/layout_image.py $(TILE)/place.def $(TILE)/tile_place.png 1000 \
	  $(LAYOUT_LEFS)

$(TILE)/cts.odb: $(TILE)/stamps/cts
	$(RUN) cts $(TILE)/logs/cts.log env $(TILE_ENV) $(OPENROAD) flow/tile/cts.tcl

$(TILE)/route.odb: $(TILE)/stamps/route
	$(RUN) route $(TILE)/logs/route.log env $(TILE_ENV) $(OPENROAD) flow/tile/route.tcl

$(TILE)/eco.odb: $(TILE)/stamps/eco
	$(RUN) eco $(TILE)/logs/eco.log env $(TILE_ENV) $(OPENROAD) flow/tile/eco.tcl

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef &: $(TILE)/stamps/final
	$(RUN) final $(TILE)/logs/final.log env $(TILE_ENV) $(OPENROAD) flow/tile/final.tcl

$(TILE)/final.gds: $(TILE)/stamps/gds
	$(RUN) gds $(TILE)/logs/gds.log $(PYTHON_EXE) flow/common/stream_gds.py $(TILE)/final.def $@ tam_tile \
	  $(KIT)/KLayout/asap7.lyt $(LAYOUT_LEFS) $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# HAND-OFF
# What chip integration receives: layout, abstract, timing per corner, netlist,
# parasitics and the constraints of both modes.
TILE_HANDOFF := $(TILE)/final.gds $(VIEWS) $(TILE)/final.v $(TILE)/final.spef $(TILE_SDC) $(TILE_SHIFT_SDC)
$(TILE)/handoff/stamp: $(TILE_HANDOFF)
	mkdir -p $(TILE)/handoff
	cp $(TILE_HANDOFF) $(TILE)/handoff/
	cd $(TILE)/handoff && sha256sum $(notdir $(TILE_HANDOFF)) > stamp

# The picture leaves out fill and decap, which would cover every gap.
$(TILE)/tile_final.png: $(TILE)/final.def flow/common/layout_image.py
	grep -v -E '^\s*-\s+\S+\s+(FILLER|DECAP)' $< > $(TILE)/final_cells.def
	$(PYTHON_EXE) flow/common/layout_image.py $(TILE)/final_cells.def $@ 1000 $(LAYOUT_LEFS)

# Each corner's timing model is written in a session of its own.
$(TILE)/views/tam_tile.lef $(TILE)/views/tam_tile_ss.lib &: $(TILE)/stamps/views
	$(RUN) views_ss $(TILE)/logs/views_ss.log env $(TILE_ENV) $(VIEWS_ENV) SDC=$(TILE_VIEWS_SDC) CORNER=ss \
	  WRITE_LEF=1 $(OPENROAD) flow/tile/views.tcl

$(TILE)/views/tam_tile_%.lib: $(TILE)/stamps/views
	$(RUN) views_$* $(TILE)/logs/views_$*.log env $(TILE_ENV) $(VIEWS_ENV) SDC=$(TILE_VIEWS_SDC) CORNER=$* \
	  WRITE_LEF=0 $(OPENROAD) flow/tile/views.tcl
include flow/flat.mk
include flow/signoff.mk
