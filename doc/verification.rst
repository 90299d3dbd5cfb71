============
Verification
============

The engine is verified at RTL by the self-checking top-level testbench
(``tb/dfa_tb.sv``), which drives only the ports and compares every output beat
with the reference model, and by the sign-off command, which runs that bench on
RTL and netlists and judges coverage and mutants. Four checks of the
project's own complete this: a four-state reset simulation of the synthesized
netlist, a four-state simulation of the RTL over whole acquisitions and core
resets, a shift simulation through the scan chains of the placed netlist, and
the datapath unit testbenches, which measure the capture and read latencies.
Their make targets are defined in ``tests/checks.mk``. Release 1.1 adds
assertions to the RTL as ``eco/rtl.patch``, which ``make eco-rtl``
(``eco/rtl.mk``) applies to a copy of ``rtl/`` in ``build/dfa_eco/rtl``
together with a ``design.json`` that points at the copy.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Target
     - Input (variable and default)
     - Run time
     - Passes when
   * - ``xsim``
     - ``XSIM_NETLIST`` (``build/dfa/1_synth.v``)
     - about 1.5 minutes
     - no control output is unknown after the resets, and the APB reads
       return known and expected values
   * - ``xsim-rtl``
     - ``XSIM_RTL_FILES`` (the files of ``design.json``),
       ``XSIM_RTL_CASE`` (``sweeps_one``)
     - about 2.5 to 3.5 minutes on one core
     - no output and no register with a reset is unknown at any edge over
       four acquisitions, two of them cut by ``rst_n`` alone, and every
       result beat equals the case
   * - ``scan-sim``
     - ``SCAN_NETLIST`` (``build/dfa/5_place.v``)
     - about 5 minutes on 2 cores, most of it the Verilator build
     - 8 chains balanced within one flop, each delivering its pattern after
       exactly its length, and a capture that is the same from two random
       start states
   * - ``eco-rtl``
     - ``rtl/``, ``eco/rtl.patch``, ``ECO_BUILD`` (``build/dfa_eco``)
     - about 7 seconds
     - the patch applies without fuzz, and the synthesis front end reads
       the same design from the copy as from ``rtl/`` but another one from a
       copy with a functional change
   * - ``latency``
     - ``LATENCY_RTL`` (the copy of ``eco-rtl``), ``LATENCY_BUILD``
       (``build/latency``)
     - about 7 minutes on 2 cores
     - ``capture_tb`` and ``datapath_tb`` at ``LAGS`` 4 measure 2 cycles
       from snapshot valid to window write and 3 cycles from window read
       address to beam operand, each of eight copies of the RTL with a
       register stage added or removed fails its unit testbench and stops
       the top-level testbench on an assertion, each of 32 copies with a
       lost reset fails the top-level ``reset_core`` run, and the
       eigensolver's unit testbenches pass

``CHECK_JOBS`` (2) sets the cores that a target uses. A check that cannot run
fails: a missing netlist, tool or model file, a build error or a run without
its pass line all end the target with an error. CI runs ``xsim-rtl`` on the
RTL, ``latency`` on the copy of ``eco-rtl`` and ``xsim`` on the synthesized
netlist, and ``make signoff`` runs all three after the layout.

Latencies and throughput
========================

The specification fixes three cycle counts in its section Sizes and margins
(Cycle figures): 2 cycles from snapshot valid to window write, 3 cycles from
window read address to beam operand, and at most 16,000 cycles for one sweep
of 120 rotations, which the reference model gives as 15,000 (120 slots of 125
cycles). The table gives what measures each count, where, against what and in
which run.

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 18 22

   * - Count
     - Measured by
     - Between
     - Against
     - Run in
   * - snapshot valid to window write
     - ``capture_tb``
     - ``snap_valid`` at the capture unit's input, and each half at the
       window's write port and at the write pins of the four banks
     - 1 cycle for half 0 and 2 for half 1
     - ``make latency``, CI, ``make signoff``
   * - snapshot valid to window write
     - the two assertions of ``dfa_capture``
     - the capture unit's write outputs and its ``snap_valid`` and
       ``snap_data`` one and two cycles before
     - the same counts
     - the top-level testbench on RTL in the sign-off command (``make
       bench``, CI, ``make signoff``) and both unit testbenches
   * - snapshot valid to window write
     - the write assertion of ``dfa_window`` (release 1.1)
     - the window's write port and the banks' address
     - the same cycle
     - the top-level testbench on the copy of ``make eco-rtl`` (release
       1.1's sign-off), its runs on the copies of ``make latency``, and both
       unit testbenches
   * - window read address to beam operand
     - ``datapath_tb``
     - ``window_read_addr`` at the window's read port, for the beamformer's
       reads, and the operand registers ``operand_sample`` and
       ``operand_weight`` inside ``dfa_beam``
     - 3 cycles, with the channel that the case's window holds
     - ``make latency``, CI, ``make signoff``
   * - window read address to beam operand
     - the assertion of ``dfa_beam``
     - the step tag that selects channel 0 into the operand registers, and
       the read address register two cycles before it
     - the same word
     - the top-level testbench on RTL in the sign-off command, and
       ``datapath_tb``
   * - window read address to beam operand
     - the read assertions of ``dfa_window`` and the select assertion of
       ``dfa_beam`` (release 1.1)
     - the window's read port and the banks' address, the macro outputs and
       the read data register, and the sample select and the step tag of
       the address assertion
     - the same cycle, one cycle, and channel ``step[2:0]``
     - as the write assertion of ``dfa_window``
   * - one sweep
     - top-level testbench, ``SWEEP_CYCLES``
     - the register, read over APB after every acquisition
     - the model's figure and 16,000, and the goal ``bench_max_sweep_cycles``
       in a whole sign-off run
     - the sign-off command's bench on RTL (``make bench``, CI) and on
       netlists (``make signoff``)
   * - one sweep
     - top-level testbench, at the ports
     - the last ``snap_valid`` of a window and the first cycle in which
       ``res_valid`` offers the first weight beat, in acquisitions of two
       sweep counts
     - the model's figure, 16,000 and ``SWEEP_CYCLES``
     - as ``SWEEP_CYCLES``
   * - one sweep
     - ``tb_eigen``
     - successive ``sweep_mark`` pulses of ``dfa_eigen``
     - 15,000
     - ``make latency``, CI, ``make signoff``

Only the sweep count is measured at the block's ports. The specification
places no port event at a fixed distance from a window write or a beam
operand. ``STATUS`` is read over APB with a free number of wait states, the
passes start every 4,096 cycles whatever the read latency, and the result
stream follows the fill only after the load, the weight phase and the drain
of the last pass, whose lengths the specification leaves to the RTL. The two
latencies therefore rest on the unit testbenches and on the RTL assertions.

Capture latency
---------------

``capture_tb`` runs ``dfa_capture`` and ``dfa_window`` on the kit's
behavioural model of the 512x32 macro. It counts cycles from the one in which
``snap_valid`` is high at the capture input and samples the write port and the
``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN`` pins of the four banks in the
middle of each cycle. Each half must be written in cycle 1 (half 0, word
``2k``) and cycle 2 (half 1, word ``2k+1``), with all four banks enabled on
the same word and the data that was sent. This is checked for the 256
snapshots of three fills: one snapshot every second cycle, one every cycle
with every second dropped, and two or three cycles apart after a reset in the
middle of a fill. The 512 words are then read back through the read port.
The data are random, so no model figure is involved.

The assertions of ``dfa_capture`` require, in each cycle in which a registered
snapshot is accepted, a write of the even word with ``snap_data[127:0]`` of
the previous cycle and ``snap_valid`` high in that cycle, and in the next
cycle a write of the odd word of the same snapshot with ``snap_data[255:128]``
of two cycles before. They look at the capture unit's ports only and do not
see the window. Release 1.1 adds an assertion of ``dfa_window`` that requires
the banks' address to be the write port's address in every cycle of a write,
so a stage between the write port and the banks stops the run at the second
half of the first snapshot. It does not see the enable and data connections
of the banks, which are wired straight from the ports.

A copy of the RTL with a second input register in ``dfa_capture`` was run in
the top-level testbench (``+test=sweeps``). The assertion stopped the run in
the first fill. With the stop turned off by
``+verilator+error+limit``, the assertion failed 1,024 times and every port
check passed. Only the interval from the last snapshot to the first weight
beat changed, from 24,393 to 24,394 cycles, which no specified figure fixes.

Read latency
------------

``datapath_tb`` connects capture, window, covariance, beamformer and
correlators. In every cycle in which the beamformer reads the window, it
records the word address at the window's read port. The operand registers are
inside ``dfa_beam`` and no port carries them, so they are read by their
hierarchical names. For each count ``d`` from 1 to 6, the sample operands of
all four beams ``d + j`` cycles after the read of word ``w`` are compared with
channel ``j`` of ``w``, taken from the window that the script writes from the
case. The measured latency is the one count at which every comparison holds,
and the bench prints it as ``FIGURE read_latency``. No such count, or more
than one, is an error. The weight operands must hold the weight of that
channel 3 cycles after the read. The script requires a figure of 3 and
compares every beam output with the reference model.

The bench's older figure ``beam_latency`` (22 cycles from ``pass_start`` to
the first ``beam_valid``) travels with the step tags and the valid flags, not
with the data. A stage added to or removed from the window's read data
register leaves it at 22, so it does not measure the read latency.

