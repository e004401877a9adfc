#==============================================================================
# views.mk : hand-off views, pin order and timing reports
#==============================================================================
# Included by flow.mk, for PD_DIR, PD_ENV, PD_VIEWS, CLOSING_IN, stamp_rule,
# PNR, PNR_FLAGS, OPENROAD and PYTHON.

VIEWS_DIR      ?= $(or $(BUILD),build)/views
VIEW_TOP       := $(or $(TOP),hydraulic_engine)
VIEW_BASE      := $(VIEWS_DIR)/$(VIEW_TOP)
VIEW_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_NOMINAL   := tt_025C_1v80
VIEW_MODES     := func shift
VIEWS_ENV       = $(PD_ENV) PD_VIEWS_DIR=$(VIEWS_DIR)

# The run that made the layout, named in the generated documents: the last
# sign-off row of runs/runs.csv unless given on the command line
VIEW_RUN       ?= $(shell awk -F, '$$4 == "signoff" { run = $$1 } END { print run }' runs/runs.csv)

# Committed pin order and generated records
PINS_DOC       ?= doc/pins
MODEL_TABLE    := doc/generated/model_timing.rst
MODEL_CORNERS  := ss_100C_1v60 ff_n40C_1v95
TIMING_RECORD  := runs/timing_reports.rst

VIEW_SPEFS     := $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).spef)
VIEW_SDCS      := $(foreach mode,$(VIEW_MODES),$(VIEW_BASE)_$(mode).sdc)
VIEW_LIBS      := $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).lib)
VIEW_MACROS    := $(patsubst $(PD_DIR)/views/%,$(VIEWS_DIR)/macros/%,$(PD_VIEWS))
VIEW_COPIES    := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/constraints/$(mode).sdc)
VIEW_CHECKS    := $(VIEWS_DIR)/checks/abstract.pass $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/checks/sdc_$(mode).pass)

