export PLATFORM         = asap7
export DESIGN_NAME      = megrim_tag
export DESIGN_NICKNAME  = megrim_tag

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE         = $(PROJECT_DIR)/constraints/megrim_tag_func.sdc
export FLOW_SDC         = $(PROJECT_DIR)/flow/megrim_tag_flow.sdc

# MACROS
MACRO_NAMES = fakeregfile_64x64 fakeram7_128x64 fakeram_256x64
export ADDITIONAL_LEFS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY  = fake.*

# SYNTHESIS
# The platform default is the fast corner; synthesis maps against the slow one.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 891
# The stock full and half adder map is slower than ABC's own mapping at this period.
export ADDER_MAP_FILE          =
export SKIP_REPORT_METRICS     = 1

# FLOORPLAN
# Rows narrower than 14 um beside a macro get no taps, so the south band and
# every channel between macros keep at least 14 um of rows inside the halos.
export FLOOR_UTILIZATION       = 52
export FLOOR_UTILIZATION_RANGE = 49 55
export FLOOR_ASPECT            = 1.6
export FLOOR_CORE_MARGIN       = 1.08      # four rows
export MACRO_HALO              = 1.08
export BAND_SOUTH              = 14.0      # rows under the layer banks
export PAIR_CHANNEL            = 16.2      # 14.04 um of rows between two halos
export FEATURE_CHANNEL         = 18.0      # dense head between feature buffer and dense RAM
export PIN_END_MARGIN          = 3.0
export PIN_LAYER               = M5
export PIN_ORDER_FILE          = $(PROJECT_DIR)/flow/pin_order.txt
export TAP_DISTANCE            = 25
export PORT_REGION_FILL        = 0.30      # register port cells over their region

# PLACEMENT
export PLACE_DENSITY           = 0.70
export PLACE_PAD_SITES         = 1
export PLACE_DONT_USE          = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
export PLACE_UTILIZATION_MAX   = 70
export SCAN_TIE_GROUP          = 16
export SCAN_CHAINS             = 8
export SCAN_COLUMN             = 5.4       # column width of a chain's path, um

# CLOCK TREE
export CTS_ROOT_BUFFER         = BUFx12_ASAP7_75t_L
export CTS_BUFFERS             = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE        = 20
# A leaf of 20 flops loads 9.2 fF of pins. The BUFx8 leaf driver stays near
# 35 ps at SS up to 15 fF, so the wire may add 6 fF, about 25 um at the
# 0.26 fF/um that the routed leaves of release 1.1 showed.
export CTS_CLUSTER_DIAMETER    = 25        # um
# Four ICGx1 clock pins load 8.2 fF, and 30 um of wire about as much again.
export CTS_MACRO_CLUSTER_SIZE  = 4
export CTS_MACRO_CLUSTER_DIAMETER = 30     # um
export MACRO_CLOCK_BUFFER      = BUFx16f_ASAP7_75t_L
export CLOCK_SLEW_LIMIT        = 60        # ps, every clock pin at SS, TT and FF
# Placement estimates read leaf wires short, so the tree is repaired below it.
export CLOCK_SLEW_TARGET       = 45        # ps, estimated at SS
# Repair at the tree stage and at global route works to this margin over the
# 8 ps hold uncertainty. In release 1.3 the FF endpoints that repair left at
# its margin lost at most 5.4 ps from the tree stage's estimate to the routed
# database, and the worst one lost 7.0 ps from global route (15.0 ps) to
# sign-off (8.0 ps). At SS no estimate came within 34 ps of the margin, and
# repair_timing takes one margin for every corner, so the FF figure sets it.
export HOLD_MARGIN             = 10        # ps

# ROUTING
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export MAX_ROUTING_LAYER       = M7
export ROUTING_ADJUSTMENT      = 0.25
export ROUTE_ITERATIONS        = 64
