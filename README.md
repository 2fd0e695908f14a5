# Endeavour-EVR

Endeavour-EVR is the event reconstruction chip of a CZT gamma camera. It takes
32-bit hit words from the four 11 x 11-pixel detector modules of a 2 x 2 tile
on four 100 MHz links, gathers each interaction in a time window, finds its
depth from the cathode-to-anode ratio, clusters touching pixels, corrects every
amplitude with a gain and offset from eight gain-bank SRAMs, merges the four
streams in timestamp order and sends 64-bit records to the acquisition FPGA on
a 16-bit DDR link. It is built flat as `evr_chip` in IHP SG13G2 with a 117.5 MHz
core clock, ten SRAM macros and a 75-pad ring.

![routed evr_chip, eco-40 (RTL 6deb227, SIGNOFF OPEN, not signed off)](runs/evr_chip_routed.png)

This is `evr_chip` after release 1.1 (tag `v1.1`, RTL 85efc9b). It is **not
signed off**. The RTL now stands at commit 6deb227. Release runs 1.2 to
1.4 mended the defects found at the ports and the faults in their mends
(commits b2c015b to 1dc83be; `runs/route.rst`, sections Release run 1.2 to
1.4, and the design review, rows L17 to L29). Three more faults found the
same way are mended in 54ef72b and 6deb227 (design review, rows L30 to
L32):

- a full link lost hits at the bound of the merge's wait while another
  module took in an interaction of several words. Each receiver's hit FIFO
  now holds 16 words, and the condition of use that bounds the wait counts
  the later words of an interaction (interface specification, section
  Conditions of use);
- a record of an idle module could leave after a newer record whose window
  closed on TIMEOUT. Such a window now stays open for at least
  (W + 1) x (TICK_DIVIDER + 1) core cycles after its trigger, so a hit from
  a front end up to W ticks later reaches its module first;
- records held past the saturated epoch counts left out of order and
  joined wrong events. The counts now have six bits, and while a stored
  count is at 59 the epoch steps stop and the links' words are refused and
  counted in HITS_LOST, so every count that is read still bounds how far
  apart two hits arrived. That held state begins after about 2 ms of
  `out_hold` at TICK_DIVIDER 0 (interface specification, section Hold-off).

The documents count D, the delay by which one front end lags another, to
an interaction's first word. The function checks pass on the new RTL:
func-5 (`make function` at commit 11b5e14) passes the twelve bench runs
with the figures below, 27 of 30 and 19 of 20 mutants (two more of the
control draw proved equivalent), 100% of lines and 99.76% of branches
(the one branch not reached is an `else` in `rtl/evr_module.sv`, line
443). The bound sweep of the merge's wait with an interaction of nine
words on the waited-for link loses no hit up to TIMEOUT 100 at D = 0 and
83 at D = 16, where the bound allows 67 and 51 (sweep-1 and sweep-2).

**The new RTL's layout meets timing, DRC, LVS and the clock slew bound,
and is not signed off: the clocks check stays open on the shift-mode port
skew.** Release run 1.7 (`runs/route.rst`, sections Release run 1.6 and
1.7) laid out RTL 6deb227 from synthesis with the flow at 2f75725
(place-25, the tree stage cts-28, route-24 and the post-route repair
eco-36), then ran a second pass of the post-route repair with the clock
mends of `flow/clock_mends.tcl` on eco-36's routed result (eco-40, the
Makefile's stage `eco2`, flow at 3d8eabd) and the finish stage. The RTL
synthesizes to 48,790 logic cells (41,873 for 1dc83be), so with the die
outline fixed by its area goal the starting utilization is 56.2% against
the floorplan's 52% (a listed miss of `flow/check_floorplan.py`, which
still judges the core's 1.8 aspect). The mends give a strong buffer to a
clock gate or trim cell whose loads see more than 0.35 ns of slew, centre
a buffered gate's subtree on its clock's mean arrival with delay cells
ahead of the gate, and take the registers in the channel between the two
output buffer SRAMs off their leaf drivers north of `obuf_lo` onto two
repeaters round the macro.

