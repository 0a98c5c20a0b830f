# BENCH AT OTHER LANE COUNTS
# The model's cases are generated for each lane count in the build folder, since tests/cases holds those of the
# design's one lane. The bench instantiates the top with its default parameters, so each lane count gets a copy of
# the top file with that default, and +lanes tells the bench that count. LANES_RTL may name another copy of the
# RTL, and LANES_BENCH another count for +lanes, which the bench must refuse.
LANES_DIR ?= $(BUILD)/lanes
LANES_COUNTS ?= 2 4
LANES_RUNS ?= workload=1 stalls=2 gap=3 fault=5 bist_stall=4 ridge_write=7
LANES_RTL ?= $(RTL_FILES)
LANES_BENCH ?=
LANES_TOP := $(filter %/scar.v,$(LANES_RTL))

$(LANES_DIR)/cases_L%/meta.sha256: model/gen_cases.py model/scar_model.py
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 model/gen_cases.py --lanes $* --out $(@D) > $(LANES_DIR)/cases_L$*.log
	sha256sum $(@D)/*/meta.hex > $@

$(LANES_DIR)/rtl_L%/scar.v: $(LANES_TOP) FORCE
	mkdir -p $(@D)
	sed 's/^  parameter SOLVER_LANES = 1$$/  parameter SOLVER_LANES = $*/' $(LANES_TOP) > $@.new
	grep -q '^  parameter SOLVER_LANES = $*$$' $@.new || { echo "$(LANES_TOP): no SOLVER_LANES default to change"; exit 1; }
	mv $@.new $@

# One log a run, named by lane count and test
$(LANES_DIR)/passed: $(foreach lanes,$(LANES_COUNTS),$(LANES_DIR)/cases_L$(lanes)/meta.sha256 $(LANES_DIR)/rtl_L$(lanes)/scar.v) FORCE
	rm -f $@
	status=0; for lanes in $(LANES_COUNTS); do for run in $(LANES_RUNS); do \
	  test=$${run%=*}; seed=$${run#*=}; log=$(LANES_DIR)/L$${lanes}_$$test.log; \
	  start=$$(date +%s); \
	  $(SIMULATOR) sim $(SIM_LIBRARIES) $(BENCH_INCLUDES) $(LANES_DIR)/rtl_L$$lanes/scar.v $(filter-out $(LANES_TOP),$(LANES_RTL)) \
	    $(BENCH_FILES) --top $(BENCH_TOP) -nospecify --threads 1 --build-threads 1 --seed 1 \
	    +test=$$test +seed=$$seed +lanes=$(or $(LANES_BENCH),$$lanes) +cases=$(LANES_DIR)/cases_L$$lanes > $$log 2>&1; result=$$?; \
	  last=$$(tail -1 $$log); echo "L=$$lanes +test=$$test +seed=$$seed: $$last ($$(( $$(date +%s) - start )) s)"; \
	  test $$result -eq 0 && test "$$last" = "BENCH PASS" || { status=1; grep -m 3 '^BENCH FAIL' $$log; }; \
	done; done; exit $$status
	touch $@
