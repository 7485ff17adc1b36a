# Layout settings for sardana_glm, by stage. doc/floorplan.rst derives the numbers.

export DESIGN_NAME = sardana_glm
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES ?= 8
export SDC_FILE = constraints/sardana_glm_flow.sdc

# Libraries: LVT first, then RVT and SLVT; slow corner for setup
export ASAP7_USE_VT = LVT RVT SLVT
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SLOW_LIB_FILES = $(foreach vt,$(ASAP7_USE_VT), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*
export SLVT_MAX_PCT = 35

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.5
export FLOORPLAN_GRID = 2.16
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t

# Macros: three slice columns from west to east, the front-end region and the channel before slice 2 sized from their units
export SRAM_MASTER = fakeram7_64x256
export MACRO_WEST_REGION = 23.76
export MACRO_CHANNEL = 28.08
export MACRO_BACK_GAP = 0.54
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export REGION_DENSITY_MAX_PCT = 75

# Pins, from a table of release 1.1's pin placement: M4 on the west and east edges, M5 on the north edge
export PIN_TABLE = flow/pins.tsv
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# Power grid
export PDN_STRAP_WIDTH = 1.6
export PDN_STRAP_PITCH = 21.6
export PDN_SRAM_STRAP_PITCH = 23.4
export PDN_STACK_COLUMNS = 2
export PDN_EDGE_STRAP_INSET = 1.6
export PDN_SRAM_STACK_COLUMNS = 4

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
export SCAN_CHAINS = 16
export SCAN_BALANCE_PCT = 5
export SCAN_REORDER_TOLERANCE = 4
export SCAN_LINK_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_LINK_BUFFER_REACH = 20

# Placement
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1
export SOLVER_REGION_DENSITY = 0.62
export SOLVER_REGION_GAP = 2.16

# Spare groups after the first global placement: two rows of cells each, on a triangular grid of SPARE_PITCH
# (covering radius SPARE_PITCH / sqrt(3)), more where a sample of the rows is beyond SPARE_COVER_RADIUS, and a
# second group beside each group with over SPARE_DENSE_RATIO times the mean count of registers
export SPARE_ROW_BOTTOM = dff0:SDFHx1_ASAP7_75t_R dff1:SDFHx1_ASAP7_75t_R tielo:TIELOx1_ASAP7_75t_R \
  inv0:INVx2_ASAP7_75t_R inv1:INVx2_ASAP7_75t_R nand0:NAND2x1_ASAP7_75t_R
export SPARE_ROW_TOP = icg:ICGx2_ASAP7_75t_R tiehi:TIEHIx1_ASAP7_75t_R nand1:NAND2x1_ASAP7_75t_R \
  nor0:NOR2x1_ASAP7_75t_R nor1:NOR2x1_ASAP7_75t_R aoi22:AOI22x1_ASAP7_75t_R oai22:OAI22x1_ASAP7_75t_R \
  xor2:XOR2x1_ASAP7_75t_R buf:BUFx2_ASAP7_75t_R
export SPARE_PITCH = 31
export SPARE_COVER_RADIUS = 18
export SPARE_SAMPLE_STEP = 2
export SPARE_SEARCH_REACH = 12
export SPARE_DENSE_RATIO = 1.6
export SPARE_MAX_GROUPS = 64

# Clock tree: fast corner beside the slow one, the SRAM's single view in both
export FAST_LIB_FILES = $(foreach vt,$(ASAP7_USE_VT), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 60
export CTS_ROOT_GATE_MIN_SINKS = 96
export CTS_ROOT_GATE_COLUMNS = 8
export PLACE_ROOT_GATE_AHEAD = 260
export CTS_GATE_ENABLE_BUFFER = BUFx8_ASAP7_75t_L
export CTS_SRAM_CLOCK_LEAD = 60
export CTS_SRAM_LEAD_TOLERANCE = 20
export CTS_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export CTS_SRAM_TAP_BUFFER = BUFx8_ASAP7_75t_L
export CTS_SRAM_TAP_TRIALS = 6
export HOLD_SLACK_MARGIN = 10

# Repair plan (doc/floorplan.rst, Repair plan): one setup margin, in ps, for every setup repair and for the power
# recovery at global route, whose rounds take cells one Vt slower above each slack threshold in turn
export SETUP_MARGIN = 20
export POWER_RECOVERY_THRESHOLDS = 150 80 50 35

# Clock ECO after routing: delay cells with a first guess of their delay at SS, and the tolerance, in ps
export CLOCK_ECO_DELAY_CELLS = BUFx2_ASAP7_75t_R 24.5 BUFx2_ASAP7_75t_L 18.5 BUFx2_ASAP7_75t_SL 15
export CLOCK_ECO_TOLERANCE = 3
export CLOCK_ECO_SPREAD = 16
export CLOCK_ECO_LATE_SPEEDUP = 1
export CLOCK_ECO_PASSES = 3
export CLOCK_ECO_HOLD_CELL = BUFx2_ASAP7_75t_R

# Global route
export GRT_LAYER_ADJUSTMENTS = M2 0.15 M3 0.15 M4 0 M5 0.1 M6 0 M7 0.1
export GRT_CLOCK_LAYERS = M4-M7
export GRT_REPAIR_MAX_OVERFLOW = 20
export GRT_CONGESTION_ITERATIONS = 100

# Detailed route and fill
# Each Vt's own fillers, since a gap takes the implant of its neighbours
export FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
  $(cell)_ASAP7_75t_$(vt)))

# GDS: the SRAM's view is an abstract with no layout
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fakeram7_.*