The assertion of ``dfa_beam`` requires that the step tag whose channel 0 is
selected into the operand registers was issued with the same word by the read
address register two cycles earlier. It compares control with control and
never looks at the data, so a stage added to or removed from ``dfa_window``'s
read data register, or added to the data and to the step tags together,
passes it.

Release 1.1 closes the path from the address register to the operand
registers with three assertions. ``dfa_window`` requires the banks' address
to be the read port's address in every cycle of a read, and its read data
register to hold the macro outputs of the cycle before in every cycle out of
reset. The macro answers a read on the next edge, as the kit's model does.
``dfa_beam`` requires the sample select to take channel ``step[2:0]`` of the
read data with the step tag that its address assertion checks. The load of
the select into the operand registers is not asserted, because yosys's slang
front end rejects ``operand_sample[b]`` in an assertion as an unsupported
operation on a memory variable. A stage added to or removed from the read
data register fails the read data assertion at the first covariance read, and
a third step tag fails the select assertion in the first pass.

Sweep count
-----------

The top-level testbench reads ``SWEEP_CYCLES`` after every acquisition of
every run and requires the model's figure (``sweep_cycles`` of the case's
``figures.txt``, 15,000) and at most 16,000. The largest value is printed as
``FIGURE sweep_cycles``, which the sign-off command holds to the goal
``bench_max_sweep_cycles`` of 16,000. The register is the sequencer's own
count of the cycles between two sweep marks.

The bench also measures a sweep at the ports. By the specification only phase
4 depends on the sweep count (``SWEEPS_MINUS_ONE + 1`` sweeps of 120 slots),
and the timing of an acquisition does not depend on the data. The interval
from the last ``snap_valid`` of a window to the first cycle in which
``res_valid`` offers beat 0 of the weight packet therefore differs between
two acquisitions by exactly the added sweeps. The bench keeps the run's first
acquisition as the reference. For every later one with another sweep count it
divides the difference by the difference in sweeps, and requires an integer
equal to the model's figure, at most 16,000 and equal to ``SWEEP_CYCLES``.
With the same sweep count the interval must be the same. An acquisition is
used only if every earlier beat had been transferred before its covariance
phase could end (8,704 cycles after the last snapshot), so that its first
weight beat does not wait behind older beats. The figure is the mean over the
added sweeps. It does not see a first sweep of another length, since every
acquisition has one.

``tb_eigen`` checks the interval between ``sweep_mark`` pulses of
``dfa_eigen`` against 15,000, besides the rotations, weights, eigenvalues and
applied shift of nine cases at one and two sweeps against the model. ``make
latency`` runs it with ``tb_angle`` and ``tb_rotate`` on the copy of ``make
eco-rtl`` (``make -f tests/units/eigen/Makefile all``, about 40 seconds).

Where the assertions are active
-------------------------------

Verilator 5.046 compiles and enables assertions without ``--assert``. The
sign-off command builds the top-level testbench without that option and
without ``--no-assert``, and the generated code holds the assertions of
``dfa_capture``, ``dfa_beam`` and the other units, so they run in each of the
twelve bench runs on RTL. A failed assertion prints ``%Error`` and stops the
run, which the sign-off command counts as a failure. The assertions are absent
from the gate-level runs, which simulate netlists, from the mutant runs, which
simulate the RTL as yosys reads it without assertions, and from ``make
xsim-rtl``, which removes them. The unit testbenches are built with
``--assert``.

The assertions of release 1.1 stand only in the copy that ``make eco-rtl``
writes to ``build/dfa_eco/rtl``, and ``build/dfa_eco/design.json`` names that
copy for release 1.1's sign-off configuration. The flow's synthesis reads the
RTL with ``--ignore-assertions``. ``scripts/compare_rtl.py``, a step of ``make
eco-rtl``, reads ``rtl/`` and the copy with the same front end options, then
runs ``proc`` and ``opt_clean`` and requires the two netlists that
``write_verilog -noattr`` writes to be equal, so the patch leaves the design
that synthesis sees unchanged and release 1.0's netlist and layout stand for
release 1.1. It also reads the copy with its assertions and ``chformal
-remove``, as ``make xsim-rtl`` does, and, as its self-test, a copy with
``read_data <= ~bank_data`` in ``dfa_window``, which must differ. ``make
xsim-rtl`` with ``XSIM_RTL_FILES`` set to the files of
``build/dfa_eco/design.json`` passed on the copy (``XSIM-RTL PASS: case
sweeps_one``, 220 seconds). On the
current patch the two netlists are equal (12,567 lines) and the self-test copy
differs at line 12,522. Given the faulty copy ``read_data_stage_removed`` in
place of the patched copy, the script fails with ``COMPARE-RTL FAIL: the
synthesis front end reads another design, line 12521: 'reg [127:0]
read_data;' against 'wire [127:0] read_data;'``.

Faulty copies
-------------

