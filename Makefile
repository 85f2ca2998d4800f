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
# two equivalence proofs run side by side. The bench at the other sizes builds with CI_JOBS jobs
# after the router's subset, in the same lane, because the quad's subset takes far longer. At most
# 2 x CI_JOBS + FLOW_CORES threads run at once. Every lane runs even after another fails, each
# writes its own log, which is printed whole at the end, and the run fails if any lane did. The
# flow's include provides flow-ci, so a checkout without it fails here.
CI_DIR := build/ci
ci_lanes = checks-router bench-sizes checks-quad flow early equivalence-router equivalence-quad
ci_lane = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(2) > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$(1): $$verdict ($$(( $$(date +%s) - start )) s, make $(2))" > $(CI_DIR)/$(1).verdict

ci: release-checks
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	start=$$(date +%s); \
	{ $(call ci_lane,checks-router,ci-checks-router); \
	  $(call ci_lane,bench-sizes,bench-sizes BENCH_JOBS=$(CI_JOBS)); } & \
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
# Each stage is planned from the machine's memory as well as its cores. A stage's steps run side by
# side only where the peak that they reached together, measured, and SIGNOFF_HEADROOM_GB for the rest
# of the machine fit MEM_TOTAL_KB (MemTotal unless given). Otherwise they run one after the other,
# which needs the largest of their peaks alone. Where even that does not fit, the release stops before
# its first step. A peak is a step's whole process tree, sampled every 5 s by scripts/mem_sample.py
# (run record Release 1.1, section Memory plan, and for the third stage run record Release 1.0,
# section Memory of the third stage). The sign-offs' peaks were measured at 15 jobs, or 8 in a pair;
# on a machine with more cores, SIGNOFF_JOBS = 15 keeps them valid.
#
# stage 1, the router's flow alone
# stage 2, the router's sign-off beside the quad's flow and revision B's ECO, or after them
# stage 3, the quad's and revision B's sign-offs, at SIGNOFF_PAIR_JOBS each or one after the other
# stage 4, the block targets of both revisions side by side or one after the other, then the ECO
#   count and the hand-off views
RELEASE_DIR := build/release
SIGNOFF_JOBS ?= $(shell nproc)
SIGNOFF_PAIR_JOBS ?= $(shell echo $$(( ($(SIGNOFF_JOBS) + 1) / 2 )))
MEM_TOTAL_KB ?= $(shell awk '/^MemTotal:/ { print $$2 }' /proc/meminfo)
SIGNOFF_HEADROOM_GB := 4
VIEWS_PEAK_GB := 1.8
STAGE2_PAIR_PEAK_GB := 38.9
STAGE2_ALONE_PEAK_GB := 37.1
SIGNOFF_PAIR_PEAK_GB := 50.2
SIGNOFF_ALONE_PEAK_GB := 30.8
TARGETS_PAIR_PEAK_GB := 3.4
TARGETS_ALONE_PEAK_GB := 1.8
release_steps := router-views quad-final quad-b targets targets-b eco-count handoff

# pair, sequence or none, from the peak together and the largest peak alone
release_plan = $(shell awk -v total=$(MEM_TOTAL_KB) -v pair=$(1) -v alone=$(2) -v headroom=$(SIGNOFF_HEADROOM_GB) \
  'BEGIN { gb = total / 1048576; print (pair + headroom <= gb ? "pair" : alone + headroom <= gb ? "sequence" : "none") }')
signoff_fits = $(shell awk -v total=$(MEM_TOTAL_KB) -v peak=$(1) -v headroom=$(SIGNOFF_HEADROOM_GB) \
  'BEGIN { print (peak + headroom <= total / 1048576 ? "fits" : "does not fit") }')
STAGE1_PLAN := $(if $(filter fits,$(call signoff_fits,$(VIEWS_PEAK_GB))),alone,none)
STAGE2_PLAN := $(call release_plan,$(STAGE2_PAIR_PEAK_GB),$(STAGE2_ALONE_PEAK_GB))
SIGNOFF_PLAN := $(call release_plan,$(SIGNOFF_PAIR_PEAK_GB),$(SIGNOFF_ALONE_PEAK_GB))
STAGE4_PLAN := $(call release_plan,$(TARGETS_PAIR_PEAK_GB),$(TARGETS_ALONE_PEAK_GB))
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

