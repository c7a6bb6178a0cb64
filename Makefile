# Wendover-LRB build

.PHONY: help
help:
	@echo "Flow targets for each hardened level L (lrb_lane):"
	@echo "  L-synth       synthesis: netlist, flow SDC and cell counts"
	@echo "  L-floorplan   floorplan, macros, taps and power grid"
	@echo "  L-place       global and detailed placement, timing report and pictures"
	@echo "  L-cts         clock tree and its timing repair"
	@echo "  L-route       global and detailed routing, filler cells and their reports"
	@echo "  L-final       final database, DEF, netlist, GDS and the routed pictures"
	@echo "  L-views       final LEF and Liberty views (slow, typical, fast) of the routed level"
	@echo "  L-ci          flow through global placement with the constraint and floorplan checks"
	@echo "  L-check-test  the floorplan check on its bad case in tests/cases, which must fail"
	@echo "  L-equivalence equivalence of the last placed netlist with the RTL (STAGE=3_3_place_gp for CI)"
	@echo "  L-abstract    trial LEF and Liberty views (slow, typical, fast) of the placed level"
	@echo "  L-images      layout pictures of a stage (STAGE, default 3_place)"
	@echo "  L-orfs T=X    target X of the stock flow, such as clean_place"
	@echo "  L-clean       remove the level's build folder"
	@echo "Hand-off to chip integration, after make signoff:"
	@echo "  eco-base      both levels' routed databases with the spare cells checked, saved in build/eco_base"
	@echo "  handoff       GDS, abstracts, netlists, SPEF, SDC by mode and the IR maps in build/handoff"
	@echo "  ir-maps       IR maps at 1.25 times the workload's power, the strip's pictures into doc/images"
	@echo "  handoff-check-test  the hand-off checks on their bad cases in tests/cases, which must fail"
	@echo "  fill-table    fill, decap and tap cells of both final layouts (FILL_BUILD, default build)"
	@echo "  fill-table-test  the fill table on its bad case in tests/cases, which must fail"
	@echo "  drc-windows   windows covered by sampled DRC runs of one level (DRC_RUNS, default build/lane_seed*),"
	@echo "                by region of DRC_DEF, failing where a region of DRC_NEED has a window left out"
	@echo "  drc-windows-test  the window count and regions on their bad cases in tests/cases, which must fail"
	@echo "  gds-digest    compare GDS_A and GDS_B with the GDS writer's dates zeroed"
	@echo "  gds-digest-test  the GDS comparison on its cases, equal but for dates, moved and cut"
	@echo "  slack-histograms  setup slack histograms of both routed levels (HIST_BUILD, HIST_MODE, HIST_NAME)"
	@echo "  enable-activity  load and change shares of every register bank in the power window (ENABLE_RTL)"
	@echo "  enable-activity-test  the count on a window outside the run, which must fail"
	@echo "  power-units   power of both levels by unit and group from their sign-off runs (POWER_RUNS)"
	@echo "  power-units-test  the table reader on a bad table, which must fail"
	@echo "  unit-equivalence  the clock-gated units against release 1.3's RTL"
	@echo "  unit-equivalence-test  the same on a map copy with one enable term dropped, which must fail"
	@echo "  regression    the bench's random run over seeds 1 to 1,000 in Verilator and 1 to 200 in the project's"
	@echo "                simulator (REGRESSION_DESIGN, REGRESSION_THREADS), results in build/regression"
	@echo "  regression-test  the regression on a bad bench in tests/cases, which must fail"
	@echo "See tools/README.rst for the tools behind each step."

include tools/flow.mk

# replay lane
lrb_lane_RTL := rtl/lrb_pkg.sv rtl/lrb_lane.sv rtl/lrb_lane_map.sv rtl/lrb_lane_skid.sv \
  rtl/lrb_sram_32x46.sv rtl/lrb_clock_gate.sv
lrb_lane_SDC := constraints/lrb_lane.sdc
# The lane is placed eight times, so its synthesis takes the longer search
# for area.
lrb_lane_SYNTH_EFFORT := high

$(eval $(call flow_level,lrb_lane))

# The lane's IR map at the peak's own power, drawn from its sign-off run's
# grid analysis, against its 0.9% share at the peak (6.3 mV of 0.7 V).
LANE_SIGNOFF_OUT ?= build/signoff/lrb_lane
.PHONY: lrb_lane-ir-map
lrb_lane-ir-map:
	$(PYTHON) flow/lrb_top/ir_map.py --vdd $(LANE_SIGNOFF_OUT)/ir/VDD.voltage.csv \
	  --vss $(LANE_SIGNOFF_OUT)/ir/VSS.voltage.csv --limit-mv 6.3 --die 58.968 122.58 --width 120 \
	  --picture doc/images/lrb_lane_ir.png

# the lane's area by class
-include flow/lrb_lane/area.mk

# top level
-include flow/lrb_top/top.mk

