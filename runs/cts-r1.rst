Scan chains and clock tree
==========================

These runs start from the placed database of run ci-r2 (commit 95a202a)
and run the stitching, clock-tree and repair stages (``flow/scan_stitch.tcl``,
``flow/cts.tcl``, ``flow/cts_repair.tcl``) with 8 threads, SS and FF loaded.
Timing is read with placement parasitics, the scan enable left free so that
shift paths are repaired too. The four runs differ only in those stages;
the scripts of the last one are in commit d8b8352.

Run cts-a stitched each chain along one serpentine walk over the die. After
the tree, 5,910 endpoints missed hold, most of them scan inputs::

   Found 5910 endpoints with hold violations.
   0 | ... | -95.628 | -89784.922 | u_lane[1].u_lane.bank_enable[0]$_SDFF_PP0_/SI
   Inserted 14636 hold buffers.

Cause. Neighbours on the walk belong to different clock gates, and the
builder builds each gated subtree apart, so adjacent flops were clocked up
to 100 ps apart. Fix (cts-b): a chain visits the flops of one gate in turn,
which leaves one hop between subtrees for each gate instead of one for
almost every flop.

In cts-b most of the remaining hold buffers sat at the SRAM inputs, which
need about 50 ps of hold, and the tree clocked the macros 40 ps after the
registers' mean. Fix (cts-c): the SRAM clock pins are hung on the ungated
tree at a node that arrives 80 ps ahead of the registers' mean, and setup
is repaired once more after the hold buffers and legalization.

The worst setup path of cts-c launched 78 ps late and was captured early::

   448.79 ^ u_accumulator.lane[1].weight_significand_stage1[6]$_DFF_P_/CLK
   1279.55 ^ u_accumulator.lane[1].magnitude_stage2[135]$_DFF_P_/CLK  (909 + 370.55)
   -40.65   slack (VIOLATED)

Cause. The builder puts the clock gates on a tree of their own and does not
balance the gated subtrees against each other: the mean arrival of the 229
clk subtrees ranged from 413 to 502 ps. Fix (cts-d): each short subtree
gets buffers ahead of its entry until its mean comes near the 80th
percentile, 491 ps. Two passes added 228 buffers and left the means between
474 and 521 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold endpoints
     - Hold buffers
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - cts-a
     - 5,910
     - 14,636
     - −98.8
     - −2.42
     - −30.6
   * - cts-b
     - 1,648
     - 7,030
     - −90.8
     - −3.21
     - −5.3
   * - cts-c
     - 1,117
     - 2,086
     - −40.7
     - −1.03
     - −5.3
   * - cts-d
     - 1,622
     - 4,239
     - −21.9
     - −0.18
     - −6.9

WNS, TNS and hold WNS are the stage's last report, after legalization;
hold endpoints are those that the hold repair found. Run cts-d was taken
on to routing. Its hold buffers are twice those of cts-c because the
balanced subtrees moved the SRAM clock target with them and some chains
still cross between subtrees; that was not pursued. The figures rest on
placement parasitics and on the SRAMs' typical-only timing model, so they
are estimates until extraction.
