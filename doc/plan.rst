PME virial and energy engine
============================

The engine is one hard block of the reciprocal-space pipeline of the
molecular-dynamics chiplet. It receives its share of the half spectrum from
the forward FFT, two FP32 complex points a cycle, multiplies every point by
its influence factor and passes the scaled point on to the inverse FFT. On
the way it sums the reciprocal energy and the second moments of the integer
wave indices, which give the six-component virial once per sweep. When the
box changes, the box-change loop recomputes the factor and the virial
coefficient of every point of the share into the factor banks. The package
holds 72 engines, which together cover a 64-cubed grid (135,168 points of
the half spectrum, so shares of 1,877 or 1,878 points).

The block is the level ``pme_engine``, implemented flat in ASAP7 at 1.1 GHz
(909 ps at SS, 0.63 V, 100 C). Synthesis is ORFS, and the later stages are
the project's own OpenROAD Tcl. The ports, registers and the behaviour seen
at them are specified in the interface document (Interface of pme_engine).

Arithmetic
----------

FP32 arithmetic is IEEE binary32 with rounding to nearest even. Subnormal
inputs and results are flushed to zero. The exponential and the reciprocal
of the box-change loop are within 2^-22 relative of the exact result, so the
factors carry a few units in the last place of error. The argument t is
formed in FP32 from m, so its relative error of about 2^-22 appears in
exp(−t) multiplied by t (up to about 90 on the grid). The model and the
testbench therefore compare a scaled point within 2^-17 + t 2^-20 of its
magnitude, and the sums within 2^-15 of the sum of the magnitudes of their
terms.

For a point with wave vector k the loop forms m = R k, with R the
lower-triangular reciprocal box, and

- t = pi^2 m^2 / beta^2
- f = B exp(−t) / (pi V m^2), with B = bx(ix) by(iy) bz(iz) from the moduli
  table
- c = 2 (1 + t) / m^2

and f = c = 0 for the zero vector. The stream forms, per point,
S = re^2 + im^2, e = f S w / 2 with the plane weight w = 2 for 0 < kz < 32
and 1 on the kz = 0 and kz = 32 planes, and v = c e. The half spectrum with
these weights gives half the sum over the full spectrum, which is the
energy. The sums are E = sum e and the moments M_ij = sum v k_i k_j, and
after the sweep

  V_ab = E delta_ab − sum_ij R_ai R_bj M_ij.

This is minus the derivative of the energy with respect to a symmetric
strain of the box, which the reference model checks.

Sums
~~~~

The seven sums are 80-bit two's complement with 32 fraction bits. A term is
rounded toward zero to a multiple of 2^-32 and may not reach 2^36 in
magnitude. A share has at most 2,048 points, so a sum stays below 2^47 and
the sums themselves never overflow. The truncation error of a sum is below
2,048 x 2^-32, about 5e-7. In the testbench's cases (6.4 nm triclinic
boxes, beta near 3 /nm, charge grids with a few large values) the largest
term is near 2^30 and the largest sum near 2^34, which leaves 6 bits of
headroom for a term.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``pme_input``
     - Input register at the west edge, point indexer, count and framing,
       zero-vector and plane-weight flags, bank index.
   * - Lane (two)
     - ``pme_lane``
     - Four factor banks, bank read and 4:1 bank mux into the table
       register, six FP32 multipliers and one adder: scaled point, S, e, v.
   * - Accumulators
     - ``pme_accumulator``
     - Fixed-point terms from each lane's e, v and indices, lane pre-add,
       seven 80-bit sums, conversion to FP32, overflow flag.
   * - Box-change loop
     - ``pme_box_loop``
     - Moduli table, prologue, point walk and tensor step on the lanes'
       multipliers and adders, own ``fp_exp``, ``fp_recip`` and two adders.
   * - Output buffer
     - ``pme_out_buffer``
     - Ten-entry buffer at the east edge with one head register driving
       ``out_data``.
   * - Sequencer
     - ``pme_sequencer``
     - Engine state, credits, box-change requests, sweep completion, error
       and interrupt events.
   * - Register port
     - ``pme_reg_port``, ``pme_reg_file``
     - Handshake front end on ``reg_clk``, crossing, and the registers on
       ``clk``.

