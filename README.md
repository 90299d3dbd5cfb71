# dfa: direction-finding acquisition engine

The block captures a 256-snapshot window of 16 subarray channels, builds the
16x16 spatial covariance, finds its eigenvectors by cyclic Jacobi rotations,
forms four beams from the dominant eigenvectors and tests each beam for a
32-symbol BPSK header. Weights and detection results leave on a 128-bit
valid/ready stream, and software controls the engine over APB4. The beam
controller's 192-bit weight-broadcast bus crosses the block on two register
stages. It is one flat level in IHP SG13G2 at 115 MHz, with ten SRAM macros.
Its window is rebanked onto four single-port 512x32 macros, because the memory
release withdrew the single-port 512x64.

![final layout of release 1.1, run r37](runs/final_small.png)

Final layout of release 1.1, run r37, by unit, routing left out
(`runs/final.png`, drawn by the commands of `make picture
PICTURE_BUILD=build/dfa_eco`): memories blue, covariance orange, eigensolver
green, beamformer violet, correlator yellow, capture and window light blue,
result teal, control grey, clock tree black, pass-through stages red, spare
clusters magenta, release 1.1's diodes orange. Window banks along the north
edge, covariance banks south-west, matrices A and V south-east. Release 1.0's
layout is the same without the spares and diodes.

**Release 1.1** is an engineering change on release 1.0's routed database:
antenna diodes where the kit's strict antenna deck and the block's inputs
need them, 84 tied spare clusters for metal-only fixes, antenna values in the
LEF view, and assertions that catch every faulty RTL copy of `make latency`
(the specification, section Release 1.1 engineering change; `eco/`).
Run r37 built and signed it off: `make signoff THREADS=10 RECORD=1`'s
steps in a clean checkout at aedc314, with release 1.0's build copied from
r29 (make found it up to date), run one by one after a memory shortage had
stopped the first attempt (`runs/release_1_1.rst`). Release 1.0's sign-off
ended `SIGNOFF PASS dfa: 29 passed` with r29's figures, and release 1.1's
`SIGNOFF PASS dfa_eco: 30 passed; not applicable: rebuilt, levels, faults, record`. The change kept release 1.0's pins, outline, clock tree,
placement and logic (`frozen`, the spares excepted), the strict antenna
deck finds nothing in release 1.1's GDS against 30 items in release 1.0's,
setup is +0.037 ns at slow and hold +0.100 ns at fast, and the project's own
checks on release 1.1 (views with antenna values, macros, floorplan with the
spares counted, clocks, scan with the spare flops apart, both four-state
simulations, latency and metal density) passed. Run r38,
`signoff run signoff/dfa_eco.toml --release` in r37's checkout on its
layout, compared with the record that r37 wrote (committed in
`runs/signoff.csv`), ended `SIGNOFF PASS dfa_eco: 31 passed; not applicable: rebuilt, levels, faults` in 67 minutes, the release run of
release 1.1. The kit's two longest extra DRC decks are open (see below).

