Bing-Olivine specification
==========================

Bing-Olivine is the receive equalizer of a four-pair bonded Ethernet line
chip. The link runs PAM-16 at 4.25 MBd on each pair and carries 50 Mb/s
Ethernet over 1 km of cable. For every symbol the block takes one 12-bit ADC
sample per pair from the AFE and one 4-bit transmit symbol per pair from the
PCS. It returns four 10-bit equalized samples and four 4-bit PAM-16
decisions with a valid strobe.

The block is one flat level, ``bing_olivine``, in IHP SG13G2. eq_clk runs at
136 MHz, 32 times the symbol rate, so every symbol has a window of exactly 32
cycles. The datapath sits on the switched supply VDD_EQ. The register port,
the wake sequencer, the clamps and the root clock gate sit on the always-on
supply VDD.

Ports, registers and the outcome of colliding requests are specified in the
Bing-Olivine interface. This document gives the function, the formats, the
timing of a symbol, the sequences, the floorplan and the budgets that
verification and layout work to.

Release 1.4 is a metal-only change of release 1.3 that changes two things
you can see at the registers. Every MON_CTRL write restarts the error
monitor (section Error monitor), and the ID register reads a value of its
own, so that firmware can tell 1.4 from releases 1.1 to 1.3 (the
Bing-Olivine interface, section Registers). Nothing else at the ports or
registers changes, and the equalizer works as in release 1.3.

Equalizer
---------

Each receive pair r (0 to 3) is equalized as::

    y_r[n] = FFE_r[n] + CANC_r[n] + DFE1_r[n] + TAIL_r[n]

and y_r is sliced to the nearest PAM-16 level. Every coefficient adapts by
sign-error LMS with a right-shift step and dithered rounding.

.. list-table:: Filters
   :header-rows: 1

   * - Filter
     - Taps
     - Storage
     - Hardware
   * - FFE, T-spaced
     - 8 per pair on the pair's own ADC samples
     - flip-flops
     - one time-shared multiplier per pair
   * - Echo and NEXT canceller
     - 32 per (receive pair, transmit stream), 512 in all
     - 8 macros
     - 16 canceller lanes
   * - DFE first post-cursor
     - 4 x 4 matrix on the previous decisions of all pairs
     - flip-flops
     - in the combiner of each pair
   * - DFE tail
     - taps 2 to 17 for every (receive pair, decision pair), 256 in all
     - 4 macros
     - 8 DFE lanes
   * - Transmit history
     - 64 symbols per transmit stream
     - 2 macros
     - written once per symbol
   * - Decision history
     - 19 symbols per pair
     - flip-flops
     - broadcast to the DFE lanes

Number formats
~~~~~~~~~~~~~~

All arithmetic is two's complement. Levels are the odd integers -15 to +15,
and a symbol with code c (0 to 15) has the level 2c - 15. The internal sum
y is counted in units of 2^-12 of a level step, so the level +1 is 4096.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - ADC sample x_r
     - 12 bits signed
     - adc_sample[12r+11:12r]
   * - FFE coefficient f_r[k]
     - 16 bits signed
     - 4096 maps ADC full scale to level 16
   * - Canceller, first post-cursor and tail coefficients
     - 16 bits signed
     - one LSB times a level adds one LSB (2^-12) to y
   * - y_r
     - exact, at least 29 bits signed
     - 2^-12 of a level step
   * - pcs_rx_sample
     - 10 bits signed
     - 2^-5 of a level step

Filters
~~~~~~~

Symbols are numbered n = 0, 1, 2 and so on from the first accepted adc_valid
after a datapath reset. A sample, transmit symbol or decision with a negative
index counts as zero (level 0).

The terms of y are::

    FFE_r[n]  = floor( sum_k f_r[k] * x_r[n-k] / 2^7 )            k = 0..7
    CANC_r[n] = sum_t sum_k c_rt[k] * L(s_t[n-k])                  t = 0..3, k = 0..31
    DFE1_r[n] = sum_p b_rp * v_p[n-1]                               p = 0..3
    TAIL_r[n] = sum_p sum_k w_rp[k] * v_p[n-k]                      p = 0..3, k = 2..17

s_t[n] is the transmit code of stream t for symbol n, L(c) = 2c - 15, and
v_p[n] is the feedback level of pair p (see Training targets). Every product
and sum is exact. The division by 2^7 in the FFE rounds toward minus
infinity.

Slicer and outputs
~~~~~~~~~~~~~~~~~~

The PAM-16 code is::

    code_r[n] = clamp( floor(y_r[n] / 8192) + 8, 0, 15 )

The outputs of symbol n are:

- pcs_rx_decision[4r+3:4r] = code_r[n];
- pcs_rx_sample[10r+9:10r] = clamp( floor(y_r[n] / 2^7), -512, 511 ).

Training targets
~~~~~~~~~~~~~~~~

Sign-error LMS needs a target level T_r[n] for the error. CTRL.TARGET selects
it, so that you can train the filters from their reset state in three phases:

.. list-table::
   :header-rows: 1

   * - TARGET
     - Phase
     - T_r[n]
   * - 0
     - far end silent: the canceller learns the echo and NEXT
     - 0
   * - 1
     - two-level training signal from the far end
     - +15 if y_r[n] >= 0, else -15
   * - 2, 3
     - PAM-16 data
     - 2 code_r[n] - 15

The error is e_r[n] = y_r[n] - 4096 T_r[n], and only its sign
sgn(e) (+1, 0 or -1) is used. The feedback level that the first post-cursor
matrix and the tail see is v_r[n] = T_r[n]. The decision output always
carries the PAM-16 code, whatever the target.

At reset the FFE holds f_r[0] = 4096 and f_r[1..7] = 0, a gain of one level
step per 128 ADC codes on the main tap, and every first post-cursor
coefficient b_rp is 0. Training therefore starts from an
equalizer that passes the received signal, and the silent phase gives the
canceller a clean error.

Adaptation
~~~~~~~~~~

Each update uses the error of two symbols earlier and the data that was
multiplied in that symbol. In window n (n >= 2), with g = sgn(e_r[n-2]):

.. list-table::
   :header-rows: 1

   * - Coefficient
     - u (the data of window n-2)
     - Step s
     - Dither d
   * - f_r[k]
     - x_r[n-2-k]
     - STEP.FFE
     - D(n, k)
   * - c_rt[k]
     - L(s_t[n-2-k]), or 0 for a negative index
     - STEP.CANC
     - D(n, a), a its window address
   * - b_rp
     - v_p[n-3]
     - STEP.DFE
     - D(n, 8 + p)
   * - w_rp[k]
     - v_p[n-2-k]
     - STEP.DFE
     - D(n, a), a its window address

