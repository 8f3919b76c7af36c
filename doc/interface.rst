Interface of pme_engine
=======================

The engine has two stream interfaces on ``clk``, a register port on its own
clock ``reg_clk``, and the scan ports. All signals are active high unless the
name ends in ``_n``. Every output is driven by a register. ``in_ready``,
``out_valid``, ``reg_ack`` and ``reg_irq`` are in addition forced low by
their domain's reset as soon as it is asserted, before the next clock
edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 909 ps.
   * - ``rst_n``
     - in
     - async
     - Core reset. Asserted asynchronously, released through a two-flop
       synchronizer.
   * - ``in_valid``
     - in
     - ``clk``
     - A beat is offered on ``in_data``.
   * - ``in_ready``
     - out
     - ``clk``
     - The engine accepts a beat at the next edge if ``in_valid`` is high.
   * - ``in_last``
     - in
     - ``clk``
     - The beat is the last of a share.
   * - ``in_data[127:0]``
     - in
     - ``clk``
     - Two FP32 complex points. Point 0 in bits 63:0, point 1 in bits
       127:64, the real part in the lower word of each.
   * - ``out_valid``
     - out
     - ``clk``
     - A scaled beat is offered on ``out_data``.
   * - ``out_ready``
     - in
     - ``clk``
     - The receiver takes the beat at the next edge if ``out_valid`` is high.
   * - ``out_last``
     - out
     - ``clk``
     - Copy of ``in_last`` of the input beat.
   * - ``out_data[127:0]``
     - out
     - ``clk``
     - The two scaled points, laid out as ``in_data``.
   * - ``reg_clk``
     - in
     - 
     - Register-port clock, 10 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - async
     - Register-port reset, released through a two-flop synchronizer.
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Access request, held until ``reg_ack`` is seen high.
   * - ``reg_write``
     - in
     - ``reg_clk``
     - The access is a write.
   * - ``reg_addr[15:0]``
     - in
     - ``reg_clk``
     - Word address.
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - The access is complete. Read data is valid while it is high.
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data.
   * - ``reg_irq``
     - out
     - ``reg_clk``
     - Interrupt level.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Also enables every clock gate.
   * - ``scan_in[8:0]``
     - in
     - 
     - Scan chain inputs. Chains 0 to 7 are clocked by ``clk``, chain 8 by
       ``reg_clk``.
   * - ``scan_out[8:0]``
     - out
     - 
     - Scan chain outputs. Low in the RTL, connected when the chains are
       stitched.

Spectrum stream
---------------

A beat is transferred at a ``clk`` edge at which ``in_valid`` and
``in_ready`` are both high. Point 0 of a beat has the lower offset in the
share and is served by lane 0, point 1 by lane 1.

A share is set by its first point (``ix0``, ``iy0``, ``iz0``) and its count
``n`` of 1 to 2,048 points. Points follow the FFT's order, with ``iz`` fastest
(0 to 32), then ``iy`` (0 to 63), then ``ix`` (0 to 63). The wave indices are
``kx = ix`` for ``ix < 32`` and ``ix - 64`` otherwise, ``ky`` likewise, and
``kz = iz``. Indices wrap past the end of the grid. A share takes ``n/2``
beats, rounded up. The second point of the last beat of an odd share is a
padding point.

Each point is multiplied by its influence factor ``f``. A padding point and
the zero vector leave as 0 + 0i and add nothing to the sums. Subnormal
inputs are taken as zero. A NaN or infinite part in a point of the share sets
``FP_ERROR``.

Every accepted beat leaves exactly once, in order, with its ``in_last`` on
``out_last``. A beat accepted at edge ``a`` is offered on ``out_data`` from
edge ``a+7`` and leaves at edge ``a+8`` when ``out_ready`` is high from edge
``a−10`` to edge ``a+8``. After ``out_ready`` has been low, beats wait in the
output buffer. ``in_ready`` is low while all 10 credits are in use, and a
beat's credit can be used again from the second edge after it leaves, so the
8-cycle latency returns within 10 cycles of ``out_ready`` rising. The engine
holds exactly 10 credits, one for each beat between acceptance and departure.
With ``out_ready`` held high it accepts a beat every cycle, or every other
cycle when the engine is built with ``LANES = 1``. Every other stream rule,
the 8-cycle latency included, holds for both lane counts.

A sweep is the processing of one share. It starts with the first beat accepted
while the factors are valid. A register write carried out at the edge that
accepts that beat counts as made during the sweep. It ends at the beat that
carries ``in_last`` or the count's last point, whichever comes first. When the
two disagree, ``FRAME_ERROR`` is set and the results of that sweep are marked
invalid. If ``in_last`` comes early, the share ends there. If ``in_last`` is
missing at the count, the following beats up to the one with ``in_last`` are
accepted and leave as 0 + 0i, and the next share starts at the beat after
``in_last``. They are accepted only when a new share could be. The same rule
realigns the stream after a core reset in mid-share.

