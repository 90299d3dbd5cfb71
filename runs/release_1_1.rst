Release 1.1
===========

Release 1.1 adds antenna diodes and spare cells to release 1.0's routed
database (the specification, section Release 1.1 engineering change). These
runs decided its plan and scripts. r29's layout is release 1.0's, built by
run r29 at c74cbe1.

Run r31, strict antenna deck on release 1.0
-------------------------------------------

The kit's antenna deck, with a driver's diffusion counted only on the layers
that join it (``make eco-deck`` writes the copy), ran on r29's GDS with
KLayout at 4 threads in 43 min 26 s. Its report was kept this time. It holds
30 items of rule Ant.b, on Metal3 to TopMetal2, at two gate polygons each of
four gates.

.. list-table::
   :header-rows: 1
   :widths: 28 24 18 30

   * - Gate polygons at (um)
     - Gate
     - Largest ratio
     - Layers
   * - (1723.5, 173.2 to 175.8)
     - inside matrix A
     - 208.0 (M1 to M3)
     - Metal3 to TopMetal2
   * - (1521.8, 1327.6 to 1330.0)
     - ``hold19932/A``, ``snap_data[155]``
     - 201.3 (M1 to M4)
     - Metal4 to TopMetal2
   * - (1240.0, 1312.5 to 1314.9)
     - ``hold19584/A``, ``snap_data[63]``
     - 201.2 (M1 to M5)
     - Metal5 to TopMetal2
   * - (106.8, 318.1 to 320.5)
     - ``hold20866/A``, ``net21193``
     - 202.0 (M1 to M5)
     - Metal5 to TopMetal2

The cells were found as the instances whose outline holds the polygons. The
gate inside matrix A lies 53 um from the pin edge, and the deck does not name
its net. The pins within 3 um of its x position are ``B_ADDR[4]``,
``B_ADDR[5]``, ``A_ADDR[5]`` and three BIST address pins on tie nets. The
r28 probe of the last session found the same 30 items. The sign-off's own
``antenna`` check passes on this GDS, and so does the kit's deck as shipped.

Run r32, the kit's extra DRC rules on release 1.0
-------------------------------------------------

``signoff run signoff/dfa_drc_extra.toml --only drc -j 6 -D
layout=<r29's build>`` started at 23:52 and wrote the checked GDS at 00:03.
The extra decks each ran flat on one thread, four at a time, beside the other
runs of the session.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Deck (rules)
     - Started
     - Time
     - Markers
   * - main, wells (NWell tables)
     - 00:31
     - 13 min
     - 0
   * - main, front end and back end (tiled, 2 threads each)
     - 00:45
     - 16 to 17 min
     - 0
   * - extra: LU.a
     - 00:04
     - 28 min
     - 0
   * - extra: LU.d
     - 00:04
     - 42 min
     - 0
   * - extra: metal rules (M1.c to TM2, 88 rules)
     - 01:01
     - 24 min
     - 0
   * - extra: LU.d1
     - 01:02
     - 43 min
     - 0
   * - extra: NWell and Activ (NW.a to NW.f1 and more, 181 rules)
     - 00:04
     - not ended after 2 h 40 min
     - not known
   * - extra: LU.c, LU.c1, pSD.e, pSD.f, pSD.g
     - 00:04
     - not ended after 2 h 40 min
     - not known

At 02:44 the kernel killed two sign-off runs of release 1.1 when memory ran
out, with eight KLayout decks of about 2.5 to 3.9 GB each running. This run
was stopped then, with its two long decks, to free memory. The same decks on
release 1.1's GDS are run r36.

Run r33, first trial of the change
----------------------------------

``eco/place.tcl`` on r29's database kept every input diode wherever it
legalized, 499 of them, and 118 clusters of a first cluster plan. 417
diodes legalized more than 20 um from their gates, up to 176 um, because the
rows near the snapshot and pass-through pins are nearly full (the north 90 um
of the snapshot gap has 7% free area, mostly in gaps narrower than a diode).
After detailed routing, the first antenna round of ``check_antennas`` found 9
nets (8 snapshot inputs and ``bcast_in[42]``), each with its diode 42 to
160 um away and joined only on Metal4 or above, which r29 did not have.

