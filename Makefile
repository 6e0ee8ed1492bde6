SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN ?= lsa_lane
FLOW_HOME ?= /opt/orfs/flow

# Defaults that a level's settings may replace. They are assigned here, not taken from the
# environment, so that a block built from the top's make sees none of the top's values.
BLOCKS            :=
SYNTH_PARAMETERS  :=
SCAN_FIRST_CHAIN  := 0
DELIVERABLES      := abstract
CTS_BLOCK_CLOCKS  :=
CTS_OPTIONS       :=
CTS_CLOCK_NETS    :=
CTS_GATE_TREE_MIN :=
CTS_BALANCE       :=
CTS_BALANCE_ROOT  :=
CTS_BALANCE_ALIGN :=
CTS_BALANCE_PINS  :=
CTS_LEAF_REACH    :=
CTS_MUX_SELECT_BESIDE :=
SCAN_OUT_GATE     :=
ROUTE_DROP_NDR    :=
ROUTE_CLOCK_FIRST :=
ECO_SLEW_PARASITICS :=
ECO_CLOCK_SLEW_PS :=
ECO_CLOCK_REACH_UM :=
ECO_CLOCK_MODE :=
ECO_SKEW_PS :=
ECO_SKEW_CLOCK :=
ECO_SKEW_STAGE_PS :=
ECO_WIRE_SLEW_PS :=
ECO_WIRE_BUFFER :=
ECO_SETUP_MARGIN_PS :=
ECO_MODES         :=
HOLD_MARGIN_SHIFT_PS :=
ROUTE_ALLOW_CONGESTION :=
MAX_FANOUT :=
ROUTE_THREADS :=
HOLD_CELLS :=
ROUTE_ITERATIONS :=
DETAIL_ROUTE_ITERATIONS :=
CLEAN_FROM :=
SLEW_FROM :=
SLEW_GUARD_PCT :=
SLEW_MARGIN_PCT :=

include flow/platform.mk
include flow/$(DESIGN).mk

BUILD_DIR  := build/$(DESIGN)
REPORT_DIR := $(BUILD_DIR)/reports
LOG_DIR    := $(BUILD_DIR)/logs
SDC_DIR    ?= constraints/$(DESIGN)
THREADS    := 4
# Detailed routing may take more threads where a level sets ROUTE_THREADS; each stage keeps
# one fixed count, so that its run repeats.
ROUTE_THREADS := $(or $(ROUTE_THREADS),$(THREADS))

MACRO_LEFS := $(foreach cell,$(MACRO_CELLS),$(LEF_DIR)/$(cell).lef)
MACRO_LIBS := $(foreach cell,$(MACRO_CELLS),$(LIB_DIR)/$(cell).lib)

# Hardened blocks enter the level as their abstracts, a LEF and one Liberty view a corner.
block_views = $(foreach block,$(BLOCKS),build/$(block)/abstract/$(block)$(1))
BLOCK_LEFS    := $(call block_views,.lef)
BLOCK_SS_LIBS := $(call block_views,_ss.lib)
BLOCK_FF_LIBS := $(call block_views,_ff.lib)
BLOCK_TT_LIBS := $(call block_views,_tt.lib)

export DESIGN FLOW_HOME BUILD_DIR REPORT_DIR SDC_DIR THREADS RTL_FILES MACRO_CELLS MACRO_LEFS MACRO_LIBS
export CLOCK_PERIOD_PS CORE_UTILIZATION CORE_ASPECT CORE_SIZE_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER
export CTS_BUFFERS CTS_VT CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_ROOT_CELLS CTS_BLOCK_CLOCKS CTS_OPTIONS \
  CTS_CLOCK_NETS CTS_GATE_TREE_MIN CTS_BALANCE CTS_BALANCE_ROOT CTS_BALANCE_ALIGN CTS_BALANCE_PINS \
  CTS_LEAF_REACH CTS_MUX_SELECT_BESIDE
export HOLD_CELLS ROUTE_ITERATIONS DETAIL_ROUTE_ITERATIONS HOLD_MARGIN_PS HOLD_MARGIN_SHIFT_PS MAX_FANOUT ROUTE_ALLOW_CONGESTION ROUTE_DROP_NDR ROUTE_CLOCK_FIRST ROUTE_ADJUSTMENT FINISH_FROM ABSTRACT_FROM
export MODES PLACE_MODE SCAN_ROOTS SCAN_NO_END SCAN_OUT_GATE PLACE_DENSITY ABSTRACT_MODE SLVT_SHARE_PCT SLVT_KEEP_SLACK_PS
export BLOCKS BLOCK_LEFS BLOCK_SS_LIBS BLOCK_FF_LIBS BLOCK_TT_LIBS SYNTH_PARAMETERS SCAN_FIRST_CHAIN
export TMPDIR := /tmp

YOSYS    := yosys
PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_ROUTE := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# run a tool with its log kept, and fail on its exit status
run = mkdir -p $(LOG_DIR) $(REPORT_DIR) && $(1) 2>&1 | tee $(LOG_DIR)/$(2).log > /dev/null \
  || { tail -n 30 $(LOG_DIR)/$(2).log; exit 1; }

SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl)

.PHONY: openroad all synth scan floorplan pdn place timing abstract congestion image check-floorplan \
  test-check-floorplan test-place-checks clean FORCE cts repair groute route eco eco2 eco3 eco4 eco5 slew reroute final gds final-image
all: place timing $(DELIVERABLES) image check-floorplan

synth: $(BUILD_DIR)/synth.v
scan: $(BUILD_DIR)/1_scan.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
timing: $(REPORT_DIR)/4_place_timing.txt
abstract: $(BUILD_DIR)/abstract/$(DESIGN).lef $(BUILD_DIR)/abstract/$(DESIGN)_ss.lib $(BUILD_DIR)/abstract/$(DESIGN)_ff.lib \
  $(BUILD_DIR)/abstract/$(DESIGN)_tt.lib
congestion: $(REPORT_DIR)/5_groute_congestion.txt
cts: $(BUILD_DIR)/5_1_cts.odb
repair: $(BUILD_DIR)/5_cts.odb
groute: $(BUILD_DIR)/6_groute.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb $(REPORT_DIR)/6_eco_timing.txt
eco2: $(BUILD_DIR)/6_eco2.odb $(REPORT_DIR)/6_eco2_timing.txt
eco3: $(BUILD_DIR)/6_eco3.odb $(REPORT_DIR)/6_eco3_timing.txt
eco4: $(BUILD_DIR)/6_eco4.odb $(REPORT_DIR)/6_eco4_timing.txt
eco5: $(BUILD_DIR)/6_eco5.odb $(REPORT_DIR)/6_eco5_timing.txt
slew: $(BUILD_DIR)/6_slew.odb
reroute: $(BUILD_DIR)/6_clean.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
final-image: $(REPORT_DIR)/final.png
image: $(REPORT_DIR)/4_place.png

# HARDENED BLOCKS
# Each block's own make brings its abstract up to date. The block's settings take their
# sources and constraints from the environment when given, and the command line's
# variables (a scratch BUILD_DIR, for one) would reach it through MAKEFLAGS and the
# environment, so both are kept from it.
# BLOCK_VIEWS_FROZEN=1 takes the views as they stand, for work on the top while a block is
# being rebuilt.
BLOCK_VIEWS := $(BLOCK_LEFS) $(BLOCK_SS_LIBS) $(BLOCK_FF_LIBS) $(BLOCK_TT_LIBS)
ifeq ($(BLOCK_VIEWS_FROZEN),)
$(BLOCK_VIEWS): MAKEOVERRIDES :=
$(BLOCK_VIEWS): FORCE
	env -u RTL_FILES -u SDC_DIR -u BUILD_DIR $(MAKE) --no-print-directory DESIGN=$(word 2,$(subst /, ,$@)) abstract
endif

# STAGE SETTINGS
# Each stage depends on a file that holds the values of the settings it reads. The file is
# rewritten only when a value changes, so a new setting redoes its own stage and those
# after it, and an edit elsewhere in the settings redoes nothing. flow/common.tcl holds the
# procedures that the stages share; after a change to one of them, the stages that use it
# are redone by removing their databases.
SETTINGS := $(BUILD_DIR)/settings
SETTINGS_synth     = $(RTL_FILES) | $(MACRO_CELLS) | $(CLOCK_PERIOD_PS) | $(SYNTH_PARAMETERS) | $(DONT_USE) | \
  $(SS_LIBS) | $(VT_LIST)
SETTINGS_scan      = $(SCAN_ROOTS) | $(SCAN_FIRST_CHAIN)
SETTINGS_floorplan = $(CORE_UTILIZATION) | $(CORE_ASPECT) | $(CORE_SIZE_UM) | $(PIN_LAYER) | $(MIN_ROUTING_LAYER) | $(MAX_ROUTING_LAYER)
SETTINGS_place     = $(PLACE_MODE) | $(PLACE_DENSITY) | $(SLVT_SHARE_PCT) | $(SLVT_KEEP_SLACK_PS) | $(SCAN_NO_END) |$(if $(SCAN_OUT_GATE), $(SCAN_OUT_GATE) |) \
  $(DONT_USE)
SETTINGS_cts       = $(CTS_BUFFERS) | $(CTS_VT) | $(CTS_CLUSTER_SIZE) | $(CTS_CLUSTER_DIAMETER) | $(CTS_ROOT_CELLS)$(if \
  $(CTS_BLOCK_CLOCKS), | $(CTS_BLOCK_CLOCKS))$(if $(CTS_OPTIONS), | $(CTS_OPTIONS))$(if \
  $(CTS_CLOCK_NETS), | $(CTS_CLOCK_NETS) $(CTS_GATE_TREE_MIN))$(if \
  $(CTS_BALANCE), | balance $(CTS_BALANCE) $(CTS_BALANCE_ROOT) $(CTS_BALANCE_ALIGN) $(CTS_BALANCE_PINS))$(if \
  $(CTS_LEAF_REACH), | leaves within $(CTS_LEAF_REACH))$(if $(CTS_MUX_SELECT_BESIDE), | mux select beside)
