# awaji-aoip

# Synthesis and layout through placement (targets synth, floorplan, scan, pdn, place_global, stitch, place,
# picture, flow and equiv); the rules and the tools behind them are in tools/flow.mk
include tools/flow.mk

# Speed grade that the flow, the constraints and the checks build for: 125 (release 2.0, core_clk at
# 8.0 ns) or 118 (core_clk at 8.4745 ns). The period comes from the constraints' table of grades.
export CORE_GRADE ?= 125
CORE_PERIOD_NS := $(shell echo 'source constraints/core_clock.tcl; puts $$core_period' | tclsh)
SIGNOFF_CONFIG := signoff/awaji_chip_125.toml
PLACED_DEF := $(FLOW_DIR)/7_place.def
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
FLOORPLAN_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
  $(PLATFORM_LEF)/bondpad_70x70.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

.PHONY: ci test model model-test bench bench-random bench-contexts bench-periods signoff-function early floorplan-check readme-picture clean-flow signoff \
  signoff-1.1 timing-118 unit-share path-classes

# The checks that every landing passes
ci test:
	bash scripts/ci.sh

# Reference model tests
model-test:
	python3 -m unittest discover -s model

# Protocol models, run outside CI
model:
	bash model/murphi/run_models.sh

# The testbench in Verilator, every run
bench:
	$(MAKE) -f tb/bench.mk bench

# Every run of the testbench from random register states at seeds 1 to 8, built once in build/bench_random
bench-random:
	$(MAKE) -f tb/bench.mk bench-random

# The overload run on a bench built with twelve transmit contexts, in build/bench_contexts
bench-contexts:
	$(MAKE) -f tb/bench.mk bench-contexts

# Release 2.0: the layout to GDS, the project's own checks on it, a whole sign-off run with its reports in
# build/signoff/awaji_chip_125, the port comparison, the hand-off views and make timing-118. Each step's log
# is in build/signoff_steps.
signoff:
	bash scripts/signoff.sh

# Sign-off's function checks on rtl/ and tb/, coverage and mutants included
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# Release 1.1 rebuilt from its commit, on release 1.0 rebuilt from its own, and signed off at 118 MHz, with
# each step's log in build/signoff_1_1_steps and the hand-off views in build/handoff_1_1
signoff-1.1:
	bash scripts/signoff_1_1.sh

# Sign-off's timing checks on the finished layout with core_clk at 8.4745 ns, the grade of 118 MHz boards;
# the reports go to build/signoff/awaji_chip_118
SIGNOFF_CORES ?= 8
timing-118:
	signoff run signoff/awaji_chip.toml --only timing -j $(SIGNOFF_CORES) --out build/signoff/awaji_chip_118

# Sign-off's bench check at each core_clk period that the bench must hold at, each on a copy of design.json
# and of the configuration with that period, and each with its own reports under build/signoff/bench_PERIOD.
# Every window run prints one summary line per burst sweep, with how often the swept period stayed silent and
# how often it played.
BENCH_PERIODS := 7.5 8.0 8.4745
BENCH_CORES ?= 8
bench-periods:
	@status=0; for period in $(BENCH_PERIODS); do \
	  python3 scripts/period_config.py --period $$period --config $(SIGNOFF_CONFIG) --out build/bench_periods/$$period \
	    > /dev/null || exit 1; \
	  signoff run build/bench_periods/$$period/$(notdir $(SIGNOFF_CONFIG)) --only bench -j $(BENCH_CORES) \
	    --out build/signoff/bench_$$period > build/bench_periods/$$period/signoff.log 2>&1 || status=1; \
	  echo "core_clk $$period ns:"; \
	  grep -E "^(PASS|FAIL|ERROR) |^ +(fail|error|note)|^figures:" build/bench_periods/$$period/signoff.log | sed 's/^ */  /'; \
	  grep -h "burst sweep summary" build/signoff/bench_$$period/bench/run.test=window.log | sed 's/^/  /' \
	    || { echo "  no burst sweep summary in the window run"; status=1; }; \
	done; \
	test $$status = 0 || { echo "bench-periods: FAIL"; exit 1; }

# Sign-off's constraint and tap checks on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 4 --out build/signoff/early