After the last beat of a sweep, ``in_ready`` stays low until the energy and
virial of the sweep have been published, which happens at most 1,060 cycles
after the sweep's first beat for a share of 2,048 points (2,084 cycles with
``LANES = 1``). The results are readable from the first edge at which
``in_ready`` is high again. This is the only gap between back-to-back sweeps.

Register port
-------------

The port uses a four-phase handshake on levels, sampled on ``reg_clk``:

1. The host drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until step 3.
2. The engine carries out the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The host may raise ``reg_req`` for the next
   access after it has seen ``reg_ack`` low.

Every access is acknowledged, including accesses to unmapped addresses, which
read 0 and ignore writes. An access takes up to about 12 ``reg_clk`` cycles,
more while a moduli access waits for the box-change loop.

Register map
~~~~~~~~~~~~

Addresses are word addresses. FP32 registers hold IEEE binary32 values.
Registers marked "kept" are not reset by either reset and power up undefined.
Bits outside a register's fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x504d4501
     - Block identifier.
   * - 0x0001
     - ``CONTROL``
     - WO
     - 
     - Bit 0 ``BOX_CHANGE``: request a box change. Bit 1 ``CLEAR_ERRORS``:
       clear the three sticky error bits. An error on the edge of
       ``CLEAR_ERRORS`` stays set. Reads 0.
   * - 0x0002
     - ``STATUS``
     - RO
     - 0
     - See the status table.
   * - 0x0003
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bit 0 sweep done, bit 1 box change done, bit 2 error.
   * - 0x0004
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Same bits, set by the events. Writing 1 clears a bit. An event on
       the edge at which a write of 1 clears its bit leaves the bit set.
   * - 0x0010 to 0x0015
     - ``BOX_AX``, ``BOX_BX``, ``BOX_BY``, ``BOX_CX``, ``BOX_CY``,
       ``BOX_CZ``
     - RW
     - kept
     - Box rows a = (ax, 0, 0), b = (bx, by, 0), c = (cx, cy, cz) in nm, FP32.
   * - 0x0016
     - ``EWALD``
     - RW
     - kept
     - Ewald coefficient beta in 1/nm, FP32.
   * - 0x0018
     - ``SHARE_START``
     - RW
     - kept
     - ``ix0`` in bits 21:16, ``iy0`` in 13:8, ``iz0`` in 5:0.
   * - 0x0019
     - ``SHARE_COUNT``
     - RW
     - kept
     - Count ``n`` in bits 11:0, 1 to 2,048.
   * - 0x0020
     - ``SWEEP_COUNT``
     - RO
     - 0
     - Number of sweeps published, modulo 2^32.
   * - 0x0021
     - ``ENERGY``
     - RO
     - kept
     - Reciprocal energy of the last published sweep, FP32.
   * - 0x0022 to 0x0027
     - ``VIRIAL_XX``, ``_YY``, ``_ZZ``, ``_XY``, ``_XZ``, ``_YZ``
     - RO
     - kept
     - Virial of the last published sweep, FP32.
   * - 0x0030 + 4s + w
     - ``SUM`` s, word w
     - RO
     - kept
     - Live 80-bit sum s (0 energy, 1 to 6 the moments xx, yy, zz, xy, xz,
       yz). Word 0 holds bits 31:0, word 1 bits 63:32, word 2 bits 79:64
       sign-extended.
   * - 0x1000 + 8i + a
     - ``MODULI``
     - RW
     - kept
     - Moduli factor of grid index i (0 to 63) for axis a (0 x, 1 y, 2 z),
       FP32. Axes 3 to 7 read 0 and leave the table unchanged, but are held
       and set ``STALE`` like the other axes.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``FACTORS_VALID``
     - The factors match the registers, so a new share can be accepted.
   * - 1
     - ``LOOP_BUSY``
     - The box-change loop is running.
   * - 2
     - ``BOX_PENDING``
     - A box change is requested and waits for a sweep or a loop to end.
   * - 3
     - ``STALE``
     - A write to the box, Ewald, share or moduli registers came after the
       factors' loop started.
   * - 4
     - ``SWEEP_ACTIVE``
     - A sweep is in progress, up to the publication of its results.
   * - 5
     - ``FRAME_ERROR``
     - Sticky. ``in_last`` disagreed with the count.
   * - 6
     - ``FP_ERROR``
     - Sticky. A point of a share had a NaN or infinite part.
   * - 7
     - ``OVERFLOW``
     - Sticky. A term reached 2^36 in magnitude, or was not finite.
   * - 8
     - ``RESULT_VALID``
     - The last published sweep raised none of the three errors. Errors
       from before its first beat, and a ``STALE`` set during it, do not
       count.

Factors and the box-change loop
-------------------------------

