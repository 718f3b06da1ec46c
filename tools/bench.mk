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
	bench-delay-line bench-eco2-seeds bench-base3-seeds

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

# Release 1.2: the interaction counter, on the patched sources of eco/ (make eco1-src). The
# counter's runs are a copy of the bench with the runs of tb/fpe_counter_runs.svh, built as
# sign-off builds its extra bench. PERIOD_NS=6.666 runs them at the 150 MHz grade, with logs
# of their own.
ECO1_SRC         := build/eco1/src
ECO1_BENCH_DIR   := $(BENCH_DIR)/eco1$(if $(filter-out 7.5,$(PERIOD_NS)),_$(PERIOD_NS))
ECO1_RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpe_top_eco1.json"))["files"]))')
ECO1_KIT_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ECO1_BENCH_FILES := $(ECO1_SRC)/model/fpe_model_pkg.sv $(ECO1_SRC)/tb/fpe_tb_pkg.sv $(ECO1_SRC)/tb/fpe_tb.sv
ECO1_BENCH_RUNS  := count_workload "count_random +seed=3" count_core_reset count_fab_reset count_lag \
	"count_lag +seed=2 +sync_jitter=2" "count_core_reset +seed=3 +sync_jitter=3" \
	"count_lag_floor +seed=1 +sync_jitter=1" tile_specials

# $(call eco1_build,DIR,RTL FILES[,BENCH FOLDER])
eco1_build = mkdir -p $(1) && $(SIM) verilate --binary --timing -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
	+define+FPE_SYNC_JITTER -j $(THREADS) --top-module fpe_tb -I$(or $(3),$(ECO1_SRC)/tb) $(BENCH_CELLS) $(2) \
	$(ECO1_KIT_SRAM) $(if $(3),$(subst $(ECO1_SRC)/tb/,$(3)/,$(ECO1_BENCH_FILES)),$(ECO1_BENCH_FILES)) \
	-Mdir $(1)/obj > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }

bench-eco1:
	$(MAKE) --no-print-directory eco1-src
	$(call eco1_build,$(ECO1_BENCH_DIR)/good,$(ECO1_RTL_FILES))
	for run in $(ECO1_BENCH_RUNS); do \
		$(ECO1_BENCH_DIR)/good/obj/Vfpe_tb +test=$$run +period_ns=$(PERIOD_NS) | grep -v '^- ' \
			> $(ECO1_BENCH_DIR)/good/run.log 2>&1; \
		grep '^FIGURE count\|^FIGURE inter' $(ECO1_BENCH_DIR)/good/run.log; echo "$$run: `tail -n 1 $(ECO1_BENCH_DIR)/good/run.log`"; \
		tail -n 1 $(ECO1_BENCH_DIR)/good/run.log | grep -qx 'BENCH PASS' || { echo "run $$run failed"; exit 1; }; \
	done

# Faulty copies of the patched RTL, each made by sed and each rejected by the runs named with it:
# the count stepping by 1 a node, the step taken from the live pass index instead of the node's
# own, the counter kept over a reset, the copy kept while the core is in reset, the copy loaded
# from the live count, the count field of the snapshot refreshed every second round only, and the
# copy's count bits 31:12 loaded one snapshot late. The last four are the seed-2 draw's survivors in
# every tile at once: the inverse square root's NaN flag lost after stage 9, a leading one at bit 4
# of an add shifted by 15 places, an exponent of 0xDF taken as infinite on an add's second operand,
# and 0xFB taken for the NaN exponent on a multiply's first operand.
ECO1_FAULTS := step index reset copy_reset live late split nan_flag shift inf_compare nan_compare

ECO1_FAULT_step_FILE := fpe_broadcast
ECO1_FAULT_step_SED  := s/32'(select_last_tile_q) + 32'd1/32'd1/
ECO1_FAULT_step_RUNS := count_workload count_lag

ECO1_FAULT_index_FILE := fpe_broadcast
ECO1_FAULT_index_SED  := s/interactions_q + 32'(select_last_tile_q)/interactions_q + 32'(pass_last_tile)/
ECO1_FAULT_index_RUNS := count_workload

ECO1_FAULT_reset_FILE := fpe_broadcast
ECO1_FAULT_reset_SED  := s/interactions_q <= 32'd0;/interactions_q <= interactions_q;/
ECO1_FAULT_reset_RUNS := count_core_reset count_fab_reset

