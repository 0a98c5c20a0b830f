BUILD := build
L ?= 1
THREADS ?= 6

ifeq ($(L),1)
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
else
SYNTH_DIR := $(BUILD)/synth_L$(L)
FLOW_DIR := $(BUILD)/flow_L$(L)
endif
VIEWS_DIR := $(BUILD)/views

# DESIGN FILES
design_field = $(shell python3 -c 'import json, sys; v = json.load(open("design.json")); [v := v[k] for k in sys.argv[1:]]; print(" ".join(v) if isinstance(v, list) else v)' $(1) $(2))
design_list = python3 -c 'import json, sys; v = json.load(open("design.json")); [v := v[k] for k in sys.argv[1:]]; print("\n".join(v))' $(1) $(2)
RTL_FILES := $(call design_field,files)
SDC_FILES := $(wildcard constraints/*.sdc)

# CONTENT STAMPS
# The checkout is laid anew each session, so a stage depends on a stamp holding the sha256 of its inputs,
# which is rewritten only when that content (or a setting) changes.
define content_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: all synth floorplan pdn place cts route gds picture views signoff ci-flow equiv equiv-place equiv-route sim cases FORCE
all: synth

include tools/tools.mk
include tools/sim_scan.mk

# PROJECT SIMULATIONS OF NETLISTS
.PHONY: scan-shift four-state
scan-shift: $(SCAN_DIR)/shift.passed
four-state: $(SCAN_DIR)/reset.passed


# SYNTHESIS
synth: $(SYNTH_DIR)/scar.v

# LAYOUT
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb

gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/5_route.def
	cd $(CURDIR) && FLOW_OUT=$(FLOW_DIR) python3 flow/gds.py

picture: $(FLOW_DIR)/3_place.def
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen FLOW_OUT=$(FLOW_DIR) openroad -no_splash -exit flow/picture.tcl

# HAND-OFF VIEWS
views: $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/scar_slow.lib $(VIEWS_DIR)/scar_fast.lib
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/scar.gds
	cp $(FLOW_DIR)/5_route.v $(VIEWS_DIR)/scar.v
	cp constraints/clocks.sdc constraints/ports.sdc constraints/func.sdc $(VIEWS_DIR)/

# EQUIVALENCE
equiv: $(EQUIV_ROOT)/synth_L$(L)/passed
equiv-place: $(EQUIV_ROOT)/3_place_L$(L)/passed
equiv-route: $(EQUIV_ROOT)/5_route_L$(L)/passed

# SIMULATION AND CASES
sim: $(SIM_DIR)/passed

cases:
	python3 model/gen_cases.py

# SIGN-OFF
signoff: gds equiv-route
	signoff run signoff/scar.toml

# CONTINUOUS INTEGRATION
# The flow at full size as far as its stage scripts go, its constraints held to the limits, and its last netlist proved.
CI_STAGES := $(foreach stage,floorplan pdn place cts route,$(if $(wildcard flow/$(stage).tcl),$(stage)))
CI_LAST := $(lastword synth $(CI_STAGES))
CI_EARLY := $(if $(filter place cts route,$(CI_STAGES)),$(FLOW_DIR)/3_place.def,$(SYNTH_DIR)/scar.v)
CI_EQUIV := $(if $(filter route,$(CI_STAGES)),equiv-route,$(if $(filter place cts,$(CI_STAGES)),equiv-place,equiv))
CI_CHECKS := $(if $(and $(filter place,$(CI_STAGES)),$(wildcard flow/check_floorplan.tcl)),$(FLOW_DIR)/floorplan_check.txt)

ci-flow: $(CI_LAST) $(CI_CHECKS)
	signoff run signoff/scar.toml --early $(CI_EARLY)
	$(MAKE) --no-print-directory $(CI_EQUIV)