and the coefficient becomes::

    coef = clamp( coef - ((g * u + (d mod 2^s)) >>> s), -32768, 32767 )

where >>> is an arithmetic right shift. The dither makes the mean update
exact: adding a value spread evenly over 0 to 2^s - 1 before the shift turns
the truncation into an unbiased rounding, so a tap does not drift by half an
LSB per symbol. With g = 0 the update is zero.

D(n, j) is the state of a 16-bit linear feedback shift register in cycle j of
window n. It holds 0xACE1 in cycle 0 of window 0 after a datapath reset and
advances once in every window cycle (32 times per window, never between
windows)::

    next = { state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3] }

which has the full period of 65,535.

Updates are off, and every coefficient keeps its value, in windows 0 and 1
after a datapath reset, while CTRL.FREEZE is set, and for a filter whose
CTRL.ADAPT bit is clear (ADAPT_DFE covers the first post-cursor matrix and
the tail).

Error monitor
~~~~~~~~~~~~~

Release 1.1 adds a mean squared error monitor for each pair, so that
firmware can see how far training has converged and, in data mode, the
margin of each pair. You step CTRL.TARGET from phase 0 to 1 to 2 once the
monitor has settled, and report the margin from its last result.

For pair r and symbol n the monitor takes the error of the adaptation,
e_r[n] = y_r[n] - 4096 T_r[n], with the target T_r[n] of that symbol, and
forms::

    q_r[n] = clamp( floor(e_r[n] / 2^7), -255, 255 )

in units of 2^-5 of a level step, the scale of pcs_rx_sample. It sums the
squares over a measurement period of P symbols::

    P   = 2^(8 + LENGTH)                 LENGTH = MON_CTRL.LENGTH, 0 to 7
    S_r = sum q_r[n]^2                   over the symbols of the period
    MSE_r = floor( S_r / P )

P runs from 256 to 32,768 symbols (60 us to 7.7 ms). The sum is held in 31
bits, which is exact because 65,025 x 32,768 < 2^31. MSE_r is an unsigned
16-bit number in units of 2^-10 of a level step squared, so an error that
stays at the clamp gives 65,025 (0xFE01). A PAM-16 link at 30 dB SNR reads
about 87, at 40 dB about 9.

Periods run back to back. The first one starts with symbol 0 after a
datapath reset, and each later one with the symbol after the last one
ended. A period that starts with symbol m ends with symbol m + P - 1, P
being taken from the LENGTH of symbol m. When it ends, MSE_r of all four
pairs is loaded and the period count, an unsigned 16-bit number that wraps
from 65,535 to 0, goes up by one, in the same clock cycle. For the period
that ends with symbol m, COEF_DATA shows the new count from the 46th eq_clk
cycle after the edge that accepts adc_valid of symbol m, and the new MSE_r
from the 47th. Before that it shows the previous values.

MON_CTRL is shadowed like CTRL (see Datapath control). Every write to
MON_CTRL restarts the measurement from the first symbol that it applies to,
m, even a write that keeps the value of LENGTH, and however many writes come
before m. A write updated before the edge that samples adc_valid of symbol m
applies from m, and one updated at that edge or later applies from m + 1,
as in release 1.3. The sums of the unfinished period are dropped and a new
period starts with symbol m and the LENGTH of symbol m. The result and the
count keep their values until the new period ends. A period that ended with
symbol m - 1 has already given its result.

A write updated at the edge that samples adc_valid of symbol m, while an
earlier write still waits to apply from m, gives two restarts. The earlier
write restarts the period from m and the later one from m + 1, so the
period that starts with m is dropped after one symbol without a result.

A datapath reset clears the sums, the four results and the count, and
periods start again from symbol 0. Symbols 0 and 1, whose updates are off,
count like any other symbol. The monitor runs whatever the values of
CTRL.ADAPT and CTRL.FREEZE.

A write while VDD_EQ is off or the datapath is in reset is kept by the
register file, and the first period starts with symbol 0, as after any
datapath reset. From the release of the datapath reset on, a write restarts
the period as it does in On, also before pwr_on_ack.

The register file tells the datapath of a write through a toggle,
mon_toggle, which the window sequencer shadows as toggle_shadow. The period
restarts with a symbol whose shadow differs from that of the symbol before.
In release 1.3 every write flipped the toggle, so an even number of writes
before one symbol that left LENGTH as it was did not restart the period.
In release 1.4 a write sets the toggle to the inverse of the value that
toggle_shadow holds after the same cfg_clk edge. No register holds that
value, because the shadow is clocked through its gate. The window sequencer
forms it with one multiplexer, as mon_toggle where the shadow gate opens at
that edge and as toggle_shadow elsewhere, and sends it to the register file
as toggle_after, through a clamp of its own (see Power domains). This adds
the three paths of the table, and each is timed as a synchronous path.

.. list-table:: Paths of the MON_CTRL restart
   :header-rows: 1

   * - From
     - To
     - Budget
     - Length
   * - adc_valid, through the shadow gate's enable
     - mon_toggle
     - 4.23 ns (7.352 - 2.9 - 0.22) plus the cfg_clk latency at mon_toggle, less the mean eq_clk latency from which the input budget counts
     - about 2.7 mm
   * - toggle_shadow
     - mon_toggle
     - one eq_clk period
     -
   * - mon_toggle, through the window sequencer
     - mon_toggle
     - one cfg_clk period
     - about 5.4 mm

Lanes and memories
------------------

A lane is one multiply-accumulate per cycle. In each cycle it reads one
coefficient and one symbol, adds coefficient times level into its sum, and
later writes the updated coefficient back to the same address through the
macro's other port. Two lanes share one RM_IHPSG13_2P_256x32_c2_bm_bist macro,
one half-word each (lane m even in bits 15:0), so each macro is read on port
A and written on port B in every window cycle, at the window address j (0 to
31). Only 32 of the 256 words are used, because port bandwidth and not depth
sets the shape.

With G = 4 lanes per pair, canceller lane (r, m) covers the taps
k = 4i + m (i = 0 to 7) of all four transmit streams of pair r. In window
cycle j = 8t + i it handles stream t. Canceller macro C(r, h) holds lanes
(r, 2h) and (r, 2h + 1). DFE lane (r, m), m = 0 or 1, covers the tail taps
k = 2 + 2i + m of decision pair p in cycle j = 8p + i, and macro D(r) holds
both DFE lanes of pair r.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Instances
     - Contents
   * - C(r, h)
     - 8
     - canceller coefficients of lanes (r, 2h) and (r, 2h+1)
   * - D(r)
     - 4
     - tail coefficients of DFE lanes (r, 0) and (r, 1)
   * - H0, H1
     - 2
     - transmit history, identical words; H0 feeds band A and H1 band B