ECO1_FAULT_copy_reset_FILE := fpe_cdc
ECO1_FAULT_copy_reset_SED  := /else if (core_in_reset) begin/{n;s/status_copy_q <= 46'd0;/status_copy_q <= status_copy_q;/}
ECO1_FAULT_copy_reset_RUNS := count_core_reset

ECO1_FAULT_live_FILE := fpe_cdc
ECO1_FAULT_live_SED  := s/status_copy_q <= status_snapshot_q;/status_copy_q <= {interactions, status_snapshot_q[13:0]};/
ECO1_FAULT_live_RUNS := count_lag

ECO1_FAULT_late_FILE := fpe_cdc
ECO1_FAULT_late_SED  := s/status_snapshot_q <= {interactions,/status_snapshot_q <= {status_request_q ? status_snapshot_q[45:14] : interactions,/
ECO1_FAULT_late_RUNS := count_lag

ECO1_FAULT_split_FILE := fpe_cdc
ECO1_FAULT_split_SED  := s/status_copy_q <= status_snapshot_q;/status_copy_q <= {status_copy_q[45:26], status_snapshot_q[25:0]};/
ECO1_FAULT_split_RUNS := count_lag

ECO1_FAULT_nan_flag_FILE := fpe_rsqrt
ECO1_FAULT_nan_flag_SED  := s/result_nan_10 <= result_nan_9;/result_nan_10 <= 1'b0;/
ECO1_FAULT_nan_flag_RUNS := tile_specials

ECO1_FAULT_shift_FILE := fpe_bf16_add_round
ECO1_FAULT_shift_SED  := s/leading_zeros = 4'(11 - i);/leading_zeros = i == 4 ? 4'd15 : 4'(11 - i);/
ECO1_FAULT_shift_RUNS := tile_specials

ECO1_FAULT_inf_compare_FILE := fpe_bf16_add_align
ECO1_FAULT_inf_compare_SED  := s/inf_b = operand_b\[14:7\] == 8'hFF/inf_b = operand_b[14:7] == 8'hDF/
ECO1_FAULT_inf_compare_RUNS := tile_specials

ECO1_FAULT_nan_compare_FILE := fpe_bf16_mul
ECO1_FAULT_nan_compare_SED  := s/nan_a = operand_a\[14:7\] == 8'hFF/nan_a = operand_a[14:7] == 8'hFB/
ECO1_FAULT_nan_compare_RUNS := tile_specials

ECO1_BAD_DIR := $(ECO1_BENCH_DIR)/bad

bench-eco1-bad:
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory -f tools/bench.mk $(addprefix bench-eco1-bad-,$(ECO1_FAULTS))

bench-eco1-bad-%:
	@mkdir -p $(ECO1_BAD_DIR)/$*
	sed "$(ECO1_FAULT_$*_SED)" $(ECO1_SRC)/rtl/$(ECO1_FAULT_$*_FILE).sv > $(ECO1_BAD_DIR)/$*/$(ECO1_FAULT_$*_FILE).sv
	! cmp -s $(ECO1_SRC)/rtl/$(ECO1_FAULT_$*_FILE).sv $(ECO1_BAD_DIR)/$*/$(ECO1_FAULT_$*_FILE).sv \
		|| { echo "fault $* not made"; exit 1; }
	$(call eco1_build,$(ECO1_BAD_DIR)/$*,$(subst $(ECO1_SRC)/rtl/$(ECO1_FAULT_$*_FILE).sv,$(ECO1_BAD_DIR)/$*/$(ECO1_FAULT_$*_FILE).sv,$(ECO1_RTL_FILES)))
	for run in $(ECO1_FAULT_$*_RUNS); do \
		$(ECO1_BAD_DIR)/$*/obj/Vfpe_tb +test=$$run +period_ns=$(PERIOD_NS) | grep -v '^- ' > $(ECO1_BAD_DIR)/$*/$$run.log 2>&1; \
		echo "fault $*, $$run: `grep -m 1 'BENCH FAIL' $(ECO1_BAD_DIR)/$*/$$run.log`"; \
		grep -q "^BENCH FAIL" $(ECO1_BAD_DIR)/$*/$$run.log && ! tail -n 1 $(ECO1_BAD_DIR)/$*/$$run.log | grep -q "BENCH PASS" \
			|| { echo "fault $* not caught by $$run"; exit 1; }; \
	done

# The counter's own bench: every step, the wrap from a deposit, and resets
ECO1_COUNTER_DIR   := $(ECO1_BENCH_DIR)/counter
ECO1_COUNTER_SEEDS := 1 2 3
ECO1_COUNTER_SIM = $(SIM) sim $(BENCH_CELLS) $(ECO1_SRC)/rtl/fpe_clock_gate.sv --top fpe_broadcast_counter_tb \
	--timescale 1ns/1ps --threads $(THREADS) +define+FUNCTIONAL -nospecify

bench-eco1-counter:
	$(MAKE) --no-print-directory eco1-src
	@mkdir -p $(ECO1_COUNTER_DIR)
	for seed in $(ECO1_COUNTER_SEEDS); do \
		$(ECO1_COUNTER_SIM) $(ECO1_SRC)/rtl/fpe_broadcast.sv $(ECO1_SRC)/tb/fpe_broadcast_counter_tb.sv +seed=$$seed \
			+period_ns=$(PERIOD_NS) > $(ECO1_COUNTER_DIR)/$$seed.log 2>&1; \
		status=$$?; tail -n 2 $(ECO1_COUNTER_DIR)/$$seed.log; \
		test $$status -eq 0 && tail -n 1 $(ECO1_COUNTER_DIR)/$$seed.log | grep -qx 'BENCH PASS' || exit 1; \
	done

# The counter's bench against the broadcast's faults above and a count that sticks below the wrap
ECO1_FAULT_wrap_FILE := fpe_broadcast
ECO1_FAULT_wrap_SED  := s/interactions_q <= interactions_q + \(.*\);/interactions_q <= \&interactions_q[31:3] ? interactions_q : interactions_q + \1;/
ECO1_COUNTER_FAULTS  := step index reset wrap

bench-eco1-counter-bad:
	$(MAKE) --no-print-directory eco1-src
	@mkdir -p $(ECO1_COUNTER_DIR)/bad
	for fault in $(ECO1_COUNTER_FAULTS); do \
		case $$fault in \
			step) expression="$(ECO1_FAULT_step_SED)" ;; \
			index) expression="$(ECO1_FAULT_index_SED)" ;; \
			reset) expression="$(ECO1_FAULT_reset_SED)" ;; \
			wrap) expression="$(ECO1_FAULT_wrap_SED)" ;; \
		esac; \
		sed "$$expression" $(ECO1_SRC)/rtl/fpe_broadcast.sv > $(ECO1_COUNTER_DIR)/bad/$$fault.sv; \
		! cmp -s $(ECO1_SRC)/rtl/fpe_broadcast.sv $(ECO1_COUNTER_DIR)/bad/$$fault.sv || { echo "fault $$fault not made"; exit 1; }; \
		$(ECO1_COUNTER_SIM) $(ECO1_COUNTER_DIR)/bad/$$fault.sv $(ECO1_SRC)/tb/fpe_broadcast_counter_tb.sv +seed=1 \
			+period_ns=$(PERIOD_NS) > $(ECO1_COUNTER_DIR)/bad/$$fault.log 2>&1; \
		status=$$?; echo "fault $$fault: `grep -m 1 'BENCH FAIL' $(ECO1_COUNTER_DIR)/bad/$$fault.log`"; \
		test $$status -ne 0 && tail -n 1 $(ECO1_COUNTER_DIR)/bad/$$fault.log | grep -q '^BENCH FAIL' \
			|| { echo "fault $$fault not caught"; exit 1; }; \
	done

# Copies of the bench whose lower lag bound belongs to the other grade, each run at the period
# that it does not fit: the 7.5 ns bound at 6.666 ns must fail the bound itself, the 6.666 ns
# bound at 7.5 ns the floor's window.
ECO1_BOUND_DIR    := $(BENCH_DIR)/eco1_bound
ECO1_BOUND_FAULTS := 7.5-6.666 6.666-7.5

bench-eco1-bound-bad:
	$(MAKE) --no-print-directory eco1-src
	for fault in $(ECO1_BOUND_FAULTS); do \
		bound=$${fault%-*}; period=$${fault#*-}; folder=$(ECO1_BOUND_DIR)/$$fault; \
		rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO1_SRC)/tb $$folder/tb; \
		sed -i "s/fab_edge_after(change_ns + period_ns)/fab_edge_after(change_ns + $$bound)/" $$folder/tb/fpe_tb.sv; \
		sed -i "s/return period_ns + 4.0 \* FAB_PERIOD_NS;/return $$bound + 4.0 * FAB_PERIOD_NS;/" \
			$$folder/tb/fpe_counter_runs.svh; \
		! cmp -s $(ECO1_SRC)/tb/fpe_tb.sv $$folder/tb/fpe_tb.sv && ! cmp -s $(ECO1_SRC)/tb/fpe_counter_runs.svh \
			$$folder/tb/fpe_counter_runs.svh || { echo "bound $$bound not written"; exit 1; }; \
		$(call eco1_build,$$folder,$(ECO1_RTL_FILES),$$folder/tb); \
		$$folder/obj/Vfpe_tb +test=count_lag_floor +seed=1 +sync_jitter=1 +period_ns=$$period | grep -v '^- ' \
			> $$folder/run.log 2>&1; \
		echo "bound of $$bound ns at $$period ns: `grep -m 1 'BENCH FAIL' $$folder/run.log`"; \
		grep -q "^BENCH FAIL" $$folder/run.log && ! tail -n 1 $$folder/run.log | grep -q "BENCH PASS" \
			|| { echo "bound of $$bound ns not rejected at $$period ns"; exit 1; }; \
	done

# Both grades: 133 MHz (7.5 ns) and 150 MHz (6.666 ns)
ECO1_GRADES := 7.5 6.666

