Clock trees with gated branches: trials for release 1.2
=======================================================

Trial layouts of work-in-progress RTL of release 1.2, which is not
committed: flow variants gtest (four gates, the FFE sample histories) and
t1 (160 gates), built with ``make VARIANT=... handoff`` or ``cts`` from a
copy of the RTL under build/. The figures are the flow's, at the slow corner
on estimated wires after the tree; none was extracted or signed off.

What was tried and what it showed:

1. The tree builder alone, gates on the tree as the flow found them
   (gtest, then t1). The builder balances the branches behind the gates
   against the free registers by delaying the whole tree: in t1 the free
   registers came to 2.17 to 2.32 ns, against about 1.7 ns for the same
   flow without gates and 1.967 ns at the port registers of release 1.1
   (final layout). Gated branches were up to 0.74 ns from their column's
   free registers. This is the padding that the specification rules out.
2. Gates taken off the tree while it is built, then hung on a net of the
   free tree whose arrival fits (t1). The free tree came to 1.43 to 1.48 ns
   (CTS report). Every net of the tree that arrives early enough drives
   the fanout limit of eight already, so no gate could be hung: the step
   stopped (FLW-0954).
3. A tree of its own for the gates, fed by a buffer beside the root gate,
   and the free tree delayed at its root to the latency of release 1.1
   (t1). The gates' tree came to 1.83 to 1.97 ns at the gates' clock pins
   and the free tree to 1.42 to 1.46 ns, so the gated branches ended up to
   0.99 ns late of their columns, and the feed tree left no net with room
   to hang a late gate higher. Unbalanced: not routed.

Open: the gates' tree must reach the gates about 0.8 ns ahead of the free
registers of their columns. The next step, not yet run, is a feed tree
built with a latency target (or as a shallow trunk with one branch per
column and band, as for the reset), and each gate's branch then padded to
its column by buffers before the gate.
