# BACK END
include tools/backend.mk

BACKEND_DIR        = build/backend
BACKEND_LAYOUT_DIR = $(BACKEND_DIR)/layout
BACKEND_RESULTS    = $(BACKEND_LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN_NAME)/base
BACKEND_LOGS       = $(BACKEND_LAYOUT_DIR)/logs/ihp-sg13g2/$(DESIGN_NAME)/base
BACKEND_REPORTS    = $(BACKEND_DIR)/reports

.PHONY: backend-placed cts grt route eco final routed-picture pictures

# Timing of one stage in every mode, one corner a session: setup at the slow corner, hold at both.
define STAGE_TIMING
mkdir -p $(BACKEND_REPORTS)/$(1)
for corner in slow fast; do for mode in func shift bist; do \
	env FLOW_DB=$(2) FLOW_SDC=$(FLOW_SDC) FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_PARASITICS=$(3) \
		FLOW_REPORTS=$(abspath $(BACKEND_REPORTS)/$(1)) $(PNR_CMD) flow/report_stage.tcl \
		> $(BACKEND_REPORTS)/$(1)/timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	grep '^timing' $(BACKEND_REPORTS)/$(1)/timing_$${mode}_$$corner.log || exit 1; \
done; done | tee $(BACKEND_REPORTS)/$(1)/timing_summary.log
endef

define WRITE_DEF
env FLOW_DB=$(1) FLOW_DEF=$(2) $(PNR_CMD) flow/write_def.tcl
endef

# CLOCK TREE
# The back end starts from a copy of the placed design, which it takes again whenever the placement
# is rebuilt, so a clean checkout builds through to GDS with one make call.
$(BACKEND_RESULTS)/3_place.odb: $(RESULTS)/3_place.odb
	mkdir -p $(BACKEND_RESULTS)
	cp -p $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(BACKEND_RESULTS)/

# Each stage takes its own scripts through a content stamp (flow.mk), never by their dates.
STAMP_INPUTS_cts   = flow/cts_repair.tcl flow/backend_config.mk
STAMP_INPUTS_grt   = flow/route_prepare.tcl flow/fastroute.tcl
STAMP_INPUTS_route = tools/route_finish.tcl
STAMP_INPUTS_eco   = flow/eco.tcl $(FLOW_SDC)
STAMP_INPUTS_fill  = flow/fill.drc flow/fill_activ.py flow/fill_region.py flow/fill_merge.py flow/fill_density.py

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb $(STAMP_DIR)/cts.sha
	$(BACKEND_ORFS_CMD) do-cts
	$(call WRITE_DEF,$@,$(BACKEND_RESULTS)/4_cts.def)

cts: $(BACKEND_RESULTS)/4_cts.odb
	$(call STAGE_TIMING,4_cts,$<,placement)

# GLOBAL ROUTE
$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb $(STAMP_DIR)/grt.sha
	$(BACKEND_ORFS_CMD) do-5_1_grt
	$(call WRITE_DEF,$@,$(BACKEND_RESULTS)/5_1_grt.def)

grt: $(BACKEND_RESULTS)/5_1_grt.odb
	grep -A9 'Final congestion report' $(BACKEND_LOGS)/5_1_grt.log | tail -9
	$(call STAGE_TIMING,5_1_grt,$<,placement)

# DETAILED ROUTE
$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb $(STAMP_DIR)/route.sha
	$(BACKEND_ORFS_CMD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call WRITE_DEF,$@,$(BACKEND_RESULTS)/5_route.def)

route: $(BACKEND_RESULTS)/5_route.odb
	grep -E 'violations|antenna' $(BACKEND_LOGS)/5_2_route.log | tail -6
	$(call STAGE_TIMING,5_route,$<,extract)

# ECO
# A round of repair on the routed design, in a flow variant of its own. Only the nets whose pins change
# are routed again, and with nothing to repair the design passes through unchanged.
ECO_RESULTS = $(BACKEND_LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN_NAME)/eco

