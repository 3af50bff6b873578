# Syenite-BRX

Syenite-BRX is the multi-slot beacon receiver of a satellite data-collection payload, hardened as one flat block
(`syenite_brx`) on IHP SG13G2 at 117.5 MHz. It takes complex samples and configuration packets from the RF front end
on a 32-bit AXI4-Stream, finds beacon carriers with a 512-point transform, cancels up to two strong carriers, locks a
demodulator slot on each beacon, decodes its biphase-L bits, fits its Doppler line and sends one time-tagged report
per message on a second AXI4-Stream, on the payload controller's 50 MHz clock. One set of sources makes two products:

| Product | Top | Lanes | Slots | Core (um) | Placed cells | Release |
|---|---|---|---|---|---|---|
| Syenite-BRX | `syenite_brx` | 1 (`LANES` default) | 8 | 2,659.68 x 661.50 | 35,717, 752 of them spares | 1.5 |
| Syenite-BRX-16 | `syenite_brx16` | 2 | 16 | 2,854.56 x 710.64 | 46,745, 768 of them spares | 1.2 |

Each has six SRAM macros in a 4:1 strip with the same ports, pin plan, clocks and constraints.

![Routed layout of syenite_brx, release 1.5](doc/images/readme.png)

The picture shows the routed layout of release 1.5 (run `release_1_5`, drawn by `scripts/picture.tcl`): the transform
memories at the west end, the hit map, slot-state and decoded-bits memories on the north edge, the Doppler memory on
the south edge, the input stream pins on the south edge and the output link on the north edge. The full-size picture
is `doc/images/routed.png`, and the placement and the map of the global route's use are `doc/images/placed.png` and
`doc/images/congestion.png`. The derivative's routed layout is `doc/images/brx16_routed.png`, with its placement and
congestion map beside it.

**Release 1.5 and Syenite-BRX-16 1.2.** Both products were laid out and signed from one clean checkout of commit
515b2dc by `make signoff` (run `release_1_5`, run record *Release 1.5 and Syenite-BRX-16 1.2*, and
`runs/signoff.csv`). Both are signed off: the sign-off command passed all 29 checks of each level (SIGNOFF PASS),
among them timing in both modes at every corner, DRC, LVS, routing, antennas, parasitics, IR drop, equivalence,
crossings, the bench, coverage, gate simulation, the mutant draws and the power goals, and every project check after
both runs and the base check passed. `signoff/pending` is empty. What each release holds is in the *Releases* note,
and what the chip needs from the block in the *Syenite-BRX integration* notes, both in `doc/`. The project's own
targets that are not met are listed below, with the known weaknesses.

Release 1.5 changes the sources shared by both products to mend six faults, each first shown by a failing case (run
record *Six faults of the shared RTL*): the candidate list keeps the 16 strongest candidates of a pass, the bit timing
slips on the second bit without a pulse in its second half, the Doppler fit takes each entry as its offset from the
first entry, the output FIFO restarts by a handshake that any reset starts over and that no reset reaches across the
domains, and lane `L` starts `L` cycles after lane 0. Both outlines stay frozen, the derivative's at 2,854.56 x 710.64
um of core in a die of 2,874.72 x 733.32 um, which its locked limits hold as a goal. Release 1.5 is the base of later
changes by metal alone, and its layout's SHA-256 is recorded in `eco/base/`. Release 1.4 and Syenite-BRX-16 1.1 are
built from commit 3161ea0, release 1.3 and Syenite-BRX-16 1.0 from commit 06b4866, releases 1.2 and 1.2.1 from commit
745dd61 (run `releases_rebuilt`), and releases 1.1 and 1.0 from commits 71365d3 and 42a188a.

## Targets

Measured in run `release_1_5` at commit 515b2dc, unless the row says otherwise.

