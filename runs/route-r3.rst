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
