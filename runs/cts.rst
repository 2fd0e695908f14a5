Clock tree on the placed design
===============================

The clock-tree stage runs ORFS's tree builder with the project's settings
and two hooks. ``flow/cts_prepare.tcl`` takes the ten SRAMs' clock pins off
their nets before the tree is built, and ``flow/cts_finish.tcl`` hangs them
on the register tree afterwards, reads the functional constraints again with
the tree built, repairs setup and hold with a hold margin of 30 ps and
legalises. ``make report-clocks`` then reports each domain at the slow and
the fast corner, each in a session of its own. Run cts-1 is in the table of
runs. Timing here uses placement parasitics.

Tree by domain
--------------

``core_clk`` leaves drive at most eight sinks, and the trunks from the
north pad get a buffer every 200 um. The tree builder still gives clock
gates, clock-mux inputs and macros a tree of their own, and the 4,383
registers behind the 175 clock gates get their own subtrees below it. The
stock tree, with the SRAMs on that macro tree, clocked every bank 0.16 to
0.49 ns before its read registers::

    SRAM clock pin                        pin ns   readers offset ns
    u_xbar/bank4/memory/macro/A_CLK        1.860     2.344    -0.484
    u_xbar/bank5/memory/macro/A_CLK        1.859     2.346    -0.487

After the tree is built, each bank's ``A_CLK`` joins the nearest leaf net
that also clocks its read registers and has room under the fanout limit.
The output buffers' ``B_CLK`` pins join the leaf of the ``out_refclk``
registers that take their data. Their write ports read only falling-edge
registers, so ``A_CLK`` there takes the nearest leaf of the rising-edge
tree, which leaves half a period either way. Every bank's clock now lies
within 0.11 ns of its read registers (-0.082 to +0.108 ns at the slow
corner).

The four link clocks and ``ring_clk`` get small trees at their clock muxes,
which sit beside the receivers and the ring. ``out_refclk`` has two trees:
the register tree, and the tree of the eighteen DDR select pins, which the
builder treats as macro sinks of their own because they are not clock pins.
That second tree is the balanced branch that the DDR budget asks for, three
buffer levels from the clock mux, and the selects' arrivals spread by
0.087 ns at the slow corner against the 0.16 ns bound of the design
review's DDR finding.

Repair and the two-corner session
---------------------------------

The flow's session loads the slow and fast corners together, and there the
DDR outputs read 3.4 ns short, because the latency of the generated
``out_clk`` mixes both corners. In the first run, hold repair then let
ordinary paths fall to that slack::

    [INFO RSZ-0032] Inserted 3071 hold buffers.

