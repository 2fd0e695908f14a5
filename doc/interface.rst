=====================================
Endeavour-EVR interface specification
=====================================

Endeavour-EVR has 55 signal pads and 20 supply pads in an 80-lead QFN. Four
front-end links enter on the west side, the output link to the acquisition
FPGA leaves on the east side, and the register ring, clocks, reset and test
pins sit on the north side. Everything a board or a testbench sees is listed
here, together with the outcome wherever two requests can meet. The data
formats and the units' rules are in the design specification, section Data
formats and section Units.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 52

   * - port
     - dir
     - side
     - clock
     - function
   * - ``core_clk``
     - in
     - north
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - north
     - asynchronous
     - chip reset, active low
   * - ``ring_clk``
     - in
     - north
     -
     - ring clock, 10 MHz
   * - ``ring_din``
     - in
     - north
     - ``ring_clk``
     - ring serial data in
   * - ``ring_load``
     - in
     - north
     - ``ring_clk``
     - high while a frame is shifted
   * - ``ring_dout``
     - out
     - north
     - ``ring_clk``
     - ring serial data out
   * - ``test_mode``
     - in
     - north
     - static
     - 1 for scan test, 0 in use
   * - ``scan_en``
     - in
     - north
     - ``core_clk``
     - scan shift enable, used only with ``test_mode`` = 1
   * - ``fe<n>_clk``
     - in
     - west
     -
     - forwarded 100 MHz clock of link n (n = 0 to 3)
   * - ``fe<n>_frame``
     - in
     - west
     - ``fe<n>_clk``
     - high on the first nibble of a hit word
   * - ``fe<n>_data[3:0]``
     - in
     - west
     - ``fe<n>_clk``
     - hit word nibbles. ``scan_in[4n+3:4n]`` in test mode.
   * - ``out_refclk``
     - in
     - east
     -
     - 50 MHz output link clock
   * - ``out_clk``
     - out
     - east
     - ``out_refclk``
     - forwarded clock
   * - ``out_data[15:0]``
     - out
     - east
     - ``out_clk``, both edges
     - record beats. ``scan_out[15:0]`` in test mode.
   * - ``out_valid``
     - out
     - east
     - ``out_clk``, both edges
     - high during the four beats of a record
   * - ``out_hold``
     - in
     - east
     - asynchronous
     - FPGA hold-off
   * - ``tsync``
     - in
     - south
     - asynchronous
     - a rising edge clears the timebase and flushes the data path
   * - ``busy``
     - out
     - south
     - asynchronous
     - high while a record is buffered or being sent, or a module is not idle
   * - ``error``
     - out
     - south
     - asynchronous
     - high while any ERROR register bit is set

The pad timing is set by the statement of work, section Targets. Link inputs
are valid from 3.0 ns before to 2.0 ns after the rising edge of their
forwarded clock, the ring is system-synchronous with 12 ns clock-to-out and
2 ns input hold, and every DDR data transition falls within 1.2 ns of its
``out_clk`` edge into 10 pF. ``busy`` and ``error`` come from flops and are
read without a clock.

Conditions of use
-----------------

The chip relies on the board and the front ends for five things:

* The board applies ``tsync`` to the front ends and to the chip together, and
  TICK_DIVIDER matches the chip's tick to the front ends' tick within 0.5%.
* A hit reaches the chip within 1,000 ticks of its timestamp, counted on the
  chip's timebase. The receiver extends a timestamp correctly while it lies
  within about 1,500 ticks of the timebase, so the remaining 500 ticks cover
  the drift between two ``tsync`` edges (at 0.5%, 100,000 ticks).
* Hits of one link arrive at most P ticks out of timestamp order, with P as
  programmed, which the merge's horizons rely on. While no window is open, a
  hit more than P ticks older than the newest hit of its link is dropped and
  counted in HITS_LATE.
* No front end delivers a hit more than W ticks later after its timestamp
  than another front end delivers one (D <= W, where D is the largest amount
  by which one front end's delay from timestamp to arrival exceeds
  another's, in ticks, counted to the first word that carries a timestamp;
  the later words of one interaction may follow it back to back at the link
  rate).
* No link delivers more than 22 words within 40 + (D + P + W) x
  (TICK_DIVIDER + 1) core cycles plus the larger of TIMEOUT + 9.4 x (L - 1)
  and (W + 1) x (TICK_DIVIDER + 1) core cycles, where L is the number of
  words in the longest interaction that another front end sends back to
  back at the link rate.

