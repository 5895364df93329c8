# top level: the four routed partitions by their abstract, and the spine

# The top reads the routed partition's abstract and GDS. Early views of the
# placed partition serve a top started before the partition is routed:
# make STATION_VIEWS=$(EARLY_VIEWS) place-top
EARLY_VIEWS := $(STATION_BUILD)/views
STATION_VIEWS ?= $(STATION_BUILD)/abstract
STATION_GDS ?= $(STATION_BUILD)/6_final.gds
STATION_LEF := $(STATION_VIEWS)/tse_station.lef
STATION_LIBS := $(foreach code,SS TT FF,$(STATION_VIEWS)/tse_station_$(code).lib)
TSE_DESIGN := designs/tse.json
TSE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TSE_DESIGN)"))["files"]))')
TSE_ENV = DESIGN=tse REPORT_DIR=$(TSE_BUILD)/reports SDC=$(TSE_SDC) \
  STATION_LEF=$(STATION_LEF) STATION_LIB=$(STATION_VIEWS)/tse_station_SS.lib \
  STATION_FAST_LIB=$(STATION_VIEWS)/tse_station_FF.lib

.PHONY: views-station synth-top floorplan-top pdn-top place-top cts-top route-top eco-top final-top handoff-top clean-top

define run_top_stage
	@mkdir -p $(TSE_BUILD)/logs $(TSE_BUILD)/reports
	$(1) > $(TSE_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(TSE_BUILD)/logs/$(2).log; exit 1; }
endef

# Early views of the placed partition, one corner a session: with several
# corners loaded, every view would take the slow clock-to-output.
$(EARLY_VIEWS)/views.stamp: $(STATION_ODB) FORCE
	$(call stamp,$< $(STATION_SDC) flow/tse/views.tcl $(OPENROAD_COMMON),)

$(EARLY_VIEWS)/tse_station_%.lib: $(EARLY_VIEWS)/views.stamp | $(LIBERTY)
	$(call run_top_stage,CORNER=$* STATION_ODB=$(STATION_ODB) STATION_SDC=$(STATION_SDC) \
	  VIEWS_DIR=$(EARLY_VIEWS) $(OPENROAD_RUN) flow/tse/views.tcl,views_$*)

$(EARLY_VIEWS)/tse_station.lef: $(EARLY_VIEWS)/tse_station_SS.lib ;

views-station: $(EARLY_VIEWS)/tse_station.lef $(foreach code,SS TT FF,$(EARLY_VIEWS)/tse_station_$(code).lib)

# spine synthesis, with the partition as a black box
$(TSE_BUILD)/synth.stamp: $(STATION_VIEWS)/tse_station_SS.lib FORCE
	$(call stamp,$(TSE_RTL) $< flow/tse/synth.tcl flow/common/platform.tcl,$(FLAVOURS) $(ABC_TARGET))

$(TOP_NETLIST): $(TSE_BUILD)/synth.stamp | $(LIBERTY)
	$(call run_top_stage,$(TSE_ENV) NETLIST=$@ TMPDIR=/tmp ABC_TARGET=$(ABC_TARGET) \
	  RTL_FILES="$(TSE_RTL)" $(YOSYS) -c flow/tse/synth.tcl,1_synth)

$(TSE_BUILD)/floorplan.stamp: $(TOP_NETLIST) $(STATION_LEF) $(STATION_LIBS) FORCE
	$(call stamp,$< $(STATION_LEF) $(STATION_LIBS) $(TSE_SDC) flow/tse/floorplan.tcl flow/tse/load.tcl \
	  $(SCAN_TCL) $(OPENROAD_COMMON),)

$(TSE_BUILD)/2_floorplan.odb: $(TSE_BUILD)/floorplan.stamp
	$(call run_top_stage,$(TSE_ENV) NETLIST=$(TOP_NETLIST) DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse/floorplan.tcl,2_floorplan)

$(TSE_BUILD)/pdn.stamp: $(TSE_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/tse/pdn.tcl flow/tse/load.tcl $(OPENROAD_COMMON),)

$(TSE_BUILD)/3_pdn.odb: $(TSE_BUILD)/pdn.stamp
	$(call run_top_stage,$(TSE_ENV) FLOORPLAN=$(TSE_BUILD)/2_floorplan.odb DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse/pdn.tcl,3_pdn)

