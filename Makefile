# Castro-QLG build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS := 4
ROUTE_THREADS := 8
# the top's detailed route and the stages after it, which follow the
# partition's last stage and run alone
TOP_ROUTE_THREADS := 14
TOP_ECO_THREADS := 14
export YOSYS_MAX_THREADS := $(THREADS)
YOSYS := yosys -Q -T -q
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF_RUN := signoff run -j $(THREADS)

BUILD ?= build
QUAD := $(BUILD)/qlg_quad
TOP := $(BUILD)/qlg_top

QUAD_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/quad/*.sv))
TOP_RTL ?= $(QUAD_RTL) $(sort $(wildcard rtl/top/*.sv))

QUAD_SETTINGS := flow/platform.tcl flow/qlg_quad.tcl
TOP_SETTINGS := flow/platform.tcl flow/qlg_top.tcl
QUAD_FLOW := $(QUAD_SETTINGS) flow/scripts/load.tcl constraints/qlg_quad.sdc
TOP_FLOW := $(TOP_SETTINGS) flow/scripts/load.tcl constraints/qlg_top.sdc

.PHONY: all ci ci-flow early check-floorplan bench-quad bench-top coverage-quad coverage-top mutants-quad mutants-top clean FORCE
.PHONY: synth floorplan pdn place
.PHONY: quad-synth quad-floorplan quad-pdn quad-place quad-views
.PHONY: quad-cts quad-global-route quad-detail-route quad-eco quad-touchup quad-fix quad-vt-eco quad-final
.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-global-route top-detail-route top-eco top-touchup top-fix top-vt-eco top-final top-views
.PHONY: signoff signoff-quad signoff-top

all: place

synth: quad-synth top-synth
floorplan: quad-floorplan top-floorplan
pdn: quad-pdn top-pdn
place: quad-place top-place

quad-synth: $(QUAD)/synth.v
quad-floorplan: $(QUAD)/floorplan.odb
quad-pdn: $(QUAD)/pdn.odb
quad-place: $(QUAD)/placed.odb
quad-views: $(QUAD)/views/final/qlg_quad.lef
top-views: $(TOP)/views/final/qlg_top.lef
quad-cts: $(QUAD)/cts.odb
quad-global-route: $(QUAD)/grt.odb
quad-detail-route: $(QUAD)/routed.odb
quad-eco: $(QUAD)/eco.odb
quad-touchup: $(QUAD)/touchup.odb
quad-fix: $(QUAD)/fix.odb
quad-vt-eco: $(QUAD)/vt_eco.odb
quad-final: $(QUAD)/final.odb

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/placed.odb
top-cts: $(TOP)/cts.odb
top-global-route: $(TOP)/grt.odb
top-detail-route: $(TOP)/routed.odb
top-eco: $(TOP)/eco.odb
top-touchup: $(TOP)/touchup.odb
top-fix: $(TOP)/fix.odb
top-vt-eco: $(TOP)/vt_eco.odb
top-final: $(TOP)/final.odb

# stage input digests
# A digest file is rewritten only when the contents of its inputs change, so
# make reruns a stage for a changed input and never for a newer date alone.
%.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F:.digest=) changed in $(@D)"; fi

FORCE:

# stage commands
define yosys_stage
	@mkdir -p $(@D)/logs
	@echo "make: $(2) of $(1)"
	@set -o pipefail; LEVEL=$(1) BUILD_DIR=$(@D) RTL_FILES="$(3)" \
	  $(YOSYS) -l $(@D)/logs/$(2).log -c flow/scripts/$(2).tcl
endef

define openroad_stage
	@mkdir -p $(@D)/logs
	@echo "make: $(2) of $(1)"
	@set -o pipefail; LEVEL=$(1) BUILD_DIR=$(@D) THREADS=$(or $(3),$(THREADS)) \
	  $(OPENROAD) flow/scripts/$(2).tcl 2>&1 | tee $(@D)/logs/$(2).log
endef

# partition
$(QUAD)/synth.digest: $(QUAD_RTL) $(QUAD_SETTINGS) flow/scripts/synth.tcl
$(QUAD)/synth.v: $(QUAD)/synth.digest
	$(call yosys_stage,qlg_quad,synth,$(QUAD_RTL))

$(QUAD)/floorplan.digest: $(QUAD)/synth.v $(QUAD_FLOW) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pins.tcl
$(QUAD)/floorplan.odb: $(QUAD)/floorplan.digest
	$(call openroad_stage,qlg_quad,floorplan)

$(QUAD)/pdn.digest: $(QUAD)/floorplan.odb $(QUAD_FLOW) flow/scripts/pdn.tcl
$(QUAD)/pdn.odb: $(QUAD)/pdn.digest
	$(call openroad_stage,qlg_quad,pdn)

$(QUAD)/place.digest: $(QUAD)/pdn.odb $(QUAD_FLOW) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/pins.tcl
$(QUAD)/placed.odb: $(QUAD)/place.digest
	$(call openroad_stage,qlg_quad,place)

# partition views of a stage, one corner a session
VIEW_CORNERS := slow typical fast

define view_command
	@mkdir -p $(BUILD)/$(3)/logs
	@echo "make: $(1) view of $(3) at the $(2) corner"
	@set -o pipefail; LEVEL=$(3) BUILD_DIR=$(BUILD)/$(3) VIEW_STAGE=$(1) VIEW_CORNER=$(2) THREADS=$(THREADS) \
	  $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD)/$(3)/logs/views_$(1)_$(2).log
endef

define view_rules
$(BUILD)/$(4)/views/$(1)/$(2).digest: $(BUILD)/$(4)/$(1).odb $(3) $(5) flow/scripts/abstract.tcl flow/scripts/clock_balance.tcl
$(BUILD)/$(4)/views/$(1)/$(4)_$(2).lib: $(BUILD)/$(4)/views/$(1)/$(2).digest
	$$(call view_command,$(1),$(2),$(4))
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,cts,$(corner),,qlg_quad,$(QUAD_FLOW))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,final,$(corner),$(QUAD)/final.spef,qlg_quad,$(QUAD_FLOW))))
# the top's stages after its route, and its final views, time the routed
# partition's views
QUAD_FINAL_LIBS := $(foreach corner,$(VIEW_CORNERS),$(QUAD)/views/final/qlg_quad_$(corner).lib)
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,final,$(corner),$(TOP)/final.spef $(QUAD_FINAL_LIBS),qlg_top,$(TOP_FLOW))))
$(TOP)/views/final/qlg_top.lef: $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/final/qlg_top_$(corner).lib)
$(TOP)/final.spef $(TOP)/final.gds: $(TOP)/final.odb
$(QUAD)/views/cts/qlg_quad.lef: $(QUAD)/views/cts/qlg_quad_slow.lib
$(QUAD)/views/final/qlg_quad.lef: $(foreach corner,$(VIEW_CORNERS),$(QUAD)/views/final/qlg_quad_$(corner).lib)
$(QUAD)/final.spef $(QUAD)/final.gds: $(QUAD)/final.odb
QUAD_CTS_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(QUAD)/views/cts/qlg_quad_$(corner).lib) $(QUAD)/views/cts/qlg_quad.lef

# partition clock tree, routing and final views
$(QUAD)/cts.digest: $(QUAD)/placed.odb $(QUAD_FLOW) flow/scripts/cts.tcl flow/scripts/clock_balance.tcl
$(QUAD)/cts.odb: $(QUAD)/cts.digest
	$(call openroad_stage,qlg_quad,cts)

$(QUAD)/grt.digest: $(QUAD)/cts.odb $(QUAD_FLOW) flow/scripts/global_route.tcl
$(QUAD)/grt.odb: $(QUAD)/grt.digest
	$(call openroad_stage,qlg_quad,global_route)

$(QUAD)/routed.digest: $(QUAD)/grt.odb $(QUAD_FLOW) flow/scripts/detail_route.tcl
$(QUAD)/routed.odb: $(QUAD)/routed.digest
	$(call openroad_stage,qlg_quad,detail_route,$(ROUTE_THREADS))

$(QUAD)/eco.digest: $(QUAD)/routed.odb $(QUAD_FLOW) flow/scripts/eco.tcl flow/scripts/eco_lib.tcl flow/scripts/extract.tcl flow/scripts/clock_eco.tcl flow/scripts/clock_balance.tcl
$(QUAD)/eco.odb: $(QUAD)/eco.digest
	$(call openroad_stage,qlg_quad,eco,$(ROUTE_THREADS))

$(QUAD)/touchup.digest: $(QUAD)/eco.odb $(QUAD_FLOW) flow/scripts/touchup.tcl flow/scripts/eco_lib.tcl flow/scripts/extract.tcl
$(QUAD)/touchup.odb: $(QUAD)/touchup.digest
	$(call openroad_stage,qlg_quad,touchup,$(ROUTE_THREADS))

$(QUAD)/fix.digest: $(QUAD)/touchup.odb $(QUAD_FLOW) flow/scripts/fix.tcl flow/scripts/slew_lib.tcl flow/scripts/eco_lib.tcl flow/scripts/extract.tcl
$(QUAD)/fix.odb: $(QUAD)/fix.digest
	$(call openroad_stage,qlg_quad,fix,$(ROUTE_THREADS))

$(QUAD)/vt_eco.digest: $(QUAD)/fix.odb $(QUAD_FLOW) flow/scripts/vt_eco.tcl flow/scripts/slew_lib.tcl flow/scripts/eco_lib.tcl flow/scripts/extract.tcl flow/scripts/clock_balance.tcl
$(QUAD)/vt_eco.odb: $(QUAD)/vt_eco.digest
	$(call openroad_stage,qlg_quad,vt_eco,$(ROUTE_THREADS))

$(QUAD)/final.digest: $(QUAD)/vt_eco.odb $(QUAD_FLOW) flow/scripts/finish.tcl
$(QUAD)/final.odb: $(QUAD)/final.digest
	$(call openroad_stage,qlg_quad,finish)

# top level
$(TOP)/synth.digest: $(TOP_RTL) $(TOP_SETTINGS) flow/scripts/synth.tcl
$(TOP)/synth.v: $(TOP)/synth.digest
	$(call yosys_stage,qlg_top,synth,$(TOP_RTL))

$(TOP)/floorplan.digest: $(TOP)/synth.v $(QUAD_CTS_VIEWS) $(TOP_FLOW) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pins.tcl
$(TOP)/floorplan.odb: $(TOP)/floorplan.digest
	$(call openroad_stage,qlg_top,floorplan)

$(TOP)/pdn.digest: $(TOP)/floorplan.odb $(TOP_FLOW) flow/scripts/pdn.tcl
$(TOP)/pdn.odb: $(TOP)/pdn.digest
	$(call openroad_stage,qlg_top,pdn)

$(TOP)/place.digest: $(TOP)/pdn.odb $(TOP_FLOW) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/pins.tcl
$(TOP)/placed.odb: $(TOP)/place.digest
	$(call openroad_stage,qlg_top,place)

# top clock tree, routing and final layout
$(TOP)/cts.digest: $(TOP)/placed.odb $(QUAD_CTS_VIEWS) $(TOP_FLOW) flow/scripts/cts_top.tcl flow/scripts/clock_balance.tcl
$(TOP)/cts.odb: $(TOP)/cts.digest
	$(call openroad_stage,qlg_top,cts_top)

$(TOP)/grt.digest: $(TOP)/cts.odb $(TOP_FLOW) flow/scripts/global_route.tcl
$(TOP)/grt.odb: $(TOP)/grt.digest
	$(call openroad_stage,qlg_top,global_route)

$(TOP)/routed.digest: $(TOP)/grt.odb $(TOP_FLOW) flow/scripts/detail_route.tcl
$(TOP)/routed.odb: $(TOP)/routed.digest
	$(call openroad_stage,qlg_top,detail_route,$(TOP_ROUTE_THREADS))

$(TOP)/eco.digest: $(TOP)/routed.odb $(QUAD_FINAL_LIBS) $(TOP_FLOW) flow/scripts/eco.tcl flow/scripts/eco_lib.tcl flow/scripts/extract.tcl flow/scripts/clock_eco.tcl flow/scripts/clock_balance.tcl
$(TOP)/eco.odb: $(TOP)/eco.digest
	$(call openroad_stage,qlg_top,eco,$(TOP_ECO_THREADS))

$(TOP)/touchup.digest: $(TOP)/eco.odb $(QUAD_FINAL_LIBS) $(TOP_FLOW) flow/scripts/touchup.tcl flow/scripts/eco_lib.tcl flow/scripts/extract.tcl
$(TOP)/touchup.odb: $(TOP)/touchup.digest
	$(call openroad_stage,qlg_top,touchup,$(TOP_ECO_THREADS))

$(TOP)/fix.digest: $(TOP)/touchup.odb $(QUAD_FINAL_LIBS) $(TOP_FLOW) flow/scripts/fix.tcl flow/scripts/slew_lib.tcl flow/scripts/eco_lib.tcl flow/scripts/extract.tcl
$(TOP)/fix.odb: $(TOP)/fix.digest
	$(call openroad_stage,qlg_top,fix,$(TOP_ECO_THREADS))

$(TOP)/vt_eco.digest: $(TOP)/fix.odb $(QUAD_FINAL_LIBS) $(TOP_FLOW) flow/scripts/vt_eco.tcl flow/scripts/slew_lib.tcl flow/scripts/eco_lib.tcl flow/scripts/extract.tcl flow/scripts/clock_balance.tcl
$(TOP)/vt_eco.odb: $(TOP)/vt_eco.digest
	$(call openroad_stage,qlg_top,vt_eco,$(TOP_ECO_THREADS))

$(TOP)/final.digest: $(TOP)/vt_eco.odb $(QUAD)/final.gds $(QUAD_FINAL_LIBS) $(TOP_FLOW) flow/scripts/finish.tcl
$(TOP)/final.odb: $(TOP)/final.digest
	$(call openroad_stage,qlg_top,finish)

# sign-off of each level, the partition first
# Each run empties its own folder, and the top's levels check reads the
# partition's whole run there. The target signoff runs both with the
# project's own checks.
# SIGNOFF_RECORD=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff-quad: $(QUAD)/final.odb $(QUAD)/final.gds $(QUAD)/views/final/qlg_quad.lef
	$(SIGNOFF_RUN) signoff/qlg_quad.toml $(SIGNOFF_RECORD)

signoff-top: $(TOP)/final.odb $(TOP)/final.gds $(QUAD)/views/final/qlg_quad.lef
	$(SIGNOFF_RUN) signoff/qlg_top.toml $(SIGNOFF_RECORD)

# checks
ci-flow: quad-place

early: $(QUAD)/placed.odb $(TOP)/synth.v
	$(SIGNOFF_RUN) signoff/qlg_quad.toml --early $(QUAD)/placed.odb --out $(BUILD)/signoff/qlg_quad.early
	$(SIGNOFF_RUN) signoff/qlg_top.toml --early $(TOP)/synth.v --out $(BUILD)/signoff/qlg_top.early

check-floorplan: $(QUAD)/placed.odb $(TOP)/pdn.odb
	LEVEL=qlg_quad BUILD_DIR=$(QUAD) $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=qlg_top BUILD_DIR=$(TOP) STAGE=pdn $(OPENROAD) scripts/check_floorplan.tcl

bench-quad:
	$(SIGNOFF_RUN) signoff/qlg_quad.toml --only lock,design,bench --out $(BUILD)/signoff/qlg_quad.bench

bench-top:
	$(SIGNOFF_RUN) signoff/qlg_top.toml --only lock,design,bench --out $(BUILD)/signoff/qlg_top.bench

coverage-quad:
	$(SIGNOFF_RUN) signoff/qlg_quad.toml --only lock,design,coverage --out $(BUILD)/signoff/qlg_quad.coverage

coverage-top:
	$(SIGNOFF_RUN) signoff/qlg_top.toml --only lock,design,coverage --out $(BUILD)/signoff/qlg_top.coverage

mutants-quad:
	$(SIGNOFF_RUN) signoff/qlg_quad.toml --only mutants --out $(BUILD)/signoff/qlg_quad.mutants

mutants-top:
	$(SIGNOFF_RUN) signoff/qlg_top.toml --only mutants --out $(BUILD)/signoff/qlg_top.mutants

# continuous integration
# Each step runs even when another failed, and the tally closes the run.
# Benches and mutants are independent of the flow and run beside it, three
# steps at a time unless CI_JOBS says otherwise, while the flow steps share
# stage files and so run one after another. Every tool keeps to its own
# $(THREADS) threads.
CI := $(BUILD)/ci
CI_JOBS ?= 3
CI_STEPS := ci-flow early check-floorplan mutants-top bench-top coverage-top check-reset-handshake mutants-quad bench-quad coverage-quad
CI_RESULTS := $(addprefix $(CI)/,$(addsuffix .result,$(CI_STEPS)))

$(CI)/early.result: | $(CI)/ci-flow.result
$(CI)/check-floorplan.result: | $(CI)/early.result

$(CI)/%.result: FORCE
	@mkdir -p $(@D)
	@echo "ci: $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(CI)/$*.log 2>&1; then \
	  echo passed > $@; echo "ci: $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo failed > $@; echo "ci: $* FAILED in $$(( $$(date +%s) - start )) s, last lines of $(CI)/$*.log:"; \
	  tail -n 30 $(CI)/$*.log | sed 's/^/  /'; \
	fi

ci:
	@rm -rf $(CI)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_RESULTS); \
	echo "ci: finished in $$(( $$(date +%s) - start )) s"; \
	passed=$$(cat $(CI_RESULTS) | grep -c '^passed$$'); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed" | tee $(CI)/summary; \
	test $$failed -eq 0

clean:
	rm -rf $(QUAD) $(TOP) $(BUILD)/platform

# project checks beyond sign-off
include scripts/checks.mk
include scripts/flat_timing.mk
include scripts/power.mk
include scripts/signoff.mk
include scripts/handoff.mk
