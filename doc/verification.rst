============
Verification
============

The engine is verified at RTL by the self-checking top-level testbench
(``tb/dfa_tb.sv``), which drives only the ports and compares every output beat
with the reference model, and by the sign-off command, which runs that bench on
RTL and netlists and judges coverage and mutants. Three checks of the
project's own complete this: a four-state reset simulation of the synthesized
netlist, a four-state simulation of the RTL over whole acquisitions and core
resets, and a shift simulation through the scan chains of the placed netlist.
Their make targets are defined in ``tests/checks.mk``.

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

``CHECK_JOBS`` (2) sets the cores that a target uses. A check that cannot run
fails: a missing netlist, tool or model file, a build error or a run without
its pass line all end the target with an error. CI runs ``xsim-rtl`` on the
RTL and ``xsim`` on the synthesized netlist, and ``make signoff`` runs both
after the layout.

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
reset value. The resets in the passes, the covariance phase and the load
phase are each followed by a whole acquisition whose beats are all compared
with the model, together with its sweep and pass figures, ``ACQ_COUNT`` and
``DROP_COUNT``.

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
    release edge, rst_n rising between clk edges: snapshots on clk edges 1 to 6 counted 000111
    release edge, rst_n rising with a clk edge: snapshots on clk edges 1 to 6 counted 000011
    BENCH PASS

The three whole acquisitions after the resets matched the model in every
beat, with ``SWEEP_CYCLES`` 15,000 and ``PASS_CYCLES`` 4,096. The run takes
about 3 seconds, 1.3 seconds more than before these additions, and the twelve
runs took 33.8 seconds together in ``make bench``, against the 40 seconds
that the sign-off command allows for all runs.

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

Known weaknesses
================

* Coverage counts lines and branches, not expressions or toggles.
* The ``reset_core`` run resets the core at one seeded point in each of the
  fill, covariance, load, sweep and pass phases. The weight and result phases
  see a core reset only where the seeded start states of ``reset_both`` fall.
* No fault is known that only the resets in the covariance and load phases
  catch. A copy of ``dfa_covariance`` in which ``window_read`` had lost its
  reset passed the ``reset_core`` run, and the reason was not traced. Read
  from the RTL, the other registers of the store read path and of the loader
  are reset, and most of them are also cleared in the idle phase or reloaded
  at each start, so a lost reset among them would likely go unseen too.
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
