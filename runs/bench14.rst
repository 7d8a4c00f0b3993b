Bench of release 1.4
====================

In release 1.4 every MON_CTRL write restarts the error monitor's period
from the symbol that it applies to, and ID reads 0x424F0140. The
testbench, tb/bo_tb.sv, now expects both. Its restart rule became one line:
the symbol after one or more MON_CTRL writes starts a new period, whatever
the number of writes and whatever LENGTH they leave. Its ID reads compare
with 0x424F0140. The case of release 1.3 that wrote MON_CTRL twice before
one symbol near a period end now expects both pairs of writes to restart
the period. The reference model, the channel model, the macro model and the
channel data are unchanged, and no other check was changed.

The new cases run inside the existing runs, because design.json already
lists twelve runs, the most that sign-off takes. Test shadow holds the
writes before one symbol and the writes at the sampling edge, and test
power holds the writes while off, in reset and during a power-up. Each case
reads the MSE of all four pairs and the period count through COEF_DATA and
compares them with the reference model, as the other monitor checks do, and
prints its progress as it runs.

How the cases tell a restart
----------------------------

Most of the new cases differ from a faulty design by one symbol only: a
period from symbol m against one from symbol m + 1. The count cannot show
that, because a result may appear up to 64 cycles after its last symbol.
The cases therefore run with CTRL.FREEZE set and TARGET 0, so that the
whole equalized sample is the error and its square changes widely from
symbol to symbol. The testbench keeps the squared errors of the last 4,096
symbols. After a case it computes the results of the period that starts one
symbol away, and it repeats the case, up to four times, until those results
differ from the expected ones in at least one pair. Every case told the two
apart at its first try on both releases.

The writes before one symbol are made while the symbol source is stopped,
so that every write meets the same symbol. The period count is then read
after the old period would have ended and before the new one ends, which
catches a period that kept running.

For the power-up case the testbench expects the wake sequencer to release
the datapath reset 2 x (PWR_SETTLE + 8) cycles after the edge that samples
pwr_good, and takes symbol 0 four cycles after the release, before
pwr_on_ack, as the interface allows (section Colliding requests). It checks
that pwr_on_ack follows four cfg_clk cycles after the release and that the
output of symbol 0 comes out after pwr_on_ack. One power-up is made for each
write position, from one cfg_clk cycle before the release to the edge of
pwr_on_ack, each after a write while the domain is off.

Results
-------

Every run was made from the project's root by the simulator with seed 1 and
+period_ns=7.352, once on the RTL of the working tree (release 1.4) and once
on the RTL of release 1.3, taken into a scratch folder with ``git show
67bd49b:rtl/FILE`` for each file. Sign-off's bench group then ran the twelve
runs in Verilator on the 1.4 RTL::

    signoff run signoff/bing_olivine.toml --only bench -j 4 --out DIR
    PASS  bench        16 of 16 items passed, 116 s

All twelve runs pass on release 1.4. On release 1.3, test regs fails on the
ID (four reads of 0x424F0110) and test shadow fails with 39 errors. Every
other run passes on 1.3, test power included. The first failure of each
case on 1.3::

    regs: ERROR at eq_clk edge 19: register 000 reads 424f0110, expected 424f0140 (mask ffffffff)
    shadow: 2 MON_CTRL writes before one symbol in mid-period, keeping LENGTH
    ERROR at eq_clk edge 60581: monitor pair 2 TAP 1 reads 00000003 after symbol 1882, model 1 (last period end at symbol 931)
    shadow: 4 MON_CTRL writes before one symbol in mid-period, keeping LENGTH
    ERROR at eq_clk edge 70359: monitor pair 2 TAP 1 reads 00000004 after symbol 2186, model 2 (last period end at symbol 1927)
    shadow: MON_CTRL written just before the sampling edge of a symbol on cfg_clk, with an earlier write waiting
    ERROR at eq_clk edge 81015: monitor pair 0 TAP 0 reads 00005f8c after symbol 2519, model 23505 (last period end at symbol 2512)
    shadow: MON_CTRL written just before the sampling edge of a symbol off cfg_clk, with an earlier write waiting
    ERROR at eq_clk edge 99127: monitor pair 0 TAP 0 reads 00005d7e after symbol 3085, model 24245 (last period end at symbol 3078)
    BENCH FAIL 39 errors

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - Expected
     - 1.4 RTL
     - 1.3 RTL
   * - ID at reset, after a write and at every address alias
     - regs
     - 0x424F0140
     - pass
     - fails, reads 0x424F0110
   * - Two writes before one symbol near a period end, twice (release 1.3's
       case)
     - shadow
     - restart at that symbol
     - pass
     - fails, MSE of all four pairs and the count
   * - Two writes before one symbol in mid-period, keeping LENGTH
     - shadow
     - restart, count still the old one after the old period's end
     - pass
     - fails, count reads 3 against 1, then all four MSE
   * - Four writes before one symbol in mid-period, keeping LENGTH
     - shadow
     - as for two
     - pass
     - fails, count reads 4 against 2, then all four MSE
   * - Write at the cfg_clk edge before the sampling edge of symbol m, with
       an earlier write waiting, sampling edge on a cfg_clk edge
     - shadow
     - one restart, at m
     - pass
     - fails, all four MSE (the two writes cancel)
   * - Write at the sampling edge of symbol m, with an earlier write
       waiting, sampling edge on a cfg_clk edge
     - shadow
     - restarts at m and m + 1
     - pass
     - count one ahead, carried from the cases before; the MSE reads agree
   * - As the two above, with the sampling edge between two cfg_clk edges
       (writes one cycle before and one cycle after it)
     - shadow
     - at m, and at m and m + 1
     - pass
     - as above: the first fails on all four MSE, the second on the count
       alone
   * - Two writes while the domain is off
     - power
     - first period from symbol 0
     - pass
     - pass
   * - Two writes while eq_rst_n holds the datapath
     - power
     - first period from symbol 0
     - pass
     - pass
   * - One write in each cfg_clk cycle from one cycle before the release of
       the datapath reset to pwr_on_ack, symbol 0 taken before pwr_on_ack
     - power
     - first period from symbol 0 for a write before the sampling edge of
       symbol 0, from symbol 1 for one at or after it
     - pass
     - pass

