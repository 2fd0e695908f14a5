==================================
Endeavour-EVR design specification
==================================

Endeavour-EVR reconstructs gamma-ray interactions for one 2 x 2 tile of CZT
detector modules, each with 11 x 11 pixels. Hit words from the four modules'
front-end ASICs enter on the west edge. A module unit per link groups the hits
of one interaction, finds its depth and splits it into clusters of touching
pixels. Each pixel's amplitude is corrected with a gain and offset read from
eight gain banks, and the merge writes one 64-bit record per cluster, in
timestamp order, into an output buffer that drains on the east edge towards
the acquisition FPGA. The chip is one flat level, ``evr_chip``, in IHP SG13G2,
with its core at 117.5 MHz (8.51 ns).

.. code-block:: text

   fe0 -> evr_rx -> evr_module -> lane 0 --+                  +-> evr_correct 0 --+
   fe1 -> evr_rx -> evr_module -> lane 1 --+   evr_xbar and   +-> evr_correct 1 --+
   fe2 -> evr_rx -> evr_module -> lane 2 --+-- bank0..bank7 --+-> evr_correct 2 --+-> evr_merge
   fe3 -> evr_rx -> evr_module -> lane 3 --+                  +-> evr_correct 3 --+       |
                                                                                          v
   ring_din -> evr_ring <-> evr_regs (settings, gains, counters)      evr_outbuf -> evr_link_tx -> out

As an example, take one photon that lands between pixels 40 and 41 of module 2
(row 3, columns 7 and 8). The front end sends three hits with nearly the same
timestamp, a cathode hit, pixel 40 with an amplitude below the trigger
threshold and pixel 41 above it, in that order. Module unit 2 keeps the first
two as pre-trigger candidates. Pixel 41 opens a window, claims them, and the
window closes when a later hit falls past its end. The cathode-to-anode ratio
gives depth bin 9, and pixels 40 and 41 touch, so they form one cluster of
size 2. Lane 2 reads the gains of both pixels at depth 9 from banks 0 and 1,
correction unit 2 sums the two corrected amplitudes, and the merge writes the
record once no other module can still produce an older cluster. The interface
specification follows the same interaction bit by bit.


Data formats
============

A hit word arrives on a link as 32 bits.

.. list-table:: Hit word on the link
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - [31:25]
     - pixel
     - 0 to 127. Pixels 0 to 120 form the 11 x 11 grid with row = pixel / 11
       and column = pixel % 11. Pixels 121 to 127 are handled by the same
       rule, as row 11.
   * - [24:13]
     - amplitude
     - 12 bits, unsigned
   * - [12:1]
     - timestamp
     - 12 bits, in front-end ticks
   * - [0]
     - cathode
     - 1 for a cathode hit, whose pixel field is ignored

The receiver extends the timestamp to 16 bits and writes a 36-bit word into
its FIFO, ``{cathode, pixel[6:0], amplitude[11:0], ts16[15:0]}``.

A gain bank word holds one pixel slot at two depth bins. Bits [31:0] serve the
even depth bin and bits [63:32] the odd one. Each 32-bit half reads as
follows.

.. list-table:: Gain half word
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - [31:16]
     - gain
     - unsigned, 0x1000 is a gain of 1.0
   * - [15:4]
     - offset
     - 12 bits, subtracted after the gain
   * - [3:0]
     - flags
     - bit 0 is exclude (the hit contributes no energy and marks the record).
       Bits 3 to 1 are stored and read back with no effect.

A record is 64 bits. The correction unit fills every field except event start
and event number, which the merge fills.

.. list-table:: Record
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - [63:48]
     - ts
     - 16-bit timestamp of the window's trigger, the same for every cluster
       of one window
   * - [47:46]
     - module
     - 0 to 3
   * - [45]
     - event start
     - 1 on the first record of an event
   * - [44]
     - truncated
     - the window was full and dropped hits
   * - [43]
     - no_cathode
     - the window held no cathode hit
   * - [42]
     - excluded
     - a hit of the cluster had its exclude flag set
   * - [41:37]
     - size
     - number of anode hits in the cluster
   * - [36:33]
     - depth
     - depth bin, 0 to 15
   * - [32:26]
     - pixel
     - the cluster's hit with the largest amplitude, the smallest pixel on a tie
   * - [25:20]
     - event number
     - modulo 64
   * - [19:0]
     - energy
     - corrected cluster energy, clamped to 0 .. 2^20 - 1


Units
=====

Receivers
---------

Each receiver (``evr_rx``) samples ``fe<n>_frame`` and ``fe<n>_data[3:0]`` at
every rising edge of its forwarded ``fe<n>_clk``. A word is eight nibbles, most
significant nibble first, and ``fe<n>_frame`` is high on the first nibble only.
The link may idle with the frame low for any number of cycles between words.
When the frame rises again before eight nibbles are in, we drop the partial
word and count a framing error, and the new frame starts a new word.

A complete word gets its extended timestamp and goes into a 16-word flop
FIFO that crosses into ``core_clk`` (``HIT_FIFO_DEPTH`` in ``evr_pkg``).
Fifteen words sit in clock-gated slots written on ``fe<n>_clk``, and the
sixteenth is the head register on ``core_clk``, which takes the oldest word as
soon as it is free. Both pointers step through 30 codes of the 5-bit Gray
sequence and cross through two-flop synchronizers. The codes of the counts 15
and 16 are skipped, and since they differ only in the top bit, every step, the
wrap included, still changes one bit. The depth was doubled from the eight
words of the first plan so that a module waiting on another module's
interaction of nine words holds a full link (see Merge). A word that finds the
FIFO full, or that arrives in the held state (see Timebase and timestamps),
is dropped and counted as lost, which also raises ``error``. Lost hits and framing errors are made in the link
domain and reach the core counters as one toggle per event.

Timebase and timestamps
-----------------------

The register file keeps a 16-bit timebase in ``core_clk``. A prescaler
advances it by one every TICK_DIVIDER + 1 core cycles, and a rising edge on
``tsync`` clears both and flushes the data path (see Resets). Timebase bits
[15:10] go to the receivers in Gray code, through two flops per bit, and each
receiver extends the 12-bit timestamp ``ts12`` to the 16-bit value nearest the
estimate E = ``{tb[15:10], 10'd512}``, the middle of the current 1,024-tick
block:

#. X = ``{E[15:12], ts12}``
#. d = X - E, read as a signed 16-bit number
#. X is lowered by 4096 if d >= 2048, and raised by 4096 if d < -2048,
   modulo 2^16

For example, with the timebase at 0x3005 the estimate is 0x3200. A hit stamped
0xFF1 first gives X = 0x3FF1, so d = 3569 and X becomes 0x2FF1, which is 20
ticks before the timebase, as expected for a hit that has just arrived.

Every timestamp comparison in the chip uses the signed 16-bit difference. We
say a is older than b when (a - b) mod 2^16, read as signed, is negative. This
is right only while the two lie within 32,767 ticks of each other, so every
stored timestamp also counts how long it has been in the chip. The register
file makes an epoch pulse each time the timebase steps onto a multiple of
4,096 (the clear at ``tsync`` is not a step) and passes it on as an epoch step,
except in the held state below. Every stored timestamp counts these steps,
six bits wide, from the moment its hit was first seen in the receiver FIFO. A
stored timestamp starts from the count of the hit it comes from, so a hit held
in the FIFO through a long stall brings its age along, and a copy keeps the
count of the value it copies, so a record carries the count of its window's
T.

In the module units a timestamp that has seen three steps is expired. Its hit reached the FIFO more than 8,192 ticks ago, while
for one that has not expired that was less than 12,288 ticks ago. A hit's
timestamp lies within about 2,560 ticks of the timebase, and a window end or
horizon at most 8,190 ticks from a hit's timestamp, so an unexpired timestamp
is always within about 25,600 ticks of a fresh one. The module units compare
no expired timestamp. They drop it or close its window (see Module units).

A window's count goes on past 3, and its record takes the count on through
processing, the correction unit and the merge. Two counts that differ by d
place the two hits' arrivals less than (d + 1) x 4,096 ticks apart. The merge
therefore compares two timestamps by their difference while their counts
differ by at most 4: arrivals within 20,480 ticks, timestamps within 1,500
ticks of their arrival (as the conditions of use in the interface
specification give them) and a horizon up to 8,190 ticks before its timestamp
keep the difference within about 31,700 ticks. When the counts differ by 5 or
more, the hits arrived at least 16,384 ticks apart, so their timestamps differ
by more than 5,000 ticks, more than any coincidence window, and the merge
orders them by the counts, which gives the same order. Such records never
join one event. Records whose hits arrived close together keep close counts
while they are held, by ``out_hold`` or behind a window on TIMEOUT, and are
compared by timestamp however long they wait.

This needs every count difference up to 4 to be exact and every larger one to
stay above 4, so no stored count may saturate. The stored counts are those of
the FIFO words, NEWEST, the window's T and LAST_END, the processing stage,
the correction units' record slots and the merge's pick register. Each unit
flags a valid count of 59 (``AGE_HELD``) or more, and while any flag is up the
chip is in the held state. The register file then passes on no epoch step.
It keeps the pulses that come meanwhile, up to five, and every receiver
counts its new words as lost, through a two-flop synchronizer into its link
clock. When the flags have dropped, the kept pulses follow as steps, one per
core cycle, and only then are words taken again. No stored count passes 63,
since at most five steps follow a count of at most 58.

The held state keeps the counts right. While it lasts no word arrives, so
every stored value arrived before it, and the stored counts keep their
differences. The kept steps then add the epochs that passed in the held
state to every stored count, exactly up to four and five for any longer
time, so a word that arrives afterwards is compared with the stored values
as if no step had been held back. Only a
hold of ``out_hold`` for 59 epochs (about 2.0 ms at TICK_DIVIDER 0) reaches
the held state, and the words lost meanwhile are counted in HITS_LOST.

The event's FIRST (see Merge) is no stored count, since it stays after its
record has left, and its count saturates at 63. An epoch step while it reads
63 marks FIRST far, so the next record starts a new event. A link, or the
whole chip, can stay quiet for any length of time. In the rules
below, "within [x, y]" means neither older than x nor newer than y.

Module units
------------

Each module unit (``evr_module``) takes at most one hit from its FIFO every
four core cycles. It reads its settings from the register file:
TRIGGER_THRESHOLD, WINDOW_LENGTH (W, ticks), PRETRIGGER_LENGTH (P, ticks),
TIMEOUT (core cycles) and the fifteen DEPTH_THRESHOLD values. The window
buffer holds ``WINDOW_DEPTH`` hits, a parameter of ``evr_pkg``. It was
planned at 12, 8 to 16 are accepted, and it is set to 8 (see Cell count). A
trigger is an anode hit (cathode flag 0) whose amplitude is at least
TRIGGER_THRESHOLD.

Hits of one interaction can arrive in any order on a link, so while no window
is open the buffer keeps recent hits as pre-trigger candidates. The unit keeps
NEWEST, the newest timestamp taken, and LAST_END, the end of the previous
window. Both are invalid after a reset, and no hit is late while LAST_END is
invalid. NEWEST takes the count of the hit that last changed it, and
LAST_END the count of its window's trigger, and each becomes invalid when it
expires. Candidates are
discarded when NEWEST expires, since none is older than NEWEST - P.

With no window open (IDLE), a hit is handled in these steps:

#. A hit not newer than LAST_END is late. It is dropped and counted in
   HITS_LATE.
#. NEWEST becomes the newer of NEWEST and the hit's timestamp (or the hit's
   timestamp if NEWEST is invalid).
