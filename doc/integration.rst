=================
Integration notes
=================

The engine is one flat hard block, ``dfa``, placed once in the array-control
chip between the down-converter to its north and the beam controller's
broadcast path, which crosses it from west to east. It is delivered as GDS, a
LEF abstract, the sign-off netlist, Liberty, SPEF and the constraints by mode.
The outline is 2,762.88 um by 1,387.26 um (3.833 mm2). The
external delays that the block assumes at each interface are those of the
Direction-finding acquisition engine specification, section I/O budgets, and
the chip's neighbours must stay within them.

The block is delivered as release 1.1, which adds antenna diodes and spare
cells to release 1.0's layout and changes nothing else in it (sections
Antenna and Spare cells). Figures in these notes come from the sign-off of
run r28 unless another run is named. Run r29, which built release 1.0, and
the release run r30 on its layout gave the same figures to the digit.
Release 1.1's sign-off (run r37) differs from them by 0.0012 ns of setup
slack and 0.01 mW of power, and its own figures are named where they
differ. Its capture mode also times ``scan_en``, whose worst hold slack of
0.086 ns at fast (run r43) is below the other paths' 0.100 ns. They rest on the kit's timing models of the standard cells and
SRAMs at the slow, typical and fast corners. The SRAMs' fast model is
characterized at -55 C against the cells' -40 C, and the SRAMs' power comes
from their typical model alone, so hold at fast and the memory power are
estimates in that respect. The IR figures rest on an assumed chip grid and
are estimates until the chip grid is known.

Clocks
======

``clk`` (115 MHz, 8.695 ns) and ``pclk`` (50 MHz or slower) are separate
ports on the south edge and may come from unrelated sources. The block
synchronizes every crossing between them, so the chip needs no phase relation
and must not declare one. ``clk`` also clocks the snapshot, result and pass-through
interfaces, so the down-converter, the result receiver and both ends of the
broadcast bus must be on the same clock as ``clk``.

The port delays of the block's constraints are referred to the clock at a
register of mean arrival, so the chip's tree must deliver its clock to the
registers that face the block at the block's insertion delay. The table gives
that delay, from the clock pin to the reference register, and the spread of
the clock at the port registers of each interface. Both come from the
sign-off's timing in func, with the port driven by ``sg13g2_buf_4`` as in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk``, reference register
     - 2.243 ns
     - 1.447 ns
     - 1.001 ns
   * - ``clk``, port registers
     - 2.243 to 2.367 ns
     - 1.429 to 1.519 ns
     - 0.986 to 1.055 ns
   * - ``pclk``, reference register
     - 0.815 ns
     - 0.513 ns
     - 0.337 ns
   * - ``pclk``, port registers
     - 0.806 to 0.840 ns
     - 0.504 to 0.531 ns
     - 0.328 to 0.350 ns

In shift and capture modes (``test_mode`` 1) the chip drives the 25 MHz scan
clock into ``clk``, and the block clocks its APB domain from it. ``pclk`` is
then unused. The insertion delay of ``clk`` in those modes is within 0.4 ps
of the func figure at each corner.

Port budgets
============

Each interface has the external delay of the specification, section I/O
budgets, on both edges of its clock: the neighbour's clock-to-output and wire
before an input, and its wire and setup after an output. The hold side
assumes that the neighbour's path is 0 ns long, so any real path adds hold
margin. The table gives the worst port slack in the sign-off's func timing,
setup at slow and hold at fast. ``scripts/port_timing.py`` writes the slacks
and the clock spread above from a sign-off run's timing tables.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Interface
     - Clock
     - External delay
     - Setup slack, slow
     - Hold slack, fast
   * - ``snap_valid``, ``snap_data``
     - ``clk``
     - 3.5 ns
     - 2.619 ns
     - 0.130 ns
   * - ``bcast_in``
     - ``clk``
     - 4.7 ns
     - 2.086 ns
     - 0.139 ns
   * - ``bcast_out`` (25 fF)
     - ``clk``
     - 4.7 ns
     - 2.734 ns
     - 0.141 ns
   * - ``res_valid``, ``res_last``, ``res_data``
     - ``clk``
     - 3.9 ns
     - 2.856 ns
     - 0.172 ns
   * - ``res_ready``
     - ``clk``
     - 3.9 ns
     - 0.089 ns
     - 0.391 ns
   * - APB inputs
     - ``pclk``
     - 8 ns
     - 6.294 ns
     - 0.199 ns
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - 8 ns
     - 10.695 ns
     - 0.146 ns

