# evenlode-rxb

evenlode-rxb is the receive block of a deep-space transponder. It tracks a
residual-carrier PM uplink, recovers the CCSDS T4B ranging code and
regenerates it for the downlink modulator, and decodes a data channel coded
with the rate-1/2 CCSDS turbo code (K = 1784, eight iterations, sliding-window
log-MAP). It is hardened flat on IHP SG13G2 at 127.5 MHz, with a register
ring on its own 20 MHz clock, in two levels from one RTL and one set of
scripts:

- `evenlode_rxb`, one turbo engine and seven SRAMs (7.29 Mbit/s decoded).
- `evenlode_rxb_dual`, two turbo engines and twelve SRAMs, which keeps up
  with the sample port (7.81 Mbit/s at two samples per symbol).

`make LEVEL=evenlode_rxb_dual ...` picks the derivative; the released level
is the default. The specification, the interface description (ports and
registers), the notes for the chip integrator and the design review are in
`doc/`, and the run table with its records in `runs/`.

![Routed layout of evenlode_rxb_dual](doc/images/layout_dual.png)

The picture (`make LEVEL=evenlode_rxb_dual layout_picture`, from the
layout of this tree's flow run, that of commit 97e422e) shows the two-engine block
on its frozen L (3,420.48 x 2,283.12 um, notch at the
northeast for the receive ADC): engine 0's banks and parity memory against
the north edge, engine 1's mirrored against the south edge, the ping-pong
buffers at the southeast and the front end under the notch.

## After release 2.4: the timing loops' mends and the store's clock gates

This tree holds one functional change of the timing loops at both levels,
the room that it needed and both levels laid out again by the flow. It is
not a release: the two frames defects are narrowed, not mended, and the
derivative's whole sign-off was not run on these layouts. Release 2.4
(commit aec9263) stays the last release signed off at both levels.

- Room: each of the 32 entries of the SISO's store of forward metrics is
  written through a clock gate of its own on the engine clock, in place of
  a hold multiplexer at each of its 5,280 flops, which keeps every write
  of the store as it was. Synthesis of the released level fell from
  2,301,893 to 2,192,173 um2, and its final layout from 2,618,195 to
  2,535,910 um2 (62.9%). An SRAM output register that global placement
  leaves more than 120 um from its pin is now put beside the macro
  (specification, sections 2.1 and 12.2; run record of the T4B code beside
  the data, section 4).
- The T4B ranging code beside the data no longer slips the two-sample
  mode's right grouping: the grouping and level sums take a difference
  only where its two samples have opposite signs. Every one of the crossing
  trial's 425 T4B points passes, clean and at sigma 150 and 400, and the
  four bench cases (`pair_t4b_*`), which fail on release 2.4's RTL, find
  every frame.
- Where the received clock moves a sample, the two-sample mode now keeps
  the period of the moves in counts of its own and lowers its limit where
  the next move is due, and the three-sample band's wrong count is signed
  and moves the grouping at 8 either way (specification, section 5.1). The
  wrong stretches after a move are shorter (longest at sigma 400: 38
  against 56 in the two-sample mode, 91 against 198 in the band), but
  frames are still lost at some draws (see "Open"). Four two-frame bench
  cases (`pair_moves_border`, `pair_moves_slow`, `three_moves_fast`,
  `three_moves_other`) fail on release 2.4's RTL and pass.
- `make timing-crossing-trial` fails exactly its 103 listed points of
  3,128 (236 before), all at sigma 750, with 0x07010211 at 2.02 samples
  and at 3.005 samples with sigma 400.

The first mend of the T4B defect, `runs/timing_loop_t4b.patch`, stays
outside the build and CI; it applies at commit af11649. The specification,
interface, model and RTL are bit-exact with one another (`make
timing_loop`, 114 cases). Figures of the trials come from the tree of
commit f92c56f, the layouts from that of commit 97e422e, which later
commits leave unchanged.

The following runs were made on these layouts.

- `evenlode_rxb`: the whole sign-off gave SIGNOFF PASS with 29 checks in
  about 90 minutes, beside `make ci` and the derivative's checks, on the
  tree of commit 7c89c81, and wrote its figures into `runs/signoff.csv`.
  `make handoff` wrote its views from that run's parasitics, and `make
  check_views`, `make check_views_bad` and `make current` passed.
- `evenlode_rxb_dual`: the whole sign-off was not run, since its DRC deck
  alone took 6,770 s on release 2.4's layout, more than the time left in
  this change. Every other check of the sign-off but DRC and LVS passed in one run
  on the same tree (`signoff run ... --only` with 26 checks, SIGNOFF
  PARTIAL, 26 passed), and `make handoff` wrote its views from that run's
  parasitics; `make check_views`, `make check_views_bad` and `make current`
  passed. LVS passed in a run of its own (358,239 instances, SRAMs as black
  boxes).
- `make ci` passed on a clean clone of 7c89c81 with an empty home folder in
  56.4 minutes, and rebuilt both layouts bit for bit.

| Target | Specification | evenlode_rxb | evenlode_rxb_dual | Run |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | not run; 27 checks passed in two runs, DRC not run | sign-off |
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.843 ns | setup +0.092 ns (engine 0's SISO window) | setup +0.149 ns (engine 0's SISO) | sign-off |
| Hold at slow and fast, 50 ps | met | +0.075 ns fast, +0.293 ns slow | +0.090 ns fast, +0.305 ns slow | sign-off |
| Utilization over the L, final layout | 62% +/- 3% | 63.3% | 62.2% | `make ci` (floorplan check) |
| DRC, LVS | clean | 0 markers of 862 rules, extra rules in; LVS clean over 223,052 instances (SRAMs as black boxes) | DRC not run; LVS clean over 358,239 instances (SRAMs as black boxes) | sign-off |
| Static IR drop | 1.5% per rail, the block's share | 0.087% | 0.069% | sign-off |
| DC current density | technology LEF limits | worst 0.192 of the limit | worst 0.167 of the limit | `make current` |
| Power, workload at 127.5 MHz | | 104.4 mW | 120.0 mW | sign-off |
| State-metric loops, slow, no exception | closed | 528 endpoints, worst +0.667 ns | 1,056 endpoints, worst +0.792 ns | `make handoff` (loop report) |
| T4B code beside the data, two-sample mode | every symbol | 425 of 425 trial points, four bench cases | same | `make timing-crossing-trial`, bench `tracking` |
| Frames at sigma 400 on +/-720 | every frame | **not met**: 318 of 320 frames-trial points; two-frame draws lose a frame at 9 of 36; the bench's eight cases at this noise pass | same | `model/trial_frames.py`, bench `tracking` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20; 8, 20 and 98 caught by unit benches and listed, 12 proved equal | 29 of 30 and 16 of 20; 0, 90 and 104 caught by the unit bench and listed, 94 proved equal, 101 listed | sign-off, `make mutant_proof` |
| Cells synthesized | planned 102,000 and 172,000 cells | 83,901 in the sign-off's synthesis, 15,007 registers | 128,462 in the sign-off's synthesis, 24,885 registers | sign-off |
| Bench simulation | 40 s for all runs (finding E4) | 67 s on a loaded machine, not measured alone | 94 s on a loaded machine, not measured alone | sign-off |

## Release 2.4

Release 2.4 mends the two-sample mode of the timing loops of release 2.3 in
one functional change at both levels, and lays it out in a new run of the
flow. Both levels are **signed off** on it (run record of release 2.4). Release 2.4 is commit aec9263. Releases 2.3 (9fdf888), 2.2 (2a91df2) and 2.1 (39f1ee8)
follow in the next sections.

- Two-sample mode (from 0x7FA00000): the loop sums the difference of the
  two samples inside each interval less the difference of the two across
  its start, and slips the grouping when the sum passes a limit set by
  256-interval sums of the symbols' level and of the noise (specification,
  section 5.1). A symbol of any level counts as right, so soft symbols of 0
  and data beside the ranging chips no longer slip a right grouping, and
  with noise the grouping slips sooner. Nine bench cases at the ports
  (`pair_*` in the runs `tracking` and `corr`), each failing on release
  2.3's RTL, pass: erasures, the T4B chips beside the data with their edges
  inside and on the symbols', saturated symbols with erasures, the chips at
  two samples with data beside them at 0x80000000 and 0x7FC00000 100 ppm
  slow, and five frames at sigma 178 on +/-320 at 0x7FC00000, 0x7FBFFFFF
  and 0x7FA00000. The two-sample chip cases are judged from the first
  correlator decision at the count offset that CODE_PHASE gives, since
  below 0x80000000 the chip loop's first interval holds three samples.
- Trial: `make timing-crossing-trial` runs 2,703 points, the 2,448 of
  release 2.3 and 255 of clean symbols of several levels at the five words
  of the two-sample mode. It fails exactly 137 listed points (176 before)
  and no point that release 2.3 passed. Clean and at sigma 150 and 400 with
  the reset gains no symbol is lost, and every point of several levels
  passes (all 255 lose symbols with release 2.3's model). The frames trial
  at sigma 178 on +/-320 finds every frame at 39 of 48 points (25 before).
- Layout: both levels were laid out again by the flow from `rtl/` on the
  frozen outlines and pins. The post-route repair sizes up the driver of an
  SRAM input on a tied net with more than 0.06 pF of wire, which the flow's
  timer reads without slew (first sign-offs: 0.630 and 0.608 ns against
  0.595 ns). The released level reads its routed timing with sign-off's
  capacitance factors, as the derivative does, and takes row-end straps
  after its drop at the crossings read 54.9 mV on VSS at the east core
  edge. The new logic took both final layouts past the utilization
  tolerance (65.6% and 65.3% against 62% +/- 3%), so synthesis now runs at
  its highest effort and timing-driven placement keeps only its second
  repair pass: 65.0% (64.97%, 1,147 um2 inside the tolerance) and 64.8%
  (run record of release 2.4, section 4). The layouts are those of
  db47b6f's tree, which later commits leave unchanged (`final.def` SHA-256
  8f42b2e6... and f49b2148...).

The following runs were made on these layouts.

- `make ci` passed on a clean clone of db47b6f with an empty home folder
  in 20.8 minutes (released 1,136 s, derivative 1,246 s), and rebuilt both
  layouts bit for bit.
- `evenlode_rxb`: the whole sign-off gave SIGNOFF PASS with 29 checks in
  46.3 minutes alone on the machine, on the tree of db47b6f, writing its
  figures into `runs/signoff.csv` (`make signoff-level SIGNOFF_ARGS=--record`,
  commit 79a99be).
- `evenlode_rxb_dual`: the whole sign-off gave SIGNOFF PASS with 29 checks
  in 112.9 minutes alone on the machine, on the same tree, its DRC check
  ending 6,770 s into the run, and wrote its figures into `runs/signoff.csv`.
- No second whole sign-off from a clean clone compared the recorded
  figures in this release.
- `make handoff` wrote each level's views from its sign-off's parasitics,
  and `make check_views`, `make check_views_bad` and `make current` passed
  at both levels.
- `make report_clocks` and `make ir_crossings` on these layouts gave the
  clock trees, insertion delays and the drop at the TopMetal2 crossings
  that the specification (sections 12.4, 12.5 and 14.6) and the integration
  notes (sections 3, 5, 9.2 and 9.3) give.

Not met by this release, and listed (section "Closed and open",
`signoff/pending`): at sigma 178 on +/-320 the frames trial finds every
frame at 39 of 48 points, though no symbol is lost; symbols are still lost
at sigma 750 and with the loop word 0x07010211 at 2.02 samples an
interval; at 3.005 samples and sigma 400 stray samples lie more than half
a sample from the edge at twelve points.

The figures in the following table come from these runs, unless a row
names another: the model's and unit benches' targets, `make current`,
`make handoff`, and the flow's own reports.

| Target | Specification | evenlode_rxb | evenlode_rxb_dual | Run |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, 46.3 min alone | **SIGNOFF PASS**, 29 checks, 112.9 min alone | sign-off |
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.843 ns | setup +0.241 ns (ping-pong buffer 1's read data) | setup +0.129 ns (engine 0's SISO) | sign-off |
| Hold at slow and fast, 50 ps | met | +0.091 ns fast, +0.338 ns slow | +0.093 ns fast, +0.303 ns slow | sign-off |
| Scan shift | 40 ns on 16 chains | setup +18.34 ns, hold +0.091 ns; chains of 933 or 934 flops | setup +17.97 ns, hold +0.093 ns; chains of 1,551 or 1,552 flops | sign-off, flow |
| Ring clock, port budgets, slew, capacitance, fanout | 50 ns asynchronous, 2.75, 3.14, 3.92 ns, 45% of the ring period, limits | met | met | sign-off |
| Die area, frozen L | 4,775,200 to 4,775,300 and 7,809,300 to 7,809,400 um2 | 4,775,269 um2 | 7,809,366 um2 | sign-off |
| Utilization over the L, final layout | 62% +/- 3% | 65.0% (64.97%) | 64.8% | `make ci` (floorplan check) |
| DRC, LVS | clean | 0 markers of 862 rules, extra rules in; LVS clean over 233,174 instances (SRAMs as black boxes) | 0 markers of 862 rules, extra rules in; LVS clean over 382,202 instances (SRAMs as black boxes) | sign-off |
| Static IR drop | 1.5% per rail, the block's share | 0.107% (VSS), 0.099% (VDD) | 0.078% (VSS), 0.080% (VDD) | sign-off |
| DC current density | technology LEF limits | worst 0.159 of the limit | worst 0.175 of the limit | `make current` |
| Power, workload at 127.5 MHz | | 120.8 mW | 140.4 mW | sign-off |
| State-metric loops, slow, no exception | closed | 528 endpoints, worst +0.618 ns | 1,056 endpoints, worst +0.493 ns | `make handoff` (loop report) |
| Equivalence, final netlist against the RTL | proved | proved | proved | sign-off (`rtl`, `equiv`), `make equivalence_final` in `make ci` |
| Timing loops, 0x55555556 to 0x7FF97247, +/-100 ppm, starts in eighths | every symbol and chip | nine two-sample cases and five rate cases at the ports find every frame and chip; trial: no symbol lost clean and at sigma 150 and 400 with the reset gains, nor with symbols of several levels; 137 of 2,703 points listed (sigma 750, 0x07010211 at 2.02, twelve at 3.005) | same | bench `tracking`, `corr`; `make timing_loop`, `make timing-crossing-trial` |
| Frames at sigma 400 on +/-720, two-sample mode | | 39 of 48 points find every frame (receiver model); the three bench cases find all five | same | `model/trial_frames.py`, bench `tracking` |
| Frame cycles per engine | at most 31,700 | 31,214 | 31,214 | bench `workload` |
| Decoded rate at the port's ceiling | derivative at least 7.7 Mbit/s | 7.286 Mbit/s (one engine) | 7.810 Mbit/s | bench `workload` |
| Dropped frames at the port's ceiling | derivative 0 | 1 of 20 | 0 of 20 | bench `workload` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20; 12 proved equal by `make mutant_proof`, 19 and 99 caught by unit benches and listed | 29 of 30 and 17 of 20; 95 proved equal, 0 and 106 caught by the unit bench and listed, 103 listed | sign-off, `make mutant_proof` |
| Cells and flops synthesized | planned 102,000 and 172,000 cells | 95,693 cells in the sign-off's synthesis, 14,939 flops | 152,767 cells in the sign-off's synthesis, 24,817 flops | sign-off, flow |
| Router | 0 DRC, no unrouted net | 0 and 0 | 0 and 0 | flow, sign-off |
| Global routing, edges over the adjusted capacity | none | 1 (free tracks) | 1 (free tracks) | flow |
| Bench simulation | 40 s for all runs (finding E4) | 26.0 s | 36.8 s | sign-off |

## Release 2.3

Release 2.3 mends the timing loops of release 2.2 between two and three
samples an interval, in one functional change at both levels, and lays it
out in a new run of the flow. Both levels are **signed off** on it (run
record of release 2.3). Release 2.3 is commit 9fdf888; releases 2.2
(2a91df2) and 2.1 (39f1ee8) follow in the next sections.

- Two-sample mode: from 0x7FA00000 up (2.0059 samples an interval). Noise
  and level sums tell a quiet signal from a noisy one; where it is quiet a
  wrong interval raises the grouping count by 1, 2, 4 or 8 by the ratio of
  mag(E) to mag(P), so the grouping slips after one or two transitions in
  place of about 32 intervals (specification, section 5.1). Bench case
  `symbol_pairs_slow` (0x7FC00000, 100 ppm slow, five frames after 4,000
  symbols) found no frame on release 2.2 and finds all five.
- Top of the crossing mode: the crossing mode now ends below 0x7FA00000 and
  slips its grouping at the 32nd net rise of a 5-bit count, so it no longer
  settles where grouping slips make up the rate. Bench cases
  `symbol_border_slow` and `chip_border_slow` (0x7FBFFFFF, 100 ppm slow)
  lost symbols and chips on release 2.2 and pass.
- Near three samples an interval: the crossing mode starts at 0x55600000
  (2.9985 samples), and from 0x55400000 to 0x555FFFFF the normal mode
  counts boundaries whose error sign disagrees with the halves' sample
  counts and, at 16 more wrong than right, moves the grouping by one
  sample. Bench cases `symbol_three_noise` (0x55555556, sigma 178 on
  +/-320) and `chip_three_noise` (sigma 67) failed on release 2.2 and on a
  copy without the moves, and pass.
- Trial and unit bench: `make timing-crossing-trial` runs 23 words from 2.0
  to 3.01 samples an interval with both clock offsets and the start in
  eighths of an interval, judged from the 4,000th interval (2,448 points).
  With the reset gains, clean and at sigma 150 and 400 on +/-720, no symbol
  is lost or repeated at any word (release 2.2's model: 76 points). The unit bench
  compares 112 cases bit-exactly, 80 of them swept over starts and offsets.
- Layout: both levels were laid out again by the flow from `rtl/` on the
  frozen outlines, pins and scripts of release 2.2. The layouts are those of
  commit 33856b7's RTL, which later commits leave unchanged (`final.def`
  SHA-256 ab93376e... and 909559e8...).

The following runs were made on these layouts, each whole sign-off alone
on the machine.

- `evenlode_rxb`: the whole sign-off gave SIGNOFF PASS with 29 checks in
  49.3 minutes on the tree of af7b697, writing its figures into
  `runs/signoff.csv` (`make signoff-level SIGNOFF_ARGS=--record`, commit
  a01e1a7). It left 4 of 583 branches of the timing loop uncovered, which
  the bench case `saturation` of 7287a43 covers (`signoff run ... --only
  coverage`: 583 of 583). A second whole sign-off, from a clean clone of 965a637
  beside the locked limits (`make signoff-level`), gave SIGNOFF PASS with
  30 checks in 45.7 minutes, `record` comparing all its figures, with
  coverage 100% and 100% and mutants 28 of 30 and 19 of 20.
- `evenlode_rxb_dual`: the whole sign-off gave SIGNOFF PASS with 29
  checks in 92.8 minutes on the tree of 7287a43 (the bench case
  `saturation` included), writing its figures into `runs/signoff.csv`.
- `make handoff` wrote each level's views from its sign-off's parasitics,
  and `make check_views`, `make check_views_bad` and `make current` passed
  at both levels.
- `make report_clocks` and `make ir_crossings` on these layouts gave the
  clock trees and insertion delays and the drop at the TopMetal2 crossings
  that the specification (sections 12.4, 12.5 and 14.6) and the
  integration notes (sections 3, 5, 9.2 and 9.3) give.
- `make ci` passed on a clean clone of bd4ddc6 with an empty home folder
  in 20.4 minutes (released 1,184 s, derivative 1,225 s), and rebuilt both
  layouts bit for bit.

Not met by this release, and listed (section "Closed and open",
`signoff/pending`): at sigma 400 on +/-720 the two-sample mode finds every
frame at only 25 of 48 points of the frames trial, though no symbol is
lost; symbols are still lost at sigma 750 and with the loop word 0x07010211
at 2.02 samples an interval; and stray samples lie more than half a sample
from the edge at two points at 0x7FA00000 and twelve at 3.005 with sigma
400.

The figures in the following table come from these runs, unless a row
names another: the model's and unit benches' targets, `make current`,
`make handoff`, and the flow's own reports.

| Target | Specification | evenlode_rxb | evenlode_rxb_dual | Run |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, 49.3 min alone | **SIGNOFF PASS**, 29 checks, 92.8 min alone | sign-off |
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.843 ns | setup +0.169 ns (symbol loop, E(m) into the noise sum) | setup +0.128 ns (engine 1's SISO) | sign-off |
| Hold at slow and fast, 50 ps | met | +0.086 ns fast, +0.262 ns slow | +0.091 ns fast, +0.313 ns slow | sign-off |
| Scan shift | 40 ns on 16 chains | setup +18.35 ns, hold +0.086 ns; chains of 922 or 923 flops | setup +18.02 ns, hold +0.091 ns; chains of 1,540 or 1,541 flops | sign-off, flow |
| Ring clock, port budgets, slew, capacitance, fanout | 50 ns asynchronous, 2.75, 3.14, 3.92 ns, 45% of the ring period, limits | met | met | sign-off |
| Die area, frozen L | 4,775,200 to 4,775,300 and 7,809,300 to 7,809,400 um2 | 4,775,269 um2 | 7,809,366 um2 | sign-off |
| DRC, LVS | clean | 0 markers of 862 rules, extra rules in; LVS clean over 235,985 instances (SRAMs as black boxes) | 0 markers of 862 rules, extra rules in; LVS clean over 384,897 instances (SRAMs as black boxes) | sign-off |
| Static IR drop | 1.5% per rail, the block's share | 0.143% (VSS), 0.085% (VDD) | 0.092% (VSS), 0.087% (VDD) | sign-off |
| DC current density | technology LEF limits | worst 0.180 of the limit | worst 0.231 of the limit | `make current` |
| Power, workload at 127.5 MHz | | 119.1 mW | 140.0 mW | sign-off |
| State-metric loops, slow, no exception | closed | 528 endpoints, worst +0.838 ns | 1,056 endpoints, worst +0.841 ns | `make handoff` (loop report) |
| Equivalence, final netlist against the RTL | proved | proved | proved | sign-off (`rtl`, `equiv`) |
| Timing loops, 0x55555556 to 0x7FF97247, +/-100 ppm, starts in eighths | every symbol and chip | five rate cases at the ports found every frame and chip; trial: no symbol lost clean and at sigma 150 and 400 with the reset gains; 176 of 2,448 points listed (sigma 750, 0x07010211 at 2.02, two at 0x7FA00000, twelve at 3.005) | same | bench `tracking`, `corr`; `make timing_loop`, `make timing-crossing-trial` |
| Frames at sigma 400, two-sample mode | | 25 of 48 points find every frame (receiver model) | same | `model/trial_frames.py` |
| Frame cycles per engine | at most 31,700 | 31,214 | 31,214 | bench `workload` |
| Decoded rate at the port's ceiling | derivative at least 7.7 Mbit/s | 7.286 Mbit/s (one engine) | 7.810 Mbit/s | bench `workload` |
| Dropped frames at the port's ceiling | derivative 0 | 1 of 20 | 0 of 20 | bench `workload` |
| Coverage | 90% of lines and branches | 100% and 99.3% (100% and 100% with `saturation`, 7287a43) | 100% and 100% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20; 12 proved equal by `make mutant_proof`, 19 and 99 caught by unit benches and listed | 29 of 30 and 17 of 20; 95 proved equal, 0 and 106 caught by the unit bench and listed, 103 listed | sign-off, `make mutant_proof` |
| Cells and flops synthesized | planned 102,000 and 172,000 cells | 94,741 cells in the sign-off's synthesis, 14,765 flops | 153,349 cells in the sign-off's synthesis, 24,643 flops | sign-off, flow |
| Router | 0 DRC, no unrouted net | 0 and 0 | 0 and 0 | flow, sign-off |
| Global routing, edges over the adjusted capacity | none | 7 (free tracks) | 50 (free tracks) | flow |
| Bench simulation | 40 s for all runs (finding E4) | 27.5 s | 34.4 s | sign-off |

## Release 2.2

Release 2.2 mends three defects of release 2.1 in one functional change, at
both levels, and lays it out in a new run of the flow. Both levels are
**signed off** on it (run record of release 2.2). Release 2.2 is commit
2a91df2, and release 2.1 is commit 39f1ee8 (next sections).

- T4B code: C5 is element (k + 4) mod 19 of the Legendre sequence of length
  19 and C6 is subtracted, in the correlator bank, the regenerator, the
  model and the specification (section 6.1). `make t4b-check` passes, and
  the bench run `registers` takes the CCSDS code from chip 934,113 and reads
  CODE_PHASE 0x801D034B.
- Status handshake: after a core reset the first transfer waits 32 clk
  cycles, until the ring side has let go of a request that the reset
  cleared (specification, section 10.1). `make ring_status` sweeps one- to
  eight-cycle core resets across a pending capture.
- Timing loops: from 0x55555556 to 0x7FBFFFFF the loops run a crossing mode
  that takes the phase error from sign changes between samples, and the
  two-sample mode starts at 0x7FC00000 (specification, section 5.1). The
  bench runs `tracking` and `corr` take the symbol and chip clocks at 2.01
  samples per interval, 100 ppm fast, 100 ppm slow and half an interval
  off; the unit bench and the model's check run 27 cases, and `make
  timing-crossing-trial` 240 points from 2.004 to 3 samples per interval.
- Layout: the change touches the correlator bank across the L, the ring's
  status side and both timing loops, so both levels were laid out again by
  the flow from `rtl/` on the frozen outlines, pins and scripts of release
  2.0, with a slew step added to the post-route repair, instead of a second
  ECO on release 2.1's databases. The scripts and patch of release 2.1's
  ECO stay in `eco/` and `flow/`, outside the build, and run at commit
  39f1ee8 (`eco/README.rst`).

The layouts of release 2.2 are those of commit c6e0cff, which the later
commits of that release leave unchanged (`final.def` SHA-256 49b8120d...
and 8a91344a...). The following runs were made on them.

- `make ci` passed on a clean clone of 2a91df2 with an empty home folder in
  17.9 minutes (released 962 s, derivative 1,075 s), and rebuilt both
  layouts bit for bit.
- `evenlode_rxb`: the whole sign-off, alone on the machine, gave SIGNOFF
  PASS with 29 checks in 46.3 minutes on the tree of a019c85, writing its
  figures into `runs/signoff.csv` (`make signoff-level
  SIGNOFF_ARGS=--record`). A second whole sign-off, from a clean clone
  beside the locked limits (`make signoff-level`), gave SIGNOFF PASS with
  30 checks in 44.8 minutes, `record` comparing all 17 figures.
- `evenlode_rxb_dual`: the whole sign-off, alone on the machine, gave
  SIGNOFF PASS with 29 checks in 94.4 minutes on the tree of a218a42,
  writing its figures into `runs/signoff.csv` (ae94dac). A second whole
  sign-off, alone, from the same clean clone at ae94dac, gave SIGNOFF PASS
  with 30 checks in 97.3 minutes, `record` comparing all 17 figures.
- `make handoff` wrote each level's views from its sign-off's parasitics,
  and `make check_views`, `make check_views_bad` and `make current` passed
  at both levels.

The figures in the following table come from these runs, unless a row
names another: the model's and unit benches' targets in `make ci`, `make
report_clocks`, and the flow's own reports.

| Target | Specification | evenlode_rxb | evenlode_rxb_dual | Run |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, 46.3 min alone, peak 25 GB in use | **SIGNOFF PASS**, 29 checks, 94.4 min alone, peak 42.8 GB in use | sign-off |
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.843 ns | setup +0.319 ns | setup +0.122 ns | sign-off |
| Hold at slow and fast, 50 ps | met | +0.084 ns fast, +0.308 ns slow | +0.065 ns fast, +0.238 ns slow | sign-off |
| Scan shift | 40 ns on 16 chains | setup +18.32 ns, hold +0.084 ns; chains of 915 or 916 flops | setup +17.89 ns, hold +0.068 ns; chains of 1,532 or 1,533 flops | sign-off, flow |
| Ring clock, port budgets, slew, capacitance, fanout | 50 ns asynchronous, 2.75, 3.14, 3.92 ns, 45% of the ring period, limits | met | met | sign-off |
| Die area, frozen L | 4,775,200 to 4,775,300 and 7,809,300 to 7,809,400 um2 | 4,775,269 um2 | 7,809,366 um2 | sign-off |
| DRC, LVS | clean | 0 markers of 862 rules, extra rules in; LVS clean (SRAMs as black boxes) | 0 markers of 862 rules, extra rules in; LVS clean over 379,805 instances (SRAMs as black boxes) | sign-off |
| Static IR drop | 1.5% per rail, the block's share | 0.155% | 0.080% | sign-off |
| DC current density | technology LEF limits | worst 0.149 of the limit | worst 0.178 of the limit | `make current` |
| Power, workload at 127.5 MHz | | 117.2 mW | 138.1 mW | sign-off |
| State-metric loops, slow, no exception | closed | 528 endpoints, worst +0.734 ns | 1,056 endpoints, worst +0.791 ns | `make handoff` (loop report) |
| Equivalence, final netlist against the RTL | proved | proved | proved | sign-off (`rtl`, `equiv`), `make equivalence_final` in `make ci` |
| Timing loops, 0x55555556 to 0x7FF97247, +/-100 ppm and half an interval off | every symbol and chip | tracked at 2.01 and 0x7FF97247 at the ports; 217 of 240 model points, listed misses within 0.0005 of three samples an interval and at sigma 750 | same | bench `tracking`, `corr`; `make timing_loop`, `make timing-crossing-trial` |
| T4B code | CCSDS | CODE_PHASE 0x801D034B | CODE_PHASE 0x801D034B | bench `registers` |
| Status handshake after a core reset | old or new word | 11,712 of 11,712 sweep points | same unit | `make ring_status` |
| Frame cycles per engine | at most 31,700 | 31,214 | 31,214 | bench `workload` |
| Decoded rate at the port's ceiling | derivative at least 7.7 Mbit/s | 7.286 Mbit/s (one engine) | 7.810 Mbit/s | bench `workload` |
| Dropped frames at the port's ceiling | derivative 0 | 1 of 20 | 0 of 20 | bench `workload` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20; 11 proved equal, 18 and 98 caught by unit benches and listed | 30 of 30 and 18 of 20; 95 proved equal, 103 listed | sign-off, `make mutant_proof` |
| Cells and flops synthesized | planned 102,000 and 172,000 cells | 90,798 cells in the sign-off's synthesis; the flow's 90,805 and 14,645 flops | 149,600 cells in the sign-off's synthesis; the flow's 149,612 and 24,523 flops | sign-off, flow |
| Router | 0 DRC, no unrouted net | 0 and 0 | 0 and 0 | `make route_check` |
| Global routing, edges over the adjusted capacity | none | 46 (free tracks) | 45 (free tracks) | flow |
| Bench simulation | 40 s for all runs (finding E4) | 38.6 s | 45.8 s | sign-off |

## Release 2.1

Release 2.1 is commit 39f1ee8 and holds both levels with the timing loop
ECO, both **signed off** (run record of release 2.1). A clean clone of it,
beside the locked limits, ran every step below on 2026-12-21 and
2026-12-22.

- `make ci` passed at both levels in 47.7 minutes with an empty home
  folder, and rebuilt all four layouts bit for bit: release 2.0's
  (`final.def` SHA-256 a444e7bc... and f8eb2702...) and the ECO'd ones
  (0e5db490... and 73eebfd4...).
- `evenlode_rxb`: the whole sign-off, alone on the machine, gave SIGNOFF
  PASS with 31 checks in 110.1 minutes, `lock` and `record` comparing all
  19 recorded figures among them.
- `evenlode_rxb_dual`: the whole sign-off, alone on the machine, gave
  SIGNOFF PASS with 31 checks in 198.6 minutes, `lock` and `record`
  comparing all 19 recorded figures among them.
- `make handoff` wrote each level's views from its sign-off's parasitics,
  and `make check_views`, `make check_views_bad` and `make current` passed
  at both levels.

The figures in the following table come from these runs, unless a row
names another.

| Target | Specification | evenlode_rxb | evenlode_rxb_dual | Run |
|---|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.843 ns | setup +0.127 ns | setup +0.140 ns | sign-off |
| Hold at slow and fast, 50 ps | met | +0.092 ns fast, +0.288 ns slow | +0.101 ns fast, +0.341 ns slow | sign-off |
| Ring clock | 50 ns, asynchronous | met, crossings listed and checked | met, crossings listed and checked | sign-off |
| Scan shift | 40 ns on 16 chains | setup +18.4 ns, hold +0.105 ns; chains of 912 or 913 flops | setup +17.97 ns, hold +0.101 ns; chains of 1,529 or 1,530 flops | sign-off |
| Port budgets | 2.75, 3.14, 3.92 ns, 45% of ring period | met | met | sign-off |
| Timing loops at two samples per interval | +/-100 ppm at 0x7FF97247, start half an interval off | tracked | tracked | bench runs `tracking` and `corr`, `make timing_loop` |
| Frame cycles per engine | at most 31,700 | 31,214 | 31,214 | bench `workload` |
| Decoded rate at the port's ceiling | derivative at least 7.7 Mbit/s | 7.286 Mbit/s (one engine) | 7.810 Mbit/s | bench `workload` |
| Dropped frames at the port's ceiling | derivative 0 | 1 of 20 | 0 of 20 | bench `workload` |
| State-metric loops, slow, no exception | closed | 528 endpoints, worst +0.246 ns | 1,056 endpoints, worst +0.660 ns | `make handoff` (loop report) |
| Die area, frozen L | 4,775,200 to 4,775,300 and 7,809,300 to 7,809,400 um2 | 4,775,269 um2 | 7,809,366 um2 | sign-off |
| Static IR drop | 1.5% per rail, the block's share | 0.105% | 0.088% | sign-off |
| DC current density | technology LEF limits | worst 0.188 of the limit | worst 0.275 of the limit | `make current` |
| DRC, LVS | clean | 0 markers of 862 rules, extra rules in; LVS clean (SRAMs as black boxes) | 0 markers of 862 rules, extra rules in; LVS clean (SRAMs as black boxes) | sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30, 20 of 20 | 30 of 30, 18 of 20; 95 proved equal, 103 listed | sign-off |
| Equivalence, final netlist against the RTL | proved | proved | proved | sign-off (`rtl`, `equiv`), `make equivalence_final` in `make ci` |
| Frozen against release 2.0's layout | pins, pin order, outline, placement, clock tree | 0 changes outside the listed ECO cells | 0 changes outside the listed ECO cells | sign-off |
| Cells | planned 102,000 and 172,000 | 90,169 synthesized; 883 added by the ECO | 148,575 synthesized; 870 added by the ECO | sign-off, ECO stage |
| Power, workload at 127.5 MHz | | 118.2 mW | 137.9 mW | sign-off |
| Bench simulation | 40 s for all runs (finding E4) | 25.4 s | 45.0 s | sign-off |
| Sign-off run time | | 110.1 min alone; peak 29.6 GB in use | 198.6 min alone; peak 43.4 GB in use | sign-off |

### The timing loop ECO of release 2.1

Release 2.1 carried the timing loops' two-sample mode, the first functional
change after release 2.0 (design review, findings E1 to E5), into the
routed layouts of release 2.0 as an ECO. At commit 39f1ee8 the flow
rebuilds release 2.0's layouts from the RTL before the change, which `eco/`
holds as a patch (`make check_start`), and the ECO stage (`make eco_gds`,
`eco/README.rst`) carries the change into both of them with every start
cell locked in place. Those scripts stay in this tree outside the build.

The ECO's figures are given in the following table (run record of the ECO
stage). Cells count every added standard cell without fill, against the
start layout's.

| Figure | evenlode_rxb | evenlode_rxb_dual |
|---|---|---|
| Cells added (patch, inverters, flops, leaf buffers, repair) | 883 (704, 4, 10, 2, 163), 0.86% | 870 (704, 4, 10, 2, 150), 0.51% |
| Start cells removed, resized, moved | 0, 0, 0 | 0, 0, 0 |
| Nets routed again (sign-off's count) | 1,618 | 1,530 |
| Chip filter area's cell density | 39.6% to 40.9% | 62.2% to 65.9% |
| Scan chains | 11 of 912 and 5 of 913 flops | 5 of 1,529 and 11 of 1,530 flops |
| State-metric loop report | 528 endpoints, single cycle | 1,056 endpoints, single cycle |
| Final netlist against `rtl/` | EQUIVALENT | EQUIVALENT |
| Setup, slow corner (release 2.0) | +0.127 ns (+0.149), worst path through the integrator's new select | +0.140 ns (+0.140) |
| Hold, fast corner (release 2.0) | +0.092 ns (+0.092) | +0.101 ns (+0.102) |
| Power, workload (release 2.0) | 118.2 mW (118.0) | 137.9 mW (137.7) |
| Cells synthesized from `rtl/` (release 2.0) | 90,169 (89,616) | 148,575 (148,059) |
| Whole sign-off of the ECO'd layout, `record` writing | **SIGNOFF PASS**, 30 checks, DRC 0 markers of 862 rules, 136.8 min beside other runs | **SIGNOFF PASS**, 30 checks, DRC 0 markers of 862 rules, 243.0 min alone |

The released level's whole sign-off ran on the layout that commit 4f8473a
builds (`make signoff-level SIGNOFF_ARGS=--record`, in the working tree
that later commits only documented), and wrote its figures into
`runs/signoff.csv`; `make handoff` and `make check_views` then passed on
that layout. The derivative's whole sign-off ran alone on the machine, on
its ECO'd layout from the same commit (`final.def` SHA-256 73eebfd4...),
and recorded its figures as well; its `make handoff`, `make check_views`
and `make check_views_bad` then passed. Both ECO'd layouts rebuild bit-identical
from a clean clone (the same `final.def` SHA-256 at 4 and 8 threads).

## Release 2.0

Release 2.0 is commit c784e80 and holds both levels, both **signed off**
(run record of release 2.0). It was the released design until release 2.1,
and its layouts are the start of release 2.1's ECO.

- `evenlode_rxb`: from a clean clone of c784e80, `make ci` passed at both
  levels in 29.0 minutes, and the released level's whole sign-off gave
  SIGNOFF PASS with all 30 checks in 71.6 minutes, the kit's whole DRC
  deck but density among them and the `record` check comparing its
  recorded figures. Its layout is release 1.0's, bit for bit (`final.def`
  SHA-256 a444e7bc...5ecb1988).
- `evenlode_rxb_dual`: its whole sign-off beside the released level's was
  ended by the machine's out-of-memory killer. A later clean clone of
  b38c41f (the same build inputs) ran `make LEVEL=evenlode_rxb_dual
  signoff-level` alone on the machine: it rebuilt the layout (`final.def`
  SHA-256 f8eb2702...89b95bfa) and gave SIGNOFF PASS with 29 checks in
  128.6 minutes of sign-off, the DRC deck's 862 rules with 0 markers among
  them (128.3 minutes) and `record` comparing all 19 recorded figures. That
  clone did not stand beside the locked limits, so `lock` was not
  applicable there; the same commit beside them passed `lock` (2 of 2).

`make handoff` and `make check_views` passed at both levels, on the views
written from the c784e80 clone. The figures in the following table come
from these sign-off runs, unless a row names another; the derivative's
whole run read the same slack, power and drop as its earlier run of every
check but DRC.

| Target | Specification | evenlode_rxb | evenlode_rxb_dual | Run |
|---|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.843 ns | setup +0.149 ns | setup +0.140 ns | sign-off |
| Hold at slow and fast, 50 ps | met | +0.092 ns fast, +0.288 ns slow | +0.102 ns fast, +0.342 ns slow | sign-off |
| Ring clock | 50 ns, asynchronous | met, crossings listed and checked | met, crossings listed and checked | sign-off |
| Scan shift | 40 ns on 16 chains | setup +18.4 ns, hold +0.103 ns; chains of 911 or 912 flops shift | setup +17.97 ns, hold +0.102 ns; chains of 1,529 or 1,530 flops shift | sign-off, `make scan_shift` in `make ci` |
| Port budgets | 2.75, 3.14, 3.92 ns, 45% of ring period | met | met | sign-off |
| Frame cycles per engine | at most 31,700 | 31,214 | 31,214 | bench `workload` |
| Decoded rate at the port's ceiling | derivative at least 7.7 Mbit/s | 7.286 Mbit/s (one engine) | 7.810 Mbit/s | bench `workload` |
| Dropped frames at the port's ceiling | derivative 0 | 1 of 20 | 0 of 20 | bench `workload` |
| State-metric loops, slow, no exception | closed | 528 endpoints, worst +0.246 ns | 1,056 endpoints, worst +0.660 ns | `make handoff` (loop report) |
| Die area, frozen L | 4,775,200 to 4,775,300 and 7,809,300 to 7,809,400 um2 | 4,775,269 um2 | 7,809,366 um2 | sign-off |
| Utilization over the L | 62% at freeze | 61.7% placed, 62.9% routed | 62.0% placed, 63.5% routed | `make check_final` in `make ci` |
| Static IR drop | 1.5% per rail, the block's share | 0.105%; 1.15% fed at TopMetal2 crossings (200 um) at 193 mW | 0.088%; 1.13% fed at TopMetal2 crossings at 300 mW | sign-off, `make ir_crossings` on the same layouts |
| DC current density | technology LEF limits | worst 0.188 of the limit | worst 0.275 of the limit | `make current` |
| DRC, LVS | clean | 0 markers of 862 rules, extra rules in; LVS clean (SRAMs as black boxes) | 0 markers of 862 rules, extra rules in; LVS clean (SRAMs as black boxes) | sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, 20 of 20 | 30 of 30, 18 of 20; 95 proved equal, 103 listed | sign-off, `make mutant_proof` |
| Equivalence, final netlist against the RTL | proved | proved | proved | `make equivalence_final` in `make ci` |
| Cells | planned 102,000 and 172,000 | 89,616 synthesized | 148,059 synthesized | sign-off |
| Power, workload at 127.5 MHz | | 118.0 mW | 137.7 mW | sign-off |
| Global routing, edges over the adjusted capacity | none | 15 (free tracks) | 13 (free tracks) | flow |
| Sign-off run time | | 71.6 min at 6 jobs | 128.6 min alone, all cores; peak 41.3 GB in use | sign-off |

## Release 1.0

Release 1.0 is commit ac61401, the one-engine level alone. From a clean
clone of that commit `make ci` passed, `make signoff` gave SIGNOFF PASS with
29 checks (record not applicable in the run that recorded), and a second
run from ad2a0dc, which added only the recorded figures and documents, gave
SIGNOFF PASS with all 30 (run record of release 1.0). Its layout is the
released level of release 2.0, bit for bit (`final.def` SHA-256
a444e7bc...5ecb1988). Its main figures were: setup +0.149 ns, hold
+0.092 ns (fast), frame cycles 31,214, 7.286 Mbit/s, loops 528 endpoints at
+0.246 ns or more, die 4,775,269 um2, drop 0.104%, 0 DRC markers, LVS clean,
coverage 100% and 100%, mutants 29 of 30 and 20 of 20, 89,616 cells
synthesized, 96.8 mW on the workload of its testbench.

## Hand-off

`make handoff` writes the views of a level into its build folder
(`build/handoff`, `build/dual/handoff`) from the routed layout and the sign-off's parasitics, with
the level's name as cell and file name, and `make check_views` holds the
LEF to the layout, netlist and pin list and the Liberty models to the
block's own timing (integration notes, sections 7, 8 and 9).

| File | Content |
|---|---|
| `LEVEL.gds` | layout |
| `LEVEL.lef` | abstract, Metal1 to TopMetal1 blocked over the L, notch and TopMetal2 free |
| `lib/LEVEL_slow_1p08V_125C.lib`, `lib/LEVEL_fast_1p32V_m40C.lib` | timing models |
| `LEVEL.v` | final netlist |
| `spef/*.spef` | parasitics at slow, typical and fast |
| `sdc/func.sdc`, `sdc/shift.sdc`, `sdc/capture.sdc` | constraints of each mode |
| `LEVEL_pins.txt` | pin list |
| `LEVEL_loops.rpt` | state-metric loop report at the slow corner |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table.
- Bit-exact reference model and its test cases (`make model`, `make model-check`).
- RTL of all units at full size, engine count set from the first synthesis;
  RTL freeze. Both levels' outlines are frozen and held by the locked limits.
- Testbenches of both levels (twelve runs each), coverage, mutants and the
  four-state reset check. On the derivative: sustained workload with no
  frame dropped, dispatch order under back-pressure, both engines holding
  decoded frames at once, a mask bit cleared during a load and in
  mid-traffic, each reset with both engines busy and an access in the first
  cycle after, the core keeping its configuration through a ring reset, and
  the ring-side status copies after one (run record of the two-engine cases).
- Every run of the testbench of both levels in four states, from unknown
  register and memory contents (`make bench_x`, in `make ci`): 12 of 12
  runs pass at each level on commit 053d83f. A copy of the loader whose
  dispatch strobe has no reset, which the sign-off's two-state bench passes,
  fails 10 of the derivative's 12 runs there, and in two states from all
  ones its frames leave out of order (`make LEVEL=evenlode_rxb_dual
  bench_x_bad`, in `make ci`; `tests/bench_x/README.rst`). `make ci`
  passed with both on a clean clone of fdc0f97 with an empty home folder
  in 38.0 minutes, and rebuilt release 2.4's layouts bit for bit.
- Constraints for func, shift and capture; synthesis, floorplan, placement,
  scan stitching, clock trees, routing, post-route repair and GDS at both
  levels, and the whole sign-off with the kit's extra DRC rules at both
  levels (release 2.0).
- Mutants: the loader's survivor is proved unobservable, and the
  derivative's carrier mutant 95 is proved equal under the interface's
  sample spacing (`make mutant_proof`, run record of the carrier mutants).
- The derivative's supply drop traced to rail stubs at row ends and fixed
  there by six row-end straps (VSS worst 14.0 to 12.2 mV at 300 mW); the
  released level's two worst points explained (specification, sections 12.3
  and 14.5; run record of the supply drop).
- The derivative's global-routing overflow traced to the window's mux
  trees, and its layer adjustments derived from the routed fill (136 edges
  to 13; specification, section 14.8).
- Hand-off views of both levels, the loop reports among them, and their
  checks.
- The project's own checks: floorplan and scan targets, scan shift with the
  SRAM enables held off, reset X, the testbench in four states, ring reset sweep, state-metric loops,
  current density, clock report, route check, drop at the TopMetal2
  crossings. Each was seen to fail on a bad input.
- Continuous integration of both levels side by side.
- The timing loop ECO of release 2.1 in both routed layouts (run record of
  the ECO stage), with the final netlists proved equal to that release's
  RTL, and the whole sign-off of each ECO'd layout.
- Release 2.1 (39f1ee8): `make ci`, both whole sign-offs with `record`
  comparing (SIGNOFF PASS, 31 checks each, alone on the machine) and both
  levels' views from a clean clone (run record of release 2.1).
- Timing loops at two samples per interval, in the RTL: the received-rate
  limit (0x7FF97247 for +/-100 ppm), six cases at the ports judged against
  the transmitter, the model's symbol-level check and a unit bench of the
  loop, all failing before the change and passing after it (run record of
  the timing loops at two samples per interval).
- Release 2.2's change in the specification, interface, model and RTL,
  bit-exact with one another: the T4B components (`make t4b-check`, bench
  case `t4b`), the status handshake's wait after a core reset (`make
  ring_status`) and the crossing mode of the timing loops (bench cases at
  2.01 samples per interval, `make timing_loop`, `make timing-check`,
  `make timing-crossing-trial`), each test failing on release 2.1's RTL
  first (run record of release 2.2).
- Release 2.2: both levels laid out again by the flow on its RTL, each
  whole sign-off alone on the machine with SIGNOFF PASS and again from a
  clean clone with `record` comparing, both levels' views and their
  checks, and `make ci` from a clean clone (section above, run record of
  release 2.2).
- Release 2.3's change in the specification, interface, model and RTL,
  bit-exact with one another: the two-sample mode from 0x7FA00000 with its
  quiet signal, the crossing mode's 5-bit grouping count from 0x55600000,
  and the three-sample band's moves, with five bench cases at the ports
  judged against the transmitter, each failing on release 2.2's RTL first,
  the trial over starts and offsets and the unit bench's swept cases (run
  record of release 2.3).
- Release 2.3: both levels laid out again by the flow, each whole sign-off
  alone on the machine with SIGNOFF PASS, the released level again from a
  clean clone with `record` comparing, both levels' views and their checks,
  and `make ci` from a clean clone (section above, run record of release
  2.3).
- Release 2.4's change in the specification, interface, model and RTL,
  bit-exact with one another: the two-sample mode's grouping sum and its
  limit from the level and noise sums, with nine bench cases at the ports
  judged against the transmitter, each failing on release 2.3's RTL first,
  and the trial's 255 points of symbols of several levels (run record of
  release 2.4).
- Release 2.4: both levels laid out again by the flow inside the
  utilization tolerance, with synthesis at its highest effort and one
  repair pass in timing-driven placement, each whole sign-off alone on the machine with SIGNOFF PASS, both levels' views and their checks, and `make ci`
  from a clean clone (section above, run record of release 2.4).
- The change after release 2.4 in the specification, interface, model and
  RTL, bit-exact with one another: the T4B code beside the data no longer
  slips the two-sample mode's grouping (every T4B point of the trial and
  four bench cases pass), the two-sample mode's move counts and the
  three-sample band's signed wrong count, with eight bench cases that fail
  on release 2.4's loop and pass, and the room for it from clock gates on
  the SISO's store (run record of the T4B code beside the data, sections 4
  to 6). Both levels laid out again by the flow inside the utilization
  tolerance (63.3% and 62.2%), and `make ci` passed on a clean clone of
  7c89c81 with an empty home folder in 56.4 minutes beside a sign-off run,
  rebuilding both layouts bit for bit (`final.def` SHA-256 6513b95f... and
  dbf71cba...).

Open:
- The derivative's timing loop mutants 0 and 104 of this tree's draw (0
  and 106 of release 2.3's: negative errors of the three-sample band's
  count) survive its bench, which still finds every frame and chip; the
  timing loop's unit bench fails on both (`make timing_loop_band_mutants`,
  in `make ci`), and `signoff/pending` lists them.
- Survivor 8 of the released level's draw and 90 of the derivative's, both
  in the two-sample mode's move counts, survive the top-level bench; the
  timing loop's unit bench fails on both (`make timing_loop_move_mutants`,
  in `make ci`), and `signoff/pending` lists them.
- The derivative's carrier mutant 101 (103 in releases 2.3 and 2.4)
  survives its bench and stays in
  `signoff/pending`: it acts as a CARRIER_FREQ write arriving one cycle
  later, which the interface allows, so no test written from the interface
  can catch it. `make mutant_proof` proves exactly that (run record of the
  carrier mutants). The sign-off's own mutant analysis still counts it, the
  derivative's mutant 94 and the released loader mutant as survivors, since
  its proof leaves every input free.
- The released level's mutants 20 (the status handshake's wait taken out)
  and 98 (bit 2 of the symbol loop's correction cleared while it holds),
  19 and 99 of releases 2.3 and 2.4, survive the top-level bench. The unit benches catch both (`make
  ring_status_mutant`, `make timing_loop_mutant_98`, in `make ci`), and
  `signoff/pending` lists them (specification, section 13).
- The timing loops still lose or repeat symbols at sigma 750 on +/-720, in
  31 of the trial's 408 points at that noise (none in the two-sample mode;
  in the crossing mode, at 2.9995 and 0x55555556, and at 3.005 and 3.01),
  and 81 of them fail the trial's rules (pending row `timing_sigma_750`). At 3.005 samples, below the
  three-sample band, 12 of 34 points at sigma 400 hold a stray sample more
  than half a sample from its edge, as in release 2.2 (`timing_above_three`).
  With the loop word 0x07010211 the
  crossing mode loses symbols at 2.02 samples an interval in 10 of 17
  points at sigma 150, as release 2.2 does (`timing_crossing_gains`). All
  are listed misses of `make timing-crossing-trial` (specification,
  section 5.1).
- At sigma 400 on +/-720 (178 on +/-320) frames are still lost at some
  draws where the received clock moves a sample, since the loops still
  leave a stretch of wrong intervals after each move and a marker that
  falls there in the loader's search is missed. In the two-sample mode the
  frames trial with four draws a point finds every frame at 190 of 192
  points (misses at 0x7FA00000), and two-frame draws at 0x7FBFFFFF and
  0x7FC00000 100 ppm slow lose a frame or the lock at 8 of 24
  (`timing_pair_frames`). In the three-sample band the frames trial finds
  every frame at 128 of 128 points, but at 0x55555556 100 ppm fast from
  0.932 one of eight five-frame draws and one of twelve two-frame draws
  lose a frame (`timing_three_frames`). No symbol is lost there
  (specification, section 5.1).
- The chip cases judged against the transmitter count from the first chip
  that starts at or after sample 0. For some starts the loop's first
  whole chip is the one before (starts 1/8 to 3/8 at 0x7FBFFFFF, 3/8 to
  5/8 at 0x55555556 and 0x5558F98E, in the receiver model), so such a case
  reads every chip one off; the bench cases use other starts, and the
  model's trial, which judges the count's changes, covers those starts.
- Global routing leaves 2 edges of the released level and 32 of the
  derivative one or two tracks over the adjusted capacity on the layouts of
  commit 97e422e, with free tracks, where detailed routing starts (one each
  on release 2.4's). Detailed routing ends clean on both (specification,
  section 14.8).
- The released level's clock tree has grown to 29 to 33 levels with a
  register skew of 0.42 ns at the slow corner (0.26 ns on release 2.4's),
  and its loader buffers' clock pins arrive 0.26 ns after the mean
  register arrival; setup is met, but by less than on release 2.4's
  layout (specification, sections 12.4 and 12.5).
- The post-route repair stops on a tie cell that itself drives an SRAM
  input over 0.06 pF of wire, as it has no stronger size. Release 2.4's
  layouts have none, and the sign-off's slew check has not been run on
  such a pin.
- The released level's one engine decodes 7.29 Mbit/s, below the 7.81 Mbit/s
  that the sample port can deliver at two samples per symbol, so at that
  rate it drops about one frame in fifteen (1 of 20 in the workload run).
  The derivative drops none.
- Two engines never finish a frame in the same cycle, so the bench shows the
  nearest legal case (both engines holding decoded frames at once). That the
  derivative's mask was cleared during a load, not early in the decode,
  rests on the specification's load length. After a ring reset the bench
  times the arrival of CHIP_FREQ only, not of every register.
- The ECO'd layouts take longer in the DRC deck than release 2.0's, for a
  cause not found: the first part of the extra rules ran 10,227 s for the
  derivative and 5,350 s for the released level in release 2.1's
  sign-offs, each alone on the machine, while release 2.0's whole DRC
  checks had ended 7,698 s and 4,269 s into their sign-offs (run records
  of release 2.0 and 2.1). The derivative's whole sign-off took about 3.3 hours
  alone. On release 2.2's new layouts the DRC checks ended 2,767 s
  (released) and 5,649 s (derivative) into their sign-offs.
- The sign-off's `--release` bars were not run for any release: they allow
  nothing open, and `signoff/pending` holds eleven open rows.
- Bench simulation time: with the eight cases added after release 2.4 the
  released level's runs took 67 s and the derivative's 94 s in the
  sign-off runs of commit 7c89c81, each beside other runs on the machine;
  release 2.4's had taken 26.0 s and 36.8 s alone. No run alone has
  measured them against the 40 s of finding E4, and they are likely over
  it, which makes the sign-off's gate and mutant simulations slower.
- The derivative's whole sign-off was not run on the layout of commit
  97e422e: 26 of its checks passed in one run and LVS in another, and its
  DRC deck was not run. Its views were written from
  that run's parasitics.
- The data channel shares the quadrature arm with the ranging chips, so at
  four symbols per chip the data dominates the prompt chips and the workload
  case's code phase decisions are not the transmitted phase.
- The kit's density rules were not run: they belong to the chip after its
  fill. The SRAMs are black boxes in DRC and LVS, so no check sees their own
  layouts; the bank gap is sized from their layout by hand (specification,
  section 12.2).
- Some compare points of the sign-off's RTL check rest on 20,000 random
  cycles (`u_carrier.product_is`), not a proof: 41 of 46,447 on the
  released level and 43 of 77,098 on the derivative, in the whole sign-offs of
  release 2.4.
- No run of the testbench puts a core reset in the one cycle after a
  dispatch, so a dispatch strobe without a reset is shown at power-up
  only, by the four-state runs (`tests/bench_x/README.rst`). At the
  released level its extra dispatch entry changes no output in two states:
  the twelve runs from all ones passed with it on commit 053d83f.
- The ring reset sweep across a transfer (review finding R8) and the
  status-word case R15 are zero-delay simulations: they check the logic of
  the crossings, not metastability or skew between the bits.
- The flow's grid analysis reads about five times the sign-off's drop at
  equal power; the integration notes take the flow's figure for the
  block's share of 1.5%.
- The Liberty models leave out the bounded reset inputs and the bounded
  crossing from clk to ring_clk, and read those checks 1.1 to 2.6 ns looser
  than the block (integration notes, sections 7 and 9.5).

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), a synthesis tool, a place-and-route tool, a
simulator and an equivalence checker, OpenROAD for pictures and checks,
KLayout for the GDS, SymbiYosys with Yices for the carrier mutant proofs,
Verilator, Python 3 with NumPy, GNU patch, and the IHP SG13G2 kit at `$PDK_ROOT`. The
tools of each step, their versions and their command lines are described in
`tools/`.

## Commands

The test command, which CI runs on a clean clone:

    make ci

It runs both levels side by side, the released one at 6 threads and the
derivative at 9, each writing its log to its build folder (`build/ci.log`,
`build/dual/ci.log`). For each level it runs the testbench, coverage and
mutants under the sign-off command, the flow at full size through detailed
routing and the post-route repair with its route check, the floorplan check
on the placed and final layouts, the early sign-off on the placed DEF, the
equivalence check of the final netlist against the RTL, the scan shift and
reset checks, the testbench in four states (`make bench_x`) and the loop
report; with the derivative also the four-state bench's bad input (`make
bench_x_bad`); with the released level also the model's
self-checks (`make model-check`, `make t4b-check`, `make t4b-check-bad`,
`make timing-check`, `make timing-check-bad`, `make
timing-crossing-trial`), the timing loop's unit bench and its six mutants
(`make timing_loop`, `make timing_loop_mutant`, `make
timing_loop_mutant_98`, `make timing_loop_band_mutants`, `make
timing_loop_move_mutants`), the ring reset sweep, the status handshake's
sweep with its bad input and mutant (`make ring_status`, `make
ring_status_bad`, `make ring_status_mutant`) and the mutant proofs. `make signoff` rebuilds each level to
GDS and runs its whole sign-off, one after the other, since two do not fit
in the machine's 47 GB side by side (`make signoff-level` for the level
that `LEVEL` names; the derivative's took 2.2 hours on release 2.0's
layout, 4.1 hours on the ECO'd one, 1.6 hours on release 2.2's and 1.5
hours on release 2.3's, with
up to 45 GB in use), `make handoff` writes the views for the
chip integrator and `make check_views` checks them. A stage is rebuilt when
the content of its inputs changes. Every target takes
`LEVEL=evenlode_rxb_dual` for the derivative. Other targets: `make model`,
`make synth`, `make place`, `make placed_paths`, `make route`, `make eco`,
`make gds`, `make layout_picture`, `make ir_crossings`, `make route_fill`,
`make report_clocks`, `make report_path`, `make current`, `make
equivalence`, `make mutant_proof`, `make mutant_proof_bad`.
