# SCAN AND FOUR-STATE NETLIST SIMULATION
SCAN_DIR := $(BUILD)/scan
SCAN_STAGE ?= 3_place
# A routed netlist is the release layout's, whose chains an ECO keeps
SCAN_NETLIST ?= $(if $(filter 5_route,$(SCAN_STAGE)),$(LAYOUT_DIR),$(FLOW_DIR))/$(SCAN_STAGE).v
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
RESET_NETLISTS ?= $(SYNTH_DIR)/scar.v $(SCAN_NETLIST)
GATE_SIM = $(SIMULATOR) sim $(SIM_LIBRARIES) --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 --seed 1

$(FLOW_DIR)/reports/scan_chains.txt: $(FLOW_DIR)/3_place.odb ;

# Shift through every chain, with the expected lengths taken from the stitching report
$(SCAN_DIR)/shift.passed: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan/scar_scan_shift_tb.v FORCE
	mkdir -p $(SCAN_DIR)
	rm -f $@
	lengths=$$(awk '/^chain / {printf "+chain%d=%d ", $$2, $$6}' $(SCAN_CHAINS)); \
	$(GATE_SIM) $(SCAN_NETLIST) tb/scan/scar_scan_shift_tb.v --top scar_scan_shift_tb $$lengths \
	  > $(SCAN_DIR)/shift.log 2>&1; result=$$?; \
	grep -E '^(chain|SCAN)' $(SCAN_DIR)/shift.log; \
	test $$result -eq 0 && tail -1 $(SCAN_DIR)/shift.log | grep -q '^SCAN PASS'
	touch $@

# Reset from unknown state on each netlist, one log a netlist
$(SCAN_DIR)/reset.passed: $(RESET_NETLISTS) tb/scan/scar_reset_x_tb.v FORCE
	mkdir -p $(SCAN_DIR)
	rm -f $@
	status=0; for netlist in $(RESET_NETLISTS); do \
	  log=$(SCAN_DIR)/reset_$$(basename $$(dirname $$netlist))_$$(basename $$netlist .v).log; \
	  $(GATE_SIM) $$netlist tb/scan/scar_reset_x_tb.v --top scar_reset_x_tb > $$log 2>&1; result=$$?; \
	  grep -E 'unknown in|^RESET' $$log | sed "s|^|$$netlist: |"; \
	  test $$result -eq 0 && tail -1 $$log | grep -q '^RESET PASS' || status=1; \
	done; exit $$status
	touch $@
