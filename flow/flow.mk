FLOW_CORES ?= 8

# The platform's own list would bar the scan flops from resizing and let DFFHQx4 in, which has no
# scan twin. Make's command line is the only place that overrides it. The small cells stay barred
# as in the platform's list, except the hold buffers HB*xp67, which take half as many cells as
# plain buffers to mend hold on the shift paths.
flow_dont_use = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(flow_dont_use)" SKIP_REPORT_METRICS=1

# The flow does not see its settings and hook scripts, so a change in their content clears its
# stage and every later one. A content stamp changes date only when its inputs' content changes.
floorplan_scripts = flow/scan_swap.tcl flow/trace.tcl flow/edge_pins.tcl flow/parasitics.tcl
place_scripts = flow/scan_stitch.tcl flow/repair.tcl
cts_scripts = flow/cts_detach.tcl flow/cts_attach.tcl
route_scripts = flow/post_route.tcl flow/eco_hold.tcl flow/drc_repair.tcl

# router
router_work = $(CURDIR)/build/router
router_results = $(router_work)/results/asap7/router/base
router_logs = $(router_work)/logs/asap7/router/base
router_orfs = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/router/config.mk WORK_HOME=$(router_work)
router_netlist ?= build/router/synth/router.v

# The synthesized netlist stands in for the flow's own synthesis. A netlist whose content changed
# clears every later stage, since make is told not to look past these two files.
$(router_results)/1_2_yosys.v: $(router_netlist) flow-always
	cmp -s $< $@ || { rm -rf $(router_results) $(router_work)/logs $(router_work)/reports $(router_work)/objects; \
	  mkdir -p $(@D) && cp $< $@; }

$(router_results)/1_2_yosys.sdc: constraints/router.sdc flow-always
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

router_synth = $(router_results)/1_2_yosys.v $(router_results)/1_2_yosys.sdc
router_skip = $(foreach file,$(router_synth),-o $(file))
router_run = $(router_orfs) $(router_skip) run

$(router_work)/floorplan.stamp: $(call stamp,router-floorplan,flow/router/config.mk flow/router/macros.tcl \
  flow/router/pdn.tcl flow/router/pins.tcl $(floorplan_scripts)) $(router_synth)
	$(router_orfs) clean_floorplan clean_place
	touch $@

$(router_work)/place.stamp: $(router_work)/floorplan.stamp $(call stamp,router-place,$(place_scripts))
	$(router_orfs) clean_place
	touch $@

.PHONY: router-floorplan router-place router-cts router-grt router-route router-final router-timing router-views router-def
router-floorplan: $(router_work)/floorplan.stamp
	$(router_orfs) $(router_skip) floorplan

router-place: router-floorplan $(router_work)/place.stamp
	$(router_orfs) $(router_skip) place

$(router_work)/cts.stamp: $(router_work)/place.stamp $(call stamp,router-cts,$(cts_scripts) constraints/router.sdc)
	$(router_orfs) clean_cts clean_route clean_finish
	touch $@

router-cts: router-place $(router_work)/cts.stamp
	$(router_orfs) $(router_skip) cts

router-grt: router-cts
	$(router_orfs) $(router_skip) grt

$(router_work)/route.stamp: $(router_work)/cts.stamp $(call stamp,router-route,$(route_scripts))
	$(router_orfs) clean_route clean_finish
	touch $@

router-route: router-grt $(router_work)/route.stamp
	$(router_orfs) $(router_skip) route

# The final stage writes the DEF, netlist and parasitics, and the GDS follows. The flow merges the
# GDS again on every call, with a new date in it, so the stage runs only after a new routing, and
# the level keeps one GDS until its layout changes.
router-final: router-route
	[ $(router_results)/6_final.gds -nt $(router_results)/5_2_route.odb ] || $(router_orfs) $(router_skip) finish
	mkdir -p build/router/layout
	cmp -s $(router_results)/6_final.def build/router/layout/router.def || cp $(router_results)/6_final.def build/router/layout/router.def
	cmp -s $(router_results)/6_final.gds build/router/layout/router.gds || cp $(router_results)/6_final.gds build/router/layout/router.gds

router-timing: router-place
	$(router_run) RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing \
	  TIMING_DB=$(router_results)/3_place.odb TIMING_REPORTS=$(router_work)/reports/place

# Views of the routed router, one session a corner, because a session with both would give the
# fast view the slow clock-to-output. A view is replaced only when its content changed, so the quad
# is not synthesized and placed again for nothing.
router_view = $(router_run) RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_DB=$(router_results)/6_final.odb \
  VIEW_SPEF=$(router_results)/6_final.spef VIEW_DIR=$(router_work)/views_new
