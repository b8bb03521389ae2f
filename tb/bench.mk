# Testbench build and runs

.PHONY: cases cases-check bench bench-build bench-lanes2

BENCH_DIR := build/bench
BENCH_RTL := rtl/vmac_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
	$(sort $(wildcard rtl/spine/*.sv)) rtl/vmac.sv
BENCH_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_32x46.v tb/models/ICGx1_ASAP7_75t_R.v
BENCH_TB := tb/vmac_tb.sv
BENCH_PERIOD_NS ?= 0.909
BENCH_RUNS := test=fir test=rates test=permute test=reserve test=swap test=reset_core \
	test=reset_fabric test=rewrite test=cancel test=ahb test=random,seed=1 test=random,seed=2

# Regenerate the case files from the reference model
cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

# Fail when the committed case files are not what the generator writes (the SDC inputs of the
# flow's own checks beside them are not generated)
cases-check:
	rm -rf $(BENCH_DIR)/cases
	$(PYTHON) tests/gen_cases.py --out $(BENCH_DIR)/cases
	diff -r -q -x "*.sdc" tests/cases $(BENCH_DIR)/cases

$(BENCH_DIR)/Vvmac_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module vmac_tb -Mdir $(BENCH_DIR)/obj -o ../Vvmac_tb \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/Vvmac_tb

# Run each case of one build and keep each log; a run passes only when its last line is BENCH PASS
# Arguments: the bench binary, its log folder, the runs
define bench_runs
	@failed=0; \
	for run in $(3); do \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(2)/$$(echo "$$run" | tr '=,' '_-').log; \
		start=$$(date +%s.%N); \
		$(1) $$args +period_ns=$(BENCH_PERIOD_NS) +verilator+quiet > $$log 2>&1; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		verdict=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | tail -n 1); \
		grep -h '^FIGURE' $$log || true; \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'bench: %-22s pass  %6.2f s\n' "$$run" "$$seconds"; \
		else \
			printf 'bench: %-22s FAIL  %6.2f s  %s\n' "$$run" "$$seconds" "$$log"; \
			grep -m 3 'BENCH FAIL' $$log || tail -n 3 $$log; \
			failed=1; \
		fi; \
	done; \
	test $$failed -eq 0
endef

bench: $(BENCH_DIR)/Vvmac_tb
	$(call bench_runs,$(BENCH_DIR)/Vvmac_tb,$(BENCH_DIR),$(BENCH_RUNS))

# Two-lane build
# The package is copied with LANES = 2 and every other source is used as it is. The runs
# take the case files tests/cases/lanes2_*.hex, and the FIR run must reach 94% of the
# two-lane peak (16 real or 4 complex MACs a cycle).
BENCH_LANES2_DIR := build/bench_lanes2
BENCH_LANES2_PKG := $(BENCH_LANES2_DIR)/vmac_pkg.sv
BENCH_LANES2_RUNS := test=fir test=rates test=permute test=random,seed=1

$(BENCH_LANES2_PKG): rtl/vmac_pkg.sv
	mkdir -p $(BENCH_LANES2_DIR)
	sed 's/^  localparam int LANES = 4;$$/  localparam int LANES = 2;/' $< > $@
	grep -q '^  localparam int LANES = 2;$$' $@ || { echo "bench-lanes2: no LANES = 4 line in $<"; rm -f $@; exit 1; }

$(BENCH_LANES2_DIR)/Vvmac_tb: $(BENCH_LANES2_PKG) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/bench.mk
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module vmac_tb -Mdir $(BENCH_LANES2_DIR)/obj -o ../Vvmac_tb \
		$(BENCH_LANES2_PKG) $(filter-out rtl/vmac_pkg.sv,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_TB) \
		> $(BENCH_LANES2_DIR)/build.log 2>&1 || { tail -40 $(BENCH_LANES2_DIR)/build.log; exit 1; }

bench-lanes2: $(BENCH_LANES2_DIR)/Vvmac_tb
	$(call bench_runs,$(BENCH_LANES2_DIR)/Vvmac_tb,$(BENCH_LANES2_DIR),$(BENCH_LANES2_RUNS))