bench-eco1-grades:
	for period in $(ECO1_GRADES); do \
		$(MAKE) --no-print-directory -f tools/bench.mk PERIOD_NS=$$period bench-eco1 bench-eco1-bad bench-eco1-counter \
			bench-eco1-counter-bad || exit 1; \
	done
	$(MAKE) --no-print-directory -f tools/bench.mk bench-eco1-bound-bad

.PHONY: bench-eco1 bench-eco1-bad bench-eco1-counter bench-eco1-counter-bad bench-eco1-bound-bad bench-eco1-grades

# Release 1.5: the core's reset indication through a ck_fab synchronizer, on the patched sources
# of eco/ (make eco2-src). The runs of tb/fpe_indication_runs.svh and release 1.2's counter runs
# must pass on release 1.5's RTL, and every new run must fail on release 1.4's, which is release
# 1.2's patched RTL, and on the sign-off fault. PERIOD_NS=6.666 runs them at the 150 MHz grade, with logs of their own.
ECO2_SRC          := build/eco2/src
ECO2_BENCH_DIR    := $(BENCH_DIR)/eco2$(if $(filter-out 7.5,$(PERIOD_NS)),_$(PERIOD_NS))
ECO2_RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpe_top_eco2.json"))["files"]))')
ECO2_BENCH_FILES  := $(subst $(ECO1_SRC)/,$(ECO2_SRC)/,$(ECO1_BENCH_FILES))
ECO2_NEW_RUNS     := indication_core "indication_core +seed=2 +sync_jitter=2" "indication_core +seed=3 +sync_jitter=3" \
	indication_fab "indication_fab +seed=2 +sync_jitter=2" "indication_fab +seed=3 +sync_jitter=3" \
	reset_minimum "reset_minimum +seed=2 +sync_jitter=2" "reset_minimum +seed=3 +sync_jitter=3"
ECO2_BENCH_RUNS   := $(ECO2_NEW_RUNS) $(ECO1_BENCH_RUNS)

# $(call eco2_build,DIR,RTL FILES,BENCH FOLDER)
eco2_build = mkdir -p $(1) && $(SIM) verilate --binary --timing -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
	+define+FPE_SYNC_JITTER -j $(THREADS) --top-module fpe_tb -I$(3) $(BENCH_CELLS) $(2) $(ECO1_KIT_SRAM) \
	$(subst $(ECO2_SRC)/tb/,$(3)/,$(ECO2_BENCH_FILES)) -Mdir $(1)/obj > $(1)/build.log 2>&1 \
	|| { tail -n 20 $(1)/build.log; exit 1; }

bench-eco2:
	$(MAKE) --no-print-directory eco2-src
	$(call eco2_build,$(ECO2_BENCH_DIR)/good,$(ECO2_RTL_FILES),$(ECO2_SRC)/tb)
	for run in $(ECO2_BENCH_RUNS); do \
		log=$(ECO2_BENCH_DIR)/good/$$(echo "$$run" | tr ' =+' '__-').log; start=$$(date +%s%N); \
		$(ECO2_BENCH_DIR)/good/obj/Vfpe_tb +test=$$run +period_ns=$(PERIOD_NS) | grep -v '^- ' \
			> $$log 2>&1; \
		elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		echo "$$run: `tail -n 1 $$log` ($$elapsed ms)"; \
		tail -n 1 $$log | grep -qx 'BENCH PASS' || { echo "run $$run failed"; exit 1; }; \
	done

# The same bench, from a copy of the patched tb/, on release 1.4's RTL: every new run must fail
bench-eco2-base:
	$(MAKE) --no-print-directory eco2-src
	rm -rf $(ECO2_BENCH_DIR)/base && mkdir -p $(ECO2_BENCH_DIR)/base && cp -r $(ECO2_SRC)/tb $(ECO2_BENCH_DIR)/base/tb
	$(call eco2_build,$(ECO2_BENCH_DIR)/base,$(ECO1_RTL_FILES),$(ECO2_BENCH_DIR)/base/tb)
	passed=""; \
	for run in $(ECO2_NEW_RUNS); do \
		log=$(ECO2_BENCH_DIR)/base/$$(echo "$$run" | tr ' =+' '__-').log; start=$$(date +%s%N); \
		$(ECO2_BENCH_DIR)/base/obj/Vfpe_tb +test=$$run +period_ns=$(PERIOD_NS) | grep -v '^- ' \
			> $$log 2>&1; \
		elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		echo "$$run on release 1.4 ($$elapsed ms): `grep -m 1 'BENCH FAIL' $$log`"; \
		grep -q "^BENCH FAIL" $$log \
			&& ! tail -n 1 $$log | grep -q "BENCH PASS" \
			|| { echo "run $$run passed on release 1.4"; passed="$$passed $$run;"; }; \
	done; \
	test -z "$$passed" || { echo "not rejected on release 1.4:$$passed"; exit 1; }

# The sign-off fault on a copy of eco/: its patch plants release 1.4's raw
# indication back into the RTL patch, and every new run must fail on the result
ECO2_FAULT_DIR   := $(ECO2_BENCH_DIR)/fault
ECO2_FAULT_PATCH := tests/faults/eco2_raw_indication.patch

bench-eco2-fault:
	$(MAKE) --no-print-directory eco2-src
	rm -rf $(ECO2_FAULT_DIR) && mkdir -p $(ECO2_FAULT_DIR)/src/tests
	cp -r eco $(ECO2_FAULT_DIR)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO2_FAULT_DIR) < $(ECO2_FAULT_PATCH)
	! cmp -s eco/eco2_rtl.patch $(ECO2_FAULT_DIR)/eco/eco2_rtl.patch
	cp -r rtl tb model $(ECO2_FAULT_DIR)/src/ && cp -r tests/xcheck $(ECO2_FAULT_DIR)/src/tests/
	for patch in $(ECO2_FAULT_DIR)/eco/eco1_*.patch $(ECO2_FAULT_DIR)/eco/eco2_*.patch; do \
		patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO2_FAULT_DIR)/src < $$patch \
			|| { echo "fault: $$patch does not apply"; exit 1; }; \
	done
	! cmp -s $(ECO2_SRC)/rtl/fpe_cdc.sv $(ECO2_FAULT_DIR)/src/rtl/fpe_cdc.sv
	$(call eco2_build,$(ECO2_FAULT_DIR),$(subst $(ECO2_SRC)/,$(ECO2_FAULT_DIR)/src/,$(ECO2_RTL_FILES)),$(ECO2_FAULT_DIR)/src/tb)
	passed=""; \
	for run in $(ECO2_NEW_RUNS); do \
		log=$(ECO2_FAULT_DIR)/$$(echo "$$run" | tr ' =+' '__-').log; start=$$(date +%s%N); \
		$(ECO2_FAULT_DIR)/obj/Vfpe_tb +test=$$run +period_ns=$(PERIOD_NS) | grep -v '^- ' \
			> $$log 2>&1; \
		elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		echo "$$run on the fault ($$elapsed ms): `grep -m 1 'BENCH FAIL' $$log`"; \
		grep -q "^BENCH FAIL" $$log \
			&& ! tail -n 1 $$log | grep -q "BENCH PASS" \
			|| { echo "run $$run passed on the fault"; passed="$$passed $$run;"; }; \
	done; \
	test -z "$$passed" || { echo "not rejected on the fault:$$passed"; exit 1; }

