# PINOUT
# The pinout note is generated from the final layout, and the check fails when they differ.
VIEWS_DEF = $(FINAL_DEF)

PINOUT_DOC  = doc/pinout.rst
PINOUT_ARGS = --def $(VIEWS_DEF) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	--liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	--sdc $(FLOW_SDC) --rst $(PINOUT_DOC)

.PHONY: pinout-doc pinout-check

pinout-doc: $(VIEWS_DEF)
	$(PYTHON) flow/pinout.py $(PINOUT_ARGS)

pinout-check: $(VIEWS_DEF)
	$(PYTHON) flow/pinout.py $(PINOUT_ARGS) --check
