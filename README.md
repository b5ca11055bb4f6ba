# Gedrite-DFR

Gedrite-DFR is the OTU4 receive deframer of one line port of a 400G
packet-optical transport chip. It takes the four OTL4.4 lanes from the SerDes
gearbox, bit-deinterleaves them into 20 logical lanes, frames and deskews them
in SRAM, sends the aligned and descrambled OTU4 through the neighbouring
RS(255,239) decoder, demaps up to eight (at the level `dfr10`, ten) ODU2, ODU2e or ODUflex tributaries from
the corrected ODU4 by GMP, delineates GFP-F packets, and delivers everything on
one 128-bit valid/ready egress stream. It is one flat hardened level, `dfr`
(top module `dfr_top`), in ASAP7 reduced to seven metal layers, at 1.0 GHz,
with ten two-port 128 x 64 register-file macros.

<img src="doc/layout.png" alt="Layout run 44" width="480">

The picture (`make picture`, layout run 44) shows the deskew macros in two
columns west of centre, the elastic-buffer macros in three columns in the east
facing their logic, and the placed cells coloured by unit.

## Status

**Neither level is signed off.**

- Both levels have layouts on the RTL whose GFP hunt resumes in the same
  word after a failed core header (commit a716c21), each with a grid under
  30% of the M6 and M7 tracks counted with the spacing beside a wide strap:
  layout run 44 of `dfr` and run 45 of `dfr10`. Both were rebuilt from an
  empty build folder with the files of commit 8f796b9, with the same final
  slack, and each rebuilt its seven committed views byte for byte.
- `dfr` (eight contexts, CONTEXTS = 8, the allowed value nearest the planned
  cell count): one `make signoff SIGNOFF_FLAGS=--record` with the files of
  commit e11c437 (the testbench with the new lane and context checks) on
  layout run 44 ended SIGNOFF OPEN, with 28 checks passed and only the two
  `ir` items open under their `tool:` reason (7.04% and 6.68% at 7.4 mW a
  register file). Its figures equal those in `runs/signoff.csv`.
- `dfr10` (ten contexts, section below): one `make -f dfr10.mk signoff
  SIGNOFF_FLAGS=--record` on layout run 45 (files of commit 4f37862) ended
  SIGNOFF OPEN, with 28 checks passed and only its two `ir` items open under
  the same `tool:` reason (7.47% and 6.58% at 7.4 mW a register file). The
  sign-off's design, bench, coverage, mutant and gate-level checks passed
  again with the testbench of commit e11c437; its whole sign-off was not run
  again.

## Targets and results

