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

<img src="doc/layout.png" alt="Layout run 36" width="480">

The picture (`make picture`, layout run 36) shows the deskew macros in two
columns west of centre, the elastic-buffer macros in three columns in the east
facing their logic, and the placed cells coloured by unit.

## Status

**Neither level is signed off: at each the sign-off is open on the static drop
alone.**

- `dfr` (eight contexts): release 1.3 is commit 6667b4e, layout run 36. One
  `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of it rebuilt
  run 36 exactly and ended SIGNOFF OPEN, with 28 checks passed and only the
  two `ir` items open under their `tool:` reason. Later commits change the
  testbench (its queues, see below) and the scripts of the views and own
  checks, not the files of the layout. Since then the layout built from
  scratch gave run 36's timing, `make views` with the scripts of commit
  f7047fd rebuilt the seven committed views byte for byte, the sign-off's
  bench, coverage, gatesim and mutants passed on the new testbench with the
  release's figures (28 of 30 and 18 of 20 mutants, the same survivors), and
  every own check of the final block passed and failed on its bad input.
  A whole `signoff run signoff/dfr.toml --record` in the work tree on that
  layout, with the files of commit a2ca72a, ended SIGNOFF OPEN again: 28
  passed, only `ir` open (6.92% and 6.68%), the release's figures unchanged
  in `runs/signoff.csv`. CONTEXTS is 8, the allowed value nearest the planned
  cell count.
- `dfr10` (ten contexts, section below): a whole `signoff run
  signoff/dfr10.toml --record` on layout run 42 (the files of commit 3001b1c;
  later commits change no input of it) ended SIGNOFF OPEN, with 28 checks
  passed and only its two `ir` items open under the same `tool:` reason. A
  clean clone of 3001b1c rebuilt the same final DEF, and its own checks of the
  final block all passed and failed on their bad inputs (port timing after
  commit f722245, which passes the level's top to it).

## Targets and results

Sign-off figures are from the release 1.3 run on commit 6667b4e (layout run
36, RTL 32c1f70); own checks ran in the same run.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | +61.4 ps worst slack, TNS 0, both modes | sign-off `slack` |
| Hold | 8 ps uncertainty, SS and FF | +7.0 ps worst (FF), both modes | sign-off `slack` |
| Port budgets | lanes 400 ps, FEC 650 ps, egress 550 ps, APB 4.0 ns, scan 3.0 ns | met in both modes | sign-off `slack`, `sdc` |
| Throughput | one word per cycle, 1,020 cycles a frame | 1,020 | sign-off `bench`, run `workload` |
| Lane skew | at least 180 ns | 1,184 bits (211 ns), derived for every lane arrangement, held by run `lanes` | specification, Data flow; runs record r10 |
| Demapping latency | at most 9 cycles to the elastic-buffer write | 5 (the append, asserted); bank write within 248 cycles of wait, derived and checked in every run | specification, Elastic-buffer write |
| No ring overflow, `egress_ready` high | interface, Egress | 200 of 200 random and 14 of 14 constructed slot tables; no proof for every table | `make eb-tables`, `make eb-constructed` (commit 32c1f70) |
| Static IR drop | 3% a rail, 2.0 mW a macro | VDD 2.41%, VSS 2.72% (own check); the sign-off reads 6.92% and 6.68% at 7.4 mW a macro | `make ir-drop`; sign-off `ir` (open, `tool:`) |
| Grid share of tracks | under 30% on M6 and M7 | 25.9% and 27.1% | `scripts/grid_share.py` |
| Layers | M1 to M7 | no shape on V7 to V9 | `scripts/check_gds_layers.py`, sign-off `routing` |
| DRC, LVS | clean | pass | sign-off `drc`, `lvs` |
| SLVT share | at most 32% of cells | 2.7% | `scripts/slvt_share.py` |
| Outline | 1.5 : 1, die at most 32,500 um2 | 220.22 x 147.54 um (32,493 um2), 57.9% final | `scripts/check_outline.py`, sign-off `goals` |
| Cells | ceiling 100,000 | 80,556 after synthesis, 91,122 placed | sign-off `size` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20; survivors below | sign-off `mutants` |
| Gate-level simulation | every run on both netlists | 24 of 24 items | sign-off `gatesim` |
| Equivalence | final netlist against the RTL | equivalent (exit 0) | sign-off `equiv`, `rtl`; `make equiv-final` |
| Scan | every flop in a chain of at most 600 | 41 chains, 582 flops at most, a pattern flushed through each | `scripts/scan_flush.py` |
| Unknowns after reset | no control output unknown | none | `scripts/reset_unknowns.py` |
| Hand-off views | equal to those rebuilt, ports within 3 ps of flat timing | rebuilt 7 of 7; within 0.81 ps on every port and edge | sign-off `rebuilt`; `make port-timing`, `make views-check` |

## Open items

- The sign-off's static drop (`ir`) solves 7.4 mW a register file, its own
  Liberty power plus the 2.0 mW of the limits. A negative figure, which could
  bring a macro to 2.0 mW, stops it with "power.macro_mw: fakeregfile_128x64
  must be a macro of the layout, with a power above zero". The rows of both
  levels stand in `signoff/pending` with a `tool:` reason, and the own drop
  check at 2.0 mW a macro stands in.
- No proof shows that a ring never overflows for every slot table; random and
  constructed tables pass (specification, Elastic-buffer write).
- Mutant draws 12, 21 and 107 survive at `dfr`: 12 differs only beyond the
  stated skew, 21 and 107 change only bytes that the interface leaves
  undefined. Draw 108 is proved equivalent at the deskew read's ports (`make
  mutant-proof`). At `dfr10` the sign-off's own draw leaves seven survivors,
  with no better test yet: 5 (lane framer 5 never frames at offset 4) and 105
  (lane framer 16 loses frame one miss early) are gaps of the lane runs; 12
  (context 6's read position held in reset) and 98 (tributary 4's wrapped
  bytes to another ring entry) are gaps of the context runs; 28 (bit 4 of a
  byte's context, which no context below 16 sets), 29 and 106 (byte enables
  beyond the fill end, which later bytes overwrite) read as equivalent, which
  no proof on main has shown. Branch `mut10` (not merged) holds tests that
  kill 5 and 105, proofs of 28 (for contexts below 16), 29 and 106 at unit
  harnesses, an undecided proof of 12, and no reproduction of 98; with its
  lane run the sign-off's build of the bench at `dfr10` spent over 19 minutes
  on one file in a CI trial, which was stopped.
- The testbench's runs take 55 to 67 s in the sign-off at `dfr` and 112 s at
  `dfr10`, over the 40 s that keeps gatesim and mutants quick.
- The skew limit is derived for even valid patterns on the lanes; uneven
  patterns are not simulated at the limit.
- Verilator 5.046 loses entries of a queue in an array of queues whose size is
  not a power of two when a method is called on the element; the testbench
  goes through helpers, checked at time zero (runs record r12). The project's
  own bench targets build with Poppy's engine unless told otherwise; with plain
  Verilator a build takes about 28 minutes.
- `dfr10` copies `dfr`'s constraints and synthesis script (only the bridge's
  pattern and the top differ).
- CI took 25.5 minutes on eleven cores beside a whole sign-off, over its
  20-minute aim.

## Ten-context level

The level `dfr10` is the same RTL with ten contexts, for a line port that
serves a 10x10G muxponder (ten ODU2 on all 80 slots). Its top `dfr10_top`
holds `dfr_top` as `u_dfr` with CONTEXTS = 10 and 44 scan chains, with its own
design file (`designs/dfr10.json`), constraints, flow settings (`flow/dfr10/`),
sign-off configuration (`signoff/dfr10.toml`), build folder (`build/flow10`)
and views (`views/dfr10_top*`). `make -f dfr10.mk signoff` builds it, writes
its views, runs its whole sign-off and its own checks, as `make signoff` does
for `dfr`. Its outline is frozen (die 232.627 x 155.812 um).

Figures of the whole sign-off of `dfr10` on layout run 42 (figures in
`runs/signoff.csv`, rows `dfr10`) and of its own checks in a clean clone of
commit 3001b1c:

| Figure (dfr10) | Result | Source |
|---|---|---|
| Setup, hold | +63.7 ps (SS), +9.5 ps (FF), both modes | sign-off `slack` |
| Throughput | 1,020 cycles a frame with ten ODU2 on all 80 slots | sign-off `bench`, run `workload` |
| Rings on slots 65 to 80 (review DV3) | 32 words for contexts 8 and 9, filled with `egress_ready` low | sign-off `bench`, run `backpressure` |
| Static IR drop, 2.0 mW a macro | VDD 2.30%, VSS 2.81% (own check, workload power); the sign-off reads 6.12% and 6.81% at 7.4 mW a macro | `make -f dfr10.mk ir-drop`; sign-off `ir` (open, `tool:`) |
| Grid share | M6 28.4%, M7 27.2% | `scripts/grid_share.py` |
| Outline | 232.627 x 155.812 um (36,246 um2, 1.493 : 1), frozen; 48.4% at the floorplan, 57.9% final | `scripts/check_outline.py --die`, sign-off `goals` |
| Cells | 90,973 after synthesis, 106,951 placed | sign-off `size` |
| Coverage | 99.4% of lines, 98.8% of branches | sign-off `coverage` |
| Mutants | 26 of 30, 17 of 20 in control logic (survivors above) | sign-off `mutants` |
| Gate-level simulation, equivalence, DRC, LVS | pass | sign-off `gatesim`, `equiv`, `rtl`, `drc`, `lvs` |
| Scan | 44 chains, 599 flops at most, a pattern flushed through each | `scripts/scan_flush.py` |
| Hand-off views | rebuilt 7 of 7; ports within 1.52 ps of flat timing on every edge | sign-off `rebuilt`; `make -f dfr10.mk port-timing`, `views-check` |
| Clock latency | port registers within 16.4 ps (SS) of the mean | `scripts/clock_latency.tcl` |
| Random slot tables | 200 of 200 with up to ten contexts | `make eb-tables BENCH_DESIGN=designs/dfr10.json`, on a local wrapper (commit 6120383) |

<img src="doc/layout_dfr10.png" alt="Layout run 42 of dfr10" width="480">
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
| `make mutant-proof` | the equivalence proof of mutant draw 108 at the ports |

`build/` holds every result and is never committed. A clean clone of commit
b39618f ran `.ci/run` (empty HOME, no standard input) in 25.5 minutes, exit 0,
on eleven cores while a whole sign-off of `dfr10` used others.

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