#. Candidates older than NEWEST - P are discarded without a count. The new
   hit, if it is older than NEWEST - P, is late. It is dropped and counted in
   HITS_LATE.
#. A trigger with timestamp T opens the window [T - P, T + W]. The candidates
   within it are claimed into the window, the others are discarded without a
   count, and the trigger is stored.
#. Any other hit is stored as a candidate if fewer than ``WINDOW_DEPTH`` - 1
   candidates are held, and dropped without a count otherwise. The last slot
   always stays free for the trigger.

With a window open (OPEN), a hit is handled as follows:

* newer than T + W, the window closes. The closing hit is then handled as in
  IDLE, with LAST_END = T + W, NEWEST set to its timestamp and no candidates.
* within [T - P, T + W], it is stored if the window holds fewer than
  ``WINDOW_DEPTH`` hits. A full window drops the hit, counts it in
  HITS_TRUNCATED and marks the window truncated. A full window keeps taking
  hits at the normal rate, so it never blocks its own close.
* older than T - P, it is late, dropped and counted in HITS_LATE.

Each unit has one timeout counter. It clears whenever a hit is taken from the
FIFO and advances in every cycle in which the FIFO is empty and the unit is not
stalled. The unit is stalled while it holds a window or lookups that it cannot
hand on because the next stage is not ready. When the counter reaches or passes TIMEOUT,
an open window closes with LAST_END = T + W, and in IDLE every candidate is
discarded and NEWEST becomes invalid, so a quiet link lets its unit go idle.
NEWEST keeps its value when a window closes on the timeout. A window whose T
has expired closes in the same way, whatever the count. The unit takes no hit
from its FIFO while an expired NEWEST, window or LAST_END is still held, so
every hit is judged against timestamps that have not expired.

A window closes on the timeout only once (W + 1) x (TICK_DIVIDER + 1) core
cycles have passed since its trigger was stored, and until then it keeps
taking hits. A front end may deliver a hit of the same or an older
timestamp up to W ticks later than the trigger's front end (D <= W in the
interface specification's conditions of use), counted in whole ticks of
the timebase, so up to W + 1 ticks of time later. That hit then reaches its
module, even an idle one, before this window's record can reach the merge. A window that a newer hit closes needs no such
wait, since that hit is more than W ticks newer. At the reset settings the
timeout (48 cycles) is longer than the window (17 ticks at TICK_DIVIDER 0),
so the wait shows only with long ticks or short timeouts.

A closing window moves to the processing stage. If that stage is still busy,
the close waits, the unit stalls, and the hit that caused the close stays in
the FIFO.

Processing works on the window's hits. The depth bin is computed while the
window fills, and the clustering starts at the close:

* A is the sum of the anode amplitudes and C the sum of the cathode
  amplitudes, both exact.
* The depth bin comes from a binary search. Starting with lo = 0, for step in
  8, 4, 2 and 1, lo grows by step if
  C * 256 >= DEPTH_THRESHOLD[lo + step - 1] * A. With nondecreasing
  thresholds, the bin is the number of thresholds at or below the ratio C / A
  in units of 1/256. Since every threshold is an integer, the test equals
  q >= DEPTH_THRESHOLD[i] with q = floor(C * 256 / A). The division yields two
  quotient bits a cycle and runs whenever the window's sums have settled, so
  a window that closes some cycles after its last hit finds its bin ready.
* no_cathode is set when the window holds no cathode hit.
* Clusters are the connected groups of the window's anode hits, where two
  hits touch when their rows and their columns each differ by at most one
  (edges and corners, the same pixel included).
* Clusters are handed on in ascending order of their smallest pixel number.
* Every anode hit of a cluster needs one gain lookup on the unit's lane, to
  bank ``pixel[2:0]`` at word address ``{module[1:0], pixel[6:3],
  depth[3:1]}``, half ``depth[0]``. Lookups issue in order, each held in the
  lane request register until its bank grants it. A hit is picked into that
  register only while it is empty, so a lane issues at most one request
  every two cycles.

A cluster's record takes ts = T, its module, the pixel of its largest
amplitude, the depth bin, its size, and the window's truncated and no_cathode
flags. A closed window of N hits (N >= 2, at least one anode) leaves the
processing stage within 4N core cycles, so one hit every four cycles is
sustained for windows of two hits or more. The exact count is given in the
interface specification, section Latency monitors.

Each unit reports a horizon and an idle flag to the merge, through its
correction unit. The horizon is a timestamp that no later cluster of the unit
can be older than:

* with a closed window not yet fully handed to correction, its T
* otherwise, with a window open, its T
* otherwise NEWEST - P - W. Hits of one link arrive at most P ticks out of
  timestamp order, and a hit older than NEWEST - P is dropped as late, so no
  later trigger, and no later cluster, can be older than that. W is kept as
  margin.

While NEWEST is invalid the unit holds no candidates, and if its FIFO holds a
hit, that hit's timestamp stands in for NEWEST.

The unit is idle when its FIFO is empty and it holds no candidates, no open
window and nothing in processing or waiting. The correction unit passes both
on, except that while it holds a cluster not yet taken by the merge it reports
that cluster's ts as the horizon (the oldest, if it holds several) and idle
low. A horizon carries the epoch count of the timestamp it comes from.

Crossbar and gain banks
-----------------------

The eight gain banks (``bank0`` to ``bank7``) are single-port
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros behind ``evr_sram_1p``, interleaved
by ``pixel[2:0]``. The word address ``{module, pixel[6:3], depth[3:1]}`` gives
each module 16 pixel slots per bank at 8 depth pairs, so the banks together
cover 128 pixel slots by 16 depth bins for each of the four modules.

A lookup moves through four registers:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - edge
     - register
     - where it sits
   * - C0
     - lane request register
     - ``evr_module``, west band
   * - C1
     - the SRAM captures the address after arbitration
     - the bank's channel, at the control pins
   * - C2
     - bank read register
     - the bank's channel, under the ``A_DOUT`` pins
   * - C3
     - lane return register
     - ``evr_correct``, east band

