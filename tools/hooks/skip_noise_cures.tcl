# ==============================================================================
# skip_noise_cures.tcl
# No crosstalk buffering in the top's repairs
# ==============================================================================

# The repairs would buffer the nets into and over the slices against their
# switching neighbours, which no limit of the top asks for. The setting is
# kept in the database, so the later steps inherit it.
set_signoff_parts -noise_cures 0