The transmit history word at address 64t + (s mod 64) holds the eight codes
s_t[s-7..s], code s_t[s-q] in bits 4(7-q)+3:4(7-q). In cycle j = 8t + i of
window n every canceller lane reads the word of symbol s = n - 4i, which holds
both the symbol of its product (n - k) and that of its update (n - 2 - k).
The word of symbol n itself (i = 0) is served from the flip-flops that build
it and is written to both history macros later in the window. Every other
word that a window reads was written at least four windows earlier, so no read
meets a write to the same word. A symbol with a negative index is replaced
by level 0 by a multiplexer, using the window count, so no word that was never
written after the reset reaches a sum.

The LANES parameter gives the number of canceller lanes. Only 16 (G = 4) is
built. The values 12 and 20 give an odd G, which needs a macro shared across
two pair columns and a redrawn outline, and are refused at elaboration.

Macro read data is registered in the row next to the macro's pins before any
logic, because the read access at the slow corner is 5.3 ns of the 7.35 ns
period. Port A_DLY and B_DLY are tied high as the macro's datasheet requires,
and the bit masks are all ones.

Timing of a symbol
------------------

The window of symbol n starts in the cycle after its adc_valid. Window cycle
j issues coefficient address j. If adc_valid of symbol n is sampled high at
clock edge E, then pcs_rx_valid, pcs_rx_sample and pcs_rx_decision of symbol
n change after edge E + 39, so that a register of the PCS samples them
together at edge E + 40. pcs_rx_valid is high for exactly that one cycle, and
the sample and decision hold until the next valid. The latency covers the
lane pipeline of five stages (hub address, column address, registered read,
product and update, accumulate), the two combine cycles, the slicer and the
output register.

- adc_valid pulses must be at least 32 cycles apart. A pulse less than 32
  cycles after the last accepted one is ignored. Longer and irregular gaps are
  allowed, and each window then ends on its own.
- pcs_tx_valid of symbol n comes in the same cycle as adc_valid of symbol n
  or up to 31 cycles before it, exactly once per symbol. Its codes are staged
  and become s_t[n] when adc_valid of symbol n is accepted. If no
  pcs_tx_valid has been accepted since the datapath reset, s_t[n] counts as
  level 0; if two arrive for one symbol, the later one is used, and a symbol
  without one of its own reuses the codes last staged.
- The lanes hand their sums to the combiner when their last product is in,
  not at a fixed window cycle, and the error that the updates use travels
  with the lane pipeline. This is what keeps the two-symbol update delay exact
  when windows run back to back.

Datapath control
~~~~~~~~~~~~~~~~

CTRL, STEP, COEF_SEL and MON_CTRL are shadowed in the switched domain. The values used
for window n, including the target of symbol n and every update made with the
coefficients read in window n, are those that the edge sampling adc_valid of
symbol n captures, that is the register values from before that edge. A
register write takes effect from the next whole window, never inside one.

Reset
~~~~~

A datapath reset clears the lane pipelines, the window count, the
histories, the combiners, the error monitor and the outputs, and loads the FFE and first
post-cursor coefficients with their reset values. The macros are not cleared.
In window 0 after every datapath reset, every coefficient read from a macro is
replaced by zero through a multiplexer and zero is written back, so the
contents of the macros before the reset never matter. The same holds after a
memory BIST run, which ends with a datapath reset.

The datapath is in reset while eq_rst_n is low, while the wake sequencer
holds it, and while a BIST run holds it. The reset asserts asynchronously
and is released through a two-stage synchronizer on eq_clk.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - What it clears
     - Minimum length
   * - eq_rst_n
     - the datapath alone; registers, the AXI port, the wake sequencer and a
       running BIST continue
     - 2 eq_clk cycles
   * - cfg_rst_n
     - the registers, the AXI slave and the wake sequencer, which goes to
       its off state and so also resets and powers down the datapath
     - 2 cfg_clk cycles

No port accepts a transfer while the logic behind it is in reset. adc_valid
and pcs_tx_valid are ignored while the datapath is in reset, during the two
cycles of its release and during a BIST run. The AXI slave holds its ready
signals low during cfg_rst_n and for the two cfg_clk cycles of its release.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - eq_clk
     - 7.352 ns (136 MHz)
     - the switched domain, behind the root clock gate
   * - cfg_clk
     - 14.704 ns (68 MHz)
     - registers, AXI slave, wake sequencer

cfg_clk is synchronous to eq_clk, with its rising edges on every second
eq_clk rising edge, and every path between them is timed as a synchronous
path. The cfg_clk tree is balanced to the mean latency of the eq_clk
registers. Scan shift runs both clocks at 25 MHz.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Timed
   * - func
     - test_mode 0, scan_en 0
     - everything at 136 and 68 MHz
   * - eqoff
     - as func, clamps closed
     - the always-on logic, outputs held at zero
   * - bist
     - as func, BIST enable on
     - the BIST engine and the macros' BIST ports at 136 MHz
   * - shift
     - test_mode 1
     - every scan chain, scan_en and the functional paths at 25 MHz

Every flip-flop is a scan flip-flop. Chains 0 to 15 are in the switched
domain on eq_clk and chains 16 and 17 in the always-on domain on cfg_clk, so
no chain crosses a domain. test_mode holds pwr_switch_en high, opens the
output clamps and the root clock gate, and drives every internally
generated reset from its pin, so shifting through the wake sequencer and
the reset synchronizers changes neither the supply nor any reset. With
test_mode high, each reset acts from its pin without the two cycles of
release, and whether a MON_CTRL write restarts the monitor while the wake
sequencer is in neither Release nor On is free.

Clock gates and reset groups
----------------------------

Registers that load on an enable are clocked through an integrated clock
gate, sg13g2_slgcp_1 behind the wrapper bo_clock_gate. There is one gate for
each enable group of about 16 flip-flops or more in one unit, so that no
gate drives flip-flops of two columns. A gate sits in the domain and under
the clock of its flip-flops. Each instance is named u_cg_<group>, so that you
can find every gate in the netlist and the layout by the pattern ``*u_cg_*``. The flip-flops behind a
gate load in every cycle in which it is open and have no recirculating
multiplexer. Smaller groups keep their multiplexer, and synthesis inserts no
gate of its own.

The test pin SCE of every gate is driven by scan_en, so scan shift clocks
every flip-flop and capture uses the functional enable. Each enable comes
from a register or from a decode of at most three gate levels, because the
clock-gating check times it at 136 MHz. A gate in front of flip-flops with an
asynchronous reset also has that reset in its enable and stays open while the
reset is asserted. The reset does not need a clock in silicon, but a
simulation that starts in reset has no reset edge, and the flip-flops must
then take their reset values from a clock edge.

Idle stages
~~~~~~~~~~~

