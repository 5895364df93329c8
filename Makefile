# tools and kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

# fixed thread count, so that runs repeat
THREADS := 4
FLAVOURS ?= LVT RVT

# ABC's delay target. At the period (891 ps) the partition missed by 194 ps
# before placement; at 60% of it, it met with 88 ps to spare.
ABC_TARGET ?= 540

BUILD ?= build
LIB_DIR ?= $(BUILD)/platform/lib
export FLOW_HOME PLATFORM_DIR LIB_DIR THREADS FLAVOURS

OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all libraries synth-station floorplan-station pdn-station place-station station-sizes \
  check-floorplan scan-shift scan-shift-probe bump-sources check-bump-sources early early-station early-top early-top-run bench model pictures signoff signoff-station signoff-top scan-shift-final handoff ci ci-function ci-station-design clean-station FORCE

all: place-station

# run-time copies of the kit's compressed Liberty
KIT_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib.gz)
LIBERTY := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.gz,$(LIB_DIR)/%,$(KIT_LIBERTY))
SRAM_POWER_VIEWS := $(LIB_DIR)/fakeram7_256x32.power.lib $(LIB_DIR)/fakeram_256x64.power.lib

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.power.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/common/sram_power_view.tcl
	@mkdir -p $(@D)
	tclsh flow/common/sram_power_view.tcl $< $@

libraries: $(LIBERTY) $(SRAM_POWER_VIEWS)

FORCE:

# A stage is redone when its inputs' content changes, not their dates: its
# stamp holds their hash and is rewritten only when the hash changes. Steps
# of make signoff that run side by side may check one stamp at once, so
# each writes its own temporary file.
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null)

define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { echo '$(2) $(TOOL_VERSIONS)'; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# partition
STATION := $(BUILD)/tse_station
STATION_DESIGN := designs/tse_station.json
STATION_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(STATION_DESIGN)"))["files"]))')
STATION_SDC := constraints/tse_station.func.sdc
OPENROAD_COMMON := flow/common/platform.tcl flow/common/read_design.tcl
ROUTING_TCL := flow/common/routing.tcl
SCAN_TCL := flow/common/scan.tcl flow/common/spare_cells.tcl
STATION_ENV = DESIGN=tse_station REPORT_DIR=$(STATION)/reports SDC=$(STATION_SDC)

define run_stage
	@mkdir -p $(STATION)/logs $(STATION)/reports
	$(1) > $(STATION)/logs/$(2).log 2>&1 || { tail -20 $(STATION)/logs/$(2).log; exit 1; }
endef

# SELECT_COPIES overrides the partition's edge-10 register sets for a trial
SELECT_COPIES ?=

$(STATION)/synth.stamp: FORCE
	$(call stamp,$(STATION_RTL) flow/tse_station/synth.tcl flow/common/platform.tcl,$(FLAVOURS) $(ABC_TARGET) $(SELECT_COPIES))

$(STATION)/1_synth.v: $(STATION)/synth.stamp | $(LIBERTY)
	$(call run_stage,$(STATION_ENV) NETLIST=$@ TMPDIR=/tmp WINDOW_DEPTH= SELECT_COPIES=$(SELECT_COPIES) ABC_TARGET=$(ABC_TARGET) \
	  RTL_FILES="$(STATION_RTL)" $(YOSYS) -c flow/tse_station/synth.tcl,1_synth)

$(STATION)/floorplan.stamp: $(STATION)/1_synth.v FORCE
	$(call stamp,$< $(STATION_SDC) flow/tse_station/floorplan.tcl $(SCAN_TCL) $(OPENROAD_COMMON),)

$(STATION)/2_floorplan.odb: $(STATION)/floorplan.stamp | $(LIBERTY)
	$(call run_stage,$(STATION_ENV) NETLIST=$(STATION)/1_synth.v DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse_station/floorplan.tcl,2_floorplan)

$(STATION)/pdn.stamp: $(STATION)/2_floorplan.odb FORCE
	$(call stamp,$< flow/tse_station/pdn.tcl $(OPENROAD_COMMON),)

$(STATION)/3_pdn.odb: $(STATION)/pdn.stamp | $(LIBERTY)
	$(call run_stage,$(STATION_ENV) FLOORPLAN=$(STATION)/2_floorplan.odb DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse_station/pdn.tcl,3_pdn)

$(STATION)/place.stamp: $(STATION)/3_pdn.odb FORCE
	$(call stamp,$< $(STATION_SDC) flow/tse_station/place.tcl $(SCAN_TCL) $(OPENROAD_COMMON),)

$(STATION)/4_place.odb: $(STATION)/place.stamp | $(LIBERTY)
	$(call run_stage,$(STATION_ENV) POWER_GRID=$(STATION)/3_pdn.odb DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse_station/place.tcl,4_place)

synth-station: $(STATION)/1_synth.v
floorplan-station: $(STATION)/2_floorplan.odb
pdn-station: $(STATION)/3_pdn.odb
place-station: $(STATION)/4_place.odb

# clock tree, routing and the final layout
# Detailed routing alone runs on more threads, pinned so that runs repeat.
# At 8 and at 14 threads the router gave the same layouts (the partition's
# final DEF and netlist byte for byte, the top's routed database byte for
# byte, runs/eco_1_1.rst) in about two thirds of the time at 14; no other
# stage runs beside a level's routing in make signoff.
ROUTE_THREADS := 14
STATION_ABSTRACT := $(STATION)/abstract

$(STATION)/cts.stamp: $(STATION)/4_place.odb FORCE
	$(call stamp,$< $(STATION_SDC) flow/tse_station/cts.tcl $(OPENROAD_COMMON),)

$(STATION)/5_1_cts.odb: $(STATION)/cts.stamp | $(LIBERTY)
	$(call run_stage,$(STATION_ENV) PLACEMENT=$(STATION)/4_place.odb DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse_station/cts.tcl,5_1_cts)

$(STATION)/route.stamp: $(STATION)/5_1_cts.odb FORCE
	$(call stamp,$< $(STATION_SDC) flow/tse_station/route.tcl $(ROUTING_TCL) $(OPENROAD_COMMON),$(ROUTE_THREADS))

$(STATION)/5_2_route.odb: $(STATION)/route.stamp | $(LIBERTY)
	$(call run_stage,$(STATION_ENV) CLOCK_TREE=$(STATION)/5_1_cts.odb DATABASE=$@ ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD_RUN) flow/tse_station/route.tcl,5_2_route)

