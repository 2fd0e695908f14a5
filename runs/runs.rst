Runs
====

One row per run of the flow that decided something. Slack is at the slow
corner and hold at the fast one, both with placement parasitics and ideal
clocks until the clock tree is built, and a row that also gives hold at the
slow corner says so. Overflow is the global-route estimate that the
placement report makes with ten rounds, and in the rows of routing runs the
overflow that their own global route left. The records beside this page
give the cause and the fix of each step.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - stage
     - core_clk WNS ns
     - TNS ns
     - hold WNS ns
     - overflow
     - DRC
     - cells
     - cell area mm2
   * - synth-1
     - before 068c150, depth 12
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 56,619 logic
     - 0.988

   * - synth-2
     - RTL of 85efc9b, depth 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 39,430 logic, 2,129 buffers
     - 0.719

   * - place-1
     - RTL of a45dbfc, depth 8, flow in progress
     - placement
     - -1.275
     - -4.615
     - +0.117
     - 4,306
     - not run
     - 45,890
     - 
   * - place-2
     - as place-1, wider gap above the output buffers
     - placement
     - not kept
     - not kept
     - not kept
     - 716
     - not run
     - 45,669
     - 
   * - place-5
     - RTL of a45dbfc, ties grouped, DDR pairs at their pads
     - placement
     - +0.284
     - 0
     - +0.105
     - 767
     - not run
     - 45,663
     - 0.819
   * - place-6
     - 6c9ca08
     - placement
     - +0.335
     - 0
     - +0.106
     - 723
     - not run
     - 45,645
     - 0.819
   * - cts-0
     - place-6, ORFS's stock tree and repair
     - clock tree
     - +0.099
     - 0
     - -0.031
     - not run
     - not run
     - 49,260
     - 
   * - cts-1
     - place-7 with the clock-tree stage of the next commit
     - clock tree
     - +0.171
     - 0
     - +0.014
     - not run
     - not run
     - 50,458
     - 1.020

   * - place-8
     - 4c1ffa6 with a delay-cell stretch on ``out_clk``
     - placement
     - -0.208
     - -1.679
     - +0.083
     - 59
     - not run
     - 
     - 
   * - cts-2
     - place-8
     - clock tree
     - -0.109
     - -0.131
     - -0.001
     - not run
     - not run
     - 51,088
     - 
   * - place-9
     - 85efc9b to 838c819 (mux stretch, pad straps)
     - placement
     - -0.552
     - -1.960
     - +0.029
     - 10
     - not run
     - 
     - 
   * - cts-3
     - place-9
     - clock tree
     - +0.001
     - 0
     - +0.030
     - not run
     - not run
     - 50,576
     - 
   * - place-10
     - 7c3931b (pad straps), same figures as place-9
     - placement
     - -0.552
     - -1.960
     - +0.029
     - not read
     - not run
     - 45,655
     - 
   * - cts-4
     - place-10 (floorplan with the pad straps of 7c3931b)
     - clock tree with taps, signal trees, shift repair
     - +0.017
     - 0
     - +0.044
     - not run
     - not run
     - 51,094
     - 
   * - route-1 to route-4
     - cts-3, global-route settings
     - global route
     - 
     - 
     - 
     - 3 to 1,505
     - stopped
     - 
     - 
   * - route-5
     - 25ee31a
     - detailed route, stopped at antenna repair
     - 
     - 
     - 
     - 3
     - 0 (router)
     - 
     - 
   * - route-6
     - 40b1218
     - routed, GDS with seal ring and fill
     - 
     - 
     - 
     - 3
     - 0 (router)
     - 
     - 
   * - signoff-1
     - route-6, whole sign-off run, both modes, three corners
     - sign-off
     - -3.709
     - -778.4
     - -0.994
     - 
     - 11 rules
     - 
     - 1.022
   * - grt-x1 to grt-x3
     - cts-4, global route alone, one corner a session
     - global route
     - -1.94 (slow)
     - 
     - -0.51
     - not kept
     - 
     - 
     - 
   * - route-7
     - cts-4, 2e38cf5
     - routed, setup repaired at global route
     - -2.993
     - -155.8
     - -1.224
     - 153
     - 0 (router)
     - 
     - 
   * - eco-1
     - route-7, cc42772
     - post-route repair and reroute
     - -1.868
     - -69.5
     - -0.075
     - 
     - 0 (router)
     - 
     - 
   * - signoff-eco-1
     - eco-1, timing, layout and logic checks
     - sign-off without DRC, LVS and function
     - -1.868
     - -69.5
     - -0.144
     - 
     - 
     - 
     - 1.121
   * - signoff-layout-7
     - GDS of route-7 with seal ring and fill
     - DRC and LVS
     - 
     - 
     - 
     - 
     - clean
     - 
     - 
   * - signoff-function-2
     - bench of b392ffd, RTL of 85efc9b
     - sign-off lock, design, bench, mutants and coverage
     - 
     - 
     - 
     - 
     - 
     - 27 of 30 and 20 of 20 mutants caught; lines 100%, branches 99.7%
     - 
   * - grt-y A, B, C and two layer runs
     - cts-4, global route alone, slow corner, no repair
     - global route
     - 
     - 
     - 
     - not kept
     - 
     - clock detours 54 to 99 mm (B: 54 mm at 0.4 and 0.1 derating)
     - 
   * - strict-1
     - GDS of eco-1
     - the kit's antenna deck read strictly (``make antenna-strict``)
     - 
     - 
     - 
     - 
     - 2 gates at a ratio of 200.9
     - 
     - 
   * - eco-t1, eco-t2
     - route-7, ECO in rounds, results apart
     - post-route repair trials
     - -1.745 (round 1 routed)
     - -70.5
     - -0.086
     - 
     - stopped (DRT-1231; RSZ-0074)
     - 
     - 
   * - cts-5
     - clean clone of fc0b856, place identical to place-10
     - clock tree, shift repaired with a 10 ns tester window
     - +0.017
     - 0
     - +0.030
     - 
     - 
     - 
     - 
   * - route-8
     - cts-5, derating 0.4 and 0.1 on Metal2 and Metal3
     - routed, setup repaired at global route
     - -2.669
     - -96.6
     - -0.274
     - 0
     - 0 (router)
     - 
     - 
   * - eco-2, attempts 1 to 4
     - route-8, ECO in rounds at 8 threads
     - post-route repair, stopped
     - -1.306 (round 1 routed, attempt 2)
     - -83.3
     - +0.001
     - 
     - stopped (segmentation fault; DRT-1231)
     - 
     - 
   * - eco-2
     - route-8, be1fe6d, one ECO round, 12 threads
     - post-route repair and reroute
     - -1.667
     - -117.7
     - +0.003
     - 
     - 0 (router)
     - 
     - 
   * - signoff-eco-2
     - eco-2, timing, layout and logic checks
     - sign-off without DRC, LVS and function
     - -1.667
     - -117.7
     - -0.020
     - 
     - 
     - 56,256 placed
     - 
   * - strict-3
     - eco-2 GDS, make antenna-strict of 741e1bf
     - stricter antenna reading
     - 
     - 
     - 
     - 
     - 12 gate areas at ratios of 200.1 to 201.6
     - 
     - 
   * - cts-6
     - closure run 3 (clean clone), place identical to place-10
     - clock tree, scan enables of falling-edge registers on a tree of their own
     - +0.017
     - 0
     - +0.030
     - 
     - 
     - 
     - 
   * - eco-t3
     - route-8, estimates scaled, wires cut at 600 um
     - post-route repair trial, stopped in its repair
     - -1.979 (estimates)
     - -34.6
     - 
     - 
     - 
     - 
     - 
   * - eco-t4, eco-t5
     - route-8, one round, 3 threads, results apart
     - post-route repair trials, scaled estimates (eco-t5: the committed stage)
     - -1.237, -1.322
     - -8.1, -9.5
     - -0.042, +0.010
     - 
     - 
     - 
     - 
   * - route-9
     - cts-6, closure run 3
     - routed, setup repaired at global route
     - -2.941
     - -161.6
     - -0.337
     - 0
     - 0 (router)
     - 
     - 
   * - eco-3
     - route-9, 8005289, two ECO rounds, 12 threads
     - post-route repair and reroute
     - -0.642
     - -2.7
     - +0.046
     - 
     - 0 (router)
     - 
     - 
   * - signoff-3
     - eco-3, every check of the sign-off command
     - sign-off of closure run 3
     - -0.642
     - -2.7
     - +0.034 (shift: -0.058)
     - 
     - 0 (DRC and LVS pass)
     - 57,109 placed
     - 
   * - signoff-3r
     - eco-3, every check of the sign-off command with --record, at b3510db, 4 threads
     - sign-off: SIGNOFF OPEN, runs/signoff.csv written
     - -0.642
     - -2.7
     - +0.034 (shift: -0.058)
     - 
     - 0 (DRC and LVS pass)
     - 57,109 placed
     - 
   * - strict-4
     - eco-3 GDS, make antenna-strict
     - stricter antenna reading
     - 
     - 
     - 
     - 
     - 6 gate areas at a ratio of 201.5
     - 
     - 
   * - handoff-2
     - eco-3, make handoff
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-t1 to cts-t8
     - place-10, the core_clk trunk and its variants (page on the clock tree)
     - tree stage trials
     - see the page on the clock tree
     - 
     - 
     - 
     - not run
     - 
     - 
   * - cts-7
     - place-10, 605f723, closure run 4
     - tree
     - +0.080
     - 0
     - +0.030 (flow's session)
     - 
     - not run
     - 50,734 instances
     - 
   * - route-10
     - cts-7, closure run 4
     - route
     - 
     - 
     - 
     - 0
     - 0, five antenna rounds
     - 
     - 
   * - eco-4
     - route-10, 30029ac, two ECO rounds, 12 threads
     - post-route repair
     - -0.371
     - -1.2
     - +0.018 (slow: -0.022)
     - 
     - 
     - 
     - 
   * - signoff-4
     - eco-4, every check of the sign-off command with --record
     - sign-off of closure run 4: SIGNOFF FAIL (electrical fanout)
     - -0.371
     - -1.2
     - +0.000 fast, -0.022 slow (shift: -0.022)
     - 
     - 0 (DRC and LVS pass)
     - 55,389 placed
     - 1.089
   * - strict-5
     - eco-4 GDS, make antenna-strict
     - stricter antenna reading
     - 
     - 
     - 
     - 
     - 4 gate areas, ratios 226.7 and 200.6
     - 
     - 
   * - cts-8
     - place-10 (repeated), 171aea6, closure run 5
     - tree, with the link capture delay
     - +0.048
     - 0
     - +0.030 (flow's session)
     - 
     - not run
     - 50,887 instances
     - 
   * - route-11
     - cts-8, closure run 5
     - route
     - -0.146 (global route)
     - 
     - 
     - 0
     - 0, four antenna rounds
     - 
     - 
   * - eco-5
     - route-11, two ECO rounds, 12 threads
     - post-route repair
     - -0.030
     - -0.056
     - +0.081 (slow: +0.178; shift slow: -0.115)
     - 
     - 
     - 
     - 
   * - signoff-5
     - eco-5, make signoff-record, cut off by the machine's shutdown
     - sign-off of closure run 5: no verdict (IR error, DRC, slack and electrical not reported)
     - 
     - 
     - 
     - 
     - LVS 25 of 25; DRC not reported
     - 
     - 
   * - cts-9
     - placement from an empty build folder, f67341d, closure run 6
     - tree (repeats cts-8)
     - +0.048
     - 0
     - +0.030 (flow's session)
     - 
     - not run
     - 
     - 
   * - route-12
     - cts-9, 21c8640, clock balance at global route
     - route
     - -0.146 (global route)
     - 
     - 
     - 0
     - 0, four antenna rounds
     - 
     - 
   * - eco-6
     - route-12, two ECO rounds, 12 threads
     - post-route repair
     - -0.127
     - -0.358
     - +0.083 (slow: +0.258; shift met)
     - 
     - 
     - 
     - 
   * - signoff-t6
     - eco-6, signoff --only slack,clocks,electrical,ir,power
     - sign-off in part: slack and electrical fail, clocks open, IR and power pass
     - -0.127
     - -0.358
     - met in both modes
     - 
     - not run
     - 
     - 
   * - cts-10
     - placement from an empty build folder, 5b03533, closure run 7
     - tree
     - +0.052
     - 0
     - +0.030 (flow's session)
     - 
     - not run
     - 
     - 
   * - route-13
     - cts-10, 5b03533
     - route (repeats route-12's balance and antenna lines)
     - -0.146 (global route)
     - 
     - 
     - 0
     - 0, four antenna rounds
     - 
     - 
   * - eco-7a
     - route-13, c874695: falling-edge step and leaf window
     - post-route repair, trial
     - -0.458 (round 1, repaired); stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-7b
     - route-13, b82571f: falling-edge step, two ECO rounds, 12 threads
     - post-route repair
     - -0.137
     - -0.175
     - +0.083 (slow: +0.247; shift met)
     - 
     - 
     - 
     - 
   * - signoff-7
     - eco-7b, make signoff-record (whole sign-off run)
     - sign-off: FAIL on routing, LVS (shorts of two output clock nets with the straps) and clock slew; slack and electrical open; port skew met
     - -0.137
     - -0.175
     - +0.051, met in both modes
     - 
     - DRC clean; LVS 24 of 25
     - 
     - 
   * - eco-8
     - route-13, 2dcd849: router violations stop the stage, falling-edge step not across a macro
     - post-route repair
     - -0.103
     - -0.107
     - +0.083 (slow: +0.237; shift met)
     - 
     - 0 router violations
     - 
     - 
   * - signoff-t8
     - eco-8, signoff --only routing,lvs,drc,slack,clocks,electrical,antenna,ir,power
     - sign-off in part: routing, LVS, DRC, antenna, IR and power pass; clocks fail (port skew 1.259 ns, slew); slack and electrical open
     - -0.103
     - -0.107
     - +0.043 (shift, slow)
     - 
     - DRC clean; LVS 25 of 25
     - 
     - 
   * - sdc-t1
     - eco-7b and signoff-7's parasitics, false paths through the lockup latches between clocks
     - constraint trial: constrained and exceptions fail
     - -0.038
     - 
     - 
     - 
     - 
     - 
     - 
   * - sdc-t2
     - eco-7b and signoff-7's parasitics, fe0_clk to ring_clk bounded at 10 ns
     - constraint trial: sdc, exceptions, constrained and crossings pass
     - -0.038
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-10r
     - synthesis to placement from an empty build folder, a866eb4, closure run 8
     - tree (cts-10's tree code, the new functional constraints)
     - +0.048
     - 0
     - +0.030 (flow's session)
     - 
     - not run
     - 50,887 instances
     - 
   * - cts-11
     - place of cts-10r; read side on a repeater branch from the output clock mux, long-leaf cuts
     - tree, trial: read side 0.7 ns later
     - +0.043
     - 0
     - +0.030 (flow's session)
     - 
     - not run
     - 
     - 
   * - cts-12
     - place of cts-10r, 880ada7: read side on a copy of the output clock mux, long-leaf drivers at the groups' centres
     - tree
     - +0.002
     - 0
     - +0.030 (flow's session)
     - 
     - not run
     - 51,158 instances
     - 
   * - route-14
     - cts-12, d0119d4
     - route; balance at global route 1.302 to 0.615 ns in five rounds
     - +0.118 (global route)
     - 
     - 
     - 0
     - 0, five antenna rounds
     - 
     - 
   * - eco-9
     - route-14, d0119d4
     - post-route repair, stopped in the first round's reroute: shift recovery -1.01 ns and scan enable setup -0.38 ns at the read side
     - -0.042 (func final 1)
     - -0.042
     - +0.081
     - 
     - not run
     - 
     - 
   * - cts-t9
     - place of cts-10r; cts-12 with the long-leaf drivers halfway to the parent
     - tree, trial (worktree, 4 threads)
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
   * - cts-13
     - place of cts-10r, c02efc6: read-side copy taken out, long-leaf drivers halfway to the parent
     - tree
     - +0.041
     - 0
     - +0.030 (flow's session)
     - 
     - not run
     - 50,825 instances
     - 
   * - route-15
     - cts-13, c02efc6
     - route; balance at global route 1.293 to 0.498 ns in five rounds
     - +0.107 (global route)
     - 
     - 
     - 0
     - 0, five antenna rounds
     - 
     - 
   * - eco-10
     - route-15, c02efc6
     - post-route repair, two rounds, with the SRAM-input and near-capacitance steps
     - +0.007 (stage's own extraction)
     - 0
     - +0.085
     - 
     - 
     - 
     - 
   * - signoff-8
     - eco-10, make signoff-record
     - sign-off, whole: FAIL, 26 checks pass; electrical failed on stale pending rows; slack and clocks open
     - +0.007 (functional); -0.058 (shift, fast)
     - 
     - +0.032 (shift, fast)
     - 
     - DRC clean; LVS 25 of 25
     - 
     - 1.113
   * - signoff-t8b
     - eco-10, signoff --only electrical,slack,clocks with the updated pending rows
     - sign-off in part: electrical passes, slack and clocks open
     - +0.007 (functional)
     - 
     - +0.032 (shift, fast)
     - 
     - 
     - 
     - 
   * - strict-6
     - GDS of eco-10, make antenna-strict
     - stricter antenna reading: 4 gate areas at 200.4 and 200.5 against 200
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-11
     - route-15, a trial of flow/eco.tcl not committed
     - post-route repair with the clock-slew buffers and the port skew guard
     - +0.044 (stage's own extraction)
     - 0
     - +0.084
     - 
     - 
     - 
     - 
   * - signoff-t11
     - eco-11, signoff --only electrical,slack,clocks
     - sign-off in part: clock slew 3 pins, shift setup met; shift hold -0.047 (ring_din), 2 SRAM slew pins; core_clk skew 0.799 at slow
     - +0.031 (functional)
     - 
     - -0.047 (shift, slow)
     - 
     - 
     - 
     - 
   * - eco-12
     - route-15, a trial of flow/eco.tcl not committed
     - clock driver copies by odb: stopped, 6 copy nets unrouted (FLW-0971)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-13
     - route-15, a trial of flow/eco.tcl not committed
     - as eco-12 with the copy nets' loads reconnected: stopped, the same 6 nets unrouted
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-14
     - route-15, 9e9ab85
     - clock driver copies by insert_buffer (40), SRAM-input and ring_din margins
     - -0.074 (stage's own extraction)
     - -0.133
     - +0.082
     - 
     - 
     - 
     - 
   * - signoff-t14
     - eco-14, signoff --only electrical,slack,clocks
     - sign-off in part: electrical passes, clock slew passes, shift met; functional setup -0.074 (3 endpoints); core_clk skew 0.811 at slow
     - -0.074 (functional)
     - -0.133
     - +0.038
     - 
     - 
     - 
     - 
   * - eco-15
     - route-15, a trial of flow/eco.tcl not committed (copies beside macros, setup margin 0.10)
     - stopped: the last detailed route left 90 shorts to the straps of obuf_lo (FLW-0978)
     - +0.107 (round 2 estimates)
     - 
     - 
     - 
     - 90 shorts
     - 
     - 
   * - eco-16
     - route-15, 42a1e75
     - post-route repair: clock driver copies off the output buffer SRAMs, setup margin 0.10
     - +0.088 (stage's own extraction)
     - 0
     - +0.085
     - 
     - 0
     - 
     - 
   * - signoff-9
     - eco-16, make signoff-record
     - sign-off, whole: FAIL, 26 checks pass; slack failed on a stale pending row only, electrical on 1 capacitance pin; clocks open (2 slew pins, port skew 1.356)
     - +0.088 (functional); +0.008 (shift, fast)
     - 0
     - +0.034 (shift, fast)
     - 
     - DRC clean; LVS 25 of 25
     - 56,705 placed
     - 1.116
   * - strict-7
     - GDS of eco-16, make antenna-strict
     - stricter antenna reading: the same 4 gate areas at 200.4 and 200.5 against 200
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-t9b
     - eco-16, signoff --only electrical,slack,clocks with the updated pending rows
     - sign-off in part: slack passes, electrical and clocks open on their rows
     - +0.088 (functional)
     - 
     - +0.034 (shift, fast)
     - 
     - 
     - 
     - 
   * - eco-t17
     - eco-16's routed database, a touch-up of design rules after the last reroute (trial of a52bd25's ECO with the step added, withdrawn)
     - ECO touch-up only, stopped before its second reroute
     - -0.952 (stage's own extraction after the first touch-up)
     - -5.563
     - +0.085
     - 
     - 
     - 
     - 
   * - route-16
     - clean clone of a52bd25, release run
     - synthesis to route, same checksums as route-15
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
   * - eco-17
     - route-16, a52bd25
     - post-route repair of the release
     - +0.110 (stage's own extraction)
     - 0
     - +0.085
     - 
     - 0
     - 
     - 
   * - signoff-10
     - eco-17, make signoff-record, release run
     - sign-off, whole: OPEN, 26 checks pass; clocks and electrical fail on pending rows only (2 slew pins, port skew 1.356, 1 capacitance pin)
     - +0.110 (functional); +0.020 (shift, fast)
     - 0
     - +0.034 (shift, fast)
     - 
     - DRC clean; LVS 25 of 25
     - 56,704 placed
     - 1.116
   * - strict-8
     - GDS of eco-17, make antenna-strict
     - stricter antenna reading: the same 4 gate areas at 200.4 and 200.5 against 200
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - handoff-3
     - eco-17, make handoff
     - hand-off views of the first release run, all 12 files written
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-t18
     - eco-17, touch-up alone: long-net repeater and clock driver copies on the final extraction
     - ECO touch-up, one repeater, 2 nets routed
     - +0.110 (stage's own extraction)
     - 0
     - +0.085
     - 
     - 0
     - 
     - 
   * - signoff-t18
     - eco-t18, signoff --only electrical,slack,clocks
     - capacitance clean (row to remove), slack 42 of 42, clocks open on 2 slew pins and port skew
     - +0.110 (functional)
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-17
     - clean clone of 24a2564, release run
     - synthesis to route, same checksums as route-15 and route-16
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
   * - eco-18
     - route-17, 24a2564
     - post-route repair of the release with its touch-up
     - +0.110 (stage's own extraction)
     - 0
     - +0.085
     - 
     - 0
     - 
     - 
   * - signoff-11
     - eco-18, make signoff-record, release run of release 1.0
     - sign-off, whole: OPEN, 27 checks pass; clocks fail on pending rows only (2 slew pins, port skew 1.356)
     - +0.110 (functional); +0.020 (shift, fast)
     - 0
     - +0.034 (shift, fast)
     - 
     - DRC clean; LVS 25 of 25
     - 56,705 placed
     - 1.116
   * - strict-9
     - GDS of eco-18, make antenna-strict
     - stricter antenna reading: the same 4 gate areas at 200.4 and 200.5 against 200
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - handoff-4
     - eco-18, make handoff
     - hand-off views of release 1.0, all 12 files written
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - pads-t1
     - eco-18, east pads moved in copies (tests/package/pad_trial.py)
     - package check: 4.65 mm with the east supply pads moved north, 4.56 mm with the east edge spread (west side then longest); pad ring kept
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-19
     - copy of route-17, 2f20426 (development build)
     - post-route repair with antenna rounds at a ratio of 190 and drivers beside macros: stopped in round 2 with DRT-0073 on a moved driver off the rows
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-18
     - clean clone of 9dd132f, release run 1.1
     - synthesis to route
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
   * - eco-19r
     - route-18, 9dd132f
     - post-route repair of the release run: stopped with FLW-0978, 80 Metal5 shorts of a clock net across bank 0
     - +0.053 (stage's own extraction)
     - 0
     - +0.085
     - 
     - 80 shorts
     - 
     - 
   * - eco-20
     - route-18, 62d7adb
     - post-route repair of release 1.1: 146 and 8 diodes at a ratio of 190, the bank 7 copy moved beside the bank
     - +0.105 (stage's own extraction)
     - 0
     - +0.073
     - 
     - 0
     - 
     - 
   * - signoff-12
     - eco-20, make signoff-record, release run 1.1
     - sign-off, whole: FAIL, 27 checks pass; clocks fail on the port skew (pending) and on the clock slew row with nothing left under it
     - +0.105 (functional); +0.022 (shift, fast)
     - 0
     - +0.034 (shift, fast)
     - 
     - DRC clean; LVS 25 of 25
     - 56,755 placed
     - 1.116
   * - signoff-13
     - eco-20, make signoff-record with the two rows removed (d971b5f)
     - sign-off, whole, same database: OPEN, 27 checks pass; clocks fail on the port skew only (1.351 ns, pending)
     - +0.105 (functional); +0.022 (shift, fast)
     - 0
     - +0.034 (shift, fast)
     - 
     - DRC clean; LVS 25 of 25
     - 56,755 placed
     - 1.116
   * - strict-10
     - GDS of eco-20, make antenna-strict
     - stricter antenna reading: no gate flagged
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - handoff-5
     - eco-20, make handoff
     - hand-off views of release 1.1, all 12 files written
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - func-3
     - 3cb84c1, signoff run --only lock,design,bench,mutants,coverage
     - function checks of RTL b2c015b: pass; twelve bench runs, 26 of 30 and 18 of 20 mutants, lines 100%, branches 99.5%
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-19t
     - eb027da (merge and expiry only), make route
     - trial: stopped in detailed routing for later RTL changes
     - +0.085 (after the tree)
     - 0
     - +0.030
     - 
     - 
     - 39,870 logic cells at synthesis
     - 
   * - route-19
     - clean clone of b2c015b, release run 1.2
     - synthesis to route (an earlier start at 3b02363 stopped in detailed routing)
     - +0.018 (after the tree)
     - 0
     - +0.030
     - 0
     - 0
     - 40,597 logic cells at synthesis
     - 
   * - eco-21
     - route-19, b2c015b
     - post-route repair: stopped with FLW-0971, net15912 (a touch-up repeater's output) unrouted; shift setup missed on the stage's estimates
     - +0.134 (functional, stage's own extraction); shift -0.371 slow, -0.276 fast
     - 0 (functional); -20.4 (shift)
     - +0.071
     - 
     - 0 router violations
     - 
     - 
   * - eco-21r
     - route-19, 64e31d5
     - post-route repair again, with unrouted nets' pins taken off and put back: the same stop on net15912 (FLW-0971); change taken out
     - +0.134 (functional, stage's own extraction)
     - 0
     - +0.071
     - 
     - 0 router violations
     - 
     - 
   * - eco-21t
     - touch-up input of eco-21, 55de453 (touch-up alone)
     - the touch-up with the incremental global route opened before its repair: the repeater's net routed, nothing left unrouted
     - +0.134 (functional); shift -0.593 slow, -0.163 fast (no relief yet)
     - 0
     - +0.071
     - 
     - 0 router violations
     - 
     - 
   * - eco-22
     - route-19, 55de453
     - post-route repair with the touch-up mended and hold cells on missed shift paths relieved: stopped in round 2 with RSZ-0074 on the scan enable tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-23
     - route-19, 4bb036e
     - delay cells behind the falling-edge registers' clock inverters; stopped in round 1 (the round's SPEF read again after the step, 30 phantom capacitance misses)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-24
     - route-19, 81359cc
     - the same, with insert_buffer's own estimates: finished (finish, signoff-14)
     - +0.105 (functional, stage's own extraction); shift +0.124 slow, -0.007 fast
     - 0 (functional); -0.026 (shift)
     - +0.071
     - 
     - 0 router violations
     - 
     - 
   * - eco-25
     - route-19, c40cc3b
     - larger delay cells where one is not enough; stopped in round 1 (cells sized before the hold cells' relief, 82 of 0.59 ns)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-26
     - route-19, 0599bef
     - the relief ahead of the delay cells; stopped in round 1 for the fixes of signoff-14
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-27
     - route-19, 2e472cd
     - slew repeaters, SRAM input slew and a far-sink clock buffer in the ECO; stopped in its first antenna round (23 shorts of a clock net to the straps over a macro)
     - 
     - 
     - 
     - 
     - 23 shorts
     - 
     - 
   * - eco-28
     - route-19, 7ca6c5d
     - the far-sink clock buffer kept off macros; stopped in its first antenna round (28 shorts of the same clock net to the straps)
     - +0.120 (functional, round's estimates); shift +0.335 slow, +0.079 fast
     - 0
     - +0.120
     - 
     - 28 shorts
     - 
     - 
   * - signoff-14
     - eco-24, make signoff-record (clean clone of 81359cc)
     - sign-off, whole: FAIL, 23 checks pass; shift setup -0.011 ns at fast, 9 slew pins, 3 clock-slew pins, port skew at every corner, one unlisted crossing, die area over its goal
     - +0.105 (functional); -0.011 (shift, fast)
     - 0 (functional); -0.054 (shift)
     - +0.064 (shift, fast); +0.077 (functional)
     - 
     - DRC clean; LVS 25 of 25
     - 
     - 1.138
   * - strict-11
     - GDS of eco-24, make antenna-strict
     - stricter antenna reading: no gate flagged
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - func-4
     - 8bd0147, signoff run --only lock,design,bench,mutants,coverage
     - function checks of RTL 1dc83be: pass; twelve bench runs, 27 of 30 and 18 of 20 mutants, lines 100%, branches 99.75%
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-20a
     - 5ee8e40, make route
     - stopped at the tree stage for the FIFO count change (52.8% at the floorplan)
     - 
     - 
     - 
     - 
     - 
     - 41,832 logic cells at synthesis
     - 
   * - route-20b
     - 3d7f652, make route
     - stopped in the route stage's antenna rounds for the NEWEST count change
     - +0.076 (after the tree)
     - 0
     - +0.030
     - 
     - 
     - 
     - 
   * - eco-28t
     - route-19, b2a8ca6 (a variant of 626ddfc that still makes buffers across a bank), make eco
     - trial of the clock-copy rule, stopped in the second antenna round: round 2 and the first antenna round routed with no violation, where eco-28 left 16 and 28 Metal5 shorts
     - +0.117 (functional, round 2's estimates); shift +0.325 slow, +0.077 fast
     - 0
     - +0.050
     - 
     - 0
     - 
     - 
   * - route-20
     - clean clone of 1dc83be, release run 1.3
     - synthesis to route at 7 threads, fixed core outline
     - +0.067 (after the tree); shift -0.015
     - 0
     - +0.030
     - 0
     - 0
     - 41,873 logic cells at synthesis, 52.9% at the floorplan
     - 
   * - eco-29
     - route-20, 626ddfc
     - post-route repair, release run 1.3: every detailed route without violation; 104 fall delay cells; 11 clock nets left over the touch-up's bound
     - -0.219 (functional, final extraction); shift +0.039 slow, +0.266 fast
     - -0.468
     - +0.091 (functional); +0.068 (shift)
     - 
     - 0
     - 
     - 
   * - eco-30
     - eco-29, 0096f4c, make eco-extra
     - one more round at a 0.30 ns setup margin: stopped by RSZ-0074 in its first repair (guides of moved nets)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-21t
     - route-20's synthesis and floorplan, 59d212c, make place
     - scan stitch with first stages off every segment's end: check-floorplan met every target, no first stage feeds a lockup latch
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-15
     - eco-29, make signoff-record (clean clone of 1dc83be, repair of 626ddfc)
     - sign-off, whole: FAIL, 23 checks pass; functional setup -0.219 ns at slow, one slew pin, 28 clock-slew pins, shift port skew at slow and typical, four crossings; die area met. Own checks: core_clk skew 1.147 ns, insertion 4.208 ns, fe2_clk skew 0.462 ns, bank 4 request, bond wire
     - -0.219 (functional, slow)
     - -0.468
     - +0.055
     - 
     - DRC clean; LVS 25 of 25
     - 44,564 cells at synthesis (sign-off's count)
     - 1.165
   * - strict-12
     - GDS of eco-29, make antenna-strict
     - stricter antenna reading: no gate flagged
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - handoff-6
     - eco-29, make handoff
     - hand-off views of the new RTL's layout, which is not signed off: every view written
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-31
     - route-20, trial commit a1707ec in its clone (b2a8ca6's copy rule, 0.30 ns setup margin), make eco
     - stopped by RSZ-0074 in round 2's repair design (u_xbar/net8714, a moved pin off its guides); round 1: 39 copies and 28 buffers
     - -0.407 (functional, round 1 routed)
     - -2.131
     - -0.008 (functional, fast)
     - 
     - 0
     - 
     - 
   * - route-21
     - place-21t (route-20's synthesis and floorplan, placement of 59d212c), clone of 4709cf8, make route at 8 threads
     - tree and route: a reset tree for output_rst_n (112 loads, 0.447 ns at slow), global-route repair on the ECO's scaled RC (-0.221 ns on 3 endpoints there); routed and extracted -0.436 ns with 65 slew and 34 capacitance misses (route-20: -1.359 ns, 152 and 86)
     - +0.187 (after the tree); shift +0.001
     - 0
     - +0.030
     - 0
     - 0
     - 
     - 
   * - eco-32
     - route-21, 4923249, make eco
     - post-route repair: round 1 routed at +0.281 ns; stopped by RSZ-0074 in round 2's repair design after a fresh global route of the whole design (u_xbar/bank7/net8670, a route to 3 of 4 pins)
     - +0.281 (functional, round 1 routed)
     - 0
     - +0.068 (functional, fast)
     - 
     - 0
     - 
     - 
   * - eco-33
     - route-21, cc97280, make eco at 12 threads (28 minutes)
     - post-route repair, release run 1.4: one round, 37 driver copies and 31 buffers on 26 clock nets, 74 falling-edge delay cells within the latest port register's arrival, 135 diodes, two touch-ups; every detailed route without violation; 3 clock nets left over the touch-up's bound
     - +0.254 (functional, final extraction); shift +0.020 slow, +0.033 fast
     - 0
     - +0.068 (functional); +0.031 (shift)
     - 
     - 0
     - 
     - 
   * - signoff-16
     - eco-33, make signoff-record (clone of cc97280 on route-21)
     - sign-off, whole: FAIL, 26 checks pass; timing met in both modes at every corner and crossings pass; fails on two SRAM input slew pins, clock slew (2 pins, 189.6 ps at typical) and shift port skew at slow (1.663 ns, pending) and typical (1.339 ns). Own checks: core_clk skew 1.209 ns and insertion 4.263 ns, fe2_clk skew 0.455 ns, bond wire
     - +0.254 (functional, slow); shift +0.068 slow, +0.021 fast
     - 0
     - +0.024 (shift, fast); +0.068 (functional, fast)
     - 
     - DRC clean; LVS 25 of 25
     - 44,564 cells at synthesis (sign-off's count)
     - 1.166
   * - strict-13
     - GDS of eco-33, make antenna-strict
     - stricter antenna reading: no gate flagged
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - handoff-7
     - eco-33, make handoff
     - hand-off views of eco-33, which is not signed off: every view written
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-34t
     - route-21, trial commits 57ffe49 to 6c1d420 in their clone (leaf drivers moved beside a macro across it; far pins' nets routed globally again), make eco, twice
     - stopped twice by the stage's own check (FLW-0981): after the driver of an output-clock leaf moved south of obuf_lo, its input and output nets kept guides 284 and 22 um from its pins, whether a pin was taken off and put back or the cell moved one site and back inside an incremental route
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-34
     - route-21, d031438, make eco at 8 threads (37 minutes)
     - post-route repair, release run 1.4: as eco-33, with the SRAM bus pins found (six cells raised, one repeater); every detailed route without violation; no slew, capacitance or fanout miss in either mode; 3 clock nets left over the touch-up's bound
     - +0.276 (functional, final extraction); shift +0.017 slow, +0.031 fast
     - 0
     - +0.068 (functional); +0.030 (shift)
     - 
     - 0
     - 
     - 
   * - signoff-17
     - eco-34, make signoff-record (clone of d031438 on route-21), release run 1.4
     - sign-off, whole: FAIL, 27 checks pass, clocks fail only: clock slew (2 pins, 189.7 ps at typical) and shift port skew at slow (1.664 ns, then the only pending item) and typical (1.340 ns). Own checks: core_clk skew 1.238 ns and insertion 4.291 ns, fe2_clk skew 0.455 ns, bond wire
     - +0.276 (functional, slow); shift +0.064 slow, +0.020 fast
     - 0
     - +0.068 (functional, fast); +0.023 (shift, fast)
     - 
     - DRC clean; LVS 25 of 25
     - 44,564 cells at synthesis (sign-off's count)
     - 1.166
   * - signoff-17c
     - eco-34, signoff run --only clocks at 3577b56 (the three other items added to signoff/pending)
     - the clocks check alone: OPEN, its four failing items all listed as pending
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - strict-14
     - GDS of eco-34, make antenna-strict
     - stricter antenna reading: no gate flagged
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - handoff-8
     - eco-34, make handoff
     - hand-off views of eco-34, which is not signed off: every view written
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-22
     - RTL 54ef72b, flow before 248c52b, make place
     - placement of the mended RTL: stopped in the placement report's global route by GRT-0228, on the pin row of obuf_hi with the unbuilt core_clk_in net routed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-23
     - RTL 54ef72b, flow 248c52b, make place
     - placement of the mended RTL, the report's global route skipping nets of over 1,000 pins: 48,855 logic cells at synthesis (41,873 before), starting utilization 56.2% against 52%
     - 
     - 
     - 
     - 1,035
     - 
     - 48,855 logic
     - 
   * - cts-22
     - place-23, flow 248c52b, make cts
     - stopped in the clock trim: a variable of the hook script was read outside the procedure that ORFS sources it in
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-23
     - place-23, clock trim of core_clk alone
     - tree stage with the trim on core_clk's early leaves; replaced by cts-24 before its figures were written down
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-24
     - place-23, flow 3c74981 (trim on core_clk and fe0_clk to fe3_clk), make cts report-clocks
     - core_clk 3.617 to 4.143 ns at slow (skew 0.526 ns, insertion over 4.0 ns), link clocks' skew 0.352 to 0.391 ns; 63,756 instances
     - +0.005
     - 
     - +0.030
     - 
     - 
     - 63,756 instances
     - 
   * - route-22
     - cts-24, make route
     - stopped in global route (overflow 34 at the stop; core_clk arrivals 3.014 to 3.631 ns in its balance report) when commit 6deb227 changed the RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-24
     - RTL 6deb227, flow ea23e82, make place at 12 threads in a fresh clone (release run 1.5)
     - placement of the RTL with the (W + 1)-tick minimum time: 48,790 logic cells at synthesis, starting utilization 56.2% (listed miss); worst path the span timer's reset into u_module3's prescaler, before repair
     - -0.683
     - -12.975
     - +0.066
     - 1,340
     - 
     - 56,570 placed
     - 
   * - cts-25
     - place-24, flow ea23e82, make cts report-clocks
     - core_clk 4.115 to 5.166 ns at slow (skew 1.051 ns, insertion 5.166 ns): before the trim nine clock gates 73 to 676 um from their subtrees' root buffers set a late end of 4.31 ns (99.8th percentile); the trim then delayed nets that fed both registers and buffers, so whole subtrees twice (1,631 and 1,575 leaves with 4,114 cells). Route stopped at once
     - +0.003
     - 0
     - +0.030
     - 
     - 
     - 66,913 instances
     - 
   * - cts-26
     - place-24, 3872707 (gates moved beside their loads, trim on register-only leaves), make cts report-clocks
     - core_clk 2.797 to 3.732 ns at slow (skew 0.935 ns, insertion 3.732 ns); 15 gates moved, 10 with a buffer; the leaf test turned away nets that carry a clkload cell, so early gated leaves kept their 2.80 ns; link clocks' skew 0.358 to 0.561 ns
     - +0.024
     - 0
     - +0.030
     - 
     - 
     - 62,587 instances
     - 
   * - cts-27
     - place-24, the trim's leaf test passing over clkload cells, make cts report-clocks
     - core_clk 3.094 to 3.728 ns at slow (skew 0.634 ns, insertion 3.728 ns), 0.544 ns at fast; link clocks' skew 0.358 to 0.392 ns at slow; 470 trim cells on core_clk, 52 on the link clocks
     - +0.027
     - 0
     - +0.030
     - 
     - 
     - 62,669 instances
     - 
   * - sweep-1
     - RTL 6deb227, tb/bound_sweep.py --interaction, D 0, reset P and W, TICK_DIVIDER 0
     - bound case with nine words on the waited-for link: no hit lost up to TIMEOUT 100, first loss at 101; the bound allows 67
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - sweep-2
     - as sweep-1 at D 16
     - no hit lost up to TIMEOUT 83, first loss at 84; the bound allows 51
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - func-5
     - 11b5e14 (RTL 6deb227 with the bench of the mends), make function at 3 threads
     - function checks: lock, design, bench (12 runs, 21 items), coverage (100% of lines, 99.76% of branches, rtl/evr_module.sv:443 else not reached) and mutants (27 of 30, control 19 of 20 with 2 proved equivalent) pass; bench figures unchanged (lookup 5, window to buffer 27, 49.99 hits per us with none lost, intake 4.000, 25.00 records per us)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-23
     - cts-27, make route at 12 threads
     - global route without overflow; core_clk balanced at global route from 2.725-3.676 ns to 2.963-3.456 ns (0.493 ns); repair ended at -0.343 ns on the scaled RC (bank 4's issued_half); detailed route 2 h 18 min, clean after four antenna passes
     - -0.343 (scaled RC, global route)
     - 
     - 
     - 0
     - 0
     - 
     - 
   * - eco-35t
     - route-23, 3a475d0 flow, make eco
     - stopped in round 1 with EST-0104 at the fall delay step's first insert_buffer, after two hold cells on missed shift setup paths were swapped by replace_cell outside the resizer
     - -0.626 (routed, first extraction)
     - -2.822
     - -0.054
     - 
     - 
     - 
     - 
   * - eco-35
     - route-23, 2f6cf19, make eco at 12 threads (57 minutes), release run 1.5
     - post-route repair: 10 driver copies and 21 buffers on 17 clock nets, 6 left (four output-clock leaves north of obuf_lo); the hold-cell swap and the extraction read again put the functional setup at -1.916 ns on its estimates, repaired back to -0.524 ns; every detailed route without violation (131 and 16 diodes)
     - -0.503 (final extraction); shift +0.043 slow, +0.136 fast
     - -0.503
     - -0.078 (functional and shift)
     - 
     - 0
     - 
     - 
   * - signoff-18
     - eco-35, make signoff-record (clone of 2f6cf19 on route-23), release run 1.5
     - sign-off, whole: FAIL, 25 checks pass, drc and slack fail, clocks OPEN; slack fails (setup -0.503 ns at slow on u_merge/horizon_clear[0]; hold -0.314 ns at slow, -0.202 at typical, -0.114 at fast on 3 to 5 endpoints into u_module1's descriptor registers), clocks OPEN on clock slew at typical (298.6 ps on 29 pins) and shift port skew (1.700 ns slow, 1.342 ns typical); DRC fails on GFil.g (GatPoly density 14.99% against 15.00%); LVS 25 of 25, equivalence, gate-level simulation, bench, power (75.2 mW) and IR drop (0.38% on VSS) pass; own checks: four-state, scan shift (16 chains) and the lookup paths pass (setup +0.166 ns, hold +0.149 ns and up), pads but the bond wire (4.71 mm); core_clk skew 1.434 ns (3.221 to 4.655 ns) and insertion 4.655 ns, routed utilization 64.3% against 60%; link clocks' skew 0.315 to 0.396 ns; current density (1,036,322 items) and signal layers pass
     - -0.503 (functional, slow)
     - -0.503
     - -0.114 (functional, fast)
     - 
     - 1 (GFil.g); LVS 25 of 25
     - 48,790 logic cells at synthesis
     - 
   * - strict-15
     - GDS of eco-35, make antenna-strict
     - stricter antenna reading: no gate flagged
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-25, cts-28, route-24
     - RTL 6deb227, cdd4b89, make route at 12 threads (release run 1.6; the build folder of release run 1.5 was gone)
     - repeat place-24, cts-27 and route-23: 470 trim cells on core_clk, balance at global route 2.963 to 3.456 ns, repair at global route 402 s; detailed route 2 h 22 min, clean after four antenna passes (472, 44, 9, 2)
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
   * - fill-1
     - cts-28's database with filler cells, streamed; flow/seal_fill.py of 2f6cf19 and of cdd4b89 on the same GDS
     - the fill adds 2.3% of the die in GatPoly with 2.7 um stripes kept 12 um from the bond pads, 2.9% with 2.8 um stripes kept 1.5 um from them; a short own reading of GFil.b, c, d and e finds no marker on either
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-36
     - route-24, 2f75725, make eco at 12 threads (76 minutes), then make finish, release run 1.6
     - post-route repair: the reads after the port skew step and the hold-cell swap left 2,183 changed nets on estimates and the rest extracted; round 1 ended at +0.249 ns on its estimates; the first touch-up extraction read -0.161 ns of setup and -0.268 ns of hold at slow (8 endpoints), which its repair (2 buffers, 3 resized, 5 hold buffers) and a reroute of 30 nets mended; 5 clock nets left over the ECO's slew bound (their drivers' input wires would cross a macro); fill 2.8% of the die in GatPoly
     - +0.139 (final extraction); shift +0.047 slow, +0.141 fast
     - 0
     - +0.069 (functional, fast); shift +0.015 slow
     - 
     - 0
     - 
     - 
   * - signoff-19
     - eco-36, make signoff-record at 2f75725, release run 1.6
     - sign-off, whole: OPEN, 28 checks pass, clocks open on its pending items only (clock slew 304.5 ps at typical on 29 pins; shift port skew 1.697 ns slow, 1.341 ns typical); slack passes in both modes at every corner (functional setup +0.139 ns at slow, hold +0.070 ns at fast, shift hold +0.015 ns at slow); DRC clean with GFil.g; LVS 25 of 25; power 75.2 mW, IR 0.38% on VSS; own checks: four-state, scan shift (16 chains), lookup paths (setup +0.255 ns, hold +0.150 ns and up) and pads but the bond wire (4.71 mm) pass; core_clk skew 1.428 ns (3.219 to 4.647 ns) and insertion 4.647 ns at slow, 0.561 ns skew at fast, routed utilization 64.3% against 60% miss; link clocks' skew 0.315 to 0.396 ns; current density (1,035,533 items) and signal layers pass
     - +0.139 (functional, slow)
     - 0
     - +0.015 (shift, slow)
     - 
     - 0; LVS 25 of 25
     - 48,786 logic cells (sign-off's count)
     - 
   * - strict-16
     - GDS of eco-36, make antenna-strict
     - stricter antenna reading: no gate flagged
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Runs cts-1 to cts-3 are timed with propagated clocks, each corner in a
session of its own, and their cell counts are of standard cells. The
records of the runs from place-8 on are in the page on routing, except
those of cts-4, cts-6, cts-7, cts-t1 to cts-t9 and cts-10r to cts-13,
which are in the page on the clock tree.

The cell counts of the placement runs include the buffers of placement's
repair and of scan stitching (1,234 of them in the scan-enable tree that
cts-4 rebuilt on place-10), the grouped tie cells (676 when the grouping
came in, see the page on placement) and 36 lockup latches. The cell area is
that of the placed standard cells with scan flops, which the core is sized
from.
