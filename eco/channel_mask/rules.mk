# Release 1.1: the channel-mask ECO on release 1.0's final database

ECO_NAME := channel_mask
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED := rtl tb model tests scripts doc
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' | sort)
ECO_SYNTH := $(ECO_BUILD)/synth/synth.v

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)

# Rewrite an ECO stamp only when the hash of its inputs changes
define eco_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(ECO_NAME) $(notdir $@) changed"; fi
endef

# Copy the sources and apply the ECO's patches
# The bench scenarios are written again in the copy, because the patched
# model answers differently at the new register and ID.
$(ECO_STAMPS)/sources: $(ECO_PATCHES) $(ECO_DIR)/design.json $(ECO_COPIED_FILES) FORCE
	$(call eco_stamp,sources)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 tests/cases/generate_scenarios.py
	sed 's#$(ECO_SRC)/##' $(ECO_DIR)/design.json > $@.partial
	mv $@.partial $@

# Synthesize the patched RTL with release 1.0's synthesis script
$(ECO_STAMPS)/synth: $(ECO_STAMPS)/sources flow/synth.tcl $(wildcard flow/*.v) FORCE
	$(call eco_stamp,synth)

$(ECO_SYNTH): $(ECO_STAMPS)/synth $(ECO_SRC)/design.json
	@mkdir -p $(dir $@) $(ECO_LOGS)
	cd $(ECO_SRC) && SYNTH_DIR=$(CURDIR)/$(dir $@) yosys -c $(CURDIR)/flow/synth.tcl 2>&1 | tee $(CURDIR)/$(ECO_LOGS)/1_synth.log

# Layout of release 1.1, from release 1.0's final database
# The views and the finishing and streaming steps are release 1.0's, run in
# the ECO's own flow folder.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_START := build/flow/6_final.odb
ECO_VIEWS := $(foreach view,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
  $(ECO_FLOW)/views/RM_IHPSG13_1P_256x48_c2_bm_bist_$(view).lib)

.PHONY: eco-layout eco-gds signoff-lough_pmx_channel_mask
eco-layout: $(ECO_FLOW)/6_1_eco.odb
eco-gds: $(ECO_FLOW)/6_final.gds

$(ECO_FLOW)/views/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# Sign off release 1.1 with the project's scripts from its patched sources
signoff-lough_pmx_channel_mask: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_final.v $(ECO_SYNTH)
	$(MAKE) --no-print-directory signoff-steps FLOW_DIR=$(ECO_FLOW) \
	  SIGNOFF_CONFIG=signoff/lough_pmx_channel_mask.toml \
	  SIGNOFF_DIR=build/signoff/lough_pmx_channel_mask SIM_SCRIPTS=$(ECO_SRC)/scripts \
	  EXTRA_SIGNOFF_STEPS='$(call gds_checks,$(ECO_FLOW),channel_mask)'

# Patch, repair and route release 1.1 on release 1.0's database
# One session a step: the patch with slew, capacitance and setup repair, hold
# repair of each corner and mode, and the detailed route. The steps time the
# untouched nets on release 1.0's sign-off extraction, so release 1.0 is
# signed off first.
ECO_PARASITICS := build/signoff/lough_pmx/parasitics
ECO_SPEF := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(ECO_PARASITICS)/$(corner).spef)
ECO_HOLD_STEPS := hold_slow shift_slow hold_typ shift_typ hold_fast shift_fast
ECO_COMMON := $(ECO_DIR)/eco.tcl $(CORNER_COMMON) $(ECO_VIEWS) $(CONSTRAINTS)

# Run one step of the ECO script with its log
define eco_session
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@echo "make: running $(ECO_DIR)/eco.tcl, step $(1)"
	@start=$$(date +%s); \
	ECO_STEP=$(1) FLOW_DIR=$(ECO_FLOW) ECO_START=$(ECO_START) ECO_PARASITICS=$(ECO_PARASITICS) \
	  $(OPENROAD) -log $(ECO_FLOW)/logs/6_1_eco_$(1).log $(ECO_DIR)/eco.tcl; \
	echo "make: $(notdir $@) written in $$(( $$(date +%s) - start )) s"
endef

$(ECO_STAMPS)/patch: $(ECO_COMMON) $(ECO_START) $(ECO_SPEF) $(ECO_SYNTH) FORCE
	$(call eco_stamp,patch THREADS=$(THREADS))

$(ECO_FLOW)/6_1_eco_patch.odb: $(ECO_STAMPS)/patch
	$(call eco_session,patch)

# $(1) hold step, $(2) the step before it
define eco_hold_rule
$(ECO_STAMPS)/$(1): $(ECO_COMMON) $(ECO_SPEF) $(ECO_FLOW)/6_1_eco_$(2).odb FORCE
	$$(call eco_stamp,$(1) THREADS=$$(THREADS))

$(ECO_FLOW)/6_1_eco_$(1).odb: $(ECO_STAMPS)/$(1)
	$$(call eco_session,$(1))
endef

$(eval $(call eco_hold_rule,hold_slow,patch))
$(eval $(call eco_hold_rule,shift_slow,hold_slow))
$(eval $(call eco_hold_rule,hold_typ,shift_slow))
$(eval $(call eco_hold_rule,shift_typ,hold_typ))
$(eval $(call eco_hold_rule,hold_fast,shift_typ))
$(eval $(call eco_hold_rule,shift_fast,hold_fast))

$(ECO_STAMPS)/route: $(ECO_COMMON) $(ECO_SPEF) $(ECO_FLOW)/6_1_eco_shift_fast.odb FORCE
	$(call eco_stamp,route THREADS=$(THREADS))

$(ECO_FLOW)/6_1_eco.odb: $(ECO_STAMPS)/route
	$(call eco_session,route)

# SRAM input antennas on the ECO's routes, as in release 1.0's flow
$(ECO_STAMPS)/antennas: flow/antennas.tcl flow/jumpers.tcl $(STAGE_COMMON) $(ECO_FLOW)/6_1_eco.odb FORCE
	$(call eco_stamp,antennas THREADS=$(THREADS))

$(ECO_FLOW)/6_1_antennas.odb: $(ECO_STAMPS)/antennas
	@echo "make: running flow/antennas.tcl in $(ECO_FLOW)"
	FLOW_DIR=$(ECO_FLOW) $(OPENROAD) -log $(ECO_FLOW)/logs/6_1_antennas.log flow/antennas.tcl

# Final database, netlist and GDS of release 1.1
$(ECO_STAMPS)/finish: flow/finish.tcl flow/ring.tcl flow/picture.py $(STAGE_COMMON) $(ECO_VIEWS) $(ECO_FLOW)/6_1_antennas.odb FORCE
	$(call eco_stamp,finish THREADS=$(THREADS))

$(ECO_FLOW)/6_final.odb: $(ECO_STAMPS)/finish
	@echo "make: running flow/finish.tcl in $(ECO_FLOW)"
	FLOW_DIR=$(ECO_FLOW) FINISH_INPUT=6_1_antennas $(OPENROAD) -log $(ECO_FLOW)/logs/6_final.log flow/finish.tcl

$(ECO_FLOW)/6_final.v: $(ECO_FLOW)/6_final.odb

$(ECO_STAMPS)/gds: $(ECO_FLOW)/6_final.odb flow/stream.py flow/fill.py $(STREAM_LEFS) $(STREAM_GDS) FORCE
	$(call eco_stamp,gds THREADS=$(THREADS))

$(ECO_FLOW)/6_final.gds: $(ECO_STAMPS)/gds
	$(call stream_and_fill,$(ECO_FLOW))

# Picture of release 1.1 with the ECO's cells marked
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/reports/6_final_eco.png

$(ECO_FLOW)/reports/6_final_eco.png: $(ECO_FLOW)/6_final.odb $(ECO_DIR)/picture.py
	klayout -zz -r $(ECO_DIR)/picture.py -rd def_file=$(ECO_FLOW)/6_final.def \
	  -rd start_def=$(basename $(ECO_START)).def -rd png_file=$@
