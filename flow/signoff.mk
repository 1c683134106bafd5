# ------------------------------------------------------------------------------
# signoff.mk
# Hand-off views, hand-off documents and the full sign-off run
# ------------------------------------------------------------------------------

SDC_SHIFT    ?= constraints/fce_shift.sdc
VIEWS_DIR    := $(BUILD)/views_out
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SDCS    := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final.$(corner).spef)
VIEW_ENV      = STAGE_DIR=$(BUILD) VIEWS_DIR=$(VIEWS_DIR) SDC=$(SDC) SDC_SHIFT=$(SDC_SHIFT)
SIGNOFF_OUT  := build/signoff/full
OWN_OUT      := $(BUILD)/own_scripts

# The run that built $(BUILD)/final.odb names every generated figure.
RUN         ?=
RUN_COMMIT  ?=
HOLD_JOBS   ?= 3
RUN_ARGS     = --run $(RUN) $(if $(RUN_COMMIT),--commit $(RUN_COMMIT))
DOC_GOALS   := signoff hold-doc pin-order integration-doc handoff-docs

ifneq ($(filter $(DOC_GOALS),$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error name the run that builds $(BUILD)/final.odb, for example 'make $(firstword $(filter $(DOC_GOALS),$(MAKECMDGOALS))) RUN=013')
endif
endif

.PHONY: views signoff $(DOC_GOALS)

views: $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS_DIR)/$(TOP).gds

# ==============================================================================
# Hand-off views
# ==============================================================================

# finish.tcl writes the SPEF files together with final.odb
$(VIEW_SPEFS): $(BUILD)/final.odb ;

# The thread count is left out of the stamp, since no view depends on it.
$(BUILD)/views.stamp: FORCE $(BUILD)/final.odb $(VIEW_SPEFS) $(MACRO_LIBS)
	@$(STAMP) $@ flow/views.tcl $(BUILD)/final.odb $(VIEW_SPEFS) $(SDC) $(SDC_SHIFT) $(MACRO_LIBS) \
	  $(foreach corner,$(VIEW_CORNERS),$(KIT)/lib/sky130_fd_sc_hd__$(corner).lib)

# Abstract, netlists and the committed constraints of each mode
$(VIEWS_DIR)/$(TOP).lef: $(BUILD)/views.stamp
	$(VIEW_ENV) VIEW_CORNER=none $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_layout.log

# One session for each corner, since a session with several corners loaded
# gives every model the slow corner's clock arrival. The model session writes
# the Liberty model and the SPEF.
$(VIEWS_DIR)/$(TOP)_%.lib: $(BUILD)/views.stamp
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_MODE=model VIEW_SPEF=$(BUILD)/final.$*.spef \
	  $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_model_$*.log

# The constraints of each mode as resolved at each corner, in sessions of
# their own, since the model session reads them without the drivers.
$(VIEWS_DIR)/$(TOP)_func_%.sdc: $(BUILD)/views.stamp
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_MODE=func VIEW_SPEF=$(BUILD)/final.$*.spef \
	  $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_func_$*.log

$(VIEWS_DIR)/$(TOP)_shift_%.sdc: $(BUILD)/views.stamp
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_MODE=shift VIEW_SPEF=$(BUILD)/final.$*.spef \
	  $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_shift_$*.log

$(VIEWS_DIR)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ==============================================================================
# Hand-off documents
# ==============================================================================

# Each rewrites its own generated regions of a document under doc/.
HOLD_DOC        = $(PYTHON) scripts/hold_report.py $(BUILD)/final.odb --jobs $(HOLD_JOBS) \
                  --rst doc/hold_report.rst $(RUN_ARGS)
PIN_ORDER       = $(OPENROAD) -python scripts/pin_order.py $(BUILD)/final.odb --lef $(VIEWS_DIR)/$(TOP).lef \
                  --tech-lef $(TECH_LEF) --rst doc/integration.rst $(RUN_ARGS)
INTEGRATION_DOC = $(PYTHON) scripts/handoff_figures.py --views $(VIEWS_DIR) --odb $(BUILD)/final.odb \
                  --report $(SIGNOFF_OUT)/report.json --pending signoff/pending --own $(OWN_OUT) \
                  --rst doc/integration.rst $(RUN_ARGS)

hold-doc: $(BUILD)/final.odb $(VIEW_SPEFS) $(MACRO_LIBS)
	$(HOLD_DOC)

pin-order: $(BUILD)/final.odb $(VIEWS_DIR)/$(TOP).lef
	$(PIN_ORDER)

integration-doc: views
	$(INTEGRATION_DOC)

handoff-docs: hold-doc pin-order integration-doc

# ==============================================================================
# Sign-off
# ==============================================================================

# $(call own_script,NAME,COMMAND) keeps the output of COMMAND in
# $(OWN_OUT)/NAME.txt, with its exit code on the last line, and goes on
# whatever the code.
own_script = $(2) > $(OWN_OUT)/$(1).txt 2>&1; echo "exit status $$?" >> $(OWN_OUT)/$(1).txt

OWN_SCRIPTS := clock_report hold_report check_floorplan check_scan scan_flush reset_sim pin_order handoff_figures

# The signoff command's own exit code is not kept, since its report.json
# carries the verdict and the summary reads that. The hold report and the
# pin order also rewrite their tables in doc/, and the hand-off figures, run
# after every other script, take the verdict and the pending rows into the
# integration notes.
signoff: $(BUILD)/final.gds views
	signoff run signoff/fce.toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(THREADS) 2>&1 | tee $(BUILD)/signoff_run.log || true
	rm -rf $(OWN_OUT) && mkdir -p $(OWN_OUT)
	$(call own_script,clock_report,$(MAKE) --no-print-directory clock-report)
	$(call own_script,hold_report,$(HOLD_DOC))
	$(call own_script,check_floorplan,$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD)/final.odb)
	$(call own_script,check_scan,$(OPENROAD) -python scripts/check_scan.py $(BUILD)/final.odb)
	$(call own_script,scan_flush,$(OPENROAD) -python scripts/scan_flush.py $(BUILD)/final.odb $(BUILD)/flush)
	$(call own_script,reset_sim,$(PYTHON) scripts/reset_sim.py --netlist $(BUILD)/final.v --work $(BUILD)/reset_sim)
	$(call own_script,pin_order,$(PIN_ORDER))
	$(call own_script,handoff_figures,$(INTEGRATION_DOC))
	$(PYTHON) scripts/signoff_summary.py $(SIGNOFF_OUT)/report.json --pending signoff/pending \
	  $(foreach name,$(OWN_SCRIPTS),$(name)=$(OWN_OUT)/$(name).txt) | tee $(BUILD)/signoff_summary.txt
