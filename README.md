# Syenite-BRX

Syenite-BRX is the multi-slot beacon receiver of a satellite data-collection payload, hardened as one flat block
(`syenite_brx`) on IHP SG13G2 at 117.5 MHz. It takes complex samples and configuration packets from the RF front end
on a 32-bit AXI4-Stream, finds beacon carriers with a 512-point transform, cancels up to two strong carriers, locks a
demodulator slot on each beacon, decodes its biphase-L bits, fits its Doppler line and sends one time-tagged report
per message on a second AXI4-Stream, on the payload controller's 50 MHz clock. One set of sources makes two products:

| Product | Top | Lanes | Slots | Core (um) | Placed cells | Release |
|---|---|---|---|---|---|---|
| Syenite-BRX | `syenite_brx` | 1 (`LANES` default) | 8 | 2,659.68 x 661.50 | 34,590, 752 of them spares | 1.4 |
| Syenite-BRX-16 | `syenite_brx16` | 2 | 16 | 2,854.56 x 710.64 | 45,246, 736 of them spares | 1.1 |

Each has six SRAM macros in a 4:1 strip with the same ports, pin plan, clocks and constraints.

![Routed layout of syenite_brx, release 1.4](doc/images/readme.png)

The picture shows the routed layout of release 1.4 (run `release_1_4`, drawn by `scripts/picture.tcl`): the transform
memories at the west end, the hit map, slot-state and decoded-bits memories on the north edge, the Doppler memory on
the south edge, the input stream pins on the south edge and the output link on the north edge. The full-size picture
is `doc/images/routed.png`, and the placement and the map of the global route's use are `doc/images/placed.png` and
`doc/images/congestion.png`. The derivative's routed layout is `doc/images/brx16_routed.png`, with its placement and
congestion map beside it.

