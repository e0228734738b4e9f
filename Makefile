SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := ortho_engine
ifndef LANES
LANES := $(shell sed -n 's/.*parameter int LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/$(DESIGN).sv | head -n 1)
endif
THREADS ?= 8
SYNTH_THREADS ?= 4
# Layout and view steps always run at this thread count, whatever THREADS gives sign-off, because the
# timer's and the router's results can depend on it.
override LAYOUT_THREADS := 8
BUILD := build

# KIT
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lef/$(macro).lef)
export SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
export SETRC_TCL := $(PLATFORM_DIR)/setRC.tcl

# DESIGN
RTL_FILES := $(shell jq -r '.files | join(" ")' design.json)
export DESIGN LANES THREADS SYNTH_THREADS
export NETLIST := $(BUILD)/synth/LANES$(LANES)/$(DESIGN).v
export SDC_FILE := flow/constraints/func.sdc
export SHIFT_SDC := flow/constraints/shift.sdc
CONSTRAINTS := $(SDC_FILE) $(SHIFT_SDC)

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_FLAGS ?=

.PHONY: all synth cell-count flow ci model xreset signoff clean FORCE
all: views

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so a step reruns on
# new content and never on a new date alone.
define update_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); printf '%s\n' $(3); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# SYNTHESIS
define synth_rule
$(BUILD)/synth/LANES$(1)/inputs.sha256: FORCE
	$$(call update_stamp,$$@,$$(RTL_FILES) design.json flow/synth.tcl flow/scan_map.v,LANES=$(1))

$(BUILD)/synth/LANES$(1)/$(DESIGN).v: $(BUILD)/synth/LANES$(1)/inputs.sha256
	@echo "synth LANES=$(1)"
	@start=$$$$(date +%s); \
	LANES=$(1) OUT_DIR=$(BUILD)/synth/LANES$(1) RTL_FILES="$$(RTL_FILES)" \
	  yosys -c flow/synth.tcl -l $(BUILD)/synth/LANES$(1)/synth.log > /dev/null \
	  || { tail -n 20 $(BUILD)/synth/LANES$(1)/synth.log; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(BUILD)/synth/LANES$(1)/seconds

synth-lanes-$(1): $(BUILD)/synth/LANES$(1)/$(DESIGN).v
.PHONY: synth-lanes-$(1)
endef
$(foreach lanes,2 3 4 $(filter-out 2 3 4,$(LANES)),$(eval $(call synth_rule,$(lanes))))

synth: $(NETLIST)

# The three runs are single-threaded apart from the parser, which gets at most SYNTH_THREADS threads.
cell-count:
	$(MAKE) --no-print-directory -j 3 synth-lanes-2 synth-lanes-3 synth-lanes-4
	tclsh scripts/count_cells.tcl $(SLOW_LIBS) -- $(foreach lanes,2 3 4,$(BUILD)/synth/LANES$(lanes)) \
	  | tee $(BUILD)/synth/cell_count.txt

# LAYOUT STAGES
# Each stage reads IN_DB and writes OUT_DB in build/<stage>/. A stage exists while its script does, and the
# chain ends at the first stage that has none.
STAGE_NAMES := floorplan pdn place detail cts route eco final
floorplan_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
pdn_SCRIPTS := flow/pdn.tcl
place_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl
detail_SCRIPTS := flow/detail_place.tcl
cts_SCRIPTS := flow/cts.tcl
route_SCRIPTS := flow/route.tcl
eco_SCRIPTS := flow/eco.tcl flow/eco_steps.tcl flow/mend_wires.py scripts/spef_net_pieces.py
final_SCRIPTS := flow/final.tcl flow/stream.py

stage_script = $(firstword $($(1)_SCRIPTS))
find_stages = $(if $(1),$(if $(wildcard $(call stage_script,$(firstword $(1)))),$(firstword $(1)) $(call find_stages,$(wordlist 2,$(words $(1)),$(1)))))
STAGES := $(strip $(call find_stages,$(STAGE_NAMES)))

define stage_rule
$(BUILD)/$(1)/inputs.sha256: FORCE | $(or $(2),$(NETLIST))
	$$(call update_stamp,$$@,$(or $(2),$(NETLIST)) $(wildcard $($(1)_SCRIPTS)) flow/checks.tcl $(CONSTRAINTS),LANES=$(LANES))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha256
	@echo "$(1): $(call stage_script,$(1))"
	@IN_DB=$(2) OUT_DB=$$@ REPORT_DIR=$(BUILD)/$(1) THREADS=$(LAYOUT_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) $(call stage_script,$(1)) \
	  > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/$(1).log; exit 1; }
	@test -s $$@ || { echo "$(1): no database written"; exit 1; }

$(1): $(BUILD)/$(1)/$(DESIGN).odb
.PHONY: $(1)
endef

link_stages = $(if $(1),$(eval $(call stage_rule,$(firstword $(1)),$(2)))$(call link_stages,$(wordlist 2,$(words $(1)),$(1)),$(BUILD)/$(firstword $(1))/$(DESIGN).odb))
$(call link_stages,$(STAGES),)

