# Clock plan

source [file join [file dirname [info script]] tree.tcl]

switch $::clock_step {
  clones {
    # Clone each gate of the datapath whose registers spread: one clone for
    # each compact cluster of up to eight registers within 200 um, the
    # clusters of one gate taken from groups of up to 64 within one clock
    # column
    tree::clone_gates u_eq/*u_cg_* 200 8 64
  }

  before_tree {
    # Drop the bands, because the tree builder keeps its cells out of every
    # region and would feed a band's registers from far outside it
    domains::drop_bands

    # Move the root clock gate under the eq_clk pin, in the always-on strip
    set block [ord::get_db_block]
    set gate  [$block findInst u_aon/u_clkgate/u_cell]
    set pin   [[$block findBTerm eq_clk] getBBox]
    set strip [lindex [[$block findRegion aon_strip] getBoundaries] 0]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    $gate setLocation [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [expr { [$strip yMax] - 2 * $row_height }]
    detailed_placement
    puts "tree: root clock gate at [tree::um [[$gate getBBox] xMin]] [tree::um [[$gate getBBox] yMin]] um"

    # Take the macros and the datapath's gates off the clock, and give each
    # gate that its registers and their wire load heavily a buffer for them
    tree::detach_macros
    tree::detach_gates u_eq/*u_cg_*
    tree::buffer_gates u_eq/*u_cg_* sg13g2_buf_4 $::env(GATE_BUFFER_LOAD)

    # Build trees below the always-on gates inside their region, because the
    # tree builder keeps its buffers out of it
    tree::always_on_gate_trees u_aon/*u_cg_* {sg13g2_buf_4 sg13g2_buf_8}

    # Build the trunk from the root gate to the five columns, on which the
    # tree builder then builds each column's free tree
    tree::build_trunk sg13g2_buf_16 2 $::env(CTS_ARGS)
  }

  after_tree {
    # Hang the datapath's gates on their columns' arms, the clones of one
    # gate on one buffer. The buffers beside the gates drive only the gates'
    # light clock pins, so a smaller cell serves there and draws less power
    # at every clock edge.
    tree::feed_gates u_eq/*u_cg_* sg13g2_buf_8 sg13g2_buf_16 200

    # Delay each column's free registers to the port latency of release 1.1,
    # by delay cells of about 0.1 ns
    tree::pad_columns eq_clk $::env(ROOT_LATENCY) sg13g2_buf_2 0.1

    # Clock each macro 0.5 ns ahead of the registers that it exchanges data
    # with, which eases its read path and the hold time into it
    tree::attach_macros 0.5 sg13g2_buf_8 250 8

    # Hang the late clusters of gates a level higher, then delay the gated
    # branches to their column's free registers, shared delay first. The
    # shared delay cells drive a buffer of the feed; each other delay cell
    # drives one light clock pin, where buf_1 is as fast as buf_2 and draws
    # about half its internal power.
    estimate_parasitics -placement
    tree::raise_feed u_eq/*u_cg_* eq_clk $::env(GATE_TOLERANCE) $::env(GATE_BIAS)
    tree::pad_feed u_eq/*u_cg_* eq_clk sg13g2_buf_2 0.12 $::env(GATE_BIAS) $::env(GATE_TOLERANCE)
    tree::balance_gates u_eq/*u_cg_* eq_clk sg13g2_buf_1 0.13 $::env(GATE_TOLERANCE) $::env(GATE_BIAS) 16

    # Balance cfg_clk to the eq_clk registers with the offset of release 1.1,
    # because every path between the two clocks is timed as synchronous
    tree::balance cfg_clk eq_clk sg13g2_buf_4 $::env(CFG_CLOCK_OFFSET)

    # Hang the always-on gates on the cfg_clk port's chain ahead of their
    # registers' column, then delay them to it
    tree::raise_gates u_aon/*u_cg_* cfg_clk $::env(GATE_TOLERANCE)
    tree::balance_gates u_aon/*u_cg_* cfg_clk sg13g2_buf_2 0.13 $::env(GATE_TOLERANCE) 0.0 16
  }

  default {
    utl::error FLW 960 "The clock plan has no step '$::clock_step'."
  }
}