VIEWS          := $(VIEW_BASE).odb $(VIEW_BASE).def $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v \
                  $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_MACROS) $(VIEW_CHECKS) \
                  $(VIEWS_DIR)/model/table.done $(VIEWS_DIR)/pins/compared

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------
VIEW_INPUTS    := flow/view_settings.tcl $(CLOSING_IN) $(filter-out $(CLOSING_IN),$(wildcard constraints/*.sdc)) $(PD_DIR)/final.odb

$(eval $(call stamp_rule,view_constraints,flow/view_constraints.tcl $(VIEW_INPUTS)))
$(eval $(call stamp_rule,timing_view,flow/timing_view.tcl $(VIEW_INPUTS)))
$(eval $(call stamp_rule,timing_reports,flow/timing_reports.tcl $(VIEW_INPUTS)))

#------------------------------------------------------------------------------
# Database, GDS and the SRAM views the block was built with
#------------------------------------------------------------------------------
$(VIEW_BASE).odb: $(PD_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_BASE).def: $(PD_DIR)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_BASE).gds: $(PD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/macros/%: $(PD_DIR)/views/%
	@mkdir -p $(@D)
	cp $< $@

#------------------------------------------------------------------------------
# Abstract, netlist, parasitics and pin order
#------------------------------------------------------------------------------
$(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_SPEFS) $(VIEWS_DIR)/pins/written &: $(PD_DIR)/stamps/views.sum
	@rm -rf $(VIEWS_DIR)/pins && mkdir -p $(VIEWS_DIR)/pins
	@echo "layout views"
	@$(VIEWS_ENV) $(PNR) $(PNR_FLAGS) flow/views.tcl < /dev/null > $(PD_DIR)/logs/views.log 2>&1 \
	    || { tail -n 40 $(PD_DIR)/logs/views.log; exit 1; }
	@touch $(VIEWS_DIR)/pins/written

# The neighbours place their pins from the committed files, so a fresh order
# that differs stops the views until the files are updated on purpose
$(VIEWS_DIR)/pins/compared: $(VIEWS_DIR)/pins/written $(wildcard $(PINS_DOC)/*.csv) scripts/pin_order_check.py
	$(PYTHON) scripts/pin_order_check.py --fresh $(VIEWS_DIR)/pins --committed $(PINS_DOC)
	@touch $@

.PHONY: pins-update
pins-update: $(VIEWS_DIR)/pins/written
	@mkdir -p $(PINS_DOC)
	rm -f $(PINS_DOC)/*.csv
	cp $(VIEWS_DIR)/pins/*.csv $(PINS_DOC)/

$(VIEWS_DIR)/checks/abstract.pass: $(VIEW_BASE).lef $(VIEW_BASE).def $(VIEWS_DIR)/pins/written \
                                   scripts/abstract_check.py scripts/abstract_read.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/abstract_check.py --lef $(VIEW_BASE).lef --def $(VIEW_BASE).def --top $(VIEW_TOP)
	@status=0; VIEW_LEF=$(VIEW_BASE).lef VIEW_TOP=$(VIEW_TOP) \
	    VIEW_PINS=$$(cat $(VIEWS_DIR)/pins/*.csv | grep -v -c -E '^(#|pin,)') \
	    $(OPENROAD) -no_init -no_splash -exit scripts/abstract_read.tcl < /dev/null > $(@D)/abstract_read.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|abstract read)' $(@D)/abstract_read.log || tail -n 20 $(@D)/abstract_read.log; \
	[ $$status -eq 0 ]
	@touch $@

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# The mode files without the port drivers, so that the chip top gives its own
$(VIEW_COPIES) &: $(wildcard constraints/*.sdc constraints/*.tcl)
	@mkdir -p $(VIEWS_DIR)/constraints
	cp $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) constraints/grade.tcl $(VIEWS_DIR)/constraints/
	sed '/^set_driving_cell /d' constraints/clocks.tcl > $(VIEWS_DIR)/constraints/clocks.tcl
	! grep -n set_driving_cell $(VIEWS_DIR)/constraints/*

$(VIEW_BASE)_%.sdc: $(VIEW_SPEFS) $(VIEW_COPIES) $(PD_DIR)/stamps/view_constraints.sum
	@echo "layout view constraints $*"
	@$(VIEWS_ENV) PD_VIEW_MODE=$* $(PNR) $(PNR_FLAGS) flow/view_constraints.tcl < /dev/null \
	    > $(PD_DIR)/logs/view_constraints_$*.log 2>&1 || { tail -n 40 $(PD_DIR)/logs/view_constraints_$*.log; exit 1; }

# Each SDC read in a session that sees the kit's cells and the views alone
$(VIEWS_DIR)/checks/sdc_%.pass: $(VIEW_BASE)_%.sdc $(VIEW_BASE).v $(VIEW_BASE)_ss_100C_1v60.spef $(VIEW_MACROS) \
                                scripts/sdc_check.tcl
	@mkdir -p $(@D)
	@status=0; VIEWS_DIR=$(VIEWS_DIR) VIEW_TOP=$(VIEW_TOP) VIEW_MODE=$* VIEW_CORNER=ss_100C_1v60 \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/sdc_check.tcl < /dev/null \
	    > $(@D)/sdc_$*.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|sdc check)' $(@D)/sdc_$*.log || tail -n 20 $(@D)/sdc_$*.log; \
	[ $$status -eq 0 ]
	@touch $@

#------------------------------------------------------------------------------
# Timing models
#------------------------------------------------------------------------------
# One corner a session. The tool writes the delay arcs without derates, so
# the slow and fast models get the grade's cell derates on them; the typical
# model stays nominal.
$(VIEW_BASE)_%.lib $(VIEWS_DIR)/model/%_own.tsv: $(VIEW_BASE)_%.spef $(VIEW_COPIES) \
                                                  $(PD_DIR)/stamps/timing_view.sum scripts/derate_model.py
	@echo "layout timing view $*"
	@$(VIEWS_ENV) PD_VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) flow/timing_view.tcl < /dev/null \
	    > $(PD_DIR)/logs/timing_view_$*.log 2>&1 || { tail -n 40 $(PD_DIR)/logs/timing_view_$*.log; exit 1; }
	@if [ "$*" = "$(VIEW_NOMINAL)" ]; then cp $(VIEWS_DIR)/model/$(VIEW_TOP)_$*.raw.lib $(VIEW_BASE)_$*.lib; \
	else $(PYTHON) scripts/derate_model.py --grade $(VIEWS_DIR)/constraints/grade.tcl \
	    --input $(VIEWS_DIR)/model/$(VIEW_TOP)_$*.raw.lib --output $(VIEW_BASE)_$*.lib; fi

# The models against the block's own timing, for the integration notes
$(VIEWS_DIR)/model/table.done: $(foreach corner,$(MODEL_CORNERS),$(VIEW_BASE)_$(corner).lib) \
                               $(VIEW_BASE)_func.sdc scripts/model_timing.py FORCE
	$(PYTHON) scripts/model_timing.py --views $(VIEWS_DIR) --top $(VIEW_TOP) --corners $(MODEL_CORNERS) \
	    --run $(VIEW_RUN) --output $(MODEL_TABLE)
	@touch $@

#------------------------------------------------------------------------------
# Timing reports
#------------------------------------------------------------------------------
# Setup and hold at the slow corner and hold at the fast one, each mode and
# corner in a session of its own
REPORT_SESSIONS := func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95

$(VIEWS_DIR)/reports/%.done: $(VIEW_SPEFS) $(PD_DIR)/stamps/timing_reports.sum
	@mkdir -p $(@D)
	@echo "layout timing reports $*"
	@$(VIEWS_ENV) PD_REPORT_MODE=$(word 1,$(subst _, ,$*)) PD_REPORT_CORNER=$(subst $(word 1,$(subst _, ,$*))_,,$*) \
	    $(PNR) $(PNR_FLAGS) flow/timing_reports.tcl < /dev/null > $(PD_DIR)/logs/timing_reports_$*.log 2>&1 \
	    || { tail -n 40 $(PD_DIR)/logs/timing_reports_$*.log; exit 1; }
	@touch $@

.PHONY: timing-reports
timing-reports: $(foreach session,$(REPORT_SESSIONS),$(VIEWS_DIR)/reports/$(session).done)
	$(PYTHON) scripts/timing_excerpts.py --reports $(VIEWS_DIR)/reports --run $(VIEW_RUN) --output $(TIMING_RECORD)

#------------------------------------------------------------------------------
# Checks on bad inputs
#------------------------------------------------------------------------------
.PHONY: views-bad-input
views-bad-input: $(VIEW_BASE).lef $(VIEW_BASE).def $(VIEW_BASE)_func.sdc $(VIEW_BASE).v $(VIEW_MACROS) \
                 $(VIEWS_DIR)/pins/written
	VIEWS_DIR=$(VIEWS_DIR) VIEW_TOP=$(VIEW_TOP) PINS_DOC=$(PINS_DOC) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) \
	    bash tests/views/run_bad_input.sh