SETTINGS_repair    = $(MODES) | $(HOLD_MARGIN_PS)$(if $(HOLD_CELLS), | $(HOLD_CELLS))$(if $(HOLD_MARGIN_SHIFT_PS), | $(HOLD_MARGIN_SHIFT_PS))$(if \
  $(MAX_FANOUT), | fanout $(MAX_FANOUT))
SETTINGS_detail_route = $(ROUTE_THREADS)$(if $(DETAIL_ROUTE_ITERATIONS), | $(DETAIL_ROUTE_ITERATIONS) passes)
SETTINGS_route     = $(ROUTE_ADJUSTMENT) | $(HOLD_MARGIN_PS)$(if $(HOLD_CELLS), | $(HOLD_CELLS))$(if $(ROUTE_ALLOW_CONGESTION), | congestion allowed)$(if $(ROUTE_ITERATIONS), | $(ROUTE_ITERATIONS) rounds)$(if $(ROUTE_DROP_NDR), | clock rules dropped)$(if $(ROUTE_CLOCK_FIRST), | clock nets first)

# The settings of every stage as one text, and the environment that a recipe of this level
# sees, for scripts/test_block_settings.sh.
SETTINGS_STAGES := synth scan floorplan place cts repair detail_route route eco slew
.PHONY: settings-text env-text
settings-text:
	@$(foreach stage,$(SETTINGS_STAGES),echo '$(stage): $(SETTINGS_$(stage))';)
env-text:
	@env -0

$(SETTINGS)/%.txt: FORCE
	@mkdir -p $(SETTINGS)
	@echo '$(SETTINGS_$*)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# SYNTHESIS
$(BUILD_DIR)/synth.v: flow/synth.tcl $(SETTINGS)/synth.txt $(RTL_FILES) $(BLOCK_SS_LIBS)
	mkdir -p $(BUILD_DIR)
	$(call run,OUT_DIR=$(BUILD_DIR) $(YOSYS) -c flow/synth.tcl,1_synth)
	$(PYTHON) flow/synth_report.py $(REPORT_DIR)/synth_stat.txt | tee $(REPORT_DIR)/synth_summary.txt

# SCAN FLOP REPLACEMENT
$(BUILD_DIR)/1_scan.odb: $(BUILD_DIR)/synth.v flow/scan.tcl $(SETTINGS)/scan.txt
	$(call run,$(OPENROAD) flow/scan.tcl,1_scan)

# FLOORPLAN, MACROS, PINS, TAPS
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_scan.odb flow/$(DESIGN)/floorplan.tcl $(SETTINGS)/floorplan.txt \
  $(BLOCK_LEFS)
	$(call run,$(OPENROAD) flow/$(DESIGN)/floorplan.tcl,2_floorplan)

# POWER GRID
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/$(DESIGN)/pdn.tcl
	$(call run,$(OPENROAD) flow/$(DESIGN)/pdn.tcl,3_pdn)

# PLACEMENT
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_pdn.odb flow/place.tcl $(SETTINGS)/place.txt $(SDC_FILES) $(BLOCK_SS_LIBS) \
  $(BLOCK_FF_LIBS)
	$(call run,$(OPENROAD) flow/place.tcl,4_place)

# TIMING, ONE SESSION A MODE
$(REPORT_DIR)/4_place_timing.txt: $(BUILD_DIR)/4_place.odb flow/timing.tcl flow/common.tcl $(SDC_FILES) \
  $(BLOCK_SS_LIBS) $(BLOCK_FF_LIBS)
	mkdir -p $(LOG_DIR)
	status=0; \
	for mode in $(MODES); do \
	  TIMING_MODE=$$mode STAGE=4_place $(OPENROAD) flow/timing.tcl > $(LOG_DIR)/4_place_timing_$$mode.log 2>&1 \
	    || { tail -n 3 $(LOG_DIR)/4_place_timing_$$mode.log; status=1; }; \
	done; \
	cat $(foreach mode,$(MODES),$(REPORT_DIR)/4_place_$(mode)_summary.txt) > $(REPORT_DIR)/4_place_timing.all; \
	cat $(REPORT_DIR)/4_place_timing.all; \
	[ $$status = 0 ] && mv $(REPORT_DIR)/4_place_timing.all $@

# GLOBAL ROUTE AFTER PLACEMENT
# The congestion report and the signal count across the spine at each column boundary
$(REPORT_DIR)/5_groute_congestion.txt: $(BUILD_DIR)/4_place.odb flow/global_route.tcl $(SETTINGS)/route.txt
	$(call run,$(OPENROAD) flow/global_route.tcl,5_groute)

# CLOCK TREE
$(BUILD_DIR)/5_1_cts.odb: $(BUILD_DIR)/4_place.odb flow/cts.tcl flow/clock_balance.tcl $(SETTINGS)/cts.txt $(SDC_FILES)
	$(call run,$(OPENROAD) flow/cts.tcl,5_1_cts)

