# FLAT TIMING
# Both levels' netlists and parasitics, timed flat in sta. The inputs are read as they
# stand in build/, and no rule here rebuilds them.
STA := sta -no_init -no_splash -exit
FLAT_DIR ?= build/flat
FLAT_TOP_NETLIST ?= build/tam_top/final.v
FLAT_TOP_SPEF ?= build/tam_top/final.spef
FLAT_TILE_NETLIST ?= build/tam_tile/final.v
FLAT_TILE_SPEF ?= build/tam_tile/final.spef
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) \
  $(foreach mode,$(FLAT_MODES),constraints/tam_top.$(mode).sdc) \
  scripts/flat_timing.tcl scripts/port_clocks.tcl flow/common/platform.tcl flow/top/settings.tcl
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) OUT_DIR=$(FLAT_DIR)

# FLAT_DEV=1 times the placed top without parasitics of its own, for work on the scripts
# before the top is routed. Every such run ends in an error and leaves no summary.txt,
# only each run's own row.
ifeq ($(FLAT_DEV),1)
FLAT_DIR := build/flat_dev
FLAT_TOP_NETLIST := build/tam_top/place.v
FLAT_ENV += NO_TOP_SPEF=1
else
FLAT_INPUTS += $(FLAT_TOP_SPEF)
endif

.PHONY: flat-timing

flat-timing: $(FLAT_DIR)/summary.txt

$(FLAT_DIR)/stamps/inputs: FORCE
	@$(STAMP) $@ -v "$(FLAT_DEV)" $(FLAT_INPUTS)

# The four runs start together, one mode and corner each, and each writes its own row.
$(FLAT_DIR)/summary.txt: $(FLAT_DIR)/stamps/inputs
	rm -f $(FLAT_DIR)/*/*/summary.txt
	jobs=; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(RUN) flat_$${mode}_$$corner $(FLAT_DIR)/$$mode/$$corner/flat.log env $(FLAT_ENV) \
	      MODE=$$mode CORNER=$$corner SDC=constraints/tam_top.$$mode.sdc \
	      $(STA) scripts/flat_timing.tcl & \
	    jobs="$$jobs $$!"; \
	  done; \
	done; \
	failed=0; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ]
	head -n 1 $(FLAT_DIR)/func/ss/summary.txt > $@
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do tail -n +2 $(FLAT_DIR)/$$mode/$$corner/summary.txt; done; \
	done >> $@
	cat $@