# Each stage has its own memory samples. A summary that can't be made fails the release.
release_sample = python3 scripts/mem_sample.py --out $(RELEASE_DIR)/memory_$(1).txt --steps $(release_steps) & sampler=$$!
release_sampled = kill $$sampler; wait $$sampler; \
  if python3 scripts/mem_sample.py --summary $(RELEASE_DIR)/memory_$(1).txt > $(RELEASE_DIR)/memory_$(1)_summary.txt; \
  then verdict=PASS; else verdict=FAIL; fi; \
  sed 's/^/$(1) /' $(RELEASE_DIR)/memory_$(1)_summary.txt | tee -a $(RELEASE_DIR)/memory_summary.txt; \
  echo "memory $(1): $$verdict ($$(grep -c . $(RELEASE_DIR)/memory_$(1).txt) lines sampled)" | tee -a $(release_verdicts)
release_stage_time = echo "$(1) ($(2)): $$(( $$(date +%s) - stage )) s" | tee -a $(RELEASE_DIR)/stages.txt

signoff-plan:
	@echo "stage 1 plan: $(STAGE1_PLAN); MemTotal $(MEM_TOTAL_KB) kB, $(SIGNOFF_HEADROOM_GB) GB headroom;" \
	  "the router's flow, $(VIEWS_PEAK_GB) GB, $(call signoff_fits,$(VIEWS_PEAK_GB))"
	@echo "stage 2 plan: $(STAGE2_PLAN); the router's sign-off at $(SIGNOFF_JOBS) jobs beside the flows," \
	  "$(STAGE2_PAIR_PEAK_GB) GB, $(call signoff_fits,$(STAGE2_PAIR_PEAK_GB));" \
	  "one after the other, $(STAGE2_ALONE_PEAK_GB) GB, $(call signoff_fits,$(STAGE2_ALONE_PEAK_GB))"
	@echo "stage 3 plan: $(SIGNOFF_PLAN); the pair at $(SIGNOFF_PAIR_JOBS) jobs each," \
	  "$(SIGNOFF_PAIR_PEAK_GB) GB, $(call signoff_fits,$(SIGNOFF_PAIR_PEAK_GB));" \
	  "one at a time at $(SIGNOFF_JOBS) jobs, $(SIGNOFF_ALONE_PEAK_GB) GB, $(call signoff_fits,$(SIGNOFF_ALONE_PEAK_GB))"
	@echo "stage 4 plan: $(STAGE4_PLAN); both revisions' targets side by side," \
	  "$(TARGETS_PAIR_PEAK_GB) GB, $(call signoff_fits,$(TARGETS_PAIR_PEAK_GB));" \
	  "one after the other, $(TARGETS_ALONE_PEAK_GB) GB, $(call signoff_fits,$(TARGETS_ALONE_PEAK_GB))"

signoff:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	echo "release of $$(git rev-parse HEAD 2> /dev/null || echo 'an unknown commit'), SIGNOFF_JOBS = $(SIGNOFF_JOBS)," \
	  "SIGNOFF_PAIR_JOBS = $(SIGNOFF_PAIR_JOBS), FLOW_CORES = $(FLOW_CORES), ECO_THREADS = $(ECO_THREADS)," \
	  "started $$(date -u +%FT%TZ)" | tee $(RELEASE_DIR)/settings.txt
	$(MAKE) --no-print-directory signoff-plan | tee -a $(RELEASE_DIR)/settings.txt
	@! grep -q '^stage [0-9] plan: none' $(RELEASE_DIR)/settings.txt || \
	  { echo "FAIL release: a stage does not fit in $(MEM_TOTAL_KB) kB"; exit 1; }
	stage=$$(date +%s); $(call release_sample,stage1); \
	$(call release_make,router-views); \
	$(call release_sampled,stage1); \
	$(call release_stage_time,stage 1,$(STAGE1_PLAN))
	stage=$$(date +%s); $(call release_sample,stage2); \
	if [ "$(STAGE2_PLAN)" = pair ]; then \
	  { $(call release_signoff,router,$(SIGNOFF_JOBS)); } & first=$$!; \
	  { $(call release_make,quad-final); $(call release_make,quad-b); } & second=$$!; \
	  wait $$first $$second; \
	else \
	  $(call release_make,quad-final); $(call release_make,quad-b); \
	  $(call release_signoff,router,$(SIGNOFF_JOBS)); \
	fi; \
	$(call release_sampled,stage2); \
	$(call release_stage_time,stage 2,$(STAGE2_PLAN))
	stage=$$(date +%s); $(call release_sample,stage3); \
	if [ "$(SIGNOFF_PLAN)" = pair ]; then \
	  { $(call release_signoff,quad,$(SIGNOFF_PAIR_JOBS)); } & first=$$!; \
	  { $(call release_signoff,quad_b,$(SIGNOFF_PAIR_JOBS)); } & second=$$!; \
	  wait $$first $$second; \
	else \
	  $(call release_signoff,quad,$(SIGNOFF_JOBS)); \
	  $(call release_signoff,quad_b,$(SIGNOFF_JOBS)); \
	fi; \
	$(call release_sampled,stage3); \
	$(call release_stage_time,stage 3,$(SIGNOFF_PLAN))
	stage=$$(date +%s); $(call release_sample,stage4); \
	if [ "$(STAGE4_PLAN)" = pair ]; then \
	  { $(call release_make,targets); } & first=$$!; \
	  { $(call release_make,targets-b); } & second=$$!; \
	  wait $$first $$second; \
	else \
	  $(call release_make,targets); \
	  $(call release_make,targets-b); \
	fi; \
	$(call release_make,eco-count); \
	$(call release_make,handoff); \
	$(call release_sampled,stage4); \
	$(call release_stage_time,stage 4,$(STAGE4_PLAN))
	@echo "release verdicts"
	@cat $(release_verdicts)
	@! grep -v '^[^:]*: PASS' $(release_verdicts) > /dev/null

