# Simulator command lines of the testbench and the reference model's self-test

SIM           ?= poppy
THREADS       ?= 4
BENCH_DIR     := build/bench
BENCH_FILES   := tb/files.f
BENCH_CELLS   := tb/cells/sg13g2_slgcp_1.v
BENCH_RUNS    := workload random backpressure scale overflow core_reset fab_reset extremes short regs reset_cross
BENCH_SEEDS   := 1
PERIOD_NS     ?= 7.5

# The runs in the simulator: one run per plusargs line. FPE_SYNC_JITTER builds the synchronizers'
# jitter model, which only +sync_jitter=SEED turns on, and FPE_SYNC_JITTER_REPORT lets the bench
# print the model's counts, which only RTL builds have.
BENCH_DEFINES = +define+FUNCTIONAL +define+FPE_SYNC_JITTER +define+FPE_SYNC_JITTER_REPORT
BENCH_SIM = $(SIM) sim -f $(BENCH_FILES) $(BENCH_CELLS) --top fpe_tb --timescale 1ns/1ps --threads $(THREADS) \
	$(BENCH_DEFINES) -nospecify

bench-%:
	@mkdir -p $(BENCH_DIR)
	$(BENCH_SIM) +test=$* +seed=$(or $(SEED),1) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	status=$$?; tail -n 4 $(BENCH_DIR)/$*.log; test $$status -eq 0 && tail -n 1 $(BENCH_DIR)/$*.log | grep -qx 'BENCH PASS'

bench-random-seed2:
	$(MAKE) -f tools/bench.mk bench-random SEED=2 BENCH_DIR=$(BENCH_DIR)/seed2

# Each synchronizer's output one cycle late at random, per change: bench-jitter-TEST-SEED
JITTER_TESTS := reset_cross core_reset fab_reset overflow scale
JITTER_SEEDS := 1 2 3
JITTER_RUNS  := $(foreach test,$(JITTER_TESTS),$(foreach seed,$(JITTER_SEEDS),jitter-$(test)-$(seed)))

bench-jitter-%:
	@mkdir -p $(BENCH_DIR)/jitter
	$(BENCH_SIM) +test=$(word 1,$(subst -, ,$*)) +seed=$(word 2,$(subst -, ,$*)) +sync_jitter=$(word 2,$(subst -, ,$*)) \
		+period_ns=$(PERIOD_NS) > $(BENCH_DIR)/jitter/$*.log 2>&1; \
	status=$$?; grep 'synchronizer jitter:' $(BENCH_DIR)/jitter/$*.log; tail -n 1 $(BENCH_DIR)/jitter/$*.log; \
	test $$status -eq 0 && grep -q 'changes delayed' $(BENCH_DIR)/jitter/$*.log \
		&& tail -n 1 $(BENCH_DIR)/jitter/$*.log | grep -qx 'BENCH PASS'

# Power-up from a random two-state start of the design, resets of the minimum length alone and
# together: bench-start-RESET-TEST-SEED
START_SEEDS := 1 2 3
START_RUNS  := $(foreach seed,$(START_SEEDS),start-core-core_reset-$(seed) start-fab-fab_reset-$(seed) \
	start-both-reset_cross-$(seed))

bench-start-%:
	@mkdir -p $(BENCH_DIR)/start
	$(BENCH_SIM) --two-state=random:$(word 3,$(subst -, ,$*)) --two-state-module fpe_top \
		+test=$(word 2,$(subst -, ,$*)) +start=$(word 1,$(subst -, ,$*)) +seed=$(word 3,$(subst -, ,$*)) \
		+period_ns=$(PERIOD_NS) > $(BENCH_DIR)/start/$*.log 2>&1; \
	status=$$?; tail -n 1 $(BENCH_DIR)/start/$*.log; \
	test $$status -eq 0 && grep -q '^BENCH start=' $(BENCH_DIR)/start/$*.log \
		&& tail -n 1 $(BENCH_DIR)/start/$*.log | grep -qx 'BENCH PASS'

# The delay line's own bench against its reference chain: bench-delay-line-WIDTH-DEPTH-SEED
DELAY_LINE_DIR     := $(BENCH_DIR)/delay_line
DELAY_LINE_SHAPES  := 16-1 16-2 48-5 16-6 48-6 16-7 48-10 16-16
DELAY_LINE_SEEDS   := 1 2
DELAY_LINE_RUNS    := $(foreach shape,$(DELAY_LINE_SHAPES),$(foreach seed,$(DELAY_LINE_SEEDS),$(shape)-$(seed)))
DELAY_LINE_SIM = $(SIM) sim $(BENCH_CELLS) rtl/fpe_clock_gate.sv --top fpe_delay_line_tb --timescale 1ns/1ps \
	--threads $(THREADS) +define+FUNCTIONAL -nospecify

bench-delay-line: $(addprefix bench-delay-line-,$(DELAY_LINE_RUNS))

bench-delay-line-%:
	@mkdir -p $(DELAY_LINE_DIR)
	$(DELAY_LINE_SIM) rtl/fpe_delay_line.sv tb/fpe_delay_line_tb.sv -G WIDTH=$(word 1,$(subst -, ,$*)) \
		-G DEPTH=$(word 2,$(subst -, ,$*)) +seed=$(word 3,$(subst -, ,$*)) > $(DELAY_LINE_DIR)/$*.log 2>&1; \
	status=$$?; tail -n 3 $(DELAY_LINE_DIR)/$*.log; \
	test $$status -eq 0 && grep -q '^delay line WIDTH=$(word 1,$(subst -, ,$*)) DEPTH=$(word 2,$(subst -, ,$*)) ' \
		$(DELAY_LINE_DIR)/$*.log && tail -n 1 $(DELAY_LINE_DIR)/$*.log | grep -qx 'BENCH PASS'

