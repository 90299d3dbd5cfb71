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

![final layout, run r20](runs/final_small.png)

Final layout of run r20 by unit, routing left out (`runs/final.png`, drawn by
`make picture`): memories blue, covariance orange, eigensolver green,
beamformer violet, correlator yellow, capture and window light blue, result
teal, control grey, clock tree black, pass-through stages red. Window banks
along the north edge, covariance banks south-west, matrices A and V
south-east.

The block is **not signed off**. Run r20 built the layout with the RTL of
833c603 from a clean checkout by `make signoff` to the GDS, and its sign-off
run (`signoff run signoff/dfa.toml --record`, started by hand once the GDS
was written, so that one run both judged and recorded the figures) ends
SIGNOFF FAIL: 24 checks passed, slack, clocks and electrical are open on
the pending list, `rtl` fails on the register names of one correlator chain
(listed in `signoff/pending` since), and `antenna` fails only because its
pending row had nothing left to hold. Against r17, the covariance store
read no longer crosses the memory stack (setup -4.701 to -1.914 ns), the
staged core reset meets recovery (-2.221 to +0.379 ns), hold is met in
every mode (+0.038 ns at fast), no net breaks an antenna rule (143 in r17),
no register hangs on a clock branch net, and the project's clock check
passes. Routing, DRC (the kit's main rules), LVS, power, IR drop, the
bench, gate-level simulation, equivalence, structure, crossings, mutants,
coverage and the constraint checks pass. What is left: setup in the
eigensolver's angle unit (one CORDIC iteration per cycle,
`runs/angle_iteration.rst`), slew and capacitance on the covariance pair
sums routed round the stack, the port-register skew of one scan chain end,
and the register naming of the correlator's power operand chain.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup at slow_1p08V_125C, 5% OCV, 0.26 ns uncertainty, ideal clocks | no worse than -0.43 ns | WNS -0.27 ns, TNS -0.68 ns, 7 endpoints (r10p); with the synthesis that keeps every register, -0.76 ns, TNS -4.75 ns, 21 endpoints, on a 23-buffer repair chain (5a8a4d8), and with banks 1 and 2 parted -0.53 ns, TNS -2.87 ns, 14 endpoints (106c141); with the staged reset and the pair registers -0.796 ns at the placement stage's last repair, worst in u_beam (r20) | r10p, fafb5c4; CI dry runs at 5a8a4d8 and 106c141; r20 |
| Setup after the clock tree, propagated clocks | slack >= 0 | -0.635 ns after its repair, TNS -14.83 ns, 53 endpoints (r17: -0.392 ns) | r20, 833c603 |
| Hold after the clock tree, slow and fast | >= 0 | +0.058 ns and +0.035 ns in func after its repair | r20, 833c603 |
| Setup and hold at global route | slack >= 0 | setup -1.544 ns before and -1.060 ns after the stage's repair (51 endpoints; r17: -5.041 and -2.693 ns), hold -0.004 ns slow, -0.285 ns fast (19 endpoints) | r20, 833c603 |
| Routed setup, slow, func, extracted (sign-off `slack`) | slack >= 0 | -1.914 ns, 87 endpoints, TNS -65.74 ns, all in the eigensolver's angle unit (r17: -4.701 ns); recovery +0.379 ns (r17: -2.221 ns); pclk met | r20, 833c603 |
| Routed hold, fast, every mode | >= 0 | +0.038 ns in func, capture and shift (r17: -0.072 and -0.134 ns) | r20 |
| Hold and removal in capture and shift | >= 0 | hold +0.038 ns at fast, removal met | r20 |
| Detailed routing (sign-off `routing`) | no marker | 0 router markers after the first routing, after the repair's routing and after each antenna round; sign-off: no marker, open or short on 97,677 nets | r20 |
| Antenna | no violation | none: 45 nets after the repair's routing, 1 after the first antenna round, 0 after the second (r17: 143) | r20 |
| Power and static IR drop (sign-off `power`, `ir`) | drop at most 3% | 72.3 mW from the workload, drop 0.069% (0.82 mV) on VSS and 0.068% on VDD, fed at the assumed chip-grid crossings | r20 |
| Gate-level bench, equivalence, structure, crossings, register comparison (sign-off) | pass | gate-level bench, equivalence, structure and crossings pass; `rtl` proves every output, clock, reset and macro input but finds 32 of 10,692 registers' next states different, all in the correlator's power operand chain, whose bits synthesis names differently since it lost its reset (`signoff/pending`) | r20 |
| Clocks (sign-off `clocks`) | port registers within 0.5 ns of the mean, clock slew 150 ps | clock-pin slew 51.6 ps at most; port registers of clk 0.723 ns at slow and 0.577 ns at typical on 3 of 791 (the first flop of scan chain 0, deep in the covariance clock) | r20 |
| LVS | clean | clean | r20 |
| DRC | clean | clean on the kit's main rules (590 rules); the extra rules are left out, as a release leaves them out over 10,000 cells (their NWell/Activ and latch-up decks did not finish in 3.7 hours on r14), and density is not checked | r20 |
| Global-route overflow | 0 | 0 without the overflow allowance | r20 |
| Project's own checks on the final layout | pass | withdrawn-macro and macro count, floorplan (the fixed outline, 53.0% utilization), pins, layers and chains, the clock check at slow, typical and fast (no register on a branch net, least memory lead 0.556 ns at slow and 0.266 ns at fast), the four-state reset simulation and the scan shift simulation pass; the scan shift ran on r20's final netlist with the bench of 4998093, since the bench of 833c603 loaded the memory models before the flush | r20 |
| Size | about 33,000 placed instances (estimate) | 73,530 logic cells, 153,762 synthesized cells with buffers and ties (r20) | r20 |
| Synthesized logic cells (sign-off `size`) | at most 99,000 | 73,530 | r20 |
| Macros | at most 10, none withdrawn | 10, none withdrawn | r20 |
| Outline | die at most 3,832,900 um2 | die 2,762.88 x 1,387.26 um (3,832,850 um2) around a 2,743.68 x 1,372.14 um core, fixed since bfe3b5b | r20 |
| One sweep of 120 rotations | at most 16,000 cycles | 15,000 (`FIGURE sweep_cycles`) | r20 |
| One verification pass | at most 4,096 cycles | 4,096 (`FIGURE pass_cycles`) | r20 |
| Bench against the model | every beat equal | 12 of 12 runs pass | r20 |
| Coverage (sign-off `coverage`) | 90% of lines and branches | 99.87% and 99.84% | r20 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 14 of 20, each survivor with its reason (`doc/verification.rst`) | r20 |
| Scan | 8 chains, balanced within one flop | 8 chains of 1,273 or 1,274 flops, pass-through left out, shift and capture simulated on the final netlist | r20 |
| Memory clocks | balanced with their registers | fed 0.56 to 1.16 ns ahead of their read registers at slow and 0.27 to 0.55 ns at fast, inside the bands derived from the memories' hold | r20 |
| Test clock | APB registers with the core in capture and shift | 2.50 ns mean (2.35 to 2.65 ns) against the core's 2.60 ns in capture, placement parasitics | r11 tree, d17ae1a |