::

    [INFO ANT-0002] Found 9 net violations.
    antenna round 1: 9 nets

The run was stopped there. The fix: a diode that legalizes farther than
``ECO_DIODE_REACH`` (20 um) from its gate is taken out again, the listed gates
get their diodes first, and the final stage fails on any antenna net. The
review of the plan and this trial gave findings E1 to E11 of the design
review, whose fixes went into the next trial.

Run r34, trial of the change as adopted
---------------------------------------

The scripts of 64c02a4 on r29's database, through ``make -f flow/stages.mk
script`` for the stages and the make targets for GDS and views, at 6 router
threads. The place stage took 71 s: 6 listed diodes (largest move 22.7 um),
82 input diodes kept and 414 taken out, and 84 clusters on a 155.0 um lattice
(0.99% of the standard-cell area, largest move 47.3 um). Routing took 23 min
with 0 markers after its iterations, and its antenna round found 0 nets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Final stage, routed and extracted
     - r29
     - r34
   * - setup at slow
     - +0.036 ns
     - +0.037 ns
   * - hold at fast
     - +0.100 ns
     - +0.100 ns
   * - setup at fast
     - 2.868 ns
     - 2.866 ns
   * - design area
     - 2,402,185 um2
     - 2,420,801 um2

The area grew by 18,616 um2, which is the 84 clusters with their ties and
the 88 diodes. The floorplan check with the spare options found 84 clusters
of each master and 252 tie-low cells, none connected, moved or misplaced, and
failed on each of its 9 faulty copies. The scan check found 84 spare flops
apart from the 8 chains and failed on each of its 8 faulty copies.

Run r35, sign-off of r34
------------------------

``signoff run signoff/dfa_eco.toml -j 6 -D layout=<r34> -D start=<r29>`` on
the bench of release 1.0's RTL (the patched copy was not yet in place).
``frozen`` failed on its exceptions alone:

::

    fail listed: 2 frozen.except names that match no change: eco_antenna_*, FILLER_*
    note: clock_tree: frozen.except allows 84 changes
    note: logic: frozen.except allows 84 changes

The check takes diodes and fill as physical cells and finds no change in
them, and the 84 changes are the spare flops. The exceptions are now
``spare_*`` alone (aedc314).

Run r36, the kit's extra DRC rules on release 1.1
-------------------------------------------------

``signoff run signoff/dfa_drc_extra.toml --only drc -j 4 -D layout=<r34>``
started at 01:18 on r34's GDS, which r37 streamed again from the same DEF
(the two GDS files differ only in their date fields).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Deck (rules)
     - Started
     - Time
     - Markers
   * - extra: LU.a
     - 01:33
     - 35 min
     - 0
   * - extra: LU.d
     - 01:33
     - 51 min
     - 0
   * - extra: LU.d1
     - 02:08
     - 41 min
     - 0
   * - extra: metal rules (88 rules)
     - 02:24
     - 24 min
     - 0
   * - main, wells
     - 02:48
     - 15 min
     - 0
   * - main, front end and back end
     - 02:49, 03:04
     - 19 and 21 min
     - 0
   * - extra: NWell and Activ (181 rules)
     - 01:33
     - not ended after 4 h
     - not known
   * - extra: LU.c, LU.c1, pSD.e, pSD.f, pSD.g
     - 01:33
     - not ended after 4 h
     - not known

Run r37, release 1.1 by make signoff's steps
--------------------------------------------

