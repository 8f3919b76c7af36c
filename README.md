# pme_engine

`pme_engine` is the PME virial and energy reduction engine of a
molecular-dynamics accelerator chiplet. It takes its share of the half
spectrum from the forward FFT, two FP32 complex points a cycle, scales each
point by the influence function for the inverse FFT, and sums the reciprocal
energy and the six-component virial once per sweep. A box-change loop
recomputes the influence factors and virial coefficients of the share into
eight factor banks when the box changes. The block is flat, in ASAP7 at
1.1 GHz (909 ps at SS), with nine SRAM macros, ORFS synthesis and the
project's own OpenROAD stages.

![routed layout](runs/route.png)

The routed database of run drt-h (before the ECO); the placed one is runs/place.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The run records are in
[runs/](runs/README.rst).

## Targets and results

Placement figures are from run ci-r2 (commit 95a202a, `make flow-ci` in a
clean clone, after run ci-r1 of `.ci/run` at 4419e4a), the bench figures
from commit 6e24448. Timing is at SS (909 ps,
27 ps uncertainty, 5% OCV, 10% on the SRAMs) on the placed database with
estimated parasitics and ideal clocks. The SRAM views are typical only, so
every figure that rests on their timing is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, placed | WNS no worse than −45 ps | WNS −1.8 ps, TNS −4 ps | ci-r2 |
| Setup and hold after the clock tree, placement parasitics | — | setup WNS −16.9 ps, TNS −0.083 ns; hold WNS −0.5 ps, 2,619 hold buffers | cts-f, cb16cd0 (RTL b5c527d) |
| Port skew after the clock tree (own script) | 30 ps from the clock's mean | `clk` +34.2 ps at SS (14 late `u_out_buffer` flops, missed), 29.7 ps at FF; `reg_clk` −6.3 ps | cts-f, cb16cd0 |
| Insertion delay after the clock tree, `clk` / `reg_clk` at SS | — | 386.8 to 570.0 ps, mean 465.0 / 130.9 to 141.0 ps | cts-f, cb16cd0 |
| Port skew after detailed routing, before the ECO (own script, extracted parasitics) | 30 ps from the clock's mean | `clk` +90.3 ps at SS and +78.9 ps at FF (the same 14 `u_out_buffer` flops, missed); `reg_clk` −5.4 ps | drt-h, 4509fb5 |
| Insertion delay after detailed routing, `clk` / `reg_clk` at SS | — | 367.3 to 525.7 ps, mean 430.4 / 129.2 to 138.8 ps | drt-h, 4509fb5 |
| Scan shift simulation of nine chains (Icarus) | every chain flushes | 9 of 9 (15,401 flops) on the clock-tree netlist; a crossed pair fails chains 2 and 6 | cts-g, e376182; selftest at d8b8352 (database not kept) |
| Global route overflow | none | 0, after 71 minutes of iterations with half of M2 and 35% of M3 reserved; worst slack with its parasitics −238.7 ps setup, −76.0 ps hold, no repair (grt-f: −317.5 and −99.0) | grt-h, 84c3c89 |
| Detailed route | no violation | 10 router violations after 9 iterations (2 h 19 min on 10 threads), 1,112,563 um; no antenna violation (the kit has no antenna rules) | drt-h, 84c3c89 |
| Setup and hold after routing, extracted parasitics | WNS 0 | before the ECO −323.7 ps setup, −80.1 ps hold; after its repair −73.0 ps setup (414 endpoints), +5.0 ps hold, before the ECO's routing | eco-h, 4509fb5; the same repair in eco-i, 162133c |
| Setup and hold after routing, both modes, `signoff` | sign-off PASS | not run yet: the ECO's detailed route stopped on DRT-1231 in eco-h and eco-i, and its rerun (eco-j) was still routing when this was written | eco-h, eco-i, eco-j |
| Share of 2,048 points | 1,060 cycles | 1,060 | bench, 6e24448 |
| Box change of 2,048 points | 8,192 cycles | 4,181 (counted from the request at the port) | bench, 6e24448 |
| Scaled-point latency with `out_ready` high | 8 cycles | 8 on every checked beat | bench, 6e24448 |
| Cells | about 52,000 | 127,574 before scan (missed, see runs/synth-lanes.rst) | cts-f synthesis, b5c527d |
| Utilization, cells and macros over the core less the keep-out | 54% | 53.1% (die 266.112 x 190.080 um, the frozen outline) | cts-f floorplan, b5c527d |
| Placed utilization by region (west, below, east of and above the keep-out) | west not much above the die | die 45.9%, west 45.7%, below 50.5%, east 43.3%, above 44.9% | ci-r2 |
| Clock-gated flops | at least 92% | 97.35% | ci-r2 placed netlist; 97.35% again on the b33e6fd clock-tree netlist |
| SLVT cells | at most 35% | 4.1% | ci-r2 placed netlist; 6.36% on the b33e6fd clock-tree netlist |
| Bank enable, full load / idle | at most 30% / none | 24.14% for every bank / none in 6,000 idle cycles | gate-level activity of the routed netlist before the ECO, drt-h (4509fb5); the same on cts-f |
| Idle and half-rate power over full load | at most 15% and 60% | 6.08% and 57.57% of 70.7 mW at TT on the routed netlist before the ECO with extracted parasitics (6.06% and 57.61% of 67.7 mW on the clock-tree netlist of cts-f) | drt-h, 4509fb5 |
| Static IR drop at back-to-back sweeps | 2.4% | not run | |
| No control output unknown after reset (Icarus) | none | 0 of 2,248 checked edges (the RTL does not compile in Icarus, see below) | ci-r1 synthesized netlist |
| Line and branch coverage | 90% | 98.32% and 96.88% | coverage and mutants, b5c527d |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 24 of 30 (open) / 15 of 20 | coverage and mutants, b5c527d |
| `signoff --early` on the placed database | PARTIAL with no failure | PARTIAL, lock, placement, constrained, exceptions and sdc pass | ci-r2 |

