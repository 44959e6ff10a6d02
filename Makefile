# Lough-PMX build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Run settings
THREADS ?= 4
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/func.sdc
FLOW_DIR ?= build/flow
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
export THREADS NETLIST SDC FLOW_DIR SYNTH_DIR

# Release settings and clock periods
# Release 1.0 sets none of these. The 150 MHz grade names its settings file,
# whose folder holds its own steps, and its periods, which the constraints
# read from the environment.
RELEASE_SETTINGS ?=
CORE_PERIOD ?=
PAT_PERIOD ?=
RELEASE_STEPS := $(if $(RELEASE_SETTINGS),$(sort $(wildcard $(dir $(RELEASE_SETTINGS))*.tcl)))
GRADE := $(if $(CORE_PERIOD), CORE_PERIOD=$(CORE_PERIOD) PAT_PERIOD=$(PAT_PERIOD))
export RELEASE_SETTINGS CORE_PERIOD PAT_PERIOD

# Order of the register read drivers in the 150 MHz grade's placement
# (flow/speed_150/drivers.tcl); each release of that grade names its own.
READ_DRIVER_ORDER ?=
export READ_DRIVER_ORDER

OPENROAD := openroad -no_init -no_splash -exit
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports

# Kit views that every layout stage reads
KIT_VIEWS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
  $(KIT)/lef/sg13g2_io.lef $(KIT)/lef/bondpad_70x70.lef \
  $(KIT)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(FLOW_DIR)/views/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/setRC.tcl
