Setup in the eigensolver's angle unit
=====================================

Once the covariance store read and the core reset were fixed, every setup
violation of run r20 lies in the eigensolver. The flow's report on r20's
final database reads -1.914 ns at slow (87 endpoints, TNS -65.74 ns), and
the ten worst endpoints are all in ``u_eigen.u_angle``: ``x[31]``,
``y[28]``, ``x[22]``, ``x[27]``, ``run2_magnitude[27]`` and others from
-1.91 to -1.80 ns. Before the routed repair the load shift
(``u_eigen.trace`` to ``u_eigen.shift`` and ``applied_shift``, -1.78 ns) and
one result register (``u_result.entry[194]``, -1.04 ns) missed as well.

Cause
-----

Each of these paths is one iteration of the angle unit's CORDIC: the
registered shift amount (``y_shift_low_inverse``) drives the barrel shift of
``y``, the shifted word is added to or subtracted from ``x``, and the sum
passes the step's select into ``x``, ``y`` or the run's magnitude register.
In r20's final report (``reports/9_final_clocks.rpt``) that takes 9.7 ns from
the launching clock pin:

.. code-block:: text

   u_eigen.u_angle.y_shift_low_inverse[0]$_DFF_PN0_/CLK                 2.32
   fanout13969/X (sg13g2_buf_8) ... _259095_/Y (sg13g2_nand2_2)        4.59   shift
   _259487_/Y (sg13g2_nand3_1) ... _260269_/Y (sg13g2_nor2_2)          8.62   add
   rebuffer21604/X ... rebuffer21586/X (13 sg13g2_buf_1 and buf_2)    10.08
   _260307_/Y (sg13g2_nor2_1) ... _260776_/Y (sg13g2_nand2_2)         12.00   select
   data required 10.1, slack -1.91 (VIOLATED)

The logic alone, without the repair's buffers, is about 8 ns, against 8.7 ns
less 0.26 ns of uncertainty and up to 0.26 ns of skew between the unit's
clock leaves. It was the placed limiter from r10p on (-0.27 to -0.80 ns),
and routed wires add the rest. The setup repair strings up to 13 rebuffers
in a row on the side loads of the sum and then stops.

Tried
-----

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - r20e, on r20's routed database (4 threads, eco stage only)
     - ``remove_buffer_chains`` after the routed repair's setup pass and a
       second pass, as the tree stage does
     - 456 chained rebuffers removed, 388 put back by the second pass; setup
       after the repair -1.533 ns (estimated), against -1.536 ns without.
       Not taken.
   * - RTL change of 11a6b3b, not yet laid out
     - the load shift registered over two cycles (the specification, section
       RTL freeze)
     - the trace to shift paths lose their leading-one search; no layout run
       yet

Cause in synthesis
------------------

The synthesized netlist alone, timed at slow_1p08V_125C with ideal clocks,
no wires and the buffers that abc puts in (OpenSTA on ``1_synth.v``), shows
the same paths as the layout: ``x[31]`` at 11.38 ns from
``y_shift_low_inverse[0]`` in r20's synthesis, against 8.5 ns required. The
adder in them is about 19 gates deep, a carry chain rather than the
Kogge-Stone tree that synthesis maps the adders to before abc.

The flow's abc script (the ORFS area script, ``ABC_AREA = 1``) maps a
module for delay and then recovers area on every path up to the longest
path of that module. Its delay target (``ABC_CLOCK_PERIOD_IN_PS``) does not
enter that script. The core is one flat module, so its longest path, in abc's
own wire-load and fanout model, sets the target for all the rest, and the
CORDIC adders came back as chains. The angle unit synthesized alone, the
same way, gave 6.95 ns for its worst path, and its iteration alone, 5.41 ns
with 0.5 ns of input delay.

Change
------

Commit 08a725c makes two changes, both in the RTL freeze section of the
specification.

1. The iteration (both datapaths' shifts and adds) is the module
   ``dfa_cordic_step``, which synthesis keeps as a module of its own
   (``flow/keep_registers.tcl``), so that abc maps it for delay. It holds
   no register, so every register keeps its name.
2. The start values of runs 2 and 3 (the swap of run 1's result, the run 2
   magnitude, ``INVK20`` and ``theta``) are set in a cycle of their own after
   each run, from the registers. The iteration's sum then drives only its own
   register, and the step select loses its run-end arms. The latency grows
   from 78 to 80 cycles inside the slot of 125.

Commit ade3774 then matches repair buffers by the last part of their name,
since inside the kept module the resizer names them
``u_eigen.u_angle.u_step/rebufferN``.

Result before layout
--------------------

Trials on this machine, 4 threads, each from a fresh synthesis of the
changed RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (833c603)
     - RTL change, flat synthesis
     - RTL change, iteration kept
   * - Synthesized ``x``/``y`` paths, unplaced, worst
     - 11.38 ns
     - 11.60 ns
     - 7.41 ns
   * - Worst path of the core, unplaced
     - 11.38 ns (``u_angle.x[31]``)
     - 11.60 ns (``u_angle.y[31]``)
     - 9.36 ns (``u_angle.diagonal_q_sum[26]``)
   * - Logic cells without buffers and ties
     - 73,667
     - 73,664
     - 74,011
   * - Setup after the placement stage's repair (the stage's log)
     - -0.796 ns, 30 endpoints
     - not placed
     - -0.176 ns, 10 endpoints

In the placed trial the worst path by the placement report (slow corner only)
is -0.61 ns, ``y[31]`` to ``x[11]`` through the turn signal's fanout tree and
19 ``rebuffer`` cells in series; the next is -0.17 ns. Removing the chained
rebuffers on that database made setup worse (-0.61 to -0.76 ns), so the chains
there isolate loads rather than only adding delay. The unit benches of the
angle unit and the eigensolver, the sign-off's bench (15,000 cycles a sweep),
coverage and mutants pass on the change, and the sign-off's rtl check passes on
its synthesis (1,002 of 34,732 compare points rest on random cycles).