SRAMs, clock gates and synchronizers stand behind the wrappers
``sram_256x64``, ``sram_64x256``, ``clock_gate`` (ICGx1_ASAP7_75t_L),
``sync_2ff`` and ``reset_sync``. The top parameter ``LANES`` sets the number
of lanes. Points go to lanes by their offset in the share (lane = offset mod
``LANES``), and each lane has 8/``LANES`` banks. ``LANES = 2`` is the
design. ``LANES = 1`` elaborates with one lane serving both points of a beat
and was synthesized only to decide the size (runs record). It keeps the
two-lane loop schedule, so its loop takes 8,251 cycles for 2,048 points. Of
this build only the stream path is verified, by the stream unit testbench
elaborated with ``LANES = 1`` around the real lane. ``LANES = 3`` would need a
ninth bank and a tenth macro.

Stream pipeline
---------------

Edges count from the edge at which a beat is accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Scaled point
     - Energy and virial
   * - 0
     - input register, indices, flags, bank index
     - 
   * - 1
     - bank address and enable at the SRAM pins
     - re^2 and im^2 (to edge 3)
   * - 2
     - SRAM read
     - 
   * - 3
     - bank mux into the table register (f, c)
     - S = re^2 + im^2 (to edge 6)
   * - 4 to 6
     - f re and f im, lane output register at 6
     - f' = f w / 2 in the delay line
   * - 7
     - output buffer head register, ``out_valid``
     - e = f' S (to edge 9)
   * - 8
     - the beat leaves if ``out_ready`` is high
     - 
   * - 12
     - 
     - v = c e; e, v and indices to the accumulators
   * - 13 to 17
     - 
     - index products, significand times index products, shift to the
       fixed-point format, lane pre-add, accumulate

Only the bank of the point's index is enabled, and only for a valid point.
In a sweep each lane reads one bank for 256 consecutive beats, so each bank
is enabled on 256 of the 1,060 cycles of a share (24%) and on none while
idle.

With one lane, point 0 of a beat enters the lane at edge 0 and point 1 at
edge 1. The lane hands its scaled point to the output buffer from ahead of
its multiplier's output register, and the buffer holds point 0 for one edge, so the head
register takes the whole beat at edge 7 as with two lanes, and the beat's
events keep the two-lane timing. The input is held off for the edge after
every accepted beat. Point 1's terms reach the sums an edge later, at edge
18, so the drain before the conversion and the wait for the lane to empty
before a loop are one cycle longer. A full share's last beat is then accepted
at edge 2,046 and its results are published at edge 2,083. The scaled point
runs from the multipliers' last stage to the registers at the east edge with
no register at the lane end, and through the buffer's 2:1 mux into the head
register. The block is laid out only with two lanes, so this path has not
been timed in a layout.

Credits
~~~~~~~

A beat accepted at edge 0 leaves at edge 8. Its credit is counted back at
edge 9, and ``in_ready``, a register, lets the next beat use it at edge 10.
The loop is therefore 10 cycles, and 10 credits sustain a beat a cycle. The
engine holds exactly 10 credits and a 10-entry buffer. A spare credit would
let the input go on during an output stall, and the beats queued by the stall
would then stay queued, adding a cycle of latency to every later beat for
each cycle of stall. With exactly 10, a stall of d cycles holds off the input
for d cycles, and the buffer drains.

Share budget
~~~~~~~~~~~~

A full share is 1,024 beats. Counting from the first beat at edge 0, the last
beat is accepted at edge 1,023 and its terms are in the sums after edge
1,040. Conversion of the seven sums to FP32 takes 2 cycles and the tensor
step at most 16, and the results are published with the sweep counter at
edge 1,059. ``in_ready`` is high again from the next edge, so the testbench,
which counts to the first edge at which it sees ``in_ready`` high, measures
1,060 cycles, exactly the limit. No cycle of the budget is spare. The input
is held off from the last beat until publication, about 36 cycles, which is
the only gap between back-to-back sweeps.

Box-change loop
---------------