The merge writes records in timestamp order, so a module waits until every
other module's horizon has passed its oldest record. A module that takes in
an interaction of L words keeps its window open while the later words arrive,
9.4 core cycles apart at the link rate, then for TIMEOUT, and at least W + 1
ticks after its trigger was taken. The last condition
bounds that wait by what a waiting module buffers, 22 words of its link
(design specification, section Merge). At the full link rate of one word
every 80 ns, and with interactions of up to nine words (eight anodes and a
cathode), and with TIMEOUT + 75 at least (W + 1) x (TICK_DIVIDER + 1), it
reads TIMEOUT + (D + P + W) x (TICK_DIVIDER + 1) <= 91 core cycles, which
the reset settings (TIMEOUT 48, P 8, W 16, TICK_DIVIDER 0) meet
for D up to 19 ticks. A link that carries fewer words, or shorter
interactions on the other links, allow a longer wait. A word that finds the
FIFO full is lost and counted in HITS_LOST.

With D <= W a hit reaches an idle module before the merge can write a newer
record of another module. A window that a newer hit closes waits for a hit
more than W ticks newer, and a window that closes on TIMEOUT stays open until
(W + 1) x (TICK_DIVIDER + 1) core cycles have passed since its trigger was
taken. The extra tick covers delays counted in whole ticks of the timebase,
since a hit W ticks later by that count can arrive up to W + 1 ticks later
(design specification, section Module units).

A link, and the whole chip, may stay quiet for any time. A module unit stops
comparing a timestamp once its hit reached the chip 8,192 to 12,288 ticks
earlier, or later in the held state of section Hold-off (design
specification, section Timebase and timestamps), so a quiet
module unit forgets its last window and its newest hit, and a window kept
open that long by TIMEOUT closes. Its record is still ordered and joined by
its timestamp.


Front-end links
===============

Each rising edge of ``fe<n>_clk`` samples ``fe<n>_frame`` and
``fe<n>_data[3:0]``. A hit word is eight nibbles, most significant first, with
the frame high on the first nibble and low on the other seven. The link may
idle with the frame low for any number of cycles between words.

As an example, pixel 41 of module 2 sends an amplitude of 1443 (0x5A3) at
timestamp 0x012 as an anode hit. The word is 0x52B46024 and goes out in eight
cycles:

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - edge
     - frame
     - data
     - bits of the word
   * - 1
     - 1
     - 0x5
     - [31:28], pixel[6:3]
   * - 2
     - 0
     - 0x2
     - [27:24], pixel[2:0] and amplitude[11]
   * - 3
     - 0
     - 0xB
     - [23:20], amplitude[10:7]
   * - 4
     - 0
     - 0x4
     - [19:16], amplitude[6:3]
   * - 5
     - 0
     - 0x6
     - [15:12], amplitude[2:0] and timestamp[11]
   * - 6
     - 0
     - 0x0
     - [11:8], timestamp[10:7]
   * - 7
     - 0
     - 0x2
     - [7:4], timestamp[6:3]
   * - 8
     - 0
     - 0x4
     - [3:0], timestamp[2:0] and the cathode flag

The cathode hit of the same interaction (amplitude 1000 at timestamp 0x011,
pixel field 0) is 0x007D0023, and pixel 40 with amplitude 200 at 0x011 is
0x50190022. With the timebase at 0x3020, the trigger's timestamp extends to
0x3012.

If the frame rises while a word is in progress (fewer than eight nibbles
taken), the partial word is dropped, FRAMING_ERRORS[n] counts it, ERROR bit
4 + n is set, and the new frame starts a new word. A complete word that finds
the receiver's 16-word FIFO full, or that arrives in the held state of
section Hold-off, is dropped, HITS_LOST[n] counts it, and ERROR bit n is set.


Register ring
=============

Frames
------

At each rising edge of ``ring_clk`` with ``ring_load`` high, the chip's 48-bit
shift register takes ``ring_din`` at its low end, and ``ring_dout`` shows bit 47
straight from its flop. The first rising edge with ``ring_load`` low after one
or more with it high ends the frame. At that edge the register's contents
become a command, and its status field, bits [47:46], is cleared to 00.

.. list-table:: Command and response
   :header-rows: 1
   :widths: 14 43 43

   * - bits
     - command
     - response
   * - [47:46]
     - op. 01 write, 10 read, 00 and 11 do nothing.
     - status. 01 write done, 10 read done, 11 no such address, 00 nothing
       done.
   * - [45:32]
     - word address
     - the command's address
   * - [31:0]
     - write data
     - read data (0 from an unmapped address), or else the command's own
       data

