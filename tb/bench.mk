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