``make latency`` ends with ``tests/units/datapath/faults.py``, which copies
the RTL of ``LATENCY_RTL`` (release 1.1's copy) under the build folder, changes
one register stage in the copy, and runs the unit testbench with
``+verilator+error+limit`` so that it reaches its own verdict after any failed
assertion. The capture copies run ``capture_tb`` and the read copies
``datapath_tb`` on the case ``workload_a`` at ``LAGS`` 4, as in the target's
run of the unchanged RTL. The script then builds the top-level testbench on
the copy with the warning and initialization options of the sign-off
command's bench build, the kit's SRAM models and
``tests/models/sg13g2_cells.sv``, unoptimized, and runs ``+test=workload``
with ``+verilator+seed+1``, which reaches the fill, the covariance and the
first pass within its first 400 us. A copy passes the self-test only if the
testbench's latency check fails, an assertion of each module that the table
names fails in the unit testbench, and the top-level run is stopped by a
failed assertion of one of them. A copy that does not build fails the
self-test.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 18 18

   * - Copy
     - Change
     - Unit testbench
     - Assertions failed in it
     - Top-level run, release 1.0 and 1.1
   * - ``capture_stage_added``
     - second input register in ``dfa_capture``
     - halves written 2 and 3 cycles after ``snap_valid``, at the port and
       at the macros
     - both of ``dfa_capture``, 808 and 807 times
     - stopped by ``dfa_capture`` at 3.491 us in both
   * - ``capture_stage_removed``
     - input register of ``dfa_capture`` removed
     - halves written 0 and 1 cycles after ``snap_valid``
     - both of ``dfa_capture``, 808 times each
     - stopped by ``dfa_capture`` at 3.491 us in both
   * - ``window_write_stage_added``
     - write port of ``dfa_window`` registered ahead of the banks
     - 1 and 2 cycles at the port, 2 and 3 at the macros
     - the write assertion of ``dfa_window``, 1,612 times (none in release
       1.0)
     - ``BENCH PASS`` in 1.0, stopped by the write assertion at 3.491 us in
       1.1
   * - ``read_address_stage_added``
     - second address register in ``dfa_beam``
     - no count from 1 to 6 holds, 3 cycles wrong for 130,976 of 131,072
       operands
     - ``dfa_beam``, 16,384 times
     - stopped by ``dfa_beam`` at 350.566 us in both
   * - ``read_address_stage_removed``
     - address register of ``dfa_beam`` removed
     - no count holds, 3 cycles wrong for 130,974 operands
     - ``dfa_beam``, 16,384 times
     - stopped by ``dfa_beam`` at 350.566 us in both
   * - ``read_data_stage_added``
     - second read data register in ``dfa_window``
     - no count holds, 3 cycles wrong for 16,384 operands (channel 0 of
       every word)
     - the read data assertion of ``dfa_window``, 25,088 times (none in
       release 1.0)
     - 1.0: ``ERROR 350487.932 ns, clk cycle 40305: acquisition 0
       (workload_a) beat 0`` with other weights; 1.1: stopped by the read
       data assertion at 7.979 us
   * - ``read_data_stage_removed``
     - read data register of ``dfa_window`` removed
     - no count holds, 3 cycles wrong for 16,382 operands
     - the read data assertion, 25,088 times (none in release 1.0)
     - as the copy above, stopped at 7.970 us in 1.1
   * - ``read_stage_added_in_step``
     - second read data register in ``dfa_window`` and a third step tag in
       ``dfa_beam``, so every operand is right one cycle late
     - read latency 4, ``beam_latency`` 23, every beam output equal to the
       model (the covariance entries differ, since the covariance reads the
       same register)
     - the read data assertion 25,088 times and the select assertion of
       ``dfa_beam`` 130,974 times (none in release 1.0)
     - as ``read_data_stage_added``, stopped by the read data assertion at
       7.979 us in 1.1

The release 1.0 column comes from ``faults.py --rtl rtl``, which makes the
same copies from ``rtl/``. It ended ``FAIL faults: 8 faulty copies and 0 lost
resets, 9 misses``, one for each missing assertion of the table. Three of the
copies that release 1.0's assertions missed still fail its top-level bench at
the ports, because the covariance reads the same read data register and the
weights then differ from the model. Only the window's write stage passed
every check of the top-level run. Copies whose latency check passes, such as
a copy that changes only a comment, fail the self-test with a ``MISS`` line.

The same script also makes one copy in which the reset of each of 32
registers is skipped when the run has a plusarg of that register's own
(``+lost_reset:window_read:``, for example). The registers are the window
read sequence and the store read path of ``dfa_covariance`` (``window_read``,
``window_read_addr``, ``read_group``, ``read_request``, ``read_bank``,
``read_addr``, ``read_pending``, ``pending_bank``, ``output_bank``,
``output_pair``, ``bank_register``, ``pair_register``) and the load of
``dfa_eigen`` (``phase``, ``load_count``, ``store_read``,
``store_read_entry``, ``store_pipe``, ``store_data``, ``diagonal_entry``,
``entry_count``, ``trace``, ``shift``, ``applied_shift``, ``round_constant``,
``load_sum``, ``load_q_held``, ``load_i_ready``, ``load_q_ready``,
``load_row``, ``load_column``, ``init_count``, ``init_active``). The copy is
built optimized as above. Without a plusarg it must pass ``+test=reset_core``
and ``+test=workload``, and with each plusarg in turn the ``reset_core`` run
must fail. The results are in the section Core resets alone.

Results on this revision
------------------------

``make latency`` with ``CHECK_JOBS`` 2 took 6 minutes 51 seconds (11 minutes
of processor time), beside a sign-off DRC run of another checkout, and 4
minutes 54 seconds with ``CHECK_JOBS`` 4. A run before the unoptimized builds
of the stage copies took 8 minutes 6 seconds.
Release 1.0's target, without the top-level runs, the lost resets and the
eigensolver benches, took 2 minutes 58 seconds beside the same run.

::

    same design for synthesis: 12567 lines of elaborated netlist
    assertions read and removed
    self-test: a copy with 'read_data <= ~bank_data;' in dfa_window.sv differs at line 12522: 'wire _0_;' against 'wire _00_;'
    COMPARE-RTL PASS
    capture_tb: 9478 checks, 0 errors
    PASS capture_tb
    PASS datapath
    LOST RESET none, +test=reset_core: BENCH PASS
    LOST RESET none, +test=workload: BENCH PASS
    PASS faults: 8 faulty copies and 32 lost resets, 0 misses
    tb_angle: BENCH PASS
    tb_rotate: BENCH PASS
    tb_eigen workload_b 2 sweeps: BENCH PASS
    LATENCY PASS: capture and read latencies, every faulty copy caught, eigensolver unit benches

``tb_eigen`` passed all 18 runs (nine cases at one and two sweeps), and
``tb_angle`` and ``tb_rotate`` passed 4,000 vectors each.

The three cases at ``LAGS`` 4 (``workload_a``, ``random``, ``periodic``) each
gave ``FIGURE read_latency 3`` over 131,072 operand comparisons, with every
other count from 1 to 6 wrong for at least 130,976 of them, and every beam
output equal to the model. ``tests/units/datapath/run.py`` with its default
of all three ``LAGS`` also passed, 12 cases with a read latency of 3, in 67
seconds.

``signoff run signoff/dfa.toml --only lock,design,bench -j 2`` passed, bench
16 of 16 items, with ``bench_sweep_cycles`` 15,000. From the last snapshot to
the first weight beat the interval was 9,393 cycles plus 15,000 per sweep in
every acquisition used.

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - Run
     - Acquisitions compared (sweep counts)
     - Intervals (cycles)
     - One sweep at the ports
   * - ``sweeps``
     - ``sweeps_max`` (16) with ``sweeps_one`` (1)
     - 249,393 and 24,393
     - 15,000
   * - ``apb``
     - ``sweeps_one`` (1) with ``workload_c`` (2)
     - 24,393 and 39,393
     - 15,000
   * - ``backpressure``
     - ``workload_b`` (2) with ``offbroadside`` (6)
     - 39,393 and 99,393
     - 15,000
   * - ``special``
     - the weak channel (1) with ``zero`` (6)
     - 24,393 and 99,393
     - 15,000

Nine more acquisitions in the runs ``workload``, ``rank1``, ``weak``,
``special``, ``reset_apb`` and ``reset_core`` had the interval of their
reference at the same sweep count. The runs ``reset_both`` and
``reset_cycles`` printed no comparison. The capture and read latencies were
not measured on a netlist. In the release run r30 the
sign-off command's gate-level runs of the synthesized and final netlists
printed one sweep of 15,000 cycles at the ports in each of the runs
``sweeps``, ``apb``, ``backpressure`` and ``special`` (32 lines, every one
15,000), and its bench on RTL did the same.

Coverage
========

Line and branch coverage is the sign-off command's ``coverage`` group, run in
CI with the bench and the mutants. Its exclusions stand in ``signoff/dfa.toml``
under ``[[coverage.exclude]]``, each with its reason. They leave out 17 of 771
points: the saturation guards of the rotation lane, of ``app`` and ``aqq`` and
of the load, which a positive semidefinite covariance scaled by its trace
never reaches, the ``default`` arm of the arctangent table, whose counter takes
only the 24 values that have an entry, and the ``default`` arm of the register
read multiplexer, since the APB side ends accesses above index 11 itself. The
guards are excluded on that argument, and no proof backs it. With them left
out, the runs reach 99.9% of lines and 99.8% of branches (the run named in
the section Mutants).

The ``special`` run ends with an acquisition that the bench builds itself,
since no case of the model reaches the negative clamp of the weight quantizer.
Channel 0 carries +1 and -1 in turn (+1 also at snapshots 251 and 253),
channel 1 a constant 100 and the other channels nothing, with one sweep,
``HEADER`` 0 and ``THRESHOLD`` 628,849. The single rotation of pair (0, 1)
turns ``V[0][1]`` to about -1.0, so beam 1 must carry -127 on channel 0 and
never -128. The bench also checks the other weights (127 on channel 1 of beam 0
and on the own channel of beams 2 and 3, at most 1 in magnitude elsewhere),
the columns 0 to 3, a shift of 0, the eigenvalues (2,560,000 within 0.1%, 240
to 272, 0 and 0), the peak power of beam 0 (793 squared, detected at offset
0) and the other peaks (at most 200, not detected), besides the sweep and pass
figures. This packet is checked with tolerances, not bit for bit against the
model. A copy of the RTL without the clamp failed it with a weight of -128.

Core resets alone
=================

The ``reset_core`` run resets the core with ``presetn`` held high, once in
each of five phases of an acquisition of the case ``sweeps_one``: at seeded
random points of the fill, the sweeps and the passes (with weight beats held
in the output FIFO), at a seeded point of the covariance phase, and in the
load phase up to about 280 cycles after ``STATUS.PHASE`` is first read as 3,
while the eigensolver's store reads are in flight. The two resets in the
covariance and load phases read ``STATUS`` just before ``rst_n`` falls and
require the phase that they aim at. Each reset lasts 300 to 400 ns and carries
an APB read and write that must end with ``pslverr``. It is followed by the
first APB access and snapshot after the reset and a check of every register's
reset value. Two more acquisitions are each reset in the load phase on a
fixed ``clk`` cycle after their last snapshot, 8,880 and 8,881 cycles
(``LOAD_RESET_CYCLE`` and one more), about 160 cycles into the load's main
store reads, after a ``STATUS`` read that must show phase 3 and end before
that cycle. The two cycles are one apart, so that each register that is set
in every second cycle of the store reads is set at one of them. The resets in
the passes, the covariance phase and the load phase are each followed by a
whole acquisition whose beats are all compared with the model, together with
its sweep and pass figures, ``ACQ_COUNT`` and ``DROP_COUNT``.

The run ends with a check of the release edge. The Interface specification
has the units leave reset on the third or fourth ``clk`` edge after ``rst_n``
rises. The idle engine drops and counts every snapshot once the capture unit
has left reset, so a snapshot on edge ``n`` is counted exactly when the units
left reset on an earlier edge. The bench applies twelve core resets of 100 ns
while idle. After each it offers one snapshot on one of the first six edges
and reads ``DROP_COUNT`` once the core reset flag has cleared. It requires 0
for edges 1 to 3 and 1 for edges 5 and 6, and accepts either for edge 4.

An edge that meets the rise is counted as the first edge after it, because
the synchronizer may or may not take the rise on that edge. In six of the
resets ``rst_n`` rises half a cycle before an edge, which gives the early
release (edge 3) in simulation, so a missing release stage (edge 2) fails. In
the other six it rises with an edge by a nonblocking assignment, so no flop
sees it on that edge, which gives the late release (edge 4), so an added
stage (edge 5) fails. Either half alone would accept a design that is one
stage off in one direction.

Result on this revision (the ``reset_core`` run as the sign-off command runs
it):

::

    reset during covariance: 5414 clk cycles after phase 2 was first read
    reset during load: 44 clk cycles after phase 3 was first read
    reset during load, clk cycle 8880 after the last snapshot: rst_n low at clk cycle 278432
    reset during load, clk cycle 8881 after the last snapshot: rst_n low at clk cycle 288325
    release edge, rst_n rising between clk edges: snapshots on clk edges 1 to 6 counted 000111
    release edge, rst_n rising with a clk edge: snapshots on clk edges 1 to 6 counted 000011
    BENCH PASS

The three whole acquisitions after the resets matched the model in every
beat, with ``SWEEP_CYCLES`` 15,000 and ``PASS_CYCLES`` 4,096. The run takes
about 3.2 seconds, about 0.4 seconds more than before the two load resets.
In ``make bench`` on this revision the bench group passed 16 of 16 items in 31
seconds, with 20.2 seconds of simulation (the sign-off command's figure
``rtl_simulation_s``), against the 40 seconds that it allows for all runs.

Lost resets
-----------

A copy of ``dfa_covariance`` in which ``window_read`` had lost its reset
passed the ``reset_core`` run of release 1.0. A copy of it under ``build/``
that printed the covariance's read sequence showed why. The reset in the
covariance phase left ``window_read`` at 1, but it also returned the sequencer
to its idle phase,
which closes the covariance's clock gate and takes the window from the
covariance, since ``dfa`` qualifies each window request with its phase. For
1,014 ``clk`` edges, through the rest of the reset and the next fill,
``covariance_read`` stayed high and reached neither the window nor a register.
When the gate opened for the next covariance phase, its first edge read word 0
and advanced the read address to 1, and the next edge took
``covariance_start``, which loads ``window_read``, the read address and the
group afresh. The two stray words formed a snapshot flagged as the first, and
the real first snapshot, flagged the same way, restarted the accumulators, so
the entries, ``done`` and the load were unchanged and every port matched the
model.

Most other registers of the store read path and of the load hide a lost reset
the same way. Each is loaded at the start of its phase, with each store read
or in every cycle, or is cleared by the eigensolver's idle phase on the first
edge after its gate opens, before its value reaches a port. Release 1.0's
assertions find at most four of them, and only where a reset finds them set
(table below). Release 1.1 therefore asserts in ``dfa_covariance`` and
``dfa_eigen`` that these registers hold their reset values on the rising edge
of the unit's reset. The gated clocks stop through a reset, so that edge is
the only one that sees the unit in reset. A lost reset shows only where a
reset finds its register away from the reset value. The resets of release
1.0's run left ``read_pending``, ``store_read`` and ``load_i_ready``, which
are set in every second cycle of the store reads, and ``load_row``, which
counts rows from the load's first writes, at their reset values, and the two
load resets on fixed cycles were added for them. The reset on cycle 8,880
finds all four set. With the reset on cycle 8,881 alone the first three pass,
and the registers set in the other cycles of the reads (``read_request``,
``load_q_ready``) are found by the seeded load reset already.

``make latency`` runs the copy with the 32 lost resets of the section Faulty
copies. Each result below counts the copies that fail ``reset_core``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Bench
     - Release 1.0's RTL
     - Release 1.1's RTL
   * - release 1.0
     - 2 of 32: ``phase`` (``a_lane_delivery``) and ``load_q_ready``
       (``a_load_before_reads``)
     - 28 of 32: ``read_pending``, ``store_read``, ``load_i_ready`` and
       ``load_row`` pass
   * - release 1.1, with the two load resets
     - 4 of 32: besides those two, ``store_read`` (the store's read and
       write collision assertion) and ``load_i_ready``
       (``a_load_before_reads``)
     - 32 of 32, every one by the new assertions, the first at 164.767 us
       (the reset in the sweeps) and the last at 2,421.606 us (the reset on
       cycle 8,880)

Every failure in the table is a failed assertion, which stops the run, and no
copy failed a check at the ports. The release 1.0 bench columns come from
``faults.py --only lost_resets`` in a checkout of release 1.0's bench, the
others from the same script in this one.

Mutants
=======

The sign-off command's ``mutants`` group runs the twelve runs of the bench on
mutants of the RTL as yosys reads it. On the current RTL the bench catches
29 of 30 mutants over all modules and 14 of 20 in control logic, against bars
of 26 and 14, after one mutant over all modules (10) and two in control logic
(92 and 105) were proved equivalent and replaced (``signoff run
signoff/dfa.toml --only lock,design,bench,coverage,mutants -j 4``, ``PASS
mutants 2 of 2 items``). Mutant 92 was a survivor in the run before, where
its proof did not finish, and mutant 111 takes its place in the draw.

Each of the seven survivors was judged against the Interface specification,
and none changes an output that it defines.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no specified output changes
   * - 11, working copy ``u_regs.threshold`` never reset
     - It feeds only the detection flags of the result packet. Every
       acquisition begins with an arm, which copies ``THRESHOLD`` into it, so
       a value kept through a core reset is never used, and no port or
       register read shows the working copy.
   * - 96, ``count != 3'd0`` stuck at 1 on the load of ``res_data``
     - With the FIFO empty, the output stage reloads ``res_data`` with an old
       entry. Yosys gives ``res_last`` a load of its own, which the mutant
       leaves alone, so ``res_valid``, ``res_last`` and every transferred
       beat are unchanged, and ``res_data`` has no meaning while
       ``res_valid`` is 0. The check that ``res_last`` stays 0 from a core
       reset to the next beat, added with the core reset at the end of the
       ``special`` run, was written for this mutant and does not catch it.
   * - 97, ``!square_step[0]`` stuck at 1
     - ``square_re`` also loads the square of the imaginary part, at the edge
       that sums the power from its previous value. The next even step
       reloads it before the next sum.
   * - 100, ``u_beam.operand_valid`` never reset
     - After a core reset in a pass, the kept flag moves through the product
       and pair stages with step 0 once the beam clock runs again.
       ``beam_valid`` rises only at step 15, so the correlator sees no sample.
   * - 106, ``phase == RESULTS`` inverted in the beam clock enable
     - The beamformer and correlator clock then runs in phases 0 to 4 and
       stops in phase 7. No pass starts in those phases, the peaks and
       detection flags are final before phase 7, since offset 63 ends at
       snapshot 190, and phase 5 clears them for the next acquisition. Only
       the clock power changes.
   * - 107, constant bit in ``slot_cycle >= A_READS_FIRST``
     - The constant becomes 0 and the term is always true. The other term,
       ``a_index < 64`` with ``a_index = slot_cycle - 1`` in 7 bits, is false
       at slot cycle 0, the one cycle where the two terms differ. The logic
       is equivalent, but the proof does not finish on the eigensolver.
   * - 111, ``u_covariance.tag2_valid`` never reset
     - The flag is read only together with ``tag2_odd``, which keeps its
       reset, and to load ``lower_hold``, a datapath register that the next
       even window word reloads before any use. On the first edge after a
       core reset the flag takes ``tag1_valid``, which is 0. The run
       ``reset_core``, which resets the core in the covariance phase,
       passed this mutant.

The reasons for 11, 96, 97, 100, 106 and 107 were also checked in simulation
on an earlier draw, as the run record RTL as yosys reads it describes in its
section Survivors. The reason for 111 rests on reading the RTL and on the
passing runs.

Four-state reset simulation
===========================

``make xsim`` simulates the synthesized netlist in Icarus Verilog on the kit's
own models, read in place: ``sg13g2_stdcell.v`` and ``sg13g2_udp.v`` for the
cells and the SRAM models with ``FUNCTIONAL`` defined. Every input is driven
from time 0, and both clocks run from time 0 (``clk`` 8.695 ns, ``pclk`` 20 ns
with a 3.3 ns offset). ``rst_n`` and ``presetn`` are held low together for the
specified minimum of 100 ns and then released. The bench
(``tests/gates/xsim_tb.v``) then reads ``STATUS``, ``INFO`` and ``CONFIG``,
writes ``IRQ_ENABLE`` and ``CTRL`` to arm the window, reads ``STATUS`` again,
sends all 256 snapshots, lets the covariance phase run for 200 cycles and
reads ``DROP_COUNT`` and ``STATUS``.

At every rising and falling edge of either clock, from the third ``pclk`` edge
of the reset onward, the bench requires known values (neither X nor Z) on the
outputs below. This window starts inside the reset and so covers every cycle
after the release and the synchronizer latency.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Reason for the check
   * - ``res_valid``, ``res_last``
     - Stream control, reset to 0 by the core reset. An unknown value would
       hand an unknown beat to the receiver.
   * - ``pready``, ``pslverr``
     - APB control, reset to 0 by the APB reset.
   * - ``irq``
     - Interrupt level, reset to 0 through its synchronizer.
   * - ``scan_out[7:0]``
     - Tied to 0 in functional mode in this netlist. Listed so that a netlist
       whose chain ends leak into functional mode is caught.
   * - ``prdata``
     - Has a reset value of 0 and is sampled by the APB master whenever
       ``pready`` is 1.
   * - ``bcast_out``
     - Checked against ``bcast_in`` of two cycles before, from the first
       checked edge, since the input is driven from time 0.
   * - ``res_data``
     - Only while ``res_valid`` is 1, since it has no meaning otherwise.

Each APB read must end with ``pslverr`` 0 and known data equal to the reset or
expected value (``STATUS`` 0 after reset and 0x07 after the arm, the ``INFO``
identifier 0xDFA0, ``CONFIG`` 0x5, ``DROP_COUNT`` 0).

The kit's flip-flop models switch Q in the same time step as the clock edge,
and Icarus propagates a clock through a clock gate, the clock mux or a buffer
in later steps of that time. A flop on such a branch then samples the new
value of a flop on the direct branch, which loses or repeats bits behind the
gates. ``tests/gates/gate_delays.py`` therefore gives every flip-flop of the
netlist a 0.1 ns clock-to-output delay, by ``$sdf_annotate`` with a one-cell
SDF file for each flop type, compiled with ``-gspecify``. Icarus reads no
escaped identifier inside an SDF file, so each flop is annotated as its own
scope from a generated module. The SRAM models in ``FUNCTIONAL`` form update
their output by a nonblocking assignment, which every register at the pins
samples before it changes, so they need no delay.

Result on ``1_synth.v`` of this revision: 2,550 output samples from
53.3 ns to 7,783 ns without an unknown value, eight APB transfers with the
expected data (``STATUS`` 0x00 after reset, 0x07 after the arm and 0x09 in the
covariance phase, ``INFO`` 0xDFA01004, ``CONFIG`` 0x5, ``DROP_COUNT`` 0), and
``XSIM PASS``. The target takes about 1.5 minutes, 25 seconds of it the Icarus
build. The same run without the flip-flop delays also passed, so the delay
guards against a race that this short sequence did not meet.

Four-state RTL simulation
=========================

``make xsim-rtl`` simulates the RTL in Icarus Verilog with four-state values,
so every register without a reset starts unknown, as do the SRAM models.
Icarus does not accept the unpacked array arguments of the product functions
in ``dfa_rotate``, so yosys first elaborates the files of ``design.json``
with its slang front end and ``proc``, removes the assertions and writes the
result as Verilog. The kit's cells and SRAMs stay instances, for which the
kit's own models are read as in ``make xsim``. In this form every ``if`` and
``case`` has become a multiplexer, which passes an unknown select on as
unknown, as gates do, where an ``if`` statement in RTL simulation would take
its ``else`` branch.

The bench is ``tests/gates/xsim_tb.v`` with ``+case=NAME``, which reads the
window, the settings and the expected beats of that case from ``tests/cases``.
After both resets at their minimum length and the reads of ``STATUS``,
``INFO`` and ``CONFIG``, it runs four acquisitions of the case.

1. An acquisition cut by ``rst_n`` alone for 100 ns, 2,000 cycles into the
   covariance phase, while no register of the eigensolver, the beamformer,
   the correlators or the result FIFO has been loaded since power-up.
2. A whole acquisition, after which ``ACQ_COUNT`` and ``IRQ_STATUS`` read 1
   and ``irq`` is 1.
3. An acquisition cut by ``rst_n`` alone 2,000 cycles into the passes, after
   its weight packet.
4. A whole acquisition, after which ``STATUS`` and ``DROP_COUNT`` read 0.

After each cut, ``STATUS`` must read 0 once the core reset flag has cleared,
``CONFIG`` 0x5 and ``ACQ_COUNT`` 0, and ``irq`` must be 0. Every
acquisition is programmed from the case and armed through the APB.
``res_ready`` is low in about one cycle in four, and ``snap_data`` carries
random values between snapshots.

The outputs listed for ``make xsim`` are checked at every edge of either
clock from inside the first reset to the end. Every beat that is transferred
must equal the case's beat, ``res_last`` included, with the acquisition
number counted from the last core reset. At every rising ``clk`` edge every
register with an asynchronous reset must be known. ``tests/gates/reset_registers.py``
lists these registers from the elaborated Verilog. It leaves out the four
covariance bank registers (``u_covariance.bank_register``), which load their
macro's output in every cycle, and the two pair registers
(``u_covariance.pair_register``), which load a bank register in every cycle.
They are unknown until the macro is first read and are used only under the
store read's valid. Without the pair registers left out, the check failed on
them at 6,283 ns with no output unknown. The run passes
with no unknown sample, 30 beats compared without difference (11 in each
whole acquisition and the 8 weight beats of the third) and two whole
acquisitions.

Result on this revision (``make xsim-rtl``, case ``sweeps_one``):

::

    30 result beats and 2 whole acquisitions against the case
    414 registers with a reset checked at 211218 clk edges
    605941 output samples up to 1836803 ns, 38 APB checks, 0 errors
    XSIM PASS
    XSIM-RTL PASS: case sweeps_one

The target took 2.5 to 3.4 minutes, 5 seconds of it the elaboration and the Icarus
build. It shows, for this case and these two reset points, that the
registers without a reset never make an output or a register with a reset
unknown, and that the results stay exact from an unknown start. It does not
show this for other cases, other sweep counts or other reset points, for a
reset of ``presetn`` alone, for test mode, or for unknown values on the
inputs, which the bench always drives with known values. The registers
without a reset are not checked themselves, since the specification allows
them to be unknown until first loaded.

Scan shift simulation
=====================

``tests/gates/scan_chains.py`` traces the chains of the placed netlist. From
each ``scan_in`` port it follows the net through buffers and inverters to the
one ``SCD`` pin that it reaches, takes that flop's Q net and repeats until the
net reaches ``scan_out`` of the same index. It passes the AND gates with
``test_mode`` at the chain's ends (``scan_in_gate`` and ``scan_out_gate``).
It fails when a net reaches no ``SCD`` or more than one, when a chain ends at
another port, when a scan flop is in no chain or in two, when the lengths
differ by more than one flop, when a chain ends on the first stage of a
synchronizer (a flop named ``stage1``), or when a chain passes an inverter,
which the bench does not model. The table gives the chains of ``5_place.v``
from the CI dry run at a0b4957, before the gates were added.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Chain
     - Flops
     - First and last flop
   * - 0
     - 1,274
     - ``u_covariance.bank_register[202]``, ``u_covariance.bank_register[222]``
   * - 1
     - 1,274
     - ``u_covariance.accumulator_i[0][19]``, ``u_covariance.parked_i[0][23]``
   * - 2
     - 1,274
     - ``u_covariance.accumulator_q[0][25]``, ``u_covariance.accumulator_q[0][24]``
   * - 3
     - 1,274
     - ``u_apb.prdata[8]``, ``u_regs.response_data[28]``
   * - 4
     - 1,274
     - ``u_eigen.u_rotate.s_re_y_re_high[0]``, ``u_eigen.a_write_data[15]``
   * - 5
     - 1,274
     - ``u_eigen.a_write_data[16]``, ``u_eigen.v_write_data[18]``
   * - 6
     - 1,274
     - ``u_eigen.v_data[8]``, ``u_eigen.v_write_data[7]``
   * - 7
     - 1,273
     - ``u_eigen.v_read``, ``u_eigen.u_rotate.c_x_re_high[15]``

The 10,191 scan flops are all in a chain, and the 384 pass-through flops are
plain flops outside them. No chain passes an inverter.

The shift bench (``tests/gates/scan_tb.v``) runs in Verilator on the cell
models of ``tests/models/sg13g2_cells.sv``, written from the Liberty functions,
because Icarus on the kit's models needed over 20 minutes without finishing
the shift at about 86,000 instances. ``test_mode`` is 1, ``pclk`` is stopped,
the scan clock is ``clk`` at 40 ns, and the functional inputs are held. Both
resets are pulsed, which reaches every flop directly in test mode, and every
chain is flushed with zeros, because flops without a reset start unknown. Each
chain then receives its own xorshift stream with a leading 1 for twice the
longest chain. At each shift ``scan_out`` must be 0 until exactly the chain's
length and then repeat the stream, bit for bit, delayed by that length, so
the first 1 arrives after exactly the traced length.

One capture cycle follows (``scan_en`` 0), and every chain is shifted out in
full. Verilator has no unknown values, so the target runs the bench twice from
different random start states (``--x-initial unique`` with
``+verilator+rand+reset+2`` and seeds 1 and 2) and requires the captured
chains to be equal, so that no captured bit depends on a state that the
pattern did not set.

The SRAMs are not scanned, and a tester cannot know what they hold when a
pattern starts, so it masks the captured bits that depend on it. The bench
stands for that mask by loading every macro model, its array and its output
register, with zeros at the end of the flush, when every chain holds zeros.
From then on the macros see only inputs that the pattern sets, and a word the
pattern reads without having written it is 0 in both runs. The load must not
come earlier. The flush shifts the unknown start state of the flops without a
reset through the capture unit's write controls, so the window macros are
written during the flush at addresses and with data that differ between the
runs. With the load at the start of the simulation, as the bench had it
before, the two captures of this netlist differed in 26 bits, all of them
``u_window.read_data``. In the run from seed 2 the window banks were written
at address 358 on the edge at 11,620 ns of the flush with the words
``3a042c00``, ``00000005``, ``43822543`` and ``32004002``. The pattern never
writes address 358, but its last read before the capture, on the edge at
152,740 ns, reads it, so the macro outputs and then ``read_data`` held these
words at the capture, where the run from seed 1, which never wrote address
358 in the flush, had zeros. These figures come from a copy of the bench
outside the repository that printed the window macros' inputs and output
registers at every falling ``clk`` edge. It showed enable, write, address and
data of the window macros equal in both runs at every edge from the end of
the flush to the capture, so no unknown value reaches them during a pattern.
The other macros were not probed. The check passed before most datapath
registers lost their reset, when the reset pulse left far fewer flops
unknown. That earlier netlist was not run again.

The bench option ``+keep_memories`` leaves the macro models as Verilator
starts them, with random contents that differ between the runs.

A flop captures only where its clock runs in the capture cycle, and an
unknown value on the ``D`` pin of a flop behind a closed clock gate goes
unseen. Flop 301 of chain 2 (``u_correlator.control_offset[3]``, on
``beam_clk``) kept its shifted bit through the capture cycle of this pattern,
so a first bad input on its ``D`` pin passed, both with the added flop's
``D`` pin tied to 0, which Verilator set to 0 in every run, and with it
holding its own output. The bad input in the section Failures seen uses
flops on ``clk`` and added flops that hold their own output. Of eight such
flops three differed between seeds 1 and 2, since each start value is one
random bit.

Result on ``5_place.v`` from the CI dry run at a0b4957 (``make scan-sim
CHECK_JOBS=4``): 8 chains of 1,273 and 1,274 flops, the first bit of every
chain out after exactly its length, 20,384 shift comparisons without error,
397 bits changed by the capture in each run, and equal captures from both
start states.

::

    20384 shift comparisons, 0 errors, 397 bits changed by the capture
    SCAN PASS
    SCAN PASS: captured chains equal from two start states

The simulation takes about 2 seconds per run and the Verilator build 4.3
minutes with 4 jobs.

Failures seen
=============

Each check was run once on a bad input and failed as intended.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Bad input
     - Outcome
   * - ``special`` run
     - ``dfa_eigen`` with the negative clamp of the quantizer removed, built
       by hand outside the repository
     - ``ERROR ... weak channel beat 2: beam 1 channel 0 weight I -128,
       expected -127``, ``BENCH FAIL``
   * - ``xsim``
     - ``make xsim XSIM_ARGS=+inject_x``, which forces ``res_valid`` to X for
       about half a ``pclk`` cycle after the arm
     - ``ERROR 1265.268 ns: res_valid unknown`` at three edges, ``XSIM FAIL``,
       make stops with an error
   * - ``xsim-rtl``
     - a copy of ``dfa_capture`` outside the repository in which ``filling``
       (``STATUS.FILLING``) has lost its reset, given by ``XSIM_RTL_FILES``
     - ``ERROR 334.796 ns: prdata unknown``, ``register u_apb.prdata
       unknown``, ``read 004: prdata 0000000X``, 28 errors, ``XSIM FAIL``,
       ``XSIM-RTL FAIL``, make stops with an error
   * - ``special`` run
     - ``dfa_result`` with the condition ``count != 3'd0`` of the output
       stage load replaced by 1 for ``res_last`` and ``res_data`` alike,
       built by hand outside the repository
     - ``ERROR 5111078.348 ns, clk cycle 587751: res_last left 0 after a
       core reset before any beat``, ``BENCH FAIL``
   * - ``xsim``, ``scan-sim``
     - a netlist path that does not exist
     - ``XSIM FAIL: netlist ... not found``, ``SCAN FAIL: netlist ... not
       found``
   * - ``scan-sim``
     - the placed netlist with the ``SCD`` pin of flop 501 of chain 4 tied to
       0
     - ``SCAN TRACE FAIL: chain 4: after 500 flops, net
       \u_capture.upper_data[110] reaches nothing``
   * - ``scan-sim``
     - the placed netlist with the ``SCE`` pin of that flop tied to 0, which
       the trace accepts
     - 552 shift errors from ``ERROR chain 4, shift 1085: scan_out 0,
       expected 1`` on, no 1 ever out of chain 4, ``SCAN FAIL``
   * - ``scan-sim``
     - the placed netlist of the CI dry run at a0b4957 with the ``D`` pins of
       the first eight flops on ``clk`` from flop 301 of chain 2 on (flop 317,
       ``u_sequencer.acquisition_start``, to flop 524) each fed by an added
       flop that no clock or reset reaches and that holds its own output
     - both runs pass the shift (397 and 396 bits changed by the capture),
       but the captures differ in three bits of chain 2, those of flops 317,
       441 and 481, ``SCAN FAIL: the captured chains depend on the start
       state``
   * - ``scan-sim``
     - the unchanged placed netlist of that run with the bench loading the
       macro models at the start of the simulation, before the flush
     - both runs pass the shift, but the captures differ in 26 bits, all of
       ``u_window.read_data``, ``SCAN FAIL: the captured chains depend on the
       start state``
   * - ``reset_core`` run, release edge
     - a copy of ``dfa_reset_stage`` outside the repository whose output
       follows its input, so the units leave reset with the synchronizer,
       given to a bench build of its own
     - ``ERROR ... release edge, rst_n rising between clk edges, snapshot on
       clk edge 3 after it: DROP_COUNT 1, expected 0 with the units still in
       reset``, counted pattern ``001111``, ``BENCH FAIL``. The half with the
       rise at an edge passed this copy with ``000111``.
   * - ``reset_core`` run, release edge
     - a copy of ``dfa_reset_stage`` outside the repository with a second
       release flop after the first
     - ``ERROR ... release edge, rst_n rising with a clk edge, snapshot on clk
       edge 5 after it: DROP_COUNT 0, expected 1 with the units out of
       reset``, counted pattern ``000001``, ``BENCH FAIL``. The half with the
       rise between edges passed this copy with ``000011``.
   * - ``reset_core`` run, reset in the load phase
     - a copy of the bench that waits 600 cycles instead of at most 249
       before the load phase reset
     - ``ERROR ... reset during load: STATUS 00000011 just before the reset,
       expected phase 3``, ``BENCH FAIL``
   * - ``sweeps`` run, one sweep at the ports
     - a copy of ``dfa_sequencer`` in which ``sweep_interval`` restarts at 2,
       so that ``SWEEP_CYCLES`` reads 15,001
     - ``ERROR ... sweeps_max: one sweep 15000 cycles at the ports,
       SWEEP_CYCLES 15001``, besides the register's own check, ``BENCH FAIL``
   * - ``sweeps`` run, one sweep at the ports
     - a copy of ``dfa_eigen`` with ``SLOT_LAST`` 125, slots of 126 cycles
     - ``ERROR ... sweeps_max: 226800 added cycles over 15 added sweeps at the
       ports, model 15000 a sweep, limit 16000``, besides the register's
       check and the upper bound on arm to weights, ``BENCH FAIL``
   * - ``rank1`` run, same sweep count
     - a copy of ``dfa_eigen`` that runs one sweep more when
       ``SHIFT_OFFSET`` is not 0
     - ``ERROR ... rank1_max_offmax: last snapshot to first weight beat 15000
       cycles longer than in acquisition 0 with the same sweep count``,
       besides the upper bound on arm to weights, ``BENCH FAIL``. Every beat
       still matched the model.
   * - ``latency``, faulty copies
     - a copy of ``dfa_capture`` and one of ``dfa_beam``, each changing only
       a comment
     - ``MISS comment_only_capture: the unit bench's latency check passes
       it``, ``MISS comment_only_capture: no assertion of dfa_capture.sv
       fails``, ``MISS comment_only_read: ...``, ``FAIL faults: 2 faulty
       copies, 3 misses``
   * - ``latency``
     - ``PDK_ROOT`` set to a folder without the kit
     - ``FAIL capture: the bench does not build``, ``LATENCY FAIL: unit
       benches``, make stops with an error
   * - ``latency``, faulty copies with the top-level run
     - a copy of release 1.1's ``dfa_window`` changing only a comment, run
       through ``faults.py``'s own steps
     - top-level run ``BENCH PASS``, ``MISS comment_only_window: the unit
       bench's latency check passes it``, ``MISS comment_only_window: no
       assertion of dfa_window.sv fails in the unit bench``, ``MISS
       comment_only_window: no assertion of dfa_window.sv stops the
       top-level bench``
   * - ``latency``, lost resets
     - the copies made from release 1.0's ``rtl/`` (``faults.py --rtl rtl
       --only lost_resets``)
     - ``MISS lost reset of dfa_covariance.window_read: the reset_core run
       passes it`` and 29 more, ``FAIL faults: 0 faulty copies and 32 lost
       resets, 30 misses``
   * - ``eco-rtl``, patch
     - ``eco/rtl.patch`` with one context line of ``dfa_covariance`` changed
       (``pair_register[output_bank]``)
     - ``1 out of 1 hunk FAILED``, ``ECO-RTL FAIL: eco/rtl.patch does not
       apply``, make stops with an error. The rule applies the patch without
       fuzz, since with the default fuzz this copy applied.
   * - ``eco-rtl``, design comparison
     - the faulty copy ``read_data_stage_removed`` given to
       ``scripts/compare_rtl.py`` as the changed RTL
     - ``COMPARE-RTL FAIL: the synthesis front end reads another design,
       line 12521: 'reg [127:0] read_data;' against 'wire [127:0]
       read_data;'``
   * - ``eco-scan-enable``
     - the capture timing tables of run r42, whose constraints hold
       ``scan_en`` at 0
     - ``SCAN-ENABLE FAIL: slow max: 10326 of 10326 SCE pins have no worst
       path from scan_en``. Its self-test, on copies of run r43's tables
       with one ``SCE`` endpoint's rows removed and with another startpoint
       in place of ``scan_en``, fails both copies in every run.
   * - ``reset_core`` run, load resets on fixed cycles
     - a copy of the bench with ``LOAD_RESET_CYCLE`` 600 cycles after the
       covariance phase instead of 176, past the load
     - ``ERROR 2424543.300 ns, clk cycle 278811: reset during load, clk cycle
       9304 after the last snapshot: STATUS 00000011 before the reset,
       expected phase 3``, the same for cycle 9305, ``BENCH FAIL``

