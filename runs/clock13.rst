Clock trials of release 1.3
===========================

Every trial below is a whole layout of the frozen RTL of release 1.2
(commit 79cafca), routed, put through the ECO and extracted, built at eight
threads as a flow variant of the same sources (``make VARIANT=... finish``,
the first six rows) or as the mainline's layout (the last three).
The gated branches are measured against the mean latency of their column's
free registers on the extracted layout, by the flow's own measure in the
column of the gate for the first six rows and by the project's clock report
in the column of the registers for the last three; the cell figures are those of ``make cell-table`` (the release row
without its 7 antenna diodes). The last row's layout is the one that the
release run of 1.3 rebuilt bit for bit; none of the other trials was signed
off whole, and the one of commit 91742a4 failed sign-off's clocks check in
a partial run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock structure
     - Gated branches beyond 0.1 ns, slow / fast
     - Hold buffers
     - Cells, without fill and taps
     - Cell area (um2)
   * - v13a
     - clones of up to 8 registers (655), driving their registers
       directly; a trunk of the gates' own from the root gate in arms of
       two stages; the tree builder's free tree as in 1.2
     - 433 / 1 (gates 0.1 ns early on average)
     - 6,256
     - 68,136
     - 1,174,552
   * - v13c
     - as v13a, clones made ahead of the scan chains, which keep each
       gate's registers together; hold first repaired on the global
       routes; the ECO balances the gates in rounds of their own
     - not measured against free registers
     - 4,819
     - 66,795
     - 1,163,800
   * - v13d
     - clones of up to 64 registers, each with a buffer beside it and a
       level of leaf buffers
     - 153 / 41 (late in the outer columns)
     - 3,495
     - 64,898
     - 1,138,315
   * - v13e
     - clones of up to 8 registers taken from groups of up to 64, the
       clones of one gate on one buffer of the feed
     - 2 / 4
     - 4,500
     - 66,516
     - not recorded
   * - v13g
     - free registers on a trunk to the columns, one tree of the tree
       builder per column; gates on a trunk of their own
     - 29 / 2
     - 3,515
     - 65,011
     - not recorded
   * - v13h
     - gates hung on the same column arms as the free trees
     - 0 / 0
     - 3,285
     - 66,354
     - 1,157,796
   * - base, commit 91742a4
     - as v13h, the ECO delaying a whole column ahead of its arm, late
       clusters of gates hung a level higher
     - 0 / 0
     - 2,586
     - 64,440
     - 1,140,993
   * - base with small feed buffers
     - a buf_4 behind each gate; the feed's first level buf_4, its upper
       levels buf_8
     - 224 / not measured
     - not measured
     - not measured
     - not measured
   * - release, commit 822c2fb
     - a buf_4 behind each gate; the feed's first level buf_8; the ECO
       delays a column's free tap where its gates are late on average,
       and balances cfg_clk against eq_clk's port registers
     - 3 / 0
     - 3,453
     - 65,950
     - 1,156,999

What the trials showed:

- The hold buffers follow the clock path that a launching and a capturing
  register share, more than the balance of their means. With the 5% timing
  derate, a pair of registers on separate trees gets no credit for
  reconvergence, so every short path between a gated register and a free
  one, or between two gates on separate trunks, needed hold buffers under
  the ECO's margin of 0.16 ns. Balanced but separate trees (v13a to v13g)
  kept 3,500 to 6,300 hold buffers. With the gates on the free registers'
  column arms (v13h and after), the two share about 1 ns of the path and
  the count fell below release 1.1's.
- A gate that drives its registers directly (clones of up to eight) takes
  about 0.3 ns below its clock pin, against about 0.5 ns with a buffer
  beside the gate and a level of leaves; only the former reaches the outer
  columns in time from the centre without delaying the free registers.
- Estimated wires put the gated branches of v13a 0.07 ns later against
  their columns than extraction did. Each column's free registers came out
  0.05 to 0.15 ns below the aim after extraction. The ECO therefore
  balances the columns and then the gates on the extracted layout, in
  rounds that repair nothing else, and delays a whole column ahead of its
  arm so that its gates move with it; delaying only a column's free tree
  (v13h) cost about 1,000 delay cells ahead of single gates.