Figures are of the whole sign-off of layout run 44 (RTL a716c21, files of
commit e11c437, figures in `runs/signoff.csv`) and of the project's own checks
in the same `make signoff`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | +39.9 ps worst slack, TNS 0, both modes (the flow's report: +42.45) | sign-off `slack` |
| Hold | 8 ps uncertainty, SS and FF | +8.4 ps worst (FF), both modes | sign-off `slack` |
| Port budgets | lanes 400 ps, FEC 650 ps, egress 550 ps, APB 4.0 ns, scan 3.0 ns | met in both modes | sign-off `slack`, `sdc` |
| Throughput | one word per cycle, 1,020 cycles a frame | 1,020 | sign-off `bench`, run `workload` |
| Lane skew | at least 180 ns | 1,184 bits (211 ns), derived for every lane arrangement, held by run `lanes` | specification, Data flow; runs record r10 |
| Demapping latency | at most 9 cycles to the elastic-buffer write | 5 (the append, asserted); bank write within 248 cycles of wait, derived and checked in every run | specification, Elastic-buffer write |
| No ring overflow, `egress_ready` high | interface, Egress | 200 of 200 random and 14 of 14 constructed slot tables on RTL 32c1f70 (the resume fix changes no elastic-buffer logic); no proof for every table | `make eb-tables`, `make eb-constructed` |
| Static IR drop | 3% a rail, 2.0 mW a macro | VDD 2.44%, VSS 2.72% (own check, workload power); the sign-off reads 7.04% and 6.68% at 7.4 mW a macro | `make ir-drop`; sign-off `ir` (open, `tool:`) |
| Grid share of tracks | under 30% on M6 and M7 | 28.6% and 28.7% | `scripts/grid_share.py` |
| Layers | M1 to M7 | no shape on V7 to V9 | `scripts/check_gds_layers.py`, sign-off `routing` |
| DRC, LVS | clean | pass | sign-off `drc`, `lvs` |
| SLVT share | at most 32% of cells | 2.8% | `scripts/slvt_share.py` |
| Outline | 1.5 : 1, die at most 32,500 um2 | 220.22 x 147.54 um (32,493 um2), 59% final | `scripts/check_outline.py`, sign-off `goals` |
| Cells | ceiling 100,000 | 82,913 after synthesis, 95,096 final (82,725 in the sign-off's count, buffers and ties aside) | sign-off `size`; the flow's final netlist |
| Coverage | 90% of lines and branches | 99.45% of lines, 98.83% of branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20; survivors below | sign-off `mutants` |
| Gate-level simulation | every run on both netlists | 24 of 24 items | sign-off `gatesim` |
| Equivalence | final netlist against the RTL | equivalent (exit 0) | sign-off `equiv`, `rtl`; `make equiv-final` |
| Scan | every flop in a chain of at most 600 | 41 chains, 585 flops at most, a pattern flushed through each | `scripts/scan_flush.py` |
| Unknowns after reset | no control output unknown | none | `scripts/reset_unknowns.py` |
| Hand-off views | equal to those rebuilt, ports within 3 ps of flat timing | rebuilt 7 of 7; ports within 1.16 ps of flat timing on every port and edge | sign-off `rebuilt`; `make port-timing`, `make views-check` |

## Open items

- The sign-off's static drop (`ir`) solves 7.4 mW a register file, its own
  Liberty power plus the 2.0 mW of the limits. A negative figure, which could
  bring a macro to 2.0 mW, stops it with "power.macro_mw: fakeregfile_128x64
  must be a macro of the layout, with a power above zero". The rows of both
  levels stand in `signoff/pending` with a `tool:` reason, and the own drop
  check at 2.0 mW a macro stands in.
- No proof shows that a ring never overflows for every slot table; random and
  constructed tables pass (specification, Elastic-buffer write).
- No proof shows that the GFP resume covers every arrangement of up to four
  core headers in a word; the directed cases of run `gfp_hunt` and the random
  GFP runs pass.
- Mutant draws 12, 21, 107 and 108 survive the sign-off's check at `dfr` (28
  of 30, 18 of 20): 12 differs only beyond the stated skew, 21 and 107 change
  only bytes that the interface leaves undefined, and 108 is proved to change
  no output of the deskew read (`make mutant-proof`). At `dfr10` draws 12 and 106 survive (29 of 30, 19 of 20):
  106 (an extra byte enable beyond the fill end) is proved to change no output
  of the accumulator as the elastic-buffer write sees it (`make
  mutant-proof`), and 12 (context 6's stored read offset without the core
  reset) shows at no port by reading, but its unit proof ended undecided
  after 1,800 s, so it has neither a test nor a proof (runs record r14).
- The testbench's runs took 81 s in all in the sign-off's bench at `dfr10`
  (files of e11c437, with other runs sharing the machine), over the 40 s that
  keeps gatesim and mutants quick. They took 46 s in CI on commit 4f37862,
  and run `lanes` has since grown by 19% of simulated time.
- The skew limit is derived for even valid patterns on the lanes; uneven
  patterns are not simulated at the limit.
- Verilator 5.046 loses entries of a queue in an array of queues whose size is
  not a power of two when a method is called on the element; the testbench
  goes through helpers, checked at time zero (runs record r12). The project's
  own bench targets build with Poppy's engine unless told otherwise; with plain
  Verilator a build takes about 28 minutes.
- `dfr10` copies `dfr`'s constraints and synthesis script (only the bridge's
  pattern and the top differ).
- At `dfr` global routing leaves an overflow of 6 on adjusted capacity (7
  edges, each with a free track); detailed routing ends with no violation.
- The clock tree's insertion at `dfr` is about 40 ps longer than at release
  1.3 (mean 322.8 ps at SS on run 44 against 284.7 ps on run 36 built again).
  The tree builder made it so when the GFP resume added 140 registers (a
  weaker root buffer and one more level); timing closes and the views carry
  it, so the tree stands as built (runs record r14).

## Ten-context level

The level `dfr10` is the same RTL with ten contexts, for a line port that
serves a 10x10G muxponder (ten ODU2 on all 80 slots). Its top `dfr10_top`
holds `dfr_top` as `u_dfr` with CONTEXTS = 10 and 45 scan chains, with its own
design file (`designs/dfr10.json`), constraints, flow settings (`flow/dfr10/`),
sign-off configuration (`signoff/dfr10.toml`), build folder (`build/flow10`)
and views (`views/dfr10_top*`). `make -f dfr10.mk signoff` builds it, writes
its views, runs its whole sign-off and its own checks, as `make signoff` does
for `dfr`. Its outline is frozen (die 232.627 x 155.812 um).

