# TOP LEVEL
# The tile's views are made by the tile's own rules. Synthesis reads the tile's RTL for its
# ports only, so it needs none of them.
TOP_DIR := build/tam_top
TOP_RTL := rtl/common/tam_pkg.sv $(filter-out rtl/common/tam_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/spine/*.sv))
TOP_SDC ?= constraints/tam_top.func.sdc
TOP_SETTINGS := flow/top/settings.tcl
TOP_TILE_LEF := build/tam_tile/views/tam_tile.lef
TOP_TILE_LIB := build/tam_tile/views/tam_tile_ss.lib
TOP_ENV := TOP=tam_top OUT_DIR=$(TOP_DIR) SDC=$(TOP_SDC) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB_SS=$(TOP_TILE_LIB)

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place

top: top-place
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-scan: $(TOP_DIR)/scan.odb
top-place: $(TOP_DIR)/place.odb

# STAMPS
$(TOP_DIR)/stamps/synth: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/top/synth.tcl $(TOP_SETTINGS) flow/common/platform.tcl \
	  flow/common/clock_gate_cell.v

$(TOP_DIR)/stamps/floorplan: $(TOP_DIR)/synth.v $(TOP_TILE_LEF) $(TOP_TILE_LIB) FORCE
	@$(STAMP) $@ $(TOP_DIR)/synth.v $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SDC) flow/top/floorplan.tcl \
	  signoff/tam_top.limits.toml $(TOP_SETTINGS) $(COMMON_TCL)

$(TOP_DIR)/stamps/pdn: $(TOP_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_TILE_LIB) flow/top/pdn.tcl flow/top/drop.tcl $(TOP_SETTINGS) $(COMMON_TCL)

$(TOP_DIR)/stamps/scan: $(TOP_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/top/scan.tcl flow/common/scan.tcl $(TOP_SETTINGS) $(COMMON_TCL)

$(TOP_DIR)/stamps/place: $(TOP_DIR)/scan.odb FORCE
	@$(STAMP) $@ $< $(TOP_TILE_LIB) $(TOP_TILE_LEF) $(TOP_SDC) flow/top/place.tcl flow/common/scan.tcl \
	  flow/top/picture.py $(TOP_SETTINGS) $(COMMON_TCL)

# STAGES
$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth
	$(RUN) synth $(TOP_DIR)/logs/synth.log env $(TOP_ENV) RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) -c flow/top/synth.tcl

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(RUN) floorplan $(TOP_DIR)/logs/floorplan.log env $(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/stamps/pdn
	$(RUN) pdn $(TOP_DIR)/logs/pdn.log env $(TOP_ENV) $(OPENROAD) flow/top/pdn.tcl

$(TOP_DIR)/scan.odb: $(TOP_DIR)/stamps/scan
	$(RUN) scan $(TOP_DIR)/logs/scan.log env $(TOP_ENV) $(OPENROAD) flow/top/scan.tcl

$(TOP_DIR)/place.odb: $(TOP_DIR)/stamps/place
	$(RUN) place $(TOP_DIR)/logs/place.log env $(TOP_ENV) $(OPENROAD) flow/top/place.tcl
	$(PYTHON_EXE) flow/top/picture.py $(TOP_DIR)/place.def $(TOP_DIR)/top_place.png \
	  $(LAYOUT_LEFS) $(TOP_TILE_LEF)
	$(PYTHON_EXE) flow/top/picture.py $(TOP_DIR)/place.def $(TOP_DIR)/top_place_foot.png \
	  $(LAYOUT_LEFS) $(TOP_TILE_LEF) --foot --scale 0.25

# BACK END
# The tree, routing and final stages time both modes at SS and FF, each corner with the tile's
# view of that corner. The balance of the tiles' clock reads the tile's latency from the clock
# report beside each view.
TOP_SHIFT_SDC ?= constraints/tam_top.shift.sdc
TOP_VIEWS_SDC ?= constraints/tam_top.views.sdc
TOP_TILE_LIB_FF ?= build/tam_tile/views/tam_tile_ff.lib
TOP_TILE_LIB_TT ?= build/tam_tile/views/tam_tile_tt.lib
TOP_TILE_GDS ?= build/tam_tile/final.gds
TOP_TILE_LIBS := $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF) $(patsubst %.lib,%_clock.txt,$(TOP_TILE_LIB) $(TOP_TILE_LIB_FF))
TOP_BACK_ENV := $(TOP_ENV) SHIFT_SDC=$(TOP_SHIFT_SDC) TILE_LIB_FF=$(TOP_TILE_LIB_FF)
TOP_VIEWS := $(TOP_DIR)/views/tam_top.lef $(foreach corner,ss tt ff,$(TOP_DIR)/views/tam_top_$(corner).lib)
TOP_HANDOFF := $(TOP_DIR)/views/tam_top.v $(TOP_DIR)/views/tam_top.spef \
  $(TOP_DIR)/views/tam_top.func.sdc $(TOP_DIR)/views/tam_top.shift.sdc
top_corner_lib_ss = $(TOP_TILE_LIB)
top_corner_lib_tt = $(TOP_TILE_LIB_TT)
top_corner_lib_ff = $(TOP_TILE_LIB_FF)

.PHONY: top-cts top-grt top-route top-eco top-vt top-drv top-vt2 top-final top-gds top-views top-picture

top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-vt: $(TOP_DIR)/vt.odb
top-drv: $(TOP_DIR)/drv.odb
top-vt2: $(TOP_DIR)/vt2.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-views: $(TOP_VIEWS) $(TOP_HANDOFF)
top-picture: $(TOP_DIR)/top_final.png

# STAMPS
# The clock procedures serve the tree, the global route and the ECO, the repair procedures the
# last two and the detailed route.
TOP_CLOCK_TCL := flow/top/clock.tcl
TOP_REPAIR_TCL := flow/top/clock.tcl flow/top/repair.tcl flow/top/mend_hold.tcl

$(TOP_DIR)/stamps/cts: $(TOP_DIR)/place.odb $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF) FORCE
	@$(STAMP) $@ $< $(TOP_TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/cts.tcl $(TOP_CLOCK_TCL) \
	  flow/common/scan.tcl $(TOP_SETTINGS) $(COMMON_TCL)

$(TOP_DIR)/stamps/grt: $(TOP_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/grt.tcl $(TOP_REPAIR_TCL) \
	  flow/top/picture.py $(TOP_SETTINGS) $(COMMON_TCL)

$(TOP_DIR)/stamps/route: $(TOP_DIR)/grt.odb FORCE
	@$(STAMP) $@ $< $(TOP_DIR)/route.guide flow/top/route.tcl flow/top/repair.tcl $(TOP_SETTINGS) \
	  $(COMMON_TCL)

$(TOP_DIR)/stamps/eco: $(TOP_DIR)/route.odb FORCE
	@$(STAMP) $@ $< $(TOP_TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/eco.tcl flow/top/extract.tcl \
	  $(TOP_REPAIR_TCL) \
	  $(TOP_SETTINGS) $(COMMON_TCL)

$(TOP_DIR)/stamps/vt: $(TOP_DIR)/eco.odb FORCE
	@$(STAMP) $@ $< $(TOP_DIR)/eco.spef $(TOP_TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/vt.tcl \
	  $(TOP_REPAIR_TCL) $(TOP_SETTINGS) $(COMMON_TCL)

$(TOP_DIR)/stamps/drv: $(TOP_DIR)/vt.odb FORCE
	@$(STAMP) $@ $< $(TOP_DIR)/eco_drc.rpt $(TOP_TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/eco.tcl \
	  flow/top/extract.tcl $(TOP_REPAIR_TCL) $(TOP_SETTINGS) $(COMMON_TCL)

$(TOP_DIR)/stamps/vt2: $(TOP_DIR)/drv.odb FORCE
	@$(STAMP) $@ $< $(TOP_DIR)/drv.spef $(TOP_TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/vt.tcl \
	  $(TOP_REPAIR_TCL) $(TOP_SETTINGS) $(COMMON_TCL)

$(TOP_DIR)/stamps/final: $(TOP_DIR)/vt2.odb FORCE
	@$(STAMP) $@ $< $(TOP_DIR)/drv.spef $(TOP_TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/final.tcl \
	  $(TOP_REPAIR_TCL) \
	  $(TOP_SETTINGS) $(COMMON_TCL)

$(TOP_DIR)/stamps/gds: $(TOP_DIR)/final.odb $(TOP_TILE_GDS) FORCE
	@$(STAMP) $@ $(TOP_DIR)/final.def $(TOP_TILE_LEF) $(TOP_TILE_GDS) flow/common/stream_gds.py

$(TOP_DIR)/stamps/views: $(TOP_DIR)/final.odb $(TOP_TILE_LIB_TT) FORCE
	@$(STAMP) $@ $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_DIR)/final.v \
	  $(foreach corner,ss tt ff,$(top_corner_lib_$(corner)) $(patsubst %.lib,%_clock.txt,$(top_corner_lib_$(corner)))) \
	  $(TOP_VIEWS_SDC) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/views.tcl $(TOP_SETTINGS) $(COMMON_TCL)

# STAGES
$(TOP_DIR)/cts.odb: $(TOP_DIR)/stamps/cts
	$(RUN) cts $(TOP_DIR)/logs/cts.log env $(TOP_BACK_ENV) $(OPENROAD) flow/top/cts.tcl

# The global route stage ends with a map of the foot's M2 and M3 use, which is judged before
# any detailed route.
$(TOP_DIR)/grt.odb $(TOP_DIR)/route.guide $(TOP_DIR)/grt.def &: $(TOP_DIR)/stamps/grt
	$(RUN) grt $(TOP_DIR)/logs/grt.log env $(TOP_BACK_ENV) $(OPENROAD) flow/top/grt.tcl
	$(PYTHON_EXE) flow/top/picture.py $(TOP_DIR)/grt.def $(TOP_DIR)/grt_foot_usage.png \
	  $(LAYOUT_LEFS) $(TOP_TILE_LEF) --foot --scale 0.25 --usage $(TOP_DIR)/route_grt_foot_usage.csv

$(TOP_DIR)/route.odb: $(TOP_DIR)/stamps/route
	$(RUN) route $(TOP_DIR)/logs/route.log env $(TOP_BACK_ENV) $(OPENROAD) flow/top/route.tcl

$(TOP_DIR)/eco.odb: $(TOP_DIR)/stamps/eco
	$(RUN) eco $(TOP_DIR)/logs/eco.log env $(TOP_BACK_ENV) ECO_STAGE=eco $(OPENROAD) flow/top/eco.tcl

# Threshold swaps keep every wire, so the ECO's extraction serves them.
$(TOP_DIR)/vt.odb: $(TOP_DIR)/stamps/vt
	$(RUN) vt $(TOP_DIR)/logs/vt.log env $(TOP_BACK_ENV) VT_IN=eco VT_OUT=vt $(OPENROAD) flow/top/vt.tcl

# The design-rule stage is the ECO's script with repeaters in place of hold repair. The
# threshold stage then runs again on its extracted wires.
$(TOP_DIR)/drv.odb: $(TOP_DIR)/stamps/drv
	$(RUN) drv $(TOP_DIR)/logs/drv.log env $(TOP_BACK_ENV) ECO_STAGE=drv $(OPENROAD) flow/top/eco.tcl

$(TOP_DIR)/vt2.odb: $(TOP_DIR)/stamps/vt2
	$(RUN) vt2 $(TOP_DIR)/logs/vt2.log env $(TOP_BACK_ENV) VT_IN=drv VT_OUT=vt2 $(OPENROAD) flow/top/vt.tcl

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/stamps/final
	$(RUN) final $(TOP_DIR)/logs/final.log env $(TOP_BACK_ENV) $(OPENROAD) flow/top/final.tcl

# The tile's cells are filled from its own stream, so its instances keep their full layout.
$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds
	$(RUN) gds $(TOP_DIR)/logs/gds.log $(PYTHON_EXE) flow/common/stream_gds.py $(TOP_DIR)/final.def $@ tam_top \
	  $(KIT)/KLayout/asap7.lyt $(LAYOUT_LEFS) $(TOP_TILE_LEF) \
	  $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_TILE_GDS)

# Each corner's timing model is written in a session of its own, with that corner's tile view.
$(TOP_DIR)/views/tam_top.lef $(TOP_DIR)/views/tam_top_ss.lib $(TOP_HANDOFF) &: $(TOP_DIR)/stamps/views
	$(RUN) views_ss $(TOP_DIR)/logs/views_ss.log env $(TOP_ENV) SDC=$(TOP_VIEWS_SDC) CORNER=ss \
	  TILE_LIB=$(top_corner_lib_ss) WRITE_LEF=1 $(OPENROAD) flow/top/views.tcl
	cp $(TOP_DIR)/final.v $(TOP_DIR)/views/tam_top.v
	cp $(TOP_DIR)/final.spef $(TOP_DIR)/views/tam_top.spef
	cp $(TOP_SDC) $(TOP_DIR)/views/tam_top.func.sdc
	cp $(TOP_SHIFT_SDC) $(TOP_DIR)/views/tam_top.shift.sdc

$(TOP_DIR)/views/tam_top_%.lib: $(TOP_DIR)/stamps/views
	$(RUN) views_$* $(TOP_DIR)/logs/views_$*.log env $(TOP_ENV) SDC=$(TOP_VIEWS_SDC) CORNER=$* \
	  TILE_LIB=$(top_corner_lib_$*) WRITE_LEF=0 $(OPENROAD) flow/top/views.tcl

# PICTURE
# Fill and decap cells are left out, so the picture shows the cells that do the work.
$(TOP_DIR)/top_final.png: $(TOP_DIR)/final.def flow/top/picture.py
	grep -v -E '^\s*-\s+\S+\s+(FILLER|DECAP)' $< > $(TOP_DIR)/final_cells.def
	$(PYTHON_EXE) flow/top/picture.py $(TOP_DIR)/final_cells.def $@ $(LAYOUT_LEFS) $(TOP_TILE_LEF)
