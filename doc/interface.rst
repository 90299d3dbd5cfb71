=======================
Interface specification
=======================

The engine meets its neighbours at five interfaces. Snapshots arrive from the
down-converter on a valid-only stream, weights and results leave on a 128-bit
valid/ready stream, software uses APB4 and one interrupt, and the beam
controller's broadcast bus passes through. Everything but the APB front end
and ``irq`` runs on ``clk``. The functions behind the ports are given in the
Direction-finding acquisition engine specification.

Ports
=====

The module ``dfa`` has the parameter ``LAGS`` (4, 8 or 16, default 4) and the
ports below, in the order of its header. A reset value holds while the reset
of the port's domain is asserted and until the logic behind the port has left
reset. The specification, section Resets, gives what a reset of one domain
alone does at every port group.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 22 44

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value or behaviour
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 115 MHz. Scan clock, 25 MHz, in shift and capture modes.
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer and one release stage per unit, on the third or
       fourth ``clk`` edge after it rises.
   * - ``snap_valid``
     - in
     - 1
     - ``clk``
     - ignored in core reset
     - Snapshot present in this cycle. At most one snapshot every second
       cycle.
   * - ``snap_data``
     - in
     - 256
     - ``clk``
     - ignored in core reset
     - Channel ``c`` at ``[16c+15:16c]``, I in the low byte and Q in the high
       byte, two's complement.
   * - ``bcast_in``
     - in
     - 192
     - ``clk``
     - no reset
     - Beam controller broadcast bus, west edge.
   * - ``bcast_out``
     - out
     - 192
     - ``clk``
     - no reset, unknown until two ``clk`` edges after power-up
     - ``bcast_in`` delayed by exactly two ``clk`` cycles, east edge.
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - 0
     - A beat is on ``res_data``.
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - 0
     - Last beat of a packet.
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - no meaning while ``res_valid`` is 0
     - Beat of a weight or result packet.
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - ignored in core reset
     - The receiver takes the beat.
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 50 MHz or slower, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low, asserted asynchronously, released through a
       two-flop synchronizer.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - ignored in APB reset
     - APB4 transfer control.
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - ignored in APB reset
     - Byte address. Bits ``[1:0]`` must be 0.
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - ignored in APB reset
     - Write data.
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - ignored in APB reset
     - Byte strobes of a write.
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     -
     - Accepted and not used. Every access is served whatever its
       protection attributes, so the input is listed as unread.
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - 0
     - Read data, valid in the cycle with ``pready`` 1.
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - 0
     - Completes a transfer, high for one cycle.
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - 0
     - Error response, valid with ``pready``.
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - 0
     - Level, active high. ``IRQ_STATUS.DONE`` and ``IRQ_ENABLE.DONE``, passed
       through a two-flop synchronizer and a register.
   * - ``test_mode``
     - in
     - 1
     -
     -
     - 1 in shift and capture modes. Bypasses the reset synchronizers and
       clocks the APB domain from ``clk``.
   * - ``scan_en``
     - in
     - 1
     -
     -
     - 1 in shift mode. Makes every clock gate transparent.
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - follows the chains
     - Scan chain outputs. Tied to 0 in the RTL and driven by the stitched
       chains in the netlist, gated by ``test_mode``, so 0 outside test mode.

The block has 883 pins.

Snapshot input
==============

A snapshot is presented with ``snap_valid`` 1 for one cycle. The stream has no
ready. The input register samples ``snap_valid`` and ``snap_data`` on every
``clk`` edge, except that its data part holds while the second half of an
accepted snapshot is still to be written.

A registered snapshot is accepted when ``STATUS.FILLING`` is 1 and no snapshot
was accepted in the previous cycle. Accepted snapshot ``k`` (0 to 255) is
written at window address ``2k`` with channels 0 to 7 in the first cycle after
the input register and at ``2k+1`` with channels 8 to 15 in the second, so a
snapshot presented in cycle ``t`` is in the window by the clock edge that ends
cycle ``t+2``. A snapshot presented in cycle ``t`` is accepted or counted at
the clock edge that ends cycle ``t+1``. Every snapshot that is not accepted is
counted in ``DROP_COUNT``. While the core is in reset, snapshots are neither accepted nor
counted.

Pass-through bus
================

``bcast_out`` is ``bcast_in`` delayed by two ``clk`` cycles through two
register stages with no reset, no enable and no scan. The bus is independent
of every other port, mode and reset of the block.

Result stream
=============

