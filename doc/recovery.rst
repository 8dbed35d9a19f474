Release 1.2: power and area recovery
====================================

Release 1.2 is release 1.1 placed and routed again for less power and cell area.
It has release 1.1's function (the patched RTL of eco/tap_zero), ports, pin
shapes and order, outline and macro places, and it is signed off against the
same locked limits, so that the chip can take it in place of release 1.1. The
chip balances its clocks against release 1.1's mean clock arrival at the block's
registers, so release 1.2 also keeps every clock's mean within 2 ps of release
1.1's at SS, TT and FF.

The flow is release 1.0's, run in build/recovery with the settings and extra
steps of flow/recovery.mk (``make recovery``). Releases 1.0 and 1.1 keep their
stages, settings and configurations. These notes give the breakdown of release
1.1 that the work starts from, the targets and goals, the budget by step, the
guards that each step keeps, and the clock budget. Runs are recorded in
runs/r12_recovery.rst.

Release 1.1 by group
--------------------

Power is sign-off's basis: TT, the bench's sustained workload on the final
netlist, extracted parasitics. ``make release-1-1-breakdown`` runs sign-off's
power check on release 1.1's final database into a folder of its own, and
scripts/power_breakdown.tcl then times the same database with the kit's TT
Liberty, the same parasitics, port loads and pin activities, and sums each
instance into a group (run D1). Its block total, 89.567 mW, is 0.095 mW (0.11%)
under sign-off's power_mw of 89.662 mW. The whole difference comes from the
memories' Liberty: sign-off's copy makes their clock-to-read-data arcs
combinational, and with it the script gives sign-off's 47.1625 mW of Liberty
power exactly. The check fails beyond 0.2%, and a workload scaled by 1% fails it
(``make power-breakdown-negative``).

Power by group at TT, run D1, mW:

=============================  ======  ========  =========  =======  ======
group                          cells   internal  switching  leakage  total
=============================  ======  ========  =========  =======  ======
memories, Liberty              21      19.765    0.000      2.707    22.472
memories, IR basis             17                                    42.500
clock tree buffers             628     2.841     2.827      0.003    5.671
clock gates                    173     0.372     0.299      0.002    0.673
register clock pins            (7019)  5.741                         5.741
registers, rest                7019    1.442     0.692      0.019    2.153
hold buffers                   3354    0.441     0.458      0.000    0.899
other logic                    32071   3.720     5.706      0.032    9.459
standard cells                                                       24.595
=============================  ======  ========  =========  =======  ======

Register clock pins are the registers' internal power with every other pin of
every register and memory held still. The IR basis is the 2.5 mW that the limits
add to each 256x64 memory. Standard-cell power is sign-off's power_mw less its
macro_power_mw, 89.662 - 65.045 = 24.617 mW, on sign-off's Liberty; the
script's figure is 24.595 mW.

The clock network (tree buffers, gates and register clock pins) draws 12.1 mW,
half of the standard-cell power, and the register clock pins alone 5.7 mW. No
step of this release changes them: every register is already the smallest scan
flop (SDFHx1), and the clock gates and their enables come from the frozen RTL.
Of the 173 gates, 69 are open for at least 90% of the workload and 104 mostly
closed (12 never open). build/power_reports/release_1_1/clock_gate_enables.tsv
lists each gate's enable activity.

Leakage in mW, run D1 (the memories have only a typical view):

=====================  ======  ======
group                  TT      SS
=====================  ======  ======
clock tree buffers     0.003   0.034
clock gates            0.002   0.015
registers              0.019   0.171
hold buffers           0.000   0.004
other logic            0.032   0.317
standard cells         0.056   0.541
=====================  ======  ======

The scan connections switch in functional mode, since every SI pin hangs on its
neighbour's output. Of the 6,871 SI pins, 5,361 toggle in the workload. Counting
each SI pin and the wire to it (the whole net where it feeds only scan loads, a
share by distance where it also feeds logic), they switch 1,162 fF per ns, or
0.285 mW at 0.7 V, over 28,230 um of scan wiring.

