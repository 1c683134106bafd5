# ------------------------------------------------------------------------------
# Makefile
# Physical flow of the fce block
# ------------------------------------------------------------------------------

DESIGN      := fce
TOP         := fce
BUILD       := build/$(DESIGN)
THREADS     ?= 8
PYTHON      ?= python3
PYTHON_EXE  ?= python3

PDK_ROOT    ?= /opt/pdk
KIT         := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF    := $(KIT)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF    := $(KIT)/lef/sky130_fd_sc_hd.lef
LIB_SLOW    := $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAMS       := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

RTL         ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC         ?= constraints/fce_func.sdc

# The control region packs at the placer's target density against the mouth
# of the spine channel. On the floorplan of trial 020, 0.45 routed globally
# with 3 overflows after the congestion rounds; at 0.50 overflow was left
# after all 30 rounds and the router began taking the trunk rule off.
PLACE_DENSITY    ?= 0.45
PLACE_TIMING     ?= 0
PLACE_ROUTABILITY ?= 0
SIGNAL_LAYERS    := met1-met4
CLOCK_LAYERS     := met3-met4
# Clock nets route on met3 and met4, as they are estimated. Run 018 let
# them onto met2 and gave no trunk rule, to ease its overflow, and its upper
# clk_core tree detoured through the congestion (2.59 ns for one stage).
ROUTE_CLOCK_LAYERS := met3-met4

STAMP       := $(PYTHON) flow/stamp.py
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD    := openroad -no_init -no_splash -exit
TIMED        = /usr/bin/time -a -o $(BUILD)/stage_times.log -f '$(@F) %e s'

# Global-route overflow that lets the stage go on. The detailed router
# refuses guides with any overflow (DRT-0352: run 020 stopped there with 3),
# so only a trial that stops after global routing sets more than 0.
ROUTE_MAX_OVERFLOW ?= 0
# Clock nets over this span (um) that drive clock cells take the trunk rule;
# "none" puts it on no net. No net takes it: the post-route ECO's
# incremental detailed router does not keep the rule's wires. Run 025 (the
# rule on 62 trunks, taken off for the ECO's reroute) ended with 8 trunk
# nets in pieces, and run 023 (the rule kept) with 40. Trial 026, run 025's
# flow at eight threads with no rule, ended its ECO with no net in pieces
# (the extraction's resistor network counted net by net) and the same setup
# at ss (-0.388 ns in func, against -0.386 ns).
ROUTE_TRUNK_SPAN ?= none
# Upper clk_core and clk_cfg nets whose sinks see more slew than this (ns)
# at the tree stage's estimate are split by place under a clkbuf_16 per
# part (flow/cts.tcl); "none" splits none.
CTS_UPPER_SLEW ?= 0.35
# 0 leaves the post-route ECO's edits out (flow/eco.tcl)
ECO_EDITS ?= 1
ROUTE_ANTENNA_ROUNDS ?= 5
ROUTE_DR_ROUNDS ?= 64

export THREADS TOP TECH_LEF CELL_LEF LIB_SLOW PLACE_DENSITY PLACE_TIMING PLACE_ROUTABILITY \
       SIGNAL_LAYERS CLOCK_LAYERS ROUTE_CLOCK_LAYERS ROUTE_MAX_OVERFLOW ROUTE_TRUNK_SPAN ECO_EDITS ROUTE_ANTENNA_ROUNDS ROUTE_DR_ROUNDS \
       CTS_UPPER_SLEW

.PHONY: synth floorplan pdn scan global_place stitch place ci ci-function ci-early ci-flow check-floorplan \
        check-floorplan-selftest check-scan check-scan-selftest reset-sim dies-trial bench-dies clean FORCE

synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/floorplan.odb
pdn:          $(BUILD)/pdn.odb
scan:         $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
stitch:       $(BUILD)/stitch.odb
place:        $(BUILD)/place.odb

# ==============================================================================
# Run-time macro views
# ==============================================================================

# The SRAM Liberty asks 0.04 ns of transition at the address and mask pins,
# which no cell reaches at the slow corner, so the copy drops it and the
# constraints hold those pins to their own limit. The LEF copy gives every
# input a gate area, so that antenna repair protects the nets into the macros.
MACRO_LIBS  := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lib)
MACRO_LEFS  := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef)
export MACRO_LIBS MACRO_LEFS

$(BUILD)/views/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

$(BUILD)/views/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT' $@.tmp)
	mv $@.tmp $@

# ==============================================================================
# Stages
# ==============================================================================

# Each stage runs again only when the digest of its inputs changes.
$(BUILD)/synth.stamp: FORCE $(MACRO_LIBS)
	@$(STAMP) $@ flow/synth.tcl $(RTL) $(LIB_SLOW) $(MACRO_LIBS) --set TOP=$(TOP)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	STAGE_DIR=$(BUILD) RTL_FILES="$(RTL)" $(TIMED) yosys -c flow/synth.tcl -q -l $(BUILD)/synth.log
	@grep -E '^ +[0-9]+ .* cells$$' $(BUILD)/synth_stat.rpt | head -1 | sed 's/^ */synth: /'

