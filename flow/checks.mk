# the project's own checks on the final layouts of both levels

CHECKS := $(BUILD)/checks
STA ?= sta
STA_RUN = $(STA) -no_init -exit

# TOP_NETLIST names the top's synthesized netlist, so the final one has a
# name of its own here.
TOP_DATABASE ?= $(BUILD)/tse/6_final.odb
TOP_FINAL_NETLIST ?= $(BUILD)/tse/6_final.v
TOP_SPEF ?= $(BUILD)/tse/6_final.spef
STATION_DATABASE ?= $(BUILD)/tse_station/6_final.odb
STATION_NETLIST ?= $(BUILD)/tse_station/6_final.v
STATION_SPEF ?= $(BUILD)/tse_station/6_final.spef
STATION_FINAL_VIEWS ?= $(BUILD)/tse_station/abstract

FLAT_ENV = TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_SPEF) \
  STATION_NETLIST=$(STATION_NETLIST) STATION_SPEF=$(STATION_SPEF) LIBERTY_COPIES=$(CHECKS)/liberty

# Each run writes its items to a file of its own, and a run that stops adds
# a FAIL line there. The summary joins them, and any FAIL fails the target.
define check_summary
	@cat $(CHECKS)/$(1)/*.txt > $(CHECKS)/$(1).txt
	@cat $(CHECKS)/$(1).txt
	@! grep -q '^FAIL' $(CHECKS)/$(1).txt
endef

.PHONY: checks flat-timing clock-insertion layout-figures

# setup and hold across both levels, each mode and corner in its own session
flat-timing: | $(LIBERTY)
	@mkdir -p $(CHECKS)/flat_timing
	@rm -f $(CHECKS)/flat_timing/*.txt
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    run=$(CHECKS)/flat_timing/$${mode}_$$corner; \
	    echo "flat timing, $$mode mode, $$corner corner"; \
	    MODE=$$mode CORNER=$$corner SDC=constraints/tse.$$mode.sdc REPORT_DIR=$(CHECKS)/flat_timing \
	      RESULTS=$$run.txt $(FLAT_ENV) $(STA_RUN) scripts/flat_timing.tcl > $$run.log 2>&1 \
	      || echo "FAIL flat_timing/$$mode/$$corner stopped, see $$run.log" >> $$run.txt; \
	  done; \
	done
	$(call check_summary,flat_timing)

# insertion delay and skew at every flop and SRAM clock pin, and the
# hand-off table of insertion delay
clock-insertion: | $(LIBERTY)
	@mkdir -p $(CHECKS)/clock_insertion
	@rm -f $(CHECKS)/clock_insertion/*.txt $(CHECKS)/clock_insertion/*.csv
	@for corner in slow fast; do \
	  run=$(CHECKS)/clock_insertion/$$corner; \
	  echo "clock insertion, $$corner corner"; \
	  CORNER=$$corner SDC=constraints/tse.func.sdc TABLE=$$run.csv RESULTS=$$run.txt \
	    $(FLAT_ENV) $(STA_RUN) scripts/clock_insertion.tcl > $$run.log 2>&1 \
	    || echo "FAIL clock_insertion/$$corner stopped, see $$run.log" >> $$run.txt; \
	done
	@awk 'FNR > 1 || NR == 1' $(CHECKS)/clock_insertion/slow.csv $(CHECKS)/clock_insertion/fast.csv \
	  > $(CHECKS)/insertion_delay.csv || true
	$(call check_summary,clock_insertion)

# the worst setup path through each placement's ports at the slow corner,
# split between the partitions and the top against the partition budgets
.PHONY: partition-budgets
partition-budgets: | $(LIBERTY)
	@mkdir -p $(CHECKS)/partition_budgets
	@rm -f $(CHECKS)/partition_budgets/*.txt $(CHECKS)/partition_budgets.csv
	@run=$(CHECKS)/partition_budgets/slow; \
	echo "partition budgets, slow corner"; \
	CORNER=slow SDC=constraints/tse.func.sdc TABLE=$(CHECKS)/partition_budgets.csv RESULTS=$$run.txt \
	  $(FLAT_ENV) $(STA_RUN) scripts/partition_budgets.tcl > $$run.log 2>&1 \
	  || echo "FAIL partition_budgets/slow stopped, see $$run.log" >> $$run.txt
	$(call check_summary,partition_budgets)

# utilization, hold-buffer and SLVT shares, and clock-pin slew at each level,
# mode and corner
layout-figures: | $(LIBERTY)
	@mkdir -p $(CHECKS)/layout_figures
	@rm -f $(CHECKS)/layout_figures/*.txt
	@run=$(CHECKS)/layout_figures/areas; \
	echo "areas"; \
	STATION_DATABASE=$(STATION_DATABASE) TOP_DATABASE=$(TOP_DATABASE) RESULTS=$$run.txt \
	  $(OPENROAD_RUN) scripts/layout_figures.tcl > $$run.log 2>&1 \
	  || echo "FAIL layout_figures stopped, see $$run.log" >> $$run.txt
	@for level in tse_station tse; do \
	  if [ $$level = tse ]; then database=$(TOP_DATABASE); spef=$(TOP_SPEF); \
	  else database=$(STATION_DATABASE); spef=$(STATION_SPEF); fi; \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      run=$(CHECKS)/layout_figures/slew_$${level}_$${mode}_$$corner; \
	      echo "clock slew, $$level, $$mode mode, $$corner corner"; \
	      LEVEL=$$level MODE=$$mode CORNER=$$corner DATABASE=$$database SPEF=$$spef \
	        SDC=constraints/$$level.$$mode.sdc STATION_VIEWS=$(STATION_FINAL_VIEWS) LIBERTY_COPIES=$(CHECKS)/liberty \
	        RESULTS=$$run.txt \
	        $(OPENROAD_RUN) scripts/clock_slew.tcl > $$run.log 2>&1 \
	        || echo "FAIL clock_slew/$$level/$$mode/$$corner stopped, see $$run.log" >> $$run.txt; \
	    done; \
	  done; \
	done
	$(call check_summary,layout_figures)

# The top's global-route estimates against its extraction, unscaled and at
# the flow's scale: wire capacitance by unit and the worst setup path of clk.
# It reports and judges nothing.
.PHONY: estimate-correlation
estimate-correlation: | $(LIBERTY)
	@mkdir -p $(CHECKS)/estimate_correlation
	@for scale in 1.0 flow; do \
	  run=$(CHECKS)/estimate_correlation/$$scale; \
	  if [ $$scale = flow ]; then setting=; else setting=SCALE=$$scale; fi; \
	  env $$setting $(TSE_ENV) DATABASE=$(TOP_DATABASE) SPEF=$(TOP_SPEF) RESULTS=$$run.txt \
	    $(OPENROAD_RUN) scripts/estimate_correlation.tcl > $$run.log 2>&1 || { tail -5 $$run.log; exit 1; }; \
	  echo "estimates scaled by $$scale:"; cat $$run.txt; \
	done

# every check, each run even when an earlier one fails
checks:
	@failed=0; \
	for target in flat-timing clock-insertion layout-figures; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=1; \
	done; \
	exit $$failed