``res_ready`` has the least setup margin, because it steers the FIFO read and
the output stage in the cycle it arrives.
``rst_n`` and ``presetn`` are bounded by a maximum delay of 8 ns to their
synchronizers and have no clock edge. The test pins are held in func, and in
shift and capture every port has an external delay of 10 ns on the scan clock.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB front end. Both are active
low and may be asserted asynchronously, alone or together, and released in any
order. Each must be held low for at least 5 ``pclk`` periods and at least
100 ns with both clocks running. The block releases each through its own
synchronizer, and the core reset also through one release stage per unit, so
the core leaves reset on the third or fourth ``clk`` edge after ``rst_n``
rises.
The pass-through registers have no reset, so the chip's reset does not clear
``bcast_out``.

A reset of one domain alone is allowed. With ``rst_n`` low alone, snapshots
are ignored, an acquisition in progress is abandoned, the result FIFO is
emptied (a cut packet never gets its ``res_last``, so a receiver that counts
beats restarts its count with ``rst_n``), ``irq`` falls, and every
APB transfer ends with ``pslverr`` 1 and ``prdata`` 0 until the core is out
of reset. With ``presetn`` low alone, the engine goes on and results keep
leaving, while ``pready``, ``pslverr``, ``prdata`` and ``irq`` are 0 and no
transfer completes. The specification, section Resets, gives the full table,
and the Interface specification the outcome in each cycle of an APB transfer.

While ``test_mode`` is 1 the synchronizers are bypassed and both pins reach
the flops directly, so the tester holds them high except where a pattern
resets the block.

Test mode and scan
==================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Use
   * - ``test_mode``
     - 1 in shift and capture. Selects ``clk`` for the APB domain, bypasses
       both reset synchronizers and opens the chain ends. Must be 0 in
       functional use.
   * - ``scan_en``
     - 1 in shift, 0 in capture. Also opens every clock gate while 1. May
       switch up to 10 ns after a scan clock edge. Release 1.1's capture
       constraints time that switch at every scan flop and clock gate.
   * - ``scan_in[7:0]``
     - Chain inputs. They reach no flop while ``test_mode`` is 0.
   * - ``scan_out[7:0]``
     - Chain outputs, 0 while ``test_mode`` is 0.

The block has eight chains of 1,289 or 1,290 flops, stitched by placement and
clocked by the scan clock on ``clk``. Every flop is in a chain except the 384
pass-through flops, which the beam controller tests, and the SRAMs are not
scanned. Their BIST inputs are tied inactive. Shift and capture are timed at
25 MHz in the sign-off, and a shift simulation through every chain of the
final netlist is part of ``make signoff``.

Pins by edge
============

Pin layers and exact positions are those of the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 72

   * - Edge
     - Pins
     - Layer
     - Ports and position
   * - north
     - 257
     - Metal2
     - ``snap_valid``, ``snap_data[255:0]``, in the 300 um gap at the centre
       between the window banks
   * - west
     - 192
     - Metal3
     - ``bcast_in[191:0]``, within the pass-through corridor at mid height
   * - east
     - 323
     - Metal3
     - ``bcast_out[191:0]`` within the corridor, and ``res_valid``,
       ``res_last``, ``res_data[127:0]`` and ``res_ready`` beside it
   * - south
     - 111
     - Metal2
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, the 88 APB pins, ``irq``,
       ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, in
       the gap between the covariance macros and the matrix macros

Power and the top layer
=======================

The block routes signals and supplies up to TopMetal1 and draws nothing on
TopMetal2. Its supply pins VDD and VSS are its TopMetal1 straps, which run
north to south, the kit's preferred direction for that layer. The LEF abstract
has no TopMetal2 pin or obstruction, so the chip grid may run anywhere over
the block. Spacing between the chip's TopMetal2 straps, including the 5 um
that the kit's TM2.bR rule asks between wide parallel straps, is a matter of
the chip grid alone.

The specification's limit of 3% static IR drop per rail is judged against an
assumed chip grid. Its TopMetal2 straps run east to west over the whole block,
with VDD and VSS alternating and each net repeating every 151.2 um, the first
VDD strap 37.8 um and the first VSS strap 113.4 um above the south core edge.
A voltage source is placed on the block's TopMetal1 strap at every crossing
with a chip strap of the same net, so the width and resistance of the chip
straps do not enter the result. On that grid the block's static drop is
0.99 mV (0.083%) on VSS and 0.074% on VDD at the workload's typical power
(run r29). The block so takes less than a tenth of a percent of the chip's IR
budget, against the 3% that the specification allows it. The chip grid's own drop comes on top and
belongs to the chip's budget. A chip grid that is coarser than this one must
be checked again against the block's straps.

Power
=====

