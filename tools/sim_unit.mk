# UNIT BENCHES
# Every bench in tb/unit on the sources that UNIT_SOURCES names, once for each of its tests where it takes +test. The
# RTL is read as a library, so that a stand-in that a bench defines (the accumulation bench's solver lane) takes the
# place of the RTL's module. A run passes when the simulator exits 0 and the log holds the line BENCH PASS and no
# BENCH FAIL. UNIT_BENCHES may name fewer benches.
UNIT_DIR ?= $(BUILD)/unit
UNIT_BENCHES ?= $(patsubst tb/unit/scar_%_tb.sv,%,$(wildcard tb/unit/scar_*_tb.sv))
UNIT_TESTS_regs := registers core_reset apb_reset both_resets bist_first
UNIT_TESTS_solver_lane := stream random abort
UNIT_RUNS := $(foreach bench,$(UNIT_BENCHES),$(or $(addprefix $(bench)=,$(UNIT_TESTS_$(bench))),$(bench)))
UNIT_RTL := $(addprefix $(UNIT_SOURCES)/,$(RTL_FILES))
UNIT_VECTORS := $(UNIT_DIR)/solver_lane_vectors.hex

# One log a run, named by bench and test; only the solver lane bench reads +vectors
$(UNIT_DIR)/passed: $(UNIT_COPY) FORCE
	rm -f $@
	mkdir -p $(UNIT_DIR)
	test -n "$(UNIT_RUNS)" || { echo "no unit bench found in tb/unit"; exit 1; }
	python3 $(UNIT_SOURCES)/tb/unit/scar_solver_lane_vectors.py --out $(UNIT_VECTORS)
	status=0; for run in $(UNIT_RUNS); do \
	  bench=$${run%%=*}; test=$${run#$$bench}; test=$${test#=}; log=$(UNIT_DIR)/$$bench$${test:+_$$test}.log; \
	  start=$$(date +%s); \
	  $(SIMULATOR) sim $(SIM_LIBRARIES) $(addprefix -v ,$(UNIT_RTL)) $(UNIT_SOURCES)/tb/unit/scar_$${bench}_tb.sv \
	    --top scar_$${bench}_tb -nospecify --threads 1 --build-threads 1 --seed 1 $${test:++test=$$test} \
	    +vectors=$(UNIT_VECTORS) > $$log 2>&1; result=$$?; \
	  if test $$result -eq 0 && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    verdict="BENCH PASS"; \
	  else \
	    verdict="$$(grep -m 1 '^BENCH FAIL' $$log || echo 'no BENCH PASS line'), exit $$result"; status=1; \
	  fi; \
	  echo "$$bench$${test:+ +test=$$test}: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	  test "$$verdict" = "BENCH PASS" || grep -m 3 -E '^(ERROR|FATAL)|error:' $$log; \
	done; exit $$status
	touch $@
