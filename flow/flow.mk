FLOW_CORES ?= 4

# The platform's own list would bar the scan flops from resizing and let DFFHQx4 in, which has no
# scan twin. Make's command line is the only place that overrides it.
flow_dont_use = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(flow_dont_use)" SKIP_REPORT_METRICS=1

# The flow does not see its hook scripts, so a changed script clears its stage and every later one.
floorplan_scripts = flow/scan_swap.tcl flow/trace.tcl flow/edge_pins.tcl
place_scripts = flow/scan_stitch.tcl flow/repair.tcl

# router
router_work = $(CURDIR)/build/router
router_results = $(router_work)/results/asap7/router/base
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

$(router_work)/floorplan.stamp: flow/router/config.mk flow/router/macros.tcl flow/router/pdn.tcl \
  flow/router/pins.tcl $(floorplan_scripts) $(router_synth)
	$(router_orfs) clean_floorplan clean_place
	touch $@

$(router_work)/place.stamp: $(router_work)/floorplan.stamp $(place_scripts)
	$(router_orfs) clean_place
	touch $@

.PHONY: router-floorplan router-place router-timing router-views router-def
router-floorplan: $(router_work)/floorplan.stamp
	$(router_orfs) $(router_skip) floorplan

router-place: router-floorplan $(router_work)/place.stamp
	$(router_orfs) $(router_skip) place

router-timing: router-place
	$(router_run) RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing \
	  TIMING_DB=$(router_results)/3_place.odb TIMING_REPORTS=$(router_work)/reports/place

# One session a corner, because a session with both would give the fast view the slow
# clock-to-output. A view is replaced only when its content changed, so the quad is not placed
# again for nothing.
$(router_work)/views/router.lef: router-place
	$(router_run) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow CORNER=WC \
	  VIEW_CORNER=slow VIEW_DB=$(router_results)/3_place.odb VIEW_DIR=$(router_work)/views_new
	$(router_run) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_typical CORNER=TC \
	  VIEW_CORNER=typical VIEW_DB=$(router_results)/3_place.odb VIEW_DIR=$(router_work)/views_new
	$(router_run) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast CORNER=BC \
	  VIEW_CORNER=fast VIEW_DB=$(router_results)/3_place.odb VIEW_DIR=$(router_work)/views_new
	mkdir -p $(@D)
	for view in router.lef router_slow.lib router_typical.lib router_fast.lib; do \
	  cmp -s $(router_work)/views_new/$$view $(@D)/$$view || cp $(router_work)/views_new/$$view $(@D)/$$view; \
	done

router-views: $(router_work)/views/router.lef

router-def: router-place
	$(router_run) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  DEF_DB=$(router_results)/3_place.odb DEF_OUT=$(router_work)/router_placed.def

# quad
quad_work = $(CURDIR)/build/quad
quad_results = $(quad_work)/results/asap7/quad/base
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

$(quad_work)/floorplan.stamp: flow/quad/config.mk flow/quad/macros.tcl flow/quad/pdn.tcl \
  flow/quad/pins.tcl $(floorplan_scripts) $(quad_synth) $(router_work)/views/router.lef
	$(quad_orfs) clean_floorplan clean_place
	touch $@

$(quad_work)/place.stamp: $(quad_work)/floorplan.stamp $(place_scripts) flow/quad/global_place.tcl
	$(quad_orfs) clean_place
	touch $@

.PHONY: quad-floorplan quad-place quad-timing quad-def
quad-floorplan: $(quad_work)/floorplan.stamp
	$(quad_orfs) $(quad_skip) floorplan

quad-place: quad-floorplan $(quad_work)/place.stamp
	$(quad_orfs) $(quad_skip) place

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

# continuous integration runs each level as far as the flow goes
EARLY_router = build/router/router_placed.def
EARLY_quad = build/quad/quad_placed.def
$(EARLY_router): router-def
$(EARLY_quad): quad-def

.PHONY: flow-ci
flow-ci: router-timing quad-timing floorplan-check floorplan-check-bad

# Pictures are drawn at a scale where cells still show, then reduced for the documents.
picture = QT_QPA_PLATFORM=offscreen openroad -gui -exit $(CURDIR)/flow/picture.tcl > /dev/null
reduce = convert -resize 640x -colors 32 -strip

.PHONY: pictures
pictures: router-def quad-def
	mkdir -p doc/images
	PICTURE_LEFS="$(check_lefs)" PICTURE_DEF=$(router_work)/router_placed.def \
	  PICTURE_PNG=$(router_work)/router_placed.png PICTURE_WIDTH=800 $(picture)
	$(reduce) $(router_work)/router_placed.png doc/images/router_placed.png
	PICTURE_LEFS="$(check_lefs) $(router_work)/views/router.lef" PICTURE_DEF=$(quad_work)/quad_placed.def \
	  PICTURE_PNG=$(quad_work)/quad_placed.png PICTURE_WIDTH=1500 $(picture)
	$(reduce) $(quad_work)/quad_placed.png doc/images/quad_placed.png
