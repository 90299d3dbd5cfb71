Runs
====

Each row is one run of the flow on the full design. Stage reached is the last
database written. Timing is setup at slow_1p08V_125C in func mode, with ideal
clocks and placement parasitics at placement, propagated clocks after the
tree and global-route parasitics at global route. Hold is given at slow and
fast once a tree exists, and overflow once global routing has run. Area is cells and macros from ``report_design_area``.
Instances count every placed instance, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Instances
     - Note
   * - r01
     - before be8af5f
     - placement
     - -6.01
     - -3,275
     - not run
     - not routed
     - not run
     - 2,147,211
     - not recorded
     - eigensolver RTL incomplete, 57,976 logic cells
   * - r02
     - be8af5f
     - placement
     - -7.27
     - -3,803
     - not run
     - not routed
     - not run
     - not recorded
     - not recorded
     - 78,368 logic cells, ``repair_design`` only
   * - r03
     - 03551b1
     - placement
     - -8.16
     - -3,705
     - not run
     - not routed
     - not run
     - 57.9% utilization
     - 91,557
     - as r02 with the yosys reading fixes
   * - r04
     - 03551b1, trial settings
     - placement, then ``repair_timing``
     - -1.32
     - -63.6
     - not run
     - not routed
     - not run
     - 2,105,732
     - not recorded
     - booth multipliers, abc target 5 ns (-6.74 ns before repair)
   * - r05
     - 03551b1, trial settings
     - placement
     - -9.64
     - -5,054
     - not run
     - not routed
     - not run
     - 2,240,964
     - not recorded
     - abc speed script, not taken
   * - r06
     - b372698
     - placement with ``repair_timing``
     - -1.53
     - -174.9
     - not run
     - not routed
     - not run
     - 2,061,310
     - 82,321
     - LAGS 4, 68,103 logic cells, core 2,661.6 x 1,330.6 um
   * - r07
     - 23ca92f
     - placement with ``repair_timing``
     - -1.68
     - -280.5
     - not run
     - not routed
     - not run
     - 2,106,626
     - 85,964
     - eigensolver and covariance stages shortened, supply pins of repair buffers connected, 71,748 logic cells, core 2,691.4 x 1,345.7 um
   * - r08
     - trial on 8e21c31, not committed
     - placement with ``repair_timing``
     - -1.79
     - -257.3
     - not run
     - not routed
     - not run
     - not recorded
     - not recorded
     - correlator, beam and covariance accumulators with late selects, 73,677 logic cells, not taken
   * - r09
     - d900c28 on the netlist of r07
     - global route (detailed route stopped at iteration 11, 631 markers)
     - -1.16
     - -33.0
     - +0.06 slow, +0.03 fast
     - 0
     - not finished
     - not recorded
     - 92,132 and 389,966 fill
     - clock tree and routing stages worked out on r07, see ``clock_tree.rst``
   * - r10
     - 8dbd6c0, stages of 8be408e
     - global route (detailed route stopped at iteration 15, 388 markers)
     - -1.08 placed, -0.15 after the tree, -0.48 at global route
     - -90.0, -0.27, -2.78
     - +0.05 slow and fast after the tree; +0.005 slow, -0.18 fast at global route
     - 0
     - see the routed record
     - 2,191,994 placed
     - 87,828 placed, 92,132 routed
     - rotation lane, angle unit and accumulators pipelined, 73,657 logic cells
   * - r10p
     - fafb5c4, routed with the stages of f0627a3
     - final database, GDS and views
     - -0.27 placed, -0.15 after the tree, -0.57 at global route, -2.46 routed and extracted
     - -0.68, -0.28, -3.2, -123.6
     - after the tree +0.05 slow and fast; routed -0.076 fast, -0.018 typical
     - 0
     - 964 router markers after 5 iterations, 151 shorts
     - 2,192,407 placed, 2,330,434 routed
     - 87,833 placed
     - the RTL of r10, rebuffer chains removed and setup repaired again; sign-off results in ``signoff/pending``
   * - r10e
     - 83e6861 on the routed database of r10p
     - routed repair trial, not routed again
     - -2.465 routed with the sign-off's corner parasitics, -0.577 after repair (changed nets estimated)
     - -123.6, -0.58
     - fast -0.076 before, +0.049 after the func repair
     - not run
     - not routed
     - not recorded
     - not recorded
     - 460 cells changed by the func repair; see ``routed_repair.rst``
   * - r11
     - d17ae1a, clean checkout, ``make signoff``
     - global route; stopped in detailed routing at iteration 16 of 20 (422 markers)
     - -0.126 after the tree, -0.551 at global route
     - -0.24, -2.85
     - after the tree +0.052 slow, +0.035 fast; at global route +0.093 slow, +0.043 fast
     - 0
     - 25,212 markers at iteration 0, 609 at iteration 15, 422 at 16 (r10p: 964 at 5)
     - not recorded
     - not recorded
     - test clock fed ahead, clock fanout split, Metal4 over the memories kept from global routes; stopped because its antenna round would have hit DRT-1010
   * - r12
     - 83e6861, clean checkout, ``make signoff``
     - stopped in detailed routing at iteration 2
     - -0.126 after the tree, -0.564 at global route
     - -0.24, -3.53
     - after the test-mode repair +0.052 slow, +0.051 fast in shift; at global route +0.085 slow, +0.016 fast
     - 0
     - 24,901 markers at iteration 0
     - not recorded
     - not recorded
     - with the routed repair; stopped for the same antenna round
   * - r13
     - c08fbdd, clean checkout, ``make signoff``
     - repair on the routed database; stopped while its router routed every net afresh
     - -0.27 placed (the placed DEF of r10p, byte for byte), -0.126 after the tree, -0.564 at global route, -2.998 routed and extracted, -0.378 after the routed repair (changed nets estimated)
     - -0.68, -0.24, -3.53, -79.5, -0.38
     - after the tree +0.052 slow, +0.035 fast in func; capture -0.158 fast before its repair, +0.015 after; shift +0.051; at global route +0.085 slow, +0.016 fast
     - 0
     - 373 router markers after 20 iterations (r10p: 964 after 5), all over the covariance stack; 203 of them with a supply net
     - not recorded
     - not recorded
     - antenna repair moved into the routed repair stage; stopped, since the full routing could not end before this stop
   * - r14
     - r13's clean checkout: synthesis to routing of r13 (c08fbdd), repair at cd1abc3, its routing at 35a786c, final to sign-off at 366b21f
     - final database, GDS, views and a full sign-off run
     - -0.126 after the tree, -0.564 at global route, -2.998 routed, -0.378 after the routed repair (estimated), -0.687 routed again and extracted (sign-off)
     - -0.24, -3.53, -79.5, -0.38, -10.59
     - routed: func +0.094 slow, -0.035 fast (3 endpoints); capture and shift -0.035 fast (the same 3)
     - 0
     - 83 router markers after 10 iterations, all over the covariance stack; sign-off: 86 routing markers, 4 LVS shorts, 1,549 DRC markers from the finished decks (1,288 M2.b and 258 NW.b1 where banks 1 and 2 abut)
     - 2,338,033 routed (62%)
     - 92,600 routed and 388,078 fill
     - routed repair, then every net routed afresh; results in ``routed_repair.rst``, ``r14_worst_paths.txt``, ``r14_final.png`` and ``signoff/pending``
   * - r15
     - trial: r13's tree, TopMetal1 tracks laid again, global-route settings of 106c141
     - detailed routing
     - -0.601 after the global-route stage's repair
     - -3.19
     - fast -0.075 at global route (1 endpoint)
     - 0
     - 0 router markers after iteration 16 (r13: 441 at 15)
     - not recorded
     - not recorded
     - the change of ``covariance_routing.rst`` on the whole block, 4 threads
   * - r16
     - ``make signoff`` in a clean checkout at 62b57a0
     - global routing, stopped there
     - -0.53 placed (CI dry run at the same commit), -0.999 after the tree, -0.392 after its repair
     - -2.87, -20.34, -2.09
     - after the tree's repair +0.052 slow, +0.043 fast
     - 5 (Metal3 2, Metal5 3), one track each, east of covariance banks 2 and 3
     - not reached
     - not recorded
     - not recorded
     - global routing ran out of its 50 congestion iterations and stopped the run (GRT-0116); 71cd2d9 gives Metal5 an adjustment of 0.08 instead of 0.15, as the router proposed, and lets a last overflow pass to the detailed router
   * - r17
     - ``make signoff`` in a clean checkout at 71cd2d9, 8 threads
     - final database, GDS, views, a full sign-off run and the project's checks
     - -0.53 placed (as r16), -0.392 after the tree's repair, -5.041 at global route and -2.693 after its repair, -4.408 routed, -2.630 after the routed repair (estimated), -4.701 routed again and extracted (sign-off); recovery -2.221
     - -2.87, -2.09, -114.41, -18.06, -287.42, -8.03; sign-off setup -75.46 (167 endpoints), recovery -415.6 (478)
     - routed: func +0.008 slow, -0.072 fast (4 endpoints); capture and shift -0.134 fast (7)
     - 0
     - 0 router markers after 8 iterations (40 minutes), and again after the repair's routing of every net; sign-off routing, DRC (main rules) and LVS clean
     - 1,529,600 (sign-off ``cell_area_um2``)
     - 93,303 routed and 387,490 fill
     - synthesis to the routed database 1 h 46 min; worst paths in ``r17_worst_paths.txt``, layout in ``r17_final.png``, misses in ``signoff/pending``
   * - r17e
     - trial: r17's routed database through the repair stages of baee8c4, 4 threads
     - final database
     - -2.630 after the repair (estimated), -2.369 routed again and extracted
     - -8.03, -45.89
     - +0.074 slow, +0.047 fast
     - 0
     - 0 router markers after 5 iterations, 32 minutes
     - not recorded
     - not recorded
     - only the 1,282 changed nets routed again (``routed_repair.rst``)
   * - r18
     - ``make signoff`` in a clean checkout at bfe3b5b, 8 threads
     - synthesis, stopped at the floorplan
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
     - not recorded
     - the fixed outline's change left the core corners undefined; c1fcf3a sets them again
   * - r19
     - ``make signoff`` in a clean checkout at c1fcf3a, 8 threads
     - detailed routing, stopped there
     - as r17 at every stage up to global route (-5.041 before and -2.693 after its repair)
     - as r17
     - as r17
     - 0, without the overflow allowance
     - stopped
     - as r17
     - as r17
     - the same netlist and placement as r17, so the fixed outline reproduces r17 exactly; stopped to free its cores for the RTL changes
   * - r20
     - ``make signoff`` in a clean checkout at 833c603, 8 threads
     - final database and GDS by ``make signoff``, then the sign-off run and the project's checks by hand
     - -0.796 placed, -0.635 after the tree's repair, -1.544 at global route and -1.060 after its repair, -2.077 routed and extracted, -1.536 after the routed repair (estimated), -1.914 final and sign-off
     - -40.6, -14.83, -108.83, -20.28, -188.63, -47.62, -65.74 final; sign-off -65.74 (87 endpoints), recovery met
     - after the tree +0.058 slow, +0.035 fast; at global route -0.285 fast (19 endpoints); after the routed repair +0.100 slow, +0.050 fast; sign-off +0.038 fast in every mode
     - 0, without the overflow allowance
     - 0 router markers after 8 iterations; the repair's routing 0 after 6 iterations, each antenna round 0; sign-off routing, DRC (main rules) and LVS clean
     - 1,561,370 (sign-off ``cell_area_um2``)
     - not recorded
     - the staged reset release and the covariance pair registers (RTL), the fixed outline, the tree without registers on branch nets, antenna rounds after the routed repair's routing
   * - r21
     - ``make signoff`` in a clean checkout at d86ff4a, 8 threads
     - clock tree, stopped there
     - as r20
     - as r20
     - as r20
     - not reached
     - not reached
     - as r20
     - as r20
     - its only change, the critical-net preference of global routing, gave r17's global routing unchanged in a trial, so it would have repeated r20
   * - r22
     - ``make route`` in a clean checkout at ade3774, 8 threads
     - placement, stopped there
     - not recorded
     - not recorded
     - not reached
     - not reached
     - not reached
     - not recorded
     - not recorded
     - stopped 22 minutes in, so that one run would carry the routed-driver repair, the memory output buffers and the test-mode design repair as well
   * - r23
     - ``make signoff`` in a clean checkout at b8ad610, 8 threads
     - final database and GDS by ``make signoff``, then the sign-off run with ``--record`` by hand
     - -0.180 placed, -0.241 after the tree's repair, -1.155 at global route and -0.272 after its repair, -2.236 routed and extracted, -0.304 after the routed repair (estimated), -0.690 final
     - -0.7, -0.78, -62.59, -1.87, -139.91, -0.88, -4.87 final (50 endpoints)
     - after the tree +0.052 slow, +0.036 fast; at global route +0.060 slow, -0.259 fast (16 endpoints); after the routed repair +0.058 slow, +0.050 fast; final +0.071 slow, +0.047 fast
     - 0, without the overflow allowance
     - 0 router markers after 7 iterations; the repair's routing 0 markers; antenna rounds 34 nets, then none
     - 1,567,680 (sign-off ``cell_area_um2``)
     - not recorded
     - the angle unit's start values in cycles of their own and its iteration kept as a module in synthesis (RTL), gated scan chain ends, memory output buffers, the routed-driver repair, design repair in the test-mode sessions
   * - r24
     - ``make signoff RECORD=1`` in a clean checkout at c82be20, 8 threads
     - final database, GDS and sign-off, all by ``make signoff``
     - -0.313 placed, -0.008 after the tree's repair, -1.754 at global route and -0.344 after its repair, -1.489 routed and extracted, -0.014 after the routed repair (estimated), -0.275 final
     - -1.0, -0.01, -46.56, -1.60, -128.38, -0.01, -6.77 final (53 endpoints)
     - after the tree +0.052 slow, +0.025 fast; at global route -0.110 slow, -0.154 fast (5 endpoints); after the routed repair +0.077 slow, +0.039 fast; final +0.102 slow, -0.162 fast (2 endpoints); capture and shift -0.263 fast
     - 0, without the overflow allowance
     - the repair's routing 0 markers; the first antenna round's routing ended at 1 marker, a short on TopMetal1, left in the GDS
     - 1,573,948 (sign-off ``cell_area_um2``)
     - 98,087 placed cells (sign-off)
     - the angle unit's a+d and a-d in the start cycle and a registered start (RTL, 0bb6222); rebuffer chains on failing paths removed and the paths sized again after global route and in the routed repair, 10% electrical margin, 0.10 ns test-mode hold margin (c82be20); scan_out port buffers (bcfaffc) laid out
   * - r25
     - ``make signoff THREADS=8 RECORD=1`` in a clean checkout started at c9dfa2e; a13d70f taken in during synthesis, 8c7478f before the second routed round's routing
     - final database, GDS and sign-off, all by ``make signoff``
     - -0.313 placed, -0.008 after the tree's repair, -1.754 at global route and -0.344 after its repair, -1.489 routed and extracted, -0.014 after the first routed round (estimated), -0.327 once routed, +0.043 after the second round (estimated), -0.112 final
     - -1.0, -0.01, -46.56, -1.60, -128.38, -0.01, -6.36, 0.00, -0.11 final (1 endpoint)
     - at global route -0.110 slow, -0.154 fast (5 endpoints); after the first round +0.039 fast estimated and +0.039 once routed; final +0.203 slow, +0.099 fast
     - 0, without the overflow allowance
     - the first round's routings left 7 and 10 markers over covariance bank 3, clearing the marked nets raised them to 42; the second round ended at 63 markers there, left in the GDS
     - 1,577,440 (sign-off ``cell_area_um2``)
     - not recorded
     - two routed repair rounds, unchanged cells locked in the routed legalizations, unwired nets estimated in the test-mode sessions, 0.04 ns setup margin in the routed repair (c9dfa2e to a13d70f); marker clearing stops without progress (8c7478f)
   * - r26
     - ``make signoff THREADS=8 RECORD=1`` in a clean checkout at f9a8154
     - stopped in the first routed round's antenna routing, for lack of time in the session
     - as r25 up to the first routed round (the routed database's marker report byte for byte r25's); trial r26p on r25's routed database: -0.014 after the first round (estimated), -0.246 once routed, +0.043 after the second round (estimated)
     - as r25 up to there
     - trial r26p: +0.039 fast after the first round's repair (estimated), +0.042 once routed and cleared
     - 0, without the overflow allowance
     - routed database 0 markers; trial r26p: the first round ended at 2 shorts on TopMetal1 over covariance bank 3, which window clearing left; trial r26q cleared them with the TopMetal1 adjustment of 5cbde4e
     - not reached
     - not reached
     - hold repaired against the data nets' estimates too, a func hold session, a third routed round (f9a8154)
   * - r27
     - ``make signoff THREADS=8 RECORD=1`` in a clean checkout at ab2f0ce (empty pending list)
     - stopped in the first routed round's hold sessions, since its rounds and sign-off could not end within the session
     - as r25 up to the first routed round (the routed database's marker report byte for byte r25's); trial r27t on r25's routed database, 6 threads: -1.489 routed, +0.042 after the first round (estimated), -0.157 once routed, +0.040 after the second (estimated), -0.024 once routed, +0.027 after the third (estimated), -0.019 final (1 endpoint)
     - as r25 up to there; trial r27t -0.02 final
     - trial r27t: +0.039 fast after the first round (estimated), +0.038 once routed, +0.092 after the second round's routing, final +0.210 slow, +0.101 fast
     - 0, without the overflow allowance
     - trial r27t: every routing of the three rounds ended at 0 markers; antenna rounds 40 and 2 nets, then 2, then none
     - not reached
     - not reached
     - slow stages buffered in each routed round (3c41b66); converged rounds change nothing (a67fd10); the router's pin access kept within a routed session (9180254, not in r27)

   * - r28
     - ``make signoff THREADS=14 RECORD=1`` in a clean checkout at c0c8608 (empty pending list), taking in no commit
     - final database, GDS, views, sign-off and the project's own checks, all by ``make signoff``: SIGNOFF PASS, 29 passed; 8 of 8 make steps
     - -0.313 placed, -0.008 after the tree's repair, -1.754 at global route and -0.344 after its repair, -1.489 routed and extracted, +0.045 after the first routed round (estimated), -0.213 once routed, +0.040 after the second (estimated), -0.012 once routed, +0.044 after the third (estimated), +0.036 once routed; the fourth round converged; +0.036 final and at sign-off
     - -0.01 after the tree's repair, -46.56 and -1.60 at global route, -128.38 routed, -4.99 and -0.03 as routed after the first and second rounds, 0.00 final
     - at global route -0.110 slow, -0.154 fast (5 endpoints); fast +0.023 after the first round, +0.068 once the second was routed, +0.100 after the third; final +0.209 slow, +0.100 fast (sign-off +0.100 in func, capture and shift)
     - 0, without the overflow allowance
     - 0 markers after every routing of the four rounds; antenna rounds 44, 3, 0 nets in the first round, 5, 0 in the second, 1, 0 in the third; sign-off ``routing``, ``lvs``, ``drc`` (the kit's main rules) and ``antenna`` pass
     - 1,580,048 (sign-off ``cell_area_um2``)
     - 98,400 placed cells (sign-off)
     - slow stages from 0.8 ns of edge, a fourth routed round, converged from setup 0 as extracted (8217dcd); 14 threads
   * - r29
     - ``make signoff THREADS=14 RELEASE=1`` in a clean checkout at c74cbe1 (empty pending list), taking in no commit
     - final database, GDS, views, a release sign-off run and the project's own checks, all by ``make signoff``: SIGNOFF PASS, 30 passed; 9 of 9 make steps
     - as r28 at every stage, to the digit; +0.036 final and at sign-off
     - as r28
     - as r28; sign-off +0.100 fast in func, capture and shift
     - 0, without the overflow allowance
     - as r28: 0 markers after every routing, the same antenna rounds; sign-off ``routing``, ``lvs``, ``drc`` (the kit's main rules) and ``antenna`` pass
     - 1,580,048 (sign-off ``cell_area_um2``)
     - 98,400 placed cells (sign-off)
     - views with a port table a corner, check-views against the sign-off's port timing, the withdrawn macro checked in the views (c74cbe1); the flow's stages unchanged from r28
   * - r30
     - ``signoff run signoff/dfa.toml --release -j 6`` at b1a0b70 on r29's final database and GDS
     - SIGNOFF PASS, 30 passed; the release run of release 1.0
     - +0.036 (sign-off)
     - 0
     - +0.100 fast (sign-off)
     - not run (r29's layout)
     - sign-off ``routing``, ``lvs``, ``drc`` (the kit's main rules) and ``antenna`` pass
     - 1,580,048
     - 98,400
     - the bench of b1a0b70, with one sweep measured at the ports (2c0e558), on r29's layout
   * - r31
     - the kit's antenna deck with driver diffusion counted only on the layers that join it, on r29's GDS (KLayout, 4 threads)
     - report kept: 30 Ant.b items at 4 gates (``release_1_1.rst``)
     - not run
     - not run
     - not run
     - not run
     - 30 strict antenna items, ratios 201.2 to 208.0 of 200
     - r29's
     - r29's
     - 43 min 26 s
   * - r32
     - ``signoff run signoff/dfa_drc_extra.toml --only drc -j 6`` on r29's layout
     - stopped after 2 h 40 min, when memory ran out beside the release 1.1 runs
     - not run
     - not run
     - not run
     - not run
     - main decks 0 markers; extra decks LU.a, LU.d, LU.d1 and the metal rules 0 markers; the NWell/Activ deck and the LU.c and pSD deck had not ended
     - r29's
     - r29's
     - each extra deck flat on one thread
   * - r33
     - ``eco/place.tcl`` and ``eco/route.tcl`` at a first plan (every input diode kept) on r29's database
     - stopped in the route stage's first antenna round
     - not extracted
     - not extracted
     - not extracted
     - not run
     - 0 markers after detailed routing; ``check_antennas`` 9 input nets, each diode 42 to 160 um from its gate
     - not recorded
     - not recorded
     - far diodes taken out from r34 on (``ECO_DIODE_REACH``)
   * - r34
     - ``eco/`` stages of 64c02a4 on r29's database, router at 6 threads
     - final database, GDS and views of release 1.1
     - +0.037 final
     - 0.00
     - +0.209 slow, +0.100 fast final
     - not reported
     - 0 markers; antenna round 0 nets; ``check_antennas`` 0
     - 2,420,801 (``report_design_area``)
     - 98,400 and 1,096 new cells
     - 88 diodes, 84 spare clusters
   * - r35
     - ``signoff run signoff/dfa_eco.toml -j 6`` on r34, bench of release 1.0's RTL
     - killed by the kernel when memory ran out, after 19 checks
     - +0.037 (sign-off ``slack`` passed)
     - 0
     - sign-off ``slack`` passed
     - r34's
     - ``antenna`` passed; the own strict deck 0 items; ``frozen`` failed on two unused exceptions
     - r34's
     - r34's
     - the own deck on r29's GDS, in a sign-off run of its own, gave the same 30 items as r31
   * - r36
     - ``signoff run signoff/dfa_drc_extra.toml --only drc -j 4`` on r34's layout (release 1.1's GDS)
     - stopped with the session, its two longest decks not ended after 4 h
     - not run
     - not run
     - not run
     - not run
     - main decks 0 markers; extra decks LU.a, LU.d, LU.d1 and the metal rules 0 markers; the NWell and Activ deck and the LU.c and pSD deck not ended
     - r34's
     - r34's
     - each extra deck flat on one thread
   * - r37
     - ``make signoff THREADS=10 RECORD=1``'s steps in a clean checkout at aedc314 with r29's ``build/dfa``, run one by one after a memory shortage (``release_1_1.rst``)
     - release 1.0's sign-off and checks; release 1.1's layout, GDS, views, sign-off and checks
     - +0.036 release 1.0 (sign-off); +0.037 release 1.1 final and at sign-off (+0.037359)
     - 0
     - +0.100 fast, both releases (sign-off +0.10014 and +0.10017)
     - 0 markers, as r34
     - final DEF r34's byte for byte; ``routing``, ``lvs``, ``antenna`` and the own strict deck pass; the kit's main DRC rules pass; release 1.1 SIGNOFF PASS, 30 passed
     - 2,420,801 (``report_design_area``)
     - 98,400 and 1,096 new cells
     - release 1.1
   * - r38
     - ``signoff run signoff/dfa_eco.toml --release -j 14`` in r37's checkout on its layout, with its record
     - SIGNOFF PASS dfa_eco: 31 passed; not applicable: rebuilt, levels, faults; the release run of release 1.1
     - +0.037 (sign-off)
     - 0
     - +0.100 fast (sign-off)
     - not run (r37's layout)
     - ``routing``, ``lvs``, ``drc`` (the kit's main rules and the own strict deck) and ``antenna`` pass
     - 1,598,660 (sign-off)
     - r37's
     - ``record`` 17 of 17 against r37's figures
   * - r39
     - ``make eco-gds views THREADS=14`` at d381db0 with ``build/`` empty, on a new machine (``release_1_1.rst``)
     - release 1.0's final database, GDS and views, release 1.1's final database and GDS, in 3 h 18 min
     - -1.489 routed, -0.213 and -0.012 after the first two rounds (as r29); +0.037 release 1.1 at sign-off (r42)
     - r29's
     - +0.100 fast, release 1.1 at sign-off (r42)
     - 0
     - not run here; r42 and r43 judge release 1.1
     - r37's
     - r37's
     - both releases rebuilt from the committed files
   * - r40
     - ``signoff run signoff/dfa.toml --only lock,design,bench -j 1`` at d381db0
     - testbench on the RTL, 16 of 16 bench items passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - the testbench prints, for 24 acquisitions at 1, 2, 6 and 16 sweeps, 688 cycles beyond ``8,704 + S x 15,000`` from the last snapshot to the first weight beat in 20 (690 and 691 in the others, where ``res_ready`` was low), and 19 to 23 cycles beyond ``64/LAGS x 4,096`` from the first weight beat to the first result beat (21 in 13, one held by ``res_ready`` for 1,135), figures used in the specification's Cycle figures
   * - r41
     - a Verilator simulation of the RTL at d381db0 under a probe of the phase and beat edges, not kept in the repository
     - continuous acquisitions with one snapshot every second cycle and ``res_ready`` high, at ``LAGS`` 4, 8 and 16 with 1, 2 and 16 sweeps
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - every case: period 710 cycles above the specification's table, 688 cycles from the last snapshot to the first weight beat and 14 from the last weight beat to the first result beat beyond the fixed parts, phases of 8,715 (covariance), 518 (load) and ``64/LAGS x 4,096 + 9`` (passes) cycles
   * - r42
     - ``signoff run signoff/dfa_eco.toml --only timing -j 4`` at d381db0 on r39's release 1.1 layout
     - SIGNOFF PARTIAL, the 8 timing checks pass
     - +0.037 (+0.037359, r37's)
     - 0
     - +0.100 fast (+0.100174, r37's)
     - not run
     - not run
     - r37's
     - r37's
     - no slack row from ``scan_en`` in any mode at any corner; ``scripts/scan_enable_timing.py`` fails on the capture tables
   * - r43
     - ``make eco-signoff-run RECORD=1 THREADS=8`` at 5de4bfa on r39's release 1.1 layout, with the own checks of release 1.1
     - SIGNOFF PASS dfa_eco: 30 passed; not applicable: rebuilt, levels, faults, record (about an hour)
     - +0.037 (sign-off)
     - 0
     - +0.086 fast in capture (``scan_en``), +0.100 in func and shift
     - not run (r39's layout)
     - ``routing``, ``lvs``, ``antenna`` and ``drc`` (the kit's main rules and the own strict deck) pass
     - r37's
     - r37's
     - 10,326 ``SCE`` pins timed from ``scan_en`` at every corner, setup +23.47 ns, hold +0.086 ns; ``make eco-scan-enable``, ``eco-check-views`` and the other own checks of release 1.1 pass
   * - r44
     - ``signoff run signoff/dfa_eco.toml --release -j 14`` at 22c5386 on r39's release 1.1 layout, with r43's record
     - SIGNOFF PASS dfa_eco: 31 passed; not applicable: rebuilt, levels, faults; the release run of release 1.1 with ``scan_en`` timed in capture
     - +0.037 (sign-off)
     - 0
     - +0.086 fast (sign-off)
     - not run (r39's layout)
     - ``routing``, ``lvs``, ``antenna`` and ``drc`` pass
     - r37's
     - r37's
     - ``record`` 17 of 17 against r43's figures, 67 minutes
Setup at slow in func by stage, worst slack in ns, for the runs that reached
the clock tree from r16 on. Placed is the placement stage's last repair with
ideal clocks. Tree and global route give the stage's figure before and after
its own repair. Routed is the extraction that the routed repair reads, then
its estimate after the repair. Final is the flow's report on the final
database, and sign-off is the ``slack`` check.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - Tree
     - Global route
     - Routed
     - Final
     - Sign-off
   * - r16
     - -0.512
     - -0.999, -0.392
     - stopped
     - not reached
     - not reached
     - not reached
   * - r17
     - -0.512
     - -0.999, -0.392
     - -5.041, -2.693
     - -4.408, -2.630
     - -4.701 (every net routed again)
     - -4.701
   * - r17e
     - as r17
     - as r17
     - as r17
     - as r17
     - -2.369 (changed nets routed again)
     - not run
   * - r19
     - -0.512
     - -0.999, -0.392
     - -5.041, -2.693
     - stopped
     - stopped
     - stopped
   * - r20
     - -0.796
     - -2.806, -0.635
     - -1.544, -1.060
     - -2.077, -1.536
     - -1.914 final and sign-off
     - -1.914
   * - r23
     - -0.180
     - -0.827, -0.241
     - -1.155, -0.272
     - -2.236, -0.304
     - -0.690
     - -0.690
   * - r24
     - -0.313
     - -1.283, -0.008
     - -1.754, -0.344
     - -1.489, -0.014
     - -0.275
     - -0.275
   * - r25
     - -0.313
     - -1.283, -0.008
     - -1.754, -0.344
     - -1.489, -0.014; second round -0.327, +0.043
     - -0.112
     - -0.112
   * - r26 (stopped), trial r26p
     - -0.313
     - -1.283, -0.008
     - -1.754, -0.344
     - -1.489, -0.014; second round -0.246, +0.043 (trial r26p)
     - not reached
     - not reached
   * - r27 (stopped), trial r27t
     - -0.313
     - -1.283, -0.008
     - -1.754, -0.344
     - -1.489, +0.042; second round -0.157, +0.040; third round -0.024, +0.027 (trial r27t)
     - -0.019 (trial r27t)
     - -0.019 (trial r27t, sign-off run with ``--only``); +0.057 after a fourth round (trial r27u, sign-off run with ``--only``: routing, lvs, drc, antenna, slack, electrical and clocks pass)

   * - r28
     - -0.313
     - -1.283, -0.008
     - -1.754, -0.344
     - -1.489, +0.045; second round -0.213, +0.040; third round -0.012, +0.044; fourth round +0.036, converged
     - +0.036
     - +0.036 (SIGNOFF PASS)
   * - r29
     - -0.313
     - -1.283, -0.008
     - -1.754, -0.344
     - as r28 in every round
     - +0.036
     - +0.036 (SIGNOFF PASS, a release run); r30 on its layout +0.036 (SIGNOFF PASS, release)
The records of the runs that decided something are the other files in this
folder: ``first_synthesis.rst`` (size and LAGS), ``placed_timing.rst`` (the
adders, fanout trees and product stages), ``yosys_reading.rst`` (the bench
on the RTL as yosys reads it), ``clock_tree.rst`` (the
memories clocked ahead of their registers, the test clock and the clock
fanout), ``routed_repair.rst`` (the routed repair and the sign-off's corner
parasitics) and ``covariance_routing.rst`` (the routing over the covariance
stack), ``reset_recovery.rst`` (the staged core reset) and
``angle_iteration.rst`` (setup in the eigensolver's angle unit), and
``release_1_1.rst`` (runs r31 to r37, the change of release 1.1).
``r10p_worst_paths.txt`` is from r10p, ``r14_worst_paths.txt`` and
``r14_final.png`` (the final GDS, Metal2 to Metal5, with the router's markers
in red) from r14, ``r17_worst_paths.txt`` and ``r17_final.png`` (the final
GDS, no marker left) from r17, and ``r20_worst_paths.txt`` (written by
``scripts/worst_paths.py`` from r20's sign-off run), ``r23_worst_paths.txt``
from r23's sign-off run, ``r24_worst_paths.txt`` from r24's, ``r25_worst_paths.txt`` from r25's, ``r29_worst_paths.txt`` from r29's, and
``final.png`` and ``final_small.png`` (drawn by ``scripts/layout_boxes.tcl``
and ``scripts/layout_picture.py``, the commands of ``make picture``, by unit)
from r28 (r25's until r28 replaced them), and ``r27t_worst_paths.txt`` and ``r27t_final.png`` (drawn the same
way, 900 pixels wide) from trial r27t's layout and its sign-off run with
``--only``, and ``r27u_worst_paths.txt`` from trial r27u's, and ``r28_worst_paths.txt`` from run r28's sign-off run. ``memory_outputs.rst`` gives the memory
output buffers.

Run r29 is ``make signoff THREADS=14 RELEASE=1`` in a clean checkout at
c74cbe1 with ``build/`` empty and the pending list empty, 14 threads, taking
in no commit. Its sign-off step is a release run. It ended ``SIGNOFF PASS
dfa: 30 passed; not applicable: frozen, rebuilt, levels, faults``
(``record`` compared 17 of 17 items with r28's ``signoff.csv``) and make's
nine steps passed (views, the sign-off run, check-views, the macro,
floorplan and clock checks, the scan shift simulation and both four-state
simulations), in 3 h 51 min: synthesis to the GDS 2 h 53 min, views 7
minutes, the sign-off run 42 minutes with r30 beside it, the project's own
checks 10 minutes. Every stage log up to the final database equals r28's
once the checkout's path and the tools' time and memory figures are taken out, the final DEF is byte for byte
r28's, the final netlist equals r28's once its header is left out, and every figure of the sign-off's report equals r28's but the RTL
simulation's time. ``r29_worst_paths.txt`` is from its sign-off run and is
r28's with the run's name changed. check-views compared 1,359 Liberty arcs a
corner (largest differences below 0.1 ps on setup and hold, 0.0896 ns on an
output at slow) and 1,647 to 1,649 port slacks a corner with the sign-off's
(the views' sessions 0.040 ns below to 0.458 ns above them at slow), and
every one of its ten faulty copies failed. The withdrawn-macro check read ten
files, the views' netlist, GDS, LEF and three Liberty files among them.

Run r30 is ``signoff run signoff/dfa.toml --release -j 6 --out
build/signoff/release`` in a clean checkout at b1a0b70, whose ``build/dfa``
held only r29's ``1_synth.v`` and final files (database, GDS, DEF, netlist,
SPEF), started once r29's GDS was written and run beside r29's sign-off. The
commits from c74cbe1 to b1a0b70 change no file that a stage of the flow reads
(the latency target and unit benches, the top-level bench's sweep at the
ports, the documents, comments of the view check and views script, and the
port timing table's script), so r29's layout is that of b1a0b70. The latency
target, a step of ``make signoff`` from b1a0b70 on, was not run in r29 or r30;
the CI dry run at 2c0e558 passed it. It ended
``SIGNOFF PASS dfa: 30 passed; not applicable: frozen, rebuilt, levels,
faults`` in 52 minutes, with every figure equal to r29's, ``record`` 17 of 17,
and ``drc`` noting that the kit's extra rules are not run in a release of over
10,000 cells and that density was not checked. Its bench and gate-level runs
used the bench of b1a0b70 and measured one sweep at the ports as 15,000 cycles.
It is the release run of release 1.0.

Run r28 is ``make signoff THREADS=14 RECORD=1`` in a clean checkout at
c0c8608 with ``build/`` empty and the pending list empty, 14 threads, taking
in no commit. It ended ``SIGNOFF PASS dfa: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` and make's eight steps passed, in
4 h 4 min: synthesis to the routed database 1 h 11 min, the four routed
rounds 46, 34, 34 and 10 minutes, the final stage and GDS 3 minutes, views,
the sign-off run and the project's own checks 46 minutes. Its figures up to
the routed database equal r24's and r25's to the digit, though r25 ran at 8
threads. The routed rounds are in ``routed_repair.rst`` (Run r28). ``final.png``
and ``final_small.png`` were drawn from its final database by ``make picture``.
A ``signoff run signoff/dfa.toml --release -j 6`` on r28's layout, in the same
checkout and with r28's recorded figures, ended ``SIGNOFF PASS dfa: 30 passed;
not applicable: frozen, rebuilt, levels, faults`` (``record`` compared 17 of
17 items; ``drc`` notes that the kit's extra rules are not run in a release of
over 10,000 cells and that density was not checked). It is not the release
run: r28's commit precedes the views' per-corner SPEF, per-mode SDC and their
check.

Run r27 is ``make signoff THREADS=8 RECORD=1`` in a clean checkout at
ab2f0ce with ``build/`` empty and the pending list empty, 8 threads. Synthesis
to the routed database took 1 h 37 min, with trial r27t beside it, and its
marker report is byte for byte r25's. It was stopped in the first routed
round's hold sessions: by trial r27t's pace its three rounds and the sign-off
would have ended about 35 minutes after this session's landing. Trial r27t
ran 3c41b66's routed rounds on a copy of r25's routed database at 6 threads
(``routed_repair.rst``, Slow stages and the converged round).

Run r26 is ``make signoff THREADS=8 RECORD=1`` in a clean checkout at
f9a8154 with ``build/`` empty, 8 threads, taking in no commit. Synthesis to
the routed database took 1 h 25 min, with trial r26p running beside it; the routed
database's marker report is byte for byte r25's, and the first routed
round's four repair sessions gave trial r26p's figures to the digit. It was
stopped in the first round's antenna routing, since its three routed rounds
and the sign-off could not end within the session; trial r26p, about 80 minutes
ahead of it on a copy of r25's routed database, stands for its routed stage
(``routed_repair.rst``, Run r26 and trial r26p).

Run r25 is ``make signoff THREADS=8 RECORD=1`` in a clean checkout started
at c9dfa2e with ``build/`` empty. While it ran, three commits were pulled
into the checkout: 4112a47 and a13d70f during synthesis (the routed stage's
single-net estimate and the order of its estimates; the placement and tree
stages read c9dfa2e's ``backend.tcl``, whose difference is not called
there) and 8c7478f before the second routed round's routing (marker
clearing stops without progress). Synthesis to the routed database took
1 h 11 min and gave r24's figures to the digit; the first routed round
took 1 h 53 min (its routing, two antenna rounds and three marker
clearings), the second 1 h 11 min, the final stage, GDS and views 6 min.
Make's sign-off step then runs ``make gds`` as a make of its own, which
judged the stages by content again: ``backend.tcl`` had changed with
8c7478f, so it placed the design again and built the tree again
(``5_place.odb`` and ``6_cts*.odb`` were rewritten) and was stopped in the
global-route stage. ``7_grt.odb`` and every later database, the final
netlist and the GDS are those of the run. The sign-off run was then started
by hand with ``--record`` on that layout (``signoff run signoff/dfa.toml -j 8
--record``); make's later steps (macro, floorplan and clock checks, scan
shift, the four-state simulations) did not run for r25. Pulling a commit
that changes a stage's input into a running checkout makes every later make
of that checkout build the stage again, so a run takes in no commit once
started. The routed stage's records are in ``routed_repair.rst`` (sections
Run r25, first routed round, and Run r25, second routed round and final).

Run r24 is ``make signoff THREADS=8 RECORD=1`` in a clean checkout at
c82be20, with ``build/`` empty at its start, from synthesis to the sign-off
with ``--record`` (synthesis to the routed database 1 h 24 min, the routed
repair, its routing and the antenna rounds 44 min, the sign-off run 46 min).
The sign-off read SIGNOFF FAIL: 25 passed; ``routing`` and ``lvs`` failed on
one short that the first antenna round's routing left; ``slack`` and
``electrical`` open. The views, the macro, floorplan and clock checks, the
scan shift on the final netlist and both four-state simulations ran by their
make targets (results in the README). Against r23, the setup miss fell from
-0.690 to -0.275 ns, and the angle unit's operand paths left the worst list;
new misses came from the routing after the routed repair: func hold at fast
(-0.162 ns), test-mode hold on ``scan_in[0]`` (-0.263 ns), two capacitance
and five slew pins, and the short. Their causes and the next changes are in
``routed_repair.rst`` (section Run r24) and ``angle_iteration.rst``.

Run r23 is ``make signoff`` in a clean checkout at b8ad610, with ``build/``
empty at its start and 8 threads, from synthesis to the GDS (synthesis to the
routed database 1 h 23 min, the routed repair, its routing and the antenna
rounds 52 min). Make's own sign-off step started once the GDS was written,
without ``--record``; it was stopped, and the sign-off run was started again
with ``--record`` into ``build/signoff/r23``, so that one run judged the
layout and recorded its figures in ``runs/signoff.csv``. The views, the macro,
floorplan and clock checks and both four-state simulations passed by their
make targets. The scan shift check failed there on the chain tracer of
b8ad610, which did not follow a port that a cell drives directly (each
``scan_out`` hangs on its gate's net, written as an assign); it was run again
on r23's final netlist with the tracer of 2bff71e (``make scan-sim``).
While r23's sign-off was pending, the scan check was first started as ``make
final-scan`` from another checkout with ``DFA_BUILD`` set to r23's build
folder. That checkout's platform folder differs, so make rebuilt synthesis,
floorplan, scan insertion, grid and placement into r23's folder, and was
stopped in the tree stage. The rewritten ``1_synth.v`` has the same checksum
as the trial synthesis of the same RTL and settings; ``2_floorplan.odb`` to
``5_place.odb`` of r23 are the rebuilt ones. The tree, global route, routed
and final databases, the final netlist and the GDS, which the sign-off reads,
were not touched.

Run r20 is ``make signoff`` in a clean checkout at 833c603, with ``build/``
empty at its start and 8 threads, from synthesis to the GDS (synthesis to
the routed database 2 h 3 min, the routed repair, its routing and two
antenna rounds 1 h 14 min). Once the GDS was written, make was stopped and
the sign-off run was started by hand with ``--record``, so that one run of
44 minutes judged the layout and recorded its figures in
``runs/signoff.csv``; the views, the macro, floorplan and clock checks and
the four-state reset simulation then ran by their make targets, and all
passed. The scan shift simulation ran on r20's final netlist with the bench
of 4998093, which loads the memory models after the flush (at 833c603 the
capture check fails on that bench artifact, ``doc/verification.rst``). The
sign-off ends SIGNOFF FAIL: ``rtl`` fails on the correlator's power operand
chain, ``antenna`` fails only on its pending row, which had nothing left to
hold, and slack, clocks and electrical are open.

Run r17 is one uninterrupted ``make signoff`` in a clean checkout at 71cd2d9,
with ``build/`` empty at its start. Its sign-off run ends SIGNOFF FAIL only on
pending rows that r17 answers (rtl, routing, drc and lvs, all passing) and on
the missing ``runs/signoff.csv`` (record); make's own summary of the steps
was 5 passed, 2 failed (the sign-off run and the project's clock check). A
second full sign-off run on the same layout, ``signoff run signoff/dfa.toml
--record`` with the pending list rewritten for r17, ends SIGNOFF OPEN (25
passed; antenna, slack, clocks and electrical open, all on the pending list)
and wrote ``runs/signoff.csv``, the figures that the sign-off's record check
holds later runs to.

Run r14 is not one uninterrupted ``make signoff`` at one commit. It kept
r13's clean checkout and the databases from synthesis to detailed routing,
which the commits after c08fbdd do not change in content; since make judged
those stages by date at the time, their outputs were re-dated once before
``make signoff`` was run again at cd1abc3. Its first routing of the repair
was stopped (738,778 markers, see ``routed_repair.rst``), ``make signoff``
was run again at 35a786c, and the commits up to 366b21f (content stamps,
the sign-off's time-outs) were taken in while it routed. Their content stamps
were written for the checked-out sources and dated before the stage outputs,
so that the sign-off run and the checks found the layout current. The repair stage, its routing,
the final stage, the GDS, the views, the sign-off run and the project's
checks all ran in that checkout from ``make signoff``. Synthesis has changed
since (5a8a4d8), so a run at a later commit starts again from synthesis.
