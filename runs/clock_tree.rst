Clock tree
==========

The clock tree stage was worked out on the placed database of r07 (run r09,
commit 65d755f with the stages as committed in d900c28). All figures are at
slow_1p08V_125C with placement parasitics unless a corner is named.

First tree
----------

The flow's usual settings (buffers every 100 um, the memories as sinks of the
tree) gave insertion delays of 3.4 to 5.0 ns at the registers and 5.2 ns at a
window memory. Before repair, setup was -1.75 ns and hold -0.82 ns at slow and
-0.40 ns at fast, on 1,494 endpoints. Repair added 1,770 hold buffers and left
hold at -0.30 ns and setup at -2.07 ns. Three causes showed in the paths:

- The memories' data inputs have a setup time of about -0.9 ns and a hold time
  of about +1.0 ns at slow (the kit's Liberty), so their sampling window lies a
  nanosecond after the clock. With the memory clocked as late as its
  registers, every memory input needs a nanosecond of hold delay.
- The tree builder put the memories on trees of their own and balanced them
  with chains of up to 20 ``delaybuf`` buffers, which made them later still.
- Setup repair at placement had left chains of up to 50 ``rebuffer`` cells in
  series on one path (``u_correlator.update_first`` to ``sum_re[327]``).

Changes
-------

- The memories' clock pins are disconnected before the tree and each is fed
  afterwards by its own ``sg13g2_buf_8`` from a buffered net of the same clock
  domain, chosen so that the memory is clocked ahead of its read register by
  about the memory's hold time (``MACRO_CLOCK_LEAD``, 0.9 ns). The read path
  has room for it, since clock to data is 5.2 ns of the 8.695 ns period.
- Those feeds tap only nets driven by tree buffers. A first version also
  tapped the clock gates' outputs, whose ``sg13g2_slgcp_1`` then drove long
  wires with a slew of 1.45 ns and delayed its whole domain by 0.8 ns.
- ``repair_clock_nets`` buffers the new feeds, whose taps lie up to 1.8 mm away.
- Buffers every 300 um in place of 100 (trials at 150, 200 and 300 um gave
  insertion of 3.3, 3.1 and 2.9 ns before the memory change).
- Rebuffer chains are removed before the tree and after the first setup
  repair, and hold is repaired last, so that no later step undoes it.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Setup before repair (ns)
     - Hold before repair, slow / fast (ns)
     - Setup after repair (ns)
     - Hold after repair, slow / fast (ns)
     - Hold buffers
   * - r09, first tree
     - flow settings
     - -1.75
     - -0.82 / -0.40
     - -2.07
     - -0.30 / -0.15
     - 1,770
   * - r09, final tree
     - memories fed ahead, 300 um
     - -1.84
     - -0.23 / -0.11
     - -1.42
     - +0.06 / +0.04
     - 640
   * - r10
     - the same, on the RTL of 8dbd6c0
     - -1.12
     - -0.19 / -0.21
     - -0.15
     - +0.05 / +0.05
     - see ``runs.rst``

In r09 the memories lead their read registers by 0.33 to 1.25 ns. In r10 the
means of the units' register latencies lie between 2.38 ns (capture) and
2.64 ns (covariance), and all registers of ``clk`` between 2.23 and 2.81 ns.
``make check-clocks`` reports the insertion delay and skew of each clock and
each memory's lead, and fails on a lead outside 0.3 to 1.6 ns.

Test clock and clock fanout (r11, commit d17ae1a)
-------------------------------------------------

The sign-off of the routed r10p found the 93 APB registers 1.85 ns behind the
core's mean in capture and shift (``u_apb.request_data[5]`` at 4.15 ns against
2.30 ns), with hold to -1.78 ns on core-to-APB paths and removal to -1.78 ns
at the APB reset synchronizer. In those modes the clock mux puts the APB
registers on ``clk``. The tree builder had taken the mux's test input as a
sink of ``clk`` and delayed it to the core's latency with ``delaybuf`` cells
(``delaynet_27_clk``), and the APB tree then added its own 0.8 ns behind the
mux.

- The mux's test input is now disconnected before the tree and fed afterwards
  by an ``sg13g2_buf_4`` from the ``clk`` tree net whose arrival comes nearest
  the core's mean latency less the mux and APB tree, as timed on ``pclk``
  (``attach_test_clock`` in ``flow/tcl/backend.tcl``). In r11: core mean
  2.60 ns, mux and APB tree 0.76 ns, tap ``clknet_1_0_0_clk_regs``, target
  and estimate 1.84 ns. In capture at slow with placement parasitics the APB
  and register-file registers then average 2.50 ns (2.35 to 2.65 ns) against
  the core's 2.60 ns.
- ``clkbuf_0_apb_clk`` drove 16 sinks against the fanout limit of 8; clock
  nets over the limit are now split among copies of their driver
  (``split_clock_fanout``), in r11 this one net into two.
