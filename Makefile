BUILD := build
L ?= 1
THREADS ?= 6
# STEP_SAVES=1 makes each layout stage write a database after every step that adds or sizes cells as well
STEP_SAVES ?=

ifeq ($(L),1)
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
else
SYNTH_DIR := $(BUILD)/synth_L$(L)
FLOW_DIR := $(BUILD)/flow_L$(L)
endif

# ENGINEERING CHANGE
# A change after release is made on the release's routed database, whose rtl/ and tb/ stay as they
# were, so that make still rebuilds that database. The stage takes a change file from eco/, and any
# change to the RTL or the testbench is a patch there, applied to a copy in the build folder.
# Release 1.3 was such a change on release 1.2's routed database; release 1.4 folded it into rtl/ and tb/, so
# eco/ holds no patch or change file until the next change, whose base is the latest release's routed database.
ECO_DIR := $(BUILD)/eco
ECO_PATCH := $(wildcard eco/*.patch)
ECO_CHANGES := $(wildcard eco/*_changes.txt)
ECO_SOURCES := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_NETLIST := $(ECO_DIR)/netlist/scar.v
# The unit benches run on the patched copy while eco/ holds a patch, so that they test the change.
# UNIT_SOURCES=. runs them on the checkout's own rtl/ and tb/.
UNIT_SOURCES ?= $(if $(ECO_PATCH),$(ECO_SOURCES),.)
UNIT_COPY := $(if $(filter $(ECO_SOURCES),$(UNIT_SOURCES)),$(ECO_SOURCES)/design.json)

# The release's layout, which the GDS, reports, views and netlist simulations are made from: the change's,
# while eco/ holds one
ifeq ($(ECO_CHANGES)$(L),1)
LAYOUT_DIR ?= $(FLOW_DIR)
else ifeq ($(L),1)
LAYOUT_DIR ?= $(ECO_FLOW_DIR)
else
LAYOUT_DIR ?= $(FLOW_DIR)
endif
# The clock domain report goes beside its layout, or elsewhere for a layout that is read only
CLOCK_DOMAINS_DIR ?= $(LAYOUT_DIR)

VIEWS_DIR := $(BUILD)/views
VIEWS_DEF := $(LAYOUT_DIR)/5_route.def
VIEWS_CHECK_DIR := $(BUILD)/views_check
# Views named on the command line are read as they are, never rebuilt
ifeq ($(origin VIEWS_DIR),command line)
VIEWS_BUILT :=
else
VIEWS_BUILT := views
endif

# DESIGN FILES
design_field = $(shell python3 -c 'import json, sys; v = json.load(open("design.json")); [v := v[k] for k in sys.argv[1:]]; print(" ".join(v) if isinstance(v, list) else v)' $(1) $(2))
design_list = python3 -c 'import json, sys; v = json.load(open("design.json")); [v := v[k] for k in sys.argv[1:]]; print("\n".join(v))' $(1) $(2)
RTL_FILES := $(call design_field,files)
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
# The hand-off views' SDC and the 128 MHz check's feed no build stage
VIEWS_SDC := constraints/views.sdc
VIEWS_SHIFT_SDC := constraints/views_shift.sdc
SLOWER_GRADE_SDC := constraints/func_128mhz.sdc
SDC_FILES := $(filter-out $(VIEWS_SDC) $(VIEWS_SHIFT_SDC) $(SLOWER_GRADE_SDC),$(wildcard constraints/*.sdc))

# CONTENT STAMPS
# The checkout is laid anew each session, so a stage depends on a stamp holding the sha256 of its inputs,
# which is rewritten only when that content (or a setting) changes.
define content_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: reports layout-picture
.PHONY: activity activity-faults
.PHONY: all synth floorplan pdn place cts route gds picture views views-check views-check-sdc signoff ci-flow equiv equiv-place equiv-route sim sim-lanes unit cases FORCE
all: synth

# The workload activity's folder, which the simulator's rules also name
ACTIVITY_DIR := $(BUILD)/activity
ACTIVITY_NETLIST ?= $(LAYOUT_DIR)/5_route.v
ACTIVITY_END := $(ACTIVITY_DIR)/workload.end

include tools/tools.mk
include tools/sim_scan.mk
include tools/sim_lanes.mk
include tools/sim_unit.mk
include tools/sim_activity.mk
include tools/sim_faults.mk

# PROJECT SIMULATIONS OF NETLISTS
.PHONY: scan-shift four-state
scan-shift: $(SCAN_DIR)/shift.passed
four-state: $(SCAN_DIR)/reset.passed

# PLANTED RAM FAULTS
# The self-test's planted-fault runs, which bind a fault module into the RAM models and so stay outside the
# sign-off's bench: on the RTL in both simulators, and on the synthesized and routed netlists.
.PHONY: bist-faults bist-faults-netlists
bist-faults: $(FAULT_DIR)/rtl.passed $(FAULT_DIR)/verilator.passed
bist-faults-netlists: $(FAULT_DIR)/synth.passed $(FAULT_DIR)/route.passed


# SYNTHESIS
synth: $(SYNTH_DIR)/scar.v

# LAYOUT
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb

gds: $(LAYOUT_DIR)/6_final.gds
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/5_route.odb flow/gds.py
	cd $(CURDIR) && FLOW_OUT=$(LAYOUT_DIR) klayout -zz -r flow/gds.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# The README's picture of the routed block
layout-picture: $(LAYOUT_DIR)/5_route.def
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen FLOW_OUT=$(LAYOUT_DIR) FLOW_PICTURE_DEF=$(LAYOUT_DIR)/5_route.def \
	  FLOW_PICTURE=doc/scar_layout.png FLOW_PICTURE_WIDTH=720 openroad -no_splash -exit flow/picture.tcl

reports: $(LAYOUT_DIR)/reports/clock_5_route.rpt $(LAYOUT_DIR)/reports/stall_5_route_slow.rpt \
  $(LAYOUT_DIR)/reports/stall_5_route_fast.rpt

# The command's slack check on the routed layout with clk at 128 MHz, the grade below release 1.5
.PHONY: slack-128mhz
slack-128mhz:
	signoff run signoff/scar.toml -D func_sdc=$(SLOWER_GRADE_SDC) --only parasitics,slack -j $(THREADS) \
	  --out $(BUILD)/signoff/slack_128mhz

# The A_BIST_EN pins' data checks at both corners on the sign-off's extraction, and the check seen to fail on bad
# constraints
.PHONY: bist-enable-paths bist-enable-faults
bist-enable-paths: $(BIST_ENABLE_DIR)/bist_enable_slow.rpt $(BIST_ENABLE_DIR)/bist_enable_fast.rpt
	tail -n 27 $(BIST_ENABLE_DIR)/bist_enable_slow.rpt $(BIST_ENABLE_DIR)/bist_enable_fast.rpt

bist-enable-faults:
	tests/bist_enable_faults.sh $(BUILD)/bist_enable_faults

# The floorplan check's utilization limits against crowded copies of the layout's databases
.PHONY: floorplan-faults
floorplan-faults: $(FLOW_DIR)/5_route.odb
	tests/floorplan_faults.sh $(FLOW_DIR) $(BUILD)/floorplan_faults

# Setup endpoints of the core clock by class of path
SLACK_MARGIN ?= 1.6
SLACK_SPEF ?=
.PHONY: slack-classes
# Release 1.7 had no setup endpoint within 0.1 ns of failing on the sign-off's extraction (run 52), and no later
# release may have more.
NEAR_LIMIT ?= 0
slack-classes: $(LAYOUT_DIR)/reports/slack_paths_5_route_slow.txt flow/slack_classes.py
	python3 flow/slack_classes.py $< --near-limit $(NEAR_LIMIT) > $(LAYOUT_DIR)/reports/slack_classes_slow.txt; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/slack_classes_slow.txt; exit $$status
.PHONY: slack-classes-faults
slack-classes-faults: $(LAYOUT_DIR)/reports/slack_paths_5_route_slow.txt
	tests/slack_classes_faults.sh $< $(NEAR_LIMIT) $(BUILD)/slack_classes_faults

# Cells, area, slack and utilization step by step, from the synthesized netlist to the routed database, of a layout
# built with STEP_SAVES=1
.PHONY: stage-cells
stage-cells: $(LAYOUT_DIR)/reports/steps/done flow/stage_cells.py flow/slack_classes.py
	python3 flow/stage_cells.py $(SYNTH_DIR)/scar.v \
	  $(foreach step,$(STEP_LIST),$(lastword $(subst :, ,$(step)))=$(LAYOUT_DIR)/reports/steps/$(lastword $(subst :, ,$(step)))) \
	  > $(LAYOUT_DIR)/reports/stage_cells.txt
	tail -18 $(LAYOUT_DIR)/reports/stage_cells.txt

# Clock tree by gating domain
.PHONY: clock-domains
clock-domains: $(CLOCK_DOMAINS_DIR)/reports/clock_domains.txt

# SPARE CELLS
# Distance from every logic cell to the nearest free spare of each kind, held to SPARE_DISTANCE um until a
# change uses spares; a failed report is kept as spares_failed.txt. On an ECO's layout the spares that
# the stage chose are cross-checked against those the layout uses, and the revision comes from the
# patched RTL.
SPARE_DISTANCE := 150
SPARE_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
ifeq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_FLOW_DIR)))
ECO_SPARES ?= $(ECO_FLOW_DIR)/reports/eco_spares.txt
REVISION_SOURCE := $(ECO_SOURCES)/rtl/scar_regs.v
else
REVISION_SOURCE := rtl/scar_regs.v
endif
.PHONY: spare-report
spare-report: $(LAYOUT_DIR)/reports/spares.txt
$(LAYOUT_DIR)/reports/spares.txt: $(LAYOUT_DIR)/5_route.def flow/spare_report.py flow/eco_changes.py $(ECO_SPARES)
	mkdir -p $(@D) && rm -f $(@D)/spares_failed.txt
	python3 flow/spare_report.py $(if $(ECO_SPARES),--used $(ECO_SPARES)) $< $(SPARE_DISTANCE) $@.new $(SPARE_LEFS) \
	  || { mv -f $@.new $(@D)/spares_failed.txt; exit 1; }
	mv -f $@.new $@

# Revision tie cells and spare modules in the routed netlist, against the revision that the RTL sets, and
# on an ECO's layout the used spares against the change file; a failed check is kept as
# spare_check_failed.txt
SPARE_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lib/,sg13g2_stdcell_slow_1p08V_125C.lib \
  RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib)
.PHONY: spare-check
spare-check: $(LAYOUT_DIR)/reports/spare_check.txt
$(LAYOUT_DIR)/reports/spare_check.txt: $(LAYOUT_DIR)/5_route.v flow/check_spare_netlist.py flow/eco_changes.py \
  flow/config.tcl $(REVISION_SOURCE) $(if $(ECO_SPARES),$(ECO_SPARES) $(ECO_CHANGES))
	mkdir -p $(@D) && rm -f $(@D)/spare_check_failed.txt
	$(if $(ECO_SPARES),$(if $(ECO_CHANGES),,echo "eco/ holds no change file for the spares of $(ECO_SPARES)"; exit 1))
	revision=$$(sed -n "s/^ *\.VALUE *(8'd\([0-9]*\)).*/\1/p" $(REVISION_SOURCE)); \
	  python3 flow/check_spare_netlist.py $(if $(ECO_SPARES),--changes $(firstword $(ECO_CHANGES)) --spares $(ECO_SPARES)) \
	  $< $${revision:-unknown} $@.new $(SPARE_LIBERTY) || { mv -f $@.new $(@D)/spare_check_failed.txt; exit 1; }
	mv -f $@.new $@

# PARASITICS AGAINST EXTRACTION
# The flow's estimates of one routed database against the sign-off's extraction of it at the slow corner,
# where the capacitance limit binds; RC_NETS are described in full in the report.
RC_SPEF ?= $(BUILD)/signoff/scar/parasitics/slow_1p08V_125C.spef
RC_NETS ?= g_lane[7].u_gram_lane.read_q[47]
.PHONY: rc-correlation rc-faults
rc-correlation: $(RC_DIR)/reports/rc_correlation.txt
$(RC_DIR)/reports/rc_correlation.txt: $(RC_DIR)/nets.tsv $(RC_SPEF) flow/rc_compare.py flow/config.tcl
	mkdir -p $(@D)
	python3 flow/rc_compare.py $< $(RC_SPEF) flow/config.tcl $@.new $(foreach net,$(RC_NETS),'$(net)')
	mv $@.new $@

# The clock tree's placement estimate against the extraction, register by register, with each path's wire by layer
.PHONY: clock-estimate
clock-estimate: $(RC_DIR)/reports/clock_estimate.txt
$(RC_DIR)/reports/clock_estimate.txt: $(RC_DIR)/clock_estimate.tsv $(RC_DIR)/nets.tsv flow/clock_estimate.py
	mkdir -p $(@D)
	python3 flow/clock_estimate.py $< $(RC_DIR)/nets.tsv $@

rc-faults:
	tests/rc_correlation_faults.sh $(BUILD)/rc_faults

# The sample-path unit bench's stream-hold checks, seen to fail on a copy whose stream gate is held open
.PHONY: stream-hold-fault
stream-hold-fault:
	tests/stream_hold_fault.sh $(BUILD)/stream_hold_fault

# The self-test's idle cycles proved from reset at the coefficient RAM and at a Gram bank in functional mode, and
# A_BIST_EN held low by test_mode with both mode pins free
BIST_PROOF_DIR := $(BUILD)/bist_proof
BIST_PROOF_RUNS := coef_store.schedule coef_store.modes gram_lane.schedule gram_lane.modes
BIST_PROOF_INPUTS := $(wildcard tb/formal/*) tb/unit/sg13g2_slgcp_1.v rtl/scar_clock_gate.v rtl/scar_bist_unit.v \
  rtl/scar_sram_512x64.v rtl/scar_coef_store.v rtl/scar_gram_lane.v
.PHONY: bist-proof bist-proof-faults
bist-proof: $(foreach run,$(BIST_PROOF_RUNS),$(BIST_PROOF_DIR)/$(run).passed)

$(BIST_PROOF_DIR)/%.passed: $(BIST_PROOF_INPUTS)
	@rm -rf $@ $(@D)/$* && mkdir -p $(@D)
	cd tb/formal && sby -f -d $(abspath $(@D))/$* bist_proof_$(basename $*).sby $(subst .,,$(suffix $*)) > /dev/null || true
	@{ read result rest < $(@D)/$*/status; } 2> /dev/null || result=MISSING; \
	  seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(@D)/$*/logfile.txt 2> /dev/null); \
	  echo "$*: $$result in $${seconds:-?} s"; \
	  test "$$result" = PASS || { grep -h 'failed assertion\|ERROR' $(@D)/$*/logfile.txt 2> /dev/null; exit 1; }
	@touch $@

