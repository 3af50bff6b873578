# Syenite-BRX

Syenite-BRX is the multi-slot beacon receiver of a satellite data-collection payload, hardened as one flat block
(`syenite_brx`) on IHP SG13G2 at 117.5 MHz. It takes complex samples and configuration packets from the RF front end
on a 32-bit AXI4-Stream, finds beacon carriers with a 512-point transform, cancels up to two strong carriers, locks a
demodulator slot on each beacon (8 slots at the default `LANES = 1`), decodes its biphase-L bits, fits its Doppler line and sends
one time-tagged report per message on a second AXI4-Stream, on the payload controller's 50 MHz clock. It holds about
29,000 placed cells and six SRAM macros in a 4:1 strip of 2,603 x 650 um of core.

![Placement of syenite_brx](doc/images/placed.png)

The picture shows the placed design (run `one_lane_placement` at commit ab95f1e, drawn by `make picture`): transform memories at the west end, the hit map,
slot-state and decoded-bits memories on the north edge, the Doppler memory on the south edge, the input stream pins on
the south edge and the output link on the north edge.

**Status: not signed off.** The design is placed but not yet routed, so the sign-off command has judged only the
sources, the bench and the constraints. `signoff/pending` and the table below list what is open.

## Targets

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, `core_clk` and `link_clk`, slow corner with OCV | 8.51 ns and 20 ns, no negative slack | +0.949 ns at placement, ideal clocks; open until routed | `one_lane_placement` | ab95f1e |
| Hold, slow and fast corners | no negative slack | open: repaired after the clock tree | | |
| Clock uncertainty | 0.26 ns core, 0.6 ns link setup, 0.05 ns hold | in the constraints; `sdc` passes in the early run | `one_lane_placement` | ab95f1e |
| Input stream budget | 3.4 ns input delay | in the constraints; `sdc` passes in the early run | `one_lane_placement` | ab95f1e |
| Output link budget | 9.0 ns input and output delay | in the constraints; `sdc` passes in the early run | `one_lane_placement` | ab95f1e |
| Static IR drop | 3% per supply net | open: judged on the routed design | | |
| Sliced registers after routing | within two rows of their slice | 0 rows at placement; open after routing | `one_lane_placement` | ab95f1e |
| Transform throughput | at most 16,384 cycles | 10,295 cycles | bench `workload` | ab95f1e |
| Size | about 32,000 placed cells (ceiling 64,000) | 29,137 placed at one lane (38,209 at two) | `one_lane_placement`, `lanes` | ab95f1e |
| Starting utilization | 54% at 4:1 | 54.0%, 2,602.6 x 650.2 um core | `one_lane_placement` | ab95f1e |
| Testbench and coverage | all runs pass, 90% lines and branches | 12 of 12 runs pass, coverage passes | `make test` | ab95f1e |
| Mutants | 26 of 30 and 14 of 20 caught | 23 of 30 (open, `signoff/pending`), 18 of 20 | `mutants` | ab95f1e |
| Region densities | under 60% of each region's free area | 34% to 58% | `one_lane_placement` | ab95f1e |
| DRC and LVS | no violation | open: no GDS yet | | |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, the unit tests, the sign-off groups that need only the sources
(`signoff run signoff/syenite_brx.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout stages
through placement repair, the floorplan and scan check, the equivalence of the placed netlist with the RTL, and the
early sign-off run on the placed design. Other targets:

| Target | What it makes |
|---|---|
| `make test` | model tests, unit tests and the sign-off function groups |
| `make synth` | the synthesized netlist and the cell counts by unit |
| `make place` | every layout stage through placement repair, each saving its own database |
| `make check-floorplan` | the floorplan, pin, scan and slice check and the region densities |
| `make picture` | the placement picture |
| `make equivalence` | the proof that the placed netlist equals the RTL |
| `make early` | the early sign-off run on the placed DEF |

Every step reruns when the content of its inputs changes. Build output goes to `build/`.

## Tools

The project needs the sign-off command `signoff`, which judges what the project builds, and the team's synthesis,
place-and-route, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.
It also uses Verilator, OpenROAD (for the picture), Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/gen/` holds the generators of the sine and twiddle tables |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `tests/` | generated cases (`tests/cases/`), model tests, unit tests and the floorplan check's own test |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | the layout stages and their settings |
| `scripts/` | the floorplan check and the picture script |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's own tools |

## Known weaknesses

- The lanes have no bit timing recovery: a message decodes only when the transmitter's bit edges fall near the lane's
  bit clock, which starts at the slot's first sample. The test cases align their transmitters to it.
- The hit-map forwarding cannot change any output at the ports, because a second update of an entry in one frame
  leaves it as it is. Forwarding is shown only by the unit test, which drives updates of different frames back to back.
- The reference model assumes that a report is committed within the block in which its message ends; the outcome of a
  later claim can depend on link timing otherwise (doc/interface.rst, Where requests meet).
- The 28-bit lane sums wrap for bit rates below about 224 b/s with a full-scale signal.
