# ORFS settings for pet_trainer

# Design
export DESIGN_NAME = pet_trainer
export DESIGN_NICKNAME = pet_trainer
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc

# SRAMs, read in place from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps at the slow corner, where the clock is specified. Hold is repaired at all three.
export CORNERS = slow typ fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The units stay modules, so that their cells keep the instance path that the floorplan and the
# constraints use. The area script of ABC maps for delay and gave the faster logic on this kit. Its
# buffers are removed at the floorplan, and placement repair rebuilds what is needed.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline is fixed. CORE_UTILIZATION is the starting utilization that sized it, which the
# floorplan check holds the placed design to.
export OUTLINE_WIDTH = 2160.48
export OUTLINE_HEIGHT = 1440.18
export CORE_UTILIZATION = 56
export OUTLINE_ASPECT_RATIO = 1.5
export MACRO_PLACE_HALO = 20 20
export PLACE_SITE = CoreSite

# Tie cells
# Each tie cell drives at most this many loads. The kit's tie cells set no limit of their own, so the
# library's default_max_fanout of 8 holds. The timer checks no limit on a constant net, and the
# floorplan check holds every tie to this one.
export TIE_FANOUT = 8

# Scan
# Flops that stay out of the chains, as instance name patterns
export SCAN_EXEMPT =

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Estimates before extraction
# Layer and wire RC fitted to OpenRCX's nominal rules on this block (scripts/fit_rc.py). Each corner
# takes the fitted capacitance times its factor, as sign-off scales the extraction, and the fitted
# resistance.
export LAYER_RC_FILE = $(PROJECT_DIR)/flow/rc/layer_rc.tcl
export RCX_CAP_SCALE = slow 1.12 typ 1.0 fast 0.88

# Placement
# Cells fill about half the free core, so a target density of 0.60 leaves room near every cell for
# repair buffers and legalization. At 0.70 the worst slack after placement was 0.9 ns lower.
export PLACE_DENSITY = 0.60

# Electrical repair margins, in percent of the Liberty limits (design_margins in flow/scripts/stage.tcl)
# Repair works to half the slew limit (about 1.25 ns at the slow corner for most pins) and to four
# fifths of the capacitance limit.
export REPAIR_SLEW_MARGIN_PCT = 50
export REPAIR_CAP_MARGIN_PCT = 20

# Stage setup margins, in percent of the clock period
# The floorplan and the power grid add no logic and hold no margin of their own: they report their
# slack, which the unbuffered scan_en and reset nets dominate until placement.
export MARGIN_SYNTH_PCT = 20
export MARGIN_PLACE_PCT = 10

# Clock tree, routing and finishing
include $(PROJECT_DIR)/flow/backend.mk
