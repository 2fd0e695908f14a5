Routing the full chip
=====================

These runs took the placed chip through the clock tree, routing and the
GDS. Slack is at the slow corner and hold at the fast one, each corner in a
session of its own. The table of runs has one row for each.

The stretch of ``out_clk``
--------------------------

Place-8 carried the first form of the DDR fix, a ``sg13g2_dlygate4sd2_1``
that holds the high phase of ``out_clk`` a little longer. It did not reach
the placed design. The timing-driven global placement removes every buffer
cell before it starts, and the delay cell is a buffer to the resizer. The
tree builder then treated the nets between the test mux and the pad as a
clock tree of their own and put two ``sg13g2_buf_16`` on them::

    clkbuf_0_u_core/u_link_tx/clock_out/pad_q        sg13g2_buf_16
    clkbuf_1_0__f_u_core/u_link_tx/clock_out/pad_q   sg13g2_buf_16

That delayed both edges of ``out_clk`` by 0.27 ns against the data pads, so
cts-2 passed setup by 0.242 ns but hold by only 0.016 ns at the slow corner.
Place-9 uses a ``sg13g2_mux2_1`` with both data inputs on the output as the
delay, which no buffer removal touches, and the clock-tree stage disables the
arc from the test mux into the pad nets while the tree is built.

.. list-table::
   :header-rows: 1

   * - ``out_clk`` slack ns
     - cts-1 (no stretch)
     - cts-2
     - cts-3
   * - setup, slow
     - -0.158
     - +0.242
     - +0.015
   * - hold, slow
     - +0.206
     - +0.016
     - +0.204
   * - setup, fast
     -
     - +0.289
     - +0.191
   * - hold, fast
     -
     - +0.402
     - +0.513

The eighteen DDR selects spread by 0.090 ns at the slow corner in cts-3.

Clock nets over the fanout limit
--------------------------------

Three root nets of gated subtrees drove 16 to 32 buffers after the tree
builder. The clock-tree stage now splits such nets by location behind new
``sg13g2_buf_16`` cells, eight loads each::

    [INFO FLW-0965] clknet_0_u_core\/u_module0\/u_cluster\/copy_clk: 32 loads split over 4 buffers.

Clock skew
----------

``core_clk`` skew is 1.16 ns at the slow corner in cts-3 (2.52 to 3.68 ns)
and 0.85 ns at the fast one, against the target of 0.5 ns. Of the 6,832
rising-edge registers, the 4,383 behind clock gates arrive with a median of
2.87 ns and the others with 2.72 ns, and 381 registers arrive after 3.2 ns.
Those are behind eleven gates (the correction units' return and field gates,
the module units' processing and divide gates) and on 68 ungated leaves. The
tree builder's own balancing added no delay cell::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 0 delay buffers

The skew costs 1,247 hold delay cells. Some of them sit on setup paths as
well. In cts-2 five ``sg13g2_dlygate4sd3_1`` (0.6 to 0.86 ns each at the slow
corner) lay on one path of the divider in module unit 2, between the
operand gate's registers and the divide gate's, whose clocks differ by
0.8 ns. The skew is open.

Global routing
--------------

The global-route estimate of place-9 left 10 overflow. After the tree and
hold repair the same settings left 1,505 (grt-1, ten rounds, without pin
access), mostly at the bank channel ends, beside the output buffers and at
the east pads, so the clock tree, its 756 dummy loads and the delay cells
account for the rise. The global router also never settled:

- route-1: thirty rounds, then the router dropped the tree's double-spacing
  rule net by net and started thirty more, twice. Stopped after 35 minutes.
- route-2: ten rounds with congestion allowed ran into the same loop.
  Stopped after 20 minutes.
- route-3: with the spacing rule taken off every clock net, ten rounds left
  1,440 overflow, and the flow's second global route after power recovery,
  which does not allow congestion, stopped the stage (``GRT-0116``).
- grt-2: the routing stage's derating lowered from 0.65, 0.35 and 0.15 on
  Metal2, Metal3 and Metal4-5 to 0.5, 0.2 and 0.1 left 67 overflow after ten
  rounds.
- route-4: with those values and twenty rounds, 3 edges of overflow remained
  on Metal5. The global-route antenna repair then rerouted without allowing
  them and left no routes to estimate parasitics from (``EST-0005``).

Route-5 takes the routing-stage derating, twenty rounds, every global route
of the stage with congestion allowed, and antenna repair after detailed
routing only (``flow/grt_prepare.tcl``, ``flow/config.mk``). Placement keeps
the more conservative derating. Its global route took 14 minutes, 3 of them
in pin access::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal5         1273437         92625            7.27%             1 /  0 /  3
    Total          3905146        663662           16.99%             1 /  0 /  3

Detailed routing
----------------

Route-5 placed the filler cells before detailed routing. The router
converged in five rounds and 33 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 22359.
    [INFO DRT-0199]   Number of violations = 7707.
    [INFO DRT-0199]   Number of violations = 6688.
    [INFO DRT-0199]   Number of violations = 138.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The antenna repair that follows found no free site for its diodes in the
filled rows and stopped the stage before the database was written::

    [ERROR DPL-0036] Detailed placement failed.

Route-6 runs the detailed routing again from the same global route, with
the fill left until after the antenna repair.

Route-6 took 76 minutes on 8 threads. Each round of antenna repair is
followed by a full detailed route, which starts again from thousands of
violations::

    routing                          0   22,360   7,750   6,665   132    7   0
    1,050 diodes, routing again      0   17,481   2,120   1,825   308   15   0
    72 diodes, routing again         0    2,849     203      99     0
    2 diodes, routing again          0      163       4       2     0
    [INFO ANT-0002] Found 0 net violations.

The routed design has 4.73 m of signal wire and 411,602 vias on Metal2 to
Metal5, 1,124 antenna diodes, and 150,588 filler cells placed after the
repair. Placing the diodes during global routing would save two of the
four detailed routes, once the global route ends without overflow.

Seal ring and fill
------------------

``make finish`` streams the routed database with ORFS and then adds the
kit's seal ring and a tiled fill of every layer (``flow/seal_fill.py``,
3 minutes)::

    seal_fill:   14.8 s  seal ring 2236.0 x 3496.0 um inside a 25.0 um edge box
    seal_fill:   19.3 s  Activ and GatPoly: 14507 tiles, 2.4% of the die in Activ, 1.3% in GatPoly
    seal_fill:   84.1 s  Metal2: 24.7% of the die added
    seal_fill:  172.3 s  Metal5: 29.2% of the die added
    seal_fill:  178.2 s  wrote build/evr_chip/6_final.gds