A box change is requested in the register port and starts when no sweep is
running. The loop works from copies of the box, the Ewald coefficient and
the share bounds taken at its start. The prologue forms R, 1/(pi V),
pi^2/beta^2 and the 20 coefficients of the tensor step. The walk then visits
the share's points in stream order. Both lanes take a point every 4 cycles,
lane 1 two cycles behind lane 0, so that the loop's own adders, exponential
and reciprocal serve each lane once in every window. A point takes 38 cycles
from entry to its bank write, and a loop over n points takes
63 + 4 floor((n − 1)/2) + 2 ((n − 1) mod 2) cycles, 4,157 for 2,048 points,
against the limit of 8,192. The moduli table is read at most once a cycle:
twice when a row (ix, iy) starts and once a point for bz(iz). Two rows start
in one window only in the first window of a share that starts at iz0 = 32,
and the second row's two reads then take the window's first two cycles,
which the plane reads leave free.

The factor is formed as ((((bx by) bz) q) r) exp(−t), with q = 1/(pi V) and
r = 1/m^2, so that only the last product can underflow, and the
coefficient as 2 ((1 + t) r). The reciprocal box has the diagonal entries
1/ax, 1/by and 1/cz and off-diagonal entries formed from them and the box.

The tensor step at the end of a sweep uses the same multipliers and adders,
which are free then because the input is held off. Its 20 products of
coefficients and moments are added in a fixed order, and the step takes 16
cycles from its start to the results.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Macro
     - Use
   * - ``u_lane[l]`` banks 0 to 3
     - fakeram_256x64
     - Lane l's points. With j = offset / 2, bank j[9:8] and word j[7:0].
       Word = {c, f}.
   * - ``u_box_loop`` moduli
     - fakeram7_64x256
     - Word i holds bx(i) in bits 31:0, by(i) in 63:32 and bz(i) in 95:64.

The moduli table is enabled only in the box-change loop and on register
access. fakeram7_64x256 ships no simulation model, so the project has its
own. Both macros have typical-only Liberty, so their timing carries a 10%
derate, and every figure that rests on their timing or power is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - func
     - shift
     - Domain
   * - ``clk``
     - 909 ps
     - 10 ns
     - Core, stream interfaces, registers.
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - Register-port front end, asynchronous to ``clk``.

Uncertainty is 27 ps for setup and 8 ps for hold, with 5% on-chip variation.
The clocks are crossed by the register-port handshake (request, acknowledge
and the core's alive level, each through ``sync_2ff``, with address, data
and read data held stable and qualified by them) and by the interrupt level.
Each crossing is bounded by a maximum delay of one ``clk`` period.

``rst_n`` resets the core domain and ``reg_rst_n`` the port domain. Each is
asserted asynchronously at its pin, passes ``reset_sync``, and acts
synchronously, because the ASAP7 scan flops have no asynchronous reset. Only
control state is reset. The register file and the box-change loop, which
hold the state that survives a core reset, take the core reset through one
more flop. Every load there then sees the reset assert at the same ``clk``
edge, so an access is either carried out and answered or neither.

Scan is full scan of every flop but the synchronizer stages, in nine chains:
chains 0 to 7 on ``clk``, balanced, and chain 8 on ``reg_clk``. ``scan_en``
drives the test enable of every clock gate. Every pipeline stage of a lane,
the accumulators and the loop has its own clock gate, enabled by the valid
bit of the data entering it, which puts more than 92% of the flops behind
gates. The port registers (input register, output head register, handshake
flops) sit on branches that the clock tree balances against each other.
The tree aims to bring their arrivals within 30 ps of the clock's mean, a
margin inside the 45.45 ps (5% of the period) that sign-off allows.

Floorplan
---------

The die is a rectangle 1.4 times as wide as tall, with standard cells and
macros at 54% of the core area less the keep-out. The TSV field to the
memory die above is a keep-out of a tenth of the die area, with its lower
left corner at (0.57 W, 0.45 H). It is a hard placement blockage and an
obstruction on M1 to M9, grid included.

::

   N  +--------------------------------------------------------------+
      | [B0|B1]  [B2|B3]  lane 0 banks                               |
      |        lane 0 datapath                   +-----------+       |
   W  | input  ---------------->  accumulators   |  TSV      |       | E
   in | stage                     sequencer      |  keep-out |       | out
      |        lane 1 datapath                   +-----------+       |
      | [B4|B5]  [B6|B7]  lane 1 banks   box loop, reg port    out   |
      |                                  [moduli]  east bus -> buffer|
   S  +--------------------------------------------------------------+
         clk, rst_n, reg_*, scan_*

The banks sit flush with the north (lane 0) and south (lane 1) edges west of
the keep-out, in pairs that face each other (MY and R0) across a 10 um
channel, so the M4 pins of both face the channel. The lanes run west to east
between their banks, with the accumulators and the sequencer at their east
end. Below the keep-out are the moduli table on the south edge, the
box-change loop, the register port and file, and the output buffer at the
east edge. The scaled outputs travel east below the keep-out, with a
register at each end.

The outline follows from the synthesis with scan flops, and the flow
computes it from the netlist's area. The RTL is frozen at commit b5c527d.
For its netlist the standard cells take 16,715 um2 (1,123 um2 of it the
scan swap; 127,574 cells before scan) and the nine macros 7,174 um2, so
the core less the keep-out needs 44,239 um2 at 54%. With the keep-out a
tenth of the die, the row and track grid (heights in steps of 2.16 um,
widths of 0.432 um) and a core margin of 0.54 um, this gives the frozen
outline: a die of 266.112 x 190.080 um (50,583 um2) at 53.1%, and a
keep-out of 79.5 x 63.7 um from (151.7, 85.6) um. The cell count is over
twice the estimate of 52,000 (runs record), so the die is larger than the
200 x 143 um first planned. The floorplan check reads the utilization of each region
(west of the keep-out, below it, east of it, above it), not only of the
die.

Power
-----

Signals use M1 to M7. The grid has the M1 and M2 rails, M5 and M6 straps,
a mesh of M7 and M8 straps, and M9 straps under the bump columns. Bumps lie
on a 50 um array for each rail, with VSS offset from VDD by 25 um in both
axes, and no bump over the keep-out. The grid is cut at the keep-out, since
via-last TSVs pass through every metal layer and block routing there (Power
Distribution in TSV Based 3-D Processor-Memory Stacks, section 2.3). They
join the grid only at the top metal, with no parallel path through the
lower layers (same thesis, section 3.4.2), so the M9 straps along the
keep-out's sides are widened to carry the current around it. Via-last TSVs
are mainly inductive (same thesis, Table 2.1 and section 4.2.3), and decap
cells ring the keep-out to damp the supply there.

The straps are sized by their squares, since the kit gives M6 to M9 a
sheet resistance of 0.38 to 0.40 ohm a square. At 112 mW the cells draw
about 3.2 uA for each square micron of the die. M9 carries no signals and
has no width limit, so its straps are 15 um wide, 3.3 squares between
bumps 50 um apart, with 10 um between the columns. M8 carries no signals
either: its straps are at the layer's widest, 2.0 um, with the 1.0 um that
the kit asks between wide straps, one every 3.125 um, so that each rail
has a strap every 6.25 um. M7 is a signal layer and may be at most 0.544 um
wide; it has a strap of each rail every 10 um, alternating with 5 um
between them. Current then runs at most 5 um along an M6 or M7 strap before
it climbs, where the first grid (one M7 and one M8 strap per rail every 50
um) let it run 25 um. The M7 straps take about an eighth of M7's tracks, of
which the global route used 6.4%.

Static IR drop must stay within 3% per rail at 1.25 times the power of
back-to-back sweeps. Static drop is linear in current, so the limit at the
power of back-to-back sweeps is 2.4%. The block is flat, so the whole
budget belongs to this level; the chiplet's own grid and bumps add their
drop above it. The power window is set by the workload run from the first
beat of its second share to its last result, so that the box change at the
start of the run does not dilute the power. For the drop, each enabled
factor bank counts 1.6 mW, the moduli table 0.8 mW and a disabled macro
0.05 mW.

The first grid missed the limit: sign-off read 5.06% on VDD and 9.18% on
VSS at 112.45 mW (runs record route-r4), 25 to 40 mV even under the bumps.
On the same placement the project's own estimate (make grid-estimate, power
spread by area) falls from 16.09% to 6.11% on VDD and from 25.54% to
7.38% on VSS with the present grid (runs record route-r5). The estimate
reads about three times sign-off's figure, so VSS may still sit near the
limit. Its worst places are the regions that the keep-out cuts off from
their bumps, above it for VSS and east of it for VDD, and the VSS rows
along the south and north edges, which have no VSS bump.

Scan
----

Every flop except the eight synchronizer flops and the four flops of the
reset synchronizers is swapped for its scan twin (SDFHx1) after the
floorplan, 15,401 in all. The kit's scan flops have no asynchronous reset,
so the synchronizers stay plain and are in no chain. The chains are
stitched after placement. Chains 0 to 7 hold the ``clk`` flops, 1,913 or
1,914 each, and chain 8 the 93 ``reg_clk`` flops, so no chain crosses a
clock domain. A chain takes the flops of one clock gate in turn, since the
gated subtrees are clocked apart and a hop between them needs hold buffers,
and within a gate it follows a serpentine walk over strips of eight rows.
SDFHx1 has only an inverted output, so a bit leaves a chain of n flops
inverted n times.

Clock tree
----------

The ``clk`` tree is laid out by the flow down to one tap for each region of
the die and built by the tool's builder below the taps, with one balancing
step at the end. No clock net runs round the keep-out, so the placement
estimate that the tree stage uses stays close to the routed wires.

The clock enters at the south edge at 0.45 W, west of the keep-out. A trunk
of BUFx12 buffers, one every 70 um, runs north from the pin to a hub 8 um
outside the keep-out's south-west corner. From the hub a branch runs to each
of eight regions: the four quarters of the area west of the keep-out, the
areas south and north of it, and the east area's halves above and below the
keep-out's middle. The branches to the north and the east run along the
keep-out's west and south sides, 8 um clear of it. Each branch ends at the
centre of its region's gates and register groups, where the builder's tree
for the region starts. The two east halves lie within one reach of the
keep-out's south-east corner and share one net from there.

Every clock gate is placed at the centre of its registers. A gate whose
registers lie in more than one region gets a copy for each region that holds
at least 8 of them, and smaller groups join the nearest copy. A group of
more than 96 registers, or wider than 40 um on either side, is halved until
it fits. The copies share the gate's enable and test enable, so the gating
is unchanged, and each copy's subtree is small enough for the builder to
reach it with a root buffer and one level of leaves. The ungated ``clk``
registers are grouped in the same way, each group behind a BUFx12 at its
centre, so that every register sits one gate-level cell below its tap. On
the placed design of commit d51bfe0 this gives 521 gates from 223 and 20
groups of ungated registers. The scan chains are stitched by gate before the
copies are made, so a chain can step between copies of one gate, and such
steps take much of the hold repair below.

The builder works on the tap nets, the gated nets and the register groups'
nets, with leaf clusters of at most 24 sinks within 30 um and gate clusters
of at most 8 within 30 um. The trunk, the branches and every clock net that
drives only buffers and gates take a non-default rule (``clock_1w2s``) of
double spacing on M4 to M7 at the layers' minimum width. Leaf nets keep
the default rule. Double-width clock wires broke the deck: on M4 and M5
its rectangle-only rule at turns and vias, which the router could not
clear, and on M4 to M7 its rules that a width be no even multiple of the
layer's minimum and that a wide wire not bend. A wider rule would need an
odd multiple of the minimum width without bends, which the router does not
promise, so the trunk keeps minimum width and takes its lower resistance
from M6 and M7 instead.

After the tree, each scan chain is reordered to visit the flops of one gate
copy or register group together, so that shift paths cross between
subtrees only once per entry. A gate copy or register group wider than
40 um is halved until it fits, down to single registers.

The balancing step treats each gate's subtree and each register group as an
entry. An entry whose registers' mean arrival is short of the 95th
percentile of the entries' means gets BUFx4 buffers ahead of its gate or
group buffer. A BUFx4 there adds about 33 ps at SS, so the first pass fills
seven tenths of each gap and the second fills the rest with the entry's own
measured step, to the nearest buffer. The step therefore leaves each entry
within about 16 ps of the target.

The SRAM clock pins are taken off the net while the tree is built. Each SRAM
then gets a BUFx8 beside its clock pin, fed from the tree net within 60 um
whose arrival, plus 35 ps for the buffer and 1 ps for each um of wire, comes
nearest 80 ps ahead of the registers' mean. The macros' inputs need about 50
ps of hold, and their read data starts long paths, so the early clock serves
both. The SRAMs are therefore listed apart from the registers' skew below.

Hold is repaired after the tree with the tree's real latencies and a setup
margin of 20 ps, so that no path within 20 ps of its setup limit gets a hold
buffer.

Wire estimates
~~~~~~~~~~~~~~

The tree stage estimates clock wires as M5 (19.3 ohm and 0.172 fF an um) and
signal wires at 40.4 ohm and 0.199 fF an um. Both were fitted to run
signoff-n (commit da49e43), whose final database was compared at SS with its
extracted parasitics against the placement estimate. Routed clock wires had
0.17 fF an um on every layer mix, and their length matched the placement
estimate up to 50 um. Longer nets were routed longer (1.09 times from 50 to
100 um, 1.32 times above 100 um), round the keep-out or through the
congestion at its south-west corner.

.. list-table::
   :header-rows: 1

   * - Nets (signoff-n)
     - Estimate
     - Estimated / extracted
   * - clock stages, nets under 50 um
     - placement, M5
     - 0.98 to 0.99
   * - clock stages, nets of 50 to 100 um
     - placement, M5
     - 0.95
   * - clock stages, nets over 100 um
     - placement, M5
     - 0.77
   * - register clock arrivals, no clock net over 100 um (9,970)
     - placement, M5
     - 1.016 (7.0 ps, 9.1 ps deviation)
   * - register clock arrivals, all 15,308
     - placement, M5
     - 0.968 (28.1 ps, 52.5 ps deviation)
   * - register clock arrivals, all 15,308
     - global route, the kit's layer values
     - 1.046 (22.0 ps, 6.2 ps deviation)
   * - signal wire delay, 2,610 sampled nets
     - placement, kit's 32.3 ohm, 0.173 fF
     - 0.66
   * - signal wire delay, 2,610 sampled nets
     - placement, 40.4 ohm, 0.199 fF
     - 0.88 (1.02 on nets of 50 to 100 um)

The clock value therefore holds where every clock net stays under about 100
um and clear of the keep-out, which is what the trunk and the gate copies
ensure. The global route's own estimate needs no change for clocks.

Tree stage figures
~~~~~~~~~~~~~~~~~~

