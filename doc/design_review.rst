=============
Design review
=============

The architecture plan was reviewed before design work by readers who had no
part in it and had only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets, and each finding below comes with
the case that fails. R1 to R10 are the findings of that review. S1 to S4 come
from a second reading of the plan. C1 to C6 come from a reading of the two
changes after RTL freeze (the staged reset release and the covariance pair
registers) by readers who had no part in them. None of them is a functional
fault, so they are residual risks, and each one that is not covered says so. E1 to E11 come from a reading
of the plan of release 1.1 (section Release 1.1 engineering change of the
specification) and its trial layouts, by readers who had no part in it. Every adopted fix is part of the
Direction-finding acquisition engine specification and the Interface
specification. The last column names the run or check that covers the case,
not its result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - All 16 channels at full scale and in phase (rank one). Every entry
       loads near 2^21 to 2^22, one diagonal entry collects the trace within
       the first sweep, passes 2^23 and wraps negative, and the dominant beam
       is lost.
     - serious
     - The load shift is derived from the trace, ``max(0, bitlen(trace) -
       22)`` plus ``SHIFT_OFFSET``, with rounding, and is reported in the
       result packet. The lane saturates as a guard.
     - Bench runs rank1 (I and Q at -128 and 127) and weak, against the
       model, each with ``SHIFT_OFFSET`` at 0 and 15.
   * - R2
     - The core completes an APB read and raises the acknowledge, which is
       in the first ``pclk`` synchronizer stage when ``rst_n`` falls. The
       read data is cleared at once, but a synchronized core-reset status
       arrives one cycle after the acknowledge, so the transfer ends without
       error on cleared or metastable data.
     - serious
     - A ``pclk`` flag is set asynchronously by ``rst_n`` and released by a
       ``pclk`` reset synchronizer. The Interface specification gives the
       outcome of a core reset in each cycle of a transfer.
     - Bench run reset_cycles, with ``rst_n`` asserted in each ``pclk`` cycle
       of a read and of a write and an access right after each reset.
   * - R3
     - Results wait in the FIFO with ``res_ready`` low when the acquisition
       ends and the result unit's clock gate closes. When ``res_ready``
       rises, the stalled beat repeats on every edge. The capture gate
       likewise stops the drop counter exactly while snapshots are dropped.
     - serious
     - Logic that faces a port runs on the free clock: the snapshot input
       register, valid tracking, drop counter, result FIFO and output stage,
       APB handshake and registers. The drop counter saturates.
     - Bench run backpressure, with ``res_ready`` low across the end of one
       acquisition and the start of the next, and snapshots sent into a held
       window with ``DROP_COUNT`` checked.
   * - R4
     - The planned angle steps have no phase factor for the complex sine. A
       fourth serial CORDIC run makes the angle about 104 cycles and leaves
       about 6 cycles of loop margin.
     - minor
     - Two CORDIC datapaths. The second computes the phase factor while the
       first vectors ``a_pq``. The angle takes about 80 cycles and the loop
       about 95 of 125.
     - Workload run, ``FIGURE sweep_cycles`` against the goal
       ``bench_max_sweep_cycles`` of 16,000.
   * - R5
     - ``LAGS`` of 5, 6 or 12, likely if chosen by size alone, gives
       ``ceil(64/LAGS)`` passes that search offsets beyond 63, outside the
       model's search.
     - minor
     - ``LAGS`` takes 4, 8 or 16 only.
     - Elaboration check that rejects any other value, and the bench at the
       chosen ``LAGS``.
   * - R6
     - A pass measured from its first read to its last correlator update is
       4,096 cycles plus the pipeline latency and fails the 4,096-cycle goal.
     - minor
     - The pass figure is the interval between pass starts, and a pass's
       pipeline drains during the next pass.
     - Workload run, ``FIGURE pass_cycles`` against the goal
       ``bench_max_pass_cycles``.
   * - R7
     - ``pprot`` and ``paddr[1:0]`` drive nothing, and the structure check
       rejects unread inputs.
     - minor
     - Misaligned and unmapped addresses end with ``pslverr``. ``pprot`` is
       listed as an unread input with its reason.
     - Bench run apb (misaligned and unmapped accesses) and the sign-off
       structure check.
   * - R8
     - A zero off-diagonal entry hands CORDIC the vector (0,0). Its sign rule
       returns a fixed nonzero angle, so V is rotated for nothing.
     - minor
     - A zero ``a_pq`` gives a zero angle (``c`` 1.0, ``sigma`` 0) and leaves
       A and V unchanged.
     - Bench run special, with an all-zero window and uncorrelated channels
       (a diagonal covariance), against the model.
   * - R9
     - The specification's cell limit of 66,000 is twice the planned 33,000
       placed instances, so synthesis may reach 99,000 cells.
     - serious
     - Not adopted. The requirements give the count as an estimate, and
       synthesis settings alone move it by half. The limit is a ceiling
       against runaway growth, not the size target. The placed count
       is held near 33,000 by ``LAGS`` and reported against that figure in
       the README and the run table.
     - The placed-instance figure against 33,000 in every run record.
   * - R10
     - The unit estimates add up to about 39,000 synthesized cells, so even
       ``LAGS`` 4 stays above 33,000 placed, and the sizing rule picks
       ``LAGS`` 4 and doubles the passes.
     - minor
     - Kept as planned. ``LAGS`` is set from the first synthesis. If the
       design is still off at the end of the range, the specification's
       planned size is corrected, and nothing is padded or cut.
     - Run record of the first synthesis with its count and the ``LAGS``
       chosen.
   * - S1
     - The core-reset flag rises asynchronously into ``pclk`` logic. When
       ``rst_n`` falls just before a ``pclk`` edge at which a response is
       completed, the completion logic reads a metastable flag and can
       complete without error on cleared data, or give ``pready`` and
       ``pslverr`` from different values of the flag.
     - serious
     - Two more ``pclk`` flops stand before any logic that reads the flag. A
       response completes two ``pclk`` cycles after it is captured, with
       ``pslverr`` if the flag has arrived by then.
     - Bench run reset_cycles and the sign-off clock-domain crossing check.
   * - S2
     - ``presetn`` alone falls while the core is about to take a write. The
       held address, data, strobe and write registers are reset, so the core
       writes zero data, or writes to CTRL instead of the addressed register.
     - serious
     - The held address, data, strobe and write registers have no reset and
       change only for a new request, which is raised only after the
       acknowledge is seen low.
     - Bench runs reset_apb and reset_cycles.
   * - S3
     - The conjugation is left open between the covariance, the
       eigenvectors, the beams and the weight packet. With the beam summing
       ``w_c x_c``, an off-broadside source is steered to its mirror angle
       and its peak is lost, and the model and the RTL can each choose a
       different convention.
     - serious
     - ``R`` is the sum of ``x x^H``, ``R v = lambda v``, ``w`` is the
       quantized ``v``, the beam is the sum of ``conj(w_c) x_c``, and the
       weight packet carries ``w``.
     - The offbroadside case of bench run special, and the model's selftest.
   * - S4
     - A setting written during an acquisition changes it part way, for
       example a ``HEADER`` written between two passes, so offsets of one
       search are tested against different headers.
     - minor
     - ``HEADER``, ``THRESHOLD``, ``SWEEPS_MINUS_ONE`` and ``SHIFT_OFFSET``
       are copied into working registers at every arm. A later write applies
       to the next acquisition.
     - Bench run apb.
   * - C1
     - The covariance unit's release net still spans the die. Its stage
       drives the window read sequence, tags and valid flags of the lanes in
       the north band and, most of the die's height away, the store read
       control, the four 64-bit bank registers and the two 64-bit pair
       registers in the south-west stack. The bank and pair registers are loaded in every
       cycle and keep their reset, so 384 of the net's loads sit at the far
       end. Run r17's recovery misses were on covariance registers, with the
       same one-cycle budget that the stage now gives.
     - minor
     - None yet, since the release stage removes the block-wide fanout that
       failed in r17. If recovery on ``covariance_rst_n`` fails, the bank
       and pair registers lose their reset (they meet the rule for registers
       without reset) or the store read gets a release stage of its own.
     - Recovery in the sign-off's slack check of the next ``make signoff``.
       Not covered yet, since no run has placed this RTL.
   * - C2
     - ``output_bank[0]`` is one register bit that drives the select of both
       pair registers, 64 inputs in the channel of banks 0 and 1 and 64 in
       the channel of banks 2 and 3. Its net therefore crosses banks 1 and
       2, where no repeater can sit, the place where r17's select net drove
       467 fF at 6.9 ns slew. The 64 outputs of one pair register also cross
       the stack to the two-way select. Both paths now run register to
       register in a whole cycle, so no failure can be shown from the RTL.
     - minor
     - None yet. If the next routed run shows the select net slow or over
       its slew, each pair gets its own copy of ``output_bank[0]`` in its
       channel, which the synthesis settings keep apart.
     - Setup and slew in the sign-off's slack and electrical checks of the
       next ``make signoff``. Not covered yet.
   * - C3
     - The specification's Resets section and the Interface specification's
       APB section still say that the ``pclk`` synchronizer of the core reset
       flag releases after the core has left reset. The RTL takes the flag
       from the core reset synchronizer, one ``clk`` edge before the units
       leave reset, as the later paragraph of the Resets section says. The
       order at the APB side still holds, because the flag passes four
       ``pclk`` flops and is seen clear about three ``pclk`` periods (60 ns)
       after the synchronizer releases at the earliest, while the units leave
       reset one ``clk`` period (8.7 ns) after it. It would fail only with
       ``pclk`` above about three times ``clk``.
     - minor
     - The two sentences now say that the flag's synchronizer is released
       with the core reset synchronizer and that the flag is seen clear only
       after every release stage.
     - Bench run reset_cycles (first access after each reset). The wording
       is not covered by any check.
   * - C4
     - The release edge is not checked at a port. After a core reset the
       bench sends the first snapshot right after ``rst_n`` rises and
       accepts a ``DROP_COUNT`` of 0 or 1, so a snapshot on the third or
       fourth ``clk`` edge is not checked against the release that the
       Interface specification states, and a missing or doubled release
       stage is not caught by that check.
     - minor
     - A bench case offers one snapshot on each of the first six ``clk``
       edges after ``rst_n`` rises, in turn, with the rise once between edges
       and once with an edge, and checks ``DROP_COUNT`` against the release
       on the third or fourth edge. Copies of the RTL with the release stage
       removed and with it doubled each failed it.
     - Bench run reset_core (release edge).
   * - C5
     - No run resets the core in the covariance or load phase, where the
       store read pipeline and the eigensolver's ``store_pipe`` are in flight
       and the covariance accumulators and parked sums, which have no reset,
       are in use. Bench run reset_core resets during fill, sweeps and
       passes, and each of the six random points of reset_both falls in the
       390-cycle load phase with a chance well under 1%. Reading the
       RTL, every register on the store read path has a reset, and the
       accumulators restart under ``pair_first``, so no failure was found.
     - minor
     - The bench now resets the core alone at a seeded point of the
       covariance phase and in the load phase while store reads are in
       flight, each after a read of ``STATUS.PHASE`` that confirms the phase,
       and each followed by a whole acquisition against the model. No fault
       was found.
     - Bench run reset_core (resets during covariance and during load).
   * - C6
     - The four-state simulation stops about 200 cycles into the covariance
       phase. No four-state run reaches the load, the sweeps, the passes or
       a result packet, where most registers without reset are read (the
       eigensolver's read registers and lane operands, the rotation lane,
       and the beam and correlator pipelines). That none of them reaches a
       control decision, a port or a memory enable before it is loaded
       rests on reading the RTL and on the two-state bench from random start
       states, which shows a read before write only where it changes a
       checked value.
     - minor
     - None adopted. A four-state simulation through one whole acquisition,
       with ``res_data`` checked on every beat, would cover it.
     - The four-state simulation (``make xsim``) covers the first 200
       cycles of the covariance phase only. The rest is not covered.
   * - E1
     - The plan took a diode's 5 fF as a few picoseconds of slew on any
       memory input. ``A_DIN[52]`` of covariance bank 1 has 12.9 ps of slew
       margin at slow in run r29 (0.5823 of 0.5952 ns), and its driver
       ``u_covariance.parked_q[1][20]`` adds 6.2 ps per fF, so 5 fF there
       would break the limit by about 18 ps.
     - minor
     - The matrix A pins that get diodes have over 420 ps of margin. The plan
       now says that a diode on a net without margin must be a buffer
       instead.
     - The sign-off of release 1.1, electrical check at slow.
   * - E2
     - With every input diode kept, trial r33's routing left 9 input nets
       over the antenna limit in ``check_antennas``, 8 snapshot inputs and
       ``bcast_in[42]``, each with its diode 42 to 160 um away in full rows
       and joined only on Metal4 or above. ``snap_data[205]`` read 262.25
       of 200 at Metal5. The route stage stopped only on router markers, not
       on antenna nets left after its rounds.
     - serious
     - An input diode that legalizes more than 20 um from its gate is taken
       out again, and that net keeps release 1.0's wiring (414 of 496
       gates). The final stage fails if ``check_antennas`` finds a net. The
       listed gates get their diodes first.
     - ``eco/final.tcl`` (``check_antennas``), the strict deck in the
       sign-off of release 1.1, and ``reports/eco_diodes.tsv``.
   * - E3
     - A spare flop used by a fix joins a clock leaf, and 952 of release
       1.0's 1,744 leaf nets already drive 8 pins, the kit's fanout limit.
       For 43 of the planned spare flops no leaf with room lay within 50 um
       (``spare_101_flop``: nearest leaf 27 um away and full, nearest with
       room 157.5 um).
     - moderate
     - Each cluster holds a spare ``sg13g2_buf_16``, the leaf master, so a
       fix can split a full leaf.
     - The floorplan check's count by master. A fix that uses a flop is
       timed again at every corner.
   * - E4
     - The planned spare flop ``sg13g2_dfrbp_1`` has no scan input, so a
       fix that uses it adds a flop outside every chain.
     - moderate
     - The spare flop is ``sg13g2_sdfrbpq_1``, the design's scan flop, with
       ``SCD`` and ``SCE`` tied, on a third tie cell of its own.
     - The scan check (spare flops in no chain, every input on their tie
       net).
   * - E5
     - A lattice row lay 0.08 um above the corridor's top, and 67 cells of
       20 clusters legalized into the corridor's top rows.
     - minor
     - Lattice sites keep 20 um from the corridor.
     - The floorplan check (no spare in the corridor).
   * - E6
     - Two clusters fell in the snapshot gap and took 223 um2 of its last
       wide gaps, where the input diodes needed them.
     - minor
     - The diodes are legalized before the spares, and no site is taken
       where less than 15% of the rows within 20 um is free.
     - ``reports/eco_spares.tsv`` of the place stage.
   * - E7
     - ``repair_antennas`` names its diodes ``ANTENNA_`` with a number, as
       release 1.0's 229 are named, so the frozen check would count the
       antenna rounds' diodes of the change as logic changes.
     - moderate
     - The final stage renames every antenna cell that release 1.0's
       database lacks to ``eco_antenna_round_`` with a number, so the
       change's diodes are known by name. The frozen check takes diodes as
       physical cells and found no change in them (run r35), so they need
       no exception.
     - The frozen check of the sign-off of release 1.1 (run r35).
   * - E8
     - Fill placed again after the change differs from release 1.0's (6,277
       of its fillers gone and 268 with another master in a trial), and
       the frozen check keeps placement.
     - minor
     - None needed. The frozen check takes fill as physical cells and found
       no change in it (run r35). Its exceptions are the spare cells alone.
     - The frozen check of the sign-off of release 1.1 (run r35).
   * - E9
     - The plan gave a count of distant diodes without saying how the
       distance was measured, and another measure gives another count.
     - minor
     - The distance is between the pins' centres, in x plus y.
     - ``reports/eco_diodes.tsv``.
   * - E10
     - The strict deck reports polygons only. The listed gate inside matrix
       A lies 53 um from the pin edge, and six pins lie within 3 um of its x
       position, so no step named its net.
     - moderate
     - The three signal pins among them (``B_ADDR[4]``, ``B_ADDR[5]``,
       ``A_ADDR[5]``) get diodes. The three BIST pins are on tie nets,
       which the tie cell's diffusion protects.
     - The strict deck in the sign-off of release 1.1 (nothing inside
       matrix A).
   * - E11
     - Both tie cells of a planned cluster were tie-low, so a fix that
       needs a constant 1 had no source in the cluster.
     - minor
     - Each cluster holds an ``sg13g2_tiehi`` with its output open.
     - The floorplan check's count by master.
