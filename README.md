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

The latest layout is eco-16, from closure run 9 (`runs/route.rst`): the
post-route repair of commit 42a1e75 on route-15, which closure run 8 built
with `make` on 12 threads from synthesis (flow files of c02efc6, whose
stages before the repair 42a1e75 leaves unchanged). Its whole sign-off
run, signoff-9 (`make signoff-record`, `runs/signoff.csv` written), gave
**SIGNOFF FAIL** with 26 checks passed, DRC clean, LVS 25 of 25, and
setup, hold, recovery and removal met in both modes at every corner. Its
failures: one pending row of signoff-8's shift setup miss that nothing
failed under any longer (removed from `signoff/pending`), one capacitance
pin (318.9 fF against 300 fF), 2 clock pins over the clock slew bound
(156.7 ps against 150 ps) and the shift-mode port skew (1.356 ns against
1.2 ns). The own checks on eco-16 fail on `core_clk` skew (0.644 ns at
slow) and the longest bond wire (4.71 mm). No clean-checkout build of
42a1e75 has been made. Every open item is listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 117.5 MHz (8.51 ns), 0.25 ns setup uncertainty, 5% derate | met routed and extracted in functional mode at every corner: **+0.088 ns** at slow (`u_regs/link_reset[2]` to `u_module2/u_depth/depth[2]`), +1.054 ns at typical, +1.422 ns at fast (eco-10: +0.007 ns) | signoff-9 |
| hold | 50 ps uncertainty, fast corner | met at every corner in both modes, +0.034 ns worst (shift, fast); functional +0.069 ns at fast | signoff-9 |
| shift mode | 40 ns scan clock, tester window 2 to 20 ns | setup, hold, recovery and removal met at every corner: setup +0.494 ns at slow and +0.008 ns at fast (`scan_en` into the scan enable of `u_outbuf/write_data_fall[36]`, a half-period path; eco-10: -0.058 ns), hold +0.050 ns at slow, recovery +0.166 ns at slow | signoff-9 |
| standard cells | about 32,000 placed in the statement of work, an estimate; the plan is corrected to about 40,000 logic cells at synthesis and 46,000 placed before the tree, since the least accepted window depth gives that many (`runs/synth_depth12.rst`) | 39,430 logic cells at synthesis, 45,655 standard cells placed (taps, pads and fill not counted), 56,705 routed | synth-2, place-10, signoff-9 |
| window depth | 8 to 16 after trial synthesis | 8 | synth-1 |
| core outline | 1.8 times as tall as wide, 52% starting utilization | 1,575.4 x 2,835.0 um; 52.0% at placement, 58.6% routed | place-10, signoff-9 |
| die | core, pad ring, seal ring and fill | 2,286 x 3,546 um with the seal ring and fill | signoff-9 |
| pads | 75: west 28, east 24, north 14, south 9 | 75, sides, order and supplies as the package (`make pads`, `doc/pads.rst`); longest bond wire **4.71 mm** against an assumed 4.5 mm, with the die centred in the cavity | eco-16 |
| scan | full scan, 16 chains | 16 chains, all shift as traced on the routed database (`make scan-shift-final`) | eco-16 |
| farthest-bank lookup | at most 6 core cycles | 5 (`FIGURE lookup_cycles`) on the RTL and on the synthesized and final netlists | signoff-9 bench and gate-level simulation |
| window close to buffer write | at most 40 core cycles | 27 (`FIGURE window_to_buffer_cycles`) on the RTL and on the synthesized and final netlists | signoff-9 bench and gate-level simulation |
| sustained hits | at least 49.5 per us, none lost | 49.99 per us, 0 lost | signoff-9 bench `+test=workload` |
| module intake | one hit every 4 core cycles (at most 4.05) | 4.000 | signoff-9 bench `+test=intake` |
| output records | 25 M records/s (at least 24.9 per us) | 25.00 per us | signoff-9 bench `+test=saturate` |
| bank lookup slack (floorplan deliverable) | request, read and return paths of each bank | every path meets: setup at slow, request +0.118 to +1.462 ns, read +0.207 to +0.823 ns, return +0.928 to +2.347 ns; hold at fast, request +0.134 ns and up, read +2.074 ns and up, return +0.200 ns and up | signoff-9 parasitics, `make lookup-slack` on eco-16 |
| DDR output | within 1.2 ns of the forwarded edges into 10 pF | every beat meets setup and hold: output setup +0.044 ns at slow, +0.154 ns at typical and +0.259 ns at fast, output hold +0.173 ns at slow and +0.392 ns at typical | signoff-9 |
| clock trees | `core_clk` skew 0.5 ns, insertion 4.0 ns; others 0.4 and 2.5 ns | `core_clk` **0.644 ns** skew and 3.733 ns insertion at slow (3.089 to 3.733 ns; eco-10: 0.623 ns), 0.440 ns skew at fast; the other clocks meet their skew and insertion bounds (`fe<n>_clk` bound 4.0 ns, the capture delay) | signoff-9 parasitics, `make clock-targets` on eco-16 |
| clock slew and shift port skew | 150 ps at typical; 1.2 ns in shift | **2** clock pins over (worst 156.7 ps at `u_correct3/return_amplitude[1]`; eco-10: 46, worst 367.3 ps); shift port skew **1.356 ns** at slow, 28 registers over, the read side of the output buffer at 4.633 ns against a mean of 3.277 ns (eco-10: 1.350 ns); the same registers have +0.166 ns of shift recovery | signoff-9 |
| electrical | Liberty's slew, capacitance and fanout limits | slew and fanout met; **1** capacitance pin over, `u_module1/place8259/X` at 318.9 fF against 300 fF, made by the ECO's last reroute (eco-10: none) | signoff-9 |
| routing | signals Metal1 to Metal5 | no router violation, open or short, no antenna violation; no signal wire above Metal5 (`make signal-layers`) | signoff-9, eco-16 |
| static IR drop | within 3% per rail, pads as the only sources | passes at 60.9 mW (0.22%, 2.7 mV) | signoff-9 |
| DC current density | within the kit's limits | 907,612 segments and vias within their limits | eco-16, `make current-density` |
| DRC and LVS | clean | **clean** on the GDS of eco-16 (DRC 1,826 s, LVS 25 of 25) | signoff-9 |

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
(`flow/clock_trunk.tcl`, `flow/clock_taps.tcl`), long leaf nets cut by
copies of their driver (`flow/cts_finish.tcl`), planned `scan_en` and
reset trees, shift-mode repair after the tree, routing with repair at
global route and diodes at the SRAM pins, a post-route repair stage in two
rounds (`flow/eco.tcl`) that also raises the drivers of SRAM inputs over
their slew limit and registers near the capacitance limit, splits leaf
clock nets over the clock slew bound onto copies of their driver, and
repairs functional setup to a 0.10 ns margin, the `core_clk` balance at
global route (`flow/clock_balance.tcl`), seal ring, fill and GDS. On
eco-16 (signoff-9, commit 42a1e75 on route-15): setup, hold, recovery and
removal in both modes at every corner, slew and fanout limits, routing,
LVS, DRC, antennas, IR drop, power, equivalence, the RTL check, bench,
mutants, coverage, gate-level simulation (24 of 24), crossings,
constraints, exceptions and goals; `core_clk`'s insertion delay
(3.733 ns), every bank's lookup path, the scan shift on the routed
database, the DDR window.

