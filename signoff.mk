# Bench, sign-off and continuous-integration targets

SIGNOFF := signoff
SIGNOFF_JOBS ?= 4
# extra options for the whole runs of make signoff, such as --record
SIGNOFF_FLAGS ?=
LEVELS := lrb_lane lrb_top
CI_OUT := build/signoff/ci
LANE_GP_DEF := build/lrb_lane/results/asap7/lrb_lane/base/3_3_place_gp.def
TOP_NETLIST := build/lrb_top/results/asap7/lrb_top/base/1_2_yosys.v

.PHONY: lock bench function ci ci-function ci-lane ci-early signoff signoff-lrb_lane signoff-lrb_top

lock:
	$(SIGNOFF) lock

# RTL bench of both levels, as the sign-off command runs it
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(CI_OUT)/$$level.bench -j $(SIGNOFF_JOBS) || exit 1; \
	done

# bench, mutants and coverage of both levels, side by side, and the top's
# planted faults, which its bench must catch
function:
	mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/lrb_top.toml --only lock,design,bench,coverage,mutants,faults --out $(CI_OUT)/lrb_top.function -j $(SIGNOFF_JOBS) > $(CI_OUT)/lrb_top.function.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/lrb_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lrb_lane.function -j $(SIGNOFF_JOBS) > $(CI_OUT)/lrb_lane.function.log 2>&1 & lane=$$!; \
	wait $$top; top_status=$$?; wait $$lane; lane_status=$$?; \
	cat $(CI_OUT)/lrb_top.function.log $(CI_OUT)/lrb_lane.function.log; \
	test $$top_status -eq 0 && test $$lane_status -eq 0

# lane through global placement, its checks and equivalence, then the early
# constraint checks of every level
ci-lane:
	$(MAKE) --no-print-directory lrb_lane-ci
	$(MAKE) --no-print-directory lrb_lane-check-test
	$(MAKE) --no-print-directory lrb_lane-equivalence STAGE=3_3_place_gp
	$(lrb_lane_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_def.tcl \
	  RUN_LOG_NAME_STEM=3_3_def FLOW_STAGE=3_3_place_gp

ci-early: ci-lane
	$(SIGNOFF) run signoff/lrb_lane.toml --early $(LANE_GP_DEF) --out $(CI_OUT)/lrb_lane.early -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory lrb_top-synth
	$(SIGNOFF) run signoff/lrb_top.toml --early $(TOP_NETLIST) --out $(CI_OUT)/lrb_top.early -j $(SIGNOFF_JOBS)

ci: function ci-lane ci-early

# whole sign-off of every level from its final layout, lane first, then the
# project's own scripts. A failing verdict doesn't stop the levels and scripts
# after it, so one run reports on all of them; the target fails at the end.
signoff-lrb_lane:
	$(MAKE) --no-print-directory lrb_lane-final
	$(MAKE) --no-print-directory lrb_lane-views
	$(SIGNOFF) run signoff/lrb_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-lrb_top:
	$(MAKE) --no-print-directory lrb_top-final
	$(SIGNOFF) run signoff/lrb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff:
	failed=""; \
	$(MAKE) --no-print-directory signoff-lrb_lane || failed="$$failed lrb_lane"; \
	test -f build/views/lrb_lane.lef || { echo "no lane views: the top can't be built"; exit 1; }; \
	$(MAKE) --no-print-directory signoff-lrb_top || failed="$$failed lrb_top"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# views handed to chip integration
# make handoff collects the final views of both levels into one folder after
# make signoff. It builds a missing final layout or abstract through the
# level's own targets, takes the parasitics and voltage data from the sign-off
# runs, and fails when a view is missing or empty.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_SCRIPTS := $(FLOW_ROOT)/flow/handoff
LANE_SIGNOFF_RUN := $(BUILD)/signoff/lrb_lane
TOP_SIGNOFF_RUN := $(SIGNOFF_OUT)
STA ?= sta

# Sign-off names its corners SS, TT and FF, the views slow, typical and fast.
HANDOFF_CORNERS := slow typical fast
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_typical := TT
SIGNOFF_CORNER_fast := FF
HANDOFF_LIBS_slow := $(SYNTH_LIBS)
HANDOFF_LIBS_typical := $(subst _SS_,_TT_,$(HANDOFF_LIBS_slow))
HANDOFF_LIBS_fast := $(subst _SS_,_FF_,$(HANDOFF_LIBS_slow))
HANDOFF_LEFS := $(SYNTH_LEFS) $(ASAP7)/lef/fakeram_32x46.lef

# final layouts and abstracts, built only where missing
LANE_FINAL := $(lrb_lane_FINAL)/6_final.gds $(lrb_lane_FINAL)/6_final.def $(lrb_lane_FINAL)/6_final.v
TOP_FINAL := $(lrb_top_FINAL)/6_final.gds $(lrb_top_FINAL)/6_final.def $(lrb_top_FINAL)/6_final.v \
  $(lrb_top_FINAL)/6_final.odb
TOP_VIEWS := $(VIEWS)/lrb_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/lrb_top_$(corner).lib)

