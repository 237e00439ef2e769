# TOOLS
GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck
OPENROAD_GUI ?= openroad

SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_DIR

comma := ,
space := $(subst ,, )

SYNTH_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
# The script reads its inputs from the environment, so the same command serves every caller.
SYNTH_CMD = env DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	NUM_CORES=$(FLOW_THREADS) RTL_FILES="$(abspath $(FLOW_RTL))" SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) SYNTH_STAGES=$(abspath $(SYNTH_STAGES)) \
	SYNTH_REPORTS=$(abspath $(SYNTH_DIR)) \
	$(GATESYN) --run-record $(abspath $(SYNTH_DIR))/run_record.json tools/synth.tcl

# LAYOUT
# The stock flow runs on the place-and-route tool, and the synthesized netlist stands in for its own
# synthesis step.
ORFS_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT_DIR)) \
	OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	FLOW_GEN_DIR=$(abspath $(GEN_DIR)) FLOW_SDC_FILE=$(abspath $(FLOW_SDC))

# Batch sessions for the flow's own checks and reports, on the tool's database.
PNR_CMD = $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit

# Pictures come from the open tool, which reads the DEF.
PICTURE_CMD = env QT_QPA_PLATFORM=offscreen $(OPENROAD_GUI) -no_init -gui -exit

# EQUIVALENCE
# Two proofs, whose chain covers the layout against the RTL. The first takes the RTL to the synthesized
# netlist along synthesis's own stages, from the resets; registers that no reset sets may take any value
# that the golden's can after it. The second pairs the registers of that netlist
# one to one with those of the placed netlist, through the scan swap, stitching and repair.
# The checker refuses links and inputs in its working folder, so it runs in the real folder with its
# inputs one below. Scan outputs leave both sides and scan_en is held low behind its pad, so the scan
# flops act as plain flops. With three clocks the glitch and crossing rules are off, and crossings stay
# unchecked.
EQUIV_LIBS = $(realpath $(SYNTH_LIBS))

define EQUIV_JOB_COMMON
	"verilog_design1_top: '$(DESIGN_NAME)'" \
	"verilog_design2_top: '$(DESIGN_NAME)'" \
	"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]" \
	"clock: [core_clk, byte_clk, jtag_tck]" \
	"control_rule: off" \
	"budget_wall_s: $(EQUIV_BUDGET)" \
	"threads: $(FLOW_THREADS)"
endef

define EQUIV_RECIPE
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
env FLOW_DB=$(EQUIV_DB) FLOW_NETLIST=$(abspath $(EQUIV_DIR))/in/layout.v $(PNR_CMD) flow/write_netlist.tcl
python3 flow/remove_ports.py --port scan_out --tie u_pad_scan_out_/c2p --hold u_pad_scan_en/p2c $(EQUIV_DIR)/in/layout.v $(EQUIV_DIR)/in/net.v
python3 flow/remove_ports.py --port scan_out --tie u_pad_scan_out_/c2p $(SYNTH_NETLIST) $(EQUIV_DIR)/in/syn.v
$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --ignore-assertions \
	--remove-port scan_out --findings $(abspath $(EQUIV_DIR))/in/ref.findings \
	-o $(abspath $(EQUIV_DIR))/in/ref.v $(abspath $(FLOW_RTL)) > $(EQUIV_DIR)/ref.log 2>&1
cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/syn.v', 'in/ref.v.boxes']" \
	$(EQUIV_JOB_COMMON) \
	"mode: reset" \
	"reset: {rst_n: 0, jtag_trst_n: 0}" \
	"reset_cycles: 4" \
	"unset_registers: chosen_after_reset" \
	"golden_x: free" \
	"coarse_cells: true" \
	"hints: ['in/stages']" \
	"report_json: rtl.json" \
	"log_file: rtl.log" > $(EQUIV_DIR)/rtl.yaml
printf '%s\n' \
	"input_paths: ['in/syn.v', 'in/net.v']" \
	$(EQUIV_JOB_COMMON) \
	"registers: paired" \
	"constants: {scan_en: 0}" \
	"report_json: layout.json" \
	"log_file: layout.log" > $(EQUIV_DIR)/layout.yaml
cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config layout.yaml && $(EQCHECK) --config rtl.yaml
endef

# Sessions of the hand-off views. They run one after another, each on a few threads.
VIEWS_THREADS ?= 3
VIEWS_PNR_CMD = $(LAYPNR) -no_init -threads $(VIEWS_THREADS) -exit