# The proofs seen to fail on copies of the RTL with planted faults, each on the property that its fault breaks
bist-proof-faults:
	tests/bist_proof_faults.sh $(BIST_PROOF_DIR)/faults

# The change's close-up for the README: its nets and spares over the placement
.PHONY: eco-picture
eco-picture: $(ECO_FLOW_DIR)/5_route.def
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen FLOW_OUT=$(ECO_FLOW_DIR) FLOW_PICTURE=doc/scar_eco_change.png \
	  openroad -gui -no_splash flow/picture_eco.tcl

picture: $(LAYOUT_DIR)/5_route.def
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen FLOW_OUT=$(LAYOUT_DIR) FLOW_PICTURE_DEF=$(LAYOUT_DIR)/5_route.def \
	  openroad -no_splash -exit flow/picture.tcl

# POWER BY UNIT
# The sign-off's power table of a run (POWER_RUN, its folder under build/signoff) summed by unit, each unnamed cell
# given to the unit that its output reaches first in the layout's routed netlist
POWER_RUN ?= scar
POWER_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lib/,sg13g2_stdcell_typ_1p20V_25C.lib \
  RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib)
.PHONY: power-units
power-units:
	python3 flow/power_units.py $(BUILD)/signoff/$(POWER_RUN)/power/instances.tsv $(LAYOUT_DIR)/5_route.v \
	  $(BUILD)/signoff/$(POWER_RUN)/power_units.txt $(POWER_LIBERTY)

