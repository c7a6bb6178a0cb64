# Tool commands and stage rules for the hardened levels, included by the Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(FLOW_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Every run takes the same four threads, so that results repeat exactly.
FLOW_THREADS := 4

# tools
GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
EQCHECK := eqcheck
OPENROAD := openroad
LAYPNR_RUN := $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS)

# The released layouts are the flow variant that LAYOUT_VARIANT names, the
# flow from the RTL (base), unless a level names its own as L_LAYOUT, such as
# a change in metal only on a routed base.
LAYOUT_VARIANT ?= base

# run-time views
VIEWS := $(BUILD)/views
MACRO_LIB := $(VIEWS)/fakeram_32x46.lib

$(MACRO_LIB): $(FLOW_ROOT)/flow/common/macro_lib.py
	mkdir -p $(VIEWS)
	$(PYTHON) $< $(ASAP7)/lib/NLDM/fakeram_32x46.lib $@

# synthesis libraries
# SS only, RVT first: the first library sets the units and the flavour that
# ties and plain flops take.
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of the netlists. The platform's list bars the slow
# fractional drives, scan flops and clock gates (only the instantiated clock
# gates and the flow's scan swap bring those in). DFFHQx4 has no scan twin,
# and negative-edge, asynchronous and latch cells have no place in the lane.
# A level may give its own list as L_DONT_USE, such as a top whose reset
# synchronizers need DFFASRHQNx1.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Stage rules for one level $(1). The level gives $(1)_RTL (files, package
# first), $(1)_SDC, and optionally $(1)_BLACKBOXES, $(1)_MACRO_LIBS,
# $(1)_MACRO_LEFS, $(1)_DONT_USE and $(1)_PICTURE_WIDTH; its stock-flow
# settings are flow/$(1)/config.mk.
define flow_level

$(1)_DONT_USE ?= $(FLOW_DONT_USE)
$(1)_PICTURE_WIDTH ?= 320

$(1)_WORK := $(BUILD)/$(1)
$(1)_RESULTS := $(BUILD)/$(1)/results/asap7/$(1)/base
$(1)_REPORTS := $(BUILD)/$(1)/reports/asap7/$(1)/base
$(1)_LOGS := $(BUILD)/$(1)/logs/asap7/$(1)/base
$(1)_NETLIST := $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v
$(1)_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$$($(1)_DONT_USE)" \
  PLATFORM_TCL=$(FLOW_ROOT)/tools/hooks/keep_sdc.tcl FLOW_SDC=$(FLOW_ROOT)/$$($(1)_SDC) \
  -o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
  -o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc
$(1)_LAYOUT ?= $(LAYOUT_VARIANT)
$(1)_FINAL := $(BUILD)/$(1)/results/asap7/$(1)/$$($(1)_LAYOUT)
$(1)_FINAL_ORFS := $$($(1)_ORFS) FLOW_VARIANT=$$($(1)_LAYOUT)

# synthesis
# A new netlist drops the flow's first database, so every stage after it is
# rebuilt from the new netlist.
$$($(1)_NETLIST): $$($(1)_RTL) $$($(1)_SDC) $(FLOW_ROOT)/tools/synth.tcl $(MACRO_LIB) $$($(1)_MACRO_LIBS)
	mkdir -p $$($(1)_RESULTS) $$($(1)_REPORTS) $$($(1)_LOGS)
	rm -f $$($(1)_RESULTS)/1_synth.odb $$($(1)_RESULTS)/1_synth.sdc
	cd $(FLOW_ROOT) && DESIGN_NAME=$(1) \
	  SYNTH_RESULTS=$$($(1)_RESULTS) SYNTH_REPORTS=$$($(1)_REPORTS) \
	  SYNTH_STAGES=$$($(1)_WORK)/synth_stages SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$$($(1)_SYNTH_EFFORT) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIB) $$($(1)_MACRO_LIBS)" \
	  SYNTH_LEFS="$(SYNTH_LEFS) $(ASAP7)/lef/fakeram_32x46.lef $$($(1)_MACRO_LEFS)" \
	  SYNTH_DONT_USE="$$(filter-out ICG*,$$($(1)_DONT_USE))" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  $(GATESYN) tools/synth.tcl 2>&1 | tee $$($(1)_LOGS)/1_2_synth.log
	cp $(FLOW_ROOT)/$$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$(PYTHON) $(FLOW_ROOT)/flow/common/cell_counts.py $$($(1)_REPORTS)/synth_cells.txt | tee $$($(1)_REPORTS)/synth_counts.txt

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-views
.PHONY: $(1)-ci $(1)-check-test $(1)-equivalence $(1)-abstract $(1)-images $(1)-orfs $(1)-clean
$(1)-synth: $$($(1)_NETLIST)