The GDS of signoff-1 was written by an earlier state of that script. The
revised script adds more Activ, GatPoly and Metal1 fill (0.5 um from drawn
metal, fill shapes on the 5 nm grid). On the route-6 layout the kit's
density deck, run alone, then passed every rule (Activ 36.90%, GatPoly
15.83%, Metal1 46.67%, Metal5 57.18%). No whole sign-off run has read its
GDS yet, so the fill rows of signoff-1 stay in the pending list.

Whole sign-off run
------------------

Signoff-1 is ``signoff run signoff/evr_chip.toml`` on the route-6 database
and its GDS, in both modes at the slow, typical and fast corners, with 12
jobs. The design passes lock, design, size, bench, coverage, mutants, rtl,
equivalence (with ``scan_en`` and ``test_mode`` at 0), gate-level simulation
of all twelve runs on both netlists, placement, macros, grid, antennas,
parasitics, corners, constraints, exceptions, sdc and LVS (25 of 25 items,
44 minutes). It fails on these::

    FAIL  structure    5 of 6 items passed, 82 s
            fail latch: 36 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
    FAIL  electrical   4 of 19 items passed, 270 s
            fail slew/func/slow_1p08V_125C: 481 pins over; worst u_core/u_xbar/bank6/_307_/A1 7.804 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 110 pins over; worst u_core/u_module3/request_depth[3]$_DFF_P_/Q 1119 fF (at most 300)
    FAIL  crossings    17 of 19 items passed, 287 s
            fail unlisted/func: 79 crossings with no [[crossing]] entry: u_core.u_regs.gain_wdata[9] (core_clk) to u_core.u_ring.shift[9] (ring_clk), ...
    FAIL  slack        25 of 42 items passed, 288 s
            fail setup/func/slow_1p08V_125C: -3.7094 ns (at least 0), u_core/u_xbar/gain_bank_q[0]$_DFFE_PN0P_/Q to u_core/u_xbar/gain_rdata[1]$_DFFE_PN0P_/D; 914 of 18359 endpoints miss, by 778.4 ns in all
            fail hold/func/fast_1p32V_m40C: -0.99354 ns (at least 0), u_core/u_module3/u_depth/dirty$_DFF_PN1_/Q to u_core/u_module3/u_depth/remainder[12]$_DFF_P_/D; 695 of 18220 endpoints miss
    FAIL  clocks       17 of 22 items passed, 425 s
            fail slew/func/typ_1p20V_25C: 2212.7 ps (at most 150), u_core/u_module3/u_depth/quotient[1]$_SDFF_PN1_/CLK; 150 of 8494 pins over
            fail port_skew/shift/slow_1p08V_125C/core_clk: 3.1469 ns (at most 1.2), u_core/u_outbuf/read_enable_fall$_DFF_NN0_/CLK
    FAIL  power        8 of 9 items passed, 566 s
            fail period/ring_clk: the workload test=workload runs ring_clk at 20 ns, and the mode func signs it off at 100 ns
    FAIL  routing      5 of 6 items passed, 895 s
            fail top_layer: 55 nets above Metal5: busy on TopMetal2 at 1140.000 105.000 um, ...

The timing and electrical misses have one cause. The placement-stage repair
sized drivers for estimated wires, and the routing stage of route-5 and
route-6 skipped the flow's repair on global-route parasitics. On routed
wires a ``sg13g2_buf_1`` of the placement repair drives up to 484 fF (3.0 ns
slew), and the bank request paths, which cross the bank column, miss by 1.2
to 3.7 ns. The reset of ``u_core_reset_sync`` reaches the banks' read
registers through a chain of ten ``sg13g2_buf_1`` with fanout 8. The hold
misses come on top of the clock skew, which grew from 1.16 ns after the tree
to 1.98 ns routed at the slow corner (insertion 2.95 to 4.93 ns). The next
step is a post-route repair stage on the extracted database (repair of slew
and capacitance, then setup and hold, legalisation and incremental detailed
routing), and a tree whose gated branches are balanced.

The structure and crossing misses were entries missing from the sign-off
configuration: the scan lockup latches now have an ``[[allow]]`` entry, and
the ring handshake's qualified crossing names the registers that the
netlist has (the shift register, the write flag, the response status and
the write data). ``signoff run --only structure,crossings`` then passes both
(signoff-logic-1). The power check needs the workload's clocks at their
signed-off rates at most, and the workload loaded its gains over the ring
at 20 ns. It now runs the ring at 100 ns with the same bench figures, and
``--only power,ir`` passes both (signoff-power-1)::

    figures: power_mw=56.292
    PASS  ir           2 of 2 items passed, 399 s
            note: static, with ideal supplies: VSS over its 6 pin shapes on TopMetal2, at pads; VDD over its 6 pin shapes on TopMetal2, at pads

The static drop is 0.23% (2.7 mV) on the worse rail, fed at the six pads of
each rail through the straps of ``flow/pad_straps.tcl``. Of the 56.3 mW,
26.6 mW is clock power and 12.2 mW the pads. ``make current-density`` on that
run's drop analysis passes 844,195 segments and vias, the worst at 35% of its
limit on a Metal1 rail::

    0.353  VSS Metal1 wire (986.455, 2123.865) to (986.620, 2124.360), 0.0918 mA over 0.260 um, limit 0.2600 mA
    PASS current density: 844195 items within their limits

The routing check counts the pad nets as above Metal5, because each net's
port is the kit's bond pad on TopMetal2. The DEF's signal routes use Metal1
to Metal5 only (``make signal-layers``), which stands in for that item. The
scan shift simulation passes on the routed database (16 chains, 1,116 shift
cycles) and the package checks pass except the bond-wire length (4.71 mm).

DRC and LVS took most of the run (73 minutes in all). LVS passed all 25
items in 44 minutes, with the macros, pads and bond pads as black boxes. DRC
ran the main, front-end, well, density and extra-rule decks in tiles for 73
minutes and broke 11 rules::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
    fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 2800.00)
    fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (973.10, 345.32)
    fail rule/TM2.b: 4 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (325.10, 1722.16), ...
    fail rule/TV2.a: 86 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm' at (1978.95, 3008.85), ...
    fail rule/TV2.b: 171 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (1942.51, 3011.81), ...
    fail rule/metal1_filler_Offgrid: 218 ... (metal3, metal4 and metal5 likewise)

