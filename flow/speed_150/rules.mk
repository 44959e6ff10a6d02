# Release 2.0: the 150 MHz grade, built from release 1.1's sources

SPEED_BUILD := build/speed_150
SPEED_SRC := $(SPEED_BUILD)/src
SPEED_FLOW := $(SPEED_BUILD)/flow
SPEED_SYNTH := $(SPEED_BUILD)/synth/synth.v
SPEED_THREADS ?= 7
SPEED_SETTINGS := flow/speed_150/settings.tcl
SPEED_DESIGN := flow/speed_150/design.json

# Settings of every make session on release 2.0's layout
# The register read drivers are made in the order of run signoff_full,
# whose build was signed off.
SPEED_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(SPEED_FLOW) NETLIST=$(SPEED_SYNTH) \
  THREADS=$(SPEED_THREADS) RELEASE_SETTINGS=$(SPEED_SETTINGS) CORE_PERIOD=6.666 PAT_PERIOD=13.332 \
  READ_DRIVER_ORDER="6 4 2 0 7 5 3 1"

.PHONY: speed-sources speed-synth speed-place speed-layout speed-gds

speed-sources: $(SPEED_SRC)/design.json
speed-synth: $(SPEED_SYNTH)

# Rewrite a stamp only when the hash of its inputs changes
define speed_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of release 2.0 $(notdir $@) changed"; fi
endef

# Copy release 1.1's patched sources with release 2.0's design description
$(SPEED_BUILD)/stamps/sources: $(SPEED_DESIGN) $(ECO_STAMPS)/sources FORCE
	$(call speed_stamp,sources,$(filter-out FORCE,$^))

# The scenario generator times its stimulus and expected windows for a
# 7.272 ns core clock, and 8 of the 12 bench runs fail at 6.666 ns on
# windows alone (run speed_bench). The copy runs it with the grade's clock.
$(SPEED_SRC)/design.json: $(SPEED_BUILD)/stamps/sources $(ECO_SRC)/design.json
	rm -rf $(SPEED_SRC)
	mkdir -p $(SPEED_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(SPEED_SRC)/
	sed -i 's/^CLK = 7.272$$/CLK = 6.666/' $(SPEED_SRC)/tests/cases/generate_scenarios.py
	grep -q '^CLK = 6.666$$' $(SPEED_SRC)/tests/cases/generate_scenarios.py
	cd $(SPEED_SRC) && python3 tests/cases/generate_scenarios.py
	sed 's#$(SPEED_SRC)/##' $(SPEED_DESIGN) > $@.partial
	mv $@.partial $@

# Synthesize with release 1.0's script
# The script maps without a period, so the netlist is release 1.1's. Only
# the RTL and the design description start it again, not the documents.
$(SPEED_BUILD)/stamps/synth: $(SPEED_SRC)/design.json flow/synth.tcl $(wildcard flow/*.v) FORCE
	$(call speed_stamp,synth,$(filter-out FORCE,$^) $$(ls $(SPEED_SRC)/rtl/*.sv))

$(SPEED_SYNTH): $(SPEED_BUILD)/stamps/synth
	@mkdir -p $(dir $@) $(SPEED_BUILD)/logs
	cd $(SPEED_SRC) && SYNTH_DIR=$(CURDIR)/$(dir $@) yosys -c $(CURDIR)/flow/synth.tcl 2>&1 | tee $(CURDIR)/$(SPEED_BUILD)/logs/1_synth.log

# Layout stages of release 1.0 with release 2.0's settings and periods
speed-place: $(SPEED_SYNTH)
	$(SPEED_MAKE) $(SPEED_FLOW)/3_2_place.odb

speed-layout: $(SPEED_SYNTH)
	$(SPEED_MAKE) $(SPEED_FLOW)/6_1_eco.odb

speed-gds: $(SPEED_SYNTH)
	$(SPEED_MAKE) $(SPEED_FLOW)/6_final.gds $(SPEED_FLOW)/6_final.v

# Sign off release 2.0 with the project's scripts at 6.666 ns
# Release 2.0 must be the design that was signed off, because release 2.1
# is a metal-only change on its final database.
# Its frozen comparison starts from release 1.0's final database, which is
# therefore a prerequisite here. The scripts run from the copied sources, so
# that they read release 1.1's chain table, as release 2.0 changes no RTL.
RELEASE_1_ODB := build/flow/6_final.odb
SPEED_SIGNOFF_DIR := build/signoff/lough_pmx_150
SPEED_SIGNOFF = $(SPEED_MAKE) SIGNOFF_CONFIG=signoff/lough_pmx_150.toml \
  SIGNOFF_DIR=$(SPEED_SIGNOFF_DIR) SIM_SCRIPTS=$(SPEED_SRC)/scripts \
  SIM_PERIOD_ARGS="--period 6.666" SLOW_PERIOD=6.666 SIM_BUILD=build/netlist_sims_150 \
  EXTRA_SIGNOFF_STEPS='$(call gds_checks,$(SPEED_FLOW),speed_150)'

.PHONY: signoff-lough_pmx_150 speed-steps speed-handoff test-150
# Release 1.0's database is checked at the thread count that make signoff
# pins, or its stamps would call for a build of their own.
signoff-lough_pmx_150: THREADS = $(RELEASE_THREADS)
signoff-lough_pmx_150: $(RELEASE_1_ODB) speed-gds
	@status=0; \
	scripts/check_release_hashes --release 2.0.2 $(SPEED_FLOW) || status=1; \
	$(SPEED_SIGNOFF) signoff-steps || status=1; \
	exit $$status

# Sign-off steps alone, on a release 2.0 database that is already built
speed-steps:
	$(SPEED_SIGNOFF) signoff-steps

# Hand-off views of release 2.0
speed-handoff:
	$(SPEED_MAKE) handoff HANDOFF_DIR=build/handoff_150 SIGNOFF_DIR=$(SPEED_SIGNOFF_DIR)

# Sources, bench, placement and floorplan rules of a 150 MHz release in CI
# The arguments are the sign-off configuration, the release's make session,
# its flow folder and the prefix of its sign-off folders.
define placed_release_checks
	signoff run $(1) --only lock,design,bench --out build/signoff/$(4)_sources -j $(THREADS)
	$(2) $(3)/3_2_place.odb
	signoff run $(1) --early $(3)/3_2_place.odb --out build/signoff/$(4)_early -j $(THREADS)
	$(2) check-floorplan CHECK_ODB=$(3)/3_2_place.odb
endef

test-150: speed-sources speed-synth
	$(call placed_release_checks,signoff/lough_pmx_150.toml,$(SPEED_MAKE),$(SPEED_FLOW),speed)

# Picture of release 2.0 with the spare cells marked
.PHONY: speed-picture
speed-picture: $(SPEED_FLOW)/reports/6_final_spares.png

$(SPEED_FLOW)/reports/6_final_spares.png: $(SPEED_FLOW)/6_final.odb $(ECO_DIR)/picture.py
	klayout -zz -r $(ECO_DIR)/picture.py -rd def_file=$(SPEED_FLOW)/6_final.def \
	  -rd mark='spare_*' -rd marker_um=12 -rd png_file=$@

# Spare cluster table of the integration notes, from release 2.0's final database
.PHONY: speed-spares
speed-spares:
	@test -n "$(HANDOFF_RUN)" || { echo "speed-spares: name the run, as in make speed-spares HANDOFF_RUN=name"; exit 1; }
	openroad -python -no_init -no_splash -exit scripts/list_spares.py --run $(HANDOFF_RUN) \
	  $(SPEED_FLOW)/6_final.odb doc/spares.rst
