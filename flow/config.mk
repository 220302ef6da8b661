# ===========================================================================
# config.mk: OpenROAD-flow-scripts settings of cfp_top
# ===========================================================================
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD   ?= $(PROJECT)/build

export PLATFORM        = sky130hd
export DESIGN_NAME     = cfp_top
export DESIGN_NICKNAME = cfp

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
SRAM      = sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(BUILD)/views/$(SRAM).lef
export ADDITIONAL_LIBS = $(BUILD)/views/$(SRAM).lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Wire RC of both corners and the approved cells, set in every session
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/session.tcl
export LAYER_RC_TCL          = $(WORK_HOME)/layer_rc.tcl
export RCX_RULES             = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# The platform appends its own list to this one.
export DONT_USE_CELLS = $(shell cat $(BUILD)/lib/dont_use.txt 2>/dev/null)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
RTL_DIR ?= $(PROJECT)/rtl

export VERILOG_FILES      = $(RTL_DIR)/cfp_pkg.sv $(filter-out $(RTL_DIR)/cfp_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export VERILOG_TOP_PARAMS = AXIAL_TAPS 3
export SYNTH_HDL_FRONTEND = slang

# Mapping for speed at size: the kit's adder map gives ripple full-adder
# chains (1.1 ns a bit at the slow corner, 24 ns on the CORDIC paths), so
# adders go through the carry-lookahead map, and ABC runs its area script,
# which maps for delay. ABC works on the typical Liberty: its target is the
# core period over the slow-to-typical ratio of about 1.8. The SDC's first
# period is the shift mode's, so the target is set here.
export ADDER_MAP_FILE        =
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 7000

# Scan flip-flops are mapped at synthesis (flow/synth.tcl), so that the
# outline is sized for them.
export SYNTH_SCRIPT = $(PROJECT)/flow/synth.tcl

# The SRAM wrapper sets the simulation model's VERBOSE parameter, which the
# Liberty view lacks: slang drops the override instead of stopping.
export SYNTH_SLANG_ARGS   = -Wno-undefined-param-override
export SDC_FILE          ?= $(PROJECT)/constraints/cfp.sdc
export CFP_SDC            = $(SDC_FILE)
export CFP_FLOW_DIR       = $(PROJECT)/flow

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline from the synthesized area (flow/outline.py), macro grid and pins.
# A committed flow/outline.mk fixes the outline once the RTL is frozen.
include $(PROJECT)/flow/floorplan.mk
ifneq ($(wildcard $(PROJECT)/flow/outline.mk),)
  include $(PROJECT)/flow/outline.mk
else
  -include $(WORK_HOME)/outline.mk
endif

export FOOTPRINT_TCL       = $(PROJECT)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macro_place.tcl
export TAPCELL_TCL         = $(PROJECT)/flow/tapcell.tcl
# Spine: register grid; strips: a placement region per strip
export POST_TAPCELL_TCL    = $(PROJECT)/flow/$(if $(filter strips,$(FLOORPLAN_STYLE)),strip_regions,regs_place).tcl
export PDN_TCL             = $(PROJECT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT)/flow/floorplan.tcl
export POST_PDN_TCL        = $(PROJECT)/flow/floorplan_check.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Routability-driven placement inflated the cells in the spine by a fifth
# and packed the rest to 95%, which overflowed met1 and met2 at global
# route. Placement spreads the cells evenly instead, at a density just
# above the utilization of the area left by macros, halos and blockages.
# On the strips every cell but the port buffers belongs to a region, and
# the uniform density that the flow's lower bound comes from reads above 1
# there (FLW-0024), so the target is set directly, above the fullest
# strip's budget with room for repair; flow/pre_global_place.tcl sets it
# from the fullest strip.
ifeq ($(FLOORPLAN_STYLE),strips)
  export PLACE_DENSITY_LB_ADDON =
  export PLACE_DENSITY ?= 0.80
  export CFP_STRIP_DENSITY_ADDON ?= 0.10
  export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/pre_global_place.tcl
else
  export PLACE_DENSITY_LB_ADDON ?= 0.05
endif
export GPL_ROUTABILITY_DRIVEN ?= 0

# The placer's step coefficient. At the stock 1.05 global placement of the
# fallback outline diverged after about 410 iterations (GPL-0324) and went
# back to a snapshot at 18.5% overflow against the 10% target, which left
# dense spots in the spine; probes from fallback-7's 3_2_place_iop.odb
# (3 threads) converged to 10% at 1.03 (HPWL 1.78 m) and at 1.02 (1.75 m,
# against 2.10 m at 1.05). Runs fallback, section 12.
export MIN_PLACE_STEP_COEF ?= 0.95
export MAX_PLACE_STEP_COEF ?= 1.02
# A fixed buffer in a row channel for every net between two gaps of the
# macro columns, and a second placement (flow/channel_buffers.tcl)
export CFP_CHANNEL_BUFFERS ?= 1
# Nets driven by an SRAM output too (1), or only by standard cells (0).
# With the outer channels blocked, the outer columns' read data reach the
# spine through these buffers (probe ob25).
export CFP_CHANNEL_BUFFER_MACROS ?= 1

# Timing-driven placement stopped in its virtual repair on the strips
# (logger "argument not found" after RSZ-2007, run strips-2) and gave no
# gain on the spine (runs spine-24 and spine-25), so it is off.
export GPL_TIMING_DRIVEN      ?= 0
# improve_placement stops with bad_optional_access on this database (its
# handling of the SRAMs), after a legal detailed placement.
export ENABLE_DPO             = 0
export PRE_DETAIL_PLACE_TCL   = $(PROJECT)/flow/padding.tcl
# Cells at the packed south end of the spine, and 13 um wide enable scan
# flops, can need more than the default 500 sites to find a free site.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {1000 400}
export POST_DETAIL_PLACE_TCL  = $(PROJECT)/flow/place_report.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Timing repair after the tree runs in POST_CTS_TCL, against the port
# budgets of the SDC with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/post_cts.tcl
# Hold repair works 0.07 ns inside: at 0.05 ns run fallback-3 missed hold
# by 1 ps at ff on one endpoint of the extracted block; 0.10 ns with 40%
# slew and capacitance margins (fallback-4) met it but grew the block by
# 1,500 cells and routed worse.
export HOLD_SLACK_MARGIN      = 0.07
export SETUP_SLACK_MARGIN     = 0.05
# Slew and capacitance repair aims 20% inside the limits: on fallback-2's
# extracted block 450 pins were over the 1.0 ns slew limit at the slow
# corner (worst 1.52 ns, many on nets that got antenna diodes after the
# repair), and five SRAM outputs over their capacitance limit. The ECO
# stage repairs what is left on the extracted block.
export SLEW_MARGIN ?= 20
export CAP_MARGIN  ?= 20

# Port buffers, the tree and its latency balancing (flow/cts.tcl)
include $(PROJECT)/flow/cts.mk

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Global route, its repair and antenna repair run in flow/global_route.tcl
# (make groute), which hooks pre_global_route.tcl and post_global_route.tcl.
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT)/flow/pre_global_route.tcl
# Global-route capacity reductions per layer (flow/pre_global_route.tcl).
# Probes on fallback-8's tree (runs fallback, section 12): 0.60/0.45/0.20/
# 0.15 left 4,889 units of overflow; 0.35/0.30/0.10/0.10 66, 0.45/0.35/0.10/
# 0.10 126 and 0.40/0.30/0.05/0.05 63, against 40 at the former 0.20/0.20/
# 0.10/0.10, and detailed routing of the nets through two dense spots of
# the spine fell from 3,962 faults after round 2 to 2,124 and 1,906.
export CFP_GRT_ADJUST_MET1 ?= 0.40
export CFP_GRT_ADJUST_MET2 ?= 0.30
export CFP_GRT_ADJUST_MET3 ?= 0.05
export CFP_GRT_ADJUST_MET4 ?= 0.05
export CFP_GRT_REPAIR_DESIGN ?= 1
export CFP_GRT_REPAIR_TIMING ?= 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/post_global_route.tcl

