SHELL := /bin/bash
.DEFAULT_GOAL := all

comma := ,
empty :=
space := $(empty) $(empty)

LEVELS := router quad

# sources in compile order, as the design descriptions list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_router := $(call design_files,router)
RTL_quad := $(call design_files,quad)

# content stamps
# A stamp holds the sum of its inputs and is rewritten only when that sum changes, so a stage that
# depends on it is redone when an input's content changes and not when only its date does.
stamp = $(shell mkdir -p build/stamps; \
  sum=$$({ echo '$(3)'; sha256sum $(2) < /dev/null; } | sha256sum | cut -c1-64); \
  [ "$$(cat build/stamps/$(1) 2> /dev/null)" = "$$sum" ] || echo $$sum > build/stamps/$(1))build/stamps/$(1)

include tools/tools.mk
include tools/bench.mk
-include flow/flow.mk
-include scripts/targets.mk
-include eco/eco.mk
-include flow/handoff.mk

all: synth-router synth-quad

# testbench and protocol models
bench: $(BENCH_TARGETS)
	signoff run signoff/quad.toml --only design,bench --out build/signoff_bench/quad -j 4

model:
	$(MAKE) -C model/murphi

# Listed misses of the bench, each run fails on the frozen RTL (verification document, Listed misses).
# The target fails while any of them does. None is listed at present.
BENCH_MISSES :=

