# evenlode-rxb

evenlode-rxb is the receive block of a deep-space transponder. It tracks a
residual-carrier PM uplink, recovers the CCSDS T4B ranging code and
regenerates it for the downlink modulator, and decodes a data channel coded
with the rate-1/2 CCSDS turbo code (K = 1784, eight iterations, sliding-window
log-MAP). It is hardened flat on IHP SG13G2 as one level, `evenlode_rxb`, at
127.5 MHz, with a register ring on its own 20 MHz clock. The
specification, the interface description (ports and registers), the notes
for the chip integrator and the design review are in `doc/`, and the run
table with its records in `runs/`.

![Routed layout](doc/images/layout.png)

The picture shows the routed block on its frozen L outline (2,676 x 1,784 um,
notch at the northeast for the receive ADC): the engine's bit banks and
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
names another.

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
| Static IR drop | 3% per rail, 1.5% the block's share | 0.104% over the TopMetal1 pins; 1.15% fed at TopMetal2 crossings (200 um), at twice the power | `make signoff`, `make ir_crossings` |
| DC current density | technology LEF limits | worst 0.161 of the limit | `make current` |
| DRC, LVS | clean | 0 markers of 862 rules, extra rules in; LVS clean (SRAMs as black boxes) | `make signoff` |
| Coverage | 90% of lines and branches | 100% and 100% | `make signoff` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, 20 of 20; the survivor proved unobservable | `make signoff`, `make mutant_proof` |
| Equivalence, final netlist against the RTL | proved | proved | `make eqcheck_final` |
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

Open:
- One engine decodes 7.29 Mbit/s, below the 7.81 Mbit/s that the sample port
  can deliver at two samples per symbol, so at that rate about one frame in
  fifteen is dropped and counted (specification, section 1.2). The block has
  seven SRAMs, not twelve.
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

It runs the testbench, coverage and mutants under the sign-off command, the
model's self-check, the flow at full size through detailed routing and the
post-route repair with its route check, the floorplan check on the placed
and final layouts, the early sign-off on the placed DEF, the equivalence
check of the final netlist, the scan shift and reset checks, the loop report
and the proof of the loader mutant. `make signoff` rebuilds the layout to
GDS and runs the whole sign-off, `make handoff` writes the views for the
chip integrator and `make check_views` checks them. A stage is rebuilt when
the content of its inputs changes. Other targets: `make model`, `make
synth`, `make place`, `make route`, `make eco`, `make gds`, `make picture`,
`make ir_crossings`, `make report_clocks`, `make current`.
