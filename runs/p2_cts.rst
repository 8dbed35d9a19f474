P2: clock tree
==============

The clock tree was built on the placed database of P1 (38,999 placed cells) with
``make -o build/flow/3_place.odb cts THREADS=4``, which took 3.5 minutes. The tree uses LVT
BUFx4, BUFx8 and BUFx12 with clock wires estimated on M5, and leaves of up to 30 registers
within 80 um. Setup and hold were then repaired against the SDC sourced again with the tree
built, and the design was legalized. Timing is at SS with the estimated placement parasitics.

Timing closes at SS, but the core clock misses both tree targets. Its registers see 548 ps of
insertion delay on average against 350 ps, and 97.5 ps of skew against 80 ps. The lane clocks
meet both with a wide margin.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal clocks)
     - clock tree
   * - core_clk setup WNS / TNS (ps)
     - +26.1 / 0
     - +2.1 / 0
   * - core_clk hold WNS (ps)
     - +12.3
     - +2.9
   * - worst setup / hold, all groups (ps)
     - not read
     - +0.9 / +2.9
   * - lane clocks, worst hold (ps)
     - +25.1
     - +5.7
   * - hclk setup / hold (ps)
     - +1689.4 / +12.6
     - +1620.8 / +5.9
   * - core_clk insertion, registers min / mean / max (ps)
     - ideal
     - 514.4 / 548.0 / 611.9
   * - core_clk skew, registers / with macros (ps)
     - ideal
     - 97.5 / 204.0
   * - lane clocks, insertion max / skew max (ps)
     - ideal
     - 107.6 / 23.7
   * - clock tree buffers / other clock buffers
     - none
     - 626 / 4
   * - hold buffers / other repair cells
     - none
     - 2,712 / 16
   * - placed cells, no taps
     - 38,999
     - 42,357

Insertion and skew at SS (``cts_clocks.txt``)::

    clock      sinks     count      min      max     mean     skew
    core_clk   register   6604    514.4    611.9    548.0     97.5
    core_clk   macro        21    438.3    642.4    562.6    204.0
    lane_clk0  all          81     83.9    107.6     87.7     23.7
    lane_clk3  all          81     82.1    103.4     85.7     21.2
    hclk       all          95    160.9    169.6    164.3      8.7

Cause of the core clock's delay
-------------------------------

The LMS engine's clock gate drives 2,301 registers, so the tree below it has six levels. The
builder balances every other branch to that one and adds 55 delay buffers to them. The latest
path runs as follows (late arrivals in ps):

- 151 from the port at the southwest corner through two wire buffers to the root buffer
- 222 at the gate, after the gates' own tree
- 282 after the gate
- 525 at the registers, after six more levels

A tree under 350 ps needs a shorter gated path. We see two ways: split the LMS gate into
several gates of a few hundred registers each in the RTL, or feed that gate straight from the
root. Neither is done here. Larger leaves (30 registers within 80 um, against 20 within 50)
and no dummy loads cut the tree from 1,801 cells to 626 and the register skew from 127 to
98 ps, while the mean insertion stayed near 550 ps.

Macro clocks
------------

The macros on a clock net that also reaches registers (the regfiles' read and write clocks)
are taken off before the tree and put on the nearest leaf after it. They are clocked 3 to 22 ps
after the register mean on core_clk (551 to 570 ps) and 18 to 20 ps after it on the lane
clocks (100 to 108 ps). The sample bank and tap cache memories are the only loads of their gates and
get small trees of their own, at 547 to 642 ps. The builder skips a gate with a single memory,
which left the decoder sink's gates driving their memory clock with a 388 ps transition. A
BUFx12 beside each gate fixed that, but those two memories are now clocked at 438 ps, 110 ps
before the register mean, which gives the 204 ps of skew with macros.

Fixes made on the way
---------------------

- The SDC was first sourced before the new clock nets were estimated, so the port budgets
  counted from another register than a fresh session picks. A fresh session then read hold
  misses of up to 28 ps on the grant inputs. With the estimate first, a fresh session agrees
  with the stage's own report (worst setup +0.9 ps, hold +2.9 ps).
- The builder's dummy loads (677 inverters and buffers of all three Vts) are left out.
- A hold margin of 5 ps is kept, because in an earlier run without it the legalization after
  hold repair left 37 endpoints up to 2.7 ps short.

Unchecked
---------

Not checked in this run: the fast and typical corners (hold above all), clock-pin transition
at typical (sign-off allows 60 ps on ASAP7, and 308 clock pins exceed 60 ps at SS, up to
190 ps at a sample bank memory), whether port registers lie within 30 ps of the mean,
routing, shift-mode slack and the early sign-off on ``4_cts.odb``. The stage ran on four
threads. Hold repair also saw the scan shift paths, because the scan controls are free during
repair.