Each bank arbitrates round-robin among the four lanes. A pointer names the
lane with first claim, the first requesting lane at or after it wins, and the
pointer then moves to the lane after the winner. The grant reaches the lane
combinationally in the same cycle, and the request register is free from the
next edge, so the lane's next request can load one edge later. An
uncontended lookup takes 3 cycles from the load of C0 to the load of C3. Each
lost arbitration adds one cycle and a request can lose to at most three
others, so the worst case is 6 cycles, the specification's limit. Returns of
one lane come back in issue order.

Each bank selects the 32-bit half right after its 64-bit read register, and
the half goes through the return mux to C3. So 32-bit returns, not 64-bit
ones, cross to the east band. The statement of work (section Known risks)
speaks of 64-bit returns crossing the banks on Metal5. Selecting the half in
the channel halves those wires and saves about 720 cells, at the cost of one
mux level in the C2 to C3 stage, which has the most slack of the lookup
paths.

The register file reads and writes a bank one 32-bit half at a time. Such an
access takes a cycle in which no lane requests that bank, so it never
lengthens a lookup, and a write sets the bit mask for its half only. The
banks therefore use their bit masks, and only the output-buffer macros keep
their masks tied. The macro's data and mask inputs need 1.05 ns of hold at
the slow corner, so we launch write data and mask from a falling-edge
register. Register-file writes are rare and have half a cycle to spare,
which is cheaper than hundreds of hold buffers. We launch the register-file address from the same falling-edge
register, because the address pins need 0.85 ns of hold and only the lanes'
paths are long enough to cover it. A lane in reset has its request cleared,
and any return for it is dropped.

Correction
----------

Each correction unit (``evr_correct``) registers its lane's returns at C3 and
pairs them, in order, with the anode hits of the cluster. For each hit,
e = ((amplitude * gain) >> 12) - offset, a signed value, and the hit
contributes e, or 0 when its exclude flag is set. The cluster energy is the
sum of the contributions, clamped to 0 .. 2^20 - 1. Returns of one lane come
at least two cycles apart, so one 6 x 16 multiplier takes the low and then the
high six bits of each amplitude, and the sum of the two partial products goes
into the cluster energy in the next cycle. The product stays exact. The unit
then offers the record, with the 8-bit cycle stamp of its window's close, to
the merge.

Merge
-----

The merge (``evr_merge``) writes records to the output buffer in order of
(ts, module). It takes the head record h of module m that is oldest, the lowest
module on a tie, once every other module k meets one of these conditions:

* k is idle (a module in reset counts as idle)
* k has a head of its own (the choice of the oldest head orders them)
* k's horizon is newer than h.ts
* k's horizon equals h.ts and k > m

Where the two epoch counts differ by more than 4, the one with the larger
count is the older (see Timebase and timestamps), head against head and head
against horizon.

The merge always waits for the horizons, and a waiting module buffers its
link meanwhile. A module waits behind another when that module keeps a
window open while the later words of its interaction arrive and then until
its TIMEOUT, when the other's front end delivers hits later than its own, or
while the other holds candidates, whose horizon NEWEST - P - W lags its hits.
The wait lasts at most about 40 + (D + P + W) x (TICK_DIVIDER + 1) core
cycles plus the larger of TIMEOUT + 9.4 x (L - 1) and (W + 1) x
(TICK_DIVIDER + 1). Here 40 covers the processing of a window of up to nine
hits (4N cycles), D is the largest amount by which one front end's delay
from timestamp to arrival exceeds another's, in ticks, counted to the first
word that carries a timestamp (the later words of one interaction may follow
it back to back at the link rate), 9.4 x (L - 1)
is the time the other link takes to deliver the later words of an
interaction of L words at the link rate, and (W + 1) x (TICK_DIVIDER + 1) is
the minimum time of a window closed on TIMEOUT (see Module units). A waiting module
holds 22 words of its link: 16 in the receiver FIFO and, when every word makes
a record of its own, one in its window, one in processing and four in its
record slots. At the full link rate of a word every 80 ns (9.4 core cycles)
that is 206 core cycles, and the interface specification bounds the wait to
it (section Conditions of use). For interactions of nine words (eight anodes
and a cathode) this leaves TIMEOUT + (D + P + W) x (TICK_DIVIDER + 1) <= 91,
as the eight-word FIFO left for single-word interactions. The bound case of
the bench has one link send single-hit windows back to back at the full rate
while an interaction of nine words on another waits on TIMEOUT.
On the RTL of 6deb227, with an interaction of nine words on the link that
is waited for and the reset PRETRIGGER_LENGTH and WINDOW_LENGTH at
TICK_DIVIDER 0, no hit is lost up to TIMEOUT 100 at D = 0 and up to 83 at
D = 16, where the bound allows 67 and 51 (sweep-1 and sweep-2,
``tb/bound_sweep.py --interaction``).

A record starts a new event (event start = 1, event number one higher) when it
is the first record after a data-path reset or a ``tsync`` flush, when its
ts is newer than FIRST + COINCIDENCE_WINDOW, where FIRST is the ts of the
current event's first record, when its epoch count differs from FIRST's by
5 or more, or when FIRST has been marked far (see Timebase and timestamps).
FIRST keeps the epoch count of its record. Otherwise the record
joins the current event. The first event after the reset or flush has event
number 0. Records leave in timestamp order, and a horizon holds back anything
newer than a module's clusters in flight, so membership depends on timestamps
alone. When the output buffer is full, or either side of it is in reset, the
merge stalls.

Output buffer and link
----------------------

The output buffer (``evr_outbuf``) holds 512 records in two
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros behind ``evr_sram_2p``, ``obuf_lo``
for bits [31:0] and ``obuf_hi`` for bits [63:32]. Port A writes on
``core_clk`` and port B reads on ``out_refclk``, and the pointers cross in Gray
code. The output link (``evr_link_tx``) sends a record as four 16-bit beats on
two ``out_refclk`` cycles, at most one record every 40 ns, and stops starting
records while the FPGA holds ``out_hold`` high. Each of the eighteen outputs
(16 data, valid and the forwarded clock) leaves through its own ``evr_ddr_out``
at its pad, a rising-edge and a falling-edge flop with a ``sg13g2_mux2_1``
selected by the clock. ``out_clk`` is ``out_refclk`` sent through the same
structure with inputs 1 and 0. The rising-edge and falling-edge flops of
``out_valid`` and ``out_data`` take the chip reset on RESET_B, through the
output domain's reset synchronizer, which asserts with ``rst_n`` and without
a clock edge, so these pads are 0 in chip reset even while ``out_refclk``
stands. The output-link reset reaches them only through the pair register,
at ``out_refclk`` edges (see Resets). ``out_clk``'s two flops have RESET_B tied high and run
on through every reset, so before ``out_refclk``'s first rising and falling
edges ``out_clk`` shows their power-up state. The reset is released just
after a rising ``out_refclk`` edge, which gives the falling-edge flops half a
period of recovery. The scan-out select, a second
``sg13g2_mux2_1`` driven by ``test_mode``, sits behind the DDR mux of all
eighteen outputs, so ``out_clk``, ``out_valid`` and ``out_data`` pass the same
two cells and the select costs nothing of the skew budget. An OR cell then
drives each pad. For ``out_clk`` it holds the high phase one mux delay
longer, for the reason given in the section DDR output. In test mode
``out_clk`` and ``out_valid`` are 0.

Ring and register file
----------------------

The ring (``evr_ring``) is a 48-bit shift register on ``ring_clk``. Chips on one
board share ``ring_clk`` and ``ring_load``, and each chip's ``ring_dout`` feeds
the next chip's ``ring_din``. When a frame ends, the ring hands its command to
the register file (``evr_regs``) through a request toggle, and the register
file answers through an acknowledge toggle, each through a two-flop
synchronizer. The command fields stay in the ring's shift register, which
the register file copies within four core cycles of the toggle. The next
frame can move them one ring period (100 ns) later at the earliest, so no
separate command copy is kept. The response stays stable in the register
file until the ring has loaded or dropped it, because the register file takes
no new command before then. The register file holds the
settings, gives the ring access to the gain banks, counts events, keeps the
timebase and the latency monitors, and drives ``busy`` and ``error`` from
flops. ``busy`` is high while the output buffer holds a record, the link is
sending or some module is not idle. ``error`` is the OR of the ERROR register
bits.

A write of 1 to a bit of RESET asserts that soft reset for exactly 16 core
cycles. The pulse clears itself, and RESET reads 0.

The latency monitors keep the largest value seen since cleared. For each lane
we measure cycles from the load of C0 to the load of C3. For each module we
measure cycles from the cycle in which the close of a window is decided to the
cycle in which each of its records is written into the output buffer, by
carrying an 8-bit cycle stamp with the data.


Latency and throughput
======================

