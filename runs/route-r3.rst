Global route with M2 reserved, detailed route, ECO and sign-off (runs cts-g, grt-h, drt-h)
==========================================================================================

The build folder of runs cts-f and drt-f survived on this machine, but the
databases after placement were older than the flow scripts of commits
078591a and cab9093 (the side detour), so ``make cts FLOW_CORES=8`` on
commit e376182 rebuilt placement, scan stitching, the clock tree and its
repair (run cts-g, 30 minutes).

Clock tree (run cts-g)
----------------------

The repaired tree is the same as that of run cts-f, figure for figure::

   tns max -83.31
   wns max -16.89
   tns min -0.46
   wns min -0.46
   [INFO RSZ-0032] Inserted 2619 hold buffers.

``make scan-sim SCAN_ODB=build/flow/cts_repair.odb`` on it (Icarus, the
netlist written from the database)::

   prepare: 9 chains, 15401 flops, all scan flops of the netlist chained
   chain 0: 1913 flops, 2041 bits checked, PASS
   ...
   chain 8: 93 flops, 221 bits checked, PASS
   scan: 9 chains, 15401 flops, PASS
   scan: shift simulation of build/flow/cts_repair.odb in 936 s

Global route: flat and per-layer adjustment (runs grt-h-flat, grt-h)
--------------------------------------------------------------------

Two global routes of the cts-f database ran side by side (4 and 3
threads), both with the side detour of commit 078591a (17 nets):

- grt-h-flat, the committed script (25% of every layer reserved): after
  79 minutes the router was at its 96th extra iteration (68 in its first
  round, then the non-default rule of
  ``clknet_0_u_lane[0].u_lane.u_magnitude.output_clock`` dropped, as in
  grt-f) and was stopped. The side detour did not shorten the iteration.
- grt-h, with 50% of M2, 35% of M3 and 20% of M4 to M7 reserved. The
  reason: in drt-f the detailed router's violations were mostly on M2
  (15,867 end-of-line keep-out, 5,970 recheck and 5,113 shorts of 53,102
  after the first pass), where the global route had used 52% of its
  capacity against 4 to 43% above. It ended in 01:11:13 with no overflow
  (89 extra iterations; the non-default rule of
  ``clknet_0_u_accumulator.lane[1].stage1_clk`` dropped on the way)::

     M2              636296        367190           57.71%             0 /  0 /  0
     M3             1103225        515481           46.72%             0 /  0 /  0
     M4             1023291        465996           45.54%             0 /  0 /  0
     M5             1062484        267290           25.16%             0 /  0 /  0
     M6              840462        263300           31.33%             0 /  0 /  0
     M7              938392         60208            6.42%             0 /  0 /  0
     Total          5604150       1939465           34.61%             0 /  0 /  0
     [INFO GRT-0018] Total wirelength: 1377546 um
     worst slack max -238.65
     worst slack min -75.95

  M2 demand fell from 499,695 (grt-f) to 367,190, wire length rose 1.6%,
  and the worst slack with global-route parasitics rose from −317.5 to
  −238.7 ps (setup) and from −99.0 to −76.0 ps (hold). The setting is in
  ``flow/global_route.tcl`` since commit 84c3c89 and its database went on
  to detailed routing.

The worst paths of grt-h (``global_route_paths.rpt``):

- Setup, −238.7 ps, ``u_box_loop.loop_cycle[2]`` to
  ``u_box_loop.lane[0].multiplier[4].b_value[15]``: the last gate, an
  AO221x1, drives 54.8 fF (619 ps of slew, 183 ps of wire), a slew and
  capacitance miss that the ECO's ``repair_design`` is there for; the
  capture clock passes a keep-out detour pair (72 ps).
- Hold, −75.9 ps at FF, a scan path inside the lane-1 accumulator: one
  leaf net of ``u_accumulator.lane[1].stage2_clk`` (68.7 fF) spans the
  lane's spread, so its far leaf arrives 142 ps after the near one.

Detailed route (run drt-h)
--------------------------

``make route FLOW_CORES=10`` on commit 84c3c89 took the grt-h database into
``flow/detail_route.tcl`` (8 iterations at most). The first pass took
29 minutes (27 in drt-f) and left 40,582 violations against 53,102, of
them 11,424 end-of-line keep-out on M2 against 15,867::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    512      0    583      0     98      0     31      0
   EOL                  0      0   1858      0    360      0    370      0     64      0     21      0      5
   Metal Spacing      145      0    837      0   2127      0   1258      0    360      0     91      0     16
   Recheck             23      0   5699      0   3741      0   1225      0    517      0    127      0     16
   Short                0      1   2528     86    824     25   1216     64    442     18    237      3     17
   eolKeepOut           0      0  11424      0   1291      0   1911      0    316      0     80      0     15

