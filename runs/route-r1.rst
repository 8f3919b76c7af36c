Global route after the clock tree (run grt-e)
=============================================

Run grt-e is ``flow/global_route.tcl`` on the repaired clock-tree database
of run cts-e (commit 9cf8f58), 6 threads, SS and FF loaded.

Signal nets whose placement crosses the keep-out were given two buffers at
its corners first (``detour_keepout``)::

   global_route: 310 nets buffered round the keep-out

The router then removed all overflow in 38 extra iterations::

   [INFO GRT-0096] Final congestion report:
   M2              960043        502595           52.35%             0 /  0 /  0
   M3             1323647        575165           43.45%             0 /  0 /  0
   M4             1013304        388983           38.39%             0 /  0 /  0
   Total          5906985       1969074           33.33%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1384096 um
   [INFO GRT-0303] Global routing runtime = 00:27:54

Before the keep-out detours (previous session, same scripts otherwise) the
overflow after three iterations was 10,060, and about 413 after detours;
this is the first global route of the clock-tree database to finish.

With global-route parasitics, before any repair, the worst slacks fell far
below those of the clock-tree stage (placement parasitics, −144.5 ps setup
and −73.8 ps hold before its repair)::

   worst slack max -600.57
   worst slack min -519.07

and the setup repair that follows started from WNS −519 ps at
``u_box_loop.lane[0].multiplier[4].b_value[25]``. A hold miss of half a
nanosecond next to a setup miss of the same size points at clock arrival,
not at data paths; the paths were not reported before the session ended,
so the cause is not established. The next step is to report the worst
setup and hold paths with their clock arrivals on this database, and to
compare the clock nets' routed layers and lengths with their estimate at
the tree stage. The stage's repair was still running when the session
ended, so no ``global_route.odb`` exists and detailed routing was not
started.