The merge relies on at most 40 core cycles, without contention, from the close
of a window to the write of its record into the output buffer. The table
follows a lone window whose A anode hits form one cluster, and counts from the
cycle in which the close is decided. Since the depth bin is computed while the
window fills, the first request follows the close within a few cycles, and the
lane's lookups, one every two cycles, take most of the time.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - stage
     - cycles
     - A = 7, depth 8
     - A = 16, depth 16
   * - close to the first lookup request
     - 3, or 4 when the closing hit is taken from the FIFO straight after
       the window's last hit
     - 3
     - 3
   * - the other requests, one every 2 cycles per lane
     - 2 (A - 1)
     - 12
     - 30
   * - lookup, C0 load to C3 load, uncontended
     - 3
     - 3
     - 3
   * - correction and cluster sum, until the merge takes the record
     - 5
     - 5
     - 5
   * - merge and buffer write
     - 2
     - 2
     - 2
   * - total
     - 11 + 2A
     - 25
     - 43

The latency run at depth 8 measures 25 cycles for a full window of seven
anode hits and a cathode. Its figure ``window_to_buffer_cycles`` is 27, from a
window of seven single-hit clusters, whose records leave the merge one every
two cycles. The same run measures ``lookup_cycles`` 5 with all four lanes on
bank 7, against the bound of 6. Both figures are the same on the RTL and on
the synthesized and final netlists (signoff-21). For a window of one cluster the bound of 40
holds up to 14 anode hits, so a depth above 14 would need the lanes to issue
faster than one request every two cycles.

A link carries one hit word per eight ``fe<n>_clk`` cycles, 12.5 M hits/s, and
a module unit takes one hit every four core cycles, 29.4 M hits/s. The output
link carries 25 M records/s (four beats on two 20 ns cycles), which keeps up
with four full links when the windows average at least two hits per record,
as with an anode and its cathode.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - reset
     - asserted by
     - covers
   * - chip
     - ``rst_n`` low
     - every register. The gain banks keep their contents, but these are
       undefined after power-up and must be reloaded after every ``rst_n``.
   * - link n
     - ``rst_n``, RESET bit n, RESET bit 5, ``tsync`` flush
     - receiver n with both ends of its FIFO, module unit n, correction unit
       n, merge input n and lane n in the crossbar
   * - output link
     - ``rst_n``, RESET bit 4, RESET bit 5
     - ``evr_link_tx``, both output-buffer pointers and their synchronizers
   * - data path
     - ``rst_n``, RESET bit 5
     - all four link resets, the output-link reset, the whole merge with its
       event numbering, and the crossbar arbiters
   * - ``tsync`` flush
     - a rising edge of ``tsync``
     - the data-path reset without the output-link reset

``rst_n`` asserts asynchronously in every domain and is released by the
domain's ``evr_reset_sync`` after two rising edges of its clock. Inside
``core_clk`` a soft reset acts as a synchronous reset of the timed data logic,
so it never cuts a gain-bank access short. In the ``fe<n>_clk`` domains the
reset is ``rst_n`` AND NOT the soft reset, through the domain's
``evr_reset_sync``. In ``out_refclk`` the output-link soft reset passes a
two-flop synchronizer and is ANDed with the reset from ``evr_reset_sync``, so
it asserts and releases just after a rising ``out_refclk`` edge, while
``rst_n`` still asserts at once. No soft reset touches the register file, the
ring, the timebase or the counters, and the ring with both ends of its
handshake is reset by ``rst_n`` alone. We reload the gains after ``rst_n``
because it asserts asynchronously in ``core_clk`` and can cut a bank access in
the middle of a cycle. With ``test_mode`` high every reset wrapper passes the
``rst_n`` pad straight through, so a 1 shifted through a soft-reset flop resets
nothing.

No port accepts a transfer while the logic behind it is in reset. Each reset
does the following alone, in mid-traffic.

Link n
  The receiver drops a word in progress and ignores frames until released.
  Words in the FIFO, the unit's candidates and window, clusters in processing,
  lookups of lane n (requests cleared, returns dropped), a partial energy sum
  and records not yet taken by the merge are all discarded without a count.
  Records of module n already in the output buffer are kept. The merge counts
  module n as idle, and the other modules, their lookups and the banks carry
  on undisturbed. After release LAST_END and NEWEST are invalid.

Output link
  A record being sent is cut short, so ``out_valid`` falls before its four
  beats are out. That record is neither counted nor sent again. The read
  side counts a record as started at the ``out_refclk`` edge that puts its
  first beat on the pads, and the count holds through the reset. Once the
  write side has seen the read side in reset for two cycles, that final
  count has crossed, and the records still held (written but not started)
  are added to RECORDS_DISCARDED and set ERROR bit 8. A record cut short, or
  one that left whole just before the reset, is therefore never among them.
  The reset asserts just after the second or third rising ``out_refclk``
  edge of the pulse and clears the pair register there. The pads' flops take
  the cleared values at the next falling and rising edges, so ``out_valid``
  and ``out_data`` change only at ``out_clk`` edges and every beat on the
  pads lasts its whole half period. A record whose first beat was loaded
  before the reset edge shows that beat whole and counts as started at the
  edge itself. One popped at the reset edge shows no beat, is not counted as
  started and is therefore discarded. Only ``rst_n`` clears the pads' flops
  directly. Both pointers then restart at 0, and the merge sees the buffer
  full until both sides have left reset, so no record is written twice or
  lost after release. The pulse and the release take about 25 core cycles,
  while a receiver FIFO alone holds 8 hits, about 75 core cycles of a
  full-rate link, so the stall costs no hits.

Data path
  Everything above at once, and the merge restarts its event numbering.

``tsync`` flush
  The four link resets, the merge and the crossbar arbiters, as for the data
  path, while the output link and the buffer pointers carry on. Records
  already in the output buffer leave as usual, and everything not yet written
  to it is discarded. The timebase is cleared by the same edge.

Chip
  Every register returns to its reset value, ``busy`` and ``error`` go low,
  and the timebase restarts at 0.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 48

   * - clock
     - source
     - period
     - registers
   * - ``core_clk``
     - port ``core_clk``
     - 8.51 ns
     - everything not listed below
   * - ``fe0_clk`` to ``fe3_clk``
     - ports ``fe<n>_clk``
     - 10 ns
     - front half of receiver n, up to the FIFO write side
   * - ``out_refclk``
     - port ``out_refclk``
     - 20 ns
     - output-buffer read side, ``evr_link_tx``, the DDR cells
   * - ``out_clk``
     - generated on port ``out_clk`` from ``out_refclk``
     - 20 ns
     - none (forwarded clock)
   * - ``ring_clk``
     - port ``ring_clk``
     - 100 ns
     - the ring shift register and its end of the handshake

All clocks are asynchronous to each other and none is divided on chip. There
are two modes, ``func`` and ``shift``. With ``test_mode`` high, an
``evr_clock_mux`` at the root of every non-core domain selects ``core_clk``,
so in ``shift`` every register shifts on ``core_clk`` at 40 ns (25 MHz). Scan
uses 16 chains with scan-in on the ``fe<n>_data`` pads and scan-out on the
``out_data`` pads, and ``evr_core`` declares ``scan_in[15:0]``,
``scan_out[15:0]``, ``scan_en`` and ``test_mode`` so that every netlist has the
same ports. Clock gates (``evr_clock_gate`` over ``sg13g2_slgcp_1``) take
``scan_en`` as their test enable, so every flop shifts.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 22 28 50

   * - from, to
     - signals
     - scheme
   * - ``fe<n>_clk`` to ``core_clk``
     - hit words
     - 16-word flop FIFO (15 gated slots and a head register), 30-code
       Gray pointers through two-flop synchronizers
   * - ``fe<n>_clk`` to ``core_clk``
     - lost hit, framing error
     - one toggle per event, two-flop synchronizer, edge detect
   * - ``core_clk`` to ``fe<n>_clk``
     - timebase [15:10]
     - Gray code, two flops per bit
   * - ``core_clk`` to ``fe<n>_clk``
     - held state
     - a level, two-flop synchronizer
   * - ``core_clk`` to ``out_refclk``
     - records
     - output-buffer macros, Gray pointers through two-flop synchronizers in
       both directions
   * - ``out_refclk`` to ``core_clk``
     - read side in reset
     - two-flop synchronizer
   * - ``ring_clk`` to ``core_clk`` and back
     - command, response
     - request and acknowledge toggles through two-flop synchronizers. The
       command stays in the shift register until copied, within four core
       cycles, and the response stays in the register file until the ring
       has taken it.
   * - asynchronous to ``core_clk``
     - ``tsync``
     - two-flop synchronizer, rising-edge detect
   * - asynchronous to ``out_refclk``
     - ``out_hold``
     - two-flop synchronizer
   * - ``core_clk`` to ``fe<n>_clk``, ``out_refclk``
     - soft resets
     - asynchronous assert of the domain's ``evr_reset_sync``, release after
       two edges
   * - ``rst_n`` to every domain
     - chip reset
     - ``evr_reset_sync``, asynchronous assert, release after two edges
   * - ``core_clk`` to the board
     - ``busy``, ``error``
     - driven from flops, read without a clock