**Release 1.4 and Syenite-BRX-16 1.1.** Both products were laid out and signed from one clean checkout of commit
3161ea0 by `make signoff` (run `release_1_4`, run record *Release 1.4 and Syenite-BRX-16 1.1*, and
`runs/signoff.csv`). Syenite-BRX-16 1.1 is signed off: the sign-off command passed all 29 of its checks (SIGNOFF
PASS), its power goal among them at 17.06 mW against 18.0 mW with all 16 slots tracking, and every project check
passed. Release 1.4 passed 27 checks of the sign-off command, among them timing in both modes at every corner, DRC,
LVS, routing, antennas, IR drop, equivalence, crossings, the bench, coverage, gate simulation and its power goal, and
ended SIGNOFF OPEN: the two checks that failed are both listed in `signoff/pending`. Its mutant draw over all modules
stays at 25 of 30 against 26, with the survivors of release 1.0, and the sign-off extraction splits one spare tie net
that the place-and-route tool's extraction and the sign-off LVS find joined (a fault of the tool, with `make
spef-connected` in its place). The 8-slot block is therefore not signed off. Every project check after both sign-off
runs passed. The base check at the end failed, as it must until the record of a new base is written; the record was
then made from this run, and a separate build matched it. What is open is listed below, and in `signoff/pending` with
each figure. What each release holds is in the *Releases* note, and what the chip needs from the block in the
*Syenite-BRX integration* notes, both in `doc/`.

Release 1.4 changes the sources shared by both products: the reset synchronizers' scan bypass is a kept kit
multiplexer, the lanes group their slot-state words by how often the fields change and read and write two of them only
when needed, the lanes' window registers take gates of their own, and the clock tree stage and the routed repair were
fixed (the *Releases* note says why). The derivative's outline stays frozen at 2,854.56 x 710.64 um of core in a die
of 2,874.72 x 733.32 um, which its locked limits hold as a goal. Release 1.4 is the base of later changes by metal
alone, and its layout's SHA-256 is recorded in `eco/base/`. Release 1.3 and Syenite-BRX-16 1.0 are built from commit
06b4866, releases 1.2 and 1.2.1 from commit 745dd61 (run `releases_rebuilt`), and releases 1.1 and 1.0 from commits
71365d3 and 42a188a.

## Targets

Measured in run `release_1_4` at commit 3161ea0, unless the row says otherwise.

| Target | Specification | Syenite-BRX 1.4 | Syenite-BRX-16 1.1 |
|---|---|---|---|
| Setup, slow corner with OCV | 8.51 ns (`core_clk`) and 20 ns (`link_clk`), no negative slack | +0.999 ns (func), +14.679 ns (shift); below release 1.3's +1.083 ns, see *Known weaknesses* | +0.810 ns (func), +13.063 ns (shift) |
| Hold, slow, typical and fast corners | no negative slack | +0.097 ns (fast) | +0.086 ns (fast) |
| Clock uncertainty | 0.26 ns core, 0.6 ns link setup, 0.05 ns hold | in the constraints; `sdc` passes | same constraints; `sdc` passes |
| Input stream budget | 3.4 ns input delay | in the constraints; `sdc` and port skew pass | same constraints; `sdc` and port skew pass |
| Output link budget | 9.0 ns input and output delay | in the constraints; `sdc` and port skew pass | same constraints; `sdc` and port skew pass |
| Static IR drop | 3% per supply net | 0.037%, fed at the crossings of the chip's assumed TopMetal2 grid | 0.031%, fed the same way |
| Supply current density | DC limits of the technology LEF | worst ratio 0.19 (Metal1, taken at minimum width); `make current-density` passes | `make current-density` passes |
| Sliced registers after routing | within two rows of their slice | 432, every one on its slice's rows | 656 (432 butterfly and 112 in each lane's mixer), every one on its slice's rows |
| Clock skew and insertion delay | 8-slot: within release 1.0's 0.220 ns and 2.11 ns (slow); derivative: its own, from this release (integration notes) | 1.940 ns mean insertion (met) and 0.291 ns skew (not met), project clock check at the slow corner; 1.978 ns and 0.321 ns in the sign-off figures | 2.325 ns mean insertion and 0.212 ns skew in the project clock check at the slow corner (2.380 ns and 0.239 ns in the sign-off figures), which are its own targets from this release (integration notes) |
| Transform throughput | at most 16,384 cycles | 10,295 cycles | 10,334 cycles, with all 16 slots tracking |
| Size | about 32,000 placed cells (ceiling 64,000); derivative ceiling 88,000 | 34,590 placed | 45,246 placed |
| Starting utilization | 54% at 4:1 | 54.0%, 2,659.7 x 661.5 um core, frozen before release 1.0 | 54.0%, 2,854.6 x 710.6 um core, frozen at the joint freeze, and the die area goal of its limits |
| Testbench, coverage, gate simulation | all runs pass, 90% lines and branches | pass, 99.6% lines and 99.1% branches | pass, 99.6% lines and 99.1% branches, on its own bench |
| Mutants | 26 of 30 and 14 of 20 caught | 25 of 30 (open), 18 of 20 | 27 of 30 and 14 of 20 (pass) |
| Equivalence | proved | every register proved against synthesis; against the RTL, 129 of 18,593 compare points rest on random simulation | every register proved against synthesis; against the RTL, 164 of 23,870 compare points rest on random simulation |
| Crossings and structure | listed, clean | pass | pass |
| DRC, LVS, routing and antennas | no violation | none; the kit's antenna deck found nothing with the kit's values or in the stricter form (`make antenna-deck`) | none; the kit's antenna deck found nothing with the kit's values or in the stricter form |
| Parasitics | every loaded net annotated | one spare tie net split by the sign-off extraction (tool fault, pending); every net joined in the flow's extraction | every net annotated |
| Scan chains | 8 chains, chain 7 on `link_clk`, every chain flushes | 7 x 825 or 826 and 70 flops, all flush | 7 x 1,077 and 70 flops, all flush |
| Workload power | at most 18.0 mW with the SRAMs' access energy | 9.47 mW, typical corner, two beacons and a strong carrier; 12.23 mW with all eight slots tracking and a strong carrier (`make power-all-slots`) | 17.06 mW, all 16 slots tracking and a strong carrier |
| Spare cells | about 1 to 2% of the standard-cell area, in groups over the logic | 47 groups of 16 (752), 1.45%, on its own placement | 46 groups of 16 (736), 1.08%, none over the lanes region |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs both levels side by side, each in two parts at once. The tests are the reference model's tests, the unit
tests, the reset sweep's fault run and the project runner of top-level runs that do not fit the sign-off bench, which
both levels share, and for each level the sign-off groups that need only
the sources (`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`). The layout part is, for each
level, synthesis and the layout through placement with the floorplan and scan check, the equivalence of the placed
netlist with the RTL, the early sign-off run on the placed design, and the scan flush and four-state reset runs of the
placed netlist. `make TARGET` builds the 8-slot block (`DESIGN=syenite_brx`, the default) and
`make DESIGN=syenite_brx16 TARGET` the derivative, with its design description `syenite_brx16.json`, its constraints
`constraints/syenite_brx16.sdc` and its settings `flow/settings_syenite_brx16.tcl` on top of the shared ones. Other
targets:

| Target | What it makes |
|---|---|
| `make test` | the level's sign-off function groups, and for the 8-slot block also the model tests, unit tests, the reset sweep's fault run and the project runner of top-level runs (`tests/top/run.py`, both levels and three lanes) with its own fault check |
| `make synth` | the synthesized netlist and the cell counts by unit |
| `make place` | every layout stage through placement repair, each saving its own database |
| `make check-floorplan` | the floorplan, pin, scan and slice check and the region densities |
| `make placed-paths` | the worst placed paths of each group in the functional mode at the slow corner |
| `make picture` | the placement picture |
| `make equivalence` | the proof that the placed netlist equals the RTL |
| `make early` | the early sign-off run on the placed DEF |
| `make route`, `make finish` | the clock tree, global and detailed routing, fill, the ECO stage and the final database |
| `make views` | the hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC for each mode |
| `make base-check` | the rebuilt layout of release 1.5 against the SHA-256 of its final DEF, floorplan DEF, slice report and scan stitch report in `eco/base/` |
| `make base-check-fault` | the same check on a copy with one cell moved, which must fail |
| `make eco-TARGET ECO_CHANGE=NAME` | a change by metal alone, kept in `eco/NAME/`, on the checked base: `TARGET` in `build/NAME`, for example `eco-views` (run record *Metal-only change flow*); no change is kept at present |
| `make eco-check-fault eco-layout-fault` | a patch with every fault that the patch check knows, and a final DEF with a Metal4 segment moved and an inverter resized, each of which must fail, on the level's own final layout |
| `make check-views` | the views read back: the abstract against the pin plan and the die, each Liberty view against the block's own timing |
| `make spef-connected` | every net of the final SPEF at each corner joins all of its pins, with a copy missing one resistor that must fail |
| `make scan-flush four-state` | the scan flush and the four-state reset simulation of a netlist |
| `make power-all-slots` | the 8-slot block's workload power with all eight slots tracking and the strong carrier, from the case `all_slots`, with that case's own SRAM access power (about ten minutes) |
| `make antenna-deck` | the kit's antenna deck on the final GDS, with the kit's rule values and with every ratio less the router's antenna margin, in copies made at run time (about half an hour at two threads with `-j2`), and a copy with ratios near zero that must fail on the kit's inverter |
| `make current-density` | the supply currents of the sign-off IR run against the technology LEF's DC limits |
| `make chip-feeds` | the IR check's feed points, where the chip's assumed TopMetal2 straps cross the block's TopMetal1 straps |
| `make risks` | the design's known risks measured on the routed layout (run record *Known risks on the final layout*) |
| `make integration` | the figures of the integration notes that the sign-off command does not give |
| `make power-breakdown` | where a sign-off run's workload power goes, by part, unit, clock gate, register, clock tree role and SRAM (`POWER_RUN`, default the level's `signoff` folder, `POWER_DATABASE`, default the final database, and `POWER_ADDED`, the SRAM access power that the run added, empty for a run without it) |
| `make power-breakdown-fault` | the power breakdown on a power table with a row cut short and on an activity without a gate's enable, each of which must fail |
| `make sram-power` | the SRAMs' reads and writes in the workload, priced at their typical Liberty energies less what the sign-off run `POWER_RUN` gave their clock pins, as the added power of each macro in `signoff/LEVEL.sram.toml` (run record *SRAM access power*) |
| `make sram-power-fault` | the SRAM access power on counts without one memory and on an activity without one read enable, each of which must fail |
| `make power-estimate` | the workload's power by part and by unit at a layout stage (`STAGE=8_cts` by default, `STAGE=13_finish` for the final layout) from the RTL bench's activity, with a table by instance (run record *Power estimate at the clock tree*) |
| `make power-estimate-fault` | the power estimate on two bad activity files, one without the bits of 128 registers and one of clocks at half their rate, and the workload run's verdict on a bench run that fails, each of which must fail |
| `make reset-sweep` | the FIFO's outcome for a report committed 30 to 70 ns before a core reset at every phase of `link_clk`, against the bounds of 40 and 60 ns (run record *Report committed before a core reset*) |
| `make reset-sweep-fault` | the same sweep against the former bound of 60 ns below which every report is lost, which must fail |
| `make signoff` | clean builds of both levels to GDS side by side, then for each level the whole sign-off run with its own configuration and the project's own checks, and the base check of release 1.4 (about an hour and three quarters, two hours with other work on the machine) |

Every step reruns when the content of its inputs changes. Build output goes to `build/LEVEL` under `BUILD_ROOT`
(default `build`). `make signoff` empties both levels' folders first, so give it a `BUILD_ROOT` of its own when
`make ci` may run beside it.

## Tools

The project needs the sign-off command `signoff`, which judges what the project builds, and the team's synthesis,
place-and-route, simulation and equivalence tools, which the *Tools* note in `tools/` names with their versions and steps.
It also uses Verilator, OpenROAD and ImageMagick (for the pictures), KLayout's Python module (for the GDS merge),
Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the derivative's top `syenite_brx16.sv`; `rtl/gen/` holds the generators of the sine and twiddle tables |
| `tb/` | the self-checking testbenches of both levels |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `tests/` | generated cases (`tests/cases/`, the derivative's in `tests/cases/brx16/`), model tests, unit tests and the floorplan check's own test |
| `constraints/` | the SDC for modes `func` and `shift`, which the derivative's file sources |
| `flow/` | the layout stages, their shared settings and the derivative's own |
| `scripts/` | the floorplan and layout check, the clock skew check, the views read-back, the connected-parasitics check, the IR feed points and current density check, the known risks, the figures of the integration notes, the clock network table and power breakdown, the SRAM access power, the scan chain reader, the base check, the metal-only change checks, the GDS merge and the pictures |
| `eco/` | the record of release 1.4's base (`eco/base/`) and each change made by metal alone on it, one folder each (none at present) |
| `signoff/` | the sign-off configurations of both levels, their shared and own settings, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's own tools |

## Known weaknesses

- The bit timing correction is built for the reset gains, with which the carrier loop follows the modulation and
  the transitions show as pulses. At faster bit rates with gains that leave the modulation as levels it does not
  apply, and the cases that run there set `kt` to 0 and start their beacons in phase with the slot. At 400 b/s the
  model's sweep of clean beacons over the specified envelope decides every bit right from bit 34 on (600 beacons, the
  last slip at bit 19), but noisy beacons are not swept, and a long run of equal bits delays the slip. The RTL runs one
  such beacon over 11 million cycles, in the project runner (`rate400_phase`), outside the sign-off bench.
- The candidate list keeps the 16 strongest local maxima of a pass, and each candidate that leaves it or is refused
  counts as a dropped detection, so the payload controller sees that a pass lost carriers, but not which. Detections
  are allocated in bin order, so a weaker detection at a lower bin can take the last free slot ahead of a stronger
  one. A candidate beside a busy tracker or slot, such as a tracker's residue, still takes a place in the list and
  can push out a weaker usable detection, which then claims a pass later. A real carrier that is weaker than about
  `d**2 / 4` of a stronger one at `d` bins is masked with the sidelobes. The bench reaches list places 8 to 15 and
  the last tie of a level only; an entry that leaves from places 0 to 7 with eight free slots shows at no port.
- The release level must be set above what the input noise leaves in an idle tracker. Rounding away from zero keeps
  that amplitude moving by at least one a sample, so at large canceller shifts it stays above the estimate that the
  specification gives.
- The 8-slot block holds 34,590 placed cells in release 1.4, 752 of them spares (34,716 in release 1.3, 34,143 in
  release 1.2.1 and 34,758 in release 1.0), against the specification's estimate of about 32,000. The second review's fixes added about 2,400,
  most of them in the allocator's candidate list; one lane stays the count nearest to the estimate.
- The lanes' 28-bit sums wrap for bit rates below about 224 b/s with a full-scale signal.
- The hit-map forwarding cannot change any output at the ports, because a second update of an entry in one frame
  leaves it as it is. Forwarding is shown only by the unit test, which drives updates of different frames back to back.
- The reference model assumes that a report is committed within the block in which its message ends; the outcome of a
  later claim can depend on link timing otherwise (Syenite-BRX interface, Where requests meet).
- At one lane the odd cycles of the slot-state memory are unused, and the report-order check reduces to slot order.
  The sharing of the memories by two lanes is tested only at the derivative's level, by its own bench. Three lanes
  are no product: they are built and run only in the project runner, on two cases.
- The output FIFO's write pointer and count have no reset, because the link side may still follow the count while the
  core is in reset. The restart after the reset clears them, so they are unknown in a four-state simulation until
  then. After a link reset the core side takes its next report word only from the 20th or 21st `core_clk` edge.
- Three cases have small margins: in `bins` the refused beacon is about 1.1 dB below the weakest listed candidate,
  and in `brx16/workload` the strong carrier's residue before its tracker settles is 1.4 dB under the detection
  threshold, for which that case runs the canceller at a shift of 5.
- At a link reset the testbench bounds the reports that may be lost by the FIFO's room and by what it has seen at the
  port, and `link_reset` makes a report wait for room so that it must be sent again. A report made less than a block
  before the reset may still go missing unseen, because at the ports it looks like one committed just before the
  reset, and the rule needs the reports made before the reset to be of one kind (Syenite-BRX testbench, Link reset runs).
- The 8-slot bench's twelve runs took 40 s in all in the sign-off group `bench` of `release_1_4` (45.5 s in
  `release_1_3`, 42.7 s in `release_1_2_1` and 39.7 s in `release_1_1`), at the 40 s past which the sign-off command notes that gate simulation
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
- The SRAMs have no fast view at -40 C, so the fast corner uses their -55 C view.
- The kit's antenna deck has no stricter form of its own. `make antenna-deck` runs it with the kit's rule values and,
  as the stricter form, with every ratio cut by the router's antenna margin of 10%, in copies made at run time. A form
  that counts a gate's diodes only where Metal1 joins them was tried on release 1.3 and flagged 424 gates on every
  net that reaches its driver above Metal1, which is how every routed net is joined, so it was not kept.
- The clock tree is balanced on the placement's wire estimate; after routing the spread stays inside the limit, but
  nothing balances it again on extracted wires. The estimate reads about 0.4 ns more insertion delay than the routed
  layout has, and gated groups shift against each other by up to 0.1 ns (run record *Clock tree trials for release
  1.1*).
- The clock tree stage aims each SRAM's clock 0.15 ns ahead of its own capture registers but can only delay it, and
  in release 1.1 no SRAM clock leads its worst capture register after routing (-0.065 to -0.122 ns in the timing
  check). The read paths keep at least 1.07 ns without the lead (run record *Known risks on the final layout*).
- Most clock gates held open change no output, because their registers hold by their own logic or are read only
  with a valid bit, so the bench cannot see such a fault, which shows only as power. Survivor 0 of the mutant draw is
  one (run record *Mutant check*). The candidate list's place gates are the exception: a place that loads when it
  should hold corrupts the list, which `bins` shows for place 12.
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
- In release 1.2.1 the nearest free a21oi to the change could not be routed to, because its A2 pin came within Metal1
  spacing of the tie wiring of the spare beside it. Spares of release 1.3, placed by the same stage, may be as hard to
  reach.
- The flow builds one change by metal alone on release 1.4 and none on the derivative, whose layout has no recorded
  base yet. A fix on top of a first change would need that change's layout as its base, which the flow does not build.
- The base check compares whole files. They repeat exactly on this machine at 8 and at 4 threads, but a new version
  of a tool or a kit file that alters one byte of the final DEF fails the check even where the layout is the same,
  and the cause must then be found by comparing the DEFs.
- CI lays out both levels through placement at three threads each, and `make signoff` at eight and seven. The stages
  gave the same files at 8 and 4 threads on this machine, but CI's placed databases were not compared with the release
  run's.
- The derivative's bench has no 400 b/s run (`rate400` alone would take most of its 40 s), so the slow bit rate is
  tested at one lane only. Its mutant draw catches 27 of 30 at the default draw, one more than needed, and 22 of 30
  with `--seed 2`. Nine survivors of its first draws have no answering test, and each was only judged by reading the
  RTL not to change a report (Syenite-BRX-16 testbench notes).
- The derivative's testbench repeats about 600 lines of the 8-slot bench, because a bench cannot set the design's
  parameter and so each level has a top of its own. A shared body that both tops include would remove the copy, but
  it would change the 8-slot bench, which the derivative's work had to leave as it was.
- The derivative's lanes region is 0.30 of the strip, not the plan's 0.32, so that the Doppler and report regions
  east of it stay under 60%. No grid tile over the lanes region takes a spare group, because the mixer slices fill it,
  so the derivative has 736 spares in release 1.1 (768 in 1.0) where the plan estimated about 900, and its lanes have only their four unit groups.
- The parasitics check of the sign-off command fails the 8-slot block on one spare tie net, which its extraction of
  the final DEF splits at one via junction: `spare_g02_tielo_1_out` in release 1.3 and `spare_g28_tielo_2_out` in
  release 1.4. The place-and-route tool's extraction of the same DEF joins all of its pins and the sign-off LVS passes,
  so the row in `signoff/pending` starts with 'tool:' and `make spef-connected` checks the flow's own SPEF at each
  corner instead. Nothing in the flow keeps the split off another net.
- The 8-slot block's clock skew is 0.291 ns at the slow corner in the project's clock check, over release 1.0's
  0.220 ns that the project keeps as its target, while the insertion delay fell to 1.940 ns. After routing the output
  FIFO's gated groups arrive about 0.13 ns before the mean and the transform's about 0.15 ns after it. The tree stage
  balances on the placement's wire estimate, and the spread was 0.206 ns on release 1.3's layout. The specification's
  rule, every register within 0.3 ns of the mean, holds (0.160 ns at most). The cause of the larger spread on this
  layout was not traced.
- Setup slack fell from release 1.3's +1.083 ns to +0.999 ns at the 8-slot level, and from +0.945 ns to +0.810 ns at the derivative's. The worst paths are now
  the reset port's paths into its synchronizer, whose capture clock arrives earlier since the insertion delay fell by
  0.34 ns (0.14 ns at the derivative), and whose input budget is the constraints'. Every path from a register has at
  least +1.09 ns at the 8-slot level and +0.91 ns at the derivative, where the slowest run from the reset synchronizer
  into clock gates' enables. The derivative's hold slack fell from +0.099 ns to +0.086 ns, on a scan path from a claim
  register into the input decoder's payload, which the hold repair leaves because it lies above its margin of
  0.03 ns.
- The lane's check that no word is written back that was not read in the same sample assumes that a write-back comes
  18, 22 or 28 cycles after its read, which holds because slot windows run back to back on the 128-cycle sample grid.
  A sample start that cut a window short would make it fire falsely; none did in any run.
- `make power-all-slots` runs the workload trace and two sign-off power runs on every call (about ten minutes), and
  serves the 8-slot block only.
