Route r6: the region adjustments' underflow, the detour spread and a denser upper grid
=====================================================================================

This record follows route-r5. The machine of signoff-m was replaced, so
its build folder is lost; run signoff-m gave no result past its global
route.

Scratch global routes on one repaired tree (runs grt-x)
--------------------------------------------------------

A build of commit 87ea287 (the flow of 952f006; 99edaa8 only moved a
procedure) ran ``make cts FLOW_CORES=12`` into an empty build folder. Its
tree stage printed the same lines as signoff-m (72 far sink groups with 76
buffers, subtree means 389.0 to 491.9 ps before balance, port registers
within 25.0 ps). From its ``cts_repair.odb`` a scratch copy of the global
route stage (not part of the flow: pin access, the keep-out's detour
buffers, then ``global_route -allow_congestion`` with 100 extra
iterations, 3 threads each, all started at 21:08) ran these variants side
by side:

========  ===================================================  ==========  =====================
run       change from 87ea287's global route stage              underflow   extra iterations
                                                                warnings    by 21:48 / by 22:55
========  ===================================================  ==========  =====================
base      none                                                  1,202       22 / stopped at 21:48
nom7      M7 straps and V6, V7 vias taken out of the database   1,202       22 / stopped at 21:48
pos8      detour buffers over 8 positions, not 16               1,202       69 / 101 at 22:22,
                                                                            clock NDRs dropped
oldlike   no region adjustments, no M7 straps, 8 positions      0           34 / 104, a clock NDR
                                                                            dropped
========  ===================================================  ==========  =====================