A beat is transferred at a rising ``clk`` edge at which ``res_valid`` and
``res_ready`` are both 1. Once ``res_valid`` is 1, ``res_valid``, ``res_last``
and ``res_data`` hold until the beat is transferred. Only a core reset removes
a beat. ``res_valid`` does not depend on ``res_ready`` within a cycle.
``res_ready`` may be low for any length of time, and the engine then stalls in
phase 5 or 7 as the output FIFO of four beats and the output register behind it
fill. A beat that enters an empty FIFO is shown on ``res_valid`` one clock edge
later.

Each acquisition sends a weight packet of 8 beats in phase 5 and a result
packet of 3 beats in phase 7, eleven beats in all. ``res_last`` is 1 on the
last beat of each packet.

Weight packet
-------------

Beat ``i`` (0 to 7) carries the weights of beam ``b = i >> 1`` for channels
``8h`` to ``8h+7``, with ``h = i & 1``. Channel ``8h+j`` occupies
``res_data[16j+15:16j]`` with I in ``[16j+7:16j]`` and Q in
``[16j+15:16j+8]``, each an 8-bit two's complement value from -127 to 127. The
packet carries ``w``, the quantized eigenvector, and the beamformer uses its
conjugate.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 12

   * - Beat
     - Beam
     - Channels
     - ``res_last``
   * - 0
     - 0
     - 0 to 7
     - 0
   * - 1
     - 0
     - 8 to 15
     - 0
   * - 2
     - 1
     - 0 to 7
     - 0
   * - 3
     - 1
     - 8 to 15
     - 0
   * - 4
     - 2
     - 0 to 7
     - 0
   * - 5
     - 2
     - 8 to 15
     - 0
   * - 6
     - 3
     - 0 to 7
     - 0
   * - 7
     - 3
     - 8 to 15
     - 1

Result packet
-------------

Beam 0 is formed from the column with the largest eigenvalue and beam 3 from
the fourth largest. Unlisted bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 22 52

   * - Beat
     - Bits
     - Field
     - Content
   * - 0
     - ``[4b+3:4b]``
     - ``column_b``
     - column of V selected for beam ``b``, b = 0..3
   * - 0
     - ``[20:16]``
     - ``applied_shift``
     - shift applied by the load, 0 to 21
   * - 0
     - ``[31:21]``
     -
     - 0
   * - 0
     - ``[24b+55:24b+32]``
     - ``eigenvalue_b``
     - ``A[k_b][k_b].I`` of the selected column, 24-bit two's complement
   * - 1
     - ``[32b+31:32b]``
     - ``peak_power_b``
     - peak correlation power, unsigned
   * - 2
     - ``[8b+5:8b]``
     - ``peak_offset_b``
     - offset of the peak, 0 to 63
   * - 2
     - ``[8b+6]``
     - ``detected_b``
     - peak power at least the working ``THRESHOLD``
   * - 2
     - ``[8b+7]``
     -
     - 0
   * - 2
     - ``[47:32]``
     - acquisition number
     - ``ACQ_COUNT`` before this acquisition's increment
   * - 2
     - ``[127:48]``
     -
     - 0

``res_last`` is 1 on beat 2.

APB
===

The APB front end in the ``pclk`` domain captures ``paddr``, ``pwdata``,
``pstrb`` and ``pwrite`` of a selected transfer into held registers and raises
a request level. The held registers have no reset and change only when a new
request is raised. The core synchronizes the request, performs the access in
one ``clk`` cycle, holds the read data and the error bit, and raises an
acknowledge level. The front end synchronizes the acknowledge, captures the
response, and completes the transfer two ``pclk`` cycles later with
``pready`` 1 for one cycle. It then drops the request, and the core drops the
acknowledge when it sees the request low. The front end raises no new request
until its synchronized acknowledge is low, and holds ``pready`` low meanwhile.

The number of wait states is not fixed, and a testbench must accept any
number. A transfer takes about seven ``pclk`` cycles at the nominal clocks,
and a transfer that follows at once waits a few cycles more for the previous
acknowledge to fall. A transfer whose setup phase meets the release of
``presetn`` is served once the front end has left reset.

A transfer ends with ``pslverr`` 1, ``prdata`` 0 and no side effect when

* ``paddr[1:0]`` is not 0,
* the address is not in the register map,
* or the core reset flag is seen set in the completing cycle.

Address decoding may be done on either side of the handshake. A decode error
that is found in the ``pclk`` domain raises no request.

The core reset flag is a ``pclk`` flop that the core reset sets asynchronously
and a ``pclk`` reset synchronizer releases once the core reset synchronizer
has released. Logic reads it through two more ``pclk`` flops, so it is seen
clear only after every unit has left reset. While the flag is seen set, a transfer waiting for the acknowledge
ends with ``pslverr`` and its request is dropped.

