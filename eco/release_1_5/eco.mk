# Release 1.5: changes in metal only on release 1.4's routed layouts

# The RTL and bench stay release 1.4's, so that the flow still builds 1.4's
# routed databases (make eco-base). The fixes are patches in eco/, applied in
# name order to a copy of rtl/ and tb/ in build/eco, and the design
# descriptions there name the copies. A hunk may stand at another line, but
# its context must match exactly.
ECO_PATCHES := $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO_TREE := $(BUILD)/eco
ECO_DESIGNS := $(ECO_TREE)/designs/lrb_lane.json $(ECO_TREE)/designs/lrb_top.json
ECO_SOURCES := $(wildcard $(FLOW_ROOT)/rtl/*.sv $(FLOW_ROOT)/tb/*.sv $(FLOW_ROOT)/tb/*/*.sv) \
  $(FLOW_ROOT)/designs/lrb_lane.json $(FLOW_ROOT)/designs/lrb_top.json

$(ECO_DESIGNS) &: $(ECO_PATCHES) $(ECO_SOURCES) $(FLOW_ROOT)/flow/common/eco_design.py
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/designs
	mkdir -p $(ECO_TREE)/designs
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N -F 0 --no-backup-if-mismatch -d $(ECO_TREE) -i $$patch || exit 1; \
	done
	! find $(ECO_TREE)/rtl $(ECO_TREE)/tb -name '*.rej' | grep .
	for level in lrb_lane lrb_top; do \
	  $(PYTHON) $(FLOW_ROOT)/flow/common/eco_design.py $(FLOW_ROOT)/designs/$$level.json \
	    build/eco $(ECO_TREE)/designs/$$level.json || exit 1; \
	done

.PHONY: eco-tree
eco-tree: $(ECO_DESIGNS)

# synthesis of the patched RTL, the netlist that the sign-off's equivalence
# compares the changed layout with
ECO_SYNTH := $(ECO_TREE)/lrb_top_synth
$(eval $(call synth_copy,lrb_top,$(ECO_DESIGNS),$(addprefix build/eco/,$(lrb_top_RTL)),$(ECO_SYNTH)))
$(ECO_SYNTH)/1_2_yosys.v: | $(LANE_VIEWS) $(BUMP_VIEWS)

.PHONY: lrb_top-eco-synth
lrb_top-eco-synth: $(ECO_SYNTH)/1_2_yosys.v

# The top's change reads its base database as stage 6_0, routes the
# touched nets again and saves stage 6_1, from which the stock flow's final
# stage writes the database, DEF, netlist, SDC and GDS. The SDC is 1.4's.
ECO_BASE_FILES := $(foreach kind,odb def sdc,$(ECO_BASE)/lrb_top_eco_base.$(kind))

$(ECO_BASE_FILES) &:
	$(MAKE) --no-print-directory lrb_top-final eco-base

