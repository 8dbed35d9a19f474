Release 1.2 runs: power and area recovery
=========================================

The plan, targets, budget and guards are in doc/recovery.rst. Runs D1 and T1 to
T4 were made before the first flow run; A1 and A2 are runs of the release 1.2
flow (``make recovery``).

D1: release 1.1 by group
------------------------

``signoff run signoff/merseburg_eqt_tap_zero.toml --only power`` on release
1.1's final database (the R2 database, md5 e7593d35…), then
``make power-breakdown`` (scripts/power_breakdown.tcl and .py) on the same
database with that run's activity and TT parasitics. Sign-off: 8 of 8 power
items passed, power_mw = 89.662, clock 6.343, sequential 7.915, combinational
10.360, macro 65.045 mW. The script's groups are in doc/recovery.rst. Its check
line::

    Block total 89.5671 mW, sign-off power_mw 89.6625 mW, difference -0.0954 mW (-0.106 %), tolerance 0.2 % (0.179 mW)
    Groups add up to the block total exactly: yes

The difference is the memories' Liberty. Sign-off's copies make the
clock-to-read-data arcs of both memory views combinational, and with those two
files the script gives 47.162488 mW of Liberty power against sign-off's
47.162489 mW. The negative case fails as intended: the workload scaled by 1%
gives 90.010 mW, 0.348 mW over, and release 1.0's database against release
1.1's activity leaves the 160 renamed tap registers' pins without activity.
Runtime 1 min 21 s at four threads.

T1: downsizing after the tree
-----------------------------

flow/downsize.tcl on a copy of release 1.0's tree-stage database
(build/flow/4_cts.odb), guard 20 ps, four threads:

================================  ========  ===========  ==============
choices for the resizer           resized   area (um2)   after hold
================================  ========  ===========  ==============
every Vt, xp cells barred         7,721     6,287.1 to   not run
                                            6,256.1
LVT only, xp cells barred         963       to 6,242.0   6,244.1
LVT only, xp cells allowed        4,744     to 6,157.3   6,163.5
================================  ========  ===========  ==============

With every Vt the resizer spends the slack on Vt swaps, which save no area, so
the step bars RVT and SLVT. The xp cells (INVxp33, OAI21xp33, NOR2xp33 and
others, 3,821 cells in the third trial) give most of the area. The platform
bars them for pin access, so pin access was run on the third database: it
completed on 3,690 pins and 500 unique instance patterns without a warning, and
run A1's detailed route reached 0 violations with them (below). Worst setup
stayed at -0.1 ps on the estimates with 5 more endpoints under zero (-0.5 ps
in total), which the step repairs again; hold repair added 57 buffers.

T2: tree sizes on release 1.1's routed database
-----------------------------------------------

Tree cells resized in place on release 1.1's final database with its SPEF, one
OpenSTA session a corner. Tree power is the clock tree buffers and gates at the
corner with the timer's default activity, mean is the port budgets' mean:

=====================  ===========================  ========================  ===========
change                 mean SS / TT / FF (ps)       latest sink, skew SS      tree power
                                                                              TT (mW)
=====================  ===========================  ========================  ===========
none                   271.14 / 216.77 / 186.12     325.5, 68.6               7.114
all leaves BUFx6f      272.51 / 217.21 / 186.08     334.2, 78.3               5.889
and branches BUFx6f    272.46 / 216.97 / 185.70     338.6, 86.1               5.662
and taps BUFx12f       272.49 / 216.41 / 184.83     339.8, 88.4               5.607
gate copies ICGx4DC    275.55 / 219.52 / -          356.8, 99.9               7.067
gate copies ICGx3      273.65 / 217.61 / -          366.0, 109.0              6.652
all leaves BUFx8       276.80 / 220.82 / 189.19     -                         -
all leaves BUFx4f      277.23 / 220.39 / 188.36     -                         -
=====================  ===========================  ========================  ===========

Per leaf, BUFx6f costs a leaf with at most 18 registers at most 4.1 ps at SS and
gains lighter leaves up to 1.7 ps, and the latest sink stays at 325.5 ps as long
as only those leaves change (309 of 446). Design power at TT with those 309
leaves fell from 141.763 to 140.931 mW (0.83 mW), with the registers' power
unchanged (17.116 and 17.113 mW), and the mean moved by +0.13, -0.17 and -0.32
ps at SS, TT and FF.

