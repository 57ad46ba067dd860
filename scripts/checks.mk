# Project checks

BUILD ?= build
PYTHON ?= python3
CHECK_QUAD := $(BUILD)/qlg_quad
CHECK_TOP := $(BUILD)/qlg_top
CHECK_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/quad/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SCAN_SHIFT := scripts/check_scan_shift.py scripts/check_scan_shift.tcl

.PHONY: check-scan check-scan-quad check-scan-top check-reset-x check-gating-vt

# scan shift through every chain
# The top's partitions stand as shift models of their own chains, so the
# partition passes first.
check-scan: check-scan-quad check-scan-top

check-scan-quad: $(CHECK_QUAD)/placed.odb $(SCAN_SHIFT)
	$(PYTHON) scripts/check_scan_shift.py qlg_quad --build $(BUILD)

check-scan-top: check-scan-quad $(CHECK_TOP)/placed.odb $(SCAN_SHIFT)
	$(PYTHON) scripts/check_scan_shift.py qlg_top --build $(BUILD)

# outputs known after reset
check-reset-x: $(CHECK_RTL) models/fakeregfile_128x64.v scripts/check_reset_x.py scripts/check_reset_x.sv
	$(PYTHON) scripts/check_reset_x.py --build $(BUILD) --rtl $(CHECK_RTL)

# gated flops and SLVT share after placement
check-gating-vt: $(CHECK_QUAD)/placed.odb $(CHECK_TOP)/placed.odb scripts/check_gating_vt.py scripts/check_gating_vt.tcl
	$(PYTHON) scripts/check_gating_vt.py --build $(BUILD) --stage placed
