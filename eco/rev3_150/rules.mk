# Release 2.2: the 150 MHz grade implemented again with its RTL mended

REV3_NAME := rev3_150
REV3_DIR := eco/$(REV3_NAME)
REV3_BUILD := build/$(REV3_NAME)
REV3_SRC := $(REV3_BUILD)/src
REV3_STAMPS := $(REV3_BUILD)/stamps
REV3_LOGS := $(REV3_BUILD)/logs
REV3_FLOW := $(REV3_BUILD)/flow
REV3_SYNTH := $(REV3_BUILD)/synth/synth.v
REV3_DESIGN := $(REV3_DIR)/design.json
REV3_SDC := $(REV3_SRC)/constraints/func.sdc
REV3_THREADS ?= 7

# Release 2.1's patches first, then release 2.2's own
# Release 2.2's sources are release 2.1's function, so they take release
# 2.1's RTL, model and test patches. Release 2.1's layout scripts are not used.
REV3_PATCHES := $(sort $(wildcard eco/metal_150/*.patch)) $(sort $(wildcard $(REV3_DIR)/*.patch))

# Settings of every make session on release 2.2's layout
# The layout takes release 2.0's settings and steps, and release 2.2's own
# copy of the constraints. The hold stages name constraints/func.sdc
# themselves, which differs from the copy only in the bound of bist_en,
# whose hold is not checked in either. The register read drivers are made
# in the order of run rev3_second, whose build was signed off.
REV3_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(REV3_FLOW) NETLIST=$(REV3_SYNTH) SDC=$(REV3_SDC) \
  THREADS=$(REV3_THREADS) RELEASE_SETTINGS=$(SPEED_SETTINGS) CORE_PERIOD=6.666 PAT_PERIOD=13.332 \
  FINISH_INPUT=6_1_patch READ_DRIVER_ORDER="4 2 0 6 7 5 3 1"

# Stage of release 2.2 between the ECO and the final database
# The ECO leaves out hold into clk_half and edge_clk, and the stricter
# antenna deck adds the metal inside the SRAMs, which the flow's check does
# not count. Both are repaired on the routed database in a stage of its own.
ifeq ($(FLOW_DIR),$(REV3_FLOW))
$(STAMPS)/patch: $(REV3_DIR)/patch.tcl $(REV3_DIR)/extract.tcl flow/jumpers.tcl $(CORNER_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/6_1_eco.odb FORCE
	$(call stamp,patch THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/6_1_patch.odb: $(STAMPS)/patch
	$(call run_stage,$(REV3_DIR)/patch.tcl)
endif

.PHONY: rev3-sources rev3-synth rev3-place rev3-layout rev3-patch rev3-gds rev3-timing

rev3-sources: $(REV3_SRC)/design.json
rev3-synth: $(REV3_SYNTH)

# Rewrite a stamp only when the hash of its inputs changes
define rev3_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of release 2.2 $(notdir $@) changed"; fi
endef

# Copy release 2.0's sources and the constraints, and apply the patches
# Release 2.0's copy already carries the clock of 6.666 ns in the scenario
# generator, so the patched generator writes the scenarios at that clock.
$(REV3_STAMPS)/sources: $(REV3_PATCHES) $(REV3_DESIGN) $(sort $(wildcard constraints/*.sdc)) $(SPEED_BUILD)/stamps/sources FORCE
	$(call rev3_stamp,sources,$(filter-out FORCE,$^))

$(REV3_SRC)/design.json: $(REV3_STAMPS)/sources $(SPEED_SRC)/design.json
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)
	cp -r $(addprefix $(SPEED_SRC)/,$(ECO_COPIED)) constraints $(REV3_SRC)/
	find $(REV3_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(REV3_PATCHES); do \
	  echo "rev3: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(REV3_SRC) < $$patch || exit 1; \
	done
	grep -q '^CLK = 6.666$$' $(REV3_SRC)/tests/cases/generate_scenarios.py
	cd $(REV3_SRC) && python3 tests/cases/generate_scenarios.py
	sed 's#$(REV3_SRC)/##' $(REV3_DESIGN) > $@.partial
	mv $@.partial $@

# Synthesize release 2.2's RTL with release 1.0's script
$(REV3_STAMPS)/synth: $(REV3_SRC)/design.json flow/synth.tcl $(wildcard flow/*.v) FORCE
	$(call rev3_stamp,synth,$(filter-out FORCE,$^) $$(ls $(REV3_SRC)/rtl/*.sv))

$(REV3_SYNTH): $(REV3_STAMPS)/synth
	@mkdir -p $(dir $@) $(REV3_LOGS)
	cd $(REV3_SRC) && SYNTH_DIR=$(CURDIR)/$(dir $@) yosys -c $(CURDIR)/flow/synth.tcl 2>&1 | tee $(CURDIR)/$(REV3_LOGS)/1_synth.log

# Layout stages of release 1.0 with release 2.0's settings and periods
rev3-place: $(REV3_SYNTH) $(REV3_SRC)/design.json
	$(REV3_MAKE) $(REV3_FLOW)/3_2_place.odb

rev3-layout: $(REV3_SYNTH) $(REV3_SRC)/design.json
	$(REV3_MAKE) $(REV3_FLOW)/6_1_eco.odb

rev3-patch: $(REV3_SYNTH) $(REV3_SRC)/design.json
	$(REV3_MAKE) $(REV3_FLOW)/6_1_patch.odb

rev3-gds: $(REV3_SYNTH) $(REV3_SRC)/design.json
	$(REV3_MAKE) $(REV3_FLOW)/6_final.gds $(REV3_FLOW)/6_final.v

# Timing of each mode at each corner on the final extraction
rev3-timing:
	$(REV3_MAKE) timing

# Sign off release 2.2 with the project's scripts at 6.666 ns
# The scripts run from release 2.2's sources, so that they read its chain
# table, the stricter antenna deck judges its GDS with the metal inside the
# SRAMs, and the bound of bist_en is timed on sign-off's slow extraction. The frozen comparison starts from release 2.0's final database.
REV3_SIGNOFF_DIR := build/signoff/lough_pmx_150_rev3
REV3_SIGNOFF = $(REV3_MAKE) SIGNOFF_CONFIG=signoff/lough_pmx_150_rev3.toml \
  SIGNOFF_DIR=$(REV3_SIGNOFF_DIR) SIM_SCRIPTS=$(REV3_SRC)/scripts \
  SIM_PERIOD_ARGS="--period 6.666" SLOW_PERIOD=6.666 SIM_BUILD=build/netlist_sims_152 \
  EXTRA_SIGNOFF_STEPS='$(call gds_checks,$(REV3_FLOW),rev3_150) \
    "scripts/check_bist_en_bound $(REV3_FLOW)/6_final.v --constraints $(REV3_SRC)/constraints --period 6.666 --spef $(REV3_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef --work build/bist_en_bound/rev3_150"'

.PHONY: signoff-lough_pmx_150_rev3 rev3-steps rev3-handoff test-rev3

# Release 2.2 must be the design that was signed off
signoff-lough_pmx_150_rev3: speed-gds rev3-gds
	@status=0; \
	scripts/check_release_hashes --release 2.2.1 $(REV3_FLOW) || status=1; \
	$(REV3_SIGNOFF) signoff-steps || status=1; \
	exit $$status

# Sign-off steps alone, on a release 2.2 database that is already built
rev3-steps:
	$(REV3_SIGNOFF) signoff-steps

# Hand-off views of release 2.2
rev3-handoff:
	$(REV3_MAKE) handoff HANDOFF_DIR=build/handoff_152 SIGNOFF_DIR=$(REV3_SIGNOFF_DIR)

# Sources, bench, placement and floorplan rules of release 2.2 in CI
test-rev3: rev3-sources rev3-synth
	cd $(REV3_SRC) && python3 -m pytest -q model
	scripts/check_bist_en_bound $(REV3_SYNTH) --constraints $(REV3_SRC)/constraints --period 6.666 \
	  --work build/bist_en_bound/rev3_synth
	$(call placed_release_checks,signoff/lough_pmx_150_rev3.toml,$(REV3_MAKE),$(REV3_FLOW),rev3)

# Picture of release 2.2 with the spare cells marked
.PHONY: rev3-picture
rev3-picture: $(REV3_FLOW)/reports/6_final_spares.png

$(REV3_FLOW)/reports/6_final_spares.png: $(REV3_FLOW)/6_final.odb $(ECO_DIR)/picture.py
	nets="$$(awk '/^Jumper / && !seen[$$2]++ {print $$2}' $(REV3_FLOW)/reports/6_1_patch.rpt)"; \
	test -n "$$nets" || { echo "rev3-picture: no jumpered nets in $(REV3_FLOW)/reports/6_1_patch.rpt"; exit 1; }; \
	klayout -zz -r $(ECO_DIR)/picture.py -rd def_file=$(REV3_FLOW)/6_final.def \
	  -rd mark='spare_*' -rd "nets=$$nets" -rd marker_um=12 -rd png_file=$@

# Spare cluster table of the integration notes, from release 2.2's final database
.PHONY: rev3-spares
rev3-spares:
	@test -n "$(HANDOFF_RUN)" || { echo "rev3-spares: name the run, as in make rev3-spares HANDOFF_RUN=name"; exit 1; }
	RELEASE_SETTINGS=$(SPEED_SETTINGS) openroad -python -no_init -no_splash -exit scripts/list_spares.py --run $(HANDOFF_RUN) \
	  $(REV3_FLOW)/6_final.odb doc/spares_152.rst
