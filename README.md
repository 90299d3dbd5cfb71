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

![final layout, run r29](runs/final_small.png)

Final layout of run r29 by unit, routing left out (`runs/final.png`, drawn by
the commands of `make picture`): memories blue, covariance orange,
eigensolver green, beamformer violet, correlator yellow, capture and window
light blue, result teal, control grey, clock tree black, pass-through stages
red. Window banks along the north edge, covariance banks south-west,
matrices A and V south-east.

The block is **signed off**, and **release 1.0** is commit b1a0b70. Run r29,
`make signoff THREADS=14 RELEASE=1` in a clean checkout at c74cbe1 with
`build/` empty and the pending list empty, taking in no commit, built the
layout, the GDS and the hand-off views and ended `SIGNOFF PASS dfa: 30
passed; not applicable: frozen, rebuilt, levels, faults` in a release run,
and make's nine steps (views, the sign-off run, the view check, the macro,
floorplan and clock checks, the scan shift simulation on the final netlist
and both four-state simulations) passed, 9 of 9, in 3 h 51 min. Run r30,
`signoff run signoff/dfa.toml --release` at b1a0b70 on r29's final database
and GDS, ended `SIGNOFF PASS dfa: 30 passed` with the same figures. The
commits from c74cbe1 to b1a0b70 change no file that the stages up to the GDS
read, touch the views script and the view check in comments only, and add
the bench's sweep at the ports, the documents and the latency target. That
target is a step of `make signoff` from b1a0b70 on, so r29 did not run it;
CI runs it too, and the CI dry run at 2c0e558 passed it. Setup
at slow in func is +0.036 ns (`u_eigen.u_angle.y_shift_low_inverse[1]` to
`u_eigen.u_angle.x[31]`), hold +0.100 ns at fast in func, capture and shift,
no router marker, no antenna net, no LVS difference, no pin over a Liberty
limit, and the kit's main DRC rules pass (its extra rules and density are not
run: see the table). r29's figures, its final DEF and its worst paths equal
those of r28 (c0c8608), whose record `runs/signoff.csv` holds and which the
release runs compared 17 of 17 items with. The worst paths are in
`runs/r29_worst_paths.txt`, the picture above is r29's layout, and the runs
are recorded in `runs/runs.rst` (Run r29, Run r30) and
`runs/routed_repair.rst` (Run r28, Run r29).

The hand-off views and the integration notes are in `build/dfa/views` of a
`make signoff` and in `doc/integration.rst` and `doc/window_banking.rst`.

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
| Antenna | no violation | none (sign-off `antenna`): 20 nets as first routed; antenna rounds of 44, 3, 0 nets in the first routed round, 5, 0 in the second, 1, 0 in the third. The memories' LEFs carry no antenna values, so nets into them are not judged by this check; the kit's stricter antenna deck was not run on the GDS | r29, r30 (r28 the same) |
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
| Capture and read latencies | 2 and 3 cycles | 2 and 3: `make latency` (unit benches at the window's write port, the banks' pins and the beamformer's operand registers; 8 faulty RTL copies each fail) and the RTL assertions in every bench run on RTL; not measured at the ports, which show neither (`doc/verification.rst`, Latencies and throughput) | CI dry run at 2c0e558 |
| One sweep at the ports | at most 16,000 cycles | 15,000 from the last snapshot to the first weight beat across sweep counts, equal to `SWEEP_CYCLES` and the model, on RTL and netlists | r30 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode | built by r29's `make signoff`; check-views passes: LEF against the DEF, 1,359 Liberty arcs a corner within 5 ps (setup, hold) and 0.10 ns (outputs) of their sessions' port timing, 1,647 to 1,649 port slacks a corner within the band of `doc/integration.rst` of the sign-off's; 10 faulty copies fail | r29 |
| Test clock | APB registers with the core in capture and shift | 2.50 ns mean (2.35 to 2.65 ns) against the core's 2.60 ns in capture, placement parasitics | r11 tree, d17ae1a |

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

Open at release 1.0, each written down here and in the records:

- Timing at global route is not met before detailed routing starts (r29,
  as r24, r25 and r28: -0.344 ns setup at slow and -0.154 ns hold at fast after
  the global-route stage's repair). The closure plan wants setup and hold
  at 0 or better in every mode and corner at global route before detailed
  routing; the flow does not hold routing back on it, and the routed rounds
  close the difference instead (`runs/runs.rst`, second table).
- The kit's extra DRC rules and the density rules were not run on the GDS
  (the sign-off leaves them out at this size). The memories' LEFs carry no
  antenna values, so nets into them can break the antenna rule in the GDS
  while the antenna check passes. The kit's antenna deck with driver
  diffusion no longer counted as a diode (the stricter copy that the
  sign-off's notes on closing give) was run on r28's GDS as a probe: its
  report holds 30 items, rule Ant.b on Metal3 to TopMetal2, at 8 gate
  polygons, two each at about (1723.5, 175), (1521.8, 1328), (1240.0, 1314)
  and (106.8, 319) um, which are 4 cell inputs or fewer; their nets, ratios
  and drivers were not read, and the probe's log ends at its last rule
  without a closing line. They are open.
- The crossing nets over covariance bank 3 (its pin edge faces south) are routed within TopMetal1's
  tracks by 5cbde4e, not removed at their cause in the floorplan; a macro
  move would first need a review row.
- The largest legalization moves of the first routed round, 174.8 um in
  its func session and 175.7 um in its capture session (r28, as in earlier
  runs), are not explained. In the func session they are by a cell that the
  session inserted: cells that existed before it moved 15.7 um at most (a
  probe on r28's `8_route.odb` and the session's database); which inserted
  cell, and why, was not read, and the capture session was not probed.
- Runs r28 and r29 used 14 threads and gave the same figures; runs up to
  r27 used 8. r28's figures through the routed database equal r24's and
  r25's to the digit, but a run at another thread count is not claimed to
  repeat them.
- The capture and read latencies are measured in the unit benches of `make
  latency` on the RTL at LAGS 4 only, not on a netlist and not at the ports,
  which the specification gives no event for. In the sign-off's bench runs
  only the RTL assertions guard them, and those miss four of the eight faulty
  RTL copies (a stage added to the window's write path, or added to or
  removed from its read data register, or added to the read data and the
  step tags together), which the unit benches catch. The eigensolver's unit
  bench (`tb_eigen`), which checks every sweep interval, is run by no target
  (`doc/verification.rst`, Latencies and throughput and Known weaknesses).

The planned size is corrected in the specification
(`doc/specification.rst`, section Correlator lags and size): the block is
about twice the estimate at every accepted LAGS.

## Tools

The project needs the machine's `signoff` command, which is its sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/dfa.toml` signs the block off. It also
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
release 1.0) took 19 minutes at 8 threads and passed 9 of 9. CI stops at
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
| `make signoff` | the whole level from a clean checkout to GDS and views, the full sign-off run and the project's own checks on the final layout; with `RECORD=1` the sign-off run records its figures in `runs/signoff.csv`, with `RELEASE=1` it is a release run (`signoff run --release`) |
| `make picture` | the layout pictures in `runs/` |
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
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | the project's own checks, the port timing table of the integration notes and the layout picture |
| `doc/` | specification, interface, design review, verification, window banking, integration notes |
| `runs/` | run table, run records, layout picture and worst paths |