bench-misses: $(if $(strip $(BENCH_MISSES)),$(BENCH_DIR)/obj/quad_tb)
	@status=0; \
	if [ -z "$(strip $(BENCH_MISSES))" ]; then echo "bench-misses: no run is listed"; fi; \
	for plusargs in $(BENCH_MISSES); do \
	  name=miss_$$(echo "$$plusargs" | tr -d '+' | tr ',=' '__'); \
	  $(BENCH_DIR)/obj/quad_tb $$(echo "$$plusargs" | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  $(call bench_verdict,$(BENCH_DIR)/$$name.log); \
	  echo "$$plusargs: $$verdict, $$(grep -A1 -m1 'BENCH FAIL' $(BENCH_DIR)/$$name.log | tail -1)"; \
	done; \
	exit $$status

# constraints before routing
# The flow points EARLY_level at its placed DEF once a level places.
EARLY_router ?= build/router/synth/router.v
EARLY_quad ?= build/quad/synth/quad.v

early-router: $(EARLY_router)
	signoff run signoff/router.toml --early $(EARLY_router) --out build/signoff_early/router -j 4

early-quad: $(EARLY_quad)
	signoff run signoff/quad.toml --early $(EARLY_quad) --out build/signoff_early/quad -j 4

early: early-router early-quad

# equivalence of the routed netlists with the RTL
# The flow has stitched the scan chains by then, so scan_out is left out of the comparison.
equivalence-final-router: router-final
	$(MAKE) equivalence-router EQ_NETLIST_router=$(router_results)/6_final.v EQ_STITCHED_router=1

equivalence-final-quad: quad-final
	$(MAKE) equivalence-quad EQ_NETLIST_quad=$(quad_results)/6_final.v EQ_STITCHED_quad=1

equivalence-final: equivalence-final-router equivalence-final-quad

# checks of every landing
CI_JOBS ?= 3
ci-checks-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/$* -j $(CI_JOBS)

ci-checks: $(CI_CHECK_TARGETS)
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory ci-checks-$$level || status=1; \
	done; \
	exit $$status

# The checks run in lanes side by side: each level's sign-off subset (CI_JOBS jobs each), and both
# levels' flows through detailed routing (FLOW_CORES threads), after which the early runs and the
# two equivalence proofs run side by side. At most 2 x CI_JOBS + FLOW_CORES threads run at once. Every
# lane runs even after another fails, each writes its own log, which is printed whole at the end,
# and the run fails if any lane did. The flow's include provides flow-ci, so a checkout without it
# fails here.
CI_DIR := build/ci
ci_lanes = checks-router checks-quad flow early equivalence-router equivalence-quad
ci_lane = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(2) > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$(1): $$verdict ($$(( $$(date +%s) - start )) s, make $(2))" > $(CI_DIR)/$(1).verdict

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	start=$$(date +%s); \
	{ $(call ci_lane,checks-router,ci-checks-router); } & \
	{ $(call ci_lane,checks-quad,ci-checks-quad); } & \
	{ $(call ci_lane,flow,flow-ci); \
	  { $(call ci_lane,early,early); } & \
	  { $(call ci_lane,equivalence-router,equivalence-final-router); } & \
	  { $(call ci_lane,equivalence-quad,equivalence-final-quad); } & \
	  wait; } & \
	wait; \
	for lane in $(ci_lanes); do \
	  echo "=== $$lane"; cat $(CI_DIR)/$$lane.log; \
	done; \
	echo "=== lanes"; \
	for lane in $(ci_lanes); do \
	  cat $(CI_DIR)/$$lane.verdict 2> /dev/null || echo "$$lane: FAIL (no verdict)"; \
	done | tee $(CI_DIR)/verdicts.txt; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	! grep -v ': PASS ' $(CI_DIR)/verdicts.txt > /dev/null

.PHONY: all bench bench-misses model early early-router early-quad equivalence-final equivalence-final-router \
  equivalence-final-quad ci-checks ci

# release
# Every level and revision is built to GDS, each sign-off run writes its own folder, and the
# project's own checks follow. Every step runs even after one fails, and each adds its verdict and
# wall time to one list, which decides the target's exit. Each whole sign-off runs with --release,
# so nothing may stand open, and without --record, so that its record check holds the run's figures
# to runs/signoff.csv: the release reproduces the recorded runs or fails. The flows' thread counts
# stay pinned (FLOW_CORES, ECO_THREADS), so that the layouts repeat exactly.
# Steps that don't depend on each other run side by side: the router's sign-off beside the quad's
# flow and revision B's ECO, which read only the router's views; then the quad's and revision B's
# sign-offs, which both need the router's run for their level check. Each side writes its own log, and
# the next stage starts once both sides have ended.
#
# The third stage is planned from the machine's memory as well as its cores. Its two sign-offs run
# side by side at SIGNOFF_PAIR_JOBS each only where the sum of their own peaks at that job count and
# SIGNOFF_HEADROOM_GB for the rest of the machine fit MEM_TOTAL_KB (MemTotal unless given); otherwise
# one after the other at SIGNOFF_JOBS each, which needs the larger of their peaks alone at that count.
# A peak is a sign-off's whole process tree, sampled every 5 s by scripts/mem_sample.py (run record
# Release 1.0, section Memory of the third stage). At 8 jobs each, side by side, the quad's peaked at
# 25.5 GB and revision B's at 24.7 GB, each while its mutants check ran, and the pair needs their sum
# where those checks meet, as they did when one of release 1.0's runs was killed at 47.8 GB. Alone at
# 15 jobs, revision B's peaked at 30.5 GB and the quad's at 28.8 GB. On the 47 GB build machine the
# pair does not fit, so its sign-offs run one after the other.
RELEASE_DIR := build/release
SIGNOFF_JOBS ?= $(shell nproc)
SIGNOFF_PAIR_JOBS ?= $(shell echo $$(( ($(SIGNOFF_JOBS) + 1) / 2 )))
MEM_TOTAL_KB ?= $(shell awk '/^MemTotal:/ { print $$2 }' /proc/meminfo)
SIGNOFF_PAIR_PEAK_GB := 50.2
SIGNOFF_ALONE_PEAK_GB := 30.5
SIGNOFF_HEADROOM_GB := 4
SIGNOFF_PLAN := $(shell awk -v total=$(MEM_TOTAL_KB) -v pair=$(SIGNOFF_PAIR_PEAK_GB) -v headroom=$(SIGNOFF_HEADROOM_GB) \
  'BEGIN { print (pair + headroom <= total / 1048576 ? "pair" : "sequence") }')
release_verdicts = $(RELEASE_DIR)/verdicts.txt

# The steps reach make through a variable, so that make -n lists them without dry runs of the flow.
release_make = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(1) > $(RELEASE_DIR)/make_$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  tail -5 $(RELEASE_DIR)/make_$(1).log; \
  echo "make $(1): $$verdict ($$(( $$(date +%s) - start )) s)" | tee -a $(release_verdicts)
release_signoff = start=$$(date +%s); \
  signoff run signoff/$(1).toml --release --out build/signoff/$(1) -j $(2) \
  > $(RELEASE_DIR)/signoff_$(1).log 2>&1; \
  line=$$(tail -1 $(RELEASE_DIR)/signoff_$(1).log); \
  case "$$line" in "SIGNOFF PASS "*|"SIGNOFF PASS") verdict=PASS;; *) verdict=FAIL;; esac; \
  echo "signoff $(1): $$verdict ($$line; $$(( $$(date +%s) - start )) s, $(2) jobs)" | tee -a $(release_verdicts)

