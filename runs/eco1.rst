ECO run 1: the error monitor on routed run 20
==============================================

Release 1.1 adds the per-pair error monitor as a functional ECO on the
signed-off database of release 1.0 (routed run 20). ``make eco`` applies
eco/error_monitor.patch to a copy of rtl, tb, tests and design.json,
synthesizes the copy, compares it with the 1.0 database
(scripts/eco_cones.py), copies the fan-in cones of the new and changed
registers into the database (flow/functional_eco.tcl), and then runs the
timing ECO and the final stage of release 1.0 unchanged. The figures below
are those of the layout that commit ae24db1 builds, which the later
commits leave as it is.

Trial synthesis of the patch
----------------------------

The plan counted about 320 flops and 2,700 cells by hand. Synthesis of the
patched RTL gives these figures, from which the clock leaves, the chains
and the room in band B were planned:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells 1.0
     - Cells 1.1
     - Registers 1.0
     - Registers 1.1
   * - bo_mon, each of four
     - (new)
     - 571
     - (new)
     - 81
   * - bo_win (hub)
     - 337
     - 550
     - 140
     - 187
   * - bo_rdbk (hub)
     - 123
     - 207
     - 41
     - 44
   * - bo_comb, each of four
     - 3,257
     - 3,307
     - 424
     - 425
   * - bo_regs (always on)
     - 409
     - 427
     - 79
     - 84
   * - Whole design
     - 56,870
     - 59,656
     - 8,960
     - 9,343

The design stays within the ceiling of 64,000 synthesized cells. Two
choices of the RTL keep the ECO small. The 1.0 selections of the column
coefficient and of COEF_DATA stand on kept wires, so the ECO reuses their
cells and adds only the monitor's choice behind them. Each monitor copies
the period flags of the hub into registers of its own, so that the long
wires from the hub end at a register.

Cone copy
---------

The resynthesized netlist has 386 registers that the 1.0 database lacks:
the 383 new ones and the valid registers of combiners 0, 2 and 3, which the
1.0 layout removed as unread. 101 register inputs changed: the column
coefficient registers of the four combiners, COEF_DATA in the hub and 21
bits of the AXI read data. Their cones came to 3,017 cells with the
registers. A net of the database is reused where it has the same values as
the needed one in seven rounds of 2,048 random patterns of different bias,
took each value often enough to tell, and reads no leaf that the new net
does not. Outputs of registers, macros, clamps and ports are taken by
name, and the register file's cones are copied whole.

The first cone copy reused nets by their random values alone. Sign-off's
equivalence check then found 27 registers of the ECO netlist different
from the resynthesized netlist: a register's data input had been taken for
its output, and one address decode for another, where they differ at a
single address. With the rules above, equivalence passes.

Placement, clock and scan
-------------------------

New cells start at the mean place of the cells they connect to, a monitor's
inside band B of its pair's column, and the global placer spreads them to a
density of 0.65 with every cell of 1.0 locked. 193 cells go into the
always-on block, 3,209 onto VDD_EQ. 385 nets of 1.0 that gain loads drive
them through a buffer of their own, so each 1.0 driver sees one load more.
The repair of the new long nets then adds buffers, and the fillers go back
everywhere but where new cells lie.

.. list-table:: Band B utilization, cells of the logic
   :header-rows: 1

   * - Column
     - Before
     - After
   * - Pair 0
     - 50.8%
     - 56.5%
   * - Pair 1
     - 43.5%
     - 48.5%
   * - Hub
     - 14.5%
     - 14.6%
   * - Pair 2
     - 43.1%
     - 48.2%
   * - Pair 3
     - 42.9%
     - 47.7%

152 clock leaf buffers of the size of the leaves nearby clock the new
registers, at most 8 within a box of 40 um each, from tree nets one level
above those leaves that had room for a load. A first ECO run grouped eight
registers in serpentine order; sign-off's clocks check then failed at 16
pins (220 ps of clock slew against 150 ps at the typical corner), and the
box cured it. On the final layout, at the slow corner
(``make VARIANT=eco1 leaf-latency``)::

    leaf latency pair0     new  81 registers, mean 1.925 ns; release 1.0 425 registers, mean 1.934 ns; difference -0.009 ns
    leaf latency pair1     new  81 registers, mean 1.948 ns; release 1.0 425 registers, mean 1.938 ns; difference +0.010 ns
    leaf latency pair2     new  81 registers, mean 2.038 ns; release 1.0 425 registers, mean 2.044 ns; difference -0.007 ns
    leaf latency pair3     new  81 registers, mean 1.982 ns; release 1.0 425 registers, mean 1.980 ns; difference +0.003 ns
    leaf latency hub       new  46 registers, mean 1.897 ns; release 1.0  16 registers, mean 1.861 ns; difference +0.037 ns
    leaf latency registers new   5 registers, mean 1.885 ns; release 1.0  18 registers, mean 1.905 ns; difference -0.020 ns

The new registers are scan flops, spliced into the chains of their domain
west to east so that the chains stay within one flop of each other: the
16 switched chains go from 550 or 551 to 574 or 575 flops, the two
always-on chains from 72 and 73 to 75. The scan shift simulation of the
final netlist passes through all 18 chains.

Route and timing ECO
--------------------

The ECO destroyed the wires of 699 nets and routed them incrementally. The
timing ECO of release 1.0 then ran three rounds: hold from +0.041 to
+0.173 ns, and the test-mode reset tree from +0.019
to +0.155 ns, adding 371 cells, with every logic cell of 1.0 held, so that only new cells
were added. An earlier run, without that hold, resized and so moved one
hold buffer of 1.0, which the frozen check found.

Figures against release 1.0
---------------------------

Sign-off's frozen check of ECO run 1 against the final DEF of 1.0 passes,
with these figures and the bounds of the 1.1 configuration:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO run 1
     - Bound
   * - cells_added
     - 4,105
     - 4,200
   * - cells_removed
     - 76 (register file and AXI read path)
     - 110
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 452
   * - nets_rerouted
     - 6,163
     - 8,000

.. list-table:: Timing, sign-off subset of ECO run 1 against the release run of 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO run 1
   * - Worst setup, all modes (shift, reset tree from eq_rst_n)
     - +0.135 ns
     - +0.132 ns
   * - Worst setup, func, slow corner
     - +0.955 ns
     - +0.545 ns
   * - Worst hold, fast corner
     - +0.171 ns
     - +0.162 ns

The func setup margin fell because the worst new path, the accumulator of
a monitor, lies at +0.545 ns. Static IR and power stand in the release
record of 1.1.