Counting the edge that ends the frame as edge 0, the response is loaded into
the shift register at ``ring_clk`` edge 3, and no later than
edge 15, for every register and for RESET. A GAIN access can take longer while
lanes keep its bank busy (see Requests that meet). The host keeps
``ring_load`` low for at least 16 ``ring_clk`` cycles between frames. The next
frame then shifts the response out while it shifts the next command in, so the
host reads bit 47 of the response at the frame's first edge and bit 0 at its
48th.

A response that arrives after the host has begun the next frame is dropped,
and the host then reads status 00 for that command. A frame that ends while the
previous command is still pending is ignored, and its response slot also
reads 00. Status 00 therefore always means that the chip cannot confirm the
command, and the host repeats it after a read-back if needed.

Chips on one board share ``ring_clk`` and ``ring_load``, and each chip's
``ring_dout`` feeds the next chip's ``ring_din``. For a chain of N chips the
host shifts N x 48 bits per frame. The first 48 bits go to the last chip of the
chain, and the responses come back in the same order.

Example
-------

The host sets TRIGGER_THRESHOLD to 0x180, reads ID, and loads the gain of
module 2, pixel 41, depth bin 9 (gain 1.25, offset 37) on a single chip.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - frame
     - command shifted in
     - meaning
     - response shifted out by the next frame
   * - 1
     - 0x6002_0000_0180
     - write 0x180 to 0x2002
     - 0x6002_0000_0180, write done
   * - 2
     - 0xA000_0000_0000
     - read 0x2000
     - 0xA000_4556_5201, read done, ID
   * - 3
     - 0x4659_1400_0250
     - write 0x14000250 to GAIN 0x0659
     - 0x4659_1400_0250, write done

During frame 1 the host reads whatever the previous response was. A fourth
frame, with op 00 if the host has nothing more to send, shifts out the
response to frame 3.


Registers
=========

Addresses are 14-bit word addresses and data is 32 bits. Bits beyond a
field's width are ignored on writes and read as 0. A write to a read-only
register changes nothing and answers 01. Any write to a counter or monitor
clears it, whatever the data. ERROR clears the bits written as 1.
Unmapped addresses answer 11.

.. list-table::
   :header-rows: 1
   :widths: 15 22 11 13 39

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000 to 0x1FFF
     - GAIN
     - rw
     - undefined
     - ``{bank[2:0], word[8:0], half}``, one 32-bit half of a gain word
   * - 0x2000
     - ID
     - r
     - 0x45565201
     -
   * - 0x2001
     - RESET
     - w
     - 0
     - [3:0] link n, [4] output link, [5] data path. Each 1 starts a
       16-cycle pulse. Reads 0.
   * - 0x2002
     - TRIGGER_THRESHOLD
     - rw
     - 0x100
     - [11:0]
   * - 0x2003
     - WINDOW_LENGTH
     - rw
     - 16
     - [11:0], W in ticks
   * - 0x2004
     - PRETRIGGER_LENGTH
     - rw
     - 8
     - [11:0], P in ticks
   * - 0x2005
     - TIMEOUT
     - rw
     - 48
     - [15:0], core cycles. With 0 a window closes as soon as its minimum
       time of W + 1 ticks has passed, and no candidate is kept. Conditions
       of use bound it by the links' load.
   * - 0x2006
     - COINCIDENCE_WINDOW
     - rw
     - 8
     - [11:0], ticks
   * - 0x2007
     - TICK_DIVIDER
     - rw
     - 0
     - [15:0], core cycles per tick less 1
   * - 0x2008 to 0x200B
     - DEPTH_THRESHOLD
     - rw
     - see below
     - word k holds thresholds 4k to 4k + 3 in bytes [7:0], [15:8], [23:16],
       [31:24]. Byte 15 reads 0.
   * - 0x2010
     - STATUS
     - r
     -
     - [9:0] output buffer level (records written and not yet started on
       the link), [13:10] module n idle, [14] busy,
       [15] error, [16] output link in reset (its soft reset, or its read
       side not yet out of reset, as before ``out_refclk`` runs), [20:17]
       soft reset or flush of link n in progress
   * - 0x2011
     - ERROR
     - r, w1c
     - 0
     - [3:0] hits lost on link n, [7:4] framing error on link n,
       [8] records discarded
   * - 0x2012
     - TIMEBASE
     - r
     -
     - [15:0]
   * - 0x2020 + n
     - HITS_ACCEPTED[n]
     - r, clear
     - 0
     - hits taken from FIFO n
   * - 0x2024 + n
     - HITS_LOST[n]
     - r, clear
     - 0
     - complete words dropped by a full FIFO
   * - 0x2028 + n
     - FRAMING_ERRORS[n]
     - r, clear
     - 0
     - partial words dropped
   * - 0x202C + n
     - HITS_TRUNCATED[n]
     - r, clear
     - 0
     - hits dropped by a full window
   * - 0x2030 + n
     - HITS_LATE[n]
     - r, clear
     - 0
     - hits dropped as late
   * - 0x2034
     - RECORDS_WRITTEN
     - r, clear
     - 0
     - records written into the output buffer
   * - 0x2035
     - RECORDS_DISCARDED
     - r, clear
     - 0
     - records dropped by an output-link reset
   * - 0x2038 + n
     - LOOKUP_LATENCY_MAX[n]
     - r, clear
     - 0
     - largest lookup latency of lane n in core cycles, load of C0 to load of
       C3
   * - 0x203C + n
     - WINDOW_TO_BUFFER_MAX[n]
     - r, clear
     - 0
     - largest latency in core cycles from the decision to close a window of
       module n to the write of each of its records into the output buffer

