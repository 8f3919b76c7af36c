Route r13: runs signoff-u and signoff-v, two ECOs on signoff-t's route
======================================================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit
8066efc, run signoff-t's commit, with ``flow/eco.tcl`` replaced by that of
a later commit and nothing else changed. Each started from signoff-t's
build folder, so every stage up to the first detailed route and its
extraction is signoff-t's (runs record route-r12), and the ECO, its route,
the finishing, the views, the sign-off run and the own checks ran anew.

========= ============================================ ======= ========
run       ``flow/eco.tcl`` of                          threads sign-off
========= ============================================ ======= ========
signoff-u 3775a51                                      10 / 8  FAIL
signoff-v 6cc385b (f500e75 changes its comments only)  8 / 8   FAIL
========= ============================================ ======= ========

Each clone committed the replaced script on a branch of its own: a7d2d7a
for signoff-u and 059ee59 for signoff-v, neither of them on main;
doc/power.rst and doc/integration.rst name 059ee59. Threads are
``FLOW_CORES`` / ``THREADS``. 3775a51's ECO gave the same
figures at 4 threads (a trial on signoff-t's database) as at 10 in
signoff-u.

Why the ECO changed
-------------------

signoff-t's ECO printed −2.7 ps at its end; sign-off read −62.7 ps. A
scratch OpenROAD session (not part of the repository) that loads
signoff-t's final database, sign-off's SS parasitics and
``constraints/func.sdc`` after them gives sign-off's −62.72 ps and its 74
failing endpoints exactly, so the paths below were read there and in the
same session on the ECO's own input:

- The three hold buffers on ``in_last`` (118 ps at SS) came from the ECO's
  own hold repair: they are not in the first route's database, where the
  path from ``in_last`` to the walk gate's enable has +42.3 ps. The repair
  read the nets it made without wires (OpenROAD warned "no estimated
  parasitics. Using wire load models"), so it saw little of their cost.
- The ECO read the constraints before the SPEF, so ``at_mean_arrival``
  picked the register from whose arrival the port budgets count on
  unloaded wires. On signoff-t's final database that pick timed the worst
  ``in_last`` path 15.8 ps better than sign-off's (−46.9 against −62.7 ps);
  read after the SPEF, with the slow and fast corners loaded, the pick is
  within 1.0 ps of sign-off's.
- The output buffer's entry gates had two to four balance buffers below
  them and missed from ``out_ready`` by up to 34.0 ps. The other 69
  failing endpoints, which sign-off's report does not list, were further
  gate enables, paths from ``in_last`` into ``u_input.beat_kx``, and
  register paths, chiefly from ``u_box_loop.loop_mul_valid[5]`` into
  ``u_lane[0].u_lane.u_weight`` (−22.1 ps) and from the accumulator's
  weight and index registers.

3775a51 reads the SPEF first, moves balance buffers from below a gate to
ahead of it, one for each 33 ps by which the enable's slack falls short of
20 ps, and takes the placement as the parasitics source for the whole
repair. 6cc385b keeps the
first two and runs the first setup repair with no source, so that the nets
of a resized cell keep their SPEF, and the hold repair and a last setup
repair without buffering with the placement as the source. It also keeps
cells whose Vt alone changes in place; their nets lose their wires all
the same when the repair swaps the master.

Stages
------

============= ============================== ==============================
stage         signoff-u                      signoff-v
============= ============================== ==============================
eco           444 s; before −65.3 ps setup,  487 s; the same before and the
              −5.0 ps hold; 72 balance       same 72 buffers; first setup
              buffers moved ahead of 67      repair −7.2 ps (985 resized,
              gates; first setup repair      930 of them Vt only); 54 hold
              −23.8 ps; 54 hold buffers;     buffers; last setup repair
              last setup repair +0.1 ps;     +0.1 ps; 147 new, moved or
              817 new, moved or resized      resized cells, 566 nets
              cells, 1,951 nets changed,     changed, 475 wires destroyed
              1,843 wires destroyed
eco_route     3,084 s; violations 4,486,     3,153 s; 2,424 nets without a
              208, 125, 7, 0; peak 25.0 GB   wire; violations 5,624, 256,
                                             120, 16, 1, 1, 0; peak 24.5 GB
sign-off run  2,994 s                        2,478 s
============= ============================== ==============================

The ECO's route stopped in neither run on a pin without an access point.

Sign-off
--------

The last lines of ``signoff run``::

   signoff-u: SIGNOFF FAIL pme_engine (not signed off): 25 passed;
              failed: electrical; open: slack
   signoff-v: SIGNOFF FAIL pme_engine (not signed off): 25 passed;
              failed: electrical; open: slack

============  ======================================  ======================================
check         signoff-u                               signoff-v
============  ======================================  ======================================
slack         setup −56.8 ps at SS in func on 138 of  setup −25.1 ps at SS in func on 47 of
              32,059 endpoints, 2.25 ns in all; TT    32,059 endpoints, 0.27 ns in all, from
              +116.2 ps, FF +170.5 ps; hold +2.1 /    ``u_box_loop.add_b_select[1]`` to
              −7.7 / −20.1 ps at SS / TT / FF (24     ``u_lane[1].u_lane.u_magnitude``; TT
              endpoints at FF), from                  +115.3 ps, FF +171.1 ps, shift passes;
              ``u_lane[1].u_lane.u_re_square`` to     hold +5.0 / +1.1 / −2.1 ps at SS / TT
              ``u_box_loop.stage[1].c[9]``            / FF, 10 endpoints (9.5 ps in all),
                                                      the worst a scan path into
                                                      ``u_input.beat_kz[11]``
electrical    slew over 0.32 ns at 4 clock-gate       slew over 0.32 ns at 2 clock-gate
              ``SE`` pins at every corner, worst      ``SE`` pins at SS (0.3292 ns,
              0.3329 ns at SS                         ``u_accumulator.u_stage4_gate``) and 4
                                                      at FF (0.3207 ns); TT 0.312 ns
clocks        passes: port skew +27.7 / +20.0 /       passes: port skew +27.4 / +19.7 /
              +16.3 ps                                +16.0 ps; clock slew 40.1 ps at TT
ir            passes, VDD 1.00%, VSS 1.95%            passes, VDD 1.00% (7.01 mV), VSS 1.95%
                                                      (13.6 mV), at 114.1 mW (an estimate)
power         114.1 mW                                114.1 mW
mutants       27 of 30, 17 of 20, the same six        the same
              survivors
============  ======================================  ======================================

drc, routing, lvs, parasitics, equiv, rtl, gatesim, bench and the rest
pass in both. In signoff-t, electrical passed and hold was +5.0 ps at FF.

The port paths into gate enables no longer miss in either run. In
signoff-u the setup repair, taking the placement as its source from the
start, re-estimated the nets of every cell that it resized and rebuffered
on those estimates, and the paths from two registers of wide fanout,
``u_box_loop.loop_mul_valid[11]`` and the accumulator's
``weight_significand_stage1[15]``, read −56.8 ps at sign-off against +0.1
ps at the ECO's end. In signoff-v the worst paths are those that signoff-t
had behind its five worst: ``u_box_loop.add_b_select[1]`` into
``u_lane[1].u_lane.u_magnitude`` (−25.1 ps) and
``u_box_loop.loop_mul_valid[5]`` into ``u_lane[0].u_lane.u_weight`` (−17.0
ps and 20 more endpoints); the ECO had read them all met. The clock-gate
``SE`` pins sit on the scan-enable nets. In signoff-v the two of
``u_accumulator`` are on net20955: in the first route their net was driven
by a BUFx24 (``load_slew20681``, 22 pins); the ECO's design repair, which
reads the nets that it makes without wires, put a BUFx4f repeater
(``wire20958``) between that driver and 21 of the pins, and the routed net
is too slow for it. A design repair once more at the ECO's end, with the
placement as the source, would see such a net; it was not tried. The four
pins of ``u_lane[1]`` at FF were not traced. Hold misses by up to 2.1 ps
at FF after the ECO had read it met with its 5 ps margin.

Own checks of signoff-v
-----------------------

All pass: check-floorplan, scan-sim (9 chains, 15,402 flops) and its
selftest, check-port-skew, check-gating (97.34%), check-slvt (8.97%),
check-reset-x (0 of 2,248 edges), check-power-ratio (idle 7.06% and
half-rate 59.14% of full-load standard-cell power; signoff-t 6.93% and
58.86%), check-bank-duty (24.14%, none idle), check-selftest and
liberty-ports. The clock tree takes 18.6 mW of the sustained run's
72.2 mW and 4.24 mW in the idle run (signoff-t: 18.4 and 4.05 mW): the 72
balance buffers moved ahead of their gates run every cycle. The own clock
report at SS reads ``clk`` at 15,313 registers from 363.3 to 450.7 ps, mean
395.1 ps, skew 87.4 ps, and no register clock pin over 60 ps of slew.
signoff-u's own checks passed as well.

Pictures
--------

``runs/layout.png`` is now signoff-v's final database, drawn by ``make
layout-picture``. The global route, and so ``runs/congestion-t.png``, is
signoff-t's.