Interrupt
=========

``irq`` is 1 while ``IRQ_STATUS.DONE`` and ``IRQ_ENABLE.DONE`` are both 1. The
level crosses into the ``pclk`` domain through a two-flop synchronizer and is
registered, so ``irq`` follows the core's level after one ``clk`` cycle and
3 ``pclk`` edges. It is
therefore low by the time the write that clears ``DONE`` completes.

Registers
=========

The registers live in the ``clk`` domain and are reset by ``rst_n``. A read
returns the value in the ``clk`` cycle in which the core performs the access,
so a 32-bit read of a running counter is one consistent value. Writes honour
``pstrb`` per byte for write-only, read-write and write-one-to-clear fields. Reads
ignore ``pstrb``. Writes to read-only registers are ignored and complete
without error, except that any write to ``DROP_COUNT`` clears it whatever its
data and strobes. Unlisted bits read 0 and ignore writes. Addresses from 0x030
to 0xFFC are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 8 13 8 20 9 11 31

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 0x000
     - CTRL
     - 0
     - ``START``
     - W, reads 0
     - 0
     - Writing 1 arms the window while ``BUSY`` is 0. Ignored while ``BUSY``
       is 1.
   * - 0x000
     - CTRL
     - 1
     - ``CONTINUOUS``
     - RW
     - 0
     - 1 re-arms the window at the end of each acquisition. Cleared during an
       acquisition, it lets that acquisition finish and the engine go idle.
   * - 0x004
     - STATUS
     - 0
     - ``BUSY``
     - RO
     - 0
     - ``PHASE`` is not 0.
   * - 0x004
     - STATUS
     - 1
     - ``FILLING``
     - RO
     - 0
     - The window accepts snapshots. 1 only in phase 1, from the cycle after
       the arm until the 256th snapshot is accepted.
   * - 0x004
     - STATUS
     - 4:2
     - ``PHASE``
     - RO
     - 0
     - 0 idle, 1 fill, 2 covariance, 3 load, 4 sweeps, 5 weights, 6 passes,
       7 results.
   * - 0x004
     - STATUS
     - 5
     - ``RESULT_PENDING``
     - RO
     - 0
     - The output FIFO or output stage holds a beat.
   * - 0x008
     - IRQ_STATUS
     - 0
     - ``DONE``
     - W1C
     - 0
     - Set when an acquisition's result packet has entered the output FIFO.
   * - 0x00C
     - IRQ_ENABLE
     - 0
     - ``DONE``
     - RW
     - 0
     - Enables ``irq`` for ``DONE``.
   * - 0x010
     - HEADER
     - 31:0
     - ``HEADER``
     - RW
     - 0
     - Bit ``m`` is header symbol ``m``, 1 meaning -1. Copied at each arm.
   * - 0x014
     - THRESHOLD
     - 31:0
     - ``THRESHOLD``
     - RW
     - 0xFFFFFFFF
     - Unsigned detection threshold on peak power. Copied at each arm.
   * - 0x018
     - CONFIG
     - 3:0
     - ``SWEEPS_MINUS_ONE``
     - RW
     - 5
     - Number of sweeps less one, 1 to 16 sweeps. Copied at each arm.
   * - 0x018
     - CONFIG
     - 11:8
     - ``SHIFT_OFFSET``
     - RW
     - 0
     - Added to the load shift. Copied at each arm.
   * - 0x01C
     - DROP_COUNT
     - 15:0
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - Snapshots dropped, saturating at 0xFFFF.
   * - 0x020
     - SWEEP_CYCLES
     - 17:0
     - ``SWEEP_CYCLES``
     - RO
     - 0
     - Cycles of the last completed sweep, from its start to the end of its
       120th slot. 15,000 by design.
   * - 0x024
     - PASS_CYCLES
     - 15:0
     - ``PASS_CYCLES``
     - RO
     - 0
     - Interval between the starts of the last two passes, saturating. 4,096
       by design.
   * - 0x028
     - ACQ_COUNT
     - 15:0
     - ``ACQ_COUNT``
     - RO
     - 0
     - Acquisitions completed since the core reset, wrapping.
   * - 0x02C
     - INFO
     - 7:0
     - ``LAGS``
     - RO
     - ``LAGS``
     - Correlator offsets per pass.
   * - 0x02C
     - INFO
     - 15:8
     - ``PASSES``
     - RO
     - ``64/LAGS``
     - Passes per acquisition.
   * - 0x02C
     - INFO
     - 31:16
     - ``ID``
     - RO
     - 0xDFA0
     - Block identifier.

