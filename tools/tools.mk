.SECONDEXPANSION:

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

# layout tool for the flow
export OPENROAD_EXE := $(shell command -v $(LAYPNR))

# cells and threshold voltages shared by synthesis and the flow
# Synthesis picks among three thresholds by delay and a leakage price. Regular Vt takes most of the
# logic, and low and super-low Vt take only the late paths, which keeps super-low Vt far under a quarter.
export SYNTH_VT := RVT LVT SLVT
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*

SYNTH_VERSION := $(shell $(GATESYN) --version)
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
             $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# synthesis
ROUTER_LIB ?= build/router/views/router_slow.lib
export ROUTER_LIB

build/router/synth/router.v: $(call stamp,synth-router,$(RTL_router) tools/synth.tcl constraints/router.sdc,$(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_DONT_USE))
	rm -rf build/router/synth && mkdir -p build/router/synth
	/usr/bin/time -f "synthesis %e s, %M KB" -o build/router/synth/time.txt \
	  $(GATESYN) tools/synth.tcl router build/router/synth $(RTL_router) > build/router/synth/synth.log 2>&1 \
	  || { tail -20 build/router/synth/synth.log; exit 1; }
	cat build/router/synth/time.txt

# The quad is timed against the router's slow view, so a new router layout synthesizes it again.
build/quad/synth/quad.v: $(call stamp,synth-quad,$(RTL_quad) tools/synth.tcl constraints/quad.sdc,$(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_DONT_USE)) $(ROUTER_LIB)
	rm -rf build/quad/synth && mkdir -p build/quad/synth
	/usr/bin/time -f "synthesis %e s, %M KB" -o build/quad/synth/time.txt \
	  $(GATESYN) tools/synth.tcl quad build/quad/synth $(RTL_quad) > build/quad/synth/synth.log 2>&1 \
	  || { tail -20 build/quad/synth/synth.log; exit 1; }
	cat build/quad/synth/time.txt

synth-router: build/router/synth/router.v
synth-quad: build/quad/synth/quad.v

# trial timing of a synthesized netlist, with ideal clocks and no wires
timing-%: build/$$*/synth/$$*.v
	mkdir -p build/$*/timing
	LEVEL=$* OUT=build/$*/timing NETLIST=build/$*/synth/$*.v \
	  $(LAYPNR) -exit -threads 4 -log build/$*/timing/timing.log tools/timing.tcl > /dev/null
	cat build/$*/timing/summary.txt

# equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. Where the flow has stitched the chains (EQ_STITCHED_level = 1),
# scan_out is taken off the reference and turned into a wire in a copy of the netlist.
EQ_NETLIST_router ?= build/router/synth/router.v
EQ_NETLIST_quad ?= build/quad/synth/quad.v
EQ_CLOCKS_router := clk
EQ_CLOCKS_quad := clk, pclk
EQ_BOXES_router :=
EQ_BOXES_quad := --blackbox router
EQ_BUDGET_S ?= 3600

define unport_scan_out
import re, sys
text = open(sys.argv[1]).read()
head, close, body = text.partition(");")
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + close + body)
endef
export unport_scan_out

equivalence-%: build/$$*/synth/$$*.v
	rm -rf build/$*/equivalence && mkdir -p build/$*/equivalence/in
	$(if $(filter 1,$(EQ_STITCHED_$*)), \
	  python3 -c "$$unport_scan_out" $(EQ_NETLIST_$*) build/$*/equivalence/in/netlist.v, \
	  cp $(EQ_NETLIST_$*) build/$*/equivalence/in/netlist.v)
	cp -r build/$*/synth/stages build/$*/equivalence/in/stages
	$(GATESYN) ref --top $* $(EQ_BOXES_$*) $(if $(filter 1,$(EQ_STITCHED_$*)),--remove-port scan_out) \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --findings build/$*/equivalence/in/findings.txt \
	  -o build/$*/equivalence/in/reference.v $(RTL_$*) > build/$*/equivalence/reference.log 2>&1 \
	  || { tail -20 build/$*/equivalence/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQ_CLOCKS_$*)]"; \
	  $(if $(findstring $(comma),$(EQ_CLOCKS_$*)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > build/$*/equivalence/job.yaml
	cd $$(realpath build/$*/equivalence) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "equivalence of $* exit $$status"; exit $$status

equivalence: equivalence-router equivalence-quad

.PHONY: synth-router synth-quad equivalence

# options of the layout tool's own for revision B's ECO
export ECO_ROUTE_HOOK := $(CURDIR)/tools/eco_route.tcl
