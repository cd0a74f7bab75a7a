# ============================================================================
# unparsed.mk : flow settings with a line that is no assignment
# ============================================================================
export DIE_AREA          = 0 0 52 32
export CORE_AREA         = 0 0 52 32
MAX_ROUTING_LAYER M7
