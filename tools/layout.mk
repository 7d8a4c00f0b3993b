# Options of the place-and-route tool for the layout steps

# The tree builder trades skew for slack unless a bound is given, and its
# leaves drive at most the library's fanout limit of 8
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15

# The router's options for the metal-only ECO: antenna faults are mended by
# metal bridges alone, so that the ECO adds no cell, and the copy that it
# routes has no constraints
export ECO_ROUTE_ARGS = -bridge_antennas -no_timing
