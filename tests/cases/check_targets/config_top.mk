# =============================================================================
# config_top.mk
# Top flow settings read by the target check tests
# =============================================================================

export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS       = 2
