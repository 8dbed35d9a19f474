Runs
====

Flow runs
---------

Timing is at SS (0.63 V, 100 C) with 5% OCV, the specified uncertainties and ideal
clocks, from the placed database's own report (``build/flow/reports``). Hold is
with ideal clocks and no hold repair. Area is the standard-cell area without taps.
Overflow and DRC count wait for routing. P2 and P3 have propagated clocks and hold repair, and
P4's figures are sign-off's, with extracted parasitics at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS / TNS (ps)
     - worst other clock WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area
   * - P0 (width 2)
     - RTL 8beeed0, flow d2f47a1, west band 40 um
     - detailed placement
     - -4.4 / -4.4
     - +652.4 (lane_clk2)
     - +12.3
     - not routed
     - not routed
     - 51,853 placed, 7,435 um2
   * - P0 (width 1)
     - RTL 8beeed0 with REPLAY_WIDTH 1, west band 36 um
     - detailed placement
     - +26.1 / 0
     - all positive
     - not read
     - not routed
     - not routed
     - 38,999 placed
   * - P1
     - the commit that adds this table (REPLAY_WIDTH 1)
     - detailed placement, floorplan check, early sign-off
     - +26.1 / 0
     - +659.8 (lane_clk2)
     - +12.3
     - not routed
     - not routed
     - 38,999 placed, 5,837 um2
   * - P2
     - P1's database, flow/cts.tcl of the commit that adds p2_cts.rst
     - clock tree, setup and hold repair (SS, estimated parasitics)
     - +2.1 / 0; insertion 548 ps mean, skew 97.5 ps (limits 350 and 80)
     - +734.5 (lane clocks), lane insertion at most 107.6 ps
     - +2.9
     - not routed
     - not routed
     - 42,357 placed (626 tree buffers, 2,712 hold buffers)
   * - P3
     - split LMS gate, the commit that adds p3_cts.rst
     - clock tree trials on one placed database
     - best trial +3.7 / 0; insertion 451 ps mean, skew 132 ps
     - lane insertion at most 107.9 ps
     - +1.8 (SS only)
     - not routed
     - not routed
     - about 41,900 placed
   * - P4
     - the commit that adds p4_full.rst, final database without the ECO stage
     - GDS and the whole sign-off run, both modes, SS, TT and FF
     - +6.9 at SS with extracted parasitics; core_clk insertion 515 ps, skew 117 ps at SS
     - +729.6 (lane clocks)
     - func -5.4 (FF), shift -55.7 (SS)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 48,444 placed, 6,709 um2
   * - P5
     - 63bf34e, P4's placed database; final database without the ECO stage (route C)
     - designed core_clk tree, shift stage, detailed route; ``signoff run --only slack,clocks,electrical``
     - -6.9 at SS; core_clk 280.4 to 362.8 ps, skew 82.3 ps at SS
     - +686.3 (lane clocks, ECO stage report of the routed SPEF)
     - func -14.7 (FF), shift -53.4 (SS)
     - 0
     - 0 router violations
     - 42,838 placed (3,130 hold buffers)
   * - E1
     - clean clone of 578b7df with P5's stages restored
     - ECO stage on route C: repairs done, incremental detailed route stopped (DRT-1231 twice, then 267 violations)
     - +2.0 after repair (not routed)
     - not read
     - +5.0 (FF) after repair (not routed)
     - 0
     - 267 left, stage failed
     - 43,507 placed before routing
   * - P6
     - clean clone of 6b3e772, P5's stages restored up to the placed database
     - core tree above the leaves on M6 and M7, ECO stage routed again in full, GDS, ``make signoff``
     - +11.2 at SS (sign-off); core_clk 256.9 to 325.5 ps, skew 68.6 ps at SS
     - lane clocks at most 91.7 ps, skew 22.5 ps at SS; every sign-off slack item passes
     - +2.9 (func FF); shift hold and removal pass
     - 0
     - 0 router violations, 0 judged DRC markers
     - 43,076 placed, 6,370 um2
   * - R1
     - clean clone of ac8ceca (release 1.0), empty build folder and HOME
     - ``make signoff``, SIGNOFF PASS, every own check
     - +11.2 at SS (sign-off), P6's figures to the last digit
     - as P6
     - +2.9 (func FF)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 43,076 placed, 6,370 um2
   * - R2
     - clean clone of c92c488 (release 1.1 release run), empty build folder
       and HOME
     - ``make signoff RELEASE=1``: release 1.0 SIGNOFF PASS, release 1.1
       SIGNOFF PASS under ``--release``, every own check; 2 h 59 min
     - +11.2 at SS for both, R1's and Z4's databases byte for byte
     - as R1
     - +2.9 (func FF)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 43,076 and 43,245 placed
   * - Z1
     - ECO of 11c1bb2 on R1's final database
     - ECO stage, GDS, sign-off: FAIL on rtl, frozen, routing and drc
     - +11.2 at SS
     - as R1
     - +2.9 (func FF)
     - 0
     - 7 corner spacing misses against held wires (sign-off routing), 2 in DRC
     - 43,245 placed
   * - Z4
     - ECO of 191df87 on R1's final database
     - ECO stage (five routes, 16 nets released), GDS, sign-off of release 1.1, SIGNOFF PASS, every own check
     - +11.233 at SS (sign-off)
     - as R1
     - +2.9 (func FF)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 43,245 placed, 6,385 um2
   * - A1 (release 1.2)
     - flow of f07b1f7 without the tree-mean match, from release 1.1's patched synthesis
     - detailed route; stopped before the ECO stage
     - not read (ECO stage not run); core_clk 258.5 to 335.6 ps, skew 77.2 ps at global route
     - not read
     - not read
     - 0
     - 0 router violations
     - 6,131 um2 before any ECO repair (own count)
   * - A2 (release 1.2)
     - flow of 892b475 with the second ECO repair of 2ba2f68
     - GDS, ``make signoff-release-1-2``, SIGNOFF FAIL (drc, slack, clocks, goals, record), every own check
     - -11.3 / -23.4 at SS (sign-off)
     - lane and hclk paths all positive; hclk clock-pin slew 73.0 ps at TT
     - +4.9 (func FF); shift hold and removal pass
     - 0
     - 0 router violations, 2 V1.S.2 markers
     - 42,169 placed, 6,121 um2
   * - A3 (release 1.2 release run)
     - clean clone of 03a9c18, empty build folder and HOME
     - ``make signoff RECOVERY_SIGNOFF_FLAGS=--record``: SIGNOFF OPEN (open:
       goals), 28 passed; own checks passed but check-clock-means-negative,
       which found no release 1.1 database (rule fixed, rerun passed)
     - +3.1 at SS (sign-off)
     - lane and hclk paths all positive; clock-pin slew 52.9 ps at TT
     - +4.2 (func FF); shift hold and removal pass
     - 0
     - 0 router violations, 0 judged DRC markers
     - 42,155 placed, 6,117 um2
   * - K2 (release 1.3, first release run)
     - clean clone of 14e424d, empty build folder and HOME
     - ``make signoff RECOVERY_SIGNOFF_FLAGS=--record``: SIGNOFF FAIL (frozen
       outline and pins, die area goal; the core came out one site wider),
       27 passed; own checks passed but check-clocks (core_clk skew 80.1 ps
       at SS, with memory clock pins)
     - +4.4 at SS (sign-off)
     - lane and hclk paths all positive; clock-pin slew 56.1 ps at TT
     - +4.9 (func FF), +4.6 (shift FF)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 42,529 placed, 6,165 um2
   * - K3 (release 1.3, second release run)
     - clean clone of 70e6bfa, empty HOME; releases 1.0 and 1.1 copied in
       from K2's folder
     - stopped in the ECO stage on the Vt step's slew check (four pins up to
       10.1% over the 320 ps limit after the second repair); no sign-off. Routed clock
       match: core_clk +2.8 ps and hclk +3.6 ps against release 1.1's means
       at SS (limit 2)
     - -27.5 after the second ECO repair, +4.0 after the Vt step (flow's own)
     - not reached
     - +4.5 (func FF, flow's own)
     - 0
     - 0 router violations in each route
     - 6,148 um2 before the ECO stage
   * - K4 (release 1.3)
     - clean clone of 997c674, empty HOME; releases 1.0 and 1.1 copied in
       from K3's folder
     - stopped at the tree stage by hand: with the register files' read
       clocks one level up, the tree-stage estimate read core_clk's latest
       register at 356.8 ps and a skew of 84.0 ps at SS (K3: 346.3 and 73.5);
       setting withdrawn
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - K5 (release 1.3)
     - clean clone of 12f2c82, empty HOME; release 1.3's databases up to the
       detailed route, and releases 1.0 and 1.1, copied in from K3's folder
       (equal stamps)
     - routed clock match within 1.2 ps of release 1.1's means at every
       corner; stopped in the ECO stage's slew round (started for pins within
       5% of the limit; its route stopped on DRT-1231, and a second route in
       the same session left 170 violations); no sign-off
     - -7.7 after the first ECO repair, +3.5 after the second (flow's own)
     - not reached
     - +4.4 (func FF, flow's own)
     - 0
     - 0 router violations in each ECO route
     - 42,684 placed after the second ECO repair
   * - K6 (release 1.3 release run)
     - K5's clone updated to 9f4c8a6, K5's build folder, empty HOME; make
       began at the ECO stage
     - ``make signoff RECOVERY_SIGNOFF_FLAGS=--record``: SIGNOFF OPEN (open:
       goals), 28 passed; every own check passed with its negative case
       (core_clk skew 73.7 ps at SS; clock means within 1.4 ps of release
       1.1's)
     - +3.5 at SS (sign-off)
     - lane and hclk paths all positive; clock-pin slew 51.7 ps at TT
     - +4.4 (func and shift FF)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 42,684 placed, 6,183 um2

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - B1
     - ``signoff run --only design,bench``, eleven runs, REPLAY_WIDTH 1
     - pass; retrain_cycles 16,384 at width 1, ingress 8.56 ns, 26.6 s of simulation
   * - M1
     - ``signoff run --only mutants``
     - pass; 29 of 30 (96.7%), control 20 of 20
   * - C1
     - ``signoff run --only coverage``
     - pass; lines 97.3%, branches 97.0% (c1_coverage.txt)
   * - B2, M2, C2
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the frozen RTL
     - pass; lines 97.0%, branches 97.0%, mutants 30 of 30, control 20 of 20
       after the zero-length grant case (one control survivor before it)
   * - B3, M3, C3
     - ``signoff run --only lock,design,bench,mutants,coverage`` with the reset
       cases and ``+test=commit_race``, twelve runs, on the bench of commit
       a906c33
     - pass; lines 97.0%, branches 96.96%, mutants 30 of 30, control 20 of 20;
       39.1 s of simulation for the twelve runs, four at a time
   * - I1
     - ``signoff run --only power,ir`` on P4's final database with the IR basis
       of the current limits (2.5 mW on top of each fakeram's Liberty)
     - pass; 89.5 mW (macros 65.0 mW), drop 2.10% on VDD and 1.89% on VSS
   * - F1
     - ``make check-lms-widths check-four-state`` and their negative targets
     - 90 passed, 0 failed at widths 1 to 3; four-state 8 passed, 0 failed;
       both negative targets fail as intended
   * - M4
     - ``make check-tap-zero-mutants`` and its negative target on release
       1.1's patched RTL (commit c92c488): nine own mutants of the tap port
       gate, which sign-off's draw does not reach
     - pass; 9 of 9 killed, control 12 of 12 runs passed; the negative target
       fails as intended (z_tap_zero.rst)
   * - V1
     - ``make check-tap-zero-views`` and its negative target: the views of
       release 1.0 (R1) and release 1.1 (Z4) compared
     - pass; ports, LEF and 52 of 55 port groups unchanged within 0.5 ps;
       ``tap_data`` clock-to-output up to +285 ps at SS, ``eq_data[151]``
       -19 ps and ``tap_valid`` -4 ps through a rerouted neighbour
       (z_tap_zero.rst)
   * - V2
     - ``make check-views`` and its negative target on the views of both
       releases: the late and early twins of the timing models, timed at a
       receiver on every clocked output at SS, TT and FF
     - pass; latest within 4.7 ps after the block's, earliest from 25.1 ps
       before to 1.7 ps after; the plain model fails, up to 21.9 ps early for
       setup and 317 ps late for hold (z_tap_zero.rst)
   * - K1
     - release 1.3's mends and the bench's groups of them on commit 6859870:
       the twelve runs, the groups on release 1.2's RTL, ``signoff run
       --only lock,design,bench,mutants,coverage`` and the LMS width
       comparison on release 1.3's engine
     - pass; the groups fail on release 1.2's RTL in those groups alone (7
       and 3 failures); coverage 97.34% lines, 97.20% branches; mutants 30
       of 30, control 20 of 20; widths 90 of 90 (r13_mends.rst)
   * - V3
     - both releases' databases rebuilt by ``make eco-tap-zero`` on commit
       c9daea3 (77.5 min), then ``make check-input-views``, its negative
       target and ``make input-views-drivers``: the models' setup and hold
       arcs at the 370 clocked inputs against the block's own windows
     - pass; V1's and V2's figures repeated; the plain models allow up to
       25.5 ps later (setup) and 24.5 ps earlier (hold) arrivals at SS, as
       they leave out the block's derates; the twins, now corrected at the
       inputs too, lie within 0.1 ps at the constraints' BUFx4 driver, within
       1.8 ps at BUFx2 and up to 2.8 ps optimistic for hold at BUFx12f
       (z_tap_zero.rst)

K1 to K6 are described in r13_mends.rst (K2's excerpts in r13_k2_signoff_excerpts.txt, K6's in
r13_k6_signoff_excerpts.txt); r13_k2_final.png and r13_k2_clock_tree.png show K2, r13_k6_final.png and
r13_k6_clock_tree.png show K6. D1, T1 to T9, L1, A1, A2 and A3 are described in r12_recovery.rst (sign-off
excerpts in r12_signoff_excerpts.txt; r12_a2_final.png and
r12_a2_clock_tree.png show A2; A3's excerpts are r12_a3_signoff_excerpts.txt,
and r12_a3_final.png and r12_a3_clock_tree.png show it). R1, Z1 to Z4, R2, M4, V1, V2 and V3 are described in z_tap_zero.rst (sign-off excerpts in
z_tap_zero_signoff_excerpts.txt); z_tap_zero_final.png and
z_tap_zero_east_edge.png show Z4. P0 is described in p0_replay_width.rst, P1 in p1_placement.rst, P2 in
p2_cts.rst, P3 in p3_cts.rst, P4 in p4_full.rst (report excerpts in
p4_signoff_excerpts.txt), P5 in p5_clock_tree.rst, and E1 and P6 in
p6_clock_layers.rst (report excerpts in p6_signoff_excerpts.txt). final.png
and clock_tree.png show P6. A rehearsal
of CI on a clean clone of commit dd17a55 (``bash .ci/run``, empty HOME) passed in
16 minutes and gave P1's placement figures to the last digit. B1, M1, C1 and
F1 ran on the tree of the landing commit.