Clock trees
-----------

Each domain gets its own tree from its pad. Insertion delay is the latest
arrival of the rising clock edge at the domain's registers and SRAM clock
pins, with the 5% derate, and skew is the spread of those arrivals. The
targets below apply at the slow and the fast corner on the routed design, and
``make clock-targets`` checks them together with the outline and the final
utilization (standard cells other than fill, with the macros, over the
core). The final utilization may rise from the starting 52% by what the
trees, the hold repair and the scan logic add, up to 60%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``core_clk``
     - other clocks
   * - insertion delay
     - 4.0 ns at most
     - 2.5 ns at most; 4.0 ns for ``fe<n>_clk``
   * - skew
     - 0.5 ns at most
     - 0.4 ns at most
   * - core outline, height over width
     - 1.7 to 1.9
     -
   * - final utilization
     - 60% at most
     -

Each front-end link's clock passes two delay cells (``sg13g2_dlygate4sd3_1``)
between its pad and the functional input of its clock mux
(``flow/cts_finish.tcl``). In shift mode the link's receivers run on
``core_clk``, which reached the registers up to 4.3 ns after its pad edge at
the slow corner in closure run 3, while the tester may change the link inputs
from 2 ns on. Shift-mode hold repair therefore puts delay cells on
``fe<n>_frame`` and ``fe<n>_data``, and without the capture delay those cells
cost the functional window. At the tree stage of cts-t8 the shift hold repair
(-2.44 ns before it) left the links' functional setup at +0.078 to +0.367 ns,
and routed, signoff-4 missed setup by 0.371 ns at the slow corner on
``fe0_data[2]``. The capture delay makes the capture edge later in the
functional mode only, so that the same data delay serves both modes, and
shift mode does not pass through it. At the tree stage of closure run 5
(cts-8, the same tree as cts-t8 with the delay cells) they add 1.23 ns at
the slow corner (``fe0_clk`` insertion 1.837 to 3.074 ns, ``fe3_clk`` 2.511 to
3.740 ns), and the links' functional setup rises to +0.376 to +1.705 ns
with hold unchanged. The link window is timed at the pins by sign-off with
the real latency, and the crossings out of the link domains are bounded
with clock latency ignored, so the insertion of ``fe<n>_clk`` is held to the
bound of ``core_clk``, 4.0 ns, rather than to the 2.5 ns of the other
clocks.

Skew beyond about 0.5 ns in ``core_clk`` turns into hold repair between
neighbouring scan flops and on short paths between gated branches, and the
delay cells then also slow the setup paths that share those nets.

Tree design
-----------

``core_clk`` enters from its pad in the middle of the north side, about
1,160 um from the west edge of the die, right above the bank column. No
clock wire can cross a bank upright: the SRAMs block Metal1 to Metal4, and
Metal5 runs horizontally. The tree is therefore built in two parts
(``flow/clock_trunk.tcl``), before the tree builder runs:

- **Regions.** Every sink of the pad's net (registers, clock gates, the
  test inputs of the domains' clock muxes) belongs to one of 22 regions:
  each of the four bank channels in a west and an east half; the west band
  in four slices and the east band in five, cut at equal sink counts so
  that the builder gives each the same depth; the north strip; and the
  south in four parts (west of the column, the middle, the output buffers'
  channel, the strip above the output buffers). Each region has a tap
  buffer at its edge on the band side; a channel's taps stand in its two
  mouths, so that its nets stay inside it.
- **Trunk.** A root buffer under the pad drives two spines, upright in the
  west and east bands 110 um from the column, through four repeaters each
  (one every 450 um or less). On each spine the taps hang on a binary tree
  of depth four, every node halfway between its two children, so that
  every tap is the same number of buffers from the pad. The spines' nets
  run upright on Metal4, and a channel tap's net enters its channel on
  Metal5 through the mouth.
- **Subtrees.** The tree builder builds each tap's net, and every other
  clock net, from the list it is given (``clock_tree_synthesis
  -clk_nets``): at most eight sinks a leaf, a buffer every 200 um. A gated
  or domain clock net whose sinks lie in two zones of the column or more is
  first split into one net per zone, with a buffer at the zone's mouth.
- **Clock gates.** A gate whose registers' median lies in another zone of
  the column, or over 150 um away, is moved to that median before the tree
  is built. Below a gate the builder makes a subtree of its own, which
  arrives one gate and one subtree after the gate's input. Each gate's
  clock pin, and the test input of each domain's clock mux, is then moved
  to a tap buffer on an earlier net of its region (never on the spines,
  and at most 600 um away, measured round the column), chosen so that the
  median of its registers lands on the median of the ungated registers
  (``flow/clock_taps.tcl``).
- **Balance.** The builder's subtrees differ in depth with their regions'
  size and extent, so once the tree is built each region whose ungated
  registers' median is earlier than the latest region's gets a chain of
  ``sg13g2_buf_4`` ahead of its tap, 0.128 ns a stage at the slow corner in
  cts-7. This is done before the gates are tapped and once more after,
  since the taps load the regions' nets. After the route stage's first
  global route, every tap group's registers are balanced again on
  global-route parasitics (``flow/clock_balance.tcl``): the groups are
  centred on one target arrival, early taps get ``sg13g2_buf_4`` delay
  stages at the stage delay measured on the design, and late taps move up
  past delay stages, other taps or spine nodes while a net keeps at most
  eight loads, in up to five rounds. In closure run 6 this took the
  registers' spread at global route from 1.206 to 0.426 ns at the slow
  corner, the latest arrival from 3.824 to 3.546 ns. Routed, the spread
  inside the gated subtrees remains, since the balance moves each tap
  group as a whole. On eco-40, the layout of release 1.7, ``core_clk``
  arrives at 3.219 to 3.909 ns at the slow corner, so its insertion delay
  meets 4.0 ns and its skew of 0.690 ns misses 0.5 ns. At the fast corner
  the skew is 0.451 ns and meets the target (``make clock-targets`` on the
  parasitics of signoff-21). Release 1.1 read 0.648 ns at the slow corner.
  The late end is module unit 0's processing clock, whose root buffer
  stands 460 um north of its gate while its registers lie south of it, and
  the early end is correction unit 3's energy clocks. The slow-corner skew
  is an open item.
- **Falling-edge registers.** ``core_clk``'s input pad passes a falling
  edge about 1.05 ns later than a rising one at the slow corner, so the
  registers on the falling edge start that far behind the rest, which the
  shift mode's port skew bound of 1.2 ns leaves little room for. In the
  post-route repair's first round, each falling-edge register above the
  mean arrival plus 1.05 ns has its own clock inverter moved one or two of
  the tree builder's buffers up its tree (``flow/fall_clock.tcl``). The
  move is made only where the register's input slack covers the advance
  plus 0.10 ns, and never to a net whose driver is across a macro from it.
  The output link's DDR flops keep their place against the forwarded
  clock. The output buffer's falling-edge registers have a window on both
  sides in shift mode. Their clock must come late enough after the
  falling edge for ``rst_n`` and ``scan_en``, which the tester may change
  up to 20 ns after the rising edge, to reach their reset and scan-enable
  pins (recovery and setup on the half period), and early enough for the
  port skew bound. A falling-edge register whose shift setup or recovery
  slack is under the margin therefore gets a delay cell between its clock
  inverter and its clock pin, and no cell may take a register later than
  the latest port register already arrives. The write side's registers
  carry such cells, and the read-side registers sit in the channel between
  the two SRAMs, at the far end of the output clock's tree. On eco-40 the port
  skew is 1.670 ns at the slow corner and 1.326 ns at the typical one, over
  the bound, with the write side's ``write_data_fall[6]`` the latest
  register (5.135 ns against a mean of 3.465 ns at the slow corner). At the
  fast corner it is 1.085 ns, within the bound, with the read side's
  ``read_address_fall[7]`` the latest (signoff-21). Release 1.1 read
  1.351 ns at the slow corner and met the bound at the typical one. The
  port skew is an open item. A copy of the output
  clock mux in their channel, fed at tap level (cts-12), took them 0.9 ns
  earlier and met the port skew bound with room, but the first round of
  the post-route repair then read recovery -1.01 ns and scan-enable setup
  -0.38 ns at those registers, so the copy was taken out again; the
  record of the clock tree runs keeps the trials (cts-11, cts-12).