Only window cycles 0 to 7 carry an FFE tap. The window sequencer broadcasts
bus_tap, which is high in those cycles, beside bus_cycle, and the FFE's
column-end copies of the lane bus, its select, multiply and product stages and
its accumulator load only for the cycles that carry a tap. The accumulator
also loads in the cycle after the last product, which takes in the last
carry.

The combiner does the same with the registers that it reads in only part of
the window. Its column-end copies load at the ends of window cycles 7 to 15,
which covers the dither of cycles 8 to 11 and the parity, update enable, step
and target of cycles 16 to 19 and 31. The FFE loads its result at the end of
window cycle 12, and the combiner copies it at the end of cycle 13. The
first post-cursor select, product and sum stages load only while the row is
busy, and the monitor loads \|q\| and q^2 only in the cycle of the valid and
the next. Every one of these registers holds, in the cycles that read it, the
value that it held when it loaded in every cycle, so the function is unchanged
bit for bit.

Gates
~~~~~

The table counts the flip-flops of one instance. Pair units (u_ffe\ *r*,
u_comb\ *r*, u_mon\ *r*, u_ctla\ *r*, u_ctlb\ *r* and the coefficient macro
wrappers) exist once for each pair, in that pair's column. A reset in the
enable column means that the gate is also open while the unit's reset is
asserted.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Flip-flops
     - Registers
     - Enable
   * - u_eq/u_ffe\ *r*/u_cg_sample
     - 120
     - sample history
     - start_copy, reset
   * - u_eq/u_ffe\ *r*/u_cg_column
     - 28
     - column-end copies of the lane bus
     - bus_tap
   * - u_eq/u_ffe\ *r*/u_cg_select
     - 63
     - select stage
     - tap_cycle
   * - u_eq/u_ffe\ *r*/u_cg_multiply
     - 92
     - digit products, held tap and step term
     - select_valid
   * - u_eq/u_ffe\ *r*/u_cg_product
     - 28
     - product
     - multiply_valid
   * - u_eq/u_ffe\ *r*/u_cg_sum
     - 32
     - accumulator
     - product_valid or sum_last
   * - u_eq/u_ffe\ *r*/u_cg_result
     - 24
     - result
     - sum_done, reset
   * - u_eq/u_ffe\ *r*/g_tap[*k*].u_cg_tap, *k* = 0 to 7
     - 16 each
     - tap f_r[k]
     - multiply_valid and multiply_tap = k, reset
   * - u_eq/u_comb\ *r*/u_cg_column
     - 23
     - column-end copies of the lane bus
     - data_active and data_cycle from 7 to 15
   * - u_eq/u_comb\ *r*/u_cg_dither
     - 18
     - window dither
     - data_active and data_cycle from 8 to 11
   * - u_eq/u_comb\ *r*/u_cg_ffe
     - 24
     - copy of the FFE result
     - data_active and data_cycle = 13
   * - u_eq/u_comb\ *r*/u_cg_terms
     - 58
     - combine 1 words
     - band_a_valid and band_b_valid
   * - u_eq/u_comb\ *r*/u_cg_y
     - 44
     - y
     - y_terms_valid
   * - u_eq/u_comb\ *r*/u_cg_recent
     - 60
     - recent feedback levels
     - latest_valid, reset
   * - u_eq/u_comb\ *r*/u_cg_post_select
     - 21
     - first post-cursor select
     - post_busy
   * - u_eq/u_comb\ *r*/u_cg_post_product
     - 20
     - first post-cursor product
     - post_select_valid
   * - u_eq/u_comb\ *r*/u_cg_post_sum
     - 23
     - first post-cursor sum
     - post_select_first, post_product_valid or post_low_carry, reset
   * - u_eq/u_comb\ *r*/g_post[*p*].u_cg_post, *p* = 0 to 3
     - 16 each
     - coefficient b_rp
     - update_valid and update_index = p, reset
   * - u_eq/u_comb\ *r*/u_cg_slice
     - 23
     - sample, decision, level and error signs
     - y_valid, reset
   * - u_eq/u_mon\ *r*/u_cg_square
     - 24
     - \|q\| and q^2
     - valid or magnitude_valid
   * - u_eq/u_mon\ *r*/u_cg_sum
     - 32
     - sum of squares
     - square_valid or sum_carry, reset
   * - u_eq/u_mon\ *r*/u_cg_mse
     - 16
     - MSE result
     - result_load, reset
   * - u_eq/u_ctla\ *r*/u_cg_snoop, u_eq/u_ctlb\ *r*/u_cg_snoop
     - 16 each
     - readback snoop
     - snoop_hit, reset
   * - u_eq/u_ram_c\ *r*\ 0, c\ *r*\ 1, d\ *r*, h0, h1/u_cg_read
     - 32 each
     - macro read data
     - read_pending, BIST reset
   * - u_eq/u_dech/u_cg_latest
     - 20
     - newest decisions
     - decision_valid, reset
   * - u_eq/u_dech/g_slot[*q*].u_cg_slot, *q* = 0, 1
     - 20 each
     - decision slot of window parity q
     - latest_valid and latest_parity = q, reset
   * - u_eq/u_dech/u_cg_history
     - 360
     - decision history
     - start, reset
   * - u_eq/u_txh/u_cg_staged
     - 17
     - staged transmit codes
     - input_valid, reset
   * - u_eq/u_txh/u_band_a/u_cg_word, u_band_b/u_cg_word
     - 128 each
     - newest history words
     - start, reset
   * - u_eq/u_txh/u_band_a/u_cg_write, u_band_b/u_cg_write
     - 40 each
     - history write address and data
     - write_window, high in window cycles 1 to 4, reset
   * - u_eq/u_win/u_cg_shadow
     - 46
     - register shadows and symbol index
     - adc_valid and window_open, reset
   * - u_eq/u_win/u_cg_position
     - 17
     - position in the monitor period, first and last
     - start, reset
   * - u_eq/u_win/u_cg_count
     - 16
     - period count
     - result_load of u_mon1, reset
   * - u_eq/u_win/u_cg_lfsr
     - 16
     - dither LFSR
     - active, reset
   * - u_aon/u_axi/u_cg_rdata
     - 32
     - AXI read data
     - read_handshake, reset
   * - u_aon/u_regs/u_cg_settle
     - 16
     - PWR_SETTLE
     - write to PWR_SETTLE, reset
   * - u_aon/u_regs/u_cg_timeout
     - 16
     - PWR_TIMEOUT
     - write to PWR_TIMEOUT, reset

This gives 166 gates in the switched domain and the always-on domain
together, beside the root clock gate u_aon/u_clkgate. Four enables come
from registers in another band or column: bus_tap from the hub,
latest_valid from the decision history, band_a_valid from the lane
control of band A and result_load from the monitor of pair 1 into the hub.
Each of them passes at most one gate on its way to the clock gate.

