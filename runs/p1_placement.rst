P1: placement at REPLAY_WIDTH 1
===============================

The design at ``REPLAY_WIDTH`` = 1 went from a clean build folder through
synthesis, floorplan, power grid, scan swap, global placement, scan stitching,
repair and detailed placement in 12 minutes on 8 threads (``make ci-flow``),
then through the floorplan check, its negative case and ``signoff run --early``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (macros included)
     - 37,611
   * - placed cells, no taps
     - 38,999
   * - die / core (um)
     - 220.8 x 159.8 / 216.4 x 155.5
   * - utilization at floorplan / after placement
     - 53.5% / 56.1% (cells, taps and macros over the core)
   * - scan flops / chains
     - 6,878 / 13 (8 on core_clk, one on each lane clock, one on hclk)
   * - SLVT share
     - 32 cells (0.1%)
   * - early sign-off
     - SIGNOFF PARTIAL (lock, placement taps, sdc 25 of 25, constrained 19 of 19,
       exceptions 3 of 3)

Setup slack by clock (ps)::

    clock        wns (ps)     tns (ps)  violators  hold (ps)
    core_clk         26.1          0.0          0       12.3
    lane_clk0       665.4          0.0          0       34.9
    lane_clk1       663.1          0.0          0       28.6
    lane_clk2       659.8          0.0          0       27.7
    lane_clk3       661.8          0.0          0       25.1
    hclk           1689.4          0.0          0       12.6

The worst core path runs from the grant queue's count to a clock gate's enable
in the burst sequencer (p1_worst_path.txt). At width 2 (P0) the worst path was
``grant_frame`` into the offer logic at -4.4 ps; at width 1 it has 33 ps.

Unchecked in this run: the clock trees (hold, insertion, skew), routing and
congestion, shift-mode slack, IR drop. Utilization rises by 2.6 points from
floorplan to placement because of the scan flops and repair buffers.