# HAND-OFF VIEWS
# GDS, LEF, slow and fast Liberty of functional and of shift mode, SPEF, netlists with and without supplies,
# and the SDC by mode
SDC_MODES := func shift
TIMING_VIEWS := slow fast shift_slow shift_fast
views: $(LAYOUT_DIR)/6_final.gds $(VIEWS_DIR)/scar.lef $(foreach view,$(TIMING_VIEWS),$(VIEWS_DIR)/scar_$(view).lib) \
  $(foreach mode,$(SDC_MODES),$(VIEWS_DIR)/scar_$(mode).sdc)
	cp $(LAYOUT_DIR)/6_final.gds $(VIEWS_DIR)/scar.gds
	ls -l $(VIEWS_DIR)

# VIEW READ-BACK
# Each view read by the tool that uses it, then its pins and size compared with the LEF and the routed DEF and
# the timing views' scan arcs with their mode, and each mode's SDC, read at both corners, compared with the
# block's constraints on the routed database
SDC_READINGS := $(foreach mode,$(SDC_MODES),$(VIEWS_CHECK_DIR)/timing_sdc_$(mode)_slow.txt $(VIEWS_CHECK_DIR)/timing_sdc_$(mode)_fast.txt)
SDC_REFERENCES := $(foreach mode,$(SDC_MODES),$(LAYOUT_DIR)/reports/constraints_$(mode).txt)
views-check: $(addprefix $(VIEWS_CHECK_DIR)/,abstract.txt $(foreach view,$(TIMING_VIEWS),timing_$(view).txt) timing_netlist.txt \
  timing_pg_netlist.txt gds.txt) $(SDC_READINGS) $(SDC_REFERENCES)
	python3 flow/compare_views.py $(VIEWS_CHECK_DIR) $(VIEWS_DIR) $(VIEWS_DEF); status=$$?; \
	  python3 flow/compare_sdc.py $(VIEWS_CHECK_DIR) $(VIEWS_DIR) $(LAYOUT_DIR)/reports || status=1; exit $$status

