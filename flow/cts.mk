# ===========================================================================
# cts.mk: clock tree settings of cfp_top
# ===========================================================================
# flow/cts.tcl applies the conb_1 padding of flow/padding.tcl as well.
export PRE_CTS_TCL = $(PROJECT)/flow/cts.tcl

# Root buffer at the clk and hclk ports (empty for none)
export CFP_CTS_PORT_BUFFER ?= sky130_fd_sc_hd__clkbuf_16

# Latency balancing after the tree: rounds, and the least step (ns)
export CFP_CTS_BALANCE_PASSES    ?= 3
export CFP_CTS_BALANCE_TOLERANCE ?= 0.1

# Buffer of its own at each SRAM clock pin, after the tree
export CFP_SRAM_CLOCK_BUFFER ?= sky130_fd_sc_hd__clkbuf_8

# A driver of its own in front of every SRAM input (flow/sram_pairs.tcl):
# CFP_SRAM_PAIR_FIRST (CFP_SRAM_PAIR_CLOCK_FIRST on a clock pin) driving
# CFP_SRAM_PAIR_LAST, which drives the pin alone, or a conb_1 of its own
# on a tied pin. CFP_SRAM_PAIR_LAST empty for none. The stages report how
# many of these drivers lie over CFP_SRAM_PAIR_REACH um from their pin.
export CFP_SRAM_PAIR_FIRST       ?= sky130_fd_sc_hd__bufinv_8
export CFP_SRAM_PAIR_CLOCK_FIRST ?= sky130_fd_sc_hd__clkinv_8
export CFP_SRAM_PAIR_LAST        ?= sky130_fd_sc_hd__clkinv_8
export CFP_SRAM_PAIR_REACH       ?= 20

# Sinks further than this from their leaf buffer (um) get a sibling leaf
# buffer of their own (flow/cts.tcl); empty for none
export CFP_CTS_LEAF_REACH ?= 150


# Repeaters on each SRAM clock feed longer than this (um), of the SRAM
# clock buffer's cell, along a path around the macros found on a grid of
# CFP_SRAM_FEED_GRID um (flow/cts.tcl); empty for none
# At 400 um, fallback-23's one tree net over the own clock report at tt
# was a feed of 310 um between pins that global routing took round
# 1,145 um (0.175 ns with a clkbuf_16); at 250 um the feeds get 46
# repeaters instead of 31 and the tree step on fallback-17's placement
# reads the same slew and skew (0.135 ns at tt, 0.253 ns of port skew at
# ss) and 0.121 ns of SRAM read slack at ss instead of 0.096 (probes Q1
# and PB3); at 200 um the port skew rose to 0.292 ns (probe Q4).
export CFP_SRAM_FEED_STEP ?= 250
# Cell of those repeaters (empty: the SRAM clock buffer's). On
# fallback-20's and fallback-22's routed blocks clkbuf_8 feed nets of 300
# to 330 um, taken the long way round the spine's south end by global
# routing, were over the own clock report's 150 ps at tt (up to 0.254 ns,
# driver-limited: 0.145 pF on a clkbuf_8); with clkbuf_16 fallback-23
# had one feed over (0.175 ns on 1,145 um of guides).
export CFP_SRAM_FEED_REPEATER ?= sky130_fd_sc_hd__clkbuf_16
export CFP_SRAM_FEED_GRID ?= 10
# A feed that needs repeaters comes from the nearest tree buffer of this
# level or above (clkbuf_1_*, clkbuf_2_*)
export CFP_SRAM_FEED_LEVEL ?= 2

# Upper-tree slew (flow/cts.tcl). Upper-tree buffers move to their loads'
# centre where it lies over CFP_CTS_TREE_SPAN um away (CFP_CTS_TREE_RECENTRE
# 1), each tree load that no L-shaped route reaches without crossing a
# macro gets repeaters along the path around the macros, one every
# CFP_CTS_DETOUR_STEP um (empty for none), and tree nets that drive another
# tree node and whose worst load slew at the slow corner is over
# CFP_CTS_TREE_SLEW (ns) get buffers of CFP_CTS_TREE_BUFFER, in up to
# CFP_CTS_TREE_PASSES passes; the paths round the macros are taken again
# after them. CFP_CTS_TREE_SLEW empty leaves all of it out.
#
# At 0.15 ns without the paths (fallback-18) the tree step read 0.140 ns
# at tt but the routed block 0.258 ns and 0.737 ns of port skew at ss,
# because tree nets that cross an SRAM are routed round it. With the paths
# and 0.19 ns at ss (about 0.15 ns at tt; probe PX19r) the clean run
# fallback-20 kept its port skew (0.268 ns at ss) and read 0.253 ns at
# the worst clk tree pin at tt (9 of 7,733 over), but its four ECO rounds
# left 41 slew and 2 capacitance pins over at ss, as did fallback-21
# (floorplan document, section 8). The ECO now runs rounds until one
# finds nothing left, splits long port and clock nets along their guides
# and sizes up the clock drivers over its clock bar (flow/eco.tcl), so
# the tree is on again at 0.19 ns.
export CFP_CTS_TREE_SLEW     ?= 0.19
export CFP_CTS_TREE_RECENTRE ?= 1
export CFP_CTS_DETOUR_STEP   ?= 400
export CFP_CTS_TREE_SPAN     ?= 250
export CFP_CTS_TREE_BUFFER   ?= sky130_fd_sc_hd__clkbuf_16
export CFP_CTS_TREE_PASSES   ?= 8

# Size of every clock gate (sdlclkp, dlclkp) before the tree builder
# (empty: as synthesized; flow/cts.tcl). On fallback-22's routed block
# u_config.bus_clock, an sdlclkp_1 driving 0.016 pF, read 0.165 ns at tt;
# with size 4 fallback-23 had no gate output over.
export CFP_CTS_GATE_SIZE ?= 4