T3: scan restitch on release 1.0's tree
---------------------------------------

flow/scan_restitch.py on a copy of release 1.0's tree database
(build/flow/4_1_tree.odb), 3.4 s: chain lengths 816 (six chains) and 815 (two)
on core_clk, 64 on each lane clock and 89 on hclk; SI wiring 26,968 to 17,822
um; consecutive core_clk pairs on one leaf 2,581 to 6,074, on neither the same
leaf, branch nor tap 1,394 to 42; 39 buffers that served only scan connections
removed. Shift-mode hold at the core_clk SI pins at FF, with the gates' test
pins held so that gated registers are timed: 542 pins under zero (-5,931.8 ps in
total) before, 19 (-241.1 ps) after. The floorplan and scan check passes on a
restitched placed database; its negative case (one SI pin disconnected) fails.

T4: clock means at the tree stage
---------------------------------

scripts/clock_means.tcl on the tree stage databases of release 1.0 and run A1,
with the tree stage's placement estimates, one session a corner. Difference of
A1 to release 1.0 at SS / TT / FF, ps:

=========  =====================
clock      A1 less release 1.0
=========  =====================
core_clk   +1.5 / +0.7 / +0.3
lane_clk0  +5.7 / +4.0 / +3.3
lane_clk1  +2.1 / +1.6 / +1.4
lane_clk2  +0.5 / +0.4 / +0.4
lane_clk3  +3.1 / +2.2 / +2.0
hclk       +6.2 / +4.8 / +4.3
=========  =====================

The lane and AHB trees have release 1.0's structure (a root and eight leaves,
and five levels on hclk) with other wires. flow/clock_match.tcl on A1's tree
database with the first and last levels at BUFx12f, BUFx16f or BUFx24 brought
lane_clk1, lane_clk3 and hclk within 1.2 ps and lane_clk0 to +3.7 ps; larger
leaves made a lane tree later, since its root then drives more capacitance. The
flow's list therefore also has BUFx6f, BUFx8 and BUFx10. Each candidate takes
20 to 30 s at three corners.

L1: Vt recovery on release 1.0's post-ECO database
--------------------------------------------------

flow/vt_recover.tcl on a copy of build/flow/5_3_eco.odb with the ECO stage's
library copies, guard 15 ps, four threads. Six endpoints
(``u_lms_engine.latest_taps[150..158]``) start under the guard, at 11.2 ps. With
every LVT logic cell of at least 275 ps of slack (and its input drivers) as a
candidate, registers included or not, those six fell by up to 0.76 ps, and ten
rounds of reverting the cells on their worst paths did not bring them back, so
everything was reverted. All six pass one MAJx2 whose input C is on the critical
path; its inputs A and B are driven by an INVx1 and a BUFx2 with about 390 ps of
slack. Swapped, their slower edges raised the gate's output slew from 21.81 to
22.24 ps, which every later stage passed on. The SPEF annotation was the same
before and after (61 unannotated drivers, all ports and memory outputs), and a
cleared timer gave the same slacks.

With the outputs of the cells a candidate drives also held to 275 ps, and the
revert loop taking every pin of every cell on a missed path:

- candidates 7,065, swapped 7,062 (three reverted for the slew limit), none
  reverted for the guard; LVT 39,101 to 32,039 cells, RVT 3,872 to 10,934,
  SLVT 103;
- every endpoint at or above its floor, incremental and on a cleared timer;
- leakage at SS 3.22 to 3.15 mW (memories included); least slew slack 0.067
  to 0.062 against a floor of 0.05;
- worst slack in ps, before and after: func SS setup 11.2 and 11.2, hold 14.4
  and 20.6; func FF hold 2.9 and 2.9; shift SS hold 14.4 and 20.6, removal 19.6
  and 39.2; shift FF hold 2.9 and 2.9, removal 6.1 and 12.1;
- 9 min wall time.

The revert loop was not exercised, since no cell went back for the guard.

A1: the first flow run
----------------------

The release 1.2 flow without the tree-mean match and with every leaf of a
register file at BUFx12f (the flow of commit f07b1f7 less those two steps), from
release 1.1's patched synthesis, which came out identical to build/eco_tap_zero's.
The floorplan gave release 1.0's die and core (220.320 x 159.840 um).

