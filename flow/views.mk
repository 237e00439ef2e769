# HAND-OFF VIEWS
# Every view comes from the final layout and the sign-off constraints, and is read back once by the tool
# that its user reads it with. A step that fails stops the target.
VIEWS_DIR     = build/views
VIEWS_REPORTS = $(VIEWS_DIR)/reports
VIEWS_DEF     = $(FINAL_DEF)
VIEWS_DB      = $(VIEWS_DEF:.def=.odb)
VIEWS_GDS     = $(FINAL_GDS)
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES   = func shift bist
VIEWS_LEFS    = $(CHECKS_LEFS)

PINOUT_DOC  = doc/pinout.rst
PINOUT_ARGS = --def $(VIEWS_DEF) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	--liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	--sdc $(FLOW_SDC) --rst $(PINOUT_DOC)

VIEWS_ENV = env FLOW_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) DESIGN_NAME=$(DESIGN_NAME) \
	VIEWS_LEFS="$(VIEWS_LEFS)"

# One logged step: the log's tail is shown when it fails.
define VIEWS_STEP
$(2) > $(VIEWS_REPORTS)/$(1).log 2>&1 || { tail -15 $(VIEWS_REPORTS)/$(1).log; echo "views: $(1) failed"; exit 1; }
endef

.PHONY: views pinout-doc pinout-check

views: $(VIEWS_DEF) $(VIEWS_GDS)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_REPORTS)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN_NAME).gds

# pinout, held to the committed table
	$(PYTHON) flow/pinout.py $(PINOUT_ARGS) --csv $(VIEWS_DIR)/$(DESIGN_NAME)_pinout.csv --check

# netlists and abstract
	$(call VIEWS_STEP,layout,$(VIEWS_ENV) $(VIEWS_PNR_CMD) flow/views_layout.tcl)

# parasitics and timing models, one corner a session
	for corner in $(VIEWS_CORNERS); do \
		$(call VIEWS_STEP,corner_$$corner,$(VIEWS_ENV) VIEWS_CORNER=$$corner FLOW_SDC=$(abspath $(FLOW_SDC)) \
			$(VIEWS_PNR_CMD) flow/views_corner.tcl); \
		grep '^views' $(VIEWS_REPORTS)/corner_$$corner.log; \
	done

# constraints of each mode, written and read back to the same slacks, port by port
	for mode in $(VIEWS_MODES); do \
		sdc=$(abspath $(VIEWS_DIR))/$(DESIGN_NAME)_$$mode.sdc; \
		slacks=$(abspath $(VIEWS_REPORTS))/sdc_$$mode; \
		$(call VIEWS_STEP,sdc_$$mode,$(VIEWS_ENV) VIEWS_CORNER=slow_1p08V_125C FLOW_MODE=$$mode \
			FLOW_SDC=$(abspath $(FLOW_SDC)) VIEWS_SDC=$$sdc VIEWS_SLACKS=$$slacks.txt $(VIEWS_PNR_CMD) flow/views_mode.tcl); \
		$(call VIEWS_STEP,sdc_$${mode}_read,$(VIEWS_ENV) VIEWS_CORNER=slow_1p08V_125C FLOW_MODE=$$mode \
			FLOW_SDC=$$sdc VIEWS_SLACKS=$${slacks}_read.txt $(VIEWS_PNR_CMD) flow/views_mode.tcl); \
		written=$$(grep '^views sdc' $(VIEWS_REPORTS)/sdc_$$mode.log); \
		read=$$(grep '^views sdc' $(VIEWS_REPORTS)/sdc_$${mode}_read.log); \
		echo "$$read"; \
		[ -n "$$written" ] && [ "$$written" = "$$read" ] && cmp $$slacks.txt $${slacks}_read.txt \
			|| { echo "views: the $$mode constraints read back differently"; exit 1; }; \
	done

# abstract and netlist with supplies in the layout tool
	die=$$(grep -m1 '^DIEAREA' $(VIEWS_DEF) | awk '{print ($$7 - $$3) / 1000.0, ($$8 - $$4) / 1000.0}'); \
	$(call VIEWS_STEP,readback,$(VIEWS_ENV) VIEWS_DIE_WIDTH=$${die% *} VIEWS_DIE_HEIGHT=$${die#* } \
		$(VIEWS_PNR_CMD) flow/views_readback.tcl)
	grep '^views' $(VIEWS_REPORTS)/readback.log

# flat timing of the netlist and SPEF against the timing models
	for corner in $(VIEWS_CORNERS); do \
		$(call VIEWS_STEP,flat_$$corner,$(VIEWS_ENV) VIEWS_CORNER=$$corner $(VIEWS_PNR_CMD) flow/views_flat.tcl); \
		grep '^views' $(VIEWS_REPORTS)/flat_$$corner.log; \
		$(call VIEWS_STEP,model_$$corner,$(VIEWS_ENV) VIEWS_CORNER=$$corner $(VIEWS_PNR_CMD) flow/views_model.tcl); \
	done
	$(PYTHON) flow/views_compare.py --reports $(VIEWS_REPORTS) --corners $(VIEWS_CORNERS) \
		--out $(VIEWS_REPORTS)/model_vs_flat.rpt

# scan chains and the GDS
	$(PYTHON) flow/scan_chains.py --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --cells $(CELL_MODELS) \
		--csv $(VIEWS_DIR)/$(DESIGN_NAME)_scan_chains.csv
	die=$$(grep -m1 '^DIEAREA' $(VIEWS_DEF) | awk '{print ($$7 - $$3) / 1000.0, ($$8 - $$4) / 1000.0}'); \
	$(KLAYOUT) -zz -r flow/views_gds.py -rd gds=$(VIEWS_DIR)/$(DESIGN_NAME).gds -rd top=$(DESIGN_NAME) \
		-rd pinout=$(VIEWS_DIR)/$(DESIGN_NAME)_pinout.csv -rd width=$${die% *} -rd height=$${die#* }
	ls -l $(VIEWS_DIR)

# The pinout document is generated from the final layout, and the check fails when they differ.
pinout-doc: $(VIEWS_DEF)
	$(PYTHON) flow/pinout.py $(PINOUT_ARGS)

pinout-check: $(VIEWS_DEF)
	$(PYTHON) flow/pinout.py $(PINOUT_ARGS) --check
