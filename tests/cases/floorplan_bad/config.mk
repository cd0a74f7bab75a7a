# ============================================================================
# config.mk : flow settings of the small layout, spine too high
# ============================================================================
export DIE_AREA          = 0 0 48 36
export CORE_AREA         = 0 0 48 36
export MAX_ROUTING_LAYER = M7
