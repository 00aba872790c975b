# Flow settings for ilf_top on ASAP7, by stage

export DESIGN_NAME = ilf_top
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES = 6

# design
export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/ilf_func.sdc
export SDC_HELPER_DIR = /opt/signoff

# libraries at the slow corner, SRAM views last
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIB_NAMES = AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz \
                 OA_%VT_SS_nldm_211120.lib.gz SIMPLE_%VT_SS_nldm_211120.lib.gz \
                 SEQ_%VT_SS_nldm_220123.lib
THRESHOLD_FLAVORS = R L
export SRAM_NAMES = fakeram7_256x256 fakeram_256x128 fakeram_256x64
export LIB_FILES = $(foreach vt,$(THRESHOLD_FLAVORS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_LIB_NAMES)))) \
                   $(foreach sram,$(SRAM_NAMES),$(LIB_DIR)/$(sram).lib)

# The layout times two corners: slow (SS) for setup and fast (FF) for hold. The SRAMs
# have a typical view only, which stands in at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(foreach vt,$(THRESHOLD_FLAVORS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst _SS_,_FF_,$(subst %,$(vt),$(CELL_LIB_NAMES))))) \
                        $(foreach sram,$(SRAM_NAMES),$(LIB_DIR)/$(sram).lib)

# The layout's repairs may not pick the weak cells that synthesis bars either, because
# an INVxp33 left on a long wire after legalizing cost 345 ps, over a third of the period.
# Scan flops and clock gates stay free, so that repair can size them.
export LAYOUT_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7*

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                         $(foreach sram,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(sram).lef)

# synthesis
# DFFHQx4, the falling-edge, asynchronous and latch cells have no SDFH twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_R A Y
export SYNTH_EFFORT = medium

# floorplan
# The outline is fixed at RTL freeze: the frozen netlist's cells (as scan flops) and macros
# at 54% of the core, two to one (derivation in the physical design document). Lower-left
# and upper-right corners in um.
export PLACE_SITE = asap7sc7p5t
export DIE_AREA = 0 0 527.58 266.22
export CORE_AREA = 2.16 2.16 525.42 264.06
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2.16

# macro placement
export MACRO_HALO = 2.0
# A pair has 1,046 signal pins, and all of them leave its channel at the south end. M3, M5
# and M7 give about 46 tracks a micron there, after the routing margin and the straps.
export BANK_CHANNEL = 24.0
export BANK_PAIR_GAP = 4.0

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# power grid
export PDN_PIN_LAYERS = M9
export PDN_MESH_PITCH = 30.0
export PDN_MESH_OFFSET = 15.0
# one more pair in the middle of the 24 um band that the mesh leaves at the east edge
export PDN_EAST_OFFSET = 509.54

# taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# scan
export SCAN_CHAINS = 16
export SCAN_CORE_CHAINS = 15

# routing layers, signals only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export PLACE_SEED = 1
export SETUP_SLACK_MARGIN = 0

# clock tree
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_CLUSTER_SIZE = 30
# Hold is repaired on estimated wires. The extracted paths into the SRAM data inputs came
# out up to 10.2 ps faster at the fast corner, so repair keeps 16 ps in hand.
export HOLD_SLACK_MARGIN = 16

# global routing
export MIN_CLOCK_ROUTING_LAYER = M5
export GLOBAL_ROUTE_ADJUSTMENT = 0.25
# The repair on the routed wires aims past zero. With no margin it stopped at -3.1 ps on
# one long path of the luma edge filter, and extraction left that path at -2.6 ps.
export ROUTE_SETUP_SLACK_MARGIN = 10
# Slew is repaired to 10% inside the limit, because the sign-off extraction of the routed
# wires need not give the same slews as the flow's estimate.
export ROUTE_SLEW_MARGIN = 10

# detailed routing
# The kit has no antenna rules, so the repair finds nothing today. It stays in the flow for
# the SRAM views and any later rule deck.
export ANTENNA_MARGIN = 10
export ROUTE_SEED = 0
export DETAIL_ROUTE_ARGS =

# ECO on the routed block
# Paths still short of this margin on the extracted wires get LVT twins for their RVT
# cells. Sign-off's slack at SS came within a few ps of the flow's, so 10 ps is in hand.
export ECO_SETUP_MARGIN = 10

# fill, in both flavors, so that every gap takes the implant of its neighbours
FILL_CELL_NAMES = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach vt,$(THRESHOLD_FLAVORS),$(addsuffix _ASAP7_75t_$(vt),$(FILL_CELL_NAMES)))

# extraction
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# reports
export REPORT_PATH_COUNT = 20

# equivalence, wall-clock seconds for the proof
export EQUIVALENCE_BUDGET = 900

# sign-off
# The command held up to 43 GB itself while its RTL check ran (run signoff-d1c6103), and
# each timing session about 7 GB, so a 48 GB machine needs about 24 GB of swap beside it.
# The rule deck's 308 windows take 2 to 4 minutes each, one a job.
export SIGNOFF_JOBS = 8
export SIGNOFF_MEMORY_GB = 70
