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

The routed database after the ECO, run eco-k (commit f3aad44); the placed one is runs/place.png, and runs/route-n.png is the first detailed route of run signoff-n (commit da49e43), with the wider upper grid.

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
| Port skew on the final database (own script, extracted parasitics) | 30 ps from the clock's mean | `clk` +88.4 ps at SS and +76.8 ps at FF (the same 14 `u_out_buffer` flops, missed); `reg_clk` −5.3 ps; `signoff` clocks: +88.4 / +81.3 / +76.8 ps at SS / TT / FF against 45.45 ps; `signoff` clocks on signoff-n's first detailed route, before the ECO: +103.8 / +92.9 / +86.2 ps at SS / TT / FF | signoff-k, 5bdcc23; ir-n on signoff-n, da49e43 |
| Insertion delay on the final database, `clk` / `reg_clk` at SS | — | 367.3 to 523.7 ps, mean 429.2 / 129.3 to 138.7 ps | signoff-k, 5bdcc23 |
| Scan shift simulation of nine chains (Icarus) | every chain flushes | 9 of 9 (15,401 flops) on the final netlist, 850 s; the selftest's crossed chains fail | signoff-k, 5bdcc23 |
| Global route overflow | none | 0, after 71 minutes of iterations with half of M2 and 35% of M3 reserved; worst slack with its parasitics −238.7 ps setup, −76.0 ps hold, no repair (grt-f: −317.5 and −99.0); with the settings of da49e43, 421 after 3 extra iterations, 304 of 393 report units at the keep-out's south-west corner, and 0 after 99 (5,439 s), worst slack with its parasitics −289.1 ps setup, −130.9 ps hold, no repair | grt-h, 84c3c89; grt-q, da49e43 settings on the tree of 87ea287; signoff-n, da49e43 |
| Detailed route | no violation | drt-h: 10 router violations after 9 iterations (2 h 19 min on 10 threads). After the ECO, every wire routed again: 248 left after 13 iterations (3 h 17 min), all at the keep-out's west corners, 1,101,758 um; no antenna violation (the kit has no antenna rules) | drt-h, 84c3c89; eco-k, f3aad44 |
| Setup and hold after routing, extracted parasitics | WNS 0 | before the ECO −323.7 ps setup, −80.1 ps hold; after its repair −73.0 ps setup (414 endpoints), +5.0 ps hold, before the ECO's routing | eco-h, 4509fb5; the same repair in eco-k, f3aad44 |
| Full `signoff run`, both modes, SS / TT / FF | SIGNOFF PASS | FAIL: 20 checks pass; routing (25 rule items, 63 shorts) and lvs (27 shorts) at the keep-out's south-west corner; ir; slack (setup −146.5 ps, 507 endpoints; hold −34.0 ps on `scan_in`); clocks (port skew, clock slew at TT up to 342.9 ps on 352 pins); electrical (165 slew pins at SS); sdc (scan port budgets in func, since mended: partial-k); drc passes on 108 of 540 windows; mutants open | signoff-k, 5bdcc23; partial-k |
| Share of 2,048 points | 1,060 cycles | 1,060 | bench, 6e24448 |
| Box change of 2,048 points | 8,192 cycles | 4,181 (counted from the request at the port) | bench, 6e24448 |
| Scaled-point latency with `out_ready` high | 8 cycles | 8 on every checked beat | bench, 6e24448 |
| Cells | about 52,000 | 127,574 before scan (missed, see runs/synth-lanes.rst) | cts-f synthesis, b5c527d |
| Utilization, cells and macros over the core less the keep-out | 54% | 53.1% (die 266.112 x 190.080 um, the frozen outline) | cts-f floorplan, b5c527d |
| Placed utilization by region (west, below, east of and above the keep-out) | west not much above the die | die 45.9%, west 45.7%, below 50.5%, east 43.3%, above 44.9% | ci-r2 |
| Clock-gated flops | at least 92% | 97.35% on the final netlist | signoff-k, 5bdcc23 |
| SLVT cells | at most 35% | 8.23% on the final netlist | signoff-k, 5bdcc23 |
| Bank enable, full load / idle | at most 30% / none | 24.14% for every bank / none in 6,000 idle cycles, gate-level activity of the final netlist | signoff-k, 5bdcc23 |
| Idle and half-rate power over full load | at most 15% and 60% | 6.06% and 57.69% of 70.9 mW standard-cell power at TT on the final netlist with extracted parasitics; `signoff` power 112.45 mW with the SRAMs (an estimate: typical-only SRAM views) | signoff-k, 5bdcc23 |
| Static IR drop at back-to-back sweeps | 2.4% | VDD 1.57% (11.0 mV), VSS 1.72% (12.0 mV) at 112.65 mW with the grid of da49e43 (15 um M9 straps, an M8 strap every 3.125 um), on the first detailed route before the ECO (met; an estimate, since the SRAM power is the stated figure); earlier VDD 5.06%, VSS 9.18% with the first grid, and 2.92%, 3.49% with 10 um M9 straps and M8 every 10 um | ir-n on signoff-n, da49e43; signoff-k, 5bdcc23; ir-g1, 952f006 |
| No control output unknown after reset (Icarus) | none | 0 of 2,248 checked edges on the final netlist (the RTL does not compile in Icarus, see below) | signoff-k, 5bdcc23 |
| Line and branch coverage | 90% | 98.32% and 96.88% | coverage and mutants, b5c527d |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 (the testbench's rounding run and longer core resets) | mutants-r3, 804b9dc |
| `signoff --early` on the placed database | PARTIAL with no failure | PARTIAL, lock, placement, constrained, exceptions and sdc pass | ci-r2 |

The four-state reset check runs on the synthesized netlist, because Icarus
cannot compile two constructs of `rtl/fp_exp.sv` (a part-select of a function
result and an unpacked-array default). The design is not signed off. The RTL is frozen at commit b5c527d (the
outline is in the plan's floorplan section); from there on an RTL change
needs a reason from a report, a review or a failing test. The layout has been built
from synthesis through scan stitching, the clock tree (cts-g), global
routing (grt-h), detailed routing (drt-h), the ECO on extracted parasitics
with every wire routed again from the guides (eco-k), finishing, GDS and
the hand-off views, and `make signoff` ran the full `signoff run` in both
modes with the own checks on it (signoff-k, runs/route-r4.rst). It is not
signed off: the router left 248 violations, all at the keep-out's west
corners where the placement stage's detour buffers crowd; the static drop
is 5.06% and 9.18% against 2.4%, mostly in the upper grid; setup misses by
146.5 ps on the lane-1 accumulator; the output buffer's port registers are
88 ps late, their clock running round the keep-out's south-west corner;
clocks behind lane-1 gates are slow at TT; and `scan_in` misses hold in
the shift mode, since the flow's constraints leave it unbudgeted. Each of
these needs a change at the grid or placement stage and a full rebuild
(runs/route-r4.rst says which).

Commit 952f006 makes those changes: a stronger upper grid, clock
repeaters, less global-route capacity at the keep-out's corners and
edges, a one-pass first detailed route, and the ECO's repair of `scan_in`
hold. A `make signoff` from a clean checkout of it (signoff-m) passed
synthesis, placement and the clock tree, but its global route was still
removing overflow after 3.5 hours (146 extra iterations against 88 in
grt-h), so it gives no sign-off result yet; runs/route-r5.rst records it.
The cause was found in scratch global routes on the same tree (runs
grt-x, runs/route-r6.rst): the keep-out's region adjustments overlapped
gcells of zero capacity, where the router's reduction underflowed
(GRT-0114) and left it several times the layers' real resources, and the
detour buffers' wider spread made each extra iteration about three times
slower. Commit da49e43 drops the region adjustments, returns the detour
spread to 8 positions, lets the global route keep its guides with any
overflow left, caps the ECO's route at iterations 0 to 8, and widens the
upper grid again (15 um M9 straps, an M8 strap every 3.125 um). Even so a
global route of that commit with 3 extra iterations leaves 421 overflow,
mostly at the keep-out's south-west corner and through its obstruction
(run grt-q), and with its parasitics the 14 `u_out_buffer` port flops are
still +74.7 ps late. A `make signoff` from a clean checkout of da49e43
(signoff-n) passed synthesis to the repaired tree in 36 minutes, and its
global route removed every overflow after 99 extra iterations (5,439 s
with pin access), its first detailed route took 39 minutes, and its ECO
took setup from -296.1 to -119.8 ps with hold met, by the first route's
parasitics. The run was then restarted in the same clone at commit
7aff7d0 with `ECO_ROUTE_END_ITER=3`, so that it can reach sign-off within
the session; its ECO route's first iteration left 46,912 violations
(eco-k: 42,852), and at that pace the run ends after the session, so it
gives no full sign-off result yet.
Sign-off's drop check on its first detailed route (run ir-n) reads VDD
1.57% and VSS 1.72%, within 2.4%; its clock checks there read port skew
+103.8 ps at SS on the same 14 flops and clock slew at TT 155.3 ps on 154
pins (signoff-k: 342.9 ps on 352).
Sign-off's drop check on signoff-k's routed database with the new M8 and
M9 straps added reads 2.92% and 3.49% (run ir-g1), still over 2.4%. The
figures in the table stand from signoff-k except where a row names
another run.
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
in one working session: in runs cts-f, grt-h, drt-h, eco-k and
signoff-k synthesis to the repaired clock tree took 37 minutes on 8
threads, global routing 71 minutes, detailed routing 2 h 19 min on 10
threads (45 GB of memory at its peak), the ECO with its route from the
guides 3 h 24 min, and finishing, GDS, views and the sign-off run with the
own checks about 50 minutes. The detailed route before the ECO now stops
after its first pass, which took 29 minutes in drt-h, and the global
route of signoff-n took 91 minutes. `ECO_ROUTE_END_ITER` (default 8) sets
the ECO route's last iteration, for a run that must fit a working session.
`make grid-estimate` compares variants of
the upper grid by an estimate of their drop (not a sign-off figure).

## Tools

The project needs `signoff`, the sign-off command installed on the
development machines (only its SIGNOFF PASS signs the design off), and
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`) and its ASAP7 platform,
Yosys with the slang front end, Verilator, Icarus Verilog, and Python 3 with
NumPy.