Every run with the keep-out's region adjustments of commit 015d736 printed
the router's warnings GRT-0113 and GRT-0114 (1,202 of them), for instance::

   [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65533

and its resources came out larger than the layers' own::

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1336163      12814675          -859.07%
   M3         Vertical      1782934      15110200          -747.49%
   M7         Vertical      1100516      14336215          -1202.68%

The regions overlap the keep-out's gcells, whose capacity is already zero,
and the router's reduction wraps there to about 65,535 tracks an edge. So
the adjustments that were meant to take capacity away beside the keep-out
gave the router almost unlimited capacity at its corners and edges. This
was true of signoff-m and of both scratch routes of route-r5 that kept a
region (corners 40%); the one without regions there had 16 detour
positions. Without regions (oldlike) the resources are as in grt-h (M2
52.4% reduced, M3 38.1%, M4 to M7 22 to 26%).

A trial with the regions clipped 1 um clear of the keep-out (fixreg) still
printed 12 underflow warnings, and M6 came out 24% over its own resources,
so clipping is no remedy. The flow now sets no region adjustments
(commit da49e43).

The detour buffers' spread cost time of its own: with 8 positions, pos8
ran 69 extra iterations in the time that base ran 22, both with the same
regions; taking the M7 straps out (nom7) changed nothing. The detour
buffers step over 8 positions again (da49e43).

Even with both changes the route needs about 100 extra iterations:
oldlike, with no M7 straps either, was past 100 at 22:55 and had begun
dropping clock nets' wider rules, and run signoff-n's route with the
settings of da49e43 ended without overflow after 99 and one dropped rule
(below).

Where the overflow is (run grt-q)
----------------------------------

The settings of da49e43 (no regions, 8 positions, the M7 mesh) with only
3 extra iterations (the same scratch stage, 4 threads, 250 s of routing)
end with this congestion::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              636295        345649           54.32%             3 /  0 / 113
   M3             1103225        506003           45.87%             0 /  5 / 118
   M4             1023291        475646           46.48%             3 /  0 / 85
   M5             1062484        240974           22.68%             0 /  3 / 48
   M6              840144        262739           31.27%             3 /  0 / 44
   M7              846938         48061            5.67%             0 /  1 / 13
   Total          5512377       1879072           34.09%             9 /  9 / 421

The congestion report's markers, summed by 10 um tile, put 304 of 393
units of overflow in the 20 um square from (150, 80) to (170, 100), at the
keep-out's south-west corner (151.7, 85.6), and 258 of them on gcells of
zero capacity inside the keep-out.
They belong to about 15 nets that join the south and west sides: for
instance ``_059827_``, driven at (175.8, 82.5) below the keep-out, with
its sink at (149.9, 107.3) beside its west side. Such a net faces no
opposite side, so it gets no detour buffer, and with the corner's gcells
full (capacity 22, usage 26 at the corner itself) the router cuts the
corner through the obstruction instead. The corner is where route-r4
found eco-k's last violations too. A placement with soft blockages at
the four corners during global placement (scratch copy of the placement
stage, run grt-s) and a detour of every net from one side to an adjacent
one (run grt-a) were tried the same way, with 3 extra iterations::

   run     change                                           overflow   report units:    square at the
                                                                       zero capacity    south-west corner
   grt-q   none (da49e43's settings)                        421        258              304
   grt-s   soft placement blockages at the four corners,    361        278              161
           an 8 um square and 3 um bands along each side
   grt-a   a buffer outside the corner for each net with    506
           sinks beside a side adjacent to its driver's
           (763 nets)

The soft blockages halve the overflow at the south-west corner, but more
of the rest runs through the keep-out elsewhere, and 763 more corner
buffers add overflow. Neither is taken into the flow. The full global
route of run signoff-n (below) removed all of it with more iterations.

Port skew with global-route parasitics
--------------------------------------

``scripts/port_skew.tcl`` with ``estimate_parasitics -global_routing`` in
place of placement parasitics (a scratch copy) on grt-q's database::

   clk: 15312 flops, insertion delay min 401.0, mean 451.6, max 553.1 ps at ss
   outside: u_out_buffer.out_valid_q$_SDFF_PP0_/CLK (clk) at +74.6 ps from the clk mean, ports out_ready out_valid
   FIGURE port_skew_clk_ss_ps 74.7
   FIGURE port_skew_reg_clk_ss_ps -6.4

The same 14 ``u_out_buffer`` flops as in signoff-k are late, although the
tree stage put every port register within 25.0 ps by placement
parasitics. Their leaf buffer ``clkbuf_leaf_60_clk_regs`` (at 254.7, 98.0)
hangs on ``clknet_3_5_0_clk_regs``, which the builder drives from (165.2,
83.4), below the keep-out's south-west corner, to seven leaf buffers up to
95 um east and round the south-east corner. That net has no repeater,
since the tree stage's repeaters serve only registers, gates and macros,
not the builder's own buffers, and the leaf's stage takes 120.6 ps
against 50 to 90 ps for the others. By both estimates on the same
database (a scratch probe, SS), the wire from ``clkbuf_3_5_0_clk_regs`` to
that leaf takes 28.6 ps with placement parasitics, which the tree stage
balances with, and 76.4 ps with global-route parasitics, with a slew of
230.4 ps at the leaf's input against 92.3 ps. Over all 18,278 driver to
sink wires of the clock nets (the same probe) the two estimates mostly
agree, so the error lies in a few nets that the global route bends round
the keep-out::

   driver to sink   wires    median delay, placement / global route   difference, median / 90th percentile
   0 to 10 um       14,006    0.4 / 0.9 ps                              0.5 / 1.1 ps
   10 to 25 um       2,806    3.0 / 4.3 ps                              1.2 / 2.5 ps
   25 to 50 um       1,291    8.4 / 10.1 ps                             1.4 / 10.0 ps
   50 to 80 um         151   15.2 / 16.9 ps                             2.1 / 8.7 ps
   80 um and more       24   24.1 / 27.3 ps                             6.0 / 47.7 ps

A better wire setting for the tree stage would not mend those nets; the
port registers need balancing on routed parasitics.

A trial of the tree stage with repeaters on the builder's own long nets as
well (run grt-r: 112 groups with 117 buffers, then the same scratch
global route) made the port skew worse, +95.1 ps, since every repeater
adds its own delay; the worst clock-pin slew at TT with global-route
parasitics fell only from 119.3 ps (177 pins over 60 ps, the committed
tree) to 109.5 ps (164 pins). It is not taken into the flow. The clock
slew figures are those of a scratch probe, not sign-off's; signoff-k's
check read 342.9 ps on 352 pins before the tree stage's repeaters.

The upper grid
--------------

Commit da49e43 widens the M9 straps to 15 um (10 um between columns) and
draws the M8 straps, 2.0 um wide, every 3.125 um, with the kit's 1.0 um
spacing between wide straps (M8.S.8), so that each rail has an M8 strap
every 6.25 um instead of every 10 um. Its grid stage prints::

   pdn: M9 VDD strap at 220.556, 15.0 um wide
   pdn: M9 VSS strap at 245.556, 15.0 um wide
   pdn: M9 VDD strap at 234.642, 4.8 um wide
   pdn: M7 mesh from 5.556 (VSS), 0.544 um wide, a rail every 10.00 um
   pdn: M8 mesh from 4.415 (VSS), 2.000 um wide, a rail every 6.25 um

The VDD strap east of the keep-out, which has no bump, is narrower than
before (4.8 um against 7.3 um), since the VSS strap beside it is wider. No
drop figure of this grid exists yet: sign-off's drop check needs the
routed database.

Run signoff-n
-------------

A clean clone of da49e43 (``git clone`` into a folder of its own, empty
build folder) runs ``make signoff FLOW_CORES=10 THREADS=6
SIGNOFF_FLAGS=--record`` from 21:49. Its stages up to the repaired tree
took 36 minutes (placement 1,402 s beside the scratch routes, the tree
188 s, its repair 479 s, ending at setup -19.0 ps and hold -0.5 ps with
placement parasitics) and printed the same tree lines as the scratch
build. The global route buffered the same 270 nets round the keep-out and
17 with sinks beside opposite sides, and after 99 extra iterations and
one clock net's wider rule dropped, it ended with no overflow in 5,439 s
(pin access and detours included)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              636295        369203           58.02%             0 /  0 /  0
   M3             1103225        520355           47.17%             0 /  0 /  0
   M4             1023291        471115           46.04%             0 /  0 /  0
   M5             1062484        271687           25.57%             0 /  0 /  0
   M6              840144        261795           31.16%             0 /  0 /  0
   M7              845282         61070            7.22%             0 /  0 /  0
   Total wirelength: 1390595 um
   global_route: no congestion report written, no overflow left
   worst slack max -289.14
   worst slack min -130.86

The slack is with global-route parasitics and before any repair (grt-h:
-238.7 and -76.0 ps).

The first detailed route (one pass, 10 threads) took 2,313 s with 43.7 GB
at its peak, and ended its pass with 30,187 violations and 1,125,030 um of
wire (drt-h: 29,234 after its first pass). At that point the run was
stopped, its clone advanced to commit 7aff7d0, which makes the ECO route's
last iteration a make variable and changes no other stage's stamp, and
``make signoff FLOW_CORES=10 THREADS=6 SIGNOFF_FLAGS=--record
ECO_ROUTE_END_ITER=3`` started again at 00:37, so that the run can reach
sign-off within the session: make kept every stage up to the detailed
route and went on with the extraction (72 s) and the ECO. Iterations 0 to
3 left 944 violations in eco-k, against 356 after iteration 8.

The ECO stage (781 s) read setup -296.1 ps and hold -145.8 ps on the
first route's extracted parasitics. Setup repair (400 passes) reached
-165.2 ps, hold repair inserted 4,761 buffers (hold +5.0 ps), setup again
reached -119.8 ps with 435 endpoints failing, and a last hold pass
inserted 22 buffers: 8,821 new, moved or resized cells and 14,098 nets
changed. Its route from the guides destroyed 127,839 net wires.

Sign-off's checks on the first detailed route (run ir-n)
--------------------------------------------------------

While the ECO ran, ``signoff run --only power,ir,clocks,electrical -j 4``
read signoff-n's ``detail_route.odb`` (the first route, before the ECO)
through a copy of the configuration that differs only in ``[files]`` and
``name``, kept in the build folder and not committed::

   PASS  power        112.65 mW
   FAIL  ir           2 of 3 items passed: nothing fails under the pending row pme_engine:ir
                      (the drop logs: VDD 1.57 %, 11.0 mV; VSS 1.72 %, 12.0 mV; at most 2.4 %)
   OPEN  clocks       port_skew/func/SS/clk: 0.10375 ns (at most 0.04545), u_out_buffer.write_pointer[0]$_SDFFE_PP0P_/CLK; 14 of 345 port registers over
                      port_skew TT 92.9 ps, FF 86.2 ps
                      slew/func/TT: 155.29 ps (at most 60), u_lane[0].u_lane.energy_stage10[24]$_DFF_P_/CLK; 154 of 15413 pins over
   OPEN  electrical   slew/func/SS: 918 pins over, worst place14248/A 1.068 ns (before the ECO's repair)

The static drop now meets 2.4% on both rails with the grid of da49e43,
from 2.92% and 3.49% in ir-g1 and 5.06% and 9.18% in signoff-k. This is an
estimate, since the SRAM power is the stated figure, and it is read
before the ECO's 4,783 hold buffers; the run's own sign-off reads the
final database. The ``pme_engine:ir`` row is removed from
``signoff/pending``. The tree stage's repeaters cut the clock slew at TT
from 342.9 ps on 352 pins (signoff-k) to 155.3 ps on 154 pins; it still
fails. Port skew is worse than in signoff-k (103.8 against 88.4 ps at SS)
on the same 14 flops.

The ECO route's iteration 0 (10 threads) ended with 46,912 violations
(eco-k: 42,852) after about 39 minutes, near 45 GB of memory; iteration 1
was at 20% at 01:44. At that pace the route, finishing, the views and the
sign-off run would end after the working session. The run is left going
in its clone (``/var/cache/pme_clean/pme``, log
``/var/cache/pme_clean/make_signoff2.log``); on the same machine a later
``make signoff ... ECO_ROUTE_END_ITER=3`` there goes on from the first
stage that did not finish.