The shadow gate of the window sequencer must open in the cycle that accepts
adc_valid, which is an input port. Its enable is therefore adc_valid and
window_open, a register that is high whenever the window counter can accept
a symbol (the counter is idle or in cycle 31), so that the port passes one
gate before the reset term. The enable of u_aon/u_axi/u_cg_rdata comes from
the AXI state register and s_axi_arvalid. The enables of u_aon/u_regs/u_cg_settle
and u_cg_timeout decode the s_axi_awready register, both write valids and
the ten bits of the write address, which takes four gate levels. They are
the only enables deeper than three levels, and all three are timed at
68 MHz.

The coefficient readback (u_rdbk) keeps its multiplexers, as do the smaller
groups of the window sequencer and the register file.

Reset groups
~~~~~~~~~~~~

A pipeline register whose value is never read before a valid that the reset
clears has marked it has no reset. Its reset pin is tied inactive, which
takes it off the reset tree. Every other register keeps its reset, in
particular every register whose value reaches an output, a macro write, an
always-on register, a decision, a history or a coefficient without such a
valid in between. The table lists every group without a reset and its
qualifying valid. In all, 475 flip-flops of each pair and 1,900 of the block
are off the datapath reset tree.

.. list-table:: Registers without a reset, for each pair
   :header-rows: 1

   * - Unit
     - Registers
     - Flip-flops
     - Qualifying valid
   * - u_ffe\ *r*
     - column-end copies (data_tap, data_parity, data_update, data_step,
       data_dither, error_copy)
     - 28
     - tap_cycle
   * - u_ffe\ *r*
     - select stage (select_tap, select_coefficient, select_sample,
       select_error, select_step, select_dither)
     - 63
     - select_valid
   * - u_ffe\ *r*
     - multiply stage (product_part, multiply_tap, held, delta)
     - 92
     - multiply_valid
   * - u_ffe\ *r*
     - product
     - 28
     - product_valid
   * - u_ffe\ *r*
     - accumulator (sum_low, low_carry, sum_high)
     - 32
     - product_first, which loads it, then product_valid and sum_done
   * - u_comb\ *r*
     - column-end copies (data_parity, data_update, data_step, data_target,
       data_dither)
     - 23
     - data_active with data_cycle
   * - u_comb\ *r*
     - window_dither
     - 18
     - data_active with data_cycle, then update_valid
   * - u_comb\ *r*
     - ffe_copy
     - 24
     - band_a_valid and band_b_valid
   * - u_comb\ *r*
     - combine 1 words (y_word, y_carry)
     - 58
     - y_terms_valid
   * - u_comb\ *r*
     - y (y_low, y_low_carry, y_high_0, y_high_1)
     - 44
     - y_valid, and valid in the monitor
   * - u_comb\ *r*
     - post_coefficient, post_level
     - 21
     - post_select_valid
   * - u_comb\ *r*
     - post_product
     - 20
     - post_product_valid
   * - u_mon\ *r*
     - magnitude, square
     - 24
     - square_valid

The first post-cursor sum keeps its reset although the row clears it before
each sum, because the first combine after a reset reads it before any
decision has started the row.

Power domains
-------------

VDD_EQ is switched by a load switch on the board. VDD stays up. The always-on
domain holds the AXI4-Lite slave, the register file, the wake sequencer, the
clamps and the root clock gate of eq_clk. Everything else, the 14 macros
included, is on VDD_EQ. VSS is common.

Every signal that leaves the switched domain passes a clamp, scan outputs
included. The library has no isolation cells, so a clamp is a two-input gate
on VDD, instantiated through a wrapper and kept through synthesis as a
placed cell. Only a clamp's data input may connect to a net driven from
VDD_EQ, and every buffer in front of a clamp stays on VDD_EQ, so that no
always-on cell has an unpowered input during standby. Signals into the
switched domain need no clamp.

The output clamps (u_aon/u_clamp_rx, u_clamp_rdbk and u_clamp_scan) are AND
gates that hold the outputs, the readback and the scan outputs at zero.
They open with the wake sequencer's clamp_open, which is high in On, or with
test_mode.

Release 1.4 adds one clamp with its own enable. toggle_after, the value of
the MON_CTRL toggle's shadow after each edge, reaches the register file
through u_aon/u_clamp_toggle, an sg13g2_nand2_2 behind the wrapper
bo_clamp_n. The gate inverts, so a closed clamp holds its output at one and
the register file reads the shadow as 0. Its enable is the wake sequencer's
release of the datapath reset (seq_rst_n, high in Release and On). It is
therefore closed only while the domain is off or the shadow is held at its
reset value of 0, so a closed clamp never hides a shadow of 1. The output
clamps' enable would not do, because it opens only in On. Symbol 0 can be
sampled in Release and set the shadow to 1, and a MON_CTRL write before On
would then read 0 through the closed clamp and set the toggle to 1, which
the shadow already holds, so the write would be lost. test_mode does not
open this clamp. The power intent and the domain check describe it with its
own enable, and the eqoff mode holds it closed by case analysis like the
others.

Wake sequence
~~~~~~~~~~~~~

The wake sequencer runs on cfg_clk and is driven by pwr_on_req and pwr_good.
Its reset state is Off.

.. list-table::
   :header-rows: 1

   * - State
     - Outputs
     - Leaves when
   * - Off (0)
     - switch, clock and clamps off; datapath reset
     - pwr_on_req high and PWR_ERROR clear: to Ramp
   * - Ramp (1)
     - pwr_switch_en high
     - pwr_good high: to Settle; PWR_TIMEOUT cycles without it: PWR_ERROR, to Down
   * - Settle (2)
     - as Ramp
     - after PWR_SETTLE cycles: to Clock
   * - Clock (3)
     - eq_clk runs into the held reset
     - after 8 cycles: to Release
   * - Release (4)
     - datapath reset released
     - after 4 cycles: to On
   * - On (5)
     - clamps open, pwr_on_ack high
     - pwr_on_req low, or pwr_good low (which sets PWR_ERROR): to Down
   * - Down (6)
     - clamps closed, datapath reset, pwr_on_ack low
     - next cycle: to Stop
   * - Stop (7)
     - eq_clk stopped
     - next cycle: to Off, which drops pwr_switch_en

pwr_on_req low in Ramp to Release, and pwr_good low in Settle to Release,
also go to Down (the latter setting PWR_ERROR), and pwr_on_req low wins over
pwr_good high in Ramp. A low pwr_good in On closes the clamps at the next
cfg_clk edge. A power-up starts only while PWR_ERROR
is clear, so a failed supply waits for software to clear the flag. A write
to PWR_SETTLE or PWR_TIMEOUT applies at once, also to a count under way.