views-check-sdc: $(SDC_READINGS) $(SDC_REFERENCES)
	python3 flow/compare_sdc.py $(VIEWS_CHECK_DIR) $(VIEWS_DIR) $(LAYOUT_DIR)/reports

$(VIEWS_CHECK_DIR)/timing_%.txt: FORCE | $(VIEWS_BUILT)
	cd $(CURDIR) && rm -f $@ && mkdir -p $(@D) && FLOW_VIEWS=$(VIEWS_DIR) FLOW_READ_VIEW=$* FLOW_LISTING=$@ \
	  sta -no_init -no_splash -threads 1 -exit flow/read_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_$*.log; rm -f $@; exit 1; }

$(VIEWS_CHECK_DIR)/gds.txt: FORCE | $(VIEWS_BUILT)
	cd $(CURDIR) && rm -f $@ && mkdir -p $(@D) && FLOW_VIEWS=$(VIEWS_DIR) FLOW_LISTING=$@ \
	  klayout -zz -r flow/read_gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }

# EQUIVALENCE
equiv: $(EQUIV_ROOT)/synth_L$(L)/passed
equiv-place: $(EQUIV_ROOT)/3_place_L$(L)/passed
equiv-route: $(EQUIV_ROOT)/5_route_L$(L)/passed

# SIMULATION AND CASES
sim: $(SIM_DIR)/passed
sim-lanes: $(LANES_DIR)/passed
unit: $(UNIT_DIR)/passed

