# Merseburg-EQT

Merseburg-EQT is the upstream sample ingress and equalizer retrainer of one
50G PON OLT port. It aligns the four AFE sample lanes (781.25 MHz recovered
clocks, 48-bit words) into 32 samples per 1.0 GHz core cycle for the main
equalizer, captures granted training bursts into two ping-pong sample banks,
replays them against the LDPC decoder's corrected bits through a block-LMS
engine, and keeps the refined 16-tap FFE of each of 256 ONUs in a tap cache
that is pushed ahead of the ONU's next grant. It is built flat in ASAP7 as
`merseburg_eqt`, with 21 SRAM macros, four lane clocks and an AHB clock.

Release 1.1 gates the tap set port: `tap_data` reads zero in every core cycle
in which `tap_valid` is low. It is release 1.0 with a functional ECO on release
1.0's routed final database (eco/tap_zero, doc/eco_tap_zero.rst), which adds
160 AND gates and a nine-buffer tree on `tap_valid` at the east edge and moves
no start cell. Release 1.0 stays buildable, and `make signoff-releases-1-0-1-1`
rebuilds and signs off both.

Release 1.3 is the current RTL: release 1.2's RTL with two mends at the ports
(eco/release_1_3/README.rst). A decoder window now trains the CAPTURED bank
with its tag and its sequence number, so a legally reused tag no longer trains
a bank left waiting by an older window, and a window takes `AMPLITUDE` and both
`LMS_CONFIG` fields in the cycle in which its first symbol enters the filter.
It is placed and routed again by release 1.2's flow with two settings of its
own (eco/release_1_3/README.rst), and `make signoff` rebuilds and signs it
off. **Release 1.3 is not signed off on its power and area goals: its release
run K6 (commit 9f4c8a6) ended SIGNOFF OPEN, 28 checks passed and only the goals
open**, the power and area goals that
release 1.2 already missed (signoff/pending); every own check passed with its
negative case. It keeps release 1.0's ports, pins, pin order, core and die
(sign-off's frozen check), with setup +3.5 ps at SS and hold +4.4 ps at FF.
The flow keeps release 1.0's core whatever the netlist, its routed clock match
also sizes the buffer levels between a clock's first and last levels and then
single leaves, and rounds of slew repair follow the second ECO repair while a
pin is over its limit (eco/release_1_3/README.rst; the runs that led there,
K2 to K5, are in runs/r13_mends.rst).

Release 1.2 is the previous layout: release 1.1's patched RTL placed and
routed again for less power and cell area, with the same function, ports, pins,
pin order and outline, and each clock's mean arrival held within 2 ps of
release 1.1's (doc/recovery.rst, runs/r12_recovery.rst). Its flow restitches
the scan chains by clock leaf, hangs the memory clocks one tree level up, gives
small leaves a smaller buffer, puts far registers of a leaf on a buffer of
their own, downsizes logic before the route and again before the ECO stage,
and after it swaps slack to RVT and repairs the last setup misses with faster
twins of the same footprint. **Release 1.2 is not signed off on its power and
area targets**: its release run ends SIGNOFF OPEN with every other check
passed and only the three goals open (signoff/pending); one own check's
negative case could not run in that clean folder and was rerun alone after a
fix (below). `make signoff-release-1-2-rebuild` rebuilds and signs off release
1.2.

![routed layout of release 1.3, run K6](runs/r13_k6_final.png)

![routed layout of release 1.2](runs/r12_a3_final.png)

![routed layout](runs/z_tap_zero_final.png)

![east edge after the ECO](runs/z_tap_zero_east_edge.png)

![core clock tree](runs/clock_tree.png)

The first picture is release 1.3's routed and filled design of run K6, its
release run; the second is release 1.2's (run
A3); the others are the routed and filled design of release 1.1 (run Z4), the east
edge with the ECO's cells (orange) and routes (blue), and the core_clk tree of
release 1.0 (run P6), which the ECO left as it was. The floorplan has the
register files in the west band, the two sample banks as mirrored pairs of
macro columns with the LMS logic between them, and the tap-cache and decoder
columns in the east.

## Targets and results

