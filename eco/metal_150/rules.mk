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
