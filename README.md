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

The latest layout is eco-3, from closure run 3 (`runs/route.rst`): a clean
clone with an empty `build/` ran `make signoff` on 12 threads, from
synthesis through the sign-off command to the own checks, with the flow
files of 8005289 in every stage (the clone took a398204 and 8005289
before the stages that read them, and synthesis and placement came out
byte-identical to synth-2 and place-10). Its tree stage is cts-6, its
routing route-9, its post-route repair eco-3 (the stage's two rounds), and
its sign-off run signoff-3, which ran every check of the sign-off command,
DRC and LVS included, followed by the own checks. The clone was brought
to 5b2836e (records and the pad generator) before the sign-off run; the
commits after it change records, documents and `signoff/pending` only.
Earlier runs: place-10 to eco-2 from the files of fc0b856 to be1fe6d, and
runs before them from the design of 40b1218 (same RTL). Every miss is
listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 117.5 MHz (8.51 ns), 0.25 ns setup uncertainty, 5% derate | +0.017 ns after the tree (placement parasitics); **-0.642 ns** routed and extracted, 17 of 18,363 endpoints, TNS -2.66 ns, worst on the `fe2_frame` input, whose shift-mode hold cells cost its functional window; the core's own worst path -0.123 ns (eco-2: -1.67 ns, 140 endpoints, TNS -117.7 ns) | cts-6, signoff-3 |
| hold | 50 ps uncertainty, fast corner | +0.030 ns after the tree; **met** routed at every corner in the functional mode (fast +0.034 ns); in shift **-0.058 ns** (slow, one endpoint, `ring_din`) | cts-6, signoff-3 |
| shift mode | 40 ns scan clock, tester window 2 to 20 ns | setup and recovery met (worst +0.186 ns, recovery into the output buffer's falling-edge registers); eco-2 missed setup by 0.38 ns | signoff-3 |
| standard cells | about 32,000 placed in the statement of work, an estimate; the plan is corrected to about 40,000 logic cells at synthesis and 46,000 placed before the tree, since the least accepted window depth gives that many (`runs/synth_depth12.rst`) | 39,430 logic cells at synthesis, 45,655 standard cells placed (taps, pads and fill not counted), 57,109 routed | synth-2, place-10, signoff-3 |
| window depth | 8 to 16 after trial synthesis | 8 | synth-1 |
| core outline | 1.8 times as tall as wide, 52% starting utilization | 1,575.4 x 2,835.0 um; 52.0% at placement, 58.7% routed | place-10, signoff-3 |
| die | core, pad ring, seal ring and fill | 2,286 x 3,546 um with the seal ring and fill | signoff-3 |
| pads | 75: west 28, east 24, north 14, south 9 | 75, sides, order and supplies as the package (`make pads`, `doc/pads.rst`); longest bond wire **4.71 mm** against an assumed 4.5 mm, with the die centred in the cavity | eco-3 |
| scan | full scan, 16 chains | 16 chains, all shift as traced on the routed database (`make scan-shift-final`) | eco-3 |
| farthest-bank lookup | at most 6 core cycles | 5 (`FIGURE lookup_cycles`) on the RTL and on the synthesized and final netlists | signoff-3 bench and gate-level simulation |
| window close to buffer write | at most 40 core cycles | 27 (`FIGURE window_to_buffer_cycles`) on the RTL and on the synthesized and final netlists | signoff-3 bench and gate-level simulation |
| sustained hits | at least 49.5 per us, none lost | 49.99 per us, 0 lost | signoff-3 bench `+test=workload` |
| module intake | one hit every 4 core cycles (at most 4.05) | 4.000 | signoff-3 bench `+test=intake` |
| output records | 25 M records/s (at least 24.9 per us) | 25.00 per us | signoff-3 bench `+test=saturate` |
| bank lookup slack (floorplan deliverable) | request, read and return paths of each bank | setup at slow: request +0.03 to +1.09 ns, read **-0.06** to +1.01 ns (bank 1 misses), return +0.98 to +2.93 ns; hold at fast: request **-0.03** to +0.40 ns (bank 6 misses in this report, +0.097 ns in the sign-off hold check), read and return met; table in the specification's floorplan section | signoff-3 parasitics, `make lookup-slack` |
| DDR output | within 1.2 ns of the forwarded edges into 10 pF | every beat meets setup and hold, setup +0.034 ns at the slow corner and +0.255 ns at the fast one, hold +0.182 and +0.518 ns | signoff-3 |
| clock trees | `core_clk` skew 0.5 ns, insertion 4.0 ns; others 0.4 and 2.5 ns | `core_clk` **1.385 ns** skew, **4.338 ns** insertion at slow (0.907 and 2.268 ns at fast; eco-2: 1.46 and 4.31 ns at slow); other clocks within 0.31 and 2.35 ns | signoff-3 parasitics, `make clock-targets` |
| clock slew and shift port skew | 150 ps at typical; 1.2 ns in shift | **127** clock pins over (worst 698 ps); shift port skew **1.448 ns** at slow, 1.276 ns at typical | signoff-3 |
| electrical | Liberty's slew, capacitance and fanout limits | **4** pins over slew at the slow corner (bank 2's read and memory enables at 0.624 ns against 0.595), **4** over capacitance (worst 334.7 fF against 300 on a hold buffer), one at typical, fanout met (eco-2: 15 and 12) | signoff-3 |
| routing | signals Metal1 to Metal5 | no router violation, open or short, no antenna violation; no signal wire above Metal5 (`make signal-layers`) | eco-3, signoff-3 |
| static IR drop | within 3% per rail, pads as the only sources | 0.30% (3.5 mV) at 62.4 mW | signoff-3 |
| DC current density | within the kit's limits | 904,371 segments and vias within their limits, the worst at 32% (a VSS Metal1 wire) | signoff-3, `make current-density` |
| DRC and LVS | clean | **clean** on the GDS of eco-3 (DRC 5,081 s with no violation, LVS 25 of 25) | signoff-3 |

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
the clock tree with taps for gated and test subtrees, planned `scan_en` and
reset trees (the scan enables of falling-edge registers on a tree of their
own), shift-mode repair after the tree, routing with repair at global
route and diodes at the SRAM pins, a post-route repair stage in two rounds
(`flow/eco.tcl`) that estimates the nets it touches with scaled layer RC,
seal ring, fill and GDS; the shift mode's setup, recovery and pulse width,
and functional hold. A whole `make signoff` from a clean clone ran to its
end (closure run 3, signoff-3): the sign-off command passes 25 checks, among them DRC and LVS, equivalence, the RTL check, bench, mutants, coverage, gate-level simulation (24 of 24), routing, antennas, power, IR drop, constraints and goals; slack, clocks and electrical stay open on their pending rows, and the record check fails because `runs/signoff.csv` still holds signoff-1's figures (only a run with `--record` rewrites it), so the verdict is SIGNOFF FAIL.

Open, each with its figure in `signoff/pending` and its cause in
`runs/route.rst`:

- Setup: -0.642 ns at the slow corner on eco-3, 17 endpoints. Nine are the
  `fe2` link inputs: the shift mode's hold repair puts delay cells on
  `fe2_frame` and `fe2_data`, which their functional window against
  `fe2_clk` cannot take, and the functional repair after it cannot remove
  them. The other eight are core paths of -0.12 ns at most, among them bank
  1's read path, whose SRAM clock arrives late. Shift-mode hold misses by
  0.058 ns on `ring_din`.
- The `core_clk` tree: skew 1.385 ns and insertion 4.338 ns at the slow
  corner against 0.5 and 4.0 ns, 127 clock pins over 150 ps of slew, and
  the shift port skew of 1.448 ns against 1.2. The tree builder puts
  upper-level buffers in the channels inside the bank column, whose nets
  cannot cross a bank (the SRAMs block Metal1 to Metal4, and Metal5 runs
  across), so global routing takes them around the column (78 nets, 40 mm
  of detour on route-9). Clock layers, more routing capacity and rerouting
  in the ECO have not removed that; a trunk in the bands that feeds each
  channel from the side is the next attempt. Every clock buffer is still
  `sg13g2_buf_16`.
- Bank lookup: bank 1's read path and bank 6's request (hold, in `make
  lookup-slack` only).
- 4 pins over the slew limit and 4 drivers over the capacitance limit.
- The stricter antenna reading flags six gates at a ratio of 201.5 against 200 on the eco-3 GDS (strict-4; eco-2: 12 gates up to 201.6, strict-3).
- The longest bond wire, 4.71 mm, is over the 4.5 mm assumed for the
  leadframe.
- Release 1.0: no release run and no tag. The hand-off views were written
  from eco-3 (handoff-2), which is not a released database.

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
database. It passed in about 21 minutes on a clean clone of 6afeb95 with an
empty HOME.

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
fails if any part fails. `make antenna-strict` reads the final GDS with a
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