The copies for the ``sweeps`` and ``rank1`` runs, and the copy of
``dfa_capture`` run in the top-level testbench under Latencies and
throughput, were written under ``build/`` and built by Verilator with the
warning and initialization options of the sign-off command's bench build, the
kit's SRAM models and ``tests/models/sg13g2_cells.sv``. The unchanged RTL
passed both runs in that build.

Known weaknesses
================

* Neither latency can be seen at the ports, so the top-level runs have only
  the assertions for them. Release 1.0's assertions miss four of the eight
  stage copies, and its top-level bench passes the one with a stage in the
  window's write path. Release 1.1's assertions catch all eight, but only in
  the copy of ``make eco-rtl``, so only a run on that copy (release 1.1's
  sign-off and ``make latency``) has them. ``make bench`` and the mutants of
  release 1.0 still run ``rtl/``.
* The window's write assertion sees the banks' address only. A stage on the
  write data or the enable alone passes every assertion, and only
  ``capture_tb``, which samples the macro pins, catches it. The beamformer's
  select assertion restates the select, and the load of the selected sample
  into the operand registers is not asserted.
* The end of the read latency, the operand registers, is read by
  hierarchical name inside ``dfa_beam``. A change of those names breaks the
  build of ``datapath_tb``, which fails the target.