Every open item stands in `signoff/pending` with its figure.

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
simulation (`doc/verification.rst`).

RTL freeze is declared at commit 8dbd6c0 (see the specification, section RTL
freeze): later RTL changes need a reason from a report, a review finding or a
failing test. Synthesized, the frozen RTL has 73,657 logic cells (1,109,558
um2 without abc's buffers and ties) and 822,000 um2 of macros, and places as
87,833 instances (run r10p). Since 5a8a4d8 synthesis keeps every register
under its RTL name and code, which gives 73,864 logic cells (1,114,936 um2)
and 10,534 flip-flops from the same RTL (CI dry run). Three changes after
the freeze, each with its reason in the specification's RTL freeze table,
followed from r17 and r20: the staged core reset release with the datapath
registers that need no reset, the covariance pair registers, and the load
shift over two cycles. The first two were reviewed as rows C1 to C6 of
`doc/design_review.rst`.

Open, each with its figure in `signoff/pending` from the sign-off of r20:
routed setup at slow (-1.914 ns), all of it in the eigensolver's angle unit,
whose CORDIC iteration does a barrel shift and a 32-bit add in one cycle
(`runs/angle_iteration.rst`); slew and capacitance on the covariance pair
sums that the routing lays round the memory stack; the port-register skew
of clk at one scan chain end; and the register comparison of the
correlator's power operand chain. The load shift of the eigensolver is
split over two cycles in the RTL (11a6b3b), and synthesis maps the arrays
without a reset to registers of their RTL words (a3a4bd4), the fix for the
register comparison; neither has been laid out yet. A CI dry run with both
passed in 22 minutes at 4 threads.
The records of this round are `runs/covariance_routing.rst` (setup across
the stack), `runs/reset_recovery.rst`, `runs/clock_tree.rst` (branch nets
and the memory lead band), `runs/angle_iteration.rst` and `runs/runs.rst`.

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
on the RTL and the four-state simulation of the RTL, since synthesis keeps
one core busy for most of its time and the simulations would otherwise wait
for it. Each of those prints its log when it ends. The run ends with a line
`N passed, N failed`. CI stops at placement, since the layout to GDS takes
about three hours at 8 threads (r17: synthesis to the routed database in 1 h
46 min, the routed repair and its routing 1 h, the final stage, GDS and
views 10 minutes) and the sign-off run 40 minutes more.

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
| `make views` | GDS, LEF abstract, Liberty for slow, typical and fast, netlist, SDC and SPEF in `build/dfa/views` |
| `make check-macros`, `make check-floorplan`, `make check-clocks` | the project's own layout checks |
| `make xsim`, `make xsim-rtl`, `make scan-sim` | the four-state reset simulation of the netlist, the four-state simulation of the RTL and the scan shift simulation |
| `make signoff` | the whole level from a clean checkout to GDS and views, the full sign-off run and the project's own checks on the final layout; with `RECORD=1` the sign-off run records its figures in `runs/signoff.csv` |
| `make picture` | the layout pictures in `runs/` |
| `make ci` | all that CI runs |

The flow runs at a fixed `THREADS` (CI and the recorded runs use 8), since
placement and routing repeat exactly only at one thread count.

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | one module per file; SRAMs, clock gate, clock mux and synchronizers behind `dfa_sram_*`, `dfa_clock_gate`, `dfa_clock_mux`, `dfa_sync`, `dfa_reset_sync`, `dfa_reset_stage` |
| `tb/` | the top-level bench, twelve runs |
| `tests/` | vectors from the model (`cases/`), unit benches (`units/`), gate-level simulations (`gates/`), cell models for them (`models/`) |
| `model/` | reference model and vector generator |
| `flow/` | platform generator, ORFS synthesis settings, SDC by mode, Tcl stages |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, design review, verification, window banking, integration notes |
| `runs/` | run table, run records, layout picture and worst paths |