STAGE_COMMON := flow/settings.tcl flow/common.tcl $(RELEASE_SETTINGS) $(KIT_VIEWS)
CONSTRAINTS := $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc) $(wildcard constraints/*.sdc))

# Copy the SRAM's slow view with a usable output load limit
# The kit gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is
# the picofarad, which stops the resizer (RSZ-0169). The copy uses 0.064 pF,
# the largest load of the pin's own delay tables.
$(FLOW_DIR)/views/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# Rewrite a stamp only when the hash of its inputs and settings changes
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(notdir $@) changed"; fi
endef

# Run one OpenROAD stage with its log
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "make: running $(1)"
	@start=$$(date +%s); \
	$(OPENROAD) -log $(LOGS)/$(notdir $(basename $@)).log $(1); \
	echo "make: $(notdir $@) written in $$(( $$(date +%s) - start )) s"
endef

.PHONY: synth floorplan pdn gpl place check-floorplan FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
pdn: $(FLOW_DIR)/2_2_pdn.odb
gpl: $(FLOW_DIR)/3_1_gpl.odb
place: $(FLOW_DIR)/3_2_place.odb

# Synthesis
$(STAMPS)/synth: $(sort $(wildcard rtl/*.sv)) flow/synth.tcl $(wildcard flow/*.v) design.json FORCE
	$(call stamp,synth)

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(dir $@) $(LOGS)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log

# Floorplan and pad ring
$(STAMPS)/floorplan: flow/floorplan.tcl $(STAGE_COMMON) $(NETLIST) FORCE
	$(call stamp,floorplan THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,flow/floorplan.tcl)

# Power grid
$(STAMPS)/pdn: flow/pdn.tcl $(STAGE_COMMON) $(FLOW_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,pdn THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/2_2_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,flow/pdn.tcl)

# Global placement
$(STAMPS)/gpl: flow/gpl.tcl $(STAGE_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/2_2_pdn.odb FORCE
	$(call stamp,gpl THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/3_1_gpl.odb: $(STAMPS)/gpl
	$(call run_stage,flow/gpl.tcl)

# Repair and detailed placement
$(STAMPS)/place: flow/place.tcl flow/picture.py $(RELEASE_STEPS) $(STAGE_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/3_1_gpl.odb FORCE
	$(call stamp,place THREADS=$(THREADS)$(GRADE)$(if $(READ_DRIVER_ORDER), READ_DRIVER_ORDER=$(READ_DRIVER_ORDER)))

$(FLOW_DIR)/3_2_place.odb: $(STAMPS)/place
	$(call run_stage,flow/place.tcl)

# Floorplan and scan rules on the placed design
CHECK_ODB ?= $(FLOW_DIR)/3_2_place.odb
check-floorplan: $(CHECK_ODB)
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py $<

# Checks that continuous integration runs
.PHONY: test test-model test-latency test-signoff test-flow test-ring test-eco
TEST_STEPS := test-model test-latency test-signoff test-flow test-ring test-eco test-150 test-rev3

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "test: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "test: $$step failed"; \
	  fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model cases
test-model:
	python3 -m pytest -q model

# Latency from the elastic buffer to the edge link
test-latency:
	scripts/check_latency

# Sign-off of the sources: lock, design, bench, coverage and mutants
test-signoff:
	signoff run signoff/lough_pmx.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/sources -j $(THREADS)

# Flow through placement, early sign-off and floorplan rules
test-flow: $(FLOW_DIR)/3_2_place.odb
	signoff run signoff/lough_pmx.toml --early $(FLOW_DIR)/3_2_place.odb \
	  --out build/signoff/early -j $(THREADS)
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py $(FLOW_DIR)/3_2_place.odb

# TopMetal2 space beside wide lines (TM2.bR)
# scripts/check_topmetal2_spacing must give each case of
# tests/cases/topmetal2_lines.py its outcome, fail on the power grid's GDS
# as pdngen draws it, and pass once flow/ring.tcl has trimmed the ring.
RING_TEST_DIR := build/ring_test
test-ring: $(FLOW_DIR)/2_2_pdn.odb
	rm -rf $(RING_TEST_DIR)
	mkdir -p $(RING_TEST_DIR)/lines
	@wrong=0; \
	while read name outcome; do \
	  if scripts/check_topmetal2_spacing $(RING_TEST_DIR)/lines/$$name.gds > $(RING_TEST_DIR)/lines/$$name.log 2>&1; then \
	    result=pass; else result=fail; fi; \
	  echo "test-ring: case $$name: $$result, expected $$outcome"; \
	  if [ $$result != $$outcome ]; then wrong=$$((wrong + 1)); cat $(RING_TEST_DIR)/lines/$$name.log; fi; \
	done < <(python3 tests/cases/topmetal2_lines.py $(RING_TEST_DIR)/lines); \
	test $$wrong -eq 0
	RING_TEST_DIR=$(RING_TEST_DIR) $(OPENROAD) -log $(RING_TEST_DIR)/trim.log tests/ring/trim_pdn.tcl
	$(call stream_def,$(RING_TEST_DIR)/pdn.def,$(RING_TEST_DIR)/pdn.gds) > $(RING_TEST_DIR)/stream.log 2>&1
	$(call stream_def,$(RING_TEST_DIR)/pdn_trimmed.def,$(RING_TEST_DIR)/pdn_trimmed.gds) > $(RING_TEST_DIR)/stream_trimmed.log 2>&1
	! scripts/check_topmetal2_spacing $(RING_TEST_DIR)/pdn.gds
	scripts/check_topmetal2_spacing $(RING_TEST_DIR)/pdn_trimmed.gds

# Sources and bench of release 1.1
test-eco: eco-sources
	cd $(ECO_SRC) && python3 -m pytest -q model
	signoff run signoff/lough_pmx_channel_mask.toml --only lock,design,bench \
	  --out build/signoff/channel_mask_sources -j $(THREADS)

# Stages after placement
.PHONY: cts grt hold route eco antennas gds timing
cts: $(FLOW_DIR)/4_1_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
hold: $(FLOW_DIR)/5_5_hold_shift_fast.odb
route: $(FLOW_DIR)/5_6_route.odb
eco: $(FLOW_DIR)/6_1_eco.odb
antennas: $(FLOW_DIR)/6_1_antennas.odb
gds: $(FLOW_DIR)/6_final.gds

# Typical and fast views that the corner analysis reads
CORNER_VIEWS := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(FLOW_DIR)/views/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(FLOW_DIR)/views/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
CORNER_COMMON := $(STAGE_COMMON) flow/corners.tcl $(CORNER_VIEWS)

# Clock tree and timing repair
$(STAMPS)/cts: flow/cts.tcl $(CORNER_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/3_2_place.odb FORCE
	$(call stamp,cts THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/4_1_cts.odb: $(STAMPS)/cts
	$(call run_stage,flow/cts.tcl)

# Global route with slew, capacitance, setup and antenna repair
$(STAMPS)/grt: flow/route.tcl $(CORNER_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/4_1_cts.odb FORCE
	$(call stamp,grt THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/5_1_grt.odb: export ROUTE_STEP := global
$(FLOW_DIR)/5_1_grt.odb: $(STAMPS)/grt
	$(call run_stage,flow/route.tcl)

# Hold repair on the global routes, one corner a session
$(STAMPS)/hold_slow: flow/hold.tcl $(CORNER_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/5_1_grt.odb FORCE
	$(call stamp,hold_slow THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/5_2_hold_slow.odb: export HOLD_STEP := slow
$(FLOW_DIR)/5_2_hold_slow.odb: $(STAMPS)/hold_slow
	$(call run_stage,flow/hold.tcl)

$(STAMPS)/hold_shift_slow: flow/hold.tcl $(CORNER_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/5_2_hold_slow.odb FORCE
	$(call stamp,hold_shift_slow THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/5_3_hold_shift_slow.odb: export HOLD_STEP := shift_slow
$(FLOW_DIR)/5_3_hold_shift_slow.odb: $(STAMPS)/hold_shift_slow
	$(call run_stage,flow/hold.tcl)

$(STAMPS)/hold_fast: flow/hold.tcl $(CORNER_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/5_3_hold_shift_slow.odb FORCE
	$(call stamp,hold_fast THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/5_4_hold_fast.odb: export HOLD_STEP := fast
$(FLOW_DIR)/5_4_hold_fast.odb: $(STAMPS)/hold_fast
	$(call run_stage,flow/hold.tcl)

$(STAMPS)/hold_shift_fast: flow/hold.tcl $(CORNER_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/5_4_hold_fast.odb FORCE
	$(call stamp,hold_shift_fast THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/5_5_hold_shift_fast.odb: export HOLD_STEP := shift_fast
$(FLOW_DIR)/5_5_hold_shift_fast.odb: $(STAMPS)/hold_shift_fast
	$(call run_stage,flow/hold.tcl)

# Filler cells and detailed route
$(STAMPS)/route: flow/route.tcl $(CORNER_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/5_5_hold_shift_fast.odb FORCE
	$(call stamp,route THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/5_6_route.odb: export ROUTE_STEP := detail
$(FLOW_DIR)/5_6_route.odb: $(STAMPS)/route
	$(call run_stage,flow/route.tcl)

# Repair on the extracted routes in func, then hold in shift, and route the changes
$(STAMPS)/eco_func: flow/eco.tcl $(CORNER_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/5_6_route.odb FORCE
	$(call stamp,eco_func THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/6_1_eco_func.odb: export ECO_STEP := func
$(FLOW_DIR)/6_1_eco_func.odb: $(STAMPS)/eco_func
	$(call run_stage,flow/eco.tcl)

$(STAMPS)/eco: flow/eco.tcl $(CORNER_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/6_1_eco_func.odb FORCE
	$(call stamp,eco THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/6_1_eco.odb: export ECO_STEP := shift
$(FLOW_DIR)/6_1_eco.odb: $(STAMPS)/eco
	$(call run_stage,flow/eco.tcl)

# Timing of each mode at each corner, one corner a session
# The target reads the stage's database as it is and never rebuilds it, so
# that a report with other settings cannot start the flow again.
TIMING_STAGE ?= 6_1_eco
timing:
	@test -s $(FLOW_DIR)/$(TIMING_STAGE).odb || { echo "timing: $(FLOW_DIR)/$(TIMING_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/timing_summary.rpt
	@for mode in func shift bist; do \
	  for corner in slow typ fast; do \
	    REPORT_STAGE=$(TIMING_STAGE) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	      $(OPENROAD) -log $(LOGS)/timing_$${mode}_$${corner}.log flow/report.tcl > /dev/null; \
	  done; \
	done
	@cat $(REPORTS)/timing_summary.rpt

# SRAM input antennas on the routed database
# The stricter antenna deck counts the metal inside the SRAMs, which the
# flow's check does not, so the SRAM inputs that come near its limit are
# lifted onto jumpers and routed again.
$(STAMPS)/antennas: flow/antennas.tcl flow/jumpers.tcl $(STAGE_COMMON) $(FLOW_DIR)/6_1_eco.odb FORCE
	$(call stamp,antennas THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/6_1_antennas.odb: $(STAMPS)/antennas
	$(call run_stage,flow/antennas.tcl)

# Final database
# The final database is made from the antenna stage's. A release may put a
# stage of its own between the ECO and the final database instead, and
# names that stage's database in FINISH_INPUT.
FINISH_INPUT ?= 6_1_antennas
$(STAMPS)/finish: flow/finish.tcl flow/ring.tcl flow/picture.py $(STAGE_COMMON) $(FLOW_DIR)/$(FINISH_INPUT).odb FORCE
	$(call stamp,finish THREADS=$(THREADS)$(GRADE))

$(FLOW_DIR)/6_final.odb: export FINISH_INPUT := $(FINISH_INPUT)
$(FLOW_DIR)/6_final.odb: $(STAMPS)/finish
	$(call run_stage,flow/finish.tcl)

# GDS with seal ring and fill
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_SCRIPTS := $(KLAYOUT_KIT)/tech/scripts
STREAM_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
  $(KIT)/lef/sg13g2_io.lef $(KIT)/lef/bondpad_70x70.lef \
  $(KIT)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
STREAM_GDS := $(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/sg13g2_io.gds \
  $(KIT)/gds/bondpad_70x70.gds $(KIT)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz

# The seal ring cell draws its w parameter upright, so the die's height goes
# in as its width. The kit's filler fills the metals. Activ and GatPoly are
# filled by flow/fill.py, because the kit's filler had not finished them after
# 25 minutes on this die.
$(STAMPS)/gds: $(FLOW_DIR)/6_final.odb flow/stream.py flow/fill.py $(STREAM_LEFS) $(STREAM_GDS) FORCE
	$(call stamp,gds THREADS=$(THREADS)$(GRADE))

# Stream DEF $(1) into GDS $(2) with the cells' own layout
stream_def = klayout -zz -r flow/stream.py -rd def_file=$(1) -rd gds_file=$(2) \
  -rd tech_file=$(KIT)/sg13g2.lyt -rd map_file=$(KIT)/sg13g2.map \
  -rd "lef_files=$(STREAM_LEFS)" -rd "cell_gds_files=$(STREAM_GDS)" -rd top_name=lough_pmx

# Stream a final database, add the seal ring and fill, in flow folder $(1)
define stream_and_fill
	@echo "make: streaming $(1)/6_final.def"
	@start=$$(date +%s); \
	$(call stream_def,$(1)/6_final.def,$(1)/6_1_stream.gds) \
	  2>&1 | tee $(1)/logs/6_1_stream.log; \
	read width height < <(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(1)/6_final.def); \
	echo "make: adding the seal ring to a die of $$width by $$height um"; \
	$(KIT_KLAYOUT) -r $(KLAYOUT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width \
	  -rd input=$(1)/6_1_stream.gds -rd output=$(1)/6_2_seal.gds \
	  2>&1 | sed '/Box.destroy/d' | tee $(1)/logs/6_2_seal.log; \
	echo "make: filling metal"; \
	$(KIT_KLAYOUT) -r $(KLAYOUT_SCRIPTS)/filler.py -rd output_file=$(1)/6_3_metal.gds \
	  -rd no_activ $(1)/6_2_seal.gds 2>&1 | tee $(1)/logs/6_3_fill.log; \
	echo "make: filling Activ and GatPoly"; \
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(1)/6_3_metal.gds \
	  -rd output=$@.partial.gds -rd threads=$(THREADS) 2>&1 | tee $(1)/logs/6_4_activ.log; \
	mv $@.partial.gds $@; \
	echo "make: $(notdir $@) written in $$(( $$(date +%s) - start )) s"
endef

$(FLOW_DIR)/6_final.gds: $(STAMPS)/gds
	$(call stream_and_fill,$(FLOW_DIR))

# Netlist simulations of scan, capture, BIST and reset
.PHONY: sim-scan sim-capture sim-bist sim-reset

sim-scan: $(NETLIST)
	scripts/sim_scan $<

sim-capture: $(NETLIST)
	scripts/sim_capture $<

sim-bist: $(NETLIST)
	scripts/sim_bist $<

sim-reset: $(NETLIST)
	scripts/sim_reset_xcheck $<

# Current density of the supply grid at the sign-off power
# The currents come from the sign-off's ir check, which make does not run, so
# a missing file fails the check instead of starting a build.
CURRENT_ODB ?= $(FLOW_DIR)/6_final.odb
CURRENT_DIR ?= build/signoff/lough_pmx/ir
.PHONY: check-current

check-current:
	scripts/check_current_density $(CURRENT_ODB) $(CURRENT_DIR)

# Final netlist, written by the finishing stage
$(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb

# Full sign-off of the final chip and the project's own checks
# Each step runs even when an earlier one fails, so that one run lists every
# miss, and the last line counts them. The project's scripts find their
# harnesses and the specification's chain table beside themselves, so
# release 1.1 runs the copies in its patched sources.
SIGNOFF_CONFIG ?= signoff/lough_pmx.toml
SIGNOFF_DIR ?= build/signoff/lough_pmx
SIGNOFF_ARGS ?=
SIM_SCRIPTS ?= scripts
EXTRA_SIGNOFF_STEPS ?=
FINAL_NETLIST := $(FLOW_DIR)/6_final.v

# Delays of the final chip at the slow and fast corners
# Each corner is written in a session of its own from sign-off's parasitics.
# The rule reads the final database as it is and builds nothing, so a missing
# database or SPEF fails it.
SDF_DIR ?= $(FLOW_DIR)/sdf
.PHONY: sdf
sdf:
	@mkdir -p $(LOGS) $(SDF_DIR)
	@for corner in slow fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	  echo "sdf: writing $(SDF_DIR)/6_final_$$corner.sdf"; \
	  SDF_CORNER=$$corner SDF_ODB=$(FLOW_DIR)/6_final.odb SDF_FILE=$(SDF_DIR)/6_final_$$corner.sdf \
	    SDF_SPEF=$(SIGNOFF_DIR)/parasitics/$$spef.spef \
	    $(OPENROAD) -log $(LOGS)/6_final_$${corner}_sdf.log flow/sdf.tcl || exit 1; \
	done

# Netlist simulations with the delays of each corner
# Shift and capture run at 40 ns at both corners. The slow corner's functional
# clock runs at SLOW_PERIOD, because the SDF carries no clock uncertainty or
# derate, and the functional runs check behaviour, not timing.
# Release 2.0 runs every functional clock at its own 6.666 ns, the slow
# corner's too, and builds in its own folder, so that its runs and release
# 1.0's can go side by side.
SLOW_PERIOD ?= 10
SIM_PERIOD_ARGS ?=
SIM_BUILD ?= build/netlist_sims
SLOW_SDF := --sdf $(SDF_DIR)/6_final_slow.sdf --delays max
FAST_SDF := --sdf $(SDF_DIR)/6_final_fast.sdf --delays min
SDF_SIMS := sim-scan-slow sim-scan-fast sim-capture-slow sim-capture-fast \
  sim-bist-slow sim-bist-fast sim-reset-slow sim-reset-fast
.PHONY: sim-sdf $(SDF_SIMS)
sim-sdf: sdf
	$(MAKE) --no-print-directory -k $(SDF_SIMS)
sim-scan-slow:
	$(SIM_SCRIPTS)/sim_scan $(FINAL_NETLIST) $(SLOW_SDF) --build $(SIM_BUILD)/scan_slow
sim-scan-fast:
	$(SIM_SCRIPTS)/sim_scan $(FINAL_NETLIST) $(FAST_SDF) --build $(SIM_BUILD)/scan_fast
sim-capture-slow:
	$(SIM_SCRIPTS)/sim_capture $(FINAL_NETLIST) $(SLOW_SDF) --bist-period $(SLOW_PERIOD) --build $(SIM_BUILD)/capture_slow
sim-capture-fast:
	$(SIM_SCRIPTS)/sim_capture $(FINAL_NETLIST) $(FAST_SDF) $(SIM_PERIOD_ARGS) --build $(SIM_BUILD)/capture_fast
sim-bist-slow:
	$(SIM_SCRIPTS)/sim_bist $(FINAL_NETLIST) $(SLOW_SDF) --period $(SLOW_PERIOD) --build $(SIM_BUILD)/bist_slow
sim-bist-fast:
	$(SIM_SCRIPTS)/sim_bist $(FINAL_NETLIST) $(FAST_SDF) $(SIM_PERIOD_ARGS) --build $(SIM_BUILD)/bist_fast
sim-reset-slow:
	$(SIM_SCRIPTS)/sim_reset_xcheck $(FINAL_NETLIST) $(SLOW_SDF) --period $(SLOW_PERIOD) --build $(SIM_BUILD)/reset_slow
sim-reset-fast:
	$(SIM_SCRIPTS)/sim_reset_xcheck $(FINAL_NETLIST) $(FAST_SDF) $(SIM_PERIOD_ARGS) --build $(SIM_BUILD)/reset_fast
.PHONY: signoff signoff-steps signoff-lough_pmx signoff-lough_pmx_channel_mask

# Sign off the four releases
# Releases 1.0 and 2.0 build side by side, each at its own thread count.
# Release 1.1's ECO times the nets that it does not touch on release 1.0's
# sign-off extraction, so it follows release 1.0's sign-off. Release 2.0's
# sign-off compares its footprint with release 1.0's final database, so it
# waits for that too. Release 2.2 is laid out again from synthesis beside
# them at REV3_THREADS, and its sign-off waits for release 2.0's final
# database, which its frozen check compares with. A release runs on when
# another fails, so that one run lists every miss.
# Release 1.0's recorded hashes come from builds at 8 threads, so make
# signoff pins that count for releases 1.0 and 1.1. Release 2.0 takes
# SPEED_THREADS, 7 unless given, which fills 15 cores with the two builds.
RELEASE_THREADS := 8
signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j 3 signoff-releases THREADS=$(RELEASE_THREADS) || status=1; \
	echo "signoff: releases 1.0, 1.1, 2.0 and 2.2 in $$(( ($$(date +%s) - start) / 60 )) min"; \
	exit $$status

.PHONY: signoff-releases signoff-1.x
signoff-releases: signoff-1.x signoff-lough_pmx_150 signoff-lough_pmx_150_rev3

signoff-1.x: $(FLOW_DIR)/6_final.gds $(FINAL_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory signoff-lough_pmx || status=1; \
	$(MAKE) --no-print-directory signoff-lough_pmx_channel_mask || status=1; \
	exit $$status

# The stricter antenna deck on a release's GDS, with the metal inside the SRAMs
# $(1) flow folder, $(2) the deck's build folder
antenna_deck = "scripts/check_antenna_deck $(1)/6_final.gds build/antenna_deck/$(2) --def $(1)/6_final.def --threads 4"

# The project's own checks of a release's GDS: the stricter antenna deck and
# the TopMetal2 space beside wide lines (TM2.bR), which the kit's deck in
# sign-off does not find between two wide lines
# $(1) flow folder, $(2) the antenna deck's build folder
gds_checks = $(call antenna_deck,$(1),$(2)) "scripts/check_topmetal2_spacing $(1)/6_final.gds"

# Release 1.0 must be the design that was signed off
signoff-lough_pmx: $(FLOW_DIR)/6_final.gds $(FINAL_NETLIST)
	@status=0; \
	scripts/check_release_hashes --release 1.0.3 $(FLOW_DIR) || status=1; \
	$(MAKE) --no-print-directory signoff-steps \
	  EXTRA_SIGNOFF_STEPS='$(call gds_checks,$(FLOW_DIR),lough_pmx)' || status=1; \
	exit $$status

# Steps of one design's sign-off, on a database that is already built
signoff-steps:
	@test -s $(FINAL_NETLIST) || { echo "signoff: $(FINAL_NETLIST) is missing"; exit 1; }
	@passed=0; failed=0; \
	for step in \
	    "signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) -j $(THREADS) $(SIGNOFF_ARGS)" \
	    "$(SIM_SCRIPTS)/sim_scan $(FINAL_NETLIST) --build $(SIM_BUILD)/scan" \
	    "$(SIM_SCRIPTS)/sim_capture $(FINAL_NETLIST) $(SIM_PERIOD_ARGS) --build $(SIM_BUILD)/capture" \
	    "$(SIM_SCRIPTS)/sim_bist $(FINAL_NETLIST) $(SIM_PERIOD_ARGS) --build $(SIM_BUILD)/bist" \
	    "$(SIM_SCRIPTS)/sim_reset_xcheck $(FINAL_NETLIST) $(SIM_PERIOD_ARGS) --build $(SIM_BUILD)/reset" \
	    "$(MAKE) --no-print-directory -k -j $(THREADS) sim-sdf" \
	    "scripts/check_current_density $(FLOW_DIR)/6_final.odb $(SIGNOFF_DIR)/ir" \
	    "openroad -python -no_init -no_splash -exit scripts/check_floorplan.py $(FLOW_DIR)/6_final.odb" \
	    "$(SIM_SCRIPTS)/check_latency $(SIM_PERIOD_ARGS) --build $(SIM_BUILD)/latency" \
	    $(EXTRA_SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "signoff: failed: $$step"; \
	  fi; \
	done; \
	echo "signoff: $(SIGNOFF_CONFIG): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of the final database
# The target reads the final database and sign-off's parasitics as they are
# and builds neither, so a missing input stops it. HANDOFF_RUN names the run
# in the generated files, and doc/pinout.rst is written again.
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_MODES := func shift bist
# The constraints of every mode lie beside the functional SDC
CONSTRAINTS_DIR := $(patsubst %/,%,$(dir $(SDC)))
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS := $(foreach view,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
  $(HANDOFF_DIR)/work/views/RM_IHPSG13_1P_256x48_c2_bm_bist_$(view).lib)
HANDOFF_INPUTS := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(CONSTRAINTS_DIR)/$(mode).sdc)
HANDOFF_FILES := gds/lough_pmx.gds netlist/lough_pmx.v netlist/lough_pmx_pg.v lef/lough_pmx.lef \
  $(foreach mode,$(HANDOFF_MODES),sdc/lough_pmx_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),spef/lough_pmx_$(corner).spef lib/lough_pmx_$(corner).lib) \
  pinout.rst
HANDOFF_SESSION = HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -log $(HANDOFF_DIR)/work/logs/$(1).log flow/handoff.tcl
.PHONY: handoff

# Copy the SRAM's views with the flow's load limit correction
$(HANDOFF_DIR)/work/views/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

handoff: $(HANDOFF_VIEWS)
	@if [ -z "$(HANDOFF_RUN)" ]; then \
	  echo "handoff: name the run of the final database, as in make handoff HANDOFF_RUN=name"; \
	  exit 1; \
	fi
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$input ]; then \
	    echo "handoff: missing input $$input"; \
	    missing=$$((missing + 1)); \
	  fi; \
	done; \
	test $$missing -eq 0
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,gds netlist spef sdc lef lib work/sdc work/logs)
	@rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

	@echo "handoff: copying the GDS of run $(HANDOFF_RUN)"
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/gds/lough_pmx.gds

	@echo "handoff: writing the netlists and the abstract"
	HANDOFF_STEP=netlist $(call HANDOFF_SESSION,netlist)
# Stop when the database's netlist is not the one that the netlist
# simulations and sign-off read
	@cmp -s $(HANDOFF_DIR)/netlist/lough_pmx.v $(FLOW_DIR)/6_final.v || \
	  { echo "handoff: the database's netlist differs from $(FLOW_DIR)/6_final.v"; exit 1; }

	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_STEP=sdc HANDOFF_MODE=$$mode $(call HANDOFF_SESSION,sdc_$$mode); \
	  python3 scripts/annotate_sdc.py --mode $$mode --constraints $(CONSTRAINTS_DIR)/$$mode.sdc \
	    --written $(HANDOFF_DIR)/work/sdc/$$mode.sdc --run $(HANDOFF_RUN) \
	    --output $(HANDOFF_DIR)/sdc/lough_pmx_$$mode.sdc; \
	  HANDOFF_STEP=check_sdc HANDOFF_MODE=$$mode $(call HANDOFF_SESSION,check_sdc_$$mode); \
	done

# One corner a session, because with several corners loaded a generated
# clock takes the slow latency at the other corners too
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: copying sign-off's parasitics at $$corner"; \
	  cp $(SIGNOFF_DIR)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/lough_pmx_$$corner.spef; \
	  HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(call HANDOFF_SESSION,model_$$corner); \
	done

# Stop when an arc of a model differs from the timing of the final netlist
	@echo "handoff: comparing the timing models with the final netlist"
	scripts/compare_models --models $(HANDOFF_DIR)/lib --netlist $(FLOW_DIR)/6_final.v \
	  --sdc $(CONSTRAINTS_DIR)/func.sdc --spef $(SIGNOFF_DIR)/parasitics --views $(HANDOFF_DIR)/work/views \
	  --work $(HANDOFF_DIR)/work/compare --threads $(THREADS) 2>&1 | tee $(HANDOFF_DIR)/work/logs/compare_models.log

	@echo "handoff: writing doc/pinout.rst"
	openroad -python -no_init -no_splash -exit scripts/write_pinout.py --run $(HANDOFF_RUN) \
	  $(FLOW_DIR)/6_final.odb doc/pinout.rst
	cp doc/pinout.rst $(HANDOFF_DIR)/pinout.rst

	@echo "handoff: views of run $(HANDOFF_RUN) in $(HANDOFF_DIR)"
	@find $(HANDOFF_DIR) -path $(HANDOFF_DIR)/work -prune -o -type f -printf '  %-44P %12s bytes\n' | sort

# Release 1.1, built as an ECO on release 1.0's final database
include eco/channel_mask/rules.mk

# Release 2.0, the 150 MHz grade, built from release 1.1's sources
include flow/speed_150/rules.mk

# Release 2.2, the 150 MHz grade laid out again with its RTL mended
include eco/rev3_150/rules.mk
