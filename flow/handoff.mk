# hand-off views of both levels from their final layouts

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_PARTITION := $(HANDOFF_DIR)/partition
HANDOFF_TOP := $(HANDOFF_DIR)/top
TOP_GDS ?= $(BUILD)/tse/6_final.gds
TOP_VIEWS ?= $(TSE_HANDOFF)

VIEW_CORNERS := SS TT FF
PARTITION_HANDOFF := $(addprefix $(HANDOFF_PARTITION)/tse_station,.lef $(VIEW_CORNERS:%=_%.lib) .gds .v .spef .func.sdc .shift.sdc)
TOP_HANDOFF := $(addprefix $(HANDOFF_TOP)/tse,.lef $(VIEW_CORNERS:%=_%.lib) .gds .v .spef .func.sdc .shift.sdc)
TABLE_HANDOFF := $(addprefix $(HANDOFF_DIR)/,insertion_delay.csv clock_insertion.txt partition_budgets.csv partition_budgets.txt)
SPARE_HANDOFF := $(HANDOFF_PARTITION)/spare_cells.csv $(HANDOFF_TOP)/spare_cells.csv

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

# partition: abstract, timing views written without set_driving_cell, layout,
# and its own constraints as the port budgets of each mode
$(HANDOFF_PARTITION)/tse_station.lef: $(STATION_FINAL_VIEWS)/tse_station.lef
	$(copy_view)

$(HANDOFF_PARTITION)/tse_station_%.lib: $(STATION_FINAL_VIEWS)/tse_station_%.lib
	$(copy_view)

$(HANDOFF_PARTITION)/tse_station.gds: $(STATION_GDS)
	$(copy_view)

$(HANDOFF_PARTITION)/tse_station.v: $(STATION_NETLIST)
	$(copy_view)

$(HANDOFF_PARTITION)/tse_station.spef: $(STATION_SPEF)
	$(copy_view)

$(HANDOFF_PARTITION)/%.sdc: constraints/%.sdc
	$(copy_view)

# top: the views of handoff-top and the assembled layout
$(HANDOFF_TOP)/tse.lef: $(TOP_VIEWS)/tse.lef
	$(copy_view)

$(HANDOFF_TOP)/tse_%.lib: $(TOP_VIEWS)/tse_%.lib
	$(copy_view)

$(HANDOFF_TOP)/tse.gds: $(TOP_GDS)
	$(copy_view)

$(HANDOFF_TOP)/tse.v: $(TOP_FINAL_NETLIST)
	$(copy_view)

# The kit has one set of extraction rules, so this one SPEF serves every
# corner.
$(HANDOFF_TOP)/tse.spef: $(TOP_SPEF)
	$(copy_view)

$(HANDOFF_TOP)/%.sdc: constraints/%.sdc
	$(copy_view)

# spare cells of each level, with master and place in that level's
# coordinates
$(HANDOFF_PARTITION)/spare_cells.csv: $(STATION_DATABASE) scripts/list_spare_cells.tcl
	@mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@ $(OPENROAD_RUN) scripts/list_spare_cells.tcl

$(HANDOFF_TOP)/spare_cells.csv: $(TOP_DATABASE) scripts/list_spare_cells.tcl
	@mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@ $(OPENROAD_RUN) scripts/list_spare_cells.tcl

# flat tables over both levels, from the checks that write them
# The insertion table of make checks serves when it is newer than both
# layouts, which saves its two flat sessions.
$(CHECKS)/insertion_delay.csv: $(TOP_DATABASE) $(STATION_DATABASE)
	$(MAKE) --no-print-directory clock-insertion

$(HANDOFF_DIR)/insertion_delay.csv $(HANDOFF_DIR)/clock_insertion.txt &: $(CHECKS)/insertion_delay.csv
	@mkdir -p $(HANDOFF_DIR)
	cp $(CHECKS)/insertion_delay.csv $(CHECKS)/clock_insertion.txt $(HANDOFF_DIR)

$(HANDOFF_DIR)/partition_budgets.csv $(HANDOFF_DIR)/partition_budgets.txt &: partition-budgets
	@mkdir -p $(HANDOFF_DIR)
	cp $(CHECKS)/partition_budgets.csv $(CHECKS)/partition_budgets.txt $(HANDOFF_DIR)

handoff: $(PARTITION_HANDOFF) $(TOP_HANDOFF) $(TABLE_HANDOFF) $(SPARE_HANDOFF)
	@{ echo "tse hand-off views"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ', with local changes')"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  echo "partition views  $(STATION_FINAL_VIEWS)"; \
	  echo "partition layout $(STATION_GDS) $(STATION_NETLIST) $(STATION_SPEF)"; \
	  echo "top views        $(TOP_VIEWS)"; \
	  echo "top layout       $(TOP_GDS) $(TOP_FINAL_NETLIST) $(TOP_SPEF)"; \
	  echo "port budgets     constraints/tse_station.func.sdc constraints/tse_station.shift.sdc"; \
	  echo "tables           $(CHECKS)"; \
	  echo; \
	  echo "The kit has one set of extraction rules, so top/tse.spef serves every corner."; \
	  echo; \
	  cd $(HANDOFF_DIR); \
	  for file in $(patsubst $(HANDOFF_DIR)/%,%,$^); do \
	    printf '%-34s %10s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt
