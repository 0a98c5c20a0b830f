# TOOLS
SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version)
ROUTER_VERSION := $(shell $(ROUTER) -version)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
RAM_MODEL := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
STDCELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS) $(ROUTER) $(SIMULATOR) $(EQUIVALENCE); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

# SYNTHESIS
synth_inputs = tools/synth.tcl $(1) $(SDC_FILES) /opt/signoff/sdc.tcl $(STDCELL_SLOW_LIB) $(RAM_SLOW_LIB)

# Synthesis into folder $(1) of the RTL files $(2)
synth_run = rm -rf $(1)/stages $(1)/reference $(1)/scar.v && mkdir -p $(1)/reference && \
  $(SYNTHESIS) tools/synth.tcl out $(1) lanes $(L) threads $(THREADS) sdc constraints/func.sdc \
  $(if $(3),like $(3)) sources "$(2)" > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; rm -f $(1)/scar.v; exit 1; }; \
  grep -h '\[FLOW-040\]' $(1)/synth.log | sed 's/^/estimate /' >> $(1)/cells.txt; \
  cat $(1)/cells.txt

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(call synth_inputs,$(RTL_FILES)),lanes $(L) $(RTL_FILES) $(SYNTHESIS_VERSION))

$(SYNTH_DIR)/scar.v: $(SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(SYNTH_DIR),$(RTL_FILES))

# The patched RTL of the engineering change, its operators built as the release's synthesis built them
$(SYNTH_DIR)/choices.txt: $(SYNTH_DIR)/scar.v ;
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SOURCES)/design.json $(SYNTH_DIR)/choices.txt FORCE
	$(call content_stamp,$@,$(call synth_inputs,$(ECO_RTL_FILES)) $(SYNTH_DIR)/choices.txt,lanes $(L) $(ECO_RTL_FILES) $(SYNTHESIS_VERSION))

$(ECO_SYNTH_DIR)/scar.v: $(ECO_SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),$(SYNTH_DIR)/choices.txt)

# LAYOUT
# Each stage restarts from the database of the stage before, in $(FLOW_DIR).
FLOW_COMMON := flow/config.tcl flow/setup.tcl $(SDC_FILES) /opt/signoff/sdc.tcl
# A stage that stops leaves no database, so that the next call runs it again.
router_stage = cd $(CURDIR) && rm -f $@ && mkdir -p $(FLOW_DIR)/logs && \
  FLOW_NETLIST=$(SYNTH_DIR)/scar.v FLOW_SDC=constraints/flow.sdc FLOW_OUT=$(FLOW_DIR) FLOW_THREADS=$(THREADS) $(if $(FLOW_CORE),FLOW_CORE='$(FLOW_CORE)') $(if $(STEP_SAVES),FLOW_STEP_SAVES=$(STEP_SAVES)) \
  $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null \
  || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }

$(FLOW_DIR)/1_floorplan.sha256: $(SYNTH_DIR)/scar.v FORCE
	$(call content_stamp,$@,$(SYNTH_DIR)/scar.v $(FLOW_COMMON) flow/floorplan.tcl flow/regions.tcl flow/pins.tcl flow/scan.tcl,$(FLOW_CORE) $(ROUTER_VERSION))
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sha256
	$(call router_stage,floorplan)

$(FLOW_DIR)/2_pdn.sha256: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl,$(ROUTER_VERSION))
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_pdn.sha256
	$(call router_stage,pdn)

$(FLOW_DIR)/3_place.sha256: $(FLOW_DIR)/2_pdn.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/2_pdn.odb $(FLOW_COMMON) flow/place.tcl flow/regions.tcl flow/scan.tcl flow/spares.tcl flow/ties.tcl,$(ROUTER_VERSION))
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.sha256
	$(call router_stage,place)

$(FLOW_DIR)/4_cts.sha256: $(FLOW_DIR)/3_place.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/3_place.odb $(FLOW_COMMON) flow/cts.tcl flow/ram_clock.tcl,$(ROUTER_VERSION))
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.sha256
	$(call router_stage,cts)

$(FLOW_DIR)/5_1_global_route.sha256: $(FLOW_DIR)/4_cts.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/4_cts.odb $(FLOW_COMMON) flow/global_route.tcl,$(ROUTER_VERSION))
$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/5_1_global_route.sha256
	$(call router_stage,global_route)

$(FLOW_DIR)/5_route.sha256: $(FLOW_DIR)/5_1_global_route.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/5_1_global_route.odb $(FLOW_COMMON) flow/route.tcl flow/skew_trim.tcl,$(ROUTER_VERSION))
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.sha256
	$(call router_stage,route)

# ECO STAGE
# The change file applied to the release's routed database, whose DEF must be the one that was signed
# off, in three router sessions: reconnection, routing of the changed nets alone in a scratch session,
# and the spliced result read back. The result keeps the stage names, so that the GDS, reports and
# views are made from it alike.
eco_session = cd $(CURDIR) && mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports && \
  FLOW_BASE=$(FLOW_DIR) FLOW_OUT=$(ECO_FLOW_DIR) FLOW_ECO_CHANGES=$(ECO_CHANGES) FLOW_SDC=constraints/flow.sdc \
  FLOW_THREADS=$(THREADS) $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(ECO_FLOW_DIR)/logs/$(1).log \
  flow/$(1).tcl > /dev/null || { tail -30 $(ECO_FLOW_DIR)/logs/$(1).log; rm -f $(2); exit 1; }

$(ECO_FLOW_DIR)/connect.sha256: $(FLOW_DIR)/5_route.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/5_route.odb $(ECO_CHANGES) flow/config.tcl flow/eco.tcl,$(THREADS) $(ROUTER_VERSION))
$(ECO_FLOW_DIR)/5_eco_connect.def: $(ECO_FLOW_DIR)/connect.sha256 eco/base.sha256
	sha256sum --check eco/base.sha256
	rm -f $@
	$(call eco_session,eco,$@)
	grep -h '^eco: ' $(ECO_FLOW_DIR)/logs/eco.log

$(ECO_FLOW_DIR)/route.sha256: $(ECO_FLOW_DIR)/5_eco_connect.def FORCE
	$(call content_stamp,$@,$(ECO_FLOW_DIR)/5_eco_connect.def flow/config.tcl flow/eco_route.tcl,$(THREADS) $(ROUTER_VERSION))
$(ECO_FLOW_DIR)/5_eco_routed.def: $(ECO_FLOW_DIR)/route.sha256
	rm -f $@
	$(call eco_session,eco_route,$@)
	grep -h '^eco: \|DRVs\|Number of violations' $(ECO_FLOW_DIR)/logs/eco_route.log | tail -8

$(ECO_FLOW_DIR)/5_eco_spliced.def: $(ECO_FLOW_DIR)/5_eco_routed.def flow/eco_splice.py
	python3 flow/eco_splice.py $(ECO_FLOW_DIR)/5_eco_connect.def $< $(ECO_FLOW_DIR)/reports/eco_nets.txt $@.new
	mv $@.new $@

$(ECO_FLOW_DIR)/final.sha256: $(ECO_FLOW_DIR)/5_eco_spliced.def FORCE
	$(call content_stamp,$@,$(ECO_FLOW_DIR)/5_eco_spliced.def flow/config.tcl flow/eco_final.tcl $(FLOW_COMMON),$(THREADS) $(ROUTER_VERSION))
$(ECO_FLOW_DIR)/5_route.odb: $(ECO_FLOW_DIR)/final.sha256
	rm -f $@
	$(call eco_session,eco_final,$@)
	grep -h '^eco: ' $(ECO_FLOW_DIR)/logs/eco_final.log
$(ECO_FLOW_DIR)/5_route.v $(ECO_FLOW_DIR)/5_route.def: $(ECO_FLOW_DIR)/5_route.odb ;

# Slack through the changed nets and the used spares, before (release's database) and after
$(ECO_FLOW_DIR)/reports/eco_timing_%.txt: $(ECO_FLOW_DIR)/5_route.odb flow/eco_timing.tcl
	cd $(CURDIR) && FLOW_OUT=$(if $(filter base,$*),$(FLOW_DIR),$(ECO_FLOW_DIR)) FLOW_ECO_REPORTS=$(ECO_FLOW_DIR)/reports \
	  FLOW_ECO_TIMING=$@.new FLOW_SDC=constraints/flow.sdc FLOW_THREADS=$(THREADS) $(ROUTER) -threads $(THREADS) -no_splash \
	  -exit -log $(ECO_FLOW_DIR)/logs/eco_timing_$*.log flow/eco_timing.tcl > /dev/null \
	  || { tail -30 $(ECO_FLOW_DIR)/logs/eco_timing_$*.log; exit 1; }
	mv $@.new $@

# Clock and stall reports of the routed database
report_stage = cd $(CURDIR) && mkdir -p $(LAYOUT_DIR)/logs && FLOW_REPORT_DB=5_route.odb \
  FLOW_NETLIST=$(SYNTH_DIR)/scar.v FLOW_SDC=constraints/flow.sdc FLOW_OUT=$(LAYOUT_DIR) FLOW_THREADS=$(THREADS) \
  $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null \
  || { tail -30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }

$(LAYOUT_DIR)/reports/clock_5_route.rpt: $(LAYOUT_DIR)/5_route.odb flow/clock_report.tcl flow/config.tcl flow/setup.tcl
	$(call report_stage,clock_report)
# The stall report times one corner a session, in functional mode
$(LAYOUT_DIR)/reports/stall_5_route_%.rpt: $(LAYOUT_DIR)/5_route.odb flow/stall_report.tcl flow/config.tcl constraints/func.sdc
	cd $(CURDIR) && mkdir -p $(LAYOUT_DIR)/logs && FLOW_REPORT_CORNER=$* FLOW_SDC=constraints/func.sdc FLOW_OUT=$(LAYOUT_DIR) \
	  FLOW_THREADS=$(THREADS) $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/logs/stall_report_$*.log \
	  flow/stall_report.tcl > /dev/null || { tail -30 $(LAYOUT_DIR)/logs/stall_report_$*.log; exit 1; }

# Each saved step of a layout built with STEP_SAVES=1: cells, utilization by region, slack at the step's estimate
# and the path classes of the cells on each endpoint's worst path, one router session a step, side by side
STEP_LIST := 1_floorplan.odb:none:floorplan steps/3_1_ports.odb:placement:ports \
  steps/3_2_timing_driven.odb:placement:timing_driven 3_place.odb:placement:place_repair \
  steps/4_1_tree.odb:placement_tree:tree steps/4_2_repair_design.odb:placement_tree:cts_repair_design \
  steps/4_3_repair_setup.odb:placement_tree:cts_repair_setup 4_cts.odb:placement_tree:cts_repair_hold \
  steps/5_1_0_route.odb:global_route:global_route steps/5_1_1_repair_design.odb:global_route:grt_repair_design \
  steps/5_1_2_repair_setup.odb:global_route:grt_repair_setup 5_1_global_route.odb:global_route:grt_repair_hold \
  5_2_detailed_route.odb:extraction:detailed_route 5_route.odb:extraction:skew_trim
$(LAYOUT_DIR)/reports/steps/done: $(LAYOUT_DIR)/5_route.odb flow/step_report.tcl $(FLOW_COMMON) flow/regions.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	cd $(CURDIR) && for step in $(STEP_LIST); do \
	  set -- $$(echo $$step | tr : ' '); \
	  test -f $(LAYOUT_DIR)/$$1 || { echo "stage-cells: $(LAYOUT_DIR)/$$1 is missing (build with STEP_SAVES=1)"; exit 1; }; \
	  { FLOW_OUT=$(LAYOUT_DIR) FLOW_SDC=constraints/flow.sdc FLOW_THREADS=2 FLOW_STEP_DB=$$1 FLOW_STEP_ESTIMATE=$$2 \
	    FLOW_STEP_TABLE=$(@D)/$$3 $(ROUTER) -threads 2 -no_splash -exit -log $(@D)/$$3.log flow/step_report.tcl \
	    > /dev/null 2>&1 && touch $(@D)/$$3.passed; } & \
	done; wait; \
	for step in $(STEP_LIST); do \
	  set -- $$(echo $$step | tr : ' '); \
	  test -f $(@D)/$$3.passed || { echo "stage-cells: the report of step $$3 failed, see $(@D)/$$3.log"; exit 1; }; \
	done
	touch $@

