Runs
====

Each row is one run of the flow or of a sign-off check that decided
something. Timing is at SS with 5% OCV and the locked uncertainty, with
estimated parasitics of placement; hold is the worst at FF before the clock
tree and the worst of SS and FF after it (both loaded in one session). DRC
is the detailed router's own count. Overflow is that of a
global route on the placed database. Area is the die. The clock-tree runs
cts-a to cts-d are in the record cts-r1, with their own table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-r1
     - before 1607806 (working tree)
     - synthesis, LANES 1 and 2
     - 
     - 
     - 
     - 
     - 
     - 
     - synth-lanes
   * - place-r1
     - before 1607806 (working tree)
     - placement, no repair
     - −180.4
     - −67.4
     - −18.1
     - 0
     - not run
     - 49,440
     - timing-r1
   * - place-r1 repair trial
     - before 1607806 (working tree)
     - placement repair only
     - −29.8
     - −4.2
     - 
     - 
     - not run
     - 49,440
     - timing-r1
   * - place-r2
     - b84a15f
     - placement, no repair
     - −93.2
     - −18.2
     - −18.1
     - 
     - not run
     - 
     - timing-r1
   * - bench-r1
     - d42072c
     - testbench, 11 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-r1
   * - mutants-r2
     - 6e24448
     - coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-r1
   * - ci-r1
     - 4419e4a
     - CI in a clean clone: synthesis to placement with repair
     - −2.8
     - −0.009
     - −18.1
     - not run
     - not run
     - 50,583
     - place-r3
   * - ci-r2
     - 95a202a
     - flow-ci again after the supply fix
     - −1.8
     - −0.004
     - −18.1
     - 0
     - not run
     - 50,583
     - place-r3
   * - cts-e
     - b33e6fd with the rounding change of its record
     - stitching, clock tree and its repair, placement parasitics
     - −27.5
     - −0.160
     - −4.8
     - 
     - not run
     - 50,583
     - cts-r2
   * - grt-e
     - 9cf8f58
     - global route of cts-e, before its repair
     - −600.6
     - 
     - −519.1
     - 0
     - not run
     - 50,583
     - route-r1
   * - cts-f
     - cb16cd0 (RTL frozen at b5c527d), rebuilt from synthesis
     - stitching, clock tree and its repair, placement parasitics
     - −16.9
     - −0.083
     - −0.5
     - 
     - not run
     - 50,583
     - route-r2
   * - grt-f
     - cb16cd0
     - global route of cts-f, before any repair
     - −317.5
     - 
     - −99.0
     - 0
     - not run
     - 50,583
     - route-r2
   * - grt-g
     - cb16cd0 (scratch script)
     - global route of cts-f with congestion allowed, for its report
     - −247.5
     - 
     - −49.6
     - 186
     - not run
     - 50,583
     - route-r2
   * - drt-f
     - e30709c
     - detailed route of grt-f, 24 iterations at most, stopped by the session's end
     - 
     - 
     - 
     - 
     - 72 router violations after 11 iterations
     - 50,583
     - route-r2
   * - cts-g
     - e376182, rebuilt from placement
     - the same stages as cts-f after the side detour's commits; same figures
     - −16.9
     - −0.083
     - −0.5
     - 
     - not run
     - 50,583
     - route-r3
   * - grt-h-flat
     - e376182 (scratch copy)
     - global route of cts-g, 25% reserved on every layer, with the side detour
     - 
     - 
     - 
     - stopped at its 96th extra iteration after 79 minutes
     - not run
     - 50,583
     - route-r3
   * - grt-h
     - 84c3c89
     - global route of cts-g, 50% of M2, 35% of M3 and 20% above reserved
     - −238.7
     - 
     - −76.0
     - 0
     - not run
     - 50,583
     - route-r3
   * - drt-h
     - 84c3c89 (8 iterations at most)
     - detailed route of grt-h; extracted parasitics, SS and FF in one session
     - −323.7
     - 
     - −80.1
     - 
     - 10 router violations after 9 iterations
     - 50,583
     - route-r3
   * - eco-h
     - 4509fb5
     - ECO repair on drt-h's extracted parasitics, estimate before its routing
     - −73.0
     - −2.82
     - +5.0
     - 
     - its detailed route stopped on DRT-1231
     - 50,583
     - route-r3
   * - eco-i
     - 162133c
     - the same repair, the nets beside changed cells rebuilt too (18,346 nets)
     - −73.0
     - −2.82
     - +5.0
     - 
     - its detailed route stopped on DRT-1231, same pin
     - 50,583
     - route-r3
   * - eco-j
     - b5f6cb1
     - the route of eco-i's repair database, retried on DRT-1231
     - 
     - 
     - 
     - 
     - stopped with the session in the retry's first pass
     - 50,583
     - route-r3
   * - signoff-t1
     - 63745f8 and the SLVT fillers of 0bae514 (working tree)
     - sign-off trial (layout, logic and timing checks) on drt-h finished by hand, before the ECO; extracted by sign-off, three corners
     - −323.7
     - 
     - −61.8
     - 
     - 1 short; drc passed; drop 5.05% / 9.17%
     - 50,583
     - route-r4
   * - eco-k
     - f3aad44
     - ECO repair as eco-h, then every wire routed again from the guides (13 iterations, 3 h 17 min)
     - −163.7 (global-route parasitics)
     - 
     - −27.0 (global-route parasitics)
     - 
     - 248
     - 50,583
     - route-r4
   * - signoff-k
     - 5bdcc23
     - ``make signoff``: finishing, GDS, views, full ``signoff run`` in both modes, own checks, on eco-k
     - −146.5
     - −11.52
     - −34.0
     - 
     - 25 rule items, 63 shorts; drc passed; 27 LVS shorts
     - 50,583
     - route-r4
   * - partial-k
     - 495b5bc (the scan_in false path)
     - ``signoff run --only slack,constrained,exceptions,sdc`` on the database of signoff-k
     - −146.5
     - −11.52
     - −34.0 (shift); −15.4 (func)
     - 
     - 
     - 50,583
     - route-r4
   * - mutants-r3
     - 804b9dc
     - ``signoff run --only lock,design,bench,mutants`` with the rounding run and the longer core resets: 27 of 30 / 17 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - route-r5
   * - ir-g1
     - 952f006 (``flow/upper_grid.tcl`` on signoff-k's database)
     - ``signoff run --only power,ir``, M8 straps every 10 um a rail and M9 straps 10 um wide added to the routed database of signoff-k
     - 
     - 
     - 
     - 
     - drop VDD 2.92%, VSS 3.49% at 112.4 mW
     - 50,583
     - route-r5
   * - grt-x (base, nom7, pos8, oldlike, fixreg)
     - 87ea287, scratch copies of the global route stage
     - global route variants on one repaired tree: the region adjustments underflow the router's capacity (1,202 warnings), 8 detour positions iterate about three times faster than 16, the M7 straps change nothing; none converged within 100 extra iterations
     - 
     - 
     - 
     - not converged
     - 
     - 50,583
     - route-r6
   * - grt-q
     - settings of da49e43 on the tree of 87ea287
     - global route with 3 extra iterations, for the congestion map and port skew with its parasitics (+74.7 ps)
     - 
     - 
     - 
     - 421
     - 
     - 50,583
     - route-r6
   * - grt-s, grt-a, grt-r
     - scratch copies of the placement, global route and tree stages on the build of 87ea287
     - soft placement blockages at the keep-out's corners (overflow 361 after 3 extra iterations), corner buffers on 763 nets (506), repeaters on the builder's long clock nets (409; port skew +95.1 ps); none taken into the flow
     - 
     - 
     - 
     - 361 / 506 / 409
     - 
     - 50,583
     - route-r6
   * - signoff-n
     - da49e43, clean clone (advanced to 7aff7d0 before the ECO route and to 8862a2b before finishing)
     - ``make signoff``: synthesis to the repaired tree 36 min, global route 5,439 s with no overflow, first detailed route 2,313 s (30,187 violations after its one pass), ECO setup −296.1 to −119.8 ps with hold +5.0 ps, ECO route of iterations 0 to 5 in 10,783 s (1,152 violations, 950 at the keep-out's south-west corner), finishing, GDS, views; ``signoff run`` FAIL: 21 pass, drc (M9.W.5 at the 14 M9 straps), open routing, lvs (57 shorts), slack, clocks (port skew +108.3 ps, clock slew at TT 154.6 ps on 147 pins), electrical; ir passes (1.61%, 1.62%); own checks pass but port skew
     - −200.2 (sign-off, SS, extracted)
     - −43.85
     - −33.2 (FF)
     - 0
     - 1,152
     - 50,583
     - route-r6, route-r7
   * - ir-n
     - da49e43 (signoff-n's first detailed route)
     - ``signoff run --only power,ir,clocks,electrical`` on ``detail_route.odb`` before the ECO: power 112.65 mW, drop VDD 1.57%, VSS 1.72% (met), port skew +103.8 ps at SS, clock slew at TT 155.3 ps on 154 pins
     - 
     - 
     - 
     - 
     - 
     - 50,583
     - route-r6
   * - eco-p
     - 5217233 (ECO stage on signoff-n's first route, scratch build folder)
     - the ECO with its clock steps: three late leaf buffers of the output-buffer port registers moved (worst port offset +107.5 to −37.4 ps, estimate), 47 buffers for 168 register clock pins over 60 ps at SS; setup −119.8 ps, hold +5.0 ps, as without them; not routed
     - −119.8 (first route's parasitics)
     - 
     - +5.0
     - 
     - 
     - 50,583
     - route-r7
   * - eco-q
     - 5217233 (the same, then every net estimated from the incremental global route; scratch)
     - moved output-buffer registers −64.3 to −66.1 ps from the clk mean, no register clock pin over 60 ps at SS (57.4 ps worst), by the global route's estimate, which reads the tree faster than extraction
     - 
     - 
     - 
     - 
     - 
     - 50,583
     - route-r7
   * - ir-b
     - 5040eec (grid stage run again on signoff-n's final database, scratch)
     - ``signoff run --only power,ir`` with M9 straps as bundles of 2.0 um straps and feed points on each: 113.9 mW, drop VDD 1.26%, VSS 1.51% (met; an estimate)
     - 
     - 
     - 
     - 
     - 
     - 50,583
     - route-r7
   * - cts-h9
     - d51bfe0 with the working tree's clock tree stage (trunk, gate copies, one balance; scratch build folder)
     - clock tree and its repair on the stitched database, placement parasitics with fitted wire values: clk 404.7 to 475.9 ps (mean 427.9), 1,619 hold buffers
     - −39.2
     - −0.763
     - 0.0
     - 
     - not run
     - 50,583
     - cts-r3
   * - place-s
     - d51bfe0 with the working tree's placement stage (keep-out band and corner aids, routability-driven placement; scratch build folder)
     - placement and its repair
     - −7.5
     - −0.008
     - −8.2
     - 
     - 
     - 50,583
     - route-r8
   * - grt-s
     - place-s with d51bfe0's clock tree and the working tree's global route stage (repair on its parasitics)
     - global route and its repair, global-route parasitics
     - −159.2 (−242.0 before the repair)
     - 
     - −41.6 (−125.0 before)
     - 0, after 21 extra iterations (signoff-n: 99)
     - 
     - 50,583
     - route-r8
   * - drt-s
     - grt-s
     - detailed route, stopped by hand at half of its first iteration
     - 
     - 
     - 
     - 
     - 9,823 at 50% of iteration 0 (signoff-n: 9,644)
     - 50,583
     - route-r8
   * - cts-s
     - place-s with the working tree's clock tree stage of cts-h9
     - clock tree only (its repair was stopped by hand)
     - 
     - 
     - 
     - 
     - 
     - 50,583
     - route-r8
   * - cts-t
     - 56816bf (scratch build folder, stitched database of place-s)
     - clock tree and its repair, placement parasitics with fitted wire values: clk 400.6 to 466.9 ps (mean 431.2), 1,821 hold buffers
     - −56.4 (−354.1 before the repair)
     - −6.800
     - 0.0
     - 
     - 
     - 50,583
     - cts-r4
   * - cts-u
     - babcb0d (scratch build folder, stitched database of place-s)
     - clock tree with the scan chains reordered by clock entry, and its repair: 1,123 hold buffers
     - −57.4
     - −8.524
     - 0.0
     - 
     - 
     - 50,583
     - cts-r4
   * - cts-v
     - 430955f (scratch build folder, stitched database of place-s)
     - as cts-u, wide groups halved down to four registers: clk 414.1 to 477.8 ps (mean 444.3), 938 hold buffers
     - −49.2
     - −7.386
     - 0.0
     - 
     - 
     - 50,583
     - cts-r4
   * - signoff-o
     - fc2ea0c (clean clone, see the record)
     - placement to detailed route of one ``make signoff``; global-route parasitics for timing, router count after iteration 15
     - −68.4 (global route, after its repair)
     - 
     - −102.7 (global route)
     - 0, after 10 extra iterations
     - 492 after iteration 15 (55,945 after iteration 0)
     - 50,583
     - route-r9
   * - cts-w
     - b763cba (scratch build folder, stitched database of place-s)
     - as cts-v, with the flops without scan in the register groups: clk 413.7 to 477.4 ps (mean 444.9) over all 15,312 registers, 977 hold buffers
     - −51.0
     - −5.520
     - 0.0
     - 
     - 
     - 50,583
     - cts-r4
   * - signoff-p
     - b0ae6c9 (clean clone)
     - placement to global route of one ``make signoff``, global-route parasitics after its repair; 938 hold buffers at the tree
     - −64.6 (−121.9 before the repair)
     - 
     - −6.0 (−32.7 before)
     - 0, after 9 extra iterations
     - 
     - 50,583
     - cts-r4
   * - grt-v
     - 430955f (scratch build folder, on cts-v)
     - global route and its repair, global-route parasitics
     - −101.3 (−145.5 before the repair)
     - 
     - +1.7 (−25.8 before)
     - 0
     - 
     - 50,583
     - cts-r4
   * - signoff-o, ECO route and sign-off
     - fc2ea0c with dc7715a and 59d48aa (branch ``run/signoff-o``, commit 20c599e)
     - the ECO's route (three attempts, two stopped on DRT-1231), finishing, views and ``signoff run``; SIGNOFF FAIL, 19 passed; sign-off's timing, extracted
     - −101.6 (212 endpoints)
     - −6.686
     - −118.1 (SS)
     - 
     - 32 after the ECO's route; sign-off: 6 open clock nets, 1,459 spacing markers on M4
     - 50,583
     - route-r9
   * - signoff-q
     - a77db51, clean clone; b391ad5's feed points before sign-off (branch ``run/signoff-q``, commit 2905ed8)
     - one ``make signoff``, 5 h 15 min; SIGNOFF FAIL, 21 passed, open drc (M6/M7.W.3), slack and clocks (port skew +95.8 ps); sign-off's timing, extracted
     - −71.2 (73 endpoints)
     - −1.091
     - −26.3 (SS)
     - 0, after 9 extra iterations
     - 0 after the first route (iteration 5) and after the ECO's route; sign-off routing passes
     - 50,583
     - route-r10
   * - signoff-r
     - be9af2b, clean clone, advanced to 5144362 before its ECO and to ae3094b before its detailed route
     - one ``make signoff``, about 5 h; SIGNOFF FAIL, 24 passed, drc and clocks fail only on their emptied pending rows, open slack; sign-off's timing, extracted; clk skew 58.1 ps, port skew +30.0 ps
     - −40.6 (88 endpoints)
     - −1.021
     - +3.6 (FF)
     - 0, after 10 extra iterations
     - 0 after the first route (iteration 5) and after the ECO's route; sign-off drc and routing pass
     - 50,583
     - route-r11
   * - bal-1
     - edb10bc (scratch clone, on signoff-r's placed database)
     - stitch, tree, tree repair and global route with the balance buffers below the gates (1,068 of 1,321); global-route parasitics after its repair; half-rate power 59.15% at global route
     - −53.7 (−117.0 before the repair)
     - 
     - +0.6 (−17.5 before)
     - 0, after 7 extra iterations
     - 
     - 50,583
     - route-r11
   * - signoff-s
     - edb10bc, clean clone
     - one ``make signoff``, stopped in its detailed route when the machine was replaced (database not kept); as bal-1 up to global route
     - −53.7 (global route, after its repair)
     - 
     - +0.6
     - 0
     - 5,759 after iteration 1
     - 50,583
     - route-r11
   * - signoff-t
     - 8066efc, clean clone
     - one ``make signoff`` of the four RTL repairs with the balance buffers below the gates; SIGNOFF OPEN, 26 passed, open slack; setup at sign-off from ``in_last`` and ``out_ready`` into clock-gate enables
     - −62.7 (sign-off; −93.9 at global route after its repair)
     - −0.80
     - +5.0
     - 0, after 10 extra iterations
     - 0 (first route after iteration 6, the ECO's after iteration 4)
     - 50,583
     - route-r12
   * - signoff-u
     - 8066efc with ``flow/eco.tcl`` of 3775a51
     - ``make signoff`` restarted at the ECO from signoff-t's build: SPEF read before the constraints, balance buffers moved ahead of gates whose enables miss, placement estimates for the whole repair; SIGNOFF FAIL, 25 passed, failed electrical, open slack
     - −56.8 (sign-off; +0.1 at the ECO's end)
     - −2.25
     - −20.1
     - 
     - 0 (the ECO's route after iteration 4)
     - 50,583
     - route-r13
   * - signoff-v
     - 8066efc with ``flow/eco.tcl`` of 6cc385b
     - as signoff-u, but the first setup repair on the SPEF alone and only the hold repair and the last setup repair on placement estimates; SIGNOFF FAIL, 25 passed, failed electrical (slew at clock-gate ``SE`` pins), open slack
     - −25.1 (sign-off; +0.1 at the ECO's end)
     - −0.27
     - −2.1
     - 
     - 0 (the ECO's route after iteration 6)
     - 50,583
     - route-r13

Hold before the clock tree is read with ideal clocks. Its worst path is a
``reg_clk`` port input straight into a port register, which the tree and
hold repair deal with. The layout picture ``place.png`` is the placed database of run cts-f
(RTL b5c527d, scripts cb16cd0), drawn by ``flow/picture.tcl`` (the
``make picture`` recipe run by hand on that database).
The picture ``route.png`` is the routed database after the ECO of run
signoff-n (commit da49e43), drawn by ``flow/picture.tcl`` with
``PICTURE_ODB`` set to that run's ``eco.odb``. The README's picture
``layout.png`` is the final database of run signoff-v, drawn by ``make
layout-picture``, and ``congestion-t.png`` the global route of run
signoff-t, which signoff-v shares, drawn
by ``make congestion-picture`` (``congestion-r.png`` and
``congestion-q.png`` the same of runs signoff-r and signoff-q). The picture ``route-n.png`` is the
first detailed route of run signoff-n (commit da49e43, before its ECO),
drawn the same way from that run's ``detail_route.odb``; its 15 um M9
straps cover most of the die. Rows eco-k, signoff-k and partial-k
give sign-off's timing (extracted, SS to FF, worst of both modes) where
sign-off ran.