# hold margin and router markers on the routed database
$(STATION)/eco.stamp: $(STATION)/5_2_route.odb FORCE
	$(call stamp,$< $(STATION_SDC) flow/tse_station/eco.tcl $(ROUTING_TCL) $(OPENROAD_COMMON),$(ROUTE_THREADS))

$(STATION)/5_3_eco.odb: $(STATION)/eco.stamp | $(LIBERTY)
	$(call run_stage,$(STATION_ENV) ROUTED=$(STATION)/5_2_route.odb DATABASE=$@ ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD_RUN) flow/tse_station/eco.tcl,5_3_eco)

$(STATION)/final.stamp: $(STATION)/5_3_eco.odb FORCE
	$(call stamp,$< $(STATION_SDC) flow/tse_station/final.tcl $(OPENROAD_COMMON),)

# the DEF, netlist, GDS and SPEF are written with the final database
$(STATION)/6_final.odb: $(STATION)/final.stamp | $(LIBERTY)
	$(call run_stage,$(STATION_ENV) ROUTED=$(STATION)/5_3_eco.odb DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse_station/final.tcl,6_final)

$(STATION)/6_final.gds $(STATION)/6_final.spef: $(STATION)/6_final.odb ;

# abstract and one Liberty a corner for the top, each corner in its own session
$(STATION_ABSTRACT)/views.stamp: $(STATION)/6_final.odb FORCE
	$(call stamp,$< $(STATION)/6_final.spef $(STATION_SDC) flow/tse_station/views.tcl $(OPENROAD_COMMON),)

$(STATION_ABSTRACT)/tse_station_%.lib: $(STATION_ABSTRACT)/views.stamp | $(LIBERTY)
	$(call run_stage,$(STATION_ENV) CORNER=$* FINAL=$(STATION)/6_final.odb PARASITICS=$(STATION)/6_final.spef \
	  VIEWS_DIR=$(@D) $(OPENROAD_RUN) flow/tse_station/views.tcl,views_$*)

$(STATION_ABSTRACT)/tse_station.lef: $(STATION_ABSTRACT)/tse_station_SS.lib ;

