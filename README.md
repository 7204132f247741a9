# evenlode-rxb

evenlode-rxb is the receive block of a deep-space transponder. It tracks a
residual-carrier PM uplink, recovers the CCSDS T4B ranging code and
regenerates it for the downlink modulator, and decodes a data channel coded
with the rate-1/2 CCSDS turbo code (K = 1784, eight iterations, sliding-window
log-MAP). It is hardened flat on IHP SG13G2 at 127.5 MHz, with a register
ring on its own 20 MHz clock, in two levels from one RTL and one set of
scripts:

- `evenlode_rxb`, one turbo engine and seven SRAMs: release 1.0, signed off.
- `evenlode_rxb_dual`, the two-engine derivative with twelve SRAMs, which
  keeps up with the sample port: first full pass and a sign-off that
  recorded its figures done, see below.

`make LEVEL=evenlode_rxb_dual ...` picks the derivative; the released level
is the default. The specification, the interface description (ports and
registers), the notes for the chip integrator and the design review are in
`doc/`, and the run table with its records in `runs/`.

![Routed layout of evenlode_rxb](doc/images/layout.png)

The picture shows the released block on its frozen L outline (2,676 x 1,784
um, notch at the northeast for the receive ADC): the engine's bit banks and
parity memory at the northwest, the ping-pong buffers at the southeast, and
the front end under the notch, where the samples enter.

## Release 1.0

Release 1.0 is commit ac61401. It is **signed off**: from a clean clone of
that commit, `make ci` passed, `make signoff` gave SIGNOFF PASS (29 checks
passed, the lock among them; frozen, rebuilt, levels and faults not
applicable, and record, since the run recorded its figures) with the
specification's limits and the kit's whole DRC deck but density, and `make
handoff` wrote the views below, which the project's own checks then passed
(run record of release 1.0). A second `make signoff`, from a clean clone of
ad2a0dc, which adds only the recorded figures and documents, rebuilt the same
layout and gave SIGNOFF PASS with all 30 checks, record included. The RTL and
the outline are frozen (specification, section
1.3). Every figure in the following table comes from that run, unless it
names another. The shared scripts of both levels rebuild the same
`final.def` (SHA-256 a444e7bc...5ecb1988) at 8 and at 6 threads, and the
drop passes the block's 1.5% limit on it (run record of the released
rebuild).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.843 ns | setup slack +0.149 ns | `make signoff` |
| Hold at slow and fast, 50 ps | met | +0.092 ns (fast), +0.288 ns (slow) | `make signoff` |
| Ring clock | 50 ns, asynchronous | met, crossings listed and checked | `make signoff` |
| Scan shift | 40 ns on 16 chains | setup +18.4 ns, hold +0.103 ns (fast); 16 chains of 911 or 912 flops shift | `make signoff`, `make scan_shift` |
| Port budgets | 2.75, 3.14, 3.92 ns, 45% of ring period | met | `make signoff` |
| Frame cycles per engine | at most 31,700 | 31,214 | bench `workload` in `make signoff` |
| Decoded rate, sustained workload | engine ceiling 7.29 Mbit/s | 7.286 Mbit/s | bench `workload` in `make signoff` |
| State-metric loops, slow, no exception | closed | 528 endpoints, worst +0.246 ns, no exception reaches one | `make handoff` (loop report) |
| Die area, frozen L | 4,775,200 to 4,775,300 um2 | 4,775,269 um2 | `make signoff` |
| Utilization over the L | 62% at freeze | 61.7% placed, 62.9% routed | `make check_final` |
| Static IR drop | 1.5% per rail, the block's share of 3% | 0.104% over the TopMetal1 pins; 1.15% fed at TopMetal2 crossings (200 um), at twice the power | `make signoff`, `make ir_crossings`; the drop passed again at the 1.5% limit (run record of the released rebuild) |
| DC current density | technology LEF limits | worst 0.161 of the limit | `make current` |
| DRC, LVS | clean | 0 markers of 862 rules, extra rules in; LVS clean (SRAMs as black boxes) | `make signoff` |
| Coverage | 90% of lines and branches | 100% and 100% | `make signoff` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, 20 of 20; the survivor proved unobservable | `make signoff`, `make mutant_proof` |
| Equivalence, final netlist against the RTL | proved | proved | `make equivalence_final` (then named `eqcheck_final`) |
| Cells | planned 102,000 (limit 153,000 synthesized) | 89,616 synthesized, 102,614 placed | `make signoff` |
| Power, workload at 127.5 MHz | | 96.8 mW | `make signoff` |

## Hand-off

`make handoff` writes the views into `build/handoff` from the signed-off
layout, and `make check_views` holds the LEF to the layout, netlist and pin
list, and the Liberty models to the block's own timing (integration notes,
sections 7 and 8).

