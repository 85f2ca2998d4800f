# shift and reset simulations in the simulator

targets_sim_cells := $(TARGETS_DIR)/sim/asap7_cells.v
$(targets_sim_cells): scripts/sim_cells.py
	python3 scripts/sim_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

targets_macro_models := rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_256x32.sv
SCAN_LOG_router ?= build/router/logs/asap7/router/base/3_3_place_gp.log
SCAN_LOG_quad ?= build/quad/logs/asap7/quad/base/3_3_place_gp.log

# folder, top, further options
targets_poppy = $(POPPY) sim -f $(1)/files.f --top $(2) --seed 1 --threads $(TARGETS_THREADS) \
  --build-threads $(TARGETS_THREADS) --cache $(1)/cache $(3) > $(1)/run.log 2>&1

# folder, verdict word
targets_sim_verdict = grep '^chain .*FAIL\|^FIGURE\|^pending:\|^[0-9 .]*ns unknown:\|^$(2) ' $(1)/run.log; \
  grep -q '^$(2) PASS' $(1)/run.log

# scan shift
# The chain report is the flow's log of the stitching step, which must come from the same run as the netlist.
targets_scan = mkdir -p $(1); rm -f $(1)/run.log; \
  python3 scripts/scan_chains.py --router-log $(SCAN_LOG_router) $(if $(filter quad,$(2)),--quad-log $(SCAN_LOG_quad)) \
    --output $(1)/chains.svh && \
  printf '%s\n' $(targets_sim_cells) $(targets_macro_models) $(3) tests/scan/scan_tb.sv > $(1)/files.f && \
  $(call targets_poppy,$(1),scan_tb,-I $(1) -nospecify $(if $(filter quad,$(2)),+define+SCAN_QUAD)); \
  $(call targets_sim_verdict,$(1),SCAN)

.PHONY: scan-router scan-quad scan-bad xprop-rtl xprop-synth xprop-bad
scan-router: $(targets_sim_cells) targets-views
	@$(call targets_need,$(targets_netlist_router) $(SCAN_LOG_router))
	@$(call targets_scan,$(TARGETS_DIR)/scan/router,router,$(targets_netlist_router))

scan-quad: $(targets_sim_cells) targets-views
	@$(call targets_need,$(targets_netlist_router) $(targets_netlist_quad) $(SCAN_LOG_router) $(SCAN_LOG_quad))
	@$(call targets_scan,$(TARGETS_DIR)/scan/quad,quad,$(targets_netlist_router) $(targets_netlist_quad))

# One flop of the router is bypassed, so one chain is a flop short of the report.
scan-bad: $(targets_sim_cells) targets-views
	@$(call targets_need,$(targets_netlist_router) $(SCAN_LOG_router))
	mkdir -p $(TARGETS_DIR)/bad/scan
	python3 tests/cases/scan_bypass.py $(targets_netlist_router) $(TARGETS_DIR)/bad/scan/router.v
	! ( $(call targets_scan,$(TARGETS_DIR)/bad/scan,router,$(TARGETS_DIR)/bad/scan/router.v) )
	grep -q '^SCAN FAIL 1 faults' $(TARGETS_DIR)/bad/scan/run.log

# four-state reset
targets_xprop = mkdir -p $(1); rm -f $(1)/run.log; \
  printf '%s\n' $(2) tests/xprop/xprop_tb.sv > $(1)/files.f && \
  $(call targets_poppy,$(1),xprop_tb,$(3)); \
  $(call targets_sim_verdict,$(1),XPROP)

xprop-rtl:
	@$(call targets_xprop,$(TARGETS_DIR)/xprop/rtl,$(RTL_quad) $(targets_macro_models) rtl/models/ICGx1_ASAP7_75t_R.sv)

xprop-synth: $(targets_sim_cells)
	@$(call targets_need,build/router/synth/router.v build/quad/synth/quad.v)
	@$(call targets_xprop,$(TARGETS_DIR)/xprop/synth,rtl/common/ikaite_pkg.sv $(targets_sim_cells) \
	  $(targets_macro_models) build/router/synth/router.v build/quad/synth/quad.v,-nospecify)

# The epoch controller's route_enable is left out of the reset, so the injection ready stays unknown.
targets_xprop_bad_rtl = $(patsubst rtl/quad/quad_epoch.sv,$(TARGETS_DIR)/bad/xprop/rtl/quad/quad_epoch.sv,$(RTL_quad))
xprop-bad:
	rm -rf $(TARGETS_DIR)/bad/xprop
	mkdir -p $(TARGETS_DIR)/bad/xprop/rtl/quad
	cp rtl/quad/quad_epoch.sv $(TARGETS_DIR)/bad/xprop/rtl/quad/
	patch -s -d $(TARGETS_DIR)/bad/xprop -p0 < tests/cases/xprop_route_enable_unreset.patch
	! ( $(call targets_xprop,$(TARGETS_DIR)/bad/xprop,$(targets_xprop_bad_rtl) $(targets_macro_models) \
	  rtl/models/ICGx1_ASAP7_75t_R.sv) )
	grep -q '^XPROP FAIL' $(TARGETS_DIR)/bad/xprop/run.log
