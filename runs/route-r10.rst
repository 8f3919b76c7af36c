Route r10: run signoff-q
========================

Run signoff-q is ``make signoff FLOW_CORES=8 THREADS=6 SIGNOFF_FLAGS=--record``
in a clean clone of commit a77db51. It is the first full run of the clock
rule of a364192 (double spacing on M4 to M7, double width on M6 and M7
only), of the register groups of b763cba and of the group rule of a77db51
(a wide group is halved down to single registers).

Stages
------

================  ========  ===================================================
stage             time (s)  figures
================  ========  ===================================================
place             1,441     setup WNS −7.5 ps at SS, hold −18.1 ps at FF
                            (ideal clocks), as in signoff-o
cts               338       632 clock gates at their registers' centre (409
                            copies), 32 ungated groups, 1,373 balance buffers;
                            ``clk`` at 15,312 registers 407.8 / 432.7 / 464.7
                            ps (min / mean / max); worst port register offset
                            29.8 ps; 671 scan hops between clock entries
                            (1,979 before the reorder)
cts_repair        763       setup −50.2 ps (TNS −5.631 ns), hold 0.0 ps;
                            868 hold buffers; 143,900 cells
global_route      1,466     53 nets detoured round the keep-out and 7 side
                            nets; no overflow after 9 extra iterations;
                            setup −131.0 ps and hold −19.3 ps before the
                            repair, −68.8 ps and +4.7 ps after it; 261 hold
                            buffers, 576 cells added
detail_route      6,002     iterations 0 to 5 on 8 threads, peak 22.8 GB;
                            0 violations (see below)
extract           58
eco               337       on the first route's SPEF at SS and FF: setup
                            −67.9 ps and hold −4.3 ps before, −4.2 ps (3
                            endpoints) and +5.0 ps after; 57 hold buffers;
                            719 new, moved or resized cells, 1,450 wires
                            destroyed
================  ========  ===================================================

Hold buffers over the run: 868 at the tree, 261 at global route and 57 in
the ECO, 1,186 in all (signoff-o: 1,821 at the tree and 757 in the ECO;
signoff-n: 4,622 in the ECO alone).

Detailed route
--------------

The router's violations after each iteration::

   39,631  6,070  4,254  169  9  0

The route ended after iteration 5 with none, in 1 h 40 min (signoff-o:
21 iterations, 412 violations left, 4 h 27 min on 10 threads, peak
26.1 GB). Iterations 0 to 2 took 79 minutes. In signoff-o, 1,922 of the
2,115 violations after iteration 4 were Rect Only shapes of double-width
clock wires on M4 and M5, which the clock rule of a364192 no longer
draws.

ECO
---

The ECO's port register step read the first route's arrivals: the worst
port register was +26.7 ps from its clock's mean, and 9 leaf buffers of
port registers were more than 15.0 ps late. It hung those 9 buffers from
earlier nets of their subtrees (eight of them under ``u_out_buffer``'s
head clock). Its figure after the moves, +61.7 ps, is read with the moved
nets unrouted and without parasitics, so it is not a measurement; the
extracted figure comes from sign-off.

ECO route and finishing
-----------------------

The ECO's route (1,641 nets without a wire) stopped once on DRT-1231,
in iteration 0 after 1,507 s, at ``u_box_loop.add_b[32]$_DFF_P_/SE``, a
scan enable pin of a flop that the ECO did not touch. The stage freed the
18 wires round that pin and ran again (1,659 nets without a wire), and the
second attempt ran iterations 0 to 8 in 3,323 s, peak 24.5 GB, and left no
violation::

   5,155  253  117  13  3  3  0

Finishing, the GDS and the views followed, each Liberty view and its early
view in a session with one corner loaded. Before the sign-off began, the
clone took commit b391ad5's feed-point list (the cherry-pick 2905ed8 on
a77db51, branch ``run/signoff-q``), which changes no stage.

Sign-off
--------

``signoff run`` took 2,623 s on 6 threads. Its last line::

   SIGNOFF FAIL pme_engine (not signed off): 21 passed; failed: routing,
   lvs, electrical; open: drc, slack, clocks

routing, lvs and electrical fail only because nothing fails under their
pending rows any more ("remove the row"); the rows are removed.

============  ================================================================
check         signoff-q (signoff-o, fc2ea0c, before it)
============  ================================================================
routing       passes: no open net and no rule violation; the note says that
              nets of the clock rule were held to the LEF's spacing (6 open
              clock nets, 1,459 Metal Spacing on M4 and 243 on M5, 399 Rect
              Only)
lvs           passes (1 short, 6 opens)
parasitics    passes (6 nets with partial parasitics)
electrical    passes (slew over 320 ps on 36 pins at SS)
drc           open: M6.W.3 on 24 markers and M7.W.3 on 2, a width that is
              an even multiple of the minimum, at the double-width clock
              wires on M6 and M7, on 108 of the 540 windows (W.3 and AUX.3
              on M4 to M7); M9.W.5 passes
slack         setup −71.2 ps at SS in func on 73 endpoints, lane 1's
              accumulator, ``weight_significand_stage1`` to
              ``magnitude_stage2`` (−101.6 ps on 212); hold −26.3 / −15.9 /
              −15.6 ps at SS / TT / FF on 24 / 17 / 30 endpoints,
              ``u_out_buffer.g_entry`` to ``out_data`` (−118.1 ps on the
              wide spline leaf)
