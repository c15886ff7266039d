# DESIGN

IQC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(IQC_ROOT)/design.json

export DESIGN_NAME     = iqc
export DESIGN_NICKNAME = iqc
export PLATFORM        = asap7

export VERILOG_FILES := $(shell python3 $(IQC_ROOT)/scripts/design_files.py $(DESIGN_JSON))
export SDC_FILE       = $(IQC_ROOT)/constraints/iqc_flow.sdc
export IQC_SDC_FILE   = $(SDC_FILE)

# ORFS reads the period from SDC_FILE with a regular expression, which misses
# the value inside the common constraints file.
export ABC_CLOCK_PERIOD_IN_PS = 1017.2

# MACROS

IQC_MACROS = fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(IQC_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(IQC_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS

export CORNER  = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# VT PLAN
# LVT is named first, so flops, ties, taps and fill are LVT. Flops and latches
# of the other flavours are barred. Clock gates are RVT (the synthesis gates
# and the estimator gate of the RTL) or LVT after sizing, never SLVT. The SLVT
# share, at most 32% of cells, is held by scripts/check_floorplan.py.

export ASAP7_USE_VT = LVT RVT SLVT

IQC_DONT_USE_SEQ = $(foreach vt,R SL,DFF*_ASAP7_75t_$(vt) SDF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt)) \
                   ICG*_ASAP7_75t_SL

# The platform assigns DONT_USE_CELLS itself, so the Makefile passes this list
# on the command line. DFFHQx4 has no scan twin. The platform's bar on SDF* and
# ICG* is lifted so that the resizer can size scan flops and clock gates.
IQC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
               ICG*DC_ASAP7_75t_* $(IQC_DONT_USE_SEQ)

# SYNTHESIS

# The RTL's packages use functions that Yosys's own Verilog reader refuses.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT      = $(IQC_ROOT)/flow/synth.tcl
export SYNTH_ARGS        = -noabc
export ABC_AREA          = 0
export ADDER_MAP_FILE    =
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1
# The array's schedule buffers are flops by design, the largest 7,488 bits.
export SYNTH_MEMORY_MAX_BITS = 8192
export IQC_CLOCK_GATE    = ICGx1_ASAP7_75t_R
export IQC_CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN

export PRE_FLOORPLAN_TCL  = $(IQC_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL      = $(IQC_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(IQC_ROOT)/flow/scan.tcl
export PDN_TCL            = $(IQC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL       = $(IQC_ROOT)/flow/pdn_post.tcl
export IQC_MACRO_STRAP_PITCH = 1.08

export IQC_UTILIZATION  = 0.54
# The outline and slices are fixed at RTL freeze, from the floorplan that
# the frozen netlist solved to at 54% (run9: 54.29% planned, 54.34% with the
# scan flops as placed). Left empty, floorplan.tcl solves them again.
export IQC_DIE_SIZE    = 408.240 102.060
export IQC_SLICE_EDGES = 14.580 49.140 83.916 84.726 193.212 383.184
export IQC_ASPECT       = 4
export IQC_DOMAIN_GAP   = 2.0
export IQC_MACRO_HALO   = 1.0
export IQC_CORE_MARGIN  = 0.27
export IQC_HOLD_BUFFERS_PER_PIN = 5
export IQC_M5_WIDTH   = 0.12
export IQC_M5_SPACING = 0.072
export IQC_M5_PITCH   = 5.4
export IQC_M5_OFFSET  = 0.3

export POST_TAPCELL_TCL   = $(IQC_ROOT)/flow/channels.tcl

export MACRO_ROWS_HALO_X = $(IQC_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(IQC_MACRO_HALO)

# REPAIR
# No pin swapping, so that the clamp enables stay on the B pins that the
# func_estoff constraints name. A dont_touch on the clamps instead stops the
# resizer from buffering their enable net (RSZ-3006).

export SKIP_PIN_SWAP = 1

# Setup repair works on the worst tenth of the failing endpoints and skips
# the last-gasp pass. Since run9 what is left after placement is small
# (run26 after clock tree synthesis: worst -3.56 ps, total -3.77 ps at SS),
# so the worst tenth holds all of it; the settings stay because every
# recorded run since run9 was made with them. A full pass over every
# endpoint has not been measured since it took hours before run9.
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP  = 1

# PLACEMENT

export PLACE_DENSITY      = 0.62
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Chains are stitched by location once the cells have their places.
export POST_GLOBAL_PLACE_TCL = $(IQC_ROOT)/flow/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL  = $(IQC_ROOT)/flow/region.tcl

# RESIZE
# The scan enable net gets a buffer tree before repair_design, which would
# buffer it as a daisy chain (flow/scan_enable_tree.tcl). Constant nets
# first get one tie cell a load (flow/constants.tcl).

export PRE_RESIZE_TCL     = $(IQC_ROOT)/flow/resize_pre.tcl
# The flow clears the floorplan's tie cell settings before placement, so
# constants.tcl reads them under names of its own.
export IQC_TIELO_CELL_AND_PORT = $(TIELO_CELL_AND_PORT)
export IQC_TIEHI_CELL_AND_PORT = $(TIEHI_CELL_AND_PORT)
export IQC_TIE_SEPARATION      = $(TIE_SEPARATION)
export IQC_SE_LEAF_BUFFER = BUFx6f_ASAP7_75t_L
export IQC_SE_BUFFER      = BUFx12f_ASAP7_75t_L
export IQC_SE_LEAF_FANOUT = 24
export IQC_SE_FANOUT      = 12
# repair_design aims 20% under the slew limit, here and at global route.
# In run18 one net of 128 loads in u_align (tap[0], beside the history
# SRAMs) passed at global route and reached 372 ps of slew after routing,
# against 320 ps.
export SLEW_MARGIN = 20

# ROUTING LAYERS

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# CLOCK TREE
# Buffers are LVT, like the flops. The leaf clusters are kept small, because
# the clock slew limit at the registers is 60 ps.

export IQC_EST_CLOCK_GATE  = u_est_cg/u_icg
export IQC_CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export IQC_CTS_BUFFERS     = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export IQC_CTS_CLUSTER_SIZE     = 16
export IQC_CTS_CLUSTER_DIAMETER = 20
# A register or clock gate farther than this from its leaf buffer gets a
# buffer of its own (flow/clock_reach.tcl).
export IQC_CTS_REACH_UM = 45
# The estimator gate's output wire is cut by repeaters (flow/cts_balance.tcl).
export IQC_CTS_REPEATER  = BUFx12f_ASAP7_75t_L
export IQC_CTS_REPEAT_UM = 40
export IQC_CTS_MAX_DELAY_BUFFERS = 8
export SKIP_CTS_REPAIR_TIMING   = 0
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING

export PRE_GLOBAL_ROUTE_TCL = $(IQC_ROOT)/flow/route_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export IQC_ROUTE_REPAIR_ITERATIONS = 1100
export IQC_ROUTE_SETUP_MARGIN = 40
export IQC_ROUTE_HOLD_MARGIN  = 15
# Long high-fanout nets get a second slew repair (flow/route_pre.tcl).
# Run24 (runs/route-7.rst) failed on one 58-load net whose estimate here
# was 222.6 ps and whose routed slew was 363 ps at SS: routed slews on such
# nets reach about 1.6 times this stage's estimate, so a net is picked above
# 150 ps (320 ps over 1.6 with some room) and repaired with 50% margin
# (target 160 ps on the estimate).
export IQC_ROUTE_SPLIT_LOADS  = 40
export IQC_ROUTE_SPLIT_SLEW   = 150
export IQC_ROUTE_SPLIT_MARGIN = 50

# DETAILED ROUTING
# The flow's own arguments (its default end iteration of 64), with a
# violation report after every pass, so that the first pass's violations
# can be read by place and type while the later passes run.

export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1

# The router runs with jemalloc, purging freed pages in the background.
# Under glibc its worker threads' arenas held 2.6 to 3.1 GB each at 20% of
# the first pass with 0.25 to 0.43 GB of it in use, and the stage peaked at
# 47.7 GB at 10 threads (run25). The peak does not follow the thread count:
# 15.2 GB at 10% of the first pass at 5 threads against 16.3 GB at 10.
export IQC_ROUTE_MALLOC      = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
export IQC_ROUTE_MALLOC_CONF = background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0

# ECO
# Setup repair on the routed database by Vt swaps, timed with the flow's
# extraction (flow/eco.tcl). The margins leave room for the difference
# between the flow's extraction and sign-off's. Swaps stop short of the VT
# plan's SLVT limit of 32%.

export IQC_ECO_SETUP_MARGIN       = 5
export IQC_ECO_HOLD_MARGIN        = 5
export IQC_ECO_ITERATIONS         = 300
export IQC_ECO_SLVT_LIMIT         = 31

# Hold buffers on the routed database (flow/eco_hold.tcl): the cell that the
# resizer's hold repair uses before routing, at most this many in front of
# one pin, at most this many endpoints in one run. With IQC_ECO_HOLD_REPAIR
# at 0 the step only lists the endpoints under the margin: on run19 the
# detailed router, started on the routed database for 18 new buffers,
# found 1,077 spacing violations against the rails on M1 and M2 in nets it
# had not touched, all over the die, and 1,025 after its second pass (24
# minutes a pass at 10 threads, 45 GB), so the step is off until that is
# understood (runs/route-4.rst).
export IQC_ECO_HOLD_REPAIR           = 0
export IQC_ECO_HOLD_BUFFER           = BUFx2_ASAP7_75t_R
export IQC_ECO_HOLD_BUFFERS_PER_PIN  = 3
export IQC_ECO_HOLD_ENDPOINTS        = 300

# FINISH
# Sign-off analyses the grid with the bumps as sources, so the flow's own
# drop analysis is left out.

export PRE_FINAL_REPORT_TCL = $(IQC_ROOT)/flow/final_pre.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# REPORTS

export SKIP_REPORT_METRICS = 1