- Tree stage: 17 memory clock pins one level up, 9 branch buffers removed;
  leaves 126 BUFx12f and 319 BUFx6f; SI wiring 26,325 to 18,362 um, 6,076 of
  6,519 core_clk pairs on one leaf.
- Tree repairs: 1,565 hold buffers (release 1.0: 2,533). Downsizing: cell area
  6,201.0 to 6,053.8 um2, 6,055.9 after hold repair. Shift stage: 312 hold
  buffers.
- Global route: 0 overflow; core_clk 258.5 to 335.6 ps, skew 77.2 ps on the
  estimates (release 1.0: 255.5 to 322.7 ps, 67.2 ps). The latest leaf drives
  24 registers and a register file's read clock.
- Detailed route: 12,067 violations after the first pass (release 1.0:
  11,395), 0 at the end, in 28 min.

Run A1 stopped after detailed routing, so that run A2 had the cores. Its routed
database, before any ECO repair, had 1,925 hold buffers (release 1.0's routed
database: 3,024):

==================  ===========  ======
class               release 1.0  A1
==================  ===========  ======
memory inputs       1,366        872
register D pins     883          1,027
scan inputs (SI)    774          25
register RESETN     1            1
==================  ===========  ======

Its mean clock arrivals at the routed parasitics, against release 1.1's, were
+4.6, +3.4 and +2.7 ps on core_clk at SS, TT and FF, +3.6 to +2.1 ps on
lane_clk0 and +4.5 to +3.3 ps on hclk, while the tree-stage estimates had put
core_clk at +1.5 ps (release 1.0's routed database lies within 0.1 ps of its
final means, hclk aside at -2.2 ps). The tree-stage estimates therefore cannot
hold the means to 2 ps. flow/clock_match_routed.tcl on A1's routed database (T6,
5 s a candidate) brought every clock within 1.4 ps, core_clk to +0.6, +0.0 and
-0.1 ps with a BUFx16f root, and flow/downsize_routed.tcl then resized 1,163
cells (T5).

A2: the flow of commit 892b475
------------------------------

From A1's placed database, with every step of flow/recovery.mk. Stage ends:
tree repairs 16:22, tree-stage match 16:37, downsizing 16:43, global route
16:51, detailed route 17:24 (29 min), first ECO repair 18:09.

- Tree stage: as A1, with the four leaves of the register files at BUFx16f
  (123 BUFx12f, 4 BUFx16f, 318 BUFx6f).
- Tree repairs: 1,566 hold buffers. The tree-stage match, against release
  1.0's tree stage, ps at SS / TT / FF:

  =========  =========  =========  ====================  ===================
  clock      first      last       before                after
  =========  =========  =========  ====================  ===================
  core_clk   BUFx24     BUFx16f    +1.5 / +0.7 / +0.3    +1.5 / +0.7 / +0.3
  lane_clk0  BUFx12f    BUFx6f     +5.7 / +4.0 / +3.3    +2.5 / +0.5 / -0.8
  lane_clk1  BUFx16f    BUFx12f    +2.1 / +1.6 / +1.4    +0.2 / +0.0 / -0.1
  lane_clk2  BUFx16f    BUFx16f    +0.5 / +0.4 / +0.4    +0.5 / +0.4 / +0.4
  lane_clk3  BUFx16f    BUFx12f    +3.1 / +2.2 / +2.0    +0.7 / +0.3 / +0.2
  hclk       BUFx6f     BUFx12f    +6.2 / +4.8 / +4.3    -1.3 / -0.9 / -0.9
  =========  =========  =========  ====================  ===================

- Downsizing: 6,198.4 to 6,051.6 um2, 6,053.3 after hold repair; shift stage
  299 hold buffers; global route 0 overflow, core_clk 257.6 to 334.0 ps, skew
  76.4 ps on the estimates.
- Detailed route: 12,237 violations after the first pass, 0 at the end.
  Before any ECO repair: 1,899 hold buffers (D pins 1,001, memory inputs 872,
  SI 25, RESETN 1), 6,125.6 um2 of cells (own count).