A clean checkout at aedc314 with ``build/dfa`` and ``build/platform`` copied
from r29's build (release 1.0's layout, which no commit since c74cbe1
changes: make found every stage of it up to date). ``make signoff
THREADS=10 RECORD=1`` started at 02:00 and was killed by the kernel with the
runs r32, r35 and r36 beside it at 02:44, when memory ran out, after views,
the macro, floorplan and clock checks of release 1.0 had passed. Its steps
were then run one by one in the same checkout, as make signoff orders them,
with release 1.0's sign-off and release 1.1's stages side by side:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Step
     - Time
     - Result
   * - views (release 1.0), in the first attempt
     - 02:00 to 02:07
     - pass
   * - final-macros, final-floorplan, check-clocks (release 1.0), first attempt
     - to 02:43
     - pass
   * - signoff-run (release 1.0, ``--record``)
     - 02:43 to 03:32
     - SIGNOFF PASS, 29 passed
   * - eco-views, with release 1.1's stages and GDS
     - 02:44 to 03:24
     - pass
   * - latency
     - 02:45 to 02:53
     - pass: 8 stage copies and 32 lost-reset copies all caught, the eigensolver's benches pass
   * - check-views, final-scan, xsim, xsim-rtl (release 1.0)
     - 03:32 to 03:45
     - pass
   * - eco-signoff-run (``--record``)
     - from 03:32
     - SIGNOFF PASS dfa_eco, 30 passed
   * - eco-check-views, eco-final-macros, eco-final-floorplan, eco-check-clocks, eco-xsim, eco-final-scan, eco-density
     - 04:03 to 04:13
     - pass; eco-density first failed at its start, when the steps started beside it were writing the same content stamps, and passed when started again (make signoff runs its steps one after another, so it does not meet this)

Release 1.0's sign-off run ended ``SIGNOFF PASS dfa: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` with r29's figures
(setup +0.036207 ns, hold +0.10014 ns, 73.122 mW). Release 1.1's place stage
took 1 min, its routing 28 min (0 markers, antenna round 0 nets), the final
stage and GDS 3 min and its views 8 min. Its final DEF is r34's byte for
byte. Release 1.1's sign-off run took 60 min and ended ``SIGNOFF PASS
dfa_eco: 30 passed; not applicable: rebuilt, levels, faults, record``, with
its figures written to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Release 1.0 (r37)
     - Release 1.1 (r37)
   * - setup slack
     - +0.036207 ns
     - +0.037359 ns
   * - hold slack
     - +0.10014 ns
     - +0.10017 ns
   * - power
     - 73.122 mW
     - 73.127 mW
   * - cell area
     - 1,580,048 um2
     - 1,598,660 um2
   * - wire length
     - 6,347,840 um
     - 6,357,480 um

``frozen`` passed 7 of 7 with the note that its exception allows 84 changes
to the clock tree and the logic, the spare flops. The own strict antenna deck
found no item, the main decks none, and LVS passed 12 of 12. The bench, its
coverage and the gate-level runs used release 1.1's patched RTL, on which
the bench passed 16 of 16 runs.

Run r38, release run of release 1.1
-----------------------------------

``signoff run signoff/dfa_eco.toml --release -j 14 --out
build/signoff/dfa_eco_release`` in r37's checkout (aedc314 with the record
that r37 wrote in ``runs/signoff.csv``), on r37's layout, started at 04:34
beside a CI dry run and ended ``SIGNOFF PASS dfa_eco: 31 passed; not applicable: rebuilt, levels, faults`` in 67 minutes.

Run r39, both releases rebuilt
------------------------------