Activ reached 34.94% and GatPoly 14.95% against 35% and 15%. The TopVia2 and
TopMetal2 markers lie at the east and west VSS pads, where the grid
generator's pad connection had already placed a strap and cuts that the
project's straps now overlap. ``flow/pad_straps.tcl`` must keep clear of the
grid's own pad straps, and the fill needs a little more Activ and GatPoly
and the 5 nm grid. ``--record`` wrote the run's figures to
``runs/signoff.csv``.

Pad straps after signoff-1
--------------------------

The ring's ``-connect_to_pads`` in ``flow/pdn.tcl`` puts TopMetal2 straps
with TopVia2 cuts on the east and west pads' supply buses, and
``flow/pad_straps.tcl`` laid its own straps across them at the VSS pads.
The script now removes the grid generator's straps and cuts that reach into
a supply pad it connects, fills the width of the pad's TopMetal2 pin with
straps of at most 30 um, and keeps 5 um on TopMetal2 and 3 um on TopMetal1
from every other shape, stripes of the same net included. On the floorplan's
grid alone, streamed and read with the kit's main deck for the top-metal and
top-via tables, the counts went from TV2.a 86, TV2.b 171, TM2.b 2 and TM1.b 1
(the same places as signoff-1) to none. The twelve pads have 29 straps and
993 TopVia2 cuts, against 26 and 530 before, and no pad's strap is narrower
than before.

Global route with the tree of cts-4 (grt-x1 to grt-x3)
------------------------------------------------------

The tree of cts-4 was routed globally in sessions of one corner each (10
rounds, no pin access step), with the clock nets on Metal4 and Metal5 or on
every signal layer, and the clock arrivals read on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - run
     - clock layers
     - corner
     - ``core_clk`` arrivals ns (1st, 99th percentile, last)
     - worst hold ns
   * - grt-x1
     - Metal4, Metal5
     - slow
     - 3.05, 3.82, 4.02
     - -0.35
   * - grt-x2
     - Metal2 to Metal5
     - slow
     - 3.31, 4.24, 4.69
     - -0.63
   * - grt-x3
     - Metal4, Metal5
     - fast
     - 1.68, 2.26, 2.85
     - -0.51

The clock nets now route on Metal4 and Metal5 (``flow/grt_prepare.tcl``).
Their overflow is on Metal5, where the clock crosses the bank columns (141
of 153 edges after 20 rounds, against 3 in route-6).

The route stage's own repair then ran on both corners in one session. It
read 1.63 ns of hold miss at the fast corner on scan data pins below gated
subtrees, where grt-x3 read 0.51 ns at worst, and after 15 minutes and 850
rounds the miss had not moved::

    iteration | resized | buffers | ... | WNS    | TNS     | endpoint
          840 |       0 |      21 | ... | -1.633 | -32.245 | u_core/u_correct3/g_slot[1].pixel[5]$_DFF_P_/SCD

That run was stopped. The route stage now repairs design rules and setup
only, with 0.1 ns of setup margin, and hold is left to the ECO stage on
extracted parasitics. Setup had reached +0.083 ns before it was stopped.

Run route-7: the tree of cts-4 routed
-------------------------------------

The route stage ran on the cts-4 database with the clock nets on Metal4 and
Metal5, the SRAM-pin diodes of ``flow/macro_antennas.tcl`` (2,407 at macro
inputs, 489 pins left without one where a diode would take a signal net past
eight loads, and 576 at the gates that the SRAMs drive), and repair of
design rules and setup on global-route parasitics::

    [INFO FLW-0951] Macro antennas: 2407 diodes at macro inputs (489 pins left out for fanout), 576 at gates on macro outputs.
    [INFO RSZ-0034] Found 197 slew violations.
    [INFO RSZ-0038] Inserted 211 buffers in 212 nets.
    repair_timing (setup, 0.1 ns margin): WNS -1.326 ns, 236 endpoints, to +0.083 ns

Global routing left 153 edges of overflow, 141 of them on Metal5 where the
clock nets cross the bank column. Detailed routing took 29 minutes to no
violation, and three rounds of antenna repair (874, 41 and 1 diodes) took
another 45. The whole stage, from pin access to fill, took 80 minutes on 8
threads.

Post-route repair (eco-1)
-------------------------

``flow/eco.tcl`` is the stage after routing. It reads the routed database,
extracts parasitics with the kit's rules, repairs design rules, then setup
and hold in the functional mode and hold and setup in shift, checks both
modes again, legalizes with the unchanged cells locked, routes the touched
nets again (global route incremental, detailed route, up to three antenna
rounds) and extracts once more for the table at its end. A first run stopped
in shift repair, when unbuffering merged a reset-tree net that the session's
incremental global router did not hold::

    [ERROR GRT-0013] Net rst_n_in_tree_1_0_repeater_1_net is not present in FastRouteCore structures when trying to merge with net net13977

Buffer removal is now off in that stage. Figures of the second run, both
corners in one session, on the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - step
     - mode
     - setup WNS / TNS ns, slow
     - hold WNS / TNS ns, fast
     - slew / capacitance pins
   * - routed (route-7)
     - func
     - -2.993 / -155.8
     - -1.224 / -182.3
     - 115 / 82
   * - design rules, setup, hold
     - func
     - -0.062 / -0.1
     - +0.030 / 0
     - 41 / 8
   * - routed (route-7)
     - shift
     - -0.182 / -0.8
     - -0.153 / -0.2 (slow: -1.877 / -418.1)
     - 41 / 8
   * - shift repair
     - shift
     - -0.201 / -3.9
     - +0.030 / 0
     - 39 / 8
   * - functional again
     - func
     - -0.367 / -2.7
     - +0.030 / 0
     - 9 / 8
   * - routed again
     - func
     - -1.868 / -69.5
     - -0.075 / -0.4
     - 9 / 13

The reroute of 3,872 nets took 21 minutes and its three antenna rounds 25,
on 8 threads. It undid much of the repair: the routed, extracted design
reads -1.87 ns at the slow corner where the repair's estimates read -0.37.
The worst path runs from ``u_regs/link_reset[1]`` through a
``sg13g2_buf_1`` that now drives 250 fF into ``u_merge/pick_data[44]``.
The stage makes one repair round; a second round on the new extraction,
with the same reroute, is the next step.

Sign-off of eco-1 (signoff-eco-1, signoff-layout-7)
---------------------------------------------------