Memory BIST
-----------

Software starts the BIST by writing BIST_CTRL.START in the On state and polls
BIST_STATUS. A start in any other state, or while a run is busy, is ignored.
The engine lives in the switched domain, runs at eq_clk and drives all 14
macros in parallel through their BIST ports. It is reset only by the wake
sequencer, so eq_rst_n neither stops nor restarts a run.

The march follows the two-port test of the paper "Dual-Port Static RAM
Testing", section "Testing a Dual-Port": in each element port B writes with
ascending addresses while port A reads with descending addresses, so the two
ports cross at the midpoint at full speed and never meet on one word. With
P(a) = 0x55555555 for even addresses and 0xAAAAAAAA for odd ones, and i
counting the cycles of an element (B at address i, A at address 255 - i):

.. list-table::
   :header-rows: 1

   * - Element
     - Port B writes
     - Port A reads, expecting
   * - M0
     - ~P(i)
     - nothing
   * - M1
     - P(i)
     - ~P before the crossing, P after it
   * - M2
     - ~P(i)
     - P before the crossing, ~P after it
   * - M3
     - nothing
     - ~P

Each macro has its own comparator and sticky fail flag next to its read
register. The engine holds the datapath in reset for the whole run and keeps
every macro enable low for at least two cycles on each side of every change
of BIST_EN, as the macro's datasheet asks. pcs_rx_valid stays low. A run ends
with a datapath reset of at least 4 cycles, then reports done. The always-on
register file records the result, so that it survives a power-down: it sets
COMPLETE and copies the 14 fail flags. A power-down during a run sets ABORTED
instead, so a cut-short run never reads as a pass.

Internal partition
------------------

The top holds two instances, u_aon on VDD and u_eq on VDD_EQ, and synthesis
keeps both, so that domain membership can be found by query.

.. list-table:: Signals between the domains
   :header-rows: 1

   * - Signal
     - Direction
     - Use
   * - eq_clk_gated
     - u_aon to u_eq
     - eq_clk behind the root clock gate
   * - seq_rst_n
     - u_aon to u_eq
     - datapath and BIST reset from the wake sequencer
   * - ctrl, step, coef_sel, bist_run
     - u_aon to u_eq
     - register values, shadowed in u_eq
   * - mon_length, mon_toggle
     - u_aon to u_eq
     - MON_CTRL.LENGTH and the toggle that marks a MON_CTRL write, shadowed
       in u_eq
   * - toggle_after
     - u_eq to u_aon, through u_clamp_toggle (release 1.4)
     - the value of the toggle's shadow after each edge, inverted by the
       clamp
   * - pcs_rx_valid, pcs_rx_sample, pcs_rx_decision
     - u_eq to u_aon, clamped
     - outputs to the PCS
   * - coef_data, bist_done, bist_fail
     - u_eq to u_aon, clamped
     - register readback
   * - scan_out[15:0]
     - u_eq to u_aon, clamped
     - scan outputs of chains 0 to 15

Floorplan
---------

The outline is a 4:1 rectangle at 52% utilization, macros included, between
the AFE on the south edge and the PCS on the north edge. The die is
4384.8 x 1096.2 um and the core 4364.64 x 1073.52 um, as the section Size
derives from the synthesized area. The 14 macros take 1.348 mm2
(702.83 x 136.97 um each).

The block is cut into five columns of about 873 um, west to east: pair 0,
pair 1, hub, pair 2, pair 3. Each pair column runs from its ADC pins on the
south edge to its output pins on the north edge, so the data of one pair
flows north inside its own column.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Pair column
     - Hub column
   * - South band
     - ADC input register and FFE
     - adc_valid, window sequencer, BIST engine
   * - Row 1
     - macro D(r), pins north
     - decision history
   * - Band A
     - DFE lanes and canceller lanes (r, 0), (r, 1)
     - decision broadcast
   * - Row 2
     - macro C(r, 0), pins south
     - macro H0, pins south
   * - Row 3
     - macro C(r, 1), pins north
     - macro H1, pins north
   * - Band B
     - canceller lanes (r, 2), (r, 3), first post-cursor row, combiner,
       slicer and output register
     - transmit input register, history writer
   * - Always-on strip
     - clamps under the pair's output pins
     - eq_clk pin and root clock gate

Rows 2 and 3 stand back to back, 0.735 um apart. The kit's SRAM draws
NWell up to the edge opposite its pins and Metal2 to within 0.03 um of it,
so two macros edge to edge break the kit's NWell and Metal2 space rules;
both NWells are on VDD_EQ, and the kit asks 0.62 um between NWells of one
net.

Macros are placed in R0 or MX only, with the pin edge facing the lanes that
they serve, and with channels of about 170 um between the macros of two pair
columns and about 255 um on each side of the hub's. The macros block Metal1
to Metal4, so signals cross a macro row north-south only through these
channels, and the horizontal buses (the transmit history and the decision
broadcast) run along bands A and B and over the macros on Metal5.

The always-on strip runs along the whole north edge, about 40 um high, and
widens at the west end into the block of the register file and the wake
sequencer, next to the west-edge pins. It is an exclusive region. The
register block reaches the far columns through synchronous paths of one
eq_clk period.

The macros are clocked about 0.5 ns ahead of their lanes' registers, which
shortens the read path and eases the hold into the macros (up to 1.04 ns at
the slow corner on B_DIN). The remaining hold is fixed with delay cells,
which are counted in the cell budget.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 stripes and
TopMetal1 stripes, each domain with its own stripes. TopMetal2 belongs to the
chip. The block's supply pins are the chip's taps and nothing else: five
VDD_EQ and five VSS taps on TopMetal1 along the horizontal centreline, and
four VDD taps over the always-on strip.

The macros dominate the power. At the training workload and the typical
corner, the sign-off power check measured 105.9 mW in the 14 macros of
release 1.1 and 117.6 mW in its cells: 68.6 mW in the 9,343 scan flip-flops
(22.0 mW in those that loaded on an enable through a recirculating
multiplexer), 22.5 mW in the clock tree, 17.9 mW in the logic and 8.6 mW in
repair and hold buffers, 223.5 mW in all. Release 1.2 puts the enable groups
behind clock gates and holds the idle stages (section Clock gates and reset
groups), and must draw at most 200 mW at that workload. Its release layout
draws 105.6 mW in the macros and 87.1 mW in the cells (45.7 mW in the
flip-flops, 17.2 mW in the clock tree, 14.1 mW in the logic, 10.0 mW in
repair and hold buffers), 192.7 mW in all. The canceller and DFE lanes are
busy in every cycle and take 37.5 mW of it.
The static drop limit of 2% applies at 1.25 times the power of the training
workload. The sign-off check runs at the workload's own power, and static
drop scales with the current, so its limit is 1.6%. The grid is sized for
160 mW with margin, with at least 5% of Metal5 and 10% of TopMetal1 for each
net.