Cell area (sign-off's cell_area_um2 is 6,384.7 um2) and hold buffers by
endpoint class (scripts/hold_buffers.py), release 1.1's final database:

==================  ======  ======
class               cells   um2
==================  ======  ======
logic               24,570  2741.6
registers           7,019   2549.6
hold buffers        3,354   244.5
other buffers       3,613   386.3
inverters           3,338   151.8
core tree           565     153.9
clock gates         173     121.1
builder trees       62      19.9
==================  ======  ======

==================  ======  =======
hold buffers        chains  buffers
==================  ======  =======
memory inputs       1,180   1,468
register D pins     701     949
scan inputs (SI)    742     936
register RESETN     1       1
==================  ======  =======

Targets and goals
-----------------

Against release 1.1, release 1.2 must have:

- standard-cell power at least 10% lower on sign-off's basis: at most 22.155 mW
  (24.617 - 2.462), which is power_mw at most 87.200 mW with the memories'
  65.045 mW unchanged;
- cell_area_um2 at least 5% lower: at most 6,065.4 um2;
- at least 40% fewer hold buffers: at most 2,012;
- leakage at TT and SS reported before and after.

signoff/merseburg_eqt_recovery.toml holds the first two as goals on power_mw and
cell_area_um2, and a goal on power_mw - macro_power_mw.

Budget by step
--------------

Each lever is sized from run D1 and from trials on release 1.0's and 1.1's
databases (runs/r12_recovery.rst, trials T1 to T4), before the first run of the
flow.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - step
     - mW
     - um2
     - source of the estimate
   * - leaves with at most 18 registers as BUFx6f, not BUFx12f
     - 0.83
     - 37
     - T2: 309 of release 1.1's 446 leaves resized in place, design power at
       TT down 0.83 mW, register power unchanged; 0.117 um2 each
   * - hold buffers after the restitch and earlier memory clocks
     - 0.48
     - 130
     - 1,780 of 3,354 buffers at 0.27 uW and 0.073 um2 each; T3 cut the SI
       pins that miss shift hold at FF from 542 to 19, and the 17 memories
       move about 19 ps earlier at FF against input hold slacks of about 5 ps
   * - logic downsized after the tree, xp cells allowed
     - 0.25
     - 124
     - T1: 4,744 cells resized on release 1.0's tree-stage database, 6,287.1 to
       6,163.5 um2 after hold repair; power from the resized cells' share of
       logic internal power
   * - scan wiring 30% shorter
     - 0.09
     - 5
     - T3: 26,325 to 18,362 um; 0.285 mW of scan switching; 38 scan buffers go
   * - logic downsized again at the routed parasitics, before the ECO stage
     - 0.05
     - 42
     - T5: 1,163 cells on run A1's routed database, 6,129.2 to 6,087.0 um2;
       power in proportion to the tree-stage step
   * - LVT to RVT after the ECO stage
     - 0
     - 0
     - leakage only: 3.22 to 3.15 mW at SS on release 1.0's database (L1)
   * - total
     - 1.70
     - 338
     -
   * - target
     - 2.46
     - 319
     -

The budget reaches the area target on paper but not the power target, and the
area steps overlap: run A1 came to 6,131 um2 before its ECO stage (own count,
about 15 um2 under sign-off's), so the hold buffers of the ECO stage decide
whether 5% is met. The levers that remain for power are in the
clock network, which the 2 ps limit on the mean arrival and the 80 ps skew limit
bind. T2 resized every leaf to BUFx6f (1.23 mW of tree power), which took the
latest core_clk sink at SS from 325.5 to 334.2 ps and the skew to 78.3 ps before
any memory moves; gate copies as ICGx3 saved 0.45 mW and took the latest sink
to 366 ps; taps as BUFx12f saved 0.06 mW. A gate copy is as wide as ICGx8DC in
ICGx4DC, so only the x3 and smaller sizes give area. We list power and area as
open targets if the runs confirm the gap (Open items).

Guards
------

Each recovery step keeps a guard, derived from what follows the step:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - step
     - guard
     - derivation
   * - downsizing after the tree
     - only paths with more than 20 ps of estimated setup slack at SS; setup
       repaired again to 0 after it; hold repaired in both modes after it
     - in release 1.0 the worst setup slack went from +1.1 ps at the tree stage
       to -20.1 ps after detailed routing (run P6); the ECO stage then repairs
       what routing takes, as in release 1.0
   * - LVT to RVT on the routed database
     - every endpoint keeps setup slack at SS of at least its own or 15 ps,
       whichever is less; no pin over 95% of its slew or capacitance limit;
       only cells whose own slack, the slack of the drivers of their inputs
       and the slack of the outputs that they drive are at least 275 ps;
       registers and clock network cells stay LVT
     - the swap comes after the last repair; the flow's extraction and
       sign-off's agreed to 0.05 ps on run P6, the ECO stage keeps 5% under the
       electrical limits (run P5), and 15 ps is half the core_clk setup
       uncertainty. An RVT cell is at most 1.31 times as slow as its LVT twin
       at SS (17 cells read from the kit's Liberty), so a 1 ns path with 275 ps
       of slack keeps 15 ps with all its cells swapped. A slower edge at a side
       input raises the output slew of a gate on a critical path (run L1 took
       six endpoints 0.76 ps under their floor that way), and an RVT clock pin
       moves its leaf's arrival, hence the last two conditions
   * - LVT to RVT, hold and removal
     - no worse than before by more than 0.5 ps at SS and FF, in both modes,
       with the ECO stage's library copies
     - a slower data cell only delays arrivals, so hold can only improve;
       clock network cells are left out
   * - setup repair by faster twins, after the Vt recovery
     - endpoints under 3 ps of setup at SS take the faster twin (RVT to LVT,
       else LVT to SLVT) of the slowest logic cell on their worst path, one
       cell a path a round; only cells whose pins keep at least 10 ps of hold
       at SS and FF; registers, clock network cells, XOR2, XNOR2 and HA left
       out; hold and removal then as for the Vt recovery
     - it follows the ECO stage's last full route, which moved run A2's weak
       drivers by 10 to 20 ps after the repair had run. A twin keeps the
       footprint, so no wire moves and the stage's own extraction stays exact
       (it read -11.3 ps where sign-off read -11.293 on A2), so 3 ps covers
       rounding, and the 30 ps setup uncertainty is already inside the slack.
       A faster twin only moves arrivals earlier, so hold can only lose, and
       only on paths through the cell. In the kit's Liberty an SLVT cell takes
       0.70 to 0.91 of its LVT twin's delay at FF (INVx1, BUFx2, AOI21xp33,
       MAJx2, AO21x1 and NAND2x1 read), so 10 ps covers a cell of up to 33 ps
       at FF; a slower cell rests on the stage's hold and removal checks in
       both modes, which stop the stage. This is a weakness of the rule: it
       does not scale with the cell's own delay
   * - leaf split after the tree
     - registers more than 40 um from their leaf's driver go on a buffer of
       their own, groups within 20 um; core_clk's tree and the memory pins
       untouched
     - run A2's hclk and lane leaves that reach at most 39.9 um met the 60 ps
       clock-pin slew at TT; the two that reached 84 and 128 um did not (73.0
       ps, almost all in the wire). The clock matches after it size the new
       buffers with the clock's last level, so each clock's mean keeps its
       bound
   * - V1 keep-outs during the ECO stage
     - the router keeps 18 nm plus 5 nm from every clock gate's own V1 cut;
       the keep-outs leave the database after the Vt step
     - the deck's corner-to-corner rule V1.S.2 asks 23 nm and the router's
       LEF knows 18 nm, and run A2's only two markers were tap-net vias next
       to ICGx8DC CLK pin cuts (20.6 and 18.4 nm)
   * - clock network
     - insertion at most 350 ps and skew at most 80 ps at every corner, each
       clock's mean within 2 ps of release 1.1's
     - the clock report runs after the tree, global route and final stages,
       and make check-clocks and make check-clock-means on the final database

Clock budget
------------

make check-clocks counts the memory clock pins in the skew. Release 1.1 at each
corner, ps (run D1's database, one OpenROAD session a corner):

======  ============  ============  ============  ========  ========
corner  registers     memory pins   insertion     skew      mean
        min to max    min to max    head-room     head-room
======  ============  ============  ============  ========  ========
SS      256.9-325.5   280.3-321.7   24.5          11.4      271.1
TT      206.0-260.8   221.7-256.6   89.2          25.2      216.8
FF      176.5-224.8   188.4-220.1   125.2         31.7      186.1
======  ============  ============  ============  ========  ========

SS binds. The split of its head-room:

- Memory clocks earlier. Every 256x64 memory moves one tree level up: a memory
  behind its own gate copy has the copy fed from the tap above its branch
  buffer, and the seven memories behind an original gate also lose the buffer
  that the tree stage put after it. In release 1.1 the gate inputs one level up
  arrive 19 ps earlier at FF and about 28 ps at SS, which puts the earliest
  memory near 253 ps at SS, 4 ps under the earliest register, so 4 ps of the
  11.4 ps skew head-room. Memory input setup slack at SS is at least 114 ps (tap
  cache) and 417 ps (sample banks), so setup allows the move. The four register
  files' read clocks stay on their leaves: one level up would put lane 0's at
  243 ps at SS and the skew at 82.5 ps.
- Tree drivers. Only leaves with at most 18 registers take the smaller buffer,
  which in T2 left the latest sink at every corner unchanged and moved the mean
  by +0.1, -0.2 and -0.3 ps at SS, TT and FF.
- Fresh placement. The rest, 7 ps, is for the differences of a new placement.
  A new placement alone moved the lane clocks' and hclk's means by up to 6.2 ps
  (T4). The tree stage matches each clock's mean to release 1.0's tree-stage
  mean by the sizes of its first and last tree levels (flow/clock_match.tcl).
  Those estimates missed the routed core_clk mean by 3 ps (run A1), so before
  the ECO stage the same two levels are sized again against release 1.1's final
  means at the routed parasitics (flow/clock_match_routed.tcl), to within
  0.5 ps where the sizes allow. The ECO stage then routes every net again,
  which moved release 1.0's hclk mean by up to 2.2 ps.

The hold target takes its source from this budget. Scan inputs hold at most
936 buffers, 28% of 3,354, so memory inputs must give most of the rest: with the
memories one level earlier, at least 600 of their 1,468 buffers must go.

Results
-------

Release 1.2's release run is run A3 (runs/r12_recovery.rst), the third attempt:
``make signoff`` in a clean clone of commit 03a9c18 with an empty build folder
and an empty HOME. It ends SIGNOFF OPEN with 28 checks passed and only the
goals open: power_mw 88.275 (at most 87.200), standard-cell power 23.23 mW (at
most 22.155; release 1.1 24.617, 5.6% lower), cell_area_um2 6,116.9 (at most
6,065.4; release 1.1 6,384.7, 4.2% lower). Setup is +3.1 ps at SS, hold +4.2 ps
at FF, the clock-pin slew at TT 52.9 ps at most, and the DRC deck clean.
Release 1.2 is therefore released without being signed off on its power and
area targets, which signoff/pending keeps with these figures. Every own check
passed with its negative case in that run except the clock means' negative
case, which found no release 1.1 database in the clean folder; its rule now
names that database, and rerun alone in the same clone it failed as intended.

The three attempts:

- A1, the first flow run: the tree-stage estimates missed the routed means
  by up to 4.6 ps, so the routed match was added.
- A2, the flow with the means matched at the tree stage and again at the
  routed parasitics, downsizing again before the ECO stage, and a second ECO
  repair: 1.40 of the 2.46 mW and 264 of the 319 um2, but setup -11.3 ps at
  SS, hclk's clock-pin slew 73 ps at TT and two V1.S.2 markers.
- A3, A2's levers with the three misses mended: far registers of a clock leaf
  on a buffer of their own (the slew miss came from two hclk leaves 84 and 128
  um long, not from the root size, as first thought), V1 keep-outs over the
  clock gates' own cuts while the ECO stage routes, and a setup repair by
  faster twins on the final route. Its power and area are A2's within 0.01 mW
  and 4 um2.

Why the targets are out of reach with these levers: the clock network draws
half the standard-cell power (12.1 mW in release 1.1), and of it the register
clock pins (5.7 mW) cannot change, since every register is already the
smallest scan flop and the gates and their enables come from the frozen RTL.
The tree buffers are held by the 2 ps bound on each clock's mean and the 80 ps
skew at SS, which left 0.73 mW to take there (T2: every leaf at BUFx6f would
give 0.4 mW more and a skew of 78.3 ps on release 1.1's routing, with no
head-room for a new placement). Hold buffers gave 0.34 mW with the 42% cut,
and downsizing 0.28 mW at a 20 ps guard, of which A2's setup miss (10 to 20 ps
moved by each full route) shows that the ECO stage's full routes spend all.
No lever found here reaches the remaining 1.07 mW within the frozen RTL, the
2 ps bound on the means and the clock limits.
