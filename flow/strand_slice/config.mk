# ============================================================================
# config.mk : flow settings of the slice top level
# ============================================================================

export DESIGN_NAME     = strand_slice
export DESIGN_NICKNAME = strand_slice
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(DESIGN_DIR)/../../build/strand_slice/synth.v
export SDC_FILE             = $(DESIGN_DIR)/../../constraints/strand_slice.func.sdc

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

BANK_VIEWS = $(DESIGN_DIR)/../../build/strand_bank/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(BANK_VIEWS)/strand_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(BANK_VIEWS)/strand_bank_slow.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(BANK_VIEWS)/strand_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(BANK_VIEWS)/strand_bank_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Four banks of 275.400 x 194.400 um with channels of 11.976 and 11.880 um,
# a west column of 85.536 um and an east column of 14.052 um
export DIE_AREA  = 0 0 662.364 400.680
export CORE_AREA = 0 0 662.364 400.680

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(DESIGN_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL          = $(DESIGN_DIR)/place_estimates.tcl
export PRE_RESIZE_TCL                = $(DESIGN_DIR)/place_estimates.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M5 M7
export POST_GLOBAL_PLACE_TCL         = $(DESIGN_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL          = $(DESIGN_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL         = $(DESIGN_DIR)/report.tcl

export PLACE_DENSITY                      = 0.62
export GPL_TIMING_DRIVEN                  = 1
export GPL_ROUTABILITY_DRIVEN             = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export TNS_END_PERCENT                    = 100

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS   = 1

include $(dir $(DESIGN_CONFIG))clock.mk
include $(dir $(DESIGN_CONFIG))route.mk
