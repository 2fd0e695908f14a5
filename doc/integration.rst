===============================
Endeavour-EVR integration notes
===============================

Endeavour-EVR serves one 2 x 2 tile of CZT detector modules. The tile's four
front-end ASICs send hit words into its west side, the acquisition FPGA takes
64-bit records from its east side, and a host sets it up over a register ring
on its north side. A camera head with more tiles uses one chip per tile. The
chips then share ``ring_clk``, ``ring_load`` and ``tsync``, their rings form
one chain, and each chip has its own output link to the FPGA. The interface
specification says what the chip does at each port. These notes add what the
board and the package must provide around it, and what the hand-off views
contain.


Package and pads
================

The die measures 2,286 x 3,546 um with its seal ring and fill, which is the
die area of 8.106 mm2 that signoff-21 records for eco-40. It has 75 pads, 55
for signals and 20 for supplies, for an 80-lead QFN. The pad list in Pads and
bonding gives every pad's cell, net and bond-pad centre with a suggested
lead, and its bond diagram shows the wires. The suggested leads keep the
pads' order around the die, so no two wires cross, and leave leads 24, 36,
37, 38 and 61 unconnected. They can change with the leadframe that is
finally chosen. On the leadframe assumed there, the longest wire (the east
VDD pad to lead 60) is over the bound that the package plan allows (see Open
items). Pads and bonding says what that bound rests on.

.. list-table:: Signal pads
   :header-rows: 1
   :widths: 28 6 8 6 14 38

   * - port
     - pads
     - side
     - dir
     - timed against
     - board connection
   * - ``fe<n>_clk`` (n = 0 to 3)
     - 4
     - west
     - in
     -
     - forwarded clock of front end n
   * - ``fe<n>_frame``, ``fe<n>_data[3:0]``
     - 20
     - west
     - in
     - ``fe<n>_clk``
     - front end n. ``fe<n>_data`` carries scan-in in test mode.
   * - ``out_refclk``
     - 1
     - east
     - in
     -
     - output link clock from the FPGA side
   * - ``out_clk``
     - 1
     - east
     - out
     - ``out_refclk``
     - FPGA, forwarded clock of the link
   * - ``out_data[15:0]``, ``out_valid``
     - 17
     - east
     - out
     - ``out_clk``, both edges
     - FPGA. ``out_data`` carries scan-out in test mode.
   * - ``out_hold``
     - 1
     - east
     - in
     - none
     - FPGA hold-off
   * - ``core_clk``
     - 1
     - north
     - in
     -
     - oscillator
   * - ``rst_n``
     - 1
     - north
     - in
     - none
     - board reset, active low
   * - ``ring_clk``, ``ring_load``, ``ring_din``
     - 3
     - north
     - in
     - ``ring_clk``
     - host, or ``ring_dout`` of the previous chip for ``ring_din``
   * - ``ring_dout``
     - 1
     - north
     - out
     - ``ring_clk``
     - ``ring_din`` of the next chip, or the host
   * - ``test_mode``, ``scan_en``
     - 2
     - north
     - in
     - static, ``core_clk``
     - tied low in a camera, driven by the tester
   * - ``tsync``
     - 1
     - south
     - in
     - none
     - time sync, shared with the front ends
   * - ``busy``, ``error``
     - 2
     - south
     - out
     - none
     - FPGA or host, read as levels