# TIMING REPAIR AFTER THE TREE, EVERY MODE AND CORNER
# One session a mode, shift first and the mode that sets the clock last, each from the
# database of the one before.
REPAIR_MODES := $(filter-out $(PLACE_MODE),$(MODES)) $(PLACE_MODE)
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_1_cts.odb flow/repair.tcl flow/clock_balance.tcl $(SETTINGS)/repair.txt $(SDC_FILES)
	from=5_1_cts; \
	for mode in $(REPAIR_MODES); do \
	  to=$$( [ $$mode = $(PLACE_MODE) ] && echo 5_cts || echo 5_2_repair_$$mode ); \
	  $(call run,REPAIR_MODE=$$mode REPAIR_FROM=$$from REPAIR_TO=$$to $(OPENROAD) flow/repair.tcl,5_2_repair_$$mode); \
	  from=$$to; \
	done

# GLOBAL ROUTE WITH REPAIR, THEN DETAILED ROUTE
# Where ROUTE_CLOCK_FIRST is set, the clock nets are routed before the signal nets, in a
# session of its own (flow/route_clock_first.tcl), and the repairs start from its guides.
$(BUILD_DIR)/6_0_clock_first.odb: $(BUILD_DIR)/5_cts.odb flow/route_clock_first.tcl $(SETTINGS)/route.txt $(SDC_FILES)
	$(call run,$(OPENROAD) flow/route_clock_first.tcl,6_0_clock_first)

$(BUILD_DIR)/6_groute.odb: $(BUILD_DIR)/$(if $(ROUTE_CLOCK_FIRST),6_0_clock_first,5_cts).odb flow/route.tcl \
  $(SETTINGS)/route.txt $(SDC_FILES)
	$(call run,$(OPENROAD) flow/route.tcl,6_1_groute)

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/6_groute.odb flow/detail_route.tcl $(SETTINGS)/detail_route.txt
	$(call run,THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/detail_route.tcl,6_2_route)

# ECO ON THE ROUTED DATABASE
# Hold and setup misses that the routed wires show, repaired with the extracted parasitics
# one mode a session, in the modes that ECO_MODES names, on the kept global routes, and then
# one detailed route of every net along them (flow/eco.tcl).
# The first session moves cells out of the channels, except those on paths with less than
# ECO_KEEP_SLACK_PS of setup slack.
ECO_MODES := $(or $(ECO_MODES),$(PLACE_MODE))
ECO_KEEP_SLACK_PS := 100
# Where ECO_CLOCK_SLEW_PS is set, a session at the typical corner first finds the register clock
# pins over it (flow/eco_clock.tcl), and the round's first session repairs their nets and the
# long wires over ECO_WIRE_SLEW_PS along the channels.
# Where ECO_SKEW_PS is set, that session also delays the early groups of the clock tree below
# CTS_BALANCE_ROOT, so that ECO_SKEW_CLOCK's late arrivals over the registers of both levels
# spread by at most ECO_SKEW_PS (flow/eco.tcl).
export ECO_KEEP_SLACK_PS ECO_SLEW_PARASITICS ECO_CLOCK_SLEW_PS ECO_CLOCK_REACH_UM ECO_CLOCK_MODE \
  ECO_WIRE_SLEW_PS ECO_WIRE_BUFFER ECO_SETUP_MARGIN_PS ECO_SKEW_PS ECO_SKEW_CLOCK ECO_SKEW_STAGE_PS
SETTINGS_eco = $(ECO_MODES) | $(ECO_KEEP_SLACK_PS)$(if $(ECO_SLEW_PARASITICS), | slew on $(ECO_SLEW_PARASITICS) parasitics)$(if \
  $(ECO_CLOCK_SLEW_PS), | clock pins $(ECO_CLOCK_SLEW_PS) ps in $(ECO_CLOCK_MODE) reach $(ECO_CLOCK_REACH_UM) um | wires $(ECO_WIRE_SLEW_PS) ps $(ECO_WIRE_BUFFER))$(if $(ECO_SETUP_MARGIN_PS), | setup margin $(ECO_SETUP_MARGIN_PS) ps)$(if \
  $(ECO_SKEW_PS), | $(ECO_SKEW_CLOCK) skew $(ECO_SKEW_PS) ps stages $(ECO_SKEW_STAGE_PS) ps)
ECO_DEPENDS := flow/eco.tcl flow/eco_clock.tcl flow/clock_balance.tcl flow/detail_route.tcl $(SETTINGS)/repair.txt \
  $(SETTINGS)/detail_route.txt $(SETTINGS)/eco.txt $(SDC_FILES)
$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/6_route.odb $(ECO_DEPENDS)
	$(call eco_round,6_route,eco)

# A second round of the same repairs on the first round's routed database, where FINISH_FROM
# names it: the first round's hold cells at the sensor ports drove their long wires at up to
# 487 ps of slew, which its last electrical repair, on estimates, did not see (run top-route-10).
$(BUILD_DIR)/6_eco2.odb: $(BUILD_DIR)/6_eco.odb $(ECO_DEPENDS)
	$(call eco_round,6_eco,eco2)

