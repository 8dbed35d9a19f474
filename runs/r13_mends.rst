Release 1.3 runs: the two mends
===============================

Release 1.3 is release 1.2's RTL with the mends of eco/release_1_3/rtl.patch
(doc/design_review.rst, RM1 to RM3), placed and routed by release 1.2's flow.
K1 is the function work on the patched copy; K2 is release 1.3's release run.

K1: the mends and the bench's groups of them
--------------------------------------------

Made on this machine on the RTL and bench of commit 6859870, from build/r13work
copies and then from ``make release-1-3-rtl``.

- Release 1.3's bench (Verilator, the options of sign-off's bench build, seed 1):
  all twelve runs pass on the patched RTL. The decoder run's two new groups
  pass with 24 checks each; every window of the lms run's three new groups
  used the old ``LMS_CONFIG`` (the writes, started 8, 24 and 40 core cycles
  after the last decoder word, landed after the window's first symbol had
  entered the filter), and the write-back matched the bench's model with both
  old fields. The decoder run ends at 139 us of simulated time (watchdog now
  220 us) and the lms run at 198 us (watchdog now 280 us).
- The same bench on release 1.2's RTL (``make check-release-1-3-negative``):
  the decoder run fails 7 checks, all in the two reused-tag groups: the
  window of the reused tag wrote no entry for its ONU (bank 0, with the older
  window's samples, was trained instead), the newer bank stayed CAPTURED,
  the older ONU's entry was written, and ``BANK_DROPS`` was one short in the
  first group. The lms run fails one check in each of its three groups; each
  write-back is the recurrence with the new ``STEP`` and the old
  ``CURSOR_DELAY``. No other group fails in either run.
- ``signoff run signoff/merseburg_eqt_release_1_3.toml --only
  lock,design,bench,mutants,coverage``: SIGNOFF PARTIAL with all five passed;
  bench 20 of 20 items in 122 s; coverage 97.34% of lines and 97.20% of
  branches; mutants 30 of 30 and 20 of 20 in control (15 set aside by rule and
  redrawn). Sign-off's design check allows twelve bench runs, so the groups of
  the mends run inside the decoder and lms runs rather than in runs of their
  own.
- ``make check-release-1-3-lms-widths`` and its negative target: release 1.3's
  engine at widths 1, 2 and 3 against the reference model, 90 passed, 0
  failed; the negative target fails as intended.

K2: the first release run, commit 14e424d
-----------------------------------------

``make signoff RECOVERY_SIGNOFF_FLAGS=--record`` in a clean clone of 14e424d
with an empty HOME, 8 threads and 14 in the ECO stage. Its build folder started
empty at 10:41, when ``make eco-tap-zero`` (release 1.0's flow and release 1.1's
ECO stage, for the negative cases of two own checks) was started there at
commit 46c7b72, whose release 1.0 and 1.1 inputs are the same. Release 1.3's
flow (``make release-1-3``, at 6859870, whose flow inputs are 14e424d's) ran
beside it from 10:49; release 1.0's run was ended after its detailed route,
when the two routes would have overlapped in memory, and the sign-off target
built the rest of it in its own loop. ``make signoff`` at 14e424d started at
13:13 and found release 1.3's layout up to date.

- Stage ends: synthesis 10:49, placement 10:54, tree stage 10:57, tree-stage
  match 11:10, downsizing 11:16, shift stage 11:17, global route 11:29
  (overflow 0), detailed route 12:03 (0 violations; held 1 min at its start
  while release 1.0's route ended), routed match and downsizing 12:12, first
  ECO repair 12:38, second 13:04, Vt step 13:11, final and GDS 13:13 (2 h 24
  min, on a machine shared with release 1.0's run until 11:31 and a CI
  rehearsal until 11:28).
- Floorplan: cells and macros 18,012.1 um2 against release 1.0's 17,980.8. The
  flow derived the core from the utilization rule, as release 1.0's did, and
  it came out one site wider: 216.432 x 155.52 um in a die of 220.752 x 159.84
  um.
- Tree-stage match against release 1.0's tree stage, ps at SS / TT / FF:
  core_clk +1.8 / +0.9 / +0.5, lane clocks within 0.8 after the match, hclk
  +6.9 / +4.4 / +3.2 (no pair of sizes came within 1 ps; the leaf split put 2
  buffers on 42 hclk leaves). Routed match against release 1.1's final means:
  core_clk -0.2 / -0.8 / -1.0, lane_clk0 -0.3 / -0.4 / -0.6, lane_clk2 -0.3 /
  -0.7 / -0.9, lane_clk1 and lane_clk3 within 0.4, hclk +0.4 / -0.1 / -0.4; 16
  tree cells resized. Downsizing 6,221.2 to 6,085.7 um2 after the tree and
  6,171.5 to 6,133.6 um2 (1,207 cells) at the routed parasitics; 319 shift
  hold buffers; 3,439 V1 keep-outs over 181 clock gates.
- ECO stage: first repair 166 cells added, 115 resized or moved, setup at SS
  -8.2 to -9.9 ps once routed again, hold at FF -1.0 to +3.7 ps; second repair
  16 added, 10 resized or moved, setup -9.9 to -1.1 ps, hold +4.5 ps; 0
  violations after each route.
- Vt step: **no cell was swapped**. Of 5,963 candidates, all went back to LVT:
  one endpoint, ``u_burst_sequencer.queue[0][145]$_DFF_P_/D``, under the 15 ps
  guard before the swaps at 14.3949 ps, read 14.3934 ps after them, 1.6 fs
  below its floor and past the step's 1 fs tolerance; its path held no
  swapped cell, so the ten revert rounds found nothing to revert, and the step
  then reverted the whole batch (read from a copy of the step with the misses
  printed, on the run's 5_3_1_eco.odb). The repair by faster twins then took
  6 cells to SLVT, setup -1.1 to +4.4 ps. Release 1.3 so has release 1.0's Vt
  mix (LVT 40,093, RVT 2,225, SLVT 211).
- Sign-off: **SIGNOFF FAIL**, 27 passed; failed: frozen and goals; not
  applicable: antenna, rebuilt, levels, faults, record (the run wrote release
  1.3's rows of its clone's runs/signoff.csv, which were not kept). Frozen:
  ports and pin order unchanged, but the outline (core and die one site
  wider) and 483 pins moved by that site. Goals: die_area_um2 35,285 against
  at most 35,216, and the pending power and area goals (power_mw 88.367,
  standard-cell power 23.323 mW, cell_area_um2 6,165.3). Everything else
  passed: setup +4.4 ps at SS, hold +4.6 ps at FF (shift; func +4.9 ps), clock-pin
  slew 56.1 ps at TT, core_clk insertion 271.3 ps mean at SS with 69.6 ps of
  skew, hclk port skew 16.5 ps, DRC with 258 rules, LVS, routing (0
  violations), equivalence, rtl, gate-level simulation (24 of 24), bench,
  mutants 30 of 30 and 20 of 20, coverage 97.34% / 97.20%, IR 2.105% on VDD,
  power 88.37 mW.

Own checks of K2, in the sign-off target's loop: scan shift through all 13
chains (6,897 scan flops), four-state reset run on the final netlist, release
1.0's netlist failing the four-state run on ``tap_data`` alone as intended,
Gray buses, utilization (56.57%, SLVT 0.50%), ingress latency, floorplan and
scan targets (0 failures) and clock means against release 1.1 passed, each
with its negative case. Clock means, ps at SS / TT / FF: core_clk +0.2 / -0.4
/ -0.7, lane_clk0 -0.3 / -0.5 / -0.6, lane_clk1 within 0.4, lane_clk2 -0.4 /
-0.8 / -1.0, lane_clk3 within 0.2, hclk +0.5 / -0.0 / -0.4. **The clock check
failed**: core_clk from 254.9 to 335.0 ps at SS, a skew of 80.1 ps against the
plan's 80 (TT 65.3 ps, FF 57.9 ps; lane clocks at most 104.7 ps and 29.3 ps).
The latest sink is the read clock of ``g_lane[3]``'s register file, behind
the leaf buffer ``clkbuf_core_leaf_9`` (BUFx16f); this check counts memory
clock pins, which sign-off's clock check (69.6 ps of skew) does not.

A probe on K2's final database with its SPEF (no route), resizing the leaf
buffer of the latest sink, ``clkbuf_core_leaf_9``, and reading ``make
check-clocks`` again: core_clk skew at SS 82.3 ps with BUFx24, 80.7 ps with
BUFx12f and 88.4 ps with BUFx10, against 80.1 ps with the flow's BUFx16f, so the
leaf's size is not where the skew can be won. Hanging the register files'
read clocks one tree level up, as the flow does for the SRAMs, is the mend to
try; it changes the tree stage and has not been tried.

K3: the release run of commit 70e6bfa
-------------------------------------

``make signoff RECOVERY_SIGNOFF_FLAGS=--record`` in a clean clone of 70e6bfa
with an empty HOME, started 13:39 on an empty build folder. Release 1.0's
final database and release 1.1's, which only the negative cases of two own
checks read, were then copied in from K2's folder (built there this session
from the same inputs; the copy left K3's own files in place, and make found
them up to date by their content stamps). The run stopped at 15:59 in its ECO
stage, on the Vt step's own check, so K3 has no sign-off (2 h 10 min).

- Floorplan: release 1.0's core, 216.0 x 155.52 um in a die of 220.32 x
  159.84 um, utilization 53.6% at the floorplan; release 1.0's floorplan
  database in the same clone was identical byte for byte to K2's.
- Tree stage: the leaf split added no buffer (42 hclk leaves); the tree-stage
  match left core_clk at -0.6 / -1.3 / -1.5 ps and hclk at +12.1 / +8.0 / +5.9
  ps against release 1.0's tree stage. Downsizing 6,233.7 to 6,095.0 um2; global
  route overflow 0; detailed route 0 violations.
- **Routed match, against release 1.1's final means, ps at SS / TT / FF:
  core_clk +4.2 / +3.5 / +3.5 before and +2.8 / +2.2 / +2.2 after (root BUFx12f,
  taps BUFx16f), hclk +3.6 / +1.6 / +0.7 before and after**; the lane clocks
  within 1.5. Both stay outside the 2 ps limit of the clock means check at SS,
  so K3 would have failed that check unless the ECO stage's routes moved them
  back (A3's moved core_clk by +0.4 ps). Downsizing at the routed parasitics
  6,183.7 to 6,147.6 um2; 3,401 V1 keep-outs over 179 clock gates.

- ECO stage: the first repair ended at -10.4 ps of setup at SS and +3.6 ps of
  hold at FF once routed again; the second at **-27.5 ps** of setup (its
  repair found 10 slew violations and resized 8 cells), 0 route violations.
  The Vt step then swapped 5,187 of 5,192 candidates, none reverted, and its
  repair by faster twins took 9 cells to SLVT in five rounds, setup -27.5 to
  +4.0 ps. **Its own check then failed: pins stood up to 10.1% over their
  slew limit** (slack -0.101 of the limit before the step, -0.102 after; an
  earlier version of this record read the figure as 101 ps), left by the
  second ECO repair, and the step stops the flow on any pin over 95% of its
  limit. The pins and the cause were read afterwards (probes on K3's
  databases, below).

Both clocks are too late, and the match's knobs only slow a clock here: each
level's mean is least at the sizes chosen, and a larger root or tap is slower,
since its input loads the level above (probe on K3's routed database, with a
copy of the match that also tries the neighbouring size on single cells of the
last level: lane_clk1 went from -0.8 to 0.0 ps and lane_clk3 from -2.7 to -0.1
ps, but no single cell of core_clk or hclk made either faster). From the tree
stage to the routed database core_clk moved by +4.8 ps in K3 and -2.0 ps in K2,
so a tree stage that aims a few ps early, leaving the routed match only slowing
to do, is the mend to try next.

Probes on K3's databases
------------------------

Made after K3 stopped, on its databases in its own build folder, with copies of
the stage scripts and the flow's settings (make's environment of release 1.3),
each in a session of its own at a pinned thread count. None of them wrote a
database that a later stage of K3 read.

- **Clock tree, by level** (5_2_route.odb with its SPEF, all three corners):
  core_clk runs root (BUFx16f), a repeater that the tree stage's repair put
  after the root (BUFx24), 4 centre and 16 quadrant buffers (BUFx24), 30 taps
  (BUFx16f) and 11 gates, then 52 branch buffers and 438 leaves. With the root
  at BUFx12f (+2.76 ps at SS), each level one size smaller moved core_clk's
  mean to: repeater -0.77, centre -2.45, quadrant -2.25, taps +3.68, branches
  +4.08, leaves +7.51 ps; one size larger made every level later. The
  trunk's buffers are larger than their loads need, and their input loads
  the level above, so the earlier match, which sized only the root and the
  taps, could not make core_clk earlier. hclk's first level (BUFx6f) was
  fastest among BUFx3 to BUFx24.
- **Routed match with middle levels** (flow/clock_match_routed.tcl of commit
  997c674 with its steps on, same database): core_clk +4.2 / +3.5 / +3.5 ps
  before and **+0.7 / +0.2 / +0.5 after** at SS / TT / FF (root BUFx16f,
  repeater BUFx16f, taps BUFx16f); hclk +3.6 / +1.6 / +0.7 before and
  **+1.1 / -0.4 / -1.2** after (two middle levels BUFx12f and two single-leaf
  steps); lane_clk1 -0.8 to 0.0 and lane_clk3 -2.7 to -0.1 ps at SS by one
  single-leaf step each; lane_clk0 and lane_clk2 within 0.6 ps by the two
  levels. 26 tree cells resized.
- **The second ECO repair, routing only the nets whose pins changed** (a copy
  of flow/eco.tcl that keeps the other wires, on 5_3_0_eco.odb and its SPEF):
  the repair was the same as K3's (10 slew violations, 8 cells resized, 5
  buffers; setup +2.1 ps at SS by its own estimate); the route of the touched
  nets ended with 0 violations in 10 min, and the extraction read **-41.5 ps**
  of setup at SS (K3's full route: -27.5). So the loss does not come from
  routing the other nets again but from the repair's own cells: the nets that
  a repair makes have no parasitics in the SPEF it read, and the timer judges
  them by the wire load model, with no wire (its warning EST-0027 in every
  repair). The ECO stage was left as it is.
- **The pins over the slew limit** (5_3_1_eco.odb with K3's second extraction):
  clone7626/A 352.2 ps, wire7575/A 344.3 ps, and the ENA pins of two copies of
  the LMS engine's clock gate 4, 339.0 and 331.7 ps, against 320 ps: cells
  and nets that the repairs made.
- **One round of flow/eco_slew.tcl** (commit 997c674, on 5_3_1_eco.odb and
  K3's second extraction): repair_design found 1 net and inserted 1 buffer,
  the route of 2 touched nets ended with 0 violations, and the extraction read
  the least slew margin at **+5.5%** of the limit (-10.1% before) and the
  capacitance margin unchanged at 24.1%; 19 min in all at 10 threads. (The
  setup and hold figures that this run's report printed took the first path
  group's worst path rather than the least over all groups; the script was
  fixed before the commit.)
- **Register files' read side** (5_3_1_eco.odb, K3's second extraction): the
  read clock pins (rclk) sit on core_clk leaves of 6 to 21 loads, and were the
  latest sinks of core_clk (331.1 ps at SS at the route, skew 73.4 ps; in K2
  80.1 ps at the end). Setup at their read-side inputs keeps 103 to 179 ps at
  SS, hold 6.0 to 12.1 ps at FF, and the paths from the macros' outputs 27.5 to
  86.3 ps of setup at SS. A read clock one level earlier takes some 20 ps from
  the first and gives it to the other two.

From these, commit 997c674 gave release 1.3's flow three settings: the
register files' read clocks one tree level up; the routed match's middle levels
and single-cell steps; and up to three rounds of flow/eco_slew.tcl after the
second ECO repair, before the Vt step. Release 1.2 builds without them. The
second repair's setup loss is left to the Vt step's repair by faster twins,
which mended K3's (-27.5 to +4.0 ps); RM8. The first setting was withdrawn
after K4 (commit 12f2c82).

K4: the release run of commit 997c674, stopped at the tree stage
-----------------------------------------------------------------

Clean clone of 997c674, empty HOME; release 1.0's and 1.1's databases copied in
from K3's folder, as for K3. Release 1.3's netlist, floorplan, placement and
tree database before the tree steps came out identical byte for byte to K3's
(md5 of synth.v, 2_floorplan.odb, 3_place.odb and 4_1_0_tree.odb). With the
register files' read clocks moved up, the tree-stage report (estimates, before
the leaf split and the match) read core_clk's latest register at **356.8 ps**
at SS and a skew of **84.0 ps**, against 346.3 ps and 73.5 ps in K3 at the same
point. The latest registers (u_deskew's aligned and crossing data, eq_data)
sat on clkbuf_core_leaf_8, which had driven lane 3's register file as a
BUFx16f and now, without it, took the small leaves' BUFx6f, and on its
sibling clkbuf_core_leaf_7 (354.4 ps), whose branch buffer now also drove the
macro's clock pin. The run was stopped 9 minutes in, and the setting removed
(12f2c82); RM9 stays open.

K5: the release run of commit 12f2c82
-------------------------------------

``make signoff RECOVERY_SIGNOFF_FLAGS=--record`` in a clean clone of 12f2c82
with an empty HOME, started 17:21. The flow up to the detailed route is
deterministic at a pinned thread count, and its inputs for release 1.3 are
K3's (the stage stamps, which hold the hashes of each stage's scripts, inputs
and settings, were equal), so K3's release 1.3 databases up to the detailed
route, and release 1.0's and 1.1's, were copied into the clean clone's build
folder; make found them up to date by their stamps and began at the ECO stage,
whose scripts changed.

- Routed match (flow/clock_match_routed.tcl with its middle levels and
  single-cell steps), against release 1.1's final means, ps at SS / TT / FF:
  core_clk +4.2 / +3.5 / +3.5 before and **+0.7 / +0.2 / +0.5** after
  (repeater after the root BUFx24 to BUFx16f), hclk +3.6 / +1.6 / +0.7 and
  **+1.1 / -0.4 / -1.2** (two middle levels BUFx12f, two single-leaf steps),
  lane clocks within 0.5 ps; 26 tree cells resized. The same figures as the
  probe on K3's database, which had the same input.
- ECO stage: the first repair ended at -7.7 ps of setup at SS and +3.9 ps of
  hold at FF once routed again, the second at **+3.5 ps** of setup and +4.4
  ps of hold, 0 route violations each.
- The slew round then started, since the version of flow/eco_slew.tcl in
  12f2c82 repaired while any pin was within 5% of its limit; the second
  repair had left every pin under its limits (least slew margin **+3.75%** of
  the limit, read afterwards on the round's input). Its repair resized 2 cells
  and inserted 1 buffer; the route of the touched nets stopped on DRT-1231 (the
  SE pin of u_lms_engine.u_gradient.finished_sum[238], a flop that no repair
  touched, without an access point), and the fallback, a full route in the
  same session, ended its 64 iterations with 170 violations (shorts and
  spacing against VDD and VSS on M1 and M2), so the stage stopped the flow at
  18:48 (1 h 27 min). A second detailed route in the session that one had stopped is not
  sound; commit 9f4c8a6 removes it, starts a round only for a pin over its
  limit, and stops the flow if the route of the touched nets stops. Run on
  K5's database, the fixed script started no round and wrote the database
  unchanged (setup +3.5 ps at SS, hold +4.4 ps at FF, slew margin 3.8%,
  capacitance margin 24.8%).

K6: the release run of commit 9f4c8a6
-------------------------------------

``make signoff RECOVERY_SIGNOFF_FLAGS=--record`` in K5's clone, updated to
9f4c8a6, with K5's build folder and an empty HOME, started 19:00. make found
every stage up to the detailed route up to date by its stamps and ran the ECO
stage again from its start, since flow/eco_slew.tcl, one of its scripts,
changed.

- Routed match, ECO repairs: the same as K5 (same inputs): every clock within
  1.2 ps of release 1.1's means at every corner; setup -7.7 ps at SS after the
  first ECO repair and **+3.5 ps** after the second, hold +4.4 ps at FF.
- Slew rounds: none; the second repair left every pin under its limits (least
  slew margin 3.8% of the limit, capacitance 24.8%).
- Vt step: **no cell swapped** again (5,205 candidates, all reverted): one
  endpoint stayed below its floor through ten revert rounds, as in K2 (RM5).
  Setup +3.5 ps at SS, so its repair by faster twins had nothing to do.
- GDS at 20:07 (1 h 7 min from the start of the run).
- Sign-off (``signoff/merseburg_eqt_release_1_3.toml``): **SIGNOFF OPEN, 28
  passed; open: goals**; not applicable: antenna, rebuilt, levels, faults,
  record (the run wrote release 1.3's 19 rows of runs/signoff.csv, committed).
  Frozen passed: ports, pins, pin order and outline are release 1.0's (die
  35,215.9 um2). Setup **+3.468 ps** at SS and hold **+4.403 ps** at FF in
  both modes, clock-pin slew 51.7 ps at TT, sign-off's clock skew 63.9 ps and
  port skew 34.1 ps, electrical (slew, capacitance, fanout), DRC with 258
  rules, LVS, routing, equivalence, rtl, gate-level simulation (24 of 24),
  bench (20 of 20), mutants, coverage, crossings, IR 2.10% (14.7 mV) and power
  all passed. Goals open, as for release 1.2 (signoff/pending): power_mw
  88.451 against at most 87.200, standard-cell power 23.407 mW against 22.155,
  cell_area_um2 6,182.8 against 6,065.4; 6 of 9 goals passed.
- Own checks, in the sign-off target's loop, each with its negative case: all
  passed (make ended ``release_1_3: every own check passed`` at 20:30:55, 1 h
  31 min after the start). ``make check-clocks``: core_clk 253.9 to 327.5 ps
  at SS, **skew 73.7 ps** (limit 80; latest sink lane 3's register file read
  clock), lane clocks 19.1 to 22.4 ps. ``make check-clock-means`` against
  release 1.1, ps at SS / TT / FF: core_clk +0.1 / -0.4 / 0.0, lane_clk0 -0.3
  / -0.1 / -0.1, lane_clk1 0.0 / 0.0 / 0.0, lane_clk2 +0.6 / +0.2 / -0.0,
  lane_clk3 -0.1 / -0.0 / +0.1, hclk +0.5 / -0.7 / -1.4 (limit 2). Power
  breakdown within 0.106% of power_mw (tolerance 0.2%). Scan shift through
  all 13 chains, four-state reset run, Gray buses, utilization, ingress
  latency, floorplan, the mends' negative case on release 1.2's RTL and the
  LMS widths passed as well.
- Excerpts: r13_k6_signoff_excerpts.txt; pictures: r13_k6_final.png and
  r13_k6_clock_tree.png.
- Views, in K6's clone after the run: ``make views`` (release 1.3's, 20:36
  to 20:41) and then ``make views-release-1-1 check-release-1-3-views`` (the
  first call of the check found release 1.1's views missing, since the target
  does not build them; the README now says to build them first). Netlist
  ports (53 declarations) and LEF (220.32 x 159.84 um, 811 pins with 844
  shapes) identical to release 1.1's; the negative case, one LEF pin moved,
  failed as intended. Largest table moves at SS: eq_data clock-to-output +173
  ps, tap_data -142 ps, scan_out +131 ps, hrdata +118 ps (doc/integration.rst,
  Release 1.3).
