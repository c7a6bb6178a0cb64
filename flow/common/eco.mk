# Release 1.2: changes in metal only on release 1.1's routed layouts

# 1.1's base is built from that commit's own files in a tree of its own, and
# its routed databases are saved there by its make eco-base.
ECO_BASE_COMMIT := 623975a
BASE_TREE := $(BUILD)/base_1_1
BASE_ECO := $(BASE_TREE)/build/eco_base
BASE_DATABASES := $(foreach level,lrb_lane lrb_top,$(foreach kind,odb def sdc,$(BASE_ECO)/$(level)_eco_base.$(kind)))

$(BASE_DATABASES) &:
	rm -rf $(BASE_TREE)
	mkdir -p $(BASE_TREE)
	git -C $(FLOW_ROOT) archive $(ECO_BASE_COMMIT) | tar -x -C $(BASE_TREE)
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(BASE_TREE) \
	  lrb_lane-final lrb_lane-views lrb_top-final eco-base

.PHONY: eco-base-1-1
eco-base-1-1: $(BASE_DATABASES)

# Each level's change reads the base database as stage 6_0, routes the touched
# nets again and saves stage 6_1, from which the stock flow's final stage
# writes the database, DEF, netlist, SDC and GDS. The SDC is 1.1's.
define eco_level
$$($(1)_FINAL)/6_1_fill.odb: $(BASE_ECO)/$(1)_eco_base.odb $(BASE_ECO)/$(1)_eco_base.sdc \
    $(FLOW_ROOT)/flow/$(1)/eco.tcl
	mkdir -p $$($(1)_FINAL)
	cp $(BASE_ECO)/$(1)_eco_base.odb $$($(1)_FINAL)/6_0_base.odb
	for stage in 6_0_base 5_route 6_1_fill; do \
	  cp $(BASE_ECO)/$(1)_eco_base.sdc $$($(1)_FINAL)/$$$$stage.sdc || exit 1; \
	done
	$$($(1)_FINAL_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_ODB=$$($(1)_FINAL)/6_0_base.odb ECO_OUT_ODB=$$($(1)_FINAL)/6_1_fill.odb
	test -s $$@

.PHONY: $(1)-eco
$(1)-eco: $$($(1)_FINAL)/6_1_fill.odb
	$$($(1)_FINAL_ORFS) $$($(1)_ECO_GDS) do-6_final.sdc do-6_report do-gds
	$$($(1)_FINAL_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=6_final_report FLOW_STAGE=6_final

# the routed picture of the changed layout, drawn by the open tool
.PHONY: $(1)-eco-images
$(1)-eco-images:
	cd $$($(1)_FINAL) && QT_QPA_PLATFORM=offscreen FLOW_STAGE=6_final \
	  IMAGES=$(BUILD)/$(1)/reports/asap7/$(1)/$(LAYOUT_VARIANT) \
	  PICTURE=$(FLOW_ROOT)/doc/images/$(1)_routed.png PICTURE_WIDTH=$$($(1)_PICTURE_WIDTH) \
	  LEFS="$(SYNTH_LEFS) $(ASAP7)/lef/fakeram_32x46.lef $$($(1)_MACRO_LEFS)" \
	  $(OPENROAD) -no_splash $(FLOW_ROOT)/flow/common/images.tcl
endef

# The top's GDS takes in the lane's GDS of the same release.
lrb_top_ECO_GDS := LANE_GDS=$(lrb_lane_FINAL)/6_final.gds

$(eval $(call eco_level,lrb_lane))
$(eval $(call eco_level,lrb_top))