cases:
	python3 model/gen_cases.py

# WORKLOAD ACTIVITY
# Clock gate enables, flops without a gate, RAM accesses and datapath toggles of the bench's workload run on the
# RTL, with flops counted in a routed netlist (ACTIVITY_NETLIST). The netlist is read as it is and never rebuilt.
activity: $(ACTIVITY_DIR)/workload.vcd
	python3 flow/activity_report.py report $(ACTIVITY_NETLIST) $(ACTIVITY_DIR)/scope.vcd $< $(ACTIVITY_END) \
	  $(ACTIVITY_DIR)/activity.txt

$(ACTIVITY_DIR)/scar_activity_dump.sv: $(ACTIVITY_DIR)/scope.vcd flow/activity_report.py
	python3 flow/activity_report.py probe $(ACTIVITY_NETLIST) $< $@ $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_END)

# Bad copies of the last activity run's dump, end record and netlist, each of which the report must turn down
activity-faults:
	tests/activity_faults.sh $(ACTIVITY_NETLIST) $(ACTIVITY_DIR) $(BUILD)/activity_faults

# ENGINEERING CHANGE
.PHONY: eco eco-sources eco-synth eco-check equiv-eco eco-netlist equiv-eco-netlist
ifeq ($(ECO_PATCH),)
eco-sources eco-synth:
	@echo "eco/ holds no patch, so there is no changed RTL to build"; exit 1
