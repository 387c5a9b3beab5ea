# che_node flow settings, read by ORFS synthesis and by the team's own stages

export DESIGN_NAME = che_node
export DESIGN_NICKNAME = che_node
export PLATFORM = asap7

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc -booth
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE :=
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8
# DFFHQx4 and DFFLQx4 have no scan twin, so they are kept out of synthesis.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT = 1.5
export CORE_MARGIN = 1.08
# Outline fixed at RTL freeze from the measured areas (run r04); with both
# left empty the floorplan sizes the core from the netlist at CORE_UTILIZATION.
export CORE_WIDTH = 265.572
export CORE_HEIGHT = 177.120
export MACRO_HALO = 1.0
export BANK_CHANNEL = 16.2
export WORK_CHANNEL = 32.4
export MIN_ROW_WIDTH = 14

# taps and power grid
export TAP_DISTANCE = 25
export PDN_CORE_PITCH = 5.4
export PDN_MESH_PITCH = 21.6

# placement
export PLACE_DENSITY = 0.62

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
