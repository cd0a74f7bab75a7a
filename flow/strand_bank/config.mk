# ============================================================================
# config.mk : layout flow settings of the data bank partition
# ============================================================================

export DESIGN_NAME     = strand_bank
export DESIGN_NICKNAME = strand_bank
export PLATFORM        = asap7

export BANK_FLOW = $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

export VERILOG_FILES = $(wildcard $(dir $(DESIGN_CONFIG))../../rtl/strand_*.sv)
export SDC_FILE      = $(dir $(DESIGN_CONFIG))../../constraints/strand_bank.func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA  = 0 0 275.4 194.4
export CORE_AREA = 0 0 275.4 194.4

export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))macros.tcl
export PDN_TCL             = $(dir $(DESIGN_CONFIG))pdn.tcl
export POST_FLOORPLAN_TCL  = $(dir $(DESIGN_CONFIG))scan_swap.tcl
export POST_TAPCELL_TCL    = $(dir $(DESIGN_CONFIG))rows.tcl
export POST_PDN_TCL        = $(dir $(DESIGN_CONFIG))pins.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(dir $(DESIGN_CONFIG))repair.tcl
export POST_DETAIL_PLACE_TCL = $(dir $(DESIGN_CONFIG))report.tcl

export PLACE_DENSITY       = 0.60
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

include $(BANK_FLOW)/clock.mk
include $(BANK_FLOW)/route.mk