The influence factor ``f`` and the virial coefficient ``c`` of every point of
the share are computed by the box-change loop and kept in the factor banks.
Writing ``BOX_CHANGE`` requests a loop. The loop copies the box, Ewald and
share registers at its start and works only from the copies.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - ``BOX_CHANGE`` with no sweep and no loop running
     - The loop starts at once. ``FACTORS_VALID`` falls.
   * - ``BOX_CHANGE`` during a sweep
     - ``BOX_PENDING`` is set. The loop starts after the sweep's results are
       published.
   * - ``BOX_CHANGE`` during a loop
     - ``BOX_PENDING`` is set. A new loop, with fresh copies, starts when the
       running one ends.
   * - Several ``BOX_CHANGE`` writes while one is pending
     - They count as one request.
   * - Write to a box, Ewald or share register during a loop or a sweep
     - The register takes the value at once. ``STALE`` is set. The running
       loop or sweep goes on with its copies or factors.
   * - Write to a box, Ewald or share register at any other time
     - The register takes the value. ``STALE`` is set if the factors were
       valid.
   * - Moduli access during a loop
     - Not acknowledged until the loop has ended. A write then sets
       ``STALE``.
   * - Moduli access at any other time
     - Carried out at once. A write sets ``STALE`` if the factors were valid.
   * - Loop end
     - ``FACTORS_VALID`` rises unless ``STALE`` is set. ``IRQ_STATUS`` bit 1
       is set. A pending request starts the next loop.
   * - ``BOX_CHANGE`` with a count of 0 or over 2,048
     - The loop ends at once without writing the banks, and ``STALE`` is set.

``STALE`` is cleared when a loop starts. With ``STALE`` set, a sweep in
progress completes with the factors it started with, and no new share is
accepted until a loop has run without a write during it. A loop over 2,048
points finishes within 8,192 cycles of its start. With ``LANES = 1`` a loop
over n points takes 63 + 4 (n − 1) cycles, 8,251 for 2,048 points, which
exceeds that bound.

Results
-------

At the end of a sweep the seven sums are converted to FP32 and the virial
V_ab = E delta_ab − sum_ij R_ai R_bj M_ij is formed, with R the reciprocal
box of the loop that made the factors. ``ENERGY``, the six ``VIRIAL``
registers, ``SWEEP_COUNT`` and ``RESULT_VALID`` change together at one edge,
and ``IRQ_STATUS`` bit 0 is set. Each 32-bit read returns the value of one
sweep. A host that reads several results checks that ``SWEEP_COUNT`` is the
same before and after them. The ``SUM`` registers are the live accumulators
and change during a sweep. After ``FP_ERROR`` or ``OVERFLOW`` in a sweep its
sums and results are not specified.

The energy sum E and the moments M_ij are kept in 80-bit two's complement
with 32 fraction bits. Each term is rounded toward zero to a multiple of
2^-32 before it is added. A term whose magnitude reaches 2^36 sets
``OVERFLOW`` and adds 0.

Interrupt
---------

``reg_irq`` is high while any bit of ``IRQ_STATUS`` is set together with its
bit in ``IRQ_ENABLE``. Bit 2 is set by every error, also when its sticky bit
is already set. The level is formed on ``clk`` and reaches ``reg_irq`` through
a two-flop synchronizer and a ``reg_clk`` register, so it follows an event by
up to three ``reg_clk`` cycles.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` low
     - ``in_ready`` and ``out_valid`` are low, and beats in flight are
       dropped. No register access is acknowledged. The sequencer returns to
       idle and a running box-change loop stops. ``FACTORS_VALID``, ``STALE``, ``BOX_PENDING``, the error bits,
       ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``SWEEP_COUNT`` are cleared. The
       bank and moduli contents and the registers marked "kept" survive, so
       a box change can follow at once without new writes.
   * - ``rst_n`` released
     - The first accepted beat is taken as the first of a share. The port
       handshake is resynchronized before any access is carried out (see
       below).
   * - ``reg_rst_n`` low
     - ``reg_ack`` and ``reg_irq`` are low and the core sees no request. The
       core state is not touched.
   * - ``reg_rst_n`` released
     - The port waits until the core's acknowledge is seen low before it
       takes a request.

A handshake cut by either reset returns to idle. The host lowers ``reg_req``
while ``reg_rst_n`` is low. A request that is high after the release is a new
access. An access that the core had answered before a core reset is not
repeated. An access that it had not answered is carried out once after the
reset ends. A write cut by a port reset is carried out at most once. Before
the core carries out any access after a core reset, it waits until the port
has withdrawn the request that was open at the reset, so a late acknowledge is
never taken for the next access.

Scan
----

In shift mode ``scan_en`` is high and every clock gate is open. Chains 0 to 7
hold the ``clk`` flops and chain 8 the ``reg_clk`` flops. Synchronizer and
reset-synchronizer stages are not scanned. No chain crosses a clock domain.