**Release 1.3** is the RTL and bench of commit 6859870
(eco/release_1_3/rtl.patch on release 1.2's RTL) and the flow of commit
9f4c8a6; later commits add records only. On this machine its bench passes all
twelve runs on the patched RTL, fails on release 1.2's RTL in the groups of
the two mends and nowhere else (`make check-release-1-3-negative`), and
sign-off's function checks pass: bench 20 of 20, coverage 97.34% of lines and
97.20% of branches, mutants 30 of 30 and 20 of 20 in control (run K1). Its
release run K6, `make signoff RECOVERY_SIGNOFF_FLAGS=--record` with an empty
HOME in a clone of 9f4c8a6 (K5's clone and build folder: release 1.3's
databases up to the detailed route, and releases 1.0's and 1.1's, had been
copied in from K3's folder, built from the same inputs, and make found them
up to date by their content stamps, so it began at the ECO stage), gave
SIGNOFF OPEN for `signoff/merseburg_eqt_release_1_3.toml`: 28 passed (frozen,
slack, clocks, electrical, drc, lvs, routing, equiv, rtl, gatesim, bench,
mutants, coverage, crossings, ir and power among them), open: goals; not
applicable: antenna, rebuilt, levels, faults, and record, since the run wrote
release 1.3's rows of runs/signoff.csv. Figures (runs/r13_mends.rst, K6;
runs/r13_k6_signoff_excerpts.txt): setup +3.468 ps at SS, hold +4.403 ps at
FF, clock-pin slew 51.7 ps at TT, IR drop 2.10%, die 35,215.9 um2 (release
1.0's), power_mw 88.451, standard-cell power 23.407 mW, cell area 6,182.8 um2.
Every own check passed with its negative case: core_clk skew 73.7 ps at SS
with memory clock pins (limit 80), clock means within 1.4 ps of release 1.1's
at every corner (limit 2), power breakdown within 0.106% of power_mw. The Vt
step swapped no cell (RM5), so release 1.3 has release 1.0's Vt mix, and the
goals stay open as for release 1.2: power_mw at most 87.200, standard-cell
power at most 22.155 mW, cell area at most 6,065.4 um2 (signoff/pending).

**Release 1.2** is the flow of commit 03a9c18; later commits add records only.
Its release run A3, `make signoff RECOVERY_SIGNOFF_FLAGS=--record` in a clean
clone of 03a9c18 with an empty build folder and an empty HOME, reached GDS in
2 h 27 min and gave SIGNOFF OPEN for `signoff/merseburg_eqt_recovery.toml`: 28
passed (frozen, slack, clocks, drc, lvs, routing, equiv, rtl, gatesim, mutants,
coverage, ir, power and electrical among them), open: goals; not applicable:
antenna, rebuilt, levels, faults, and record, since the run wrote release 1.2's
rows of runs/signoff.csv. Every own check of release 1.2 passed with its
negative case but one: the clock means' negative case found no release 1.1
database in the clean folder, since its rule named none, and so the make
target failed after 4 h 10 min. The rule now names it; rerun in the same clone
once release 1.1 had been rebuilt there, the negative case failed as intended.
Release 1.2 was not run again; the fixed rule passed in release 1.3's first
release run (K2), which builds release 1.1 in its loop. Against release 1.1
(runs/r12_recovery.rst, A3):

| figure | release 1.1 | release 1.2 (A3) | target |
|---|---|---|---|
| standard-cell power (sign-off basis, TT, workload) | 24.617 mW | 23.23 mW, 5.6% lower | 10% lower (22.155): **missed** |
| power_mw | 89.662 mW | 88.275 mW | at most 87.200: **missed** |
| cell_area_um2 | 6,384.7 | 6,116.9, 4.2% lower | 5% lower (6,065.4): **missed** |
| hold buffers | 3,354 | 1,948, 42% fewer | 40% fewer: met |
| leakage, standard cells, TT / SS | 0.056 / 0.541 mW | 0.049 / 0.467 mW | reported |
| setup at SS / hold at FF (sign-off) | +11.2 / +2.9 ps | +3.1 / +4.2 ps | >= 0 |
| core_clk insertion and skew at SS | 325.5 and 68.6 ps | 331.9 and 73.4 ps | 350, 80 |
| clock means against release 1.1 | | within 1.9 ps (core_clk +1.9 ps at SS) | 2 ps |
| clock-pin slew at TT | | 52.9 ps at most | 60 ps |
| ports, pins, pin order, outline, LEF | | identical | identical |

The same clean clone rebuilt release 1.0 (for release 1.1's four-state
negative case) and then release 1.1 from its empty build folder: both final
databases equal R2's byte for byte (md5), and release 1.1's GDS differs only
in its date fields.

The rows below are releases 1.0 and 1.1.

**Release 1.0** is commit ac8ceca. **Release 1.1** is commit c92c488: its
release run R2, `make signoff RELEASE=1` in a clean clone with an empty build
folder and an empty HOME, rebuilt release 1.0 (SIGNOFF PASS, 29 passed, record
20 of 20) and signed off release 1.1 under `--release` (SIGNOFF PASS, 30
passed, record 20 of 20; not applicable: antenna, rebuilt, levels, faults),
each with every own check and negative case, in 2 h 59 min. R2's final
databases equal R1's and Z4's byte for byte, so the figures below are R2's.
Later commits add checks, view reports and records, and change no design file,
flow stage, ECO stage or sign-off configuration.

Rows marked Z4 come from runs R1 and Z4 (runs/z_tap_zero.rst), which R2
repeated. R1 is `make
signoff` in a clean clone of ac8ceca with an empty build folder and an empty
HOME: SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults) with every own check and negative case passing, and the figures
of run P6 to the last digit. Z4 is the ECO stage of 191df87 on R1's final
database, then `make signoff-release-1-1`: SIGNOFF PASS for
`signoff/merseburg_eqt_tap_zero.toml` (29 passed, frozen, equiv, rtl and goals
among them; not applicable: antenna, rebuilt, levels, faults, and record, since
that run wrote release 1.1's rows of runs/signoff.csv), and every own check of
release 1.1 with its negative case passed. Where release 1.0's figure differs,
it is given in brackets. Rows marked P6 are release 1.0's run P6
(runs/p6_clock_layers.rst), which R1 reproduced, and other rows come from run
P4 (runs/p4_full.rst) or the function runs named, with REPLAY_WIDTH = 1. The RTL
of rtl/ is frozen (doc/plan.rst, RTL freeze), and release 1.1's change is the
patch eco/tap_zero/rtl.patch.

| target | limit | measured | run |
|---|---|---|---|
| window throughput (`window_symbols_before_last_cycle`) | at most 16,383 symbols before a window's last cycle | (16,384 - 1) cycles x width 1 = 16,383 | P6 |
| ingress latency, bench (`bench_max_ingress_ns`) | 12 ns | 8.56 ns (RTL, ideal clocks) | Z4 |
| ingress latency with routed clock insertion | 12 ns | 10.93 ns at SS, 10.78 at TT, 10.68 at FF | Z4 |
| setup, func, extracted, 5% OCV | >= 0 | +11.233 ps at SS (+11.246) | Z4 |
| hold and removal, func and shift, SS, TT and FF | >= 0 | hold +2.9 ps (func FF), every removal check passes | Z4 |
| slew and capacitance | Liberty limits | pass, worst slew 0.299 ns at SS and 0.275 ns at FF against 0.32 ns | Z4 |
| core_clk insertion and skew, every corner | 350 ps, 80 ps | 325.5 and 68.6 ps at SS, 260.8 and 54.8 at TT, 224.8 and 48.3 at FF | Z4 |
| lane clock insertion and skew, every corner | 350 ps, 80 ps | at most 91.7 ps and 22.5 ps (SS) | Z4 |
| Gray pointer buses, routed | skew 300 ps, delay 800 ps | at most 73.1 ps and 155.9 ps (SS) | Z4 |
| clock-pin slew at TT | 60 ps | sign-off clocks check passes | Z4 |
| static IR drop (2.5 mW on top of each fakeram) | 3% | passes; 89.662 mW (89.663) | Z4 |
| placed cells | about 48,000 (estimate) | 43,245 (43,076), about 10% under; nothing padded | Z4 |
| utilization | 54% at floorplan | 53.6% at floorplan, 57.33% final | P4, Z4 |
| SLVT share | at most 35% of cells | 0.24% | Z4 |
| routing, DRC, LVS, equivalence, crossings | clean | 0 router violations, 0 judged DRC markers, pass | Z4 |
| RTL line and branch coverage | 90% | passes; 97.32% lines, 97.19% branches (97.0%, 96.96% in run C3) | Z4, C3 |
| mutants caught | 26 of 30, 14 of 20 in control | passes; 30 of 30, 20 of 20 (the same in run M3) | Z4, M3 |
| `tap_data` while `tap_valid` is low (release 1.1) | 0 from the first core_clk edge in core reset | bench assertion in every run passes; known after reset in the netlist four-state run; fails on release 1.0's RTL and netlist as intended (held set, unknown until the first offer) | Z4 |
| ECO goals (release 1.1) | cells added, removed, moved; nets rerouted | 329 (169 new, 160 renamed), 160 (renamed), 0; 346 (330 changed, 16 released) | Z4 |
| LMS engine at widths 1 to 3 against the model | bit-exact | 90 passed, 0 failed | F1 |

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off
command, which is the project's only sign-off), Yosys with its built-in
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
numpy. The ASAP7 platform is read in place from `/opt/orfs/flow/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/merseburg_eqt.toml --only lock,design,bench,mutants,coverage`,
then `make eco-tap-zero-rtl`, `signoff run signoff/merseburg_eqt_tap_zero.toml
--only lock,design,bench` on the patched RTL and the same for release 1.2's
`signoff/merseburg_eqt_recovery.toml`, the expected failure of
release 1.1's bench on release 1.0's RTL and the nine mutants of the tap port
gate (`make check-tap-zero-mutants`, with its negative case), then
`make release-1-3-rtl`, the same sign-off check for release 1.3's
`signoff/merseburg_eqt_release_1_3.toml` and the expected failure of release
1.3's bench on release 1.2's RTL in the groups of the mends alone (`make
check-release-1-3-negative`), then the reference model's
self-checks, the LMS width comparison and the four-state reset run, the flow
through placement (`make place`), the floorplan and scan check with its
negative case, and `signoff run --early` on the placed database. `.ci/run` on
a clean clone of commit f216c4f with an empty HOME and an empty build folder
passed in 15 minutes on an idle machine (b8d9460's took 19 minutes at the
lowest priority beside release 1.3's second release run, 14e424d's 28 minutes
beside release 1.3's first flow run). The rebuilds and sign-off runs take
hours and are run by hand:

    make signoff                     # release 1.3; RELEASE=1 adds --release, RECOVERY_SIGNOFF_FLAGS=--record renews its rows
    make signoff-release-1-2-rebuild # release 1.2 in the same way, in build/recovery/
    make signoff-releases-1-0-1-1    # releases 1.0 and 1.1; RELEASE=1 runs 1.1's with --release

`make signoff` builds release 1.0's synthesis and floorplan stages (the frozen
start of releases 1.2 and 1.3) and release 1.3's patched RTL, then release 1.3
to GDS in `build/release_1_3/layout/` with release 1.2's flow, then signs it off
beside every own check of release 1.2, pointed at release 1.3, and the checks of
the mends, each with its negative case, then breaks its power down against
sign-off's figure, and fails if any of them fails. In a clean folder the own
checks also build release 1.0 to its final netlist, which the four-state
check's negative case reads, and release 1.1's final database, which the clock
means' negative case spoils (A3, release 1.2's release run: 2 h 27 min to GDS,
sign-off 38 min beside the own checks, release 1.0's build 1 h 23 min of them).
With the goals open, RELEASE=1 fails by design; the release runs were made
without it. `make signoff-releases-1-0-1-1` rebuilds release
1.0 to GDS (its ECO stage included) with release 1.1's synthesis beside it,
then signs off release 1.0 beside release 1.1's ECO stage, then signs off
release 1.1, in the same way. Each stage keeps a stamp of the content of its
scripts, settings and input databases, and reruns only when that changes, so a
build folder restored beside a fresh checkout is reused.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving its database in `build/flow/` |
| `make release-1-3-rtl`, `make release-1-3` | release 1.3's patched copy of the RTL and bench with its design file in `build/release_1_3/`, and release 1.2's flow on it to GDS in `build/release_1_3/layout/` (eco/release_1_3/README.rst) |
| `make signoff-release-1-3` | release 1.3's sign-off beside release 1.2's own checks pointed at it and the checks of the mends, then its power breakdown |
| `make check-release-1-3-negative` | release 1.3's bench on release 1.2's RTL: its decoder and lms runs must fail in the groups of the mends and nowhere else |
| `make check-release-1-3-lms-widths` | release 1.3's LMS engine at widths 1 to 3 against the reference model (negative twin: one expected bit flipped) |
| `make recovery` | release 1.2's flow to GDS in `build/recovery/`, with the settings and steps of `flow/recovery.mk` |
| `make signoff-release-1-2` | release 1.2's sign-off beside its own checks, then its power breakdown |
| `make check-clock-means` | each clock's mean arrival at the registers against release 1.1's at SS, TT and FF, within 2 ps (negative twin: release 1.1 with a weak core_clk root buffer) |
| `make power-breakdown` | power by group, leakage at TT and SS, scan connections and clock gate enables of a final database, from a sign-off power run's activity, checked against its power_mw within 0.2% (negative twin: the workload scaled by 1%); `make release-1-1-breakdown` runs it on release 1.1 |
| `make clock-match-reference` | writes the tree-stage clock means of release 1.0 that release 1.2's tree stage matches (`flow/clock_match_release_1_0.txt`) |
| `make check-release-1-3-views`, `make check-recovery-views` | (after `make views views-release-1-1`, or `views-release-1-2` for the second) release 1.3's or release 1.2's views against release 1.1's: ports and LEF identical, every timing table that moves by more than 1 ps listed (negative twin: one LEF pin moved) |
| `make views` | release 1.3's hand-off views in `build/views/release_1_3/`; `make views-release-1-2` writes release 1.2's in `build/views/release_1_2/`, `make views-release-1-1` writes release 1.1's in `build/views/release_1_1/`: LEF, Liberty at SS, TT and FF with their late (setup) and early (hold) twins, the earliest and latest arrival at every output and the setup and hold window at every clocked input at each corner, netlists, SDC by mode, SPEF, GDS and the Gray bus report; `make views-release-1-0` writes release 1.0's into `build/views/release_1_0/` |
| `make check-views` | the late and early twins of the timing models (`VIEWS=` a views folder, release 1.0's by default) timed as a chip reads them: a receiving flop on every clocked output, in OpenSTA at SS, TT and FF, against the block's own arrivals (negative twin: the plain model read as both) |
| `make check-input-views` | the twins' setup and hold constraints at the inputs (`VIEWS=` as above) read in a top level whose ports wire straight to the block, at SS, TT and FF, against the block's own window at every clocked input (negative twin: the plain model, which leaves out the block's derates) |
| `make input-views-drivers` | a report, not a check: the twins' and the plain model's input windows against the block's at SS with BUFx2 and BUFx12f in place of the constraints' BUFx4 driving cell |
| `make check-tap-zero-views` | compares the views of releases 1.0 and 1.1 (after `make views-release-1-1 views-release-1-0`): ports and LEF identical, only `tap_data` (which must change), `tap_valid` and `eq_data` may move by more than 1 ps (negative twin: release 1.0's views against themselves) |
| `make eco-tap-zero-rtl`, `make eco-tap-zero-synth`, `make eco-tap-zero` | release 1.1: the patched RTL copy and its design file, its synthesis, and the ECO's final database and GDS from release 1.0's, all under `build/eco_tap_zero/` |
| `make signoff-release-1-0`, `make signoff-release-1-1` | one release's sign-off beside its own checks |
| `make check-tap-zero-negative` | release 1.1's bench on release 1.0's RTL, which must fail on `tap_data` |
| `make check-tap-zero-mutants` | nine mutants of release 1.1's tap port gate (tests/tap_zero_mutants.txt), each built with release 1.1's bench and run until a run fails, after a control build that must pass all twelve runs; every mutant must be killed (negative twin: the unmutated statement listed as a mutant, which survives) |
| `make check-tap-zero-four-state` | the four-state run with `tap_data` watched, on release 1.1's final netlist (negative twin: release 1.0's netlist) |
| `make check-scan-shift` | shifts a pattern through all 13 chains of the final netlist (Icarus) |
| `make check-clocks`, `make check-gray`, `make check-ingress` | clock insertion and skew, Gray buses and ingress latency from the routed SPEF, one session a corner |
| `make check-utilization` | utilization and SLVT share |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-lms-widths` | the LMS engine at REPLAY_WIDTH 1, 2 and 3 against the reference model |
| `make check-four-state` | Icarus run from all-unknown state; no control output is unknown after reset |
| `make cases` | regenerates `tests/cases/` from `model/make_cases.py` |

Each own check has a `-negative` twin that must see it fail: the clock and
Gray reports on a copy of the routed layout with a weakened leaf buffer or a
detoured pointer bit, the others on a bad input.

`build/` can be a link to a cache folder; every stage is rebuilt from
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; memories, clock gates and synchronizers behind wrappers |
| `macros/` | own behavioural models of `fakeram_256x64` and `fakeregfile_64x64` |
| `tb/` | the self-checking top-level testbench (twelve runs); `TAP_ZERO` adds release 1.1's checks |
| `eco/tap_zero/` | release 1.1: the RTL patch, the ECO scripts and their make rules |
| `eco/release_1_3/` | release 1.3: the patch of the mends and the bench's groups of them, the design file writer, the negative case's judge and the make rules |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | generated cases and the make rules of the own checks |
| `constraints/` | SDC by mode: `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | the flow stages from synthesis to GDS, the hand-off views, and the own checks |
| `signoff/` | sign-off configurations of releases 1.0, 1.1, 1.2 and 1.3, the locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes, the ECO notes of release 1.1, the recovery notes of release 1.2 |
| `runs/` | the run table, run records, layout picture and report excerpts |

## Status

Closed:

- Specification (doc/interface.rst), plan with derived sizes (doc/plan.rst),
  the review table (doc/design_review.rst) and the integration notes
  (doc/integration.rst, figures of run P6).
- Full RTL, frozen at die outline 220.32 x 159.84 um (`die_area_um2` 35,216),
  the reference model and the testbench, which passes all twelve runs with the
  reset rules and the commit-against-write-back case, with mutants and
  coverage above their bars (B3, M3, C3). REPLAY_WIDTH is 1.
- Closure (run P6): the designed core_clk tree with its upper nets on M6 and
  M7, the scan_en and test_mode trees, the shift-mode repair stage, and the ECO
  stage that repairs both modes on the routed database and routes the whole
  design again. Every sign-off check passes, and so does every own check with
  its negative case. signoff/pending is empty.
- Release 1.0 rebuilt from an empty build folder with an empty HOME (run R1):
  SIGNOFF PASS and every own check, with P6's figures.
- Release 1.1 (runs Z1 to Z4): the `tap_data` gating as a patch, the bench
  assertion and directed cases behind `TAP_ZERO` in the existing twelve runs,
  its expected failure on release 1.0's RTL (in CI), the ECO stage on release
  1.0's final database with held wiring, and SIGNOFF PASS of its configuration
  with frozen, equiv, rtl and goals, beside every own check of release 1.1 with
  its negative case. Sign-off's mutant draw does not reach the new gate, so
  nine own mutants of it are built and run in CI; all nine were killed (run
  M4). `make views` (now `make views-release-1-1`) wrote its views, and `make check-tap-zero-views` compared
  them with release 1.0's (run V1): the `tap_data` models now carry the
  `tap_valid` path (up to +285 ps clock-to-output at SS), and `eq_data[151]`
  is 19 ps faster, since the ECO rerouted a net that coupled into it. The
  plain Liberty models give one clock-to-output, up to 22 ps early for setup
  and up to 317 ps late for hold at SS; the views now carry late and early
  twins, which `make check-views` times within 4.7 ps of the block's latest
  and 25.1 ps of its earliest arrivals at every corner (run V2,
  doc/integration.rst). At the inputs, the plain models leave out the block's
  derates and allow arrivals up to 25.5 ps later (setup) and 24.5 ps earlier
  (hold) than the block meets at SS; the twins now move every input's setup
  and hold constraint to the block's own window, which `make
  check-input-views` reads back within 0.1 ps at every corner (run V3). The
  review of its plan is
  EC1 to EC6 in doc/design_review.rst, all closed.
- Release 1.1's release run R2 (runs/z_tap_zero.rst): `make signoff
  RELEASE=1` from a clean clone of c92c488 with an empty build folder and
  HOME gave SIGNOFF PASS for release 1.0 and, under `--release`, for release
  1.1, with every own check, in 2 h 59 min on 15 cores.

- Release 1.2's release run A3 (runs/r12_recovery.rst, excerpts
  runs/r12_a3_signoff_excerpts.txt): SIGNOFF OPEN with only the power and area
  goals open, every own check passed with its negative case (the clock
  means' negative case on a rerun after a fix of its rule), hold buffers 42%
  fewer (target met), setup, hold, clock, slew and DRC misses of run A2 mended
  by the leaf split, the V1 keep-outs and the setup repair by faster twins.
- Release 1.2 tools and flow: the power breakdown by group
  with its check against sign-off's power_mw (run D1: 89.567 against 89.662
  mW for release 1.1, 0.11% apart, all of it from sign-off's own copy of the
  memory Liberty), the clock mean check against release 1.1 with its negative
  case, `signoff/merseburg_eqt_recovery.toml` (frozen ports, pins, pin order
  and outline against release 1.0's pin-placed floorplan; goals on power and
  cell area), and the flow in `build/recovery/` (flow/recovery.mk). Its steps
  were each tried before the first run (runs/r12_recovery.rst, T1 to T6, L1):
  the scan restitch by clock leaf took the SI wiring from 26,325 to 18,362 um
  and the scan-input hold buffers from 774 to 25; the memory clocks one level
  up and the restitch took release 1.0's 3,024 hold buffers before the ECO
  stage to 1,899 on run A2; the Vt recovery swapped 7,062 cells with every
  endpoint kept at its guard.
- Release 1.3's release run K6 (runs/r13_mends.rst, excerpts
  runs/r13_k6_signoff_excerpts.txt): SIGNOFF OPEN with only the power and area
  goals open, every own check passed with its negative case, frozen ports,
  pins, pin order and outline of release 1.0, every clock's mean within 1.4 ps
  of release 1.1's, core_clk skew 73.7 ps; its views keep release 1.1's
  netlist ports and LEF (`make check-release-1-3-views`, doc/integration.rst,
  Release 1.3). The flow's mends that got it there
  (doc/design_review.rst, RM4, RM6, RM7): release 1.0's core whatever the
  netlist, the routed clock match's middle levels and single-leaf steps, and
  slew rounds after the second ECO repair while a pin is over its limit.
- Release 1.3's RTL and bench (runs/r13_mends.rst, K1; doc/design_review.rst,
  RM1 to RM3): a decoder window's target is the CAPTURED bank with its tag and
  sequence number, and the target's check during the window compares the
  number too; a window takes `AMPLITUDE` and both `LMS_CONFIG` fields in one
  cycle. The bench's decoder run holds both triggers of the first fault, each
  followed by a reused tag, and its lms run three `LMS_CONFIG` writes inside a
  window's first block, judged against the model with both old and both new
  fields; on release 1.2's RTL they fail, in those groups alone (`make
  check-release-1-3-negative`, in CI). The LMS width comparison passes on
  release 1.3's engine at widths 1 to 3 (90 of 90).
- Interface specification: release 1.3's two rules, and ten rules that it had
  left open or stated wrongly (the decoder timeout, when a discarded window
  counts and frees its target, `dec_ready` after a core reset, sequence
  numbers of rejected grants, the backlog after a search restart, a flush's
  last offer cycle and its `TAP_LATE` count, the cache read of an offer
  during a replay, `TAP_CMD`'s valid bit, and AHB transfers in flight at a
  core reset's edges).

Open:

- Release 1.3 is not signed off on release 1.2's power and area goals, which
  it keeps (signoff/pending, K6's figures): power_mw 88.451 against 87.200,
  standard-cell power 23.407 mW against 22.155, cell area 6,182.8 um2 against
  6,065.4. Its Vt step swapped no cell (RM5), so its leakage is release 1.0's
  mix. Runs K2 to K5 failed or stopped before K6 (runs/r13_mends.rst). K6 ran
  in K5's clone and build folder, with release 1.3's databases up to the
  detailed route copied from K3's folder (same inputs, equal stamps); no run
  of release 1.3 from an empty build folder has passed.
- Weaknesses of the flow (doc/design_review.rst, RM5 to RM9): a slew round
  whose route stops on DRT-1231 stops the flow, with no retry in a fresh
  session; the second ECO repair judges the nets it makes without wires
  (K3: +2.1 ps estimated, -27.5 ps routed), and only the Vt step's faster
  twins repair setup after it; the Vt step's revert rounds have a 1 fs
  tolerance and look at the path's nets only (K2 and K6 swapped no cell); the
  register files' read clocks and their neighbouring registers bound core_clk's
  skew (K2: 80.1 ps at SS against 80, `make check-clocks`), with no mend. The
  release 1.2 goals stay pending for release 1.3 too. The guard of the
  target's sequence number during a window (RM2) has no bench case, since it
  needs a tag reused before its window was sent, which the interface forbids.

- Release 1.2 is not signed off on its power and area targets after three
  attempts (A1, A2, A3): standard-cell power 23.23 mW (5.6% lower, 10% needed),
  power_mw 88.275 (at most 87.200), cell area 6,116.9 um2 (4.2% lower, 5%
  needed), each in signoff/pending. The clock network draws half the
  standard-cell power and is bound by the 2 ps limit on the means and the 80
  ps skew, and the register clock pins cannot change within the frozen RTL
  (doc/recovery.rst, Results). core_clk's mean is 0.1 ps inside the 2 ps bound
  at SS. The setup repair's hold floor of 10 ps covers a cell of up to 33 ps at
  FF and does not scale with the cell's delay; slower cells rest on the stage's
  hold checks. The V1 keep-outs cover the clock gates only, where A2's markers
  were. A3's timing views differ from release 1.1's in every port group by more
  than 1 ps (up to +230 ps on `hrdata` and +180 ps on `eq_data` clock-to-output
  at SS), with identical ports and LEF (build/views/release_1_2_against_1_1.txt,
  doc/integration.rst).
- The release run of release 1.2 did not pass as a make target: its clock
  means' negative case could not run in the clean folder (fixed in the rule,
  rerun by itself). Release 1.2 was not run again; release 1.3's release run
  K2, whose loop has the same checks, built release 1.1 there and the negative
  case failed as intended.

- The ECO route releases held nets only where the router's own rule check on
  the spliced DEF finds a violation with a new wire; the router does not keep
  new wires at corner spacing from held wires by itself (run Z1). Four
  violations that the check finds among the routed nets themselves are listed
  and not acted on: all four lie at one spot of one new net,
  `eco_tap_zero_data_91` on M2 at (216.02, 31.93) um, an 8 nm gap between the
  M2 shapes of its two vias (end-of-line keep-out and spacing). Its 36 nm M2
  wire spans that gap, and in the final GDS the net's M2 there is one solid
  59 x 18 nm shape (read with KLayout), so the gap is not in the layout;
  sign-off's routing and DRC checks flagged none of the four. Why the router's
  check on the DEF does not count the wire has not been analysed.
- The twins move both edges of an output by the later edge's shift, so hold
  read from the early twin at an output is up to 25 ps pessimistic at SS (run
  V2). Their input windows are exact only at the constraints' BUFx4 driving
  cell: with BUFx12f they read hold at the inputs up to 2.8 ps optimistic
  (run V3, doc/integration.rst). `make check-input-views` corrects and checks
  from the same kind of reading, so it shows that the corrections land, not an
  independent measurement; the outputs' twins are checked the same way.
- Sign-off counts the 160 renamed tap registers as removed and added, so the
  goals on cells added and removed are set from the run (doc/eco_tap_zero.rst).

- Scan chains are not restitched after the tree, so neighbours on a chain
  share a leaf only as far as placement put them together; the hold buffers of
  P6 were not broken down by endpoint class again (P5: 864 of 3,130 on scan
  inputs).
- The shift stage before routing sees only the ungated registers, because
  OpenSTA takes an ICG's conditional arc as off once scan_en holds SE at 1; the
  ECO stage, which reads library copies without that condition, repairs the
  rest (32 buffers on P6).
- Weaknesses found and not yet answered: in release 1.0, `tap_data` is
  unknown after reset while `tap_valid` is low (release 1.1 gates it); the ports show neither the write-back nor the commit cycle, so the
  same-cycle commit case rests on bisection; no run catches a slave that skips
  waiting for a stale acknowledge, and `test_mode` is not simulated; the
  bench's twelve runs took 39 s together in run B3 against the 40 s that
  sign-off advises (28.5 s for release 1.1's bench on a loaded machine; sign-off's
  bench check took 46 s for release 1.0 and 38 s for release 1.1 in the CI
  rehearsal of decbef2, and passed); the bench cannot build REPLAY_WIDTH 2 or 3, which only the LMS width
  comparison covers; the synchronizer MTBF rests on an assumed time constant
  (doc/plan.rst); the ingress report's negative case tightens a limit rather
  than spoil a layout; the clock tree stage's report is 40 to 50 ps below the
  trials' for the same settings, which has not been analysed; SRAM timing,
  power and IR figures are estimates from abstract models (typical-only
  Liberty with a 10% derate).
