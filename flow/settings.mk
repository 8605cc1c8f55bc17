# Flow settings

# Session
FLOW_THREADS = 8
FLOW_SDC = constraints/paut_chip.func.sdc
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Synthesis
DESIGN_TOP = paut_chip
NUM_LINES = 4
SYNTH_EFFORT = medium

# Floorplan: core size and pad ring. A seal band of 69.5 um keeps each bond pad 25.6 um from the seal ring, where
# the kit recommends 25 um (Pad.dR), and gives each pad row 1 um, which the north, south and west rows fill with the
# one spacer that each needs.
CORE_UTILIZATION = 53
SEAL_RING = 69.5
BOND_PAD = 70
BOND_PAD_EXIT = 7.5
PAD_DEPTH = 180
CORE_RING_SPACE = 60
PADS_PER_SIDE = 24

# Floorplan: macros
MACRO_HALO = 20
MACRO_SPACING = 40
EDGE_BAND = 60
DELAY_CHANNEL = 160
DELAY_COLUMN_GAP = 80
LAW_CHANNEL = 60
LINE_CHANNEL = 120

# Power grid
CORE_RING_WIDTH = 10
CORE_RING_GAP = 5
CORE_RING_OFFSET = 6
TOP_STRAP_WIDTH = 6
TOP_STRAP_PITCH = 120
MACRO_STRAP_WIDTH = 2
MACRO_STRAP_PITCH = 20
ROW_STRAP_WIDTH = 0.62
ROW_STRAP_ROWS = 14

# Placement
PLACE_DENSITY = 0.62
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = TopMetal2

# Clock trees
CLOCK_CLUSTER_SIZE = 8
CLOCK_TREE_SKEW = 0.25
CLOCK_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CLOCK_SLEW_LIMIT = 0.2
LINK_CAPTURE_RISE = u_core.u_link_rx.u_capture.rise_q*
LINK_CAPTURE_FALL = u_core.u_link_rx.u_capture.fall_q*
LINK_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
LINK_LEAF_BUFFER = sg13g2_buf_4
CLOCK_STRUCTURE = tree
CLOCK_ROOT_PORT = clk
CLOCK_TRUNK_DELAY = u_core.u_delay.*
CLOCK_TRUNK_NORTHEAST = u_core.u_link_rx.* u_core.u_xbar.*
CLOCK_TRUNK_STEP = 1200
CLOCK_TRUNK_BUFFER = sg13g2_buf_16

# Timing repair
SETUP_MARGIN = 0.05
HOLD_MARGIN = 0.02
TEST_HOLD_MARGIN = 0.1
SRAM_HOLD_MARGIN = 0.1
SLEW_MARGIN = 15
CAP_MARGIN = 10

# Routing
MIN_CLOCK_LAYER = Metal4
MAX_CLOCK_LAYER = Metal5
ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 10
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Scan
SCAN_CHAINS = 8
SCAN_EXCLUDE = u_core.u_tap.*
SYNCHRONIZER_FIRST_STAGE = *.meta_q*
