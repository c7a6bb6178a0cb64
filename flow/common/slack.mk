# Setup slack histograms of a build's routed levels, from the sign-off
# command's netlists and parasitics. HIST_BUILD can point at another build
# folder, which is only read.
HIST_BUILD ?= $(BUILD)
HIST_MODE ?= func938
HIST_NAME ?= slack_938
HIST_TITLE ?= $(HIST_MODE) SS setup
HIST_PYTHON ?= $(PYTHON)
HIST_WORK := $(BUILD)/slack_histograms/$(HIST_NAME)
HIST_LIBS := $(filter-out $(MACRO_LIB),$(call check_libs,SS)) $(HIST_BUILD)/views/fakeram_32x46.lib
STA ?= sta

.PHONY: slack-histograms
slack-histograms:
	mkdir -p $(HIST_WORK)
	for level in lrb_lane lrb_top; do \
	  libs="$(HIST_LIBS)"; \
	  if [ $$level = lrb_top ]; then libs="$$libs $(HIST_BUILD)/views/lrb_lane_slow.lib"; fi; \
	  SLACK_LIBS="$$libs" SLACK_LEVEL=$$level SLACK_NETLIST=$(HIST_BUILD)/signoff/$$level/layout/final.v \
	    SLACK_SPEF=$(HIST_BUILD)/signoff/$$level/parasitics/SS.spef SLACK_SDC=$(FLOW_ROOT)/constraints/$$level.sdc \
	    SIGNOFF_MODE=$(HIST_MODE) SLACK_SIDE=max SLACK_WINDOW=183.4 SLACK_OUT=$(HIST_WORK)/$$level \
	    nice -n 15 $(STA) -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/common/endpoint_slacks.tcl \
	    > $(HIST_WORK)/$$level.log 2>&1 || exit 1; \
	  grep -q "^SLACK worst_ps" $(HIST_WORK)/$$level.log || exit 1; \
	  $(HIST_PYTHON) $(FLOW_ROOT)/flow/common/slack_histogram.py $(HIST_WORK)/$$level.endpoints.tsv \
	    --title "$$level, $(HIST_TITLE)" --picture $(FLOW_ROOT)/doc/images/$(HIST_NAME)_$${level#lrb_}.png \
	    > $(HIST_WORK)/$$level.histogram.txt || exit 1; \
	done
	cat $(HIST_WORK)/*.histogram.txt
