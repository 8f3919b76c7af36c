Clock tree and global route of the frozen RTL (runs cts-f, grt-f, grt-g)
========================================================================

The machine was replaced again, so the layout was rebuilt from synthesis.
Before the rebuild the lane's operand masking was changed (commit b5c527d,
see below), and that commit is the RTL freeze. The flow scripts are those
of commit cb16cd0: synthesis to the repaired clock tree ran as ``make cts``
on 8 threads, global route on 6.

Lane change and power (clock-tree netlist)
------------------------------------------

``make check-power-ratio GATE_ODB=build/flow/cts_repair.odb`` on the
clock-tree database of commit b5c527d (placement parasitics, TT)::

   workload: ... standard-cell power 67.7 mW ...
   idle: ... standard-cell power 4.1 mW ...
   half_rate: ... standard-cell power 39 mW ...
   FIGURE power_idle_pct 6.06
   FIGURE power_half_rate_pct 57.61
   power_ratio: PASS

The earlier reading of 62.08% came from the scaled-point multipliers,
whose operands were zeroed by the stage valid bit in every cycle without a
beat; the multipliers' first stage works from the operands ahead of its
register, so at half rate it toggled twice a beat. Since b5c527d the
operands are cleared only on the single zero push after a padding point and
otherwise hold the stage-3 words. The first reading of this run stopped in
OpenSTA's ``read_vcd`` (``stoll``) on the bench's real-valued time
variables, which the activity script now drops from the dumps (cb16cd0).
Bank duty on the same netlist: 24.14% for every bank, none when idle.

Clock tree (run cts-f)
----------------------

After ``cts_repair`` (placement parasitics, SS and FF loaded)::

   tns max -83.31
   wns max -16.89
   tns min -0.46
   wns min -0.46
   [INFO RSZ-0032] Inserted 2619 hold buffers.

``make check-port-skew`` on that database::

   FIGURE port_skew_clk_ss_ps 34.2
   port_skew: FAIL, 14 port flops more than 30 ps from their clock's mean arrival at ss
   FIGURE port_skew_clk_ff_ps 29.7
   FIGURE port_skew_reg_clk_ss_ps -6.3
   clk: 15312 flops, insertion delay min 386.8, mean 465.0, max 570.0 ps at ss
   clk: 15312 flops, insertion delay min 242.8, mean 301.2, max 388.8 ps at ff

The 14 late flops are ``u_out_buffer`` queue pointers and counters on one
leaf of the ungated register tree. The tree stage itself read a worst port
offset of 25.3 ps; the offset grows in the tree's repair. A trial that moves
a late port register up to its leaf buffer's input net, kept only where it
helps with the new wire counted, moved one register and left the tree
stage's worst offset at 25.3 ps (trial in a scratch build, not committed),
so the drift in the repair stage is what has to be dealt with.

Global route (run grt-f)
------------------------

270 signal nets were buffered round the keep-out. The router then needed
01:16:20 and disabled the non-default rule of a clock net on the way::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_lane\[0\].u_lane.u_magnitude.output_clock
   M2              959946        499695           52.05%             0 /  0 /  0
   M3             1323647        573927           43.36%             0 /  0 /  0
   M4             1013304        383000           37.80%             0 /  0 /  0
   M5             1052529        208061           19.77%             0 /  0 /  0
   M6              740397        214252           28.94%             0 /  0 /  0
   M7              817065         33945            4.15%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1356377 um
   [INFO GRT-0303] Global routing runtime = 01:16:20
   worst slack max -317.51
   worst slack min -98.98

A scratch run on the same database with ``-allow_congestion`` (run grt-g)
stopped with 186 overflow after 13:39, and its congestion report shows the
cause of the long iteration: 139 of the 186 are one net, ``net15674``,
whose driver sits just above the keep-out and whose sinks sit beside its
west and east sides. The keep-out detour only treats a driver facing its
sinks across the keep-out, so this net's tree ran straight through it
(capacity 0 on every layer). The rest lies at the keep-out's west corners
(where the detour buffers stand) and in the south SRAM field.

