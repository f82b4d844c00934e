# Flow settings by stage

# Settings of one level only
include flow/config_bank.mk flow/config_top.mk

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SITE          = asap7sc7p5t
export VT_LIST       = LVT RVT SLVT
export CELL_LEFS     = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export MACRO_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib
export RC_TCL        = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL    = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slow and fast corner Liberty, every flavour
corner_libs = $(foreach vt,$(VT_LIST), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS = $(call corner_libs,SS)
export FAST_LIBS = $(call corner_libs,FF)

# Cells kept out of mapping and repair
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*

# Synthesis
export SYNTH_PERIOD_PS  = 1000
export SYNTH_ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
export SYNTH_LCU_MAP    = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_ABC_LOAD   = 3.898
export SYNTH_DRIVER     = BUFx2_ASAP7_75t_L
export SLVT_LIMIT_PCT   = 32
export TIE_HIGH         = TIEHIx1_ASAP7_75t_L H
export TIE_LOW          = TIELOx1_ASAP7_75t_L L
export BANK_RTL         = $(sort $(wildcard rtl/l2pc_bank*.sv)) rtl/l2pc_sram_256x128.sv rtl/l2pc_sram_32x46.sv \
                          rtl/l2pc_clock_gate.sv rtl/l2pc_sync.sv rtl/l2pc_reset_sync.sv
export TOP_RTL          = $(filter-out $(wildcard rtl/l2pc_bank*.sv),$(sort $(wildcard rtl/*.sv)))

# Rows and taps
export TAP_CELL     = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export MACRO_ROW_HALO = 1.0

# Power grid
export SUPPLY_V            = 0.7
export EXTENT_SRAM_MW      = 3.0
export PIVOT_SRAM_MW       = 0.5
export CELL_UW             = 1.5
export M5_OHM_UM_MIN_WIDTH = 19.3
export RAIL_OHM_UM         = 27.9
export CUT_PITCH_M6_M7     = 0.078
export CUT_PITCH_M8_M9     = 0.114

# Placement
export REPAIR_SLEW_MARGIN = 15
export REPAIR_CAP_MARGIN  = 15

# Routing and timing ECO: margins over the global-route and estimated wires, which read low against extraction
export ROUTE_SETUP_MARGIN_PS = 40
export ECO_SETUP_MARGIN_PS   = 20
export ECO_HOLD_MARGIN_PS    = 10
export ECO_SLEW_MARGIN       = 10
export ECO_ROUNDS            = 3

# Scan chains by clock domain, cut along bands of this height
export SCAN_BAND          = 10.0
