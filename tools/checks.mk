# Tool commands and targets of the project's own sign-off scripts (checks/), included by the Makefile

CHECKS_WORK := $(BUILD)/checks
CHECKS_FIGURES := $(CHECKS_WORK)/figures.txt
CHECKS_TESTS := $(CHECKS_WORK)/tests

# tools
CHECK_SIMULATOR := poppy sim
CHECK_TIMER := $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS)
CHECK_RUN := cd $(FLOW_ROOT) && LAYOUT_VARIANT=$(LAYOUT_VARIANT) LAYOUT_VARIANT_lrb_lane=$(lrb_lane_LAYOUT) \
  LAYOUT_VARIANT_lrb_top=$(lrb_top_LAYOUT) CHECK_SIMULATOR="$(CHECK_SIMULATOR)" CHECK_TIMER="$(CHECK_TIMER)" \
  PLATFORM_DIR=$(ASAP7) $(PYTHON)

# run-time views
CHECK_CELLS := $(CHECKS_WORK)/cells/asap7_cells.v

$(CHECK_CELLS): $(FLOW_ROOT)/checks/cell_models.py
	$(PYTHON) $< $(ASAP7)/verilog/stdcell $@

# Liberty of every flavour at one corner ($(1) is SS, TT or FF), with the macro
check_libs = $(foreach vt,RVT LVT SLVT,\
  $(foreach group,AO OA SIMPLE,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_LIB)

CHECK_NAMES := scan-lane scan-top reset utilization slvt flat-timing ports edge-ports spares

.PHONY: checks checks-test $(addprefix checks-,$(CHECK_NAMES)) $(addsuffix -test,$(addprefix checks-,$(CHECK_NAMES))) \
  checks-scan checks-scan-test

# Every check runs, and the target fails if any one failed.
checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory checks-$$name || failed="$$failed $$name"; \
	done; \
	echo "figures: $(CHECKS_FIGURES)"; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

checks-test:
	@failed=""; \
	for name in scan reset utilization slvt flat-timing ports edge-ports spares; do \
	  $(MAKE) --no-print-directory checks-$$name-test || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad-input tests failed:$$failed"; exit 1; fi

# scan shift simulation
checks-scan: checks-scan-lane checks-scan-top

checks-scan-lane: $(CHECK_CELLS)
	$(CHECK_RUN) checks/scan.py --root $(FLOW_ROOT) --build $(BUILD) --level lrb_lane \
	  --cells $(CHECK_CELLS) --work $(CHECKS_WORK)/scan/lrb_lane --figures $(CHECKS_FIGURES)

checks-scan-top: $(CHECK_CELLS)
	$(CHECK_RUN) checks/scan.py --root $(FLOW_ROOT) --build $(BUILD) --level lrb_top --block lrb_lane \
	  --cells $(CHECK_CELLS) --work $(CHECKS_WORK)/scan/lrb_top --figures $(CHECKS_FIGURES)

checks-scan-test checks-scan-lane-test checks-scan-top-test: $(CHECK_CELLS)
	mkdir -p $(CHECKS_TESTS)
	for case in cut_chain shift_off; do \
	  $(CHECK_RUN) checks/scan.py --root $(FLOW_ROOT) --build $(BUILD) --level lrb_lane \
	    --case tests/cases/checks_scan_$$case.json --cells $(CHECK_CELLS) --work $(CHECKS_TESTS)/scan_$$case \
	    --figures $(CHECKS_TESTS)/figures.txt > $(CHECKS_TESTS)/scan_$$case.log 2>&1; \
	  test $$? -eq 1 || exit 1; \
	done
	grep -q "chain 2 stops after 500 flops" $(CHECKS_TESTS)/scan_cut_chain.log
	grep -q "chain 3 ([0-9]* flops, .*bits wrong" $(CHECKS_TESTS)/scan_shift_off.log
	@echo "scan check failed on both broken chains, as expected"

# four-state reset simulation of the RTL
checks-reset: $(CHECK_CELLS)
	$(CHECK_RUN) checks/reset.py --root $(FLOW_ROOT) --cells $(CHECK_CELLS) \
	  --work $(CHECKS_WORK)/reset --figures $(CHECKS_FIGURES)

# The bad RTL is a copy with one control register's reset taken out.
checks-reset-test: $(CHECK_CELLS)
	rm -rf $(CHECKS_TESTS)/reset
	mkdir -p $(CHECKS_TESTS)/reset
	cp -r $(FLOW_ROOT)/rtl $(CHECKS_TESTS)/reset/rtl
	patch -d $(CHECKS_TESTS)/reset/rtl -p1 < $(FLOW_ROOT)/tests/cases/checks_reset_no_reset.patch
	$(CHECK_RUN) checks/reset.py --root $(FLOW_ROOT) --cells $(CHECK_CELLS) --rtl $(CHECKS_TESTS)/reset/rtl \
	  --work $(CHECKS_TESTS)/reset/work --figures $(CHECKS_TESTS)/figures.txt > $(CHECKS_TESTS)/reset.log 2>&1; \
	  test $$? -eq 1
	grep -q "unknown after reset: .*dec_replay" $(CHECKS_TESTS)/reset.log
	@echo "reset check failed on the patched RTL, as expected"

# lane utilization
checks-utilization:
	$(CHECK_RUN) checks/utilization.py --build $(BUILD) --level lrb_lane --figures $(CHECKS_FIGURES)

checks-utilization-test:
	mkdir -p $(CHECKS_TESTS)
	$(CHECK_RUN) checks/utilization.py --build $(BUILD) --cells tests/cases/checks_utilization_no_core.txt \
	  --figures $(CHECKS_TESTS)/figures.txt > $(CHECKS_TESTS)/utilization.log 2>&1; test $$? -eq 1
	grep -q "no core area" $(CHECKS_TESTS)/utilization.log
	$(CHECK_RUN) checks/utilization.py --build $(BUILD) --cells tests/cases/checks_utilization_over.txt \
	  --figures $(CHECKS_TESTS)/figures.txt > $(CHECKS_TESTS)/utilization_over.log 2>&1; test $$? -eq 1
	grep -q "^FAIL: utilization 53.0% is 1.0 points over the 52% target" $(CHECKS_TESTS)/utilization_over.log
	@echo "utilization check failed on a cell table without a core area and on one at 53.0%, as expected"

# SLVT share
checks-slvt:
	$(CHECK_RUN) checks/slvt.py --build $(BUILD) --figures $(CHECKS_FIGURES)

checks-slvt-test:
	mkdir -p $(CHECKS_TESTS)
	$(CHECK_RUN) checks/slvt.py --build $(BUILD) --cells lrb_lane=tests/cases/checks_slvt_over.cells.txt \
	  --figures $(CHECKS_TESTS)/figures.txt > $(CHECKS_TESTS)/slvt.log 2>&1; test $$? -eq 1
	grep -q "lrb_lane: SLVT share 35.0% is over 28%" $(CHECKS_TESTS)/slvt.log
	@echo "SLVT check failed on a lane at 35% SLVT, as expected"

# flat timing of the top with the eight lanes
CHECK_FLAT := checks/flat_timing.py --root $(FLOW_ROOT) --build $(BUILD) \
  --slow-libs "$(strip $(call check_libs,SS))" --fast-libs "$(strip $(call check_libs,FF))"

checks-flat-timing: $(MACRO_LIB)
	$(CHECK_RUN) $(CHECK_FLAT) --work $(CHECKS_WORK)/flat_timing --figures $(CHECKS_FIGURES)

# The uncertainty case may run on layouts rebuilt since their sign-off, so it
# skips that comparison. The stale case is a lane sign-off folder whose
# report names the lane's layout with a digest that no file has. The listing
# case stands a saved timer report in for the timer, one whose list of
# unannotated drivers is shorter than its count.
FLAT_STALE := $(CHECKS_TESTS)/flat_timing_stale

checks-flat-timing-test: $(MACRO_LIB)
	mkdir -p $(CHECKS_TESTS)
	$(CHECK_RUN) $(CHECK_FLAT) --sdc tests/cases/checks_flat_timing_uncertainty.sdc --saved-copy \
	  --work $(CHECKS_TESTS)/flat_timing --figures $(CHECKS_TESTS)/figures.txt > $(CHECKS_TESTS)/flat_timing.log 2>&1; \
	  test $$? -eq 1
	grep -q "func slow: setup slack" $(CHECKS_TESTS)/flat_timing.log
	@echo "flat timing failed with 2 ns of setup uncertainty, as expected"
	rm -rf $(FLAT_STALE)
	mkdir -p $(FLAT_STALE)/signoff/layout $(FLAT_STALE)/signoff/parasitics
	touch $(FLAT_STALE)/signoff/layout/final.v $(FLAT_STALE)/signoff/parasitics/SS.spef $(FLAT_STALE)/signoff/parasitics/FF.spef
	cp $(FLOW_ROOT)/tests/cases/checks_flat_timing_stale.json $(FLAT_STALE)/signoff/report.json
	$(CHECK_RUN) $(CHECK_FLAT) --block-signoff $(FLAT_STALE)/signoff \
	  --work $(FLAT_STALE)/work --figures $(CHECKS_TESTS)/figures.txt > $(FLAT_STALE).log 2>&1; \
	  test $$? -eq 1
	grep -q "fast: lrb_lane: sign-off output in .* is not of the current layout" $(FLAT_STALE).log
	grep -q "flat_setup_slack_ns_func_slow unmeasured" $(FLAT_STALE).log
	@echo "flat timing failed on a lane sign-off of another layout, as expected"
	$(CHECK_RUN) $(CHECK_FLAT) --saved-copy --timer "sh -c 'cat tests/cases/checks_flat_timing_short_listing.log' timer" \
	  --work $(CHECKS_TESTS)/flat_timing_listing --figures $(CHECKS_TESTS)/figures.txt > $(CHECKS_TESTS)/flat_timing_listing.log 2>&1; \
	  test $$? -eq 1
	grep -q "func slow: 2 of 3 unannotated drivers listed" $(CHECKS_TESTS)/flat_timing_listing.log
	@echo "flat timing failed on a timer report that lists 2 of its 3 unannotated drivers, as expected"

# clock arrival at port registers and insertion delay
CHECK_PORTS := checks/port_clocks.py --root $(FLOW_ROOT) --build $(BUILD) --rc $(FLOW_ROOT)/flow/common/layer_rc.tcl \
  --slow-libs "$(strip $(call check_libs,SS))" --typical-libs "$(strip $(call check_libs,TT))" \
  --fast-libs "$(strip $(call check_libs,FF))"

checks-ports: $(MACRO_LIB)
	$(CHECK_RUN) $(CHECK_PORTS) --work $(CHECKS_WORK)/ports --figures $(CHECKS_FIGURES)

checks-ports-test: $(MACRO_LIB)
	mkdir -p $(CHECKS_TESTS)
	$(CHECK_RUN) $(CHECK_PORTS) --stage 3_place --work $(CHECKS_TESTS)/ports \
	  --figures $(CHECKS_TESTS)/figures.txt > $(CHECKS_TESTS)/ports.log 2>&1; test $$? -eq 1
	grep -q "lrb_lane: no clock tree" $(CHECKS_TESTS)/ports.log
	@echo "port clock check failed on the placed databases, as expected"

# port buffers inside the lanes behind the top's edge ports
CHECK_EDGE := checks/edge_ports.py --root $(FLOW_ROOT) --build $(BUILD)

checks-edge-ports:
	$(CHECK_RUN) $(CHECK_EDGE) --figures $(CHECKS_FIGURES)

checks-edge-ports-test:
	mkdir -p $(CHECKS_TESTS)
	$(CHECK_RUN) $(CHECK_EDGE) --top-netlist tests/cases/checks_edge_ports_top.v \
	  --block-netlist tests/cases/checks_edge_ports_lane.v \
	  --figures $(CHECKS_TESTS)/figures.txt > $(CHECKS_TESTS)/edge_ports.log 2>&1; test $$? -eq 1
	grep -q "not buffered: dec_uop\[1\]: u_lane0 dec_uop\[1\] meets .*SDFHx1" $(CHECKS_TESTS)/edge_ports.log
	grep -q "^edge_ports_unbuffered 1$$" $(CHECKS_TESTS)/edge_ports.log
	@echo "edge port check failed on a lane input that meets a flop, as expected"

# spare cell clusters on each level's final layout
CHECK_SPARE_LEFS := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram_32x46.lef
CHECK_SPARES := checks/spares.py $(addprefix --lef ,$(CHECK_SPARE_LEFS))

# Both levels run even when the lane fails, so the figures of both are recorded.
checks-spares:
	status=0; \
	$(CHECK_RUN) $(CHECK_SPARES) --build $(BUILD) --level lrb_lane --cells flow/common/spare_cells.txt \
	  --plan flow/lrb_lane/spares.txt --figures $(CHECKS_FIGURES) || status=1; \
	$(CHECK_RUN) $(CHECK_SPARES) --build $(BUILD) --level lrb_top --cells flow/common/spare_cells.txt \
	  --plan flow/lrb_top/spares.txt --lef $(VIEWS)/lrb_lane.lef --lef $(VIEWS)/lrb_bump.lef \
	  --figures $(CHECKS_FIGURES) || status=1; \
	exit $$status

# The bad layouts are patches of a small layout with two clusters, which
# itself must pass. Each must fail with its own fault and no other, and a
# layout that does not exist must fail too.
SPARE_TESTS := $(CHECKS_TESTS)/spares
SPARE_CASE := $(CHECK_SPARES) --level case --cells tests/cases/checks_spares_cells.txt \
  --figures $(CHECKS_TESTS)/figures.txt

checks-spares-test:
	rm -rf $(SPARE_TESTS)
	mkdir -p $(SPARE_TESTS)
	$(CHECK_RUN) $(SPARE_CASE) --def tests/cases/checks_spares.def --plan tests/cases/checks_spares_plan.txt \
	  > $(SPARE_TESTS)/good.log 2>&1
	$(CHECK_RUN) $(SPARE_CASE) --def tests/cases/checks_spares.def --plan tests/cases/checks_spares_far_plan.txt \
	  > $(SPARE_TESTS)/far.log 2>&1; test $$? -eq 1
	$(CHECK_RUN) $(SPARE_CASE) --def $(SPARE_TESTS)/absent.def --plan tests/cases/checks_spares_plan.txt \
	  > $(SPARE_TESTS)/absent.log 2>&1; test $$? -eq 1
	for case in removed resized connected dead unclocked tie_load; do \
	  patch -s -o $(SPARE_TESTS)/$$case.def $(FLOW_ROOT)/tests/cases/checks_spares.def \
	    < $(FLOW_ROOT)/tests/cases/checks_spares_$$case.patch || exit 1; \
	  $(CHECK_RUN) $(SPARE_CASE) --def $(SPARE_TESTS)/$$case.def --plan tests/cases/checks_spares_plan.txt \
	    > $(SPARE_TESTS)/$$case.log 2>&1; \
	  test $$? -eq 1 || exit 1; \
	  test $$(grep -c "^FAIL:" $(SPARE_TESTS)/$$case.log) -eq 1 || exit 1; \
	done
	grep -q "^FAIL: inv: 6.2 um from u_out to the nearest spare, over the plan's 3 um$$" $(SPARE_TESTS)/far.log
	grep -q "^FAIL: cannot be checked: .*No such file.*absent.def" $(SPARE_TESTS)/absent.log
	grep -q "^FAIL: spare_01_nand2: missing$$" $(SPARE_TESTS)/removed.log
	grep -q "^FAIL: spare_00_inv: resized to INVx2_ASAP7_75t_R" $(SPARE_TESTS)/resized.log
	grep -q "^FAIL: spare_01_inv: connected, Y drives eco_0 with u_out/A$$" $(SPARE_TESTS)/connected.log
	grep -q "^FAIL: u_dead: dead cell (BUFx2_ASAP7_75t_R)" $(SPARE_TESTS)/dead.log
	grep -q "^FAIL: spare_01_flop: CLK is on spare_01_tie_lo, not on a clock net$$" $(SPARE_TESTS)/unclocked.log
	grep -q "^FAIL: spare_00_tie_lo: other load u_nand/B$$" $(SPARE_TESTS)/tie_load.log
	for case in used_tied used_unknown; do \
	  $(CHECK_RUN) $(SPARE_CASE) --def tests/cases/checks_spares.def --plan tests/cases/checks_spares_plan.txt \
	    --used tests/cases/checks_spares_$$case.txt > $(SPARE_TESTS)/$$case.log 2>&1; \
	  test $$? -eq 1 || exit 1; \
	done
	grep -q "^FAIL: spare_00_inv: listed as used, but every input is still on spare_00_tie_lo$$" $(SPARE_TESTS)/used_tied.log
	grep -q "^FAIL: spare_09_inv: listed as used, but no such spare in the layout$$" $(SPARE_TESTS)/used_unknown.log
	@echo "spare check passed the small layout and failed on each of its bad copies, as expected"