Release 1.1's sign-off times the switch of `scan_en` in capture: its
capture mode reads `eco/capture_scan_enable.sdc` after release 1.0's
capture constraints and leaves `scan_en` free, and its capture SDC view
carries the same constraints (the specification, section Scan enable in
capture). Release 1.0's stage scripts and layout stay as they were. Run r39
rebuilt both releases from the committed files on a new machine. On that
layout, run r42 at d381db0 found no path from `scan_en` in any mode at any
corner, and run r43, `make eco-signoff-run RECORD=1` at 5de4bfa, ended
`SIGNOFF PASS dfa_eco: 30 passed; not applicable: rebuilt, levels, faults, record`, with all 10,326 `SCE` pins (10,319 scan flops and seven clock
gates) timed from `scan_en` at slow, typical and fast: setup +23.47 ns at
slow, hold +0.086 ns at fast, which is now the block's worst hold slack. The
project's own checks on release 1.1 passed on r39's layout with the views
of 5de4bfa, and run r44, `signoff run signoff/dfa_eco.toml --release` at
22c5386 with r43's record, ended `SIGNOFF PASS dfa_eco: 31 passed; not
applicable: rebuilt, levels, faults` (`runs/release_1_1.rst`, Run r42 and
run r43).

**Release 1.0** is commit b1a0b70, signed off. Run r29,
`make signoff THREADS=14 RELEASE=1` in a clean checkout at c74cbe1 with
`build/` empty and the pending list empty, taking in no commit, built the
layout, the GDS and the hand-off views and ended `SIGNOFF PASS dfa: 30
passed; not applicable: frozen, rebuilt, levels, faults` in a release run,
and make's nine steps (views, the sign-off run, the view check, the macro,
floorplan and clock checks, the scan shift simulation on the final netlist
and both four-state simulations) passed, 9 of 9, in 3 h 51 min. Run r30,
`signoff run signoff/dfa.toml --release` at b1a0b70 on r29's final database
and GDS, ended `SIGNOFF PASS dfa: 30 passed` with the same figures. Setup
at slow in func is +0.036 ns (`u_eigen.u_angle.y_shift_low_inverse[1]` to
`u_eigen.u_angle.x[31]`), hold +0.100 ns at fast in func, capture and shift,
no router marker, no antenna net, no LVS difference, no pin over a Liberty
limit, and the kit's main DRC rules pass. r29's figures, its final DEF and its
worst paths equal those of r28 (c0c8608), whose record `runs/signoff.csv`
holds. The worst paths are in `runs/r29_worst_paths.txt`, and the runs are
recorded in `runs/runs.rst` (Run r29, Run r30) and `runs/routed_repair.rst`
(Run r28, Run r29).

The hand-off views of release 1.1 are in `build/dfa_eco/views` of a `make
signoff` (release 1.0's in `build/dfa/views`), and the integration notes in
`doc/integration.rst` and `doc/window_banking.rst`.

How it closed: from r17's SIGNOFF OPEN, the covariance pair registers and
the staged core reset (the specification's RTL freeze section, rows C1 to C6
of `doc/design_review.rst`), the global router's capacity over the memories,
hold repair in every mode before routing, and a routed stage of up to four
rounds of extraction, repair and routing of the changed nets only. Each
round repairs hold against the data nets' placement estimates as well as
against the extraction (f9a8154), clears router markers by routing every
net near them again (76939ab), keeps its guides within the TopMetal1 tracks
over covariance bank 3 that the detailed router can use (5cbde4e), gives
each logic gate that drives an edge slower than 0.8 ns on a path within
0.2 ns of its setup limit a buffer beside it (3c41b66, 8217dcd), keeps the
router's pin access within a session (9180254), and changes nothing once
its input meets (a67fd10). In r28 the routed database read -1.489 ns; the
rounds read -0.213, -0.012 and +0.036 ns as routed and extracted, and the
fourth found nothing to do (`runs/routed_repair.rst`, Run r28).

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup at slow_1p08V_125C, 5% OCV, 0.26 ns uncertainty, ideal clocks | no worse than -0.43 ns | WNS -0.27 ns, TNS -0.68 ns, 7 endpoints (r10p); -0.180 ns, 9 endpoints (r23); -0.313 ns, 7 endpoints, at the placement stage's last repair (r24) | r10p, fafb5c4; r23, b8ad610; r24, c82be20 |
| Setup after the clock tree, propagated clocks | slack >= 0 | -0.008 ns after its repair, 2 endpoints, TNS -0.01 ns (r23: -0.241 ns) | r24, c82be20; r28 and r29 the same to the digit |
| Hold after the clock tree, slow and fast | >= 0 | +0.052 ns and +0.025 ns in func after its repair | r24; r28 and r29 the same |
| Setup and hold at global route | slack >= 0 | not met: setup -1.754 ns before and -0.344 ns after the stage's repair (12 endpoints; r23: -1.155 and -0.272 ns), hold -0.110 ns slow, -0.154 ns fast (5 endpoints); detailed routing is not held back on these figures, and the routed rounds close them | r24; r28 and r29 the same |
| Routed setup, slow, func, extracted (sign-off `slack`) | slack >= 0 | +0.036 ns (`u_eigen.u_angle.y_shift_low_inverse[1]` to `u_eigen.u_angle.x[31]`), 0 of 78,928 timed endpoints failing; recovery +0.325 ns; pclk met; r25: -0.112 ns on 1 endpoint | r29 at c74cbe1, r30 at b1a0b70 (r28 the same) |
| Routed hold, fast, every mode | >= 0 | +0.100 ns at fast in func, capture and shift (`u_covariance.parked_i[0][24]` to bank 0 `A_DIN[24]`), +0.209 ns at slow; met at typical | r29, r30 (r28 the same) |
| Removal in every mode | >= 0 | met in every mode and corner (sign-off `slack`; +1.313 ns at slow in func) | r29, r30 (r28 the same) |
| Detailed routing (sign-off `routing`) | no marker | pass: 0 markers after every routing of the four rounds, 0 opens of 98,502 signal nets, 0 shorts; the sign-off notes that the router's checker skips some LEF58_ENCLOSURE rules (r25: 63 markers over covariance bank 3) | r29, r30 (r28 the same) |
| Antenna | no violation | none (sign-off `antenna`): 20 nets as first routed; antenna rounds of 44, 3, 0 nets in the first routed round, 5, 0 in the second, 1, 0 in the third. The kit's strict antenna deck (driver diffusion counted only on the layers that join it) finds 30 Ant.b items at 4 gates, ratios 201.2 to 208.0 of 200, which release 1.1 mends | r29, r30 (r28 the same); strict deck r31 |
| Power and static IR drop (sign-off `power`, `ir`) | drop at most 3% | pass; 73.12 mW from the workload at typical; static drop 0.083% (0.99 mV) on VSS and 0.074% on VDD, fed at the assumed chip-grid crossings | r29, r30 (r28 the same) |
| Gate-level bench, equivalence, structure, crossings, register comparison (sign-off) | pass | pass; `rtl` proves every output, clock, reset and macro input and 9,719 of 10,721 registers, with 1,002 of 34,810 compare points on 20,000 random cycles, not a full proof | r29, r30 (r28 the same) |
| Clocks (sign-off `clocks`) | port registers within 0.5 ns of the mean, clock slew 150 ps | pass: clk port registers within 0.124 ns at slow in func, pclk within 0.024 ns; clock slew 63.2 ps at typical | r29, r30 (r28 the same) |
| Slew, capacitance and fanout (sign-off `electrical`) | within the Liberty limits | met in every mode and corner: worst slew bank 1 `A_DIN[52]` 0.582 of 0.595 ns at slow, worst capacitance 292 of 300 fF, fanout 8 of 8 | r29, r30 (r28 the same) |
| LVS | clean | pass, 12 of 12 items; the memories are the kit's black boxes, not checked inside (r25: 1 short from the routing) | r29, r30 (r28 the same) |
| DRC | clean | the kit's main rules pass (3 of 3 items; memories as the kit's black boxes); the extra rules are not run, as the sign-off leaves them out over 10,000 cells (their NWell/Activ and latch-up decks did not finish in 3.7 hours on r14), and density is not checked: both stay unchecked | r29, r30 (r28 the same) |
| Global-route overflow | 0 | 0 without the overflow allowance | r24; r28, r29 |
| Project's own checks on the final layout | pass | withdrawn-macro and macro count, floorplan (the fixed outline, 53.3% utilization at the floorplan), pins, layers and chains, the clock check at slow, typical and fast (no register or memory pin on a branch net, least memory lead 0.525 ns at slow and 0.243 ns at fast), both four-state simulations and the scan shift simulation on the final netlist pass, and the withdrawn macro is absent from the hand-off views too; `make signoff` ends 9 passed, 0 failed | r29 (r28 the same) |
| Size | about 33,000 placed instances (estimate) | 74,044 logic cells, 152,402 synthesized cells with buffers and ties, 98,400 placed cells (sign-off) | r29, r30 (r28 the same) |
| Synthesized logic cells (sign-off `size`) | at most 99,000 | 74,044 | r29, r30 (r28 the same) |
| Macros | at most 10, none withdrawn | 10, none withdrawn | r29, r30 (r28 the same) |
| Outline | die at most 3,832,900 um2 | die 2,762.88 x 1,387.26 um (3,832,830 um2) around a 2,743.68 x 1,372.14 um core, fixed since bfe3b5b | r29, r30 (r28 the same) |
| One sweep of 120 rotations | at most 16,000 cycles | 15,000 (`FIGURE sweep_cycles`) | r29, r30 (r28 the same) |
| One verification pass | at most 4,096 cycles | 4,096 (`FIGURE pass_cycles`) | r29, r30 (r28 the same) |
| Bench against the model | every beat equal | 12 of 12 runs pass | r29, r30 (r28 the same) |
| Coverage (sign-off `coverage`) | 90% of lines and branches | 99.87% and 99.84% | r29, r30 (r28 the same) |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 14 of 20, each survivor with its reason (`doc/verification.rst`) | r29, r30 (r28 the same) |
| Scan | 8 chains, balanced within one flop | 8 chains of 1,289 or 1,290 flops, pass-through left out, each end gated by `test_mode`, each `scan_out` buffered, shift and capture simulated on the final netlist | r29 (r28 the same) |
| Memory clocks | balanced with their registers | fed 0.525 ns or more ahead of their read registers at slow and 0.243 ns or more at fast, inside the bands derived from the memories' hold | r29 (r28 the same) |
| Capture and read latencies | 2 and 3 cycles | 2 and 3: `make latency` (unit benches at the window's write port, the banks' pins and the beamformer's operand registers); with release 1.1's assertions every one of the 8 faulty stage copies stops the top-level bench on an assertion and every one of 32 lost-reset copies fails its `reset_core` run; not measured at the ports, which show neither (`doc/verification.rst`, Latencies and throughput) | CI dry run at 54c9cd5 |
| One sweep at the ports | at most 16,000 cycles | 15,000 from the last snapshot to the first weight beat across sweep counts, equal to `SWEEP_CYCLES` and the model, on RTL and netlists | r30 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode | built by r29's `make signoff`; check-views passes: LEF against the DEF, 1,359 Liberty arcs a corner within 5 ps (setup, hold) and 0.10 ns (outputs) of their sessions' port timing, 1,647 to 1,649 port slacks a corner within the band of `doc/integration.rst` of the sign-off's; 10 faulty copies fail | r29 |
| Test clock | APB registers with the core in capture and shift | 2.50 ns mean (2.35 to 2.65 ns) against the core's 2.60 ns in capture, placement parasitics | r11 tree, d17ae1a |

### Release 1.1

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frozen layout (sign-off `frozen`) | pins, pin order, outline, clock tree, placement and logic of release 1.0 kept | pass, 7 of 7: no change to pins, pin order, outline or placement; the clock tree and logic differ only by the 84 spare flops, which are the one exception (`spare_*`); diodes and fill are physical cells, in which the check finds no change | r37 |
| Strict antenna deck (own deck of release 1.1's sign-off) | no item | none on release 1.1's GDS (r35, r37); 30 Ant.b items at 4 gates on release 1.0's (r31), and the same 30 from the sign-off's own deck in a `--only drc` run on release 1.0's GDS, stopped for memory before its main decks ended | r31, r35, r37 |
| Diodes on the gates that the strict deck lists and on the block's inputs | a diode beside each | 6 on the listed gates and matrix A pins; 82 more input gates get one and 19 had one; 414 input gates in full rows have no free site within 20 um and none | r34, r37 |
| Spare cells | about 1% of the standard-cell area, every unit, none over a memory or in the corridor, tied, `dont_touch` | 84 clusters of 8 gates and 4 ties, 15,700 um2 (0.99%), on a 155.0 um lattice; counted by master, unconnected and in place (floorplan check), spare flops in no chain (scan check) | r37 |
| Setup and hold, every mode and corner (sign-off `slack`) | >= 0 | met: setup +0.037 ns at slow in func (`u_eigen.u_angle.y_shift_low_inverse[1]` to `u_eigen.u_angle.x[31]`; release 1.0 +0.036 ns), hold +0.086 ns at fast in capture (`scan_en`), +0.100 ns in func and shift, +0.209 ns at slow; recovery and removal met | r43 (r37 and r42 the same without the `scan_en` paths) |
| Scan-enable paths in capture (sign-off `slack`, `make eco-scan-enable`) | >= 0, `scan_en` 10 ns after the scan clock edge at most | met: all 10,326 `SCE` pins timed from `scan_en` at slow, typical and fast; worst setup +23.47 ns at slow (`u_eigen_clock_gate`), worst hold +0.086 ns at fast (`u_covariance.bank_register[92]`); before the change none was timed in any mode (r42) | r43 at 5de4bfa; r42 at d381db0 |
| Slew, capacitance, fanout (sign-off `electrical`) | within the limits | met: worst slew bank 1 `A_DIN[52]` 0.582 of 0.595 ns at slow, worst capacitance 292 of 300 fF, fanout 8 of 8, as in release 1.0 (r35 on the same layout) | r37 |
| Antenna values in the LEF view | every signal pin | 880 of 883 pins (`pprot[2:0]` reach nothing); check-views recomputes them from the final database, 5,563 values, largest difference below 0.000001 um2; the Liberty views hold to their sessions as in release 1.0 (1,359 arcs a corner) | r37 |
| The kit's extra DRC rules | no marker | on release 1.1's GDS the main decks and four of the six extra decks (LU.a, LU.d, LU.d1 and the metal rules) find no marker; the NWell and Activ deck (181 rules) and the LU.c and pSD deck had not ended after 4 h, and are not run; on release 1.0's GDS the same four extra decks and the main decks found none, and the two long decks had not ended after 2 h 40 min | r32, r36 |
| Metal density, no fill in the GDS | reported | 29.3% Metal1, 14.8% Metal2, 22.1% Metal3, 14.6% Metal4, 15.7% Metal5, 13.7% TopMetal1, none on TopMetal2: below the kit's global minimum on every layer, for the chip's fill | r34 (r37 the same GDS) |
| Latency assertions | every faulty copy of `make latency` fails the top-level bench | 8 of 8 stage copies and 32 of 32 lost-reset copies fail; the synthesis front end reads the patched copy as `rtl/` | r37 (`make latency`), CI dry run at 54c9cd5 |
| Eigensolver unit benches (`tb_eigen`, `tb_angle`, `tb_rotate`) | pass, in CI | pass in `make latency` | r37, CI dry run at 54c9cd5 |

`signoff/pending` is empty: r29 and r30 signed off with no pending row, no waiver
and no relaxed limit. No limit of the locked set was found to misstate the
requirements, and no item is open on the sign-off command itself.

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the
bit-exact reference model and its vectors (`model/`, `tests/cases/`), the full
RTL (`rtl/`), the bench with coverage and mutants, the constraints of the
three modes, the technology setup without the withdrawn macro, and the flow
from synthesis through placement, clock tree, global and detailed routing to
the GDS and the hand-off views, as the project's own stages. The project's
own checks are the withdrawn-macro and macro-count check, the floorplan,
pin, layer and scan check, the clock insertion, skew and memory-lead check,
the four-state reset simulation of the netlist, the four-state simulation
of the RTL over whole acquisitions and core resets, and the scan shift
simulation (`doc/verification.rst`), and the capture and read latencies in the
datapath unit benches (`make latency`). The layout is signed off by runs r29
and r30 (see above).

RTL freeze is declared at commit 8dbd6c0 (see the specification, section RTL
freeze): later RTL changes need a reason from a report, a review finding or a
failing test. Synthesized, the frozen RTL has 73,657 logic cells (1,109,558
um2 without abc's buffers and ties) and 822,000 um2 of macros, and places as
87,833 instances (run r10p). Since 5a8a4d8 synthesis keeps every register
under its RTL name and code, which gives 73,864 logic cells (1,114,936 um2)
and 10,534 flip-flops from the same RTL (CI dry run). Five changes after
the freeze, each with its reason in the specification's RTL freeze table,
followed from r17, r20 and r23: the staged core reset release with the
datapath registers that need no reset, the covariance pair registers, the
load shift over two cycles, the angle unit's run start values in cycles of
their own with its iteration kept as a module in synthesis, and the angle
unit's a+d and a-d taken in its start cycle with a registered start. The first two were
reviewed as rows C1 to C6 of `doc/design_review.rst`. Synthesis maps arrays
without a reset to registers of their RTL words (a3a4bd4), which the
register comparison needs.

Open at release 1.1, each written down here and in the records:

- Release 1.1's release run r38 ran in r37's checkout at aedc314 with
  r37's record and on r37's layout. The configuration that times `scan_en`
  in capture (5de4bfa) was signed off by r43 with `--record`, whose
  figures `runs/signoff.csv` holds, and its release run r44 at 22c5386 on
  r39's layout ended `SIGNOFF PASS dfa_eco: 31 passed; not applicable:
  rebuilt, levels, faults` (record 17 of 17). r43 and r44 ran the sign-off
  and release 1.1's own checks on r39's layout; release 1.0's sign-off run
  and own checks were not run again on r39, whose routed rounds and
  release 1.1 timing equal r29's and r37's.
- `eco/view_sdc.tcl` repeats six lines of `flow/tcl/view_sdc.tcl`, since
  release 1.0's stage scripts stay as they are; `eco/final.tcl` likewise
  repeats the write and extraction lines of `flow/tcl/final.tcl`.
- The kit's extra DRC decks for NWell and Activ (181 rules) and for LU.c,
  LU.c1 and pSD.e to pSD.g had not ended after 2 h 40 min on release 1.0's
  GDS (run r32, stopped when memory ran out) and after 4 h on release
  1.1's (run r36), so they stand as not run. The other four extra decks and the main rules found no
  marker on either. The GDS carries no fill, and its metal density is below
  the kit's global minimum on every layer (`doc/integration.rst`, Metal
  fill), for the chip's fill to meet.
- 414 of the 515 gates on the block's inputs have no diode inside the block,
  because the rows near the snapshot and pass-through pins leave no free
  site within 20 um of them; a distant diode made the antenna worse (run
  r33). The LEF view gives the chip's router their nets' antenna values,
  which are whole-net totals by layer rather than the part that each layer
  joins to the pin.
- A metal-only fix that uses a spare flop must join it to a clock leaf of
  the right domain and clock gate and time the block again, and 952 of the
  1,744 leaf nets are at the fanout limit of 8; the cluster's `sg13g2_buf_16`
  can split a full leaf. No fix has been tried on the spares.
- Timing at global route is not met before detailed routing starts (r29,
  as r24, r25 and r28: -0.344 ns setup at slow and -0.154 ns hold at fast after
  the global-route stage's repair). The closure plan wants setup and hold
  at 0 or better in every mode and corner at global route before detailed
  routing; the flow does not hold routing back on it, and the routed rounds
  close the difference instead (`runs/runs.rst`, second table).
- The crossing nets over covariance bank 3 (its pin edge faces south) are
  routed within TopMetal1's tracks by 5cbde4e, not removed at their cause in
  the floorplan; a macro move would first need a review row.
- The largest legalization moves of the first routed round, 174.8 um in
  its func session and 175.7 um in its capture session (r28, as in earlier
  runs), are not explained. In the func session they are by a cell that the
  session inserted: cells that existed before it moved 15.7 um at most (a
  probe on r28's `8_route.odb` and the session's database); which inserted
  cell, and why, was not read, and the capture session was not probed.
- Runs r28, r29 and r39 used 14 threads and gave the same figures; runs up
  to r27 used 8. Release 1.1's router runs at 6 threads whatever `THREADS` is,
  and r34 and r37 gave the same layout.
- The capture and read latencies are measured in the unit benches of `make
  latency` on the RTL at LAGS 4 only, not on a netlist and not at the ports,
  which the specification gives no event for. Release 1.1's assertions stand
  only in the patched copy of the RTL, which the sign-off of release 1.1 and
  `make latency` run; release 1.0's bench runs and the mutants use `rtl/`.
  The window's write assertion checks the bank address only, so a stage on
  the write data or enable alone is caught by the unit bench alone; the
  beamformer's select assertion restates the select; reset-value assertions
  cover the covariance's window read sequence, its store read path and the
  eigensolver's load only; two of the lost-reset copies are caught only by
  resets at fixed cycles of the load phase; and each faulty copy runs one
  top-level test on one seed (`doc/verification.rst`, Known weaknesses).

The planned size is corrected in the specification
(`doc/specification.rst`, section Correlator lags and size): the block is
about twice the estimate at every accepted LAGS.

## Tools

The project needs the machine's `signoff` command, which is its sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/dfa.toml` signs release 1.0 off, and
from `signoff run signoff/dfa_eco.toml` release 1.1. It also
needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in
slang front end, Verilator, Icarus Verilog, Python 3 and the IHP SG13G2 kit
under `$PDK_ROOT`.

