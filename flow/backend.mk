# ORFS settings of pet_trainer from the clock tree on, included by config.mk

# Clock tree
# Liberty's fanout limit of 8 binds the clock buffers too, so leaf clusters hold 8 sinks at most.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Buffers along the tree's trunks every 300 um: at 100 um the slow-corner mean register arrival was
# 3.32 ns (F4) and trunks held chains of four buf_16 in series. On F4's stitched database, 300 um
# took the mean to 2.85 ns and the skew at typical from 0.76 to 0.65 ns, and the tree stage's
# worst setup slack from -0.19 to +0.08 ns (trials against F4's database, gate clusters below in both).
export CTS_BUF_DISTANCE = 300
# The tree builder takes the clock gates as macro sinks, with their subtrees' insertion delay, and by
# default clusters them four to a leaf over up to 1,649 um (F4): one leaf net then reached gates far
# apart, repair_clock_nets hung weak wire buffers on it, and the gates' clocks differed by up to
# 0.8 ns (F4's worst paths lost 0.44 and 0.48 ns to that skew).
export CTS_GATE_CLUSTER_SIZE = 4
export CTS_GATE_CLUSTER_DIAMETER = 100
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_GATE_CLONES = 8
export CTS_MAX_WIRE_LENGTH = 300
export SRAM_CLOCK_BUF = sg13g2_buf_8
export GRT_RESISTANCE_AWARE = 1
export SRAM_CLOCK_ADVANCE_NS = 0.7
export SRAM_CLOCK_ADVANCE_WINDOW_NS = 0.6 0.8
export SRAM_CLOCK_ADVANCE_GUARD_NS = 0.03
# Slew at an SRAM clock pin on the tree's estimates, below the SRAM's limit of 0.38 ns at the slow
# corner with room for the routes
export SRAM_CLOCK_SLEW_NS = 0.30
# Port registers further than this from the mean clock arrival (slow) are moved to a closer leaf;
# sign-off allows 0.5 ns.
export PORT_CLOCK_WINDOW_NS = 0.25
# The global-route stage fails beyond this, which leaves 0.1 ns of sign-off's 0.5 ns for extraction
export PORT_CLOCK_LIMIT_NS = 0.4
export MARGIN_CTS_PCT = 6
export HOLD_MARGIN_NS = 0.05
# Sign-off's clock-pin slew limit, read at the typical corner
export CLOCK_SLEW_LIMIT_NS = 0.150

# Global route
export MARGIN_GRT_PCT = 3
# The router put less wire on Metal2 than the global route did at 0.65 (300 against 436 mm, run
# RC1). At 0.70 and 0.75 the routed clock tree of C4 overflowed above row 4 (38 and 308 edges), so
# Metal2 stays at 0.65 until the placement leaves more room there (run G2).
export GRT_ADJUSTMENT_METAL2 = 0.65
export GRT_ADJUSTMENT_METAL3 = 0.5
# Metal4 and Metal5 keep 10%. At 15%, the fresh route of W6's diode database overflowed by one track in
# six gcells of Metal5 where the APB side's nets cross a TopMetal1 strap's via pads near the south edge
# (run GD1); at 10% the same route had none (GD3).
export GRT_ADJUSTMENT_UPPER = 0.10
# Diodes at the global route go in with a margin of 30% on the ratios: with 10%, 20 nets still broke
# the rules after detailed routing (run R1), and each round of repair there reruns the router.
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_ITERATIONS = 5
export ANTENNA_RATIO_MARGIN = 30

# Hold ECO on the routed database
# Via resistance as the technology LEF gives it, for the extraction
export RCX_VIA_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export ECO_ROUTE_ITERATIONS = 20

# Detailed route and finishing
export ROUTE_ITERATIONS = 10
export ROUTE_ROUNDS = 3
# Decap cells are left out of the fill, because next to some cells they break the kit's M1.b rule.
export FILL_MASTERS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