# Copies of the line with one fault each, which the bench must reject: the write pointer wrapping
# one entry early, and the output register on ck_core instead of last_clock
bench-delay-line-bad:
	@mkdir -p $(DELAY_LINE_DIR)/bad
	sed 's/(ENTRIES - 1)/(ENTRIES - 2)/' rtl/fpe_delay_line.sv > $(DELAY_LINE_DIR)/bad/wrap.sv
	sed 's/posedge last_clock/posedge ck_core/' rtl/fpe_delay_line.sv > $(DELAY_LINE_DIR)/bad/clock.sv
	for fault in wrap clock; do \
		! cmp -s rtl/fpe_delay_line.sv $(DELAY_LINE_DIR)/bad/$$fault.sv || { echo "fault $$fault not made"; exit 1; }; \
		$(DELAY_LINE_SIM) $(DELAY_LINE_DIR)/bad/$$fault.sv tb/fpe_delay_line_tb.sv -G WIDTH=16 -G DEPTH=6 +seed=1 \
			> $(DELAY_LINE_DIR)/bad/$$fault.log 2>&1; \
		status=$$?; grep -m 1 'ERROR' $(DELAY_LINE_DIR)/bad/$$fault.log; tail -n 1 $(DELAY_LINE_DIR)/bad/$$fault.log; \
		test $$status -ne 0 && tail -n 1 $(DELAY_LINE_DIR)/bad/$$fault.log | grep -q '^BENCH FAIL' \
			|| { echo "fault $$fault not caught"; exit 1; }; \
	done

bench: $(addprefix bench-,$(BENCH_RUNS)) bench-random-seed2 $(addprefix bench-,$(JITTER_RUNS) $(START_RUNS)) bench-tile \
	bench-delay-line

# The same bench built as sign-off builds it
BENCH_VERILATOR_DIR := $(BENCH_DIR)/verilator
bench-verilator:
	@mkdir -p $(BENCH_VERILATOR_DIR)
	$(SIM) verilate --binary --timing -Wno-fatal --timescale 1ns/1ps $(BENCH_DEFINES) -j $(THREADS) \
		--top-module fpe_tb -f $(BENCH_FILES) $(BENCH_CELLS) -Mdir $(BENCH_VERILATOR_DIR)/obj \
		> $(BENCH_VERILATOR_DIR)/build.log 2>&1
	for run in $(BENCH_RUNS) "random +seed=2" "core_reset +start=core" "fab_reset +start=fab" \
		"reset_cross +start=both" "reset_cross +seed=2 +sync_jitter=2"; do \
		$(BENCH_VERILATOR_DIR)/obj/Vfpe_tb +test=$$run +period_ns=$(PERIOD_NS) | grep -v '^- ' | tail -n 1 \
			| grep -qx 'BENCH PASS' \
			|| { echo "run $$run failed"; exit 1; }; \
	done

# Reference model against the hand-worked cases, and once against a wrong value
model-check:
	@mkdir -p $(BENCH_DIR)/model
	$(SIM) sim model/fpe_model_pkg.sv model/fpe_model_selftest.sv --top fpe_model_selftest \
		> $(BENCH_DIR)/model/cases.log 2>&1
	tail -n 1 $(BENCH_DIR)/model/cases.log | grep -q 'MODEL PASS'
	sed '/^term 00028000/s/ BB96 / BB97 /' tests/cases/model_cases.txt > $(BENCH_DIR)/model/wrong_cases.txt
	! $(SIM) sim model/fpe_model_pkg.sv model/fpe_model_selftest.sv --top fpe_model_selftest \
		+cases=$(BENCH_DIR)/model/wrong_cases.txt > $(BENCH_DIR)/model/wrong.log 2>&1
	grep -q 'MODEL FAIL' $(BENCH_DIR)/model/wrong.log

# The tile's own bench at its ports, built as sign-off builds it
TILE_BENCH_DIR   := $(BENCH_DIR)/tile
TILE_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpe_tile.json"))["files"]))') \
	model/fpe_model_pkg.sv tb/fpe_tb_pkg.sv tb/fpe_tile_tb.sv
TILE_BENCH_RUNS  := workload "random +seed=1" "random +seed=2" "random +seed=3" corners fields carries targets

bench-tile:
	@mkdir -p $(TILE_BENCH_DIR)
	$(SIM) verilate --binary --timing -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL -j $(THREADS) \
		--top-module fpe_tile_tb $(BENCH_CELLS) $(TILE_BENCH_FILES) -Mdir $(TILE_BENCH_DIR)/obj \
		> $(TILE_BENCH_DIR)/build.log 2>&1
	for run in $(TILE_BENCH_RUNS); do \
		$(TILE_BENCH_DIR)/obj/Vfpe_tile_tb +test=$$run +period_ns=$(PERIOD_NS) | grep -v '^- ' | tail -n 1 \
			| grep -qx 'BENCH PASS' \
			|| { echo "run $$run failed"; exit 1; }; \
	done

.PHONY: bench bench-verilator bench-random-seed2 bench-tile bench-delay-line bench-delay-line-bad model-check