Result in layout (run r23)
--------------------------

.. list-table::
   :header-rows: 1

   * - Setup at slow, func
     - r20
     - r23
   * - Placement stage, after its last repair
     - -0.796 ns, 30 endpoints
     - -0.180 ns, 9 endpoints
   * - After the tree's repair
     - -0.635 ns, 53 endpoints
     - -0.241 ns, 11 endpoints
   * - Global route, after its repair
     - -1.060 ns, 51 endpoints
     - -0.272 ns, 16 endpoints
   * - Routed and extracted, before the routed repair
     - -2.077 ns, 398 endpoints
     - -2.236 ns, 287 endpoints
   * - After the routed repair, changed nets estimated
     - -1.536 ns, 62 endpoints
     - -0.304 ns, 3 endpoints
   * - Final database, extracted (flow report)
     - -1.914 ns, 87 endpoints, TNS -65.74 ns
     - -0.690 ns, 50 endpoints, TNS -4.87 ns

No path of the iteration is among r23's worst. The final report's worst
path (``reports/9_final_clocks.rpt``) runs from ``u_angle.d_held[1]``
through the subtraction of ``a - d`` for the first multiplier operand to
``b_lower[9]``: 2.3 ns of logic, then 33 rebuffers in series (3.4 ns; 15
numbered by the routed repair and 18 by an earlier stage's repair), then the
operand select. The next are ``b_upper[0]`` from
the same subtraction (-0.29 ns), ``x[3]`` from the eigensolver's read
pipeline (``a_pipe_kind[1]``, -0.25 ns), ``a_write_data[18]`` (-0.22 ns)
and ``eigenvalue_0[16]`` (-0.15 ns).

Trial r23c, on r23's final database with its extracted parasitics (3
threads, no routing): removing the 33 chained rebuffers of the violating
paths gave -0.390 ns (estimated), 51 endpoints, with ``b_upper[0]`` worst;
so the chain costs the ``b_lower`` path 3 ns, and the rest of the misses are
subtractions and selects that abc relaxed in the flat part of the core. Trial
r23s continued from there with a setup repair without buffering
(``-skip_buffering``, moves unbuffer, size up and clone): it made no change
in its first iteration and then stopped with a segmentation fault of
OpenROAD, so it gives no figure.

Trials r24u and r24p repeat the removal on the same database and
parasitics (3 threads, no routing). In r24u the repair that follows has the
moves unbuffer, size up, swap and clone (``-sequence``): it stopped with a
segmentation fault in its first iteration again, and the stack names the
buffer removal move (``UnbufferMove`` through
``Resizer::makeBufferedNetGroute`` into
``GlobalRouter::getPinGridPositions``). In r24p a hold repair (1 buffer)
and then a setup repair with only size up and swap (``-sequence
sizeup,swap``) follow the removal: no crash, 18 cells sized up, and setup
-0.390 ns with 2 endpoints (TNS -0.66 ns) against 51 before, estimated.

Changes for run r24
-------------------

- RTL (0bb6222): the sum and difference of ``a`` and ``d`` are taken from
  the angle unit's inputs in the start cycle, so that the multiplier
  operand is a select between registers; the eigensolver's start of the
  angle unit is a register decoded a cycle ahead (specification, RTL
  freeze section).
- Flow (c82be20): after the setup repair at global route and in the routed
  repair, the chained rebuffers on the paths that still fail are removed
  and the paths sized again (``-sequence sizeup,swap``, as in r24p).

Still flat and abc-relaxed: the diagonal sums and the angle accumulation.

Result in layout (run r24)
--------------------------

.. list-table::
   :header-rows: 1

   * - Setup at slow, func
     - r23
     - r24
   * - Placement stage, after its last repair
     - -0.180 ns, 9 endpoints
     - -0.313 ns, 7 endpoints
   * - After the tree's repair
     - -0.241 ns, 11 endpoints
     - -0.008 ns, 2 endpoints
   * - Global route, before and after its repair
     - -1.155 ns; -0.272 ns, 16 endpoints
     - -1.754 ns; -0.344 ns, 12 endpoints
   * - Routed and extracted, before the routed repair
     - -2.236 ns, 287 endpoints
     - -1.489 ns, 294 endpoints
   * - After the routed repair, changed nets estimated
     - -0.304 ns, 3 endpoints
     - -0.014 ns, 1 endpoint
   * - Final database and sign-off
     - -0.690 ns, 50 endpoints, TNS -4.87 ns
     - -0.275 ns, 53 endpoints, TNS -6.77 ns

No path from ``a_held`` or ``d_held`` into the multiplier operand, and no
start decode into ``x``, is among r24's failing paths at sign-off. The
worst path at global route was ``u_angle.y[31]``, the iteration's sign, and
at placement and after the routed repair ``x[27]`` and
``partial_upper_lower[17]``, each within 0.35 ns. At sign-off
(``r24_worst_paths.txt``) the worst is the eigenvalue selection:
``u_eigen.a_data[13]`` through the four compares of the insertion and
their fanout trees of ``sg13g2_buf_1`` into ``eigenvalue_1``, ``column_1``
and ``best_valid`` (-0.28 to -0.21 ns). The routed repair found no chained
rebuffer on a failing path, and the global-route stage none either, so
the chain removal was not exercised in r24. Before the routed repair the
worst were ``u_beam.product_im_im[3][15]`` (-1.49 ns, a last
``sg13g2_o21ai_1`` driving 0.22 pF) and ``u_result.entry`` (-1.44 ns), both
repaired there.
