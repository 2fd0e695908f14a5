# Endeavour-EVR

Endeavour-EVR is the event reconstruction chip of a CZT gamma camera. It takes
32-bit hit words from the four 11 x 11-pixel detector modules of a 2 x 2 tile
on four 100 MHz links, gathers each interaction in a time window, finds its
depth from the cathode-to-anode ratio, clusters touching pixels, corrects every
amplitude with a gain and offset from eight gain-bank SRAMs, merges the four
streams in timestamp order and sends 64-bit records to the acquisition FPGA on
a 16-bit DDR link. It is built flat as `evr_chip` in IHP SG13G2 with a 117.5 MHz
core clock, ten SRAM macros and a 75-pad ring.

![routed evr_chip, eco-34 (RTL 1dc83be, not signed off)](runs/evr_chip_routed.png)

This is `evr_chip` after release 1.1 (tag `v1.1`, RTL 85efc9b). It is **not
signed off**. The RTL now stands at commit 1dc83be. Release run 1.2 mended
four defects found at the ports (b2c015b), and driving the chip at its
ports then found faults in those mends, which commits 34ae8cf to 1dc83be
mend: records that left out of timestamp order and joined the wrong event
while a module reported a backlog, records held long that were split from
their events because an epoch count stopped at 3, output pads that an
output-link reset cleared within a beat, and two more counts (hits in the
receiver FIFO and NEWEST) that stopped at 3 (`runs/route.rst`, sections
Release run 1.2 and 1.3, and the design review, rows L17 to L29). The merge
now always waits for the horizons, so the chip relies on a new condition of
use that bounds the wait by what a waiting module buffers, and TIMEOUT
resets to 48 core cycles instead of 256 (interface specification, section
Conditions of use). The function checks pass on it: `signoff run --only
lock,design,bench,mutants,coverage` (func-4, commit 8bd0147) passes the
twelve bench runs with the figures below, 27 of 30 and 18 of 20 mutants,
100% of lines and 99.75% of branches; the bench, mutants and coverage
passed again inside signoff-17.

**The new RTL's layout is finished but not signed off.** Release run 1.4
(`runs/route.rst`, section Release run 1.4) laid it out from placement:
place-21t (the placement of 59d212c, whose scan stitch keeps synchronizer
first stages off the lockup latches, on route-20's synthesis and
floorplan), then the tree stage and routing of route-21 and the post-route
repair eco-34 at commit d031438. The stage stamps of synthesis, floorplan
and placement match those of the committed flow, so `make` rebuilds the
same stages. The die is 2,286 x 3,546 um and meets its goal of
8.1062 mm2. Sign-off of eco-34, signoff-17, passes 27 checks: DRC is
clean, LVS matches 25 of 25 cells, setup, hold, recovery and removal are
met in both modes at every corner, the crossings, the electrical limits,
the DDR window, equivalence, gate-level simulation, power, IR drop and every
goal pass, and the stricter antenna reading flags no gate (strict-14). The
clocks check fails on two figures, each in both modes or at two corners:

- clock slew at typical, 189.7 ps against 150 ps on 2 of 8,781 clock
  pins (`u_outbuf/fetch_pointer[3]` and `[4]`), on a leaf of the output
  clock whose driver stands north of `obuf_lo` while its registers lie in
  the channel south of it;
- shift-mode port skew, 1.664 ns at slow and 1.340 ns at typical against
  1.2 ns, since the output buffer's read-side falling-edge registers come
  at the far end of the output clock's tree (release 1.1 read 1.351 ns at
  slow).

signoff-17 ran with only the slow-corner port skew in `signoff/pending`,
so it gave **SIGNOFF FAIL**. The three other items are now listed there
with their figures and attempts, and the clocks check run again alone on
the same layout with that list (signoff-17c) is OPEN. These items
are open, not met.

The project's own checks on eco-34 pass the four-state check, the scan
shift through all 16 chains on the routed database, the lookup paths of
every bank, the pads but the bond wire, the current density and the signal
layers. They fail on the `core_clk` tree, skew 1.238 ns at slow (3.053 to
4.291 ns) and insertion 4.291 ns against 0.5 and 4.0 ns, where 37 of the
41 latest registers hang on `u_correct0`'s slot 3 field clock; on
`fe2_clk` skew, 0.455 ns against 0.4 ns; and on the bond wire, 4.71 mm
against the 4.5 mm assumed for the leadframe. The `core_clk` skew and the
bond wire have rows in `signoff/pending`; the `core_clk` insertion and the
`fe2_clk` skew have none and stay open as misses.

Release run 1.3 (eco-29, signoff-15) had failed on functional setup, slew,
clock slew, port skew and crossings. Mended since: the output link's reset,
made by logic outside the synchronizers, now gets a buffer tree; repair at
global route works on scaled RC, so the routed design read -0.436 ns
instead of -1.359 ns before the post-route repair; the repair makes more
clock copies and buffers, keeps its delay cells within the latest port
register's arrival, and finds the SRAMs' bus pins (4709cf8 to d031438);
and the scan stitch keeps synchronizer first stages off the lockup
latches (59d212c). The clock slew on two pins and the port skew remain, as
above.