# A third round, where FINISH_FROM names it: after the second round of run top-route-10, 16
# register clock pins and 11 pins on long wires along the channels were left over their slew
# limits, which the first session of a round now repairs (flow/eco_clock.tcl).
$(BUILD_DIR)/6_eco3.odb: $(BUILD_DIR)/6_eco2.odb $(ECO_DEPENDS)
	$(call eco_round,6_eco2,eco3)

# A fourth, where FINISH_FROM names it: the third round of run top-route-11 left setup at -2.5 ps
# (routed and extracted) on out_ready's path into the output registers, which its estimate had
# put at +2.1 ps.
$(BUILD_DIR)/6_eco4.odb: $(BUILD_DIR)/6_eco3.odb $(ECO_DEPENDS)
	$(call eco_round,6_eco3,eco4)

# A fifth, where FINISH_FROM names it, repairs setup, hold and the long wires on the routed
# wires, with no clock-pin repair. In run top-route-12, the fourth round's clock-pin repair gave
# five far registers of u_linectl.sample_clock a buffer of their own (BUFx8 in SLVT, 33 ps at
# FF), and their hold from the pos_value inputs in shift, +10.0 ps on the session's estimate,
# came to -13.6 ps routed and extracted: the estimate held no wires for the new clock net. A
# round that changes no clock net repairs that on the routed delays.
$(BUILD_DIR)/6_eco5.odb: $(BUILD_DIR)/6_eco4.odb $(ECO_DEPENDS)
	$(call eco_round,6_eco4,eco5,timing)

# eco_round FROM ROUND [timing]: one session a mode from the routed database FROM, the first
# extracting its wires, and one detailed route to 6_ROUND; with timing, the sessions repair no
# clock pin
eco_clock_slew = $(if $(3),,$(ECO_CLOCK_SLEW_PS))
eco_round = from=$(1); first=1; \
	$(if $(call eco_clock_slew,$(1),$(2),$(3)),$(call run,ECO_FROM=$$from $(OPENROAD) flow/eco_clock.tcl,6_3_$(2)_clock);) \
	for mode in $(ECO_MODES); do \
	  to=6_3_$(2)_$$mode; \
	  $(call run,ECO_CLOCK_SLEW_PS=$(call eco_clock_slew,$(1),$(2),$(3)) ECO_MODE=$$mode ECO_FROM=$$from ECO_TO=$$to ECO_FIRST=$$first $(OPENROAD) flow/eco.tcl,6_3_$(2)_$$mode); \
	  from=$$to; first=; \
	done; \
	$(call run,ROUTE_FROM=$$from ROUTE_TO=6_$(2) THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/detail_route.tcl,6_4_$(2)_route)

# An ECO round's slack on its own detailed route, extracted, beside its repair sessions' figures
eco_report = for mode in $(ECO_MODES); do \
	  $(call run,ECO_MODE=$$mode ECO_ROUND=$(1) $(OPENROAD) flow/eco_report.tcl,6_5_$(1)_report_$$mode); \
	done; \
	cat $(foreach mode,$(ECO_MODES),$(REPORT_DIR)/6_$(1)_timing_$(mode).txt) > $@
$(REPORT_DIR)/6_eco_timing.txt: $(BUILD_DIR)/6_eco.odb flow/eco_report.tcl
	$(call eco_report,eco)
$(REPORT_DIR)/6_eco2_timing.txt: $(BUILD_DIR)/6_eco2.odb flow/eco_report.tcl
	$(call eco_report,eco2)
$(REPORT_DIR)/6_eco3_timing.txt: $(BUILD_DIR)/6_eco3.odb flow/eco_report.tcl
	$(call eco_report,eco3)
$(REPORT_DIR)/6_eco4_timing.txt: $(BUILD_DIR)/6_eco4.odb flow/eco_report.tcl
	$(call eco_report,eco4)
$(REPORT_DIR)/6_eco5_timing.txt: $(BUILD_DIR)/6_eco5.odb flow/eco_report.tcl
	$(call eco_report,eco5)