$(LANE_FINAL) &:
	$(MAKE) --no-print-directory lrb_lane-final

$(TOP_FINAL) &:
	$(MAKE) --no-print-directory lrb_top-final

# The strip's abstract has no lane corridor to cut, and its supply pins are
# the bump pads, so it is written by its own script, one corner a session.
$(TOP_VIEWS) &: $(lrb_top_FINAL)/6_final.odb $(HANDOFF_SCRIPTS)/top_abstract.tcl
	for corner in $(HANDOFF_CORNERS); do \
	  $(lrb_top_FINAL_ORFS) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/top_abstract.tcl \
	    RUN_LOG_NAME_STEM=handoff_views_$$corner ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(VIEWS) || exit 1; \
	done

# The lane's views must be the final ones, not the trial views of placement.
.PHONY: handoff-lane-views
handoff-lane-views: $(LANE_FINAL)
	if ! grep -qs "library (lrb_lane_slow)" $(VIEWS)/lrb_lane_slow.lib || [ ! -s $(VIEWS)/lrb_lane.lef ]; then \
	  $(MAKE) --no-print-directory lrb_lane-views; \
	fi

# The sign-off runs are not repeated here: without their parasitics and
# voltage data the hand-off stops.
HANDOFF_RUN_FILES := $(foreach run,$(LANE_SIGNOFF_RUN) $(TOP_SIGNOFF_RUN),\
  $(foreach corner,SS TT FF,$(run)/parasitics/$(corner).spef) $(foreach rail,VDD VSS,$(run)/ir/$(rail).voltage.csv))
.PHONY: handoff-runs
handoff-runs:
	for file in $(HANDOFF_RUN_FILES); do \
	  test -s $$file || { echo "handoff: no $$file; make signoff writes it"; exit 1; }; \
	done

# constraints by mode and corner
# Each SDC is written from the final layout and the sign-off run's parasitics
# of its corner, then read back in a plain timer with the netlist and Liberty.

# The kit's clock gate passes no clock edge in the timer while its test enable
# is held at 1, which drops the gated registers from the mean clock arrival
# in the shift mode. The writer therefore reads copies of the sequential
# libraries whose gate arcs have no condition, as the sign-off run does.
handoff_writer_libs = $(foreach lib,$(HANDOFF_LIBS_$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_WORK)/liberty/$(notdir $(lib)),$(lib)))

$(HANDOFF_WORK)/liberty/%.lib: $(ASAP7)/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ { previous = $$0; next } \
	  { print; previous = $$0 }' $< > $@

lrb_lane_HANDOFF_LIBS = $(VIEWS)/fakeram_32x46.lib
lrb_top_HANDOFF_LIBS = $(VIEWS)/fakeram_32x46.lib $(VIEWS)/lrb_lane_$(1).lib
lrb_lane_HANDOFF_LEFS :=
lrb_top_HANDOFF_LEFS := $(VIEWS)/lrb_lane.lef $(VIEWS)/lrb_bump.lef
lrb_lane_HANDOFF_RUN := $(LANE_SIGNOFF_RUN)
lrb_top_HANDOFF_RUN := $(TOP_SIGNOFF_RUN)