The sign-off computes power at the typical corner with the activity of the
bench's sustained workload run, 2,757 us of simulated time. The block draws 73.12 mW on average, 201.6 uJ over the workload.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Group
     - Power
   * - clock network
     - 28.41 mW
   * - registers
     - 29.44 mW
   * - combinational logic
     - 12.04 mW
   * - SRAMs (typical model, an estimate)
     - 3.24 mW
   * - leakage, included above
     - 0.024 mW

Memories
========

The block uses ten macros of the current SRAM release: four
RM_IHPSG13_1P_512x32_c2_bm_bist for the window, four
RM_IHPSG13_1P_64x64_c2_bm_bist for the covariance and two
RM_IHPSG13_2P_512x32_c2_bm_bist for the eigensolver's matrices. The Window
banking notes give the window banks' places and address map. The withdrawn
single-port 512x64 is not used. ``make signoff`` checks its absence, and the
count of at most ten macros, in the synthesized and final netlists, the final
DEF and GDS, and in the netlist, GDS, LEF and Liberty views
(``scripts/check_macros.py``).

Pass-through stages
===================

The 192-bit weight-broadcast bus belongs to the beam controller. The block
only carries it, through exactly two register stages on ``clk`` with no reset,
no enable, no scan and no other logic. The beam controller owns the bus's
content and protocol, the two cycles of latency that its protocol must allow
for, and the test of the 384 stage flops, which are left out of the block's
scan chains. The block team places and times the stages. The first stands
within 500 um of the west edge and the second within 500 um of the east edge,
and the bus between them runs on Metal5 through a corridor 162 um tall at mid
height (612.63 to 774.63 um above the south edge) that no macro enters. ``bcast_out`` drives a load of up to 25 fF.

Both edges meet their budgets of 4.7 ns. At slow, ``bcast_in`` has at least
2.086 ns of setup slack into the first stage and ``bcast_out`` 2.734 ns after
the second. At fast, the hold slacks are 0.139 ns and 0.141 ns. The middle
segment is a full ``clk`` cycle inside the block.

Antenna
=======

Release 1.1 adds ``sg13g2_antennanp`` diodes (``eco_antenna_`` with a number)
on the nets that the kit's antenna deck, with a driver's diffusion counted
only on the layers that join it, lists in release 1.0, and beside the gates
of the block's inputs where a free site lies within 20 um of the gate
(Direction-finding acquisition engine specification, section Release 1.1
engineering change). In run r34, 82 input gates got a diode, 19 had one
already, and 414 have none inside the block, because the rows near the
snapshot and pass-through pins are full. The chip's wiring to those pins
adds to the metal that their gates see, so the chip's router must check
and protect them from the LEF view's antenna values.

The LEF view carries, on each signal pin, the gate area and the diffusion
area on the pin's net inside the block and the net's metal and cut areas by
layer (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``, ``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALCUTAREA``), written by ``scripts/lef_antenna.py`` from the
final DEF. The areas are totals of the whole net on each layer, and a gate
area is counted on every layer even where the gate joins the pin only
through a higher one, which is optimistic on the lower layers. Metal inside
the cells and memories and the pin shape itself are not counted. 880 of the
883 signal pins carry lines. ``pprot[2:0]`` reach nothing inside the block.

Spare cells
===========

Release 1.1 holds 84 clusters of spare cells for fixes that change metal
only, each with one ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
``sg13g2_a21oi_2``, ``sg13g2_mux2_2``, ``sg13g2_buf_4``, ``sg13g2_buf_16``
and ``sg13g2_sdfrbpq_1``, three ``sg13g2_tielo`` that tie every input low, and
an ``sg13g2_tiehi`` with its output open. Cluster k's cells are named
``spare_k_`` and their function (``inv``, ``nand2``, ``nor2``, ``a21oi``,
``mux2``, ``buf``, ``clock``, ``flop``, ``tie_low0`` to ``tie_low2``,
``tie_high``). The gates carry ``dont_touch`` and every spare is fixed. Their
use in a fix is given in the specification, section Spare cells.

The clusters lie on a lattice of 155.0 um pitch over the standard-cell area,
outside the corridor, the memories and the full rows of the snapshot gap. By
unit, taken as the unit with the most registers within half a pitch of the
cluster (run r34):

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Unit
     - Clusters
   * - eigensolver
     - 32
   * - correlator
     - 17
   * - covariance
     - 16
   * - beamformer
     - 13
   * - result
     - 4
   * - sequencer
     - 1
   * - APB front end
     - 1

The capture, window, pass-through and register units get none, since their
standard-cell area is small against the lattice's pitch or lies in full
rows. The place stage's ``reports/eco_spares.tsv`` gives every cluster's
place.

Metal fill
==========

The GDS carries no metal fill. The chip's fill must cover the block, whose
metal density over the die as built is below the kit's global minimum on
every layer. ``scripts/metal_density.py`` measures it from the GDS, the
memories included (run r34).