- Routed match against release 1.1's final means, ps at SS / TT / FF:

  =========  =========  =========  ====================  ===================
  clock      first      last       routed before         routed after
  =========  =========  =========  ====================  ===================
  core_clk   BUFx10     BUFx16f    +2.6 / +1.6 / +1.1    +1.1 / -0.5 / -1.3
  lane_clk0  BUFx12f    BUFx10     -0.4 / -1.4 / -2.3    +1.3 / +0.3 / -0.5
  lane_clk1  BUFx12f    BUFx16f    -1.2 / -1.1 / -1.0    +0.6 / +0.2 / -0.1
  lane_clk2  BUFx12f    BUFx16f    +0.9 / +0.8 / +0.9    +0.8 / +0.4 / +0.2
  lane_clk3  BUFx16f    BUFx16f    -2.4 / -1.8 / -1.4    -0.0 / +0.2 / +0.4
  hclk       BUFx6f     BUFx16f    -1.2 / -0.8 / -0.6    -0.5 / -0.1 / +0.1
  =========  =========  =========  ====================  ===================

- Routed downsizing: 1,148 cells, 6,126.9 to 6,086.0 um2.
- First ECO repair: 183 cells added, 112 resized or moved, every net routed
  again with 0 violations. Its timing before the repair read the detailed
  route's parasitics, which do not know the new pins of the resized tree and
  logic cells, and once everything was routed again it ended worse than it
  started::

      mode   corner check        before      after
      func   slow   setup          -1.7      -21.1
      func   fast   hold           -4.2       -1.1
      shift  fast   hold           -9.2       -1.1
      shift  fast   removal        -7.2        3.8

  35 core_clk endpoints missed setup (-207.9 ps in total). A second repair from
  the extraction of the first one's route, as release 1.0's ECO stage reads the
  extraction of its detailed route, was added to the ECO stage (commit 2ba2f68)
  and run on A2's database with the stage's own commands.
- Second ECO repair: 15 cells added, 27 resized or moved, every net routed
  again with 0 violations::

      mode   corner check        before      after
      func   slow   setup         -21.1      -11.3
      func   fast   hold           -1.1        4.9
      shift  fast   hold           -1.1        4.9
      shift  fast   removal         3.8        7.1

  Setup is still missed. The worst path at SS (one OpenSTA session on the
  repaired database with its extraction) runs from
  ``u_lms_engine.u_filter.window[9][0]`` to
  ``u_lms_engine.u_gradient.finished_carry[175]`` at -11.3 ps, and its stages
  are weak drivers on long nets: the register's QN drives 20.9 fF with a 200
  ps slew, an INVx1 and a BUFx2 after it 158 and 153 ps, an AO21x1 181 ps and
  an AOI21xp33 227 ps. The two downsizing steps chose those sizes on estimated
  and then stale routed parasitics with 20 ps of guard, and each full route
  moved such paths by 10 to 20 ps, so a repair on one route's parasitics does
  not hold on the next. The next attempt keeps the downsizing off nets that a
  weak cell cannot drive within a slew guard, or repairs once more on the
  final route without routing everything again.
- Vt recovery on the second repair's database: 5,565 candidates, 5,542
  swapped (LVT 39,731 to 34,189 cells, RVT 2,228 to 7,770, SLVT 210), none
  reverted; 116 endpoints under the 15 ps guard, none below its floor after;
  hold and removal unchanged or better in both modes; leakage at SS 3.20 to
  3.15 mW (memories included); 13 min.
- Final and GDS at 18:58, then ``make signoff-release-1-2`` (sign-off beside
  every own check, then the breakdown), ended 19:35. A change of eco.tcl
  (commit 2ba2f68) made the four-state negative case rebuild release 1.0's ECO
  stage, which was stopped; that check then passed on its own with release
  1.0's unchanged netlist (final.odb md5 8f069369…).

Sign-off (runs/r12_signoff_excerpts.txt): SIGNOFF FAIL, 25 passed (frozen,
equiv, rtl, gatesim, routing, lvs, ir, power, electrical, crossings among
them); failed:

- slack: setup/func/SS -11.3 ps, 5 of 15,567 endpoints (-23.4 ps in all);
  hold +4.9 ps;
- clocks: clock-pin slew at TT 73.0 ps against 60 ps at 5 hclk registers
  (``hrdata[7]``), since the routed match gave hclk's root a BUFx6f; the
  match has no slew bound;