## Test command

    bash .ci/run

It runs `make ci`: synthesis, floorplan, scan, grid and placement with the
placed timing report; `signoff run --early` on the placed database; the
withdrawn-macro and macro-count check on the netlist and DEF; the floorplan
and scan check; the four-state reset simulation of the synthesized netlist;
and the scan shift simulation of the placed netlist. Beside these, from the
start, it runs the sign-off groups lock, design, bench, coverage and mutants
on the RTL, the four-state simulation of the RTL and the latency target
(`make latency`), since synthesis keeps
one core busy for most of its time and the simulations would otherwise wait
for it. Each of those prints its log when it ends. The run ends with a line
`N passed, N failed`. A CI dry run at 2c0e558 took 24 minutes at 4 threads,
beside run r29, and passed 9 of 9 steps, and one at 91ba46d (the records of
release 1.0) took 19 minutes at 8 threads and passed 9 of 9. From release
1.1 on, the latency step also applies release 1.1's assertions to a copy of
the RTL, runs the top-level bench on 40 faulty copies and runs the
eigensolver's unit benches, 8 minutes in all at 2 jobs. The dry runs at
54c9cd5 and 93a143b took 41 and 26 minutes at 4 threads on a machine loaded
by release 1.1's layout, sign-off and DRC runs, and passed 9 of 9. CI stops at
placement, since the layout to GDS takes about three hours (r29 at 14 threads:
synthesis to the routed database in 1 h 1 min, the four routed rounds 1 h 49 min,
the final stage and GDS 3 minutes) and the views, the sign-off run and the
project's own checks 58 minutes more.

