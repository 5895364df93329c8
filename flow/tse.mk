# top level: the four placed partitions by their early views, and the spine

STATION_VIEWS ?= $(STATION_BUILD)/views
STATION_LEF := $(STATION_VIEWS)/tse_station.lef
STATION_LIBS := $(foreach code,SS TT FF,$(STATION_VIEWS)/tse_station_$(code).lib)
TSE_DESIGN := designs/tse.json
TSE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TSE_DESIGN)"))["files"]))')
TSE_ENV = DESIGN=tse REPORT_DIR=$(TSE_BUILD)/reports SDC=$(TSE_SDC) \
  STATION_LEF=$(STATION_LEF) STATION_LIB=$(STATION_VIEWS)/tse_station_SS.lib

.PHONY: views-station synth-top floorplan-top pdn-top place-top clean-top

define run_top_stage
	@mkdir -p $(TSE_BUILD)/logs $(TSE_BUILD)/reports
	$(1) > $(TSE_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(TSE_BUILD)/logs/$(2).log; exit 1; }
endef

# Early views of the placed partition, one corner a session: with several
# corners loaded, every view would take the slow clock-to-output.
$(STATION_VIEWS)/views.stamp: $(STATION_ODB) FORCE
	$(call stamp,$< $(STATION_SDC) flow/tse/views.tcl $(OPENROAD_COMMON),)

$(STATION_VIEWS)/tse_station_%.lib: $(STATION_VIEWS)/views.stamp | $(LIBERTY)
	$(call run_top_stage,CORNER=$* STATION_ODB=$(STATION_ODB) STATION_SDC=$(STATION_SDC) \
	  VIEWS_DIR=$(STATION_VIEWS) $(OPENROAD_RUN) flow/tse/views.tcl,views_$*)

$(STATION_LEF): $(STATION_VIEWS)/tse_station_SS.lib ;

views-station: $(STATION_LEF) $(STATION_LIBS)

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

synth-top: $(TOP_NETLIST)
floorplan-top: $(TSE_BUILD)/2_floorplan.odb
pdn-top: $(TSE_BUILD)/3_pdn.odb
place-top: $(TSE_BUILD)/4_place.odb

clean-top:
	rm -rf $(TSE_BUILD) $(STATION_VIEWS)
