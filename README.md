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

The final database of run signoff-t (see below), drawn by `make
layout-picture`: standard cells coloured by unit, the nine SRAM macros
outlined (lane 0's banks on the north edge, lane 1's and the moduli table
on the south edge), the first seven buffer levels of the `clk` tree in
yellow, and the legend in the empty TSV keep-out, with the supply grid left
out. runs/congestion-t.png shows the global-route congestion of the same
run at the keep-out's west corners (`make congestion-picture`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The run records are in
[runs/](runs/README.rst).

## Targets and results

Every figure in the table is from run signoff-t, one `make signoff
FLOW_CORES=10 THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of commit
8066efc, unless the row names another run. Its record is
runs/route-r12.rst. Timing is `signoff`'s, at SS (909 ps), TT and FF with
27 ps uncertainty, 5% OCV (10% on the SRAMs) and the parasitics extracted
from the layout. The SRAM views are typical only, so every figure that
rests on their timing or power is an estimate.

| Target | Limit | Result |
|---|---|---|
| Full `signoff run`, both modes, SS / TT / FF | SIGNOFF PASS | OPEN: 26 checks pass; open: slack |
| Setup at SS / TT / FF | WNS 0 | −62.7 ps at SS on 74 of 32,059 endpoints in func, from `in_last` and `out_ready` into clock-gate enables of the input stage and the output buffer (open); +81.4 / +151.7 ps at TT / FF; the shift mode passes |
| Hold at SS / TT / FF | WNS 0 | +14.6 / +10.8 / +5.0 ps, both modes |
| Port skew, `clk` at SS / TT / FF | 45.45 ps | +27.3 / +19.6 / +14.9 ps, at `u_input.point_im[31]`; `reg_clk` +3.8 ps |
| Clock slew at TT | 60 ps at register clock pins | 40.1 ps; at SS no register clock pin over 60 ps, the slowest 45.4 ps (own report) |
| `clk` insertion delay and skew at SS (own report) | skew about 60 ps, mean under 400 ps | 363.1 to 451.0 ps, mean 394.8, skew 87.9 ps (skew missed); tree stage 419.2 to 480.2 ps, mean 441.6 |
| Hold buffers | about 460 | 1,230: 977 at the tree, 175 at global route, 78 in the ECO (missed) |
| Global route | no overflow | none, after 10 extra iterations; setup −93.9 ps and hold +5.0 ps after its repair |
| Detailed route | no violation | first route clean after iteration 6 (75 min on 10 threads, peak 22.8 GB); the ECO's route clean after iteration 4 in one attempt; `signoff` routing passes |
| drc (the kit's deck, 108 of 540 windows) | no violation | passes |
| lvs (metal and vias traced to the cells' pins; the kit has no LVS deck) | no short or open | passes |
| Electrical (slew, capacitance) | the Liberty and SDC limits | passes |
| Static IR drop at back-to-back sweeps | 2.4% | VDD 1.00% (7.0 mV), VSS 1.95% (13.6 mV) at 113.9 mW (an estimate) |
| `signoff` power at full load | — | 113.9 mW with the SRAMs' stated power (an estimate) |
| Idle and half-rate power over full load | at most 15% and 60% | 6.93% and 58.86% of full-load standard-cell power at TT, gate-level activity on the final netlist with extracted parasitics (signoff-r: 10.90% and 61.04%); doc/power.rst |
| Bank enable, full load / idle | at most 30% / none | 24.14% for the worst of 8 banks / none in the idle run |
| Clock-gated flops | at least 92% | 97.34% |
| SLVT cells | at most 35% | 8.93% |
| Scan shift simulation of nine chains (Icarus) | every chain flushes | 9 of 9 chains, 15,402 flops, on the final netlist; the selftest's crossed chains fail |
| No control output unknown after reset (Icarus) | none | 0 of 2,248 checked edges on the final netlist |
| Share of 2,048 points | 1,060 cycles | 1,060 |
| Box change of 2,048 points | 8,192 cycles | 4,181 (counted from the request at the port) |
| Scaled-point latency with `out_ready` high | 8 cycles | 8 on every checked beat (the bench's check, passing in signoff-t); 8 with `LANES = 1` in the stream unit bench |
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
attributes, so run signoff-t is the layout of both.

The design is not signed off. What stays open, with its best figure and
cause (the rows of `signoff/pending`):

- setup: −62.7 ps at SS in the functional mode on 74 endpoints (0.80 ns
  in all). The worst paths run from `in_last` into the enables of the
  input stage's walk gate (−62.7, −54.0 and −51.5 ps at its three copies)
  and from `out_ready` into an output buffer entry's gate (−34.0 and
  −33.1 ps). On the worst, `in_last` passes three hold buffers (118 ps)
  that a hold repair put on the port's net ahead of its fanout, and the
  gate's clock arrives early because the copy sits high in the tree. TT,
  FF and the shift mode pass, and hold passes everywhere. Sign-off's
  report names only these five paths. In signoff-r (−40.6 ps on 88) the
  worst paths lay inside the accumulator and lane pipelines, where the 5%
  derate on clock paths that part at the trunk's second buffer cost more
  than the miss (runs/route-r11.rst); the same accumulator path read
  −93.9 ps after global route in signoff-t. The ECO repairs on the first
  route's SPEF but reads the nets that it changes without wires, so it
  printed −10.0 ps.
- The ECO's route stopped once on a pin without an access point
  (DRT-1231) at `u_box_loop.add_b[32]$_DFF_P_/SE` in both signoff-q and
  signoff-r and then routed again (25 minutes lost in each run); in
  signoff-t it routed in one attempt. The cause is not found.
- Hold buffers: 1,230 against an aim of about 460.
- `clk` skew at SS in the own report: 87.9 ps against an aim of about
  60 ps (signoff-r: 58.1 ps).
- Cells: 127,411 against the specification's estimate of about 52,000,
  and the locked cells limit of 104,000 is twice that estimate.
- Mutants that the bench does not catch in signoff-t (each still wants a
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
  own count gives 1,059, and counts stalls only while a sweep is active.

Run signoff-r (ae3094b, runs/route-r11.rst) is the run before, on the RTL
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
these last checks side by side. On commit 9aa2798 a clean clone's CI took
2,060 s (34 min) with an empty HOME, alone on the machine: the bench
232 s, the mutants 469 s and the unit selftest 229 s, all beside the
flow, which took the whole time (b475c5f, at low priority beside a full
run's router: 2,072 s; 4e05995, before the unit selftest: 1,753 s). Global placement is about 95% of the placement stage,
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
