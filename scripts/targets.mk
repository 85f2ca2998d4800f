# Revision B's targets read revision B's quad, in a folder of their own (make targets-b).
TARGETS_REVISION ?= A
TARGETS_DIR := build/targets$(if $(filter B,$(TARGETS_REVISION)),_b)
TARGETS_THREADS ?= 4

# The flow's OpenROAD executable runs the timing sessions, because the open timer left the
# routers' boundary nets half annotated.
targets_timer = $(or $(OPENROAD_EXE),openroad) -no_init -no_splash -threads $(TARGETS_THREADS) -exit

targets_platform = $(FLOW_HOME)/platforms/asap7
targets_lib_dir = $(targets_platform)/lib/NLDM
targets_libs = $(foreach vt,RVT LVT SLVT, \
    $(targets_lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(targets_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(targets_lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(targets_lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(targets_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(targets_lib_dir)/fakeregfile_128x64.lib $(targets_lib_dir)/fakeram7_256x32.lib
targets_corner_libs_slow = $(call targets_libs,SS)
targets_corner_libs_fast = $(call targets_libs,FF)
targets_lefs = $(targets_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(targets_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(targets_platform)/lef/fakeregfile_128x64.lef $(targets_platform)/lef/fakeram7_256x32.lef

# netlists and parasitics
# Sign-off's final netlist and extracted parasitics are taken once a whole run has made them. Before
# that each level is written out here from its routed DEF, or from its placed DEF with the wires
# estimated from the placement.
targets_run_router = router
targets_run_quad = $(if $(filter B,$(TARGETS_REVISION)),quad_b,quad)
targets_signoff_ready = $(and $(wildcard build/signoff/$(targets_run_$(1))/layout/final.v), \
  $(wildcard build/signoff/$(targets_run_$(1))/parasitics/slow.spef), \
  $(wildcard build/signoff/$(targets_run_$(1))/parasitics/fast.spef))
TARGETS_DEF_router ?= $(firstword $(wildcard build/router/layout/router.def) build/router/router_placed.def)
ifeq ($(TARGETS_REVISION),B)
TARGETS_DEF_quad ?= build/quad_b/layout/quad.def
else
TARGETS_DEF_quad ?= $(firstword $(wildcard build/quad/layout/quad.def) build/quad/quad_placed.def)
endif

define targets_level
ifneq ($$(call targets_signoff_ready,$(1)),)
targets_netlist_$(1) := build/signoff/$(targets_run_$(1))/layout/final.v
targets_spef_$(1)_slow := build/signoff/$(targets_run_$(1))/parasitics/slow.spef
targets_spef_$(1)_fast := build/signoff/$(targets_run_$(1))/parasitics/fast.spef
targets_source_$(1) := $(targets_run_$(1)) from its sign-off run
else
targets_netlist_$(1) := $(TARGETS_DIR)/$(1)/$(1).v
targets_spef_$(1)_slow := $(TARGETS_DIR)/$(1)/$(1).spef
targets_spef_$(1)_fast := $(TARGETS_DIR)/$(1)/$(1).spef
targets_written += $(1)
ifneq ($$(filter %_placed.def,$$(TARGETS_DEF_$(1))),)
targets_source_$(1) := $(1) placed, wires estimated
targets_placed += $(1)
else
targets_source_$(1) := $(1) routed, extracted from $$(TARGETS_DEF_$(1))
endif
endif
endef
targets_written :=
targets_placed :=
$(foreach level,router quad,$(eval $(call targets_level,$(level))))

targets_extra_lefs_quad = build/router/views/router.lef
targets_extra_libs_quad = build/router/views/router_slow.lib

# No rule here names a file that the flow makes as a prerequisite, so that these checks never start
# a flow step. A missing input fails the check instead.
targets_need = for file in $(1); do test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; done

# A level is written out again only when its DEF, or the router view that the quad's DEF places,
# has changed.
.PHONY: targets-views
targets-views:
	@$(call targets_need,$(foreach level,$(targets_written),$(TARGETS_DEF_$(level))))
	@for level in $(targets_written); do \
	  case $$level in router) def=$(TARGETS_DEF_router); extra_lefs=; extra_libs=;; \
	    quad) def=$(TARGETS_DEF_quad); extra_lefs="$(targets_extra_lefs_quad)"; extra_libs="$(targets_extra_libs_quad)";; esac; \
	  out=$(TARGETS_DIR)/$$level; \
	  stamp="$$def $$(cat $$def $$extra_lefs scripts/layout_parasitics.tcl | sha256sum | cut -c1-16)"; \
	  if [ "$$(cat $$out/source.txt 2> /dev/null)" = "$$stamp" ] && [ -s $$out/$$level.v ] && [ -s $$out/$$level.spef ]; then continue; fi; \
	  mkdir -p $$out; rm -f $$out/source.txt; \
	  echo "writing $$level from $$def"; \
	  TARGETS_LEFS="$(targets_lefs) $$extra_lefs" TARGETS_LIBS="$(targets_corner_libs_slow) $$extra_libs" \
	    TARGETS_DEF=$$def TARGETS_SPEF=$$out/$$level.spef TARGETS_NETLIST=$$out/$$level.v \
	    openroad -no_init -no_splash -threads $(TARGETS_THREADS) -exit scripts/layout_parasitics.tcl > $$out/views.log 2>&1 \
	    || { tail -5 $$out/views.log; exit 1; }; \
	  echo "$$stamp" > $$out/source.txt; \
	done

# Clocks are propagated once both levels have a tree, which a placed database lacks.
targets_clocks = $(if $(targets_placed),ideal,propagated)
targets_source = $(targets_source_router); $(targets_source_quad); $(targets_clocks) clocks

# flat timing
# One session a mode and corner. The functional sessions also measure the clock tree. Revision A's
# layout is also timed with revision B's budgets, which the router was built to.
ifeq ($(TARGETS_REVISION),B)
targets_sessions = func_slow_B func_fast_B shift_slow_B shift_fast_B
else
targets_sessions = func_slow_A func_fast_A shift_slow_A shift_fast_A func_slow_B
endif
targets_word = $(word $(1),$(subst _, ,$(2)))
targets_inputs = $(targets_netlist_router) $(targets_netlist_quad) $(targets_spef_router_slow) \
  $(targets_spef_router_fast) $(targets_spef_quad_slow) $(targets_spef_quad_fast) constraints/quad.sdc

# A session that ends without its verdict line has crashed, and its partial report is removed.
targets_session = mkdir -p $(1); \
  SDC_MODE=$(call targets_word,1,$(2)) TARGETS_CORNER=$(call targets_word,2,$(2)) SDC_REVISION=$(call targets_word,3,$(2)) \
  TARGETS_LEFS="$(targets_lefs)" TARGETS_LIBS="$(targets_corner_libs_$(call targets_word,2,$(2)))" \
  TARGETS_ROUTER_NETLIST=$(targets_netlist_router) TARGETS_QUAD_NETLIST=$(targets_netlist_quad) \
  TARGETS_ROUTER_SPEF=$(targets_spef_router_$(call targets_word,2,$(2))) \
  TARGETS_QUAD_SPEF=$(targets_spef_quad_$(call targets_word,2,$(2))) \
  TARGETS_SDC=$(or $(3),constraints/quad.sdc) TARGETS_CLOCKS=$(targets_clocks) TARGETS_SOURCE="$(targets_source)" \
  TARGETS_OUT=$(1) $(if $(filter func_%_$(TARGETS_REVISION),$(2)),TARGETS_CLOCK_OUT=$(1)/clock.txt) $(if $(4),TARGETS_CASE=$(4)) \
  $(targets_timer) scripts/flat_timing.tcl > $(1)/session.log 2>&1; \
  grep -q '^\(PASS\|FAIL\) flat timing' $(1)/timing.txt 2> /dev/null \
  || { rm -f $(1)/timing.txt; tail -5 $(1)/session.log; exit 1; }

.PHONY: targets-sessions
targets-sessions: targets-views
	@$(call targets_need,$(targets_inputs))
	@$(foreach session,$(targets_sessions),echo "flat timing session $(session)"; \
	  $(call targets_session,$(TARGETS_DIR)/flat/$(session),$(session));)

# Each file must end in a verdict line, and any FAIL fails the target.
targets_verdicts = status=0; \
  for file in $(1); do \
    grep '^pending:' $$file 2> /dev/null; \
    tail -1 $$file 2> /dev/null | grep '^\(PASS\|FAIL\) ' || { echo "FAIL no verdict in $$file"; status=1; continue; }; \
    tail -1 $$file | grep -q '^PASS ' || status=1; \
  done; \
  exit $$status

targets_timing_files = $(foreach session,$(targets_sessions),$(TARGETS_DIR)/flat/$(session)/timing.txt)
targets_clock_files = $(TARGETS_DIR)/flat/func_slow_$(TARGETS_REVISION)/clock.txt \
  $(TARGETS_DIR)/flat/func_fast_$(TARGETS_REVISION)/clock.txt

.PHONY: targets-flat targets-clock targets-clock-verdict targets-vt targets-ir targets targets-b targets-bad
# The clock tree is measured in the functional sessions, so both targets read one set of sessions.
targets-flat: targets-sessions
	@$(call targets_verdicts,$(targets_timing_files))

targets-clock: targets-sessions
	@$(call targets_verdicts,$(targets_clock_files))

targets-clock-verdict:
	@$(call targets_verdicts,$(targets_clock_files))

# cell share and supply drop
targets-vt: targets-views
	@python3 scripts/vt_share.py --router $(targets_netlist_router) --quad $(targets_netlist_quad) \
	  --source "$(targets_source_router); $(targets_source_quad)"

targets-ir:
	@python3 scripts/ir_sum.py --router build/signoff/router --quad build/signoff/$(targets_run_quad)

# Every check runs even after one fails, and the target fails if any did. Revision B keeps revision
# A's logic, scan chains and RTL, so its own targets are the layout's: flat timing, the clock tree,
# the SLVT share and the drop sum.
targets_goals_A = targets-flat targets-clock-verdict targets-vt targets-ir scan-router scan-quad xprop-rtl xprop-synth
targets_goals_B = targets-flat targets-clock-verdict targets-vt targets-ir
targets:
	@status=0; \
	for goal in $(targets_goals_$(TARGETS_REVISION)); do \
	  $(MAKE) --no-print-directory $$goal || status=1; \
	done; \
	exit $$status

targets-b:
	@$(MAKE) --no-print-directory targets TARGETS_REVISION=B

# bad inputs
# Each check must refuse its bad input and name the fault.
.PHONY: targets-flat-bad targets-clock-bad targets-vt-bad targets-ir-bad
targets-flat-bad: targets-views
	@$(call targets_need,$(targets_inputs))
	@$(call targets_session,$(TARGETS_DIR)/bad/flat,func_slow_A,tests/cases/flat_timing_tight.sdc)
	grep '^pending:\|^budget router register\|^FAIL' $(TARGETS_DIR)/bad/flat/timing.txt
	tail -1 $(TARGETS_DIR)/bad/flat/timing.txt | grep -q '^FAIL flat timing'

targets-clock-bad: targets-views
	@$(call targets_need,$(targets_inputs))
	@$(call targets_session,$(TARGETS_DIR)/bad/clock,func_slow_A,,tests/cases/clock_tree_late_ne.tcl)
	grep 'u_router_ne\|^pending:\|^FAIL\|^cannot' $(TARGETS_DIR)/bad/clock/clock.txt
	tail -1 $(TARGETS_DIR)/bad/clock/clock.txt | grep -q '^FAIL clock tree'
	grep -q '^pending: quad_clk_skew_slow_ps' $(TARGETS_DIR)/bad/clock/clock.txt

targets-vt-bad:
	mkdir -p $(TARGETS_DIR)/bad
	! python3 scripts/vt_share.py --router tests/cases/vt_share/router.v --quad tests/cases/vt_share/quad.v \
	  --source tests/cases/vt_share > $(TARGETS_DIR)/bad/vt.txt
	cat $(TARGETS_DIR)/bad/vt.txt
	grep -q '^FAIL slvt share 50.00%' $(TARGETS_DIR)/bad/vt.txt

targets-ir-bad:
	mkdir -p $(TARGETS_DIR)/bad
	! python3 scripts/ir_sum.py --router tests/cases/ir_sum/router --quad tests/cases/ir_sum/quad > $(TARGETS_DIR)/bad/ir.txt
	! python3 scripts/ir_sum.py --router tests/cases/ir_sum/router --quad tests/cases/ir_sum/none >> $(TARGETS_DIR)/bad/ir.txt
	cat $(TARGETS_DIR)/bad/ir.txt
	grep -q '^FAIL ir sum 3.100% on VDD at u_router_ne' $(TARGETS_DIR)/bad/ir.txt
	grep -q '^FAIL ir sum: cannot run, tests/cases/ir_sum/none/report.json is missing' $(TARGETS_DIR)/bad/ir.txt

targets-bad:
	@status=0; \
	for goal in targets-flat-bad targets-clock-bad targets-vt-bad targets-ir-bad scan-bad xprop-bad; do \
	  $(MAKE) --no-print-directory $$goal || { echo "$$goal did not fail as it must"; status=1; }; \
	done; \
	exit $$status

include tools/targets.mk