# A second fault on the patched sources: the copy cleared in two halves, the even bits at the
# raw indication's edge and the odd bits at the synchronized one. Each run's first failure must
# come from the checks that a read is whole (a count the job held, the copy as before), which the
# faults above do not reach first
ECO2_SPLIT_DIR    := $(ECO2_BENCH_DIR)/split
ECO2_SPLIT_PATCH  := tests/faults/eco2_split_clear.patch
ECO2_SPLIT_RUNS   := indication_core indication_fab
ECO2_WHOLE_CHECKS := not a count the job held|INTERACTIONS [0-9a-f]+ at E-?[0-9]+, [0-9a-f]+ before|STATUS copy [0-9a-f]+ at E-?[0-9]+, [0-9a-f]+ before

bench-eco2-split:
	$(MAKE) --no-print-directory eco2-src
	rm -rf $(ECO2_SPLIT_DIR) && mkdir -p $(ECO2_SPLIT_DIR) && cp -r $(ECO2_SRC) $(ECO2_SPLIT_DIR)/src
	patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SPLIT_DIR)/src < $(ECO2_SPLIT_PATCH)
	! cmp -s $(ECO2_SRC)/rtl/fpe_cdc.sv $(ECO2_SPLIT_DIR)/src/rtl/fpe_cdc.sv
	$(call eco2_build,$(ECO2_SPLIT_DIR),$(subst $(ECO2_SRC)/,$(ECO2_SPLIT_DIR)/src/,$(ECO2_RTL_FILES)),$(ECO2_SPLIT_DIR)/src/tb)
	missed=""; \
	for run in $(ECO2_SPLIT_RUNS); do \
		log=$(ECO2_SPLIT_DIR)/$$run.log; \
		$(ECO2_SPLIT_DIR)/obj/Vfpe_tb +test=$$run +period_ns=$(PERIOD_NS) | grep -v '^- ' > $$log 2>&1; \
		first=`grep -m 1 '^BENCH FAIL' $$log`; echo "$$run on the split clear: $$first"; \
		echo "$$first" | grep -Eq '$(ECO2_WHOLE_CHECKS)' && ! tail -n 1 $$log | grep -q 'BENCH PASS' \
			|| { echo "run $$run: no whole-read check failed first on the split clear"; missed="$$missed $$run;"; }; \
	done; \
	test -z "$$missed" || { echo "not rejected by the whole-read checks:$$missed"; exit 1; }

# A probe of the new runs' aim on release 1.5's RTL: each run with jitter seeds 4 to 43, in CI
# (check-eco2). It fails where a run fails, and gives per run the fewest event trials and the
# most trials that any draw ran and needed until each kind was met.
ECO2_SEEDS_DIR  := $(ECO2_BENCH_DIR)/seeds
ECO2_SEED_RUNS  := indication_core indication_fab reset_minimum
ECO2_SEEDS      := $(shell seq 4 43)

bench-eco2-seeds:
	$(MAKE) --no-print-directory eco2-src
	$(call eco2_build,$(ECO2_SEEDS_DIR),$(ECO2_RTL_FILES),$(ECO2_SRC)/tb)
	failed=0; \
	for run in $(ECO2_SEED_RUNS); do \
		for seed in $(ECO2_SEEDS); do \
			log=$(ECO2_SEEDS_DIR)/$${run}_$$seed.log; \
			$(ECO2_SEEDS_DIR)/obj/Vfpe_tb +test=$$run +seed=$$seed +sync_jitter=$$seed +period_ns=$(PERIOD_NS) \
				| grep -v '^- ' > $$log 2>&1; \
			tail -n 1 $$log | grep -qx 'BENCH PASS' \
				|| { failed=$$((failed + 1)); echo "$$run seed $$seed: `grep -m 1 'BENCH FAIL' $$log`"; }; \
		done; \
		echo "$$run: least event trials `grep -h 'FIGURE indication_event_trials' $(ECO2_SEEDS_DIR)/$${run}_*.log \
			| awk '{print $$3}' | sort -n | head -n 1`"; \
		most=""; \
		for figure in `grep -ho '^FIGURE trials_[a-z_]*' $(ECO2_SEEDS_DIR)/$${run}_*.log | cut -d ' ' -f 2 | sort -u`; do \
			most="$$most $$figure `grep -h "^FIGURE $$figure " $(ECO2_SEEDS_DIR)/$${run}_*.log | awk '{print $$3}' \
				| sort -n | tail -n 1`"; \
		done; \
		echo "$$run: most$$most"; \
	done; \
	echo "bench-eco2-seeds: $$failed of `expr 3 \* $(words $(ECO2_SEEDS))` runs failed"; \
	test $$failed -eq 0

.PHONY: bench-eco2 bench-eco2-base bench-eco2-fault bench-eco2-split bench-eco2-seeds

# The new runs on the changed top's routed netlist, with the tile's RTL and
# the kit's cell and SRAM models, where each must pass, and on release 1.4's
# routed netlist, where each must fail. The netlists hold the synchronizers
# as plain flops, so the late-resolution model does not act there.
ECO2_NETLIST      ?= build/fpe_top_eco2/fpe_top.v
ECO2_BASE_NETLIST ?= build/fpe_top_base2/fpe_top.v
ECO2_TILE_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpe_tile.json"))["files"]))')
ECO2_CELL_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call eco2_netlist_runs,FOLDER,NETLIST,EXPECTED)
eco2_netlist_runs = test -s $(2) || { echo "missing netlist $(2)"; exit 1; }; \
	$(call eco2_build,$(1),$(ECO2_CELL_MODELS) $(2) $(ECO2_TILE_RTL),$(ECO2_SRC)/tb); \
	wrong=""; \
	for run in $(ECO2_NEW_RUNS); do \
		log=$(1)/$$(echo "$$run" | tr ' =+' '__-').log; \
		$(1)/obj/Vfpe_tb +test=$$run +period_ns=$(PERIOD_NS) | grep -v '^- ' > $$log 2>&1; \
		echo "$$run on $(2): `grep -m 1 '^BENCH [PF]A[IS][LS]' $$log`"; \
		if [ $(3) = PASS ]; then tail -n 1 $$log | grep -qx 'BENCH PASS'; \
		else grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; fi || wrong="$$wrong $$run;"; \
	done; \
	test -z "$$wrong" || { echo "not BENCH $(3) on $(2):$$wrong"; exit 1; }

bench-eco2-netlist:
	$(MAKE) --no-print-directory eco2-src
	$(call eco2_netlist_runs,$(ECO2_BENCH_DIR)/netlist,$(ECO2_NETLIST),PASS)
	$(call eco2_netlist_runs,$(ECO2_BENCH_DIR)/netlist_base,$(ECO2_BASE_NETLIST),FAIL)

.PHONY: bench-eco2-netlist

