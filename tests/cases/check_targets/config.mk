# =============================================================================
# config.mk
# Flow settings read by the target check tests
# =============================================================================

export MACRO_ROWS_HALO_X = 1.0
export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS       = 12