$(foreach stage,$(filter-out $(STAGES),$(STAGE_NAMES)),$(eval $(stage): ; @echo "$(stage): $(call stage_script,$(stage)) does not exist yet"; exit 1))

flow: place

# CLOCK TREE
# Insertion delay and skew over every clk_core sink of a stage's database, at the slow corner.
clock-report-%: $(BUILD)/%/$(DESIGN).odb
	@mkdir -p $(BUILD)/clock_report
	DB=$< CLOCK_REPORT=$(BUILD)/clock_report/$*.rpt \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl

# DATA TRANSITIONS
# Nets over the SDC's transition limit at the slow corner, on a stage's database with its estimate, or on the
# final database with the eco stage's slow-corner extraction.
transition-count-%: $(BUILD)/%/$(DESIGN).odb
	@mkdir -p $(BUILD)/transition_count
	DB=$< TRANSITION_REPORT=$(BUILD)/transition_count/$*.rpt \
	  openroad -no_init -no_splash -exit scripts/transition_count.tcl

transition-count-final: export SPEF := $(BUILD)/eco/after_slow.spef

# RESIDENCY LOOP
# Setup slack at the slow corner from hold, restart and fifo_full_q to every pin that they freeze or enable in
# the same cycle, against a margin of 0.5 ns. The route and eco databases are read with the eco stage's
# extractions and the final one with sign-off's own. A stage with no SPEF here is timed on the placement
# estimate. residency-loop-bad times the tree stage's database, which passes, with clk_core 1 ns shorter and
# must see the check fail.
LOOP_MARGIN := 0.5
route_LOOP_SPEF := $(BUILD)/eco/before_slow.spef
eco_LOOP_SPEF := $(BUILD)/eco/after_slow.spef
final_LOOP_SPEF := $(BUILD)/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef
LOOP_SCRIPT := timeout 3600 openroad -no_init -no_splash -exit -threads 1 scripts/residency_loop.tcl

residency-loop-%: $(BUILD)/%/$(DESIGN).odb
	@mkdir -p $(BUILD)/residency_loop
	@rc=0; DB=$< SPEF=$($*_LOOP_SPEF) MARGIN=$(LOOP_MARGIN) ANNOTATION_REPORT=$(BUILD)/residency_loop/$*_annotation.rpt \
	  $(LOOP_SCRIPT) > $(BUILD)/residency_loop/$*.log 2>&1 || rc=$$?; cat $(BUILD)/residency_loop/$*.log; \
	  test $$rc -eq 0 && grep -q '^PASS residency loop' $(BUILD)/residency_loop/$*.log

residency-loop-bad: $(BUILD)/cts/$(DESIGN).odb
	@mkdir -p $(BUILD)/residency_loop
	@awk '/^set core_period [0-9.]+$$/ { $$3 = $$3 - 1; cut = 1 } { print } END { exit !cut }' $(SDC_FILE) \
	  > $(BUILD)/residency_loop/short_period.sdc || { echo "residency-loop-bad: no core_period line in $(SDC_FILE)"; exit 1; }
	@rc=0; DB=$< SPEF= MARGIN=$(LOOP_MARGIN) SDC_FILE=$(BUILD)/residency_loop/short_period.sdc $(LOOP_SCRIPT) \
	  > $(BUILD)/residency_loop/bad.log 2>&1 || rc=$$?; grep -E '^(residency loop|FAIL|PASS)' $(BUILD)/residency_loop/bad.log; \
	  test $$rc -eq 1 && grep -q '^FAIL [0-9]* endpoints under ' $(BUILD)/residency_loop/bad.log \
	  && echo "residency-loop-bad: the check failed with clk_core 1 ns shorter, as it must"
.PHONY: residency-loop-bad

# FLOORPLAN AND SCAN TARGETS
# Utilization, keep-outs, pins, macros and routing layers of a stage's database against the floorplan.
check-floorplan-%: $(BUILD)/%/$(DESIGN).odb
	FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_DB=$< CHECK_STAGE=$* \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# IR FEED POINTS
# signoff/power_sources.toml is generated from the power grid and committed. make signoff fails if the
# committed copy is not the one that the current grid gives.
POWER_SOURCES := signoff/power_sources.toml
power-sources: $(BUILD)/pdn/$(DESIGN).odb
	DB=$< OUT=$(POWER_SOURCES) openroad -no_init -no_splash -exit scripts/power_sources.tcl

check-power-sources: $(BUILD)/pdn/$(DESIGN).odb
	DB=$< OUT=$(BUILD)/power_sources.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl
	cmp $(BUILD)/power_sources.toml $(POWER_SOURCES)

