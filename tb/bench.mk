# Chip testbench in Verilator: build once, run every run, print each verdict
# Use from the project root: make -f tb/bench.mk bench

BENCH_DIR ?= build/bench
RTL_DIR ?= rtl
BENCH_PERIOD_NS ?= 8.4745
BENCH_RUNS ?= workload tap phase redundancy ptp igmp mono window resets port_reset mbist reload
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  core_behavioral_bm_bist.v 512x64_c2_bm_bist.v 512x32_c2_bm_bist.v 256x64_c2_bm_bist.v)
RTL_FILES = $(RTL_DIR)/awaji_pkg.sv $(filter-out $(RTL_DIR)/awaji_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))
TB_FILES = tb/awaji_tb_pkg.sv tb/jtag_host.sv tb/rmii_phy.sv tb/tdm_codec.sv tb/awaji_tb.sv
TB_INCLUDES = $(wildcard tb/*.svh)

.PHONY: bench bench-build
.PHONY: bench-random

bench-build: $(BENCH_DIR)/awaji_tb

$(BENCH_DIR)/awaji_tb: $(RTL_FILES) $(TB_FILES) $(TB_INCLUDES) tb/models/kit_cells.sv
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Itb \
	  --top-module awaji_tb --Mdir $(BENCH_DIR)/obj -o ../awaji_tb \
	  tb/models/kit_cells.sv $(SRAM_MODELS) $(RTL_FILES) $(TB_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench: bench-build
	@start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(BENCH_DIR)/awaji_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | grep -v '^\s*$$' | tail -1); \
	  printf '%-12s %6.2f s  %s\n' $$run $$(echo "$$t1 - $$t0" | bc) "$$last"; \
	done; \
	end=$$(date +%s.%N); \
	printf 'all runs     %6.2f s\n' $$(echo "$$end - $$start" | bc)

# The same runs from random register states: every flop and memory starts at Verilator's random value for
# the seed, and each seed runs every run. A run passes only if it exits cleanly, its last line is BENCH PASS
# and its log holds no error, so a crash or a missing log fails. The grade of 125 MHz is the default here.
BENCH_RANDOM_DIR ?= build/bench_random
BENCH_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
BENCH_RANDOM_JOBS ?= 4
BENCH_RANDOM_PERIOD_NS := $(if $(filter command line environment,$(origin BENCH_PERIOD_NS)),$(BENCH_PERIOD_NS),8.0)

$(BENCH_RANDOM_DIR)/awaji_tb: $(RTL_FILES) $(TB_FILES) $(TB_INCLUDES) tb/models/kit_cells.sv
	mkdir -p $(BENCH_RANDOM_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Itb \
	  --x-initial unique --x-assign unique \
	  --top-module awaji_tb --Mdir $(BENCH_RANDOM_DIR)/obj -o ../awaji_tb \
	  tb/models/kit_cells.sv $(SRAM_MODELS) $(RTL_FILES) $(TB_FILES) > $(BENCH_RANDOM_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_RANDOM_DIR)/build.log; exit 1)

bench-random: $(BENCH_RANDOM_DIR)/awaji_tb
	@for seed in $(BENCH_RANDOM_SEEDS); do rm -rf $(BENCH_RANDOM_DIR)/seed_$$seed; mkdir -p $(BENCH_RANDOM_DIR)/seed_$$seed; done
	@for seed in $(BENCH_RANDOM_SEEDS); do for run in $(BENCH_RUNS); do echo $$seed $$run; done; done \
	  | xargs -P $(BENCH_RANDOM_JOBS) -n 2 sh -c ' \
	    seed=$$0; run=$$1; dir=$(BENCH_RANDOM_DIR)/seed_$$seed; \
	    t0=$$(date +%s.%N); \
	    $(BENCH_RANDOM_DIR)/awaji_tb +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$run \
	      +period_ns=$(BENCH_RANDOM_PERIOD_NS) > $$dir/$$run.log 2>&1; \
	    code=$$?; \
	    t1=$$(date +%s.%N); \
	    last=$$(grep -v "^- " $$dir/$$run.log | grep -v "^\s*$$" | tail -1); \
	    verdict=PASS; \
	    if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -qE "^BENCH FAIL|^ERROR |%Error|%Fatal" $$dir/$$run.log; then verdict=FAIL; fi; \
	    printf "%-5s %-12s %7.2f s  %s  %s\n" $$seed $$run $$(echo "$$t1 - $$t0" | bc) $$verdict "$$last (exit $$code)" \
	      > $$dir/$$run.verdict'
	@failed=0; total=0; \
	echo "seed  run             time  verdict, last line"; \
	for seed in $(BENCH_RANDOM_SEEDS); do for run in $(BENCH_RUNS); do \
	  total=$$((total + 1)); \
	  file=$(BENCH_RANDOM_DIR)/seed_$$seed/$$run.verdict; \
	  if [ -s $$file ]; then cat $$file; else printf "%-5s %-12s          FAIL  no verdict\n" $$seed $$run; fi; \
	  grep -q "  PASS  " $$file 2>/dev/null || failed=$$((failed + 1)); \
	done; done; \
	echo "bench-random: $$failed of $$total runs failed at $(BENCH_RANDOM_PERIOD_NS) ns, seeds $(BENCH_RANDOM_SEEDS)"; \
	test $$failed = 0

# The overload run needs twelve transmit contexts, so it runs on its own build with a copy of the package
# at CONTEXTS = 12 and is judged as a run of bench-random is
BENCH_CONTEXTS_DIR ?= build/bench_contexts
BENCH_CONTEXTS_PERIOD_NS ?= 8.0
CONTEXTS_RTL_FILES = $(BENCH_CONTEXTS_DIR)/awaji_pkg.sv $(filter-out $(RTL_DIR)/awaji_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))

.PHONY: bench-contexts

$(BENCH_CONTEXTS_DIR)/awaji_pkg.sv: $(RTL_DIR)/awaji_pkg.sv
	mkdir -p $(BENCH_CONTEXTS_DIR)
	@found=$$(grep -cE 'localparam int CONTEXTS = [0-9]+;' $<); \
	if [ "$$found" != 1 ]; then \
	  echo "bench-contexts: $< holds $$found lines with 'localparam int CONTEXTS = N;', expected exactly one" >&2; \
	  exit 1; \
	fi
	sed -E 's/localparam int CONTEXTS = [0-9]+;/localparam int CONTEXTS = 12;/' $< > $@

$(BENCH_CONTEXTS_DIR)/awaji_tb: $(CONTEXTS_RTL_FILES) $(TB_FILES) $(TB_INCLUDES) tb/models/kit_cells.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Itb \
	  --top-module awaji_tb --Mdir $(BENCH_CONTEXTS_DIR)/obj -o ../awaji_tb \
	  tb/models/kit_cells.sv $(SRAM_MODELS) $(CONTEXTS_RTL_FILES) $(TB_FILES) > $(BENCH_CONTEXTS_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_CONTEXTS_DIR)/build.log; exit 1)

bench-contexts: $(BENCH_CONTEXTS_DIR)/awaji_tb
	@log=$(BENCH_CONTEXTS_DIR)/overload.log; \
	t0=$$(date +%s.%N); \
	$(BENCH_CONTEXTS_DIR)/awaji_tb +test=overload +period_ns=$(BENCH_CONTEXTS_PERIOD_NS) > $$log 2>&1; \
	code=$$?; \
	t1=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	verdict=PASS; \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -qE "^BENCH FAIL|^ERROR |%Error|%Fatal" $$log; then verdict=FAIL; fi; \
	printf '%-12s %6.2f s  %s  %s\n' overload $$(echo "$$t1 - $$t0" | bc) $$verdict "$$last (exit $$code)"; \
	test $$verdict = PASS