- drc: two V1.S.2 markers (V1 corner-to-corner spacing) at (98.34, 113.57)
  and (98.17, 150.49) um, not analysed;
- goals: power_mw 88.266 (at most 87.200), standard-cell power 23.220 mW (at
  most 22.155), cell_area_um2 6,120.6 (at most 6,065.4);
- record: no row of release 1.2 yet.

Every own check passed with its negative case: scan shift through the 13
chains of the final netlist, four-state with ``tap_data`` known after reset,
Gray buses, clock insertion and skew, utilization and SLVT share, ingress, the
floorplan and scan check, and the clock means. Clock means against release 1.1,
ps at SS / TT / FF: core_clk +0.8 / -0.7 / -1.5, lane_clk0 +1.4 / +0.3 / -0.6,
lane_clk1 to lane_clk3 within 0.7, hclk -0.2 / +0.1 / +0.3. core_clk insertion
257.0 to 331.2 ps and skew 74.2 ps at SS (TT 204.1 to 263.3, 59.3; FF 174.1 to
225.6, 51.5). The breakdown agrees with sign-off's power_mw to -0.108%, and its
negative case fails as intended.

Release 1.1 (D1) against A2, from the two breakdowns and sign-off:

==============================  ===========  ===========  ========
figure                          release 1.1  A2           change
==============================  ===========  ===========  ========
power_mw (sign-off)             89.662       88.266       -1.396
standard-cell power, mW         24.617       23.220       -5.7%
clock tree buffers, mW          5.671        4.942        -0.729
clock gates, mW                 0.673        0.629        -0.044
register clock pins, mW         5.741        5.739        0
registers, rest, mW             2.153        2.057        -0.096
hold buffers, mW                0.899        0.557        -0.342
other logic, mW                 9.459        9.275        -0.184
leakage, standard cells TT, mW  0.056        0.049
leakage, standard cells SS, mW  0.541        0.468
cell_area_um2 (sign-off)        6,384.7      6,120.6      -4.1%
hold buffers                    3,354        1,946        -42%
  memory inputs                 1,468        881
  register D pins               949          1,033
  scan inputs (SI)              936          31
scan wiring, um                 28,230       18,139       -36%
scan switched power, mW         0.285        0.221
core_clk tree cells             565          549
setup at SS (sign-off), ps      +11.233      -11.293
hold at FF (sign-off), ps       +2.895       +4.914
placed cells                    43,245       42,169
==============================  ===========  ===========  ========

The hold buffer target (at most 2,012) is met. Power saved 1.40 of the 2.46 mW
needed: the tree 0.73 mW (leaves 0.83 mW in T2, less the tree changes of the
two matches), hold buffers 0.34 mW, logic and registers 0.28 mW. Area saved 264
of the 319 um2 needed.

Trials for the third attempt, on A2's databases
-----------------------------------------------

T7, setup repair by faster twins (flow/vt_recover.tcl of commit 03a9c18 on A2's
second-repair database ``5_3_1_eco.odb``, four threads, 12 min 17 s): the Vt
recovery as in A2 (5,542 cells swapped, none reverted), then one repair round:
15 endpoints under 3 ps at SS, 10 cells to SLVT (OR3x1, two OR4x1, OR5x1,
MAJx2, AOI21xp33, INVxp33, INVx1, two BUFx2), none refused for hold, worst setup
at SS -11.3 to +3.2 ps, 0 endpoints left under 3 ps. Hold and removal at SS and
FF in both modes as after the recovery alone (func hold +22.0 / +4.9 ps, shift
hold +22.0 / +4.9 ps).

T8, leaf split (flow/leaf_split.py on A2's tree-repair database
``4_cts_repaired.odb``): 3 buffers on 42 non-core leaves, for 1, 2 and 4
registers at 86.0, 42.9 and 86.8 um from their drivers; every lane leaf
reaches at most 31.4 um and stays as it was. The placement estimates do not
show the slew miss (8.1 ps at TT at ``hrdata[7]`` before the split, 6.2 after,
against 73.0 ps routed), so the split is judged on the routed run only.