# HAND-OFF VIEWS
# Each corner's timing model and parasitics come from an OpenROAD process of their own, with only that
# corner's libraries loaded, so that no corner's delays leak into another's model.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_DB ?= $(BUILD)/final/$(DESIGN).odb
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_CORNERS := slow typical fast
slow_VIEW_LIBS := $(SLOW_LIBS)
typical_VIEW_LIBS := $(TYP_LIBS)
fast_VIEW_LIBS := $(FAST_LIBS)
view_corner_name = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $($(1)_VIEW_LIBS))))
view_model = $(VIEWS_DIR)/$(DESIGN)_$(call view_corner_name,$(1)).lib

define view_corner_rule
$(VIEWS_DIR)/logs/$(1).sha256: FORCE | $(VIEWS_DB)
	$$(call update_stamp,$$@,$(VIEWS_DB) flow/views_liberty.tcl $(SDC_FILE) $(RCX_RULES) $($(1)_VIEW_LIBS),corner=$(1))

$(call view_model,$(1)): $(VIEWS_DIR)/logs/$(1).sha256
	@echo "views: $(1) timing model and parasitics"
	@IN_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) REPORT_DIR=$(VIEWS_DIR)/logs VIEWS_CORNER=$(1) THREADS=$(LAYOUT_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) flow/views_liberty.tcl \
	  > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rule,$(corner))))

$(VIEWS_DIR)/logs/views.sha256: FORCE | $(VIEWS_DB)
	$(call update_stamp,$@,$(VIEWS_DB) flow/views.tcl $(SDC_FILE) $(SLOW_LIBS) $(FAST_LIBS),views)

$(VIEWS_DIR)/$(DESIGN).sdc: $(VIEWS_DIR)/logs/views.sha256 $(call view_model,slow) $(call view_model,fast)
	@echo "views: abstract, netlists and constraints"
	@IN_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(LAYOUT_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) flow/views.tcl \
	  > $(VIEWS_DIR)/logs/views.log 2>&1 || { tail -n 30 $(VIEWS_DIR)/logs/views.log; exit 1; }

views: $(VIEWS_DIR)/$(DESIGN).sdc $(foreach corner,$(VIEW_CORNERS),$(call view_model,$(corner)))
.PHONY: views

# PUBLISHED VIEWS
# The abstract and the timing models of a revision are committed under views/ for the chip team, and
# sign-off's rebuilt check compares each with the one in the build. It compares the LEF byte for byte, so the
# LEF is copied unchanged. Liberty is compared entry by entry, so the models take a comment naming this step.
VIEW_FILES = $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(call view_corner_name,$(corner)).lib)
publish-views: PUBLISH_FROM = $(VIEWS_DIR)
publish-views: PUBLISH_TO = views/base