- **Long leaves.** A leaf net whose driver and loads span more than 350 um
  is cut into groups of at most 200 um, each driven by its own copy of the
  leaf driver on the same input net; each driver stands halfway between
  the parent's driver and its group's centre, so that the long wire is
  shared by the two levels (``flow/cts_finish.tcl``). With the drivers at
  the groups' centres (cts-12) the parent nets carried the whole length,
  and the spread of ``core_clk`` between the 1st and 99th percentile rose
  from 0.76 to 0.92 ns at the slow corner on placement parasitics; halfway
  (cts-t9) it fell to 0.57 ns. The cuts took the register clock pins over
  0.22 ns of slew at the slow corner from 49 to 11 (cts-12).
- **Leaf slew after routing.** The post-route repair splits each leaf net
  with a clock pin over 0.16 ns of slew at the slow corner (about 133 ps
  at typical) into groups at most 100 um across. The far groups hang on
  copies of the leaf driver on the parent net, halfway between the
  parent's driver and the group and beside any macro, so that no stage is
  added (``flow/eco.tcl``). A group whose copy would take a wire across an
  output buffer SRAM gets a ``sg13g2_buf_8`` below the driver instead.
  A leaf whose sinks form one group has its driver moved halfway to them;
  where that point lies on a macro, the driver goes beside the macro on
  the sinks' side, unless the wire from the parent's driver would then
  run upright across a macro, where only Metal5 is free and the macro's
  straps cross it. On eco-40 no clock pin is over 150 ps at typical, the
  worst at 121.7 ps (signoff-21; on eco-18, 2 pins at 156.7 ps, whose
  driver stood above bank 7 and its flops below).
- **Clock mends.** A second pass of the post-route repair, its touch-ups
  alone on the first pass's routed result, mends two causes of late and
  slow clock edges that the driver copies leave (``flow/clock_mends.tcl``).
  A clock net driven by a small buffer, a delay cell or a clock gate, whose
  slowest load sees more than 0.35 ns of slew at the slow corner, gets an
  ``sg13g2_buf_16``, in place of a buffer or delay cell and at the output
  of a gate. Delay cells then go ahead of a buffered gate until the middle
  of its registers' arrivals is within 0.10 ns of the mean arrival of its
  clock's registers. Registers in the channel between ``obuf_lo`` and
  ``obuf_hi`` whose leaf driver stands across the macro get two repeaters
  round the macro's nearer side, one beside its corner and one in the
  channel's mouth, so that no wire's box covers the macro. Where they are
  all of the leaf's loads, the corner repeater takes the leaf driver's
  place. On eco-40 the mends made four trim cells into ``sg13g2_buf_16``,
  buffered the slot 2 field clock gate of correction unit 1 with two delay
  cells ahead of it, and gave the channel registers of the output clock
  and of correction unit 3's descriptor clock their repeaters.
- **Buffers and layers.** The trunk, the taps and the builder's buffers are
  ``sg13g2_buf_16``; the balancing chains are ``sg13g2_buf_4``. Clock nets
  are routed on Metal4 and Metal5, which have a quarter of the resistance
  per micron of Metal2, and stay out of the derated lower layers. In global
  routes of the cts-4 tree at the slow corner, the tree on Metal4 and Metal5
  arrived 0.3 to 0.7 ns earlier than the same tree on Metal2 to Metal5, and
  with less spread (grt-x1 against grt-x2).

Each SRAM's clock pin hangs on the register leaf of the registers that read
it. The tree stage's trials and figures are in the record of the clock tree
runs (cts-t1 to cts-t9 and cts-7 to cts-13), and those of the post-route
repair in the record of the routing runs.

``scan_en`` and the outputs of the reset synchronizers are built as planned
fanout-8 trees by recursive bisection, with repeaters every 800 um
(``flow/signal_trees.tcl``). The scan enables of registers on a falling
clock edge get a second head buffer on the pad's net and a tree of their
own, so that the hold cells that shift-mode repair puts ahead of the
rising-edge registers stay off their path. In cts-6 the rising-edge
``scan_en`` tree had five levels to 8,498 loads and the falling-edge one
three levels to 136; the core reset tree had four levels to 2,551 loads in
cts-4.


Floorplan
=========

Core outline
------------

The statement of work (section Targets) asks for a core 1.8 times as tall as
wide at 52% starting utilization, which we count as standard-cell plus macro
area over core area. The macro sizes come from the kit's LEF.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - 8 gain banks, 784.48 x 191.34 um each
     - 8 x 150,102 = 1,200,819 um2
   * - 2 output-buffer macros, 685.49 x 219.77 um each
     - 2 x 150,650 = 301,300 um2
   * - standard cells, about 36,000 at about 16 um2 (estimate)
     - 580,000 um2
   * - total
     - 2.082 mm2
   * - core at 52%
     - 2.082 / 0.52 = 4.004 mm2
   * - width, sqrt(4.004 / 1.8)
     - 1,491 um
   * - height, 1.8 x 1,491
     - 2,685 um

As built, the core was first sized from the synthesized cells instead of the
estimate. The netlist with scan flops in place covered about 0.82 mm2, so the
core was (0.82 + 1.502) / 0.52 = 4.465 mm2, which the floorplan rounded to
whole sites and rows as 1,575.4 x 2,835.0 um (3,282 sites of 0.48 um by 750
rows of 3.78 um), and the die with its 355 um pad ring margin came to
2,286 x 3,546 um (place-10). That outline is now fixed in the flow settings,
because a core sized from each synthesis grows with the RTL and takes the die
past its goal. The floorplan reports the starting utilization, and the
floorplan check holds it to 52 +- 1%. The netlist of the current RTL, 48,790
logic cells, fills 56.2% of the fixed core (place-25) and misses that range,
which the check lists as a miss rather than failing on it. Routed, eco-40
fills 64.3% of the core against the 60% of section Clock trees (``make
clock-targets`` on the parasitics of signoff-21), also a miss. The
derivations below keep the planned figures. The core as built is 84 um wider and 150 um taller. The macro script
puts the bank column 380.2 um from the core's west edge, which leaves
410.7 um for the east band.

.. code-block:: text

                   north pads: core clock, reset, ring, test
   +-------------------------------------------------------------------+
   | clock muxes, reset synchronizers, ring, register file      315 um |
   |--------------+-------------------------------------+--------------|
 W | rx0 module0  | bank0 R0, pins down                 | correct0     | E
 E |              | channel A                           |              | A
 S |              | bank1 MX, pins up                   | correct1     | S
 T | rx1 module1  | bank2 / channel B / bank3           | merge        | T
   | rx2 module2  | bank4 / channel C / bank5           | correct2     |
   |              | bank6 / channel D / bank7           | correct3     |
   | rx3 module3  +---------+---------------------------+--------------|
   |                        | obuf_lo R0, pins down                    |
   | tsync, busy, error     | channel: pointers, link_tx               |
   |                        | obuf_hi MX, pins up                      |
   +-------------------------------------------------------------------+
      372 um        784 um bank column                    325 um
                   south pads: tsync, busy, error

Each receiver and module unit sits level with its own six pads. The correction
units and the merge take the east band, and the output-buffer pair sits
unrotated in the south-east corner below the bank column. As built, the pair
stands 30 um in from the core's east edge, so that the DDR register pairs of
the pads beside it have rows at their pads (``flow/macros.tcl``, from place-5
on). The north strip holds the clock muxes, the reset synchronizers,
the ring and the register file next to their pads, and carries the settings
into both bands.

Bank column and bands
---------------------

The macros' pins all lie on one long edge, on Metal2. In each pair of banks the
upper one is R0 and the lower one MX, so both pin edges face a shared channel.
The channel holds both banks' arbiters, the read registers under the
``A_DOUT`` pins and the falling-edge write registers. Each bank needs two rows
for its 64 read flops (64 x 13.9 um of flop width does not fit one 784 um row),
one for its write register and one for its half select, and we add the
arbiters and routing space, which gives 20 rows of 3.78 um.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - size
   * - channel, 20 rows of 3.78 um
     - 75.6 um
   * - one pair, 2 x 191.34 + 75.6
     - 458.3 um
   * - column, 4 pairs and 3 gaps of 10 um
     - 4 x 458.3 + 30 = 1,863 um
   * - buffer pair with a 56.7 um channel, 2 x 219.77 + 56.7
     - 496 um
   * - north strip, 2,685 - 1,863 - 496 - 10
     - 316 um
   * - bands beside the column, 1,491 - 784.5 - 2 x 5 um halo
     - 697 um, as 372 west and 325 east

As built, ``flow/macros.tcl`` sets each bank channel to 80 um and each back
gap between pairs to 20 um (twice the 10 um macro halo), and gives the
buffers' channel and the gap above the buffers the width of a bank channel.
Each is rounded to whole rows, so a bank channel comes out at about 77 um and
the gap above the buffers at 83 um (place-2). The north strip is then about
334 um tall in the 2,835 um core.

We size the east band for its tracks and give the rest to the west band, where
the four module units (about 22,400 cells with the receivers) fill about 40%
of 372 x 2,370 um.

East band tracks
~~~~~~~~~~~~~~~~