The sign-off command ran on the eco-1 database without DRC, LVS and the
function checks (``--only timing,layout,logic,gatesim,goals``, 9 minutes),
and ran DRC and LVS on the GDS that the finish stage made from route-7,
before the post-route repair (``-D results=build/pre_eco --only drc,lvs``,
63 minutes). The bench goals errored in the first run only because the
bench was left out::

    FAIL  slack        34 of 43 items passed
        fail setup/func/slow_1p08V_125C: -1.8684 ns (at least 0), u_core/u_regs/link_reset[1]$_DFFE_PN0P_/Q to u_core/u_merge/pick_data[44]$_DFFE_PN0P_/D; 136 of 18357 endpoints miss
        fail pulse_width/func/slow_1p08V_125C: -0.30684 ns (at least 0), u_core/u_correct2/g_slot[3].depth[1]$_DFF_P_/CLK; 10 of 8506 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.14405 ns (at least 0), u_core/u_module3/new_row[3]$_DFF_P_/Q to u_core/u_module3/u_window/g_entry[2].row[3]$_DFF_P_/D; 105 of 18220 endpoints miss
        fail recovery/shift/slow_1p08V_125C: -0.46372 ns (at least 0), rst_n to u_core/u_outbuf/read_address_fall[1]$_DFF_NN0_/RESET_B; 17 of 2899 endpoints miss
        fail setup/shift/slow_1p08V_125C: -0.025464 ns (at least 0), scan_en to u_core/u_xbar/write_data_fall[19]$_DFF_NN0_/SCE; 6 of 26980 endpoints miss
        fail hold/shift/slow_1p08V_125C: -0.2192 ns (at least 0), scan_en to u_core/u_correct1/g_slot[3].u_energy_gate/u_cell/SCE; 179 of 26980 endpoints miss
    OPEN  clocks       17 of 22 items passed
        fail slew/func/typ_1p20V_25C: 1788.2 ps (at most 150), u_core/u_correct2/g_slot[3].depth[1]$_DFF_P_/CLK; 160 of 8494 pins over
        fail port_skew/shift/slow_1p08V_125C/core_clk: 1.9816 ns (at most 1.2), u_core/u_correct2/g_slot[3].depth[1]$_DFF_P_/CLK at 5.616, mean 3.634; 350 of 8458 port registers over
    FAIL  electrical   9 of 20 items passed
        fail slew/func/slow_1p08V_125C: 9 pins over; worst u_core/u_xbar/bank4/memory/macro/A_ADDR[3] 0.7792 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_core/place11464/X 657.7 fF (at most 600)
    PASS  ir           2 of 2 items passed: VSS 0.32617 %, VDD 0.23867 %
    PASS  power        63.25 mW on the run test=workload, mode func, corner typ_1p20V_25C
    FAIL  drc          3 of 11 items passed, 3778 s   (every failing item: "nothing fails under the pending row ...: remove the row")
    PASS  lvs          25 of 25 items passed, 2225 s

Equivalence, the RTL check, gate-level simulation (24 of 24), structure,
crossings, placement, macros, grid, routing, antennas, corners, parasitics,
sdc, constrained and exceptions pass. DRC is clean on the route-7 GDS: the
pad straps (TopVia2, TopMetal1 and TopMetal2 rules) and the fill of
``flow/seal_fill.py`` (Activ, GatPoly and Metal1 density, fill on the 5 nm
grid) pass, and the eight DRC rows left the pending list. The eco-1 GDS
changes only the core's cells and signal wires and has not been read by DRC
or LVS.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-6)
     - signoff-eco-1 (eco-1)
   * - setup WNS / TNS ns, slow
     - -3.71 / -778.4, 914 endpoints
     - -1.87 / -69.5, 136 endpoints
   * - hold WNS ns, fast
     - -0.99, 695 endpoints
     - -0.14, 105 endpoints
   * - shift setup / hold ns, slow
     - -2.17 / -2.39
     - -0.025 / -0.22
   * - recovery / removal ns
     - -0.25 func, -0.79 shift / -0.12
     - met in func, -0.46 shift / met
   * - slew / capacitance / fanout pins, slow
     - 481 / 110 / 3
     - 9 / 13 / 0
   * - clock pins over 150 ps, typical
     - 150 (worst 2,213 ps)
     - 160 (worst 1,788 ps)
   * - ``core_clk`` skew / insertion ns, slow
     - 1.98 / 4.93
     - 2.68 / 5.90
   * - bank request slack ns, slow
     - -3.66 to -1.23
     - -1.38 to +0.76
   * - DRC rules failed
     - 11
     - none (route-7 GDS)
   * - power mW / IR drop
     - 56.3 / 0.23%
     - 63.3 / 0.33%

The clock tree is the one figure that got worse. At the slow corner the
1st to 99th percentile of ``core_clk`` arrivals spans 3.3 to 5.2 ns, and the
tail is gated subtrees whose nets detoured at the bank column with the
clock held to Metal4 and Metal5 (global routing left 141 overflowed edges
on Metal5 there). One 190 um net of ``u_correct2``'s slot 3 reads 0.92 ns::

    clkbuf_0_u_core/u_correct2/g_slot[3].fields_clk      3.547 ns  @ (1229, 941)
    clkbuf_1_1_0_u_core/u_correct2/g_slot[3].fields_clk  4.467 ns  @ (1420, 941)

The global-route estimate of grt-x1 did not show that tail. The next
attempt lets the clock use Metal3 as well, which carries most of the
east-west signal traffic but adds capacity where Metal5 overflows, and
judges the clock at global route on the congestion map before detailed
routing.

``make lookup-slack`` read the signoff-eco-1 parasitics with three clock-gate
clone nets unannotated (their names carry a plain slash), so its figures
for the few paths through those gates rest on zero wire load there.

``make current-density`` on the drop analysis of signoff-eco-1 passes
903,755 segments and vias, the worst at 39% of its limit::

    0.385  VSS Metal1 wire (1572.920, 1912.680) to (1573.280, 1912.680), 0.1693 mA over 0.440 um, limit 0.4400 mA
    PASS current density: 903755 items within their limits

Clock detours at global route (grt-y)
-------------------------------------

