==========================================
Direction-finding acquisition engine (dfa)
==========================================

Design
======

The engine captures a window of 256 array snapshots from the down-converter,
builds the 16x16 spatial covariance of the window, finds its eigenvectors by
cyclic Jacobi rotations, forms four beams from the dominant eigenvectors and
tests each beam for a 32-symbol BPSK header. The quantized weights and the
detection results leave the block on a 128-bit valid/ready stream. Software
configures and observes the engine over APB4 and is told of a finished
acquisition by one interrupt. The beam controller's 192-bit weight-broadcast
bus crosses the block from west to east on two register stages that carry no
other logic.

The block is one flat level, ``dfa``, in IHP SG13G2. The core clock runs at
115 MHz and the APB clock at 50 MHz or slower, asynchronous to it. The design holds ten
SRAM macros. Its window is built from four single-port 512x32 banks, because
the single-port 512x64 macro of the former window is withdrawn from the memory
release. The Window banking document maps the new banks.

Data flows through the block in one direction per acquisition. Snapshots enter
at the north edge and are written into the window, which then stays held while
it is read twice: once by the covariance lanes, and once per verification pass
by the beamformer. The covariance goes to its own store, from which the
eigensolver loads its working matrix. The eigensolver's weights go to the
beamformer and, as a weight packet, to the result stream. The correlators
follow the beamformer, and their peaks form the result packet at the east
edge.

The ports, the output packets and the registers are specified in the Interface
specification.

Units and pipeline
==================

Every unit is one module in its own file. SRAMs, clock gates, the clock mux and
the synchronizers sit behind wrappers (``dfa_sram_1p512x32``,
``dfa_sram_1p64x64``, ``dfa_sram_2p512x32``, ``dfa_clock_gate``,
``dfa_clock_mux``, ``dfa_sync``, ``dfa_reset_sync`` and ``dfa_reset_stage``).
The cell figures are planning estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24 10

   * - Unit
     - Module
     - Function
     - Main resources
     - Cells (est.)
   * - Capture
     - ``dfa_capture``
     - snapshot input register, window fill, drop count
     - 257-bit input register
     - 1,200
   * - Window
     - ``dfa_window``
     - four banks, write and read ports, read data register
     - 4 x 1P 512x32
     - 800
   * - Covariance
     - ``dfa_covariance``
     - four complex 8x8 MAC lanes, entry schedule, covariance store
     - 4 lanes, 8 accumulators of 2 x 32 bits, 4 x 1P 64x64
     - 8,500
   * - Eigensolver
     - ``dfa_eigen``, ``dfa_angle``, ``dfa_rotate``
     - load and scale, Jacobi sweeps, selection of four columns, 8-bit weights
     - CORDIC angle unit, one complex rotation lane of 6 real multipliers,
       2 x 2P 512x32
     - 11,000
   * - Beamformer
     - ``dfa_beam``
     - four beams, one complex 8x8 MAC per beam per cycle
     - 4 MACs, 64 weights
     - 6,500
   * - Correlators
     - ``dfa_correlator``
     - header correlation at LAGS offsets per beam and pass, peak, threshold
     - 4 x LAGS complex accumulators
     - 6,000 at LAGS 8
   * - Results
     - ``dfa_result``
     - weight and result packets, output FIFO of 4 x 129 bits
     - 128-bit stream
     - 1,600
   * - APB and registers
     - ``dfa_apb``, ``dfa_regs``
     - APB4 front end, request and acknowledge handshake, register file, ``irq``
     -
     - 2,500
   * - Sequencer
     - ``dfa_sequencer``
     - phases, rotation pair order, pass count, cycle counters
     -
     - 600
   * - Pass-through
     - ``dfa_passthrough``
     - two plain register stages
     - 384 flops
     - 400

The estimates add up to about 39,000 synthesized cells at LAGS 8. The first
synthesis gave about twice that, and the corrected size is given under
Correlator lags and size.

Each processing unit runs on a coarse clock gate that the sequencer opens
while the unit works. The covariance gate is open in phases 2 and 3, the
eigensolver gate in phases 3 to 5, and the beamformer and correlator gate in
phases 5 to 7, each opened a cycle early and closed a few cycles late as the
unit needs. Logic that faces a port never sits behind such a gate. The
snapshot input register, the valid tracking, the drop counter, the result FIFO
and its output stage, the APB handshake and the register file run on the free
clock, so a stalled or held port never sees a stopped clock.

Every SRAM output goes straight into a register placed at the macro pins, with
no logic in between, because clock to data is 5.2 to 6.6 ns of the 8.695 ns
period at the slow corner. Multipliers in the rotation lane are pipelined in
two stages, and every stage in the rotation loop counts against the slot.

Acquisition phases
==================

The sequencer runs one acquisition as a fixed sequence of phases. The phase
code is visible in ``STATUS.PHASE``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Phase
     - Operation
   * - 0
     - idle
     - Nothing runs. Snapshots are dropped and counted.
   * - 1
     - fill
     - The window takes the next 256 accepted snapshots. Snapshot ``k`` is
       written at addresses ``2k`` (channels 0 to 7) and ``2k+1`` (channels 8
       to 15). The window is then held until the last verification pass ends.
   * - 2
     - covariance
     - 17 groups of eight entries. Each group reads the 512 window words once,
       and every two-cycle read of a snapshot feeds two entries in each of the
       four lanes. The entries go to the covariance store.
   * - 3
     - load
     - The trace is summed, every entry is scaled into the working matrix A,
       the eigenvector matrix V is set to the identity, and the angle of the
       first pair is computed.
   * - 4
     - sweeps
     - ``SWEEPS_MINUS_ONE + 1`` cyclic sweeps of 120 rotations, one rotation
       slot of 125 cycles each.
   * - 5
     - weights
     - Four columns of V are selected and quantized, and the eight beats of the
       weight packet are pushed into the output FIFO, waiting for room.
   * - 6
     - passes
     - ``64/LAGS`` verification passes of 4,096 cycles, started every 4,096
       cycles. A pass's pipeline drains during the next pass.
   * - 7
     - results
     - After the last pass has drained, the three beats of the result packet
       are pushed once three FIFO entries are free. Then ``IRQ_STATUS.DONE`` is
       set, ``ACQ_COUNT`` is incremented, and the window is re-armed if
       ``CTRL.CONTINUOUS`` is set. Otherwise the engine goes idle.

The window is armed by a write of ``CTRL.START`` while the engine is idle, or
automatically at the end of phase 7 in continuous mode. At every arm the
settings ``HEADER``, ``THRESHOLD``, ``SWEEPS_MINUS_ONE`` and ``SHIFT_OFFSET``
are copied into working registers, and the engine uses only these copies until
the next arm. The sweep count is fixed per acquisition, so the timing of an
acquisition does not depend on the data.

Snapshots that the window does not take are dropped and counted in
``DROP_COUNT``. The Interface specification, section Snapshot input, gives the
rule.

Window banking
==============

The window keeps the organization of 512 words of 128 bits that it had on the
withdrawn macro. Each word is half a snapshot, and the four banks are written
and read together. Bank ``b`` holds bits ``32b+31:32b`` of every half-snapshot,
which are channels ``8h+2b`` (low 16 bits) and ``8h+2b+1`` (high 16 bits) of
half ``h``, each as ``{Q, I}``. Because the word width and the address map are
unchanged, the capture and read latencies of the former window hold as
specified:

* snapshot valid to window write is 2 cycles. The input register loads the
  snapshot, half 0 is written in the next cycle and half 1 in the cycle after.
