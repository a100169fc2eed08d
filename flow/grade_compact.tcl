# Layout settings of the compact part (1.2 GHz in 80% of the 1.2 slot), read
# after flow/settings.tcl when GRADE_TCL names this file

# Floorplan
# Core of whole sites and rows nearest 3:2 whose die fits 41,730 um2. The
# starting utilization follows from it: 60.2% with the 1.2 netlist of
# release 1.5, 60.9% with the back end's read-ahead register.
set start_utilization 0.609
set core_sites 4591
set core_rows 610

# All twelve large macros in one row under the north edge, each pair around a
# 145-site channel. Channels narrower than a tapped row carry routing only.
set map_channel 7.83
set profile_channel 7.83

# Each way's bank select and compare at its channel mouth, under the row
set way_mouth_depth 12.0

# West and east pins of each layer at a pitch of their own, on its tracks
set stream_pin_pitch {M4 0.288 M6 0.256}

# Power grid
# M7 straps on the free tracks, a full spacing from the chip's wires on the
# reserved ones
set m7_straps_on_tracks 1

# Clock tree
# The SRAMs are clocked at the registers' mean arrival. Port registers beyond
# 15 ps of it move to a nearer leaf after the tree.
set sram_clock_feed mean
set port_register_spread 15

# Flavour swaps on the routed database (flow/tune.tcl): the tree buffers above
# port registers that routing left late go to SLVT. The insertion is not
# trimmed, and only a path that misses setup takes SLVT cells.
set insertion_target ""
set slvt_target_slack 0.0
set slvt_hold_floor 3.0

# The map macros' clock pins stand 84 um north of the band, so each macro's
# own clock buffer goes to its channel mouth and drives the pins from there.
set sram_buffer_at_mouth 1

# The tree stage taps those buffers on the placement estimate, and after
# routing the map macros' clocks came 23 to 46 ps before the mean (run 018).
# On the global routes, delay cells go in ahead of each map macro's buffer
# while they bring its pins nearer the registers' mean.
set sram_clock_trim {u_lookup.*}
set sram_clock_trim_cell BUFx2_ASAP7_75t_R
set sram_clock_trim_cells 4

# FIFO block
# The eight register files in one row of four facing pairs, 123 x 28 um, so
# that the band keeps 52 um of its horizontal tracks across the block. The
# plan's two rows of four (61 x 58 um) left 22 um, and global routing
# overflowed at every x the block took.
set fifo_columns 8
set fifo_position 0.4
