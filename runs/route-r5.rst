Route r5: a stronger grid, clock repeaters and the first clean make signoff
==========================================================================

This record follows route-r4. Its changes touch every stage from the grid
on, so the run behind it (signoff-m) is a ``make signoff`` from a clean
checkout of commit 952f006 with an empty build folder: synthesis to GDS,
the ECO, the hand-off views, ``signoff run`` in both modes and the own
checks, ``FLOW_CORES=10 THREADS=6 SIGNOFF_FLAGS=--record``.

The grid
--------

Sign-off's drop analysis takes the kit's sheet resistances (M1 1.268, M2
0.832, M6 0.38 and M7 to M9 0.401 ohm a square; V1 to V3 17.2 ohm a cut),
whatever ``set_layer_rc`` says. Its voltage files of signoff-k showed the
drop spread over the whole die, 5 to 12 mV at the best cells and 18 mV
(VDD) and 31 mV (VSS) at the median, so the resistance lay in the upper
grid rather than in any one place::

   rail   worst     median    tenth     best
   VDD    35.4 mV   18.4 mV   11.8 mV   5.0 mV
   VSS    64.3 mV   31.4 mV   17.8 mV   5.5 mV

A 1.6 um M9 strap has 31 squares between bumps 50 um apart, and a 0.544
um M7 strap 92 squares between M8 straps 50 um apart, against cells
drawing about 3.2 uA a square micron. The grid stage now draws M9 straps
10 um wide under the bump columns (12 um beside the keep-out where room
allows, 7.3 um for the VDD strap that east of the keep-out has no bump),
and a mesh of M7 (0.544 um) and M8 (2.0 um, the layer's widest) straps
with one of each rail every 10 um. With the project's estimate (``make
grid-estimate``'s recipe on the placed database, power spread by area,
the SRAMs at their stated power, 2 threads), on the same placement::

   grid                               VDD        VSS
   signoff-k's (M7/M8 every 50 um)    16.09 %    25.54 %
   the mesh and 10 um M9 straps        6.11 %     7.38 %

The estimate reads about three times sign-off's figure on the old grid,
so VSS may stay near the 2.4% limit. Its worst places are the regions that
the keep-out cuts off from their bumps (above it for VSS, east of it for
VDD) and the south and north edges, which have no VSS bump row.

Sign-off's drop on the routed database with the stronger upper grid (run ir-g1)
------------------------------------------------------------------------------

Sign-off's drop check needs a routed database, and the run's own would
come late, so the routed database of signoff-k (``build/flow/final.odb``
of that build folder) got the M8 and M9 part of the change by
``flow/upper_grid.tcl`` (``upper_grid 10 2.0 10.0``: 29 M8 straps of 2.0 um
added for one of each rail every 10 um, the 11 M9 straps widened to 10
um), which M8 and M9 allow on a routed database since they carry no
signal. The M7 straps of the mesh could not be added there, since M7 holds
signal wires. ``signoff run --only power,ir`` on a copy of the
configuration that differs only in ``[files]``::

   drop/VDD: 2.9207 % (at most 2.4), 20.4 mV at _150873_ (264.978, 155.25)
   drop/VSS: 3.4857 % (at most 2.4), 24.4 mV at clkbuf_1_1__f_u_lane[1]...gated_clk (13.554, 22.14)
   power: 112.4 mW on the run test=workload, mode func, corner TT

::

   grid                                   VDD       VSS
   signoff-k                              5.06 %    9.18 %
   M8 every 10 um a rail, M9 10 um        2.92 %    3.49 %

Both worst places are the points farthest from a bump of their rail. The
VDD one lies at the east edge beside the keep-out, where the VDD column
crosses the keep-out and loses its bumps and the strap east of it has
none. The VSS one lies at the south-west corner, about 45 um in each axis
from the nearest VSS bump, since the VSS array has no row along the south
edge and no column along the west edge. The M7 mesh of the grid stage adds
M6 and M7 conductance that this trial lacks, so the run's own figure should
be lower, but likely not below 2.4%. The next step is more upper metal
where no bump is near: M9 straps about 15 um wide, and M8 straps at their
2.0 um limit every 3 um, alternating (1.0 um is the wide-metal spacing).

Clock slew at TT
----------------

Sign-off's clocks check failed on clock slew at TT, 342.9 ps against 60 ps
on 352 pins, worst at ``u_lane[1].u_lane.u_scale_re.stage2_product[4]``.
That register's leaf net has ten sinks at x 231 to 242 um, y 107 to 110 um
(east of the keep-out), and its BUFx12 driver stands at (151.7, 51.8), by
the keep-out's south-west corner: the tree builder moved it out of the
keep-out to the nearest free site. On the global-route database of run
drt-h, 53 clock nets had a sink more than 60 um from their driver, the
worst 146 um.