# Release 1.6: tile comparison
# The base's tile (build/base3/src, make b3-src) against release 1.5's tile RTL of rtl/, whose
# modules are copied with the suffix _release15, side by side on the same inputs: every output
# port at every cycle, from resets and from drawn start states, in func, capture and shift.
# The fault restores exponent bit 6 from bit 4 instead of bit 5 and must fail.
TILE_COMPARE_DIR   := $(BENCH_DIR)/tile_compare
TILE_COMPARE_OLD   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpe_tile.json"))["files"]))')
TILE_COMPARE_NEW   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpe_tile_base3.json"))["files"]))')
TILE_COMPARE_COPY  := $(addprefix $(TILE_COMPARE_DIR)/release15/,$(notdir $(TILE_COMPARE_OLD)))
TILE_COMPARE_RUNS  := 1-both 2-both 3-both 4-random 5-reset
TILE_COMPARE_SIM = $(SIM) sim $(BENCH_CELLS) $(TILE_COMPARE_COPY) tb/fpe_tile_compare_tb.sv --top fpe_tile_compare_tb \
	--timescale 1ns/1ps --threads $(THREADS) +define+FUNCTIONAL -nospecify +segments=40 +cycles=1500
TILE_COMPARE_FAULT := s/value\[16\*axis+13\] = stored\[16\*axis+12\];/value[16*axis+13] = stored[16*axis+11];/

tile-compare-copy:
	$(MAKE) --no-print-directory b3-src
	rm -rf $(TILE_COMPARE_DIR)/release15 && mkdir -p $(TILE_COMPARE_DIR)/release15
	for file in $(TILE_COMPARE_OLD); do \
		sed -E 's/\<(fpe_[a-z0-9_]+)\>/\1_release15/g' $$file > $(TILE_COMPARE_DIR)/release15/`basename $$file` || exit 1; \
	done
	test `grep -c '^module fpe_[a-z0-9_]*_release15\>' $(TILE_COMPARE_COPY) | grep -c ':1$$'` -eq $(words $(TILE_COMPARE_OLD)) \
		|| { echo "release 1.5 copy: a module not renamed"; exit 1; }