The routed clock nets of route-7 were measured against their pins
(``flow/clock_detours.py``, wire length against the half perimeter of the
pins): 105 clock nets are more than 100 um and half again longer than their
pins' span, the worst by 3.7 mm. All of the worst lie around the 82 um gap
between the output buffers and bank 7 (core y 874 to 956 um), where the
correction units' slot registers sit::

    clock detours: 105 of 2992 routed clock nets, 83444 um over their half perimeters
    clock detours:     3726 um  clknet_3_2_1_core_clk_in
    clock detours:     3522 um  clknet_3_5_0_u_core\/u_correct3\/g_slot\[1\].fields_clk
    clock detours:     3354 um  clknet_3_5__leaf_u_core\/u_correct0\/g_slot\[1\].fields_clk

The guides of route-7's global route already carry these detours (a net
whose pins lie on one row at y = 943 um has guides up to y = 1,433 um), so
they come from global routing, not from the detailed router. The tree of
cts-4 was then routed globally alone at the slow corner, without repair,
with the guides' length measured the same way (sum of planar guide lengths
against the pins' half perimeter, counting nets over 100 um):

.. list-table::
   :header-rows: 1

   * - run
     - clock layers
     - Metal2, Metal3 adjustment
     - rounds
     - detoured clock nets
     - detour, mm
     - ``core_clk`` arrivals ns (1st, 99th percentile, last)
   * - route-7 (with its repair)
     - Metal4, Metal5
     - 0.5, 0.2
     - 20
     - 227
     - 128
     - 
   * - grt-y A
     - Metal4, Metal5
     - 0.5, 0.2
     - 10
     - 215
     - 81
     - 3.05, 3.82, 4.02
   * - grt-y Metal3-Metal5
     - Metal3 to Metal5
     - 0.5, 0.2
     - 20
     - 216
     - 96
     - 3.19, 4.61, 6.00
   * - grt-y Metal2-Metal5
     - Metal2 to Metal5
     - 0.5, 0.2
     - 20
     - 215
     - 99
     - 3.25, 5.61, 6.96
   * - grt-y C
     - Metal4, Metal5
     - 0.5, 0.2
     - 4
     - 201
     - 65
     - 2.82, 3.58, 3.72
   * - grt-y B
     - Metal4, Metal5
     - 0.4, 0.1
     - 20
     - 159
     - 54
     - 2.93, 3.74, 3.88

More clock layers did not help: the detours follow congestion around the
sinks, and Metal3 is as full there as Metal5. More capacity on the lower
layers did, so the route stage now derates Metal2 and Metal3 by 0.4 and 0.1
(``flow/grt_prepare.tcl``). The clock layers stay Metal4 and Metal5, now set
in one file for the route and ECO stages (``flow/clock_layers.tcl``). The
ECO stage lists the routed clock nets that still detour and routes them
again with the nets it repairs.

ECO in rounds (eco-t1 and eco-t2, trials on route-7)
----------------------------------------------------

The ECO stage now repairs and routes in rounds, each reading the extraction
of the database that the round before left (``flow/eco.tcl``). It was tried
on the route-7 database in a results folder of its own (eco-t1, two
rounds, 6 threads):

.. list-table::
   :header-rows: 1

   * - step
     - setup ns (slow)
     - TNS ns
     - hold ns (fast)
     - slew, capacitance pins
   * - route-7, extracted
     - -2.993
     - -155.8
     - -1.224
     - 115, 82
   * - round 1 repaired (estimates)
     - -0.367
     - -2.7
     - +0.030
     - 9, 8
   * - round 1 routed, extracted
     - -1.745
     - -70.5
     - -0.086
     - 9, 11
   * - round 2 repaired (estimates)
     - -0.374
     - -2.1
     - +0.030
     - 9, 6

Shift setup went from -0.18 to +8.05 ns with a tester window of 2 to 10 ns
that the shift constraints carried for these trials. That window is gone
again: the specification's locked port limits hold every shift-mode input
to 2 and 20 ns, and sign-off's constraint check failed the 10 ns window in
the early run of ``make ci``::

    fail input_delay/shift: fe0_clk, fe0_data[0], fe0_data[1] and 29 more: [2, 10] ns as written at slow_1p08V_125C (min at most 2, max at least 20)

With 20 ns, ``scan_en`` and ``rst_n`` reach the output buffer's
falling-edge registers with no time left at all, which no repair closes. The round-2 repair resized 7 cells and added 6 buffers, and then
stopped on the input paths of ``fe2_data`` into ``u_rx2``, which it cannot
shorten (``RSZ-0062``)::

    u_core/u_rx2/frame$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)   10.86   11.23   -0.37 (VIOLATED)
    u_core/u_rx2/shift[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)    10.87   11.23   -0.36 (VIOLATED)

In signoff-eco-1 the same path carries four ``sg13g2_dlygate4sd3_1`` (2.7 ns)
between the pad and the register: hold repair in the shift mode, where the
tester's inputs may change 2 ns after the edge while the register's clock
arrives through the clock mux some 4 ns later, costs the functional setup of
the same input (7 ns input delay in the 10 ns link period).

eco-t1 then stopped in its first antenna round after the round-2 route::

    [ERROR DRT-1231] Pin u_core/u_correct3/g_slot\[1\].close_stamp\[5\]$_DFF_P_/SCD does not have access point

The stage now adds the last round's diodes at global route with a 10% ratio
margin, and a detailed route that stops with ``DRT-1231`` takes that
round's diodes within 10 um of the cell off and routes again. A second
trial that started from eco-t1's round-1 database (eco-t2) stopped at once
in its design repair, since the guides stored with that database do not
reach every pin::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core/u_xbar/bank3/_269_/Y' and net 'u_core/u_xbar/bank_grant\[19\]'

The stage itself starts from the route stage's database and keeps its
global route in the session between rounds, as eco-t1 did; eco-t2 tested
nothing further.

Two findings bound what the rounds can gain:

* The detoured clock nets that round 1 took up and routed again came back
  as long: 105 nets, 83,444 um over their pins' half perimeter before and
  83,473 um after. The incremental global route meets the same congestion.
* Global-route estimates against extraction, on a sample of 3,768 signal
  nets of route-7 (every tenth net), wire capacitance at the slow corner:

  .. list-table::
     :header-rows: 1

     * - extracted wire capacitance
       - nets
       - extracted over global-route estimate
       - extracted over placement estimate
     * - below 10 fF
       - 2,871
       - 0.64
       - 1.11
     * - 10 to 30 fF
       - 512
       - 0.91
       - 1.15
     * - 30 to 60 fF
       - 160
       - 1.07
       - 1.21
     * - 60 to 120 fF
       - 94
       - 1.18
       - 1.26
     * - over 120 fF
       - 131
       - 1.37
       - 1.72

  A repair that resizes a driver re-estimates its net, so a long net that
  extraction read at 150 fF is judged at about 110 fF until it is routed
  again. On the worst path of signoff-eco-1 (``u_regs/link_reset[1]`` to
  ``u_merge/pick_data[44]``, the same cells before and after eco-1's
  reroute) the extracted loads were 1.3 to 3.2 times their placement
  estimates on the database that eco-1's repair wrote.