publish-views publish-views-guard:
	@for view in $(VIEW_FILES); do \
	  test -s $(PUBLISH_FROM)/$$view || { echo "$@: $(PUBLISH_FROM)/$$view is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(PUBLISH_TO)
	@cp $(PUBLISH_FROM)/$(DESIGN).lef $(PUBLISH_TO)/
	@for view in $(filter %.lib,$(VIEW_FILES)); do \
	  { echo "/* Copied from $(PUBLISH_FROM) by make $@, do not edit */"; cat $(PUBLISH_FROM)/$$view; } \
	    > $(PUBLISH_TO)/$$view; \
	done
	@echo "$@: $(VIEW_FILES) copied from $(PUBLISH_FROM) to $(PUBLISH_TO)"
.PHONY: publish-views publish-views-guard

# PIN TABLES
# The integration note's pin and supply tables are written from the base revision's committed LEF, so run
# pin-table after publish-views. check-pin-table fails if the note's tables are not those that the LEF gives.
HANDOFF_NOTE := doc/handoff.rst
PIN_TABLE_LEF := views/base/$(DESIGN).lef

pin-table:
	python3 scripts/pin_table.py $(PIN_TABLE_LEF) $(HANDOFF_NOTE)

check-pin-table:
	@mkdir -p $(BUILD)
	python3 scripts/pin_table.py $(PIN_TABLE_LEF) $(HANDOFF_NOTE) --out $(BUILD)/handoff.rst
	cmp $(BUILD)/handoff.rst $(HANDOFF_NOTE)
.PHONY: pin-table check-pin-table

# CONTINUOUS INTEGRATION
# Every step runs, and the last line counts them.
CI_STEPS := ci-checks ci-xreset ci-flow ci-early ci-floorplan ci-scan assertions-bad guard-checks check-pin-table manifest-bad
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-checks:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# Detailed placement is the first stage whose supply check sees every cell in a row.
ci-flow: detail

ci-xreset: xreset

ci-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/place/$(DESIGN).odb --out $(BUILD)/signoff-early

ci-floorplan: place
	FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_DB=$(BUILD)/place/$(DESIGN).odb CHECK_STAGE=place \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

ci-scan: scan-shift-detail

.PHONY: $(CI_STEPS)

# SCAN SHIFT
# Shifts through every chain of a stage's database, in the order that the stitching wrote.
SCAN_CHAINS := $(BUILD)/place/reports/scan_chains.txt
scan-shift-%: $(BUILD)/%/$(DESIGN).odb
	SCAN_SHIFT_OUT=$(BUILD)/scan_shift/$* scripts/scan_shift.sh $< $(SCAN_CHAINS)

model:
	model/murphi/run.sh

xreset:
	scripts/xreset.sh

# ASSERTIONS
# Each case patches a copy of the RTL so that one assertion's claim no longer holds, builds the testbench
# with sign-off's Verilator options and kit models, and must see one run stop on that assertion.
ASSERTION_CASES := stall_in_last_phase scale_after_rounding
stall_in_last_phase_ASSERTION := no_stall_in_last_phase
stall_in_last_phase_RUN := +test=backpressure
scale_after_rounding_ASSERTION := rounded_position_fixed
scale_after_rounding_RUN := +test=jumps

BENCH_FILES := $(shell jq -r '.bench.files | join(" ")' design.json)
BENCH_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' design.json)
BENCH_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module $(shell jq -r '.bench.top' design.json) -o bench --x-initial unique --x-assign unique

assertions-bad-%: tests/cases/%.patch
	@rm -rf $(BUILD)/assertions_bad/$* && mkdir -p $(BUILD)/assertions_bad/$*
	@cp -r rtl $(BUILD)/assertions_bad/$*/rtl
	@patch -s -p1 -d $(BUILD)/assertions_bad/$* < $<
	@cd $(BUILD)/assertions_bad/$* && $(BENCH_VERILATOR) --Mdir obj $(BENCH_MODELS) $(RTL_FILES) \
	  $(addprefix $(CURDIR)/,$(BENCH_FILES)) > build.log 2>&1 || { tail -n 20 build.log; exit 1; }
	@make -s -C $(BUILD)/assertions_bad/$*/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  > $(BUILD)/assertions_bad/$*/compile.log 2>&1 || { tail -n 20 $(BUILD)/assertions_bad/$*/compile.log; exit 1; }
	@rc=0; timeout 120 $(BUILD)/assertions_bad/$*/obj/bench +verilator+seed+1 $($*_RUN) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BUILD)/assertions_bad/$*/run.log 2>&1 || rc=$$?; grep -m 1 "Assertion failed\|BENCH" $(BUILD)/assertions_bad/$*/run.log || true; \
	  if test $$rc -ne 0 && grep -q "Assertion failed in [^ ]*\.$($*_ASSERTION):" $(BUILD)/assertions_bad/$*/run.log; then \
	    echo "assertions-bad-$*: $($*_RUN) stopped on $($*_ASSERTION), as it must"; \
	  else echo "assertions-bad-$*: $($*_RUN) did not stop on $($*_ASSERTION) (exit $$rc)"; exit 1; fi

assertions-bad: $(foreach case,$(ASSERTION_CASES),assertions-bad-$(case))
.PHONY: assertions-bad
# EVICTION GUARD REVISION
# The guard revision is the frozen RTL with eco/guard.patch applied to a copy in build/guard/rtl. The copy is
# made afresh whenever rtl/ or the patch changes, and patch refuses a hunk that does not apply exactly.
GUARD_BUILD := $(BUILD)/guard
GUARD_PATCH := eco/guard.patch

$(GUARD_BUILD)/rtl.sha256: FORCE
	$(call update_stamp,$@,$(RTL_FILES) $(GUARD_PATCH),guard)

$(GUARD_BUILD)/rtl/applied: $(GUARD_BUILD)/rtl.sha256
	@rm -rf $(GUARD_BUILD)/rtl $(GUARD_BUILD)/patch
	@mkdir -p $(GUARD_BUILD)/patch/rtl
	@cp $(RTL_FILES) $(GUARD_BUILD)/patch/rtl/
	@patch -d $(GUARD_BUILD)/patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -s -i $(abspath $(GUARD_PATCH)) \
	  < /dev/null || { echo "guard-rtl: $(GUARD_PATCH) does not apply to rtl/"; exit 1; }
	@mv $(GUARD_BUILD)/patch/rtl $(GUARD_BUILD)/rtl
	@rm -rf $(GUARD_BUILD)/patch
	@cp $< $@
	@echo "guard-rtl: $(GUARD_PATCH) applied in $(GUARD_BUILD)/rtl"

guard-rtl: $(GUARD_BUILD)/rtl/applied

# Function checks of the guard revision through its own sign-off configuration, which names eco/design.json.
GUARD_CONFIG := signoff/$(DESIGN)_eco.toml
guard-checks: $(GUARD_BUILD)/rtl/applied
	signoff run $(GUARD_CONFIG) -j $(THREADS) --only design,bench,coverage,mutants --out $(GUARD_BUILD)/signoff-function

# Synthesis of the patched copy with the project's script, and the cell count of both revisions.
GUARD_RTL_FILES := $(patsubst rtl/%,$(GUARD_BUILD)/rtl/%,$(RTL_FILES))
GUARD_NETLIST := $(GUARD_BUILD)/synth/LANES$(LANES)/$(DESIGN).v