Size
----

The size is that of the frozen RTL (commit ceaa4e7), whose routed layout
(routed run 15) whole sign-off run 6 signed off. Synthesis gives 56,870
cells with the 14 macros, 8,960 registers and 2,230,117 um2, of which the
macros take 1,347,733 um2 and standard cells 882,384 um2. Every register is a
flip-flop with an asynchronous reset, and the layout swaps each one for its
scan twin. The planned size is therefore 56,870 cells in synthesis and about
70,600 standard cells with the 14 macros as placed.

Release 1.1 adds the error monitor. Synthesis of the patched RTL gives
59,656 cells (2,786 more) with 9,343 registers (383 more), within the
ceiling of 64,000. Each pair's monitor (bo_mon) holds 571 cells and 81
registers. The hub's period logic adds 213 cells and 47 registers to
bo_win, the readback choice 84 cells and 3 registers to bo_rdbk and 50 cells
and one register to each combiner, and the register file 18 cells and 5
registers. The three combiner valid registers that the layout of 1.0
removed as unread come back, because the monitors read them. The layout of
release 1.1, ECO run 1 on routed run 20, holds 74,454 placed cells.

Cells by unit
~~~~~~~~~~~~~

The table splits the synthesized netlist of commit ceaa4e7 by RTL instance.
It comes from the report that ``make synth-hierarchy`` writes
(build/synth/cells_by_instance.txt). That target links the synthesized
netlist again, without synthesizing it, and counts the cells, buffers,
registers and area of every instance with everything below it. Registers are
flip-flops, and the macros count as cells but not as registers. The report's
totals equal those of synthesis, and the rows add up to them exactly. Areas
are rounded to whole um2.

.. list-table:: Synthesized cells by unit, commit ceaa4e7
   :header-rows: 1

   * - Unit
     - RTL instances
     - Cells
     - Buffers
     - Registers
     - Area (um2)
   * - Canceller lanes (16) and DFE lanes (8)
     - u_eq/u_canc00 to u_canc33, u_eq/u_dfe00 to u_dfe31
     - 20,928
     - 696
     - 2,688
     - 305,174
   * - Lane control of bands A and B (8)
     - u_eq/u_ctla0 to u_ctla3, u_eq/u_ctlb0 to u_ctlb3
     - 1,928
     - 56
     - 596
     - 41,214
   * - Window sequencer and lane bus
     - u_eq/u_win
     - 337
     - 14
     - 140
     - 8,599
   * - FFEs (4)
     - u_eq/u_ffe0 to u_ffe3
     - 13,284
     - 740
     - 2,228
     - 210,370
   * - Combiners and slicers with the first post-cursor matrix (4)
     - u_eq/u_comb0 to u_comb3
     - 13,028
     - 568
     - 1,696
     - 186,809
   * - Decision history
     - u_eq/u_dech
     - 1,874
     - 190
     - 442
     - 34,142
   * - Transmit history
     - u_eq/u_txh with u_band_a and u_band_b
     - 1,635
     - 153
     - 436
     - 31,869
   * - Coefficient readback
     - u_eq/u_rdbk
     - 123
     - 10
     - 41
     - 2,764
   * - BIST engine
     - u_eq/u_bist
     - 182
     - 68
     - 26
     - 2,538
   * - Macro wrappers: read registers, BIST comparators and fail flags (14)
     - u_eq/u_ram_c00 to u_ram_h1, without the macros
     - 2,296
     - 182
     - 518
     - 42,478
   * - Macros (14)
     - u_eq/u_ram_c00/u_macro to u_ram_h1/u_macro
     - 14
     - 0
     - 0
     - 1,347,733
   * - Reset synchronizers (3)
     - u_eq/u_rst_dp, u_eq/u_rst_bist, u_aon/u_rst_cfg
     - 12
     - 0
     - 6
     - 370
   * - Register file and AXI4-Lite slave
     - u_aon/u_regs, u_aon/u_axi
     - 604
     - 96
     - 119
     - 9,930
   * - Wake sequencer
     - u_aon/u_seq
     - 198
     - 2
     - 24
     - 2,790
   * - Clamps
     - u_aon/u_clamp_rx, u_aon/u_clamp_rdbk, u_aon/u_clamp_scan
     - 120
     - 16
     - 0
     - 1,060
   * - Root clock gate
     - u_aon/u_clkgate
     - 1
     - 0
     - 0
     - 31
   * - Buffers and tie cells between units
     - the own cells of u_eq, u_aon and the top
     - 306
     - 277
     - 0
     - 2,246
   * - Total
     -
     - 56,870
     - 3,068
     - 8,960
     - 2,230,117

Two units of the requirements have no instance of their own. The first
post-cursor matrix is the post-cursor row inside each combiner: 202 of a
combiner's 424 registers belong to it (the 64 coefficient bits, the
time-shared product and its sum, the update and the 60 bits of recent
decisions), but its gates cannot be told apart from the combiner's. The
BIST comparators sit in the macro wrappers, beside the read registers. Each
wrapper holds 37 registers: the 32-bit read register and its strobe, and the
comparator's check, expected pair and sticky fail flag.

Against the plan of record
~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan of record had about 32,000 cells as placed, 0.55 mm2 of standard
cells and about 6,000 scan flip-flops. The first synthesis (commit 1ab2f62)
gave 53,761 cells with 7,744 registers. The timing fixes of the frozen RTL
split wide additions and the dithered update across register stages, which
brought the registers to 8,960 and the cells to 56,870, as the run records
"First synthesis and the lane count" and "Long paths fixed in the RTL" tell.
Nothing was added or removed to reach a size.

Most of the difference lies in the registers and the arithmetic around
them:

- The 24 lanes, the four FFEs and the four combiners hold 47,240 of the
  56,870 cells and 6,612 of the 8,960 registers.
- Each lane holds 112 registers: the coefficient held from the read (16
  bits), the word written back (16), the two halves of the product with
  their carries (44), the sum (26) and the update (10). The 24 lanes alone
  hold 2,688 registers.
- Registers that hold a value for timing or readback rather than compute it
  add about 1,400: the held coefficients and ADC samples (496), the macro
  read registers (448), local copies of control and readback keys near their
  readers (263), the snoop registers of the lane control (128) and the
  shadowed and staged control words of the window sequencer (63).
- A scan flip-flop with reset (sg13g2_sdfrbpq_1) takes 63.5 um2, against
  49.0 um2 for the plain flip-flop of synthesis. The 8,957 scan flip-flops
  of the routed layout take 0.570 mm2, more than the plan had for all
  standard cells.

