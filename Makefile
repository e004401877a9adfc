#==============================================================================
# Makefile : build, check and sign-off of hydraulic_engine
#==============================================================================

SHELL           := /bin/bash
.SHELLFLAGS     := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL   := synth

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
TOP             := hydraulic_engine
BUILD           := build
PYTHON          ?= python3
DESIGN_JSON     := design.json

# $(call design,EXPRESSION): a list from design.json, with d as the document
design           = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(str(x) for x in $(1)))')

RTL_FILES       := $(call design,d["files"])
RTL_INC         := $(call design,d["inc"])
BENCH_TOP       := $(call design,[d["bench"]["top"]])
BENCH_FILES     := $(call design,d["bench"]["files"])
BENCH_INC       := $(call design,d["bench"]["inc"])
BENCH_DATA      := $(call design,d["bench"]["data"])
BENCH_SECONDS   := $(call design,[d["bench"]["seconds"]])
PERIOD_NS       := $(call design,[d["clocks"][0]["period_ns"]])
CLOCK_PORTS     := $(call design,[c["port"] for c in d["clocks"]])
MACROS          := $(call design,d["macros"])

# Scan ports: held in function mode, outputs left out of comparisons
SCAN_HOLDS      := scan_en=0
SCAN_OUTPUTS    := scan_out

