# SIGN-OFF SCRIPTS
# Checks that the sign-off command does not make. The simulator and the list of kit models come from
# tools/checks.mk, the layout session from tools/flow.mk.
-include tools/checks.mk
ifndef PNR_CMD
-include tools/flow.mk
endif

PYTHON   ?= python3
OPENROAD ?= openroad

CHECKS_DIR     ?= build/checks
CHECKS_RESULTS ?= build/flow/layout/results/ihp-sg13g2/alfonsino/base
CHECKS_LOGS    ?= build/flow/layout/logs/ihp-sg13g2/alfonsino/base
SIGNOFF_OUT    ?= build/signoff/alfonsino

# The final netlist by default. CHECKS_STAGE=3_place runs the netlist checks on the placed design.
CHECKS_STAGE   ?= 6_final
CHECKS_DB       = $(CHECKS_RESULTS)/$(CHECKS_STAGE).odb
CHECKS_NETLIST  = $(CHECKS_DIR)/netlist/$(CHECKS_STAGE).v
CHECKS_RTL      = $(sort $(wildcard rtl/*.sv))
CHECKS_BENCH    = $(sort $(wildcard tb/*.sv))

PLATFORM_DIR_CHECKS = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CHECKS_TECH_LEF     = $(PLATFORM_DIR_CHECKS)/lef/sg13g2_tech.lef
CHECKS_LEFS = $(CHECKS_TECH_LEF) $(PLATFORM_DIR_CHECKS)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR_CHECKS)/lef/sg13g2_io.lef $(PLATFORM_DIR_CHECKS)/lef/bondpad_70x70.lef \
	$(SRAM_LEF_DIR)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CHECKS_SLOW_LIBS = $(PLATFORM_DIR_CHECKS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: checks scan-shift mbist-netlist xprop current-density power-report start-utilization clock-report throughput top-layer test-checks

checks: scan-shift mbist-netlist xprop current-density start-utilization clock-report throughput top-layer

# NETLIST
$(CHECKS_NETLIST): $(CHECKS_DB)
	mkdir -p $(dir $@)
	env FLOW_DB=$(CHECKS_DB) FLOW_NETLIST=$(abspath $@) $(PNR_CMD) flow/write_netlist.tcl > $@.log 2>&1 \
		&& test -s $@ || (tail -5 $@.log; rm -f $@; exit 1)

# SCAN SHIFT
# The stitcher's chain lines are in the global placement log.
scan-shift: $(CHECKS_NETLIST)
	$(PYTHON) signoff/scan_shift.py --netlist $(CHECKS_NETLIST) --cells $(CELL_MODELS) \
		--bench signoff/scan_shift_tb.sv --simulator "$(SIMULATE)" --work $(CHECKS_DIR)/scan_shift \
		--clock core_clk:0-6 --clock byte_clk:7 --report $(CHECKS_LOGS)/3_3_place_gp.log

# MBIST
# Every cell's flops and latches start at random values, as in the sign-off command's own netlist runs,
# because unknown values after reset are the subject of xprop.
mbist-netlist: $(CHECKS_NETLIST)
	$(PYTHON) signoff/mbist_netlist.py --design $(CHECKS_NETLIST) --bench $(CHECKS_BENCH) \
		--simulator "$(SIMULATE) --random-start 1" --work $(CHECKS_DIR)/mbist_netlist

# UNKNOWN VALUES
xprop: $(CHECKS_NETLIST)
	$(PYTHON) signoff/xprop.py --rtl $(CHECKS_RTL) --netlist $(CHECKS_NETLIST) --bench signoff/xprop_tb.sv \
		--simulator "$(SIMULATE)" --work $(CHECKS_DIR)/xprop

# CURRENT DENSITY
# CURRENT_RATIO is the burst's power over the workload's, where the burst draws more. The log keeps the
# worst wire or via of each layer for the power report.
CURRENT_RATIO ?= 1.0
CURRENT_DEF   ?= $(CHECKS_RESULTS)/6_final.def
CURRENT_LOG    = $(CHECKS_DIR)/current_density/current_density.log
current-density:
	mkdir -p $(dir $(CURRENT_LOG))
	set -o pipefail; \
	$(PYTHON) signoff/current_density.py --lef $(CHECKS_TECH_LEF) --cell-lef $(CHECKS_LEFS) --def $(CURRENT_DEF) \
		--ratio $(CURRENT_RATIO) --net VDD=$(SIGNOFF_OUT)/ir/VDD.current.csv --net VSS=$(SIGNOFF_OUT)/ir/VSS.current.csv \
		| tee $(CURRENT_LOG)

# POWER REPORT
# Power by kind, static drop per rail with its maps, and the current-density check's worst figure per
# layer, all from a whole sign-off run. Run current-density on the same run first.
POWER_DIR ?= build/power
power-report:
	$(PYTHON) signoff/power_report.py --signoff $(SIGNOFF_OUT) --current-density $(CURRENT_LOG) \
		--limits signoff/alfonsino.limits.toml --lef $(CHECKS_LEFS) --out $(POWER_DIR)

# STARTING UTILIZATION
# As the outline's derivation defines it: the synthesized netlist with its flops as scan twins, and the
# macros, over the floorplan's core. The outline was fixed at RTL freeze at 53.0%, and repairs made after
# the freeze are placed on it, so the check allows them one point above that.
START_NETLIST ?= build/flow/synth/alfonsino.v
START_DEF     ?= build/flow/layout/results/ihp-sg13g2/alfonsino/base/2_floorplan.def
start-utilization:
	$(PYTHON) signoff/start_utilization.py --netlist $(START_NETLIST) --def $(START_DEF) --lef $(CHECKS_LEFS) --target 54

# CLOCKS
# Insertion and skew per clock on a layout with its tree; with CLOCK_SPEF empty, wires are estimated
# from the placement. The floorplan's own utilization is printed too, with the tie cells that the flow
# adds and without the buffers that it removes, for comparison; no limit is set on it. The GRAM has nine
# banks, and a layout on which another count is found by their master fails, so that none goes unreported.
CLOCK_DEF   ?= $(CHECKS_RESULTS)/6_final.def
CLOCK_SPEF  ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
clock-report:
	mkdir -p $(CHECKS_DIR)/clock_report
	status=0; \
	env CHECK_LEFS="$(CHECKS_LEFS)" CHECK_DEF=$(START_DEF) \
		$(OPENROAD) -no_init -threads 2 -exit signoff/clock_report.tcl \
		> $(CHECKS_DIR)/clock_report/start.log 2>&1 || status=1; \
	grep '^utilization\|^clock\|^error' $(CHECKS_DIR)/clock_report/start.log; \
	env CHECK_LEFS="$(CHECKS_LEFS)" CHECK_DEF=$(CLOCK_DEF) CHECK_LIBS="$(CHECKS_SLOW_LIBS)" \
		CHECK_SDC=constraints/alfonsino.sdc CHECK_SPEF=$(CLOCK_SPEF) CHECK_RC=$(PLATFORM_DIR_CHECKS)/setRC.tcl \
		CHECK_CLOCKS="core_clk byte_clk jtag_tck" CHECK_GRAM_BANKS=9 \
		$(OPENROAD) -no_init -threads 2 -exit signoff/clock_report.tcl \
		> $(CHECKS_DIR)/clock_report/clocks.log 2>&1 || status=1; \
	grep '^utilization\|^clock\|^gram\|^  \|^parasitics\|^error' $(CHECKS_DIR)/clock_report/clocks.log; \
	exit $$status

# THROUGHPUT
# The testbench's workload, burst and cycles runs print the figure. The bench runs first, so that the
# figure comes from the RTL as it stands, and a failing run still leaves its log for the check to judge.
BENCH_LOGS ?= build/bench/workload.log build/bench/burst.log build/bench/cycles.log build/bench/cycles_late.log
throughput:
	rm -f $(BENCH_LOGS)
	-$(MAKE) --no-print-directory sim
	$(PYTHON) signoff/throughput.py --limit 760 $(BENCH_LOGS)

# TOP ROUTING LAYER
# Signal wire and vias up to Metal5 only, read from the routed DEF. It stands in for the sign-off routing
# check's top_layer item, which counts the chip ports' bond-pad pins on TopMetal2 as nets.
TOP_LAYER_DEF ?= $(CHECKS_RESULTS)/6_final.def
top-layer:
	$(PYTHON) signoff/top_layer.py --lef $(CHECKS_TECH_LEF) --def $(TOP_LAYER_DEF) --top Metal5

# TESTS OF THE SCRIPTS
# Each script must fail on its bad inputs, and pass on the good ones.
test-checks:
	env SIMULATE="$(SIMULATE)" OPENROAD="$(OPENROAD)" CHECKS_TECH_LEF=$(CHECKS_TECH_LEF) \
		CHECKS_LEFS="$(CHECKS_LEFS)" CHECKS_WORK=$(abspath $(CHECKS_DIR))/tests \
		$(PYTHON) -m pytest -q tests/checks