# Detailed routing on the guides of the fallback outline fell to about
# 1,000 violations by round 11 and then by 2% a round, most of them at the
# SRAMs' met4 pins (runs fallback-1 to fallback-3), so it stops after
# round 12 instead of 64. With the pins reached along their centre lines
# (flow/sram_pin_access.tcl, the macros' x positions) fallback-5 ran to 20
# rounds: 242 violations after round 12, 161 after 15 and 16, 571 after
# 17, 193 after 18, nearly all met1 faults in two spots of the spine,
# while each round from 13 on spent 5 to over 20 minutes on one worker in
# those spots. Rounds after 12 gain little for their time, so the bound is
# 12 again. Antennas are repaired on the guides and after it, in up to
# three rounds of repair and detailed routing: fallback-9's one round (54
# nets, 64 diodes, 6.6 minutes of routing) left 4 nets over the ratio.
export DETAILED_ROUTE_END_ITERATION ?= 12
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 0
export MAX_REPAIR_ANTENNAS_ITER_DRT ?= 3
export SKIP_REPORT_METRICS  ?= 0
# Router runs again after DRT-1231 in the ECO stage (flow/eco.tcl)
export CFP_ECO_ROUTE_RETRIES ?= 3
# Slew and capacitance margin of the ECO stage's repair (percent). The
# nets that a round adds are judged on the placement estimate: at 5% the
# first round on fallback-9's routed block left a new 21-pin net at 1.20 ns
# of slew at ss once routed, so the margin is that of the flow's repair.
export CFP_ECO_MARGIN ?= 20
# Hold margin of the ECO stage (ns); setup is repaired only below zero
export CFP_ECO_HOLD_MARGIN ?= 0.01
# Global-route capacity reduction of the ECO stage on met1 to met4 (empty:
# the flow's, CFP_GRT_ADJUST_MET1 to 4). With the flow's reductions the
# ECO's global route took changed nets the long way round full spots
# (fallback-12: a 30 um net over 739 um, setup -0.298 ns and 40 slew pins
# at ss); the few changed nets now see the layers at 0.10 (runs fallback,
# section 13).
export CFP_ECO_GRT_ADJUST ?= 0.10
# Buffer that the ECO puts beside a driver which its repair leaves over a
# limit (flow/eco.tcl)
export CFP_ECO_DRIVE_BUFFER ?= sky130_fd_sc_hd__buf_8
# How the drive buffer tells the clock tree's nets, which it leaves
# alone: by the driver's cell (cell) or by the driver's place on a clock's
# network (network, run fallback-21), which also buffers data nets that
# clkbuf cells drive (flow/eco.tcl)
export CFP_ECO_CLOCK_NETS ?= network
# Clock drivers over CFP_ECO_CLOCK_SLEW (ns at ss) take the largest
# approved size of their kind, and nets of the largest size over
# CFP_ECO_CLOCK_SPLIT_SLEW get a CFP_ECO_CLOCK_BUFFER halfway along their
# guides (flow/eco.tcl); CFP_ECO_CLOCK_SLEW empty for neither. On
# fallback-20's routed block (probe PX20, 0.22 and 0.24 ns) the nets that
# it changed came back on longer routes and the splits broke hold by
# 0.57 ns at ss; on fallback-30's, whose tree step splits the upper nets
# itself, 0.24 ns split the two nets over it and later rounds mended hold
# (fallback-31).
export CFP_ECO_CLOCK_SLEW       ?= 0.24
export CFP_ECO_CLOCK_SPLIT_SLEW ?= 0.24
export CFP_ECO_CLOCK_BUFFER     ?= sky130_fd_sc_hd__clkbuf_16
# SRAM inputs (flow/eco.tcl): every SRAM input has a driver of its own
# from the tree step on (flow/sram_pairs.tcl, CFP_SRAM_PAIR_* in
# flow/cts.mk). The ECO recognises a pair by its last cell,
# CFP_ECO_SRAM_INVERTER, within CFP_ECO_SRAM_REACH um of the pin, and keeps
# it and its nets out of the timing repair. A pin over CFP_ECO_SRAM_SLEW
# (ns at ss) counts as left at no margin, and one over it less
# CFP_ECO_SRAM_MARGIN (percent) without a pair gets one on the routed
# block, a CFP_ECO_SRAM_FIRST (CFP_ECO_SRAM_CLOCK_FIRST on a clock pin)
# driving a CFP_ECO_SRAM_INVERTER. That insertion stays at the SDC's
# 1.0 ns: on a routed block of this flow (probe SE1) 442 pairs met 0.06 ns
# but the ECO's detailed routing ended at 674 violations, and 413 and
# about 207 in the next two rounds, shorts and spacing between the new
# pin wires and the macros at the SRAM pin edges, with 10 addr1 pins
# still over (0.112 ns) on routes of 17 to 35 fF round that corner.
export CFP_ECO_SRAM_SLEW         ?= 1.0
export CFP_ECO_SRAM_MARGIN       ?= 5
export CFP_ECO_SRAM_INVERTER     ?= $(CFP_SRAM_PAIR_LAST)
export CFP_ECO_SRAM_FIRST        ?= sky130_fd_sc_hd__bufinv_8
export CFP_ECO_SRAM_CLOCK_FIRST  ?= sky130_fd_sc_hd__clkinv_8
export CFP_ECO_SRAM_REACH        ?= 60
# Rounds of antenna repair and routing after the ECO's detailed routing
export CFP_ECO_ANTENNA_ROUNDS ?= 3

# The final report's drop analysis names the block's own supplies, at the
# slow corner's 1.60 V
export PWR_NETS_VOLTAGES = VPWR 1.60
export GND_NETS_VOLTAGES = VGND 0.0
export OR_SEED               = 1

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Replacement after the floorplan, stitching by location after global
# placement (flow/scan.mk replaces POST_FLOORPLAN_TCL)
include $(PROJECT)/flow/scan.mk