Sign-off of eco-40, signoff-21 (`signoff run --record` at a127459, then
`make own-checks`), gives **SIGNOFF OPEN** with 28 checks passed: every
check passes but the clocks check, which fails only on items listed in
`signoff/pending`. Setup, hold, recovery and removal are met in both modes
at every corner: functional setup **+0.146 ns** at slow
(`u_correct0/slots_used[1]` into `u_merge/horizon_clear[0]`), functional
hold +0.175 ns at slow, +0.090 ns at typical and **+0.042 ns** at fast,
shift hold **+0.015 ns** at slow (`fe3_data[3]` into `u_rx3/shift[3]`),
shift recovery +0.046 ns at slow. No clock pin is over 150 ps of slew at
typical in either mode (121.7 ps worst). DRC is clean, including the
global GatPoly density, and LVS matches 25 of 25 cells. Equivalence,
gate-level simulation, the bench, coverage, mutants, crossings, the
electrical limits, power (75.2 mW on the workload at typical) and IR drop
(0.38% on VSS), routing, antennas (also in the stricter reading,
strict-17) and every goal pass. The clocks check reads, as missed:

- shift-mode port skew, **1.670 ns** at slow and **1.326 ns** at typical
  against 1.2 ns (`u_outbuf/write_data_fall[6]`, a falling-edge register of
  the output buffer whose clock carries a delay cell for shift recovery
  from `rst_n`). It is met at fast (1.085 ns). Release 1.1 read 1.351 ns
  at slow and met it at typical.

That item has rows in `signoff/pending`, so the clocks check reads OPEN,
but it is missed, not met. The project's own checks on eco-40 pass the
four-state check, the scan shift through all 16 chains, the lookup paths
of every bank (setup at slow +0.255 ns and up, hold at fast +0.153 ns and
up), the DC current density, the signal layers and the pads but the bond
wire (4.71 mm). The clock targets meet the `core_clk` insertion
(**3.909 ns** against 4.0 ns) and its skew at fast (0.451 ns against
0.5 ns), and miss its skew at slow, **0.690 ns** (3.219 to 3.909 ns)
against 0.5 ns, which is 0.042 ns over release 1.1's 0.648 ns. The routed
utilization reads 64.3% against 60%. The link clocks meet their skew bound
(0.315 to 0.396 ns), as do the output clock (0.301 ns) and the ring clock.