$(1)-floorplan: $$($(1)_NETLIST) $(MACRO_LIB)
	$$($(1)_ORFS) floorplan

# placement, then its timing report and pictures
$(1)-place: $$($(1)_NETLIST) $(MACRO_LIB)
	$$($(1)_ORFS) place
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=3_report FLOW_STAGE=3_place
	$(MAKE) --no-print-directory $(1)-images

# clock tree with its timing repair
$(1)-cts: $$($(1)_NETLIST) $(MACRO_LIB)
	$$($(1)_ORFS) cts
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=4_report FLOW_STAGE=4_cts

# global route with its repair, detailed route and filler cells
$(1)-route: $$($(1)_NETLIST) $(MACRO_LIB)
	$$($(1)_ORFS) route
	for stage in 5_1_grt 5_route; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl \
	    RUN_LOG_NAME_STEM=$$$${stage}_report FLOW_STAGE=$$$$stage || exit 1; \
	done

# final database, DEF, netlist and GDS, then the routed pictures
$(1)-final: $$($(1)_NETLIST) $(MACRO_LIB)
	$$($(1)_ORFS) finish
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=6_final_report FLOW_STAGE=6_final
	$(MAKE) --no-print-directory $(1)-images STAGE=6_final PICTURE_NAME=routed

# a saved stage as DEF (the final one has its own), drawn by the open tool
$(1)-images:
	if [ "$$(or $$(STAGE),3_place)" != 6_final ]; then \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_def.tcl \
	    RUN_LOG_NAME_STEM=$$(or $$(STAGE),3_place)_def FLOW_STAGE=$$(or $$(STAGE),3_place); \
	fi
	cd $$($(1)_RESULTS) && QT_QPA_PLATFORM=offscreen FLOW_STAGE=$$(or $$(STAGE),3_place) \
	  IMAGES=$$($(1)_REPORTS) PICTURE=$(FLOW_ROOT)/doc/images/$(1)_$$(or $$(PICTURE_NAME),placed).png \
	  PICTURE_WIDTH=$$($(1)_PICTURE_WIDTH) \
	  LEFS="$(SYNTH_LEFS) $(ASAP7)/lef/fakeram_32x46.lef $$($(1)_MACRO_LEFS)" \
	  $(OPENROAD) -no_splash $(FLOW_ROOT)/flow/common/images.tcl

# CI: through global placement, then the constraint and floorplan checks
$(1)-ci: $$($(1)_NETLIST) $(MACRO_LIB)
	$$($(1)_ORFS) $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/check_stage.tcl \
	  RUN_LOG_NAME_STEM=3_3_checks FLOW_STAGE=3_3_place_gp
	! grep -E "STA-(0366|0367|0368|0369|0471)|not found" $$($(1)_LOGS)/3_3_checks.log
	$(PYTHON) $(FLOW_ROOT)/flow/check_floorplan.py $(1) $$($(1)_REPORTS)/3_3_place_gp.floorplan.json

# the floorplan check must fail on its bad case
$(1)-check-test:
	! $(PYTHON) $(FLOW_ROOT)/flow/check_floorplan.py $(1) $(FLOW_ROOT)/tests/cases/$(1)_bad_floorplan.json

# equivalence of the last netlist of the flow with the RTL
$(1)-equivalence:
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=eqcheck_netlist FLOW_STAGE=$$(or $$(STAGE),3_place)
	cd $(FLOW_ROOT) && EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) TOP=$(1) \
	  NETLIST=$$($(1)_RESULTS)/$$(or $$(STAGE),3_place).v STAGES=$$($(1)_WORK)/synth_stages \
	  LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIB) $$($(1)_MACRO_LIBS)" \
	  RTL="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" WORK=$$($(1)_WORK)/eqcheck \
	  bash tools/eqcheck.sh

