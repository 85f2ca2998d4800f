# testbench runs

VERILATOR ?= verilator
BENCH_DIR := build/tb
BENCH_PERIOD_NS ?= 0.952
BENCH_SEED ?= 1
BENCH_MODELS := rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_256x32.sv rtl/models/ICGx1_ASAP7_75t_R.sv
BENCH_SOURCES := $(RTL_quad) $(BENCH_MODELS) $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/quad.json)

# The design's files, the macro and clock-gate models, then the bench's files, one a line.
$(BENCH_DIR)/quad.f: designs/quad.json $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

# one plusargs entry a line, as designs/quad.json lists the runs
$(BENCH_DIR)/runs.txt: designs/quad.json
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/quad.json > $@

# build of the bench in the folder $(1)
BENCH_JOBS ?= 4
define bench_build
rm -rf $(1)/obj
$(VERILATOR) --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module quad_tb -f $(1)/quad.f --Mdir $(1)/obj -o quad_tb > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }
endef

$(BENCH_DIR)/obj/quad_tb: $(BENCH_DIR)/quad.f
	$(call bench_build,$(BENCH_DIR))

# A run passes when its last line is BENCH PASS and no line reports a failure. Verilator's
# closing report, whose lines begin with a dash, comes after the bench's last line.
define bench_verdict
if grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $(1); then verdict=pass; else verdict=FAIL; status=1; fi
endef

bench-sim: $(BENCH_DIR)/obj/quad_tb $(BENCH_DIR)/runs.txt
	@status=0; total=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/quad_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	  total=$$(awk -v total=$$total -v seconds=$$seconds 'BEGIN { printf "%.2f", total + seconds }'); \
	  $(call bench_verdict,$(BENCH_DIR)/$$name.log); \
	  printf '%-32s %-5s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/$$name.log | tr '\n' ' ')"; \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'all runs %.2f s\n' $$total; \
	exit $$status

bench-poppy: $(BENCH_DIR)/quad.f $(BENCH_DIR)/runs.txt
	@status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_DIR)/quad.f --top quad_tb --seed $(BENCH_SEED) --timescale 1ns/1ps --threads 4 --build-threads 4 \
	    --cache $(BENCH_DIR)/poppy $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/poppy_$$name.log 2>&1 || status=1; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	  $(call bench_verdict,$(BENCH_DIR)/poppy_$$name.log); \
	  printf '%-32s %-5s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/poppy_$$name.log | tr '\n' ' ')"; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status

# the other sizes
# Each size builds in its own folder from a copy of the package that differs in VCS_PER_SET
# alone. heads and fault_repair are left out, because their cases need VC indices that exist,
# or differ, only at 3. fault_timing and resets run at 2 only, because at 1 a packet that they
# hold open at a receiver fits whole into its 64 credits. apb and power_on carry no traffic that
# the size changes.
BENCH_SIZES := 1 2
BENCH_SIZE_RUNS := +test=workload +test=latency +test=stream +test=random,+seed=1 +test=fill
BENCH_SIZE_RUNS_2 := +test=fault_timing +test=resets
bench_size_dir = build/tb_vcs$(1)

build/tb_vcs%/ikaite_pkg.sv: rtl/common/ikaite_pkg.sv
	mkdir -p $(@D)
	sed 's/^  localparam int VCS_PER_SET = 3;$$/  localparam int VCS_PER_SET = $*;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1 && grep -qx '  localparam int VCS_PER_SET = $*;' $@ \
	  || { echo "FAIL $@: VCS_PER_SET is not the only change, or not $*"; rm -f $@; exit 1; }

build/tb_vcs%/quad.f: build/tb_vcs%/ikaite_pkg.sv designs/quad.json $(BENCH_SOURCES)
	printf '%s\n' $(patsubst rtl/common/ikaite_pkg.sv,$(@D)/ikaite_pkg.sv,$(BENCH_SOURCES)) > $@
	grep -qx '$(@D)/ikaite_pkg.sv' $@ || { echo "FAIL $@ does not name the copied package"; rm -f $@; exit 1; }

build/tb_vcs%/obj/quad_tb: build/tb_vcs%/quad.f
	$(call bench_build,$(call bench_size_dir,$*))

.PRECIOUS: build/tb_vcs%/ikaite_pkg.sv build/tb_vcs%/quad.f build/tb_vcs%/obj/quad_tb

# one line for each run, then the size's verdict
bench-size-%: build/tb_vcs%/obj/quad_tb
	@dir=$(call bench_size_dir,$*); status=0; failed=0; count=0; total=0; \
	for run in $(BENCH_SIZE_RUNS) $(BENCH_SIZE_RUNS_$*); do \
	  name=$$(echo "$$run" | tr -d '+'); \
	  start=$$(date +%s.%N); \
	  $$dir/obj/quad_tb $$(echo "$$run" | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$dir/$$name.log 2>&1; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	  total=$$(awk -v total=$$total -v seconds=$$seconds 'BEGIN { printf "%.2f", total + seconds }'); \
	  $(call bench_verdict,$$dir/$$name.log); \
	  count=$$((count + 1)); \
	  if [ $$verdict = FAIL ]; then \
	    failed=$$((failed + 1)); \
	    reason=$$(grep -A1 -m1 'BENCH FAIL' $$dir/$$name.log | tail -1); \
	    [ -n "$$reason" ] || reason=$$(grep -m1 '%Error\|^ERROR' $$dir/$$name.log); \
	  else \
	    reason=$$(grep '^FIGURE' $$dir/$$name.log | tr '\n' ' '); \
	  fi; \
	  printf '  VCS_PER_SET = %s %-24s %-5s %6.2f s  %s\n' $* "$$name" $$verdict $$seconds "$$reason"; \
	done; \
	if [ $$failed = 0 ]; then \
	  echo "bench at VCS_PER_SET = $*: PASS ($$count runs, $$total s)"; \
	else \
	  echo "bench at VCS_PER_SET = $*: FAIL ($$failed of $$count runs failed, $$total s)"; \
	fi; \
	exit $$status

# Every size is built and run even after another fails, and the target fails if any run did.
bench-sizes:
	@status=0; \
	for size in $(BENCH_SIZES); do \
	  $(MAKE) --no-print-directory bench-size-$$size || status=1; \
	  test -x $(call bench_size_dir,$$size)/obj/quad_tb || { echo "bench at VCS_PER_SET = $$size: FAIL (no build)"; status=1; }; \
	done; \
	exit $$status

BENCH_TARGETS += bench-sim

.PHONY: bench-sim bench-poppy bench-sizes
