==============
Window banking
==============

The snapshot window holds 256 snapshots of 16 channels with 8-bit I and Q.
It is organized as 512 words of 128 bits, each word half a snapshot, and is
built from four single-port 512x32 banks (RM_IHPSG13_1P_512x32_c2_bm_bist).
The banks share the address, the enable and the write strobe and are always
written and read together. Bank ``b`` holds bits ``32b+31:32b`` of every word.
The former window used the same organization on two single-port 512x64 macros
(RM_IHPSG13_1P_512x64_c2_bm_bist), which the memory release withdraws. That
macro is absent from the block. The final DEF, the final netlist and the GDS
of run r28 contain no instance or cell of it, and the DEF and the netlist hold
ten macros in all.

The bank wrapper (``dfa_sram_1p512x32``) ties the BIST inputs inactive, the
bit mask to all ones and ``A_DLY`` to 1, so the banks have no BIST access.

Banks in the layout
===================

The places below are taken from the COMPONENTS section of the final DEF of
run r28 (UNITS DISTANCE MICRONS 1000). They are die coordinates, with the
origin at the lower-left corner of the 2,762.88 x 1,387.26 um die, and each
gives the lower-left corner of the placed macro. Sizes are those of the
macros' LEF in the memory release. The final netlist writes each instance name
as an escaped identifier, and the DEF escapes its brackets
(``u_window.bank\[0\].u_sram.u_macro``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 28 14 10 12

   * - Bank
     - Instance
     - Master
     - Lower left (um)
     - Orientation
     - Size (um)
   * - 0
     - ``u_window.bank[0].u_sram.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 9.60, 1,188.36
     - N (R0)
     - 416.64 x 191.34
   * - 1
     - ``u_window.bank[1].u_sram.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 814.80, 1,188.36
     - N (R0)
     - 416.64 x 191.34
   * - 2
     - ``u_window.bank[2].u_sram.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1,531.44, 1,188.36
     - N (R0)
     - 416.64 x 191.34
   * - 3
     - ``u_window.bank[3].u_sram.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2,336.64, 1,188.36
     - N (R0)
     - 416.64 x 191.34

The banks stand in a row along the north edge, with their tops on the north
core edge at 1,379.70 um. Banks 0 and 3 are flush with the west and east core
edges. Banks 1 and 2 lie on either side of a 300 um gap from 1,231.44 to
1,531.44 um at the centre of the block, which holds the 257 snapshot pins.
Every macro of the block has its signal pins on Metal2 along the lower edge of
its master, so the window banks face their pins south into the core.

The other six macros are the covariance store and the two eigensolver
matrices, from the same DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 28 14 10 14

   * - Instance
     - Master
     - Lower left (um)
     - Orientation
     - Size (um)
   * - ``u_covariance.bank[0].u_sram.u_macro``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 9.60, 7.56
     - FS (MX)
     - 784.48 x 64.36
   * - ``u_covariance.bank[1].u_sram.u_macro``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 9.60, 151.92
     - N (R0)
     - 784.48 x 64.36
   * - ``u_covariance.bank[2].u_sram.u_macro``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 9.60, 223.84
     - FS (MX)
     - 784.48 x 64.36
   * - ``u_covariance.bank[3].u_sram.u_macro``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 9.60, 368.20
     - N (R0)
     - 784.48 x 64.36
   * - ``u_eigen.u_matrix_a.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1,382.30, 7.56
     - FS (MX)
     - 685.49 x 219.77
   * - ``u_eigen.u_matrix_v.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2,067.79, 7.56
     - FS (MX)
     - 685.49 x 219.77

The floorplan script computes every place from the fixed outline and the macro
sizes. The final DEF of run r29, which built release 1.0, is byte for byte r28's,
so these places are those of the release.

Address and bit map
===================

Snapshot ``k`` (0 to 255) takes two words. Channels 0 to 7
(``snap_data[127:0]``) go to word ``2k`` and channels 8 to 15
(``snap_data[255:128]``) to word ``2k+1``. Within a word, channel ``8h+j`` of
half ``h`` occupies bits ``16j+15:16j``, so each bank holds two channels of
every word.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Bank
     - Window word bits
     - Word ``2k``, bank bits 15:0
     - Word ``2k``, bank bits 31:16
     - Word ``2k+1``, bank bits 15:0
     - Word ``2k+1``, bank bits 31:16
   * - 0
     - 31:0
     - channel 0
     - channel 1
     - channel 8
     - channel 9
   * - 1
     - 63:32
     - channel 2
     - channel 3
     - channel 10
     - channel 11
   * - 2
     - 95:64
     - channel 4
     - channel 5
     - channel 12
     - channel 13
   * - 3
     - 127:96
     - channel 6
     - channel 7
     - channel 14
     - channel 15

In each 16-bit channel field I is the low byte and Q the high byte, both in
two's complement, as at the snapshot port. A bank word therefore carries I and
Q of its even channel in bits 7:0 and 15:8 and those of its odd channel in
bits 23:16 and 31:24. In general, channel ``c`` of snapshot ``k`` is in word
``2k + c div 8`` of bank ``(c mod 8) div 2``, with I at bank bits
``16(c mod 2)+7:16(c mod 2)`` and Q at ``16(c mod 2)+15:16(c mod 2)+8``.

As an example, channel 11 of snapshot 37 arrives as ``snap_data[191:176]``
(I in bits 183:176, Q in bits 191:184). It belongs to half 1 and is written to
word 75 (2 x 37 + 1), at bits 63:48 of the window word. That is bank 1
(``u_window.bank[1].u_sram.u_macro``), bank bits 31:16, with I in 23:16 and Q
in 31:24. The beamformer reaches it at step 603 (16 x 37 + 11) of a pass,
which reads word 75 (603 div 8) and selects field 3 (603 mod 8) of it.

The map was checked against the write path in ``dfa_capture`` and
``dfa_window``, the channel selects of both readers (``dfa_covariance`` and
``dfa_beam``), the specification (sections Acquisition phases and Window
banking) and the snapshot format of the Interface specification. All of them
agree.

Latencies
=========

Both latencies are those of the former window. The table counts cycles from
the one in which ``snap_valid`` is high at the port, or in which the read
address stands in the beamformer's address register.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Snapshot valid to window write
     - Window read address to beam operand
   * - 0
     - ``snap_valid`` and ``snap_data`` are at the port. The input register
       (``snapshot_valid``, ``snapshot_data``) loads them at the end of the
       cycle.
     - The address is in ``window_read_addr`` of ``dfa_beam``. The banks
       sample it at the end of the cycle.
   * - 1
     - Half 0 of an accepted snapshot is on the write port at word ``2k`` and
       is written at the end of the cycle. Half 1 moves into ``upper_data``.
     - The banks drive the word straight into the read data register
       (``read_data`` of ``dfa_window``), with no logic in between, and the
       register loads it at the end of the cycle.
   * - 2
     - Half 1 is on the write port at word ``2k+1`` and is written at the end
       of the cycle.
     - The 16-bit channel is selected from the word and loaded into the
       operand register of each beam (``operand_sample``).
   * - 3
     -
     - The operand is available to the beam multipliers.

The last half is written in cycle 2, which gives the specified 2 cycles from
snapshot valid to window write, and the operand register holds the channel in
cycle 3, the specified 3 cycles from read address to beam operand. The
covariance reads through its own address register and the same banks and read
data register. Because a snapshot takes two write cycles, one that arrives in
the cycle after an accepted one is dropped and counted (Interface
specification, section Snapshot input).

Two datapath unit testbenches, run by ``make latency`` in CI and in ``make
signoff``, measure the latencies from outside the units:

- ``capture_tb`` (``dfa_capture`` and ``dfa_window`` on the kit's behavioural
  SRAM model) records the cycle of each half write, at the window's write port
  and at the pins of the four banks, and requires half 0 one cycle and half 1
  two cycles after the snapshot is sent. It does so with snapshots two cycles
  apart, with snapshots on every cycle (every second one dropped) and with
  snapshots two or three cycles apart after a reset in mid-fill, and after
  each fill it reads the 512 words back through the read port.
- ``datapath_tb`` (capture, window, covariance, beamformer and correlators)
  records each word address at the window's read port for the beamformer's
  reads and finds the one delay at which the beamformer's operand registers
  hold the channels of that word, which must be 3 cycles. It also compares
  every beam output of every pass with the reference model.

The RTL also asserts both latencies, in the two assertions at the end of
``dfa_capture`` (the even word written with ``snap_data[127:0]`` of the
previous cycle, the odd word in the next cycle with ``snap_data[255:128]`` of
two cycles before) and in the assertion at the end of ``dfa_beam`` (the word
whose first channel enters the operand register was requested by the read
address register two cycles earlier). These run in every top-level testbench
run on RTL. They see only the capture unit's ports and the beamformer's step
tags, so a stage added to the window's own write or read data path passes
them, while the unit testbenches catch it.

Their measured figures are given in the Verification document, section
Latencies and throughput.

Reading and writing
===================

The window is never written and read in the same cycle. It is written only in
the fill phase (1) and read only in the covariance phase (2) and in the
verification passes (6). The covariance reads words 0 to 511 in order, one a
cycle, 17 times (8,704 cycles). The beamformer reads one word every eight
cycles, 512 words in each 4,096-cycle pass, and selects one channel a cycle
from the word in the read data register.

The phases follow one another, and each reader's request is qualified by its
phase at the top level (``window_select_covariance``, ``window_select_beam``)
because a unit whose clock is gated holds its last request. If a read and a
write met, the banks would take the write address and the read would be lost,
so an assertion in ``dfa_window`` checks that ``read`` and ``write`` are never
both high. Between reads the banks are disabled and hold their last output,
and the read data register loads every cycle. The beamformer's eight channel
selects from one word rely on that hold.
