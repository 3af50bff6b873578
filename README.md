# Syenite-BRX

Syenite-BRX is the multi-slot beacon receiver of a satellite data-collection payload, hardened as one flat block
(`syenite_brx`) on IHP SG13G2 at 117.5 MHz. It takes complex samples and configuration packets from the RF front end
on a 32-bit AXI4-Stream, finds beacon carriers with a 512-point transform, cancels up to two strong carriers, locks a
demodulator slot on each beacon (8 slots at the default `LANES = 1`), decodes its biphase-L bits, fits its Doppler line and sends
one time-tagged report per message on a second AXI4-Stream, on the payload controller's 50 MHz clock. It holds about
34,100 placed cells, 704 of them spares, and six SRAM macros in a 4:1 strip of 2,659.7 x 661.5 um of core.

![Routed layout of syenite_brx](doc/images/readme.png)

The picture shows the routed layout of release 1.2.1 (run `release_1_2_1`, drawn by `scripts/picture.tcl`, from the
same final DEF that the run `releases_rebuilt` builds): the transform memories at the west end, the hit map,
slot-state and decoded-bits memories on the north edge, the Doppler memory on the south edge, the input stream pins on
the south edge and the output link on the north edge. The full-size routed picture is `doc/images/routed.png`. The
placement alone (`doc/images/placed.png`) and the map of the global route's use (`doc/images/congestion.png`) are
those of release 1.2's base layout (run `release_1_2`), which release 1.2.1 keeps.

**Release 1.2.1, not signed off.** The figures below come from the run `releases_rebuilt`: `make signoff` on a clean
checkout of commit be4a274 (run record *Release 1.2.1 as a change on the rebuilt base* and `runs/signoff.csv`), which
signs release 1.2 and then release 1.2.1, each with its own configuration. Both ended SIGNOFF OPEN. Release 1.2.1
passes 29 checks, among them timing in both modes at every corner, DRC, LVS, routing, antennas, IR drop, equivalence,
crossings, the bench, coverage, gate simulation, its goals and the frozen check against release 1.2, and release 1.2
passes the same checks but the frozen one. Every project check after each run passed. The one open item is the mutant
draw over all modules, which catches 25 of 30 mutants against the 26 required (`signoff/pending`). Of the five
survivors, three cannot change an output at the ports and two change one only where the interface specification
leaves the outcome free (run record *Mutant check*).