| File | Content |
|---|---|
| `evenlode_rxb.gds` | layout |
| `evenlode_rxb.lef` | abstract, Metal1 to TopMetal1 blocked over the L, notch and TopMetal2 free |
| `lib/evenlode_rxb_slow_1p08V_125C.lib`, `lib/evenlode_rxb_fast_1p32V_m40C.lib` | timing models |
| `evenlode_rxb.v` | final netlist |
| `spef/*.spef` | parasitics at slow, typical and fast |
| `sdc/func.sdc`, `sdc/shift.sdc`, `sdc/capture.sdc` | constraints of each mode |
| `evenlode_rxb_pins.txt` | pin list |
| `evenlode_rxb_loops.rpt` | state-metric loop report at the slow corner |

## Two-engine derivative

`evenlode_rxb_dual` holds the frozen `evenlode_rxb` with two turbo engines
(`NUM_ENGINES` = 2) under its own top, so that its netlist, layout and views
carry its own cell name. It has twelve SRAMs and its own L outline, frozen
from a trial placement at 62% over the L: 3,420.48 x 2,283.12 um, 7,809,366
um2, notch 1,368.00 x 797.58 um (specification, section 14). It has reached
its **first full pass**: synthesis, placement, scan, planned clock trees,
routing, post-route repair and GDS, the whole sign-off in every mode, the
project's checks and the hand-off views (run record of the derivative's first
full pass). Its figures come from that run on the layout of 058a1c8, whose
`final.def` continuous integration rebuilds bit-identical.

Its first sign-off passed 29 checks in every mode and failed only
`record`, since no figures of the derivative were recorded yet. A second
sign-off, from a clean clone of 9afc352 on the final testbench with
`--record`, gave SIGNOFF PASS in 133.4 minutes (setup +0.189 ns,
hold +0.108 ns, 136.4 mW, drop 0.097%; record not applicable in
the run that records) and wrote the derivative's figures into
`runs/signoff.csv`. A run that compares them has not been made. The
figures in the following table come from the first sign-off unless the row
names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.843 ns | setup slack +0.189 ns | sign-off |
| Hold at slow and fast, 50 ps | met | +0.108 ns (fast), +0.330 ns (slow) | sign-off |
| Scan shift | 40 ns on 16 chains | setup +17.96 ns, hold +0.108 ns; 16 chains of 1,529 or 1,530 flops shift | sign-off, `make scan_shift` |
| Frame cycles per engine | at most 31,700 | 31,214 | bench `workload` |
| Decoded rate at the port's ceiling | at least 7.7 Mbit/s | 7.81 Mbit/s | bench `workload` |
| Dropped frames at the port's ceiling | 0 | 0 of 20 | bench `workload` |
| State-metric loops, slow, no exception | closed | 1,056 endpoints, worst +0.706 ns | `make handoff` (loop report) |
| Die area, frozen L | 7,809,300 to 7,809,400 um2 | 7,809,366 um2 | sign-off |
| Utilization over the L | 62% at freeze | 62.0% placed, 63.5% routed | `make check_final` |
| Static IR drop | 1.5% per rail | 0.097%; 1.30% fed at TopMetal2 crossings (200 um) at 300 mW | sign-off, `make ir_crossings` |
| DC current density | technology LEF limits | worst 0.170 of the limit | `make current` |
| DRC, LVS | clean | 0 markers of the main and extra rules; LVS clean (SRAMs as black boxes) | sign-off (DRC 8,132 s) |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 18 of 20 | `make LEVEL=evenlode_rxb_dual function` on 50c7e64 |
| Equivalence, final netlist against the RTL | proved | proved | `make equivalence_final` |
| Cells | planned 172,000 (limit 258,000, buffers and ties aside) | 136,696 counted; 148,059 synthesized, 169,020 placed | sign-off |
| Clock tree | planned | 14 to 16 levels, insertion 2.29 ns slow, 1.02 ns fast | `make report_clocks` |
| Power, workload at 127.5 MHz | about 150 mW planned | 136.4 mW | sign-off |
| Sign-off run time | | 135.9 min at 10 cores | sign-off |

![Routed layout of evenlode_rxb_dual](doc/images/layout_dual.png)

Engine 0's banks and parity memory stand against the north edge at the west
corner and engine 1's, mirrored, against the south edge. The buffers stand
in the southeast below the front end, and the notch is empty.

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table.
- Bit-exact reference model and its test cases (`make model`, `make model-check`).
- RTL of all units at full size, engine count set from the first synthesis
  (run record of the first synthesis); RTL freeze.
- Testbench with twelve runs, coverage and mutants; four-state reset check.
- Constraints for func, shift and capture; synthesis, floorplan, placement,
  scan stitching, clock trees, routing, post-route repair, GDS and the full
  sign-off with the kit's extra DRC rules.
- The limits of RTL freeze: planned size 102,000 cells and the die-area goal
  of the frozen L.
- The banks of each SRAM pair stand 2.03 um apart with their Metal5 straps
  joined, so the router no longer warns of abutting macros (run record of
  the closure).
- The surviving mutant (`u_loader.buffer_free[0]` stuck at 0, which sets
  `fill_buffer` to 1) changes no output: a completed equivalence proof of
  the loader stands for a test (specification, section 13).
