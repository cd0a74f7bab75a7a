# ============================================================================
# config.mk : flow settings of the small layout
# ============================================================================
export DIE_AREA          = 0 0 48 34
export CORE_AREA         = 0 0 48 34
export MAX_ROUTING_LAYER = M7
