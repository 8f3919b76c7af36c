Clock tree with port-register alignment by rounding (run cts-e)
===============================================================

Run cts-e rebuilt the flow on a new machine from commit b33e6fd with one
change in ``flow/cts.tcl``: the number of 18 ps buffers put ahead of an
early port register is the offset from its clock's mean divided by the
buffer delay, rounded to the nearest integer rather than rounded down. It
ran ``make cts`` (synthesis, floorplan, grid, scan swap, placement,
stitching, clock tree and its repair) with 8 threads, SS and FF loaded, and
then ``make check-port-skew`` on ``build/flow/cts_repair.odb`` (placement
parasitics).

The tree stage's own lines::

   cts: 1 clock nets buffered round the keep-out
   cts: 229 clk subtrees, mean arrivals 403.6 to 507.0 ps, balance target 491.2 ps
   cts: balance pass 2, 217 buffers so far, subtree means 473.8 to 520.9 ps
   cts: clk registers' mean arrival 495.3 ps, SRAM clock target 415.3 ps
   cts: 453 port registers, 92 buffers ahead of early ones, worst offset from the mean 31.6 ps

The repair stage found 1,558 hold endpoints and inserted 4,118 hold
buffers, and ended at SS with setup WNS −27.5 ps and TNS −0.160 ns, and
hold WNS −4.8 ps and TNS −0.050 ns (its last report, after legalization).

Port skew and insertion delay, from ``scripts/port_skew.tcl``::

   FIGURE port_skew_clk_ss_ps 30.2
   port_skew: FAIL, 5 port flops more than 30 ps from their clock's mean arrival at ss
   FIGURE port_skew_clk_ff_ps 23.7
   FIGURE port_skew_reg_clk_ss_ps -5.4
   FIGURE insertion_delay_clk_ss_min_ps 444.7   (mean 496.9, max 600.1)
   FIGURE insertion_delay_clk_ff_min_ps 278.3   (mean 318.4, max 413.4)
   FIGURE insertion_delay_reg_clk_ss_min_ps 128.1   (mean 133.5, max 136.3)

Before the change, with the count rounded down, the same check on the
previous session's equivalent database read −36.0 ps at SS with 11 port
flops outside 30 ps, the early ones on ``u_input`` (beat valid, share
first). With rounding no port flop is early by more than 30 ps; the five
that remain outside are late, ``u_input.point_re[4,10,14,15,16]`` at +30.0
to +30.2 ps, on the subtree that feeds the point registers. Those are not
moved by the alignment, which only adds delay; the cure is to take them off
the latest subtree or to bring that subtree forward, which is not done yet.

All figures rest on placement parasitics and on the SRAMs' typical-only
model, so they are estimates until extraction.
