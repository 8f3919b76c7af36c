Route r7: signoff-n to sign-off, and the ECO's clock repairs
==============================================================

This record follows route-r6. Run signoff-n is a ``make signoff`` in a
clean clone of commit da49e43, advanced to 7aff7d0 before its ECO route
(that commit only adds the variable ``ECO_ROUTE_END_ITER``) and to
8862a2b (records only) before finishing. The working session that began
it ended during the ECO route's iteration 1, which stopped every process;
make kept every finished stage, and the route was started again from
``eco_repair.odb``.

signoff-n from the ECO route to sign-off
----------------------------------------

``make -f flow/flow.mk build/flow/eco.odb FLOW_CORES=10
ECO_ROUTE_END_ITER=5`` in the clone (10 threads) destroyed 127,839 net
wires and routed the whole design again from the ECO's guides::

   iteration   violations   minutes   (eco-k, route-r4)
   0           46,912       32:18     42,852
   1            9,900       49:54      8,275
   2            8,316       39:07      6,534
   3            1,884       27:01        944
   4            1,434       13:06        587
   5            1,152       11:36        395

   eco_route: 10782.65 s, 48857284 kB      (peak 47.7 GB by the router)
   Total wire length = 1113293 um

Of the 1,152 violations left, 950 lie within 15 um of the keep-out's
south-west corner and 196 within 15 um of its north-west corner; 5 lie
elsewhere. By type: 498 end-of-line keep-out, 278 shorts, 154 metal
spacing, 111 end-of-line spacing, 92 cut spacing, 16 cut shorts; by
layer M3 308, M4 300, M2 250, M5 112. The ECO route's own estimate after
it: setup -222.0 ps, hold -25.1 ps.

``make signoff FLOW_CORES=10 THREADS=6 SIGNOFF_FLAGS=--record
ECO_ROUTE_END_ITER=5`` then ran finishing (30 s, 609,773 filler cells),
the GDS, the views (each Liberty view in a session with one corner
loaded), the full ``signoff run`` in both modes and the own checks. The
sign-off lines (``build/signoff/pme_engine.log`` of the clone)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 61 s
   PASS  design       14 of 14 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 98 s
   PASS  bench        16 of 16 items passed, 169 s
   PASS  placement    4 of 4 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  crossings    6 of 6 items passed, 600 s
   OPEN  lvs          6 of 7 items passed, 618 s
   PASS  gatesim      24 of 24 items passed, 1469 s
   PASS  grid         7 of 7 items passed, 1552 s
   OPEN  electrical   1 of 13 items passed, 1607 s
   PASS  parasitics   3 of 3 items passed, 1610 s
   OPEN  slack        37 of 42 items passed, 1613 s
   PASS  corners      11 of 11 items passed, 1613 s
   PASS  power        4 of 4 items passed, 1709 s
   FAIL  drc          3 of 4 items passed, 2193 s
   OPEN  clocks       11 of 16 items passed, 2289 s
   PASS  exceptions   3 of 3 items passed, 2289 s
   PASS  constrained  19 of 19 items passed, 2290 s
   PASS  sdc          21 of 21 items passed, 2290 s
   PASS  macros       11 of 11 items passed, 2296 s
   PASS  rtl          6 of 6 items passed, 2442 s
   PASS  mutants      2 of 2 items passed, 2508 s
   PASS  ir           2 of 2 items passed, 2550 s
   OPEN  routing      4 of 37 items passed, 3658 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pme_engine (not signed off): 21 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock comparison, not applicable in the clone, is left out of the
listing; the limits that the checks apply are the project's copies in
``signoff/``.

The own checks (``build/signoff/summary.txt``)::

   check-floorplan: PASS
   scan-sim: PASS
   scan-sim-selftest: PASS
   check-port-skew: FAIL
   check-gating: PASS
   check-slvt: PASS
   check-reset-x: PASS
   check-power-ratio: PASS
   check-bank-duty: PASS
   check-selftest: PASS

   port skew (own script): clk +108.3 ps at SS, +90.6 ps at FF; 95 registers outside 30 ps at SS
     (the 14 output-buffer registers late, 80 u_input registers -30.0 to -34.9 ps, the core reset
     register +36.0 ps), 14 at FF; reg_clk -4.8 ps
   insertion delay at SS: clk 379.8 to 646.5 ps, mean 444.2 ps; reg_clk 129.0 to 137.6 ps
   scan: 9 chains, 15401 flops, PASS
   clock-gated flops 97.35%, SLVT cells 8.65%, reset check 0 of 2,248 edges unknown
   power ratio: idle 6.09%, half rate 57.76% of full load
   bank duty: 24.14% at most, 0 enabled cycles when idle

