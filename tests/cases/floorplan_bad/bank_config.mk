# ============================================================================
# bank_config.mk : bank flow settings, wrong outline, a layer too high
# ============================================================================
export DIE_AREA          = 0 0 20 16
export CORE_AREA         = 0 0 20 15
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export MAX_ROUTING_LAYER = M6