| Target | Specification | Syenite-BRX 1.5 | Syenite-BRX-16 1.2 |
|---|---|---|---|
| Setup, slow corner with OCV | 8.51 ns (`core_clk`) and 20 ns (`link_clk`), no negative slack | +1.057 ns (func), +16.898 ns (shift) | +0.818 ns (func), +16.736 ns (shift) |
| Hold, slow, typical and fast corners | no negative slack | +0.088 ns (fast) | +0.096 ns (fast) |
| Clock uncertainty | 0.26 ns core, 0.6 ns link setup, 0.05 ns hold | in the constraints; `sdc` passes | same constraints; `sdc` passes |
| Input stream budget | 3.4 ns input delay | in the constraints; `sdc` and port skew pass | same constraints; `sdc` and port skew pass |
| Output link budget | 9.0 ns input and output delay | in the constraints; `sdc` and port skew pass | same constraints; `sdc` and port skew pass |
| Static IR drop | 3% per supply net | 0.032%, fed at the crossings of the chip's assumed TopMetal2 grid | 0.029%, fed the same way |
| Supply current density | DC limits of the technology LEF | worst ratio 0.19 (Metal1, taken at minimum width); `make current-density` passes | `make current-density` passes |
| Sliced registers after routing | within two rows of their slice | 432, every one on its slice's rows | 656 (432 butterfly and 112 in each lane's mixer), every one on its slice's rows |
| Clock skew and insertion delay | 8-slot: within release 1.0's 0.220 ns and 2.11 ns (slow); derivative: its own from release 1.1, 0.212 ns and 2.325 ns (integration notes) | 2.047 ns mean insertion (met) and 0.222 ns skew (not met, by 2 ps), project clock check at the slow corner; 2.081 ns and 0.227 ns in the sign-off figures | 2.366 ns mean insertion and 0.242 ns skew in the project clock check at the slow corner, both not met (2.410 ns and 0.249 ns in the sign-off figures); the specification's 0.3 ns from the mean holds at both levels |
| Transform throughput | at most 16,384 cycles | 10,295 cycles | 10,334 cycles, with all 16 slots tracking |
| Size | about 32,000 placed cells (ceiling 64,000); derivative ceiling 88,000 | 35,717 placed | 46,745 placed |
| Starting utilization | 54% at 4:1 | 2,659.7 x 661.5 um core, frozen before release 1.0 at 54%; the release 1.5 RTL fills 54.94% of it at the floorplan (not met, outline frozen) | 2,854.6 x 710.6 um core, frozen at the joint freeze at 54%, and the die area goal of its limits; 55.20% at the floorplan (not met, outline frozen) |
| Testbench, coverage, gate simulation | all runs pass, 90% lines and branches | pass, 99.5% lines and 99.1% branches | pass, 99.5% lines and 99.0% branches, on its own bench |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 19 of 20 (pass) | 28 of 30 and 15 of 20 (pass) |
| Equivalence | proved | every register proved against synthesis; against the RTL, 128 of 18,869 compare points rest on random simulation | every register proved against synthesis; against the RTL, 157 of 24,149 compare points rest on random simulation |
| Crossings and structure | listed, clean | pass | pass |
| DRC, LVS, routing and antennas | no violation | none; the kit's antenna deck found nothing with the kit's values or in the stricter form (`make antenna-deck`) | none; the kit's antenna deck found nothing with the kit's values or in the stricter form |
| Parasitics | every loaded net annotated | every net annotated; the extraction's fault on a spare tie net stands on release 1.4's layout but not on this one | every net annotated |
| Scan chains | 8 chains, chain 7 on `link_clk`, every chain flushes | 7 x 837 or 838 and 78 flops, all flush | 7 x 1,089 or 1,090 and 78 flops, all flush |
| Workload power | at most 18.0 mW with the SRAMs' access energy | 9.65 mW, typical corner, two beacons and a strong carrier; 12.42 mW with all eight slots tracking and a strong carrier (`make power-all-slots`) | 17.10 mW, all 16 slots tracking and a strong carrier |
| Spare cells | about 1 to 2% of the standard-cell area, in groups over the logic | 47 groups of 16 (752), 1.27% of the sign-off cell area, on its own placement | 48 groups of 16 (768), 1.00%, none over the lanes region |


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
- The 8-slot block holds 35,717 placed cells in release 1.5, 752 of them spares (34,590 in release 1.4, 34,143 in
  release 1.2.1 and 34,758 in release 1.0), against the specification's estimate of about 32,000. The second review's
  fixes added about 2,400, most of them in the allocator's candidate list, and the list of the 16 strongest candidates
  about 700 more at synthesis. One lane stays the count nearest to the estimate.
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
- The 8-slot bench's twelve runs took 27.2 s in all in the sign-off group `bench` of `release_1_5` (40 s in
  `release_1_4` and 45.5 s in `release_1_3` on the machine of those runs), under the 40 s past which the sign-off
  command notes that gate simulation and the mutant check become slow; the time varies with the machine and its
  other work. `rate400` takes about half of it,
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
- The flow builds one change by metal alone on release 1.5 and none on the derivative, whose layout has no recorded
  base yet. A fix on top of a first change would need that change's layout as its base, which the flow does not build.