else
eco-sources: $(ECO_SOURCES)/design.json
# Synthesis of the patched RTL gives the sign-off and the equivalence checker their reference; the layout
# keeps the release's netlist with the change file's reconnections
eco-synth: $(ECO_SYNTH_DIR)/scar.v
endif
# The netlist that the change implements: the release's synthesized netlist with the change file's spares added
$(ECO_NETLIST): $(SYNTH_DIR)/scar.v $(FLOW_DIR)/5_route.v $(ECO_CHANGES) $(ECO_FLOW_DIR)/reports/eco_spares.txt \
  flow/eco_netlist.py flow/eco_changes.py
	mkdir -p $(@D)
	python3 flow/eco_netlist.py $(SYNTH_DIR)/scar.v $(FLOW_DIR)/5_route.v $(ECO_CHANGES) $(ECO_FLOW_DIR)/reports/eco_spares.txt $@.new
	mv $@.new $@

ifeq ($(ECO_CHANGES),)
eco eco-check equiv-eco eco-netlist equiv-eco-netlist:
	@echo "eco/ holds no change file, so there is no engineering change to build"; exit 1
else
eco: $(ECO_FLOW_DIR)/5_route.odb eco-check
equiv-eco: $(EQUIV_ROOT)/eco_L$(L)/passed
eco-netlist: $(ECO_NETLIST)
equiv-eco-netlist: $(EQUIV_ROOT)/eco_netlist_L$(L)/passed
# Every instance and wire of the base that the change file does not name is unchanged
eco-check: $(ECO_FLOW_DIR)/reports/eco_check.txt
endif

# The patched copy of the RTL and the testbench, with a copy of design.json that names them
$(ECO_SOURCES)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCH) design.json $(sort $(shell find rtl tb model -type f -not -name "*.pyc")),)