$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth.v $(MACRO_LIBS) $(MACRO_LEFS)
	@$(STAMP) $@ flow/floorplan.tcl flow/macro_blockages.tcl $(BUILD)/synth.v $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) \
	  $(MACRO_LIBS) $(MACRO_LEFS) --set THREADS=$(THREADS)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	STAGE_DIR=$(BUILD) $(TIMED) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log

$(BUILD)/pdn.stamp: FORCE $(BUILD)/floorplan.odb
	@$(STAMP) $@ flow/pdn.tcl flow/checks.tcl $(BUILD)/floorplan.odb --set THREADS=$(THREADS)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	STAGE_DIR=$(BUILD) $(TIMED) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log

$(BUILD)/scan.stamp: FORCE $(BUILD)/pdn.odb
	@$(STAMP) $@ flow/scan.tcl flow/checks.tcl $(BUILD)/pdn.odb --set THREADS=$(THREADS)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	STAGE_DIR=$(BUILD) $(TIMED) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan.log

$(BUILD)/global_place.stamp: FORCE $(BUILD)/scan.odb
	@$(STAMP) $@ flow/global_place.tcl flow/checks.tcl $(BUILD)/scan.odb $(SDC) $(LIB_SLOW) $(MACRO_LIBS) \
	  --set SIGNAL_LAYERS=$(SIGNAL_LAYERS) --set CLOCK_LAYERS=$(CLOCK_LAYERS) --set PLACE_DENSITY=$(PLACE_DENSITY) \
	  --set PLACE_TIMING=$(PLACE_TIMING) --set PLACE_ROUTABILITY=$(PLACE_ROUTABILITY) --set THREADS=$(THREADS)

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	STAGE_DIR=$(BUILD) SDC=$(SDC) $(TIMED) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place.log

$(BUILD)/stitch.stamp: FORCE $(BUILD)/global_place.odb
	@$(STAMP) $@ flow/stitch.tcl flow/checks.tcl $(BUILD)/global_place.odb --set THREADS=$(THREADS)

$(BUILD)/stitch.odb: $(BUILD)/stitch.stamp
	STAGE_DIR=$(BUILD) $(TIMED) $(OPENROAD) flow/stitch.tcl 2>&1 | tee $(BUILD)/stitch.log

$(BUILD)/place.stamp: FORCE $(BUILD)/stitch.odb
	@$(STAMP) $@ flow/place.tcl flow/checks.tcl flow/fences.tcl $(BUILD)/stitch.odb $(SDC) $(LIB_SLOW) $(MACRO_LIBS) \
	  --set THREADS=$(THREADS)

