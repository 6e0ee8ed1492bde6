# SOURCES
RTL_FILES ?= $(if $(wildcard designs/lsa_lane.json), \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lsa_lane.json"))["files"]))'), \
  $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv))

MACRO_CELLS := fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64

# SYNTHESIS
CLOCK_PERIOD_PS := 1000

# FLOORPLAN
# The core was sized from the scan netlist at 54% (cells, taps and macros over the core), with
# the height 1.46 times the width, the shape that the top's floorplan gives a lane. That size,
# 70.632 x 103.140 um (a die of 7,551.3 um2 against the goal of 7,560 um2), is now fixed:
# sized again from make-signoff-8's netlist, 1% larger after a small RTL change, the die came
# to 7,624.3 um2. The floorplan check holds the utilization at 54% +/- 1 on the fixed core.
CORE_UTILIZATION := 54
CORE_ASPECT      := 1.46
CORE_SIZE_UM     := 70.632 103.140
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
PIN_LAYER        := M5

# TIMING
MODES      := hs hr shift
PLACE_MODE := hs

# SCAN
# Chain 0 takes the flops of the lane clock tree, chain 1 those of the clk_core tree.
SCAN_ROOTS := u_clock.u_join u_test_core
SCAN_NO_END := *stage1_meta*

# PLACEMENT
# SLVT cells beyond the share go back to LVT, those with the most slack first, and
# none with less than the kept slack.
PLACE_DENSITY      := 0.60
SLVT_SHARE_PCT     := 35
SLVT_KEEP_SLACK_PS := 100

# ABSTRACT
# The top takes the views of the routed lane. The views mode leaves test_mode and scan_en free and sets no driving cell.
ABSTRACT_MODE := views
ABSTRACT_FROM := $(or $(ABSTRACT_FROM),final)

# CLOCK TREE
CTS_BUFFERS        := x4 x8 x12f
CTS_VT             := L
CTS_CLUSTER_SIZE   := 16
CTS_CLUSTER_DIAMETER := 30
# cells that drive a whole tree, by instance pattern and size. The clk_core gates set the
# lane's core insertion: ICGx1 took 34 ps at the slow corner, and the ungated registers were
# delayed by eight buffers to meet them (run lane-route-4).
CTS_ROOT_CELLS := u_clock.u_gate_hs.u_cell ICGx4 u_clock.u_gate_hr.u_cell ICGx4 u_clock.u_join.u_cell OR2x6 \
  u_config_core.u_gate_config.u_cell ICGx4 u_read.u_gate_read.u_cell ICGx4

# ROUTING
# Hold repair keeps 10 ps beyond the uncertainty, for the few ps by which a block's hold
# paths read worse in flat timing, and 20 ps in shift, where routing took up to 11 ps from
# the placement estimate (lane route 2). A margin of 20 ps in every mode tripled the hr
# repair's buffers and the global route overflowed (lane route 3). Global route keeps half
# of each layer's tracks for the detailed router.
HOLD_MARGIN_PS   := 10
HOLD_MARGIN_SHIFT_PS := 20
MAX_FANOUT       := 32
ROUTE_ADJUSTMENT := 0.5
# The global route may end with a few dozen overflowing gcells, which the detailed router
# clears (lane route 3).
ROUTE_ALLOW_CONGESTION := 1
FINISH_FROM      := 6_route