define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: $$($(1)_FINAL)/6_final.def $$($(1)_FINAL)/6_final.v $$($(1)_SDC) \
    $(HANDOFF_SCRIPTS)/write_sdc.tcl $(HANDOFF_SCRIPTS)/read_sdc.tcl \
    $(filter $(HANDOFF_WORK)/%,$(call handoff_writer_libs,$(3))) | handoff-runs handoff-lane-views
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cd $(HANDOFF_WORK) && HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_LIBS="$(call handoff_writer_libs,$(3)) $(call $(1)_HANDOFF_LIBS,$(3))" \
	  HANDOFF_LEFS="$(HANDOFF_LEFS) $($(1)_HANDOFF_LEFS)" HANDOFF_DEF=$$($(1)_FINAL)/6_final.def \
	  HANDOFF_SPEF=$($(1)_HANDOFF_RUN)/parasitics/$(SIGNOFF_CORNER_$(3)).spef \
	  HANDOFF_CONSTRAINTS=$(FLOW_ROOT)/$$($(1)_SDC) HANDOFF_SOURCE=$$($(1)_SDC) \
	  HANDOFF_SDC=$$@ HANDOFF_EXPECT=$(HANDOFF_WORK)/$(1)_$(2)_$(3).expect \
	  $(OPENROAD) -no_splash -threads 1 -exit $(HANDOFF_SCRIPTS)/write_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).write.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).write.log; rm -f $$@; exit 1; }
	cd $(HANDOFF_WORK) && HANDOFF_DESIGN=$(1) HANDOFF_SDC=$$@ HANDOFF_EXPECT=$(HANDOFF_WORK)/$(1)_$(2)_$(3).expect \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(3)) $(call $(1)_HANDOFF_LIBS,$(3))" HANDOFF_NETLIST=$$($(1)_FINAL)/6_final.v \
	  $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/read_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).read.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).read.log; rm -f $$@; exit 1; }
	! sed -n '/read-back of .* starts/,/read-back of .* ends/p' $(HANDOFF_WORK)/$(1)_$(2)_$(3).read.log \
	  | grep -E "Warning|Error" || { rm -f $$@; exit 1; }
	grep "reads back" $(HANDOFF_WORK)/$(1)_$(2)_$(3).read.log
endef
HANDOFF_SDCS :=
$(foreach level,lrb_lane lrb_top,$(foreach mode,func func938 shift,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner)))$(eval HANDOFF_SDCS += $(HANDOFF)/$(level)_$(mode)_$(corner).sdc))))

# IR maps at 1.25 times the peak's power
# Static drop scales with current, so the sign-off runs' drop is scaled by
# the factor. The runs solve the grid at 0.7 V, the supply of their power
# corner, with the power of the peak window (the steady state of the first
# replay session) in func938. The limits are the specification's 3% per rail
# and its shares of 1.875% for the top and 1.125% for the lane. The titles
# name the runs and the commit (IR_COMMIT) of the layouts they judged.
IR_COMMIT ?= $(shell git -C $(FLOW_ROOT) rev-parse --short HEAD)
IR_SUPPLY := 0.7
IR_OUT ?= $(HANDOFF)
.PHONY: handoff-ir ir-maps
handoff-ir: $(lrb_top_FINAL)/6_final.def handoff-runs handoff-lane-views
	cd $(FLOW_ROOT) && $(PYTHON) flow/handoff/strip_ir.py \
	  --top-run $(patsubst $(FLOW_ROOT)/%,%,$(TOP_SIGNOFF_RUN)) --lane-run $(patsubst $(FLOW_ROOT)/%,%,$(LANE_SIGNOFF_RUN)) \
	  --def $(lrb_top_FINAL)/6_final.def --lane-lef $(VIEWS)/lrb_lane.lef --bump-lef $(VIEWS)/lrb_bump.lef \
	  --supply $(IR_SUPPLY) --power-scale 1.25 --limit-pct 3 --top-share-pct 1.875 --lane-share-pct 1.125 \
	  --commit $(IR_COMMIT) --out $(IR_OUT)