and the slow corner alone showed ``core_clk`` at -3.2 ns (read with the
kit's Liberty, see below), with seven delay cells of 0.65 to 0.85 ns
on one path through correction unit 1.
The out_clk paths are now left out of repair by a false path that is
removed again straight after it. They are judged by the report at each
corner alone. Hold repair then inserted 1,411 delay cells, and the session's hold
slack (+0.030 ns) came within 16 ps of the fast corner alone::

    [INFO RSZ-0032] Inserted 1411 hold buffers.

Reading the functional constraints again over the clocks of the placed
design stopped repair on an assertion inside the timer
(``RequiredVisitor::visitFromToPath``, signal 6). The hook now deletes the
clocks first.

The report reads the platform's standard-cell Liberty, as the flow and
sign-off do. With the kit's newer copy it read the same database 0.28 ns
worse at the slow corner. The placed-design group report
(``flow/report_groups.tcl``) still reads the kit's copy.

Result of cts-1
---------------

Slow and fast corners, each alone, with placement parasitics. The stock
column (cts-0) is ORFS's own tree and repair on the place-6 database, whose
netlist is the same and whose placement differs only by the Metal3 derating.

.. list-table::
   :header-rows: 1

   * - figure
     - placed, ideal clocks
     - stock tree
     - cts-1
   * - core_clk setup WNS / TNS ns (slow)
     - +0.206 / 0
     - +0.099 / 0
     - +0.171 / 0
   * - hold WNS ns, all groups (fast)
     - -0.115
     - -0.031
     - +0.014
   * - core_clk insertion ns (slow)
     -
     - 2.12 to 3.39
     - 2.50 to 3.94
   * - core_clk skew ns (slow / fast)
     -
     - 1.28 / 0.94
     - 1.44 / 1.14
   * - link clock skew ns (slow)
     -
     - 0.30 to 0.39
     - 0.22 to 0.39
   * - out_refclk / ring_clk skew ns (slow)
     -
     - 0.26 / 0.04
     - 0.12 / 0.05
   * - bank clock against read registers ns (slow)
     -
     - -0.49 to -0.16
     - -0.08 to +0.11
   * - DDR select spread ns (slow / fast)
     - 1.2 (no tree)
     - 0.107 / 0.083
     - 0.087 / 0.064
   * - out_clk setup / hold slack ns (slow)
     - not judged
     - +0.012 / +0.181
     - -0.158 / +0.206
   * - clock nets over fanout 8
     -
     - 170 (up to 25)
     - 3 (up to 32)
   * - standard cells
     - 45,713
     - 49,260
     - 50,458

Of the 4,745 cells added, 2,533 are clock buffers (all but 47 of them
``sg13g2_buf_16``), 789 are the tree builder's dummy loads, 1,411 are hold
delay cells and 31 are setup buffers. The standard-cell area grew from
0.878 to 1.020 mm2. The stage took 1 min 51 s on 8 threads, and the report
35 s for both corners.

The report's bound was seen to fail on a copy with one DDR select moved to
the root of its branch::

    [ERROR FLW-0970] DDR select spread 0.758 ns exceeds 0.160 ns.

Open
----

- ``out_clk`` misses setup by 0.158 ns at the slow corner alone (the fall
  of ``out_clk`` against a rising beat). The two leaf buffers differ by
  only 0.03 ns on that path. The rest is the pads' rise against their fall
  (0.75 ns), the DDR muxes' rise against their fall (0.10 ns) and the 5%
  derate on the 2.4 ns that the beats and ``out_clk`` share from the
  ``out_refclk`` pad to the leaves (0.23 ns), which earns no credit. The stock run met it by +0.012 ns only
  because repair had upsized
  the output clock mux and some of the test muxes, which it may do to one
  output and not to another. The budget of the design review's DDR finding
  needs to be reworked before routing.
- ``core_clk`` skew is 1.44 ns at the slow corner. Eight registers in ten
  arrive between 2.66 and 3.07 ns, and the median one behind a clock gate
  0.11 ns after the median ungated one, but the tails reach 3.61 ns
  (ungated) and 3.94 ns (gated) against 2.50 ns. ``-balance_levels`` is obsolete in this
  OpenROAD (CTS-0132) and changed nothing. Timing holds at both corners,
  but the skew costs 1,411 delay cells.
- Three clock root nets drive more than eight buffers (the root of
  ``u_module0/u_cluster/copy_clk`` drives 32), which the electrical check
  of sign-off will flag.
- The tree is built from ``sg13g2_buf_16`` alone. A smaller leaf buffer
  would save area and clock power.
- Routing, extraction and sign-off timing were not run on this database.

Run cts-4: taps for gated subtrees, planned signal trees, shift repair
======================================================================

In cts-3 every clock gate and every clock mux's test input hung on a leaf
of the tree builder's macro tree, which arrives with the register leaves.
Everything below a gate then arrived one gate and one subtree later, 1.0 to
1.3 ns at the slow corner, and the tails of signoff-1 were gated nets whose
registers lay far apart (a ``sg13g2_buf_16`` on 1 pF at the end of module
unit 3's divider clock, 2.2 ns of slew routed). The builder has no option
for this here: ``-insertion_delay`` is not accepted by this OpenROAD
(STA-0562), and ``-macro_clustering_max_diameter 100`` with a cluster size
of 4 moved the skew from 1.16 to 1.09 ns only (experiment B on the cts-3
placement).

``flow/clock_taps.tcl`` now moves each gate's clock pin, and each clock
mux's test input, to a tap buffer of its own on an earlier net of the same
tree, chosen so that the subtree's median register lands on the ungated
registers' median. The tap sits at its source's driver, so its wire loads
the tap and not the trunk, and taps within 200 um that reach a pin in time
are shared up to four loads. One correction pass on the estimated tree moves
the pins that the delay model missed by more than 0.2 ns. With the tap
placed a third of the way to the pin the trunk nets slowed by up to 0.3 ns
and the ungated median moved with them, and a register-tree-free candidate
list left too few early nets (18 pins without a tap); both were dropped.

``flow/signal_trees.tcl`` removes placement's buffering of ``scan_en``,
``rst_n`` and every reset synchronizer's output and builds each as a
fanout-8 tree by recursive bisection, buffers at the group edge nearest the
driver and repeaters every 800 um::

    [INFO FLW-0984] scan_en_in: 8634 loads, 1234 buffers removed, 5 levels of 1339 buffers, worst delay 2.083 ns rising and 2.113 ns falling at the slow corner.
    [INFO FLW-0984] u_core/core_rst_n: 2551 loads, 418 buffers removed, 4 levels of 376 buffers, worst delay 1.700 ns rising and 1.717 ns falling at the slow corner.

The shift mode is repaired after the functional repair in a session of its
own (``flow/mode_repair.tcl``), and the functional mode is checked and
repaired again in a third. A first version switched constraints inside the
tree stage's session and read -18.2 ns in shift, because the functional
constraints' case analysis on ``scan_en`` and the disabled clock-mux arcs
stayed in force::

    [INFO FLW-0966] func after repair: setup WNS 0.028 ns TNS 0.0 ns, hold WNS 0.030 ns
    [INFO FLW-0966] shift before repair: setup WNS -0.375 ns TNS -9.9 ns, hold WNS -1.423 ns
    [INFO RSZ-0032] Inserted 169 hold buffers.
    [INFO FLW-0966] shift after repair: setup WNS -0.128 ns TNS -7.3 ns, hold WNS 0.030 ns
    [INFO FLW-0966] func before repair: setup WNS 0.017 ns TNS 0.0 ns, hold WNS 0.028 ns

The shift setup that remains is ``scan_en`` into the falling-edge registers
of the output buffer and the crossbar, 2.4 to 3 mm from the north pad. With
the tester's input at 20 ns and the falling edge at 20 ns, the tree has the
clock insertion less the pad, setup and uncertainty, about 1.7 ns.

Slow corner, placement parasitics, ``make report-clocks`` on the tree
stage's database:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-3
     - cts-4
   * - ``core_clk`` registers, arrival ns
     - 2.50 to 3.94
     - 2.65 to 3.69
   * - ``core_clk`` skew ns
     - 1.44
     - 1.04
   * - 1st to 99th percentile of arrivals ns
     - 2.57 to 3.41 (cts-3 settings on this placement)
     - 2.75 to 3.42
   * - link clock skew ns
     - 0.22 to 0.39
     - 0.13 to 0.31
   * - ``out_refclk`` / ``ring_clk`` skew ns
     - 0.14 / 0.06
     - 0.14 / 0.06
   * - clock-net drivers
     - 2,533 buffers
     - 2,627 ``sg13g2_buf_16`` (174 of them taps), 43 clock muxes, 18 DDR drivers
   * - hold delay cells (tree stage, functional)
     - 1,411
     - 1,406, and 169 more in shift
   * - shift mode after repair (flow's session)
     - not repaired
     - setup -0.128 ns, hold +0.030 ns

The tree stage with the three sessions took about 12 minutes on 8 threads.

Open: the skew is still twice the specification's 0.5 ns. Gated subtrees
land 0.2 to 0.5 ns after the ungated median, because the taps' delay model
(0.15 ns for the buffer and an Elmore figure for the wire) reads short, and
one correction pass does not close the gap. Every clock buffer is still
``sg13g2_buf_16``; no leaf was sized to its load. The test input of
``u_rx3``'s three FIFO slot gates found no earlier net and stays as built.

Run cts-6: a scan-enable tree of its own for the falling-edge registers
=======================================================================

In signoff-eco-2 the shift setup miss (-0.38 ns, 121 endpoints) ran from
``scan_en`` into the output buffer's falling-edge registers, and the path
carried a ``sg13g2_dlygate4sd3_1`` of 0.75 ns right after the pad, which
shift-mode hold repair had put ahead of the whole tree for the scan enables
of rising-edge registers::

    20.000   v scan_en (in)
    21.281   v pad_scan_en/u_cell/p2c (sg13g2_IOPadIn)
    22.035   v hold13832/X (sg13g2_dlygate4sd3_1)
    22.212   v scan_en_in_tree_5_0/X (sg13g2_buf_16)
    ...
    24.107   v u_core/u_outbuf/write_data_fall[20]$_DFF_NN0_/SCE
    23.725     data required time
    -0.382     slack (VIOLATED)

A falling-edge register takes its scan enable at half the shift period and
has hold to spare, so ``flow/signal_trees.tcl`` now gives the scan enables
of registers on a falling clock edge a second head buffer on the pad's net
and a tree of their own. Hold cells for the rest of the tree then go below
the other head. cts-6 is the tree stage of closure run 3 (a clean clone,
see the page on routing)::

    [INFO FLW-0984] scan_en_in: 8498 loads, 1234 buffers removed, 5 levels of 1338 buffers, worst delay below scan_en_in_tree_5_0 1.911 ns rising and 1.910 ns falling at the slow corner.
    [INFO FLW-0984] scan_en_in_fall: 136 loads, 0 buffers removed, 3 levels of 37 buffers, worst delay below scan_en_in_fall_tree_3_0 1.305 ns rising and 1.313 ns falling at the slow corner.
    [INFO FLW-0966] shift before repair: setup WNS -0.103 ns TNS -1.3 ns, hold WNS -1.423 ns
    [INFO RSZ-0032] Inserted 215 hold buffers.
    [INFO FLW-0966] shift after repair: setup WNS -0.061 ns TNS -1.3 ns, hold WNS 0.030 ns

.. list-table::
   :header-rows: 1

   * - shift mode, tree stage, slow corner, placement parasitics
     - cts-4
     - cts-6
   * - setup before shift repair
     - -0.375 ns, TNS -9.9 ns
     - -0.103 ns, TNS -1.3 ns
   * - setup after shift repair
     - -0.128 ns, TNS -7.3 ns
     - -0.061 ns, TNS -1.3 ns
   * - functional setup and hold ahead of the third session's repair
     - +0.017 / +0.028 ns
     - +0.017 / +0.026 ns

The routed result of this tree is in closure run 3.

Runs cts-t1 to cts-t6: a trunk for core_clk in the bands
=========================================================

The routed tree of closure run 3 (route-9) went round the bank column: the
tree builder puts upper-level buffers at the centroids of their sinks, which
fall in the channels and back gaps inside the column, and a net from a
buffer in one channel to sinks in another cannot cross a bank (the SRAMs
block Metal1 to Metal4, and Metal5 runs horizontally). Its global route
detoured 79 of 2,992 clock nets by 41.7 mm beyond their pins' half
perimeters. ``flow/clock_trunk.tcl`` now gives ``core_clk`` a trunk of its
own ahead of the tree builder:

- every sink of the pad's net goes to one of 22 regions: each of the four
  channels in a west and an east half, the west band in four slices and the
  east band in five, each of equal sink count, the north strip, and the
  south in three parts (west, middle, the output buffers' channel) plus the
  strip above the output buffers;
- each region gets an ``sg13g2_buf_16`` tap at its edge on the band side (a
  channel's tap at its mouth), and the tree builder builds each tap's net
  (``clock_tree_synthesis -clk_nets``), with every other clock net listed;
- the taps hang on two binary trees of depth four on upright spines 110 um
  into the west and east bands, each node halfway between its children;
  a root buffer under the pad feeds both spine heads through four repeaters
  each;
- once the tree is built, each region whose registers' median is earlier
  than the latest region's gets a chain of ``sg13g2_buf_4`` ahead of its tap
  (first at a guessed 0.07 ns a stage, then corrected with the measured
  stage delay, 0.13 ns), before the gated subtrees are tapped
  (``flow/clock_taps.tcl``) and once more after;
- each clock gate whose registers' median lies in another zone of the
  column, or over 150 um away, moves there before the tree (99 of 175);
- a tap for a gated subtree reaches at most 600 um, measured round the
  column, and never from the trunk's spines;
- a gated or domain clock net with sinks in two zones of the column or more
  is split into one net per zone, each with a buffer at the zone's mouth
  (four nets).

The tree stage ran on the place-10 database in a probe build, each trial
with the stage's three sessions on 8 threads (4 for cts-t6), about 12
minutes. The figures are the tree stage's own, placement parasitics, from
``make report-clocks``; the detours come from a global route of the stage's
database without repair (20 rounds, the route stage's layer adjustments and
clock layers), measured as guide length beyond the pins' half perimeter.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk arrival ns, slow
     - skew ns, slow / fast
     - hold cells
     - clock nets detoured, mm
   * - cts-6
     - stock builder, taps (closure run 3)
     - 2.644 to 3.687
     - 1.043 / 0.842
     - 1,796
     - 79, 41.7 (route-9)
   * - cts-t1
     - trunk and regions of equal height, no balancing
     - 1.875 to 3.345
     - 1.470 / 0.695
     - 1,283
     - 66, 31.0
   * - cts-t2
     - regions of equal sink count, south split, balancing once
     - 2.842 to 4.125
     - 1.283 / 0.699
     - 1,335
     - 67, 31.2
   * - cts-t3
     - gates moved, balancing again after the taps
     - not kept
     - not kept
     - not kept
     - not run
   * - cts-t4
     - chain removal fixed, taps kept off the spines (tester inputs from 5 ns, see below)
     - 2.831 to 3.790
     - 0.959 / 0.601
     - 721
     - 57, 23.5
   * - cts-t5
     - taps allowed on the spines, zone split
     - 2.727 to 3.857
     - 1.131 / 0.790
     - 1,045
     - 52, 21.2
   * - cts-t6
     - as cts-t5, spines 110 um into the bands (not 40)
     - 2.789 to 3.780
     - 0.992 / 0.653
     - 1,059
     - 50, 21.3

What each trial showed:

- cts-t1: the region medians spread from 2.20 ns (a slice of 24 sinks) to
  3.06 ns (the south middle with the output buffers' channel, 281 sinks),
  since the builder's subtree depth follows each region's size. A tap of a
  gated subtree was fed from the trunk's root 2 mm away.
- cts-t2: after balancing, the medians lay within 0.12 ns (2.88 to 3.00);
  the taps of the gated subtrees then loaded the trunk and the delay chains,
  and legalization moved the stacked chain buffers, which spread the
  medians to 2.95 to 3.48 ns. The first chain was sized at 0.07 ns a stage
  and gave 0.13, so the second round took 59 buffers out again.
- cts-t3: the second balancing took chain buffers out whose nets fed taps
  of gated subtrees, and those gates lost their clock: 3,667 registers were
  left untimed, so the trial was discarded. Chain removal now moves every
  load of the removed net up.
- cts-t4: region medians within 3.15 to 3.32 ns after the second
  balancing; the gated subtrees land from 2.83 to 3.79 ns and make the
  skew. Hold cells fell to 721, much of the drop from the shift mode's
  later tester inputs, since reverted (see below).
- cts-t5: taps on the spines reach earlier nets, but their load moves every
  region below them, and skew rose to 1.13 ns with 1,045 hold cells. The
  flow keeps taps off the spines.
- cts-t6: at 40 um from the column the east spine's net went round by
  670 um in the global route of cts-t4, since the channels' signals take
  the upright Metal4 along the column's edge; at 110 um it no longer
  appears among the detours.

The stage of closure run 4 (cts-7) takes the spines of cts-t6, the zone
split of cts-t5 and the tap rules of cts-t4. The remaining detours are
leaf nets of the tree builder's own subtrees whose buffers it places
between sinks on both sides of a bank or of an output buffer (the
``u_correct0`` slot gates, ``output_clock``).

From cts-t3 on, and in cts-7, the shift mode's tester inputs changed from
5 ns after the rising ``core_clk`` edge instead of 2 ns. The shift clock
reaches the registers up to 4.3 ns after the edge at the slow corner
(closure run 3), so the inputs that change at 2 ns need hold delay cells,
and on ``fe2_frame`` and ``fe2_data`` those cells cost the functional
window against ``fe2_clk`` (signoff-3: -0.642 ns). Shift hold before the
shift repair went from -1.66 ns (cts-t2) to between -0.02 and -0.50 ns
(cts-t3 to cts-t6), and much of the drop in hold cells from cts-t4 on comes
from it. The sign-off command's constraint check, run early on the placed
database, then failed the shift mode: the specification's limits fix the
tester window at 2 to 20 ns (``input_delay/shift: fe0_clk, fe0_data[0] ...
[5, 20] ns as written``, ``min at most 2``). The constraints are back at
2 ns (30029ac). Closure run 4 took that commit before its ECO stage, so
its tree and routing carry the hold cells of the 5 ns window, and the ECO
and the sign-off run time and repair the 2 ns window.

Run cts-7: the tree stage of closure run 4
------------------------------------------

Closure run 4 (a clone of 605f723, synthesis, floorplan and placement taken
byte-identical from closure run 3, ``make signoff-record`` on 12 threads)
built the tree with the settings above::

    [INFO FLW-0948] Clock trunk: 99 clock gates moved to their registers.
    [INFO FLW-0949] Clock trunk: 4 zone nets split off the other clock nets.
    [INFO FLW-0946] Clock regions, round 1: medians 2.250 to 3.284 ns against 3.284 ns, 229 delay buffers added at 0.070 ns a stage.
    [INFO FLW-0946] Clock regions, round 2: medians 3.284 to 4.185 ns against 3.284 ns, -104 delay buffers added at 0.128 ns a stage.
    [INFO FLW-0974] 179 subtree inputs moved to 181 clock taps.
    [INFO FLW-0946] Clock regions, round 1: medians 3.284 to 3.798 ns against 3.284 ns, -33 delay buffers added at 0.128 ns a stage.
    [INFO FLW-0946] Clock regions, round 2: medians 3.202 to 3.338 ns against 3.284 ns, 1 delay buffers added at 0.142 ns a stage.
    [INFO FLW-0966] shift before repair: setup WNS -0.025 ns TNS -0.0 ns, hold WNS -0.435 ns
    [INFO FLW-0966] shift after repair: setup WNS 0.035 ns TNS 0.0 ns, hold WNS 0.030 ns
    [INFO FLW-0966] func after repair: setup WNS 0.080 ns TNS 0.0 ns, hold WNS 0.030 ns

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics
     - cts-6
     - cts-7
   * - ``core_clk`` registers, arrival ns (slow)
     - 2.644 to 3.687
     - 3.060 to 3.865
   * - ``core_clk`` skew ns (slow / fast)
     - 1.043 / 0.842
     - 0.805 / 0.490
   * - SRAM clock pins, arrival ns (slow)
     - 2.856 to 3.593
     - 3.245 to 3.381
   * - hold delay cells
     - 1,796
     - 990
   * - ``fe<n>_clk`` setup WNS ns (slow)
     - +0.179 to +1.969
     - +2.155 to +2.374
   * - region medians after balancing ns (slow)
     - no regions
     - 3.202 to 3.338

The skew that is left comes from the gated subtrees, which the taps place
to within about 0.2 ns of the ungated median, with outliers up to 0.5 ns
late where no early net lies within 600 um. Insertion grew by 0.18 ns,
since every region is balanced to the latest one. The routed figures are in
the page on routing.

Run cts-t7: clock gates placed by routed length (dropped)
---------------------------------------------------------

In the global route of closure run 4 (route-10) the longest clock detours
left were the leaf nets of ``u_correct0``'s slot gates: each gate's
registers lie partly in the east band and partly below bank 7, the median
of their coordinates fell in the channel under bank 6, and the gate was
moved there. cts-t7 (the place-10 database, 3 threads) chose instead,
among that median and the places of up to 16 of the gate's registers, the
one with the least sum of routed lengths round the column, and moved a gate
only when that saved over 150 um a register on average (27 gates moved
against 99):

.. list-table::
   :header-rows: 1

   * - tree stage
     - cts-7
     - cts-t7
   * - ``core_clk`` skew ns (slow / fast)
     - 0.805 / 0.490
     - 0.923 / 0.541
   * - ``core_clk`` registers, arrival ns (slow)
     - 3.060 to 3.865
     - 2.948 to 3.870
   * - hold delay cells
     - 990
     - 1,002
   * - clock nets detoured in a global route, mm
     - 51, 22.0 (route-10)
     - 54, 24.0

The slot gates' leaf nets still went round the bank (their registers are
not all in one zone), and skew grew, so the flow keeps the rule of cts-7.

Run cts-t8: the tree stage as committed at 9811d5c
--------------------------------------------------

Sign-off of closure run 4 failed the fanout limit on four clock nets of the
balancing chains (``clock_trunk_delay_78`` with 14 loads, ``_193`` with 12,
``_201`` with 10 and ``_160`` with 9): the second balancing took chain
buffers out and moved their loads, taps of gated subtrees among them, onto
the net above. A chain buffer now stays where the net above would drive
more than eight loads (9811d5c). cts-t8 ran the stage as committed at
9811d5c, with that change and the shift window back at 2 ns (the place-10
database, 2 threads):

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics
     - cts-7
     - cts-t8
   * - clock nets over eight loads
     - 4 (14, 12, 10, 9)
     - 0
   * - ``core_clk`` registers, arrival ns (slow)
     - 3.060 to 3.865
     - 3.178 to 4.000
   * - ``core_clk`` skew ns (slow / fast)
     - 0.805 / 0.490
     - 0.822 / 0.497
   * - hold delay cells
     - 990 (shift window from 5 ns)
     - 1,120
   * - ``fe<n>_clk`` setup WNS ns (slow)
     - +2.155 to +2.374
     - +0.078 to +0.367

The shift hold repair at the 2 ns window (-2.44 ns before it) again puts
delay cells on the ``fe<n>`` inputs, which leaves their functional setup
+0.08 ns at the tree stage.

The capture delay of the front-end links, which ``flow/cts_finish.tcl``
adds since 7c0c2b1, came after cts-t8; cts-8 below is the first run with it.

Run cts-8: the tree stage of closure run 5
------------------------------------------

Closure run 5 is ``make signoff-record`` on 12 threads from an empty build
folder. Its first attempt stopped in the tree stage's timing repair::

    [ERROR EST-0104] inconsistent parasitics state

because the link delay cells were inserted after the last parasitic
estimate; c795a8e estimates again after them, and the run went on from the
tree stage (synthesis, floorplan and placement kept, their stamps
unchanged). cts-8 is cts-t8's tree with the capture delay: the region
balancing and the taps repeat cts-t8 line for line, and the two delay cells
ahead of each link's clock mux are the only change. ``flow/report_clocks.tcl``
on the database, each corner alone:

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics
     - cts-t8
     - cts-8
   * - ``fe0_clk`` / ``fe3_clk`` insertion ns (slow)
     - 1.837 / 2.511
     - 3.074 / 3.740
   * - ``fe<n>_clk`` setup WNS ns (slow)
     - +0.078 to +0.367
     - +0.376 to +1.705
   * - ``fe<n>_clk`` hold WNS ns (slow / fast)
     - +0.172 to +0.268 / +0.034 to +0.077
     - +0.172 to +0.268 / +0.034 to +0.077
   * - ``core_clk`` registers, arrival ns (slow)
     - 3.178 to 4.000
     - 3.178 to 4.000
   * - ``core_clk`` skew ns (slow / fast)
     - 0.822 / 0.497
     - 0.822 / 0.497
   * - hold delay cells
     - 1,120
     - 1,127
   * - instances
     -
     - 50,887

The log's mode summaries (FLW-0966)::

    shift before repair: setup WNS -0.025 ns TNS -0.0 ns, hold WNS -1.712 ns
    shift after repair: setup WNS 0.037 ns TNS 0.0 ns, hold WNS 0.030 ns
    func after repair: setup WNS 0.048 ns TNS 0.0 ns, hold WNS 0.030 ns

The delay cells add 1.23 ns at the slow corner, above the 3.5 ns first set
for the links' insertion (``fe3_clk`` 3.740 ns), so their bound is now that
of ``core_clk``, 4.0 ns. ``core_clk`` reaches 4.000 ns at the tree stage,
and closure run 4 added 0.13 ns in routing, so its insertion target is
likely to miss once routed; the region medians after the second balancing
spread from 3.211 to 3.575 ns.

Closure run 8: the tree stage (cts-10r to cts-13)
-------------------------------------------------

Closure run 8 starts from synthesis, since the functional constraints
changed in c95453e (the bound on the ``fe0_clk`` to ``ring_clk`` lockup
crossing). cts-10r is the tree of a866eb4 (cts-10's tree code) on that
build; it repeats cts-8 line for line. Two changes to the tree were then judged at this stage, on
placement parasitics, before any routing:

- Read side of the output buffer (``flow/clock_trunk.tcl``). Its ten
  falling-edge registers (``read_address_fall[0..8]``, ``read_enable_fall``)
  are the shift-mode port skew misses of every sign-off run since
  signoff-t6. cts-11 gave their inverters a branch of buf_16 repeaters from
  the output clock mux's output, round the upper SRAM into the channel; the
  tree builder took the branch's first buffer as a sink three levels below
  the mux, and the 1,672 um branch cost 0.165 ns a stage, so the registers
  came 0.7 ns later than on cts-10r. cts-12 gives them a copy of the output
  clock mux (``clock_read_mux/u_cell``, sg13g2_mux2_2) in the channel: its
  test input shares the input net of the trunk's tap for the output
  buffers, its functional input takes ``out_refclk`` from the pad over
  four repeaters (1,383 um), and its select is ``test_mode``.
- Long leaf nets (``flow/cts_finish.tcl``). A leaf net whose driver and
  loads span more than 350 um is cut into groups of at most 200 um, each
  driven by a copy of the leaf driver at its centre; where the loads lie
  within 200 um, the driver moves to their centre. On cts-11 and cts-12:
  77 leaf nets, 51 cut with 98 driver copies, 26 drivers moved.

Shift mode at the slow corner on placement parasitics (an own session on
each database, the shift constraints, falling-edge arrivals less the half
period). The port skew bound is 1.2 ns from the mean of the registers:

.. list-table::
   :header-rows: 1

   * - tree stage, shift mode, slow
     - cts-10r
     - cts-11
     - cts-12
   * - read-side falling-edge registers, ns
     - 4.905 to 5.004
     - 5.631 to 5.644
     - 3.979 to 3.991
   * - rising-edge registers: mean / max, ns
     - 3.579 / 4.875
     - 3.557 / 4.616
     - 3.568 / 4.639
   * - register clock pins over 0.22 ns of slew (slow; about 0.18 ns at
       typical)
     - 49, worst 0.676
     - 11, worst 0.420
     - 11, worst 0.420
   * - clock buffers
     - 2,751
     - 2,857
     - 2,857

``flow/report_clocks.tcl`` on cts-10r and cts-12, functional mode, each
corner alone:

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics
     - cts-10r
     - cts-12
   * - ``core_clk`` registers, ns (slow)
     - 3.178 to 4.000 (0.822)
     - 2.924 to 4.218 (1.294)
   * - percentiles 1 / 5 / 50 / 95 / 99, ns (slow)
     - 3.230 / 3.273 / 3.382 / 3.732 / 3.991
     - 2.951 / 3.233 / 3.381 / 3.809 / 3.867
   * - ``core_clk`` skew, ns (fast)
     - 0.497
     - 0.892
   * - ``out_refclk`` registers, ns (slow)
     - 1.869 to 2.005
     - 1.901 to 2.039
   * - DDR select spread, ns (slow, rise / fall)
     - 0.090 / 0.089
     - 0.090 / 0.089
   * - setup WNS ``core_clk`` / ``out_clk``, ns (slow)
     - +0.048 / +0.006
     - +0.002 / +0.003
   * - hold delay cells / instances
     - 1,127 / 50,887
     - 1,294 / 51,158

The copy of the mux takes the read-side registers 0.9 ns earlier, to 0.41 ns
above the mean, and leaves the output clock's other registers, its SRAM
clocks and the DDR selects where they were. The leaf cuts take the slow
clock pins from 49 to 11. The spread of ``core_clk`` widens at both ends:
early, 61 registers of module 3's window and operand clocks (2.92 to
2.95 ns), whose gates the subtree taps place on a changed delay estimate;
late, the field clocks of correction units 1 and 3 (3.9 to 4.2 ns). Between
the 1st and 99th percentile the spread is 0.92 ns against 0.76 ns. The
route stage's tap balance at global route, which moves whole taps, is the
step that sets the routed spread (route-12: 1.206 to 0.426 ns in five
rounds).

route-14 (the route stage on cts-12, d0119d4, 53 min on 12 threads): no
global-route overflow, setup +0.118 ns at global route after the stage's
repair, no detailed-route violation, antenna rounds with 338, 38, 4, 2 and
0 violations. Its balance at global route took the registers from 1.302 to
0.615 ns in five rounds (route-12: 1.206 to 0.426 ns)::

    Clock balance: core_clk registers 2.503 to 3.805 ns (1.302 ns) at global route.
    Clock balance, round 1: core_clk registers 2.792 to 3.652 ns (0.861 ns).
    Clock balance, round 2: core_clk registers 2.873 to 3.603 ns (0.730 ns).
    Clock balance, round 3: core_clk registers 2.927 to 3.602 ns (0.675 ns).
    Clock balance, round 5: core_clk registers 2.989 to 3.604 ns (0.615 ns).

On its global-route database (an own session, placement parasitics, each
register grouped under the first tap up its clock path) the latest taps
were the gated field clocks of correction unit 1 (medians 3.79 and
3.81 ns): the whole subtree of ``g_slot[2].fields_clk`` arrived 0.55 ns
later than on cts-10r (``ts[4]`` 3.279 to 3.825 ns), and the registers of
its cut leaf 0.2 to 0.4 ns later again, since the leaf drivers at the
groups' centres left the whole wire on the parent net.

eco-9, the post-route repair on route-14, was stopped in the first round's
reroute. In shift mode after that round's repair it read at the slow
corner::

    eco: shift repaired 1     shift slow setup   -1.014    -11.777  hold    0.076      0.000
    u_core/u_outbuf/read_address_fall[5]$_DFF_NN0_/RESET_B   22.73   23.75   -1.01 (VIOLATED)
    u_core/u_outbuf/read_address_fall[2]$_DFF_NN0_/SCE       21.37   21.75   -0.38 (VIOLATED)

The tester may change ``rst_n`` and ``scan_en`` up to 20 ns after the
rising edge, and the read side captures on the falling edge at 20 ns, so
these half-period paths need the registers' clock to come after the reset
and scan-enable trees reach them. On the stock output tree they had that
room and missed the port skew bound by 0.06 ns (eco-8); the copy of the
mux took 0.9 ns of it away. On route-14's database with placement
parasitics the scan-enable path read +0.164 ns (``scan_en`` pad and its
falling-edge tree 2.82 ns, clock 3.60 ns). The two bounds leave the read
side a window about as wide as the extraction's error, so the copy was
taken out (c02efc6) and the port skew item stays open with this as its
third attempt.

cts-t9 (a worktree copy of cts-12 on 4 threads) placed each long-leaf
driver halfway between the parent's driver and its group's centre. On its
database ``core_clk`` read, at the slow corner on placement parasitics,
1st to 99th percentile 3.177 to 3.743 ns (0.566 ns) and at most 3.844 ns,
against 2.951 to 3.867 ns on cts-12 and 3.230 to 3.991 ns on cts-10r.

cts-13 is the tree of c02efc6: the stock output tree for the read side and
the halfway drivers. ``FLW-0994`` still says the drivers of the 26 leaves
whose loads lie within 200 um move "to their centre"; they move halfway,
as the code and ``FLW-0993`` say. ``flow/report_clocks.tcl``, slow corner:

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics
     - cts-10r
     - cts-12
     - cts-13
   * - ``core_clk`` registers, ns (slow)
     - 3.178 to 4.000
     - 2.924 to 4.218
     - 2.881 to 3.844
   * - percentiles 1 / 99, ns (slow)
     - 3.230 / 3.991
     - 2.951 / 3.867
     - 3.183 / 3.742
   * - ``core_clk`` SRAMs, ns (slow)
     - 3.240 to 3.584
     - 3.275 to 3.389
     - 3.314 to 3.404
   * - setup WNS ``core_clk`` / ``out_clk``, ns (slow)
     - +0.048 / +0.006
     - +0.002 / +0.003
     - +0.042 / +0.006
   * - hold delay cells / instances
     - 1,127 / 50,887
     - 1,294 / 51,158
     - 969 / 50,825

The early end of cts-13 (2.881 ns) is a few registers; the route stage's
balance moves whole taps.

route-15 (the route stage on cts-13, c02efc6, 32 min on 12 threads): no
global-route overflow, setup +0.107 ns at global route after the stage's
repair, no detailed-route violation, antenna rounds with 320, 34, 5, 1 and
0 violations. Its balance at global route::

    Clock balance: core_clk registers 2.513 to 3.806 ns (1.293 ns) at global route.
    Clock balance, round 1: core_clk registers 2.801 to 3.494 ns (0.693 ns).
    Clock balance, round 2: core_clk registers 2.944 to 3.464 ns (0.521 ns).
    Clock balance, round 5: core_clk registers 2.966 to 3.464 ns (0.498 ns).

The latest arrival at global route, 3.464 ns, is the lowest of the closure
runs (route-12: 3.546 ns); the spread is 0.072 ns above route-12's. The
post-route repair and sign-off of this tree are in the page on routing
(eco-10, signoff-8).
