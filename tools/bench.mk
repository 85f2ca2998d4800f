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

$(BENCH_DIR)/obj/quad_tb: $(BENCH_DIR)/quad.f
	rm -rf $(BENCH_DIR)/obj
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module quad_tb -f $(BENCH_DIR)/quad.f --Mdir $(BENCH_DIR)/obj -o quad_tb > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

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

BENCH_TARGETS += bench-sim

.PHONY: bench-sim bench-poppy