# ELECTRICAL REPAIR ON THE ROUTED WIRES
# Where SLEW_FROM names a routed database, the nets whose extracted slew at either corner comes
# within SLEW_GUARD_PCT of its limit, or whose load or fanout is over its limit, are repaired,
# one session a mode in the modes that ECO_MODES names (flow/slew_repair.tcl), with the endpoints
# that those repairs take below zero setup or hold slack, and the nets that the repairs change
# are routed again into 6_slew (flow/detail_route.tcl), the rest keeping their wires. Where that
# route stops on a pin with no access point (DRT-1231), as the top's did in run slew-repair-1, the
# net of the pin that it names loses its wires as well and the changed nets are routed again
# (flow/route_clear.tcl, ROUTE_CLEAR=access); where that route stops on DRT-1231 too, every net
# loses its wires and is routed again, as in an ECO round. The ECO
# rounds judge slew on the wires of the route before their own and on estimates of their new
# nets; this stage reads the wires of the last round's route.
export SLEW_GUARD_PCT SLEW_MARGIN_PCT
SETTINGS_slew = $(SLEW_FROM) | $(ECO_MODES) | guard $(SLEW_GUARD_PCT) | margin $(SLEW_MARGIN_PCT)
$(BUILD_DIR)/6_slew.odb: $(BUILD_DIR)/$(SLEW_FROM).odb flow/slew_repair.tcl flow/detail_route.tcl flow/route_clear.tcl \
  $(SETTINGS)/slew.txt $(SETTINGS)/detail_route.txt $(SDC_FILES) \
  $(if $(filter 6_eco%,$(SLEW_FROM)),| $(REPORT_DIR)/$(SLEW_FROM)_timing.txt)
	$(call run,SLEW_STEP=extract SLEW_FROM=$(SLEW_FROM) $(OPENROAD) flow/slew_repair.tcl,6_7_slew_extract); \
	from=$(SLEW_FROM); \
	for mode in $(ECO_MODES); do \
	  to=6_7_slew_$$mode; \
	  $(call run,SLEW_STEP=repair SLEW_MODE=$$mode SLEW_FROM=$$from SLEW_TO=$$to $(OPENROAD) flow/slew_repair.tcl,6_3_slew_$$mode); \
	  from=$$to; \
	done; \
	if ! ROUTE_FROM=$$from ROUTE_TO=6_slew THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/detail_route.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_7_slew_route.log > /dev/null; then \
	  grep -q 'ERROR DRT-1231' $(LOG_DIR)/6_7_slew_route.log || { tail -n 30 $(LOG_DIR)/6_7_slew_route.log; exit 1; }; \
	  echo "6_slew: the route of the changed nets stopped on DRT-1231; the named pin's net is routed with them"; \
	  $(call run,ROUTE_CLEAR=access ROUTE_CLEAR_LOG=$(LOG_DIR)/6_7_slew_route.log ROUTE_FROM=$$from ROUTE_TO=6_7_slew_access \
	    $(OPENROAD) flow/route_clear.tcl,6_7_slew_access); \
	  if ! ROUTE_FROM=6_7_slew_access ROUTE_TO=6_slew THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/detail_route.tcl 2>&1 \
	    | tee $(LOG_DIR)/6_7_slew_route_access.log > /dev/null; then \
	    grep -q 'ERROR DRT-1231' $(LOG_DIR)/6_7_slew_route_access.log || { tail -n 30 $(LOG_DIR)/6_7_slew_route_access.log; exit 1; }; \
	    echo "6_slew: the second route stopped on DRT-1231 too; every net is routed again"; \
	    $(call run,ROUTE_CLEAR=all ROUTE_FROM=$$from ROUTE_TO=6_7_slew_cleared $(OPENROAD) flow/route_clear.tcl,6_7_slew_clear); \
	    $(call run,ROUTE_FROM=6_7_slew_cleared ROUTE_TO=6_slew THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/detail_route.tcl,6_7_slew_route_all); \
	  fi; \
	fi
# The stage's slack on its own route, extracted, beside its sessions' figures (as for an ECO round)
$(REPORT_DIR)/6_slew_timing.txt: $(BUILD_DIR)/6_slew.odb flow/eco_report.tcl
	$(call eco_report,slew)

# LEFTOVER ROUTE VIOLATIONS
# Where CLEAN_FROM names a routed database, the signal nets that its route's violations name lose
# their wires and are routed again along their global routes, the rest kept (flow/route_clear.tcl,
# then flow/detail_route.tcl), into 6_clean; with no violation 6_clean is a copy. The stage fails
# if the new route leaves a violation (scripts/route_clean.sh). In run make-signoff-12 the top's
# third, fourth and fifth ECO rounds ended their 20 passes with 2, 2 and 1 violations, signal
# wires against the grid where the spine meets the east column; on the fifth round's database
# this stage routed net1432 again and ended with none after five passes at 12 threads.
$(BUILD_DIR)/6_clean.odb: $(BUILD_DIR)/$(CLEAN_FROM).odb flow/route_clear.tcl flow/detail_route.tcl \
  $(SETTINGS)/detail_route.txt $(if $(filter 6_eco% 6_slew,$(CLEAN_FROM)),| $(REPORT_DIR)/$(CLEAN_FROM)_timing.txt)
	if grep -q '^violation type' $(REPORT_DIR)/$(CLEAN_FROM)_drc.rpt; then \
	  $(call run,ROUTE_FROM=$(CLEAN_FROM) ROUTE_TO=6_6_clean_cleared $(OPENROAD) flow/route_clear.tcl,6_6_clean_clear) && \
	  $(call run,ROUTE_FROM=6_6_clean_cleared ROUTE_TO=6_clean THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/detail_route.tcl,6_6_clean_route); \
	else \
	  cp $< $@ && cp $(REPORT_DIR)/$(CLEAN_FROM)_drc.rpt $(REPORT_DIR)/6_clean_drc.rpt; \
	fi
	scripts/route_clean.sh $(REPORT_DIR)/6_clean_drc.rpt || { rm -f $@; exit 1; }