# abstract for the level above: LEF and one Liberty view per corner, each in
# a session of its own; trial views from placement, final ones from the
# routed level
$(1)-abstract:
	for corner in slow typical fast; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$$$corner FLOW_STAGE=3_place ABSTRACT_CORNER=$$$$corner \
	    ABSTRACT_DIR=$(VIEWS) || exit 1; \
	done

$(1)-views:
	for corner in slow typical fast; do \
	  $$($(1)_FINAL_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$$$corner FLOW_STAGE=6_final ABSTRACT_CORNER=$$$$corner \
	    ABSTRACT_DIR=$(VIEWS) || exit 1; \
	done

# any target of the stock flow, such as clean_place
$(1)-orfs:
	$$($(1)_ORFS) $$(T)

$(1)-clean:
	rm -rf $$($(1)_WORK)

endef

# Equivalence of the units that release 1.4 clock-gated with their release
# 1.3 RTL, one unit a job, with scan_en held at 0
UNIT_BASELINE ?= d25ac7b
UNIT_EQUIVALENCE := $(BUILD)/unit_equivalence
UNIT_SHARED := lrb_pkg.sv lrb_clock_gate.sv
GATED_UNITS := lrb_lane_map lrb_allocator lrb_capture lrb_predictor lrb_sequencer

.PHONY: unit-equivalence unit-equivalence-test
unit-equivalence:
	mkdir -p $(UNIT_EQUIVALENCE)/baseline
	for file in $(UNIT_SHARED) $(addsuffix .sv,$(GATED_UNITS)); do \
	  git -C $(FLOW_ROOT) show $(UNIT_BASELINE):rtl/$$file > $(UNIT_EQUIVALENCE)/baseline/$$file || exit 1; \
	done
	cd $(FLOW_ROOT) && for unit in $(GATED_UNITS); do \
	  UNIT=$$unit GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(FLOW_THREADS) \
	    OLD_RTL="$(addprefix $(UNIT_EQUIVALENCE)/baseline/,$(UNIT_SHARED)) $(UNIT_EQUIVALENCE)/baseline/$$unit.sv" \
	    NEW_RTL="$(addprefix rtl/,$(UNIT_SHARED)) rtl/$$unit.sv" \
	    LIBS="$(SYNTH_LIBS)" LEFS="$(SYNTH_LEFS)" DONT_USE="$(filter-out ICG*,$(FLOW_DONT_USE))" \
	    WORK=$(UNIT_EQUIVALENCE)/$$unit bash tools/eqcheck_units.sh || exit 1; \
	done

# The same on copies of the gated map with an enable term dropped (entry 5's
# update) or widened (the gates open on the offset table's beats too), each
# of which must fail.
UNIT_BAD_CASES := lrb_lane_map_update_dropped lrb_lane_map_table_beat
unit-equivalence-test:
	mkdir -p $(UNIT_EQUIVALENCE)/baseline
	for file in $(UNIT_SHARED) lrb_lane_map.sv; do \
	  git -C $(FLOW_ROOT) show $(UNIT_BASELINE):rtl/$$file > $(UNIT_EQUIVALENCE)/baseline/$$file || exit 1; \
	done
	cd $(FLOW_ROOT) && for case in $(UNIT_BAD_CASES); do \
	  UNIT=lrb_lane_map GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(FLOW_THREADS) \
	    OLD_RTL="$(addprefix $(UNIT_EQUIVALENCE)/baseline/,$(UNIT_SHARED)) $(UNIT_EQUIVALENCE)/baseline/lrb_lane_map.sv" \
	    NEW_RTL="$(addprefix rtl/,$(UNIT_SHARED)) tests/cases/$$case.sv" \
	    LIBS="$(SYNTH_LIBS)" LEFS="$(SYNTH_LEFS)" DONT_USE="$(filter-out ICG*,$(FLOW_DONT_USE))" \
	    WORK=$(UNIT_EQUIVALENCE)/$$case bash tools/eqcheck_units.sh; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "unit-equivalence-test: $$case ended with $$status, not a proved difference (1)"; exit 1; \
	  fi; \
	done
