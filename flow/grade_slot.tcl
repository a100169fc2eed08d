# Layout settings of the 1.2 GHz part laid out afresh (833 ps core clock), read
# after flow/settings.tcl when GRADE_TCL names this file

# Clock tree
# The SRAMs are clocked at the registers' mean arrival, and port registers
# beyond 15 ps of it move to a nearer leaf, as on the 1.3 GHz grade.
set sram_clock_feed mean
set port_register_spread 15

# Mean clk insertion at SS (ps, mid-way) that the tune stage trims to: the
# 1.2 part's, as the integration notes give it, so that the chip keeps its tree
set insertion_target 253.9
set insertion_tolerance 3.0

# Flavour swaps on the routed database (flow/tune.tcl)
set slvt_target_slack 10.0
set slvt_hold_floor 3.0

# Power grid
# M7 straps on the free tracks, a full spacing from the chip's wires on the
# reserved ones
set m7_straps_on_tracks 1
