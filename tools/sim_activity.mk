# WORKLOAD ACTIVITY
# The bench's workload run on the RTL, first with every signal dumped at time 0 for the names alone, then with the
# dump module that the activity report writes from those names and the routed netlist. A dump run passes only on
# exit 0 with BENCH PASS as its last line.
ACTIVITY_SIM = $(SIMULATOR) sim $(SIM_LIBRARIES) $(BENCH_INCLUDES) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) \
  -nospecify --threads 1 --build-threads 1 --seed 1 +test=workload +seed=1

$(ACTIVITY_DIR)/scope.vcd: tb/activity/scar_activity_scope.sv FORCE
	mkdir -p $(@D)
	rm -f $@
	$(ACTIVITY_SIM) $< --top scar_activity_scope +scope_dump=$@ > $(@D)/scope.log 2>&1 \
	  || { tail -20 $(@D)/scope.log; rm -f $@; exit 1; }

$(ACTIVITY_DIR)/workload.vcd: $(ACTIVITY_DIR)/scar_activity_dump.sv
	rm -f $@ $(ACTIVITY_END)
	$(ACTIVITY_SIM) $< --top scar_activity_dump > $(@D)/workload.log 2>&1; result=$$?; \
	  grep '^FIGURE workload' $(@D)/workload.log; \
	  test $$result -eq 0 && test "$$(tail -1 $(@D)/workload.log)" = "BENCH PASS" \
	  || { tail -20 $(@D)/workload.log; rm -f $@; exit 1; }