* window read address to beam operand is 3 cycles. The address register, the
  SRAM access into the data register at the macro pins and the channel select
  into the operand register take one cycle each.

The window is never written and read in the same cycle. It is read by the
covariance in phase 2 and by the beamformer in phase 6.

Numerics
========

The reference model and the RTL agree bit for bit. ``>>>`` is an arithmetic
shift right, which rounds toward minus infinity. ``sat24(v)`` clamps ``v`` to
``[-(2^23-1), 2^23-1]``, and ``round16(v) = (v + 2^15) >>> 16``. Sums are exact
integer sums before any rounding.

Conjugation convention
----------------------

The covariance is ``R = sum over k of x[k] x[k]^H``, so ``R[i][j]`` is the sum
of ``x_i conj(x_j)``. The eigenvectors satisfy ``R v = lambda v``, with ``v`` a
column of V, and the Jacobi rotations act as ``A' = J^H A J`` and ``V' = V J``.
The weight vector of a beam is ``w = quantize(v)``, and the beam output is
``y = w^H x``, which is the sum over channels of ``conj(w_c) x_c``. The weight
packet carries ``w``, not its conjugate. With this convention a single source
of steering vector ``a`` gives ``R`` close to ``P a a^H``, a dominant ``v``
proportional to ``a``, and a beam that adds the 16 channels in phase.

Covariance
----------

Channel ``c`` of snapshot ``k`` is ``x_c[k]``, 8-bit two's complement I and Q.
The 136 entries of the upper triangle, ``i <= j``, are numbered in row order,
so entry ``e = 16i - i(i-1)/2 + (j - i)`` (entry 0 is (0,0), 15 is (0,15), 16
is (1,1) and 135 is (15,15)).

.. code-block:: text

   R[i][j].I = sum over k of (xi_re*xj_re + xi_im*xj_im)
   R[i][j].Q = sum over k of (xi_im*xj_re - xi_re*xj_im)

Both parts are 32-bit two's complement and exact, since their magnitude is at
most ``256 * 2 * 2^14 = 2^23``. The store keeps entry ``e`` in bank ``e mod 4``
at address ``e div 4`` as ``{Q[31:0], I[31:0]}``.

The eigensolver reads the store in the load phase, one entry every second
cycle. The covariance unit registers the request and applies it to the macro
of its bank, and each macro's output goes into a bank register at its pins.
Banks 0 and 1 form one pair and banks 2 and 3 the other. Each pair has a
64-bit pair register in the channel between its two macros, which takes the
bank register selected by the low bit of the bank. The high bit of the bank
then selects one of the two pair registers into the eigensolver's store data
register, so no other select runs between the two pairs of the stack. For a
request in cycle ``t`` the data register is loaded at the end of cycle
``t+4``, and the entry is used in cycle ``t+5``. The schedule also holds when
the store answers one cycle early.

Load and scale
--------------

The trace is the sum of the 16 diagonal I values. It is unsigned and at most
``2^27``, so it has at most 28 bits. The loader applies one shift to every
value, and reports it as ``applied_shift`` in the result packet:

.. code-block:: text

   shift = max(0, bitlen(trace) - 22) + SHIFT_OFFSET      bitlen(0) = 0, shift 0..21
   v'    = sat24((v + 2^(shift-1)) >>> shift)             when shift > 0
   v'    = sat24(v)                                        when shift = 0

The load phase lasts 390 cycles, counted from 0. The diagonal entries are
requested every second cycle from cycle 1 to cycle 31, and the last one is
added in cycle 36, so the trace is complete in cycle 37. The bit length of the
trace is registered at the end of cycle 38, the shift at the end of cycle 39
and the rounding half ``2^(shift-1)`` at the end of cycle 40. The leading-one
search and the shift arithmetic take one cycle each, because together they do
not fit one cycle at the slow corner. The main reads request the 136 entries
every second cycle from cycle 39, and the first entry arrives in cycle 44,
after the shift and the rounding half are set. The RTL asserts this order.

Every I and Q value of the 136 entries is scaled this way into A, which keeps
the upper triangle with its diagonal. A diagonal Q is 0. V starts as the
identity with 1.0 represented as ``2^22`` (Q1.22). A and V hold 24-bit signed
I and Q values.

The trace bounds every entry and every eigenvalue of the positive semidefinite
covariance, so with a zero offset every value stays below about ``2^22``
through every rotation, half the 24-bit range. The lane saturation is a guard
and does not act on valid data.

Sweeps and rotations
--------------------

A sweep visits the 120 pairs ``(p, q)``, ``p < q``, in row order (0,1), (0,2)
to (0,15), (1,2) and so on to (14,15). The rotation of a pair reads ``a =
A[p][p].I``, ``d = A[q][q].I`` and the complex ``b = A[p][q]``, stored with
``p < q``.

If both parts of ``b`` are zero, ``c = 65536``, ``sigma = 0``, ``app = a`` and
``aqq = d``, and the angle unit is not run. The lane with these values returns
its input unchanged, so A and V keep their values. Otherwise the angle unit
gives ``c`` and ``sigma`` in Q1.16 as 18-bit signed values, and ``app`` and
``aqq``.

The true entry ``A(i,j)`` is the stored ``A[i][j]`` for ``i <= j`` and
``conj(A[j][i])`` otherwise. A rotation updates A and V as follows, and every
read uses the values from before the rotation:

.. code-block:: text

   for every k other than p and q:
       X = A(k,p)   Y = A(k,q)
       A(k,p) = lane(c, sigma, X, Y)
       A(k,q) = lane(c, -conj(sigma), Y, X)     written back conjugated where k > p or k > q
   A[p][p] = (app, 0)   A[q][q] = (aqq, 0)   A[p][q] = (0, 0)
   for every row k = 0..15:
       X = V[k][p]   Y = V[k][q]
       V[k][p] = lane(c, sigma, X, Y)
       V[k][q] = lane(c, -conj(sigma), Y, X)

with ``-conj(sigma) = (-sigma.re, +sigma.im)``.

Rotation lane
-------------

The lane multiplies an 18-bit coefficient by 24-bit operands, sums exactly,
rounds and saturates:

.. code-block:: text

   lane(c, S, X, Y).re = sat24(round16(c*X.re + S.re*Y.re - S.im*Y.im))
   lane(c, S, X, Y).im = sat24(round16(c*X.im + S.re*Y.im + S.im*Y.re))

The lane has five register stages, so a result leaves it five cycles after its
operands. The first holds the operands. The second holds the 9x9 partial
products of each coefficient half and each data byte, the third the six
products, the fourth the two sums with the rounding half, and the last the
saturated result. The products and sums are held in two parts, split at bit 21,
and joined in the last stage.

Angle unit
----------

The angle unit has two CORDIC datapaths, each doing one iteration per cycle.
Datapath 1 is 32 bits signed, datapath 2 is 24 bits signed, and the angle
accumulator ``z`` is 28 bits signed. There are 24 iterations ``i = 0..23`` per
run, and angles are in units of ``2^-25`` rad. The constants are:

.. code-block:: text

   ATAN     = 26353589, 15557432, 8220120, 4172661, 2094428, 1048235, 524245, 262139,
              131071, 65536, 32768, 16384, 8192, 4096, 2048, 1024,
              512, 256, 128, 64, 32, 16, 8, 4
   KQ16     = 107922       CORDIC gain K in Q16
   INVK2Q16 = 24167        1/K^2 in Q16
   INVK20   = 636751       2^20/K
   HALFPI   = 52707179     pi/2

