# PLANTED RAM FAULTS
# The bench's planted runs (+test=bist_fault), with tb/scar_tb_ram_fault.sv bound into every RAM model. The
# sign-off's bench may not reach into the design, so these runs are made here: Poppy on the RTL and on the
# synthesized and routed netlists, Verilator on the RTL. Each run gets the first clock's period of design.json, as
# the sign-off gives it, and passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL line, since the
# fault module reports on lines of its own. Verilator's closing lines, which begin with "- ", are not counted.
FAULT_DIR ?= $(BUILD)/faults
FAULT_NAMES ?= stuck0 stuck1 rise fall decoder coupling two
FAULT_BENCH = $(BENCH_FILES) tb/scar_tb_ram_fault.sv
FAULT_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
FAULT_POPPY = $(SIMULATOR) sim $(SIM_LIBRARIES) $(BENCH_INCLUDES) --timescale 1ns/1ps -nospecify --threads 2 \
  --build-threads 2 --seed 1 --cache $(FAULT_DIR)/cache

# One log a fault, named by the design's label $(1); $(2) runs the bench with the plusargs that follow it
fault_runs = mkdir -p $(FAULT_DIR) && rm -f $@ && status=0; seed=20; for fault in $(FAULT_NAMES); do \
  seed=$$((seed + 1)); log=$(FAULT_DIR)/$(1)_$$fault.log; start=$$(date +%s); \
  $(2) +test=bist_fault +fault=$$fault +seed=$$seed +period_ns=$(FAULT_PERIOD_NS) > $$log 2>&1; result=$$?; \
  last=$$(grep -v '^- ' $$log | tail -1); echo "$(1) +fault=$$fault: $$last ($$(( $$(date +%s) - start )) s)"; \
  test $$result -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q '^BENCH FAIL' $$log \
    || { status=1; grep -m 3 '^BENCH FAIL' $$log; }; \
done; test $$status -eq 0 && touch $@

$(FAULT_DIR)/rtl.passed: FORCE
	$(call fault_runs,rtl,$(FAULT_POPPY) $(RTL_FILES) $(FAULT_BENCH) --top $(BENCH_TOP))

$(FAULT_DIR)/synth.passed: $(SYNTH_DIR)/scar.v FORCE
	$(call fault_runs,synth,$(FAULT_POPPY) $(SYNTH_DIR)/scar.v $(FAULT_BENCH) --top $(BENCH_TOP))

$(FAULT_DIR)/route.passed: $(LAYOUT_DIR)/5_route.v FORCE
	$(call fault_runs,route,$(FAULT_POPPY) $(LAYOUT_DIR)/5_route.v $(FAULT_BENCH) --top $(BENCH_TOP))

# Verilator builds the bench once, with the kit's RAM and cell models and at the sign-off's optimization
FAULT_VERILATOR_DIR := $(FAULT_DIR)/verilator
$(FAULT_VERILATOR_DIR)/bench: $(RTL_FILES) $(FAULT_BENCH) $(wildcard tb/*.svh)
	mkdir -p $(FAULT_VERILATOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --Mdir $(FAULT_VERILATOR_DIR)/obj --top-module $(BENCH_TOP) -o bench \
	  $(BENCH_INCLUDES) $(SIM_LIBRARIES) $(RTL_FILES) $(FAULT_BENCH) --build-jobs $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(FAULT_VERILATOR_DIR)/build.log 2>&1 \
	  || { grep -m 10 -i error $(FAULT_VERILATOR_DIR)/build.log; exit 1; }
	cp $(FAULT_VERILATOR_DIR)/obj/bench $@

$(FAULT_DIR)/verilator.passed: $(FAULT_VERILATOR_DIR)/bench
	$(call fault_runs,verilator,$(FAULT_VERILATOR_DIR)/bench +verilator+seed+1)
