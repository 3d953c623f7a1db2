# Top-level testbench in Poppy and Verilator

BENCH_BUILD ?= $(or $(BUILD),build)/bench
BENCH_RUNS ?= smoke random contention fallback+fallrate+queued link ahb+ahbreset errors align+tail spacing resets+rxphase+rxpause saturation workload
BENCH_PERIOD_NS ?= 0.85

# Flit widths besides the one in rtl/fwd_pkg.sv
bench_width := $(shell sed -nE 's/.*localparam int FLIT_W = ([0-9]+);.*/\1/p' rtl/fwd_pkg.sv)
BENCH_WIDTHS ?= $(filter-out $(bench_width),192 256 384 448)
BENCH_STARTS ?= 1 2 3
BENCH_START_RUNS ?= resets
SIM_THREADS ?= 4
POPPY ?= poppy
VERILATOR ?= verilator

# Models of the kit cells that the RTL instantiates, read as libraries
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BENCH_CELLS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
bench_libraries = $(addprefix -v ,$(BENCH_CELLS))

# The testbench's own list (tb/bench.f) names the RTL files that it was written against. Files that
# the top's design description adds since then go in after its RTL, in a copy in the build folder.
bench_list := $(BENCH_BUILD)/bench.f
bench_sources = $(shell cat $(bench_list) 2>/dev/null)
poppy_sim = $(POPPY) sim --top fwd_tb --threads 1 --build-threads $(SIM_THREADS) $(bench_libraries)

# Run each of $(3) with the command $(2), logs in $(BENCH_BUILD)/$(1). A run passes when it
# exits 0 and its last line, past the simulator's own closing lines, is BENCH PASS. A run that
# is listed in tb/pending and ends with BENCH FAIL is reported as a known miss. One that could
# not run fails, listed or not.
define bench_loop
	@mkdir -p $(BENCH_BUILD)/$(1)
	@failed=""; missed=""; \
	for run in $(3); do \
	  log=$(BENCH_BUILD)/$(1)/$$run.log; \
	  start=$$(date +%s%N); \
	  status=0; \
	  $(2) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  listed=no; \
	  if grep -q "^fwd_top:bench:test=$$run " tb/pending 2>/dev/null; then listed=yes; fi; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    result=pass; \
	    if [ $$listed = yes ]; then result="pass, still listed in tb/pending"; fi; \
	  elif [ $$listed = yes ] && grep -q '^BENCH FAIL' $$log; then \
	    result="FAIL (known miss)"; missed="$$missed $$run"; \
	  else \
	    result="FAIL: $$last"; failed="$$failed $$run"; \
	  fi; \
	  printf '%-14s %-11s %7d ms  %s\n' "$(1)" $$run $$ms "$$result"; \
	done; \
	if [ -n "$$missed" ]; then echo "$(1): known misses:$$missed"; fi; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed (logs in $(BENCH_BUILD)/$(1))"; exit 1; fi
endef

.PHONY: bench-filelist bench bench-verilator bench-widths bench-random-start

bench-filelist:
	@mkdir -p $(BENCH_BUILD)
	@{ grep '^rtl/' tb/bench.f; \
	   for file in $$(scripts/design_files.py designs/fwd_top.json); do grep -qx "$$file" tb/bench.f || echo "$$file"; done; \
	   grep -v '^rtl/' tb/bench.f; } > $(BENCH_BUILD)/bench.f.tmp
	@if cmp -s $(BENCH_BUILD)/bench.f.tmp $(BENCH_BUILD)/bench.f; then rm -f $(BENCH_BUILD)/bench.f.tmp; \
	 else mv $(BENCH_BUILD)/bench.f.tmp $(BENCH_BUILD)/bench.f; echo "bench-filelist: $$(wc -l < $(BENCH_BUILD)/bench.f) files in $(BENCH_BUILD)/bench.f"; fi

# Every run in Poppy, in four states
bench: bench-filelist
	$(call bench_loop,poppy,$(poppy_sim) -f $(bench_list) --cache $(BENCH_BUILD)/poppy/cache,$(BENCH_RUNS))

# Every run in Verilator, built the way sign-off builds the testbench
$(BENCH_BUILD)/verilator/obj/Vfwd_tb: $(bench_list) $(bench_sources) $(BENCH_CELLS)
	@mkdir -p $(BENCH_BUILD)/verilator
	@echo "verilator: building the testbench, log in $(BENCH_BUILD)/verilator/build.log"
	@$(VERILATOR) --binary --timing -Wno-fatal -f $(bench_list) $(bench_libraries) --top-module fwd_tb \
	  -Mdir $(BENCH_BUILD)/verilator/obj -j $(SIM_THREADS) -o Vfwd_tb \
	  > $(BENCH_BUILD)/verilator/build.log 2>&1 || { grep '%Error' $(BENCH_BUILD)/verilator/build.log | head -20; exit 1; }

bench-verilator: bench-filelist
	@$(MAKE) --no-print-directory $(BENCH_BUILD)/verilator/obj/Vfwd_tb
	$(call bench_loop,verilator,$(BENCH_BUILD)/verilator/obj/Vfwd_tb,$(BENCH_RUNS))

# Every run at other flit widths, with a copy of the package in place of rtl/fwd_pkg.sv
bench-widths: $(addprefix bench-width-,$(BENCH_WIDTHS))

bench-width-%: bench-filelist
	@mkdir -p $(BENCH_BUILD)/width$*
	@sed -E 's/(localparam int FLIT_W = )[0-9]+;/\1$*;/' rtl/fwd_pkg.sv > $(BENCH_BUILD)/width$*/fwd_pkg.sv
	@grep -q 'localparam int FLIT_W = $*;' $(BENCH_BUILD)/width$*/fwd_pkg.sv || \
	  { echo "bench-widths: no FLIT_W declaration to change in rtl/fwd_pkg.sv"; exit 1; }
	@sed 's#^rtl/fwd_pkg.sv$$#$(BENCH_BUILD)/width$*/fwd_pkg.sv#' $(bench_list) > $(BENCH_BUILD)/width$*/bench.f
	$(call bench_loop,width$*,$(poppy_sim) -f $(BENCH_BUILD)/width$*/bench.f --cache $(BENCH_BUILD)/width$*/cache,$(BENCH_RUNS))

# The reset run with the design starting from random two-state values
bench-random-start: $(addprefix bench-random-start-,$(BENCH_STARTS))

bench-random-start-%: bench-filelist
	$(call bench_loop,random-start$*,$(poppy_sim) -f $(bench_list) --cache $(BENCH_BUILD)/start$*/cache \
	  --two-state=random:$* --two-state-module fwd_top,$(BENCH_START_RUNS))

# Four-state simulation command of the unit tests and the measuring scripts
SIM_RUN ?= $(POPPY) sim --threads 1 --build-threads $(SIM_THREADS)
