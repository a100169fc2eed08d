# Core clock period in ps
# The 1.2 GHz part runs its core at 833 ps. The 1.3 GHz speed grade sets
# CORE_PERIOD to 769 before these files are read: as a Tcl variable in the
# sign-off configuration and the hand-off constraints, or in the environment
# of the flow. The clock, the crossing bounds and the scan multicycles all
# take this one figure.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 833
}