$(GUARD_BUILD)/synth/LANES$(LANES)/inputs.sha256: FORCE | $(GUARD_BUILD)/rtl/applied
	$(call update_stamp,$@,$(GUARD_RTL_FILES) design.json flow/synth.tcl flow/scan_map.v,LANES=$(LANES))

$(GUARD_NETLIST): $(GUARD_BUILD)/synth/LANES$(LANES)/inputs.sha256
	@echo "synth guard LANES=$(LANES)"
	@start=$$(date +%s); \
	LANES=$(LANES) OUT_DIR=$(@D) RTL_FILES="$(GUARD_RTL_FILES)" \
	  yosys -c flow/synth.tcl -l $(@D)/synth.log > /dev/null \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(@D)/seconds

synth-guard: $(GUARD_NETLIST)

cell-count-guard: $(NETLIST) $(GUARD_NETLIST)
	@{ echo "base revision"; tclsh scripts/count_cells.tcl $(SLOW_LIBS) -- $(patsubst %/,%,$(dir $(NETLIST))); \
	  echo "guard revision"; tclsh scripts/count_cells.tcl $(SLOW_LIBS) -- $(patsubst %/,%,$(dir $(GUARD_NETLIST))); } \
	  | tee $(GUARD_BUILD)/synth/cell_count.txt

# LAYOUT ECO
# The guard layout is patched from the base revision's final database (GUARD_BASE_DB). The points whose
# function differs between the two syntheses are found with the registers as cut points, and the eco
# script copies the guard netlist's cones of those points into the database, places and routes them. The
# finishing stage's own script then fills and streams the result, and at most GUARD_MOVE_LIMIT cells of
# the start may have moved.
GUARD_BASE_DB ?= $(BUILD)/final/$(DESIGN).odb
GUARD_POINTS := $(GUARD_BUILD)/points/points.txt
GUARD_ECO_DB := $(GUARD_BUILD)/eco/$(DESIGN).odb
GUARD_FINAL_DB := $(GUARD_BUILD)/final/$(DESIGN).odb
GUARD_CHAINS := $(GUARD_BUILD)/eco/reports/scan_chains.txt
GUARD_MOVE_LIMIT := 300
GUARD_SPARE_REACH := 50
MOVES_CHECK = openroad -no_init -no_splash -exit -threads 1 scripts/check_moves.tcl

$(GUARD_BUILD)/points/inputs.sha256: FORCE | $(NETLIST) $(GUARD_NETLIST)
	$(call update_stamp,$@,$(NETLIST) $(GUARD_NETLIST) flow/eco_points.tcl $(SLOW_LIBS),points)

$(GUARD_POINTS): $(GUARD_BUILD)/points/inputs.sha256
	@echo "guard points: $(NETLIST) against $(GUARD_NETLIST)"
	@POINTS_DIR=$(@D) GUARD_NETLIST=$(GUARD_NETLIST) yosys -c flow/eco_points.tcl -l $(@D)/points.log > /dev/null \
	  || { grep '^FAIL' $(@D)/points.log || tail -n 20 $(@D)/points.log; exit 1; }
	@cat $(@D)/summary.txt

guard-points: $(GUARD_POINTS)

$(GUARD_BUILD)/eco/inputs.sha256: FORCE | $(GUARD_BASE_DB) $(GUARD_POINTS)
	$(call update_stamp,$@,$(GUARD_BASE_DB) $(GUARD_NETLIST) $(GUARD_POINTS) flow/guard_eco.tcl flow/guard_route.tcl \
	  flow/guard_steps.tcl flow/eco_steps.tcl flow/checks.tcl flow/mend_wires.py scripts/spef_net_pieces.py $(CONSTRAINTS), \
	  moves=$(GUARD_MOVE_LIMIT) spares=$(GUARD_SPARE_REACH))

