# gldpc_top synthesis in OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = gldpc_top
export DESIGN_NICKNAME = gldpc_top

# The tile is not synthesized here. Its Liberty view makes it a black box, so its RTL stays out of the list.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.v))
export SDC_FILE = $(PROJECT_ROOT)/sdc/gldpc_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Slow corner, LVT first
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# ABC script
# The top's logic is one level of selects between registers. ORFS's abc_area.script (ABC_AREA = 1, map -B
# with buffering and sizing) builds them from AOI22 and NAND2 trees and gave a third more cells for no
# timing, so the top keeps ABC_AREA = 0, which ORFS's log calls the speed script (abc_speed.script, &nf
# mapping). The stock adder map is left out as in the tile.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Hardened tile and SRAMs
# Synthesis maps at the slow corner, so the tile's slow view serves. The SRAM has a typical view only.
# TILE_VIEWS can point the top at a copy of the tile's views. A relative path counts from the project.
# TILE_VIEWS itself is left as given, because ORFS unsets every variable that a makefile has overridden
# before it calls itself again, and its synthesis step would then fall back to the default folder.
TILE_VIEWS ?= build/gldpc_tile/views
tile_view_dir = $(if $(filter /%,$(TILE_VIEWS)),$(TILE_VIEWS),$(PROJECT_ROOT)/$(TILE_VIEWS))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(tile_view_dir)/gldpc_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(tile_view_dir)/gldpc_tile_slow.lib

# Hierarchy
# Modules are kept so that cell names carry their unit (u_west, u_station3, ...) for the floorplan.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
