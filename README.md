# Syenite-BRX

Syenite-BRX is the multi-slot beacon receiver of a satellite data-collection payload, hardened as one flat block
(`syenite_brx`) on IHP SG13G2 at 117.5 MHz. It takes complex samples and configuration packets from the RF front end
on a 32-bit AXI4-Stream, finds beacon carriers with a 512-point transform, cancels up to two strong carriers, locks a
demodulator slot on each beacon (8 slots at the default `LANES = 1`), decodes its biphase-L bits, fits its Doppler line and sends
one time-tagged report per message on a second AXI4-Stream, on the payload controller's 50 MHz clock. It holds about
32,400 placed cells and six SRAM macros in a 4:1 strip of 2,602.6 x 650.2 um of core.

![Routed layout of syenite_brx](doc/images/routed.png)

The picture shows the routed layout (run `first_route`, drawn by `make pictures`): the transform memories at the west
end, the hit map, slot-state and decoded-bits memories on the north edge, the Doppler memory on the south edge, the
input stream pins on the south edge and the output link on the north edge. The placement alone is in
`doc/images/placed.png` and the map of the global route's use in `doc/images/congestion.png`.

**Status: not signed off.** The last whole sign-off run (`first_route`) ended SIGNOFF OPEN: 28 checks pass, and the
one open item is the mutant draw over all modules, which catches 23 of 30 mutants against the 26 required
(`signoff/pending`, `runs/mutants.rst`).

## Targets

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, `core_clk` and `link_clk`, slow corner with OCV | 8.51 ns and 20 ns, no negative slack | +0.850 ns (func), +16.15 ns (shift) | `first_route` | ca77702 |
| Hold, slow, typical and fast corners | no negative slack | +0.099 ns (fast) | `first_route` | ca77702 |
| Clock uncertainty | 0.26 ns core, 0.6 ns link setup, 0.05 ns hold | in the constraints; `sdc` passes | `first_route` | ca77702 |
| Input stream budget | 3.4 ns input delay | in the constraints; `sdc` and port skew pass | `first_route` | ca77702 |
| Output link budget | 9.0 ns input and output delay | in the constraints; `sdc` and port skew pass | `first_route` | ca77702 |
| Static IR drop | 3% per supply net | 0.05% (VDD), 0.04% (VSS), fed at the TopMetal1 pins | `first_route` | ca77702 |
| Sliced registers after routing | within two rows of their slice | 432, every one on its slice's rows | `first_route` | ca77702 |
| Clock skew and insertion delay | no limit beyond the sign-off clock rules | 0.168 ns skew, 2.12 ns insertion (slow) | `first_route` | ca77702 |
| Transform throughput | at most 16,384 cycles | 10,295 cycles | bench `workload` | ca77702 |
| Size | about 32,000 placed cells (ceiling 64,000) | 32,393 placed at one lane | `first_route`, `lanes` | ca77702 |
| Starting utilization | 54% at 4:1 | 54.0%, 2,602.6 x 650.2 um core, frozen | `one_lane_placement` | ab95f1e |
| Testbench, coverage, gate simulation | all runs pass, 90% lines and branches | pass | `first_route` | ca77702 |
| Mutants | 26 of 30 and 14 of 20 caught | 23 of 30 (open), 18 of 20 | `mutants` | ab95f1e |
| Equivalence, crossings, structure | proved, listed, clean | pass | `first_route` | ca77702 |
| DRC, LVS, routing and antennas | no violation | none | `first_route` | ca77702 |
| Scan chains | 8 chains, chain 7 on `link_clk`, every chain flushes | 7 x 743 and 72 flops, all flush | `first_route` | ca77702 |

Power in the workload run is 21.3 mW.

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
| `make route`, `make finish` | the clock tree, global and detailed routing, fill, the ECO stage and the final database |
| `make views` | the hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make scan-flush four-state` | the scan flush and the four-state reset simulation of a netlist |
| `make signoff` | a clean build to GDS, the whole sign-off run and the project's own checks (about 45 minutes) |

Every step reruns when the content of its inputs changes. Build output goes to `build/`. `make signoff` empties its
build folder first, so give it a `BUILD` of its own when `make ci` may run beside it.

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
| `scripts/` | the floorplan and layout check, the clock skew check, the scan chain reader, the GDS merge and the pictures |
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
- A tracker's amplitude update rounds down, which holds an idle tracker's amplitude near -2^(mu-1). With a canceller
  shift of 8 a tracker is never released, and with 7 rarely; the cases keep the reset shift of 6.
- At one lane the odd cycles of the slot-state memory are unused, and the report-order check reduces to slot order.
  The sharing of a memory set by two lanes was tested only by the lane's own unit bench at two lanes.
- The testbench lets a report made before a link reset go missing, so a report lost within four cycles of its last
  word, which the design should resend, is not caught.
- The IR drop is fed at every TopMetal1 pin, as the plan states, so it reads very low; the chip's own bumps will give
  more.
- The SRAMs have no fast view at -40 C, so the fast corner uses their -55 C view. The kit's stricter antenna deck was
  not run.
- The clock tree is balanced on the placement's wire estimate; after routing the spread stays inside the limit, but
  nothing balances it again on extracted wires.