The counters are 16 bits wide and wrap. The DEPTH_THRESHOLD words reset to
0x40302010, 0x80706050, 0xC0B0A090 and 0x00F0E0D0, which puts threshold i at
16 (i + 1).

The gain of module m, pixel p and depth bin d sits at GAIN address
``{p[2:0], m[1:0], p[6:3], d[3:0]}``. For module 2 at depth bin 9, pixel 41 is
at 0x0659 (bank 1, word 0x12C, upper half) and pixel 40 at 0x0259 (bank 0,
same word and half). The half's fields are in the design specification,
section Data formats, so gain 0x1400 and offset 37 make 0x14000250.

Latency monitors
----------------

The two monitors give the testbench the chip's two bounds, at most 6 cycles
per lookup and at most 40 cycles from window close to the buffer, without
probing inside. The window-to-buffer monitor works on an 8-bit cycle stamp, so
it reads correctly only for latencies below 256 cycles, and a record held
longer by a hold-off can show a small value. We read it after runs in which
the output link never waits.

The first lookup request of a closed window is issued 3 core cycles after the
cycle in which the close is decided, if the depth bin was ready at the close,
and 4 cycles after it when the closing hit is taken from the FIFO straight
after the window's last hit, as when words have queued in the FIFO. A window
closed by the next word on the link, even one sent straight after the
window's last word, takes 3, because words on a link come about 9.4 core
cycles apart. The lane then takes one anode hit
every 2 cycles, since a hit enters the lane request register only while the
register is empty, and the next close can follow 2 cycles after the last hit is
picked. A window of A anode hits therefore occupies the processing stage for L
+ 2A cycles, with L = 3 or 4, which is at most 4N for a window of N >= 2 hits.
Each cycle that a request waits for its bank adds one cycle. The window of the
interaction above (a cathode and two anodes) takes 3 + 4 = 7 cycles, against 4N
= 12.


Output link
===========

``out_clk`` is ``out_refclk`` forwarded through the same DDR structure as the
data, and runs whenever ``out_refclk`` runs, in reset too. Until
``out_refclk`` has risen and fallen once after power-up, ``out_clk`` shows the
power-up state of its flops and has no defined level. A record goes out
as four 16-bit beats, edge aligned with ``out_clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``out_clk`` edge
     - beat
     - example
   * - rising
     - [63:48]
     - 0x3012
   * - falling
     - [47:32]
     - 0xA052
   * - next rising
     - [31:16]
     - 0xA450
   * - next falling
     - [15:0]
     - 0x07A2

The example is the record of the interaction above, with ts 0x3012, module 2,
event start, depth bin 9, pixel 41, size 2, event number 5, and energy 1954
(1766 from pixel 41 and 188 from pixel 40 at gain 1.0 and offset 12).
``out_valid`` is high for the four beats of every record and low otherwise, and
``out_data`` is 0 while ``out_valid`` is low. Records may follow back to back,
one every two ``out_refclk`` cycles, with ``out_valid`` staying high.

Hold-off
--------