$(ECO_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_route.odb $(STAMP_DIR)/eco.sha
	$(BACKEND_ORFS_CMD) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
		ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_CONSTRAINTS=$(abspath $(FLOW_SDC))

eco: $(ECO_RESULTS)/5_route.odb
	$(call STAGE_TIMING,5_4_eco,$<,extract)

# FINAL
# The final report writes the DEF and netlist. The GDS takes the kit's seal ring at the die's edge as a
# cell of the top, and metal fill is added to the GDS alone.
FINAL_DEF   = $(ECO_RESULTS)/6_final.def
FINAL_GDS   = $(BACKEND_DIR)/$(DESIGN_NAME).gds
SEAL_RING   = $(BACKEND_DIR)/seal/sealring.gds
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

$(FINAL_DEF): $(ECO_RESULTS)/5_route.odb
	$(BACKEND_ORFS_CMD) FLOW_VARIANT=eco do-finish

$(SEAL_RING): $(FINAL_DEF)
	mkdir -p $(dir $@)
	die=$$(grep -m1 '^DIEAREA' $< | awk '{print $$7 / 1000.0, $$8 / 1000.0}'); \
	$(GDS_CMD) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${die% *} -rd height=$${die#* } -rd output=$(abspath $@)

$(ECO_RESULTS)/6_final.gds: $(FINAL_DEF) $(SEAL_RING)
	$(BACKEND_ORFS_CMD) FLOW_VARIANT=eco SEAL_GDS=$(abspath $(SEAL_RING)) do-gds

# The kit's fill script runs flat on one thread and had not finished Metal1 to Metal5 after 30
# minutes, so each metal layer fills in processes of its own by the same rules (the lower metals one
# for each half of the die), Activ fills outside every cell, and the fill joins the design's top cell.
# GatPoly is not filled (its density passes). The stage ends with its own account of the coverage that
# the fill gave; the kit's density deck, run by the sign-off command, judges it.
# Where the pattern fill leaves an 800 um window of a lower metal under 30%, the free area there is
# filled as well (fill_region.py). Metal2 and Metal3 need it: over the decoders their windows read
# from 24.35% and 26.96% after the pattern fill, while those of Metal1, Metal4 and Metal5 read 30.27%
# and more (the density account in run 040's record).
LOWER_METALS = Metal1 Metal2 Metal3 Metal4 Metal5
TOP_METALS   = TopMetal1 TopMetal2
REGION_FILL  = Metal2 Metal3
FILL_PARTS   = $(foreach layer,$(LOWER_METALS),$(layer)_west $(layer)_east) $(TOP_METALS)
FILL_DIR     = $(BACKEND_DIR)/fill

$(FINAL_GDS): $(ECO_RESULTS)/6_final.gds $(STAMP_DIR)/fill.sha
	rm -rf $(FILL_DIR) && mkdir -p $(FILL_DIR)
	for part in $(FILL_PARTS); do \
		layer=$${part%_*}; side=$${part#$$layer}; \
		$(GDS_CMD) -r flow/fill.drc -rd layer=$$layer $${side:+-rd part=$${side#_}} -rd top=$(DESIGN_NAME) \
			-rd fill=$(abspath $(FILL_DIR))/$$part.gds $(abspath $<) > $(FILL_DIR)/$$part.log 2>&1 & \
	done; \
	$(GDS_CMD) -r flow/fill_activ.py -rd design=$(abspath $<) -rd top=$(DESIGN_NAME) \
		-rd fill_path=$(abspath $(FILL_DIR))/Activ.gds > $(FILL_DIR)/Activ.log 2>&1 & \
	wait
	for part in $(FILL_PARTS); do grep -q 'Total elapsed' $(FILL_DIR)/$$part.log || { tail -5 $(FILL_DIR)/$$part.log; exit 1; }; done
	grep -q '^activ fill: ' $(FILL_DIR)/Activ.log || { tail -5 $(FILL_DIR)/Activ.log; exit 1; }
	for layer in $(REGION_FILL); do \
		$(GDS_CMD) -r flow/fill_region.py -rd design=$(abspath $<) -rd layer=$$layer -rd top=$(DESIGN_NAME) \
			-rd fills="$(abspath $(FILL_DIR))/$${layer}_west.gds $(abspath $(FILL_DIR))/$${layer}_east.gds" \
			-rd output=$(abspath $(FILL_DIR))/$${layer}_region.gds > $(FILL_DIR)/$${layer}_region.log 2>&1 & \
	done; \
	wait
	for layer in $(REGION_FILL); do grep '^region fill: .* windows under' $(FILL_DIR)/$${layer}_region.log || { tail -5 $(FILL_DIR)/$${layer}_region.log; exit 1; }; done
	$(GDS_CMD) -r flow/fill_merge.py -rd design=$(abspath $<) -rd top=$(DESIGN_NAME) -rd output=$(abspath $(FILL_DIR))/merged.gds \
		-rd fills="$(foreach part,$(FILL_PARTS) Activ $(addsuffix _region,$(REGION_FILL)),$(abspath $(FILL_DIR))/$(part).gds)"
	$(GDS_CMD) -r flow/fill_density.py -rd gds=$(abspath $(FILL_DIR))/merged.gds -rd report=$(abspath $(FILL_DIR))/density.rpt
	mv $(FILL_DIR)/merged.gds $@

final: $(FINAL_GDS)
	ls -l $(FINAL_DEF) $(FINAL_GDS)

# PICTURES
# The placement by unit, the routed layout and the worst setup path of each mode at the slow corner,
# all drawn from the layout that sign-off judged. They read the DEF that the sign-off command exported
# from the final layout, because the build's own DEF may have been rebuilt since, and that run's
# reports: each mode's worst setup check from its report.json, and the path's pins from
# timing/MODE/slow_1p08V_125C/setup.rpt.
PICTURE_DIR   = $(BACKEND_DIR)/pictures
PICTURE_DEF  ?= $(SIGNOFF_OUT)/layout/final.def
PICTURE_LEFS  = $(FLOW_LEFS) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
PICTURE_LIMIT = 1000000

routed-picture:
	mkdir -p $(PICTURE_DIR) doc/figures
	rm -f $(PICTURE_DIR)/routed.png
	env FLOW_PICTURE_DEF=$(abspath $(PICTURE_DEF)) FLOW_PICTURE=$(abspath $(PICTURE_DIR))/routed.png \
		$(PICTURE_CMD) flow/routed_picture.tcl
	test $$(stat -c %s $(PICTURE_DIR)/routed.png) -lt $(PICTURE_LIMIT)
	cp $(PICTURE_DIR)/routed.png doc/figures/

pictures: routed-picture
	$(PYTHON) flow/layout_pictures.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) \
		--report $(SIGNOFF_OUT)/report.json --timing $(SIGNOFF_OUT)/timing \
		--placement $(PICTURE_DIR)/placement.png --paths $(PICTURE_DIR)/worst_setup_paths.png
	for picture in placement worst_setup_paths; do \
		test $$(stat -c %s $(PICTURE_DIR)/$$picture.png) -lt $(PICTURE_LIMIT) || exit 1; \
		cp $(PICTURE_DIR)/$$picture.png doc/figures/; \
	done
