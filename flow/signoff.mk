# ------------------------------------------------------------------------------
# signoff.mk
# Hand-off views and the full sign-off run
# ------------------------------------------------------------------------------

SDC_SHIFT    ?= constraints/fce_shift.sdc
VIEWS_DIR    := $(BUILD)/views_out
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final.$(corner).spef)
SIGNOFF_OUT  := build/signoff/full
OWN_OUT      := $(BUILD)/own_scripts

.PHONY: views signoff

views: $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEWS_DIR)/$(TOP).gds

# ==============================================================================
# Hand-off views
# ==============================================================================

# finish.tcl writes the SPEF files together with final.odb
$(VIEW_SPEFS): $(BUILD)/final.odb ;

$(BUILD)/views.stamp: FORCE $(BUILD)/final.odb $(VIEW_SPEFS) $(MACRO_LIBS)
	@$(STAMP) $@ flow/views.tcl $(BUILD)/final.odb $(VIEW_SPEFS) $(SDC) $(SDC_SHIFT) $(MACRO_LIBS) \
	  $(foreach corner,$(VIEW_CORNERS),$(KIT)/lib/sky130_fd_sc_hd__$(corner).lib) --set THREADS=$(THREADS)

# Abstract, netlists and the SDC of each mode
$(VIEWS_DIR)/$(TOP).lef: $(BUILD)/views.stamp
	STAGE_DIR=$(BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=none SDC=$(SDC) SDC_SHIFT=$(SDC_SHIFT) \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_layout.log

# One session for each corner, since a session with several corners loaded
# gives every model the slow corner's clock arrival
$(VIEWS_DIR)/$(TOP)_%.lib: $(BUILD)/views.stamp
	STAGE_DIR=$(BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_SPEF=$(BUILD)/final.$*.spef SDC=$(SDC) \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_$*.log

$(VIEWS_DIR)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ==============================================================================
# Sign-off
# ==============================================================================

# $(call own_script,NAME,COMMAND) keeps the output of COMMAND in
# $(OWN_OUT)/NAME.txt, with its exit code on the last line, and goes on
# whatever the code.
own_script = $(2) > $(OWN_OUT)/$(1).txt 2>&1; echo "exit status $$?" >> $(OWN_OUT)/$(1).txt

OWN_SCRIPTS := clock_report hold_report check_floorplan check_scan scan_flush reset_sim

# The signoff command's own exit code is not kept, since its report.json
# carries the verdict and the summary reads that.
signoff: $(BUILD)/final.gds views
	signoff run signoff/fce.toml --out $(SIGNOFF_OUT) -j $(THREADS) 2>&1 | tee $(BUILD)/signoff_run.log || true
	rm -rf $(OWN_OUT) && mkdir -p $(OWN_OUT)
	$(call own_script,clock_report,$(MAKE) --no-print-directory clock-report)
	$(call own_script,hold_report,$(MAKE) --no-print-directory hold-report)
	$(call own_script,check_floorplan,$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD)/final.odb)
	$(call own_script,check_scan,$(OPENROAD) -python scripts/check_scan.py $(BUILD)/final.odb)
	$(call own_script,scan_flush,$(OPENROAD) -python scripts/scan_flush.py $(BUILD)/final.odb $(BUILD)/flush)
	$(call own_script,reset_sim,$(PYTHON) scripts/reset_sim.py --netlist $(BUILD)/final.v --work $(BUILD)/reset_sim)
	$(PYTHON) scripts/signoff_summary.py $(SIGNOFF_OUT)/report.json --pending signoff/pending \
	  $(foreach name,$(OWN_SCRIPTS),$(name)=$(OWN_OUT)/$(name).txt) | tee $(BUILD)/signoff_summary.txt
