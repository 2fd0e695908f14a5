=============
Design review
=============

Before any design work the architecture plan was reviewed against the
statement of work by working concrete cases through it. Each finding R1 to R16
below came with a failing case and changed the plan as the fix column says.
Rows L1 to L8 are cases found later in the design, with their resolution in
it, and rows L9 to L16 review later changes to the clock structure, the
post-route repair and the lookup return in the same way. Rows L17 to L20 are
defects found by driving the chip at its ports, and rows L21 to L24 come from
the review of their fixes, which changed the merge, the timestamps and the
output link. Rows L25 to L27 are defects found the same way in those fixes,
rows L28 and L29 come from the review of their mends, and rows L30 to L32
are defects found at the ports in those mends. Bench runs are named
by their ``+test`` argument. Sign-off figures come from signoff-21, the
whole sign-off run of release 1.7 (layout eco-40), unless another run is
named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Module 1's cluster at ts 100 is still in lookup when its closing hit
       at ts 112 moves its horizon to 104. The merge writes module 0's
       cluster at ts 102, then 100, and the coincident pair leaves as two
       events.
     - serious
     - The horizon is the ts of the module's oldest cluster not yet taken by
       the merge, and NEWEST - P - W only with nothing in flight. Idle needs
       an empty FIFO, no window and an empty pipeline.
     - ``+test=windows``, coincident clusters on two modules with 5 and 1
       lookups
   * - R2
     - The cathode and pixel 40 (below threshold) arrive before their trigger
       at pixel 41. The window holds neither, so there is no depth bin and
       the energy is 70% of the true value.
     - serious
     - Hits within PRETRIGGER_LENGTH are kept as candidates, and a trigger
       claims them.
     - ``+test=windows``, trigger last and cathode first
   * - R3
     - An output-link reset takes the read pointer from 200 to 0 while the
       write side keeps 300. The Gray jump lets 200 records go out twice.
     - serious
     - The output-link reset covers both pointers and their synchronizers.
       The merge sees the buffer full until both sides leave reset, and held
       records are discarded and counted.
     - ``+test=output_reset``, output-link reset with a backlog and records
       waiting for the first cycle after it
   * - R4
     - Under scan, a 1 shifted through a soft-reset flop resets a whole
       domain in mid-shift, so no chain shifts cleanly.
     - serious
     - With ``test_mode`` high every reset wrapper passes ``rst_n`` straight
       through.
     - scan shift simulation through every chain, with a 1 in every
       soft-reset flop: all 16 chains shift on place-6 and on the routed
       database of every closure run, eco-40 included (own checks of
       signoff-21). A run with the bypass removed, which must fail, has not
       been made
   * - R5
     - Link 2 is reset after two of five lookups were granted. The returns
       complete the next cluster's sum, which carries the old timestamp.
     - serious
     - A link reset also covers its correction unit and merge input, the
       crossbar drops returns for a lane in reset, and the merge counts the
       module as idle.
     - ``+test=link_reset``, each link reset alone with a five-lookup cluster
       in lookup, and hits through the reset
   * - R6
     - 10 pF on each output exceeds the output pad's own Liberty limits
       (2.6 pF and 2.5 ns), so the electrical check fails on every output.
     - serious
     - ``sg13g2_IOPadOut30mA`` on every output, and each output pad pin
       listed in the sign-off configuration with the reason that the board
       load lies within the pad's tables.
     - sign-off electrical check at every corner: the output pad pins are
       held to their tables, and signoff-21 has no electrical miss
   * - R7
     - The pads spend 0.63 ns of the 1.2 ns DDR window at the slow corner,
       and a forwarded clock on a tree of its own leaves about 0.16 ns for
       skew across eighteen pads.
     - serious
     - ``out_clk`` leaves through the same DDR register pair as the data,
       with inputs 1 and 0, and each pair sits at its pad on a balanced
       ``out_refclk`` branch, within 0.25 + 0.63 + skew <= 1.2 ns. After
       the first tree the derate on the shared ``out_refclk`` path made the
       budget one-sided, so every pad is driven by an OR cell and
       ``out_clk`` holds its high phase one mux delay longer (specification,
       section DDR output).
     - sign-off timing of ``out_data`` and ``out_valid`` against
       ``out_clk``, both edges, at every corner: output setup +0.035 ns at
       slow and output hold +0.147 ns at slow in signoff-21
   * - R8
     - The banks' supply pins are about 200 Metal4 bars across the whole
       width, so Metal5 power at one end leaves nearly all of them unfed, and
       straps over the bank take signal tracks.
     - serious
     - Metal5 straps across every bank with vias to every bar,
       ``VDDARRAY!`` on VDD, and an over-bank track budget that counts them.
     - sign-off grid and IR drop: every macro supply pin reaches the grid
       and the drop is 0.38% on VSS (signoff-21, an estimate from the
       workload's activity), and the over-bank Metal5 budget of the design
       specification
   * - R9
     - With both buffer macros rotated into the east band, about 440 vertical
       tracks remain beside them for at least 434 wires, before halos, cells
       or clock.
     - serious
     - The buffers sit unrotated as a facing pair below the bank column, and
       the east band keeps its full width.
     - global route of the placed design: the estimate on place-6
       overflowed (723) at bank channel mouths, not beside the buffers, and
       the route stage's global route ended with no overflow from route-8 on
       (route-24, on which eco-40 is built, the latest); the east band
       budget of the design specification
   * - R10
     - The unit estimates add up to 33,700 cells before ties, clock tree and
       repair buffers, so depth 12 lands near 36,000 placed cells.
     - serious
     - Totals corrected, about 300 cells per depth step per module, ties
       shared at eight loads, and ``WINDOW_DEPTH`` set after the first
       synthesis.
     - first synthesis, 56,619 cells at depth 12, from which
       ``WINDOW_DEPTH`` is 8
   * - R11
     - The locked ceiling of 64,000 cells lets synthesis hold far more than
       the 32,000 target before the size check fails.
     - serious
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The target is held by the placed-cell
       count and the choice of ``WINDOW_DEPTH``.
     - placed-cell count of the placement run against 32,000: missed,
       56,570 standard cells in place-25, and the target stands as missed
   * - R12
     - The latency stages summed to 31 cycles at depth 12, not the total
       given, and clustering had no stage.
     - minor
     - Stage table with clustering beside the depth bin. As built, the
       depth bin is computed while the window fills.
     - ``+test=latency``, 27 cycles at depth 8 (signoff-21 bench)
   * - R13
     - The links have no flow control, so hits per microsecond only restates
       the send rate, and a module taking one hit per 8 cycles would pass.
     - minor
     - A run with one link clocked faster than its module can take, measuring
       core cycles per accepted hit (at most 4.05).
     - ``+test=intake``, 4.000 core cycles per hit (signoff-21 bench)
   * - R14
     - Lost-hit and framing-error counts kept in a link domain are read in
       the core as multi-bit values, so 7 to 8 can read as 15 or 0.
     - minor
     - One toggle per event through a synchronizer into counters in the core.
     - ``+test=errors`` (framing errors), ``+test=holdoff`` (FIFO overflow),
       sign-off clock-domain crossing check: passes (signoff-logic-1)
   * - R15
     - A long hold-off stalls module 0 with 3 of 7 hits gathered, and the
       timeout closes the window early, splitting the event.
     - minor
     - The timeout counts only cycles in which the module is not stalled and
       its FIFO is empty.
     - ``+test=holdoff``, hold-off during an open window
   * - R16
     - The bank data pins need 1.05 ns of hold at the slow corner, which
       would take hundreds of delay cells.
     - minor
     - Write data, mask and register-file address launched from a
       falling-edge register.
     - sign-off hold at every corner: met in both modes in signoff-21. The
       address and enable pins, launched on the rising edge, meet hold at
       the fast corner by +0.154 ns at least (``make lookup-slack`` on the
       parasitics of signoff-21)
   * - L1
     - Link 3 sends one hit below threshold and then stays quiet. The
       candidate is never claimed or aged, module 3 never goes idle, and its
       horizon stops the merge.
     - serious
     - After TIMEOUT unstalled cycles with an empty FIFO and no window the
       candidates are discarded, NEWEST becomes invalid and the module goes
       idle.
     - ``+test=windows``, one sub-threshold hit on a quiet link
   * - L2
     - Modules 0 and 1 see one interaction. Module 0's record is written and
       a newer record starts the next event before module 1's cluster leaves
       lookup, so that cluster starts a third event.
     - serious
     - Records leave strictly in (ts, module) order, and an event takes every
       record within COINCIDENCE_WINDOW of its first record. Horizons hold
       back anything newer than a module's clusters in flight.
     - ``+test=windows``, the same coincident clusters, and both sides of
       the coincidence window
   * - L3
     - A link 2 soft reset asserted asynchronously in ``core_clk`` can glitch
       a shared arbiter while lane 0 reads the same bank.
     - serious
     - Soft resets are synchronous inside ``core_clk``, only ``rst_n``
       asserts asynchronously there, and the gains are reloaded after
       ``rst_n``.
     - ``+test=link_reset``, each link reset while the other three lanes
       read the same banks
   * - L4
     - A core soft reset that also clears the ring's handshake loses the
       acknowledge, so the command, and the reset, run again.
     - serious
     - The ring and both ends of its handshake are reset by ``rst_n`` only,
       soft resets are self-clearing 16-cycle pulses, and no soft reset
       touches the register file.
     - ``+test=link_reset`` and ``+test=output_reset``, each RESET write in
       mid-traffic, with the records after it checked
   * - L5
     - A hit within an open window that already holds ``WINDOW_DEPTH`` hits
       has no defined outcome, and neither has a full candidate buffer.
     - serious
     - A full window keeps taking hits, drops them, counts them in
       HITS_TRUNCATED and marks the record truncated. A full candidate buffer
       drops the new non-trigger hit and keeps one slot for the trigger.
     - ``+test=windows``, a full window and a full candidate buffer
   * - L6
     - A hold-off longer than 4,096 ticks leaves a hit at ts 100 buffered
       while a hit of the next wrap at ts 100 arrives, and 12-bit compares
       take them as coincident.
     - serious
     - Timestamps are extended to 16 bits at the receiver from a common
       timebase that keeps running during stalls, and compares are valid
       within 32,767 ticks.
     - ``+test=holdoff``, a hold-off longer than 4,096 ticks
   * - L7
     - Module 1 has a window open at T = 0x5000 (W = 16) when ``tsync``
       clears the timebase. Hits after the edge, stamped near 0, are older
       than the window and then than LAST_END = 0x5010, so they all count as
       late for about 20,000 ticks.
     - serious
     - A ``tsync`` edge also flushes the four links and the merge for 16
       cycles, as a data-path reset does, and leaves the output buffer.
     - ``+test=tsync``, a window open on every link at the edge, and a record
       held back behind an open window
   * - L8
     - A trigger that arrives more than P ticks behind the newest hit of its
       link ages out on arrival and vanishes without a count.
     - minor
     - Such a hit is counted in HITS_LATE, and the interface specification
       states the ordering bound of P ticks as a condition of use.
     - ``+test=windows``, a trigger that ages out on arrival
   * - L9
     - The tree builder puts the upper buffers of ``core_clk`` at the
       centroids of their sinks, which fall in the channels and back gaps of
       the bank column. A net from a buffer in one channel to sinks in
       another cannot cross a bank, so global routing takes it round the
       column: 78 clock nets detoured by 40.1 mm in route-9, and ``core_clk``
       skew was 1.385 ns at the slow corner on eco-3.
     - serious
     - A trunk of its own in the bands beside the column
       (``flow/clock_trunk.tcl``): 22 regions with a tap each on the band
       side, two spines 110 um into the bands with the taps on binary trees
       of equal depth, the tree builder on the taps' nets only, and chains
       of ``sg13g2_buf_4`` that bring the regions' ungated registers to one
       median. Tried in cts-t1 to cts-t6, built in closure run 4 (cts-7,
       route-10, eco-4), and revised at the tree stage in cts-t7 and cts-t8.
     - clock detours of the global route and ``make clock-targets`` on the
       routed design: route-10 detoured 53 clock nets by 21.8 mm (route-9:
       78 by 40.1 mm). On eco-40 with the parasitics of signoff-21,
       ``core_clk`` insertion is 3.909 ns against 4.0 ns, and skew misses at
       0.690 ns at slow and meets at 0.451 ns at fast, against 0.5 ns
       (release 1.1: 0.648 and 0.443 ns). The slow-corner skew is an open
       item (L12)
   * - L10
     - In shift mode the link receivers run on ``core_clk``, which reached
       them up to 4.3 ns after its pad edge at the slow corner in closure
       run 3, while the tester may change ``fe<n>_frame`` and
       ``fe<n>_data`` from 2 ns on. Shift-mode hold repair puts delay cells
       on those inputs, and in the functional mode they cost the window
       against ``fe<n>_clk``: signoff-4 missed setup by 0.371 ns at the slow
       corner on ``fe0_data[2]``, 8 endpoints, all behind the link inputs.
     - serious
     - Two ``sg13g2_dlygate4sd3_1`` between each ``fe<n>_clk`` pad and the
       functional input of its clock mux (``flow/cts_finish.tcl``) delay the
       functional capture clock alone, so the same data delay serves
       functional setup and shift-mode hold. The window at the pins is
       unchanged, and the bound on ``fe<n>_clk`` insertion is raised by the
       delay to 4.0 ns, the bound of ``core_clk`` (specification, section Clock
       trees).
     - sign-off setup and hold on the ``fe<n>`` inputs at every corner in
       both modes, and ``make clock-targets`` for the ``fe<n>_clk``
       insertion against 4.0 ns: both met in signoff-21 and its own checks,
       the insertion at 3.882 ns at most (eco-4: -0.371 ns on
       ``fe0_data[2]``)
   * - L11
     - A net routed across the bank column carries more wire than the
       Steiner estimate that ``repair_design`` sizes its repeaters on. In
       eco-4 such nets kept 0.30 to 0.32 pF against the 0.3 pF limit through
       both rounds of repair (5 capacitance pins in signoff-4), and one
       slowed bank 5's ``A_REN`` and ``A_MEN`` past their slew limit. The
       reroutes also took more functional hold at the slow corner than the
       0.07 ns margin covered: -0.022 ns on three endpoints in signoff-4.
     - serious
     - After ``repair_design`` the ECO gives each signal net still over the
       capacitance limit one ``sg13g2_buf_4`` for its loads beyond 200 um,
       half way to their centre and off the macros, and repairs functional
       hold with a margin of 0.12 ns, which covers the 0.11 to 0.13 ns that
       eco-4's reroutes took at the slow corner (``flow/eco.tcl``).
     - sign-off electrical check (capacitance and slew at every corner) and
       functional hold: both met at every corner in signoff-21. The one
       capacitance pin of signoff-10 (``u_module1/place8259/X``, 318.9 fF)
       gets the same repeater in the ECO's touch-up after its last reroute
   * - L12
     - The regions' balancing at the tree stage works on placement
       parasitics, and the gated subtrees placed by taps land up to 0.5 ns
       off the ungated registers once routed: ``core_clk`` skew was 1.176 ns
       at the slow corner in signoff-4, and the global route of cts-8's tree
       read the tap groups from 2.618 to 3.824 ns.
     - serious
     - After the route stage's first global route, ``flow/clock_balance.tcl``
       centres every tap group on one target arrival on global-route
       parasitics: delay stages of ``sg13g2_buf_4`` ahead of early taps at
       the measured stage delay, late taps moved up past delay stages, other
       taps or spine nodes with at most eight loads a net, in up to five
       rounds. A global route predicted the routed groups' arrivals within a
       constant offset (0.149 ns, standard deviation 0.072 ns over 170
       groups, route-10 against eco-4).
     - ``make clock-targets`` and the sign-off clock checks on the routed
       design. As a stage it took the groups' spread at global route from
       1.206 to 0.426 ns at the slow corner (closure run 6). Routed, the
       spread inside the gated subtrees, which the balance moves as a whole,
       remains: ``core_clk`` skew is 0.690 ns at slow against 0.5 ns on
       eco-40 (own checks of signoff-21), an open item
   * - L13
     - In shift mode every register on a port path must lie within 1.2 ns
       of the registers' mean clock arrival. ``core_clk``'s input pad passes
       a falling edge 1.05 ns later than a rising one at the slow corner
       (1.19 against 0.14 ns at the 1.0 ns input transition), so the
       falling-edge registers start that far behind, and the output
       buffer's read address and read enable registers sit six buffers
       below their tap, behind the output clock's mux: port skew 1.282 ns
       at the slow corner in signoff-t6, ``read_address_fall[7]`` at
       4.678 ns against a mean of 3.395 ns.
     - serious
     - In the ECO's first round, on its extraction in shift mode, every
       falling-edge register above the mean arrival plus 1.2 ns less
       0.15 ns has its own clock inverter moved one or two of the tree
       builder's buffers up its tree, to a net with fewer than eight loads
       (``flow/fall_clock.tcl``). Taps, the trunk and the output link's DDR
       flops are left as they are. The step is followed by both modes'
       repair and the round's reroute.
     - the sign-off clock check's shift-mode port skew. In eco-7b the step
       moved 23 inverters and signoff-7 met the bound (1.196 ns), but the
       ten read-side inverters had been hung on nets across ``obuf_lo``
       and the ECO's router left shorts with the supply straps there
       (routing and LVS failed). The step now takes no net across a
       macro, which leaves the read side as it was. signoff-21 reads
       1.670 ns at slow and 1.326 ns at typical, and 1.085 ns at fast
       within the bound, with routing and LVS clean, an open item. The
       latest register is now on the write side (``write_data_fall[6]``),
       whose falling-edge registers carry delay cells in their clocks for
       shift recovery and scan-enable setup (release 1.1: 1.351 ns at
       slow)
   * - L14
     - The tree builder leaves leaf nets whose sinks lie hundreds of microns
       apart. In signoff-8, 46 clock pins on 21 leaf nets were over 150 ps
       of slew at the typical corner, up to 367.3 ps, all on nets driven by
       ``sg13g2_buf_16`` whose sinks span 350 to 1,520 um.
     - serious
     - The post-route repair splits every leaf net with a clock pin over
       0.16 ns at the slow corner into groups at most 100 um across and
       hangs the far groups on copies of the leaf driver on the parent net,
       halfway between the parent's driver and the group and beside any
       macro. A copy whose wires would cross an output buffer SRAM is not
       made, and its group gets a ``sg13g2_buf_8`` (``flow/eco.tcl``). A
       buffer below the driver instead adds a stage, which raised
       ``core_clk`` skew from 0.623 to 0.799 ns in eco-11. A single group's
       driver moves halfway to it, and where that point lies on a macro,
       beside the macro on the group's side, but only where the wire from
       the parent's driver need not run upright across a macro, whose
       Metal5 straps it would short (80 shorts in the first ECO of release
       run 1.1).
     - sign-off clock slew: no clock pin over 150 ps at typical in
       signoff-21, 121.7 ps at worst, after the clock mends of the second
       ECO pass gave the registers between ``obuf_lo`` and ``obuf_hi`` two
       repeaters round the macro (design specification, section Tree
       design). signoff-11 read 2 of 8,494 over, worst 156.7 ps, on a
       driver copy left above bank 7 with its two flops below the bank
   * - L15
     - Moving a falling-edge register's clock inverter up the tree advances
       its capture edge, while in shift mode ``rst_n`` and ``scan_en`` may
       change up to 20 ns after the rising edge. A copy of the output
       clock's mux at tap level (cts-12) met the port skew bound at the tree
       stage, and eco-9 then read shift recovery at -1.01 ns and scan-enable
       setup at -0.38 ns at the same registers.
     - serious
     - The port skew step moves an inverter only where the register's input
       slack covers the advance plus 0.10 ns (``flow/fall_clock.tcl``).
     - sign-off timing in shift mode at every corner: recovery +0.046 ns at
       slow and setup +0.367 ns at fast (signoff-21). The port skew stays
       over its bound (L13)
   * - L16
     - 64-bit returns across the bank strips on Metal5, as the statement of
       work foresees (section Known risks), need 64 wires a lane over the
       column and about 720 cells more for the return muxes.
     - minor
     - Each bank selects the 32-bit half right after its read register, so
       32-bit returns cross, for one mux level more in the C2 to C3 stage
       (design specification, section Crossbar and gain banks).
     - ``make lookup-slack`` on eco-40 with the parasitics of signoff-21:
       return setup +0.826 ns and up at slow, return hold +0.153 ns and up
       at fast (the least on bank 6's scan connection into a return
       register); ``lookup_cycles`` 5 against 6 in the bench (signoff-21)
   * - L17
     - Link A sends a cathode and anode pair every 16 ``fe<n>_clk`` cycles
       and link B one lone anode every 2,500 core cycles. B's window stays
       open for TIMEOUT (256 cycles), its horizon holds every newer record of
       A, and A, which holds about 130 cycles of a full link, loses 82 of
       3,190 words. A front end 600 ticks late does the same.
     - serious
     - The merge always waits for the horizons (L25). TIMEOUT resets to 48,
       and the conditions of use bound the wait by the 14 words that a
       waiting module holds (interface specification, section Conditions of
       use).
     - ``+test=intake``, the merge-wait cases at the reset settings and at
       the bound: no hit lost, records in order
   * - L18
     - Link 0 is quiet for 47,000 ticks. Its LAST_END, NEWEST, an open
       window's T and the merge's FIRST are then more than 32,768 ticks old,
       so fresh hits compare older, count as late, or join an event 40,000
       ticks older.
     - serious
     - An epoch pulse every 4,096 ticks. Every stored timestamp counts
       epochs. In a module unit one that has seen three is dropped or closes
       its window, and the merge orders two records by their counts once
       these differ by more than 4 (L26, section Timebase and timestamps).
     - ``+test=tsync``, the expiry cases after its own traffic
   * - L19
     - An output-link reset while records stream counts 41 of 40 records:
       the record cut short, or one that left whole within the synchronizer's
       delay, is also counted as discarded.
     - minor
     - The read side counts a record when its first beat leaves, and the
       discard count is taken once that count has crossed with the read
       side held in reset.
     - ``+test=output_reset``, four resets against streaming records
   * - L20
     - With ``out_refclk`` standing in reset, ``out_data`` and ``out_valid``
       show their flops' power-up state, and ``out_valid`` can be 1 for one
       half period at the first edge.
     - minor
     - The valid and data flops at the pads take the chip reset, through
       the output domain's reset synchronizer, on RESET_B, and ``out_clk``'s
       pair keeps a tie (L27).
     - four-state check, case ``refclk_late``
   * - L21
     - ``out_hold`` is held for 40,000 ticks at full link rate. The hits left
       in the FIFO are stored with a fresh epoch count, so the first fresh
       hits after the release compare older than their LAST_END and 67 are
       dropped as late.
     - serious
     - The FIFO's read side counts epochs for each word, and a stored
       timestamp starts from the count of the hit it comes from.
     - the same hold case run on the bench binary: HITS_LATE 0 and one
       record for each of the 978 hits taken
   * - L22
     - NEWEST's count restarts on every hit that does not change NEWEST, so
       under stale hits it never expires.
     - minor
     - The count changes only when NEWEST does.
     - the hold case of L21
   * - L23
     - Coincident records held through a hold-off of more than 12,288 ticks
       expired, each started an event and left in module order, and the
       interface did not say so.
     - minor
     - Records keep counting (L26), and the interface specification states
       the one limit that remains (section Hold-off).
     - none, a statement of behaviour
   * - L24
     - The backlog figure of 28 cycles was said to include the head
       register, and the expiry was given as 8,192 ticks where it falls
       between 8,192 and 12,288.
     - minor
     - Both sentences corrected. The backlog flag has since gone (L25).
     - none, wording
   * - L25
     - Link A sends cathode and anode pairs back to back, 40 ticks behind
       the timebase, and link B a lone anode every 2,500 core cycles. Under
       the backlog rule A's records pass B's horizon, so B's record with ts
       0x09B0 leaves after eight newer records of A and joins the event that
       A's 0x0A42 started, 146 ticks away. A front end 600 ticks late does
       the same.
     - serious
     - The backlog rule is removed and the merge always waits for the
       horizons. The wait is bounded instead: TIMEOUT resets to 48, no front
       end may lag another by more than W ticks, and no link may deliver
       more than 14 words within TIMEOUT + 40 + (D + P + W) x (TICK_DIVIDER +
       1) core cycles (interface specification, section Conditions of use).
     - ``+test=intake``: the pairs case at the reset settings, each of B's
       records starts an event of its own; the bound cases at D 0 (TIMEOUT
       67) and D 16 (TIMEOUT 51), no hit lost and the order kept.
       ``tb/bound_sweep.py`` (outside CI) measures the margin
   * - L26
     - With PRETRIGGER_LENGTH 2, WINDOW_LENGTH 3 and COINCIDENCE_WINDOW 2,
       ``out_hold`` is held for about 12,600 ticks. Module 3's record with
       ts 0x0CB2 waits in the merge through the hold and then starts event
       5, while module 2's record of the same ts started event 4. Two
       windows of equal ts kept open by TIMEOUT 60,000 expire together and
       start two events. A count stopped at 3, after which the merge
       compared nothing.
     - serious
     - Windows, records, the pick register and FIRST count epochs on, up
       to 15. Two timestamps are compared by value while their counts differ
       by at most 4 and by the counts otherwise, and a record opens an event
       when its count lies 5 or more from FIRST's. Past 11 epochs of hold-off
       for both, records whose hits arrived more than 20,480 ticks apart can
       still be misordered (section Timebase and timestamps).
     - ``+test=holdoff``, the coincident records held through a long
       ``out_hold``; ``+test=tsync``, the two windows that expire together
       on TIMEOUT 60,000: one event each
   * - L27
     - An output-link reset (RESET 0x10, or 0x20 amid traffic) cleared
       ``out_valid`` and ``out_data`` 1.5 to 9.1 ns after an ``out_refclk``
       edge, and in 3 of 24 trials within the first beat of a record that
       the chip counted as started, so records whole, cut and discarded came
       to 39 of 40 written.
     - minor
     - Only ``rst_n`` clears the pads' flops. The output-link reset is
       synchronized into ``out_refclk`` and asserts just after a rising edge,
       where it clears the pair register, so the pads change only at
       ``out_clk`` edges and a record counted as started has shown its first
       beat.
     - every bench run checks each change of ``out_valid`` and ``out_data``
       against the ``out_clk`` edges outside chip reset;
       ``+test=output_reset``, 24 trials, each adding up to 40
   * - L28
     - A hit held in its receiver FIFO through a long hold-off stopped
       counting at 3, so its record reached the merge with a count of 3 or 4
       and was compared by value with records more than half the 16-bit
       range older (in the long hold-off case of ``+test=holdoff`` it joined
       an event whose first record was 36,965 ticks older).
     - serious
     - The FIFO's words and head register count to 15 as well, and the
       module units take a count of 3 or more as expired.
     - ``+test=holdoff``, the long hold-off case
   * - L29
     - After a hold-off of 9 or 17 epochs, an expired word that is no
       trigger sets NEWEST, whose count stopped at 3, so for two or three
       cycles module 2's horizon showed 3 where its hit's count was about 9.
       The merge ordered module 1's long-held head against it by count and
       wrote module 1's record with ts 9529 before module 2's with ts 9360,
       although their hits arrived about 1,200 ticks apart.
     - serious
     - NEWEST counts to 15 like the other stored timestamps, and the module
       units take a count of 3 or more as expired.
     - ``+test=holdoff``, the case of expired words that are no triggers
       held through nine epoch pulses
   * - L30
     - With P 4, W 8 and TIMEOUT 79 (the bound for D = 0), link A sends
       single-hit windows at the full link rate while link B sends an
       interaction of eight touching anodes and a cathode back to back every
       2,500 core cycles. B's window stays open while its nine words arrive,
       then for TIMEOUT, so A waits about 75 cycles longer than the bound
       allowed, and HITS_LOST[A] counts about 70 of 3,189 words (34 at the
       reset TIMEOUT of 48).
     - serious
     - The hit FIFO holds 16 words, so a waiting module buffers 22 words of
       its link. D is counted to an interaction's first word, and the bound
       of the conditions of use adds 9.4 core cycles for each later word of
       the longest interaction (interface specification, section Conditions
       of use). For nine-word interactions at the full rate it still reads
       TIMEOUT + (D + P + W) x (TICK_DIVIDER + 1) <= 91.
     - ``+test=intake``: link 1 at the full rate for 30,000 cycles against
       link 2's nine-word interaction every 2,500 cycles at P 4, W 8,
       TIMEOUT 79, no hit lost; the bound cases at D 0 and 16 with a
       nine-word interaction on the module waited for
   * - L31
     - A lone hit on module a stamped T closes its window on TIMEOUT about 60
       cycles after it arrives (TICK_DIVIDER 117, W 16). Module c, idle,
       gets a hit stamped T - 2 from a front end 14 ticks slower, about
       1,440 cycles later. a's record has left by then with event start 1,
       and c's follows with event start 0 in the same event.
     - serious
     - A window closes on TIMEOUT only once (W + 1) x (TICK_DIVIDER + 1)
       core cycles have passed since its trigger was stored, so a hit of the
       same or an older timestamp from a front end up to W ticks slower, as
       the timebase counts them, reaches its module before the record can
       reach the merge (design specification, section Module units). A
       first mend of W ticks failed a probe with equal timestamps at D = W.
     - ``+test=windows``: the late hit on an idle module at TICK_DIVIDER 117
       and 7 (D 14) and at 0 (W 40, TIMEOUT 10, D 37), and the idle module
       A behind B at W 140 (D 64 to 140); the equal timestamps at D = W
   * - L32
     - With ``out_hold`` raised and the buffer full, module a gets a hit
       stamped T and module c one stamped T + 40,000 ticks later. Both counts
       stop at 15 before ``out_hold`` falls, so the merge compares the two
       timestamps by value, and c's record leaves first and joins the held
       records' event.
     - serious
     - Counts are six bits. While any stored count is 59 or more, the epoch
       steps wait and every link counts its words as lost; the missed steps,
       up to five, follow once that value has left. No stored count
       saturates, so records are ordered and joined by timestamp however
       long ``out_hold`` is held, and far records by their arrival (section
       Timebase and timestamps). FIRST is marked far once its count passes
       63.
     - ``+test=saturate``: hits 40,000 and 65,530 ticks apart held through
       a long hold-off, each record an event of its own; ``+test=errors``:
       a word during the held state counted lost and one after it ordered
       as a far record


Mutants that no pin can show
============================

Three mutants of the sign-off draw and one of its control draw survive every
bench run because no sequence of inputs that the specification allows makes
them change a pin. They are left as survivors within the mutant bars, and
the reasons below stand in for a test. Numbers are those of the draw on the
RTL of 6deb227 (func-5: 27 of 30 and 19 of 20 caught, two of the control
draw proved equivalent).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no pin shows it
   * - 8
     - Bank 0 keeps a return for lane 1 while lane 1 is in reset (bit 1 of
       ``~lane_reset`` stuck at 1 in ``issued_lane & ~lane_reset``).
     - A lane reset lasts at least 16 cycles, because every RESET bit and
       every ``tsync`` flush starts a 16-cycle pulse and a later one only
       lengthens it. The crossbar masks the requests of a lane in reset, so
       a bank holds a lane 1 lookup in its access stage only in the first
       cycle of the pulse. The mutant passes that return on in the second
       cycle, where the return mux still masks ``ret_valid`` with the same
       lane reset, and the correction unit takes return data only with
       ``ret_valid``.
   * - 11
     - The depth register of module 2's ``evr_depth`` loses its ``rst_n``
       reset.
     - The register is read in two places, as ``bin_now`` when a hit is
       picked into the lane request register and as ``desc_depth`` when a
       cluster's last descriptor fills its record slot. Both happen only
       after a window has closed. At every close the register either takes
       the window's bin or the claim is set, and while the claim is set
       ``bin_now`` shows the bin itself and no hit is picked until the
       division ends and the register is loaded. The value held before the
       first close after ``rst_n`` therefore never reaches a record.
   * - 22
     - Bit 3 of bank 0's address is inverted at the macro's ``A_ADDR`` pins.
     - Lookups and register-file reads and writes all pass the same pins, so
       the mutant only stores each word in another row, one row for each
       address. The gains are undefined after power-up and are written
       before they are used (design specification, section Resets), so no
       access can tell the two layouts apart.
   * - 93 (control draw)
     - Module 3's processing-stage epoch count takes 1 instead of 0 on a
       link soft reset.
     - The count is read only as the horizon's count while the processing
       stage holds a window, and as a record's count when its last
       descriptor fills a slot. Both follow a close, and every close loads
       the count from the window's, so the value left by the soft reset is
       never read.
