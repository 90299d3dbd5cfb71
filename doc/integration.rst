=================
Integration notes
=================

The engine is one flat hard block, ``dfa``, placed once in the array-control
chip between the down-converter to its north and the beam controller's
broadcast path, which crosses it from west to east. It is delivered as GDS, a
LEF abstract, the sign-off netlist, Liberty, SPEF and the constraints by mode.
The external delays that the block assumes at each interface are those of the
Direction-finding acquisition engine specification, section I/O budgets, and
the chip's neighbours must stay within them.

Clocks
======

``clk`` (115 MHz) and ``pclk`` (50 MHz) are separate ports on the south edge
and may come from unrelated sources. The block synchronizes every crossing
between them, so the chip needs no phase relation and must not declare one.
``clk`` also clocks the snapshot, result and pass-through interfaces, so the
down-converter, the result receiver and both ends of the broadcast bus must be
on the same clock as ``clk``, balanced to the block's insertion delay. The
placed block's insertion delay from the ``clk`` pin to its port registers is
given in the README, from the run named there.

In shift and capture modes (``test_mode`` 1) the chip drives the 25 MHz scan
clock into ``clk``, and the block clocks its APB domain from it. ``pclk`` is
then unused.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB front end. Both are active
low and may be asserted asynchronously, alone or together, and released in any
order. Each must be held low for at least 100 ns (5 ``pclk`` periods) with
both clocks running. The block releases each through its own synchronizer,
and the core reset also through one release stage per unit, so the core leaves
reset on the third or fourth ``clk`` edge after ``rst_n`` rises.
The pass-through registers have no reset, so the chip's reset does not clear
``bcast_out``.

While ``test_mode`` is 1 the synchronizers are bypassed and both pins reach
the flops directly, so the tester holds them high except where a pattern
resets the block.

Pins by edge
============

Pin layers and exact positions are those of the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Ports and position
   * - north
     - 257
     - ``snap_valid``, ``snap_data[255:0]``, in the 300 um gap at the centre
       between the window banks
   * - west
     - 192
     - ``bcast_in[191:0]``, within the pass-through corridor at mid height
   * - east
     - 323
     - ``bcast_out[191:0]`` within the corridor, and ``res_valid``,
       ``res_last``, ``res_data[127:0]`` and ``res_ready`` beside it
   * - south
     - 111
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
assumed chip grid, which is the kit's reference grid. TopMetal2 straps 2.2 um wide run
east to west over the whole block, with VDD and VSS alternating and each net
repeating every 75.6 um from 13.6 um above the south core edge. A voltage
source is placed at every crossing of such a strap with a block TopMetal1 strap
of the same net. The chip grid's own drop comes on top of the block's 3% and
belongs to the chip's budget. A chip grid that is coarser than this one must be
checked again against the block's straps.

Pass-through stages
===================

The 192-bit weight-broadcast bus belongs to the beam controller. The block
only carries it, through exactly two register stages on ``clk`` with no reset,
no enable, no scan and no other logic. The beam controller owns the bus's
content and protocol, the two cycles of latency that its protocol must allow
for, and the test of the 384 stage flops, which are left out of the block's
scan chains. The block team places and times the stages. The first stands
within 500 um of the west edge and the second within 500 um of the east edge,
and the bus between them runs on Metal5 through a corridor about 150 um tall
at mid height that no macro enters. ``bcast_out`` drives a load of up to 25 fF.

Hand-off views
==============

``make views``, a step of ``make signoff``, writes from the final database of
that run into ``build/dfa/views``:

- ``dfa.gds``: the GDS that the sign-off's DRC and LVS read.
- ``dfa.lef``: the abstract, with the die size, every port on its edge and
  layer as placed, obstructions from Metal1 to TopMetal1 and nothing on
  TopMetal2.
- ``dfa_slow.lib``, ``dfa_typ.lib``, ``dfa_fast.lib``: timing models, each
  written in a session with its corner alone, from the func constraints
  without their driving cell. ``scan_out`` is held low by ``test_mode`` in
  func and has no arc in them.
- ``dfa.v``: the final netlist without physical-only cells.
- ``dfa_slow.spef``, ``dfa_typ.spef``, ``dfa_fast.spef``: the final
  extraction at typical and its slow and fast scalings, as the flow's
  corners read them; ``dfa.spef`` is the typical one under its older name.
- ``dfa_func.sdc``, ``dfa_capture.sdc``, ``dfa_shift.sdc``: each mode's
  constraints written out as plain SDC on the final database with its
  typical parasitics; the port delays refer to a register at the clock's
  mean arrival at the typical corner. ``dfa.sdc`` is the func constraints
  without their driving cell, from which the Liberty views were written.

``make check-views`` (``scripts/check_views.py``, also a step of
``make signoff``) holds the LEF to the final DEF (size, pin names,
directions, layers, shapes, positions and edges, the obstruction layers and
the absence of TopMetal2), the netlist's ports to the LEF's, and each
Liberty to the netlist's ports, directions and clocks and to its corner's
temperature and voltage, with a clock-to-output arc on every output but
``scan_out``. It then runs the same checks on copies with one fault each (a
moved pin, another layer, TopMetal2, a renamed Liberty pin, a wrong corner
voltage, a renamed netlist port, no clock-to-output arc) and fails unless
every copy fails. It does not yet compare the Liberty arcs' values with the
sign-off's port timing at each corner, so no tolerance is stated for them.
On run r28's views (before the SPEF and SDC files above were added to the
step) the checks passed and every faulty copy failed.
