Memory outputs
==============

r20's sign-off found four window ``A_DOUT`` pins over their capacitance limit
at fast (bank 1 ``A_DOUT[25]`` 72.45 fF against the macro's 64 fF), on nets
that ran from the memory's bottom edge to registers and gates further away.
At slow and typical the macro's limit is higher and they passed.

Since commit d15b16d the placement stage buffers every memory output whose
net has more than one load or a load more than 20 um from the pin
(``buffer_macro_outputs`` in ``flow/tcl/backend.tcl``, ``sg13g2_buf_4``,
named ``macro_out_buffer``). The buffer goes in at the pin, and legalization
puts it beside the memory, so the pin drives only that short net.

Trial r20p ran the placement stage with the change on r20's ``4_grid.odb``
(2 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r20p
   * - Buffers at memory outputs
     -
     - 367
   * - Outputs that drive far or several loads
     - 358
     - 5 (one register each, 20.2 to 23.2 um away)
   * - Longest pin-to-buffer distance after the stage
     -
     - 18.9 um
   * - Worst memory output net, placement estimate
     - 63.5 fF
     - 19.5 fF
   * - Worst memory read path slack at the stage's end
     - 0.000 ns
     - +0.028 ns
   * - Setup at the stage's end
     - -0.790 ns, 50 endpoints
     - -0.878 ns, 59 endpoints, not on a read path

Before the stage's repair the worst read path went from -0.422 to -0.278 ns
when the buffers went in, since a memory output drives a long net slowly.