The reset value of CONFIG is 0x00000005, and INFO reads 0xDFA01004 at
``LAGS`` 4 and 0xDFA00808 at ``LAGS`` 8.

``SWEEP_CYCLES`` is updated at the end of every sweep, and ``PASS_CYCLES`` at
each pass start but the first of each acquisition. Between updates they hold
the last interval.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - APB write to a setting the engine is using (``HEADER``,
       ``THRESHOLD``, ``SWEEPS_MINUS_ONE``, ``SHIFT_OFFSET``)
     - The engine uses working copies taken at the arm. The write updates the
       register at once, and reads return the new value, but it takes effect
       at the next arm. A write in the same ``clk`` cycle as an automatic
       re-arm is not in the copy and applies to the acquisition after.
   * - APB write to ``CTRL.CONTINUOUS`` or ``IRQ_ENABLE`` during an
       acquisition
     - Takes effect at once. ``CONTINUOUS`` is judged at the end of phase 7.
       ``irq`` follows a change of ``IRQ_ENABLE`` within 4 ``pclk`` cycles.
   * - read of a counter while it counts (``DROP_COUNT``, ``ACQ_COUNT``,
       ``SWEEP_CYCLES``, ``PASS_CYCLES``, ``STATUS``)
     - Returns the value in the ``clk`` cycle of the core's access, before or
       after an update in that cycle's edge but never a mixture.
       ``SWEEP_CYCLES`` and ``PASS_CYCLES`` never show a partial count.
   * - ``START`` while ``BUSY``
     - Ignored without error. ``START`` acts one ``clk`` cycle after the
       core's access, so a ``START`` in the last cycle of phase 7 arms the
       window. A ``CONTINUOUS`` bit in the same write is applied with it.
   * - snapshot while the window is held or the engine is idle
     - Dropped and counted in ``DROP_COUNT``. The window is unchanged.
   * - snapshots on consecutive cycles
     - A snapshot one cycle after an accepted snapshot is dropped and
       counted. A snapshot one cycle after a dropped snapshot is accepted if
       the window is filling.
   * - snapshot in the cycle of the arm
     - The order is free. The snapshot is either the first of the window or
       dropped and counted, never both, and every snapshot is either
       accepted or counted.
   * - result backpressure at the end of an acquisition
     - Phase 7 waits until three FIFO entries are free. ``ACQ_COUNT`` is
       incremented, phase 7 ends and the window re-arms at the clock edge
       after the third beat enters the FIFO, and ``DONE`` is set one edge
       later. No beat is lost or repeated, and snapshots meanwhile are dropped
       and counted.
   * - ``DROP_COUNT`` cleared in the same cycle as a drop
     - The drop is counted, and the register reads 1.
   * - ``IRQ_STATUS.DONE`` cleared in the same cycle as it is set
     - The set wins, and ``DONE`` stays 1.
   * - ``rst_n`` during an APB transfer
     - The transfer ends with ``pslverr`` 1 and ``prdata`` 0 if ``rst_n``
       falls two or more ``pclk`` cycles before the completing cycle. If it
       falls later, the transfer completes normally with the response that
       the core gave before the reset. Between the two either outcome is
       correct. A write carried out before the reset is then cleared by it.
   * - APB transfer in the first cycles after ``rst_n`` rises
     - Ends with ``pslverr`` 1 and ``prdata`` 0 while the core reset flag is
       seen set, which lasts until four or five ``pclk`` edges after the core
       reset synchronizer releases, at most seven ``pclk`` cycles after
       ``rst_n`` rises.
       Later transfers complete normally.
   * - APB transfer in the first cycle after ``presetn`` rises
     - Served normally. ``pready`` stays low until the front end has left
       reset and has seen the acknowledge low.
   * - ``presetn`` during an APB transfer
     - ``pready``, ``pslverr`` and ``prdata`` go to 0 and the transfer gets no
       response. A request that the core has sampled is carried out with the
       held address and data, which have no reset, and one that it has not
       sampled is not carried out. A write is never carried out with changed
       address, data or strobes.
   * - ``rst_n`` during a result beat
     - ``res_valid`` falls and the packet is not completed.
   * - misaligned access (``paddr[1:0]`` not 0)
     - ``pslverr`` 1, ``prdata`` 0, no side effect, also at an address whose
       aligned register clears on write.
   * - unmapped access (0x030 to 0xFFC)
     - ``pslverr`` 1, ``prdata`` 0, no side effect.
   * - write to a read-only register
     - Ignored, completes without error. A write to ``DROP_COUNT`` clears it.