.PHONY: cts-station route-station eco-station final-station
cts-station: $(STATION)/5_1_cts.odb
route-station: $(STATION)/5_2_route.odb
eco-station: $(STATION)/5_3_eco.odb
final-station: $(STATION)/6_final.gds $(STATION_ABSTRACT)/tse_station.lef \
  $(foreach corner,SS TT FF,$(STATION_ABSTRACT)/tse_station_$(corner).lib)

# cell counts for each candidate window depth
DEPTHS := 1 2 3

$(STATION)/depth%/1_synth.v: $(STATION)/synth.stamp | $(LIBERTY)
	@mkdir -p $(@D)
	DESIGN=tse_station REPORT_DIR=$(@D) NETLIST=$@ TMPDIR=/tmp WINDOW_DEPTH=$* ABC_TARGET=$(ABC_TARGET) \
	  RTL_FILES="$(STATION_RTL)" $(YOSYS) -c flow/tse_station/synth.tcl > $(@D)/synth.log 2>&1

$(STATION)/sizes.txt: $(foreach depth,$(DEPTHS),$(STATION)/depth$(depth)/1_synth.v) flow/common/cell_counts.tcl
	tclsh flow/common/cell_counts.tcl $(foreach depth,$(DEPTHS),$(STATION)/depth$(depth)/synth_stat.txt) > $@
	cat $@

station-sizes: $(STATION)/sizes.txt

# floorplan and scan targets of the placed partition
check-floorplan: $(STATION)/4_place.odb
	DATABASE=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(STATION)/logs/check_floorplan.log | grep -E '^(pass|FAIL|note)'

