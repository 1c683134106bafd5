# ------------------------------------------------------------------------------
# backend.mk
# Clock tree, routing, fill and GDS stages
# ------------------------------------------------------------------------------

LIB_FAST    := $(KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL := $(KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SDC_SHIFT   ?= constraints/fce_shift.sdc
RCX_RULES   := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre
LAYER_MAP   := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
CELL_GDS    := $(KIT)/gds/sky130_fd_sc_hd.gds
SRAM_GDS    := $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)
RCX_FILES   := $(foreach corner,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre)

export LIB_FAST LIB_TYPICAL SDC_SHIFT RCX_RULES

.PHONY: cts route eco eco2 eco3 finish gds clock-report hold-report

cts:    $(BUILD)/cts.odb
route:  $(BUILD)/route.odb
eco:    $(BUILD)/eco.odb
eco2:   $(BUILD)/eco2.odb
eco3:   $(BUILD)/eco3.odb
finish: $(BUILD)/final.odb
gds:    $(BUILD)/final.gds

# ==============================================================================
# Stages
# ==============================================================================

$(BUILD)/cts.stamp: FORCE $(BUILD)/place.odb
	@$(STAMP) $@ flow/cts.tcl flow/checks.tcl flow/fences.tcl $(BUILD)/place.odb $(SDC) $(SDC_SHIFT) $(LIB_SLOW) $(LIB_FAST) \
	  $(MACRO_LIBS) --set THREADS=$(THREADS) --set CTS_UPPER_SLEW=$(CTS_UPPER_SLEW)

# The second run repairs hold in scan shift on the first one's result
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	STAGE_DIR=$(BUILD) SDC=$(SDC) $(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log
	STAGE_DIR=$(BUILD) SDC=$(SDC) CTS_PHASE=shift $(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee -a $(BUILD)/cts.log

$(BUILD)/route.stamp: FORCE $(BUILD)/cts.odb
	@$(STAMP) $@ flow/route.tcl flow/checks.tcl $(BUILD)/cts.odb $(SDC) $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) $(MACRO_LIBS) \
	  --set SIGNAL_LAYERS=$(SIGNAL_LAYERS) --set ROUTE_CLOCK_LAYERS=$(ROUTE_CLOCK_LAYERS) --set THREADS=$(THREADS) \
	  --set ROUTE_MAX_OVERFLOW=$(ROUTE_MAX_OVERFLOW) --set ROUTE_TRUNK_SPAN=$(ROUTE_TRUNK_SPAN) --set ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS) \
	  --set ROUTE_DR_ROUNDS=$(ROUTE_DR_ROUNDS)

$(BUILD)/route.odb: $(BUILD)/route.stamp
	STAGE_DIR=$(BUILD) SDC=$(SDC) $(TIMED) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route.log

# The ECO repairs slew, capacitance and hold on the extracted route at ss,
# tt and ff in both modes, keeping setup, and routes its changes. The routed
# database is extracted in a session of its own, since extraction drops the
# detailed router's patches.
$(BUILD)/eco.stamp: FORCE $(BUILD)/route.odb
	@$(STAMP) $@ flow/eco.tcl flow/checks.tcl $(BUILD)/route.odb $(SDC) $(SDC_SHIFT) $(LIB_SLOW) $(LIB_TYPICAL) \
	  $(LIB_FAST) $(MACRO_LIBS) $(RCX_FILES) --set SIGNAL_LAYERS=$(SIGNAL_LAYERS) --set ROUTE_CLOCK_LAYERS=$(ROUTE_CLOCK_LAYERS) \
	  --set THREADS=$(THREADS) --set ECO_EDITS=$(ECO_EDITS) --set ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS) --set ROUTE_DR_ROUNDS=$(ROUTE_DR_ROUNDS)

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	STAGE_DIR=$(BUILD) SDC=$(SDC) ECO_PHASE=extract $(TIMED) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log
	STAGE_DIR=$(BUILD) SDC=$(SDC) $(TIMED) $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(BUILD)/eco.log