Open, each with its figure in `signoff/pending` and its cause in
`runs/route.rst` and `runs/cts.rst`:

- signoff-9 is SIGNOFF FAIL. Besides the open items below, it failed the
  slack check on the pending row of signoff-8's shift setup miss, which
  nothing failed under any longer; that row is removed.
- One capacitance pin, `u_module1/place8259/X` at 318.9 fF against 300 fF,
  and 2 clock pins over 150 ps of slew at typical (worst 156.7 ps). Both
  come from the post-route repair's last reroute, after which the stage
  repairs nothing (eco-10 had 46 clock pins over, worst 367.3 ps).
- The `core_clk` tree: skew 0.644 ns at slow against 0.5 ns (0.440 ns at
  fast). Three attempts are recorded.
- Shift-mode port skew 1.356 ns against 1.2 ns at the output buffer's
  read-side falling-edge registers. Three attempts are recorded; the last,
  a copy of the output clock mux in their channel (cts-12), met the bound
  at the tree stage but took away their shift recovery and scan-enable
  setup (eco-9: -1.01 and -0.38 ns), which signoff-9 reads at +0.166 ns
  and +0.008 ns on the stock tree: the two bounds leave these registers a
  window about as wide as the extraction's error.
- The stricter antenna reading of eco-16's GDS (strict-7) flags the same
  four gate areas as eco-10's, at ratios of 200.4 and 200.5 against 200.
- The longest bond wire, 4.71 mm, is over the 4.5 mm assumed for the
  leadframe.
- Release 1.0: no release run from a clean checkout and no tag. The
  hand-off views were last written from eco-3 (handoff-2), which is not a
  released database.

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
records of closure run 9 (`runs/route.rst`).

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