$(TSE_BUILD)/place.stamp: $(TSE_BUILD)/3_pdn.odb FORCE
	$(call stamp,$< $(STATION_LIBS) $(TSE_SDC) flow/tse/place.tcl flow/tse/report.tcl flow/tse/load.tcl \
	  $(SCAN_TCL) $(OPENROAD_COMMON),)

# the timing report reads the placed database in a session of its own
$(TSE_BUILD)/4_place.odb: $(TSE_BUILD)/place.stamp
	$(call run_top_stage,$(TSE_ENV) POWER_GRID=$(TSE_BUILD)/3_pdn.odb DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse/place.tcl,4_place)
	$(call run_top_stage,$(TSE_ENV) STAGE=place DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse/report.tcl,4_place_report)

# clock tree, routing and the final layout
TSE_STAGE_COMMON := flow/tse/load.tcl $(OPENROAD_COMMON)

$(TSE_BUILD)/cts.stamp: $(TSE_BUILD)/4_place.odb FORCE
	$(call stamp,$< $(STATION_LIBS) $(TSE_SDC) flow/tse/cts.tcl $(TSE_STAGE_COMMON),)

$(TSE_BUILD)/5_1_cts.odb: $(TSE_BUILD)/cts.stamp
	$(call run_top_stage,$(TSE_ENV) PLACEMENT=$(TSE_BUILD)/4_place.odb DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse/cts.tcl,5_1_cts)

$(TSE_BUILD)/route.stamp: $(TSE_BUILD)/5_1_cts.odb FORCE
	$(call stamp,$< $(STATION_LIBS) $(TSE_SDC) flow/tse/route.tcl $(ROUTING_TCL) $(TSE_STAGE_COMMON),$(ROUTE_THREADS))

$(TSE_BUILD)/5_2_route.odb: $(TSE_BUILD)/route.stamp
	$(call run_top_stage,$(TSE_ENV) CLOCK_TREE=$(TSE_BUILD)/5_1_cts.odb DATABASE=$@ ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD_RUN) flow/tse/route.tcl,5_2_route)

# repair on the extracted layout, shift-mode hold included, and only the
# changed nets routed again
$(TSE_BUILD)/eco.stamp: $(TSE_BUILD)/5_2_route.odb FORCE
	$(call stamp,$< $(STATION_LIBS) $(TSE_SDCS) flow/tse/eco.tcl scripts/clock_gate_liberty.tcl $(ROUTING_TCL) $(TSE_STAGE_COMMON),$(ROUTE_THREADS))

$(TSE_BUILD)/5_3_eco.odb: $(TSE_BUILD)/eco.stamp
	$(call run_top_stage,$(TSE_ENV) ROUTED=$(TSE_BUILD)/5_2_route.odb DATABASE=$@ ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD_RUN) flow/tse/eco.tcl,5_3_eco)

# A second round of the same stage, on the first one's routed result. A
# round repairs the nets that it changes on their placement estimates, and
# some read worse once routed and extracted; the second round repairs them
# on their extracted parasitics. It writes its reports to a folder of its
# own. On the second 1.2 top it took setup at SS from -19.3 to -9.6 ps; a
# third round on its result changed 7 cells and left -16.9 ps, so the final
# stage reads the second (runs/area_1_2.rst).
define eco_round
$(TSE_BUILD)/eco$(1).stamp: $(2) FORCE
	$$(call stamp,$$< $$(STATION_LIBS) $$(TSE_SDCS) flow/tse/eco.tcl scripts/clock_gate_liberty.tcl $$(ROUTING_TCL) $$(TSE_STAGE_COMMON),$$(ROUTE_THREADS))

$(TSE_BUILD)/5_3_eco$(1).odb: $(TSE_BUILD)/eco$(1).stamp
	@mkdir -p $(TSE_BUILD)/reports/eco$(1)
	$$(call run_top_stage,$$(TSE_ENV) REPORT_DIR=$(TSE_BUILD)/reports/eco$(1) ROUTED=$(2) DATABASE=$$@ \
	  ROUTE_THREADS=$$(ROUTE_THREADS) $$(OPENROAD_RUN) flow/tse/eco.tcl,5_3_eco$(1))
endef
$(eval $(call eco_round,2,$(TSE_BUILD)/5_3_eco.odb))

