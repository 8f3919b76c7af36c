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

The final database of run signoff-v (see below), drawn by `make
layout-picture`: standard cells coloured by unit, the nine SRAM macros
outlined (lane 0's banks on the north edge, lane 1's and the moduli table
on the south edge), the first seven buffer levels of the `clk` tree in
yellow, and the legend in the empty TSV keep-out, with the supply grid left
out. runs/congestion-t.png shows the global-route congestion of run
signoff-t, whose global route signoff-v shares, at the keep-out's west
corners (`make congestion-picture`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The run records are in
[runs/](runs/README.rst).

## Targets and results

Every figure in the table is from run signoff-v, unless the row names
another run: `make signoff FLOW_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record`
in a clone of commit 8066efc with `flow/eco.tcl` of 6cc385b (the ECO of
HEAD; later commits change its comments only), committed there as 059ee59,
which is not on this branch and which doc/power.rst and
doc/integration.rst name; the run restarted at the ECO from
the build folder of run signoff-t, so that every stage up to the first
detailed route and its extraction is signoff-t's (a clean clone of
8066efc, `FLOW_CORES=10`). Their records are runs/route-r13.rst and
runs/route-r12.rst. Timing is `signoff`'s, at SS (909 ps), TT and FF with
27 ps uncertainty, 5% OCV (10% on the SRAMs) and the parasitics extracted
from the layout. The SRAM views are typical only, so every figure that
rests on their timing or power is an estimate.