Placement estimate at SS with both corners loaded, on the repaired tree
built from the stitched database of commit d51bfe0; clock slew at TT. The
hold buffers of the builder's tree were placed with the kit's signal wire
values and no setup margin (runs record cts-r3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Builder's tree and later edits
     - Present tree (run cts-h9)
   * - ``clk`` register insertion, min / mean / max (ps)
     - 392.7 / 458.4 / 568.2
     - 404.7 / 427.9 / 475.9
   * - ``clk`` register skew (ps)
     - 175.5
     - 71.2
   * - SRAM clock pins (ps)
     - 387.5 to 451.8
     - 304.4 to 344.2
   * - worst port register from its clock's mean (ps)
     - 25.0
     - 21.7
   * - worst register clock slew at TT (ps)
     - 74.0 (62 pins over 60)
     - 34.8 (none over 60)
   * - hold buffers of the tree stage's repair
     - 2,660
     - 1,619

The skew misses the aim of 60 ps by two late gated subtrees
(``u_lane[1].u_lane.u_scale_re.u_stage2_gate`` and a copy of
``u_accumulator.lane[1].u_stage1_gate``, both about 470 ps before the
balance), which buffers cannot bring forward. The SRAMs' lead came out at 84
to 124 ps, more than the 80 ps asked for.

Routing
-------

Signals use M2 to M7 and clocks M4 to M7, while M8 and M9 carry only the
grid. A net whose driver and sinks face each other across the keep-out gets
a buffer at each of the two corners on the shorter side, so that the global
router finds legal paths without long searches. A net with sinks beside
two opposite sides, whose driver faces neither, gets a buffer for each
group of sinks outside the corner of its side nearer the driver, since
without it the router ran such a net through the keep-out (139 of 186
overflow in a scratch run, runs record route-r2); the global route still
iterates for over an hour with it (runs record route-r3). The global
router reserves half of M2's capacity, 35% of M3's and 20% above, since M2
carries the cells' pin access and held most of the detailed router's
violations with a flat 25% (runs record route-r3). It gets no region
adjustment beside the keep-out: regions that overlap the keep-out's gcells
underflow the router's capacity there, which is already zero, and multiply
its resources instead of cutting them (runs record route-r6). The detour
buffers step over eight positions from each corner; sixteen made each of
the router's extra iterations about three times as slow.

Global placement keeps logic out of the band east of the keep-out and
holds the 15 um squares outside its corners to 25% density, by partial
blockages that are removed before legalization. In run signoff-n the
placer had put logic in that band that drove logic west of the keep-out,
so that 129 nets were detoured round its south side, and 950 of the 1,152
router violations lay within 15 um of its south-west corner (runs record
route-r7). Placement is also driven by the placer's own congestion
estimate.

Setup and hold are repaired on the global route's parasitics, and the nets
that the repair changes are routed again incrementally. Hold is repaired
with 20 ps of setup margin, so that no path near its setup limit carries
hold buffers. The design is then routed once. An ECO stage repairs what
the extracted parasitics of that route still show, with the same margin,
and routes only the nets that it changed, while every other wire stays.
Its first setup repair works on the extracted parasitics alone and inserts
no buffer. Its hold repair and a last setup repair, which inserts no
buffer either, estimate the nets that they change from their placement,
while every other net keeps its extracted parasitics. The parasitics are
read before the constraints, so that the register from whose clock arrival
the port budgets count is picked on routed arrivals, as in sign-off. Its
new and resized cells, except those whose Vt alone changed, keep a free
site on each side, so that the routed pins beside them keep their access.
Where an incremental route still stops on a pin without an access point
(runs record route-r4), the nets of that pin's cell lose their wires and
the route is run again, at most three times.

Both repairs also fix hold from ``scan_in`` under the shift mode's budget,
which no other stage sees. Before its timing repair the ECO mends two clock
figures that the tree stage judges only by placement estimates. A buffer
whose port registers come more than 15 ps after their clock's mean arrival
is hung on another net of the same clock domain, the one with a sink
within 30 um whose arrival, plus 0.3 ps for each um, comes nearest the
arrival that brings them to the mean: with the first route's parasitics
the output buffer's registers were 103.8 ps late, behind a wire of about
110 um along the keep-out's south edge. Register clock pins whose slew is
over 60 ps at the slowest corner loaded get a buffer at the centre of each
20 um square of them (runs record route-r7). A clock gate whose enable
misses its setup by less than 20 ps takes balance buffers from below it
ahead of it, one for each 33 ps short, as far as it has them: ahead, each
delays the gate's clock, and so its enable's check, while its registers
keep their arrival. Plain filler cells of each cell's Vt fill the rows
after routing.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Value
     - Measured by
   * - Period
     - 909 ps at SS, both modes
     - sign-off timing
   * - Share of 2,048 points
     - 1,060 cycles
     - FIGURE share_cycles
   * - Box change of 2,048 points
     - 8,192 cycles
     - FIGURE box_cycles
   * - Point latency while ``out_ready`` is high
     - 8 cycles
     - testbench, every beat
   * - Idle standard-cell power
     - 15% of full load at most
     - own script
   * - Half-rate standard-cell power
     - 60% of full load at most
     - own script
   * - Clock-gated flops
     - 92% at least
     - own script
   * - Bank enable
     - 30% of full-load cycles at most, none when idle
     - own script
   * - SLVT cells
     - 35% at most
     - own script
   * - Static IR drop
     - 2.4% at back-to-back sweeps
     - sign-off ir
   * - Cells
     - about 52,000
     - first synthesis

Verification
------------

The reference model (Python with NumPy) computes factors, coefficients,
scaled points, energy and virial. It checks its energy against a direct sum
over the full spectrum and its virial against the strain derivative of the
energy with a triclinic box, and writes the testbench's vectors. The
testbench is written from the interface document and the model, and runs
the sustained workload, idle, half-rate input, random backpressure, register
accesses and collisions, each reset alone in mid-traffic, framing and FP
errors, a box change requested mid-sweep, and shares at the grid's edges.
Scan shift, four-state reset, the power ratios, bank duty, clock gating, the
SLVT share and the floorplan are checked by the project's own scripts.