Run 1. Datapath 1 vectors ``b`` and datapath 2 follows its directions, which
leaves the phase factor ``e``, about ``2^20 exp(-j arg b)``, in datapath 2.

.. code-block:: text

   x = b.re << 2   y = b.im << 2   u = INVK20   w = 0
   if x < 0:
       if y >= 0:  (x, y) = (y, -x)   (u, w) = (w, -u)
       else:       (x, y) = (-y, x)   (u, w) = (-w, u)
   for i in 0..23:                       updates are simultaneous
       if y >= 0:  x, y = x + (y >>> i), y - (x >>> i)   u, w = u + (w >>> i), w - (u >>> i)
       else:       x, y = x - (y >>> i), y + (x >>> i)   u, w = u - (w >>> i), w + (u >>> i)
   m1 = x   e_re = u   e_im = w

Run 2. Datapath 1 vectors ``(a - d, 2|b|)`` with the same gain on both parts and
accumulates twice the rotation angle.

.. code-block:: text

   x = (((a - d) << 2) * KQ16 + 2^15) >>> 16   y = 2 * m1   z = 0
   if x < 0:  (x, y, z) = (y, -x, HALFPI)
   for i in 0..23:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   r     = (x * INVK2Q16 + 2^17) >>> 18
   theta = z >>> 1
   app   = sat24((a + d + r) >>> 1)
   aqq   = sat24((a + d - r) >>> 1)

Run 3. Datapath 2 rotates by ``theta``, and two products give the complex sine.

.. code-block:: text

   u = INVK20   w = 0   z = theta
   for i in 0..23:
       if z >= 0:  u, w, z = u - (w >>> i), w + (u >>> i), z - ATAN[i]
       else:       u, w, z = u + (w >>> i), w - (u >>> i), z + ATAN[i]
   c        = (u + 8) >>> 4
   s        = (w + 8) >>> 4
   sigma.re = (s * e_re + 2^19) >>> 20
   sigma.im = (s * e_im + 2^19) >>> 20

Run 3 needs ``theta`` from run 2, so the three runs follow one another.

The angle unit delivers its results 80 cycles after its start: one cycle per
iteration for each of the 72 iterations, one cycle after each of runs 1 and 2
that sets the next run's start values from the registers, and six more for the
sine products after run 3. The scaling products of ``a - d`` and of run 2's magnitude are
formed while the runs go on. The shared multiplier takes three cycles for a
product, one for its operands, one for the partial products of the operand
parts and one for their sum.

Selection and weight quantization
---------------------------------

After the last sweep, the four largest diagonal values ``A[k][k].I``, compared
as signed numbers in descending order with the lower ``k`` first on ties, give
``column_b = k_b`` and ``eigenvalue_b = A[k_b][k_b].I`` (24 bits) for beams
``b = 0..3``. The weight of beam ``b`` for channel ``c`` is ``w_b[c] =
quantize(V[c][k_b])``, applied to I and Q separately:

.. code-block:: text

   quantize(v) = clamp((v + 2^14) >>> 15, -127, 127)        8-bit signed

Beamformer
----------

For every snapshot ``k`` and beam ``b`` the beamformer forms, exactly in 20-bit
signed parts (at most 520,192 in magnitude):

.. code-block:: text

   y_b[k].re = sum over c of (w_re*x_re + w_im*x_im)
   y_b[k].im = sum over c of (w_re*x_im - w_im*x_re)

One pass reads snapshots 0 to 255 in order, 16 cycles per snapshot with one
complex MAC per beam per cycle, so a pass is 4,096 cycles.

Correlator, power and peak
--------------------------

The header is 32 BPSK symbols of four snapshots each. Symbol ``h[m]`` is -1
where bit ``m`` of the working ``HEADER`` is 1 and +1 otherwise. For beam ``b``
and offset ``o = 0..63``:

.. code-block:: text

   C_b(o) = sum over n = 0..127 of h[n >> 2] * y_b[o + n]          exact, 27 bits signed per part
   P_b(o) = (C_re >>> 11)^2 + (C_im >>> 11)^2                        32 bits unsigned

Offsets 0 to 63 use snapshots 0 to 190. Pass ``n`` covers offsets ``o = n*LAGS
+ l`` for ``l = 0..LAGS-1``. The peak of a beam is the largest ``P_b(o)`` over
all 64 offsets, the lowest offset first on ties. ``detected_b`` is set when the
peak power is at least the working ``THRESHOLD``, compared unsigned. The power
never exceeds 2,114,060,288, so the reset value 0xFFFFFFFF detects nothing.

Rotation schedule
=================

Each rotation has a slot of exactly 125 cycles. The 120 slots of a sweep
follow one another and sweeps run back to back, so a sweep takes 15,000
cycles. The stream of pair ``n`` starts at the first cycle of its slot, and the
angle unit computes the angle of pair ``n+1`` while that stream runs. The angle
of the first pair of the first sweep is computed at the end of the load phase,
and the last slot of a sweep computes the angle of the first pair of the next
sweep, if there is one.

A stream writes the new diagonal values ``app`` and ``aqq`` and the zero
off-diagonal entry of its own pair first, since they come straight from the
angle unit. When the next pair shares an index with the current one, its other
index names the row of A that holds its new off-diagonal entry, and the stream
rotates that row first. The other 13 rows of A follow. Rotating A takes 56
word reads and 56 word writes on the two ports of its store, besides the
writes of the pair's own three entries, and V takes 64 reads and 64 writes on
its own store. The lane produces
one complex result per cycle for both, and the last write of a stream comes in
cycle 78 of its slot.

The loop that binds the slot runs from a stream to the start of the next one
through the angle unit. Cycles count from the first cycle of the slot.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Stage
     - Cycles
   * - read of ``X`` and ``Y`` of the row that the next pair needs, four words
       on the A read port from the first cycle of the slot
     - 4
   * - A store access into the data register at the macro pins
     - 2
   * - rotation lane, operand register, partial products, products, sum
       with rounding, saturation
     - 5
   * - write of the next pair's off-diagonal entry in cycles 13 and 14 of the
       slot, or in cycles 15 and 16 when it is the ``Y`` of its row (the pair
       (14,15) after (13,15)), at least one cycle before its read
     - 2
   * - angle unit reads ``a_pp``, ``a_qq`` and ``a_pq`` of the next pair
       in cycles 14 to 17, through the macro and the data register, and
       starts in cycle 19
     - 5
   * - angle unit, runs 1 to 3 with the scaling and sine products, results
       in cycle 99
     - 80
   * - start of the next stream
     - at cycle 125

The loop takes 99 cycles of the 125, which leaves 26 cycles of margin. A
diagonal value of the next pair that the stream changes is written in the
first cycles of the stream, so it is ready before the off-diagonal entry. The next stream starts only after the last write of the
current stream.

The two-port stores have no collision logic. The schedule relies on the
following read-after-write distances, and the RTL asserts each of them:

1. The next pair's off-diagonal entry is written before the angle unit reads
   it, at least one cycle earlier. It is never read in the cycle it is
   written.
2. A diagonal entry of the next pair that the current stream writes is written
   at least one cycle before the angle unit reads it. This is the new ``a_pp``
   whenever the next pair keeps ``p``, and the new ``a_qq`` when (14,15)
   follows (13,15).
3. Every word of A or V that a stream reads was written at least one cycle
   before its read, because the next stream starts only after the current
   stream's last write.
4. Within a stream every word is read before it is written, and no word of A
   or V is read in the cycle it is written.
5. The load's last writes of A and V come at least one cycle before the first
   angle read, and the last stream's last write comes at least one cycle
   before the selection reads the diagonal and V.