Against signoff-k (route-r4):

- drc fails on a rule that no earlier run broke: M9.W.5, the deck's
  widest M9 shape of 2.0 um, at all 14 of the 15 um M9 straps that commit
  da49e43 introduced. The deck ran on 108 of the die's 540 windows, as
  before. Commit 5040eec lays each strap as a bundle (below).
- ir passes on the final database, as ir-n found on the first route.
- The routing violations grew from 248 (eco-k, 13 iterations) to 1,152
  (5 iterations), at the same two corners; lvs traces 57 shorts (27 in
  signoff-k).
- Setup at SS is -200.2 ps on 1,073 endpoints (signoff-k: -146.5 ps on
  507). The worst path runs from ``u_box_loop.loop_mul_valid[4]`` to
  ``u_lane[0].u_lane.u_energy.stage1_rows[85]`` through 17 hold
  buffers (from the tree stage's or the ECO's hold repair), and its capture clock passes a leaf buffer whose input
  hangs on a 63.8 fF tree net (``clkbuf_3_7_0_clk``, 209.5 ps through
  ``clkbuf_leaf_34_clk``). Hold misses by 10.9 ps at TT and 33.2 ps at FF
  on 5 and 23 endpoints inside the box-change loop.
- Port skew is +108.3 ps at SS on the same 14 output-buffer registers;
  clock slew at TT 154.6 ps on 147 pins (signoff-k: 342.9 ps on 352).
- Slew over 320 ps on 165 pins at SS, worst 790.1 ps at a detour buffer's
  input; one pin over the capacitance limit.
- mutants passes; power and ir pass, as estimates (typical-only SRAM
  views, stated SRAM power).

The ECO's clock repairs (scratch runs eco-p and eco-q)
------------------------------------------------------

The tree stage balances port registers and repeats long clock wires by
placement estimates. On signoff-n's first route the 14 late port
registers hang on three leaf buffers (``clkbuf_leaf_59/60/61_clk_regs``)
that ``clknet_3_5_0_clk_regs`` feeds from (165.2, 83.4), below the
keep-out's south-west corner, along the keep-out's south edge to 260 um:
a star of seven leaf inputs over about 110 um. The six worst groups of
slow clock pins at TT hang on leaf nets that span 23 to 89 um round the
same corner, their buffers up to 47 um from the registers (for instance
``u_lane[0].u_lane.energy_stage10[24]``: its leaf buffer stands at (151,
64), the register at (191, 71)).

Commit 5217233 adds two steps to the ECO, before its timing repair, on
the first route's extracted parasitics (flow/port_clock.tcl,
flow/clock_slew.tcl): a clock buffer whose port registers come more than
15 ps after their clock's mean is hung on another net of the same clock
domain, chosen by a sink's arrival within 30 um plus 0.3 ps an um; and
each register clock pin over 60 ps of slew at the slowest corner loaded
gets a buffer for each 20 um square of such pins on its net. The ECO
stage of 5217233 on signoff-n's first route (run eco-p, 4 threads,
scratch build folder, not routed)::

   eco: before, setup -296.1 ps, hold -145.8 ps, port registers worst +107.5 ps from their clock's mean,
     3 clock drivers of port registers late by more than 15.0 ps
   port_clock: clkbuf_leaf_59_clk_regs (7 port registers 106.3 ps late) moved from clknet_3_5_0_clk_regs
     to clknet_leaf_38_clk, beside delaybuf_0_clk/A (25.0 um), input arrival 525.4 ps, estimate 438.1 ps, target 419.1 ps
   (likewise clkbuf_leaf_60_clk_regs, 6 registers, and clkbuf_leaf_61_clk_regs, 1 register)
   eco: 3 clock buffers of port registers moved, worst port register offset now -37.4 ps
   clock_slew: 168 register clock pins over 60.0 ps (worst 163.4 ps), 47 buffers
   setup repair -165.2 ps, 4,622 hold buffers, setup -119.8 ps (442 endpoints), 17 hold buffers, hold +5.0 ps
   eco: 1247.40 s, 5270148 kB

