Route r12: run signoff-t
========================

Run signoff-t is ``make signoff FLOW_CORES=10 THREADS=8 SIGNOFF_FLAGS=--record``
in a clean clone of commit 8066efc. It is the first layout of the RTL with
four repairs: the box-change loop reads the second row's moduli when two
rows start in one window (a share that starts at iz0 = 32), a register
write at the edge of a share's first beat no longer drops ``in_ready`` for a
cycle, and the register file and the loop take the core reset through one
flop that asserts on a ``clk`` edge. The fourth repair, the one-lane
latency, landed after the run started (5d6224c). It changes only the
one-lane elaboration: ``make synth`` of 5d6224c gives the two-lane netlist
of 8066efc line for line, apart from the source-line attributes of
``pme_sequencer`` and ``pme_out_buffer``, so the run is the layout of both
commits. Its scripts from placement to the ECO's route are those of
edb10bc (balance buffers below the gates), with which no full run had
reached sign-off before, because run signoff-s stopped with its machine.

Stages
------

================  ========  ===================================================
stage             time (s)  figures
================  ========  ===================================================
place             1,444     utilization 32.3% east, 49.7% below and 52.8%
                            above the keep-out
cts               355       1,373 balance buffers, 1,168 of them below their
                            gates; ``clk`` at 15,313 registers 419.2 / 441.6
                            / 480.2 ps (min / mean / max); worst port
                            register offset 37.5 ps
cts_repair        609       setup −52.4 ps; 977 hold buffers
global_route      1,210     no overflow after 10 extra iterations; setup
                            −207.5 ps and hold −18.5 ps before the repair,
                            −93.9 ps and +5.0 ps after it; 175 hold buffers
detail_route      4,484     iterations 0 to 6 on 10 threads, peak 22.8 GB;
                            0 violations
extract           90
eco               391       on the first route's SPEF: setup −65.3 ps and
                            hold −7.0 ps before; the port register step
                            stayed off (−29.4 ps, trigger 30 ps); 78 hold
                            buffers; 1,042 new, moved or resized cells,
                            2,069 wires destroyed; it printed −10.0 ps after
                            its repair
eco_route         2,651     2,221 nets without a wire; clean after
                            iteration 4, peak 25.3 GB, in one attempt
finish, views     about     614,566 filler cells; GDS, LEF, Liberty and
                  600       SPEF
signoff run       2,612     on 8 threads, beside the own checks
================  ========  ===================================================

The router's violations after each iteration, first route and the ECO's::

   39,087  5,841  4,245  192  9  1  0
    5,138    282    146    8  0

Hold buffers over the run: 977 at the tree, 175 at global route and 78 in
the ECO, 1,230 in all (signoff-r: 1,172). The run took about 4 h 6 min from
synthesis to the end of the sign-off run, and 4 h 44 min to the last own
check, which ran one after another beside it. The ECO's route did not stop
on a pin without an access point this time (signoff-q and signoff-r both
stopped once at ``u_box_loop.add_b[32]$_DFF_P_/SE``); the cause of those
stops is still not found.

Sign-off
--------

The last line of ``signoff run``::

   SIGNOFF OPEN pme_engine (not signed off): 26 passed; open: slack;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock reads "not applicable" in a clone that has no locked limits beside it;
in the working checkout it passes.

============  ================================================================
check         signoff-t (signoff-r before it)
============  ================================================================
slack         setup −62.7 ps at SS in func on 74 of 32,059 endpoints, 0.80 ns
              in all; TT (+81.4 ps), FF (+151.7 ps) and the shift mode pass;
              hold +14.6 / +10.8 / +5.0 ps at SS / TT / FF (setup −40.6 ps
              on 88; hold +6.6 / +6.7 / +3.6 ps)
clocks        passes: port skew +27.3 / +19.6 / +14.9 ps at SS / TT / FF
              against 45.45 ps, at ``u_input.point_im[31]``; ``reg_clk``
              +3.8 ps; clock slew 40.1 ps at TT (+30.0 / +26.4 / +24.1 ps;
              49.4 ps)
drc           passes: no marker of a judged rule on 108 of the 540 windows;
              109,854 markers of the 15 rules that stock blocks break too
              are not judged
ir            passes, VDD 1.00% (7.0 mV), VSS 1.95% (13.6 mV), at 113.9 mW
              (an estimate, the SRAM power is stated; 1.05% and 1.93% at
              117.15 mW)
power         113.9 mW on the workload run at TT (117.15 mW)
mutants       27 of 30 and 17 of 20 caught, the same six survivors
coverage      98.33% of lines, 96.88% of branches
routing, lvs, electrical, parasitics, equiv, rtl, gatesim, bench
              pass
============  ================================================================

The worst setup paths are no longer inside a pipeline. They run from two
stream inputs into clock-gate enables:

==============================================================  ========
path                                                            slack
==============================================================  ========
``in_last`` to ``u_input.u_gate_walk.u_icg_west_sw/ENA``         −62.7 ps
``in_last`` to ``u_input.u_gate_walk.u_icg_west_nw/ENA``         −54.0 ps
``in_last`` to ``u_input.u_gate_walk.u_icg/ENA``                 −51.5 ps
``out_ready`` to ``u_out_buffer.g_entry[7].u_gate_entry`` south  −34.0 ps
``out_ready`` to the same gate's east copy                       −33.1 ps
==============================================================  ========

On the worst of them ``in_last`` passes three hold buffers (118 ps) that a
hold repair put on the port's net ahead of its fanout, and then the walk
gate's enable logic, whose clock arrives early because the gate copy sits high in the
tree. The setup report lists only these five paths, so the other 69
failing endpoints are known by count and total alone. The accumulator
path that was worst in signoff-r read −93.9 ps after global route in this
run and is not among the worst five at sign-off.

Own checks: check-floorplan, scan-sim (9 chains, 15,402 flops) and its
selftest, check-port-skew, check-gating (97.34%), check-slvt (8.93%),
check-reset-x (0 of 2,248 edges), check-bank-duty (24.14%, none idle),
check-selftest and liberty-ports pass. check-power-ratio passes for the
first time on a routed run: idle 6.93% and half-rate 58.86% of full-load
standard-cell power (signoff-r: 10.90% and 61.04%), as trial bal-1 had read
at global route (7.24% and 59.15%). The clock tree takes 18.4 mW of the
sustained run's 72.2 mW and 4.05 mW in the idle run (signoff-r: 21.5 and
7.22 mW), since the balance buffers below the gates stop with them.

The own clock report (check-port-skew) at SS reads ``clk`` at 15,313
registers from 363.1 to 451.0 ps, mean 394.8 ps, skew 87.9 ps (signoff-r:
363.8 to 422.0 ps, skew 58.1 ps), and no register clock pin over 60 ps of
slew (slowest 45.4 ps). The later registers have not been traced to their
gates; the balance buffers that now hang below the gates are the first
place to look.