.. list-table::
   :header-rows: 1
   :widths: 24 20 28

   * - Layer
     - Density
     - Kit's global rule
   * - Metal1
     - 29.3%
     - 35% to 60%
   * - Metal2
     - 14.8%
     - 35% to 60%
   * - Metal3
     - 22.1%
     - 35% to 60%
   * - Metal4
     - 14.6%
     - 35% to 60%
   * - Metal5
     - 15.7%
     - 35% to 60%
   * - TopMetal1
     - 13.7%
     - 25% to 70%
   * - TopMetal2
     - 0.0%
     - 25% to 70%

Hand-off views
==============

``make views``, a step of ``make signoff``, writes from release 1.0's final
database into ``build/dfa/views``, and ``make eco-views`` writes the same
views of release 1.1 from its final database into ``build/dfa_eco/views``.
Release 1.1's LEF view also carries the antenna values of section Antenna.
The views are:

- ``dfa.gds``: the GDS that the sign-off's DRC and LVS read.
- ``dfa.lef``: the abstract, with the die size, every port on its edge and
  layer as placed, obstructions from Metal1 to TopMetal1 and nothing on
  TopMetal2.
- ``dfa_slow.lib``, ``dfa_typ.lib``, ``dfa_fast.lib``: timing models, each
  written in a session with its corner alone, from the func constraints
  without their driving cell and derate. The chip applies its own drivers
  and derate. ``test_mode``, ``scan_en`` and the scan ports are held in func
  and have no arcs in them.
- ``dfa_slow_ports.tsv``, ``dfa_typ_ports.tsv``, ``dfa_fast_ports.tsv``: the
  worst slack at each port bit in the session that wrote the Liberty view,
  with the constraints' delays and with every external delay at 0.
- ``dfa.v``: the final netlist without physical-only cells.
- ``dfa_slow.spef``, ``dfa_typ.spef``, ``dfa_fast.spef``: the final
  extraction at typical and its slow and fast scalings, as the flow's
  corners read them. ``dfa.spef`` is the typical one under its older name.
- ``dfa_func.sdc``, ``dfa_capture.sdc``, ``dfa_shift.sdc``: each mode's
  constraints written out as plain SDC on the final database with its
  typical parasitics. The port delays refer to a register at the clock's
  mean arrival at the typical corner. Release 1.1's ``dfa_capture.sdc``
  leaves ``scan_en`` free, so the chip's test timing sees its paths.
  ``dfa.sdc`` is the func constraints without their driving cell and derate,
  from which the Liberty views were written.

``make check-views`` (``scripts/check_views.py``), a step of ``make signoff``
after the sign-off command, holds the LEF to the final DEF (size, pin names,
directions, layers, shapes, positions and edges, the obstruction layers and
the absence of TopMetal2), the netlist's ports to the LEF's, and each
Liberty to the netlist's ports, directions and clocks and to its corner's
temperature and voltage, with a clock-to-output arc on every output but
``scan_out``. It then holds each Liberty view's arcs to its session's port
table, and that table to the sign-off's port slacks in func at the same
corner, with these tolerances.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Comparison
     - Tolerance
     - Reason
   * - setup and hold arc of an input against the session's slack with the
       external delay at 0, less the clock uncertainty
     - 5 ps
     - the same timing, rounded in the Liberty
   * - clock-to-output arc, read at the SDC's load on the port, against the
       session's latest arrival
     - 0.10 ns
     - the table's index is the whole net's capacitance, and the port net's
       own wire is not added to the load
   * - session's slack at a port against the sign-off's
     - 0.10 ns below to 0.60 ns above
     - the sign-off drives every input, clock ports too, with
       ``sg13g2_buf_4`` and applies the 5% derate, which the views leave to
       the chip

An input is compared with the sign-off where it starts an endpoint's worst
path, since the sign-off lists one path an endpoint. Every output with an arc
is compared. ``rst_n`` and ``presetn`` have no clock edge and get no numeric
comparison. The check then runs on copies with one fault each (a moved pin,
another layer, TopMetal2, a renamed Liberty pin, a wrong corner voltage, a
renamed netlist port, no clock-to-output arc, a setup arc 50 ps off, the fast
corner's port table and the fast corner's sign-off timing each given as the
slow corner's) and fails unless every copy fails.

In run r29 (and before it on r28's final database, which is the same) the
check passed and every faulty copy failed. The largest
differences were 0.0896 ns on an output arc at slow (0.0468 ns at typical,
0.0242 ns at fast) and below 0.1 ps on setup and hold arcs. The session's
port slacks lay 0.040 ns below to 0.458 ns above the sign-off's at slow.
