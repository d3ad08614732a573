# Revision B RTL and bench

ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH := eco/revb.patch
ECO_PERIOD_NS := 0.943
ECO_SEQ_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
ECO_PYTHON ?= $(or $(PYTHON),python3)
ECO_THREADS ?= $(or $(NUM_THREADS),4)

# Runs in the naming of the sign-off bench: commas separate the plusargs of one run, and + joins tests that
# follow one another in one run
ECO_BENCH_RUNS ?= test=workload,lat=20 test=revb_rows test=revb_overlap,lat=32 test=revb_reset,lat=32 \
    test=dr6_vshape test=dr1_parity,axi_parity=1 test=dr5_stall test=dr7_resfull \
    test=core_reset+done_reset+done_axi_reset,lat=32 test=limits+held_timing,lat=1 \
    test=backpressure,lat=32,seed=3 test=random,seed=7,axi_parity=1

ECO_BENCH_FILES = rtl/models/*.v rtl/*.v model/gve_model.sv tb/gve_tb_pkg.sv tb/gve_tb_pc.sv \
    tb/gve_tb_accum_monitor.sv tb/gve_tb.sv

# Slice bench, one gve_slice driven at its own ports
ECO_SLICE_BENCH_RUNS ?= test=tile_overlap,sequence=1 test=tile_overlap,sequence=2

ECO_SLICE_BENCH_FILES = rtl/models/*.v rtl/*.v model/gve_model.sv tb/gve_tb_pkg.sv tb/gve_tb_pc.sv \
    tb/gve_tb_accum_monitor.sv tb/gve_slice_tb.sv

# Build the bench top $(3) from the files $(4) of a source copy $(1) in $(2)
define eco_build
	@echo "eco: building the revision B bench $(3) of $(1) in $(2)"
	@mkdir -p $(2)
	$(ECO_PYTHON) scripts/cell_models.py $(ECO_SEQ_LIB) > $(2)/cells.v 2> $(2)/cells.log
	cd $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DGVE_REV_B \
	    --top-module $(3) -o bench --Mdir $(abspath $(2))/obj -j $(ECO_THREADS) \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Imodel -Itb -Irtl $(abspath $(2))/cells.v $(4) \
	    > $(abspath $(2))/build.log 2>&1 || { tail -n 30 $(abspath $(2))/build.log; echo "eco: build failed"; exit 1; }
	@echo "eco: built, $$(grep -c '^%Warning' $(2)/build.log) warnings"
endef

# Run the runs $(2) of the bench in $(1), writing a log per run and a list of failed runs to $(1)/failed
define eco_runs
	@rm -rf $(1)/runs
	@mkdir -p $(1)/runs
	@: > $(1)/failed
	@for run in $(2); do \
	    log=$(1)/runs/$$run.log; \
	    timeout 600 $(1)/obj/bench +verilator+seed+1 +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(ECO_PERIOD_NS) \
	        > "$$log" 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' "$$log" && ! grep -q 'BENCH FAIL' "$$log"; then \
	        echo "eco: PASS $$run ($$(grep -o '[0-9]* masked accumulator writes checked' "$$log"))"; \
	    else \
	        echo "eco: FAIL $$run: $$(grep -m 1 -E '^ERROR|%Error' "$$log" || echo "exit status $$status"), see $$log"; \
	        echo "$$run" >> $(1)/failed; \
	    fi; \
	done
endef

.PHONY: eco-rtl eco-bench eco-mutant

# Copy the sources and apply the patch, which must apply with no offset or fuzz
eco-rtl:
	@echo "eco-rtl: copying rtl, tb and model to $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -R rtl tb model $(ECO_SRC)/
	@patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch -i $(abspath $(ECO_PATCH)) \
	    > $(ECO_DIR)/patch.log 2>&1; \
	    status=$$?; \
	    cat $(ECO_DIR)/patch.log; \
	    if [ $$status -ne 0 ] || grep -qE 'offset|fuzz|FAILED|Reversed|malformed' $(ECO_DIR)/patch.log; then \
	        echo "eco-rtl: FAIL $(ECO_PATCH) does not apply cleanly"; \
	        exit 1; \
	    fi
	@echo "eco-rtl: $(ECO_PATCH) applied"

# Run both benches in revision B mode from the project's root
ECO_RUN_COUNT = $(words $(ECO_BENCH_RUNS) $(ECO_SLICE_BENCH_RUNS))

eco-bench: eco-rtl
	$(call eco_build,$(ECO_SRC),$(ECO_DIR)/bench,gve_tb,$(ECO_BENCH_FILES))
	$(call eco_build,$(ECO_SRC),$(ECO_DIR)/slice_bench,gve_slice_tb,$(ECO_SLICE_BENCH_FILES))
	$(call eco_runs,$(ECO_DIR)/bench,$(ECO_BENCH_RUNS))
	$(call eco_runs,$(ECO_DIR)/slice_bench,$(ECO_SLICE_BENCH_RUNS))
	@failed=$$(cat $(ECO_DIR)/bench/failed $(ECO_DIR)/slice_bench/failed | wc -l); \
	    if [ $$failed -ne 0 ]; then \
	        echo "eco-bench: FAIL $$failed of $(ECO_RUN_COUNT) runs"; \
	        exit 1; \
	    fi
	@echo "eco-bench: PASS, $(ECO_RUN_COUNT) runs"

# One mutant: ECO_MUTANT names it, ECO_MUTANT_FILE is a file of the patched copy and ECO_MUTANT_EDIT a sed
# expression that must change exactly one of its lines. The target fails when the mutant survives. Mutants are
# judged on the top-level bench alone, whose runs pass unmutated.
ECO_MUTANT_DIR = $(ECO_DIR)/mutants/$(ECO_MUTANT)

eco-mutant: eco-rtl
	@test -n "$(ECO_MUTANT)" -a -n "$(ECO_MUTANT_FILE)" -a -n "$(ECO_MUTANT_EDIT)" || \
	    { echo "eco-mutant: set ECO_MUTANT, ECO_MUTANT_FILE and ECO_MUTANT_EDIT"; exit 1; }
	@rm -rf $(ECO_MUTANT_DIR)
	@mkdir -p $(ECO_MUTANT_DIR)
	@cp -R $(ECO_SRC) $(ECO_MUTANT_DIR)/src
	@sed -i -e '$(ECO_MUTANT_EDIT)' $(ECO_MUTANT_DIR)/src/$(ECO_MUTANT_FILE)
	@changed=$$(diff $(ECO_SRC)/$(ECO_MUTANT_FILE) $(ECO_MUTANT_DIR)/src/$(ECO_MUTANT_FILE) | grep -c '^>'); \
	    diff $(ECO_SRC)/$(ECO_MUTANT_FILE) $(ECO_MUTANT_DIR)/src/$(ECO_MUTANT_FILE); \
	    if [ $$changed -ne 1 ]; then echo "eco-mutant: $(ECO_MUTANT) changes $$changed lines, not one"; exit 1; fi
	$(call eco_build,$(ECO_MUTANT_DIR)/src,$(ECO_MUTANT_DIR),gve_tb,$(ECO_BENCH_FILES))
	$(call eco_runs,$(ECO_MUTANT_DIR),$(ECO_BENCH_RUNS))
	@if [ -s $(ECO_MUTANT_DIR)/failed ]; then \
	    echo "eco-mutant: $(ECO_MUTANT) killed by $$(paste -sd ' ' $(ECO_MUTANT_DIR)/failed)"; \
	else \
	    echo "eco-mutant: $(ECO_MUTANT) survived every run"; \
	    exit 1; \
	fi