| Target | Limit | Result |
|---|---|---|
| Full `signoff run`, both modes, SS / TT / FF | SIGNOFF PASS | FAIL: 25 checks pass; failed: electrical; open: slack (signoff-t: OPEN, 26 pass, open slack) |
| Setup at SS / TT / FF | WNS 0 | −25.1 ps at SS on 47 of 32,059 endpoints in func (0.27 ns in all), from `u_box_loop.add_b_select[1]` and `loop_mul_valid[5]` into lane pipelines (open; signoff-t −62.7 ps on 74); +115.3 / +171.1 ps at TT / FF; the shift mode passes |
| Hold at SS / TT / FF | WNS 0 | +5.0 / +1.1 / −2.1 ps, both modes; 10 endpoints miss at FF by 9.5 ps in all (open; signoff-t +14.6 / +10.8 / +5.0) |
| Port skew, `clk` at SS / TT / FF | 45.45 ps | +27.4 / +19.7 / +16.0 ps, at `u_input.point_im[31]` and `u_input.beat_kz[0]`; `reg_clk` +3.8 ps |
| Clock slew at TT | 60 ps at register clock pins | 40.1 ps; at SS no register clock pin over 60 ps, the slowest 45.4 ps (own report) |
| `clk` insertion delay and skew at SS (own report) | skew about 60 ps, mean under 400 ps | 363.3 to 450.7 ps, mean 395.1, skew 87.4 ps (skew missed); tree stage 419.2 to 480.2 ps, mean 441.6 (signoff-t) |
| Hold buffers | about 460 | 1,206: 977 at the tree, 175 at global route (signoff-t), 54 in the ECO (missed) |
| Global route | no overflow | none, after 10 extra iterations; setup −93.9 ps and hold +5.0 ps after its repair (signoff-t) |
| Detailed route | no violation | first route clean after iteration 6 (signoff-t, 75 min on 10 threads, peak 22.8 GB); the ECO's route clean after iteration 6 in one attempt (53 min on 8 threads, peak 24.5 GB); `signoff` routing passes |
| drc (the kit's deck, 108 of 540 windows) | no violation | passes |
| lvs (metal and vias traced to the cells' pins; the kit has no LVS deck) | no short or open | passes |
| Electrical (slew, capacitance) | the Liberty and SDC limits | fails: slew 0.3292 ns at 2 clock-gate `SE` pins at SS and 0.3207 ns at 4 at FF against 0.32 ns; TT and capacitance pass (signoff-t passed) |
| Static IR drop at back-to-back sweeps | 2.4% | VDD 1.00% (7.0 mV), VSS 1.95% (13.6 mV) at 114.1 mW (an estimate) |
| `signoff` power at full load | — | 114.1 mW with the SRAMs' stated power (an estimate) |
| Idle and half-rate power over full load | at most 15% and 60% | 7.06% and 59.14% of full-load standard-cell power at TT, gate-level activity on the final netlist with extracted parasitics (signoff-t: 6.93% and 58.86%; the balance buffers moved ahead of gates run every cycle); doc/power.rst |
| Bank enable, full load / idle | at most 30% / none | 24.14% for the worst of 8 banks / none in the idle run |
| Clock-gated flops | at least 92% | 97.34% |
| SLVT cells | at most 35% | 8.97% |
| Scan shift simulation of nine chains (Icarus) | every chain flushes | 9 of 9 chains, 15,402 flops, on the final netlist; the selftest's crossed chains fail |
| No control output unknown after reset (Icarus) | none | 0 of 2,248 checked edges on the final netlist |
| Share of 2,048 points | 1,060 cycles | 1,060 |
| Box change of 2,048 points | 8,192 cycles | 4,181 (counted from the request at the port) |
| Scaled-point latency with `out_ready` high | 8 cycles | 8 on every checked beat (the bench's check, passing in signoff-v); 8 with `LANES = 1` in the stream unit bench |
| Line and branch coverage | 90% | 98.33% and 96.88% |
| Mutants caught, all / control | 85% / 70% | 27 of 30 (90%) / 17 of 20 (85%); the six survivors are listed below |
| Cells | about 52,000 | 127,411 after synthesis (missed, see runs/synth-lanes.rst) |
| Die area | 49,600 to 50,600 um2 | 50,583 um2 (266.112 x 190.080 um) |
| `make signoff` from a clean clone | about 5 hours | about 4 h 6 min on 10 threads to the end of the sign-off run, 4 h 44 min to the last own check (signoff-t) |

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
attributes, so runs signoff-t and signoff-v are layouts of both.

The design is not signed off. What stays open, with its best figure and
cause (the rows of `signoff/pending`):

- setup: −25.1 ps at SS in the functional mode on 47 endpoints (0.27 ns
  in all), from `u_box_loop.add_b_select[1]` into
  `u_lane[1].u_lane.u_magnitude` and from `u_box_loop.loop_mul_valid[5]`
  into `u_lane[0].u_lane.u_weight` (−17.0 ps and 20 more endpoints), with
  paths from the accumulator's weight and index registers. These are the
  paths that signoff-t had behind its five worst; the ECO read them all
  met (+0.1 ps at its end), and its estimate of the nets it changes and
  routes again is still short of the routed result. The paths from
  `in_last` and `out_ready` into clock-gate enables that missed by up to
  62.7 ps in signoff-t now pass: the ECO no longer puts hold buffers
  where it cannot see their wires, picks the port budgets' register on
  routed arrivals, and moves balance buffers ahead of gates whose
  enables miss (runs/route-r13.rst). TT, FF and the shift mode pass.
- hold: −2.1 ps at FF on 10 endpoints (9.5 ps in all), the worst a scan
  path into `u_input.beat_kz[11]`; the ECO had read hold met with its
  5 ps margin. signoff-t passed hold (+5.0 ps at FF).
- electrical: slew at two clock-gate `SE` pins (the scan-enable nets) of
  `u_accumulator` 0.3292 ns at SS, and at four of `u_lane[1]` 0.3207 ns at
  FF, against 0.32 ns (signoff-t passed). At the two of `u_accumulator`
  the ECO's design repair, which reads the nets that it makes without
  wires, put a BUFx4f repeater between the net's BUFx24 driver and 21 of
  its gate pins, and the routed net is too slow for it. The four of
  `u_lane[1]` were not traced.
- Run signoff-u (the ECO of 3775a51, placement estimates for the whole
  repair) read −56.8 ps setup on 138 endpoints and −20.1 ps hold, and
  failed electrical the same way: its setup repair rebuffered on
  estimates that the route did not bear out.
- The ECO's route stopped once on a pin without an access point
  (DRT-1231) at `u_box_loop.add_b[32]$_DFF_P_/SE` in both signoff-q and
  signoff-r and then routed again (25 minutes lost in each run); in
  signoff-t, signoff-u and signoff-v it routed in one attempt. The cause
  is not found.
- Hold buffers: 1,206 against an aim of about 460.
- `clk` skew at SS in the own report: 87.4 ps against an aim of about
  60 ps (signoff-r: 58.1 ps).
- Cells: 127,411 against the specification's estimate of about 52,000,
  and the locked cells limit of 104,000 is twice that estimate.
- Mutants that the bench does not catch in signoff-v (each still wants a
  better test; lines of 8066efc): `u_input.walk_enable` with the overrun
  term stuck at 1 (rtl/pme_input.sv:105); bit 23 of an exponent sum in
  `u_box_loop.u_exp` stuck at 0 (rtl/fp_exp.sv:103); the register read
  clock gate's enable stuck at 1 (rtl/clock_gate.sv:8); in control logic,
  a reset constant of `u_box_loop.recip_valid` inverted
  (rtl/pme_box_loop.sv:1390), the `!tensor_busy` term of `tensor_accept`
  stuck at 1 (rtl/pme_box_loop.sv:146), and the reset of `out_valid`'s
  conversion stuck at 0 (rtl/pme_out_buffer.sv:131).
- Gaps in the tests: the top-level cases load the same moduli table for
  all three axes, so an exchange of axes is seen only by the box unit
  bench; the reset-arrival bench (`tb_reset_skew`) gives the clock-gate
  enables a late reset only, so the opposite order (answered but not
  carried out) is shown by its defect copies alone, and the mask on the
  moduli table's write enable has no test; the one-lane build is tested
  only in the stream unit bench around a real lane, its longer wait for
  the lane to empty before a loop has no test, and it has never been laid
  out; the stream bench's sustained check allows 1,060 cycles where its
  own count gives 1,059, and counts stalls only while a sweep is active;
  the register unit bench (`tb_handshake`) counts strobes from time 0, so
  from a random start (`+verilator+rand+reset+2`, not used by its suite)
  it counts pulses of flops not yet reset and fails.

Run signoff-t (8066efc, runs/route-r12.rst) is the run before, with the
ECO before these changes: SIGNOFF OPEN with setup −62.7 ps on 74
endpoints, hold and electrical passing. Run signoff-r (ae3094b,
runs/route-r11.rst) is the one before that, on the RTL
before the four repairs and with the balance buffers ahead of the clock
gates: setup −40.6 ps on 88 endpoints inside the pipelines, half-rate
power 61.04%. Run signoff-s, the first of the balance buffers below the
gates, stopped in its detailed route with the machine it ran on. Run
signoff-q (a77db51, runs/route-r10.rst) is the one before that: its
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
these last checks side by side. On commit dd4236b a clean clone's CI took
2,600 s (43 min) with an empty HOME, alone on the machine: the test target
289 s, the mutants 593 s and the unit selftest 300 s, all beside the flow,
which took the whole time. On commit ec36453 it took 2,007 s (33 min): the
bench 214 s, the mutants 443 s and the unit selftest 189 s (6cc385b, beside the ECO route and sign-off of run
signoff-v: 1,946 s; 4e05995, before the unit selftest: 1,753 s). Global placement is about 95% of the placement stage,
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
checks, and writes `build/signoff/summary.txt`. In run signoff-t it took
about 4 h 6 min to the end of its sign-off run on 10 threads
(runs/route-r12.rst): placement 24 minutes,
the tree and its repair 16, global routing 20, the detailed route 75, the
ECO 7 and its route 44, finishing to the views 10 and the sign-off run
44 beside the own checks. `ROUTE_END_ITER` (default 20) and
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
