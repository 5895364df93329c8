# Release 1.1: a functional ECO on the routed 1.0 top. The 1.0 sources stay
# as they are; the patches in eco/ are applied to a copy, which is
# synthesized, and the change between the two netlists is made on the
# routed database.

ECO_BUILD := $(BUILD)/tse_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_BUILD)/tse.json
ECO_MODULE := u_cfg_sequencer
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TSE_RTL))
ECO_COPIED := rtl tb tests designs doc model
ECO_ENV = $(TSE_ENV) REPORT_DIR=$(ECO_BUILD)/reports ECO_MODULE=$(ECO_MODULE)

.PHONY: eco-copy synth-eco eco-function final-eco handoff-eco signoff-eco bench-eco bench-eco-fault \
  checks-eco scan-shift-eco four-state-eco

define run_eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/$(2).log; exit 1; }
endef

# patched copy and its design description
$(ECO_BUILD)/copy.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) scripts/eco_design.py,)

$(ECO_DESIGN): $(ECO_BUILD)/copy.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) $@

eco-copy: $(ECO_DESIGN)

# patched synthesis, which sign-off's equivalence check compares with
$(ECO_BUILD)/synth.stamp: $(ECO_DESIGN) $(STATION_VIEWS)/tse_station_SS.lib FORCE
	$(call stamp,$(ECO_DESIGN) $(ECO_RTL) $(STATION_VIEWS)/tse_station_SS.lib flow/tse/synth.tcl flow/common/platform.tcl,$(FLAVOURS) $(ABC_TARGET))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.stamp | $(LIBERTY)
	$(call run_eco_stage,$(ECO_ENV) NETLIST=$@ TMPDIR=/tmp ABC_TARGET=$(ABC_TARGET) \
	  RTL_FILES="$(ECO_RTL)" $(YOSYS) -c flow/tse/synth.tcl,1_synth)

synth-eco: $(ECO_BUILD)/1_synth.v

# the changed unit's endpoints whose logic cone differs, and their cones
$(ECO_BUILD)/change.stamp: $(ECO_BUILD)/1_synth.v $(TOP_NETLIST) FORCE
	$(call stamp,$(ECO_BUILD)/1_synth.v $(TOP_NETLIST) $(STATION_LEF) flow/tse/eco_cones.tcl $(SCAN_TCL) $(TSE_STAGE_COMMON),$(ECO_MODULE))

$(ECO_BUILD)/change.tcl: $(ECO_BUILD)/change.stamp | $(LIBERTY)
	$(call run_eco_stage,$(ECO_ENV) NETLIST=$(TOP_NETLIST) OUTPUT=$(ECO_BUILD)/cones_1.0.txt \
	  $(OPENROAD_RUN) flow/tse/eco_cones.tcl,cones_1.0)
	$(call run_eco_stage,$(ECO_ENV) NETLIST=$(ECO_BUILD)/1_synth.v OUTPUT=$(ECO_BUILD)/cones_1.1.txt \
	  BASE_CONES=$(ECO_BUILD)/cones_1.0.txt CHANGE=$@ $(OPENROAD_RUN) flow/tse/eco_cones.tcl,cones_1.1)
	@grep -E '^ *(changed:|[0-9]+ of)' $(ECO_BUILD)/logs/cones_1.1.log

# The change on the routed 1.0 top, then its final layout as for 1.0.
# Detailed routing of the few changed nets still walks the whole top, about
# ten minutes an iteration on 8 threads, and only the 1.0 top's sign-off
# runs beside it, so it takes 12 threads, pinned as the other stages'.
# Its router held 19.7 GB at its peak and the top's sign-off about
# 13 GB: a second sign-off run of the top beside them once exhausted the
# machine's 47 GB and the router was killed (runs/eco_1_1.rst).
ECO_ROUTE_THREADS := 12

$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/change.tcl $(TSE_BUILD)/6_final.odb FORCE
	$(call stamp,$(ECO_BUILD)/change.tcl $(TSE_BUILD)/6_final.odb $(TSE_BUILD)/6_final.spef $(STATION_LIBS) \
	  $(TSE_SDCS) flow/tse/eco_function.tcl $(ROUTING_TCL) $(TSE_STAGE_COMMON),$(ECO_ROUTE_THREADS))

$(ECO_BUILD)/5_eco.odb: $(ECO_BUILD)/eco.stamp
	$(call run_eco_stage,$(ECO_ENV) ROUTED=$(TSE_BUILD)/6_final.odb PARASITICS=$(TSE_BUILD)/6_final.spef \
	  CHANGE=$(ECO_BUILD)/change.tcl DATABASE=$@ ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	  $(OPENROAD_RUN) flow/tse/eco_function.tcl,5_eco)
	@cat $(ECO_BUILD)/reports/eco_function.txt | grep -v '^    '

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/5_eco.odb $(STATION_GDS) FORCE
	$(call stamp,$< $(STATION_GDS) $(STATION_LEF) $(STATION_LIBS) $(TSE_SDC) flow/tse/final.tcl $(TSE_STAGE_COMMON),)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/final.stamp
	$(call run_eco_stage,$(ECO_ENV) ROUTED=$(ECO_BUILD)/5_eco.odb STATION_GDS=$(STATION_GDS) DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse/final.tcl,6_final)