T9, V1 keep-outs (flow/v1_keepout.py on A2's final database): 3,458 keep-outs
over the 182 clock gates. With them, the router's pin access over the whole
design (598 unique instances) gave no pin without an access point. The covering
keep-out of the first marker is (98.339, 113.539) to (98.367, 113.567) um,
over the CLK pin cut at (98.344, 113.544). A route of only the two tap nets
among the settled wires (six threads) stopped in its second iteration with
DRT-1231 on the D pin of ``host_write_data[8]``, an SDFHx1 with no clock gate
near it: the failure of routing a few nets among settled wires that the ECO
stage's comments record, which is why that stage routes every net again. This
trial therefore says nothing about convergence; the release run's ECO stage is
the test.

A3: the release run of commit 03a9c18
-------------------------------------

``make signoff RECOVERY_SIGNOFF_FLAGS=--record`` in a clean clone of 03a9c18
with an empty build folder and an empty HOME, 8 threads and 14 in the ECO
stage, started 21:39. It is the third attempt at the targets and release
1.2's release run, without ``--release`` since the power and area goals stay
open (doc/recovery.rst). A2's steps are unchanged; the three changes of the
third attempt are the leaf split (T8), the V1 keep-outs (T9) and the setup
repair by faster twins (T7). Stage ends: placement 21:44, tree stage 21:45,
tree-stage match 22:01, downsizing 22:06, global route 22:14, detailed route
22:47 (0 violations), routed match and downsizing 22:56, first ECO repair
23:21, second 23:50, Vt step 00:05, final and GDS 00:06 (2 h 27 min from an
empty folder), sign-off 00:07 to 00:45.

- Tree stage and repairs as A2 (the split comes after them). Leaf split: the
  same 3 buffers as T8. The tree-stage match moved hclk from +8.5 / +6.6 /
  +5.7 ps (A2 +6.2 / +4.8 / +4.3, the difference being the split) to +0.8 /
  +0.6 / +0.3 with a BUFx12f last level; the other clocks as in A2.
- Downsizing 6,199.2 to 6,052.4 um2, 6,053.7 after hold repair; shift stage
  300 hold buffers; detailed route 0 violations.
- Routed match, ps at SS / TT / FF against release 1.1's final means: core_clk
  +1.5 / +0.7 / +0.3 before and after (no size pair came closer by 0.05 ps),
  lane_clk0 to lane_clk3 within 1.4, hclk -0.2 / +0.3 / +0.5 with a BUFx16f last
  level. Routed downsizing 1,170 cells, 6,127.7 to 6,085.3 um2. 3,458 V1
  keep-outs over 182 clock gates.
- First ECO repair: 171 cells added, 124 resized or moved, every net routed
  again among the keep-outs with 0 violations; setup at SS -7.3 to -6.2 ps, hold
  at FF -4.4 to -0.9 ps. Second: setup -6.2 to -1.3 ps, hold at FF -0.9 to +4.3
  ps, both modes; 0 violations again.
- Vt step: 5,470 candidates, 5,436 swapped (LVT 39,750 to 34,308, RVT 2,216 to
  7,652), none reverted; then 6 cells to SLVT in two rounds (OR3x1, INVxp33, four
  BUFx2; SLVT 189 to 195), none refused for hold: setup at SS -1.3 to +3.1 ps,
  hold at SS and FF +24.0 and +4.2 ps in both modes, removal +39.6 / +12.4 ps in
  shift. The keep-outs then came out (3,458 removed).

Sign-off (runs/r12_a3_signoff_excerpts.txt): SIGNOFF OPEN, 28 passed, open:
goals; not applicable: antenna, rebuilt, levels, faults, and record, since the
run wrote release 1.2's 19 rows of runs/signoff.csv. Setup +3.132 ps at SS,
hold +4.239 ps at FF (func and shift), removal +12.1 ps at FF; clock-pin slew at
TT 52.9 ps at most (limit 60), hclk port skew 45.9 ps at SS (limit 200, the
split registers ``hrdata[24]`` at 180 ps against a mean of 134); DRC with its
258 rules, routing, LVS, equivalence, frozen ports, pins, pin order and outline,
IR (2.102% VDD), gate-level simulation, mutants 30 of 30 and 20 of 20, coverage
97.32% lines. Open, in signoff/pending: power_mw 88.275 (at most 87.200),
standard-cell power 23.23 mW (at most 22.155), cell_area_um2 6,116.9 (at most
6,065.4).

Own checks, run in the release run's loop and, to have their figures early,
once more beside it in the same clone (all passed; the loop's results are in
its log): clock insertion and skew, core_clk 258.5 to 331.9 ps, skew 73.4 ps at
SS (TT 206.2 to 264.8, 58.6; FF 176.5 to 227.5, 51.0), lane clocks at most 96.9
ps and 23.9 ps; clock means against release 1.1, ps at SS / TT / FF: core_clk
+1.9 / +1.0 / +0.6, lane_clk0 +1.4 / +0.3 / -0.6, lane_clk1 to lane_clk3 within
0.8, hclk +0.6 / +0.9 / +1.2. core_clk at SS is 0.1 ps inside the 2 ps bound:
the routed match left it at +1.5 ps, since no pair of its two levels' sizes came
closer, and the ECO stage's full routes added 0.4 ps. SLVT share 195 of 42,155
cells. The power breakdown agrees with sign-off's power_mw to -0.108% and its
negative case fails as intended.

Release 1.1 (D1) against A2 and A3, from the breakdowns and sign-off:

==============================  ===========  ===========  ===========
figure                          release 1.1  A2           A3
==============================  ===========  ===========  ===========
power_mw (sign-off)             89.662       88.266       88.275
standard-cell power, mW         24.617       23.220       23.231
clock tree buffers, mW          5.671        4.942        4.954
clock gates, mW                 0.673        0.629        0.628
register clock pins, mW         5.741        5.739        5.739
registers, rest, mW             2.153        2.057        2.056
hold buffers, mW                0.899        0.557        0.557
other logic, mW                 9.459        9.275        9.274
leakage, standard cells TT, mW  0.056        0.049        0.049
leakage, standard cells SS, mW  0.541        0.468        0.467
cell_area_um2 (sign-off)        6,384.7      6,120.6      6,116.9
hold buffers                    3,354        1,946        1,948
  memory inputs                 1,468        881          881
  register D pins               949          1,033        1,032
  scan inputs (SI)              936          31           34
scan wiring, um                 28,230       18,139       18,206
scan switched power, mW         0.285        0.221        0.220
clock tree buffers (cells)      (565 core)   (549 core)   608 (549 core)
setup at SS (sign-off), ps      +11.233      -11.293      +3.132
hold at FF (sign-off), ps       +2.895       +4.914       +4.239
placed cells                    43,245       42,169       42,155
==============================  ===========  ===========  ===========

A3 keeps A2's savings: standard-cell power 5.6% lower (1.39 of the 2.46 mW),
cell area 4.2% lower (268 of the 319 um2), hold buffers 42% fewer (target met).
The three goals stay open after three attempts (doc/recovery.rst, Results).

The make target itself failed: ``release 1.2: failed:
check-clock-means-negative``, after 4 h 10 min. That negative case spoils a copy
of release 1.1's final database, which nothing had built in the clean folder,
and its spoiling session stopped on the missing file; its rule named no
prerequisite. Every other own check and negative case passed in the loop,
and so did the breakdown and its negative case. The rule now names release
1.1's database and parasitics as prerequisites (tests/clock_means.mk). Once
release 1.1 had been rebuilt in the same clone (below), the negative case was
run again there with the fixed rule, and failed on core_clk as intended (+28.7
ps at SS against the 2 ps limit). Release 1.2 was not run again. The same
loop with the fixed rule ran in release 1.3's first release run (K2 in
r13_mends.rst), which built release 1.1 in its clean folder, and the negative
case failed there as intended.

Rebuild of releases 1.0 and 1.1 from the empty build folder of the same clone:
release 1.1's four-state negative case reads release 1.0's final netlist, so
the release run built release 1.0 to its final database beside the sign-off
(00:10 to 01:33), and ``make eco-tap-zero`` then built release 1.1 in 18 min.
``final.odb`` md5 8f069369ba490076ae5e1d705c9e4869 (release 1.0) and
e7593d35ef8af6b361835c5d4d9f38fa (release 1.1), R2's byte for byte, with
eco.tcl's new optional settings at their defaults. Release 1.1's GDS has R2's
size, and 1,176 bytes differ, all in the date fields of its structure and
library records.