# The patch and the routing run in two sessions, with the patched database between them.
$(GUARD_ECO_DB): $(GUARD_BUILD)/eco/inputs.sha256
	@echo "guard eco: flow/guard_eco.tcl and flow/guard_route.tcl on $(GUARD_BASE_DB)"
	@start=$$(date +%s); \
	IN_DB=$(GUARD_BASE_DB) PATCHED_DB=$(@D)/patched.odb REPORT_DIR=$(@D) GUARD_NETLIST=$(GUARD_NETLIST) \
	  POINTS_FILE=$(GUARD_POINTS) MOVE_LIMIT=$(GUARD_MOVE_LIMIT) SPARE_REACH=$(GUARD_SPARE_REACH) THREADS=$(LAYOUT_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) flow/guard_eco.tcl > $(@D)/guard_eco.log 2>&1 \
	  || { tail -n 30 $(@D)/guard_eco.log; exit 1; }; \
	IN_DB=$(@D)/patched.odb OUT_DB=$@ REPORT_DIR=$(@D) POINTS_FILE=$(GUARD_POINTS) MOVE_LIMIT=$(GUARD_MOVE_LIMIT) \
	  THREADS=$(LAYOUT_THREADS) openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) flow/guard_route.tcl > $(@D)/guard_route.log 2>&1 \
	  || { tail -n 30 $(@D)/guard_route.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(@D)/seconds
	@test -s $@ || { echo "guard eco: no database written"; exit 1; }

$(GUARD_BUILD)/final/inputs.sha256: FORCE | $(GUARD_ECO_DB)
	$(call update_stamp,$@,$(GUARD_ECO_DB) $(final_SCRIPTS) flow/checks.tcl scripts/check_moves.tcl flow/guard_steps.tcl \
	  $(CONSTRAINTS),final)

$(GUARD_FINAL_DB): $(GUARD_BUILD)/final/inputs.sha256
	@echo "guard final: $(call stage_script,final)"
	@start=$$(date +%s); \
	IN_DB=$(GUARD_ECO_DB) OUT_DB=$@ REPORT_DIR=$(@D) THREADS=$(LAYOUT_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) $(call stage_script,final) > $(@D)/final.log 2>&1 \
	  || { tail -n 30 $(@D)/final.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(@D)/seconds
	@DB=$@ START_LIST=$(GUARD_BUILD)/eco/reports/base_instances.txt MOVE_LIMIT=$(GUARD_MOVE_LIMIT) $(MOVES_CHECK) \
	  > $(@D)/moves.log 2>&1 || { tail -n 5 $(@D)/moves.log; exit 1; }
	@grep -E '^/|^PASS' $(@D)/moves.log

guard-layout: $(GUARD_FINAL_DB)

guard-scan-shift: $(GUARD_FINAL_DB)
	SCAN_SHIFT_OUT=$(GUARD_BUILD)/scan_shift scripts/scan_shift.sh $< $(GUARD_CHAINS)

# The point search must name exactly the two registers whose D nets a copy of the base netlist swaps, and
# the move check must fail when every instance of the start is listed one unit to the east.
SWAPPED_REGISTERS := u_strip.base[0]_reg u_strip.base[1]_reg
guard-points-bad: $(NETLIST)
	@mkdir -p $(GUARD_BUILD)/points_bad
	@awk -v first='$(word 1,$(SWAPPED_REGISTERS))' -v second='$(word 2,$(SWAPPED_REGISTERS))' ' \
	  /^  [a-z0-9_]+ / { cell = $$2; sub(/^\\/, "", cell) } \
	  NR == FNR { if ($$1 ~ /^\.D\(/ && (cell == first || cell == second)) d[cell] = $$0; next } \
	  $$1 ~ /^\.D\(/ && cell == first { $$0 = d[second] } \
	  $$1 ~ /^\.D\(/ && cell == second { $$0 = d[first] } \
	  { print } END { if (length(d) != 2) exit 1 }' $(NETLIST) $(NETLIST) > $(GUARD_BUILD)/points_bad/swapped.v \
	  || { echo "guard-points-bad: the D pins of $(SWAPPED_REGISTERS) were not found"; exit 1; }
	@POINTS_DIR=$(GUARD_BUILD)/points_bad GUARD_NETLIST=$(GUARD_BUILD)/points_bad/swapped.v \
	  yosys -c flow/eco_points.tcl -l $(GUARD_BUILD)/points_bad/points.log > /dev/null
	@cat $(GUARD_BUILD)/points_bad/points.txt
	@printf 'changed %s.D\n' $(foreach register,$(SWAPPED_REGISTERS),'$(register)') | cmp -s - $(GUARD_BUILD)/points_bad/points.txt \
	  && echo "guard-points-bad: the swapped D pins are the only points found, as they must be"

guard-moves-bad: $(GUARD_FINAL_DB)
	@awk '{ $$(NF - 1) += 1; print }' $(GUARD_BUILD)/eco/reports/base_instances.txt > $(GUARD_BUILD)/final/shifted_instances.txt
	@rc=0; DB=$< START_LIST=$(GUARD_BUILD)/final/shifted_instances.txt MOVE_LIMIT=$(GUARD_MOVE_LIMIT) $(MOVES_CHECK) \
	  > $(GUARD_BUILD)/final/moves_bad.log 2>&1 || rc=$$?; grep -E '^/|^FAIL|^PASS' $(GUARD_BUILD)/final/moves_bad.log; \
	  test $$rc -eq 1 && grep -q '^FAIL moved cells' $(GUARD_BUILD)/final/moves_bad.log \
	  && echo "guard-moves-bad: the check failed on the shifted start list, as it must"

# GUARD VIEWS AND SIGN-OFF
# The guard revision's views come from the same rules as the base's, pointed at its final database. Its
# sign-off runs the whole signoff run of its own configuration and the project's own checks on its database,
# with the chain file that its eco step traced and the guard RTL for the four-state reset simulation.
GUARD_VIEWS_DIR := $(GUARD_BUILD)/views
GUARD_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
GUARD_FLOORPLAN_DB ?= $(BUILD)/floorplan/$(DESIGN).odb
GUARD_SIGNOFF_SPEF := $(BUILD)/signoff/$(DESIGN)_eco/parasitics/slow_1p08V_125C.spef

guard-views: $(GUARD_FINAL_DB)
	@$(MAKE) --no-print-directory views VIEWS_DB=$(GUARD_FINAL_DB) VIEWS_DIR=$(GUARD_VIEWS_DIR)

GUARD_SIGNOFF_STEPS := signoff-run-guard residency-loop-guard guard-scan-shift xreset-guard clock-report-guard \
  check-floorplan-guard
signoff-guard: guard-views
	@passed=0; failed=0; \
	for step in $(GUARD_SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run-guard: $(GUARD_FINAL_DB)
	signoff run $(GUARD_SIGNOFF_CONFIG) -j $(THREADS) -D base_db=$(GUARD_BASE_DB) $(SIGNOFF_FLAGS)

residency-loop-guard: $(GUARD_FINAL_DB)
	@mkdir -p $(GUARD_BUILD)/residency_loop
	@test -s $(GUARD_SIGNOFF_SPEF) || { echo "residency-loop-guard: $(GUARD_SIGNOFF_SPEF) is missing, run signoff-run-guard first"; exit 1; }
	@rc=0; DB=$< SPEF=$(GUARD_SIGNOFF_SPEF) MARGIN=$(LOOP_MARGIN) \
	  ANNOTATION_REPORT=$(GUARD_BUILD)/residency_loop/final_annotation.rpt \
	  $(LOOP_SCRIPT) > $(GUARD_BUILD)/residency_loop/final.log 2>&1 || rc=$$?; cat $(GUARD_BUILD)/residency_loop/final.log; \
	  test $$rc -eq 0 && grep -q '^PASS residency loop' $(GUARD_BUILD)/residency_loop/final.log

xreset-guard: $(GUARD_BUILD)/rtl/applied
	XRESET_OUT=$(GUARD_BUILD)/xreset scripts/xreset.sh $(GUARD_RTL_FILES)

clock-report-guard: $(GUARD_FINAL_DB)
	@mkdir -p $(GUARD_BUILD)/clock_report
	DB=$< SPEF=$(GUARD_BUILD)/eco/after_slow.spef CLOCK_REPORT=$(GUARD_BUILD)/clock_report/final.rpt \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl

check-floorplan-guard: $(GUARD_FINAL_DB)
	FLOORPLAN_DB=$(GUARD_FLOORPLAN_DB) PLACED_DB=$< CHECK_STAGE=final \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: guard-views signoff-guard $(GUARD_SIGNOFF_STEPS)

# Murphi models with the guard, outside CI like make model. Guards 1 and 2 run at the models' own scale.
# A guard of 3 needs GUARD + 2 <= RING, so it runs on a ring of six lines in three slots a bank, where a
# hold may take more messages and ready cycles than at four lines.
GUARD_MURPHI_RING := RING=6 SLOTS=3 LIMIT=6 strip_messages.HOLD_BOUND=44 strip_pipeline.HOLD_BOUND=13
model-guard:
	@failed=0; \
	for guard in 1 2; do \
	  echo "guard $$guard"; \
	  MURPHI_BUILD=$(GUARD_BUILD)/murphi/guard$$guard MURPHI_CONST="GUARD=$$guard" model/murphi/run.sh || failed=1; \
	done; \
	echo "guard 3, $(GUARD_MURPHI_RING)"; \
	MURPHI_BUILD=$(GUARD_BUILD)/murphi/guard3 MURPHI_CONST="GUARD=3 $(GUARD_MURPHI_RING)" model/murphi/run.sh || failed=1; \
	test $$failed -eq 0

# The guard revision's views are written by its own ECO stage into $(GUARD_BUILD)/views.
publish-views-guard: PUBLISH_FROM = $(GUARD_BUILD)/views
publish-views-guard: PUBLISH_TO = views/guard

clean: clean-guard
clean-guard:
	rm -rf $(GUARD_BUILD)

.PHONY: guard-rtl guard-checks synth-guard cell-count-guard model-guard clean-guard guard-points guard-layout \
  guard-scan-shift guard-points-bad guard-moves-bad

# SIGN-OFF
# The whole sign-off run on the final database, then the project's own checks of what it does not measure.
# Every step runs, and the last line counts them.
SIGNOFF_STEPS := signoff-run residency-loop-final scan-shift-final xreset clock-report-final check-floorplan-final \
  check-power-sources
signoff: views
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run: $(BUILD)/final/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

clock-report-final: export SPEF := $(BUILD)/eco/after_slow.spef
.PHONY: signoff-run

# RELEASE
# Both revisions with sign-off's release bars, each followed by its own checks
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory signoff-guard SIGNOFF_FLAGS=--release
.PHONY: release

# CORRELATION
# Worst setup and hold of each revision's final database at each corner, timed with the kit's Liberty on
# sign-off's SPEF and on the eco stage's, and with the platform's Liberty on sign-off's SPEF. It reads a sign-off
# run's parasitics, so it has no prerequisite: a missing database or run fails instead of starting a build.
CORRELATION_BUILD ?= $(BUILD)
CORRELATION_OUT ?= $(BUILD)/correlation
CORRELATION_CORNERS ?= slow fast typical
CORRELATION_SIGNOFF ?= $(CORRELATION_BUILD)/signoff/$(DESIGN)
CORRELATION_GUARD_SIGNOFF ?= $(CORRELATION_BUILD)/signoff/$(DESIGN)_eco

correlation:
	THREADS=4 MODE_SDC=$(SDC_FILE) scripts/correlation.sh $(CORRELATION_BUILD)/final/$(DESIGN).odb \
	  $(CORRELATION_BUILD)/eco $(CORRELATION_SIGNOFF) $(CORRELATION_OUT)/base $(CORRELATION_CORNERS)

correlation-guard:
	THREADS=4 MODE_SDC=$(SDC_FILE) scripts/correlation.sh $(CORRELATION_BUILD)/guard/final/$(DESIGN).odb \
	  $(CORRELATION_BUILD)/guard/eco $(CORRELATION_GUARD_SIGNOFF) $(CORRELATION_OUT)/guard $(CORRELATION_CORNERS)
.PHONY: correlation correlation-guard

# RELEASE MANIFEST
# release/manifest.sha256 holds the SHA-256 of every database, netlist, layout, parasitics file and view of
# both revisions. The files come from a fixed list in the script, so a file missing from the build fails both
# the writing and the check.
MANIFEST := release/manifest.sha256
MANIFEST_SCRIPT := python3 scripts/manifest.py --lanes $(LANES)

manifest:
	$(MANIFEST_SCRIPT) write $(BUILD) $(MANIFEST)

check-manifest:
	$(MANIFEST_SCRIPT) check $(BUILD) $(MANIFEST)

# A fake build of small files must pass, then fail on one changed byte and stop on an unreadable line.
MANIFEST_BAD := $(BUILD)/manifest_bad
MANIFEST_BAD_FILE := final/$(DESIGN).gds

manifest-bad:
	@rm -rf $(MANIFEST_BAD) && mkdir -p $(MANIFEST_BAD)/build
	@for path in $$($(MANIFEST_SCRIPT) list); do \
	  mkdir -p $(MANIFEST_BAD)/build/$$(dirname $$path) && echo "$$path" > $(MANIFEST_BAD)/build/$$path; \
	done
	@$(MANIFEST_SCRIPT) write $(MANIFEST_BAD)/build $(MANIFEST_BAD)/manifest.sha256 > $(MANIFEST_BAD)/write.log
	@$(MANIFEST_SCRIPT) check $(MANIFEST_BAD)/build $(MANIFEST_BAD)/manifest.sha256 > $(MANIFEST_BAD)/clean.log \
	  || { tail -n 1 $(MANIFEST_BAD)/clean.log; echo "manifest-bad: the untouched fake build did not pass"; exit 1; }
	@printf X | dd of=$(MANIFEST_BAD)/build/$(MANIFEST_BAD_FILE) bs=1 count=1 conv=notrunc status=none
	@rc=0; $(MANIFEST_SCRIPT) check $(MANIFEST_BAD)/build $(MANIFEST_BAD)/manifest.sha256 > $(MANIFEST_BAD)/changed.log \
	  || rc=$$?; grep -E '^FAIL|^manifest check' $(MANIFEST_BAD)/changed.log; \
	  test $$rc -eq 1 && grep -q '^FAIL $(MANIFEST_BAD_FILE) ' $(MANIFEST_BAD)/changed.log \
	  && test $$(grep -c '^FAIL' $(MANIFEST_BAD)/changed.log) -eq 1 \
	  && echo "manifest-bad: the check failed on the changed byte of $(MANIFEST_BAD_FILE), as it must"
	@sed '2s/  / /' $(MANIFEST_BAD)/manifest.sha256 > $(MANIFEST_BAD)/unreadable.sha256
	@rc=0; $(MANIFEST_SCRIPT) check $(MANIFEST_BAD)/build $(MANIFEST_BAD)/unreadable.sha256 > $(MANIFEST_BAD)/unreadable.log \
	  || rc=$$?; cat $(MANIFEST_BAD)/unreadable.log; \
	  test $$rc -eq 2 && grep -q '^manifest check: .*unreadable line' $(MANIFEST_BAD)/unreadable.log \
	  && echo "manifest-bad: the check stopped on the unreadable line, as it must"

.PHONY: manifest check-manifest manifest-bad

clean:
	rm -rf $(BUILD)/synth $(BUILD)/signoff-ci $(BUILD)/signoff-early $(BUILD)/scan_shift $(BUILD)/check_nets \
	  $(BUILD)/residency_loop $(BUILD)/views $(foreach stage,$(STAGE_NAMES),$(BUILD)/$(stage))

FORCE:
