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

The final database of run signoff-q (see below), drawn by `make
layout-picture`: standard cells coloured by unit, the nine SRAM macros
outlined (lane 0's banks on the north edge, lane 1's and the moduli table
on the south edge), the first seven buffer levels of the `clk` tree in
yellow, and the legend in the empty TSV keep-out, with the supply grid left
out. runs/congestion-q.png shows the global-route congestion of the same
run at the keep-out's west corners (`make congestion-picture`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The run records are in
[runs/](runs/README.rst).

## Targets and results

Every figure in the table is from run signoff-q, one `make signoff
FLOW_CORES=8 THREADS=6 SIGNOFF_FLAGS=--record` in a clean clone of commit
a77db51, into which the feed-point list of b391ad5 (which changes no
stage) was taken before its sign-off began (branch `run/signoff-q`,
commit 2905ed8), unless the row names another run. Its record is
runs/route-r10.rst. Timing is `signoff`'s, at SS (909 ps), TT and FF with
27 ps uncertainty, 5% OCV (10% on the SRAMs) and the parasitics extracted
from the layout. The SRAM views are typical only, so every figure that
rests on their timing or power is an estimate.

| Target | Limit | Result |
|---|---|---|
| Full `signoff run`, both modes, SS / TT / FF | SIGNOFF PASS | FAIL: 21 checks pass; routing, lvs and electrical fail only because nothing fails under their pending rows any more (the rows are removed since); open: drc, slack, clocks |
| Setup at SS | WNS 0 | −71.2 ps on 73 of 32,131 endpoints, lane 1's accumulator (`weight_significand_stage1` to `magnitude_stage2`) |
| Hold at SS / TT / FF | WNS 0 | −26.3 / −15.9 / −15.6 ps on 24 / 17 / 30 endpoints, `u_out_buffer.g_entry` to `out_data`, in both modes |
| Port skew, `clk` at SS / TT / FF | 45.45 ps | +95.8 / +65.2 / +49.3 ps on up to 64 `u_out_buffer` port registers (missed), which the ECO's port register step made late from +26.7 ps before it; `reg_clk` −4.5 ps |
| Clock slew at TT | 60 ps at register clock pins | passes; at SS no register clock pin over 60 ps, the slowest 55.2 ps (own report) |
| `clk` insertion delay and skew at SS (own report) | skew about 60 ps, mean under 400 ps | 364.0 to 490.1 ps, mean 394.3, skew 126.1 ps (missed); tree stage 407.8 to 464.7 ps, mean 432.7 |
| Hold buffers | about 460 | 1,186: 868 at the tree, 261 at global route, 57 in the ECO (missed) |
| Global route | no overflow | none, after 9 extra iterations; setup −68.8 ps and hold +4.7 ps after its repair |
| Detailed route | no violation | first route clean after iteration 5 (1 h 40 min on 8 threads, peak 22.8 GB); the ECO's route clean after iteration 8, in a second attempt; `signoff` routing passes |
| drc (the kit's deck, 108 of 540 windows) | no violation | M6.W.3 (24) and M7.W.3 (2) at the double-width clock wires (open); M9.W.5 passes with the bundled M9 straps |
| lvs (metal and vias traced to the cells' pins; the kit has no LVS deck) | no short or open | passes |
| Electrical (slew, capacitance) | the Liberty and SDC limits | passes |
| Static IR drop at back-to-back sweeps | 2.4% | VDD 1.05% (7.4 mV), VSS 1.93% (13.5 mV) at 117.16 mW (an estimate) |
| `signoff` power at full load | — | 117.16 mW with the SRAMs' stated power (an estimate) |
| Idle and half-rate power over full load | at most 15% and 60% | 10.90% and 61.04% of full-load standard-cell power (75.2 mW) at TT, gate-level activity on the final netlist with extracted parasitics; half-rate missed, check-power-ratio fails (signoff-o: 9.16% and 59.43%; signoff-n: 6.09% and 57.76%); doc/power.rst |
| Bank enable, full load / idle | at most 30% / none | 24.14% for the worst of 8 banks / none in the idle run |
| Clock-gated flops | at least 92% | 97.35% |
| SLVT cells | at most 35% | 10.17% |
| Scan shift simulation of nine chains (Icarus) | every chain flushes | 9 of 9 chains, 15,401 flops, on the final netlist; the selftest's crossed chains fail |
| No control output unknown after reset (Icarus) | none | 0 of 2,248 checked edges on the final netlist |
| Share of 2,048 points | 1,060 cycles | 1,060 |
| Box change of 2,048 points | 8,192 cycles | 4,181 (counted from the request at the port) |
| Scaled-point latency with `out_ready` high | 8 cycles | 8 on every checked beat (the bench's check, passing in signoff-q) |
| Line and branch coverage | 90% | 98.32% and 96.88% |
| Mutants caught, all / control | 85% / 70% | 27 of 30 (90%) / 17 of 20 (85%); the six survivors are listed below |
| Cells | about 52,000 | 127,560 after synthesis (missed, see runs/synth-lanes.rst) |
| Die area | 49,600 to 50,600 um2 | 50,583 um2 (266.112 x 190.080 um) |
| `make signoff` from a clean clone | about 5 hours | 5 h 15 min on 8 threads, 25 minutes of it a stopped attempt of the ECO's route |

The four-state reset check runs on the synthesized netlist, because Icarus
cannot compile two constructs of `rtl/fp_exp.sv` (a part-select of a function
result and an unpacked-array default). The RTL is frozen at commit b5c527d
(the outline is in the plan's floorplan section); from there on an RTL
change needs a reason from a report, a review or a failing test.

The design is not signed off. What stays open, with its best figure and
cause (the rows of `signoff/pending`):

- drc: the deck forbids a width that is an even multiple of the minimum
  and bends of wide wires, and the clock rule drew double-width trunk
  wires on M6 and M7 (on M4 to M7 in run signoff-o, whose deck also failed
  AUX.3). Commit be9af2b keeps every clock wire at minimum width with
  double spacing. Run signoff-r, a clean `make signoff` of that commit,
  was in its detailed route when this was written.
- clocks and hold: before the ECO, on the first route's parasitics, the
  worst port register was +26.7 ps from the mean. The ECO's port register
  step still moved 9 leaf buffers, 6 of them onto the output of
  `u_out_buffer`'s head clock gate, and made those registers up to 95.8 ps
  late, which also gives the hold misses into `out_data`. Commit 5144362
  runs that step only above 30 ps and undoes moves that its estimate reads
  worse (in signoff-r's clone before its ECO).
- setup: −71.2 ps at SS in lane 1's accumulator, after the ECO's estimate
  of −4.2 ps on the first route's parasitics (signoff-o: −101.6 ps after
  −38.4 ps). On the worst path the capture clock arrives 69.0 ps before
  the launch clock (branch 15 through three balance buffers against
  branch 17), where the tree stage read every register within 57 ps;
  the extracted skew over all registers is 126.1 ps against an aim of
  about 60. The tree stage's estimates and the extracted arrivals still
  disagree by branch.
- The ECO's route can stop on a pin without an access point (DRT-1231) at
  a flop that the ECO did not touch; the stage then frees the wires round
  that pin and routes again (25 minutes lost in signoff-q, 2 h in
  signoff-o).
- Half-rate power: 61.04% of full load against 60% (check-power-ratio
  fails). The clock tree draws 21.5 mW of the 75.2 mW at full load and
  14.7 mW at half rate (68.7%), since the trunk, the branches and the
  1,373 balance buffers ahead of the clock gates run in every cycle. The
  ratio rose from 57.76% (signoff-n) to 59.43% (signoff-o) and 61.04%
  while the tree gained gate copies and groups (b763cba, a77db51); the
  split by kind of the three runs has not been compared. Not yet changed.
- Cells: 127,560 against the specification's estimate of about 52,000,
  and the locked cells limit of 104,000 is twice that estimate.
- Mutants that the bench does not catch in signoff-q (each still wants a
  better test): `u_input.walk_enable` with the overrun term stuck at 1
  (rtl/pme_input.sv:103); bit 23 of an exponent sum in `u_box_loop.u_exp`
  stuck at 0 (rtl/fp_exp.sv:103); the register read clock gate's enable
  stuck at 1 (rtl/clock_gate.sv:8); in control logic, a reset constant of
  `u_box_loop.recip_valid` inverted (rtl/pme_box_loop.sv:1376), the
  `!tensor_busy` term of `tensor_accept` stuck at 1
  (rtl/pme_box_loop.sv:146), and the reset of `out_valid`'s conversion
  stuck at 0 (rtl/pme_out_buffer.sv:131).

Run signoff-o (fc2ea0c, runs/route-r9.rst) is the run before: its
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
these last checks side by side. On commit 9ac4d26 a clean clone's CI took
1,892 s (32 min) with an empty HOME, beside a full run's detailed route on
8 threads: the bench 211 s and the mutants 447 s, both beside the flow,
which took the whole time (46a2b0e: 2,047 s; bea123c, before the checks
ran side by side: 2,207 s). Global placement is about 95% of the placement stage,
and took as long on 4 threads as on 8 (runs/route-r10.rst), so CI stays
well above its aim of 20 minutes.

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
checks, and writes `build/signoff/summary.txt`. In run signoff-q it took
5 h 15 min on 8 threads (runs/route-r10.rst): placement 24 minutes, the
tree and its repair 18, global routing 24, the detailed route 100, the
ECO 6 and its route 81 (two attempts), finishing to the views 10 and the
sign-off run 44. `ROUTE_END_ITER` (default 20) and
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