# Fill, decap and tap cells of both final layouts. FILL_BUILD can point at
# another build folder.
FILL_BUILD ?= $(BUILD)
FILL_LEFS := $(SYNTH_LEFS) $(ASAP7)/lef/fakeram_32x46.lef $(FILL_BUILD)/views/lrb_lane.lef $(FILL_BUILD)/views/lrb_bump.lef
.PHONY: fill-table fill-table-test
fill-table:
	$(PYTHON) flow/common/fill_table.py --lef $(FILL_LEFS) \
	  --level lrb_lane $(FILL_BUILD)/lrb_lane/results/asap7/lrb_lane/$(lrb_lane_LAYOUT)/6_final.def \
	  --level lrb_top $(FILL_BUILD)/lrb_top/results/asap7/lrb_top/$(lrb_top_LAYOUT)/6_final.def

# The table must refuse a layout without a COMPONENTS section.
fill-table-test:
	! $(PYTHON) flow/common/fill_table.py --lef $(SYNTH_LEFS) \
	  --level lrb_lane tests/cases/fill_table_no_components.def

# Routed databases with the spare cells, the start of later changes in metal
# only. Each level's final database, DEF and SDC of the flow from the RTL are
# saved under one name, and the spare-cell check runs on them first.
ECO_BASE := $(BUILD)/eco_base
.PHONY: eco-base
eco-base:
	$(MAKE) --no-print-directory checks-spares lrb_top_LAYOUT=base
	mkdir -p $(ECO_BASE)
	for level in lrb_lane lrb_top; do \
	  for kind in odb def sdc; do \
	    cp $(BUILD)/$$level/results/asap7/$$level/base/6_final.$$kind $(ECO_BASE)/$${level}_eco_base.$$kind || exit 1; \
	  done; \
	done
	cd $(ECO_BASE) && sha256sum *_eco_base.* | tee eco_base.sha256

# Two GDS files equal but for the dates that the GDS writer stamps (GDS_A and
# GDS_B), and the check's bad cases.
GDS_DIGEST_TESTS := $(BUILD)/checks/tests/gds_digest
.PHONY: gds-digest gds-digest-test
gds-digest:
	$(PYTHON) flow/common/gds_digest.py $(GDS_A) $(GDS_B)

gds-digest-test:
	rm -rf $(GDS_DIGEST_TESTS)
	mkdir -p $(GDS_DIGEST_TESTS)
	$(PYTHON) tests/cases/gds_digest_cases.py $(GDS_DIGEST_TESTS)
	! cmp -s $(GDS_DIGEST_TESTS)/same.gds $(GDS_DIGEST_TESTS)/same_later.gds
	$(PYTHON) flow/common/gds_digest.py $(GDS_DIGEST_TESTS)/same.gds $(GDS_DIGEST_TESTS)/same_later.gds
	! $(PYTHON) flow/common/gds_digest.py $(GDS_DIGEST_TESTS)/same.gds $(GDS_DIGEST_TESTS)/moved.gds
	! $(PYTHON) flow/common/gds_digest.py $(GDS_DIGEST_TESTS)/cut.gds

# windows covered by sampled DRC runs
-include flow/common/drc.mk

# project's own sign-off scripts
-include tools/checks.mk

# random regression of the top bench
include flow/common/regression.mk
include tools/regression.mk

# register enable activity in the power window
-include flow/common/enable_activity.mk

# Power of both levels by unit and group, from their sign-off runs' tables
# (POWER_RUNS, by default the whole runs' folder).
POWER_RUNS ?= $(BUILD)/signoff
.PHONY: power-units power-units-test
power-units:
	$(PYTHON) flow/common/power_units.py --instances $(POWER_RUNS)/lrb_lane/power/instances.tsv \
	  --netlist $(POWER_RUNS)/lrb_lane/layout/final.v --depth 1 --title "lrb_lane, $(POWER_RUNS)/lrb_lane"
	$(PYTHON) flow/common/power_units.py --instances $(POWER_RUNS)/lrb_top/power/instances.tsv \
	  --netlist $(POWER_RUNS)/lrb_top/layout/final.v --depth 2 --title "lrb_top's own cells, $(POWER_RUNS)/lrb_top"

power-units-test:
	! $(PYTHON) flow/common/power_units.py --instances tests/cases/power_units_bad_header.tsv \
	  --netlist $(POWER_RUNS)/lrb_lane/layout/final.v
	! $(HIST_PYTHON) flow/common/power_units_picture.py --before tests/cases/power_units_bad_header.tsv \
	  --after tests/cases/power_units_bad_header.tsv --title test --picture /dev/null

# The pictures of power by unit before and after, from two folders of tables
# that power-units printed (POWER_BEFORE and POWER_AFTER, each holding
# lrb_lane.txt and lrb_top.txt); matplotlib comes from HIST_PYTHON.
POWER_BEFORE ?=
POWER_AFTER ?=
POWER_LABELS ?= before after
.PHONY: power-units-pictures
power-units-pictures:
	for level in lrb_lane lrb_top; do \
	  $(HIST_PYTHON) flow/common/power_units_picture.py --before $(POWER_BEFORE)/$$level.txt \
	    --after $(POWER_AFTER)/$$level.txt --label-before $(word 1,$(POWER_LABELS)) \
	    --label-after $(word 2,$(POWER_LABELS)) --title "$$level, power by unit at the peak" \
	    --picture doc/images/power_units_$$level.png || exit 1; \
	done

# endpoint slack histograms
include flow/common/slack.mk

# bench, sign-off and continuous integration
include signoff.mk