$(router_work)/views/router.lef: router-final
	$(router_view) RUN_LOG_NAME_STEM=views_slow CORNER=WC VIEW_CORNER=slow
	$(router_view) RUN_LOG_NAME_STEM=views_typical CORNER=TC VIEW_CORNER=typical
	$(router_view) RUN_LOG_NAME_STEM=views_fast CORNER=BC VIEW_CORNER=fast
	mkdir -p $(@D)
	for view in router.lef router_slow.lib router_typical.lib router_fast.lib; do \
	  cmp -s $(router_work)/views_new/$$view $(@D)/$$view || cp $(router_work)/views_new/$$view $(@D)/$$view; \
	done

# The quad's synthesis reads the slow view.
build/router/views/router_slow.lib: $(router_work)/views/router.lef ;

router-views: $(router_work)/views/router.lef

router-def: router-place
	$(router_run) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  DEF_DB=$(router_results)/3_place.odb DEF_OUT=$(router_work)/router_placed.def

# quad
quad_work = $(CURDIR)/build/quad
quad_results = $(quad_work)/results/asap7/quad/base
quad_logs = $(quad_work)/logs/asap7/quad/base
quad_orfs = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/quad/config.mk WORK_HOME=$(quad_work)
quad_netlist ?= build/quad/synth/quad.v

$(quad_results)/1_2_yosys.v: $(quad_netlist) flow-always
	cmp -s $< $@ || { rm -rf $(quad_results) $(quad_work)/logs $(quad_work)/reports $(quad_work)/objects; \
	  mkdir -p $(@D) && cp $< $@; }

$(quad_results)/1_2_yosys.sdc: constraints/quad.sdc flow-always
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

quad_synth = $(quad_results)/1_2_yosys.v $(quad_results)/1_2_yosys.sdc
quad_skip = $(foreach file,$(quad_synth),-o $(file))
quad_run = $(quad_orfs) $(quad_skip) run

$(quad_work)/floorplan.stamp: $(call stamp,quad-floorplan,flow/quad/config.mk flow/quad/macros.tcl \
  flow/quad/pdn.tcl flow/quad/pins.tcl flow/quad/ring_straps.tcl $(floorplan_scripts)) $(quad_synth) \
  $(router_work)/views/router.lef
	$(quad_orfs) clean_floorplan clean_place
	touch $@

$(quad_work)/place.stamp: $(quad_work)/floorplan.stamp $(call stamp,quad-place,$(place_scripts) flow/quad/global_place.tcl)
	$(quad_orfs) clean_place
	touch $@

.PHONY: quad-floorplan quad-place quad-cts quad-grt quad-route quad-final quad-timing quad-def
quad-floorplan: $(quad_work)/floorplan.stamp
	$(quad_orfs) $(quad_skip) floorplan

quad-place: quad-floorplan $(quad_work)/place.stamp
	$(quad_orfs) $(quad_skip) place

$(quad_work)/cts.stamp: $(quad_work)/place.stamp $(call stamp,quad-cts,$(cts_scripts) flow/quad/clock_tree.tcl \
  flow/quad/clock_balance.tcl constraints/quad.sdc)
	$(quad_orfs) clean_cts clean_route clean_finish
	touch $@

quad-cts: quad-place $(quad_work)/cts.stamp
	$(quad_orfs) $(quad_skip) cts

quad-grt: quad-cts
	$(quad_orfs) $(quad_skip) grt

$(quad_work)/route.stamp: $(quad_work)/cts.stamp $(call stamp,quad-route,$(route_scripts))
	$(quad_orfs) clean_route clean_finish
	touch $@

quad-route: quad-grt $(quad_work)/route.stamp
	$(quad_orfs) $(quad_skip) route

# The final GDS holds the router's own GDS in each of the four places.
quad-final: quad-route router-final
	[ $(quad_results)/6_final.gds -nt $(quad_results)/5_2_route.odb ] || $(quad_orfs) $(quad_skip) finish
	mkdir -p build/quad/layout
	cmp -s $(quad_results)/6_final.def build/quad/layout/quad.def || cp $(quad_results)/6_final.def build/quad/layout/quad.def
	cmp -s $(quad_results)/6_final.gds build/quad/layout/quad.gds || cp $(quad_results)/6_final.gds build/quad/layout/quad.gds

quad-timing: quad-place
	$(quad_run) RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing \
	  TIMING_DB=$(quad_results)/3_place.odb TIMING_REPORTS=$(quad_work)/reports/place