# FILLERS AND OUTPUTS
# FINISH_FROM names the routed database: the detailed route, the last ECO on it, or 6_clean.
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(FINISH_FROM).odb flow/finish.tcl $(if $(filter 6_eco%,$(FINISH_FROM)),| \
  $(REPORT_DIR)/$(FINISH_FROM)_timing.txt)
	$(call run,$(OPENROAD) flow/finish.tcl,7_finish)

# GDS
# The kit's fake SRAMs have an abstract and no layout.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.py $(foreach block,$(BLOCKS),build/$(block)/final.gds)
	$(call run,$(PYTHON) flow/gds.py --def $(BUILD_DIR)/final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS) \
	  --gds $(SC_GDS) --block-gds $(foreach block,$(BLOCKS),build/$(block)/final.gds) \
	  --allow-empty 'fake.*' --out $@,7_gds)

# ABSTRACT FOR THE TOP, ONE SESSION A CORNER
$(BUILD_DIR)/abstract/$(DESIGN).lef: $(BUILD_DIR)/$(ABSTRACT_FROM).odb flow/abstract.tcl
	$(call run,ABSTRACT_CORNER=lef $(OPENROAD) flow/abstract.tcl,5_abstract_lef)

$(BUILD_DIR)/abstract/$(DESIGN)_%.lib: $(BUILD_DIR)/$(ABSTRACT_FROM).odb flow/abstract.tcl $(SDC_FILES)
	$(call run,ABSTRACT_CORNER=$* $(OPENROAD) flow/abstract.tcl,5_abstract_$*)

# HAND-OFF VIEWS
# The block and its lane partition for chip integration, from the final layouts in
# HANDOFF_TOP_FROM and HANDOFF_LANE_FROM, into HANDOFF_DIR/NAME. LEF, Liberty and SPEF come
# from the abstract stage in a scratch folder that links the layout, which make takes as it
# stands (-o) and never rebuilds. The top's Liberty times the lanes by the lane's hand-off
# views. Each mode's SDC is written by OpenSTA after the mode is read on the built tree, and
# read back in a new session, which must give the same slack (scripts/handoff_sdc.tcl).
HANDOFF_DIR       ?= build/handoff
HANDOFF_LANE_FROM ?= build/lsa_lane
HANDOFF_TOP_FROM  ?= build/lsa
HANDOFF_MODES     := hs hr shift
HANDOFF_LANE       = $(HANDOFF_DIR)/lsa_lane/lsa_lane
HANDOFF_LANE_VIEWS = BLOCK_LEFS=$(HANDOFF_LANE).lef BLOCK_SS_LIBS=$(HANDOFF_LANE)_ss.lib \
  BLOCK_TT_LIBS=$(HANDOFF_LANE)_tt.lib BLOCK_FF_LIBS=$(HANDOFF_LANE)_ff.lib
handoff_make = env -u RTL_FILES -u SDC_DIR -u BUILD_DIR $(MAKE) --no-print-directory

# $(1) design, $(2) its layout folder, $(3) settings for its make
define handoff_views
	ls $(addprefix $(2)/final,.odb .gds .v) > /dev/null
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)/logs
	ln -s $(abspath $(2))/final.odb $(HANDOFF_DIR)/work/$(1)/final.odb
	$(handoff_make) DESIGN=$(1) BUILD_DIR=$(HANDOFF_DIR)/work/$(1) ABSTRACT_FROM=final ABSTRACT_MODE=views $(3) \
	  -o $(HANDOFF_DIR)/work/$(1)/final.odb abstract
	for mode in $(HANDOFF_MODES); do \
	  for step in write check; do \
	    log=$(HANDOFF_DIR)/work/$(1)/logs/handoff_sdc_$${mode}_$$step.log; \
	    HANDOFF_MODE=$$mode HANDOFF_STEP=$$step $(handoff_make) DESIGN=$(1) BUILD_DIR=$(HANDOFF_DIR)/work/$(1) $(3) \
	      $$( [ $$step = check ] && echo SDC_DIR=$(HANDOFF_DIR)/work/$(1)/sdc ) openroad SCRIPT=scripts/handoff_sdc.tcl \
	      > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    grep -E "^$$mode setup|^read back|^reference" $$log; \
	  done; \
	  cp $(HANDOFF_DIR)/work/$(1)/sdc/$$mode.sdc $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc; \
	done
	cp $(addprefix $(HANDOFF_DIR)/work/$(1)/abstract/$(1),.lef _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef) \
	  $(HANDOFF_DIR)/$(1)/
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	$(PYTHON) scripts/handoff_contents.py $(HANDOFF_DIR)/$(1) $(1) | tee $(HANDOFF_DIR)/$(1)/contents.txt
endef