Violations after each iteration, and the iteration's time::

   0th optimization iteration   40582   29:18
   1st optimization iteration    6990   39:45
   2nd optimization iteration    5530   28:11
   3rd optimization iteration     264   13:56
   4th optimization iteration      92    3:00
   5th guides tiles iteration      79    3:47
   6th guides tiles iteration      79    3:22
   7th stubborn tiles iteration    10   11:51
   8th guides tiles iteration      10    1:12

The stage took 8,351 s (2 h 19 min, against about 3 h for 72 violations
in drt-f) with 44.8 GB at its peak; the machine had a 16 GB swap file
added during the run, by hand, since the first run of the session left
under 3 GB free. What is left::

   Viol/Layer          M2     M3     M4     M5     M6
   Metal Spacing        0      0      5      1      1
   Short                2      1      0      0      0
   Total wire length = 1112563 um.
   [INFO ANT-0002] Found 0 net violations.

The comment of ``flow/detail_route.tcl`` was changed during the run
(commit 749fcea, no command changed), so its stamp was renewed by hand
before the next stages.

Extraction and ECO (run eco-h)
------------------------------

``make signoff FLOW_CORES=10 THREADS=8`` on commit 4509fb5 then ran
extraction (64 s) and the ECO stage. With the extracted parasitics at SS
and FF in one session::

   eco: before, setup -323.7 ps, hold -80.1 ps
   [INFO RSZ-0034] Found 283 slew violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0038] Inserted 210 buffers in 283 nets.
   [INFO RSZ-0094] Found 1629 endpoints with setup violations.
       final |       0 |    2542 |        3 |      4 |    68 |    +0.0% |  -73.007 |    -2820.3 |    -4596.0 |    414 | u_accumulator.lane\[1\].magnitude_stage2\[127\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1048 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1154 hold buffers.
   eco: 6431 nets to route again

The setup repair took the worst slack from −323.7 to −73.0 ps (414
endpoints still failing, TNS −2.8 ns), mostly by Vt swaps (2,371 of 2,542
resized cells); hold went from −80.1 to +5.0 ps with 1,154 buffers. The
6,431 nets were then routed again in the stage's own detailed route,
whose first pass runs over the whole die again (18,467 violations at 90%
of it, 40.6 GB). 25 minutes in, the router stopped::

   [ERROR DRT-1231] Pin u_lane\[1\].u_lane.u_scale_re.stage1_rows\[45\]$_DFF_P_/SE does not have access point

The router plans a pin's access together with the cells beside it in its
row; a flop's scan enable pin lost its access point next to a new or moved
cell. The ECO now also rebuilds the nets of every cell that lies within
1 um of a new, moved or resized cell in its row, and its routing is a
stage of its own (``flow/eco_route.tcl``) that starts from the repair's
database, so that a stopped route does not repeat the repair (commit
162133c). The ECO was started again (run eco-i) on the same extracted
database.

ECO again (run eco-i)
---------------------

``make build/flow/eco.odb FLOW_CORES=10`` (flow.mk) on commit 162133c
repeated the repair with the same figures in 9 minutes and then::

   eco: 3768 new, moved or resized cells, 11794 cells beside them
   eco: 18346 nets to route again

Its route stage (``flow/eco_route.tcl``) stopped 32 minutes in, at 80%
of its first pass (34,868 violations), on the same pin as eco-h::

   [ERROR DRT-1231] Pin u_lane\[1\].u_lane.u_scale_re.stage1_rows\[45\]$_DFF_P_/SE does not have access point

That flop, its neighbours in its row and the rows beside it, and its
scan enable net ``net17322`` (52 pins, still with its old wire) are the
same in ``detail_route.odb`` and ``eco_repair.odb``, so the neighbour rule
was not the cure here. The route stage now catches DRT-1231, destroys the
old wire of the named pin's net and routes again, up to four times (commit
b5f6cb1). Its run (eco-j) was started at 04:24
UTC from the same repair database. Its first attempt stopped on the same
pin after 28 minutes, and the retry took over as written::

   [ERROR DRT-1231] Pin u_lane\[1\].u_lane.u_scale_re.stage1_rows\[45\]$_DFF_P_/SE does not have access point
   eco_route: attempt 1 stopped on u_lane\[1\].u_lane.u_scale_re.stage1_rows\[45\]$_DFF_P_/SE, net net17322 is routed again

The second attempt started at 05:07 UTC with 31 GB still held from the
first (the router's own count of violations carried over, 34,868 at its
10%), and was in its first pass when this was written; whether it passes
that pin is not known yet.
