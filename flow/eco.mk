# Functional ECO on the routed top. The released sources stay as they are;
# the change comes as patches in eco/, which are applied to a copy. The copy
# is synthesized, and the change between the two netlists is made on the
# routed database. No functional ECO is open, so eco/ holds no patch and
# eco-copy stops.

ECO_BUILD := $(BUILD)/tse_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_BUILD)/tse.json
ECO_MODULE ?= u_cfg_sequencer
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TSE_RTL))
ECO_COPIED := rtl tb tests designs doc model
ECO_ENV = $(TSE_ENV) REPORT_DIR=$(ECO_BUILD)/reports ECO_MODULE=$(ECO_MODULE)

.PHONY: eco-copy synth-eco eco-function final-eco

define run_eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/$(2).log; exit 1; }
endef

# patched copy and its design description
$(ECO_BUILD)/copy.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) scripts/eco_design.py,)

$(ECO_DESIGN): $(ECO_BUILD)/copy.stamp
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco-copy: eco/ holds no patch"; exit 1; }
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
	$(call run_eco_stage,$(ECO_ENV) NETLIST=$(TOP_NETLIST) OUTPUT=$(ECO_BUILD)/cones_base.txt \
	  $(OPENROAD_RUN) flow/tse/eco_cones.tcl,cones_base)
	$(call run_eco_stage,$(ECO_ENV) NETLIST=$(ECO_BUILD)/1_synth.v OUTPUT=$(ECO_BUILD)/cones_patched.txt \
	  BASE_CONES=$(ECO_BUILD)/cones_base.txt CHANGE=$@ $(OPENROAD_RUN) flow/tse/eco_cones.tcl,cones_patched)
	@grep -E '^ *(changed:|[0-9]+ of)' $(ECO_BUILD)/logs/cones_patched.log

# The change on the routed top, then its final layout. Detailed routing of
# a few changed nets still walks the whole top; the router held 19.7 GB at
# its peak in release 1.1's ECO, so nothing else large should run beside it.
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

# The own checks, the scan shift and the hand-off views read the routed
# top; TOP_LAYOUT=$(ECO_BUILD) gives those of an ECO layout.
TOP_LAYOUT ?= $(TSE_BUILD)
TOP_DATABASE ?= $(TOP_LAYOUT)/6_final.odb
TOP_FINAL_NETLIST ?= $(TOP_LAYOUT)/6_final.v
TOP_SPEF ?= $(TOP_LAYOUT)/6_final.spef
TOP_GDS ?= $(TOP_LAYOUT)/6_final.gds
TOP_VIEWS ?= $(TOP_LAYOUT)/handoff
