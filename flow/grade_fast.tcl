# Layout settings of the 1.3 GHz speed grade (769 ps core clock), read after
# flow/settings.tcl when GRADE_TCL names this file

# Threshold voltages
# Placement, the tree and routing repair with RVT and LVT only. SLVT comes in
# afterwards, in the targeted pass on the cones of the endpoints that still
# fail (flow/slvt_pass.tcl), so that its share stays well inside the limit.
lappend dont_use_cells *_ASAP7_75t_SL

# Clock gates
# The DC gates need 30 to 40 ps more enable setup at the slow corner than the
# plain ones of the same drive, which the egress gate, enabled from out_ready
# and clocked well ahead of the registers, can't give.
lappend dont_use_cells ICG*DC_ASAP7*

# Spare cells
# The same kinds, counts and reach as the 1.2 GHz part, in LVT and at x2 drive
# where the kit has one (AOI22 and OAI22 stop at x1). A change on a grade that
# closes near zero slack can afford no x1 RVT hop.
set spare_cells {
    inv   INVx2    2
    buf   BUFx2    2
    nand2 NAND2x2  2
    nor2  NOR2x2   2
    and2  AND2x2   1
    or2   OR2x2    1
    xor2  XOR2x2   1
    aoi22 AOI22x1  1
    oai22 OAI22x1  1
    dff   DFFHQNx2 2
}
set spare_flavour L

# Clock tree
# The SRAMs are clocked at the registers' mean arrival, so that the map reads
# get back the lateness of the leaf feed and their address paths lose the
# hold buffers that the lateness needed.
set sram_clock_feed mean

# Port registers beyond 15 ps of the mean arrival move to a nearer leaf after
# the tree, and the late branches that routing leaves get SLVT tree buffers.
set port_register_spread 15

# Mean clk insertion at SS (ps, mid-way) that the tune stage trims to: the
# 1.2 part's, as the integration notes give it
set insertion_target 253.9
set insertion_tolerance 3.0

# Flavour swaps on the routed database (flow/tune.tcl)
# Paths under the target slack (ps, the flow's extraction) get SLVT cells,
# unless a swap leaves less hold slack than the floor at the fast corner.
set slvt_target_slack 10.0
set slvt_hold_floor 3.0

# Power grid
# M7 straps on the free tracks, a full spacing from the chip's wires on the
# reserved ones
set m7_straps_on_tracks 1