## Make targets

| Target | Result |
|---|---|
| `make vectors` | regenerates `tests/cases/` from the model |
| `make model-selftest` | the model's own checks |
| `make bench`, `make mutants` | sign-off groups on the RTL |
| `make platform` | the generated platform copy in `build/platform` |
| `make synth floorplan scan grid place cts grt route eco final gds` | the stages, each saving a database in `build/dfa`; `eco` is the repair on the routed database |
| `make place-timing` | placed timing report |
| `make early` | `signoff run --early` on the placed database |
| `make views` | GDS, LEF abstract, Liberty, SPEF for slow, typical and fast, netlist and the SDC of each mode in `build/dfa/views` (`doc/integration.rst`, Hand-off views) |
| `make check-views` | the views held to the final DEF and netlist, each Liberty view's arcs to its session's port timing and that to the sign-off's port slacks (tolerances in `doc/integration.rst`, Hand-off views), with its self-test on faulty copies; run after the sign-off run |
| `make check-macros`, `make check-floorplan`, `make check-clocks` | the project's own layout checks |
| `make xsim`, `make xsim-rtl`, `make scan-sim` | the four-state reset simulation of the netlist, the four-state simulation of the RTL and the scan shift simulation |
| `make latency` | the capture and read latencies in the datapath unit benches, with a self-test of RTL copies that must fail (`doc/verification.rst`, Latencies and throughput) |
| `make eco-place eco-route eco-final eco-gds eco-views` | release 1.1's stages on release 1.0's final database, each saving a database in `build/dfa_eco`, and its views with antenna values in `build/dfa_eco/views` |
| `make eco-deck`, `make eco-rtl` | the strict antenna deck for release 1.1's sign-off, written from the kit's deck into `build/dfa_eco/decks`, and release 1.0's RTL with release 1.1's assertions (`eco/rtl.patch`) in `build/dfa_eco/rtl`, shown to read the same in synthesis |
| `make eco-signoff-run` and the `eco-` checks | release 1.1's sign-off (`signoff/dfa_eco.toml`) and the project's own checks on its layout, views and netlist, with the spare cells counted; `make eco-scan-enable` holds the sign-off's capture tables to a path from `scan_en` at every `SCE` pin |
| `make drc-extra` | the kit's extra DRC rule decks on release 1.1's GDS through the sign-off's drc check (hours; outside `make signoff`) |
| `make signoff` | both releases from a clean checkout: release 1.0's layout, GDS, views, sign-off run and own checks, then release 1.1's change, GDS, views, sign-off run and own checks; with `RECORD=1` the sign-off runs record their figures in `runs/signoff.csv`, with `RELEASE=1` they are release runs (`signoff run --release`) |
| `make picture` | the layout pictures in `runs/`, of release 1.1 with `PICTURE_BUILD=build/dfa_eco` |
| `make ci` | all that CI runs |

The flow runs at a fixed `THREADS` (CI and the recorded runs up to r27 use 8, r28 14), since
placement and routing repeat exactly only at one thread count.

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | one module per file, with the angle unit's iteration (`dfa_cordic_step`) beside `dfa_angle`; SRAMs, clock gate, clock mux and synchronizers behind `dfa_sram_*`, `dfa_clock_gate`, `dfa_clock_mux`, `dfa_sync`, `dfa_reset_sync`, `dfa_reset_stage` |
| `tb/` | the top-level bench, twelve runs |
| `tests/` | vectors from the model (`cases/`), unit benches (`units/`), gate-level simulations (`gates/`), cell models for them (`models/`) |
| `model/` | reference model and vector generator |
| `flow/` | platform generator, ORFS synthesis settings, SDC by mode, Tcl stages |
| `eco/` | release 1.1's stages, settings, listed antenna gates and the assertions' patch |
| `signoff/` | sign-off configurations of release 1.0 (`dfa.toml`), release 1.1 (`dfa_eco.toml`) and the extra DRC rules (`dfa_drc_extra.toml`), their shared part, locked limits, pending list |
| `scripts/` | the project's own checks, the port timing table of the integration notes and the layout picture |
| `doc/` | specification, interface, design review, verification, window banking, integration notes |
| `runs/` | run table, run records, layout picture and worst paths |