# Setup endpoints of the core clock within SLACK_MARGIN, at the slow corner in functional mode, on the sign-off's
# parasitics where SLACK_SPEF names them
$(LAYOUT_DIR)/reports/slack_paths_5_route_slow.txt: $(LAYOUT_DIR)/5_route.odb flow/slack_paths.tcl flow/config.tcl \
  constraints/func.sdc $(SLACK_SPEF)
	cd $(CURDIR) && mkdir -p $(LAYOUT_DIR)/logs && FLOW_REPORT_DB=5_route.odb FLOW_REPORT_CORNER=slow \
	  FLOW_SDC=constraints/func.sdc FLOW_OUT=$(LAYOUT_DIR) FLOW_SLACK_MARGIN=$(SLACK_MARGIN) $(if $(SLACK_SPEF),FLOW_SPEF=$(SLACK_SPEF)) \
	  FLOW_THREADS=$(THREADS) $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/logs/slack_paths.log \
	  flow/slack_paths.tcl > /dev/null || { tail -30 $(LAYOUT_DIR)/logs/slack_paths.log; exit 1; }

# Every clk register's clock on the placement estimate and on the extraction (the sign-off's where RC_SPEF names it),
# with the clock nets and their drivers, in one router session
$(RC_DIR)/clock_estimate.tsv: $(RC_DB) flow/clock_estimate.tcl $(FLOW_COMMON) $(wildcard $(RC_SPEF))
	cd $(CURDIR) && mkdir -p $(@D)/logs && FLOW_OUT=$(dir $(RC_DB)) FLOW_CLOCK_DB=$(RC_DB) FLOW_CLOCK_TABLE=$(abspath $@) \
	  FLOW_SPEF=$(wildcard $(RC_SPEF)) FLOW_SDC=constraints/flow.sdc FLOW_THREADS=$(THREADS) $(ROUTER) -threads $(THREADS) \
	  -no_splash -exit -log $(@D)/logs/clock_estimate.log flow/clock_estimate.tcl > /dev/null \
	  || { tail -30 $(@D)/logs/clock_estimate.log; rm -f $@; exit 1; }

# Setup and hold data checks of the A_BIST_EN pins at one corner, on the sign-off's extraction of that corner
BIST_ENABLE_SPEF_DIR ?= $(BUILD)/signoff/scar/parasitics
BIST_ENABLE_SDC ?= constraints/func.sdc
bist_enable_spef = $(BIST_ENABLE_SPEF_DIR)/$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef
BIST_ENABLE_DIR ?= $(LAYOUT_DIR)/reports
$(BIST_ENABLE_DIR)/bist_enable_%.rpt: $(LAYOUT_DIR)/5_route.odb flow/bist_enable_paths.tcl flow/config.tcl $(SDC_FILES) FORCE
	cd $(CURDIR) && mkdir -p $(@D) $(LAYOUT_DIR)/logs && rm -f $@ && FLOW_OUT=$(LAYOUT_DIR) FLOW_REPORT_CORNER=$* FLOW_REPORT=$@ \
	  FLOW_SPEF=$(call bist_enable_spef,$*) FLOW_SDC=$(BIST_ENABLE_SDC) FLOW_THREADS=$(THREADS) $(ROUTER) -threads $(THREADS) \
	  -no_splash -exit -log $(@D)/bist_enable_$*.log flow/bist_enable_paths.tcl > /dev/null \
	  || { grep -h "bist_enable_paths\|Warning\|WARNING" $(@D)/bist_enable_$*.log | head -20; exit 1; }

# Clock tree by gating domain: each corner's sink latency in a session of its own, then the table from both
clock_domains_session = cd $(CURDIR) && mkdir -p $(CLOCK_DOMAINS_DIR)/reports $(CLOCK_DOMAINS_DIR)/logs && \
  FLOW_REPORT_CORNER=$(1) FLOW_REPORT_DIR=$(CLOCK_DOMAINS_DIR)/reports FLOW_SDC=constraints/func.sdc FLOW_OUT=$(LAYOUT_DIR) \
  FLOW_THREADS=$(THREADS) $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(CLOCK_DOMAINS_DIR)/logs/clock_domains_$(2).log \
  flow/clock_domains.tcl > /dev/null || { tail -30 $(CLOCK_DOMAINS_DIR)/logs/clock_domains_$(2).log; exit 1; }