Every input is a ``sg13g2_IOPadIn`` and every output a
``sg13g2_IOPadOut30mA`` of the kit's I/O library. There are no bidirectional
pads. The input cell has clamp diodes to IOVDD and IOVSS and no pull resistor
(the kit's SPICE netlist), so every input must be driven or tied on the board,
those of a link without a module included, and no input may be driven while
IOVDD is off. Each link's six pads sit together between supply pads. On the
east side ``out_refclk`` and ``out_clk`` sit in the middle of the DDR outputs,
and the board routes the eighteen DDR traces (``out_clk``, ``out_valid`` and
``out_data``) with matched lengths, because their skew on the board comes off
the capture window described under Output link.


Supplies and power-up
=====================

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 36

   * - net
     - pads (west, east, north, south)
     - nominal
     - range at the analysed corners
   * - VDD
     - 6 (1, 1, 2, 2)
     - 1.20 V
     - 1.08 to 1.32 V
   * - VSS
     - 6 (1, 1, 2, 2)
     - 0 V
     -
   * - IOVDD
     - 4 (1 on each side)
     - 3.3 V
     - 3.0 to 3.6 V
   * - IOVSS
     - 4 (1 on each side)
     - 0 V
     -

VDD feeds the core and the SRAMs, and IOVDD the pad drivers and receivers.
The slow corner is taken at 125 C, the typical one at 25 C and the fast one
at -40 C.

In the sustained workload of the testbench (``+test=workload``) the chip
draws 75.2 mW at the typical corner (signoff-21), 12.2 mW of it in the pad
cells. Take this as an estimate. It rests on the activity of one testbench
run at one corner, and the split between VDD and IOVDD is not reported.
With the supply pads as the only sources, static IR drop stays within the
specification's 3% per rail, at 0.38% on VSS and 0.24% on VDD
(signoff-21).

The project sets no order in which VDD and IOVDD come up, and none has been
analysed. The board holds ``rst_n`` low from power-up until both supplies are
within their ranges, and keeps ``test_mode`` and ``scan_en`` low throughout.
The clocks may start before or after ``rst_n`` rises. Each clock domain leaves
reset two rising edges of its own clock after ``rst_n`` rises, so a domain
whose clock has not started stays in reset until it does. The gain banks come
up with undefined contents and are loaded over the ring before the front ends
send their first hit (see Programming over the ring).


Clocks and input timing
=======================

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 14 34

   * - clock
     - side
     - period
     - frequency
     - source
   * - ``core_clk``
     - north
     - 8.51 ns
     - 117.5 MHz
     - oscillator on the board
   * - ``fe0_clk`` to ``fe3_clk``
     - west
     - 10 ns
     - 100 MHz
     - each front end, forwarded with its data
   * - ``out_refclk``
     - east
     - 20 ns
     - 50 MHz
     - FPGA or oscillator
   * - ``ring_clk``
     - north
     - 100 ns
     - 10 MHz
     - ring host, shared by every chip of the chain

The clocks need no phase relation to each other, since every crossing inside
the chip is synchronized. The chip divides none of them, and it drives
``out_clk`` as a copy of ``out_refclk`` (see Output link). The
functional constraints take every clock at a 50% duty cycle with 0.25 ns of
setup and 50 ps of hold uncertainty, and that uncertainty is the only
allowance for the board's jitter and duty-cycle error. Every input is timed
with a 1.0 ns transition at its pad and every output into 10 pF.

The link inputs are sampled at the rising edge of their forwarded clock. At the
pads each front end must meet this window:

.. list-table::
   :header-rows: 1
   :widths: 36 24 20 20

   * - inputs
     - sampled at
     - valid before the edge
     - held after the edge
   * - ``fe<n>_frame``, ``fe<n>_data[3:0]``
     - rising ``fe<n>_clk``
     - 3.0 ns
     - 2.0 ns

The constraints express it as input delays of 2.0 ns (minimum) and 7.0 ns
(maximum) against the 10 ns period, so the inputs may change from 2.0 ns to
7.0 ns after each rising ``fe<n>_clk`` edge.

In the shift mode the tester may change the link inputs 2 ns after a
``core_clk`` edge, so shift-mode hold repair puts delay cells on
``fe<n>_frame`` and ``fe<n>_data``, and those cells lie on the functional
path as well. To keep them from costing the functional window, the chip
delays the capture clock of each link by two delay cells between the
``fe<n>_clk`` pad and the link's clock mux, in the functional mode only, so
that the same data delay serves functional setup and shift-mode hold. The
window at the pins stays as the specification sets it, and the board sees no
change. Inside the chip ``fe<n>_clk`` may then reach its registers up to
4.0 ns after the pad edge, the specification's bound for these clocks, and a
timing model of the chip includes that latency in the setup and hold of the
link inputs.

On eco-40 the functional mode meets setup at every corner, by +0.146 ns at
the slow corner, and hold at every corner, by +0.042 ns at the fast one
(signoff-21), so the link inputs meet the window above. Every clock meets
its insertion target there, ``core_clk`` at 3.909 ns and ``fe3_clk`` at
3.882 ns against 4.0 ns, and every clock other than ``core_clk`` meets its
skew target, the link clocks at 0.315 to 0.396 ns against 0.4 ns (``make
clock-targets`` on the parasitics of signoff-21).

``rst_n``, ``tsync`` and ``out_hold`` are asynchronous and each enters
through a synchronizer, so they need no timing relation to any clock.


Reset
=====

``rst_n`` asserts at once in every domain and is released in each domain by
its reset synchronizer, as above. The specification gives it no minimum width.
Four soft resets are started over the ring by a write to RESET, and a rising
edge of ``tsync`` starts a fifth. Each soft reset is a pulse of exactly 16
core cycles, and the response to the RESET write comes only after the pulse
has ended, so a transfer that begins after that response is always taken.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - reset
     - started by
     - what the board sees
   * - chip
     - ``rst_n`` low
     - Every register is cleared. ``out_data``, ``out_valid``, ``ring_dout``,
       ``busy`` and ``error`` are 0 with or without ``out_refclk``,
       ``out_clk`` keeps running (it has no defined level until
       ``out_refclk`` has risen and fallen once), a ring command
       in progress is abandoned (its status reads 00), and the gains must be
       loaded again.
   * - link n
     - RESET bit n
     - Link n ignores frames and drops what it holds. A frame whose first
       nibble comes at the third rising ``fe<n>_clk`` edge after the release,
       or later, is received in full. The other links carry on.
   * - output link
     - RESET bit 4
     - A record on the wire is cut short at a beat boundary, so
       ``out_valid`` falls at an ``out_clk`` edge before its fourth beat, and
       the records still buffered are discarded, counted in
       RECORDS_DISCARDED and flagged on ``error``. A record of which the FPGA
       captured no beat is among the discarded ones, so records received
       whole, records cut and RECORDS_DISCARDED add up to RECORDS_WRITTEN.
   * - data path
     - RESET bit 5
     - All four link resets and the output-link reset at once, and the event
       numbering restarts at 0.
   * - ``tsync`` flush
     - rising ``tsync``
     - The data path is flushed as above, but the output link and the records
       already in its buffer carry on (see tsync, busy and error).

No soft reset touches the ring, the settings, the gains, the counters, ERROR
or the timebase. The gains need a reload after every ``rst_n``, not only
after power-up, because ``rst_n`` asserts asynchronously in ``core_clk`` and
can cut a gain-bank access in the middle of a cycle. The design
specification, section Resets, gives what each reset covers inside the chip,
and the interface specification, section Resets at the ports, gives each port
in and after reset.


Programming over the ring
=========================

The ring is a 48-bit shift register per chip, clocked by ``ring_clk`` while
``ring_load`` is high. The host shifts bit 47 of each command first, and the
first rising edge with ``ring_load`` low ends the frame. The response to a
command comes out during the next frame while the next command goes in. With
N chips on the chain the host shifts N x 48 bits a frame, the first 48 of
them for the last chip, and the responses come back in the same order. The
interface specification, section Register ring, gives the frame layout, the
response codes and a worked example.

The ring is system-synchronous. At each chip's pins the signals relate to the
rising edge of ``ring_clk`` as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - signal
     - relation to the rising ``ring_clk`` edge
   * - ``ring_din``, ``ring_load`` (in)
     - may change from 2 ns to 12 ns after the edge and are sampled at the
       next one
   * - ``ring_dout`` (out)
     - changes from 2 ns to 12 ns after the edge

Hold between two chips therefore meets with no margin to spare in the
constraints, and any skew that makes ``ring_clk`` reach a chip later than the
chip before it in the chain eats into it. We therefore route ``ring_clk`` with
matched lengths, or so that no chip sees its edge later than the chip before
it in the chain.

A frame takes at least 48 N + 16 ``ring_clk`` cycles, since ``ring_load``
stays low for at least 16 cycles between frames, and each frame carries one
command for every chip. On a single chip that is 6.4 us a command, so loading
the 8,192 gain halves takes at least 52.4 ms.

.. list-table:: Registers used in setup
   :header-rows: 1
   :widths: 22 34 44

   * - address
     - register
     - use
   * - 0x0000 to 0x1FFF
     - GAIN
     - every half of every gain word, after each ``rst_n``
   * - 0x2000
     - ID
     - reads 0x45565201 on every chip, to check the chain
   * - 0x2001
     - RESET
     - soft resets (see Reset)
   * - 0x2002 to 0x2007
     - TRIGGER_THRESHOLD, WINDOW_LENGTH, PRETRIGGER_LENGTH, TIMEOUT,
       COINCIDENCE_WINDOW, TICK_DIVIDER
     - settings, written while no hits arrive
   * - 0x2008 to 0x200B
     - DEPTH_THRESHOLD
     - depth thresholds, written with the settings
   * - 0x2010
     - STATUS
     - module idle bits and buffer level, checked before a change
   * - 0x2011
     - ERROR
     - cleared by writing 1s, read when ``error`` is high
   * - 0x2020 to 0x2035
     - counters
     - cleared by any write before a run

The interface specification, section Registers, has every field, reset value
and access rule. After ``rst_n`` the host sets up the chips in this order:

#. Start the first frame at the fourth rising ``ring_clk`` edge after ``rst_n``
   rises, or later, and read ID from every chip.
#. Write every GAIN half of every chip while the front ends send nothing.
   Slots outside the 11 x 11 grid (pixels 121 to 127 of each module) are
   written too, for example with the exclude flag set, so that no lookup can
   return undefined contents. The address of module m, pixel p and depth
   bin d is ``{p[2:0], m[1:0], p[6:3], d[3:0]}``.
#. Write the settings and the four DEPTH_THRESHOLD words.
#. Read back what was written, and repeat any command that answered with
   status 00, which means that the chip could not confirm it.
#. Clear ERROR (write 0x1FF) and the counters.
#. Raise ``tsync`` at the front ends and every chip together, then let the
   front ends send.

Five settings depend on the front ends. PRETRIGGER_LENGTH must be at least
the largest timestamp disorder on one link, because a hit more than that many
ticks older than the newest hit of its link is dropped as late.
WINDOW_LENGTH must be at least D, the largest amount by which one front end
delivers a hit later after its timestamp than another, in ticks, counted to
the first word that carries a timestamp; the later words of one interaction
may follow it back to back at the link rate. TIMEOUT must keep the merge's
wait within what a module buffers of a busy link. At the full link rate, with
interactions of up to nine words (eight anodes and a cathode) on the other
links, TIMEOUT + (D + P + W) x (TICK_DIVIDER + 1) must not exceed 91 core
cycles, and the reset TIMEOUT of 48 meets it for D up to 19 ticks (interface
specification, section Conditions of use). TICK_DIVIDER
is the number of core cycles per front-end tick less 1, and it must match
the front ends' tick within 0.5%. A tick of 1 us, for example, is 117.5 core
cycles, so TICK_DIVIDER = 117 gives 118 cycles, 0.43% long, which leaves
little room for the oscillators' own tolerance. The fifteen depth thresholds
must not decrease, since the depth bin is found by a binary search over
them.

Settings and gains can be changed later, but a window already open keeps its
end, and is judged against the other new values from the next cycle, and a cluster whose lookups
straddle a gain write can mix old and new gains. We therefore stop the hits,
wait until ``busy`` is low, and then write.


Output link
===========

``out_clk`` is ``out_refclk`` sent back out through the same DDR structure as
the data, and it runs whenever ``out_refclk`` runs, in reset too. A record
goes out as four 16-bit beats, bits [63:48] on a rising ``out_clk`` edge and
the rest on the following falling, rising and falling edges. ``out_valid`` is
high for the four beats, ``out_data`` is 0 while ``out_valid`` is low, and
records may follow back to back, one every 40 ns. The link carried 25
records per us when saturated (bench ``+test=saturate``, signoff-21).

Every transition of ``out_data`` and ``out_valid`` must fall within 1.2 ns of
the ``out_clk`` edge it belongs to, at the pads and into the board load. The
functional constraints check each beat against the same ``out_clk`` edge as
its own select produces. Every beat meets both checks on eco-40, with these
margins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - corner (signoff-21)
     - setup slack, late transitions
     - hold slack, early transitions
   * - slow
     - +0.035 ns
     - +0.147 ns
   * - typical
     - +0.152 ns
     - +0.372 ns
   * - fast
     - +0.257 ns
     - +0.379 ns or more

At the fast corner the least output hold in sign-off is that of
``ring_dout``, +0.379 ns, so sign-off gives no figure for the beats alone
there. ``make lookup-slack``, in a session of its own on the same
parasitics, reads the least hold of any output at the fast corner as
+0.501 ns, on ``out_data[11]``.

At the pads a beat is therefore stable from 1.2 ns after its edge to 1.2 ns
before the next, 7.6 ns of every 10 ns half period. The FPGA should capture in
the middle of each beat, for example on ``out_clk`` delayed by 5 ns, as the
testbench does, and the skew between the eighteen traces on the board comes
off that window. Timing was analysed at that load only. The output pad's own
Liberty limits (2.6 pF, and 2.5 ns of transition) are exceeded at that load,
although its delay tables reach 30 pF, and the sign-off configuration lists
each output pad pin with that reason.

The FPGA drops a record whose ``out_valid`` falls before its fourth beat. That
happens only when the output link is reset (RESET bit 4 or 5), and such a
record is never sent again.

``out_hold`` is asynchronous and passes a two-flop synchronizer in
``out_refclk``. The record in progress always completes, and at most two more
records start after ``out_hold`` rises, so the FPGA raises it while it still
has room for the rest of the current record and two more. Records resume once
the synchronizer sees ``out_hold`` low. While it is held, the output buffer
fills to 512 records, then the chip stalls, and further hits are lost and
flagged on ``error``. Records held through a hold-off of any length keep
their timestamp order. A hold-off of more than about 2 ms at TICK_DIVIDER 0
(59 epochs) puts the chip in a held state in which every arriving word is
counted as lost, even on a link whose FIFO has room, until the oldest held
record has left (interface specification, section Hold-off).


tsync, busy and error
=====================

A rising edge of ``tsync`` clears the timebase and flushes the data path.
Records already in the output buffer still leave, and everything not yet
written to it is discarded without a count. The flush begins at the third
rising ``core_clk`` edge, counting the first edge that samples ``tsync`` high
as the first, and is as long as a soft reset. The links then take frames again
as after a link reset. The board applies ``tsync`` to the front ends and every
chip together, and each hit must reach the chip within 1,000 ticks of its
timestamp (interface specification, section Conditions of use). The
specification gives ``tsync`` no minimum width. Its synchronizer sees each
level only if the level lasts longer than one ``core_clk`` period, so we keep
it high, and then low, for at least two periods (17.1 ns). If ``tsync`` is
already high when ``rst_n`` rises, the chip sees a rising edge and clears the
timebase once more.

``busy`` and ``error`` come straight from flops in ``core_clk``, and the
constraints bound the path to their pads to one core period. The board reads
them as asynchronous levels and synchronizes them in the FPGA. ``busy`` is
high while a record is in the output buffer or on the wire, or while any
module unit is not idle, so a low ``busy`` means that the chip has drained.
``error`` is high while any ERROR bit is set: hits lost or a framing error on
a link, or records discarded by an output-link reset. It stays high until the
host clears those bits, and soft resets leave it unchanged. Both are 0 while
``rst_n`` is low.


Test mode
=========

With ``test_mode`` high, a clock mux at the root of every domain selects
``core_clk``, so every register shifts on ``core_clk``. The shift constraints
set its period to 40 ns (25 MHz). Each reset synchronizer then passes ``rst_n``
straight to its registers, so ``rst_n`` stays high while shifting, and a 1
shifted through a soft-reset flop resets nothing. ``scan_en`` is high to shift
and low to capture. Capture is timed at the same 40 ns, because the shift
constraints leave ``scan_en`` free. ``out_clk`` and ``out_valid`` are 0 in
test mode.

There are 16 chains. Chain i enters at ``fe<i/4>_data[i%4]`` and leaves at
``out_data[i]`` through the test mux behind that pad's DDR cell. Each chain
starts with receiver flops of its link (chains 0 to 3 also take the ring's
flops), goes on through a stripe of ``core_clk`` flops and ends on output-link
flops, with a lockup latch at every change of clock domain, 36 latches in all.
A chain's shift latency is slightly below its length, because a falling-edge
flop behind a rising-edge one takes the same bit in the same cycle. The
flop counts and latencies below were printed by ``make scan-shift-final`` on
eco-40, the layout of release 1.7, where all 16 chains shift as traced (own
checks of signoff-21). The longest latency sets the shift, 649 cycles or
26.0 us to fill every chain.

.. list-table::
   :header-rows: 1
   :widths: 12 24 24 18 22

   * - chains
     - scan in
     - scan out
     - flops each
     - shift latency, cycles
   * - 0 to 3
     - ``fe0_data[0]`` to ``[3]``
     - ``out_data[0]`` to ``[3]``
     - 648 or 649
     - 638 to 648
   * - 4 to 7
     - ``fe1_data[0]`` to ``[3]``
     - ``out_data[4]`` to ``[7]``
     - 648 or 649
     - 634 to 649
   * - 8 to 11
     - ``fe2_data[0]`` to ``[3]``
     - ``out_data[8]`` to ``[11]``
     - 648 or 649
     - 645 to 649
   * - 12 to 15
     - ``fe3_data[0]`` to ``[3]``
     - ``out_data[12]`` to ``[15]``
     - 648 or 649
     - 623 to 645

The tester works to these constraints of the shift mode:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - pins
     - relation to the rising ``core_clk`` edge
   * - every input except ``core_clk`` and ``test_mode``
     - driven from 2 ns to 20 ns after the edge
   * - ``out_data``, ``out_valid``, ``out_clk``, ``ring_dout``, ``busy``,
       ``error``
     - valid from 20 ns after the edge until the next edge

The shift simulation runs without cell delays. Timing in the shift mode
comes from sign-off, and on eco-40 it meets setup, hold, recovery and
removal at every corner (signoff-21). The tightest is hold at the slow
corner, +0.015 ns from ``fe3_data[3]`` into the first shift register of
receiver 3. Recovery is +0.046 ns at the slow corner, from ``rst_n`` into a
falling-edge register on the output buffer's write side, and the setup of
``scan_en`` is +0.367 ns at the fast corner, into a falling-edge register on
its read side. The shift-mode port skew is over its bound at the slow and
typical corners (see Open items). The project has no pattern generation, so
capture has not been exercised beyond that simulation.


Hand-off views
==============

``make handoff`` writes the views from the finished database into
``build/evr_chip/handoff``, one OpenROAD session per corner, and fails if any
view is missing or empty. The views of release 1.7 were written from
eco-40 (handoff-9), which is not signed off, and only the presence of every
view was checked.

.. list-table::
   :header-rows: 1
   :widths: 16 22 31 31

   * - view
     - file
     - use
     - leaves out
   * - GDS
     - ``evr_chip.gds``
     - the layout with seal ring and fill, for the mask and for assembly
     - nothing
   * - LEF abstract
     - ``evr_chip.lef``
     - outline and bond pads (TopMetal2), for package and substrate tools
     - every layer that the chip uses is blocked whole, so nothing can be
       routed over the die
   * - netlist
     - ``evr_chip.v``
     - gate-level simulation, equivalence and timing
     - supply pins, fill, decaps, antenna diodes, bond pads, pad fillers,
       corner cells and supply pads
   * - netlist with supplies
     - ``evr_chip_pg.v``
     - checks that need the supply connections, such as LVS
     - nothing
   * - SPEF, per corner
     - ``evr_chip_slow.spef``, ``_typ``, ``_fast``
     - routed parasitics for timing with the netlist
     - the package and the board
   * - Liberty, per corner
     - ``evr_chip_slow.lib``, ``_typ``, ``_fast``
     - the chip as one cell for timing at board or system level
     - see below
   * - SDC, per mode
     - ``evr_chip_func.sdc``, ``evr_chip_shift.sdc``
     - the constraints that sign-off uses
     - nothing, but they name cells inside the chip and so are read with the
       chip's netlist

A cell that carries the name of a net is renamed with a ``_cell`` suffix
before any view is written, because Verilog does not allow it. Each session
reads its own SPEF back. On eco-40 (handoff-9) no cell needed the suffix,
so the views and the database agree on every name, and the timer reported
1,081 drivers unannotated and 12 partly annotated at every corner (947 and
9 on release 1.1's eco-20, handoff-5). On eco-1 the unannotated ones were traced to pins
that drive no net or a net without loads (the tree builder's dummy loads,
clock buffers left without loads, tie outputs, unused SRAM outputs) and to
the output pads' board-side pins, whose load the SPEF leaves to the board. The partly annotated ones
have not been traced. The functional constraints propagate every clock only when the
Tcl variable ``clock_tree_built`` is 1 before they are read, as sign-off and
the hand-off script set it.

The platform's extraction rules are nominal only, so the slow and fast SPEF
scale every capacitance by 1.12 and 0.88, as sign-off does. Each Liberty model
is written in a session of its own, because with several corners loaded the
timer gives every model the slow delays. The corners read these libraries:

.. list-table::
   :header-rows: 1
   :widths: 13 22 27 22 16

   * - corner
     - standard cells
     - pads
     - SRAMs
     - capacitance
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_3p0V_125C``
     - ``slow_1p08V_125C``
     - x 1.12
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p2V_3p3V_25C``
     - ``typ_1p20V_25C``
     - x 1.00
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_3p6V_m40C``
     - ``fast_1p32V_m55C``
     - x 0.88

The kit has no fast SRAM model at -40 C, so the fast corner takes the one at
-55 C. The Liberty model leaves out the following, so a user at board level
should know it:

* Only the functional mode is modelled. ``test_mode`` and ``scan_en`` are held
  low and get no arcs.
* ``out_clk`` is a plain output with arcs from ``out_refclk``, like the data
  beats, because a generated clock on an output port would get arcs from
  itself, which a Liberty reader rejects. The relation between the
  beats and ``out_clk`` is therefore not in the model, and the functional
  constraints and the figures under Output link carry it.
* OpenROAD sets the constraints' port loads, port delays and derates aside
  while it writes the model. The pad cells are in the model, and each
  output's delay is a table over the output pad's own load axis (2 to 30 pF),
  so whoever reads the model applies the board load. The 5% derate is not
  in the model.
* Each arc holds the late delay only, so the model gives no early delay for a
  hold check on the board.
* It carries no power data.

Beside these views the hand-off includes the pad list and bond diagram of
Pads and bonding, and the floorplan with the slack of each bank's lookup
paths in the design specification, section Routed layout and lookup slack.
On eco-40, the layout of release 1.7, every bank's request, read and return
path meets setup at the slow corner, by +0.255 ns at least, and hold at the
fast one, by +0.153 ns at least (``make lookup-slack`` on the parasitics of
signoff-21). The testbench counts 5 core cycles for the farthest-bank lookup
and 27 from window close to the record's write into the output buffer,
against the specification's 6 and 40, on the RTL and on the synthesized and
final netlists (signoff-21).


Open items
==========

Release 1.7 is not signed off. Its layout, eco-40, comes from a second pass
of the post-route repair on eco-36, the layout of release run 1.6, which
took RTL 6deb227 from synthesis through route-24. signoff-21 gave SIGNOFF
OPEN with 28 checks passed, DRC clean, LVS 25 of 25, every timing check met
in both modes at every corner and no clock pin over 150 ps of slew
(121.7 ps at worst). Only the clocks check is open, on the shift-mode port
skew. The README's table of targets gives each measured figure with its
run, and ``signoff/pending`` lists every miss. For integration the
following are open:

* The ``core_clk`` tree's skew is 0.690 ns at the slow corner (3.219 to
  3.909 ns) against 0.5 ns, where release 1.1 read 0.648 ns. At the fast
  corner it is 0.451 ns and meets the bound (``make clock-targets`` with
  the parasitics of signoff-21). Its insertion delay meets 4.0 ns, and
  timing includes the skew.
* The shift-mode port skew is 1.670 ns at the slow corner and 1.326 ns at
  the typical one against 1.2 ns, with 102 and 30 of 10,379 port registers
  over, and meets the bound at the fast corner with 1.085 ns (signoff-21).
  The latest are the output buffer's write-side falling-edge registers
  (``write_data_fall[6]`` at 5.135 ns against a mean of 3.465 ns at the
  slow corner), whose clocks carry delay cells for the shift-mode recovery
  of ``rst_n`` and setup of ``scan_en``. The read side's registers
  (``read_address_fall``) sit at the far end of the output clock's tree and
  are the latest at the fast corner. Release 1.1 read 1.351 ns at the slow
  corner, with 28 of 8,458 registers over, and met the bound at the typical
  corner. Shift timing at the tester's pins is met.
* The routed utilization is 64.3% against the specification's 60% (own
  checks of signoff-21), and the placement started at 56.2% against 52%
  (place-25), because the current RTL does not fit the fixed outline at the
  target.
* The longest bond wire is 4.71 mm against the 4.5 mm assumed for the
  leadframe (``make pads`` in the own checks of signoff-21), with the die
  centred in the cavity.
* No reader other than the flow has checked the hand-off views (see
  Hand-off views).