$(ECO_SOURCES)/design.json: $(ECO_SOURCES)/inputs.sha256
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model $@
	cp -r rtl tb model $(ECO_SOURCES)/
	cd $(ECO_SOURCES) && for patch in $(ECO_PATCH); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch; done > patch.log \
	  || { cat patch.log; exit 1; }
	python3 -c 'import json, sys; design = json.load(open("design.json")); copy = sys.argv[1]; \
	  design["files"] = [copy + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [copy + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [copy + "/" + name for name in design["bench"]["inc"]]; \
	  json.dump(design, sys.stdout, indent=2)' $(ECO_SOURCES) > $@.new
	mv $@.new $@

$(ECO_RTL_FILES): $(ECO_SOURCES)/design.json ;

# A metal-only change keeps these layers' masks, since its nets are routed again on Metal2 to Metal4 only
ECO_HELD_LAYERS := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
$(ECO_FLOW_DIR)/reports/eco_spares.txt: $(ECO_FLOW_DIR)/5_route.odb ;
$(ECO_FLOW_DIR)/reports/eco_check.txt: $(ECO_FLOW_DIR)/5_route.def $(ECO_FLOW_DIR)/reports/eco_spares.txt \
  $(FLOW_DIR)/5_route.def flow/eco_check.py flow/eco_changes.py flow/config.tcl $(ECO_CHANGES)
	rm -f $@ $(@D)/eco_check_failed.txt
	python3 flow/eco_check.py --held "$(ECO_HELD_LAYERS)" $(FLOW_DIR)/5_route.def $(ECO_FLOW_DIR)/5_route.def \
	  $(firstword $(ECO_CHANGES)) $(ECO_FLOW_DIR)/reports/eco_spares.txt $@.new \
	  || { mv -f $@.new $(@D)/eco_check_failed.txt; exit 1; }
	mv $@.new $@

# SIGN-OFF
# The command's own run on the release's layout, then the project's scripts for what it does not measure.
# SIGNOFF_ARGS adds options, such as --record. With a change file in eco/, the release is the base layout with
# that change, and signoff-base signs off the base layout alone.
.PHONY: signoff-base eco-timing
ifeq ($(ECO_CHANGES),)
signoff: gds equiv-route reports spare-report spare-check
	signoff run signoff/scar.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory scan-shift four-state SCAN_STAGE=5_route
	$(MAKE) --no-print-directory bist-faults bist-faults-netlists
else
signoff: gds equiv-eco equiv-eco-netlist reports spare-report spare-check eco-check eco-timing
	signoff run signoff/scar_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory scan-shift four-state SCAN_STAGE=5_route \
	  RESET_NETLISTS="$(ECO_SYNTH_DIR)/scar.v $(LAYOUT_DIR)/5_route.v"
endif

signoff-base:
	$(MAKE) --no-print-directory gds reports equiv-route spare-report spare-check LAYOUT_DIR=$(FLOW_DIR)
	signoff run signoff/scar.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory scan-shift four-state SCAN_STAGE=5_route LAYOUT_DIR=$(FLOW_DIR)

# Slack through the changed nets and the spares that the change used, on the base layout and on the change's
eco-timing: $(ECO_FLOW_DIR)/reports/eco_timing_base.txt $(ECO_FLOW_DIR)/reports/eco_timing_eco.txt

# CONTINUOUS INTEGRATION
# The bench, its coverage and its mutants on the release's RTL (the patched copy while eco/ holds a change),
# the bench at two and four lanes, the unit benches, the self-test's planted-fault runs on the RTL, and the
# stream-hold and correlation checks seen to fail on bad inputs; then the flow at full size through detailed routing,
# held to the floorplan, scan and spare-cell targets, to the router's checks and to the slack that
# signoff/pending allows, its constraints judged early on the placed design, and its routed netlist proved
# equal to the RTL; the spare report and the spare netlist check seen to fail on bad copies of that layout;
# with a change file, the ECO stage on that database, held to the ECO check and the spare checks, and its
# netlist proved equal to the patched RTL. The docs check comes first: the README, every .rst of doc/ and
# runs/ and the notes of tools/, eco/ and tests/cases parsed by docutils, with any warning or error failing it,
# and the check seen to fail on bad copies.
.PHONY: ci ci-function docs-check docs-faults spare-faults
ci: docs-check docs-faults ci-function ci-flow

