Route r9: run signoff-o
=======================

Run signoff-o is ``make signoff FLOW_CORES=10 THREADS=6 SIGNOFF_FLAGS=--record``
in a clean clone of commit 09cc9d5, the first run of the stages of 431cbbc
together. The clone was advanced to 56816bf while placement ran (the east
branches' fix of record cts-r4, before the tree stage began) and to fc2ea0c
during global routing (the views script only), so every stage ran from the
files of fc2ea0c. The placement came out identical to that of run place-s.

Stages
------

================  ========  ===================================================
stage             time (s)  figures
================  ========  ===================================================
place             1,461     setup WNS −7.5 ps at SS; hold −18.1 ps at FF on
                            SRAM write data (ideal clocks); band east of the
                            keep-out 0.9% cells, west corners 13.7% and 40.9%
cts               265       ``clk`` registers 400.6 / 431.2 / 466.9 ps (min /
                            mean / max); worst port register offset −30.6 ps;
                            982 balance buffers
cts_repair        927       setup −56.4 ps (TNS −6.800 ns), hold 0.0 ps;
                            1,821 hold buffers; 144,262 cells
global_route      1,456     51 nets detoured round the keep-out and 4 side
                            nets; no overflow after 10 extra iterations
                            (router 5 min 17 s); setup −145.2 ps and hold
                            −102.6 ps before the repair, −68.4 ps and
                            −102.7 ps after it, 432 cells added
================  ========  ===================================================

The global route stage took 24 minutes, against 91 in run signoff-n, and
its repair 19. Hold was not repaired, because the one failing path left no
setup margin. It is a scan hop into the south copy of
``u_box_loop.spline[0]``'s gate, whose 11 registers span 36 x 80 um round
the keep-out's south-west corner, with 296.7 ps of slew at their clock pins
on the global route's parasitics.

The global route's congestion (``runs/congestion-o.png``, drawn by ``make
congestion-picture`` from the run's ``global_route.odb``) no longer shows
the hot spot at the keep-out's south-west corner that run signoff-n had
(``runs/congestion-n.png``). M2 is the fullest layer at 57.6%.

Detailed route
--------------

The detailed route ran iterations 0 to 20 on 10 threads in 15,992 s, with
a peak of 26.1 GB (signoff-n's first route: 43.7 GB), and left these
violations::

   55,945  11,936  10,479  3,177  2,115  1,616  1,387  1,212
      919 (iter 9)  801  730  654  579  532  492 (iter 15)
      462  879  508  450  412 (iter 20)

Iterations 0 to 2 took about 70 minutes and the last ten about 6 minutes
each. The antenna check found no violation.

The report of iteration 4 was read by type, layer, net and place. Of its
2,115 violations, 1,922 were Rect Only on M4 (1,348) and M5 (574), and
2,017 lay on 330 clock nets, all of them nets that drive only buffers and
gates and carry the double-width rule. None lay within 15 um of the
keep-out's west corners, where signoff-n's 1,146 of 1,152 lay. The router
clears the Rect Only shapes slowly, about 10% an iteration from the tenth
on. Commit a364192 keeps double spacing on M4 to M7 and double width on M6
and M7 only. That rule has not been routed.

Extracted timing and clocks after the first route
-------------------------------------------------

The extraction stage (72 s) and the ECO read the routed database with its
SPEF at SS and FF. The own clock report (``make check-port-skew`` on
``detail_route.odb`` and ``detail_route.spef``, SS only) gave::

   FIGURE insertion_delay_clk_ss_min_ps 198.6
   FIGURE insertion_delay_clk_ss_mean_ps 402.9
   FIGURE insertion_delay_clk_ss_max_ps 527.2
   FIGURE clock_skew_clk_ss_ps 328.6
   FIGURE clock_slew_pins_clk_ss 29
   port register u_core_reset.rst$_DFF_PN1_/CLK at -204.3 ps, ports in_ready out_valid
   port register u_out_buffer.out_data[72]$_DFF_P_/CLK at +17.9 ps, ports out_data[72]

The earliest registers are the four flops without scan on ``clk`` (the core
reset register and the synchronizers), which the tree stage left on the
region taps, because its register groups took only scan flops. The core
reset register is a port register of ``in_ready`` and ``out_valid``. The
other port registers lie within −16.5 and +17.9 ps of the mean (signoff-n:
+108.3 ps). The SRAM clock pins arrive 64 to 111 ps before the mean, as
designed. The latest register (527.2 ps) was not traced. Commit b763cba
puts the flops without scan into the register groups, which took them to
within the other registers' range at the tree stage (run cts-w).

======================================  ====================  ==================
ECO on the first route's parasitics     signoff-n (da49e43)   signoff-o
======================================  ====================  ==================
setup WNS / hold WNS before the repair  −296.1 / −145.8 ps    −86.6 / −80.4 ps
setup WNS after the repair              −119.8 ps             −38.4 ps (9
                                                              endpoints)
hold WNS after the repair               +5.0 ps               +5.0 ps
hold buffers of the ECO                 4,622                 757
cells changed, nets rerouted            every wire            2,394 cells, 3,793
                                                              wires destroyed
======================================  ====================  ==================

The worst setup endpoint after the ECO is ``u_lane[1].u_lane.u_magnitude.y[26]``.

The latest register after the first route
------------------------------------------

A trace of ``detail_route.odb`` with its SPEF at SS (scratch script, the
latest rise arrival at every ``clk`` register clock pin) puts three
registers of ``u_box_loop.spline[0]`` latest, at 559.7 to 560.6 ps, 82 ps
after the next (``spline[0].value[0]``, 478.4 ps). The 15,312 others lie
between 400 and 480 ps. The three hang on one leaf net of the south copy of
the group's gate with a fourth register: the leaf buffer stands at (195.5,
83.7) um beside ``value[0]``, the three lie 67 um north at y = 150.9 um, and
the routed wire runs west round the keep-out to x = 150 um. The net carries
39.7 fF, and the three clock pins see 277 ps of slew and 92 ps of wire
delay. At the tree stage the group rule kept any group of fewer than eight
registers whole, however wide. Commit a77db51 halves a wide group down to
single registers.

ECO route
---------

The ECO's route first stopped on DRT-1231 in the second optimization
iteration, at ``u_out_buffer.g_entry[6].entry[80]$_DFF_P_/D``, a pin that
the ECO had not touched, and the scripted retry found no pin name in the
router's error and stopped the stage. Commits dc7715a and 59d48aa read the
pin from the router's captured output, free the wires of its cell and of
its row neighbours within 1 um, write the database and run the stage again
in a new process. The run was resumed from its ECO database with those two
commits applied on fc2ea0c (branch ``signoff-o-eco``, commit 20c599e in the
run's clone), and every stage before the ECO route was kept.

=========  =====================  ==========================================
attempt    time (s), peak         result
=========  =====================  ==========================================
1          3,642, 24.8 GB         4,745 nets without a wire; 11,013 then
                                  610 violations; stopped on DRT-1231 at
                                  ``g_entry[6].entry[80]/D``, 15 wires freed
2          3,501, 24.4 GB         11,119 then 638; stopped on DRT-1231 at
                                  ``u_accumulator.lane[0].term_stage3[340]``
                                  ``/SI``, 12 wires freed
3          4,543, 24.2 GB         11,119, 644, 382, 63, 42, 39, 39, 32, 32
                                  after iterations 0 to 8; routed
=========  =====================  ==========================================

Both failing pins are flip-flop inputs whose cells the ECO did not move.
In the router's public source (its worker's net set-up), a worker takes a
pin into a net when an existing wire of the
net ends on the pin's shape inside the worker, and then keeps only the
pin's access points inside the worker; a pin whose shape crosses the
worker's edge with its access points outside stops the route. Which pin
that is depends on the worker offsets of the iteration and on the routing,
so a retry can stop at another pin, as attempt 2 did. The three attempts
took 3 h 15 min. 32 violations remain after the last iteration.

Sign-off
--------

Finishing, the GDS, the views (each Liberty view in a session of its own,
with its early view) and ``signoff run`` followed in the same make; the
sign-off took 2,831 s on 6 threads. Its last line::

   SIGNOFF FAIL pme_engine (not signed off): 19 passed; failed: ir,
   parasitics; open: routing, drc, lvs, slack, clocks, electrical

============  ================================================================
check         result (signoff-n before it, where it differs)
============  ================================================================
drc           no M9.W.5 marker: the bundled M9 straps hold (signoff-n: all 14
              straps). Open on M4 to M7: W.3, a width that is an even
              multiple of the minimum (446 markers on M4, 44 on M5, 7 on M6,
              2 on M7), and AUX.3, a bend (26 on M4, 44 on M5, 2 on M6), at
              the double-width clock wires, on 108 of the 540 windows
routing       6 nets open, all trunk-level clock nets of gate subtrees
              (``clknet_0_*``); Metal Spacing 1,459 on M4 and 243 on M5,
              mostly between signal nets and clock nets of the double-width
              rule; Rect Only 159 on M4 and 240 on M5 on branch nets;
              Min Area 12 on M5 (signoff-n: 1,152 router violations at the
              keep-out's west corners)
lvs           1 short, and the 6 open clock nets (signoff-n: 57 shorts)
parasitics    fail: the 6 open nets have partial parasitics
slack         setup −101.6 ps at SS in func on 212 endpoints,
              ``u_lane[1].u_lane.u_energy`` to ``u_weight`` (signoff-n:
              −200.2 ps on 1,073); hold −118.1 ps at SS, −111.1 at TT, −108.6
              at FF on 2 to 7 scan inputs in ``u_box_loop.spline[0]``,
              the wide leaf traced above (signoff-n: −33.2 ps at FF)
clocks        port skew only at the core reset register, +204.5 ps at SS
              (as traced after the first route; grouped by b763cba); clock
              slew passes (signoff-n: 147 pins at TT)
electrical    slew over 320 ps on 36 pins at SS, 8 at TT, 4 at FF, worst
              431.2 ps (signoff-n: 165 at SS, worst 790.1 ps)
ir            stopped: a feed point of the committed list, (17.556, 12.04)
              um on M9, lies on no VDD wire. pdngen laid three of the five
              2.0 um straps that the grid stage asked for in every M9 bundle
              (at 6 um pitch), without a warning, and the list was written
              from the stage's log. Commit b391ad5 keeps the points that lie
              on a strap of the database.
power         passes, 115.27 mW (an estimate: the SRAM power is the stated
              figure)
============  ================================================================

The own clock report on the final database with its extracted SPEF at SS
(``make check-port-skew`` inside ``make signoff``)::

   clk: 15312 registers, insertion delay min 199.0, mean 403.5, max 594.2 ps, skew 395.2 ps
   clk: 0 register clock pins over 60 ps of slew, slowest 51.9 ps
   clk: 345 port registers, -204.5 to +17.9 ps from the mean
   reg_clk: 101 registers, insertion delay min 128.8, mean 133.1, max 136.1 ps, skew 7.3 ps

The own checks in the same make all passed: check-floorplan, scan-sim and
its selftest, check-port-skew (which reports the figures above and judges
only that it ran), check-gating, check-slvt, check-reset-x,
check-power-ratio, check-bank-duty and check-selftest. Commit be9af2b drops the double
width from the clock rule on every layer.