bench-tile-compare: tile-compare-copy
	failed=""; \
	for run in $(TILE_COMPARE_RUNS); do \
		log=$(TILE_COMPARE_DIR)/$$run.log; \
		$(TILE_COMPARE_SIM) $(TILE_COMPARE_NEW) +seed=$${run%-*} +start=$${run#*-} > $$log 2>&1; \
		grep '^COMPARE' $$log; echo "run $$run: `tail -n 1 $$log`"; \
		grep -q '^COMPARE port mismatches 0,' $$log && tail -n 1 $$log | grep -qx 'BENCH PASS' \
			|| failed="$$failed $$run"; \
	done; \
	test -z "$$failed" || { echo "tile comparison failed:$$failed"; exit 1; }

bench-tile-compare-bad: tile-compare-copy
	mkdir -p $(TILE_COMPARE_DIR)/bad
	sed '$(TILE_COMPARE_FAULT)' build/base3/src/rtl/fpe_tile.sv > $(TILE_COMPARE_DIR)/bad/fpe_tile.sv
	! cmp -s build/base3/src/rtl/fpe_tile.sv $(TILE_COMPARE_DIR)/bad/fpe_tile.sv || { echo "fault not made"; exit 1; }
	$(TILE_COMPARE_SIM) $(subst build/base3/src/rtl/fpe_tile.sv,$(TILE_COMPARE_DIR)/bad/fpe_tile.sv,$(TILE_COMPARE_NEW)) \
		+seed=1 +start=both > $(TILE_COMPARE_DIR)/bad/run.log 2>&1; \
	grep -m 1 'BENCH FAIL.*ports differ' $(TILE_COMPARE_DIR)/bad/run.log; grep '^COMPARE port' $(TILE_COMPARE_DIR)/bad/run.log; \
	tail -n 1 $(TILE_COMPARE_DIR)/bad/run.log; \
	grep -q 'BENCH FAIL.*ports differ' $(TILE_COMPARE_DIR)/bad/run.log \
		&& tail -n 1 $(TILE_COMPARE_DIR)/bad/run.log | grep -q '^BENCH FAIL' || { echo "fault not caught at the ports"; exit 1; }

# The displacement line alone: the base's line with bit 6 of each axis left out against release
# 1.5's line, at the three depths of the tile, restored at the output; and a copy of the base's
# line whose STORED is read one bit off, which must fail at every depth
LINE_COMPARE_RUNS  := 1-1 1-2 6-1 6-2 10-1 10-2
LINE_COMPARE_SIM = $(SIM) sim $(BENCH_CELLS) build/base3/src/rtl/fpe_clock_gate.sv \
	$(TILE_COMPARE_DIR)/release15/fpe_clock_gate.sv $(TILE_COMPARE_DIR)/release15/fpe_delay_line.sv \
	tb/fpe_delay_line_compare_tb.sv --top fpe_delay_line_compare_tb --timescale 1ns/1ps --threads $(THREADS) \
	+define+FUNCTIONAL -nospecify
LINE_COMPARE_FAULT := s/STORED\[position\]/STORED[(position + 1) % WIDTH]/g

bench-line-compare: tile-compare-copy
	failed=""; \
	for run in $(LINE_COMPARE_RUNS); do \
		log=$(TILE_COMPARE_DIR)/line_$$run.log; \
		$(LINE_COMPARE_SIM) build/base3/src/rtl/fpe_delay_line.sv -G DEPTH=$${run%-*} +seed=$${run#*-} > $$log 2>&1; \
		grep '^COMPARE' $$log; \
		grep -q '^COMPARE line DEPTH=' $$log && tail -n 1 $$log | grep -qx 'BENCH PASS' || failed="$$failed $$run"; \
	done; \
	test -z "$$failed" || { echo "line comparison failed:$$failed"; exit 1; }

bench-line-compare-bad: tile-compare-copy
	mkdir -p $(TILE_COMPARE_DIR)/line_bad
	sed '$(LINE_COMPARE_FAULT)' build/base3/src/rtl/fpe_delay_line.sv > $(TILE_COMPARE_DIR)/line_bad/fpe_delay_line.sv
	! cmp -s build/base3/src/rtl/fpe_delay_line.sv $(TILE_COMPARE_DIR)/line_bad/fpe_delay_line.sv \
		|| { echo "fault not made"; exit 1; }
	for depth in 1 6 10; do \
		log=$(TILE_COMPARE_DIR)/line_bad/$$depth.log; \
		$(LINE_COMPARE_SIM) $(TILE_COMPARE_DIR)/line_bad/fpe_delay_line.sv -G DEPTH=$$depth +seed=1 > $$log 2>&1; \
		echo "DEPTH $$depth: `grep -m 1 'BENCH FAIL' $$log`"; \
		tail -n 1 $$log | grep -q '^BENCH FAIL' || { echo "fault not caught at DEPTH $$depth"; exit 1; }; \
	done

.PHONY: tile-compare-copy bench-tile-compare bench-tile-compare-bad bench-line-compare bench-line-compare-bad

# Release 1.6: broadcast comparison
# The base's broadcast (build/base3/src, make b3-src) against release 1.5's (build/eco2/src, make
# eco2-src), whose modules are copied with the suffix _release15, side by side on the same inputs:
# every output port at every cycle, from resets and from drawn start states, in func and with
# scan_en toggled at random. The faults take the capture multiplexer's select from read_bank, and
# enable channel 2's capture gate one cycle late; each must fail.
BROADCAST_COMPARE_DIR   := $(BENCH_DIR)/broadcast_compare
BROADCAST_COMPARE_OLD   := build/eco2/src/rtl/fpe_broadcast.sv build/eco2/src/rtl/fpe_clock_gate.sv
BROADCAST_COMPARE_NEW   := build/base3/src/rtl/fpe_broadcast.sv
BROADCAST_COMPARE_COPY  := $(addprefix $(BROADCAST_COMPARE_DIR)/release15/,$(notdir $(BROADCAST_COMPARE_OLD)))
BROADCAST_COMPARE_RUNS  := 1-both 2-both 3-both 4-random 5-reset
BROADCAST_COMPARE_SIM = $(SIM) sim $(BENCH_CELLS) build/base3/src/rtl/fpe_clock_gate.sv $(BROADCAST_COMPARE_COPY) \
	tb/fpe_broadcast_compare_tb.sv --top fpe_broadcast_compare_tb --timescale 1ns/1ps --threads $(THREADS) \
	+define+FUNCTIONAL -nospecify +segments=40 +cycles=1500
BROADCAST_COMPARE_FAULTS := select late
BROADCAST_COMPARE_FAULT_select := s/assign read_data = output_bank_q ?/assign read_data = read_bank ?/
BROADCAST_COMPARE_FAULT_late   := s/\.enable  (output_valid_q),/.enable  (channel == 2 ? capture_valid_q : output_valid_q),/

broadcast-compare-copy:
	$(MAKE) --no-print-directory b3-src eco2-src
	rm -rf $(BROADCAST_COMPARE_DIR)/release15 && mkdir -p $(BROADCAST_COMPARE_DIR)/release15
	for file in $(BROADCAST_COMPARE_OLD); do \
		sed -E 's/\<(fpe_[a-z0-9_]+)\>/\1_release15/g' $$file > $(BROADCAST_COMPARE_DIR)/release15/`basename $$file` || exit 1; \
	done
	test `grep -c '^module fpe_[a-z0-9_]*_release15\>' $(BROADCAST_COMPARE_COPY) | grep -c ':1$$'` \
		-eq $(words $(BROADCAST_COMPARE_OLD)) || { echo "release 1.5 copy: a module not renamed"; exit 1; }
	grep -q 'capture1_q' $(BROADCAST_COMPARE_DIR)/release15/fpe_broadcast.sv \
		&& ! grep -q 'capture1_q' $(BROADCAST_COMPARE_NEW) || { echo "broadcast sources not the two releases"; exit 1; }

bench-broadcast-compare: broadcast-compare-copy
	failed=""; \
	for run in $(BROADCAST_COMPARE_RUNS); do \
		log=$(BROADCAST_COMPARE_DIR)/$$run.log; \
		$(BROADCAST_COMPARE_SIM) $(BROADCAST_COMPARE_NEW) +seed=$${run%-*} +start=$${run#*-} > $$log 2>&1; \
		grep '^COMPARE' $$log; echo "run $$run: `tail -n 1 $$log`"; \
		grep -q '^COMPARE port mismatches 0,' $$log && tail -n 1 $$log | grep -qx 'BENCH PASS' \
			|| failed="$$failed $$run"; \
	done; \
	test -z "$$failed" || { echo "broadcast comparison failed:$$failed"; exit 1; }

bench-broadcast-compare-bad: broadcast-compare-copy
	for fault in $(BROADCAST_COMPARE_FAULTS); do \
		mkdir -p $(BROADCAST_COMPARE_DIR)/bad/$$fault; \
		case $$fault in \
			select) expression='$(BROADCAST_COMPARE_FAULT_select)' ;; \
			late) expression='$(BROADCAST_COMPARE_FAULT_late)' ;; \
		esac; \
		sed "$$expression" $(BROADCAST_COMPARE_NEW) > $(BROADCAST_COMPARE_DIR)/bad/$$fault/fpe_broadcast.sv; \
		! cmp -s $(BROADCAST_COMPARE_NEW) $(BROADCAST_COMPARE_DIR)/bad/$$fault/fpe_broadcast.sv \
			|| { echo "fault $$fault not made"; exit 1; }; \
		log=$(BROADCAST_COMPARE_DIR)/bad/$$fault/run.log; \
		$(BROADCAST_COMPARE_SIM) $(BROADCAST_COMPARE_DIR)/bad/$$fault/fpe_broadcast.sv +seed=1 +start=both > $$log 2>&1; \
		echo "fault $$fault: `grep -m 1 'BENCH FAIL.*_data:' $$log`"; grep '^COMPARE port' $$log; tail -n 1 $$log; \
		grep -q 'BENCH FAIL.*_data:' $$log && ! grep -q '^COMPARE port mismatches 0,' $$log \
			&& tail -n 1 $$log | grep -q '^BENCH FAIL' || { echo "fault $$fault not caught at the ports"; exit 1; }; \
	done

.PHONY: broadcast-compare-copy bench-broadcast-compare bench-broadcast-compare-bad
# Release 1.6
#
# The status snapshot held through a core reset, on the base's sources (make b3-src). The copy
# of tb/ under build/base3/src/tb holds release 1.5's indication runs changed to release 1.6's
# outcome and the new run snapshot_hold. Every run must pass on the base's RTL, and every new or
# changed run must fail on release 1.5's RTL. PERIOD_NS=6.666 runs them at the 150 MHz grade,
# with logs of their own.
BASE3_SRC          := build/base3/src
BASE3_BENCH_DIR    := $(BENCH_DIR)/base3$(if $(filter-out 7.5,$(PERIOD_NS)),_$(PERIOD_NS))
BASE3_RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpe_top_base3.json"))["files"]))')
BASE3_BENCH_FILES  := $(subst $(ECO2_SRC)/,$(BASE3_SRC)/,$(ECO2_BENCH_FILES))
BASE3_NEW_RUNS     := snapshot_hold "snapshot_hold +seed=2 +sync_jitter=2" "snapshot_hold +seed=3 +sync_jitter=3"
BASE3_CHANGED_RUNS := $(ECO2_NEW_RUNS) $(BASE3_NEW_RUNS)
BASE3_BENCH_RUNS   := $(BASE3_CHANGED_RUNS) $(ECO1_BENCH_RUNS)

# $(call base3_build,DIR,RTL FILES)
base3_build = mkdir -p $(1) && $(SIM) verilate --binary --timing -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
	+define+FPE_SYNC_JITTER -j $(THREADS) --top-module fpe_tb -I$(BASE3_SRC)/tb $(BENCH_CELLS) $(2) $(ECO1_KIT_SRAM) \
	$(BASE3_BENCH_FILES) -Mdir $(1)/obj > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }

