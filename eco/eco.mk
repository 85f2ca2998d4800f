# revision B, an ECO on revision A's routed quad
quad_b_work = $(CURDIR)/build/quad_b
quad_b_results = $(quad_b_work)/results/asap7/quad/base
quad_b_reports = $(quad_b_work)/reports/asap7/quad/base
quad_b_logs = $(quad_b_work)/logs/asap7/quad/base
quad_b_orfs = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/quad/config.mk WORK_HOME=$(quad_b_work)
quad_b_start = $(quad_results)/6_final.odb
# The ECO's builds in runs/ ran at four threads; the count is pinned so that the layout repeats.
ECO_THREADS ?= 4
eco_libs = $(call targets_libs,$(1)) $(CURDIR)/build/router/views/router_$(2).lib

# Revision A is built first when its routed database is missing, and is not redone for revision B.
$(quad_b_start):
	test -s $@ || $(MAKE) quad-final

# The ECO writes the filled database of a flow of its own, and the flow's final stage then writes the
# views and the GDS from it, as it does for revision A.
$(quad_b_results)/6_1_fill.odb: $(quad_b_start) $(call stamp,quad-b-eco,eco/quad_b.tcl tools/eco_route.tcl flow/edge_pins.tcl \
  flow/parasitics.tcl constraints/quad.sdc,$(ECO_THREADS))
	mkdir -p $(quad_b_results) $(quad_b_reports) $(quad_b_logs)
	SDC_MODE=layout SDC_REVISION=B PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO_THREADS=$(ECO_THREADS) \
	  ECO_START_DB=$(quad_b_start) ECO_RESULTS=$(quad_b_results) ECO_REPORTS=$(quad_b_reports) \
	  ECO_LIBS_SLOW="$(call eco_libs,SS,slow)" ECO_LIBS_FAST="$(call eco_libs,FF,fast)" \
	  ECO_LAYER_RC=$(CURDIR)/flow/parasitics.tcl ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  ECO_SDC=$(CURDIR)/constraints/quad.sdc \
	  ECO_EDGE_PINS=$(CURDIR)/flow/edge_pins.tcl \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(ECO_THREADS) -exit eco/quad_b.tcl \
	  > $(quad_b_logs)/eco.log 2>&1 || { tail -20 $(quad_b_logs)/eco.log; exit 1; }
	grep '^eco:' $(quad_b_logs)/eco.log

.PHONY: quad-b quad-b-checks eco-count
quad-b: $(quad_b_results)/6_1_fill.odb
	[ $(quad_b_results)/6_final.gds -nt $(quad_b_results)/6_1_fill.odb ] || \
	  { cp $(quad_b_results)/6_1_fill.sdc $(quad_b_results)/6_final.sdc; \
	    SDC_REVISION=B $(quad_b_orfs) do-6_report do-gds; }
	mkdir -p build/quad_b/layout
	cmp -s $(quad_b_results)/6_final.def build/quad_b/layout/quad.def || cp $(quad_b_results)/6_final.def build/quad_b/layout/quad.def
	cmp -s $(quad_b_results)/6_final.gds build/quad_b/layout/quad.gds || cp $(quad_b_results)/6_final.gds build/quad_b/layout/quad.gds
	cmp -s $(quad_b_results)/6_final.v build/quad_b/layout/quad.v || cp $(quad_b_results)/6_final.v build/quad_b/layout/quad.v

# The final checks of revision A, on revision B's database and constraints.
quad-b-checks: quad-b
	rm -rf $(quad_b_work)/checks
	status=0; \
	for mode in func shift; do \
	  SDC_REVISION=B $(quad_b_orfs) run $(final_checks) RUN_LOG_NAME_STEM=checks_$$mode CHECK_MODE=$$mode \
	    CHECK_DB=$(quad_b_results)/6_final.odb CHECK_SDC=$(CURDIR)/constraints/quad.sdc \
	    CHECK_REPORTS=$(quad_b_work)/checks > /dev/null || status=1; \
	done; \
	$(check_verdict) --level quad --reports $(quad_b_work)/checks \
	  --logs $(quad_b_logs)/checks_func.log $(quad_b_logs)/checks_shift.log \
	  --drc $(quad_b_reports)/5_route_drc.rpt || status=1; \
	$(moved_paths) || status=1; \
	exit $$status