- The base check compares whole files. They repeat exactly on this machine at 8 and at 4 threads, but a new version
  of a tool or a kit file that alters one byte of the final DEF fails the check even where the layout is the same,
  and the cause must then be found by comparing the DEFs.
- CI lays out both levels through placement at three threads each, and `make signoff` at eight and seven. The stages
  gave the same files at 8 and 4 threads on this machine, but CI's placed databases were not compared with the release
  run's.
- The derivative's bench has no 400 b/s run (`rate400` alone would take most of its 40 s), so the slow bit rate is
  tested at one lane only. Its mutant draw catches 28 of 30 at the default draw in release 1.2, two more than
  needed; with `--seed 2` it caught 22 of 30 in an earlier release, and that draw was not run again. Nine survivors of its first draws have no answering test, and each was only judged by reading the
  RTL not to change a report (Syenite-BRX-16 testbench notes).
- The derivative's testbench repeats about 600 lines of the 8-slot bench, because a bench cannot set the design's
  parameter and so each level has a top of its own. A shared body that both tops include would remove the copy, but
  it would change the 8-slot bench, which the derivative's work had to leave as it was.
- The derivative's lanes region is 0.30 of the strip, not the plan's 0.32, so that the Doppler and report regions
  east of it stay under 60%. No grid tile over the lanes region takes a spare group, because the mixer slices fill it,
  so the derivative has 768 spares in release 1.2 (736 in 1.1) where the plan estimated about 900, and its lanes have only their four unit groups.
- The sign-off command's extraction of the final DEF can split a spare tie net at one via junction. It did so in
  release 1.3 and release 1.4 (`spare_g28_tielo_2_out`, again on release 1.4's layout built on this machine), while
  the place-and-route tool's extraction joined all pins and the sign-off LVS passed. Release 1.5's layout has no such
  junction and its parasitics check passes at both levels, but nothing in the flow keeps the split off a later layout.
  `make spef-connected` still checks the flow's own SPEF at each corner.
- The project's clock targets are not met. At the 8-slot level the skew is 0.222 ns at the slow corner in the project's
  clock check, 2 ps over release 1.0's 0.220 ns, with 2.047 ns of mean insertion delay (under 2.11 ns). At the
  derivative the mean insertion delay is 2.366 ns and the skew 0.242 ns, over its own targets from release 1.1 (2.325
  and 0.212 ns). The tree stage balances on the placement's wire estimate, and nothing balances it again on extracted
  wires. The specification's rule, every register within 0.3 ns of the mean, holds (0.120 and 0.132 ns at most). The
  cause of the derivative's rise was not traced.
- Setup slack is +1.057 ns at the 8-slot level, on a transform memory's read path, and +0.818 ns at the derivative,
  from the Doppler unit's state into the fit's sum, which the fit's offset from the first entry lengthened. Hold slack
  is +0.088 ns at the 8-slot level (+0.097 ns in release 1.4), on a scan input into a transform capture register at
  the fast corner, above the hold repair's margin of 0.03 ns, so the repair leaves it.
- The lane's check that no word is written back that was not read in the same sample assumes that a write-back comes
  18, 22 or 28 cycles after its read, which holds because slot windows run back to back on the 128-cycle sample grid.
  A sample start that cut a window short would make it fire falsely; none did in any run.
- `make power-all-slots` runs the workload trace and two sign-off power runs on every call (about ten minutes), and
  serves the 8-slot block only.