``make eco-gds views THREADS=14`` in the working checkout at d381db0, with
``build/`` empty on a new machine, rebuilt release 1.0's layout, GDS and views
and release 1.1's change and GDS from the committed files in 3 h 18 min
(release 1.0's final database after 2 h 53 min). The routed rounds read
-1.489, -0.213 and -0.012 ns at slow as routed and extracted, as in r28 and
r29, and run r42 found r37's slack figures on the result to the digit.

Run r42 and run r43, scan enable in capture
-------------------------------------------

Release 1.0's capture and shift constraints hold ``scan_en`` constant, so the
switch of ``scan_en`` between the last shift edge and the capture edge was
timed in no mode. Run r42, ``signoff run signoff/dfa_eco.toml --only timing
-j 4`` at d381db0 on r39's release 1.1 layout, shows it: every timing check
passes with r37's figures, and the capture tables hold 52,628 slack rows at
each corner, none of them from ``scan_en``. No mode's table at any corner has
one. ``scripts/scan_enable_timing.py`` fails on these tables:

.. code-block:: text

   SCAN-ENABLE FAIL: slow max: 10326 of 10326 SCE pins have no worst path from scan_en, first u_apb.irq$_DFF_PN0_/SCE

Release 1.1's capture mode now reads ``eco/capture_scan_enable.sdc`` after
``dfa_capture.sdc`` and frees ``scan_en``, with the 10 ns and 0 ns external
delays that every capture input has. A probe on r39's clock tree database
with placement parasitics, before the layout was finished, read +27.07 ns of
setup and +0.40 ns of hold at fast, so no layout change was prepared. Run r43,
``make eco-signoff-run RECORD=1 THREADS=8`` at 5de4bfa on the same layout,
times every ``SCE`` pin from ``scan_en`` at each corner (``make
eco-scan-enable``):

.. code-block:: text

   slow setup: 10326 paths from scan_en, worst slack 23.4725 ns at u_eigen_clock_gate.u_cell/SCE
   slow hold: 10326 paths from scan_en, worst slack 1.1445 ns at u_covariance.parked_i[0][20]$_DFF_P_/SCE
   typ setup: 10326 paths from scan_en, worst slack 25.9773 ns at u_eigen_clock_gate.u_cell/SCE
   typ hold: 10326 paths from scan_en, worst slack 0.4329 ns at u_covariance.parked_i[0][20]$_DFF_P_/SCE
   fast setup: 10326 paths from scan_en, worst slack 27.3915 ns at u_eigen_clock_gate.u_cell/SCE
   fast hold: 10326 paths from scan_en, worst slack 0.0864 ns at u_covariance.bank_register[92]$_DFF_PN0_/SCE
   SCAN-ENABLE PASS: 10326 SCE pins timed from scan_en at slow, typ, fast

The 10,326 pins are the 10,319 scan flops and the seven clock gates. The
worst hold path runs from the port through six buffers (0.78 ns) to a
covariance flop whose clock, behind the covariance clock gate, arrives 1.707
ns into the cycle against 0.953 ns at the register of mean arrival that the
port delays refer to. It is now the block's worst hold slack in capture at
fast, below the 0.100 ns of the other paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - r42 (before)
     - r43 (after)
   * - paths from ``scan_en``, capture, each corner
     - 0
     - 10,326 setup and 10,326 hold
   * - capture setup slack, slow
     - +20.028 ns
     - +20.028 ns (not on ``scan_en``)
   * - capture hold slack, fast
     - +0.100174 ns
     - +0.0864 ns
   * - func setup slack, slow
     - +0.037359 ns
     - +0.037359 ns
   * - timed endpoints (the sign-off's figure)
     - 78,928
     - 89,254
   * - verdict
     - SIGNOFF PARTIAL, 8 timing checks passed
     - SIGNOFF PASS dfa_eco: 30 passed

r43 took about an hour at 8 threads (drc 57 minutes), with r42 and release 1.1's views beside it
for the first minutes. ``record`` was not applicable, since the run wrote the
record: ``hold_slack_ns`` went from 0.100174 to 0.086438 and
``timed_endpoints`` from 78,928 to 89,254 in ``runs/signoff.csv``, and every
other figure of release 1.1 stayed. The project's own checks of release 1.1
(``eco-check-views``, ``eco-final-macros``, ``eco-final-floorplan``,
``eco-check-clocks``, ``eco-density``, ``eco-final-scan``, ``eco-xsim`` and
``eco-scan-enable``) passed on r39's layout with the views of 5de4bfa.
Run r44, ``signoff run signoff/dfa_eco.toml --release -j 14`` at 22c5386
with r43's record on the same layout, ended ``SIGNOFF PASS dfa_eco: 31
passed; not applicable: rebuilt, levels, faults`` in 67 minutes, with
``record`` 17 of 17.