quad-def: quad-place
	$(quad_run) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  DEF_DB=$(quad_results)/3_place.odb DEF_OUT=$(quad_work)/quad_placed.def

.PHONY: flow-always
flow-always:

# floorplan and scan targets on the placed designs
asap7_lef = $(FLOW_HOME)/platforms/asap7/lef
check_lefs = $(asap7_lef)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(asap7_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(asap7_lef)/fakeregfile_128x64.lef $(asap7_lef)/fakeram7_256x32.lef
check_floorplan = openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: router-def quad-def
	CHECK_LEVEL=router CHECK_CONFIG=flow/router/config.mk CHECK_DEF=$(router_work)/router_placed.def \
	  CHECK_LEFS="$(check_lefs)" $(check_floorplan) > $(router_work)/check_floorplan.txt; \
	  status=$$?; grep -v '^\[INFO' $(router_work)/check_floorplan.txt; exit $$status
	CHECK_LEVEL=quad CHECK_CONFIG=flow/quad/config.mk CHECK_DEF=$(quad_work)/quad_placed.def \
	  CHECK_LEFS="$(check_lefs) $(router_work)/views/router.lef" $(check_floorplan) > $(quad_work)/check_floorplan.txt; \
	  status=$$?; grep -v '^\[INFO' $(quad_work)/check_floorplan.txt; exit $$status

# The check must fail on a router with a memory turned outward, a pin on the wrong edge, a chain
# cut open and a cell in a keep-out, and must name each fault.
floorplan-check-bad: router-def
	GOOD_DEF=$(router_work)/router_placed.def BAD_DEF=$(router_work)/router_bad.def CHECK_LEFS="$(check_lefs)" \
	  openroad -no_init -no_splash -exit tests/cases/check_floorplan_bad.tcl > $(router_work)/router_bad.log
	! CHECK_LEVEL=router CHECK_CONFIG=flow/router/config.mk CHECK_DEF=$(router_work)/router_bad.def \
	  CHECK_LEFS="$(check_lefs)" $(check_floorplan) > $(router_work)/check_floorplan_bad.txt
	while read -r expected; do \
	  grep -q -E "^$$expected" $(router_work)/check_floorplan_bad.txt || { echo "not reported: $$expected"; exit 1; }; \
	done < tests/cases/check_floorplan_bad.expected
	grep '^FAIL' $(router_work)/check_floorplan_bad.txt

# final checks of the routed levels
# One session a mode reads the constraints and times the extracted layout at both corners. The
# functional session also checks macros, supplies and wiring. The verdict is the script's, so a
# session that stops leaves a report missing, and that fails too.
final_checks = RUN_SCRIPT=$(CURDIR)/flow/final_checks.tcl
check_verdict = python3 scripts/check_layout.py --modes func shift

.PHONY: router-checks quad-checks layout-check-bad
router-checks: router-final
	rm -rf $(router_work)/checks
	status=0; \
	for mode in func shift; do \
	  $(router_run) $(final_checks) RUN_LOG_NAME_STEM=checks_$$mode CHECK_MODE=$$mode \
	    CHECK_DB=$(router_results)/6_final.odb CHECK_SDC=$(CURDIR)/constraints/router.sdc \
	    CHECK_REPORTS=$(router_work)/checks > /dev/null || status=1; \
	done; \
	$(check_verdict) --level router --reports $(router_work)/checks \
	  --logs $(router_logs)/checks_func.log $(router_logs)/checks_shift.log \
	  --drc $(router_work)/reports/asap7/router/base/5_route_drc.rpt || status=1; \
	exit $$status

quad-checks: quad-final
	rm -rf $(quad_work)/checks
	status=0; \
	for mode in func shift; do \
	  $(quad_run) $(final_checks) RUN_LOG_NAME_STEM=checks_$$mode CHECK_MODE=$$mode \
	    CHECK_DB=$(quad_results)/6_final.odb CHECK_SDC=$(CURDIR)/constraints/quad.sdc \
	    CHECK_REPORTS=$(quad_work)/checks > /dev/null || status=1; \
	done; \
	$(check_verdict) --level quad --reports $(quad_work)/checks \
	  --logs $(quad_logs)/checks_func.log $(quad_logs)/checks_shift.log \
	  --drc $(quad_work)/reports/asap7/quad/base/5_route_drc.rpt || status=1; \
	exit $$status

# The checks must fail on a router with a memory left free to move, a flop off its supply, a net
# without wires and a port without a budget, and on the good router read with a constraint on a
# missing port and a setup margin that no path meets, with a violation of the detailed router and
# nothing pending. They must name each fault. The bad layout cannot be extracted, so its slack
# check fails as well.
layout-check-bad: router-final
	rm -rf $(router_work)/checks_bad_layout $(router_work)/checks_bad_timing
	$(router_run) RUN_SCRIPT=$(CURDIR)/tests/cases/check_layout_bad.tcl RUN_LOG_NAME_STEM=checks_bad_db \
	  GOOD_DB=$(router_results)/6_final.odb BAD_DB=$(router_work)/router_bad.odb > /dev/null
	-$(router_run) $(final_checks) RUN_LOG_NAME_STEM=checks_bad_layout CHECK_MODE=func \
	  CHECK_DB=$(router_work)/router_bad.odb CHECK_SDC=$(CURDIR)/constraints/router.sdc \
	  CHECK_REPORTS=$(router_work)/checks_bad_layout > /dev/null
	-$(router_run) $(final_checks) RUN_LOG_NAME_STEM=checks_bad_timing CHECK_MODE=func \
	  CHECK_DB=$(router_results)/6_final.odb CHECK_SDC=$(CURDIR)/tests/cases/check_layout_bad.sdc \
	  CHECK_REPORTS=$(router_work)/checks_bad_timing > /dev/null
	for case in layout timing; do \
	  ! python3 scripts/check_layout.py --level router --modes func --reports $(router_work)/checks_bad_$$case \
	    --logs $(router_logs)/checks_bad_$$case.log --drc tests/cases/check_layout_bad_drc.rpt \
	    --pending tests/cases/check_layout_bad.pending || exit 1; \
	done > $(router_work)/checks_bad.txt
	while read -r expected; do \
	  grep -q -E "^$$expected" $(router_work)/checks_bad.txt || { echo "not reported: $$expected"; exit 1; }; \
	done < tests/cases/check_layout_bad.expected
	grep '^FAIL' $(router_work)/checks_bad.txt

# continuous integration runs both levels through detailed routing
EARLY_router = build/router/router_placed.def
EARLY_quad = build/quad/quad_placed.def
$(EARLY_router): router-def
$(EARLY_quad): quad-def

.PHONY: flow-ci
flow-ci: router-checks quad-checks layout-check-bad floorplan-check floorplan-check-bad

# Pictures are drawn at a scale where cells still show, then reduced for the documents. Revision B's is a
# window on the east edge and the horizontal arm, with the ECO's repeaters highlighted.
picture = QT_QPA_PLATFORM=offscreen openroad -gui -exit $(CURDIR)/flow/picture.tcl > /dev/null
reduce = convert -resize 640x -colors 32 -strip

.PHONY: pictures routed-pictures
routed-pictures: router-final quad-final quad-b
	mkdir -p doc/images
	PICTURE_LEFS="$(check_lefs)" PICTURE_DEF=$(router_results)/6_final.def \
	  PICTURE_PNG=$(router_work)/router_routed.png PICTURE_WIDTH=800 $(picture)
	$(reduce) $(router_work)/router_routed.png doc/images/router_routed.png
	PICTURE_LEFS="$(check_lefs) $(router_work)/views/router.lef" PICTURE_DEF=$(quad_results)/6_final.def \
	  PICTURE_PNG=$(quad_work)/quad_routed.png PICTURE_WIDTH=1500 $(picture)
	$(reduce) $(quad_work)/quad_routed.png doc/images/quad_routed.png
	PICTURE_LEFS="$(check_lefs) $(router_work)/views/router.lef" PICTURE_DEF=$(quad_b_results)/6_final.def \
	  PICTURE_PNG=$(quad_b_work)/quad_b_east.png PICTURE_WIDTH=2400 PICTURE_AREA="150 40 359.424 205" \
	  PICTURE_HIGHLIGHT="eco_repeater_*" $(picture)
	convert -resize 1200x -colors 64 -strip $(quad_b_work)/quad_b_east.png doc/images/quad_b_east.png

pictures: router-def quad-def
	mkdir -p doc/images
	PICTURE_LEFS="$(check_lefs)" PICTURE_DEF=$(router_work)/router_placed.def \
	  PICTURE_PNG=$(router_work)/router_placed.png PICTURE_WIDTH=800 $(picture)
	$(reduce) $(router_work)/router_placed.png doc/images/router_placed.png
	PICTURE_LEFS="$(check_lefs) $(router_work)/views/router.lef" PICTURE_DEF=$(quad_work)/quad_placed.def \
	  PICTURE_PNG=$(quad_work)/quad_placed.png PICTURE_WIDTH=1500 $(picture)
	$(reduce) $(quad_work)/quad_placed.png doc/images/quad_placed.png
