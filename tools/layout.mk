# Options of the place-and-route tool for the layout steps

# The tree builder trades skew for slack unless a bound is given, and its
# leaves drive at most the library's fanout limit of 8
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