# The last round gives useful skew only, with chains of clock delay, on the
# second round's routed result (flow/tse/eco_skew.tcl); the final stage
# reads it.
$(TSE_BUILD)/skew.stamp: $(TSE_BUILD)/5_3_eco2.odb FORCE
	$(call stamp,$< $(STATION_LIBS) $(TSE_SDCS) flow/tse/eco_skew.tcl $(ROUTING_TCL) $(TSE_STAGE_COMMON),$(ROUTE_THREADS))

$(TSE_BUILD)/5_4_skew.odb: $(TSE_BUILD)/skew.stamp
	@mkdir -p $(TSE_BUILD)/reports/skew
	$(call run_top_stage,$(TSE_ENV) REPORT_DIR=$(TSE_BUILD)/reports/skew ROUTED=$(TSE_BUILD)/5_3_eco2.odb DATABASE=$@ \
	  ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD_RUN) flow/tse/eco_skew.tcl,5_4_skew)
TSE_ECO := $(TSE_BUILD)/5_4_skew.odb

$(TSE_BUILD)/final.stamp: $(TSE_ECO) $(STATION_GDS) FORCE
	$(call stamp,$< $(STATION_GDS) $(STATION_LEF) $(STATION_LIBS) $(TSE_SDC) flow/tse/final.tcl $(TSE_STAGE_COMMON),)

# the DEF, netlist, GDS with the partitions' layout, and SPEF come with the
# final database
$(TSE_BUILD)/6_final.odb: $(TSE_BUILD)/final.stamp
	$(call run_top_stage,$(TSE_ENV) ROUTED=$(TSE_ECO) STATION_GDS=$(STATION_GDS) DATABASE=$@ \
	  $(OPENROAD_RUN) flow/tse/final.tcl,6_final)

$(TSE_BUILD)/6_final.gds $(TSE_BUILD)/6_final.spef $(TSE_BUILD)/6_final.v: $(TSE_BUILD)/6_final.odb ;

# hand-off views: the top's abstract and one Liberty a corner, each corner
# in its own session, beside copies of the layout, netlist, SPEF and SDC
TSE_HANDOFF := $(TSE_BUILD)/handoff
TSE_SDCS := $(TSE_SDC) constraints/tse.shift.sdc

$(TSE_HANDOFF)/views.stamp: $(TSE_BUILD)/6_final.odb FORCE
	$(call stamp,$< $(TSE_BUILD)/6_final.spef $(STATION_LIBS) $(TSE_SDC) flow/tse/handoff.tcl $(TSE_STAGE_COMMON),)

$(TSE_HANDOFF)/tse_%.lib: $(TSE_HANDOFF)/views.stamp | $(LIBERTY)
	$(call run_top_stage,$(TSE_ENV) CORNER=$* STATION_VIEW=$(STATION_VIEWS)/tse_station_$*.lib \
	  FINAL=$(TSE_BUILD)/6_final.odb PARASITICS=$(TSE_BUILD)/6_final.spef VIEWS_DIR=$(@D) \
	  $(OPENROAD_RUN) flow/tse/handoff.tcl,handoff_$*)

$(TSE_HANDOFF)/tse.lef: $(TSE_HANDOFF)/tse_SS.lib ;

$(TSE_HANDOFF)/tse.%: $(TSE_BUILD)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(TSE_HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

TSE_HANDOFF_FILES := $(foreach corner,SS TT FF,$(TSE_HANDOFF)/tse_$(corner).lib) $(TSE_HANDOFF)/tse.lef \
  $(foreach kind,gds v spef,$(TSE_HANDOFF)/tse.$(kind)) $(patsubst constraints/%,$(TSE_HANDOFF)/%,$(TSE_SDCS))

synth-top: $(TOP_NETLIST)
floorplan-top: $(TSE_BUILD)/2_floorplan.odb
pdn-top: $(TSE_BUILD)/3_pdn.odb
place-top: $(TSE_BUILD)/4_place.odb
cts-top: $(TSE_BUILD)/5_1_cts.odb
route-top: $(TSE_BUILD)/5_2_route.odb
eco-top: $(TSE_ECO)
final-top: $(TSE_BUILD)/6_final.gds
handoff-top: $(TSE_HANDOFF_FILES)

clean-top:
	rm -rf $(TSE_BUILD) $(EARLY_VIEWS)