SDC_FUNC        := constraints/func.sdc
SDC_SHIFT       := constraints/shift.sdc
SDC_FILES       := $(SDC_FUNC) $(SDC_SHIFT)
SDC_SOURCES      = $(wildcard constraints/*.tcl) /opt/signoff/sdc.tcl

KIT_CELLS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACRO_MODELS    := $(foreach macro,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(macro).v)

SIGNOFF_CONFIG  := signoff/$(TOP).toml

include tools/tools.mk

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its files and words changes, so
# a stage that depends on it reruns on new content, never on a new date.
STAMPS          := $(BUILD)/stamps

define update_stamp
@mkdir -p $(@D)
@{ printf '%s\n' $(STAMP_WORDS); find $(STAMP_FILES) -type f -print0 | sort -z | xargs -0 sha256sum; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

#------------------------------------------------------------------------------
# Reference model and cases
#------------------------------------------------------------------------------
MODEL_TESTS     ?= tests/test_model.py

.PHONY: model model-check cases cases-check
# Writes the bench's expected frames, then tests the model
model: cases
	$(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_TESTS)

# The committed cases equal a fresh generation, and the model tests pass
model-check: cases-check
	$(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_TESTS)

# Case files are generated from the model and committed with it
cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

#------------------------------------------------------------------------------
# RTL lint
#------------------------------------------------------------------------------
LINT_DIR        := $(BUILD)/lint
VERILATOR       := verilator
VERILATOR_LINT  := --lint-only --timing

$(STAMPS)/lint.sha: STAMP_FILES = $(RTL_FILES) $(RTL_INC) $(DESIGN_JSON) tools/tools.mk
$(STAMPS)/lint.sha: STAMP_WORDS = "$$($(SYNTH_VERSION))" "$$($(VERILATOR) --version)"
$(STAMPS)/lint.sha: FORCE ; $(update_stamp)

# Warnings in the kit's models are not the project's
$(LINT_DIR)/pass: $(STAMPS)/lint.sha
	@mkdir -p $(@D)
	@printf '`verilator_config\nlint_off -file "%s/*"\n' '$(PDK_ROOT)' > $(@D)/kit.vlt
	$(VERILATOR) $(VERILATOR_LINT) --top-module $(TOP) $(addprefix -I,$(RTL_INC)) $(@D)/kit.vlt \
	    $(KIT_CELLS)/sky130_fd_sc_hd__blackbox.v $(MACRO_MODELS) $(RTL_FILES) > $(@D)/verilator.log 2>&1 \
	    || { grep -E '^%(Error|Warning)' $(@D)/verilator.log | head -40; exit 1; }
	@awk '/^[ \t]*(reg|always|initial)[ \t]/ { print "endmodule"; nextfile } { print }' $(MACRO_MODELS) > $(@D)/macro_ports.v
	$(call SYNTH_LINT,$(RTL_FILES),$(RTL_INC),$(@D)/macro_ports.v) > $(@D)/rules.log 2>&1 || { tail -40 $(@D)/rules.log; exit 1; }
	@touch $@

.PHONY: rtl-lint
rtl-lint: $(LINT_DIR)/pass

#------------------------------------------------------------------------------
# Testbench in Verilator
#------------------------------------------------------------------------------
BENCH_DIR       := $(BUILD)/bench
BENCH_BIN       := $(BENCH_DIR)/obj/bench
VERILATOR_BENCH := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                   --output-groups $(THREADS) --output-split-cfuncs 1000 -j $(THREADS) \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(STAMPS)/bench.sha: STAMP_FILES = $(RTL_FILES) $(RTL_INC) $(BENCH_FILES) $(BENCH_INC) $(DESIGN_JSON)
$(STAMPS)/bench.sha: STAMP_WORDS = "$$($(VERILATOR) --version)" '$(VERILATOR_BENCH)' '$(MACRO_MODELS)'
$(STAMPS)/bench.sha: FORCE ; $(update_stamp)

$(BENCH_BIN): $(STAMPS)/bench.sha
	@rm -rf $(BENCH_DIR)/obj && mkdir -p $(BENCH_DIR)/obj
	$(VERILATOR) $(VERILATOR_BENCH) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o bench \
	    $(addprefix -I,$(RTL_INC) $(BENCH_INC)) -v $(KIT_CELLS)/primitives.v -v $(KIT_CELLS)/sky130_fd_sc_hd.v \
	    $(addprefix -v ,$(MACRO_MODELS)) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -E '^%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

# Each run of design.json, from the project's root, with the first clock's
# period last. A run passes on a last line of BENCH PASS and no failure.
.PHONY: bench
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/runs
	@passed=0; failed=0; \
	while IFS= read -r words; do \
	    name=$$(echo "$$words" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._-]/_/g'); \
	    log=$(BENCH_DIR)/runs/$$name.log; \
	    timeout $$(( 4 * $(BENCH_SECONDS) + 60 )) $(BENCH_BIN) $$words +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	    last=$$(grep -v -E '^(FIGURE |- |\s*$$)' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	        passed=$$((passed + 1)); echo "PASS $$name $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$name (log $$log)"; \
	    fi; \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'); \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
SYNTH_DIR       := $(BUILD)/synth
NETLIST         := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES    := $(SYNTH_DIR)/stages

$(STAMPS)/synth.sha: STAMP_FILES = $(RTL_FILES) $(RTL_INC) $(SDC_FUNC) $(SDC_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk $(DESIGN_JSON)
$(STAMPS)/synth.sha: STAMP_WORDS = "$$($(SYNTH_VERSION))" '$(call SYNTH_RUN,$(SYNTH_DIR),$(RTL_FILES),$(RTL_INC))'
$(STAMPS)/synth.sha: FORCE ; $(update_stamp)

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call SYNTH_RUN,$(SYNTH_DIR),$(RTL_FILES),$(RTL_INC)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@test -s $@
	@cat $(SYNTH_DIR)/reports/results.txt

.PHONY: synth
synth: $(NETLIST)

#------------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
#------------------------------------------------------------------------------
# $(call equivalence,NAME,NETLIST[,PLACED]): the target equivalence-NAME, passed
# when the check ends with exit 0 alone
define equivalence
$(STAMPS)/equivalence-$(1).sha: STAMP_FILES = $(2) $(SYNTH_STAGES) $(RTL_FILES) $(RTL_INC) tools/equivalence_job.py tools/tools.mk
$(STAMPS)/equivalence-$(1).sha: STAMP_WORDS = "$$$$($(SYNTH_VERSION))" "$$$$($(EQUIV_VERSION))"
$(STAMPS)/equivalence-$(1).sha: $(2) FORCE ; $$(update_stamp)

$(BUILD)/equivalence/$(1)/pass: $(STAMPS)/equivalence-$(1).sha
	@rm -rf $(BUILD)/equivalence/$(1) && mkdir -p $(BUILD)/equivalence/$(1)/in
	$$(call EQUIV_REF,$(BUILD)/equivalence/$(1),$(RTL_FILES),$(RTL_INC)) > $(BUILD)/equivalence/$(1)/ref.log 2>&1 \
	    || { tail -20 $(BUILD)/equivalence/$(1)/ref.log; exit 1; }
	$$(call EQUIV_JOB,$(BUILD)/equivalence/$(1),$(2),$(SYNTH_STAGES),$(3))
	cd $$$$(realpath $(BUILD)/equivalence/$(1)) && { $$(EQUIV_RUN) > run.log 2>&1 || status=$$$$?; } \
	    ; $$(call EQUIV_EXCERPT,run.log); exit $$$${status:-0}
	@touch $$@

.PHONY: equivalence-$(1)
equivalence-$(1): $(BUILD)/equivalence/$(1)/pass
endef

$(eval $(call equivalence,synth,$(NETLIST)))

.PHONY: equivalence
equivalence: equivalence-synth

#------------------------------------------------------------------------------
# Layout stages
#------------------------------------------------------------------------------
# flow/flow.mk adds floorplan, place and later stages from NETLIST, SDC_FILES
# and BUILD, and names its results below.
PLACED_DEF      ?= $(BUILD)/pd/6_detail_place.def
PLACED_NETLIST  ?= $(BUILD)/pd/6_detail_place.v
FINAL_DEF       ?= $(BUILD)/pd/final.def
FINAL_GDS       ?= $(BUILD)/pd/final.gds
VIEWS           ?=

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

# The last netlist of the flow that CI runs, against the RTL
$(eval $(call equivalence,place,$(PLACED_NETLIST),placed))

# Own checks of the targets that the sign-off command does not measure
include tools/checks.mk

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
SIGNOFF         := signoff
COMMA           := ,

# Mutants are in the CI run since the testbench passes on the RTL (no: left out)
CI_MUTANTS      ?= yes
CI_SIGNOFF_ONLY := lock,design,bench,coverage$(if $(filter yes,$(CI_MUTANTS)),$(COMMA)mutants)

.PHONY: early ci-check signoff signoff-ci views
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Floorplan and scan targets of the placed design
ci-check: floorplan_check

# The committed grade equals a fresh derivation from the installed kit, and
# the grade script refuses a bad kit input
.PHONY: grade-check floorplan-bad-input
grade-check:
	@mkdir -p $(BUILD)/grade
	$(PYTHON) scripts/make_grade.py --output $(BUILD)/grade/grade.tcl
	cmp constraints/grade.tcl $(BUILD)/grade/grade.tcl
	bash tests/grade/run_bad_input.sh

# The floorplan check fails on a bad placement, chain list and settings
floorplan-bad-input:
	bash tests/floorplan/run_bad_input.sh

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_ONLY)

# The whole sign-off, then the project's own checks on the routed netlist
# and database, and the floorplan and scan targets on the placed design of
# the same run; every step runs, and any failure fails the target
signoff: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory clock-check || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PD_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory four-state-netlist FOUR_STATE_NETLIST=$(PD_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory floorplan_check || status=1; \
	exit $$status

# Hand-off views for chip integration, as the flow lists them
views: $(VIEWS)
	@[ -n "$(strip $(VIEWS))" ] || { echo "views: the flow lists no hand-off views"; exit 1; }

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------
# Every step runs, so that one report names all that fails
CI_STEPS        ?= signoff-ci model-check grade-check place equivalence-place early ci-check scan-shift four-state-placed floorplan-bad-input

.PHONY: ci
ci:
	@passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

#------------------------------------------------------------------------------
# Log excerpts
#------------------------------------------------------------------------------
# Excerpts of the last synthesis and equivalence runs, committed in tools/logs
.PHONY: tool-logs
tool-logs: $(NETLIST) $(BUILD)/equivalence/synth/pass $(BUILD)/equivalence/place/pass
	@mkdir -p tools/logs
	@{ echo "Synthesis log excerpt, written by make tool-logs from $(SYNTH_DIR)/synth.log"; echo; \
	   $(SYNTH_VERSION); $(call SYNTH_EXCERPT,$(SYNTH_DIR)/synth.log); echo; \
	   grep -v '^#' $(SYNTH_DIR)/reports/results.txt; } > tools/logs/synthesis.txt
	@{ echo "Equivalence verdicts, written by make tool-logs"; echo; $(EQUIV_VERSION); \
	   for check in synth place; do \
	       echo; echo "$$check netlist against the RTL:"; $(call EQUIV_EXCERPT,$(BUILD)/equivalence/$$check/run.log); \
	   done; } > tools/logs/equivalence.txt

.PHONY: clean
clean:
	rm -rf $(STAMPS) $(LINT_DIR) $(BENCH_DIR) $(SYNTH_DIR) $(BUILD)/equivalence