Figures of the whole sign-off of `dfr10` on layout run 45 (files of commit
4f37862, figures in `runs/signoff.csv`, rows `dfr10`) and of its own checks on
the same build. The bench, coverage, mutant and gate-level figures come from
the sign-off's `--only` runs of those checks with the testbench of commit
e11c437 on the same layout:

| Figure (dfr10) | Result | Source |
|---|---|---|
| Setup, hold | +54.5 ps (SS), +7.5 ps (FF), both modes (the flow's report: +46.98, +6.40) | sign-off `slack` |
| Throughput | 1,020 cycles a frame with ten ODU2 on all 80 slots | `make bench10` (12 of 12 runs on RTL a716c21) |
| Static IR drop, 2.0 mW a macro | VDD 2.76%, VSS 2.73% (own check, workload power) | `make -f dfr10.mk ir-drop` |
| Grid share | M6 29.6%, M7 28.0% | `scripts/grid_share.py` |
| Outline | 232.627 x 155.812 um (36,246 um2, 1.493 : 1), frozen; 59% final | `scripts/check_outline.py --die` |
| Cells | 94,370 after synthesis, 109,197 final, 3.2% SLVT | synthesis; the flow's final netlist; `scripts/slvt_share.py` |
| Scan | 45 chains, 589 flops at most, a pattern flushed through each | `scripts/scan_flush.py` |
| Equivalence | final netlist against the RTL: equivalent (exit 0) | `make -f dfr10.mk equiv-final` |
| Hand-off views | 7 of 7 rebuilt byte for byte; ports within 1.07 ps of flat timing on every edge | `make -f dfr10.mk port-timing`, `views-check` |
| Clock latency | port registers within 11.1 ps (SS) of the mean | `scripts/clock_latency.tcl` |
| Coverage | 99.45% of lines, 98.83% of branches | sign-off `coverage` |
| Mutants | 29 of 30, 19 of 20 (survivors 12 and 106, open items above) | sign-off `mutants` |
| Gate-level simulation | 24 of 24 items on both netlists | sign-off `gatesim` |
| Random slot tables | 200 of 200 with up to ten contexts, on RTL 32c1f70 | `make eb-tables BENCH_DESIGN=designs/dfr10.json`, on a local wrapper (commit 6120383) |

<img src="doc/layout_dfr10.png" alt="Layout run 45 of dfr10" width="480">

## Building

The project needs the tools listed in `tools/README.rst` (synthesis, place and
route, simulation, equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the
ASAP7 kit, Verilator, KLayout and the sign-off command `signoff`, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off's source checks (lock, design, bench, coverage, mutants), the testbench from all ones with assertions, the flow through placement with its checks, the sign-off's early checks on the placed block, and for `dfr10` the sign-off's design check and bench and the project's bench runs |
| `make` | the flow through placement |
| `make gds` | the flow to the final GDS |
| `make signoff` | every stage from a clean checkout, the hand-off views, the whole sign-off and the own checks with their bad inputs; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views (`make views-update` copies them to `views/`) |
| `make final-checks` | the own checks of the final block; `make final-checks-bad` runs each on its bad input |
| `make eb-tables`, `make eb-constructed` | random and constructed elastic-buffer slot tables |
| `make bench-ones` | every testbench run from all ones, with the RTL's assertions |
| `make bench10` | every testbench run of `dfr10` (`BENCH_VERILATE=verilator` builds it with plain Verilator) |
| `make -f dfr10.mk signoff` | for `dfr10`: every stage, its views, its whole sign-off and its own checks with their bad inputs; `final`, `views`, `final-checks` and `final-checks-bad` as for `dfr` |
| `make queue-check-bad` | the testbench's time-zero check of arrays of queues, on helpers that call the methods on the element |
| `make mutant-proof` | the proofs that two mutants (the deskew read's position on a drop, the accumulator's extra byte enable) change no output of their unit; `make mutant-proof-bad` must find a counterexample for a third |

`build/` holds every result and is never committed. A clean clone of commit
e11c437 ran `.ci/run` (empty HOME, no standard input) in 11.8 minutes, exit 0,
with seven cores for the source checks and eight for the layout, while a
whole sign-off of `dfr` ran beside it.

## Documents

- `doc/specification.rst`: the design, units, pipeline, memories, clocks,
  floorplan and grid
- `doc/interface.rst`: ports, framing, registers and request collisions
- `doc/integration.rst`: pins, bumps, drop, clocks, resets, scan and views
- `doc/design_review.rst`: the review findings and the run that covers each
- `views/`: the hand-off views (abstract, Liberty, SDC, IR view)
- `runs/`: the table of runs and releases, a record of each deciding run, and
  `runs/signoff.csv`, the sign-off's figures of record
- `tools/README.rst`: the tools, their versions and the step each runs
