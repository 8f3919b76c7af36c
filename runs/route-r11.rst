Route r11: run signoff-r
========================

Run signoff-r is ``make signoff FLOW_CORES=8 THREADS=6 SIGNOFF_FLAGS=--record``
in a clean clone of commit be9af2b, which keeps every clock wire at the
minimum width with double spacing (rule ``clock_1w2s``). The clone was
advanced to 5144362 before its ECO, and to ae3094b before its detailed
route began again (the first attempt stopped with the working session).
The commits in between change only the ECO's port register step, the CI
recipe, the feed-point script and documents, so the run is what a clean
``make signoff`` of ae3094b gives at the same thread counts. Its placement
and tree are signoff-q's.

Stages
------

================  ========  ===================================================
stage             time (s)  figures
================  ========  ===================================================
place             1,445     as signoff-q
cts               289       1,373 balance buffers; ``clk`` at 15,312
                            registers 407.8 / 432.7 / 464.7 ps (min / mean /
                            max); worst port register offset 29.8 ps
cts_repair        767       setup −50.2 ps, hold 0.0 ps; 868 hold buffers
global_route      1,514     no overflow after 10 extra iterations; setup
                            −141.4 ps and hold −13.4 ps before the repair,
                            −76.7 ps and +4.9 ps after it; 249 hold buffers
detail_route      4,897     iterations 0 to 5 on 8 threads, peak 22.6 GB;
                            0 violations
extract           58
eco               336       on the first route's SPEF: setup −62.8 ps and
                            hold −5.1 ps before; the port register step
                            stayed off (+26.1 ps, trigger 30 ps); 55 hold
                            buffers; 720 new, moved or resized cells, 1,422
                            wires destroyed