# The second pass repairs what the first pass's reroute left, on eco.odb
# and its SPEF (flow/eco.tcl, ECO_PASS=2).
$(BUILD)/eco2.stamp: FORCE $(BUILD)/eco.odb
	@$(STAMP) $@ flow/eco.tcl flow/checks.tcl $(BUILD)/eco.odb $(BUILD)/eco.ss_100C_1v60.spef $(BUILD)/eco.tt_025C_1v80.spef \
	  $(BUILD)/eco.ff_n40C_1v95.spef $(SDC) $(SDC_SHIFT) $(LIB_SLOW) $(LIB_TYPICAL) \
	  $(LIB_FAST) $(MACRO_LIBS) $(RCX_FILES) --set SIGNAL_LAYERS=$(SIGNAL_LAYERS) --set ROUTE_CLOCK_LAYERS=$(ROUTE_CLOCK_LAYERS) \
	  --set THREADS=$(THREADS) --set ECO_EDITS=$(ECO_EDITS) --set ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS) --set ROUTE_DR_ROUNDS=$(ROUTE_DR_ROUNDS)

$(BUILD)/eco2.odb: $(BUILD)/eco2.stamp
	STAGE_DIR=$(BUILD) SDC=$(SDC) ECO_PASS=2 $(TIMED) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco2.log

# The third pass takes the last violations on eco2.odb and its SPEF, with
# the repeaters of delay cells left to its setup repair (ECO_PASS=3).
$(BUILD)/eco3.stamp: FORCE $(BUILD)/eco2.odb
	@$(STAMP) $@ flow/eco.tcl flow/checks.tcl $(BUILD)/eco2.odb $(BUILD)/eco2.ss_100C_1v60.spef $(BUILD)/eco2.tt_025C_1v80.spef \
	  $(BUILD)/eco2.ff_n40C_1v95.spef $(SDC) $(SDC_SHIFT) $(LIB_SLOW) $(LIB_TYPICAL) \
	  $(LIB_FAST) $(MACRO_LIBS) $(RCX_FILES) --set SIGNAL_LAYERS=$(SIGNAL_LAYERS) --set ROUTE_CLOCK_LAYERS=$(ROUTE_CLOCK_LAYERS) \
	  --set THREADS=$(THREADS) --set ECO_EDITS=$(ECO_EDITS) --set ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS) --set ROUTE_DR_ROUNDS=$(ROUTE_DR_ROUNDS)

$(BUILD)/eco3.odb: $(BUILD)/eco3.stamp
	STAGE_DIR=$(BUILD) SDC=$(SDC) ECO_PASS=3 $(TIMED) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco3.log

$(BUILD)/finish.stamp: FORCE $(BUILD)/eco3.odb
	@$(STAMP) $@ flow/finish.tcl flow/checks.tcl $(BUILD)/eco3.odb $(SDC) $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) \
	  $(MACRO_LIBS) $(RCX_FILES) --set THREADS=$(THREADS)

$(BUILD)/final.odb: $(BUILD)/finish.stamp
	STAGE_DIR=$(BUILD) SDC=$(SDC) $(TIMED) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/finish.log

$(BUILD)/gds.stamp: FORCE $(BUILD)/final.odb
	@$(STAMP) $@ flow/gds.py $(BUILD)/final.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP)

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(TIMED) $(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ $(TOP) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --layout $(CELL_GDS) $(SRAM_GDS) --map $(LAYER_MAP) 2>&1 | tee $(BUILD)/gds.log

# ==============================================================================
# Clock and hold reports
# ==============================================================================

clock-report: $(BUILD)/final.odb
	$(PYTHON) scripts/clock_report.py $< | tee $(BUILD)/clock_report.txt

hold-report: $(BUILD)/final.odb
	$(PYTHON) scripts/hold_report.py $< | tee $(BUILD)/hold_report.txt