$(CLOCK_DOMAINS_DIR)/reports/clock_latency_%.txt: $(LAYOUT_DIR)/5_route.odb flow/clock_domains.tcl flow/config.tcl \
  constraints/func.sdc constraints/clocks.sdc
	$(call clock_domains_session,$*,$*)
$(CLOCK_DOMAINS_DIR)/reports/clock_domains.txt: $(CLOCK_DOMAINS_DIR)/reports/clock_latency_slow.txt \
  $(CLOCK_DOMAINS_DIR)/reports/clock_latency_typical.txt
	$(call clock_domains_session,,table)
	sed -n '/^TOTALS/,$$p' $@

# Netlists and DEF written beside the databases
$(FLOW_DIR)/3_place.v $(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_place.odb ;
$(FLOW_DIR)/5_route.v $(FLOW_DIR)/5_route.def: $(FLOW_DIR)/5_route.odb ;

# The floorplan check on each stage's database, each against that stage's utilization limits
FLOORPLAN_STAGES := 3_place 4_cts 5_1_global_route 5_route
$(FLOW_DIR)/floorplan_check_%.txt: $(FLOW_DIR)/%.odb FORCE
	cd $(CURDIR) && FLOW_OUT=$(FLOW_DIR) FLOW_CHECK_DB=$(FLOW_DIR)/$*.odb $(if $(FLOW_CORE),FLOW_CORE='$(FLOW_CORE)') \
	  $(ROUTER) -no_splash -exit flow/check_floorplan.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
# The routing stage with a copy of the flow's scripts (TRIAL_FLOW) from the global route in TRIAL_OUT, for trials
# that force a failure (tests/ram_offset_stop.sh)
.PHONY: route-trial
route-trial:
	cd $(CURDIR) && FLOW_NETLIST=$(SYNTH_DIR)/scar.v FLOW_SDC=constraints/flow.sdc FLOW_OUT=$(TRIAL_OUT) FLOW_THREADS=$(THREADS) \
	  $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(TRIAL_OUT)/route.log $(TRIAL_FLOW)/route.tcl > /dev/null \
	  || { tail -5 $(TRIAL_OUT)/route.log; exit 1; }

# One database against the check (CHECK_DB), and a crowded copy of one for tests/floorplan_faults.sh
.PHONY: floorplan-check-one floorplan-crowd
floorplan-check-one:
	cd $(CURDIR) && FLOW_OUT=$(dir $(CHECK_DB)) FLOW_CHECK_DB=$(CHECK_DB) $(ROUTER) -no_splash -exit flow/check_floorplan.tcl
floorplan-crowd:
	cd $(CURDIR) && FLOW_CROWD_IN=$(CROWD_IN) FLOW_CROWD_OUT=$(CROWD_OUT) FLOW_CROWD_REGION=$(CROWD_REGION) \
	  $(ROUTER) -no_splash -exit tests/floorplan_crowd.tcl
$(FLOW_DIR)/floorplan_check.txt: $(foreach stage,$(FLOORPLAN_STAGES),$(FLOW_DIR)/floorplan_check_$(stage).txt)
	cat $^ > $@

# Hand-off views: the abstract, parasitics and netlists in one session, then each corner's timing
# view in a session of its own
view_session = cd $(CURDIR) && mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs && FLOW_OUT=$(LAYOUT_DIR) FLOW_VIEWS=$(VIEWS_DIR) \
  FLOW_VIEW=$(1) FLOW_SDC=$(or $(2),$(VIEWS_SDC)) FLOW_THREADS=$(THREADS) \
  $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/logs/views_$(1).log flow/views.tcl > /dev/null \
  || { tail -30 $(LAYOUT_DIR)/logs/views_$(1).log; exit 1; }

$(VIEWS_DIR)/scar.lef: $(LAYOUT_DIR)/5_route.odb flow/views.tcl flow/config.tcl $(VIEWS_SDC) $(SDC_FILES)
	$(call view_session,abstract)
$(VIEWS_DIR)/scar_%.lib: $(LAYOUT_DIR)/5_route.odb flow/views.tcl flow/config.tcl $(VIEWS_SDC) $(SDC_FILES)
	$(call view_session,$*)
# Shift mode's view of each corner, from its own SDC
$(VIEWS_DIR)/scar_shift_%.lib: $(LAYOUT_DIR)/5_route.odb flow/views.tcl flow/config.tcl $(VIEWS_SHIFT_SDC) $(SDC_FILES)
	$(call view_session,shift_$*,$(VIEWS_SHIFT_SDC))
# The SDC of a mode, from the block's constraints with the reference pins resolved
$(VIEWS_DIR)/scar_%.sdc: $(LAYOUT_DIR)/5_route.odb flow/views.tcl flow/config.tcl $(SDC_FILES) /opt/signoff/sdc.tcl
	$(call view_session,$*,constraints/$*.sdc)

# The abstract and every timing view read back in one router session
$(VIEWS_CHECK_DIR)/abstract.txt: FORCE | $(VIEWS_BUILT)
	cd $(CURDIR) && rm -f $@ && mkdir -p $(@D) && FLOW_VIEWS=$(VIEWS_DIR) FLOW_LISTING=$@ \
	  $(ROUTER) -threads 1 -no_splash -exit -log $(@D)/abstract.log flow/read_abstract.tcl > /dev/null \
	  || { tail -20 $(@D)/abstract.log; rm -f $@; exit 1; }

# The block's constraints of each mode read on the routed database, for the SDC read-back
$(LAYOUT_DIR)/reports/constraints_%.txt: $(LAYOUT_DIR)/5_route.odb flow/read_constraints.tcl flow/sdc_listing.tcl \
  flow/config.tcl $(SDC_FILES) /opt/signoff/sdc.tcl
	cd $(CURDIR) && rm -f $@ && mkdir -p $(@D) $(LAYOUT_DIR)/logs && FLOW_OUT=$(LAYOUT_DIR) FLOW_SDC=constraints/$*.sdc \
	  FLOW_LISTING=$@ FLOW_THREADS=$(THREADS) $(ROUTER) -threads $(THREADS) -no_splash -exit \
	  -log $(LAYOUT_DIR)/logs/constraints_$*.log flow/read_constraints.tcl > /dev/null \
	  || { tail -20 $(LAYOUT_DIR)/logs/constraints_$*.log; rm -f $@; exit 1; }

# EQUIVALENCE
# The checker refuses paths through links and inputs beside its job, so each job runs in the real
# build folder with its inputs copied one folder below.
EQUIV_ROOT := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equiv

equiv_job = rm -rf $(1) && mkdir -p $(1)/in && \
  cp $(or $(4),$(SYNTH_DIR))/reference/scar.v $(1)/in/reference.v && \
  cp $(or $(4),$(SYNTH_DIR))/reference/scar.v.boxes $(1)/in/reference.v.boxes && \
  sed -e 's|@STDCELL_LIB@|$(STDCELL_SLOW_LIB)|' -e 's|@RAM_LIB@|$(RAM_SLOW_LIB)|' -e 's|@THREADS@|$(THREADS)|' \
    -e 's|@HINTS@|$(3)|' -e 's|@CONSTANTS@|$(2)|' tools/equiv.yaml > $(1)/job.yaml

equiv_run = cd $(1) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h 'Verdict' run.log; test $$status -eq 0 || { tail -20 run.log; exit 1; }

# Synthesized netlist against the RTL, guided by the synthesis stages
$(EQUIV_ROOT)/synth_L$(L)/passed: $(SYNTH_DIR)/scar.v tools/equiv.yaml
	$(call equiv_job,$(@D),,'in/stages')
	cp $(SYNTH_DIR)/scar.v $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(call equiv_run,$(@D))
	touch $@

# Layout netlists in functional mode, with the scan outputs taken off both designs
$(EQUIV_ROOT)/%_L$(L)/passed: $(FLOW_DIR)/%.v $(SYNTH_DIR)/scar.v tools/equiv.yaml
	$(call equiv_job,$(@D),constants: {scan_en: 0},'in/stages')
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(SYNTHESIS) ref --top scar --lib $(STDCELL_SLOW_LIB) --lib $(RAM_SLOW_LIB) -G SOLVER_LANES=$(L) \
	  --remove-port scan_out -o $(@D)/in/reference.v $(RTL_FILES) > $(@D)/reference.log 2>&1
	python3 tools/drop_output.py $< scan_out $(@D)/in/netlist.v
	$(call equiv_run,$(@D))
	touch $@

# The change's netlist before layout (release 1.2's synthesized netlist with the change file's cells) against
# the patched RTL, guided by release 1.2's synthesis stages
$(EQUIV_ROOT)/eco_netlist_L$(L)/passed: $(ECO_NETLIST) $(ECO_SYNTH_DIR)/scar.v tools/equiv.yaml
	$(call equiv_job,$(@D),,'in/stages',$(ECO_SYNTH_DIR))
	cp $(ECO_NETLIST) $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(call equiv_run,$(@D))
	touch $@

# The ECO's routed netlist against the patched RTL
$(EQUIV_ROOT)/eco_L$(L)/passed: $(ECO_FLOW_DIR)/5_route.v $(ECO_SYNTH_DIR)/scar.v tools/equiv.yaml
	$(call equiv_job,$(@D),constants: {scan_en: 0},'in/stages',$(ECO_SYNTH_DIR))
	cp -r $(ECO_SYNTH_DIR)/stages $(@D)/in/stages
	$(SYNTHESIS) ref --top scar --lib $(STDCELL_SLOW_LIB) --lib $(RAM_SLOW_LIB) -G SOLVER_LANES=$(L) \
	  --remove-port scan_out -o $(@D)/in/reference.v $(ECO_RTL_FILES) > $(@D)/reference.log 2>&1
	python3 tools/drop_output.py $< scan_out $(@D)/in/netlist.v
	$(call equiv_run,$(@D))
	touch $@

# SIMULATION
SIM_DIR := $(BUILD)/sim
BENCH_TOP = $(call design_field,bench,top)
BENCH_FILES = $(call design_field,bench,files)
BENCH_INCLUDES = $(addprefix -I,$(call design_field,bench,inc))
SIM_LIBRARIES := $(addprefix -v ,$(RAM_MODEL) $(STDCELL_MODELS)) -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# One run for each plusargs entry of the bench, as sign-off runs them
$(SIM_DIR)/passed: FORCE
	mkdir -p $(SIM_DIR)
	$(call design_list,bench,plusargs) | { status=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -c 'A-Za-z0-9=\n' _); \
	  $(SIMULATOR) sim $(SIM_LIBRARIES) $(BENCH_INCLUDES) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) -nospecify \
	    --seed 1 $$run > $(SIM_DIR)/$$name.log 2>&1; result=$$?; \
	  last=$$(tail -1 $(SIM_DIR)/$$name.log); echo "$$run: $$last"; \
	  test $$result -eq 0 && test "$$last" = "BENCH PASS" || status=1; \
	done; exit $$status; }
	touch $@

# PARASITICS AGAINST EXTRACTION
# Each signal net of one routed database with the flow's estimates after placement and after global
# routing, in one router session
RC_DB ?= $(LAYOUT_DIR)/5_route.odb
RC_DIR ?= $(BUILD)/rc
$(RC_DIR)/nets.tsv: $(RC_DB) flow/rc_correlation.tcl $(FLOW_COMMON)
	cd $(CURDIR) && mkdir -p $(@D)/logs && FLOW_OUT=$(dir $(RC_DB)) FLOW_RC_DB=$(RC_DB) FLOW_RC_TABLE=$(abspath $@) \
	  FLOW_SDC=constraints/flow.sdc FLOW_THREADS=$(THREADS) $(ROUTER) -threads $(THREADS) -no_splash -exit \
	  -log $(@D)/logs/rc_correlation.log flow/rc_correlation.tcl > /dev/null \
	  || { tail -30 $(@D)/logs/rc_correlation.log; rm -f $@; exit 1; }
