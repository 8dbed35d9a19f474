# Merseburg-EQT

Merseburg-EQT is the upstream sample ingress and equalizer retrainer of one
50G PON OLT port. It aligns the four AFE sample lanes (781.25 MHz recovered
clocks, 48-bit words) into 32 samples per 1.0 GHz core cycle for the main
equalizer, captures granted training bursts into two ping-pong sample banks,
replays them against the LDPC decoder's corrected bits through a block-LMS
engine, and keeps the refined 16-tap FFE of each of 256 ONUs in a tap cache
that is pushed ahead of the ONU's next grant. It is built flat in ASAP7 as
`merseburg_eqt`, with 21 SRAM macros, four lane clocks and an AHB clock.

![placed layout](runs/place.png)

The picture is the placed design of run P1 (global and detailed placement,
before the clock tree): the register files in the west band, the two sample
banks as mirrored pairs of macro columns with the LMS logic between them, and
the tap-cache and decoder columns in the east. Shaded channels are kept free of
logic for the hold buffers at the macro pins.

## Targets and results

Figures come from the runs named in the table, all on the commit that added
runs/runs.rst and this table (REPLAY_WIDTH = 1). The design is not signed off:
the clock trees, routing, the hand-off views and the whole sign-off run are
still open (see Status).

| target | limit | measured | run |
|---|---|---|---|
| window throughput (`window_symbols`) | 16,384 symbols a window | 16,384 cycles x width 1 = 16,384 | B1 |
| ingress latency, last lane (`bench_max_ingress_ns`) | 12 ns | 8.56 ns (RTL, ideal clocks) | B1 |
| core_clk setup after placement, SS, 5% OCV, 30 ps uncertainty | WNS >= -50 ps at this stage | +26.1 ps | P1 |
| lane clocks, hclk setup after placement | within 5% of the period | +659.8 ps, +1689.4 ps | P1 |
| placed cells | about 48,000 (estimate) | 38,999 before the clock trees and hold buffers | P1 |
| utilization at floorplan | 54% | 53.5% (56.1% after placement) | P1 |
| SLVT share | at most 35% of cells | 0.1% | P1 |
| RTL line and branch coverage | 90% | 97.3% lines, 97.0% branches | C1 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | M1 |
| LMS engine at widths 1 to 3 against the model | bit-exact | 90 passed, 0 failed | F1 |
| core_clk insertion and skew, at SS | 350 ps, 80 ps | 548 ps mean, 97.5 ps (missed) | P2 |
| lane clock insertion and skew, at SS | 350 ps, 80 ps | at most 107.6 ps, at most 23.7 ps | P2 |
| Gray bus skew, IR drop, hold at FF, DRC, LVS | requirement 5 | not run yet | |

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off
command, which is the project's only sign-off), Yosys with its built-in
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
numpy. The ASAP7 platform is read in place from `/opt/orfs/flow/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/merseburg_eqt.toml --only lock,design,bench,mutants`,
the reference model's self-checks, the LMS width comparison and the
four-state reset run, the flow through placement (`make place`), the floorplan
and scan check with its negative case, and `signoff run --early` on the placed
database. On a clean clone with an empty HOME it took 16 minutes and
reproduced the figures of run P1 exactly. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database in `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-lms-widths` | the LMS engine at REPLAY_WIDTH 1, 2 and 3 against the reference model |
| `make check-four-state` | Icarus run from all-unknown state; no control output is unknown after reset |
| `make cases` | regenerates `tests/cases/` from `model/make_cases.py` |

`build/` can be a link to a cache folder; every stage is rebuilt from
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; memories, clock gates and synchronizers behind wrappers |
| `macros/` | own behavioural models of `fakeram_256x64` and `fakeregfile_64x64` |
| `tb/` | the self-checking top-level testbench (eleven runs) |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, the LMS width comparison and the four-state run |
| `constraints/` | SDC by mode: `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | synthesis, floorplan, pins, power grid, scan and placement stages; floorplan check |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface specification, design review |
| `runs/` | the run table, run records, layout picture and report excerpts |

## Status

Closed:

- Specification (doc/interface.rst), plan with derived sizes (doc/plan.rst) and
  the review table (doc/design_review.rst).
- Full RTL, the reference model and the testbench, which passes all eleven runs
  under `signoff run --only design,bench`, with mutants and coverage above
  their bars. REPLAY_WIDTH is 1, chosen from the first synthesis (runs/p0_replay_width.rst).
- Constraints for both modes, the flow through synthesis, floorplan, power grid,
  scan swap and stitching, global and detailed placement.

Open:

- The core clock tree (`make cts`, run P2) misses its budget: 548 ps mean
  insertion against 350 ps and 97.5 ps skew against 80 ps, because the LMS
  engine's single clock gate drives 2,301 registers and the tree builder pads
  every other branch to its depth (runs/p2_cts.rst). Setup and hold meet at SS
  after the tree.
- Routing, fill, GDS, hand-off views, ECO stage and the whole sign-off run in
  both modes. Every check that has not run is listed in
  `signoff/pending`.
- The Gray bus report from routed parasitics, clock insertion and skew at every
  corner, the scan shift simulation, the ingress latency with routed clock
  insertion, and per-macro power against the specification's figures.
- RTL freeze.
- Weaknesses found and not yet answered: `tap_data` is unknown after reset
  while `tap_valid` is low (allowed by the specification, seen in a four-state
  run); the bench checks a commit against a write-back that land within its
  AHB polling resolution (about 50 ns) only for torn or unstable entries; the
  bench cannot build REPLAY_WIDTH 2 or 3, which only the LMS width comparison
  covers; the synchronizer MTBF rests on an assumed time constant
  (doc/plan.rst).