* The latencies are measured on the RTL only, at ``LAGS`` 4 in ``make
  latency``. The other values of ``LAGS`` run only in ``run.py``'s default
  run, which no target makes.
* The sweep at the ports rests on the specification's statement that no
  phase but the sweeps depends on the sweep count. It is the mean over the
  added sweeps, so a first sweep of another length goes unseen there, and
  only the register shows the length of the last sweep.

* Coverage counts lines and branches, not expressions or toggles.
* The ``reset_core`` run resets the core at one seeded point in each of the
  fill, covariance, load, sweep and pass phases. The weight and result phases
  see a core reset only where the seeded start states of ``reset_both`` fall.
* A lost reset in the covariance's window read sequence and store read path
  and in the eigensolver's load is unseen at the ports (section Lost resets).
  Only release 1.1's reset assertions find it, and only at a reset that finds
  the register set. The other registers with a reset, in these two units and
  in the others, have no such assertion, and a lost reset among them is found
  only if a port shows it.
* The two load resets on fixed cycles were placed from the RTL's load timing,
  which the specification leaves free. A change of that timing moves them
  within the load, and the self-test of ``make latency`` then shows any
  register that they no longer find. The self-test's copy removes the reset
  of ``bank_register`` and of ``pair_register`` in every bank and pair at
  once, not in one alone.
