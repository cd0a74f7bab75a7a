# ============================================================================
# config.mk : flow settings of the small layout
# ============================================================================
export DIE_AREA          = 0 0 52 32
export CORE_AREA         = 0 0 52 32
export MAX_ROUTING_LAYER = M7