# the moved paths' slack on the final checks' extraction, one line a path
moved_paths = MOVED_THREADS=$(ECO_THREADS) MOVED_DB=$(quad_b_results)/6_final.odb \
  MOVED_SPEF=$(quad_b_work)/checks/func.spef MOVED_SDC=$(CURDIR)/constraints/quad.sdc \
  MOVED_LIBS_SLOW="$(call eco_libs,SS,slow)" MOVED_LIBS_FAST="$(call eco_libs,FF,fast)" \
  MOVED_OUT=$(quad_b_work)/checks/moved_paths.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(OPENROAD_EXE) -no_init -no_splash -threads $(ECO_THREADS) -exit eco/moved_paths.tcl \
  > $(quad_b_logs)/moved_paths.log 2>&1 && grep '^moved paths:' $(quad_b_logs)/moved_paths.log \
  || { tail -5 $(quad_b_logs)/moved_paths.log; false; }

# instances added or moved in each level, against the specification's 2 % of the router and 3 % of
# the top; revision B places revision A's router unchanged
eco_count = python3 scripts/eco_count.py --lef $(check_lefs) build/router/views/router.lef

# Revision A's nets keep their wiring. No clock net may be re-wired, and of the nets that touch no
# moved pin and no added, moved or reshaped cell at most 50, each one that the ECO left to the router
# with its cause. Build quad-b-09 re-wires 22 such nets, all across cells placed anew, where quad-b-07
# re-wired 382 and seven clock nets before the ECO held the wiring (run record Revision B ECO, section
# Wiring held).
eco_net_changes = python3 scripts/eco_net_changes.py --port core_se_ --clock-limit 0 --rest-limit 50

# The count also holds every macro instance (the four routers and the eight queue memories) to its
# master, place and orientation in revision A. It must refuse a pair of DEFs with too many moved
# cells, and one with a macro turned, and name the level.
eco-count: quad-b
	$(eco_count) --level quad build/quad/layout/quad.def build/quad_b/layout/quad.def 3 \
	  --level router build/router/layout/router.def build/router/layout/router.def 2
	! python3 scripts/eco_count.py --lef tests/cases/eco_count/cells.lef \
	  --level quad tests/cases/eco_count/start.def tests/cases/eco_count/moved.def 3 > build/quad_b/eco_count_bad.txt
	! python3 scripts/eco_count.py --lef tests/cases/eco_count/cells.lef \
	  --level quad tests/cases/eco_count/start.def tests/cases/eco_count/macro_flipped.def 3 >> build/quad_b/eco_count_bad.txt
	cat build/quad_b/eco_count_bad.txt
	grep -q '^FAIL eco count quad: 3 added or moved, 15.00 %' build/quad_b/eco_count_bad.txt
	grep -q '^FAIL macro places quad: 1 of 1 macro instances changed: queue ' build/quad_b/eco_count_bad.txt
	$(eco_net_changes) build/quad/layout/quad.def build/quad_b/layout/quad.def \
	  --released $(quad_b_reports)/eco_released_nets.txt
	! $(eco_net_changes) tests/cases/eco_net_changes/start.def tests/cases/eco_net_changes/clock_moved.def \
	  > build/quad_b/eco_net_changes_bad.txt
	cat build/quad_b/eco_net_changes_bad.txt
	grep -q '^FAIL clock nets re-wired: 1 against at most 0' build/quad_b/eco_net_changes_bad.txt

# The moved paths' slack on the ECO's estimate, the final checks' extraction, sign-off and the flat
# timing, side by side (runs/eco-quad-b.rst, section Repair margins). It reads what make quad-b-checks,
# make targets-b and a sign-off run of revision B (its folder in ECO_SIGNOFF_DIR) have written, and
# fails if any of it is missing.
ECO_SIGNOFF_DIR ?= build/signoff/quad_b
.PHONY: eco-correlation
eco-correlation:
	python3 scripts/moved_paths_correlation.py --name "$$(git rev-parse --short HEAD)" \
	  --estimate $(quad_b_reports)/core_paths_global_route.txt --extracted $(quad_b_work)/checks/moved_paths.txt \
	  --signoff $(ECO_SIGNOFF_DIR)/timing/func/SS/sta.tsv --flat build/targets_b/flat/func_slow_B/moved_paths.txt