# $(call base3_runs,DIR,RUNS,EXPECTED,WHERE): each run's last line, and a list of the runs not as expected
base3_runs = wrong=""; \
	for run in $(2); do \
		log=$(1)/$$(echo "$$run" | tr ' =+' '__-').log; start=$$(date +%s%N); \
		$(1)/obj/Vfpe_tb +test=$$run +period_ns=$(PERIOD_NS) | grep -v '^- ' > $$log 2>&1; \
		elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if [ $(3) = PASS ]; then \
			echo "$$run$(4): `tail -n 1 $$log` ($$elapsed ms)"; \
			tail -n 1 $$log | grep -qx 'BENCH PASS' || wrong="$$wrong $$run;"; \
		else \
			echo "$$run$(4) ($$elapsed ms): `grep -m 1 '^BENCH FAIL' $$log`"; \
			grep -q '^BENCH FAIL' $$log && ! tail -n 1 $$log | grep -q 'BENCH PASS' || wrong="$$wrong $$run;"; \
		fi; \
	done; \
	test -z "$$wrong" || { echo "not BENCH $(3)$(4):$$wrong"; exit 1; }

bench-base3:
	$(MAKE) --no-print-directory b3-src
	$(call base3_build,$(BASE3_BENCH_DIR)/good,$(BASE3_RTL_FILES))
	$(call base3_runs,$(BASE3_BENCH_DIR)/good,$(BASE3_BENCH_RUNS),PASS,)

# The new and changed runs on release 1.5's RTL, where the read after a status event at E1 or E2 is 0
bench-base3-old:
	$(MAKE) --no-print-directory b3-src eco2-src
	$(call base3_build,$(BASE3_BENCH_DIR)/old,$(ECO2_RTL_FILES))
	$(call base3_runs,$(BASE3_BENCH_DIR)/old,$(BASE3_CHANGED_RUNS),FAIL, on release 1.5)

# Faulty copies of the base's RTL, each made by sed, which snapshot_hold must reject: the copy's
# INTERACTIONS bits 31:8 kept from the copy before each load (a mixed read), the copy not cleared
# while the core is in reset, and the count kept over a reset (a stale count after the release)
BASE3_FAULTS := mix hold count

BASE3_FAULT_mix_FILE := fpe_cdc
BASE3_FAULT_mix_SED  := s/status_copy_q <= status_snapshot_q;/status_copy_q <= {status_copy_q[45:22], status_snapshot_q[21:0]};/

