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

Not yet known: the ECO's route, the GDS, the views and the sign-off of
this run. The run goes on.