$(BUILD)/place.odb: $(BUILD)/place.stamp
	STAGE_DIR=$(BUILD) SDC=$(SDC) $(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place.log
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/place.def $(BUILD)/place.png $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# ==============================================================================
# Checks
# ==============================================================================

CHECK_ODB ?= $(BUILD)/place.odb

check-floorplan: $(CHECK_ODB)
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(CHECK_ODB)

# The copy has one record buffer turned and moved onto its neighbour, so
# the check must fail on it.
check-floorplan-selftest: $(BUILD)/global_place.odb
	openroad -no_init -no_splash -exit -python flow/damage_floorplan.py $< $(BUILD)/selftest.odb
	! openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(BUILD)/selftest.odb \
	  > $(BUILD)/selftest.log 2>&1
	grep -E '^FAIL +macro_orientation' $(BUILD)/selftest.log
	grep -E '^FAIL +macro_spacing' $(BUILD)/selftest.log
	@echo "check-floorplan-selftest: the damaged copy fails as it should"

# The chains of the stitched database, and a copy with one chain damaged,
# which the check must fail
check-scan: $(BUILD)/stitch.odb
	openroad -no_init -no_splash -exit -python scripts/check_scan.py $<

check-scan-selftest: $(BUILD)/stitch.odb
	openroad -no_init -no_splash -exit -python flow/damage_scan.py $< $(BUILD)/scan_selftest.odb
	! openroad -no_init -no_splash -exit -python scripts/check_scan.py $(BUILD)/scan_selftest.odb \
	  > $(BUILD)/scan_selftest.log 2>&1
	grep -E '^PASS +chains ' $(BUILD)/scan_selftest.log
	grep -E '^FAIL +balance ' $(BUILD)/scan_selftest.log
	grep -E '^FAIL +lockups ' $(BUILD)/scan_selftest.log
	grep -E '^FAIL +falling_head ' $(BUILD)/scan_selftest.log
	grep -E '^FAIL +tails ' $(BUILD)/scan_selftest.log
	grep -E '^FAIL +port_gates ' $(BUILD)/scan_selftest.log
	grep -E '^FAIL +first_stages ' $(BUILD)/scan_selftest.log
	@echo "check-scan-selftest: the damaged copy traces and fails in every item as it should"

# Four-state simulation of the synthesized netlist through reset
reset-sim: $(BUILD)/synth.v
	$(PYTHON) scripts/reset_sim.py --netlist $< --work $(BUILD)/reset_sim

# Global placement is not timing-driven by default. With the lane fences, the
# timing-driven placer packed the control logic along the fences' edge, and
# global routing of that placement left tens of thousands of overflows after
# five rounds; the place and clock-tree stages repair timing instead.
ci-flow:
	$(MAKE) check-floorplan PLACE_TIMING=0 CHECK_ODB=$(BUILD)/stitch.odb
	$(MAKE) check-scan PLACE_TIMING=0

# ==============================================================================
# Dies per channel
# ==============================================================================

# Synthesizes a copy of the RTL with another DIES, for example
# make dies-trial DIES=8. The package in rtl/ stays as it is.
DIES ?= 4
TRIAL := build/dies$(DIES)

dies-trial: $(MACRO_LIBS)
	rm -rf $(TRIAL) && mkdir -p $(TRIAL)/rtl
	cp $(RTL) $(TRIAL)/rtl/
	sed -i 's/\(localparam int DIES *= *\)[0-9]\+;/\1$(DIES);/' $(TRIAL)/rtl/fce_pkg.sv
	grep -q 'localparam int DIES *= *$(DIES);' $(TRIAL)/rtl/fce_pkg.sv
	STAGE_DIR=$(TRIAL) RTL_FILES="$(addprefix $(TRIAL)/rtl/,$(notdir $(RTL)))" \
	  yosys -c flow/synth.tcl -q -l $(TRIAL)/synth.log
	@grep -E '^ +[0-9]+ .* cells$$' $(TRIAL)/synth_stat.rpt | head -1 | sed 's/^ */DIES $(DIES): /'

# Builds the testbench once against a copy of the RTL with another DIES, 8
# unless DIES is given, and runs the runs that adapt to it. The sign-off
# bench stays at the package's value. Each run must end with BENCH PASS, not
# counting Verilator's own lines, which start with "- ".
bench-dies: DIES = 8
BENCH_DIES_RUNS ?= dies record_full reset_core
BENCH_FILES     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD    := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
CELL_VERILOG    := $(KIT)/verilog
BENCH_DIES_DIR  ?= build/dies$(DIES)_bench

bench-dies:
	rm -rf $(BENCH_DIES_DIR) && mkdir -p $(BENCH_DIES_DIR)/rtl
	cp $(RTL) $(BENCH_DIES_DIR)/rtl/
	sed -i 's/\(localparam int DIES *= *\)[0-9]\+;/\1$(DIES);/' $(BENCH_DIES_DIR)/rtl/fce_pkg.sv
	grep -q 'localparam int DIES *= *$(DIES);' $(BENCH_DIES_DIR)/rtl/fce_pkg.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module fce_tb -o fce_tb --Mdir $(BENCH_DIES_DIR)/obj -j $(THREADS) \
	  $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v tb/models/*.v \
	  $(addprefix $(BENCH_DIES_DIR)/rtl/,$(notdir $(RTL))) $(BENCH_FILES) \
	  > $(BENCH_DIES_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIES_DIR)/build.log; exit 1; }
	@fail=0; \
	for run in $(BENCH_DIES_RUNS); do \
	  log=$(BENCH_DIES_DIR)/$$run.log; \
	  $(BENCH_DIES_DIR)/obj/fce_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  result=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$result" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "DIES $(DIES) $$run: $$result"; \
	  else \
	    echo "DIES $(DIES) $$run: FAILED ($$result, exit $$status), see $$log"; \
	    fail=1; \
	  fi; \
	done; \
	test $$fail -eq 0

clean:
	rm -rf $(BUILD) build/dies*

FORCE:

.DELETE_ON_ERROR:

# ==============================================================================
# Continuous integration
# ==============================================================================

# Each step runs even when an earlier one fails; the summary line counts them.
# Every step sees the same global placement, made without timing-driven mode,
# so that none of them places the design a second time.
CI_STEPS := ci-function bench-dies reset-sim ci-flow check-floorplan-selftest check-scan-selftest ci-early
CI_JOBS  ?= 8

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step PLACE_TIMING=0; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "==== $$step FAILED"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-function:
	signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci-function

ci-early: $(BUILD)/stitch.odb
	signoff run signoff/fce.toml --early $(BUILD)/stitch.odb -j $(CI_JOBS) --out build/signoff/ci-early

# ==============================================================================
# Back end
# ==============================================================================

include flow/backend.mk
include flow/signoff.mk