The east band carries the vertical traffic on Metal2 and Metal4, both at
0.48 um pitch in the kit's tech LEF. The core grid drops via stacks from its
TopMetal1 straps to the Metal1 rails. ``flow/pdn.tcl`` lays the straps 4 um
wide with a VDD and VSS pair every 60 um, so about eleven straps cross the
band, and each stack column is as wide as its strap and takes about nine
tracks on every layer (4.48 / 0.48). We count Metal2 at half, since the
cells' pins use it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - tracks
   * - Metal2 or Metal4 across 325 um, 325 / 0.48
     - 677 each
   * - less power via stacks, 11 x 9
     - 578 each
   * - usable, 578 of Metal4 and 578 / 2 of Metal2
     - 867
   * - returns, 8 banks x (32 data, 4 one-hot lane bits)
     - 288
   * - records crossing one cut, 2 units x (64 data, 8 stamp, valid, ready,
       16 horizon, idle)
     - 182
   * - merge to output buffer
     - 66
   * - settings and status
     - 40
   * - demand at the worst cut (below the merge)
     - 576, 66% of usable

With the buffer macros rotated into the east band, only about 107 um (about
440 tracks) would be left beside them, which is why they sit below the
column.

Over-bank Metal5
~~~~~~~~~~~~~~~~

The macro obstructions cover Metal1 to Metal4, and each bank's ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins are Metal4 bars at about 11 um pitch across its
whole width. ``VSS!`` bars run the full height, ``VDD!`` bars cover the 38.8 um
next to the pin edge and ``VDDARRAY!`` bars the 145.9 um of array beyond it. The macro grid
therefore lays horizontal Metal5 straps across every bank, with Via4 to every
bar and TopVia1 up to TopMetal1, and ties ``VDDARRAY!`` to VDD. The planned six
pairs of 2.2 um per bank became, in ``flow/pdn.tcl``, straps of 2.0 um with a
VDD and VSS pair every 24 um, about eight pairs per bank. At that pitch at
least one VDD strap lies over the 38.8 um ``VDD!`` band in either
orientation. The static drop is 0.38% (4.52 mV) on VSS and 0.24% (2.89 mV)
on VDD in signoff-21, an estimate from the workload's activity at the
typical corner.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - tracks
   * - Metal5 (0.42 um pitch) over one bank, 191.34 / 0.42
     - 455
   * - one 2.0 um strap, its spacing of 0.24 um on each side and a 0.21 um
       wire, (2.0 + 0.48 + 0.21) / 0.42, rounded up
     - 7
   * - left per bank, 455 - 16 x 7
     - 343
   * - left over the column, 8 x 343
     - 2,744

Each channel has 180 tracks on each of Metal3 and Metal5 (75.6 / 0.42). It
carries four lane requests (4 x 15 wires), the register file's bank bus (about
80) and its two banks' returns (2 x 36), 212 wires in all. The four
descriptor buses from the module units to their correction units (about 75
wires each) and whatever does not fit a channel run on Metal5 over the banks.
Even if every channel wire moved up, the demand would be 4 x 212 + 4 x 75 =
1,148 of the 2,744 tracks.

Pads and die
------------

The pad ring adds the 70 um seal-ring offset, the 70 um bond pads, the 180 um
pad cells and about 40 um between the pad ring and the core (core power ring
and pad routing) on every side, 360 um in all. The die is therefore
1,491 + 720 = 2,211 um wide and 2,685 + 720 = 3,405 um tall. A pad row runs
between two 180 um corner cells, so its length is the die's side less
2 x (140 + 180) = 640 um.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - side
     - pads
     - row length
     - pitch (pads are 80 um wide)
   * - west
     - 28
     - 3,405 - 640 = 2,765 um
     - 98.7 um
   * - east
     - 24
     - 2,765 um
     - 115.2 um
   * - north
     - 14
     - 2,211 - 640 = 1,571 um
     - 112.2 um
   * - south
     - 9
     - 1,571 um
     - 174.6 um

The west row is the densest, as expected, and 28 pads of 80 um would still fit
in 2,240 um. Each link's six pads stay together, with the supply pads between
the groups. On the east edge ``out_clk`` sits in the middle of the eighteen
DDR outputs, so the farthest one is about 9 x 115 = 1,040 um from it.

The package is an 80-lead QFN of 10 x 10 mm. We assume bond wires of at most
4.5 mm for its leadframe, and ``make pads`` holds the pad list to the
package's sides and order and each wire to that bound. The pad list and bond
diagram are in Pads and bonding.

Power grid
----------

The grid uses the Metal1 rails, the Metal5 straps over the macros, and a
TopMetal1 and TopMetal2 mesh fed from the 6 VDD and 6 VSS core pads. Static IR
drop must stay within 3% per rail with the pads as the only sources. The chip
is one level, so the whole 3% belongs to it.

The core ring (10 um on TopMetal1 and TopMetal2, VDD outside) joins each
supply pad by straps that fill the width of the pad's TopMetal2 pin, each at
most 30 um wide, since a wider plate would need slits
(``flow/pad_straps.tcl``). The pads' own supply buses stop 2 um short of their
inner edge, so the grid generator's pad connection finds only a few of them,
and the script takes out the straps and cuts that the grid generator lays on
each pad it connects. VDD leaves its pad on TopMetal2 over the pad's VSS bus,
and on the north and south sides VSS leaves on TopMetal1 under the VDD ring.
On the east and west sides VSS rises to TopMetal2 inside its pad and drops to
its TopMetal1 ring. Every strap keeps 5 um on TopMetal2 and 3 um on TopMetal1
from every other shape, stripes of its own net included, which gives 29
straps and 993 TopVia2 cuts on the twelve pads (place-25). DC current
density on every supply segment is checked against the technology's limits
from the sign-off drop analysis (``make current-density``).


Routed layout and lookup slack
------------------------------

.. image:: ../runs/evr_chip_routed.png
   :alt: routed evr_chip, eco-40 of release 1.7

The routed layout of eco-40, the layout of release 1.7, from the picture
script of ``make picture``: the pad ring round the core, the bank column in
the middle, the output buffers in the south-east corner, the module units
and receivers in the west band, the correction units and the merge in the
east band.