.PHONY: handoff
handoff: MAKEOVERRIDES :=
handoff:
	$(call handoff_views,lsa_lane,$(HANDOFF_LANE_FROM),)
	$(call handoff_views,lsa,$(HANDOFF_TOP_FROM),$(HANDOFF_LANE_VIEWS))

# LAYOUT PICTURE
# OpenROAD's save_image wrote nothing here without a display (GUI-0078), so KLayout draws
# the picture from the DEF.
$(REPORT_DIR)/4_place.png: $(BUILD_DIR)/4_place.odb flow/image.tcl flow/image.py
	$(call run,$(OPENROAD) flow/image.tcl,4_place_def)
	$(call run,$(PYTHON) flow/image.py $(BUILD_DIR)/4_place.def $@,4_place_image)
	test -s $@

# The routed layout with its wires
$(REPORT_DIR)/final.png: $(BUILD_DIR)/final.odb flow/image.py
	$(call run,IMAGE_LAYERS="OUTLINE M2 M3 M4 M5 M6 M7" $(PYTHON) flow/image.py $(BUILD_DIR)/final.def $@,7_image)
	test -s $@

# FLOORPLAN CHECKS
# The floorplan's own rules on 2_floorplan.odb, the scan and threshold rules on 4_place.odb.
# Each rule prints PASS or FAIL, and any FAIL fails the target.
check-floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/4_place.odb
	for stage in floorplan place; do \
	  odb=$$( [ $$stage = floorplan ] && echo $(BUILD_DIR)/2_floorplan.odb || echo $(BUILD_DIR)/4_place.odb ); \
	  CHECK_STAGE=$$stage CHECK_ODB=$$odb CHECK_SETTINGS=flow/$(DESIGN).mk \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_$$stage.log 2>&1 \
	    && status=0 || status=1; \
	  grep -E "^(PASS|FAIL|INFO)" $(LOG_DIR)/check_floorplan_$$stage.log; \
	  [ $$status = 0 ] || exit 1; \
	done

# The check must pass a good floorplan and fail a bad setting and a turned macro.
test-check-floorplan: $(BUILD_DIR)/2_floorplan.odb
	scripts/test_check_floorplan.sh $(DESIGN) $(BUILD_DIR)/2_floorplan.odb

# Placement must stop on an unmatched constraint, an unconstrained endpoint, overlapping
# macros and an unconnected supply pin.
test-place-checks: $(BUILD_DIR)/3_pdn.odb
	scripts/test_place_checks.sh $(DESIGN) $(BUILD_DIR)/3_pdn.odb $(SDC_DIR)

# any OpenROAD script with the flow's settings, e.g. make openroad SCRIPT=/tmp/probe.tcl
openroad:
	$(OPENROAD) $(SCRIPT)

clean:
	rm -rf $(BUILD_DIR)

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, and the project's own
# checks: targets that the command does not measure, the scan shift simulation of every
# chain and the clock-mux test on the routed lane. It takes hours.
.PHONY: signoff targets test-targets scan-shift
signoff:
	scripts/signoff.sh

targets:
	scripts/targets.sh $(DESIGN)

test-targets:
	scripts/test_targets.sh

# The lane's Liberty view against flat timing of both levels, pin by pin in every lane, and
# the top's hand-off view (after make handoff) port by port
.PHONY: view-check test-view-check top-view-check test-top-view-check
view-check:
	scripts/view_check.sh

test-view-check:
	scripts/test_view_check.sh

top-view-check:
	VIEW_LEVEL=lsa scripts/view_check.sh

test-top-view-check:
	VIEW_LEVEL=lsa scripts/test_view_check.sh

scan-shift:
	tests/scan/run.sh $(DESIGN) $(BUILD_DIR)/final.v $(foreach block,$(BLOCKS),build/$(block)/final.v)

# MAP_SHIFT CROSSING
# The line controller's map rows while MAP_SHIFT writes cross bit by bit, with a synchronizer
# model whose bits come out one cycle apart at random. test-map-shift runs the bench on a copy
# of the controller that takes the synchronized bits as they come, and passes only if the bench
# fails there.
MAP_SHIFT_DIR ?= build/map_shift
.PHONY: map-shift test-map-shift
map-shift:
	tests/map_shift/run.sh --out $(MAP_SHIFT_DIR)

test-map-shift:
	mkdir -p $(MAP_SHIFT_DIR)
	sed 's/if (shift_sync == shift_sync_q) begin/if (1'"'"'b1) begin/' rtl/top/lsa_line_controller.sv \
	  > $(MAP_SHIFT_DIR)/lsa_line_controller_unfiltered.sv
	! cmp -s rtl/top/lsa_line_controller.sv $(MAP_SHIFT_DIR)/lsa_line_controller_unfiltered.sv
	tests/map_shift/run.sh --out $(MAP_SHIFT_DIR)/unfiltered --must-fail \
	  --controller $(MAP_SHIFT_DIR)/lsa_line_controller_unfiltered.sv

# CONTINUOUS INTEGRATION
# The README's test command: function checks, the lane flow through placement, early
# sign-off of both levels and the project's own short tests.
.PHONY: ci
ci:
	scripts/ci.sh