Setup and hold come out as without the new steps (-119.8 ps, +5.0 ps).
The moved branches have no extracted wire until they are routed, so the
-37.4 ps is an estimate. A copy of the same stage that then estimates
every net from the incremental global route (run eco-q, scratch)
read::

   probe: means clk 301.6 reg_clk 127.4
   probe: early -66.1 u_out_buffer.out_last$_SDFFE_PP0P_/CLK
   probe: early -64.7 u_out_buffer.queue_count[3]$_SDFFE_PP0P_/CLK   (and 8 more output-buffer registers
                                                                      at -64.3 to -64.7 ps)
   probe: late +46.5 u_input.fp_error$_SDFF_PP0_/CLK
   probe: late +27.2 u_sequencer.credits[3]$_SDFF_PP1_/CLK            (and 8 more at +26.0 to +27.2 ps)
   probe: 0 register clock pins over 60 ps at SS, worst 57.4 ps, global-route parasitics

The two estimates disagree. By the extracted arrival of the chosen sink
plus 0.3 ps an um, the moved registers land 9 to 19 ps over their
target, that is 9 to 19 ps after the mean; by the global route's estimate of
every net they land 64 to 66 ps early. The global route's estimate reads
the whole tree faster (clk mean 301.6 ps against 444.2 ps extracted on
the final database), and in grt-q (route-r6) it read the same registers
+74.7 ps late where the extracted figure was +103.8 ps, so neither
settles the sign; the step may overshoot. The clock slew figure (no pin
over 60 ps at SS) rests on the same optimistic estimate.

No routed run has these steps yet; whether the port skew and clock slew
pass needs the ECO route and a sign-off run on them.

A trial that also delayed early port registers in the ECO, by the tree
stage's rule (a buffer for each 18 ps), inserted 558 buffers and left
most of them late, since a buffer there costs nearer 40 ps with wires;
the rehang step then moved 142 of their drivers. That trial was stopped
and not kept: the early registers (-30.0 to -34.9 ps at SS on 80 ``u_input``
registers, within sign-off's 45.45 ps but outside the own script's 30
ps) stay open.

The tree stage now uses the same port register procedures; run on
signoff-n's ``stitch.odb`` it made the same SRAM and balance decisions
and the same worst port offset (25.0 ps, 2 buffers), and counts 434 port
register clock pins where its own listing counted 453 path ends.
Commit 9792345 moved the group centre loop that the tree stage's
repeaters and the ECO's slew buffers shared into one procedure; the tree
stage and the ECO of that commit, run again on the same databases (4 and
6 threads), printed the same decisions and the same figures (8,722 new,
moved or resized cells, setup -119.8 ps, hold +5.0 ps).

M9 straps as bundles (run ir-b)
-------------------------------

Commit 5040eec lays each M9 strap as straps of 2.0 um, 1.0 um apart
(M9.S.8), over the strap's span: five for each 15 um strap. A grid stage
run on signoff-n's floorplan laid every M8 and M9 shape at 2.0 um. The
bump feed points now lie on each strap of the bundle under the pad (450
for VDD, 275 for VSS); the grid stage prints them a line each, since the
single log line of each rail, about 11,000 characters, came out garbled
and gave a configuration that did not parse.

For run ir-b, a scratch script took signoff-n's ``final.odb``, removed
its two supply wires (every grid shape), and ran the grid stage of
5040eec on it (``flow/pdn.tcl`` with that database as its floorplan; the
signal wires stay and are not judged here). ``signoff run --only
power,ir -j 4`` then read that database through a copy of the
configuration that differs only in ``[files]`` and ``name``, with the
regenerated feed points::

   PASS  power        113.9 mW on the run test=workload, mode func, corner TT
   PASS  ir           drop/VDD 1.26 % (at most 2.4), 8.82 mV at _203952_ (264.843, 107.73)
                      drop/VSS 1.512 % (at most 2.4), 10.6 mV at clkbuf_3_7_0_clk (150.606, 116.1)

against 1.61% and 1.62% in signoff-n with solid straps and feed points
only on each strap's centre line. Like every drop figure here it is an
estimate, since the SRAM power is the stated figure.
