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

4. A trunk of the gates' own (flow/clock.tcl, feed_gates and
   balance_gates), on the RTL of release 1.2 with 166 gates (commit
   79cafca). Development trials ran on copies of the database after the
   free tree (variant g2, 160 gates), at the slow corner on estimated
   wires, each in seconds:

   - The clustered feed tree of the gates alone, three levels from a
     buffer at the root gate, reached the gates at 1.40 to 1.64 ns, and the
     gate with the tree that the tree builder builds below it takes 0.58 ns
     on average (0.22 for the gate, 0.35 below it), so the far gates came
     out up to 0.25 ns late.
   - Clusters of gates hung on the free tree: below 0.9 ns the free tree is
     a single chain, and its branches carry the inverted clock down to
     1.7 ns, so no upright net near the gates arrives early enough.
   - A trunk along the centreline with a tap in each channel between the
     macro columns, clusters of up to eight gates of one column on the
     nearest tap, and each early gated branch delayed before its gate by
     buffers of about 0.13 ns: 14 of 159 branches beyond 0.1 ns. More taps
     (600 and 400 um apart) or smaller clusters made it worse, because each
     tap adds a stage. Trees of our own below the gates (one level of
     clustered buffers) made the spread groups 0.2 to 0.8 ns later than the
     tree builder's trees, a gate moved to the centroid of its registers
     made 69 branches late, and a buffered line of its own from the root
     gate for each late cluster was slower than the trunk. All three were
     taken out again.

   Extraction of the first routed layout put the gated branches 0.06 ns
   later against their columns than the estimate (mean over 163 gates), so
   they now aim that far ahead (GATE_BIAS). The gates of the always-on
   block have trees inside its region, since the tree builder keeps its
   buffers out of every region and had left one buffer for 32 registers,
   and they come within 0.03 ns of their registers' mean.

What limits the trunk: the gated branches that stay late are those whose
registers are spread over 600 to 1,700 um (the monitors' MSE and square
stages, the macros' read registers, the FFE's multiply and sample stages),
where the tree below the gate alone takes 0.45 to 0.96 ns, and the gates
in the outer columns, which the trunk reaches about 0.3 ns after the inner
ones. Padding cannot mend a late branch. The final figures are in the
release run's record.