The layout adds 13,750 standard cells to the 56,856 of synthesis. Placement
replaces the synthesis buffers and buffers again by place, mostly the reset
trees (2,977 buffers) and the slew, capacitance and fanout repair (8,020
buffers and inverters). The clock trees add 1,492 cells, hold repair 1,451
(685 of them delay cells) and the macros' tied pins 2,844 tie cells, one a
pin. The three valid registers of combiners 0, 2 and 3, which nothing reads,
are removed.

.. list-table:: Standard cells in synthesis and as placed
   :header-rows: 1

   * - Kind
     - Synthesis, commit ceaa4e7
     - Routed run 15
   * - Flip-flops
     - 8,960
     - 8,957 scan flip-flops
   * - Buffers
     - 3,068
     - 10,290
   * - Inverters
     - 5,858
     - 8,950
   * - Delay cells
     - 0
     - 685
   * - Tie cells
     - 101
     - 2,850
   * - Antenna diodes
     - 0
     - 17
   * - Other logic
     - 38,869
     - 38,857
   * - Total
     - 56,856
     - 70,606
   * - Area (um2)
     - 882,384
     - 1,135,889

Outline
~~~~~~~

The floorplan script derives the outline from the synthesized netlist. It
counts every flip-flop at the area of its scan twin, adds 8% to the
standard-cell area for the cells that placement adds (PLACE_CELL_GROWTH),
divides the sum with the macros by the 52% utilization target and solves for
a 4:1 die with 10 um core margins on the row and site grid.

.. list-table:: Outline of routed run 15
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells, scan flip-flops and 8% growth
     - 1,093,763 um2 (floorplan log)
   * - Macros
     - 1,347,733 um2
   * - Core at 52%
     - 4364.64 x 1073.52 um, 4.686 mm2
   * - Die
     - 4384.8 x 1096.2 um, 4.807 mm2, 4:1
   * - Utilization at the floorplan, by the script's count
     - 52.1%
   * - Utilization placed
     - 52.2% (2,443,472 um2)
   * - Utilization routed, without fill
     - 53.0% (2,483,622 um2, whole sign-off run 6)

Placement stays within the script's allowance. The clock trees and the hold
cells then add 40,150 um2, or 0.9 points of utilization, to the routed
layout.

The release layout, routed run 20, has the same outline. Its port buffers
sit at their pins and its ECO repairs hold to 0.16 ns, so it holds 70,425
placed cells (6 antenna diodes, 1,761 more hold cells from the ECO, fewer
repair buffers) and is 53.1% utilized routed (2,487,769 um2, release run).

The canceller lanes set the size, and each lane adds eight taps of span per
pair. Only 16 lanes give the 14 macros of the floorplan, so the lane count
stays at 16 and the outline grows instead.

Timing views
------------

The block is handed over with a timing model for each mode (func, eqoff,
bist and shift) at each corner (slow, typ and fast). Each model is written
by the layout tool's write_timing_model in a session that loads only its
own mode and corner, from the mode's written constraints without driving
cells, with propagated clocks and without the source latency of the
constraints, which the model adds itself. The integration notes, section
Views, tell you how to time a model at the next level.

Input slews in a model
~~~~~~~~~~~~~~~~~~~~~~

The setup and hold tables of an input are indexed by the transition at that
input and at its clock. The slew at the output of a gate is that of its
slower input edge, and the drivers of the chip are not known when the model
is written. The setup table of an input is therefore computed with every
other data input at its slew limit (its max_transition, 2.507 ns at every
corner), and the hold table with every other input sharp.

Where an input meets another input in a gate, its setup in the model is
pessimistic against flat timing in which the chip drives the other inputs
faster. In the layouts of release 1.2, s_axi_araddr[4] and s_axi_araddr[5]
meet in one NAND2, which drives a NOR2 with a fanout of eight. At the slow
corner the slow edge of the other address bit costs s_axi_araddr[5] 7.4 ps
of setup in the release layout and up to 9.7 ps in five trial layouts. The
cost depends on the cells that placement and repair put at and after the
shared gate, so it changes from layout to layout. It is on the safe side,
and the model check reports it for every model.

Model check
~~~~~~~~~~~

``make check-models`` times each model as the only cell of a wrapper in
OpenSTA. The wrapper has the port budgets of the mode, moved to the pins of
the block, because each budget counts from the clock at a register inside
the block. The check compares the setup and hold slack of every budgeted
port with the flat timing of the layout in the session that wrote the
model, taken under the conditions of the model.

.. list-table:: Flat figures of the model check
   :header-rows: 1

   * - Figure
     - Flat timing
   * - Setup at an input
     - that input sharp, every other data input at its slew limit
   * - Hold at an input
     - every input sharp
   * - Setup and hold at an output
     - every input sharp, 20 fF load, without the credit for the clock path
       that the output path shares with the reference register of its
       budget

A model passes when every figure lies within 10 ps of the flat figure. A
figure that only one side times is a miss.

The tolerance is set by what remains when both sides work under the same
conditions. The table gives the largest difference over the four modes of
the release layout of 1.2 and of five trial layouts of 1.2. The input
figures agree within 0.05 ps. The outputs that leave through the clamps
(pcs_rx_*, scan_out) read up to 6.1 ps lower in the model. The clamp
enable is the OR of the wake sequencer's clamp_open and test_mode, and the
late clock-to-output arcs of the model carry the slew of test_mode at that
gate, which flat timing holds constant. Timed flat with test_mode free,
pcs_rx_decision[11] of the release layout (func, slow corner) comes within
0.5 ps of its model. Reading the tables between their points at the 20 fF
load moves a figure by about 0.3 ps.

.. list-table:: Largest difference between model and flat timing, and the
   setup that the slew limits of other inputs cost (ps)
   :header-rows: 1

   * - Layout of 1.2
     - Inputs
     - Outputs, slow / typ / fast
     - Slew limits of other inputs, slow
   * - Release layout
     - 0.0
     - 5.3 / 1.0 / 0.8
     - 7.4
   * - Trial s1
     - 0.0
     - 5.1 / 1.5 / 1.2
     - 8.4
   * - Trial s2
     - 0.0
     - 5.1 / 1.0 / 0.7
     - 7.8
   * - Trial g2
     - 0.0
     - 6.1 / 1.9 / 1.3
     - 7.8
   * - Trial gtest
     - 0.0
     - 5.4 / 1.1 / 1.1
     - 9.7
   * - Trial t1
     - 0.0
     - 5.6 / 1.4 / 1.1
     - 7.5

The tolerance of 10 ps leaves 3.9 ps above the largest difference at the
slow corner. It is less than a ninth of the smallest port hold slack of
these models (94 ps, fast corner), so an arc error that the check lets
through cannot hide a hold miss at the next level.
