P0: first synthesis and placement, choice of the replay width
=============================================================

We synthesized the full design at ``REPLAY_WIDTH`` = 2 (RTL of commit 8beeed0,
flow of commit d2f47a1 with a 40 um west band) and took it through floorplan,
scan swap and stitching, global and detailed placement. A second run placed
the design at width 1 (same RTL, ``make place REPLAY_WIDTH=1 WEST_BAND=36``),
because the west band had to shrink to leave room between the banks in the
smaller outline.

.. list-table::
   :header-rows: 1

   * - figure
     - width 2
     - width 1
   * - synthesized cells, macros included
     - 49,711
     - 37,611
   * - placed cells, no taps
     - 51,853
     - 38,999
   * - core (um)
     - 225.1 x 162.0
     - 216.4 x 155.5
   * - core_clk WNS after placement (ps)
     - -4.4
     - +26.1

The specification's figure is about 48,000 placed cells as counted on the
final layout, which also holds the clock trees and the hold buffers at the
macro inputs. The plan puts those at about 5,500 hold buffers plus the tree,
so width 2 would end near 58,000 cells and width 1 near 45,500. We set
``REPLAY_WIDTH`` = 1, which is 2,500 cells under the estimate, against about
10,000 over it at width 2. Neither the design nor its function was changed to
move the count.

At width 1 a window replays in 16,384 core cycles, which still meets the
throughput goal (window_symbols = 16,384). The LMS area between the banks is
about 23 um wide at width 1, against 32 um at width 2.

Worst paths at width 2 (SS, 5% OCV, ideal clocks)::

    Startpoint: grant_frame (input port clocked by core_clk)
    Endpoint: u_burst_sequencer.offer_pending$_SDFF_PN0_
                                  -4.4   slack (VIOLATED)
    Startpoint: u_burst_sequencer.count[3]$_SDFF_PP0_
    Endpoint: u_burst_sequencer.queue[0][73]$_DFF_P_
                                   4.3   slack (MET)

Not checked in this run: hold (no clock tree), shift-mode timing, routing.