signoff_fits = $(shell awk -v total=$(MEM_TOTAL_KB) -v peak=$(1) -v headroom=$(SIGNOFF_HEADROOM_GB) \
  'BEGIN { print (peak + headroom <= total / 1048576 ? "fits" : "does not fit") }')

signoff-plan:
	@echo "stage 3 plan: $(SIGNOFF_PLAN); MemTotal $(MEM_TOTAL_KB) kB; the pair at $(SIGNOFF_PAIR_JOBS) jobs each," \
	  "$(SIGNOFF_PAIR_PEAK_GB) GB with $(SIGNOFF_HEADROOM_GB) GB headroom, $(call signoff_fits,$(SIGNOFF_PAIR_PEAK_GB));" \
	  "one at a time at $(SIGNOFF_JOBS) jobs, $(SIGNOFF_ALONE_PEAK_GB) GB, $(call signoff_fits,$(SIGNOFF_ALONE_PEAK_GB))"

# Memory in use by the sign-offs is sampled through the second and third stages.
signoff:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	echo "release of $$(git rev-parse HEAD 2> /dev/null || echo 'an unknown commit'), SIGNOFF_JOBS = $(SIGNOFF_JOBS)," \
	  "SIGNOFF_PAIR_JOBS = $(SIGNOFF_PAIR_JOBS), FLOW_CORES = $(FLOW_CORES), ECO_THREADS = $(ECO_THREADS)," \
	  "started $$(date -u +%FT%TZ)" | tee $(RELEASE_DIR)/settings.txt
	$(MAKE) --no-print-directory signoff-plan | tee -a $(RELEASE_DIR)/settings.txt
	stage=$$(date +%s); $(call release_make,router-views); \
	echo "stage 1: $$(( $$(date +%s) - stage )) s" | tee -a $(RELEASE_DIR)/stages.txt
	python3 scripts/mem_sample.py --out $(RELEASE_DIR)/memory.txt & sampler=$$!; \
	stage=$$(date +%s); \
	{ $(call release_signoff,router,$(SIGNOFF_JOBS)); } & first=$$!; \
	{ $(call release_make,quad-final); $(call release_make,quad-b); } & second=$$!; \
	wait $$first $$second; \
	echo "stage 2: $$(( $$(date +%s) - stage )) s" | tee -a $(RELEASE_DIR)/stages.txt; \
	stage=$$(date +%s); \
	if [ "$(SIGNOFF_PLAN)" = pair ]; then \
	  { $(call release_signoff,quad,$(SIGNOFF_PAIR_JOBS)); } & first=$$!; \
	  { $(call release_signoff,quad_b,$(SIGNOFF_PAIR_JOBS)); } & second=$$!; \
	  wait $$first $$second; \
	else \
	  $(call release_signoff,quad,$(SIGNOFF_JOBS)); \
	  $(call release_signoff,quad_b,$(SIGNOFF_JOBS)); \
	fi; \
	echo "stage 3 ($(SIGNOFF_PLAN)): $$(( $$(date +%s) - stage )) s" | tee -a $(RELEASE_DIR)/stages.txt; \
	kill $$sampler; wait $$sampler; \
	python3 scripts/mem_sample.py --summary $(RELEASE_DIR)/memory.txt | tee $(RELEASE_DIR)/memory_summary.txt
	stage=$$(date +%s); \
	$(call release_make,targets); \
	$(call release_make,targets-b); \
	$(call release_make,eco-count); \
	$(call release_make,handoff); \
	echo "stage 4: $$(( $$(date +%s) - stage )) s" | tee -a $(RELEASE_DIR)/stages.txt
	@echo "release verdicts"
	@cat $(release_verdicts)
	@! grep -v '^[^:]*: PASS' $(release_verdicts) > /dev/null

.PHONY: signoff signoff-plan
