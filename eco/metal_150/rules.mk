# Release 2.1: the metal-only revision of the 150 MHz grade

METAL_NAME := metal_150
METAL_DIR := eco/$(METAL_NAME)
METAL_BUILD := build/$(METAL_NAME)
METAL_SRC := $(METAL_BUILD)/src
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_LOGS := $(METAL_BUILD)/logs
METAL_PATCHES := $(sort $(wildcard $(METAL_DIR)/*.patch))
METAL_SYNTH := $(METAL_BUILD)/synth/synth.v
METAL_DESIGN := $(METAL_DIR)/design.json

.PHONY: metal-sources metal-synth

metal-sources: $(METAL_SRC)/design.json
metal-synth: $(METAL_SYNTH)

# Rewrite a stamp only when the hash of its inputs changes
define metal_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of release 2.1 $(notdir $@) changed"; fi
endef

# Copy release 2.0's sources and apply release 2.1's patches
# The patched generator writes the scenarios again with release 2.0's clock
# of 6.666 ns, which the copy already carries.
$(METAL_STAMPS)/sources: $(METAL_PATCHES) $(METAL_DESIGN) $(SPEED_BUILD)/stamps/sources FORCE
	$(call metal_stamp,sources,$(filter-out FORCE,$^))

$(METAL_SRC)/design.json: $(METAL_STAMPS)/sources $(SPEED_SRC)/design.json
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(SPEED_SRC)/,$(ECO_COPIED)) $(METAL_SRC)/
	find $(METAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(METAL_PATCHES); do \
	  echo "metal: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(METAL_SRC) < $$patch || exit 1; \
	done
	grep -q '^CLK = 6.666$$' $(METAL_SRC)/tests/cases/generate_scenarios.py
	cd $(METAL_SRC) && python3 tests/cases/generate_scenarios.py
	sed 's#$(METAL_SRC)/##' $(METAL_DESIGN) > $@.partial
	mv $@.partial $@

# Synthesize release 2.1's RTL with release 1.0's script
# Only the RTL and the design description start it again.
$(METAL_STAMPS)/synth: $(METAL_SRC)/design.json flow/synth.tcl $(wildcard flow/*.v) FORCE
	$(call metal_stamp,synth,$(filter-out FORCE,$^) $$(ls $(METAL_SRC)/rtl/*.sv))

$(METAL_SYNTH): $(METAL_STAMPS)/synth
	@mkdir -p $(dir $@) $(METAL_LOGS)
	cd $(METAL_SRC) && SYNTH_DIR=$(CURDIR)/$(dir $@) yosys -c $(CURDIR)/flow/synth.tcl 2>&1 | tee $(CURDIR)/$(METAL_LOGS)/1_synth.log

# Layout of release 2.1, from release 2.0's final database
# The ECO places, moves, removes and resizes no cell. Its final database,
# netlist and GDS are written by release 1.0's finishing, streaming and
# fill steps in release 2.1's own flow folder.
METAL_FLOW := $(METAL_BUILD)/flow
METAL_START := $(SPEED_FLOW)/6_final.odb
METAL_SETTINGS := $(METAL_DIR)/settings.tcl
METAL_VIEWS := $(foreach view,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
  $(METAL_FLOW)/views/RM_IHPSG13_1P_256x48_c2_bm_bist_$(view).lib)
METAL_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(METAL_FLOW) NETLIST=$(METAL_SYNTH) \
  RELEASE_SETTINGS=$(METAL_SETTINGS) CORE_PERIOD=6.666 PAT_PERIOD=13.332

.PHONY: metal-layout metal-gds metal-timing

metal-layout: $(METAL_FLOW)/6_1_eco.odb
metal-gds: $(METAL_FLOW)/6_final.gds $(METAL_FLOW)/6_final.v

$(METAL_FLOW)/views/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# Connect the spare cells, route the changed nets and repair the antennas
$(METAL_STAMPS)/eco: $(METAL_DIR)/eco.tcl $(METAL_DIR)/sram_antennas.tcl $(METAL_SETTINGS) $(CORNER_COMMON) $(METAL_VIEWS) $(CONSTRAINTS) $(METAL_START) FORCE
	$(call metal_stamp,eco THREADS=$(THREADS),$(filter-out FORCE,$^))

$(METAL_FLOW)/6_1_eco.odb: $(METAL_STAMPS)/eco
	@mkdir -p $(METAL_FLOW)/logs $(METAL_FLOW)/reports
	@echo "make: running $(METAL_DIR)/eco.tcl"
	@start=$$(date +%s); \
	ECO_START=$(METAL_START) ECO_SCRIPT_DIR=$(METAL_DIR) FLOW_DIR=$(METAL_FLOW) RELEASE_SETTINGS=$(METAL_SETTINGS) \
	  CORE_PERIOD=6.666 PAT_PERIOD=13.332 NETLIST=$(METAL_SYNTH) \
	  $(OPENROAD) -log $(METAL_FLOW)/logs/6_1_eco.log $(METAL_DIR)/eco.tcl; \
	echo "make: $(notdir $@) written in $$(( $$(date +%s) - start )) s"

# Final database, netlist and GDS of release 2.1
# A make session on release 2.1's flow folder, as for its timing, sign-off
# steps and hand-off, reads the generic rules of the Makefile for these
# files and builds none of them, so the rules below stay out of it.
ifneq ($(FLOW_DIR),$(METAL_FLOW))
$(METAL_STAMPS)/finish: flow/finish.tcl flow/picture.py $(STAGE_COMMON) $(METAL_VIEWS) $(METAL_FLOW)/6_1_eco.odb FORCE
	$(call metal_stamp,finish THREADS=$(THREADS),$(filter-out FORCE,$^))

$(METAL_FLOW)/6_final.odb: $(METAL_STAMPS)/finish
	@echo "make: running flow/finish.tcl in $(METAL_FLOW)"
	FLOW_DIR=$(METAL_FLOW) RELEASE_SETTINGS=$(METAL_SETTINGS) NETLIST=$(METAL_SYNTH) \
	  $(OPENROAD) -log $(METAL_FLOW)/logs/6_final.log flow/finish.tcl

$(METAL_FLOW)/6_final.v: $(METAL_FLOW)/6_final.odb

$(METAL_STAMPS)/gds: $(METAL_FLOW)/6_final.odb flow/stream.py flow/fill.py $(STREAM_LEFS) $(STREAM_GDS) FORCE
	$(call metal_stamp,gds THREADS=$(THREADS),$(filter-out FORCE,$^))

$(METAL_FLOW)/6_final.gds: $(METAL_STAMPS)/gds
	$(call stream_and_fill,$(METAL_FLOW))
endif

# Timing of each mode at each corner on the ECO's extraction
metal-timing:
	$(METAL_MAKE) timing TIMING_STAGE=6_1_eco

# Sign off release 2.1 with the project's scripts at 6.666 ns
# The scripts run from release 2.1's sources, and two more steps judge its
# GDS: the stricter antenna deck, which counts the metal inside the SRAMs,
# and the comparison of every front-end layer with release 2.0's GDS.
METAL_THREADS ?= 7
METAL_SIGNOFF_DIR := build/signoff/lough_pmx_150_metal
METAL_SIGNOFF = $(METAL_MAKE) THREADS=$(METAL_THREADS) SIGNOFF_CONFIG=signoff/lough_pmx_150_metal.toml \
  SIGNOFF_DIR=$(METAL_SIGNOFF_DIR) SIM_SCRIPTS=$(METAL_SRC)/scripts \
  SIM_PERIOD_ARGS="--period 6.666" SLOW_PERIOD=6.666 SIM_BUILD=build/netlist_sims_151 \
  EXTRA_SIGNOFF_STEPS='"scripts/check_antenna_deck $(METAL_FLOW)/6_final.gds build/antenna_deck/metal_150 --def $(METAL_FLOW)/6_final.def --threads 4" "scripts/compare_front_end $(METAL_FLOW)/6_final.gds $(SPEED_FLOW)/6_final.gds --threads 4"'

.PHONY: signoff-lough_pmx_150_metal metal-steps metal-handoff test-metal

# Release 2.0's final database and sources are built by release 2.0's
# rules, so this target waits for them before its own layout starts.
signoff-lough_pmx_150_metal: speed-gds
	@status=0; \
	$(MAKE) --no-print-directory metal-synth && \
	$(MAKE) --no-print-directory THREADS=$(METAL_THREADS) metal-gds || status=1; \
	$(METAL_SIGNOFF) signoff-steps || status=1; \
	exit $$status

# Sign-off steps alone, on a release 2.1 database that is already built
metal-steps:
	$(METAL_SIGNOFF) signoff-steps

# Hand-off views of release 2.1
metal-handoff:
	$(METAL_MAKE) THREADS=$(METAL_THREADS) handoff HANDOFF_DIR=build/handoff_151 SIGNOFF_DIR=$(METAL_SIGNOFF_DIR)

# Sources and bench of release 2.1 in CI
test-metal: metal-sources
	cd $(METAL_SRC) && python3 -m pytest -q model
	signoff run signoff/lough_pmx_150_metal.toml --only lock,design,bench \
	  --out build/signoff/metal_sources -j $(THREADS)

# Picture of release 2.1 with the used spares and the jumpered nets marked
.PHONY: metal-picture
metal-picture: $(METAL_FLOW)/reports/6_final_metal.png

$(METAL_FLOW)/reports/6_final_metal.png: $(METAL_FLOW)/6_final.odb $(ECO_DIR)/picture.py $(METAL_SETTINGS)
	cells="$$(echo 'source $(METAL_SETTINGS); puts [join $$spare_used]' | tclsh)"; \
	nets="$$(echo 'source $(METAL_SETTINGS); puts [join $$sram_antenna_nets]' | tclsh)"; \
	klayout -zz -r $(ECO_DIR)/picture.py -rd def_file=$(METAL_FLOW)/6_final.def \
	  -rd "cells=$$cells" -rd "nets=$$nets" -rd marker_um=16 -rd png_file=$@