$(lrb_top_FINAL)/6_1_fill.odb: $(ECO_BASE_FILES) $(FLOW_ROOT)/flow/lrb_top/eco.tcl
	mkdir -p $(lrb_top_FINAL)
	cp $(ECO_BASE)/lrb_top_eco_base.odb $(lrb_top_FINAL)/6_0_base.odb
	for stage in 6_0_base 5_route 6_1_fill; do \
	  cp $(ECO_BASE)/lrb_top_eco_base.sdc $(lrb_top_FINAL)/$$stage.sdc || exit 1; \
	done
	$(lrb_top_FINAL_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lrb_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

# The top's GDS takes in the lane's GDS, which is 1.4's.
.PHONY: lrb_top-eco lrb_top-eco-images
lrb_top-eco: $(lrb_top_FINAL)/6_1_fill.odb
	$(lrb_top_FINAL_ORFS) LANE_GDS=$(lrb_lane_FINAL)/6_final.gds do-6_final.sdc do-6_report do-gds
	$(lrb_top_FINAL_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=6_final_report FLOW_STAGE=6_final
	$(MAKE) --no-print-directory lrb_top-eco-images

# the routed picture of the changed layout, drawn by the open tool
lrb_top-eco-images:
	cd $(lrb_top_FINAL) && QT_QPA_PLATFORM=offscreen FLOW_STAGE=6_final \
	  IMAGES=$(BUILD)/lrb_top/reports/asap7/lrb_top/$(lrb_top_LAYOUT) \
	  PICTURE=$(FLOW_ROOT)/doc/images/lrb_top_routed.png PICTURE_WIDTH=$(lrb_top_PICTURE_WIDTH) \
	  LEFS="$(SYNTH_LEFS) $(ASAP7)/lef/fakeram_32x46.lef $(lrb_top_MACRO_LEFS)" \
	  $(OPENROAD) -no_splash $(FLOW_ROOT)/flow/common/images.tcl

# The changed top's netlist against the base's, cell by cell and pin by pin:
# only the listed pins may differ, so every unit outside the change keeps
# 1.4's cells and connections. The test drops one listed change, which must
# fail.
ECO_CHANGES := $(FLOW_ROOT)/flow/lrb_top/eco_changes.txt
.PHONY: eco-netlist-diff eco-netlist-diff-test
eco-netlist-diff:
	$(PYTHON) $(FLOW_ROOT)/flow/common/netlist_diff.py $(lrb_top_RESULTS)/6_final.v $(lrb_top_FINAL)/6_final.v \
	  --changes $(ECO_CHANGES)

eco-netlist-diff-test:
	mkdir -p $(BUILD)/checks/tests
	grep -v '^_63763_ B' $(ECO_CHANGES) > $(BUILD)/checks/tests/eco_changes_short.txt
	! $(PYTHON) $(FLOW_ROOT)/flow/common/netlist_diff.py $(lrb_top_RESULTS)/6_final.v $(lrb_top_FINAL)/6_final.v \
	  --changes $(BUILD)/checks/tests/eco_changes_short.txt

# a picture of the change's cells and wires, drawn by the open tool
ECO_INSTANCES := u_ahb_slave.u_ready_sync.stage_first$$_SDFF_PP1_ \
  u_ahb_slave.u_ready_sync.stage_second$$_SDFF_PP1_ _63793_ _63763_
ECO_NETS := net10143 _04171_ _34233_ _34203_
.PHONY: lrb_top-eco-picture
lrb_top-eco-picture:
	cd $(lrb_top_FINAL) && QT_QPA_PLATFORM=offscreen \
	  ECO_INSTANCES='$(ECO_INSTANCES)' ECO_NETS='$(ECO_NETS)' ECO_AREA="255 85 273 99" \
	  PICTURE=$(FLOW_ROOT)/doc/images/lrb_top_eco.png \
	  LEFS="$(SYNTH_LEFS) $(ASAP7)/lef/fakeram_32x46.lef $(lrb_top_MACRO_LEFS)" \
	  $(OPENROAD) -no_splash -gui $(FLOW_ROOT)/flow/lrb_top/eco_picture.tcl

# The patch's check with release 1.4's RTL put back: the resets run's sweep
# of overlapping resets must fail on 1.4's ready synchronizer with a read
# answered OKAY before the slave could see the flag.
ECO_UNFIXED := $(BUILD)/eco_unfixed
.PHONY: eco-check-test
eco-check-test: eco-tree
	rm -rf $(ECO_UNFIXED)
	mkdir -p $(ECO_UNFIXED)
	sed 's#"build/eco/rtl/#"rtl/#' $(ECO_TREE)/designs/lrb_top.json > $(ECO_UNFIXED)/lrb_top.json
	! grep -q build/eco/rtl $(ECO_UNFIXED)/lrb_top.json
	! $(MAKE) --no-print-directory regression-verilator REGRESSION_DESIGN=$(ECO_UNFIXED)/lrb_top.json \
	  REGRESSION_ROOT=$(FLOW_ROOT) REGRESSION_TEST=resets REGRESSION_VERILATOR_FIRST=1 REGRESSION_VERILATOR_LAST=1 \
	  REGRESSION_OUT=$(ECO_UNFIXED)/run > $(ECO_UNFIXED)/run.log 2>&1
	grep -q "overlap sweep: .*OKAY, expected ERROR" $(ECO_UNFIXED)/run/verilator/logs/*
	@echo "the overlap sweep failed on release 1.4's RTL, as expected"