# The docs check needs docutils, in the first of these interpreters that has it
DOCS_PYTHON ?= $(firstword $(foreach python,python3 /usr/bin/python3,$(shell $(python) -c 'import docutils' 2>/dev/null && echo $(python))))
DOCS := README.rst doc runs tools/README.rst eco/README.rst tests/cases/README.rst
docs-check:
	@test -n "$(DOCS_PYTHON)" || { echo "docs check: no python3 here has docutils"; exit 1; }
	$(DOCS_PYTHON) tests/check_docs.py $(DOCS)
docs-faults:
	@test -n "$(DOCS_PYTHON)" || { echo "docs check: no python3 here has docutils"; exit 1; }
	tests/docs_faults.sh $(DOCS_PYTHON) $(BUILD)/docs_faults

# Bad copies of the layout's DEF and routed netlist, each of which the spare report or the spare netlist check
# must turn down
spare-faults: $(LAYOUT_DIR)/5_route.def $(LAYOUT_DIR)/5_route.v
	tests/spare_faults.sh $(LAYOUT_DIR)/5_route.def $(BUILD)/spare_faults
	tests/spare_netlist_faults.sh $(LAYOUT_DIR)/5_route.v $(BUILD)/spare_netlist_faults

ifeq ($(ECO_CHANGES),)
ci-function:
	signoff run signoff/scar.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function
	$(MAKE) --no-print-directory sim-lanes
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory $(FAULT_DIR)/rtl.passed
	$(MAKE) --no-print-directory stream-hold-fault rc-faults bist-proof bist-proof-faults
else
ci-function: $(ECO_SOURCES)/design.json
	signoff run signoff/scar_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function
	$(MAKE) --no-print-directory sim-lanes LANES_RTL="$(ECO_RTL_FILES)" BENCH_FILES="$(addprefix $(ECO_SOURCES)/,$(BENCH_FILES))" \
	  BENCH_INCLUDES="-I$(ECO_SOURCES)/tb"
	$(MAKE) --no-print-directory unit
endif

ci-flow: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/floorplan_check.txt
	python3 flow/check_route.py $(FLOW_DIR)/reports/5_route_checks.rpt
	python3 flow/check_slack.py $(FLOW_DIR)/reports/5_route_timing.rpt
	$(MAKE) --no-print-directory spare-report spare-check spare-faults LAYOUT_DIR=$(FLOW_DIR)
	signoff run signoff/scar.toml --early $(FLOW_DIR)/3_place.def -j $(THREADS) --out $(BUILD)/signoff/ci_early
	$(MAKE) --no-print-directory equiv-route
	signoff run signoff/scar.toml --only parasitics -j $(THREADS) --out $(BUILD)/signoff/ci_parasitics
	$(MAKE) --no-print-directory bist-enable-paths bist-enable-faults BIST_ENABLE_SPEF_DIR=$(BUILD)/signoff/ci_parasitics/parasitics
	$(MAKE) --no-print-directory slack-classes slack-classes-faults LAYOUT_DIR=$(FLOW_DIR) \
	  SLACK_SPEF=$(BUILD)/signoff/ci_parasitics/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory floorplan-faults
ifneq ($(ECO_CHANGES),)
	$(MAKE) --no-print-directory eco
	python3 flow/check_route.py $(ECO_FLOW_DIR)/reports/5_route_checks.rpt
	python3 flow/check_slack.py $(ECO_FLOW_DIR)/reports/5_route_timing.rpt
	$(MAKE) --no-print-directory spare-report spare-check equiv-eco equiv-eco-netlist
endif