Closure run 2: cts-5, route-8 and eco-2
---------------------------------------

A clean clone of fc0b856 (``build/`` empty, 8 threads) built synthesis to
routing with ``make signoff``. Synthesis and placement came out
byte-identical to synth-2 and place-10. The tree stage (cts-5) repaired the
shift mode with the 10 ns tester window that these commits carried, which
sign-off's constraint check then refused (see the ECO trials above); the
ECO stage onward therefore ran at later commits with the window back at 20
ns, by ``make -o`` on the stamps of the stages before it. A make from a
clean checkout of the present commit would build the tree and routing
again.

cts-5, the tree stage as in cts-4::

    [INFO FLW-0974] 179 subtree inputs moved to 316 clock taps.
    [INFO FLW-0966] func after the tree: setup WNS -2.481 ns TNS -91.4 ns, hold WNS -0.581 ns
    [INFO FLW-0966] func after repair: setup WNS 0.028 ns TNS 0.0 ns, hold WNS 0.030 ns
    [INFO FLW-0966] shift after repair: setup WNS 9.045 ns TNS 0.0 ns, hold WNS 0.030 ns

route-8, with Metal2 and Metal3 derated by 0.4 and 0.1: the repair at
global route took setup from -1.305 to +0.110 ns on estimates, global
routing ended with no overflow, detailed routing with no violation, and
four antenna rounds added 726, 83, 16 and 1 diodes (1 h 43 min for the
stage). The routed clock nets detour much less than in route-7::

    clock detours: 72 of 2992 routed clock nets, 36078 um over their half perimeters

eco-2, the ECO in two rounds on route-8:

.. list-table::
   :header-rows: 1

   * - step
     - setup ns (slow)
     - TNS ns
     - hold ns (fast)
     - slew, capacitance pins
   * - route-8, extracted
     - -2.669
     - -96.6
     - -0.274
     - 161, 58
   * - round 1 repaired (estimates)
     - -0.119
     - -0.4
     - +0.030
     - 5, 2
   * - round 1 routed, extracted
     - -1.306
     - -83.3
     - +0.001
     - 13, 13
   * - round 2 repaired (estimates)
     - -0.131
     - -0.5
     - +0.031
     - 6, 3

In the shift mode the repair cannot close ``scan_en`` into the falling-edge
registers (setup -0.43 ns before the shift repair of round 1 and -0.57 ns
after it, at the slow corner).

The first attempt at eco-2 stopped in its round-1 reroute on a routed
clock net, in ``odb::dbWire::destroy``, while it took up the detoured clock
nets (a segmentation fault); the ECO now only lists them. The second
stopped twice in round 2's first detailed route, after the diodes that
round 2 adds at global route::

    [ERROR DRT-1231] Pin u_core/u_module0/u_window/g_entry\[0\].row\[2\]$_DFF_P_/SCD does not have access point
    eco: no access to u_core/u_module0/u_window/g_entry\[0\].row\[2\]$_DFF_P_/SCD, 6 nets to route again