``out_hold`` passes a two-flop synchronizer in ``out_refclk``. Once it is seen,
no new record starts, and the record in progress always completes. After
``out_hold`` rises, at most two records start, so the FPGA raises it with room
for that many more. Records resume once the synchronizer sees ``out_hold`` low.
The first record then starts on the rising ``out_clk`` edge three
``out_refclk`` cycles after the first edge that samples ``out_hold`` low, so
within 80 ns of its fall.
While it is held, the buffer fills to 512 records, then the merge and the
module units stall, the receiver FIFOs fill, and further hits are counted as
lost. A hit or window held in a module unit for 8,192 to 12,288 ticks or
more expires, and such hits each close their window at once, so that the hits
that come after the release are judged against fresh timestamps only.
Records held through the hold-off are still ordered and joined by their
timestamps, however long ``out_hold`` is held. Two records whose epoch
counts differ by five or more, so whose hits reached the chip more than
16,384 ticks apart, leave in the order of their arrival and never join one
event, since their 16-bit timestamps may have turned over.

A hold of more than about 2 ms at TICK_DIVIDER 0 reaches the held state.
Once a stored hit or record has been in the chip for 59 epochs (237,568 to
241,664 ticks), the epoch counts of all stored timestamps stop, and every
word that arrives on any link is counted as lost in HITS_LOST, with its ERROR
bit, as if the FIFO were full. Once that value has left, the epochs missed
meanwhile, up to five, are counted, and words are taken again. The held state
keeps the order of the stored records exact (design specification, section
Timebase and timestamps).


Resets at the ports
===================

A reset's release is the rise of ``rst_n``, or the end of a 16-cycle soft
reset pulse. Each soft reset ends before the response to its RESET write is
loaded into the ring, so a transfer that begins after that response is
always taken. The flush that a ``tsync`` edge starts is such a pulse on the
link resets, as described under tsync against an open window.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - while the logic behind it is in reset
     - after release
   * - ``fe<n>_frame``, ``fe<n>_data``
     - frames are ignored whole, and no partial word is kept
     - a frame whose first nibble is sampled at the third rising
       ``fe<n>_clk`` edge after the release, or later, is received in full.
       If ``tsync`` is high when ``rst_n`` rises, the flush that it starts
       comes first, and frames are received from the third edge after that
       flush ends.
   * - ``out_data``, ``out_valid``
     - in chip reset, 0 from the moment ``rst_n`` falls, with no
       ``out_refclk`` edge needed. An output-link or data-path reset asserts
       at the second or third rising ``out_refclk`` edge of its pulse, and the
       pads go to 0 at the ``out_clk`` edges that follow, so a record in
       progress is cut short at a beat boundary and every beat shown lasts
       its whole half period
     - records start once both sides of the buffer have left reset and the
       merge has written one. No discarded record is sent.
   * - ``out_clk``
     - runs
     - runs
   * - ``out_hold``
     - ignored
     - seen through its synchronizer. If it is high at the release, no record
       starts until it falls.
   * - ``ring_din``, ``ring_load``
     - ignored while ``rst_n`` is low. No soft reset affects the ring.
     - a frame is received once ``ring_load`` has been sampled low out of
       reset, so the first frame can begin at the fourth rising ``ring_clk``
       edge after ``rst_n`` rises
   * - ``ring_dout``
     - 0 while ``rst_n`` is low
     - shows bit 47 of the shift register
   * - ``tsync``
     - ignored while ``rst_n`` is low. No soft reset affects the timebase.
     - if ``tsync`` is already high when ``rst_n`` rises, its synchronizer sees
       a rising edge, which clears the timebase and flushes the data path
   * - ``busy``, ``error``
     - 0 while ``rst_n`` is low. Soft resets leave ERROR and so ``error``
       unchanged.
     - follow their definitions
   * - GAIN through the ring
     - no access while ``rst_n`` is low. A soft reset never meets a ring
       command.
     - gains are undefined after ``rst_n`` and must be reloaded

Which logic each reset covers, and what it does in mid-traffic, is in the
design specification, section Resets.


Requests that meet
==================

Four lanes on one bank
----------------------

Each bank grants one lane per cycle, round-robin. In this example every lane
loads a request for bank 5 at edge 0 with the bank's pointer at lane 0. Lane 0
loads a second request for bank 5 at edge 2, the earliest, since its request
register is free from edge 1 and a new hit is picked only into an empty
register.

