P3: clock tree trials
=====================

P2 left the core clock at 548 ps of mean insertion and 97.5 ps of skew. Its report traced the
delay to the LMS engine's single clock gate, whose 2,301 registers made a subtree six levels deep
that the builder balanced every other branch against. We split that gate in the RTL into six
gates on the same enable (the engine's own registers and queues, the filter, and four groups of
four gradient taps), so no gate drives more than about 400 registers. The tree stage also swaps
every clock gate for ICGx4 of the tree's Vt, because the RTL's ICGx1 RVT gate drives the root of
its subtree.

The trials below ran on one placed database of the split RTL (38,537 placed cells, core_clk
+14.9 ps after placement), each with ``make -o .../3_place.odb BUILD=build/cts_NAME cts
THREADS=4`` and the settings shown. Timing is at SS with estimated parasitics and hold repaired
at SS only.

.. list-table::
   :header-rows: 1

   * - trial
     - tree buffers and gate
     - core_clk registers min / mean / max (ps)
     - skew (ps)
     - hold buffers
   * - P2 (one LMS gate)
     - BUFx4 to BUFx12 LVT, ICGx1 RVT
     - 514.4 / 548.0 / 611.9
     - 97.5
     - 2,712
   * - A
     - BUFx4 to BUFx12 LVT, ICGx4 LVT
     - 435.6 / 500.4 / 576.0
     - 140.3
     - 2,512
   * - B
     - BUFx4 to BUFx12 and BUFx16f root, all SLVT, ICGx4 SLVT
     - 360.7 / 434.7 / 507.8
     - 147.2 (414.2 with the memories)
     - 4,357
   * - C
     - BUFx8, BUFx12, BUFx16f LVT, BUFx16f root, ICGx4 LVT
     - 391.2 / 450.9 / 523.3
     - 132.1
     - 2,615

Two further trials changed nothing. ``-balance_levels`` is obsolete in this OpenROAD and is
ignored (CTS-0132), and ``-delay_buffer_derate`` 0 and 0.5 gave C's tree to the last buffer,
because the 57 delay buffers come from the balancing of the gate tree against the register tree,
which that option does not scale.

C is the flow's setting. The split took the mean insertion down by about 50 ps, the strong
buffers by 50 more, but the skew rose, and no trial comes near 350 ps and 80 ps. The paths show
why (C, late arrivals in ps):

- earliest register (``u_register_file.counter[53]``, ungated): the port buffer at 41, then six
  delay buffers to 226 that pad the ungated tree to the gated ones, four levels and a leaf, 391
- latest register (``u_lms_engine.u_filter.window[4][0]``, gated): the root at 146, the gate tree
  to 214, the gate at 258, one delay buffer, the split between its memory and register loads, two
  levels, a BUFx24 wire buffer and a leaf, 523

The builder treats the 51 clock gates of core_clk as the sinks of a separate tree, pads the
ungated registers to that tree's arrival, and then builds each gated subtree with as many levels
again. The cure is a designed top: gates at the second level of the register tree, gated
subtrees of at most two levels, and no delay chains. That is left open, and core_clk insertion
and skew stay in signoff/pending with their figures.

B's SLVT tree is faster, but the lane clocks' memories were clocked 55 ps before their registers,
and hold took 1,700 more buffers, so it was not taken.
