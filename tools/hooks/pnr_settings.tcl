# ------------------------------------------------------------------------------
# pnr_settings.tcl
# laypnr settings kept in the design database
# ------------------------------------------------------------------------------

# laypnr's repairs buffer nets against crosstalk by default, which no limit of
# the block asks for and which costs thousands of buffers on a flat top.
set_signoff_parts -noise_cures 0

# scan_en misses its port budget at the core period by far. Setup repair then
# judges the clock out of reach and stops early; with this it goes on to close
# every other end that it can.
set_opt_config -close_reachable 1