$(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.odb ;

eco-function: $(ECO_BUILD)/5_eco.odb
final-eco: $(ECO_BUILD)/6_final.gds

# the top's abstract and timing views of the 1.1 layout, a corner a session
$(ECO_BUILD)/handoff/views.stamp: $(ECO_BUILD)/6_final.odb FORCE
	$(call stamp,$< $(ECO_BUILD)/6_final.spef $(STATION_LIBS) $(TSE_SDC) flow/tse/handoff.tcl $(TSE_STAGE_COMMON),)

$(ECO_BUILD)/handoff/tse_%.lib: $(ECO_BUILD)/handoff/views.stamp | $(LIBERTY)
	$(call run_eco_stage,$(ECO_ENV) CORNER=$* STATION_VIEW=$(STATION_VIEWS)/tse_station_$*.lib \
	  FINAL=$(ECO_BUILD)/6_final.odb PARASITICS=$(ECO_BUILD)/6_final.spef VIEWS_DIR=$(@D) \
	  $(OPENROAD_RUN) flow/tse/handoff.tcl,handoff_$*)

$(ECO_BUILD)/handoff/tse.lef: $(ECO_BUILD)/handoff/tse_SS.lib ;

handoff-eco: $(foreach corner,SS TT FF,$(ECO_BUILD)/handoff/tse_$(corner).lib) $(ECO_BUILD)/handoff/tse.lef

# Sign-off of the ECO; it reads the partition's verdict as the top does.
# Until runs/signoff.csv holds the 1.1 layout's figures, the first run
# records them (its record check is then not compared), and they are
# committed from that run.
ECO_RECORD = $(if $(shell grep -s '^tse_eco,' runs/signoff.csv),,--record)

signoff-eco: $(SRAM_POWER_VIEWS) $(ECO_DESIGN) $(ECO_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/tse_eco.toml $(ECO_RECORD) $(SIGNOFF_FLAGS)

# The bench on the patched copy, and the new reset case on the 1.0 RTL,
# where it must fail: the handshake waits in RELEASE.
ECO_FAULT_TESTS := apb_reset_table

ECO_BENCH_MODELS = $(sort $(wildcard $(ECO_SRC)/tb/models/*.sv))
ECO_BENCH_RTL = $(ECO_SRC)/rtl/tse_pkg.sv $(filter-out $(ECO_SRC)/rtl/tse_pkg.sv,$(ECO_RTL))

# The 1.1 bench runs apb_reset_table in place of apb_reset and both_resets.
ECO_BENCH_TESTS := workload sector_edges merging latency_crossings exchange table_stuck core_reset \
  apb_reset_table registers random frame_errors

bench-eco: $(ECO_DESIGN)
	$(MAKE) --no-print-directory BENCH_DIR=$(ECO_BUILD)/bench BENCH_CASES=$(ECO_SRC)/tests/cases \
	  BENCH_TESTS="$(ECO_BENCH_TESTS)" \
	  BENCH_SOURCES="$(ECO_BENCH_RTL) $(ECO_BENCH_MODELS) $(ECO_SRC)/tb/tse_tb.sv" bench

bench-eco-fault: $(ECO_DESIGN)
	! $(MAKE) --no-print-directory BENCH_DIR=$(ECO_BUILD)/bench_1.0 BENCH_CASES=$(ECO_SRC)/tests/cases \
	  BENCH_SOURCES="$(BENCH_RTL) $(ECO_BENCH_MODELS) $(ECO_SRC)/tb/tse_tb.sv" \
	  BENCH_TESTS="$(ECO_FAULT_TESTS)" bench | tee $(ECO_BUILD)/bench_fault.txt
	grep -q '^FAIL  ' $(ECO_BUILD)/bench_fault.txt
	! grep -q '^pass  ' $(ECO_BUILD)/bench_fault.txt

# The own checks, the scan shift, the four-state run and the hand-off views
# read the 1.1 layout; TOP_LAYOUT=$(BUILD)/tse gives those of 1.0.
TOP_LAYOUT ?= $(ECO_BUILD)
TOP_DATABASE ?= $(TOP_LAYOUT)/6_final.odb
TOP_FINAL_NETLIST ?= $(TOP_LAYOUT)/6_final.v
TOP_SPEF ?= $(TOP_LAYOUT)/6_final.spef
TOP_GDS ?= $(TOP_LAYOUT)/6_final.gds
TOP_VIEWS ?= $(TOP_LAYOUT)/handoff
FOUR_STATE_RTL_DIR ?= $(if $(filter $(ECO_BUILD),$(TOP_LAYOUT)),$(ECO_SRC)/rtl,rtl)

checks-eco: $(ECO_BUILD)/6_final.odb
	$(MAKE) --no-print-directory checks

scan-shift-eco: $(ECO_BUILD)/6_final.odb
	$(MAKE) --no-print-directory SCAN_TOP_DATABASE=$(TOP_DATABASE) scan-shift-top

four-state-eco: $(ECO_DESIGN)
	$(MAKE) --no-print-directory four-state