No new diode lay within 10 um of the cell's origin, so the retry changed
nothing, and the run was stopped. The retry now takes off the round's
diodes within 3 um of the cell's outline, or else moves the cell two sites
and legalizes it, and routes every net of the cells that moved again. The
third attempt met the same pin, found no new diode within 3 um either, and
stopped on a bracket error in the move. The move was then tried alone on the
eco-1 database (the cell moved 0.96 um, no other cell moved), and eco-2 ran
a fourth time with one round (``ECO_ROUNDS=1`` in the environment; the
stage's default is two), since two rounds and a whole sign-off run no longer
fitted the time left. Its first detailed route after the diodes at global
route stopped on four scan inputs without access; each cell was moved, and
each of the next three routes stopped on other pins, some beside the cells
just moved (seven, then one, then three), until the retries ran out::

    [ERROR DRT-1231] Pin u_core/u_correct3/g_slot\[2\].energy\[18\]$_DFF_P_/SCD does not have access point
    [ERROR DRT-1231] Pin scan_en_in_tree_1_307/X does not have access point
    Error: eco.tcl, 656 DRT-1231

The stage now adds diodes only after the detailed route, as eco-1 did, and
moves no cell.

Lookup slack at both corners on eco-1
-------------------------------------

``make lookup-slack`` now reads each bank's paths for setup at the slow
corner and for hold at the fast corner, each in a session of its own. On the
eco-1 database with the signoff-eco-1 parasitics the setup figures are those
above; at the fast corner two request paths miss hold, and the check fails::

    bank5 request (C0-C1)                  -0.042  u_core/u_xbar/bank5/memory/macro/A_ADDR[1]
    bank6 request (C0-C1)                  -0.107  u_core/u_xbar/bank6/memory/macro/A_ADDR[2]
    [ERROR FLW-0950] 2 bank lookup paths are missing or miss hold.

The table is in the specification's floorplan section.

Hand-off views of eco-1 (handoff-1)
-----------------------------------

``make handoff`` on the eco-1 database (2 threads, one session a corner)
wrote every view that it lists: GDS, LEF, both netlists, the SDC of each
mode, and SPEF and Liberty at the slow, typical and fast corners. Each
corner took about 1.5 minutes. Every session read its own SPEF back with
895 drivers unannotated and 9 partly annotated. The same report on the
signoff-eco-1 parasitics lists 858 driver pins, which were looked up in the
database: 820 drive no net at all (756 of them the tree builder's dummy
loads ``clkload*``, 15 clock buffers left without loads, two tie outputs and
the unused SRAM outputs), 14 drive a net without loads, and 21 are the
output pads' board-side pins, which the SPEF leaves to the board. The 9
partly annotated drivers have not been traced::

    handoff slow: extraction       29.4 s
    handoff slow: spef             31.5 s
    Found 895 unannotated drivers.
    Found 9 partially unannotated drivers.
    handoff slow: model            13.9 s

These views are of eco-1, not of a released database.

eco-2, fifth attempt: one round
-------------------------------

The fifth attempt ran the ECO of be1fe6d on route-8 with one round
(``ECO_ROUNDS=1``) and 12 threads, since nothing else was running and time
was short; the results are therefore not those of the stage's
default of two rounds at 8 threads. Diodes came only after the detailed
route, and no pin lost its access. The reroute of 2,445 nets took 15
minutes and its antenna rounds (78 and 4 diodes) 22::

    eco: step                 mode   slew   cap fanout    setup   slow TNS     hold   fast TNS
    eco: routed 1             func    161    58      0   -2.669    -96.594   -0.274    -36.621
    eco: design rules 1       func     33     2      0   -1.647    -31.495   -0.274    -37.413
    eco: setup 1              func     33     2      0   -0.119     -0.336   -0.274    -37.413
    eco: hold 1               func     33     2      0   -0.119     -0.336    0.030      0.000
    eco: shift 1              shift    33     2      0   -0.428    -12.528   -0.029     -0.086
    eco: shift repaired 1     shift     5     2      0   -0.573    -44.418    0.030      0.000
    eco: func final 1         func      5     2      0   -0.119     -0.394    0.030      0.000
    eco: routed again         func     15    12      0   -1.667   -117.696    0.003      0.000
    eco: routed again         shift    15    12      0   -0.382    -22.515    0.003      0.000

Against eco-1 the worst setup is 0.2 ns better and hold at the fast corner
is met, but the total negative slack is larger (-117.7 ns against -69.5),
and the repair's estimates again read 1.5 ns better than the routed
result. The finish stage then wrote the GDS with seal ring and fill.

Sign-off of eco-2 (signoff-eco-2)
---------------------------------

``signoff run --only timing,layout,logic,gatesim,goals`` on the eco-2
database, 12 threads, 13 minutes. DRC and LVS were not run: at 63 and 37
minutes they did not fit the time left. Against signoff-eco-1:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-eco-1
     - signoff-eco-2
   * - setup, slow, func
     - -1.868 ns, 136 endpoints, TNS -69.5
     - -1.667 ns, 140 endpoints, TNS -117.7
   * - hold, fast, func
     - -0.144 ns, 105 endpoints
     - -0.020 ns, 6 endpoints
   * - setup, shift, slow
     - -0.025 ns
     - -0.382 ns, 121 endpoints (``scan_en`` into falling-edge registers)
   * - hold, shift, slow
     - -0.219 ns, 179 endpoints
     - -0.201 ns, 29 endpoints
   * - recovery, shift
     - -0.464 ns
     - met
   * - pulse width
     - -0.307 ns
     - met
   * - clock slew, typical
     - 160 pins, worst 1,788 ps
     - 126 pins, worst 710 ps
   * - shift port skew, slow
     - 1.98 ns
     - 1.43 ns (1.26 typical, fast met)
   * - slew, capacitance pins (slow)
     - 9, 13
     - 15, 12
   * - power, IR drop
     - 63.3 mW, 0.33%
     - 62.3 mW, 0.28%
   * - placed cells, utilization
     - 57,324, 58.7%
     - 56,256, 58.3%

The tool's lines::

    FAIL  slack        35 of 44 items passed, 202 s
    OPEN  clocks       18 of 22 items passed, 371 s
    OPEN  electrical   7 of 19 items passed, 198 s
    PASS  gatesim      24 of 24 items passed, 283 s
    SIGNOFF FAIL evr_chip (not signed off): 18 passed; failed: slack, goals; open: clocks, electrical; not applicable: frozen; not run: lock, design, bench, coverage, mutants, drc, lvs, rebuilt, levels, faults, record
         fail setup/func/slow_1p08V_125C | -1.6666 ns (at least 0), u_core/u_regs/link_reset[2]$_DFFE_PN0P_/Q to u_core/u_merge/pick_data[43]$_DFFE_PN0P_/D; 140 of 18357 endpoints miss, by 117.7 ns in all
         fail hold/func/fast_1p32V_m40C | -0.020167 ns (at least 0), u_core/u_module0/u_cluster/amplitude[94]$_DFF_P_/Q to u_core/u_module0/u_cluster/emit_amplitude[10]$_DFF_P_/D; 6 of 18220 endpoints miss, by 0.06897 ns in all
         fail pending/recovery/* | nothing fails under the pending row evr_chip:slack:recovery/*: remove the row
         fail pending/pulse_width/* | nothing fails under the pending row evr_chip:slack:pulse_width/*: remove the row

The recovery and pulse-width rows are gone from ``signoff/pending``. The
goals check errs because the bench did not run in this subset. The
gate-level simulation of the synthesized and final netlists printed the
bench's figures, ``FIGURE lookup_cycles 5`` and ``FIGURE
window_to_buffer_cycles 27``, in all eight latency runs.

Own checks on eco-2
-------------------

Run one by one on the eco-2 database with the signoff-eco-2 parasitics
and drop analysis:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make fourstate``
     - pass, no control output unknown after reset
   * - ``make scan-shift-final``
     - pass, 16 of 16 chains shift as traced, 1,116 shift cycles
   * - ``make pads``
     - fails only on the bond wire length, 2.93 to 4.71 mm against 4.5 mm
   * - ``make signal-layers``
     - pass, 52,219 signal nets, none above Metal5
   * - ``make lookup-slack``
     - fails: setup of bank7's request (-0.090 ns) and bank1's read
       (-0.140 ns) at slow; hold of the requests of banks 5, 6 and 1
       (-0.041, -0.028, -0.003 ns) at fast
   * - ``make clock-targets``
     - fails: ``core_clk`` skew 1.463 ns and insertion 4.311 ns at slow
       (0.899 and 2.257 ns at fast); utilization 58.3%; every other clock
       within its targets
   * - ``make current-density``
     - pass, 896,252 segments and vias within their limits, the worst at
       41% (a VSS Metal1 wire)

The clock targets at the slow corner::

    clock        registers  SRAMs    min ns    max ns   skew ns
    core_clk          6832     10     2.848     4.311     1.463
    FAIL core_clk insertion ns 4.311 against max 4.000
    FAIL core_clk skew ns 1.463 against max 0.500

Stricter antenna reading of the eco-2 GDS (strict-2)
----------------------------------------------------

``make antenna-strict`` on the eco-2 GDS ran for 62 minutes beside the
sign-off run and then could not save its report, because the target gave
the report a relative path, which KLayout took from the GDS's folder::

    ERROR: RuntimeError: Unable to open file: /var/cache/evr_rel/main/build/evr_chip//build/evr_chip/antenna_strict/antenna.lyrdb (errno=2) in ReportDatabase::save in Executable::cleanup
    antenna-strict: cannot read the report: [Errno 2] No such file or directory: 'build/evr_chip/antenna_strict/antenna.lyrdb'

The target failed, as it must without a report. It now passes absolute
paths.

Stricter antenna reading of the eco-2 GDS again (strict-3)
----------------------------------------------------------

``make antenna-strict`` of 741e1bf, run on the eco-2 GDS of closure run 2
(one thread, 75 minutes beside the trials of closure run 3), saved its
report and flagged 12 gate areas in 54 items, at ratios of 200.1 to 201.6
against the limit of 200::

    antenna-strict: Ant.b_Metal2       (846.38,639.625;846.38,640.045;846.51,640.045;846.51,639.625)  sum_m1_m2 201.0
    antenna-strict: Ant.b_TopMetal2    (1670.48,1086.06;1670.48,1086.48;1670.61,1086.48;1670.61,1086.06)  sum_m1_m4 201.6
    FAIL antenna-strict: 54 items on 12 gate areas

eco-1 had two gates at 200.9 (strict-1). The excess is under 1% of the
limit, inside the margin that the sign-off command's closing notes for this kit let stand, but the
target fails on any flagged gate, and the ``macro_antennas`` row stays.

Why the ECO's fixes shrink once routed
--------------------------------------

Of eco-2's 140 failing endpoints, 105 start at ``u_core/u_regs/link_reset``
(68 of them end in the merge unit). The worst path crosses the die twice on
weak drivers, and one of them is a buffer that the ECO's own design-rule
repair made::

    4.395 ^ u_core/place11491/X (sg13g2_buf_2)       300.8 fF, 0.95 ns slew
    6.851 ^ fanout14354/X (sg13g2_buf_1)              454.9 fF, 2.88 ns slew, 1.92 ns
    7.966 ^ u_core/u_merge/place11488/X (sg13g2_buf_1)
    10.203 ^ u_core/u_merge/_1883_/Y (sg13g2_nor2_2)   228.1 fF, 1.33 ns

A probe ran the round's design-rule repair again on route-8 (3 threads) and
listed the 80 longest nets that it made, with the parasitics the resizer
used for them. Their wire capacitance came from the incremental global
route and the platform's layer RC, which is nominal at every corner. In the
slow-corner extraction of signoff-eco-2 the same nets carry 1.14 times as
much nominal capacitance in sum, and sign-off scales capacitance by 1.12
at that corner, so 1.27 times in all; single nets range from 0.2 to 2.2
times. ``net14354`` (1,429 um between its pins) was estimated at 0.22 pF of
wire and extracted at 0.44 pF, over 1,963 um of routed wire. A buffer sized
to the estimate, and paths judged fast on it, were what the reroute gave
back as the worst setup.

The ECO now estimates the nets that design-rule and setup repair touch with
Metal2 to Metal5 at 1.3 times the platform's capacitance and 1.1 times its
resistance (``ECO_ESTIMATE_SCALE``), and hold repair with the platform's
own values, so that neither repair reads its own nets optimistically. A
probe confirmed that ``set_layer_rc`` leaves the nets annotated from the
extraction as they are (worst slack and ``net14354``'s 0.4548 pF unchanged
after the layer RC was doubled). The functional hold margin is 0.07 ns,
since eco-2 read +0.030 ns on its estimates, +0.003 ns on its own
extraction and -0.020 ns at sign-off. In shift mode the hold of
``scan_en`` is repaired 0.25 ns beyond its budget, because eco-2 went from
+0.043 ns on estimates to -0.201 ns routed at the slow corner there, on
bank 7's return lanes.

A design-rule limit of 600 um on wire length (``-max_wire_length``) was
tried as well and dropped within the round's repair: it found 1,244 long
wires, inserted 1,855 buffers and left setup at -1.98 ns on estimates
against -1.65 ns without it, and the resizer warned that wires under
1,471 um only add delay::

    [WARNING RSZ-0065] max wire length less than 1471u increases wire delays.
    [INFO RSZ-0038] Inserted 1855 buffers in 1296 nets.
    eco: design rules 1       func  slow setup   -1.979    -34.617  hold   -0.453    -23.144

ECO trials on route-8 (eco-t3 to eco-t5)
----------------------------------------

Three trials ran the ECO of the working tree on route-8 (the input of eco-2)
with one round, 3 threads each and no antenna rounds
(``ECO_ANTENNA_ROUNDS=0``), beside the route stage of closure run 3. They
are judged on the stage's own extraction of the rerouted result, which read
the same as sign-off within 0.03 ns on eco-2.

- eco-t3, estimates scaled by 1.3 and 1.1 and ``-max_wire_length 600``: stopped
  in its design-rule repair (above).
- eco-t4, estimates scaled by 1.3 and 1.1, hold as in eco-2.
- eco-t5, the committed stage (8005289) with one round: scaled estimates for
  design rules and setup, the platform's values for hold, functional hold
  margin 0.07 ns, ``scan_en`` shift hold 0.25 ns beyond its budget.

.. list-table::
   :header-rows: 1

   * - routed and extracted
     - eco-2 (12 threads)
     - eco-t4
     - eco-t5
   * - setup, slow
     - -1.667 ns, TNS -117.7 ns
     - -1.237 ns, TNS -8.1 ns
     - -1.322 ns, TNS -9.5 ns
   * - hold, fast (functional)
     - +0.003 ns
     - -0.042 ns
     - +0.010 ns
   * - shift setup / hold, slow
     - -0.382 / -0.201 ns
     - -0.436 / -0.366 ns
     - -0.436 / +0.042 ns
   * - slew / capacitance pins
     - 15 / 12
     - 2 / 3
     - 2 / 5
   * - nets rerouted
     - 2,445
     - 2,606
     - 3,275

The scaled estimates took the total negative slack down by a factor of
twelve and the electrical misses from 27 pins to 7, and the ``scan_en``
margin turned the shift hold at bank 7's return lanes from -0.37 to +0.04
ns. The estimates still read the worst path about 1.2 ns short: in eco-t4
it ran from ``u_correct1/slots_ready[1]`` through the merge unit and back
into ``u_correct1`` (-1.24 ns), on cells placement left small for nets of
97 to 244 fF (an ``sg13g2_or3_1`` with 1.5 ns of slew). The shift setup of
these trials is that of route-8's tree, without the separate scan-enable
tree of cts-6. The detailed route of eco-t5 took 76 minutes on 3 threads.