eco_route         1,514 +   stopped once on DRT-1231 at
                  3,197     ``u_box_loop.add_b[32]$_DFF_P_/SE`` (the pin of
                            signoff-q's stop), 18 wires freed, then clean
                            after iteration 4, peak 25.1 GB
finish, views     about     612,073 filler cells; GDS, LEF, Liberty and
                  600       SPEF
signoff run       about     on 6 threads
                  2,800
================  ========  ===================================================

The router's violations after each iteration, first route and the ECO's
second attempt::

   39,681  5,922  4,396  187  2  0
    4,534    236    125    8  0

Hold buffers over the run: 868 at the tree, 249 at global route and 55 in
the ECO, 1,172 in all (signoff-q: 1,186). The whole run took about 5 h
without the stopped first detailed route, 25 minutes of it the ECO route's
stopped attempt.

Sign-off
--------

The last line of ``signoff run``::

   SIGNOFF FAIL pme_engine (not signed off): 24 passed; failed: drc,
   clocks; open: slack

drc and clocks fail only because nothing fails under their pending rows
any more ("remove the row"); the rows are removed.

============  ================================================================
check         signoff-r (signoff-q before it)
============  ================================================================
drc           passes: no marker of a judged rule on 108 of the 540 windows;
              110,115 markers of the 15 rules that stock blocks break too
              are not judged (M6.W.3 24 and M7.W.3 2 at the double-width
              clock wires)
clocks        passes: port skew +30.0 / +26.4 / +24.1 ps at SS / TT / FF
              against 45.45 ps, at the core reset register; clock slew
              49.4 ps at TT (+95.8 / +65.2 / +49.3 ps on ``u_out_buffer``
              port registers after the ECO's port register step)
slack         setup −40.6 ps at SS in func on 88 of 32,131 endpoints; TT,
              FF and the shift mode pass; hold passes, +6.6 / +6.7 / +3.6
              ps at SS / TT / FF (setup −71.2 ps on 73; hold −26.3 /
              −15.9 / −15.6 ps)
ir            passes, VDD 1.05% (7.4 mV), VSS 1.93% (13.5 mV), at 117.15 mW
              (an estimate, the SRAM power is stated)
routing       passes
lvs           passes
electrical    passes
parasitics    passes
============  ================================================================

The own clock report (check-port-skew) on the final database with the
views' SPEF at SS reads ``clk`` at 15,312 registers from 363.8 to 422.0 ps,
mean 393.8 ps, skew 58.1 ps, and no register clock pin over 60 ps of slew
(slowest 55.5 ps); ``reg_clk`` 130.7 to 138.1 ps. signoff-q read 364.0 to
490.1 ps, skew 126.1 ps: its late registers were the ones that the ECO's
port register step moved.

The failing setup endpoints by stage pair (worst slack, endpoints)::

   u_accumulator.lane[1] weight_significand_stage1 -> magnitude_stage2  -40.6  14
   u_lane[1].u_lane.u_magnitude stage2_leading_zeros -> y               -36.5   1
   u_box_loop.own[1].u_add stage2_leading_zeros -> y                    -33.2  13
   u_lane[0].u_lane im_stage3 -> u_scale_im.stage1_rows                 -26.6  26
   u_box_loop.loop_mul_valid -> u_lane[1].u_lane.u_energy.stage1_rows   -18.0  19
   seven more pairs                                                     -18.1 to -2.6

On the worst path (−40.6 ps) the launch register's clock arrives at
415.1 ps and the capture register's at 346.7 ps, a difference of 68.4 ps.
Their extracted arrivals without derates (sign-off's clock sinks) are
388.5 and 372.2 ps, only 16.3 ps apart, so 52.1 ps of the difference is
the 5% derate on the clock paths, less 9.3 ps of reconvergence credit.
The two paths part at the trunk's second buffer (80 ps), since the launch
gate copy (``u_stage1_gate.u_icg_west_sw_2``) hangs on branch 17 and the
capture copy (``u_stage2_gate.u_icg_west_se_4``) on branch 15. The derate
on the uncommon clock paths thus costs more than the whole miss. Two
things would cut it: copies of the gates of one pipeline on one tap, so
that their clocks part lower in the tree, and a lower insertion delay.
Neither has been tried. The same path also carries the 54.9 fF net of
``place14916`` (50 loads, 80 ps of wire to ``_191192_``).

The ECO's repair ended at −2.7 ps in its own timing, which reads the nets
that it changed without wires (see the probe below), and sign-off read
−40.6 ps.

The physical netlist view (every cell, with the supply pins) was added
after the run, and written by ``flow/views.tcl`` of that commit from the
run's final database by hand, so that the integration notes could name it.

Own checks: check-floorplan, scan-sim and its selftest, check-port-skew,
check-gating, check-slvt, check-reset-x, check-bank-duty and
check-selftest pass. check-power-ratio fails as
in signoff-q: idle 10.90% and half-rate 61.04% of full-load standard-cell
power, since the tree is signoff-q's.
Trial bal-1: balance buffers below the gates
--------------------------------------------

In signoff-q the half-rate run's standard-cell power came to 61.04% of
full load against 60%. The clock tree was 21.5 mW of the sustained run's
75.2 mW, and it kept 7.22 mW in the idle run. A walk of signoff-q's final
tree at TT with the idle run's activity split that figure by position:

===========================================  =====  ============
cells on the ungated part of ``clk``         count  idle (mW)
===========================================  =====  ============
balance buffers ahead of gates and groups    1,373  4.10
trunk, branch and builder's buffers          250    2.83
clock gates (their clock pins)               629    0.27
===========================================  =====  ============

The balance buffers run on every cycle because they stand ahead of their
gates. Commit edb10bc puts a gate's balance buffers on its gated clock
instead, where they stop with the gate, and keeps ahead of the gate only
as many as its enable's setup slack (read before the balance) needs to
reach 60 ps. Register groups without a gate keep theirs ahead.

Trial bal-1 ran the scan stitch, the tree, its repair and the global route
of edb10bc by hand on signoff-r's placed database (4 threads), and the
project's gate-level power check on both global-route databases
(placement estimates of the wires, activity from the gate-level runs):

================================  =============  ==============
figure                            signoff-r      bal-1
================================  =============  ==============
balance buffers (below gates)     1,373 (0)      1,321 (1,068)
entry means after balance (ps)    401.5–454.9    408.9–454.9
setup after the tree repair       −50.2 ps       −43.4 ps
hold buffers at the tree          868            944
setup after global route          −76.7 ps       −53.7 ps
hold after global route           +4.9 ps        +0.6 ps
global route overflow             none           none
clock tree, idle run              7.30 mW        4.41 mW
idle over full load               11.05%         7.24%
half-rate over full load          61.05%         59.15%
================================  =============  ==============

The half-rate share passes by 0.85 points at global route. It is not yet
judged on a routed database with extracted parasitics (run signoff-s).

Probe: useful skew in the ECO
-----------------------------

Sign-off's slack report of signoff-q puts the 73 failing endpoints in a
few gate entries: 26 paths from ``u_accumulator.lane[1]``'s stage 1
registers into its stage 2 gate copies, 16 into ``u_lane[0].u_lane.u_scale_im``
stage 1, 13 in ``u_box_loop.own[1].u_add``, and a handful more. A probe
added, ahead of the timing repair in the ECO, a step that delays a gate
whose registers miss setup by buffers ahead of it, as far as the setup
slack of paths leaving the gate's registers and the hold slack of paths
entering them allow (20 ps margin each, paths inside the entry left out).
On signoff-q's first route it found room in only 2 of 26 failing entries.
The paths entering them hold by only 17 to 35 ps after the tree and
global-route hold repair (worst entry ``u_stage2_gate.u_icg_west_se_3``:
67.9 ps short of setup, 120.9 ps of setup room on its outputs, 33.0 ps of
hold), and a hold buffer on those inputs would lengthen the failing paths
as well. The step was not committed.

Probe: the ECO's estimate of the nets it changes
------------------------------------------------

The ECO of signoff-q read −4.2 ps of setup after its repair, and sign-off
read −71.2 ps on the same run's final database. The ECO reads the first
route's SPEF and never sets a source of estimates, so a net that the
repair changes has no wire in its timing. A probe on signoff-q's first
route set global-route estimates (``global_route -start_incremental``,
``estimate_parasitics -global_routing``) and then read the SPEF over them,
so that unchanged nets keep their extracted values and changed nets are
estimated from their incremental global route. With every net on
global-route estimates the first route read −68.8 ps (extracted: −67.9 ps),
so those estimates are close. The repair then stopped at −45.3 ps in the
mixed session and read −62.9 ps with every net estimated, against the
−4.2 ps that the ECO printed. The repair took about 35 minutes on 3
threads against 6 minutes, and the insertion of a buffer crashed in the
legalizer (signal 8 in ``Opendp::pointOffMacro``) until a
``detailed_placement`` had set the legalizer up. The change was not
committed. It would make the ECO's own figures honest but gain only a few
ps, since the failing paths lie in few entries whose setup the repair has
already worked on.

Run signoff-s
-------------

Run signoff-s is ``make signoff FLOW_CORES=6 THREADS=6 SIGNOFF_FLAGS=--record``
in a clean clone of commit edb10bc (balance buffers below the gates). Its
placement equals signoff-r's, and its tree, tree repair and global route
equal trial bal-1's (1,321 balance buffers, 1,068 below their gates; 944
hold buffers; no overflow; setup −53.7 ps and hold +0.6 ps after the
global route's repair). Its detailed route had 39,891 violations after
iteration 0 and 5,759 after iteration 1. The run then stopped with the
machine it ran on, which was replaced, and its databases were lost, so it
has no sign-off result.