Release 1.3 passes the cases of test power, because its toggle reaches the
datapath without a clamp and a single write flips it. These cases guard
against the two faults of the design review of release 1.4 instead. Two
copies of the 1.4 RTL in a scratch folder, one with each fault, were run
through tests shadow and power:

.. list-table::
   :header-rows: 1

   * - Copy of the 1.4 RTL
     - Shadow
     - Power
   * - toggle_after taken from toggle_shadow alone (finding 26)
     - fails, write at a sampling edge on cfg_clk
     - fails, write 4 cycles after the release
   * - clamp of toggle_after opened with the output clamps (finding 27)
     - pass
     - fails, writes 4, 6 and 8 cycles after the release

Mutants
-------

Sign-off's mutants check draws 30 mutants over the whole design and 20 more
in control logic from each expression's own text and a seed. Each is run
through the twelve runs until one fails. It took 331 s at four cores, and
402 s on the final testbench, with the same verdicts::

    signoff run signoff/bing_olivine.toml --only mutants -j 4 --out DIR
    PASS  mutants      2 of 2 items passed, 402 s

It caught 29 of 30 and 18 of 20. Two mutants of the draw lie in the new
logic, and both were caught: the enable of u_aon/u_clamp_toggle inverted
(by test shadow) and mon_toggle stuck at 0 in the multiplexer of
toggle_after (by test power). The survivors lie elsewhere (bus_active never
reset in bo_win, and the reset term of a macro read gate in bo_sram_2p).

A second draw with --seed 2 caught 25 of 30, under the bar of 85%, and 18 of
20, in 356 s. Its survivor in the new logic is the enable of u_clamp_toggle
stuck at 1. That clamp differs from an open one only while seq_rst_n is low
with the datapath out of reset, which happens only in test_mode with the
wake sequencer in Off. There a closed clamp makes every MON_CTRL write after
the first leave the period running. The specification says that test_mode
does not open this clamp and gives no restart rule for test_mode, so the
testbench does not check it. Its other four survivors lie outside the
change.

Sixteen copies of the 1.4 RTL, the two above among them, each with one
change in toggle_after, the MON_CTRL write, ID_VALUE or u_clamp_toggle,
were run through tests regs, shadow and power. Thirteen failed. The three
that passed are the toggle clamp held open, the shadow gate's enable
without its reset term, and mon_toggle reset to 1. Each of them changes
mon_toggle only while the datapath is in reset or the domain is off, where
symbol 0 starts a period anyway, so outside test_mode no port shows them.

Run time
--------

The new cases add about 56,000 eq_clk cycles to test shadow (52,300 to
108,720) and 72,000 to test power (36,393 to 108,531). The bench group ran
three times on a shared machine, the last two after edits that changed only
comments and the place of a declaration, and its processor times varied
with the load. The twelve runs took 15.0, 17.8 and 21.1 s together
(rtl_simulation_s). The slowest run is still test saturate, at 2.7 to
4.0 s. Test shadow took 1.5 to 2.2 s and test power 1.4 to 2.6 s. Every run
stays within the 8 s that design.json gives the bench, and the total within
sign-off's aim of 40 s.

Not checked
-----------

The new bench was not run on the synthesized or the final netlist of 1.4.
The power-up case relies on the exact cycle of the release, which the
netlists must keep. An unknown value from the switched domain while it is
off, which is what u_clamp_toggle exists to stop, shows only in the
gate-level power-cycle simulation, not in an RTL run.