.. list-table::
   :header-rows: 1
   :widths: 24 18 22 18 18

   * - request
     - C0 load
     - granted in cycle
     - C3 load
     - cycles
   * - lane 0, first
     - 0
     - 0
     - 3
     - 3
   * - lane 1
     - 0
     - 1
     - 4
     - 4
   * - lane 2
     - 0
     - 2
     - 5
     - 5
   * - lane 3
     - 0
     - 3
     - 6
     - 6
   * - lane 0, second
     - 2
     - 4
     - 7
     - 5

No request waits for more than three others, so no lookup takes more than 6
cycles.

A register access against lookups
---------------------------------

A GAIN access takes the first cycle in which no lane requests its bank, so a
lookup is never delayed. Four links at full rate request a given bank in
fewer than half of the cycles, so the access normally waits a few core cycles.
A write to any other register takes effect in the core cycle after it is
applied, for every decision made from then on. A window already open keeps
its T and its end T + W, and is judged against a new PRETRIGGER_LENGTH from
that cycle, so we change settings while the data path is idle or in reset.

A gain write and a lookup of the same word
------------------------------------------

The bank is single-port, so the two never share a cycle. The lookup is served
first and reads the old contents, and the write takes the next cycle without a
lane request on that bank. Lookups granted after that cycle read the new
contents. The write changes only its own half of the word. A cluster whose
lookups straddle the write can mix old and new gains, so we load gains while
the data path is idle.

Hold-off against a record in flight
-----------------------------------

The record in flight always completes its four beats, and at most
two records start after ``out_hold`` rises. A hold-off never
cuts a record.

tsync against an open window
----------------------------

A rising edge of ``tsync`` clears the timebase and starts a flush of the
data path. The flush is the data-path reset without the output-link reset. It
asserts the four link resets and resets the merge and the crossbar arbiters
for 16 core cycles. It begins at the third rising ``core_clk`` edge, counting
the first edge that samples ``tsync`` high as the first. Records already in
the output buffer still leave, and a record on the output link is never cut.
Everything not yet in the output buffer is discarded without a count: words
in the receivers and their FIFOs, candidates, open windows, clusters in
processing or lookup, and records that the merge has not yet written. The
settings, the gains, the counters and ERROR are kept.

Suppose module 1 has a window open at T = 0x5000 (P = 8, W = 16) when
``tsync`` arrives, and the front ends restart at 0. The window is discarded,
LAST_END and NEWEST become invalid, and the merge restarts its event
numbering. The next hit extends to about 0x0003 and is handled as the first
hit after a reset, so it is not late, and its first record has event number 0.
A record that module 2 closed earlier at T = 0x5004 is discarded as well,
since the merge holds it back behind module 1's window until the flush.

A word in progress on a link when the flush asserts is dropped whole. A frame
whose first nibble comes at the third rising ``fe<n>_clk`` edge after the
flush ends, or later, is received in full. ``tsync`` can therefore meet
traffic at any time. A record has one outcome unless its window closed less
than its window-to-buffer latency (about 40 core cycles without contention)
before the flush. Such a record is either sent or discarded, depending on the
cycle in which the merge would write it.

Two clusters of equal timestamp on two modules
----------------------------------------------

Records leave in (ts, module) order, so the lower module goes first whichever
cluster is ready first. Suppose modules 1 and 2 both close a window at
T = 0x3012, module 2 with one anode hit and module 1 with five. Module 2's
record reaches the merge first, but module 1's horizon is 0x3012, equal to the
head's ts and from a lower module, so the merge waits. When module 1's record
arrives, it is written first and starts the event (if it falls outside the
current one), and module 2's record follows and joins it with event start 0
and the same event number.

A soft reset during a ring command
----------------------------------

No soft reset touches the ring, its handshake or the register file, so a
command always completes. Only one command is in flight at a time, and the
response to a RESET write comes after its pulse ends, so a soft reset cannot
overlap another ring command. A ``rst_n`` during a command abandons it, and
the host reads status 00.

Counters and flags against their events
---------------------------------------

A clear and an event in the same cycle leave the counter at 1, and a
write-1-clear of an ERROR bit in the cycle of a new event leaves the bit set.
A monitor cleared in the cycle of a new sample keeps that sample. A read in
the cycle of an event returns the count before or after it, and that order is
free.

Lane reset against other lanes
------------------------------

A link reset clears only its own lane's request and drops only its own
returns. It acts synchronously inside ``core_clk``, so the other lanes'
lookups on a shared bank complete unchanged and keep their latencies.