# Worst core_clk paths of a stage by class (SRAM reads, SRAM inputs, MBIST, core logic, TDM inputs and
# outputs, registered outputs), setup at the slow corner and hold at the fast one:
# make path-classes PATHS_STAGE=7_place. PATHS_SPEF_DIR names sign-off's parasitics folder to time a
# finished layout (PATHS_STAGE=final) on sign-off's extraction.
PATHS_STAGE ?= 7_place
PATHS_REPORT ?= $(FLOW_DIR)/path_classes_$(PATHS_STAGE).rpt
path-classes:
	PATHS_STAGE=$(PATHS_STAGE) PATHS_REPORT=$(PATHS_REPORT) CHECK_FLOW_DIR=$(FLOW_DIR) \
	  $(if $(PATHS_SPEF_DIR),PATHS_SPEF_DIR=$(PATHS_SPEF_DIR)) \
	  $(RUN_LAYOUT_SCRIPT) scripts/path_classes.tcl > $(PATHS_REPORT:.rpt=.log) 2>&1 \
	  || { tail -5 $(PATHS_REPORT:.rpt=.log); echo "path-classes: FAIL"; exit 1; }
	@sed -n '1,12p' $(PATHS_REPORT)

# Floorplan and scan targets held against the placed design and the flow's settings. The check reads the
# placed DEF as it stands and never starts the flow, so FLOW_DIR may name another layout's folder.
floorplan-check:
	@test -s $(PLACED_DEF) || { echo "floorplan-check: FAIL (no $(PLACED_DEF))"; exit 1; }
	python3 scripts/check_floorplan.py $(PLACED_DEF) flow/settings.tcl $(FLOORPLAN_LEFS)

# Each unit's share of the synthesized netlist, the table in the specification's section Size
unit-share: $(SYNTH_DIR)/awaji_chip.v
	python3 scripts/unit_share.py $< --rst doc/unit_share.rst

# Power at the workload by unit and class, from sign-off's power report and netlist of a layout; the
# table names the run that made it
POWER_SIGNOFF_DIR ?= build/signoff/awaji_chip_125
POWER_LABEL ?= $(error POWER_LABEL names the release, run and commit of the sign-off folder)
POWER_TABLE ?= runs/power_table.rst

.PHONY: power-table
power-table:
	python3 scripts/power_table.py $(POWER_SIGNOFF_DIR)/power/instances.tsv $(POWER_SIGNOFF_DIR)/layout/final.v \
	  --label "$(POWER_LABEL)" --out $(POWER_TABLE)

# The README's small picture of the finished design, drawn by flow/picture.tcl
readme-picture: $(FLOW_DIR)/final.def
	PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=5 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/readme_picture.log 2>&1 || (tail -20 $(FLOW_DIR)/readme_picture.log; exit 1)

clean-flow:
	rm -rf build/synth build/flow

# Project checks on the finished layout (make checks): scan shift through every chain, reset from an unknown
# state, the clock trees, the SFD-to-timestamp latency and IR drop with each MBIST group running. Results go
# to build/checks/*.rpt.
include tools/checks.mk

CHECK_DIR := build/checks
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
KIT_SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  core_behavioral_bm_bist.v 512x64_c2_bm_bist.v 512x32_c2_bm_bist.v 256x64_c2_bm_bist.v)
CHECK_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# The final netlist, written from the finished database
FINAL_DB := $(FLOW_DIR)/final.odb
CHECK_NETLIST ?= $(CHECK_DIR)/final.v

# Power at the workload for layout stages: the bench's workload run on the RTL, dumped whole, the placed
# netlist's logic evaluated from the dump into one activity per net and timed on each stage's database.
# The reports go to POWER_REPORT_DIR, so that FLOW_DIR may name another layout's folder and only be read.
POWER_DIR := build/power
POWER_STAGES ?= 7_place 8_cts
POWER_REPORT_DIR ?= $(FLOW_DIR)
POWER_WINDOW ?=
POWER_THREADS ?= 4
POWER_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lib/,sg13g2_stdcell_typ_1p20V_25C.lib \
  sg13g2_io_typ_1p2V_3p3V_25C.lib) $(addprefix $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_, \
  512x64_c2_bm_bist_typ_1p20V_25C.lib 512x32_c2_bm_bist_typ_1p20V_25C.lib 256x64_c2_bm_bist_typ_1p20V_25C.lib)