* The top-level runs of ``make latency`` use one seed and one run each
  (``+test=workload`` for the stage copies, ``+test=reset_core`` for the lost
  resets).
* The release edge check finds an added release stage only because Verilator
  lets no flop see a nonblocking assignment to ``rst_n`` on the edge that
  makes it. A simulator that orders this differently gives the early release
  in both halves, and the check then still passes a correct design but no
  longer fails one with an added stage. The netlist runs of the sign-off
  command were not examined for this.
* The seven mutant survivors are judged harmless by reading the RTL, and six
  of them also by comparing port samples of the runs with and without the
  mutant on an earlier draw, not by proof. A stimulus that the runs lack
  could still expose one.
* The control mutants are caught at exactly their bar of 14 of 20, so a change
  of the RTL that adds one harmless control survivor fails the check.
* The check that ``res_last`` stays 0 after a core reset catches a reload of
  the whole output stage from an empty FIFO, but not mutant 96, which
  changes only ``res_data``.
* The negative clamp of the weight quantizer is reached only by the weak
  channel acquisition, whose packet the bench derives from the specification
  with tolerances on the eigenvalues and on the near-zero weights, and not bit
  for bit from the reference model. A model case of the same kind would make
  it exact.
* The saturation guards are excluded by argument, not by proof. No run drives
  the lane or the load into saturation.
* The four-state simulation of the netlist is short. It covers the reset,
  the arm, the fill and the start of the covariance phase, but no sweep, pass
  or result beat, and neither reset alone. The four-state simulation of the
  RTL covers whole acquisitions and two core resets alone, but one case, two
  reset points and no reset of ``presetn`` alone, and it runs on the RTL as
  yosys elaborates it, not on the netlist.
* The four-state simulations drive every input with known values, so an
  unknown input, for example ``snap_data`` between snapshots, is not
  covered.
* The flip-flop delay of 0.1 ns is a simulation device, not a timing model.
  The netlist is simulated without SDF timing from the layout.
* The shift bench uses its own cell models, not the kit's, so an error in
  ``tests/models/sg13g2_cells.sv`` would go unseen, since the bench has no
  other reference. The models are only the Boolean functions of the Liberty
  cells.
* The capture check is a comparison of two random start states, not a
  four-state simulation. A dependence that both seeds happen to agree on is
  missed. It covers one capture pattern only.
* The rule against a chain ending on a synchronizer's first stage was not
  seen to fail, since no netlist at hand breaks it.
* The chain trace follows buffers, delay cells and inverters only. A chain
  through any other cell fails the trace, which is the intended outcome for
  the stitching that the flow does.