The worst paths with global-route parasitics (``global_route_paths.rpt``):

- Setup, −317.5 ps, ``u_accumulator.lane[1].index_digits_stage1[40]`` to
  ``magnitude_stage2[115]``. The launch clock's leaf buffer stands at
  (85.8, 19.3) um and drives 16 flops at x = 10 to 24 um, across the south
  SRAM field: 75 ps of wire and 226 ps of slew at the flop, 188 ps
  clock-to-output. The tree builder put it there (same place in
  ``cts.odb``). The data path's last net runs 60 um across the same field
  (guides on M3 to M7). Placement spreads the lane-1 accumulator from
  x = 10 to 146 um around the south SRAMs.
- Hold, −99.0 ps at FF, ``out_ready`` to ``u_out_buffer.read_pointer[1]``.
  The capture clock spends 103 ps on ``clknet_2_2_0_clk_regs``, which was
  routed from (150.8, 126.0) down to y = 46 um and back up to
  (165.2, 83.6) um, round the keep-out's south-west corner where the
  detour buffers crowd, and 85 ps on ``clknet_3_5_0_clk_regs``, which spans
  95 um; the port's budget counts from a register clocked at 242 ps.

The stage's repair then took setup from −280.6 to −151.5 ps in its 100
passes (1,609 endpoints still failing) and started hold repair on 1,137
endpoints at −99.0 ps; that ran from 18:44 to 19:11 without finishing its
first pass (each change is routed again incrementally with global-route
parasitics) and was stopped. The stage now writes its database straight
after routing and leaves setup and hold to the ECO stage with extracted
parasitics (commit e30709c). Its database for the next stages is the one
run grt-f wrote at that point (``global_route_unrepaired.odb``), which is
what the new script writes: the steps before the write are unchanged.

Trial of a second detour
------------------------

A scratch build added a detour for nets with sinks beside two opposite
sides of the keep-out (17 nets, ``net15674`` among them) and spread the
detour buffers over 16 slots in place of 8. Its global route was still
iterating at 36 extra iterations after about 25 minutes and was stopped to
give detailed routing the memory (33 GB); it decided nothing. The second
detour is in the flow since the commit that follows this record, since it
removes a net that the router could only run through the keep-out; its
effect on the global route's time is not measured yet. The wider spread
was left out.

Detailed route of grt-f (run drt-f, in progress)
------------------------------------------------

``make gds FLOW_CORES=10`` on commit e30709c took the global route of run
grt-f into ``flow/detail_route.tcl`` (24 iterations at most). Pin access
took 6.6 minutes, the first three passes over the whole design about 35
minutes each, and the router's memory peaked at 43.9 GB of the machine's
48. Violations after each iteration, from its log::

   0th optimization iteration   53102
   1st optimization iteration   11297
   2nd optimization iteration    8946
   3rd optimization iteration     710
   4th optimization iteration     199
   5th optimization iteration     113
   6th optimization iteration     113
   7th optimization iteration      97
   8th guides tiles iteration      93
   9th guides tiles iteration      93
   10th guides tiles iteration     72
   11th guides tiles iteration     72

From the 12th iteration on (stubborn tiles) each takes about six minutes;
the run was still going when this record was written (22:10 UTC, about
three hours after it started), so no routed database, extraction, ECO,
GDS or sign-off run exists yet from it. The memory leaves no room for a
second layout run beside it.

What follows
------------

Causes found: the side-to-side nets through the keep-out (detour added,
not yet run to the end of a global route); not yet dealt with: the crowding at the keep-out's corners, which detours clock nets; leaf
clock buffers placed across the SRAM field from their sinks; and the
port-register drift in the tree's repair. Detailed routing of this design
takes three hours or more on 10 threads, so the remaining stages (ECO with
extracted parasitics, fill, GDS, views, sign-off in both modes) need a
session of their own.