| figure (new RTL, release run 1.4) | measured | run |
|---|---|---|
| functional setup, slow | **+0.276 ns** (`u_module0/desc_valid` into a slot field clock gate of `u_correct0`); +1.069 ns at typical, +1.437 ns at fast | signoff-17 |
| functional hold, fast | +0.068 ns; +0.089 ns at slow | signoff-17 |
| shift setup and hold | setup and recovery +0.064 ns at slow and +0.020 ns at fast (`scan_en` into the scan enable of `u_xbar/write_data_fall[12]`, a half-period path); hold +0.023 ns at fast | signoff-17 |
| DDR output | every beat meets: output setup +0.037 ns at slow and +0.260 ns at fast, output hold +0.179 ns at slow | signoff-17 |
| bank lookup paths | every path meets: setup at slow +0.287 ns and up (bank 2 read), hold at fast +0.148 ns and up (bank 6 request) | own checks of signoff-17 |
| clock trees | `core_clk` skew **1.238 ns** at slow and 0.440 ns at fast, insertion **4.291 ns**; `fe2_clk` skew **0.455 ns**; the other clocks meet their bounds | own checks of signoff-17 |
| cells and area | 41,873 logic cells at synthesis (44,564 with buffers and ties), 1.166 mm2 of cells routed, 59.7% utilization | signoff-17 and its own checks |
| power and IR drop | 64.6 mW on the workload at typical; IR drop 0.27% on VSS and 0.21% on VDD | signoff-17 |

The table below is of release 1.1, whose layout is of RTL 85efc9b:
signoff-13 on eco-20 (`runs/signoff.csv` holds the figures of
signoff-17). The bench figures of the table are the same on the new RTL
(func-4 and the bench of signoff-17).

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

Closed on the RTL of 1dc83be (func-4 and CI): the specification, interface
and design review (`doc/`), with the integration notes for the board
(`doc/integration.rst`); the reference model (`model/`); the RTL (`rtl/`),
whose twelve bench runs pass with 27 of 30 and 18 of 20 mutants caught
and 100% line and 99.75% branch coverage; the four-state reset check with
its case of `out_refclk` starting late; constraints for the `func` and
`shift` modes. The defects at the ports and the faults in their mends are
mended, each with a bench case that fails on the RTL before its mend
(design review, rows L17 to L29): no hit is lost and records stay in
timestamp order at the full link rate within the conditions of use,
records are ordered and joined by timestamp however long they are held
within the limit that the design specification gives (section Timebase
and timestamps), RECORDS_DISCARDED counts exactly the records neither sent
nor cut, and `out_valid` and `out_data` change only at `out_clk` edges
except in chip reset, where they are 0 without an `out_refclk` edge. The
core outline is fixed, so the die keeps its goal.

Passed on eco-34, the layout of the new RTL that is not signed off
(signoff-17 and its own checks, release run 1.4 at d031438): DRC, LVS (25
of 25), equivalence, the RTL check, gate-level simulation, power and IR
drop, routing, antennas (also in the stricter reading, strict-14),
placement, grid, macros, constraints and exceptions, crossings, the
electrical limits, the bench and every goal including the die area, setup,
hold, recovery and removal at every corner in both modes, the DDR window,
the four-state check, the scan shift through all 16 chains on the routed
database, the lookup paths of every bank, the DC current density and the
signal layers.

Closed for release 1.1 only (RTL 85efc9b, signoff-13 and its own checks):
the layout signed off as far as the pending items allow, with timing in
both modes at every corner, clock slew, electrical limits, crossings and
the DDR window; the hand-off views (handoff-5).

Open:

- sign-off of the new RTL's layout: signoff-17 on eco-34 fails only in
  the clocks check, on clock slew at typical (2 pins of the output clock,
  189.7 ps against 150 ps) and the shift-mode port skew (1.664 ns at slow,
  1.340 ns at typical, against 1.2 ns), all listed in `signoff/pending`
  with their causes and attempts. Both come from the output clock's tree,
  whose leaf drivers stand north of `obuf_lo` while its registers lie south
  of it, which the post-route repair cannot move without a wire across the
  macro (`runs/route.rst`, section Release run 1.4);
- the own checks' misses on eco-34: `core_clk` skew 1.238 ns (release 1.1:
  0.648 ns) and insertion 4.291 ns, set by `u_correct0`'s slot 3 field
  clock; `fe2_clk` skew 0.455 ns against 0.4 ns; the bond wire, 4.71 mm;
- the post-route repair's second round stops with RSZ-0074 even after a
  fresh global route, so the repair runs one round; and its incremental
  global route did not renew the guides of a leaf driver moved across a
  macro (eco-34t); neither cause is found;
- records whose hits reached the chip more than 20,480 ticks apart can be
  misordered once both have been held more than 11 epochs (45,056 ticks,
  0.38 ms at TICK_DIVIDER 0), since the counts saturate at 15 to keep the
  starting utilization within its target (design specification, section
  Timebase and timestamps);
- control-draw mutant 98 (the window count at its opening) survives
  without a bench case, listed in the design review;
- the documents' layout figures (design specification, integration notes,
  design review, pad list) are those of release 1.1;
- no reader other than the flow has checked the hand-off views.

## Hand-off views

`make handoff` writes these views from the release database into
`build/evr_chip/handoff`, one OpenROAD session per corner. On the new
RTL they were written from eco-34 (handoff-8), which is not signed off,
and only the presence of every view was checked. The integration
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
commit 4e943b3 (and before on 3577b56 and 784b037); the commits after it
change only this README.

## Building

`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make eco` and `make finish` build `build/evr_chip/` from the committed
files. Each stage reruns only when the content of its inputs changes
(`flow/stamp.py`). Files that the flow itself writes into the results
folder are named in a stamp but not read.

`make route` repairs design rules and setup at global route on the same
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
the latest port register's arrival (`flow/fall_clock.tcl`). A touch-up
after the round extracts again and mends what is left over a limit. `make
finish` ends with the GDS, seal ring and fill (`flow/seal_fill.py`).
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