# the strip's pictures in the documents
ir-maps: handoff-ir
	cp $(IR_OUT)/strip_ir_vdd.png $(IR_OUT)/strip_ir_vss.png $(FLOW_ROOT)/doc/images/

# the hand-off folder, checked against the list of views
.PHONY: handoff handoff-check-test
handoff: $(TOP_FINAL) $(TOP_VIEWS) handoff-lane-views handoff-runs $(HANDOFF_SDCS) handoff-ir eco-base
	$(PYTHON) $(HANDOFF_SCRIPTS)/gds_cells.py $(lrb_top_FINAL)/6_final.gds $(HANDOFF_SCRIPTS)/strip_cells.txt
	cp $(lrb_top_FINAL)/6_final.gds $(HANDOFF)/lrb_top.gds
	cp $(lrb_top_FINAL)/6_final.v $(HANDOFF)/lrb_top.v
	cp $(lrb_lane_FINAL)/6_final.gds $(HANDOFF)/lrb_lane.gds
	cp $(lrb_lane_FINAL)/6_final.v $(HANDOFF)/lrb_lane.v
	cp $(VIEWS)/lrb_top.lef $(VIEWS)/lrb_lane.lef $(VIEWS)/fakeram_32x46.lib $(HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(VIEWS)/lrb_top_$$corner.lib $(VIEWS)/lrb_lane_$$corner.lib $(HANDOFF)/ || exit 1; \
	done
	cp $(TOP_SIGNOFF_RUN)/parasitics/SS.spef $(HANDOFF)/lrb_top_slow.spef
	cp $(TOP_SIGNOFF_RUN)/parasitics/TT.spef $(HANDOFF)/lrb_top_typical.spef
	cp $(TOP_SIGNOFF_RUN)/parasitics/FF.spef $(HANDOFF)/lrb_top_fast.spef
	cp $(LANE_SIGNOFF_RUN)/parasitics/SS.spef $(HANDOFF)/lrb_lane_slow.spef
	cp $(LANE_SIGNOFF_RUN)/parasitics/TT.spef $(HANDOFF)/lrb_lane_typical.spef
	cp $(LANE_SIGNOFF_RUN)/parasitics/FF.spef $(HANDOFF)/lrb_lane_fast.spef
	$(HANDOFF_SCRIPTS)/check_views.sh $(HANDOFF_SCRIPTS)/views.txt $(HANDOFF)

# The view, GDS and SDC checks must fail on their bad cases.
handoff-check-test: $(TOP_FINAL) $(LANE_FINAL) handoff-lane-views
	mkdir -p $(HANDOFF_WORK)
	! $(HANDOFF_SCRIPTS)/check_views.sh $(FLOW_ROOT)/tests/cases/handoff_views_missing.txt $(FLOW_ROOT)/tests/cases
	! $(HANDOFF_SCRIPTS)/check_views.sh $(FLOW_ROOT)/tests/cases/handoff_views_empty.txt $(FLOW_ROOT)/tests/cases
	! $(PYTHON) $(HANDOFF_SCRIPTS)/gds_cells.py $(lrb_top_FINAL)/6_final.gds $(FLOW_ROOT)/tests/cases/handoff_strip_cells_bad.txt
	for case in handoff_sdc_no_outputs handoff_sdc_sources; do \
	  if HANDOFF_DESIGN=lrb_lane HANDOFF_SDC=$(FLOW_ROOT)/tests/cases/$$case.sdc \
	    HANDOFF_EXPECT=$(FLOW_ROOT)/tests/cases/handoff_sdc_lane.expect \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_slow) $(VIEWS)/fakeram_32x46.lib" HANDOFF_NETLIST=$(lrb_lane_FINAL)/6_final.v \
	    $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/read_sdc.tcl > $(HANDOFF_WORK)/$$case.log 2>&1; then \
	    echo "handoff-check-test: $$case read back cleanly"; exit 1; \
	  fi; \
	  grep "^Error: .*$$case" $(HANDOFF_WORK)/$$case.log || exit 1; \
	done