- Hand-off views, the loop report among them, and their checks.
- The project's own checks: floorplan and scan targets, scan shift with the
  SRAM enables held off, reset X, ring reset sweep, state-metric loops,
  current density, clock report, route check, drop at the TopMetal2
  crossings. Each was seen to fail on a bad input.
- Limits: the released level's drop held at its 1.5% share (lock and drop
  pass on the release layout), the derivative's limits beside them.
- The derivative: its top and design description, the testbench at two
  engines (sustained workload with no frame dropped, dispatch order under
  back-pressure, mask changes per engine, each reset with both engines busy),
  coverage and mutants on its own configuration, regions sized from the
  units, trial placement, the frozen outline with its die-area goal, the
  grid check at 1.5%, the planned clock tree, the first full pass with its
  sign-off, the project's checks on it and its hand-off views.
- Continuous integration of both levels side by side (22.5 minutes on a
  clean clone), and step-named equivalence targets.

Open:
- The figures recorded for the released level are those of release 1.0's
  testbench. The workload run now decodes 20 frames and prints the dropped
  frames, so the released sign-off's `record` check is open until the level
  is recorded again (`signoff/pending`, run record of the released
  rebuild); its layout is unchanged.
- The released level's one engine decodes 7.29 Mbit/s, below the 7.81 Mbit/s
  that the sample port can deliver at two samples per symbol, so at that
  rate it drops about one frame in fifteen (1 of 20 in the workload run).
  The derivative drops none, but is not yet a release.
- The derivative is not a release. Its sign-off with `--record` passed,
  and a run that compares the recorded figures has not been made (run
  record of the derivative's first full pass). Two
  carrier-loop mutants survive its bench, and that no legal input shows
  them rests on reasoning, not a proof (specification, section 13). Not
  tested on it: both engines finishing in the same cycle, the core keeping
  ENGINE_MASK while the ring is in reset, the ring-side status copies
  after a ring reset, and a mask bit cleared while its engine is loading.
  Its global routing leaves 136 edges one track over the adjusted capacity,
  with free tracks.
- The T4B component sequences have not been checked against the CCSDS
  recommendation (specification, section 6.1).
- The symbol timing loop has no restoring force at exactly two samples per
  symbol, so the test cases at that rate run it open; at three samples per
  symbol it tracks.
- The data channel shares the quadrature arm with the ranging chips, so at
  four symbols per chip the data dominates the prompt chips and the workload
  case's code phase decisions are not the transmitted phase.
- The kit's density rules were not run: they belong to the chip after its
  fill. The SRAMs are black boxes in DRC and LVS, so no check sees their own
  layouts; the bank gap is sized from their layout by hand (specification,
  section 12.2).
- 39 of 45,391 compare points of the sign-off's RTL check rest on 20,000
  random cycles (`u_carrier.product_is`), not a proof.
- The sign-off's own mutant analysis still lists the loader mutant as a
  survivor, since its one-minute proof cannot see that frames alternate;
  `make mutant_proof` settles it.
- The ring reset sweep across a transfer (review finding R8) and the
  status-word case R15 are zero-delay simulations: they check the logic of
  the crossings, not metastability or skew between the bits.
- The flow's grid analysis reads about five times the sign-off's drop at
  equal power; the integration notes take the flow's figure for the
  block's share of 1.5%. The locked drop limit of 3% is the whole chip's,
  which the block shares; `signoff/pending` lists it, since the
  configuration cannot tighten an included limit.
- Global routing leaves 15 edges one track over the adjusted capacity in the
  engine's SISO logic (with free tracks); detailed routing closes them.
- The Liberty models leave out the bounded reset inputs and the bounded
  crossing from clk to ring_clk, and read those checks 1.1 to 2.6 ns looser
  than the block (integration notes, section 7).

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), a synthesis tool, a place-and-route tool, a
simulator and an equivalence checker, OpenROAD for pictures and checks,
KLayout for the GDS, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit
at `$PDK_ROOT`. The tools of each step, their versions and their command
lines are described in `tools/`.

## Commands

The test command, which CI runs on a clean clone:

    make ci

It runs both levels side by side, the released one at 6 threads and the
derivative at 9, each writing its log to its build folder (`build/ci.log`,
`build/dual/ci.log`). For each level it runs the testbench, coverage and
mutants under the sign-off command, the flow at full size through detailed
routing and the post-route repair with its route check, the floorplan check
on the placed and final layouts, the early sign-off on the placed DEF, the
equivalence check of the final netlist, the scan shift and reset checks and
the loop report; with the released level also the model's self-check, the
ring reset sweep and the proof of the loader mutant. `make signoff` rebuilds
each level to GDS and runs its whole sign-off, one after the other (`make
signoff-level` for the level that `LEVEL` names), `make handoff` writes the
views for the chip integrator and `make check_views` checks them. A stage is
rebuilt when the content of its inputs changes. Every target takes
`LEVEL=evenlode_rxb_dual` for the derivative. Other targets: `make model`,
`make synth`, `make place`, `make placed_paths`, `make route`, `make eco`,
`make gds`, `make layout_picture`, `make ir_crossings`, `make
report_clocks`, `make report_path`, `make current`, `make equivalence`.