# The release's own checks, which CI runs: the memory summary on a known sample and its refusal of
# an unparsed line, the power parts to a report without one, the plan of each stage at stand-in memory sizes, and a release that stops before
# its first step where a stage does not fit.
RELEASE_CHECK_DIR := build/release_check
RELEASE_CHECK_STAGE2_KB := 43253760
RELEASE_CHECK_STAGE2_PLAN := sequence
release-checks:
	rm -rf $(RELEASE_CHECK_DIR)
	mkdir -p $(RELEASE_CHECK_DIR)
	python3 scripts/mem_sample.py --summary tests/cases/mem_sample/samples.txt | tee $(RELEASE_CHECK_DIR)/summary.txt
	grep -qx 'peak router: 30.0 GB at 10:00:05 (timing 20.0, routing 6.0, signoff 4.0)' $(RELEASE_CHECK_DIR)/summary.txt
	grep -q '^peak together: 32.0 GB at 10:00:05 ' $(RELEASE_CHECK_DIR)/summary.txt
	! python3 scripts/mem_sample.py --summary tests/cases/mem_sample/unparsed.txt > $(RELEASE_CHECK_DIR)/unparsed.txt
	cat $(RELEASE_CHECK_DIR)/unparsed.txt
	grep -q '^FAIL memory summary: line 5 of ' $(RELEASE_CHECK_DIR)/unparsed.txt
	$(MAKE) --no-print-directory signoff-plan MEM_TOTAL_KB=100000000 | tee $(RELEASE_CHECK_DIR)/plan_large.txt
	test $$(grep -c '^stage [1-4] plan: \(pair\|alone\);' $(RELEASE_CHECK_DIR)/plan_large.txt) = 4
	$(MAKE) --no-print-directory signoff-plan MEM_TOTAL_KB=$(RELEASE_CHECK_STAGE2_KB) | tee $(RELEASE_CHECK_DIR)/plan_stage2.txt
	grep -q '^stage 2 plan: $(RELEASE_CHECK_STAGE2_PLAN);' $(RELEASE_CHECK_DIR)/plan_stage2.txt
	$(MAKE) --no-print-directory signoff-plan MEM_TOTAL_KB=20000000 | tee $(RELEASE_CHECK_DIR)/plan_small.txt
	grep -q '^stage 2 plan: none;' $(RELEASE_CHECK_DIR)/plan_small.txt
	! timeout 120 $(MAKE) --no-print-directory signoff MEM_TOTAL_KB=20000000 RELEASE_DIR=$(RELEASE_CHECK_DIR)/release \
	  > $(RELEASE_CHECK_DIR)/release_small.txt 2>&1
	tail -3 $(RELEASE_CHECK_DIR)/release_small.txt
	grep -q '^FAIL release: a stage does not fit in 20000000 kB' $(RELEASE_CHECK_DIR)/release_small.txt
	test ! -e $(RELEASE_CHECK_DIR)/release/verdicts.txt
	cp runs/power.csv $(RELEASE_CHECK_DIR)/power.csv
	! python3 scripts/power_parts.py --csv $(RELEASE_CHECK_DIR)/power.csv tests/cases/power_parts/no_leakage.json \
	  > $(RELEASE_CHECK_DIR)/power_parts.txt
	cat $(RELEASE_CHECK_DIR)/power_parts.txt
	grep -q '^FAIL power parts: .* has no figure leakage_power_mw' $(RELEASE_CHECK_DIR)/power_parts.txt
	cmp runs/power.csv $(RELEASE_CHECK_DIR)/power.csv

# The power split of the whole runs, in runs/power.csv, because sign-off's record check fails a whole
# run on any figure of runs/signoff.csv beyond its main ones: run after recording them.
power-parts:
	python3 scripts/power_parts.py build/signoff/router/report.json build/signoff/quad/report.json \
	  build/signoff/quad_b/report.json

.PHONY: signoff signoff-plan release-checks power-parts