BASE3_FAULT_hold_FILE := fpe_cdc
BASE3_FAULT_hold_SED  := s/end else if (core_in_reset_sync) begin/end else if (1'b0) begin/

BASE3_FAULT_count_FILE := fpe_broadcast
BASE3_FAULT_count_SED  := s/interactions_q <= 32'd0;/interactions_q <= interactions_q;/

BASE3_BAD_DIR := $(BASE3_BENCH_DIR)/bad

bench-base3-bad:
	$(MAKE) --no-print-directory b3-src
	$(MAKE) --no-print-directory -f tools/bench.mk $(addprefix bench-base3-bad-,$(BASE3_FAULTS))

bench-base3-bad-%:
	@mkdir -p $(BASE3_BAD_DIR)/$*
	sed "$(BASE3_FAULT_$*_SED)" $(BASE3_SRC)/rtl/$(BASE3_FAULT_$*_FILE).sv > $(BASE3_BAD_DIR)/$*/$(BASE3_FAULT_$*_FILE).sv
	! cmp -s $(BASE3_SRC)/rtl/$(BASE3_FAULT_$*_FILE).sv $(BASE3_BAD_DIR)/$*/$(BASE3_FAULT_$*_FILE).sv \
		|| { echo "fault $* not made"; exit 1; }
	$(call base3_build,$(BASE3_BAD_DIR)/$*,$(subst $(BASE3_SRC)/rtl/$(BASE3_FAULT_$*_FILE).sv,$(BASE3_BAD_DIR)/$*/$(BASE3_FAULT_$*_FILE).sv,$(BASE3_RTL_FILES)))
	$(call base3_runs,$(BASE3_BAD_DIR)/$*,snapshot_hold,FAIL, on fault $*)

# The probe of bench-eco2-seeds on the base's RTL and bench: each indication run with jitter seeds 4 to 43
BASE3_SEEDS_DIR := $(BASE3_BENCH_DIR)/seeds

bench-base3-seeds:
	$(MAKE) --no-print-directory b3-src
	$(call base3_build,$(BASE3_SEEDS_DIR),$(BASE3_RTL_FILES))
	failed=0; \
	for run in $(ECO2_SEED_RUNS); do \
		for seed in $(ECO2_SEEDS); do \
			log=$(BASE3_SEEDS_DIR)/$${run}_$$seed.log; \
			$(BASE3_SEEDS_DIR)/obj/Vfpe_tb +test=$$run +seed=$$seed +sync_jitter=$$seed +period_ns=$(PERIOD_NS) \
				| grep -v '^- ' > $$log 2>&1; \
			tail -n 1 $$log | grep -qx 'BENCH PASS' \
				|| { failed=$$((failed + 1)); echo "$$run seed $$seed: `grep -m 1 'BENCH FAIL' $$log`"; }; \
		done; \
		echo "$$run: least event trials `grep -h 'FIGURE indication_event_trials' $(BASE3_SEEDS_DIR)/$${run}_*.log \
			| awk '{print $$3}' | sort -n | head -n 1`"; \
		most=""; \
		for figure in `grep -ho '^FIGURE trials_[a-z_]*' $(BASE3_SEEDS_DIR)/$${run}_*.log | cut -d ' ' -f 2 | sort -u`; do \
			most="$$most $$figure `grep -h "^FIGURE $$figure " $(BASE3_SEEDS_DIR)/$${run}_*.log | awk '{print $$3}' \
				| sort -n | tail -n 1`"; \
		done; \
		echo "$$run: most$$most"; \
	done; \
	echo "bench-base3-seeds: $$failed of `expr $(words $(ECO2_SEED_RUNS)) \* $(words $(ECO2_SEEDS))` runs failed"; \
	test $$failed -eq 0

# The new and changed runs on the base's routed netlists, top and tile, with the kit's cell and
# SRAM models, where each must pass. The netlists hold the synchronizers as plain flops, so the
# late-resolution model does not act there.
BASE3_NETLIST      ?= build/fpe_top_base3/fpe_top.v
BASE3_TILE_NETLIST ?= build/fpe_tile_base3/fpe_tile.v

bench-base3-netlist:
	$(MAKE) --no-print-directory b3-src
	for netlist in $(BASE3_NETLIST) $(BASE3_TILE_NETLIST); do test -s $$netlist || { echo "missing netlist $$netlist"; exit 1; }; done
	$(call base3_build,$(BASE3_BENCH_DIR)/netlist,$(ECO2_CELL_MODELS) $(BASE3_NETLIST) $(BASE3_TILE_NETLIST))
	$(call base3_runs,$(BASE3_BENCH_DIR)/netlist,$(BASE3_CHANGED_RUNS),PASS, on $(BASE3_NETLIST))

.PHONY: bench-base3 bench-base3-old bench-base3-bad bench-base3-seeds bench-base3-netlist

# Release 1.7: the clean stop, on the release's sources of both speed grades (make r17-src). The
# copies of tb/ under build/r17/src/tb and build/r17_150/src/tb hold the clean stop's runs with
# a stream ahead. Every run of the level must pass on the release's RTL, and the new runs must
# fail on the RTL before the mend and on faulty copies of it. The 133 MHz sources run at 7.5 ns
# and the grade's at 6.666 ns.
R17_SRC         := build/r17/src
R17_150_SRC     := build/r17_150/src
R17_BENCH_DIR   := $(BENCH_DIR)/r17
R17_RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpe_top_r17.json"))["files"]))')
R17_150_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpe_top_150_r17.json"))["files"]))')
R17_NEW_RUNS    := stop_nodes_ahead "stop_nodes_ahead +seed=2 +sync_jitter=2" "stop_nodes_ahead +seed=3 +sync_jitter=3" \
	stop_targets_ahead "stop_targets_ahead +seed=2 +sync_jitter=2" "stop_targets_ahead +seed=3 +sync_jitter=3"
R17_LEVEL_RUNS  = $(shell python3 -c 'import json, sys, tomllib; \
	d = json.load(open(sys.argv[1])); t = tomllib.load(open(sys.argv[2], "rb")); \
	print(" ".join(chr(34) + p.replace("+test=", "", 1) + chr(34) for p in d["bench"]["plusargs"] + t["extra_bench"][0]["plusargs"]))' $(1) $(2))

# $(call r17_build,DIR,SOURCES,RTL FILES)
r17_build = mkdir -p $(1) && $(SIM) verilate --binary --timing -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
	+define+FPE_SYNC_JITTER -j $(THREADS) --top-module fpe_tb -I$(2)/tb $(BENCH_CELLS) $(3) $(ECO1_KIT_SRAM) \
	$(2)/model/fpe_model_pkg.sv $(2)/tb/fpe_tb_pkg.sv $(2)/tb/fpe_tb.sv -Mdir $(1)/obj > $(1)/build.log 2>&1 \
	|| { tail -n 20 $(1)/build.log; exit 1; }

# $(call r17_runs,DIR,RUNS,EXPECTED,WHERE,PERIOD)
r17_runs = $(subst +period_ns=$(PERIOD_NS),+period_ns=$(5),$(call base3_runs,$(1),$(2),$(3),$(4)))

bench-r17:
	$(MAKE) --no-print-directory r17-src
	$(call r17_build,$(R17_BENCH_DIR)/good,$(R17_SRC),$(R17_RTL_FILES))
	$(call r17_runs,$(R17_BENCH_DIR)/good,$(call R17_LEVEL_RUNS,designs/fpe_top_r17.json,signoff/fpe_top_r17.toml),PASS,,7.5)
	$(call r17_build,$(R17_BENCH_DIR)/good_150,$(R17_150_SRC),$(R17_150_RTL_FILES))
	$(call r17_runs,$(R17_BENCH_DIR)/good_150,$(call R17_LEVEL_RUNS,designs/fpe_top_150_r17.json,signoff/fpe_top_150_r17.toml),PASS, at 6.666 ns,6.666)

# The new runs on the RTL before the mend, release 1.6's and the grade's, where a stream ahead hangs the stop
bench-r17-old:
	$(MAKE) --no-print-directory r17-src
	$(call r17_build,$(R17_BENCH_DIR)/old,$(R17_SRC),$(subst $(R17_SRC)/,$(BASE3_SRC)/,$(R17_RTL_FILES)))
	$(call r17_runs,$(R17_BENCH_DIR)/old,$(R17_NEW_RUNS),FAIL, on release 1.6,7.5)
	$(call r17_build,$(R17_BENCH_DIR)/old_150,$(R17_150_SRC),$(subst $(R17_150_SRC)/,$(ECO1_SRC)/,$(R17_150_RTL_FILES)))
	$(call r17_runs,$(R17_BENCH_DIR)/old_150,$(R17_NEW_RUNS),FAIL, on the grade at 6.666 ns,6.666)

# Faulty copies of the release's top, each made by sed: the target port never held open for a
# waiting list, which stop_nodes_ahead must reject, and the node port never held open for a
# waiting group, which stop_targets_ahead must reject
R17_FAULTS := lists groups

R17_FAULT_lists_SED  := s/assign list_waiting = pairing_q > 4'sd0;/assign list_waiting = 1'b0;/
R17_FAULT_lists_RUNS := stop_nodes_ahead
R17_FAULT_groups_SED  := s/assign group_waiting = pairing_q < 4'sd0;/assign group_waiting = 1'b0;/
R17_FAULT_groups_RUNS := stop_targets_ahead

bench-r17-bad:
	$(MAKE) --no-print-directory r17-src
	$(MAKE) --no-print-directory -f tools/bench.mk $(addprefix bench-r17-bad-,$(R17_FAULTS))

bench-r17-bad-%:
	@mkdir -p $(R17_BENCH_DIR)/bad/$*
	sed "$(R17_FAULT_$*_SED)" $(R17_SRC)/rtl/fpe_top.sv > $(R17_BENCH_DIR)/bad/$*/fpe_top.sv
	! cmp -s $(R17_SRC)/rtl/fpe_top.sv $(R17_BENCH_DIR)/bad/$*/fpe_top.sv || { echo "fault $* not made"; exit 1; }
	$(call r17_build,$(R17_BENCH_DIR)/bad/$*,$(R17_SRC),$(subst $(R17_SRC)/rtl/fpe_top.sv,$(R17_BENCH_DIR)/bad/$*/fpe_top.sv,$(R17_RTL_FILES)))
	$(call r17_runs,$(R17_BENCH_DIR)/bad/$*,$(R17_FAULT_$*_RUNS),FAIL, on fault $*,7.5)

# The new runs on the routed netlists of both tops with their configurations' tiles, with the
# kit's cell and SRAM models
R17_NETLIST          ?= build/fpe_top_r17/fpe_top.v
R17_TILE_NETLIST     ?= build/fpe_tile_base3/fpe_tile.v
R17_150_NETLIST      ?= build/fpe_top_150_r17/fpe_top.v
R17_150_TILE_NETLIST ?= build/fpe_tile_150/fpe_tile.v

bench-r17-netlist:
	$(MAKE) --no-print-directory r17-src
	for netlist in $(R17_NETLIST) $(R17_TILE_NETLIST) $(R17_150_NETLIST) $(R17_150_TILE_NETLIST); do \
		test -s $$netlist || { echo "missing netlist $$netlist"; exit 1; }; done
	$(call r17_build,$(R17_BENCH_DIR)/netlist,$(R17_SRC),$(ECO2_CELL_MODELS) $(R17_NETLIST) $(R17_TILE_NETLIST))
	$(call r17_runs,$(R17_BENCH_DIR)/netlist,$(R17_NEW_RUNS),PASS, on $(R17_NETLIST),7.5)
	$(call r17_build,$(R17_BENCH_DIR)/netlist_150,$(R17_150_SRC),$(ECO2_CELL_MODELS) $(R17_150_NETLIST) $(R17_150_TILE_NETLIST))
	$(call r17_runs,$(R17_BENCH_DIR)/netlist_150,$(R17_NEW_RUNS),PASS, on $(R17_150_NETLIST) at 6.666 ns,6.666)

.PHONY: bench-r17 bench-r17-old bench-r17-bad bench-r17-netlist
