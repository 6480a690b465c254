// ============================================================================
// fdg_config.vh
// Block-wide sizing parameters
// ============================================================================

// Both levels read the lane count here, since the top instantiates the
// hardened slice without a parameter override.
`define FDG_LANES 5