The table gives each bank's lookup slack in ns on eco-40, from ``make
lookup-slack`` on the extracted parasitics of signoff-21, the sign-off of
release 1.7: setup at the slow corner and hold at the fast corner, each
corner in a session of its own, with the functional constraints that
sign-off reads. Request is C0 to C1 (lane registers to the macro's address
and enables), read is C1 to C2 (macro to its read register) and return is
C2 to C3 (read register to the correction units' return registers). Every
path meets. The request paths of banks 2 and 7 have the least setup slack
(+0.255 and +0.337 ns, at ``A_ADDR``), and bank 6's read path the least of
the read paths (+0.613 ns). Hold is closest on bank 6's return group,
+0.153 ns, where the path is the scan connection from the bank's read
register into the scan-data pin of correction unit 3's
``return_amplitude[3]``, and on bank 7's request path, +0.154 ns.

.. list-table::
   :header-rows: 1

   * - bank
     - request setup
     - read setup
     - return setup
     - request hold
     - read hold
     - return hold
   * - 0
     - +1.272
     - +0.795
     - +0.826
     - +0.181
     - +2.124
     - +0.440
   * - 1
     - +1.095
     - +0.737
     - +1.112
     - +0.168
     - +2.100
     - +0.452
   * - 2
     - +0.255
     - +0.634
     - +0.850
     - +0.360
     - +2.026
     - +0.424
   * - 3
     - +1.028
     - +0.738
     - +1.685
     - +0.173
     - +2.028
     - +0.499
   * - 4
     - +0.577
     - +0.699
     - +1.843
     - +0.258
     - +2.092
     - +0.286
   * - 5
     - +0.875
     - +0.716
     - +1.990
     - +0.280
     - +2.080
     - +0.311
   * - 6
     - +0.642
     - +0.613
     - +1.377
     - +0.484
     - +2.245
     - +0.153
   * - 7
     - +0.337
     - +0.661
     - +1.247
     - +0.154
     - +2.248
     - +0.470

Timing budgets
==============

Lookup
------

The budgets below use the slow corner (1.08 V, 125 C) with 5% derate on the
data path and 0.25 ns setup uncertainty. Buffered wire costs about 0.5 ns per
mm, from the flow's wire RC (2.07 ohm and 0.173 fF per um) and a
``sg13g2_buf_8`` stage of about 0.33 ns into 1 mm. A gate level costs about
0.2 ns. The farthest request runs from lane 3 (core y about 300 um) to the
control pins of channel A (about 2,140 um), about 2.3 mm. The farthest return
runs from the west end of a bank to the opposite end of the east band, about
2.4 mm. These are estimates. The routed slack of each bank is in Routed layout
and lookup slack.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - path and item
     - ns
     - slack
   * - **C0 to C1**, lane register to SRAM address
     -
     -
   * - clock to output, wire 2.3 mm, arbitration and address mux (6 levels)
     - 0.50 + 1.15 + 1.20
     -
   * - ``A_MEN`` setup (largest in the slow table), 5% of 2.85, uncertainty
     - 0.85 + 0.14 + 0.25
     - 4.42
   * - **grant loop**, same cycle, lane to arbiter and back
     -
     -
   * - clock to output, wire out, grant (4 levels), wire back, lane select
       (4 levels)
     - 0.50 + 1.15 + 0.80 + 1.15 + 0.80
     -
   * - setup, 5% of 4.40, uncertainty
     - 0.30 + 0.22 + 0.25
     - 3.34
   * - **C1 to C2**, SRAM to read register
     -
     -
   * - ``A_CLK`` to ``A_DOUT`` at 5 fF, 5% derate, pin to register
     - 6.45 + 0.32 + 0.05
     -
   * - setup, uncertainty
     - 0.19 + 0.25
     - 1.25
   * - **C2 to C3**, read register to lane return register
     -
     -
   * - clock to output, half select, wire 2.4 mm, lane select (3 levels)
     - 0.50 + 0.30 + 1.20 + 0.60
     -
   * - setup, 5% of 2.60, uncertainty
     - 0.30 + 0.13 + 0.25
     - 5.23

C1 to C2 is the tight stage. Its 1.25 ns must also cover the clock skew
between the macro's ``A_CLK`` and its read registers, so both hang from the
same clock branch in the channel and the registers sit directly under the
pins. Routed, the read paths keep +0.613 ns of setup slack or more, and the
request paths of banks 2 and 7 come closer (+0.255 and +0.337 ns on eco-40,
own checks of signoff-21).

DDR output
----------

Every data transition at the pads must fall within 1.2 ns of the ``out_clk``
edge it belongs to, into 10 pF. The ``sg13g2_IOPadOut30mA`` pads alone differ
most between a late data rise and an early clock fall.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - slow corner
     - ns
   * - late data rise at 10 pF, 4.13 x 1.05
     - 4.34
   * - early ``out_clk`` fall at 10 pF, 3.91 x 0.95
     - 3.71
   * - pad spread
     - 0.63
   * - setup uncertainty
     - 0.25
   * - left for skew between the eighteen DDR cells, 1.2 - 0.63 - 0.25
     - 0.32

The fast corner spreads less (1.86 x 1.05 - 1.46 x 0.95 = 0.57 ns). Each DDR
cell therefore sits at its pad on a balanced ``out_refclk`` branch.

The first clock tree showed the budget one-sided. The derate also applies
to the 2.4 ns from the ``out_refclk`` pad to the DDR selects, where a clock
is the data and the shared cells earn no reconvergence credit, and the
pads' late rise and early fall count on both the data and the clock. The
late data rise against the early ``out_clk`` fall then missed setup by
0.16 ns, while the late ``out_clk`` rise against the early data fall held
0.21 ns, and the other two pairings had more than 0.5 ns each. We therefore
end the high phase of ``out_clk`` one mux delay late. Its pad is driven by
an OR of the DDR output and a copy of it through a ``sg13g2_mux2_1`` whose
two data inputs both take the output, so the rising edge passes at once and
the falling edge follows about 0.2 ns later at the slow corner. A mux is
used rather than a delay cell because the flow removes buffer cells ahead of
placement, and the tree builder is kept off these nets, since it would
otherwise buffer them as a clock tree of their own. The data and valid
pads take the same OR cell with its second input tied low, so every pad
has the same driver and the rising edges stay matched. Only the pairings
on the falling ``out_clk`` edge move: setup there gains the delay, and
hold there, which had the most margin, loses it. After the clock tree of
run cts-3 the outputs hold setup by 0.015 ns and hold by 0.204 ns at the
slow corner, and by 0.191 and 0.513 ns at the fast one. The routed margins
of signoff-21 are in the integration notes, section Output link. The pad
pins' own limits (2.6 pF, 2.5 ns) lie below the board's 10 pF although the
pads' tables reach it, so the sign-off configuration lists each output pad pin
with that reason.

The constraints check each beat against the same ``out_clk`` edge that its
own select produces (a multicycle of 0 for setup and -1 for hold), and this is
the real relation, for the following reason. In every DDR cell the mux select
is the cell's ``out_refclk`` branch. While the clock is high the mux shows the
falling-edge flop, which was loaded half a period earlier, and while it is low
the rising-edge flop, also loaded half a period earlier. A beat at the pad
therefore changes only when the select changes, at the same ``out_refclk``
edge that moves ``out_clk`` through its own cell, whose inputs are 1 and 0.
The flops feeding the mux keep the default checks, so a late flop shows up
there and not as a hidden beat error. This argument is the proof that the
multicycle rests on, and no formal tool has checked it. The bench checks its
consequence: it samples every beat in the middle of its half period and
checks every record against the model, so a beat taken on the wrong edge
fails the workload run.


Cell count
==========

The estimate below sums the units at ``WINDOW_DEPTH`` = 12. The constant pins
of the macros (143 per bank and 256 per buffer macro, 1,656 in all) take tie
cells of at most eight loads each, about 210. Each step of ``WINDOW_DEPTH``
moves each module unit by about 300 cells, so 1,200 for the chip, and
``WINDOW_DEPTH`` is set after the first synthesis to come nearest 32,000
placed cells. At the estimate, (35,910 - 32,000) / 1,200 = 3.3 steps, so a
depth near 9 would have landed at 32,000 placed cells.

The synthesis columns come from the flow's synthesis with the ABC area script
and its buffers removed. They count cells per instance, and the instances of
one unit differ by a few cells. Buffers that remain after synthesis and tie
cells are counted apart from the units, in the rows below them.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 20 20

   * - unit
     - count
     - estimate each
     - first synthesis (synth-1), depth 12
     - synthesis before 85efc9b, depth 8
   * - ``evr_rx``
     - 4
     - 600
     - 1,109
     - 805
   * - ``evr_module``
     - 4
     - 5,000
     - 7,264
     - 4,869
   * - ``evr_xbar``
     - 1
     - 3,000
     - 4,114
     - 4,094
   * - ``evr_correct``
     - 4
     - 800
     - 2,936
     - 1,731
   * - ``evr_merge``
     - 1
     - 1,500
     - 1,750
     - 1,791
   * - ``evr_outbuf``
     - 1
     - 600
     - 627
     - 571
   * - ``evr_link_tx``
     - 1
     - 500
     - 340
     - 358
   * - ``evr_regs``, ``evr_ring``
     - 1
     - 2,500
     - 3,953 + 498
     - 2,665 + 250
   * - clock muxes, reset synchronizers, glue
     -
     -
     - 95
     - 70
   * - units, chip total
     -
     - 33,700
     - 56,619
     - 39,419
   * - buffers
     -
     -
     - 3,623
     - 2,137
   * - tie cells
     -
     - 210
     - 288
     - 283
   * - clock tree
     -
     - 500
     -
     -
   * - hold and repair buffers
     -
     - 1,500
     -
     -
   * - placed
     -
     - 35,910
     -
     -

The first synthesis counted 56,619 cells in the units against 33,700
estimated. The excess lay in three places. The module units' base logic,
which does not scale with the depth, took them to 7,264 cells each against
5,000. Each correction unit held an exact 12 x 16 multiplier of about 900
cells. The register file's 22 event counters of 16 bits took it to 3,953
cells, against 2,500 planned together with the ring. No depth from 8 to 16
could reach 32,000, so ``WINDOW_DEPTH`` is 8, the accepted depth nearest the
target.

The area work that followed brought the units to 39,419 cells at depth 8,
the last column of the table, on the RTL before the DDR pad drivers of
85efc9b. A lane takes a new hit only into an empty request register, which
removed the descriptor queue, the multiply uses one 6 x 16 multiplier twice,
the depth-bin division runs while the window fills, the counters keep three
low bits each and share incrementers for the rest, and the ring no longer
keeps its own copy of the command. The receiver FIFO then held seven gated
slots and its head register. The RTL of 85efc9b (synth-2), on which
release 1.1 was built, counted 39,430 logic cells and 2,129 buffers.

The current RTL (6deb227) synthesizes to 48,790 logic cells and 2,796
buffers. Against the last column of the table the receivers grew most, to
about 2,230 cells each, since the hit FIFO now holds fifteen gated slots and
its head register (see Receivers). That is about 16,800 cells (52%) over
the 32,000 target before buffers, ties, clock tree and repair are added, so
the target is missed. As built, the chip has 48,790 logic cells at synthesis (48,786 in
sign-off's count) and 56,570 standard cells placed (place-25). Against the
estimate scaled to depth 8, the module units are about 1,480 cells each
over, the correction units, whose product stays exact, about 1,220 each,
and the crossbar about 1,070.
