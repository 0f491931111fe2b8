# PLATFORM
PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF        = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SC_LIB_SLOW   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SC_LIB_FAST   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACROS        = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
MACRO_LEFS    = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
MACRO_LIBS_SLOW = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_LIBS_FAST = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
RC_SCRIPT     = $(PLATFORM_DIR)/setRC.tcl
# Capacitance scale of the wire estimates by corner, as in the extraction
WIRE_CAP_SCALE = slow 1.12 fast 0.88

# Clock gates stay as instantiated, and the scan flops come only from the swap.
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
                 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                 sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8 \
                 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# SYNTHESIS
# Empty keeps the RTL default, which sets the design size.
CAND_COLS       =
ABC_CLOCK_PS    = 8420
ABC_DRIVER_CELL = sg13g2_buf_4
ABC_LOAD_FF     = 6.0
TIEHI_CELL      = sg13g2_tiehi L_HI
TIELO_CELL      = sg13g2_tielo L_LO
# Ties whose loads lie in one square of this side (um) share a cell, up to
# Liberty's default fanout limit (flow/share_ties.tcl)
TIE_SHARE_SPAN   = 40
TIE_SHARE_FANOUT = 8

# FLOORPLAN
SITE          = CoreSite
CORE_ASPECT   = 0.25
CORE_UTIL     = 50
# Die and core in um (x1 y1 x2 y2), frozen from the full synthesis at
# CAND_COLS 2 sized at CORE_UTIL and CORE_ASPECT (50.0%, 4,083 x 1,021 um).
# Empty values let the floorplan size the core again.
DIE_AREA      = 0 0 4102.69 1043.56
CORE_AREA     = 9.6 11.34 4092.96 1031.94
CORE_MARGIN_X = 9.6
CORE_MARGIN_Y = 11.34
MACRO_SPACING = 10
PIN_GAP_WIDTH = 200
MACRO_HALO    = 10
PIN_LAYER_NS  = Metal2
PIN_LAYER_EW  = Metal3

# SCAN
SCAN_EXCLUDE    = *_sync.stage1_q*
# Tcl sourced after global placement to stitch the chains by location
SCAN_STITCH_TCL =

# POWER GRID
PDN_RAIL_WIDTH      = 0.44
PDN_M5_WIDTH        = 2.2
PDN_M5_PITCH        = 30.24
PDN_TM1_WIDTH       = 3.0
PDN_TM1_PITCH       = 75.6

# FLOW MARGINS
# Slew limit (ns) of the flow's repairs, under Liberty's 2.51 ns (flow/margins.tcl)
FLOW_MAX_SLEW  = 1.0
# Setup slack (ns) kept free in the tracker loop for the ECO (flow/margins.tcl)
ECO_LOOP_RESERVE = 0.5
# Cells that the flow's repairs leave out, beside DONT_USE_CELLS
REPAIR_DONT_USE = sg13g2_buf_1 sg13g2_buf_2
# Delay cells, and the buffer that replaces one in a repair's fanout tree
# (flow/margins.tcl)
REPAIR_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
REPAIR_DELAY_SWAP  = sg13g2_buf_4

# PLACEMENT
PLACE_DENSITY  = 0.50
# Sites, kinds and counts of the spare cells (flow/spares.tcl)
SPARE_PLAN     = flow/spares.txt
# Timing-driven global placement weights the critical nets. Wire length alone
# left the ranking result flops 1.5 mm from their select logic.
PLACE_TIMING_DRIVEN = 1
# Flops on the band SRAMs' read data (8 x 64), moved beside their pins
READ_CAPTURE_FLOPS  = 512
# Flops moved onto the logic that drives them after global placement, and
# their count at CAND_COLS 2 (the 20 eligibility flops of the mask stage)
PULL_FLOPS          = u_proj_rank.mask_eligible*
PULL_FLOP_COUNT     = 20
# Flops also pulled when their D pin's setup slack (ns) after global placement
# is below PULL_SLACK: the growth and confidence flops of the mask stage
PULL_SLACK_FLOPS    = u_proj_rank.back_data_in*
PULL_SLACK          = 0.3
# Register port cells held at the east end during global placement, in
# columns at this pitch (um) from the core's east edge
REG_COLUMNS         = 3
REG_COLUMN_PITCH    = 20
# SRAM inputs that get a buffer of their own in front of the pin, its cell,
# and their count over the ten SRAMs (8 x 73 + 2 x 41)
SRAM_BUFFERED_PINS  = A_DIN* A_ADDR*
SRAM_INPUT_BUFFER   = sg13g2_buf_2
SRAM_INPUT_BUFFERS  = 666
PORT_BUFFER_PATTERN = sg13g2_buf_*
PORT_BUFFER_CELL    = sg13g2_buf_4
# Setup repair moves at placement. Without buffering the array's fanout trees
# stay on buf_1 and placed slack was 3 ns worse (runs/place_timing.rst).
SETUP_REPAIR_SEQUENCE = unbuffer,sizeup,swap,buffer,clone
# Moves of the second round, on the legal placement
SETUP_REPAIR_FINISH = sizeup,swap
ARRAY_PADDING  = 1
ARRAY_PATTERNS = u_proj_rank.* u_cand_window.*
DENSE_MASTERS  = sg13g2_a22oi_1 sg13g2_a221oi_1 sg13g2_xor2_1 sg13g2_xnor2_1 \
                 sg13g2_mux4_1 sg13g2_nand4_1 sg13g2_nor4_1

# ROUTING ESTIMATE
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5
GRT_ADJUST_M2     = 0.65
GRT_ADJUST_M3     = 0.5
GRT_ADJUST_UPPER  = 0.15