# scan shift through every chain of the placed partition, in Verilator
SCAN_BUILD := $(BUILD)/scan
SCAN_MODELS := $(wildcard tb/models/*.sv)

scan-shift: $(STATION)/4_place.odb | $(LIBERTY)
	$(PYTHON) scripts/scan_shift.py --database $< --chains $(STATION)/reports/scan_chains.txt --top tse_station \
	  --work $(SCAN_BUILD)/tse_station --threads $(THREADS) --models $(SCAN_MODELS)

# The same shift must fail on both chains with two chains' inputs swapped in
# the bench, and again with their flop lists swapped and the ports kept, or
# the check could not tell the chains apart at their ports or inside. Two
# chains of one length keep the second case from passing on the flop count.
SCAN_PROBE_SWAP := 0,1

scan-shift-probe: $(STATION)/4_place.odb | $(LIBERTY)
	@mkdir -p $(SCAN_BUILD)
	! $(PYTHON) scripts/scan_shift.py --database $< --chains $(STATION)/reports/scan_chains.txt --top tse_station \
	  --work $(SCAN_BUILD)/probe --threads $(THREADS) --models $(SCAN_MODELS) --swap-chains $(SCAN_PROBE_SWAP) \
	  | tee $(SCAN_BUILD)/probe.txt
	grep -qx '0 passed, 2 failed' $(SCAN_BUILD)/probe.txt
	! $(PYTHON) scripts/scan_shift.py --database $< --chains $(STATION)/reports/scan_chains.txt --top tse_station \
	  --work $(SCAN_BUILD)/probe_lists --threads $(THREADS) --models $(SCAN_MODELS) --swap-lists $(SCAN_PROBE_SWAP) \
	  | tee $(SCAN_BUILD)/probe_lists.txt
	grep -qx '0 passed, 2 failed' $(SCAN_BUILD)/probe_lists.txt

# shared with the top flow
STATION_BUILD := $(STATION)
STATION_ODB := $(STATION)/4_place.odb
TSE_BUILD := $(BUILD)/tse
TSE_SDC := constraints/tse.func.sdc
TOP_NETLIST := $(TSE_BUILD)/1_synth.v
EARLY_VIEWS ?= $(STATION)/views
-include flow/tse.mk
-include flow/eco.mk

# the project's own checks on the final layouts
-include flow/checks.mk
-include flow/handoff.mk
-include flow/sim.mk

# constraints and taps before routing
early: early-station early-top

early-station: $(STATION)/4_place.odb $(SRAM_POWER_VIEWS)
	$(SIGNOFF) run signoff/tse_station.toml --early $< --out $(BUILD)/signoff/tse_station.early

# The early top is synthesized and placed in a folder of its own on the
# placed partition's views, so that it never replaces the routed top.
early-top:
	$(MAKE) --no-print-directory TSE_BUILD=$(BUILD)/tse_early STATION_VIEWS=$(EARLY_VIEWS) early-top-run

early-top-run: $(TOP_NETLIST) $(STATION_LEF) $(STATION_LIBS) $(SRAM_POWER_VIEWS)
	$(SIGNOFF) run signoff/tse.toml --early $< -D views=$(STATION_VIEWS) --out $(BUILD)/signoff/tse.early

# outline, pins and partitions of the placed top
.PHONY: check-floorplan-top
check-floorplan-top: $(TSE_BUILD)/4_place.odb
	DATABASE=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(TSE_BUILD)/logs/check_floorplan.log | grep -E '^(pass|FAIL|note)'

# the same on the top placed on the placed partition's views
.PHONY: check-floorplan-early-top
check-floorplan-early-top:
	$(MAKE) --no-print-directory TSE_BUILD=$(BUILD)/tse_early STATION_VIEWS=$(EARLY_VIEWS) check-floorplan-top

# The top's supply feed points at the bump sites, for sign-off's ir check.
# The file is committed; make signoff regenerates it and stops on a difference.
BUMP_SOURCES := signoff/tse.bumps.toml

bump-sources: $(TSE_BUILD)/3_pdn.odb
	DATABASE=$< OUTPUT=$(BUMP_SOURCES) $(OPENROAD_RUN) scripts/bump_sources.tcl

check-bump-sources: $(TSE_BUILD)/3_pdn.odb
	DATABASE=$< OUTPUT=$(TSE_BUILD)/bumps.toml $(OPENROAD_RUN) scripts/bump_sources.tcl
	diff $(BUMP_SOURCES) $(TSE_BUILD)/bumps.toml

# layout pictures of the final databases, committed in runs/
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

pictures: | $(LIBERTY)
	DATABASE=$(STATION)/6_final.odb BOXES=$(STATION)/picture.txt $(OPENROAD_RUN) scripts/layout_picture.tcl
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(STATION)/picture.txt runs/station_final.png 300
	DATABASE=$(TSE_BUILD)/6_final.odb BOXES=$(TSE_BUILD)/picture.txt $(OPENROAD_RUN) scripts/layout_picture.tcl
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(TSE_BUILD)/picture.txt runs/top_final.png 400 --partition $(STATION)/picture.txt

# testbench and reference model; the bench's runs are those of the
# sign-off design description and the case that runs beside them
BENCH_TESTS := $(shell $(PYTHON) -c 'import json; print(" ".join(dict.fromkeys(a.split()[0][6:] \
  for a in json.load(open("$(TSE_DESIGN)"))["bench"]["plusargs"])))') frame_error_flight
-include tb/bench.mk

# rst_n falling in each cycle of a core-domain read, in Verilator
READ_CUT_DIR = $(BUILD)/read_cut
READ_CUT_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) tb/read_cut/tse_read_cut_tb.sv
READ_CUT_PROGRAM = $(READ_CUT_DIR)/obj/tse_read_cut_tb

$(READ_CUT_PROGRAM): $(READ_CUT_SOURCES)
	@mkdir -p $(READ_CUT_DIR)
	verilator --binary --timing --top-module tse_read_cut_tb -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(THREADS) --build-jobs $(THREADS) -O1 \
	  -Mdir $(READ_CUT_DIR)/obj -o tse_read_cut_tb $(READ_CUT_SOURCES) > $(READ_CUT_DIR)/build.log 2>&1 \
	  || { tail -20 $(READ_CUT_DIR)/build.log; exit 1; }

.PHONY: read-cut
read-cut: $(READ_CUT_PROGRAM)
	$(READ_CUT_PROGRAM) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) +seed=$(BENCH_SEED) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(READ_CUT_DIR)/run.log 2>&1 || true
	@grep -v '^- ' $(READ_CUT_DIR)/run.log | tail -8
	@grep -v '^- ' $(READ_CUT_DIR)/run.log | tail -1 | grep -qx 'BENCH PASS'

model:
	@if [ -d model ]; then $(PYTHON) model/test_model.py; fi

# continuous integration, every step run
CI_STEPS := ci-function read-cut ci-station-design place-station early-station early-top check-floorplan check-floorplan-early-top

ci-function:
	$(SIGNOFF) run signoff/tse.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/tse.function

ci-station-design:
	$(SIGNOFF) run signoff/tse_station.toml --only lock,design --out $(BUILD)/signoff/tse_station.function

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every level from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks on the final layouts. Steps run side by side
# where they do not wait for one another, at most SIGNOFF_JOBS at once. A
# step runs only when every step it waits for passed; otherwise it is
# counted as failed without running, since its own make would build the
# failed step's files again, beside any other step that waits for them.
# Independent steps still run after a failure, and the summary names the
# failures. The top's sign-off reads the partition's verdict, so it waits
# for it.
SIGNOFF_JOBS := 3
# Flags for the two sign-off runs (signoff-station, signoff-top): a release
# run gives SIGNOFF_FLAGS=--release, so that one run judges both levels
# against the release bars.
SIGNOFF_FLAGS :=
SIGNOFF_LOGS := $(BUILD)/logs/signoff
SIGNOFF_STEPS := libraries final-station scan-shift-probe signoff-station final-top check-bump-sources \
  signoff-top checks handoff scan-shift-final four-state

signoff-step-final-station signoff-step-four-state: signoff-step-libraries
signoff-step-scan-shift-probe signoff-step-signoff-station signoff-step-final-top: signoff-step-final-station
signoff-step-check-bump-sources signoff-step-checks signoff-step-scan-shift-final: signoff-step-final-top
signoff-step-signoff-top: signoff-step-final-top signoff-step-signoff-station
signoff-step-handoff: signoff-step-checks

.PHONY: $(SIGNOFF_STEPS:%=signoff-step-%)
$(SIGNOFF_STEPS:%=signoff-step-%):
	@begun=$$(date +%s); \
	unmet=$$(for step in $(^:signoff-step-%=%); do \
	  grep -qs ' passed,' $(SIGNOFF_LOGS)/$$step.result || echo -n " $$step"; done); \
	if [ -n "$$unmet" ]; then \
	  echo "not run: waits for$$unmet, which did not pass" > $(SIGNOFF_LOGS)/$(@:signoff-step-%=%).log; \
	  result="FAILED, not run (waits for$$unmet)"; \
	elif $(MAKE) -j1 --no-print-directory $(@:signoff-step-%=%) > $(SIGNOFF_LOGS)/$(@:signoff-step-%=%).log 2>&1; then \
	  result=passed; else result=FAILED; fi; \
	echo "signoff: $(@:signoff-step-%=%) $$result, $$(( ($$(date +%s) - begun) / 60 )) min, ended $$(date -u +%H:%M)" \
	  | tee $(SIGNOFF_LOGS)/$(@:signoff-step-%=%).result

signoff-station: $(SRAM_POWER_VIEWS)
	$(SIGNOFF) run signoff/tse_station.toml $(SIGNOFF_FLAGS)

signoff-top: $(SRAM_POWER_VIEWS)
	$(SIGNOFF) run signoff/tse.toml $(SIGNOFF_FLAGS)

scan-shift-final:
	$(MAKE) --no-print-directory SCAN_TOP_DATABASE=$(TOP_DATABASE) scan-shift-top

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	begun=$$(date +%s); \
	$(MAKE) -j$(SIGNOFF_JOBS) --no-print-directory $(SIGNOFF_STEPS:%=signoff-step-%); \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; tail -40 $(SIGNOFF_LOGS)/$$step.log; \
	done > $(SIGNOFF_LOGS)/tails.txt; \
	cat $(SIGNOFF_LOGS)/*.result; \
	passed=$$(cat $(SIGNOFF_LOGS)/*.result | grep -c ' passed,' || true); \
	failed=$$(grep -l ' FAILED,' $(SIGNOFF_LOGS)/*.result | xargs -r -n1 basename | sed 's/\.result$$//' | tr '\n' ' ' || true); \
	missing=$$(for step in $(SIGNOFF_STEPS); do [ -f $(SIGNOFF_LOGS)/$$step.result ] || echo -n "$$step "; done); \
	echo "wall time $$(( ($$(date +%s) - begun) / 60 )) min"; \
	echo "$$passed passed, failed: $${failed:-none}$${missing:+, not run: $$missing}"; \
	[ -z "$$failed" ] && [ -z "$$missing" ]

clean-station:
	rm -rf $(STATION)
