# Endeavour-EVR

Endeavour-EVR is the event reconstruction chip of a CZT gamma camera. It takes
32-bit hit words from the four 11 x 11-pixel detector modules of a 2 x 2 tile
on four 100 MHz links, gathers each interaction in a time window, finds its
depth from the cathode-to-anode ratio, clusters touching pixels, corrects every
amplitude with a gain and offset from eight gain-bank SRAMs, merges the four
streams in timestamp order and sends 64-bit records to the acquisition FPGA on
a 16-bit DDR link. It is built flat as `evr_chip` in IHP SG13G2 with a 117.5 MHz
core clock, ten SRAM macros and a 75-pad ring.

![routed evr_chip](runs/evr_chip_routed.png)

The design is **not signed off**, and release 1.0 has not been made. The
RTL is frozen at commit 85efc9b. The figures in the table below come from
the runs named in its last column.

The latest layout is eco-8, from closure run 7 (`runs/route.rst`): `make`
on 12 threads from an empty build folder, with synthesis to the route
stage of 5b03533 (cts-10 and route-13) and the ECO stage of 2dcd849. Its
ECO moves the clock inverters of late falling-edge registers up their
tree against the shift-mode port skew, never across a macro
(`flow/fall_clock.tcl`), and stops on any router violation. On eco-8
part of the sign-off command ran (signoff-t8, no sign-off): routing, LVS
(25 of 25), DRC, antennas, IR and power pass; setup misses by 0.103 ns on
3 endpoints, first a scan lockup latch's path in functional mode; the
shift-mode port skew (1.259 ns), clock slew and 2 slew and 1 capacitance
pins stay open. The last whole sign-off run is signoff-7 on eco-7b
(ECO of b82571f, `runs/signoff.csv` written): **SIGNOFF FAIL**, 24 checks
passed, DRC clean, port skew met at 1.196 ns, but routing and LVS failed
on shorts that its ECO's router left where the step had hung ten
inverters on nets across an output buffer SRAM, which eco-8 no longer
does. The functional constraints now bound the lockup latches' crossing
from `fe0_clk` to `ring_clk` (sdc-t2, read on eco-7b; not yet built).
Figures of signoff-t8 and the own checks on eco-8 come from the build of
commit 2dcd849, those of signoff-7 from the build of b82571f. Every open
item is listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 117.5 MHz (8.51 ns), 0.25 ns setup uncertainty, 5% derate | +0.052 ns after the tree (cts-10); **-0.103 ns** routed and extracted, 3 of 18,363 endpoints, TNS -0.107 ns, first from scan lockup latch `scan_lockup_2_6` (`fe0_clk`) to the scan input of `u_ring/shift[25]` (`ring_clk`), timed in functional mode with `scan_en` held at 0 (signoff-7 on eco-7b: -0.137 ns; with that crossing bounded, sdc-t2 read -0.038 ns on eco-7b, from link 3's soft reset into module 3) | cts-10, signoff-t8, sdc-t2 |
| hold | 50 ps uncertainty, fast corner | met at every corner in both modes, +0.043 ns worst (shift, slow); functional +0.087 ns at fast on eco-7b | signoff-t8, signoff-7 |
| shift mode | 40 ns scan clock, tester window 2 to 20 ns | setup, recovery and hold met at every corner (setup +0.349 ns slow, +0.052 ns fast) | signoff-7 |
| standard cells | about 32,000 placed in the statement of work, an estimate; the plan is corrected to about 40,000 logic cells at synthesis and 46,000 placed before the tree, since the least accepted window depth gives that many (`runs/synth_depth12.rst`) | 39,430 logic cells at synthesis, 45,655 standard cells placed (taps, pads and fill not counted), 56,809 routed | synth-2, place-10, signoff-7 |
| window depth | 8 to 16 after trial synthesis | 8 | synth-1 |
| core outline | 1.8 times as tall as wide, 52% starting utilization | 1,575.4 x 2,835.0 um; 52.0% at placement, 58.5% routed | place-10, signoff-7 |
| die | core, pad ring, seal ring and fill | 2,286 x 3,546 um with the seal ring and fill | signoff-7 |
| pads | 75: west 28, east 24, north 14, south 9 | 75, sides, order and supplies as the package (`make pads`, `doc/pads.rst`); longest bond wire **4.71 mm** against an assumed 4.5 mm, with the die centred in the cavity | eco-7b |
| scan | full scan, 16 chains | 16 chains, all shift as traced on the routed database (`make scan-shift-final`) | eco-7b |
| farthest-bank lookup | at most 6 core cycles | 5 (`FIGURE lookup_cycles`) on the RTL and on the synthesized and final netlists | signoff-7 bench and gate-level simulation |
| window close to buffer write | at most 40 core cycles | 27 (`FIGURE window_to_buffer_cycles`) on the RTL and on the synthesized and final netlists | signoff-7 bench and gate-level simulation |
| sustained hits | at least 49.5 per us, none lost | 49.99 per us, 0 lost | signoff-7 bench `+test=workload` |
| module intake | one hit every 4 core cycles (at most 4.05) | 4.000 | signoff-7 bench `+test=intake` |
| output records | 25 M records/s (at least 24.9 per us) | 25.00 per us | signoff-7 bench `+test=saturate` |
| bank lookup slack (floorplan deliverable) | request, read and return paths of each bank | every path meets: setup at slow, request +0.584 to +1.459 ns, read +0.213 to +0.803 ns, return +0.727 to +2.216 ns; hold at fast, request +0.158 ns and up, read +2.066 ns and up, return +0.271 ns and up (eco-8: every path meets again, requests +0.875 ns and up) | signoff-7 parasitics, `make lookup-slack` on eco-7b and on eco-8 |
| DDR output | within 1.2 ns of the forwarded edges into 10 pF | every beat meets setup and hold, setup +0.038 ns at the slow corner and +0.259 ns at the fast one, hold +0.179 ns at slow and +0.393 ns at typical | signoff-4 |
| clock trees | `core_clk` skew 0.5 ns, insertion 4.0 ns; others 0.4 and 2.5 ns | `core_clk` **0.653 ns** skew and 3.877 ns insertion at slow (eco-7b: 0.633 and 3.857 ns; signoff-4: 1.176 and 3.996 ns), 0.249 ns skew at fast; on eco-7b the other clocks were within 0.313 ns skew and 3.673 ns insertion (`fe<n>_clk` bound 4.0 ns, the capture delay) | signoff-t8 parasitics, `make clock-targets` on eco-8; signoff-7 on eco-7b |
| clock slew and shift port skew | 150 ps at typical; 1.2 ns in shift | **107** clock pins over (worst 401.6 ps; signoff-t6: 111, worst 402 ps); shift port skew **1.259 ns** at slow, 10 registers over (eco-7b: 1.196 ns, met, with the inverters whose nets shorted; signoff-t6: 1.282 ns) | signoff-t8, signoff-7 |
| electrical | Liberty's slew, capacitance and fanout limits | **2** pins over slew at the slow corner (bank 5's `A_REN` and `A_MEN`, 0.6617 ns against 0.5952), **1** over capacitance (303.7 fF against 300 on a register-file output), fanout met | signoff-t8 |
| routing | signals Metal1 to Metal5 | no router violation, open or short, no antenna violation (eco-7b: 25 shorts of two output clock nets with the straps over `obuf_lo`, left by its ECO's router); no signal wire above Metal5 (`make signal-layers`, eco-7b) | signoff-t8, signoff-7 |
| static IR drop | within 3% per rail, pads as the only sources | 0.21% (2.6 mV) at 60.7 mW on eco-7b; passes on eco-8 at 60.7 mW | signoff-7, signoff-t8 |
| DC current density | within the kit's limits | 902,574 segments and vias within their limits, the worst at 32% (a VDD Metal1 wire) | eco-7b, `make current-density` |
| DRC and LVS | clean | **clean** on the GDS of eco-8 (DRC 1,882 s, LVS 25 of 25); eco-7b: DRC clean, LVS 24 of 25 on the short above | signoff-t8, signoff-7 |

## Closed and open

Closed: the specification, interface and review table (`doc/`), with the
integration notes for the board (`doc/integration.rst`); the reference
model (`model/`); the RTL (`rtl/`), frozen at 85efc9b, whose twelve bench
runs pass with 27 of 30 and 20 of 20 mutants caught (the other three argued
equivalent in the design review) and 100% line and 99.7% branch coverage;
the four-state reset check; constraints for the `func` and `shift` modes;
the floorplan, pad ring, pad straps that own every supply pad's connection,
16 scan chains with their shift simulation, the pad list and bond diagram
with the basis of the bond-wire limit and the die's place in the cavity;
the `core_clk` tree with its trunk in the bands beside the bank column,
regions balanced by delay chains and taps for gated and test subtrees
(`flow/clock_trunk.tcl`, `flow/clock_taps.tcl`), planned `scan_en` and
reset trees, shift-mode repair after the tree, routing with repair at
global route and diodes at the SRAM pins, a post-route repair stage in two
rounds (`flow/eco.tcl`), the `core_clk` balance at global route
(`flow/clock_balance.tcl`), seal ring, fill and GDS; the ECO's stop on
router violations. On eco-8 (signoff-t8, the build of 2dcd849): routing,
LVS, DRC, antennas, IR drop, power, hold and the shift mode at every
corner, `core_clk`'s insertion delay (3.877 ns), every bank's lookup
path. The last whole run, signoff-7 on eco-7b, passed 24 checks of the
sign-off command, among them equivalence, the RTL check, bench, mutants,
coverage, gate-level simulation (24 of 24), crossings, constraints,
exceptions and goals.

Open, each with its figure in `signoff/pending` and its cause in
`runs/route.rst` and `runs/cts.rst`:

- No whole sign-off run on eco-8; signoff-7 on eco-7b failed routing and
  LVS on shorts that eco-8 no longer has.
- Setup: -0.103 ns at the slow corner on 3 endpoints, first a scan lockup
  latch's path into `u_ring/shift[25]`'s scan input, timed in functional
  mode between `fe0_clk` and `ring_clk`; the constraints now bound that
  crossing (not yet built), which leaves -0.038 ns on link 3's soft reset
  into module 3 (sdc-t2).
- The `core_clk` tree: skew 0.653 ns at slow against 0.5 ns (0.249 ns at
  fast), late at two gated subtrees (module 0's descriptor clock behind
  its zone buffer, a long net of module 1's request clock); 107 clock pins
  over 150 ps of slew at typical (worst 401.6 ps). Three attempts are
  recorded for the skew, the last a leaf window on the ECO's extraction
  (eco-7a), which reached only the early side.
- Shift-mode port skew 1.259 ns against 1.2 ns at the output buffer's
  read-side falling-edge registers, which need a clock source in the
  channel between the output buffer's SRAMs.
- 2 pins over the slew limit (bank 5's read and memory enables) and 1
  driver over the capacitance limit.
- The stricter antenna reading was last run on eco-4 (strict-5: four gate
  areas, ratios 226.7 and 200.6 against 200).
- The longest bond wire, 4.71 mm, is over the 4.5 mm assumed for the
  leadframe.
- Release 1.0: no release run and no tag. The hand-off views were last
  written from eco-3 (handoff-2), which is not a released database.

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
database. The latest clean-clone run with an empty HOME is named in the
records of closure run 7 (`runs/route.rst`).

## Building

`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make eco` and `make finish` build `build/evr_chip/` from the committed
files, each stage rerunning only when the content of its inputs changes
(`flow/stamp.py`; files that the flow itself writes into the results folder
are named in a stamp but not read). `make eco` is the post-route repair
between `make route` and `make finish` (`flow/eco.tcl`): in rounds, each on
the extraction of the routed database that the round before left, it
repairs design rules, setup at the slow corner and hold at the fast one in
both modes, legalizes, and routes what it changed again, with antenna
diodes and rounds in the last round. The nets that it touches are judged on
global-route estimates with scaled layer RC until they are routed. `make finish` ends with the GDS, seal
ring and fill (`flow/seal_fill.py`).

`make signoff` runs the sign-off command on the finished design and then
the project's own checks (`make own-checks`): the four-state reset check,
the scan shift through every chain on the routed database, the pads
against the package, the slack of each bank's lookup paths (setup at the
slow corner and hold at the fast one, `make lookup-slack`), the clock-tree
and outline targets, the DC current density of every supply segment, and
that signal wires use Metal1 to Metal5 only (`make signal-layers`). The
locked limits leave that last check to the project, since every bond pad
of the kit carries its net's port on TopMetal2. It runs outside CI and
fails if any part fails. `make signoff-record` runs the same and
writes the run's figures to `runs/signoff.csv` (`signoff run --record`). `make antenna-strict` reads the final GDS with a
stricter copy of the kit's antenna deck, made at run time, which judges
the diodes at the SRAM edges (about an hour on one thread; not among the own
checks).
`make handoff` writes the netlists, LEF, SPEF and a Liberty model per
corner with the GDS and the constraints, `make picture` the routed layout
picture, and `make report-clocks` the clock report after the tree.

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
