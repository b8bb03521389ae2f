# Project checks outside the sign-off command

.PHONY: reset-x scan-shift-slice scan-shift-top

# Netlists of both levels from the frozen RTL and from the working tree, identical or equivalent
# Each level is synthesized from both RTL trees with the working tree's flow settings, and
# the two netlists are compared, or else proven equivalent (scripts/freeze_equiv.tcl).
FREEZE_COMMIT ?= a208dca
FREEZE_LEVELS ?= vmac_slice vmac
.PHONY: freeze-check
freeze-check:
	FLOW_HOME=$(FLOW_HOME) FLOW_DONT_USE='$(FLOW_DONT_USE)' \
	  $(PYTHON) scripts/check_freeze.py --commit $(FREEZE_COMMIT) $(FREEZE_LEVELS)

# Four-state simulation of the RTL top through both resets
reset-x:
	scripts/check_reset_x.sh

# Shift simulation of every chain of the placed slice
scan-shift-slice:
	$(PYTHON) scripts/scan_shift.py vmac_slice $(if $(SCAN_ODB),--odb $(SCAN_ODB))

# Shift simulation of every chain of the placed top, through the slice netlist
scan-shift-top:
	$(PYTHON) scripts/scan_shift.py vmac $(if $(SCAN_TOP_ODB),--odb $(SCAN_TOP_ODB)) $(if $(SCAN_ODB),--slice-odb $(SCAN_ODB))

# Static IR drop of the top with each slice's current spread over the stacks that land on its pins
# Sign-off joins a hardened block's whole current at one node in the block's middle (runs 016,
# 018 to 020 and 023), so this check stands in for the top's share of the drop limit (pending row
# vmac:ir). IR_TOP_LUMPED=1 puts a slice's current on one stack instead.
IR_TOP_ODB ?= build/flow/vmac/results/asap7/vmac/base/6_final.odb
IR_TOP_POWER ?= build/signoff/vmac/power/instances.tsv
IR_TOP_SLICE_REPORT ?= build/signoff/vmac_slice/report.json
IR_TOP_BUMPS ?= signoff/vmac_bumps.toml
IR_TOP_NETS ?= VDD VSS
IR_TOP_LUMPED ?= 0
IR_TOP_DIR ?= build/checks/ir_top
.PHONY: ir-top
ir-top: SHELL = /bin/bash
ir-top:
	mkdir -p $(IR_TOP_DIR)
	set -o pipefail; failed=""; \
	for net in $(IR_TOP_NETS); do \
	  IR_TOP_ODB=$(IR_TOP_ODB) IR_TOP_POWER=$(IR_TOP_POWER) IR_TOP_SLICE_REPORT=$(IR_TOP_SLICE_REPORT) \
	  IR_TOP_BUMPS=$(IR_TOP_BUMPS) IR_TOP_LIMITS=signoff/vmac.limits.toml \
	  IR_TOP_PLATFORM_CONFIG=$(FLOW_HOME)/platforms/asap7/config.mk IR_TOP_PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  IR_TOP_DIR=$(IR_TOP_DIR)/$$net IR_TOP_NETS=$$net IR_TOP_LUMPED=$(IR_TOP_LUMPED) \
	    openroad -exit -no_splash -threads $(NUM_CORES) scripts/ir_top.tcl 2>&1 | tee $(IR_TOP_DIR)_$$net.log \
	    || failed="$$failed $$net"; \
	done; \
	if [ -n "$$failed" ]; then echo "IR TOP FAIL in$$failed"; exit 1; fi; echo "IR TOP PASS on $(IR_TOP_NETS)"
