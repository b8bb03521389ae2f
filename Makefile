# Nellore-VMAC build

.PHONY: all test ci ci-lock ci-signoff ci-scan ci-early lanes-check clean

all: test

# Python for the model tests, case generator and own checks (.ci/run may set it)
PYTHON ?= python3

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/vmac/vmac.mk
include scripts/checks.mk
include scripts/targets.mk

SIGNOFF_CORES ?= 8

# Fast checks for every change
test: model-test cases-check lanes-check reset-x bench bench-lanes2

lanes-check:
	scripts/check_lanes.sh

# Continuous integration, as .ci/run calls it
ci: ci-lock test ci-signoff ci-slice-place ci-scan ci-early

ci-scan: ci-slice-place
	$(MAKE) --no-print-directory scan-shift-slice SCAN_ODB=build/flow/vmac_slice/results/asap7/vmac_slice/base/3_3_place_gp.odb

ci-lock:
	signoff lock

ci-signoff:
	signoff run signoff/vmac.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_vmac
	signoff run signoff/vmac_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_vmac_slice

ci-early: ci-slice-place vmac-synth
	signoff run signoff/vmac_slice.toml --early build/flow/vmac_slice/results/asap7/vmac_slice/base/3_3_place_gp.odb --out build/signoff/ci_vmac_slice_early
	signoff run signoff/vmac.toml --early build/flow/vmac/results/asap7/vmac/base/1_2_yosys.v --out build/signoff/ci_vmac_early

# Full sign-off from a clean checkout
# The top's stages run at fixed thread counts, since the placer and the routers give the same
# result only at the same count: synthesis to global route on TOP_CORES, detailed routing and
# the physical ECO on TOP_ROUTE_CORES (run 018's counts). The routed top takes the swaps and
# goes to the final stage. The physical ECO (vmac-eco-physical) is left out: its incremental
# route stopped on DRT-1231 and did not converge on retry (runs 020 and 021), and what it
# mended, port slew and wide clock leaves, is now repaired before routing (runs 021 and 022).
TOP_CORES ?= 8
TOP_ROUTE_CORES ?= 12
# Both levels go to GDS, the slice's hand-off views are written, the command runs on each
# level with --record, and then the project's own scripts run. Every step runs even when an
# earlier one fails, and the target fails if any did.
.PHONY: signoff
signoff:
	status=0; \
	$(call flow_make,vmac_slice) route || status=1; \
	$(MAKE) --no-print-directory slice-eco slice-final slice-views || status=1; \
	signoff run signoff/vmac_slice.toml -j $(SIGNOFF_CORES) --record --out build/signoff/vmac_slice || status=1; \
	$(vmac_make) NUM_CORES=$(TOP_CORES) grt || status=1; \
	$(vmac_make) NUM_CORES=$(TOP_ROUTE_CORES) route || status=1; \
	$(MAKE) --no-print-directory vmac-eco vmac-final || status=1; \
	signoff run signoff/vmac.toml -j $(SIGNOFF_CORES) --record --out build/signoff/vmac || status=1; \
	for check in targets-slice targets-top flat-timing ir-top scan-shift-slice scan-shift-top reset-x; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/bench build/lanes build/signoff build/flow