| figure (new RTL, release run 1.7) | measured | run |
|---|---|---|
| functional setup | met: **+0.146 ns** at slow (`u_correct0/slots_used[1]` to `u_merge/horizon_clear[0]`), +1.201 ns at typical, +1.649 ns at fast | signoff-21 |
| hold | met in both modes at every corner: functional +0.175 ns at slow, +0.090 ns at typical, **+0.042 ns** at fast; shift **+0.015 ns** at slow, +0.090 ns at typical, +0.042 ns at fast | signoff-21 |
| shift setup, recovery and removal | met: setup +1.233 ns at slow and +0.367 ns at fast, recovery +0.046 ns at slow, removal +0.063 ns at slow | signoff-21 |
| clock slew | met: 121.7 ps worst at typical, no pin over 150 ps in either mode | signoff-21 |
| shift port skew | **1.670 ns** at slow and **1.326 ns** at typical against 1.2 ns, 1.085 ns at fast | signoff-21 |
| clock trees | `core_clk` skew **0.690 ns** at slow (3.219 to 3.909 ns) and 0.451 ns at fast, insertion **3.909 ns**; link clocks' skew 0.315 to 0.396 ns; output clock 0.301 ns; ring clock 0.030 ns | own checks of signoff-21 |
| cells and utilization | 48,790 logic cells at synthesis (48,786 in sign-off's count); starting utilization 56.2%; routed 64.3% | place-25, signoff-21 |
| DRC, LVS, antennas | DRC clean; LVS 25 of 25; the stricter antenna reading flags no gate | signoff-21, strict-17 |
| power and drop | 75.2 mW on the workload at typical; 0.38% on VSS and 0.24% on VDD | signoff-21 |

eco-36 (release run 1.6, flow at 2f75725) is the layout that eco-40 starts
from. Its figures, which eco-40 improves on the clock slew (304.5 ps on 29
pins), the `core_clk` skew (1.428 ns at slow) and insertion (4.647 ns), and
the port skew (1.697 ns at slow), are in `runs/route.rst`.

The table below is of release 1.1, whose layout is of RTL 85efc9b:
signoff-13 on eco-20 (`runs/signoff.csv` holds the figures of
signoff-21). The bench figures of the table are the same on the new RTL
(func-5 and the bench of signoff-21).

For release 1.1, signoff-13 gave **SIGNOFF OPEN** (not signed off): 27 checks passed, and the
clocks check fails only on an item listed in `signoff/pending`.
DRC is clean, LVS matches 25 of 25 cells, and setup, hold, recovery and
removal are met in both modes at every corner. No clock pin is over
150 ps of slew, and the kit's stricter antenna reading of the release GDS
flags no gate (strict-10). Two of the project's own checks fail, on the
`core_clk` skew and the bond wire. These items remain open, each with its
figure and attempts in `signoff/pending` and its cause in `runs/route.rst`
and `runs/cts.rst`:

- `core_clk` skew of 0.648 ns at the slow corner against 0.5 ns;
- shift-mode port skew of 1.351 ns against 1.2 ns;
- the longest bond wire, 4.71 mm against the 4.5 mm assumed for the
  leadframe.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 117.5 MHz (8.51 ns), 0.25 ns setup uncertainty, 5% derate | met in functional mode at every corner, routed and extracted: **+0.105 ns** at slow (`u_regs/link_reset[3]` to bank 5's SRAM address), +1.057 ns at typical, +1.422 ns at fast | signoff-13 |
| hold | 50 ps uncertainty, fast corner | met at every corner in both modes, +0.034 ns worst (shift, fast), functional +0.054 ns at fast | signoff-13 |
| shift mode | 40 ns scan clock, tester window 2 to 20 ns | setup, hold, recovery and removal met at every corner. Setup +0.520 ns at slow and +0.022 ns at fast (`scan_en` into the scan enable of `u_outbuf/write_data_fall[36]`, a half-period path), hold +0.051 ns at slow, recovery +0.173 ns at slow | signoff-13 |
| standard cells | about 32,000 placed, an estimate of the statement of work | missed. The least accepted window depth gives about 40,000 logic cells at synthesis and 46,000 placed before the tree (`runs/synth_depth12.rst`), so the plan was corrected to those figures. Measured: 39,430 logic cells at synthesis (41,915 cells with buffers and ties), 45,655 standard cells placed (taps, pads and fill not counted), 56,755 after the tree, repair and routing, with 3,895 antenna diodes | synth-2, place-10, signoff-13 |
| window depth | 8 to 16 after trial synthesis | 8 | synth-1 |
| core outline | 1.8 times as tall as wide, 52% starting utilization | 1,575.4 x 2,835.0 um, 52.0% at placement, 58.6% routed | place-10, signoff-13 |
| die | core, pad ring, seal ring and fill | 2,286 x 3,546 um with the seal ring and fill | signoff-13 |
| pads | 75: west 28, east 24, north 14, south 9 | 75, with sides, order and supplies as the package (`make pads`, `doc/pads.rst`). The longest bond wire is **4.71 mm** against an assumed 4.5 mm, with the die centred in the cavity | own checks of signoff-13 |
| scan | full scan, 16 chains | 16 chains, each shifting as traced on the routed database (`make scan-shift-final`) | own checks of signoff-13 |
| farthest-bank lookup | at most 6 core cycles | 5 (`FIGURE lookup_cycles`) on the RTL of 1dc83be; on the synthesized and final netlists of release 1.1 | func-4; signoff-13 bench and gate-level simulation |
| window close to buffer write | at most 40 core cycles | 27 (`FIGURE window_to_buffer_cycles`) on the RTL of 1dc83be; on the synthesized and final netlists of release 1.1 | func-4; signoff-13 bench and gate-level simulation |
| sustained hits | at least 49.5 per us, none lost | 49.99 per us, 0 lost; and no hit lost, with records in order, at the full link rate at the bound of the merge's wait | func-4 bench `+test=workload` and `+test=intake` |
| module intake | one hit every 4 core cycles (at most 4.05) | 4.000 | func-4 bench `+test=intake` |
| output records | 25 M records/s (at least 24.9 per us) | 25.00 per us | func-4 bench `+test=saturate` |
| bank lookup slack (floorplan deliverable) | request, read and return paths of each bank | every path meets. Setup at slow: request +0.105 to +1.420 ns, read +0.207 to +0.826 ns, return +0.917 to +2.361 ns. Hold at fast: request +0.135 ns and up, read +2.072 ns and up, return +0.184 ns and up | own checks of signoff-13 (`make lookup-slack`) |
| DDR output | within 1.2 ns of the forwarded edges into 10 pF | every beat meets setup and hold. Output setup +0.046 ns at slow, +0.155 ns at typical and +0.260 ns at fast, output hold +0.178 ns at slow and +0.395 ns at typical | signoff-13 |
| clock trees | `core_clk` skew 0.5 ns, insertion 4.0 ns; others 0.4 and 2.5 ns | `core_clk` skew **0.648 ns** at slow (3.088 to 3.736 ns) and 0.443 ns at fast, insertion 3.736 ns. The other clocks meet their bounds (`fe<n>_clk` bound 4.0 ns, the capture delay) | own checks of signoff-13 (`make clock-targets`) |
| clock slew and shift port skew | 150 ps at typical; 1.2 ns in shift | no clock pin over 150 ps in either mode. Shift port skew **1.351 ns** at slow with 28 registers over, the output buffer's read side at 4.630 ns against a mean of 3.279 ns | signoff-13 |
| electrical | Liberty's slew, capacitance and fanout limits | slew, capacitance and fanout met | signoff-13 |
| routing | signals on Metal1 to Metal5 | no router violation, open or short, and no antenna violation. No signal wire above Metal5 (`make signal-layers`) | signoff-13 and its own checks |
| antennas at the SRAM pins | the kit's antenna ratio of 200 | diodes at the SRAM input pins and at the gates that the SRAMs drive, and the post-route repair judges antennas at a ratio of 190; the kit's deck read strictly flags no gate (`make antenna-strict`) | strict-10 |
| static IR drop | within 3% per rail, pads as the only sources | 0.22% (2.7 mV) on VSS and 0.19% on VDD at 60.9 mW, an estimate from the workload's activity at the typical corner | signoff-13 |
| DC current density | within the kit's limits | 907,658 segments and vias within their limits | own checks of signoff-13 (`make current-density`) |
| DRC and LVS | clean | **clean** on the release GDS (LVS 25 of 25) | signoff-13 |

## Closed and open

Closed on the RTL of 6deb227 (func-5 and CI): the specification, interface
and design review (`doc/`), with the integration notes for the board
(`doc/integration.rst`); the reference model (`model/`); the RTL (`rtl/`),
whose twelve bench runs pass with 27 of 30 and 19 of 20 mutants caught
and 100% line and 99.76% branch coverage; the four-state reset check with
its case of `out_refclk` starting late; constraints for the `func` and
`shift` modes. The defects at the ports and the faults in their mends are
mended, each with a bench case that fails on the RTL before its mend
(design review, rows L17 to L32): no hit is lost and records stay in
timestamp order at the full link rate within the conditions of use, also
with an interaction of nine words on the link that the merge waits for;
a record of an idle module leaves before a newer record whose window
closed on TIMEOUT; records are ordered and joined by timestamp however
long they are held, and words that arrive in the held state are refused
and counted; RECORDS_DISCARDED counts exactly the records neither sent nor
cut; and `out_valid` and `out_data` change only at `out_clk` edges except
in chip reset, where they are 0 without an `out_refclk` edge. The core
outline is fixed, so the die keeps its goal.

Passed on eco-40, the layout of the new RTL that is not signed off
(signoff-21 and its own checks, release run 1.7, second ECO pass at
3d8eabd): DRC, LVS (25 of 25), equivalence, the RTL check, gate-level
simulation, power (75.2 mW on the workload at typical) and IR drop (0.38%
on VSS), routing, antennas (also in the stricter reading, strict-17),
placement, grid, macros, constraints and exceptions, crossings, the
electrical limits, timing (setup, hold, recovery and removal in both modes
at every corner), the clock slew bound in both modes, the DDR window, the
bench, coverage, mutants and every goal including the die area, the
four-state check, the scan shift through all 16 chains on the routed
database, the lookup paths of every bank, the DC current density, the
signal layers, the `core_clk` insertion and its skew at fast, and the skew
of every other clock. The floorplan check judges the core's aspect in
every case, and the own clock and lookup checks fail on a SPEF line that
they cannot match to the design.

Closed for release 1.1 only (RTL 85efc9b, signoff-13 and its own checks):
the layout signed off as far as the pending items allow, with timing in
both modes at every corner, clock slew, electrical limits, crossings and
the DDR window; the hand-off views (handoff-5).

Open:

- sign-off of the new RTL's layout. signoff-21 on eco-40 reads OPEN:
  the clocks check misses the shift-mode port skew (1.670 ns at slow and
  1.326 ns at typical against 1.2 ns), listed in `signoff/pending`. At
  typical it was met in release 1.1, and at slow it is worse than release
  1.1's 1.351 ns;
- a full round of the post-route repair on a routed result stops with
  RSZ-0074 (eco-32, eco-37), so its second pass runs the touch-ups alone,
  and its incremental global route did not renew the guides of a leaf
  driver moved across a macro (eco-34t);
- the starting utilization, 56.2% against 52% plus or minus 1, since the
  larger receivers of 6deb227 do not fit the frozen outline at the target
  (a listed miss of the floorplan check);
- the own checks' misses on eco-40: `core_clk` skew 0.690 ns at slow
  against 0.5 ns (release 1.1: 0.648 ns), the routed utilization (64.3%
  against 60%) and the bond wire (4.71 mm against 4.5 mm);
- held hits are lost by design once `out_hold` keeps a record in the chip
  for about 2 ms at TICK_DIVIDER 0 (the held state), and the cap of five
  pending epoch steps is not exercised by the bench;
- detailed routing of route-24 took 2 hours and 22 minutes (route-23:
  2 hours and 18 minutes), three times route-21's, most of it on stubborn
  tiles;
- no reader other than the flow has checked the hand-off views.

## Hand-off views

`make handoff` writes these views from the release database into
`build/evr_chip/handoff`, one OpenROAD session per corner. On the new
RTL they were written from eco-40 (handoff-9, the recipe's commands run by
hand, since the stage stamps then named the first ECO pass of an earlier
flow), which is not signed off, and only the presence of every view was
checked. The integration
notes (`doc/integration.rst`, section Hand-off views) give the corners'
libraries and what the Liberty model leaves out.

| view | files | for | leaves out |
|---|---|---|---|
| GDS | `evr_chip.gds` | the mask and assembly, with seal ring and fill | nothing |
| LEF | `evr_chip.lef` | outline and bond pads for package and substrate tools | the inside, which is blocked whole |
| netlist | `evr_chip.v` | gate-level simulation, equivalence and timing | supply pins, fill, decaps, diodes, bond pads, pad fillers, corner and supply pads |
| netlist with supplies | `evr_chip_pg.v` | checks that need the supply connections, such as LVS | nothing |
| SPEF | `evr_chip_slow.spef`, `_typ`, `_fast` | routed parasitics for timing with the netlist | package and board |
| Liberty | `evr_chip_slow.lib`, `_typ`, `_fast` | the chip as one cell for board or system timing | shift mode, the beats' relation to `out_clk`, early delays, power, the 5% derate; the pads' delay is a table over the board load |
| SDC | `evr_chip_func.sdc`, `evr_chip_shift.sdc` | the constraints of sign-off | nothing; they name cells inside the chip |

## Tools

The project needs the installed tools of its machine: the `signoff` command,
which is the project's sign-off; OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`); Yosys with its built-in `read_slang`; Verilator; Icarus
Verilog; KLayout; Python 3 with PyYAML and docutils; and the IHP SG13G2 kit in
`$PDK_ROOT`. Only SIGNOFF PASS from `signoff run signoff/evr_chip.toml` counts
as signed off.

## Test command

    make ci

This is what `.ci/run` calls. It runs the model's tests, the four-state reset
check, `signoff run signoff/evr_chip.toml --only lock,design,bench,mutants,coverage`
(coverage included), the flow through placement, the floorplan and scan
check (`flow/check_floorplan.py`) and `signoff run --early` on the placed
database. CI on a clean clone with an empty HOME passed all 6 steps on
commit b86a7fb (and before on 612dbf6, b647b60, 4e943b3 and 3577b56); the
commits after it change the documents, the run records and comments of the
post-route repair, which CI does not run.

## Building

`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make eco`, `make eco2` and `make finish` build `build/evr_chip/` from the
committed files. Each stage reruns only when the content of its inputs changes
(`flow/stamp.py`). Files that the flow itself writes into the results
folder are named in a stamp but not read.

The tree stage moves each clock gate that stands more than 40 um from its
subtree's root buffers beside them, and delays register leaves that arrive
early to a floor below the late end of their clock (`flow/cts_finish.tcl`,
`flow/clock_trim.tcl`). `make route` repairs design rules and setup at global route on the same
scaled RC that the ECO uses for its estimates (`flow/layer_rc.tcl`), and
the tree stage builds a buffer tree for every reset net with eight or more
reset pins, whether a synchronizer or other logic drives it
(`flow/signal_trees.tcl`). `make eco` is the post-route repair between
`make route` and `make finish` (`flow/eco.tcl`). It works in one round by
default (`ECO_ROUNDS` sets more; a second round stopped with RSZ-0074 in
eco-32), on the extraction of the routed database. The round repairs
design rules, setup at the slow corner and hold at the fast one in both
modes, legalizes, and routes what it changed again; the nets it touches
are judged on global-route estimates with scaled layer RC until they are
routed. A net to route with a pin more than 20 um from its global-route
guides stops the stage before detailed routing. Antenna diodes follow the
reroute, judged at a cumulative area ratio of 190 against the kit's 200,
since the router's reading of a net can lie up to 1% below the kit's
stricter one. In shift mode, a hold delay cell on a missed setup path
becomes a buffer where hold keeps its margin, and each falling-edge
register that `scan_en` or `rst_n` reaches too late from the tester's
20 ns window gets a delay cell behind its clock inverter, where its
functional slack allows and its clock stays within the port skew bound or
the latest port register's arrival (`flow/fall_clock.tcl`). After such
edits of the database itself, the round reads its extraction again for the
nets that they left as they were (`flow/spef_keep.py`) and estimates the
others. A touch-up after the round extracts again, mends what is left over
a limit and repairs the endpoints that miss setup or hold in either mode,
at most twice. Ahead of each clock net repair, the clock mends
(`flow/clock_mends.tcl`) give a strong buffer to a clock net whose loads
see more than 0.35 ns of slew at slow, centre a buffered clock gate's
subtree on its clock's mean arrival with delay cells ahead of the gate,
and put registers that stand across an output buffer SRAM from their leaf
driver on two repeaters round the macro. `make eco2` runs the same
script's touch-ups alone on the first pass's routed result
(`5_4_eco_result.odb`), so that the mends act on what the first pass
added; a full round there stops with RSZ-0074. `make finish` ends with the
GDS, seal ring and fill (`flow/seal_fill.py`).

The release layout eco-40 was not built by `make` in one go. Its first
pass is eco-36, made by `make eco` at 2f75725; the clock mends then came
into `flow/eco.tcl`, which changes that stage's stamp, so the second pass
(at 3d8eabd), the finish stage, sign-off (signoff-21) and the hand-off
views (handoff-9) were run with the recipes' own commands on eco-36's
result. A `make finish` from a clean build runs both passes at the
current commit, which gives a layout of its own.
`make eco-extra` runs one more round on the stage's routed result with a
functional setup margin of 0.30 ns (`ECO_SETUP_MARGIN`). It rewrites
`5_route.odb` in place and is not part of the build, so `make finish` does
not follow it. Run at commit 0096f4c on eco-29's result (eco-30 in
`runs/route.rst`), it stopped with RSZ-0074 in its first repair; it has
not been run since.

`make signoff` runs the sign-off command on the finished design and then
the project's own checks (`make own-checks`). These are the four-state
reset check, the scan shift through every chain on the routed database,
the pads against the package, the slack of each bank's lookup paths (setup
at the slow corner and hold at the fast one, `make lookup-slack`), the
clock-tree and outline targets, the DC current density of every supply
segment, and a check that signal wires use Metal1 to Metal5 only (`make
signal-layers`). The locked limits leave that last check to the project,
since every bond pad of the kit carries its net's port on TopMetal2. `make
signoff` runs outside CI and fails if any part fails. `make signoff-record`
runs the same and writes the run's figures to `runs/signoff.csv`
(`signoff run --record`).

`make antenna-strict` reads the final GDS with a stricter copy of the kit's
antenna deck, made at run time, which judges the diodes at the SRAM edges
(about 30 minutes on one thread beside a sign-off run; not among the own checks). `make handoff`
writes the hand-off views above, `make picture` the routed layout picture,
and `make report-clocks` the clock report after the tree.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review table |
| `rtl/` | SystemVerilog, one module per file, top `evr_chip` |
| `model/` | Python reference model |
| `tb/` | chip testbench, vector generator and generated vectors |
| `tests/` | model tests and cases, four-state reset check, scan shift, package, clock-target and current-density checks |
| `flow/` | constraints, flow configuration and Tcl steps, floorplan check |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `runs/` | table of runs, run records, layout picture |