- Hold in capture and shift is repaired after the func repair, each mode in a
  session of its own (``flow/tcl/hold_test.tcl``). On the tree of r11 capture
  hold went from -0.158 ns at fast (69 endpoints, ``u_regs`` scan and data
  inputs) to +0.015 ns with 169 buffers, in a trial on the database of r11's
  tree stage.

Branch nets and the memory lead band (trial on r17's placed database)
---------------------------------------------------------------------

Sign-off of r17 found 457.4 ps of clock-pin slew at typical on
``u_covariance.bank_register[19]``, against 150 ps. The register hung on
``clknet_6_7_0_covariance_clk``, the net of a branching buffer at
(243.4, 143.6) um that also drove four leaf buffers and a dummy load, 200 um
from the register. A count after each step of the stage showed 68 register
clock pins on such nets straight after ``clock_tree_synthesis``, and the same
68 after the splits, the memory feeds and ``repair_clock_nets``, so the tree
builder places them there.

- ``move_branch_sinks`` moves each such register to the nearest leaf net below
  its branch that has fewer than 8 loads, within 60 um, or else to a leaf
  buffer of its own fed from the branch (34 and 34 on this database).
- Memory and test clock feeds tap only nets that drive buffers alone.
- The stage reports the clock pins on branch nets and the worst clock-pin slew
  of each corner (``reports/6_cts_clocks.rpt``). In a scratch session that
  reconnected ``bank_register[19]`` to ``clknet_6_7_0_covariance_clk`` it
  reported ``clock check: FAIL`` with that pin. ``make check-clocks`` fails on
  any register or memory on a branch net, and failed on r17's final layout
  with 68. Clock-pin slew is printed there and judged by the sign-off.

The memory clock lead band of ``make check-clocks`` was 0.3 to 1.6 ns at every
corner, and r17 missed it at fast (0.219 to 0.297 ns). The tree's delays halve
from slow to fast, while the memories' input hold falls to 0.39 of its slow
value, so the band is now scaled with that hold (lower limits 0.30, 0.18 and
0.12 ns at slow, typical and fast), as derived in ``scripts/check_clocks.tcl``.
The feeds still aim at 0.9 ns at slow and reach 0.42 to 0.55 ns on the
covariance banks and matrix V, whose gated trees have no earlier tap.

Figures from the tree stage at 199d885 on r17's ``5_place.odb`` with placement
parasitics (capture and shift hold repair not run):

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - trial
   * - Register or memory clock pins on branch nets
     - 68
     - 0
   * - Worst clock-pin slew, slow / typical / fast (ps)
     - 176.9 / not run / 132.7
     - 176.9 / 136.0 / 132.7
   * - Setup after repair, slow (ns)
     - -0.392
     - -0.392
   * - Hold after repair, slow / fast (ns)
     - +0.052 / +0.043
     - +0.052 / +0.049
   * - Hold buffers in func
     - 697
     - 739
   * - Least memory lead, slow / fast (ns)
     - 0.42 / 0.219 (routed)
     - 0.424 / 0.207
   * - Stage run time (func)
     - about 6 minutes
     - 370 s

The worst slews are not on registers: the APB clock mux's ``pclk`` input
(176.9 ps at slow, straight from the port) and the clock gates of the result
FIFO entries (144 ps at slow, 136 ps at typical).

Run r20 built its tree with both changes. The tree stage reports
``clock sinks: 10596 clock pins, 0 register or memory pins on branch nets``.
On the final layout ``make check-clocks`` passes at slow, typical and fast,
with the least memory lead 0.556 ns at slow and 0.266 ns at fast (covariance
bank 2), inside the bands of 0.30 and 0.12 ns. The sign-off's clock checks
of r20 are in ``runs/signoff.csv`` and the pending list.

Port registers and scan chain ends (run r23)
--------------------------------------------

r20's sign-off found the port-register skew of clk over its limit at slow
(0.723 ns against 0.5) and typical (0.577 ns) on 3 of 791 port registers,
worst ``u_covariance.bank_register[202]``, the last flop of scan chain 0,
clocked deep in the covariance unit's gated tree at 2.963 ns against a mean
of 2.24 ns. In func the chain's ends are port registers only through the
scan ports. Since commit 49d085a each chain's ``scan_in`` and ``scan_out``
pass an AND gate with ``test_mode`` (``test_mode_gate`` in
``flow/tcl/place.tcl``), so that in func, where ``test_mode`` is 0,
``scan_out`` is 0 as the RTL ties it and ``scan_in`` reaches no flop. The
floorplan check and the chain tracer follow the gates and fail where a chain
end is not held by ``test_mode``.

In r23's sign-off the port registers of clk in func are 776, and their
clock arrivals lie within 0.148 ns of the mean at slow, 0.111 ns at typical
and 0.075 ns at fast. Two side effects showed there: ``buffer_ports`` leaves
out outputs that are constant in func, so the six ``scan_out`` ports that
the test-mode repair did not buffer meet the gate directly (the sign-off's
``port_buffers``; the placement stage adds a buffer at each port since
bcfaffc), and ``scan_in[0]`` misses hold at fast in capture and shift by
0.018 ns through its gate.
