# Hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS := qlg_quad qlg_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level), \
  .gds .lef .v _pg.v $(foreach pair,$(HANDOFF_CORNERS),_$(lastword $(subst :, ,$(pair))).lib) \
  $(foreach pair,$(HANDOFF_CORNERS),_$(lastword $(subst :, ,$(pair))).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

.PHONY: handoff

# copy a view that a stage of the flow writes
define handoff_copy
	@mkdir -p $(@D)
	@cp $< $@.part
	@mv $@.part $@
	@echo "handoff: $@ from $<"
endef

define handoff_rules
# layout and abstract from the final stage and the view sessions
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).lef: $(BUILD)/$(1)/views/final/$(1).lef
	$$(handoff_copy)

# parasitics at each corner
# The kit's extraction rules hold a single RC corner, so the final stage's
# one SPEF stands for SS, TT and FF alike.
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final.spef
	$$(handoff_copy)

# netlists without and with supply pins
$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v &: $(BUILD)/$(1)/final.odb flow/scripts/handoff_verilog.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	@echo "handoff: netlists of $(1)"
	@set -o pipefail; LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) HANDOFF_DIR=$$(@D) \
	  $$(OPENROAD) flow/scripts/handoff_verilog.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/$(1)_verilog.log

# constraints of each mode
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/final.odb flow/platform.tcl flow/$(1).tcl flow/scripts/load.tcl \
  constraints/$(1).sdc flow/scripts/handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	@echo "handoff: $$* constraints of $(1)"
	@set -o pipefail; LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) HANDOFF_DIR=$$(@D) HANDOFF_MODE=$$* THREADS=$$(THREADS) \
	  $$(OPENROAD) flow/scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/$(1)_$$*_sdc.log
endef

# timing views at each corner, named by the corner
define handoff_lib
$(HANDOFF_DIR)/$(1)/$(1)_$(3).lib: $(BUILD)/$(1)/views/final/$(1)_$(2).lib
	$$(handoff_copy)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach pair,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_lib,$(level),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))))

# list the views and fail on any that is missing or empty
handoff: $(HANDOFF_VIEWS)
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $$view ]; then \
	    printf "handoff: %12d bytes  %s\n" $$(stat -c %s $$view) $$view; \
	  else \
	    echo "handoff: MISSING or empty $$view"; missing=$$((missing + 1)); \
	  fi; \
	done; \
	if [ $$missing -ne 0 ]; then \
	  echo "handoff: FAIL, $$missing of $(words $(HANDOFF_VIEWS)) views missing or empty"; exit 1; \
	fi; \
	echo "handoff: PASS, $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"