The tree stage now gives every group of sinks (registers, gates and
macros, not the builder's own buffers) more than 50 um from their driver a
buffer at their centre and repeaters every 50 um back along an L-shaped
path clear of the keep-out, before the subtrees are balanced. In the run,
72 groups got 76 buffers; one group, whose every L path crosses the
keep-out, was left. The balance passes then found the same spread of
subtree means as before (389.0 to 491.9 ps) and the port registers within
25.0 ps of the mean, by placement estimates.

The keep-out's corners and the ECO's global route
-------------------------------------------------

All of eco-k's 248 router violations lay against the keep-out's
obstruction, most at its west corners. The global router now has 60% less
of each layer within 6 um of each corner and 40% less in a 1.5 um band
along each side, and the detour buffers step over 16 positions instead of
8. The ECO's incremental global route had run without any of the
adjustments, so its guides for changed nets took the full capacity; it now
sets them too. On drt-h's database (routed without the region
adjustments) that incremental route stopped on GRT-0116, so it now keeps
its guides with whatever overflow is left and writes a congestion report.

The first detailed route
------------------------

The ECO's route destroys every wire, so the detailed route before it only
gives the ECO its extracted parasitics. In drt-h the passes after the
first took 1 h 50 min of 2 h 19 min and changed the wire length by 0.3%.
The route now stops after its first pass.

The ECO's repair
----------------

The ECO now repairs hold on ``scan_in`` under the shift mode's budget
(signoff-k: -34.0 ps at FF, which no stage had seen), and setup gets 400
passes, then hold, setup and hold again. A trial on drt-h's parasitics
(``flow/eco.tcl`` run by hand into a folder of its own) reached::

   step                    eco-k (100 passes)    trial
   setup after repair      -73.0 ps              -54.8 ps
   hold after repair       +5.0 ps               -27.9 ps (a few scan paths)
   setup after again                             -34.5 ps, 41 endpoints

Run signoff-m so far
--------------------

The clean checkout of 952f006 (``git clone`` into a folder of its own,
empty build folder) ran ``make signoff FLOW_CORES=10 THREADS=6
SIGNOFF_FLAGS=--record`` from 13:29. Its stages up to the repaired clock
tree took 31 minutes: placement 1,104 s (45.7% die utilization, as
before), the tree 145 s and its repair 362 s. The grid stage printed the
M9 straps, the M7 and M8 mesh and the same 18 VDD and 11 VSS bumps.

The global route then buffered the same 270 nets round the keep-out and 17
with sinks beside opposite sides, and went on removing overflow for much
longer than grt-h::

   run          extra iterations                     time
   grt-h        60, then 28 (one clock NDR dropped)  71 min in all
   signoff-m    60, then 53, then 35 and more        over 3 h 30 min, unfinished

Each time the router dropped the wider rule of a clock net
(``clknet_0_u_box_loop.lane[1].add_clk``, then ``clknet_1_1_0_clk``) and
began again. The region adjustments take 60% of every layer at the
corners and 40% along the sides, exactly where every detoured net must
pass, so they appear to have made the overflow harder to remove rather
than spread it. The stage has no ``-allow_congestion``, so if overflow is
left after the last iteration the run stops there. Two scratch global
routes from the same repaired tree were started beside it (3 threads
each), with ``-allow_congestion`` to learn the overflow left: one with 40%
at the corners only, one with no region adjustments. After about two hours
both were still in their first loop of extra iterations, at 75 and 68,
past the 60 at which grt-h and signoff-m left theirs::

   route (same repaired tree)          extra iterations at 19:28
   signoff-m, adjustments as committed  218 (third loop)
   corners 40% only                     75 (first loop)
   no region adjustments                68 (first loop)

So the region adjustments are not the whole cause. The other changes of
952f006 that reach the global route are the M7 straps of the mesh (an
eighth of M7's tracks, and vias down to M6 at every crossing), the 76
clock repeaters (clock nets routed with the wider rule, which the router
dropped for two of them), and the detour buffers spread over 16
positions. None of these routes finished within the working session, and
which change costs the time is open.

Mutants
-------

Three survivors of the "all" draw fell to a stronger testbench (commit
804b9dc, run mutants-r3, ``signoff run --only lock,design,bench,mutants``).
A new run, ``+test=rounding`` on the generated case ``orthorhombic`` (an
untilted box, so that each virial component is one coefficient times one
moment), checks every result bit-exactly: the energy is SUM 0 rounded to
nearest even, each virial component follows from one FP32 coefficient, and
the sums of subsets of one-point shares equal the sums of their points'
terms, with subsets chosen so that each sum's rounding carries through 12
to 17 trailing ones. It catches mutants 3 and 25 (and 93 and 108 of the
control draw). The core reset run now raises reads just before resets of
100, 230 and 400 clk cycles, which catches mutant 7: its port raises the
request again during the reset, so the core never sees it low and the
access is never acknowledged. The old argument that mutant 7 only moved
the acknowledge was wrong, since the earlier resets (5 to 44 cycles) never
exposed it.

::

   draw      before (b5c527d)   after (804b9dc)   bar
   all       24 of 30           27 of 30          26 of 30
   control   15 of 20           17 of 20          14 of 20

Three survivors stay. Mutant 1 keeps the point counter running past a
share's count, where every point is invalid and the count is reloaded by
``in_last`` or a reset. Mutant 9 moves the exponential's sum by 2^-25
before rounding, at most one unit in the last place against an allowed
2^-22. Mutant 13 reloads the read register every cycle, and ``reg_rdata``
still holds the read's value while ``reg_ack`` is high, which is all the
interface document defines. The bench's 12 runs take 16.3 s of simulation.
Run signoff-m started from commit 952f006, before this bench, so its
mutants figure is the old one.
