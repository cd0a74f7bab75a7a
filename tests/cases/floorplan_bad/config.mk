# ============================================================================
# config.mk : flow settings of the small layout
# ============================================================================
export DIE_AREA          = 0 0 52 32
export CORE_AREA         = 0 0 52 32
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 0.2
export MACRO_ROWS_HALO_Y = 0.2
export IO_PLACER_H       = M4 M6
export IO_PLACER_V       = M5 M7