The repository's sources are those of release 1.2, the frozen design, which put 704 spare cells in 44 groups into the
layout (the plan's Spare cells). make rebuilds its layout and checks it against the SHA-256 of the release run
`release_1_2` (commit 35811df). Release 1.2.1 is the first change made on it by metal alone, kept as patches in
`eco/overflow_count`: the dropped-detections counter now also counts each candidate that finds the list of sixteen
full, and the layout is release 1.2's with six spares taken and 16 nets rerouted on Metal1 to Metal3, every cell and
every mask from Via3 up unchanged (run record *Metal-only change flow*). The sign-off power figure carries the SRAMs'
access energy that the power engine leaves out, so release 1.2.1 reads 9.57 mW where release 1.1 read 7.37 mW on the
old basis and 9.64 mW on the new one (run record *SRAM access power*). What each release holds and how each is built
is in the *Releases* note, and what the chip needs from the block in the *Syenite-BRX integration* notes, both in
`doc/`. Release 1.2.1 was first built from commit 6afe4f5 (run `release_1_2_1`), and releases 1.1 and 1.0 stay
buildable from commits 71365d3 and 42a188a (runs `release_1_1` and `release_1_0`).

## Targets

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, slow corner with OCV | 8.51 ns (`core_clk`) and 20 ns (`link_clk`), no negative slack | +1.166 ns (func), +14.613 ns (shift) | `releases_rebuilt` | be4a274 |
| Hold, slow, typical and fast corners | no negative slack | +0.103 ns (fast) | `releases_rebuilt` | be4a274 |
| Clock uncertainty | 0.26 ns core, 0.6 ns link setup, 0.05 ns hold | in the constraints; `sdc` passes | `releases_rebuilt` | be4a274 |
| Input stream budget | 3.4 ns input delay | in the constraints; `sdc` and port skew pass | `releases_rebuilt` | be4a274 |
| Output link budget | 9.0 ns input and output delay | in the constraints; `sdc` and port skew pass | `releases_rebuilt` | be4a274 |
| Static IR drop | 3% per supply net | 0.043% (VDD), 0.023% (VSS), fed at the crossings of the chip's assumed TopMetal2 grid | `releases_rebuilt` | be4a274 |
| Supply current density | DC limits of the technology LEF | worst ratio 0.20 (Metal1, taken at minimum width) | `releases_rebuilt` | be4a274 |
| Sliced registers after routing | within two rows of their slice | 432, every one on its slice's rows | `releases_rebuilt` | be4a274 |
| Clock skew and insertion delay | within release 1.0's 0.220 ns and 2.11 ns (slow) | 0.203 ns skew, 2.03 ns insertion (slow) | `releases_rebuilt` | be4a274 |
| Transform throughput | at most 16,384 cycles | 10,295 cycles | bench `workload` in `releases_rebuilt` | be4a274 |
| Size | about 32,000 placed cells (ceiling 64,000) | 34,143 placed at one lane, 704 of them spares | `releases_rebuilt` | be4a274 |
| Starting utilization | 54% at 4:1 | 54.0%, 2,659.7 x 661.5 um core, frozen with the second review's fixes | `release_1_0` | 42a188a |
| Testbench, coverage, gate simulation | all runs pass, 90% lines and branches | pass, 99.6% lines and 99.0% branches | `releases_rebuilt` | be4a274 |
| Mutants | 26 of 30 and 14 of 20 caught | 25 of 30 (open), 18 of 20 | `releases_rebuilt` | be4a274 |
| Equivalence | proved | patched netlist equal to the patched copy's synthesis, every register proved; against the RTL, 128 of 18,230 compare points rest on random simulation (no difference in 64 runs of 20,000 cycles) | `releases_rebuilt` | be4a274 |
| Crossings and structure | listed, clean | pass | `releases_rebuilt` | be4a274 |
| DRC, LVS, routing and antennas | no violation | none | `releases_rebuilt` | be4a274 |
| Scan chains | 8 chains, chain 7 on `link_clk`, every chain flushes | 7 x 808 or 809 and 70 flops, all flush | `releases_rebuilt` | be4a274 |
| Hand-off views | GDS, LEF, Liberty at both corners and more | built, and read back against the block within 3 ps | `releases_rebuilt` | be4a274 |
| Workload power | at most 18.0 mW, 20% below release 1.0's 22.58 mW (a goal of release 1.1) | 9.57 mW, typical corner, in the sign-off workload with the SRAMs' access power; `goals` passes | `releases_rebuilt` | be4a274 |
| Spare cells | about 1 to 2% of the standard-cell area, in groups over the logic, none in the pin bands or slices | 44 groups of 16 cells (704), 7,983 um2, 1.38%; counted by group and kind in the layout check; 522 of the 528 spare gates free after release 1.2.1 | `releases_rebuilt` | be4a274 |
| Metal-only change | base layers of release 1.2 kept, changes on Metal1 to Metal3 and Via1 to Via2 | Metal1, Metal2, Metal3, Via1 and Via2 changed; 6 spares taken, 16 nets rerouted, no cell added, removed, resized or moved; `frozen` passes against release 1.2's final DEF | `releases_rebuilt` | be4a274 |

The starting utilization was set when the outline was frozen, before release 1.0, and the outline has not changed since.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs two parts. For release 1.2, the frozen design, it runs the reference model's tests, the unit tests, the
sign-off groups that need only the sources (`signoff run signoff/syenite_brx.toml --only
lock,design,bench,coverage,mutants`), synthesis and the whole layout, the floorplan and scan check on the placed
design and the layout check on the routed one, the check of the rebuilt base against release 1.2's recorded SHA-256
and its bad input, the equivalence of the placed netlist with the RTL, the early sign-off run on the placed design,
and the scan flush and four-state reset runs of the placed netlist. For release 1.2.1, the change `overflow_count` on
that base, it runs the patched copy's model tests and the unit benches of the changed module, the sign-off groups that
need only the sources with the change's own configuration (`signoff run signoff/overflow_count.toml --only
lock,design,bench,coverage`, its mutant draw being left to `make signoff` for time), the patch check and its bad
input, and the routed layout with the layout check and its bad input. Other targets:

| Target | What it makes |
|---|---|
| `make test` | model tests, unit tests, the reset sweep's fault run and the sign-off function groups |
| `make synth` | the synthesized netlist and the cell counts by unit |
| `make place` | every layout stage through placement repair, each saving its own database |
| `make check-floorplan` | the floorplan, pin, scan and slice check and the region densities |
| `make placed-paths` | the worst placed paths of each group in the functional mode at the slow corner |
| `make picture` | the placement picture |
| `make equivalence` | the proof that the placed netlist equals the RTL |
| `make early` | the early sign-off run on the placed DEF |
| `make route`, `make finish` | the clock tree, global and detailed routing, fill, the ECO stage and the final database of release 1.2 |
| `make views` | release 1.2's hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC for each mode |
| `make base-check` | the rebuilt layout of release 1.2 against the SHA-256 of its final DEF, floorplan DEF, slice report and scan stitch report in `eco/base/` |
| `make base-check-fault` | the same check on a copy with one cell moved, which must fail |
| `make eco-TARGET` | release 1.2.1: the base built and checked, then `TARGET` for the change in `eco/overflow_count/`, built in `build/overflow_count`. `make eco-views` applies the RTL and test patches to a copy of the sources, runs the layout patch on the base, routes the changed nets on Metal1 to Metal3 with every other wire held, and writes the same final products as the full flow (run record *Metal-only change flow*); `make eco-synth`, `eco-test`, `eco-check-layout`, `eco-scan-flush` and the other targets here work the same way |
| `make eco-check` | the patch checked against the base before routing |
| `make eco-check-fault eco-layout-fault` | a patch with every fault that the patch check knows, and a final DEF with a Metal4 segment moved and an inverter resized, each of which must fail |
| `make check-views` | the views read back: the abstract against the pin plan and the die, each Liberty view against the block's own timing |
| `make scan-flush four-state` | the scan flush and the four-state reset simulation of a netlist |
| `make current-density` | the supply currents of the sign-off IR run against the technology LEF's DC limits |
| `make chip-feeds` | the IR check's feed points, where the chip's assumed TopMetal2 straps cross the block's TopMetal1 straps |
| `make risks` | the design's known risks measured on the routed layout (run record *Known risks on the final layout*) |
| `make integration` | the figures of the integration notes that the sign-off command does not give |
| `make power-breakdown` | where a sign-off run's workload power goes, by part, unit, clock gate, register, clock tree role and SRAM (`POWER_RUN`, default `build/syenite_brx/signoff`, `POWER_DATABASE`, default the final database, and `POWER_ADDED`, the SRAM access power that the run added, empty for a run without it) |
| `make power-breakdown-fault` | the power breakdown on a power table with a row cut short and on an activity without a gate's enable, each of which must fail |
| `make sram-power` | the SRAMs' reads and writes in the workload, priced at their typical Liberty energies less what the sign-off run `POWER_RUN` gave their clock pins, as the added power of each macro in `signoff/syenite_brx.sram.toml` (run record *SRAM access power*) |
| `make sram-power-fault` | the SRAM access power on counts without one memory and on an activity without one read enable, each of which must fail |
| `make power-estimate` | the workload's power by part and by unit at a layout stage (`STAGE=8_cts` by default, `STAGE=13_finish` for the final layout) from the RTL bench's activity, with a table by instance (run record *Power estimate at the clock tree*) |
| `make power-estimate-fault` | the power estimate on two bad activity files, one without the bits of 128 registers and one of clocks at half their rate, and the workload run's verdict on a bench run that fails, each of which must fail |
| `make reset-sweep` | the FIFO's outcome for a report committed 30 to 70 ns before a core reset at every phase of `link_clk`, against the bounds of 40 and 60 ns (run record *Report committed before a core reset*) |
| `make reset-sweep-fault` | the same sweep against the former bound of 60 ns below which every report is lost, which must fail |
| `make signoff` | clean builds of release 1.2 and release 1.2.1 to GDS, the base check, and for each release the whole sign-off run with its own configuration and the project's own checks (about two hours) |

`make DESIGN=syenite_brx16 TARGET` builds the same targets for the derivative Syenite-BRX-16 (top `syenite_brx16`,
design description `syenite_brx16.json`, `constraints/syenite_brx16.sdc` and `flow/settings_syenite_brx16.tcl` on
top of the shared settings) in `build/syenite_brx16`. Its first placement is in the run record *First placement of
Syenite-BRX-16*.

Every step reruns when the content of its inputs changes. Build output goes to `build/`. `make signoff` empties both
build folders first (`BUILD` and `ECO_BUILD`, by default `build/syenite_brx` and `build/overflow_count`), so give it
a `BUILD` of its own when `make ci` may run beside it.

## Tools

The project needs the sign-off command `signoff`, which judges what the project builds, and the team's synthesis,
place-and-route, simulation and equivalence tools, which the *Tools* note in `tools/` names with their versions and steps.
It also uses Verilator, OpenROAD and ImageMagick (for the pictures), KLayout's Python module (for the GDS merge),
Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/gen/` holds the generators of the sine and twiddle tables |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `tests/` | generated cases (`tests/cases/`), model tests, unit tests and the floorplan check's own test |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | the layout stages and their settings |
| `scripts/` | the floorplan and layout check, the clock skew check, the views read-back, the IR feed points and current density check, the known risks, the figures of the integration notes, the clock network table and power breakdown, the SRAM access power, the scan chain reader, the GDS merge and the pictures |
| `eco/` | the record of release 1.2's base (`eco/base/`) and each change made by metal alone on it, one folder each (`eco/overflow_count/`) |
| `signoff/` | the sign-off configurations of release 1.2 and of the change, the block's settings that both include, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's own tools |

## Known weaknesses

- The bit timing correction is built for the reset gains, with which the carrier loop follows the modulation and
  the transitions show as pulses. At faster bit rates with gains that leave the modulation as levels it does not
  apply, and the cases that run there set `kt` to 0 and start their beacons in phase with the slot. At 400 b/s the
  model pulls in by bit 34 at any phase; the bench follows the loop over many bits only at 64 samples per bit
  (`strong`), since a bit at 400 b/s takes about 300,000 cycles.
- The candidate list keeps the first 16 local maxima of a pass in bin order, so with more candidates a strong carrier
  at a high bin is neither claimed nor able to mask its sidelobes. Since release 1.2.1 each candidate left out of
  the list counts as a dropped detection, so the payload controller sees that a pass lost carriers, but not which.
  A real carrier that is weaker than about `d**2 / 4` of a stronger one at `d` bins is masked with the sidelobes.
- The release level must be set above what the input noise leaves in an idle tracker. Rounding away from zero keeps
  that amplitude moving by at least one a sample, so at large canceller shifts it stays above the estimate that the
  specification gives.
- The block holds 34,143 placed cells in release 1.2.1, 704 of them spares (33,530 in release 1.1 and 34,758 in
  release 1.0), against the specification's estimate of about 32,000. The second review's fixes added about 2,400, most of them in the allocator's candidate list; one lane
  stays the count nearest to the estimate.
- The lanes' 28-bit sums wrap for bit rates below about 224 b/s with a full-scale signal.
- The hit-map forwarding cannot change any output at the ports, because a second update of an entry in one frame
  leaves it as it is. Forwarding is shown only by the unit test, which drives updates of different frames back to back.
- The reference model assumes that a report is committed within the block in which its message ends; the outcome of a
  later claim can depend on link timing otherwise (Syenite-BRX interface, Where requests meet).
- At one lane the odd cycles of the slot-state memory are unused, and the report-order check reduces to slot order.
  The sharing of a memory set by two lanes was tested only by the lane's own unit bench at two lanes.
- At a link reset the testbench bounds the reports that may be lost by the FIFO's room and by what it has seen at the
  port, and `link_reset` makes a report wait for room so that it must be sent again. A report made less than a block
  before the reset may still go missing unseen, because at the ports it looks like one committed just before the
  reset, and the rule needs the reports made before the reset to be of one kind (Syenite-BRX testbench, Link reset runs).
- The bench's twelve runs took 42.7 s in all in the sign-off group `bench` of `release_1_2_1` (56.0 s in its first attempt, beside another run), 42.3 s in
  `release_1_2` and 39.7 s in `release_1_1`, over the 40 s past which the sign-off command notes that gate simulation
  and the mutant check become slow; the time varies with the machine's other work. `rate400` takes about half of it,
  because it must run past frame 128 (2.1 million cycles) to catch a fault in the frame number and, since release
  1.2.1, then fills the candidate list until the dropped-detections counter saturates. Most of the rest of a cycle's
  cost lies in the simulator's evaluation of the 104 gated clocks.
- The FIFO's crossing counts are shown safe against synchronizers that settle bit by bit only in the FIFO's unit
  bench; the top-level runs use fixed two-stage delays.
- The IR drop is fed where an assumed chip grid of TopMetal2 straps crosses the block's TopMetal1 straps (the plan's
  Power grid), with every feed point held at the supply. The drop in TopVia2, in the chip's TopMetal2 and from its
  pads is the chip's, and adds to the block's. The chip must provide that grid or a denser one (the integration
  notes' Chip grid over the block).
- The SRAMs have no fast view at -40 C, so the fast corner uses their -55 C view. The kit's stricter antenna deck was
  not run.
- The clock tree is balanced on the placement's wire estimate; after routing the spread stays inside the limit, but
  nothing balances it again on extracted wires. The estimate reads about 0.4 ns more insertion delay than the routed
  layout has, and gated groups shift against each other by up to 0.1 ns (run record *Clock tree trials for release
  1.1*).
- The clock tree stage aims each SRAM's clock 0.15 ns ahead of its own capture registers but can only delay it, and
  in release 1.1 no SRAM clock leads its worst capture register after routing (-0.065 to -0.122 ns in the timing
  check). The read paths keep at least 1.07 ns without the lead (run record *Known risks on the final layout*).
- A clock gate held open changes no output: every gated register holds by its own logic or is read only with a valid
  bit. The bench therefore cannot see a fault that only opens a gate, which would show only as power; survivor 0 of
  release 1.1's mutant draw is such a fault (run record *Mutant check*).
- Every clock gate takes `core_clk` directly, and none is on `link_clk`: the clock tree stage balances gates on the
  taps of `core_clk` only, and a gate below a gate or on `link_clk` put its registers far off the others' arrival in
  trials. Gates above finer ones, which would stop more of the tree, were left out for that reason.
- The sign-off power group takes each memory's enable, write and read pins as independent, while the wrappers drive
  read as enable and not write, so it counts far fewer accesses than the memories make. The missing part now comes
  from the workload's reads and writes at the Liberty energies, added per macro in the generated
  `signoff/syenite_brx.sram.toml` (`make sram-power`): 2.27 mW on release 1.1, which then draws 9.64 mW. The value
  is shared evenly over the three 512x32 instances, so by unit the Doppler memory reads 0.66 mW high and the
  transform memories as much low, and the file must be made again from the last sign-off run after a change of RTL
  or workload (run record *SRAM access power*). The project's power estimate reads logic about 2.7 times high.
  Neither changes whether the 18.0 mW goal is met.
- The lanes' write data to the Doppler and decoded-bits memories changes with the slot in turn while those memories
  are idle, at under 0.3 uW; it is not isolated.
- A report committed two to three `link_clk` cycles (40 to 60 ns) before a core reset is sent or lost depending on the
  phase of the two clocks, as the interface specification's Resets section states. The bounds are shown only by the
  FIFO's RTL in its own unit bench (run record *Report committed before a core reset*), without the layout's path
  delays, which move both bounds and were not measured. The testbench places no report near a core reset.
- A metal-only change keeps every wire of a net that reaches Metal4 or above and routes only the pins that the net
  gains, to an anchor on one of its Metal2 or Metal3 wires, so such a net can carry a second path below its held
  layers. A net of that kind that loses a pin keeps a dead end, which can leave a via from Metal4 with a bare landing;
  release 1.2.1's patch changes no such net's pins except by adding them. A change that needs a new cell, a diode
  against an antenna fault or a port's net cannot be made this way (run record *Metal-only change flow*).
- The nearest free a21oi to release 1.2.1's change could not be routed to, because its A2 pin comes within Metal1
  spacing of the tie wiring of the spare beside it; the patch took the next one, 21 um further. Other spares of the
  same group may be as hard to reach.
- The grid tiles that take spare groups are listed in the settings as release 1.2 found them, so a whole layout from a
  later RTL places its 44 groups in the same tiles whatever its logic density there.
- The SRAM access power in `signoff/syenite_brx.sram.toml` was made from the run `release_1_1`; release 1.2.1 changes
  no memory access, and the file was not made again.
- The flow builds one change on the frozen design. A fix on top of release 1.2.1 would need release 1.2.1's layout as
  its base and would carry both changes' patches, which the flow does not build yet.
- The base check compares whole files. They repeat exactly on this machine at 8 and at 4 threads, but a new version
  of a tool or a kit file that alters one byte of the final DEF fails the check even where the layout is the same,
  and the cause must then be found by comparing the DEFs.
- CI runs the change's function groups without its mutant draw, which only `make signoff` runs.