Floorplan
=========

The outline is a 2:1 rectangle with its long side east to west. Its size
follows from 52% starting utilization of cells and macros. The plan's
760,000 um2 of cells gave a core near 2,470 x 1,235 um. With the corrected
size, about 1,060,000 um2 of cells and 822,136 um2 of macros need about
3,620,000 um2 of core, near 2,690 x 1,345 um, and the floorplan script sizes
the outline from the synthesized netlist in the same way. The placed figures
are given in the README, from the run named there.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Content
   * - north band
     - The four window banks in a row along the north edge, R0 with their
       pins facing south, with a 300 um gap at the centre that holds the
       snapshot pins and the capture register. The window read registers, the
       covariance lanes and the beamformer lie just south of the banks.
   * - south-west
     - The four covariance banks stacked in two pairs, the two macros of each
       pair with their pin edges facing across an 80 um channel.
   * - south-east
     - Matrices A and V side by side, MX with their pins facing north, with
       the eigensolver between them and the block centre.
   * - south centre
     - APB, ``irq``, test and clock pins in the gap between the
       covariance stack and the matrices, with the APB front end, the
       registers and the sequencer above them.
   * - east
     - Correlators and the result FIFO next to the result pins.
   * - mid height
     - The pass-through corridor, 162 um tall, which no macro enters.

Channels between facing macro pin edges are at least 60 um, and macros sit
flush with the core edges. The window banks reach 191.34 um down from the
north edge, and the covariance stack reaches 425.00 um above the core's south
edge (two pairs of 2 x 64.36 + 80 um and 7.56 um between the pairs), so the
corridor at mid height is clear of macros. In the layout of run r28 the
corridor runs from 612.63 to 774.63 um above the die's south edge, and the
south pin gap is 588.22 um wide.

The pass-through bus runs straight from west to east through the corridor on
Metal5 between the via stacks of the grid, with TopMetal1 only for jogs, so its
repeaters can be placed anywhere along it. The first register stage sits
within 500 um of the west edge and the second within 500 um of the east edge.

Signal and supply routing ends at TopMetal1. The grid has Metal1 followpins
and TopMetal1 straps, which are the block's supply pins, joined by via stacks.
Metal5 straps cross the Metal4 supply pins of each SRAM (VDD, VDDARRAY, VSS)
in a macro grid. No TopMetal2 is drawn. Static IR drop is at most 3% per rail,
judged with the sources that the Integration notes define.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 44

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk``
     - 8.695 ns
     - port, south edge
     - everything but the APB front end
   * - ``pclk``
     - 20 ns or longer
     - port, asynchronous to ``clk``
     - APB capture, response and ``irq``
   * - scan clock
     - 40 ns
     - ``clk`` port in shift and capture modes
     - every scanned flop, the APB domain through ``dfa_clock_mux``

Uncertainty is 0.26 ns for setup and 0.05 ns for hold on every clock, and OCV
is 5% early and late on cells, nets and macros. Setup is closed at
slow_1p08V_125C with maximum RC, hold at fast_1p32V_m40C with minimum RC, and
both at every corner that sign-off times. Crossings between ``clk`` and
``pclk`` are bounded by a maximum delay of 8 ns without clock latency and have
no hold check. They are never declared as clock groups.

