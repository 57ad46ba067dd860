# Scenario power, SRAM enables and IR maps

BUILD ?= build
PYTHON ?= python3
POWER_DIR ?= $(BUILD)/power_scenarios
POWER_CORNER ?= SS
POWER_QUAD_NETLIST ?= $(BUILD)/qlg_quad/final.v
POWER_TOP_NETLIST ?= $(BUILD)/qlg_top/final.v
POWER_QUAD_SPEF ?= $(BUILD)/qlg_quad/final.spef
POWER_TOP_SPEF ?= $(BUILD)/qlg_top/final.spef
POWER_QUAD_ODB ?= $(BUILD)/qlg_quad/final.odb
POWER_TOP_ODB ?= $(BUILD)/qlg_top/final.odb
POWER_QUAD_VIEW = $(if $(filter TT,$(POWER_CORNER)),typical,$(if $(filter FF,$(POWER_CORNER)),fast,slow))
POWER_QUAD_LIB ?= $(BUILD)/qlg_quad/views/final/qlg_quad_$(POWER_QUAD_VIEW).lib
POWER_SOURCES ?= $(BUILD)/qlg_top/reports/power_sources.toml
POWER_CLOCKS ?= propagated
POWER_OPTIONS ?=
POWER_IMAGES ?=
POWER_BAD := $(POWER_DIR)_bad
POWER_RUN = $(PYTHON) scripts/power_scenarios.py --capture $(POWER_DIR)/capture --corner $(POWER_CORNER) \
  --quad-netlist $(POWER_QUAD_NETLIST) --top-netlist $(POWER_TOP_NETLIST) \
  --quad-spef $(POWER_QUAD_SPEF) --top-spef $(POWER_TOP_SPEF) \
  --quad-odb $(POWER_QUAD_ODB) --top-odb $(POWER_TOP_ODB) --quad-lib $(POWER_QUAD_LIB) \
  --sources $(POWER_SOURCES) --clocks $(POWER_CLOCKS) $(POWER_OPTIONS)

.PHONY: power-scenarios power-scenarios-bad

# scenario power against full load, idle SRAM enables and IR of both levels
# The IR maps are copied to POWER_IMAGES (runs/images, say) only when it is set.
power-scenarios:
	$(POWER_RUN) --out $(POWER_DIR)
	$(if $(POWER_IMAGES),@mkdir -p $(POWER_IMAGES))
	$(if $(POWER_IMAGES),@for map in $(POWER_DIR)/ir/*_V*.png; do \
	  cp $$map $(POWER_IMAGES)/ir_$$(basename $$map); echo "power-scenarios: copied $$map to $(POWER_IMAGES)"; done)

# three bad inputs, each of which must fail for its own reason and say so in the report
power-scenarios-bad:
	@mkdir -p $(POWER_BAD)
	@echo "power-scenarios-bad: partition SPEF missing"
	@if $(POWER_RUN) --out $(POWER_BAD)/missing_spef --quad-spef $(POWER_BAD)/none.spef \
	  > $(POWER_BAD)/missing_spef.log 2>&1; then \
	  echo "power-scenarios-bad: the missing SPEF passed"; exit 1; fi
	@grep 'FAIL missing partition SPEF' $(POWER_BAD)/missing_spef.log
	@grep -q '^run_complete	0	flag	=1	FAIL$$' $(POWER_BAD)/missing_spef/report.tsv
	@echo "power-scenarios-bad: top database missing"
	@if $(POWER_RUN) --out $(POWER_BAD)/missing_odb --top-odb $(POWER_BAD)/none.odb \
	  > $(POWER_BAD)/missing_odb.log 2>&1; then \
	  echo "power-scenarios-bad: the missing database passed"; exit 1; fi
	@grep 'FAIL missing top database' $(POWER_BAD)/missing_odb.log
	@grep -q '^run_complete	0	flag	=1	FAIL$$' $(POWER_BAD)/missing_odb/report.tsv
	@echo "power-scenarios-bad: activity of one partition's scope read as the whole top"
	@if $(POWER_RUN) --out $(POWER_BAD)/wrong_scope --scenarios workload --no-ir \
	  --dut 'qlg_top_tb.dut.g_quad[0]' > $(POWER_BAD)/wrong_scope.log 2>&1; then \
	  echo "power-scenarios-bad: the wrong scope passed"; exit 1; fi
	@grep 'FAIL no bank enable activity' $(POWER_BAD)/wrong_scope.log
	@grep -q '^run_complete	0	flag	=1	FAIL$$' $(POWER_BAD)/wrong_scope/report.tsv
	@echo "power-scenarios-bad: all three bad inputs failed as they should"