The four-state reset check runs on the synthesized netlist, because Icarus
cannot compile two constructs of `rtl/fp_exp.sv` (a part-select of a function
result and an unpacked-array default). The design is not signed off. The RTL is frozen at commit b5c527d (the
outline is in the plan's floorplan section); from there on an RTL change
needs a reason from a report, a review or a failing test. The layout has been rebuilt
from synthesis through scan stitching, the clock tree and its repair (run
cts-g), global routing (run grt-h) and detailed routing (run drt-h, 10
router violations left); the ECO on extracted parasitics repaired hold and
most of setup (−73.0 ps left); its own detailed route stopped twice on
the same pin left without an access point (runs eco-h and eco-i), and its
rerun that routes such a pin's net anew (run eco-j) was still routing when
this was written, so no
final database, GDS, hand-off view or `signoff` result exists yet
(runs/route-r3.rst). The global route's
slack loss is diagnosed in runs/route-r2.rst: crowding at the keep-out's
corners that detours clock nets (the port registers' clock among them,
hence the port skew), and the lane-1 accumulator spread round the south
SRAMs with leaf clock buffers placed across that field.
Runs marked "database not kept" were made on a machine that was replaced
before their databases could be rebuilt. Every open item stands in
`signoff/pending` or `tb/pending`.

## Test

    make test

runs the reference model's own checks, the unit benches, a Verilator lint
of the RTL and `signoff run signoff/pme_engine.toml --only lock,design,bench`.
CI (`.ci/run`) runs that, then coverage and mutants, then synthesis and the
flow through placement with `make flow-ci`, which also runs
`signoff run --early` on the placed database and the floorplan check.

Other targets: `make cases` (regenerates `tests/cases/` from the model),
`make synth` (`LANES=1` for the sizing run), `make floorplan`, `make place`,
`make check-floorplan`, `make check-selftest` (each own check against a bad
input), and the own checks `check-gating`, `check-slvt`, `check-reset-x`,
`check-bank-duty`, `check-power-ratio` and `check-port-skew`.

Layout and sign-off, outside CI: `make stitch`, `make cts` (tree and its
repair), `make route` (global and detailed), `make finish` (ECO, fill),
`make gds`, `make views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC),
`make scan-sim` and `make scan-sim-selftest`, and `make signoff`, which
rebuilds everything to GDS, runs `signoff run` in both modes and the own
checks, and writes `build/signoff/summary.txt`. It does not finish
in one working session: in runs cts-f, grt-h and drt-h synthesis to the
repaired clock tree took 37 minutes on 8 threads, global routing 71
minutes and detailed routing 2 h 19 min on 10 threads (with 45 GB of
memory at its peak), and the ECO (whose own detailed route passes over
the whole die again), extraction, GDS and the sign-off run come on top.

## Tools

The project needs `signoff`, the sign-off command installed on the
development machines (only its SIGNOFF PASS signs the design off), and
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`) and its ASAP7 platform,
Yosys with the slang front end, Verilator, Icarus Verilog, and Python 3 with
NumPy.
