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

# bench, mutants and coverage of both levels, side by side
function:
	mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/lrb_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lrb_top.function -j $(SIGNOFF_JOBS) > $(CI_OUT)/lrb_top.function.log 2>&1 & top=$$!; \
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

# views handed to chip integration, from the final top level
HANDOFF := build/handoff
TOP_RESULTS := build/lrb_top/results/asap7/lrb_top/base
TOP_SPEF := build/signoff/lrb_top/parasitics

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory lrb_top-views
	mkdir -p $(HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/lrb_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/lrb_top.v
	cp build/views/lrb_top.lef $(HANDOFF)/lrb_top.lef
	for corner in slow typical fast; do cp build/views/lrb_top_$$corner.lib $(HANDOFF)/lrb_top_$$corner.lib || exit 1; done
	cp $(TOP_SPEF)/*.spef $(HANDOFF)/
	cp constraints/lrb_top.sdc $(HANDOFF)/lrb_top.sdc
	cp doc/images/lrb_top_ir.png $(HANDOFF)/lrb_top_ir_map.png
	ls -l $(HANDOFF)