clocks        port skew +95.8 / +65.2 / +49.3 ps at SS / TT / FF on up to 64
              ``u_out_buffer`` port registers, against 45.45 ps (the core
              reset register at +204.5 ps); clock slew passes
ir            passes: VDD 1.05% (7.4 mV), VSS 1.93% (13.5 mV) at 117.16 mW,
              static, from 270 and 165 feed points (stopped on a feed point
              off the straps); an estimate, since the SRAM power is the
              stated figure
power         passes, 117.16 mW (115.27 mW), an estimate for the same reason
============  ================================================================

The own clock report on the final database with its extracted SPEF at SS::

   clk: 15312 registers, insertion delay min 364.0, mean 394.3, max 490.1 ps, skew 126.1 ps
   clk: 0 register clock pins over 60 ps of slew, slowest 55.2 ps
   clk: 345 port registers, -30.3 to +95.8 ps from the mean
   reg_clk: 101 registers, insertion delay min 129.7, mean 134.1, max 137.0 ps, skew 7.3 ps

(signoff-o: 199.0 to 594.2 ps, mean 403.5, skew 395.2 ps; signoff-n: 379.8
to 646.5 ps, mean 444.2.) The tree stage read 407.8 to 464.7 ps, mean
432.7; the final mean is 8.9% below it. The latest registers are the
``u_out_buffer`` port registers that the ECO's port register step made
late: before it, on the first route's parasitics, the worst port register
was +26.7 ps, within the limit. That step hung six of their leaf buffers
on the output of the head clock gate, and its own estimate after the
moves read +61.7 ps. Commit 5144362 runs the step only above 30 ps and
undoes moves that its estimate reads worse; a copy of the ECO with a
10 ps trigger on this run's first route moved the 9 buffers and restored
them.

The worst setup path
--------------------

A report of the worst path on the final database (scratch script, SS,
once with the views' SPEF of the flow's extraction and once with
sign-off's SS SPEF: both −71.2 ps, so the two extractions agree) runs
from ``u_accumulator.lane[1].weight_significand_stage1[7]`` to
``magnitude_stage2[66]``. Two things make it miss:

- clock skew: the launching flop's clock pin arrives at 415.6 ps, through
  branch 17 (west south-west) and the lane-1 stage-1 gate copy; the
  capturing flop's at 346.6 ps (1,255.6 − 909.0), through branch 15 (west
  south-east), three balance buffers and the stage-2 gate copy. The
  capture is 69.0 ps early (9.3 ps of it given back as reconvergence
  pessimism), nearly the whole miss; the tree stage had put every
  register between 407.8 and 464.7 ps.
- two long nets: placement buffer ``place14916`` (BUFx12) drives 54.8 fF,
  and the next pin, of ``_191192_`` (AO22x2), sees 139.4 ps of wire and
  cell delay at 1.7 fF of load; ``_191356_`` (AOI21x1) drives 15.2 fF at
  162.6 ps of slew.

The ECO had read −4.2 ps on the first route's parasitics with its changes
estimated, and its log warns that some nets had no estimated parasitics
(EST-0027, wire load models used). The difference to sign-off's −71.2 ps
has not been traced further.

Views
-----

``make liberty-ports`` on the run's views (scratch output folder), each
corner in a session of its own: at SS and at FF every input setup, input
hold and early clock-to-output arc of the Liberty views equals the block's
own port timing at 5 fF (differences within ±0.05 ps), and the late
clock-to-output arcs are 11.7 to 14.7 ps pessimistic at SS and 6.1 to 6.6
ps at FF. At SS the ``clk`` budgets count from 420.4 ps (max paths) and
367.7 ps (min paths) after the clock pin. The integration notes are
written from this run and that comparison by ``make integration-notes``.

Run time
--------

Placement took 1,441 s, of which global placement took 1,365 s (a
scratch copy of the stage on this run's scan database, 4 threads, with
the commands timed): the same time as the run's 8 threads, so global
placement's timing- and routability-driven passes, not the threads, set
the stage's time. From the start of the make to sign-off's last line took 5 h 15 min (the
stage logs' times: synthesis 3 min, placement 24 min, the tree and its
repair 18 min, global route 24 min, detailed route 100 min, the ECO 6 min
and its route 81 min in two attempts, finishing to the views 10 min, and
sign-off 44 min), within the 5-hour aim only without the ECO route's
failed attempt. The router peaked at 24.5 GB, in the ECO's route.

Run signoff-r
-------------

Run signoff-r is ``make signoff FLOW_CORES=8 THREADS=6 SIGNOFF_FLAGS=--record``
in a clean clone of commit be9af2b (every clock wire at minimum width with
double spacing, rule ``clock_1w2s``), advanced to 5144362 while its
detailed route had not begun, so that its ECO runs with the port register
guard; the commits in between change no stage before the ECO. Its tree
stage came out as signoff-q's (the rule changes no estimate): 868 hold
buffers at the tree; global route with no overflow, setup −141.4 ps and
hold −13.4 ps before its repair, −76.7 ps and +4.9 ps after it, with 249
hold buffers. Its detailed route had 39,681 violations after iteration 0
(signoff-q: 39,631) when this was written; the run goes on.