POWER_BENCH_SOURCES := tb/workload_activity.vlt tb/models/kit_cells.sv $(KIT_SRAM_MODELS) $(RTL_FILES) \
  tb/awaji_tb_pkg.sv tb/jtag_host.sv tb/rmii_phy.sv tb/tdm_codec.sv tb/awaji_tb.sv tb/workload_activity_tb.sv

.PHONY: power-estimate
$(POWER_DIR)/workload_tb: $(POWER_BENCH_SOURCES) $(wildcard tb/*.svh)
	@mkdir -p $(POWER_DIR)
	verilator --binary --timing --trace -j $(POWER_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Itb \
	  --top-module workload_activity_tb --Mdir $(POWER_DIR)/obj -o ../workload_tb $(POWER_BENCH_SOURCES) \
	  > $(POWER_DIR)/build.log 2>&1 || (tail -20 $(POWER_DIR)/build.log; exit 1)

power-estimate: $(POWER_DIR)/workload_tb
	@test -s $(FLOW_DIR)/7_place.v || { echo "power-estimate: FAIL (no $(FLOW_DIR)/7_place.v)"; exit 1; }
	@mkdir -p $(POWER_REPORT_DIR)
	@rm -f $(POWER_DIR)/workload.vcd $(POWER_DIR)/workload.saif
	$(POWER_DIR)/workload_tb +test=workload +period_ns=$(CORE_PERIOD_NS) +vcd=$(POWER_DIR)/workload.vcd $(POWER_WINDOW) \
	  > $(POWER_DIR)/workload.log 2>&1 || { tail -5 $(POWER_DIR)/workload.log; echo "power-estimate: FAIL (the run stopped)"; exit 1; }
	@! grep -q "^BENCH FAIL" $(POWER_DIR)/workload.log || { grep "^BENCH FAIL" $(POWER_DIR)/workload.log; echo "power-estimate: FAIL (the workload run failed)"; exit 1; }
	@grep -q "^ACTIVITY window ends" $(POWER_DIR)/workload.log || { echo "power-estimate: FAIL (the window was not dumped)"; exit 1; }
	python3 scripts/netlist_activity.py $(POWER_DIR)/workload.vcd $(POWER_DIR)/workload.saif \
	  --scope workload_activity_tb.bench.dut --netlist $(FLOW_DIR)/7_place.v --liberty $(POWER_LIBERTY) \
	  --end-us $$(sed -n 's/^ACTIVITY window ends at \([0-9.]*\) us$$/\1/p' $(POWER_DIR)/workload.log)
	@rm -f $(POWER_DIR)/workload.vcd
	@for stage in $(POWER_STAGES); do \
	  POWER_STAGE=$$stage POWER_ACTIVITY=$(POWER_DIR)/workload.saif POWER_REPORT=$(POWER_REPORT_DIR)/power_$$stage.rpt \
	    POWER_THREADS=$(POWER_THREADS) CHECK_FLOW_DIR=$(FLOW_DIR) $(RUN_LAYOUT_SCRIPT) scripts/power_estimate.tcl \
	    > $(POWER_DIR)/power_$$stage.log 2>&1; \
	  status=$$?; \
	  grep -h "^power-estimate" $(POWER_REPORT_DIR)/power_$$stage.rpt 2>/dev/null || { tail -5 $(POWER_DIR)/power_$$stage.log; echo "power-estimate: FAIL (no report of $$stage)"; exit 1; }; \
	  test $$status = 0 || exit 1; \
	done

# The checks take the layout as it stands and never start the flow
.PHONY: checks scan-sim reset-sim clock-check sfd-latency ir-mbist check-netlist drc-windows
checks: scan-sim reset-sim clock-check sfd-latency ir-mbist mbist-sim drc-windows

check-netlist:
	@mkdir -p $(CHECK_DIR)
	@test -s $(FINAL_DB) || { echo "no finished database $(FINAL_DB)"; exit 1; }
	@if ! [ $(CHECK_NETLIST) -nt $(FINAL_DB) ]; then \
	  NETLIST_DB=$(FINAL_DB) NETLIST_OUT=$(CHECK_NETLIST) $(RUN_LAYOUT_SCRIPT) scripts/write_netlist.tcl \
	    > $(CHECK_DIR)/netlist.log 2>&1 || { tail -5 $(CHECK_DIR)/netlist.log; echo "no netlist written"; exit 1; }; \
	fi
	@test -s $(CHECK_NETLIST) || { echo "no netlist $(CHECK_NETLIST)"; exit 1; }
	@echo "netlist $(CHECK_NETLIST)"

scan-sim: check-netlist
	@mkdir -p $(CHECK_DIR)/scan
	@rm -f $(CHECK_DIR)/scan/observed.txt
	python3 scripts/scan_shift.py prepare $(CHECK_NETLIST) $(CHECK_LIBERTY) --out $(CHECK_DIR)/scan \
	  --flow-report $(FLOW_DIR)/scan_chains.rpt
	$(SIMULATE_NETLIST) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(CHECK_NETLIST) tb/scan_shift_tb.sv $(call simulation_top,scan_shift_tb) \
	  +patterns=$(CHECK_DIR)/scan/patterns.txt > $(CHECK_DIR)/scan/observed.txt 2> $(CHECK_DIR)/scan/simulation.log \
	  || { tail -5 $(CHECK_DIR)/scan/simulation.log; echo "scan-sim: FAIL (the simulation stopped)"; exit 1; }
	python3 scripts/scan_shift.py compare --out $(CHECK_DIR)/scan --report $(CHECK_DIR)/scan_shift.rpt

reset-sim: check-netlist
	@rm -f $(CHECK_DIR)/reset_rtl.log $(CHECK_DIR)/reset_netlist.log
	$(SIMULATE_RTL) tb/models/kit_cells.sv $(KIT_SRAM_MODELS) $(RTL_FILES) tb/reset_check_tb.sv $(call simulation_top,reset_check_tb) \
	  +period_ns=$(CORE_PERIOD_NS) > $(CHECK_DIR)/reset_rtl.log 2>&1 || { tail -5 $(CHECK_DIR)/reset_rtl.log; echo "reset-sim: FAIL (the RTL simulation stopped)"; exit 1; }
	$(SIMULATE_NETLIST) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(CHECK_NETLIST) tb/reset_check_tb.sv $(call simulation_top,reset_check_tb) \
	  +period_ns=$(CORE_PERIOD_NS) > $(CHECK_DIR)/reset_netlist.log 2>&1 || { tail -5 $(CHECK_DIR)/reset_netlist.log; echo "reset-sim: FAIL (the netlist simulation stopped)"; exit 1; }
	python3 scripts/reset_check.py --log rtl=$(CHECK_DIR)/reset_rtl.log --log netlist=$(CHECK_DIR)/reset_netlist.log \
	  --report $(CHECK_DIR)/reset.rpt

# Every mode at the slow and fast corners; each mode's constraints decide whether clock slew is limited.
# CLOCK_CHECK_STAGE=8_cts checks the clock tree stage's database on placement estimates instead, best with
# CHECK_DIR pointing elsewhere.
CLOCK_CHECK_STAGE ?= final
clock-check:
	@mkdir -p $(CHECK_DIR)
	@test -s $(FLOW_DIR)/$(CLOCK_CHECK_STAGE).odb || { echo "clock-check: FAIL (no $(FLOW_DIR)/$(CLOCK_CHECK_STAGE).odb)"; exit 1; }
	@test $(CLOCK_CHECK_STAGE) != final || test -s $(FLOW_DIR)/11_finish.spef || { echo "clock-check: FAIL (no finished parasitics)"; exit 1; }
	@status=0; for mode in func shift mbist; do \
	  rm -f $(CHECK_DIR)/clock_$$mode.rpt; \
	  CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc CHECK_REPORT=$(CHECK_DIR)/clock_$$mode.rpt CHECK_FLOW_DIR=$(FLOW_DIR) \
	    CHECK_STAGE=$(CLOCK_CHECK_STAGE) \
	    $(RUN_LAYOUT_SCRIPT) scripts/clock_check.tcl > $(CHECK_DIR)/clock_$$mode.log 2>&1 || status=1; \
	  test -s $(CHECK_DIR)/clock_$$mode.rpt || { tail -5 $(CHECK_DIR)/clock_$$mode.log; status=1; }; \
	  grep -h "^clock-check" $(CHECK_DIR)/clock_$$mode.rpt 2>/dev/null || echo "clock-check $$mode: FAIL (no report)"; \
	done; \
	cat $(CHECK_DIR)/clock_func.rpt $(CHECK_DIR)/clock_shift.rpt $(CHECK_DIR)/clock_mbist.rpt > $(CHECK_DIR)/clock_tree.rpt 2>/dev/null; \
	if [ $$status = 0 ]; then echo "clock-check: PASS"; else echo "clock-check: FAIL"; exit 1; fi

# SFD-to-timestamp latency of both receive ports, on the RTL, since the bench finds the stamp entry by its
# RTL name
sfd-latency:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/sfd_latency.log $(CHECK_DIR)/sfd_latency_simulation.log $(CHECK_DIR)/sfd_latency.rpt
	$(SIMULATE_RTL) tb/models/kit_cells.sv $(KIT_SRAM_MODELS) $(RTL_FILES) tb/sfd_latency_tb.sv $(call simulation_top,sfd_latency_tb) \
	  +period_ns=$(CORE_PERIOD_NS) > $(CHECK_DIR)/sfd_latency.log 2> $(CHECK_DIR)/sfd_latency_simulation.log \
	  || { tail -5 $(CHECK_DIR)/sfd_latency_simulation.log; echo "sfd-latency: FAIL (the RTL simulation stopped)"; exit 1; }
	python3 scripts/sfd_latency.py $(CHECK_DIR)/sfd_latency.log --report $(CHECK_DIR)/sfd_latency.rpt

# The kit's main and extra DRC rules on the band between the core and the pad cells, where the GDS alone
# carries the Activ and GatPoly fill. Sign-off runs the main rules on the whole die, and at this size
# leaves the extra ones out.
DRC_WINDOWS_DIR := build/drc_windows

drc-windows:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/drc_windows.rpt
	@test -s $(FLOW_DIR)/final.gds || { echo "drc-windows: FAIL (no $(FLOW_DIR)/final.gds)"; exit 1; }
	python3 scripts/drc_windows.py $(FLOW_DIR)/final.gds $(DRC_WINDOWS_DIR) $(CHECK_DIR)/drc_windows.rpt

# The whole memory test of the eleven macros through the TAP, once as built and once with one read-data bit of
# a macro held, which must fail that macro alone
MBIST_FAULT := +fault_macro=6 +fault_bit=13 +fault_value=1

.PHONY: mbist-sim
mbist-sim: check-netlist
	@mkdir -p $(CHECK_DIR)/mbist
	@rm -f $(CHECK_DIR)/mbist/clean.log $(CHECK_DIR)/mbist/planted.log $(CHECK_DIR)/mbist.rpt
	@for run in clean planted; do \
	  fault=""; if [ $$run = planted ]; then fault="$(MBIST_FAULT)"; fi; \
	  echo "simulating the $$run MBIST run"; \
	  start=$$(date +%s); \
	  $(SIMULATE_NETLIST) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(CHECK_NETLIST) tb/mbist_netlist_tb.sv \
	    $(call simulation_top,mbist_netlist_tb) +group=4 +period_ns=$(CORE_PERIOD_NS) $$fault > $(CHECK_DIR)/mbist/$$run.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/mbist/$$run.log; echo "mbist-sim: FAIL (the $$run simulation stopped)"; exit 1; }; \
	  echo "wall $$(( $$(date +%s) - start )) s" >> $(CHECK_DIR)/mbist/$$run.log; \
	done
	python3 scripts/mbist_check.py --clean $(CHECK_DIR)/mbist/clean.log --planted $(CHECK_DIR)/mbist/planted.log \
	  --netlist $(CHECK_NETLIST) --period $(CORE_PERIOD_NS) --report $(CHECK_DIR)/mbist.rpt

# Static IR drop of the finished layout with each MBIST group running, from netlist simulations of a window
# of each group's March test
IR_DIR := build/ir
IR_GROUPS := 0 1 2 3

ir-mbist: check-netlist
	@mkdir -p $(IR_DIR)
	@for group in $(IR_GROUPS); do \
	  rm -f $(IR_DIR)/group$$group.vcd; \
	  echo "simulating MBIST group $$group"; \
	  $(SIMULATE_NETLIST) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(CHECK_NETLIST) tb/mbist_power_tb.sv \
	    $(call simulation_top,mbist_power_tb) +group=$$group +period_ns=$(CORE_PERIOD_NS) +vcd=$(IR_DIR)/group$$group.vcd > $(IR_DIR)/group$$group.log 2>&1 \
	    || { tail -5 $(IR_DIR)/group$$group.log; echo "ir-mbist: FAIL (the simulation of group $$group stopped)"; exit 1; }; \
	done
	@rm -f $(CHECK_DIR)/ir_mbist.rpt
	@IR_ACTIVITY="$(foreach group,$(IR_GROUPS),group$(group)=$(IR_DIR)/group$(group).vcd)" IR_WORK=$(IR_DIR) \
	  IR_REPORT=$(CHECK_DIR)/ir_mbist.rpt CHECK_FLOW_DIR=$(FLOW_DIR) $(RUN_LAYOUT_SCRIPT) scripts/ir_mbist.tcl > $(IR_DIR)/ir_mbist.log 2>&1; \
	  status=$$?; \
	  if [ -s $(CHECK_DIR)/ir_mbist.rpt ]; then sed -n '/^activity/,/^$$/p;/ drops \| annotates \|^ir-mbist/p' $(CHECK_DIR)/ir_mbist.rpt; \
	  else tail -5 $(IR_DIR)/ir_mbist.log; echo "ir-mbist: FAIL (no report)"; fi; \
	  exit $$status

# The flow's timing of every output port against sign-off's, within 2% of the port's clock period in every
# mode at the slow and fast corners; it reads sign-off's reports, so it runs after sign-off. Sign-off's
# extraction does not see the metal fill, so the flow's side is its extraction of the finished design before
# fill, which holds the pad nets' model to sign-off's alone.
SIGNOFF_DIR ?= build/signoff/awaji_chip_125

.PHONY: port-check
port-check:
	@mkdir -p $(CHECK_DIR)/ports
	@status=0; for mode in func shift mbist; do rm -f $(CHECK_DIR)/ports_$$mode.tsv; \
	  PORTS_MODE=$$mode PORTS_SDC=constraints/$$mode.sdc PORTS_LAYOUT=$(FINAL_DB) PORTS_SPEF=$(FLOW_DIR)/11_unfilled.spef \
	    PORTS_WORK=$(CHECK_DIR)/ports PORTS_REPORT=$(CHECK_DIR)/ports_$$mode.tsv \
	    $(RUN_LAYOUT_SCRIPT) scripts/compare_ports.tcl > $(CHECK_DIR)/ports_$$mode.log 2>&1 || \
	    { tail -5 $(CHECK_DIR)/ports_$$mode.log; status=1; }; \
	done; test $$status = 0 || { echo "port-check: FAIL (the flow's port timing did not run)"; exit 1; }
	python3 scripts/compare_ports.py --signoff $(SIGNOFF_DIR) --layout $(FLOW_DIR)/final.def \
	  --report $(CHECK_DIR)/ports.rpt $(CHECK_DIR)/ports_func.tsv $(CHECK_DIR)/ports_shift.tsv $(CHECK_DIR)/ports_mbist.tsv

# The project's checks on bad inputs that the recipes in tests/cases build from the real ones, where every
# check must fail with the message that its recipe names. selftest-early needs only the placed design, and
# selftest runs every case after make checks. Nothing is written into FLOW_DIR or CHECK_DIR.
SELFTEST = python3 scripts/selftest.py --flow-dir $(FLOW_DIR) --check-dir $(CHECK_DIR) --out build/selftest \
  --floorplan-lefs "$(FLOORPLAN_LEFS)" --finish-lefs "$(FINISH_LEFS)" --netlist $(CHECK_NETLIST) \
  --liberty "$(CHECK_LIBERTY)" --layout-script "$(RUN_LAYOUT_SCRIPT)"

.PHONY: selftest selftest-early
selftest-early:
	$(SELFTEST) floorplan-check

selftest:
	$(SELFTEST)

# Views of the signed-off layout for chip integration (make handoff), each read back once it is written, and
# the pad list in doc/pad_list.rst (make pad-list). The parasitics are sign-off's own, from SIGNOFF_DIR, which
# must be sign-off's folder for this layout. FLOW_DIR, SIGNOFF_DIR and HANDOFF_DIR may point elsewhere, and
# nothing is written into FLOW_DIR or SIGNOFF_DIR.
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ENV = HANDOFF_DB=$(FLOW_DIR)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=4
PAD_LIST = python3 scripts/handoff/pad_list.py $(FLOW_DIR)/final.def flow/settings.tcl $(PLATFORM_LEF)/sg13g2_io.lef \
  $(PLATFORM_LEF)/bondpad_70x70.lef

# A layout script with its own log, whose end is shown on failure. The arguments are the script, the log's
# name and any further environment.
handoff_step = $(3) $(HANDOFF_ENV) $(RUN_LAYOUT_SCRIPT) scripts/handoff/$(1).tcl > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/logs/$(2).log; echo "handoff: FAIL ($(2))"; exit 1; }

.PHONY: handoff pad-list
handoff:
	@for file in final.odb final.def final.gds; do \
	  test -s $(FLOW_DIR)/$$file || { echo "handoff: FAIL (no $(FLOW_DIR)/$$file)"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/checks $(HANDOFF_DIR)/work
	@rm -f $(HANDOFF_DIR)/awaji_chip* $(HANDOFF_DIR)/pad_list.csv $(HANDOFF_DIR)/checks/* $(HANDOFF_DIR)/work/*
	@echo "parasitics"; python3 scripts/handoff/parasitics.py $(SIGNOFF_DIR) $(FLOW_DIR)/final.def $(HANDOFF_DIR)
	@python3 scripts/handoff/fill_note.py $(FLOW_DIR)/fill_summary.rpt $(HANDOFF_DIR)/awaji_chip_fill_setup.txt
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/awaji_chip.gds
	@echo "netlists"; $(call handoff_step,netlists,netlists)
	@for mode in $(HANDOFF_MODES); do \
	  echo "constraints $$mode"; $(call handoff_step,constraints,constraints_$$mode,HANDOFF_MODE=$$mode); \
	done
	@echo "abstract"; $(call handoff_step,abstract,abstract)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "timing model $$corner"; $(call handoff_step,timing_model,model_$$corner,HANDOFF_CORNER=$$corner); \
	done
	$(PAD_LIST) --csv $(HANDOFF_DIR)/pad_list.csv --rst $(HANDOFF_DIR)/work/pad_list.rst
	@cmp -s $(HANDOFF_DIR)/work/pad_list.rst doc/pad_list.rst || echo "doc/pad_list.rst differs from this layout: run make pad-list"
	@echo "reading back"; $(call handoff_step,check_abstract,check_abstract)
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_step,check_constraints,check_constraints_$$mode,HANDOFF_MODE=$$mode); \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_step,check_model,check_model_$$corner,HANDOFF_CORNER=$$corner); \
	done
	python3 scripts/handoff/check_views.py $(HANDOFF_DIR) $(FLOW_DIR)/final.def $(SIGNOFF_DIR)

pad-list:
	@test -s $(FLOW_DIR)/final.def || { echo "pad-list: FAIL (no $(FLOW_DIR)/final.def)"; exit 1; }
	$(PAD_LIST) --rst doc/pad_list.rst

# The kit's antenna deck made strict, on the finished GDS: a gate's ratio counts against the limit even where
# the kit's deck clears the net for a diode or for a driver that only a higher metal joins. The deck is the
# kit's with three edits, written into ANTENNA_DIR; the run takes about half an hour on one core, and any
# marker fails it.
ANTENNA_DIR ?= build/antenna
KIT_ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-strict
antenna-strict:
	@test -s $(FLOW_DIR)/final.gds || { echo "antenna-strict: FAIL (no $(FLOW_DIR)/final.gds)"; exit 1; }
	@mkdir -p $(ANTENNA_DIR)
	@rm -f $(ANTENNA_DIR)/antenna.lyrdb
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_ANTENNA_DECKS)'|" $(KIT_ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(FLOW_DIR)/final.gds) -rd topcell=awaji_chip \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/antenna.log; echo "antenna-strict: FAIL (the deck stopped)"; exit 1; }
	python3 scripts/antenna_markers.py $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/strict.drc

# Releases 1.0 and 1.1, each rebuilt from the commit that its file in eco/ names, into build/release-N/src,
# whose own make writes the layout into its own build folder there. Later stages take the results from those
# folders.
RELEASE_1_0_COMMIT_FILE := eco/release-1.0.commit
RELEASE_1_0_DIR := build/release-1.0
RELEASE_1_0_SRC := $(RELEASE_1_0_DIR)/src
RELEASE_1_0_FLOW := $(RELEASE_1_0_SRC)/build/flow
RELEASE_1_0_SYNTH := $(RELEASE_1_0_SRC)/build/synth
RELEASE_1_1_COMMIT_FILE := eco/release-1.1.commit
RELEASE_1_1_DIR := build/release-1.1
RELEASE_1_1_SRC := $(RELEASE_1_1_DIR)/src
RELEASE_2_0_COMMIT_FILE := eco/release-2.0.commit
RELEASE_2_0_DIR := build/release-2.0
RELEASE_2_0_SRC := $(RELEASE_2_0_DIR)/src

# A release's make must see none of the variables of this make, whether set here, on the command line or
# in MAKEFLAGS, since any of them could change its settings. It keeps the rest of the environment, and the
# kit and flow locations are passed on as they are here. CORE_GRADE is dropped even when it comes from the
# environment, as it does when a script run by this make calls make again. MAKE is expanded through this
# variable, so that make -n only prints the command.
RELEASE_MAKE = env $(foreach name,$(filter-out SHELL,$(.VARIABLES)),$(if $(findstring $(origin $(name)),file override command line),-u $(name))) \
  -u CORE_GRADE -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u MAKEFILES -u GNUMAKEFLAGS \
  PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" PYTHON_EXE="$(PYTHON_EXE)" $(MAKE) -C

# The tree of release $(1) is extracted again only when it is missing or its stamp names another commit, so a
# finished layout is kept and the release's own content stamps leave nothing to redo.
define extract_release
commit=$$(cat $(2)); \
  echo "$$commit" | grep -qxE '[0-9a-f]{40}' || { echo "release-$(1): $(2) holds no full commit hash"; exit 1; }; \
  git cat-file -e "$$commit^{commit}" 2> /dev/null || \
    { echo "release-$(1): commit $$commit is not in this clone (shallow?); clone the repository in full"; exit 1; }; \
  if [ -d $(3)/src ] && [ "$$(cat $(3)/src.commit 2> /dev/null)" = "$$commit" ]; then \
    echo "release-$(1): $(3)/src is commit $$commit"; \
  else \
    echo "release-$(1): extracting commit $$commit into $(3)/src"; \
    rm -rf $(3)/src $(3)/src.new $(3)/src.commit $(3)/src.tar; \
    mkdir -p $(3)/src.new; \
    git archive -o $(3)/src.tar "$$commit" && tar -xf $(3)/src.tar -C $(3)/src.new \
      || { echo "release-$(1): extracting $$commit failed"; exit 1; }; \
    rm $(3)/src.tar; \
    mv $(3)/src.new $(3)/src; \
    echo "$$commit" > $(3)/src.commit; \
  fi
endef

.PHONY: release-1.0 release-1.1 release-2.0
release-1.0:
	@$(call extract_release,1.0,$(RELEASE_1_0_COMMIT_FILE),$(RELEASE_1_0_DIR))
	@echo "release-1.0: make gds in $(RELEASE_1_0_SRC)"
	@$(RELEASE_MAKE) $(RELEASE_1_0_SRC) gds

# Release 2.0, the 125 MHz grade before clock gating, is its commit's make gds
release-2.0:
	@$(call extract_release,2.0,$(RELEASE_2_0_COMMIT_FILE),$(RELEASE_2_0_DIR))
	@echo "release-2.0: make gds in $(RELEASE_2_0_SRC)"
	@$(RELEASE_MAKE) $(RELEASE_2_0_SRC) gds

# Release 1.1 is the fix of review row P17 in metal on release 1.0's layout: its tree holds release 1.0's
# sources, the fix as patches in eco/ and the script that draws it. Its make release-1.1 rebuilds release 1.0
# into its own build/release-1.0, which is linked to the folder above, so that 1.0 is built once. That make
# looks up the 1.0 commit with git, so it is given this clone's repository. build/eco is linked to the 1.1
# tree's results, which the checks and the sign-off configuration of release 1.1 read.
release-1.1: release-1.0
	@$(call extract_release,1.1,$(RELEASE_1_1_COMMIT_FILE),$(RELEASE_1_1_DIR))
	@mkdir -p $(RELEASE_1_1_SRC)/build
	@ln -sfn ../../../release-1.0 $(RELEASE_1_1_SRC)/build/release-1.0
	@echo "release-1.1: make release-1.1 in $(RELEASE_1_1_SRC)"
	@GIT_DIR="$$(git rev-parse --absolute-git-dir)" $(RELEASE_MAKE) $(RELEASE_1_1_SRC) release-1.1
	@if [ -e build/eco ] && [ ! -L build/eco ]; then rm -rf build/eco; fi
	@ln -sfn release-1.1/src/build/eco build/eco