The clock tree starts at the south ``clk`` pin. The SRAM clock pins are
balanced with the registers they talk to. The pass-through stages and the port
registers stay within the port skew that sign-off allows. Liberty's fanout
limit of 8 shapes the tree.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` 8.695 ns, ``pclk`` 20 ns
   * - capture
     - 1
     - 0
     - scan clock 40 ns on ``clk``
   * - shift
     - 1
     - 1
     - scan clock 40 ns on ``clk``

Release 1.1's capture constraints leave ``scan_en`` free, so that its switch
between the last shift edge and the capture edge is timed (section Scan
enable in capture).

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-flop ``dfa_reset_sync`` of
its own domain, which is bypassed while ``test_mode`` is 1. The core's reset
state reaches the APB domain as a flag that the core reset sets
asynchronously and that a ``pclk`` reset synchronizer releases once the core
reset synchronizer has released. Logic reads the flag only through two more
``pclk`` flops, so it is seen clear only after every release stage.

The core's synchronized reset does not drive the core's registers directly.
It clears one release stage (``dfa_reset_stage``) per unit and per group of
free-clock logic, and each stage resets its own unit. The stages are
``u_control_reset_stage`` (registers and sequencer),
``u_capture_reset_stage`` (capture and window), ``u_covariance_reset_stage``,
``u_eigen_reset_stage``, ``u_beam_reset_stage``,
``u_correlator_reset_stage`` and ``u_result_reset_stage``. Every stage is a
``clk`` flop that the synchronized reset clears asynchronously and that is
released on the next ``clk`` edge, so all units leave reset on the same edge
and each release net stays inside its unit. A stage drives only its own
unit, so the placer puts it there. While ``test_mode`` is 1 a stage passes
``rst_n`` straight through, as the synchronizer does. The flag of the APB
domain is taken from the synchronizer itself, one ``clk`` edge before the
units leave reset.

Registers that control the engine keep their reset: state, valid bits, first
and last flags, counters, pointers, the handshake registers and every
register whose value reaches a port. A datapath register has no reset where
it is loaded in every cycle, or loaded under its valid or first flag, before
any read that reaches a port or a control decision. This covers the
multiplier, pair-sum and accumulator pipelines of the covariance lanes and the
beamformer, the correlator's terms, lag sums and power pipeline, the rotation
lane, the eigensolver's matrix read registers and lane operands, and the
window read register. These registers are unknown after reset until they are
first loaded. The pass-through registers have no reset.

Each reset must be held low for at least 5 ``pclk`` periods and at least 100 ns
with both clocks running, alone or together. The length follows from the
handshakes that the reset must clear:

* ``rst_n``. The flag is set at once and reaches the logic through its two
  reading flops within two ``pclk`` edges. A transfer in progress then ends
  with ``pslverr`` within two more cycles, while the core is still in reset.
  One more period covers the asynchronous start. The core needs no ``clk``
  edge while ``rst_n`` is low, because the synchronizer and every release
  stage are cleared asynchronously. Its release takes three or four ``clk``
  edges after ``rst_n`` rises (at most 34.8 ns), and it is complete before
  the flag can be seen clear, so 100 ns (11.5 ``clk`` cycles) still covers
  it.
* ``presetn``. The core sees the request fall through its two-flop synchronizer
  and drops the acknowledge one cycle later, about 4 ``clk`` cycles (35 ns),
  so the acknowledge is low before the APB side leaves reset. The acknowledge
  and interrupt synchronizers of the APB domain are cleared by the reset
  itself.

The core reset synchronizer releases on the second or third ``clk`` edge
after ``rst_n`` rises, and every unit leaves reset one edge later, on the
third or fourth. The flag is seen clear four or five ``pclk`` edges after the
synchronizer releases, at most seven ``pclk`` cycles after ``rst_n`` rises.
The flag's own synchronizer needs two ``pclk`` edges, at least 20 ns after the
synchronizer releases, and the units are out of reset 8.7 ns after it, so
no request reaches a unit that is still in reset. The APB side leaves reset
on the second or third ``pclk`` edge after ``presetn`` rises.

A reset of one domain alone acts at the ports as follows. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - ``rst_n`` low, ``presetn`` high
     - ``presetn`` low, ``rst_n`` high
   * - snapshots
     - Ignored, neither written nor counted. An acquisition in progress is
       abandoned, and after the release the engine is idle with every
       register that has a reset at its reset value.
     - Accepted as usual. The acquisition in progress goes on.
   * - pass-through
     - Keeps flowing with two cycles of delay.
     - Keeps flowing with two cycles of delay.
   * - result stream
     - ``res_valid`` and ``res_last`` are 0 and the FIFO is emptied. A packet
       cut by the reset is never completed, so the receiver sees no
       ``res_last`` for it.
     - Unaffected. Packets keep leaving and the engine keeps stalling on
       ``res_ready`` as usual.
   * - APB
     - Every transfer that completes while the flag is seen set ends with
       ``pslverr`` 1 and ``prdata`` 0 and has no side effect. A transfer
       waiting for the acknowledge ends that way too, and its request is
       dropped. Transfers complete normally again once the flag clears.
     - ``pready``, ``pslverr`` and ``prdata`` are 0 and no transfer is
       completed. A request that the core has already sampled is carried out
       intact in the core, and its response is lost. After the release the
       first transfer waits until the acknowledge is seen low.
   * - ``irq``
     - Falls within 3 ``pclk`` cycles, because ``IRQ_STATUS`` is cleared in
       the core.
     - 0 during the reset. Within 3 ``pclk`` cycles after the APB side leaves
       reset it follows ``IRQ_STATUS.DONE`` and ``IRQ_ENABLE.DONE`` again.
   * - test
     - No effect.
     - No effect.

The Interface specification gives the outcome of a reset in each cycle of an
APB transfer.

Scan and clock gating
---------------------

Every flop is scanned except the 384 pass-through flops, which the beam
controller owns and which must carry no added logic. There are eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``, balanced within one flop and stitched
by placement, each on the scan clock. No chain ends on the first stage of a
synchronizer. The SRAMs are not scanned. ``scan_out`` is tied to 0 in the RTL
and driven by the chains after stitching. Each chain's ends pass an AND gate
with ``test_mode``, so that outside test mode ``scan_out`` stays 0 as in the
RTL and ``scan_in`` reaches no flop.

The clock gates use ``sg13g2_slgcp_1`` with the test enable on ``scan_en``, so
every gate is transparent while ``scan_en`` is 1. With ``test_mode`` at 1 the
APB domain is clocked by ``clk`` through ``dfa_clock_mux`` and both reset
synchronizers are bypassed, so every scanned flop shifts and captures on the
scan clock and both resets are controlled from their pins.

Correlator lags and size
========================

The parameter ``LAGS`` sets the number of offsets that each correlator tests
in one pass, and with it the 4 x LAGS complex accumulators. It takes 4, 8 or
16, the accepted values that divide the 64 offsets, so a search is exactly
``64/LAGS`` passes. Any other value is rejected at elaboration. The planned
value was 8, and the block is built with 4.

``LAGS`` is chosen after the first synthesis as the accepted value that brings
the placed instance count nearest 33,000. If the count is still off at the end
of the range, the planned size in this specification is corrected, and nothing
is padded or cut.

The first synthesis gave about 78,000 logic cells at LAGS 8, because the kit
has no full-adder cell and an 8x8 multiplier alone costs about 430 cells. The
38 multipliers of the covariance lanes, the beams and the rotation lane are
fixed by the architecture, and LAGS moves the total by only about 2,500 cells
over its range. LAGS is therefore 4, the value nearest the estimate, and the
planned size is corrected to about 72,000 synthesized logic cells (1.04 mm2
of cells, booth multipliers) and about 86,000 placed instances with scan, ties
and repair buffers. The run that gave these figures is named in the README.

RTL freeze
----------

The RTL is frozen at commit 8dbd6c0. Its synthesis (run r10) gives 73,657
logic cells without abc's buffers and ties, 1,109,558 um2, and 822,000 um2 of
macros, and its placement (run r10p) 87,833 placed instances and 2,192,407 um2
of cells and macros in the 2,739.8 x 1,368.4 um core. A later change of the
RTL needs a reason from a report, a review finding or a failing test.
Synthesis that keeps every register under its RTL name and code (commit
5a8a4d8, for the sign-off's register comparison) gives 73,864 logic cells,
1,114,936 um2, from the same RTL.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - The core reset is released through one registered stage per unit and
       free-clock group, one ``clk`` edge after the synchronizer, and
       datapath registers that are loaded before any use have no reset
       (section Resets).
     - Run r17: recovery -2.221 ns at slow, 478 of 9,561 endpoints. The core
       reset ran from ``u_core_reset_sync.stage2`` through nine
       ``sg13g2_buf_1`` and ``sg13g2_buf_2`` fanout buffers to registers
       across the whole block within one cycle.
   * - Each pair of covariance banks has a pair register in its own channel,
       and only a two-way select between the pair registers reaches the
       eigensolver. A store read takes one cycle more, and the eigensolver's
       shift and main reads start two cycles later inside the unchanged load
       phase of 390 cycles (section Covariance).
     - Run r17: setup -4.701 ns at slow, from the bank select and bank
       registers through the four-way select to the eigensolver's store data
       register. The select's two ``sg13g2_o21ai_1`` cells stood on either
       side of the stack, at (337.9, 310.0) and (337.0, 139.9) um across
       banks 1 and 2, and the first drove 467 fF with a slew of 6.9 ns. The
       store is read only in the load phase, so the sweep and pass figures
       stay at 15,000 and 4,096 cycles.
   * - The bit length of the trace is registered at the end of load cycle
       38, and the shift and its rounding half are set one cycle later than
       before, in cycles 39 and 40, inside the unchanged load phase of 390
       cycles (section Load and scale).
     - Run r20, routed and extracted before the routed repair: setup at
       slow_1p08V_125C from ``u_eigen.trace[0]`` of -1.78 ns to
       ``applied_shift[3]``, -1.75 ns to ``shift[4]``, -1.73 ns to
       ``shift[3]``, -1.72 ns to ``applied_shift[4]`` and -1.41 ns to
       ``applied_shift[2]``. The path ran through the leading-one search of
       the 28-bit trace and the shift arithmetic, 27 cells in one cycle,
       although the trace is complete a cycle before the shift is taken. The
       main reads use the shift from cycle 44, so the sweep and pass figures
       of ``make bench`` on this change stay at 15,000 and 4,096 cycles.
   * - The angle unit sets the start values of runs 2 and 3 (the swap of
       run 1's result, the run 2 magnitude, ``INVK20`` and ``theta``) in a
       cycle of its own after each run, from its registers, so that each
       iteration's sum drives only its own register. Its latency grows from
       78 to 80 cycles, and its results come in cycle 99 of the slot instead
       of 97 (section Rotation schedule). The iteration's shift and add form
       a module of their own in synthesis.
     - Run r20, routed and extracted: setup -1.914 ns at slow_1p08V_125C,
       87 endpoints, every one in the angle unit. The worst path ran from
       ``y_shift_low_inverse[0]`` through the barrel shift and the 32-bit
       add of ``x_next``, then 13 repair buffers in series to the loads of
       run 1's swap and run 2's magnitude, and the step select into ``x``,
       ``y`` and ``run2_magnitude``. The slot stays at 125 cycles, so the
       sweep and pass figures stay at 15,000 and 4,096 cycles.
   * - The angle unit takes the sum and the difference of ``a`` and ``d``
       from its operand inputs in the start cycle, so that the multiplier
       operand loaded a cycle later is a select between registers. The
       eigensolver's start of the angle unit is a register, decoded from
       the read pipeline's stage 1 a cycle ahead. Latency and slot cycles
       are unchanged.
     - Run r23, sign-off at slow_1p08V_125C: setup -0.690 ns from
       ``u_angle.d_held[1]`` through the 30-bit subtraction and the operand
       select into ``multiplier_b`` (``b_lower[9]``), -0.293 ns to
       ``b_upper[0]`` on the same subtraction, and -0.252 ns from
       ``a_pipe_kind[1]`` through the start decode and two fanout trees of
       ``sg13g2_buf_1`` into the select of ``x[3]``.
   * - Release 1.1 adds assertions and nothing else. ``dfa_window`` asserts
       that each port reaches the banks in its own cycle and that the read
       data register follows the macro outputs by one cycle, ``dfa_beam``
       that the sample select follows the step tag that its address
       assertion checks, and ``dfa_covariance`` and ``dfa_eigen`` that the
       window read sequence, the store read path and the load hold their
       reset values when the core reset ends. Release 1.0's files in
       ``rtl/`` stay as they are. The assertions stand in ``eco/rtl.patch``,
       which ``make eco-rtl`` applies to a copy, and the synthesis front end
       reads the same design from the copy as from ``rtl/``, so the routed
       database of release 1.0 is kept.
     - The faulty copies of ``make latency`` (Verification, sections
       Faulty copies and Lost resets). No assertion of release 1.0 failed on
       four of the eight copies with a register stage added or removed (a
       stage in the window's write path, the read data register added or
       removed, and the read data and step tags together), and the copy
       with the write path stage passed the top-level run. Of 32 copies with
       one lost reset in the covariance's window read sequence and store
       read path and in the eigensolver's load, the ``reset_core`` run
       passed 30. With the assertions, and two more load resets in the
       bench, every one of the 8 and the 32 fails.

Sizes and margins
=================

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 36 18 14 14

   * - Instances
     - Macro
     - Used
     - Size (um)
     - Area (um2)
   * - window, banks 0 to 3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 words each, 64 kbit in all
     - 416.64 x 191.34
     - 4 x 79,720
   * - covariance, banks 0 to 3
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 34 words each (136 entries)
     - 784.48 x 64.36
     - 4 x 50,489
   * - matrix A
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 272 words (136 entries x I, Q)
     - 685.49 x 219.77
     - 150,650
   * - matrix V
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 words (256 entries x I, Q)
     - 685.49 x 219.77
     - 150,650

The ten macros take 822,136 um2, 27% of the estimated core. The window takes
318,880 um2, against 300,205 um2 for the two withdrawn 512x64 macros. BIST
inputs are tied inactive, bit masks to all ones, and ``A_DLY`` and ``B_DLY``
to 1.

Cycle figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 22

   * - Figure
     - Derivation
     - Value
     - Limit and margin
   * - snapshot valid to window write
     - input register, half 0, half 1
     - 2 cycles
     - 2 cycles
   * - window read address to beam operand
     - address register, SRAM and data register, operand register
     - 3 cycles
     - 3 cycles
   * - covariance reads
     - 17 groups x 512 words
     - 8,704 cycles
     - none set
   * - rotation slot
     - angle loop about 95 cycles
     - 125 cycles
     - 133 per rotation, 8 cycles
   * - one sweep (``SWEEP_CYCLES``)
     - 120 x 125
     - 15,000 cycles
     - 16,000, 1,000 cycles (6.3%)
   * - one pass (``PASS_CYCLES``)
     - 256 snapshots x 16 channels
     - 4,096 cycles
     - 4,096, met exactly by the pass start interval

A pass's figure is the interval between pass starts. The 4,096 cycles from
the first read to the last correlator update plus the pipeline latency would
exceed the limit, so the pipeline drains during the next pass.

The length of an acquisition at the highest snapshot rate, one snapshot every
second cycle, is the fill of 512 cycles, the 8,704 covariance cycles,
``S x 15,000`` cycles of sweeps and ``64/LAGS x 4,096`` cycles of passes, and
710 cycles more with ``res_ready`` high. The 710 cycles are made up as follows.

* 688 cycles beyond ``8,704 + S x 15,000`` from the clock edge that registers
  the last accepted snapshot at the input to the edge that transfers the first
  weight beat. The covariance phase starts 3 cycles after that registering
  edge and lasts 8,715 cycles (its reads and an 11-cycle drain). Phase 3
  lasts 518 cycles, the 390 cycles of the load and 128 more that end with
  the angle of the first pair. The first weight beat is transferred 156
  cycles after the weight phase starts.
* 14 cycles beyond ``64/LAGS x 4,096`` from the last weight beat to the first
  result beat, in which the last pass drains. The passes phase lasts
  ``64/LAGS x 4,096 + 9`` cycles.
* 8 cycles in the packets and the fill. The weight beats span 7 cycles, the
  result beats 2, and the first snapshot of the next fill is accepted 2
  cycles after the last result beat. The 256 snapshots of a fill take 509
  cycles from the first acceptance to the registering of the last, 3 fewer
  than the fill's 512.

These figures are those of the RTL at every ``LAGS`` with 1, 2 and 16 sweeps
(run r41). The top-level testbench shows the same 688 cycles in 20 of its 24
acquisitions, and a few more in the others, where ``res_ready`` was held low
(run r40).
The table gives the lengths without the 710 cycles:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Sweeps S
     - LAGS 4 (16 passes)
     - LAGS 8 (8 passes)
     - LAGS 16 (4 passes)
   * - 1
     - 89,752 cycles, 780 us
     - 56,984 cycles, 496 us
     - 40,600 cycles, 353 us
   * - 2
     - 104,752 cycles, 911 us
     - 71,984 cycles, 626 us
     - 55,600 cycles, 483 us
   * - 6 (reset value)
     - 164,752 cycles, 1,433 us
     - 131,984 cycles, 1,148 us
     - 115,600 cycles, 1,005 us
   * - 16
     - 314,752 cycles, 2,737 us
     - 281,984 cycles, 2,452 us
     - 265,600 cycles, 2,309 us

Pins
----

The block has 883 pins.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Interface
     - Pins
     - Ports
   * - snapshots
     - 257
     - ``snap_valid``, ``snap_data[255:0]``
   * - pass-through
     - 384
     - ``bcast_in[191:0]``, ``bcast_out[191:0]``
   * - result stream
     - 131
     - ``res_valid``, ``res_last``, ``res_data[127:0]``, ``res_ready``
   * - APB4 and interrupt
     - 91
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
       ``pstrb[3:0]``, ``pprot[2:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``, ``irq``, ``pclk``, ``presetn``
   * - core clock and reset
     - 2
     - ``clk``, ``rst_n``
   * - test
     - 18
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

I/O budgets
-----------

Every input is driven by ``sg13g2_buf_4`` and every output sees at least
10 fF. The internal budget is the period less the external delay and the
0.26 ns setup uncertainty, before the setup time of the capturing flop and
the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 14 30

   * - Interface
     - Clock
     - External delay
     - Internal budget
     - Path inside the block
   * - snapshots in
     - ``clk``
     - 3.5 ns
     - 4.94 ns
     - pin to the capture input register in the north gap
   * - ``bcast_in``
     - ``clk``
     - 4.7 ns
     - 3.74 ns
     - pin to the first stage, within 500 um
   * - pass-through middle
     - ``clk``
     -
     - 8.44 ns
     - first stage to second stage across the block
   * - ``bcast_out``
     - ``clk``
     - 4.7 ns, 25 fF
     - 3.74 ns
     - second stage to pin, within 500 um
   * - result stream out
     - ``clk``
     - 3.9 ns
     - 4.54 ns
     - output stage flops to pins
   * - ``res_ready`` in
     - ``clk``
     - 3.9 ns
     - 4.54 ns
     - pin to the FIFO read and output stage
   * - APB in and out, ``irq``
     - ``pclk``
     - 8 ns
     - 11.74 ns
     - pins to the front end
   * - test pins, func mode
     - ``clk``
     - 4 ns
     - 4.44 ns
     - static in this mode
   * - every port, shift and capture
     - scan clock
     - 10 ns
     - 29.74 ns
     - chain ends and test controls

After the setup time and the derate, each pass-through port segment has about
3.4 ns, so the stages are kept near the edges and the middle segment carries
the length.

Release 1.1 engineering change
==============================

Release 1.1 changes the routed layout of release 1.0, and adds assertions to
a copy of its RTL that synthesis reads as before (section RTL freeze). Make
rebuilds release 1.0's final database from the unchanged RTL and stage
scripts, and the scripts in ``eco/`` start from that database. They add
antenna diodes and spare cells in the free sites of the rows, with every cell
of release 1.0 locked in place, and route only the nets of the new cells and
the nets that gain a diode. Pins, pin order, outline, clock tree, placement
and logic stay as they are. The sign-off of release 1.1
(``signoff/dfa_eco.toml``, with the same limits) holds its layout to release
1.0's final database in its frozen check, and the spare cells, whose flops are
registers that release 1.0 lacks, are its only exception. Diodes and fill are
physical cells, in which the check finds no change. The settings are in
``eco/settings.mk``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - ``eco/place.tcl``
     - Fillers are removed, the diodes and then the spare clusters are
       created at their targets, and each group is legalized with every
       other cell locked (``1_place.odb``).
   * - ``eco/route.tcl``
     - Guides for every net, detailed routing of the nets without wires, and
       antenna rounds and marker clearing as in the routed repair of release
       1.0, then fill (``2_route.odb``). The router's thread count is fixed,
       so that the result repeats.
   * - ``eco/final.tcl``
     - The diodes of the antenna rounds are renamed with the change's
       prefix, ``check_antennas`` must find nothing, and the final database,
       DEF, netlist and extraction are written (``9_final.odb``). GDS and
       hand-off views follow as for release 1.0.

Antenna diodes
--------------

The sign-off's antenna check judges each net with the antenna values of the
cells' and memories' abstracts, and finds no violation in release 1.0. The
kit's antenna deck counts the diffusion of a net's driver as protection on
every layer, although while the lower layers are processed a driver that only
a higher metal joins is not yet connected. Its copy in
``build/dfa_eco/decks/antenna_strict.drc``, which make writes from the kit's
deck, counts diffusion only on the layers at and above the first that joins
it to the gate. It runs in the sign-off of release 1.1 as an own deck. On
release 1.0's GDS (run r31) it finds 30 items (rule Ant.b on Metal3 to
TopMetal2) at the two gate polygons of each of four inputs, with ratios of
201.2 to 208.0 against the limit of 200.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - Gate
     - Net
     - Ratio
     - Place
   * - inside matrix A, 53 um from its pin edge
     - not named by the deck
     - 208.0
     - below the pins ``B_ADDR[4]``, ``B_ADDR[5]``, ``A_ADDR[5]``
   * - ``hold20866/A``
     - ``net21193``
     - 202.0
     - channel between covariance banks 2 and 3
   * - ``hold19932/A``
     - ``snap_data[155]``
     - 201.3
     - snapshot gap, beside window bank 2
   * - ``hold19584/A``
     - ``snap_data[63]``
     - 201.2
     - snapshot gap, beside window bank 1

The block's inputs have no driver in this layout at all, so their gates are
protected only once the chip's top level is built. Diodes are
``sg13g2_antennanp`` cells (1.44 x 3.78 um, 2.02 um2 of diffusion, 1.1 fF of
input capacitance at slow), named ``eco_antenna_`` with a number, each on one
net. The distance of a diode from its gate is measured between the centres of
their pins, in x plus y.

- The gates that the deck lists, and the three signal pins of matrix A
  nearest the listed gate inside it, get a diode first, so that they take the
  nearest free sites. ``eco/antenna_pins.tsv`` names them by instance and
  pin. The BIST address pins near that gate are on tie nets, whose tie cell's
  diffusion protects them.
- Every other gate on a block input gets a diode, unless one lies within
  20 um (``ECO_DIODE_REACH``) already. A diode that legalizes farther than
  20 um from its gate is taken out again. A distant diode joins its gate only
  where the router's wire reaches it, often on Metal4 or above, and the wire
  of its branch then loads the gate on the layers below. In a trial with
  every diode kept (run r33), ``check_antennas`` found 9 input nets over the
  limit, each with its diode 42 to 160 um away.

On release 1.0's layout 6 diodes go to the listed gates and pins. Of the 515 gates
on the 518 inputs, 19 already have a diode within 20 um, and 82 of the
other 496 get one. The other 414 lie in rows that are nearly
full near the snapshot and pass-through pins (the north 90 um of the snapshot
gap has 7% free area, mostly in gaps narrower than a diode), with no free
site within 20 um. Their nets keep release 1.0's wiring, and the LEF view's
antenna values give the chip's router their gate area, so that the chip can
protect them. ``reports/eco_diodes.tsv`` of the place stage lists every
diode with its distance and whether it was kept.

A diode adds its 1.1 fF and its wire to the net, which only adds delay. In
release 1.0 (run r29, extracted, func) the memory inputs have a worst setup
slack of 0.672 ns at slow (``A_MEN`` of window bank 3) and a worst hold slack
of 0.100 ns at fast (``A_DIN[24]`` of covariance bank 0), which is the
block's worst hold slack. The least slew margin on a memory input is 12.9 ps
at slow (``A_DIN[52]`` of covariance bank 1), where 5 fF would take about
31 ps, so a diode on such a net would need a buffer instead. The three matrix
A pins that get diodes have more than 420 ps of slew margin. On the inputs,
``res_ready`` has the least setup slack, 0.089 ns at slow, and its diode lies
13 um from its gate. The sign-off of release 1.1 judges slew, capacitance and
slack with every diode in place.

After detailed routing, the flow's antenna rounds (``check_antennas`` and
``repair_antennas``, up to three) mend what the new wires break, and the
final stage fails if ``check_antennas`` still finds a net. The strict deck
then judges the GDS in the sign-off. A gate that it lists there is added to
``eco/antenna_pins.tsv``, and the change is run again from its first stage.

``write_abstract_lef`` writes no antenna values. A step after it
(``scripts/lef_antenna.py``) adds to each signal pin of the LEF view the
gate area and diffusion area on the pin's net, and the net's metal and cut
areas by layer inside the block, from the final DEF and the cells' LEF
views, so that the chip's router can check the nets that cross the block's
edge. The areas are totals of the whole net, not of the part that each layer
joins to the pin.

Spare cells
-----------

Spare gates serve later fixes that change metal only. They form clusters of
one cell each of the common functions, with their inputs tied low.

.. list-table::
   :header-rows: 1
   :widths: 18 26 16 40

   * - Name
     - Master
     - Area (um2)
     - Inputs tied low by
   * - ``inv``
     - ``sg13g2_inv_2``
     - 7.26
     - ``tie_low0``
   * - ``nand2``
     - ``sg13g2_nand2_2``
     - 10.89
     - ``tie_low0``
   * - ``nor2``
     - ``sg13g2_nor2_2``
     - 10.89
     - ``tie_low0``
   * - ``a21oi``
     - ``sg13g2_a21oi_2``
     - 14.52
     - ``tie_low0``
   * - ``mux2``
     - ``sg13g2_mux2_2``
     - 19.96
     - ``tie_low1``
   * - ``buf``
     - ``sg13g2_buf_4``
     - 14.52
     - ``tie_low1``
   * - ``clock``
     - ``sg13g2_buf_16``
     - 45.36
     - ``tie_low1``
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 63.50
     - ``tie_low2`` (``D``, ``SCD``, ``SCE``, ``CLK``, ``RESET_B``)
   * - ``tie_low0`` to ``tie_low2``
     - ``sg13g2_tielo``
     - 3 x 7.26
     -
   * - ``tie_high``
     - ``sg13g2_tiehi``
     - 7.26
     - output open

A cluster has 186.9 um2 of gates. The clusters take about 1% of the
standard-cell area, which is 1,578,802 um2 in release 1.0, so 84 clusters
are wanted. Their targets lie on a square lattice over the core. The lattice
leaves out the pass-through corridor (162 um at mid height) and the
memories, each with 20 um around it, and every site where less than 15% of
the rows within 20 um is free, such as the snapshot gap, where the input
diodes need the last free sites. The pitch is the one that gives the count
nearest the wanted one, 155.0 um for 84 clusters (15,700 um2, 0.99%), so
every unit gets spares in proportion to its standard-cell area. The diodes
are legalized first, and then the clusters' cells with every other cell
locked. The integration notes list the clusters by unit.

Each cell of cluster k is named ``spare_k_`` and its name in the table, and
the tie nets are ``spare_k_low0`` to ``spare_k_low2``. A tie cell drives at
most 8 inputs, the kit's fanout limit. Outputs are open. With ``RESET_B``
low the flop is held in reset, so its output is constant and its clock pin
is no load of the clock tree. The gates carry ``dont_touch``, so that no
repair or resizing uses or removes them, and every spare is placed as fixed.

A metal-only fix uses a spare as follows. The wires of the spare's tie net
are cut on Metal1 and above, the inputs are joined to their logic nets and
the output is routed to its loads. An input that the fix leaves unused stays
on its tie net, and ``tie_high`` gives a constant 1. The front-end layers
stay unchanged. The spare flop is a scan flop, so that a fix can splice it
into a chain through ``SCD`` and ``SCE``. Its clock pin must join a clock
leaf of the domain and clock gate of the logic that it serves. The leaves are
``sg13g2_buf_16`` outputs, and 952 of release 1.0's 1,744 leaf nets already
drive 8 pins, so a fix that finds no leaf with room nearby drives the flop
from the cluster's own ``sg13g2_buf_16`` on a branch of that leaf. A fix
that uses a flop must be timed again for skew and hold at every corner.

The floorplan check and the scan check know the prefix ``spare_``. They
count the spares by master in the final database, and fail on a spare that
is connected to anything but its own tie nets, moved from its legalized
place, or missing, and on a spare flop in a scan chain.

Scan enable in capture
----------------------

The tester drops ``scan_en`` at most 10 ns after the last shift edge, within
the test budget of section I/O budgets, and raises it again after the
capture edge. Every ``SCE`` pin, on the 10,319 scan flops and the seven clock
gates, must settle before the capture edge less its setup time, and must not
change before its hold time after the shift edge. Release 1.0's capture
constraints hold ``scan_en`` at 0, so these paths are timed in no mode.
Release 1.1's capture mode reads ``eco/capture_scan_enable.sdc`` after
``dfa_capture.sdc``, which frees ``scan_en``, and its sign-off then times
every path from the port to an ``SCE`` pin for setup and hold at each corner.
The capture view of the hand-off SDC is written from the same two files.

The paths meet on the buffered net of release 1.0, so the layout is
unchanged. In run r43 the worst setup slack is 23.47 ns at slow, at the test
enable of the eigensolver's clock gate, and the worst hold slack 0.086 ns at
fast, at a covariance flop (``u_covariance.bank_register[92]``) whose clock
branch arrives about 0.75 ns after the register of mean arrival to which the
port delays refer. ``make eco-scan-enable``
(``scripts/scan_enable_timing.py``) reads the sign-off's capture timing
tables and fails unless every ``SCE`` pin of the final netlist, the spare
flops aside, is an endpoint whose worst setup and hold paths start at
``scan_en`` at each corner.

Test plan
=========

The reference model (``model/dfa_model.py``) is bit exact to the Numerics
section and checks itself with ``make model-selftest``: the angle unit zeroes
the off-diagonal entry and gives the diagonal, sweeps reduce the off-diagonal
norm, eigenvalues and eigenvectors agree with a floating-point Jacobi, an
off-broadside source gives an in-phase beam, and a packet has its eleven
beats. ``make vectors`` writes the cases in ``tests/cases/``.

Unit testbenches in ``tests/units/`` check single units against the model's
intermediate values. The capture unit is checked for its latency of 2 cycles
and its drop counting, the datapath from the window to the correlators for the
covariance entries, the beam outputs, the full 27-bit lag sums of every offset,
the correlator powers and the read latency of 3 cycles, and the eigensolver
for the loaded matrix and applied shift, the angle unit rotation by rotation
(``c``, ``sigma``, ``app``, ``aqq``), the final diagonal and the weights.

The self-checking top-level testbench drives only the ports and compares
every output beat with the model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Coverage
   * - workload
     - Back-to-back acquisitions in continuous mode on the workload cases.
       Prints ``FIGURE sweep_cycles`` and ``FIGURE pass_cycles`` from
       ``SWEEP_CYCLES`` and ``PASS_CYCLES`` and gives the activity for power.
   * - reset_core
     - ``rst_n`` alone in mid-traffic during the fill, the covariance phase,
       the load phase, the sweeps and the verification passes, each followed
       by an APB access in the first cycle after the reset ends, and those in
       the covariance, load and pass phases by a whole acquisition. The weight
       and result phases see a core reset only where the random starts of
       ``reset_both`` fall. The run ends with one snapshot on each of the
       first six ``clk`` edges after ``rst_n`` rises, in turn, with
       ``DROP_COUNT`` checked against the release on the third or fourth edge.
   * - reset_apb
     - ``presetn`` alone during APB reads and writes and during an
       acquisition, then an access in the first cycle after the reset ends.
   * - reset_both
     - Both resets together from a random start state.
   * - reset_cycles
     - Each reset at its minimum length, alone and together, asserted in each
       ``pclk`` cycle of an APB read and of an APB write.
   * - rank1
     - All channels full scale and in phase, I and Q at -128 and 127, with
       ``SHIFT_OFFSET`` at 0 and at 15.
   * - weak
     - A weak source near the noise floor, with ``SHIFT_OFFSET`` at 0 and at
       15.
   * - backpressure
     - ``res_ready`` low across the end of one acquisition and the start of
       the next, and snapshots sent while the window is held, with
       ``DROP_COUNT`` checked.
   * - apb
     - Every register and field, byte strobes, write-one-to-clear, writes to
       read-only registers, misaligned and unmapped addresses, ``START``
       while busy, and settings written during an acquisition.
   * - special
     - An all-zero window, uncorrelated channels (a diagonal covariance), an
       off-broadside source, and a weak channel beside a strong one, whose
       single rotation clamps one weight to -127, then a core reset while
       idle, after which ``res_last`` stays 0 until the next beat.
   * - sweeps
     - One sweep and sixteen sweeps, with the threshold set at the peak power
       and one above it.

A four-state simulation of the netlist checks that no control output is
unknown after reset, one of the RTL does so over whole acquisitions and core
resets alone, and a shift simulation flushes every scan chain.