- The layout of commit 91742a4 met every clock and cell target, but its
  gates drove their registers directly, and sign-off's clocks check failed
  it: 1,831 of 9,279 register clock pins had more than the 150 ps of clock
  slew at the typical corner, up to 397 ps, because the gate cell drives
  weakly. A buf_4 behind each gate mends that and adds about 0.05 ns below
  the gate; with smaller feed buffers as well (to save power) 224 gated
  branches came out late. The release keeps buf_8 on the feed's first
  level, and the ECO delays a column's free tap where its gated branches
  are late on average. It pays for the buffers in cells (65,950 against
  64,440) and in hold buffers (3,453 against 2,586), since the buffers and
  the delay cells ahead of single gates spread the skew between
  neighbouring registers on separate gates.
- A late gated branch cannot be mended by delay. The flow hangs the
  clusters of gates that hold a late gate, and late gates themselves, a
  level higher where the net above has room, both after the tree and in
  the ECO.

Trials of the second release run
--------------------------------

The first release run of 1.3 (commit a935b2d) left three gated branches
beyond 0.1 ns at the slow corner and 3,453 hold buffers. The trials below
are whole layouts of the same RTL, built at eight threads as flow variants
(``make VARIANT=... finish``), each adding to the one before unless the
row says otherwise. Gated branches are those of the project's clock report
on the extracted layout, slow / fast; cells and hold buffers are those of
scripts/cell_table.py; power, slew and slack come from partial sign-off
runs (``--only``) of the variant's final layout, where given.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Gated branches beyond 0.1 ns, slow / fast
     - Hold buffers
     - Placed cells without fill, taps and diodes
     - Other figures
   * - v14a
     - the clusters of a gate are taken within one clock column, so that
       no clone clocks registers of two columns; a gate drives its
       registers directly where placement estimates their load at no
       more than 30 fF, through a buf_4 above that (350 of 838 direct)
     - 44 / 2, late up to +0.323 ns
     - 3,262
     - 65,288
     - clock slew at most 125.4 ps (limit 150)
   * - v14b
     - a late gate or feed buffer is hung above the shared delay cells of
       the feed, not on their output: in v14a such a buf_2 drove eight
       gates and 101 fF, and its branches were 0.2 to 0.3 ns late
     - 7 / 0
     - 3,255
     - 65,292
     -
   * - v14c
     - the flow and the ECO take a branch's column from the mean place of
       its registers, as the clock report does; a feed buffer on an arm,
       with no level above it, is sized up to buf_16 when a gate below it
       is late
     - 9 / not read
     - not counted
     - not counted
     -
   * - v14d
     - a feed buffer is sized up also when the net above it is full
     - 10 / 0
     - 3,162
     - 64,941
     - 196.15 mW
   * - v14e
     - the feed's levels are read through the shared delay cells: a
       feed buffer below one was invisible to the ECO, which could then
       neither raise nor size it (the late gates of v14b to v14d sat
       there)
     - 0 / 0
     - 3,283
     - 65,313
     - setup +0.869 ns, hold +0.159 ns, clock slew at most 132.6 ps
   * - v14f
     - only feed buffers are sized up (v14e also sized 44 delay cells to
       buf_16); the ECO puts one delay cell ahead of a feed buffer whose
       gates are all early, in place of one ahead of each gate
     - 0 / 0
     - 3,269
     - 65,254
     - 196.73 mW, setup +0.988 ns, hold +0.159 ns
   * - v14g
     - delay cells of buf_1 in place of buf_2, shared ones too
     - 4 / 3, late up to +0.150 ns
     - not counted
     - not counted
     - a buf_1 ahead of a buf_16 feed buffer took 0.245 ns
   * - v14h
     - shared delay cells of buf_2 again; the ECO takes out a shared
       delay cell above a feed buffer whose gates are all late
     - 5 / 0, early down to -0.111 ns
     - not counted
     - not counted
     - 195.77 mW
   * - v14i
     - as v14h with nine ECO rounds
     - 4 / not read: the same gates went late and early in turn, because
       the shared delay cell that was put in and taken out was longer
       than the window of the tolerance
     - not counted
     - not counted
     -
   * - v14j
     - as v14f with single delay cells of buf_1 and shared ones of buf_2
     - 1 / 0 (-0.104 ns), one gate still to balance after the last round
     - not counted
     - not counted
     -
   * - v14k
     - as v14j with eight ECO rounds, seven of them balance rounds
     - 0 / 0
     - 3,235
     - 65,168
     - see the release run
