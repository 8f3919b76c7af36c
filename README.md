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

![layout](runs/layout.png)

The final database of run signoff-r (see below), drawn by `make
layout-picture`: standard cells coloured by unit, the nine SRAM macros
outlined (lane 0's banks on the north edge, lane 1's and the moduli table
on the south edge), the first seven buffer levels of the `clk` tree in
yellow, and the legend in the empty TSV keep-out, with the supply grid left
out. runs/congestion-r.png shows the global-route congestion of the same
run at the keep-out's west corners (`make congestion-picture`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The run records are in
[runs/](runs/README.rst).

## Targets and results

Every figure in the table is from run signoff-r, one `make signoff
FLOW_CORES=8 THREADS=6 SIGNOFF_FLAGS=--record` in a clean clone of commit
be9af2b, advanced to ae3094b before its detailed route (the commits in
between change only the ECO's port register step, CI, a script outside
the flow and documents), unless the row names another run. Its record is
runs/route-r11.rst. Timing is `signoff`'s, at SS (909 ps), TT and FF with
27 ps uncertainty, 5% OCV (10% on the SRAMs) and the parasitics extracted
from the layout. The SRAM views are typical only, so every figure that
rests on their timing or power is an estimate.

| Target | Limit | Result |
|---|---|---|
| Full `signoff run`, both modes, SS / TT / FF | SIGNOFF PASS | FAIL: 24 checks pass; drc and clocks fail only because nothing fails under their pending rows any more (the rows are removed since); open: slack |
| Setup at SS / TT / FF | WNS 0 | −40.6 ps at SS on 88 of 32,131 endpoints in func, lane 1's accumulator (`weight_significand_stage1` to `magnitude_stage2`) and four more stage pairs (open); +144.1 / +210.5 ps at TT / FF; the shift mode passes |
| Hold at SS / TT / FF | WNS 0 | +6.6 / +6.7 / +3.6 ps, both modes |
| Port skew, `clk` at SS / TT / FF | 45.45 ps | +30.0 / +26.4 / +24.1 ps, at the core reset register; `reg_clk` +4.4 ps |
| Clock slew at TT | 60 ps at register clock pins | 49.4 ps; at SS no register clock pin over 60 ps, the slowest 55.5 ps (own report) |
| `clk` insertion delay and skew at SS (own report) | skew about 60 ps, mean under 400 ps | 363.8 to 422.0 ps, mean 393.8, skew 58.1 ps; tree stage 407.8 to 464.7 ps, mean 432.7 |
| Hold buffers | about 460 | 1,172: 868 at the tree, 249 at global route, 55 in the ECO (missed) |
| Global route | no overflow | none, after 10 extra iterations; setup −76.7 ps and hold +4.9 ps after its repair |
| Detailed route | no violation | first route clean after iteration 5 (82 min on 8 threads, peak 22.6 GB); the ECO's route clean after iteration 4, in a second attempt; `signoff` routing passes |
| drc (the kit's deck, 108 of 540 windows) | no violation | passes with every clock wire at the minimum width; M9.W.5 passes with the bundled M9 straps |
| lvs (metal and vias traced to the cells' pins; the kit has no LVS deck) | no short or open | passes |
| Electrical (slew, capacitance) | the Liberty and SDC limits | passes |
| Static IR drop at back-to-back sweeps | 2.4% | VDD 1.05% (7.4 mV), VSS 1.93% (13.5 mV) at 117.15 mW (an estimate) |
| `signoff` power at full load | — | 117.15 mW with the SRAMs' stated power (an estimate) |
| Idle and half-rate power over full load | at most 15% and 60% | 10.90% and 61.04% of full-load standard-cell power at TT, gate-level activity on the final netlist with extracted parasitics; half-rate missed, check-power-ratio fails (signoff-q the same; commit edb10bc reads 7.24% and 59.15% at global route in trial bal-1); doc/power.rst |
| Bank enable, full load / idle | at most 30% / none | 24.14% for the worst of 8 banks / none in the idle run |
| Clock-gated flops | at least 92% | 97.35% |
| SLVT cells | at most 35% | 10.25% |
| Scan shift simulation of nine chains (Icarus) | every chain flushes | 9 of 9 chains, 15,401 flops, on the final netlist; the selftest's crossed chains fail |
| No control output unknown after reset (Icarus) | none | 0 of 2,248 checked edges on the final netlist |
| Share of 2,048 points | 1,060 cycles | 1,060 |
| Box change of 2,048 points | 8,192 cycles | 4,181 (counted from the request at the port) |
| Scaled-point latency with `out_ready` high | 8 cycles | 8 on every checked beat (the bench's check, passing in signoff-r) |
| Line and branch coverage | 90% | 98.32% and 96.88% |
| Mutants caught, all / control | 85% / 70% | 27 of 30 (90%) / 17 of 20 (85%); the six survivors are listed below |
| Cells | about 52,000 | 127,560 after synthesis (missed, see runs/synth-lanes.rst) |
| Die area | 49,600 to 50,600 um2 | 50,583 um2 (266.112 x 190.080 um) |
| `make signoff` from a clean clone | about 5 hours | about 4 h 55 min on 8 threads from the stage times (its first detailed route was stopped by the end of a working session and run again), 25 minutes of it a stopped attempt of the ECO's route; signoff-q 5 h 15 min |

The four-state reset check runs on the synthesized netlist, because Icarus
cannot compile two constructs of `rtl/fp_exp.sv` (a part-select of a function
result and an unpacked-array default). The RTL was frozen at commit b5c527d
(the outline is in the plan's floorplan section); from there on an RTL
change needs a reason from a report, a review or a failing test. The last
such changes mend the box-change loop's moduli reads when two rows start in
one window, keep `in_ready` high at a share's first beat when a register
write lands on its edge, give every register-file and loop load one copy
of the core reset that asserts on a `clk` edge (8066efc), and bring the
one-lane build's latency to 8 cycles (5d6224c). Each has a test that fails
on the RTL before it. The two-lane netlist that the flow synthesizes from
5d6224c is that of 8066efc line for line, apart from source-line
attributes, so run signoff-t is the layout of both.

The design is not signed off. What stays open, with its best figure and
cause (the rows of `signoff/pending`):

- setup: −40.6 ps at SS in the functional mode on 88 endpoints, in five
  stage pairs: lane 1's accumulator (`weight_significand_stage1` to
  `magnitude_stage2`, 14 endpoints), `u_lane[1].u_lane.u_magnitude`
  (−36.5 ps), `u_box_loop.own[1].u_add` (−33.2 ps),
  `u_lane[0].u_lane.u_scale_im` (−26.6 ps) and `u_lane[1].u_lane.u_energy`
  (−18.0 ps). TT, FF and the shift mode pass, and hold passes everywhere.
  On the worst path the extracted clock arrivals without derates are only
  16.3 ps apart, but the 5% derate on the clock paths, which part at the
  trunk's second buffer (branches 15 and 17), adds 42.8 ps after
  reconvergence credit.
  The ECO repairs on the first route's SPEF but reads the nets that it
  changes without wires, so it printed −2.7 ps where sign-off read
  −40.6 ps; a session that estimates those nets from their incremental
  global route read −45.3 ps after the same repair on signoff-q (probe in
  runs/route-r11.rst, not committed). The paths into the failing gates
  hold by only 17 to 35 ps, which leaves no room to clock those gates
  later (probe in the same record). Commit edb10bc reads −53.7 ps after
  global route against −76.7 ps; run signoff-s, a clean `make signoff` of
  it, was in its detailed route when this was written.
- The ECO's route stops on a pin without an access point (DRT-1231),
  `u_box_loop.add_b[32]$_DFF_P_/SE` in both signoff-q and signoff-r, a
  flop that the ECO did not touch and whose own net keeps its wire; the
  stage then frees the wires round that pin and routes again (25 minutes
  lost in each run). The cause is not found.
- Half-rate power: 61.04% of full load against 60% (check-power-ratio
  fails). In signoff-q's idle run the clock tree kept 7.22 mW, 4.10 mW of
  it in the 1,373 balance buffers ahead of the clock gates, which run in
  every cycle. Commit edb10bc puts 1,068 of them below their gates, and
  trial bal-1 read 59.15% (idle 7.24%) at global route with placement
  estimates; not yet judged on a routed run (signoff-s).
- Hold buffers: 1,172 against an aim of about 460.
- Cells: 127,560 against the specification's estimate of about 52,000,
  and the locked cells limit of 104,000 is twice that estimate.
- Mutants that the bench does not catch in signoff-r (each still wants a
  better test): `u_input.walk_enable` with the overrun term stuck at 1
  (rtl/pme_input.sv:103); bit 23 of an exponent sum in `u_box_loop.u_exp`
  stuck at 0 (rtl/fp_exp.sv:103); the register read clock gate's enable
  stuck at 1 (rtl/clock_gate.sv:8); in control logic, a reset constant of
  `u_box_loop.recip_valid` inverted (rtl/pme_box_loop.sv:1376), the
  `!tensor_busy` term of `tensor_accept` stuck at 1
  (rtl/pme_box_loop.sv:146), and the reset of `out_valid`'s conversion
  stuck at 0 (rtl/pme_out_buffer.sv:131).
- Gaps in the tests: the top-level cases load the same moduli table for
  all three axes, so an exchange of axes is seen only by the box unit
  bench; the reset-arrival bench (`tb_reset_skew`) gives the clock-gate
  enables a late reset only, so the opposite order (answered but not
  carried out) is shown by its defect copies alone, and the mask on the
  moduli table's write enable has no test; the one-lane build is tested
  only in the stream unit bench around a real lane, its longer wait for
  the lane to empty before a loop has no test, and it has never been laid
  out; the stream bench's sustained check allows 1,060 cycles where its
  own count gives 1,059, and counts stalls only while a sweep is active.

Run signoff-q (a77db51, runs/route-r10.rst) is the run before: its
double-width clock wires on M6 and M7 failed M6.W.3 and M7.W.3, and the
ECO's port register step made 64 port registers of `u_out_buffer` up to
95.8 ps late, with hold misses into `out_data`. Run signoff-o (fc2ea0c,
runs/route-r9.rst) is the one before that: its
double-width clock wires on M4 and M5 left 412 router violations, 6 open
clock nets and 1,459 spacing markers at sign-off, and its grid's feed
points stopped the drop analysis (pdngen had laid three of the five
straps of each M9 bundle, which commit b391ad5 reads from the database).
Run signoff-n (da49e43, runs/route-r7.rst) is the first full sign-off,
with setup at −200.2 ps, 1,152 router violations and 57 shorts.

Runs marked "database not kept" were made on a machine that was replaced
before their databases could be rebuilt. Every open sign-off item stands
in `signoff/pending`.

## Test

    make test

runs the reference model's own checks, the unit benches, a Verilator lint
of the RTL and `signoff run signoff/pme_engine.toml --only lock,design,bench`.
CI (`.ci/run`) runs that and coverage with mutants, beside synthesis and the
flow through placement with `make flow-ci`, which also runs
`signoff run --early` on the placed database and the floorplan check,
these last checks side by side. On commit 7f33e61 a clean clone's CI took
2,021 s (34 min) with an empty HOME, beside a full run's router on 6
threads: the bench 225 s and the mutants 490 s, both beside the flow,
which took the whole time (ec2ddb7, beside two routers: 2,022 s; 9ac4d26,
beside one router: 1,892 s; bea123c,
before the checks ran side by side: 2,207 s). Global placement is about 95% of the placement stage,
and took as long on 4 threads as on 8 (runs/route-r10.rst), so CI stays
well above its aim of 20 minutes.

`make unit-selftest` runs the box and control unit suites on copies of
`rtl/` that each carry one known defect (the lists in their
`run.sh`), every one of which must fail; CI runs it after the mutants.

Other targets: `make cases` (regenerates `tests/cases/` from the model),
`make synth` (`LANES=1` for the sizing run), `make floorplan`, `make place`,
`make check-floorplan`, `make check-selftest` (each own check against a bad
input), and the own checks `check-gating`, `check-slvt`, `check-reset-x`,
`check-bank-duty`, `check-power-ratio` and `check-port-skew`.

Layout and sign-off, outside CI: `make stitch`, `make cts` (tree and its
repair), `make route` (global and detailed), `make finish` (ECO, fill),
`make gds`, `make views` (GDS, LEF, Liberty per corner, the netlist without
and with the physical cells, SPEF, SDC),
`make scan-sim` and `make scan-sim-selftest`, and `make signoff`, which
rebuilds everything to GDS, runs `signoff run` in both modes and the own
checks, and writes `build/signoff/summary.txt`. In run signoff-r it took
about 4 h 55 min on 8 threads (runs/route-r11.rst): placement 24 minutes,
the tree and its repair 18, global routing 25, the detailed route 82, the
ECO 6 and its route 79 (two attempts), finishing to the views 10 and the
sign-off run about 47. `ROUTE_END_ITER` (default 20) and
`ECO_ROUTE_END_ITER` (default 8) set the last iteration of each detailed
route. `make power-report` writes doc/power.rst from a run's outputs, and
`make liberty-ports` compares the Liberty views' port timing with the
block's own (`make signoff` runs it after the own checks). `make integration-notes` writes doc/integration.rst from a
run's outputs and that comparison (`INTEGRATION_NOTES_ROOT`, `_RUN`,
`_COMMIT` and `_PORTS`), and `make integration-notes-selftest` holds it to
copies of them with one cut short, one unparsed and one missing.
`make grid-estimate` compares variants of
the upper grid by an estimate of their drop (not a sign-off figure).

## Tools

The project needs `signoff`, the sign-off command installed on the
development machines (only its SIGNOFF PASS signs the design off), and
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`) and its ASAP7 platform,
Yosys with the slang front end, Verilator, Icarus Verilog, Python 3 with
NumPy, and ImageMagick for the layout pictures.
