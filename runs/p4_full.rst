P4: first full pass to GDS and the whole sign-off
=================================================

The RTL with the split LMS clock gate went through every stage of the flow: synthesis, floorplan,
scan swap and stitching, placement, the clock tree with hold repaired at SS and FF, global route
with repair, detailed route on M2 to M7, fill and GDS. The routed database was then judged by
``signoff run signoff/merseburg_eqt.toml -D flow=build/flow_noeco -j 10 --record`` in both modes
at SS, TT and FF. The final stage read the routed database directly (build/flow_noeco), which is
what ``make gds`` now builds, because the ECO stage crashed (see below).

Sign-off verdict: SIGNOFF FAIL, with three real misses (slack, clocks, electrical). Every other
check passed, and failed only because signoff/pending still had a row for it from before routing.
Those rows are gone, and runs/signoff.csv holds the run's figures (written by ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (no taps or fill)
     - 48,444 (671 tree buffers and 8,145 hold buffers at the clock tree, 1,114 repair cells at global route)
   * - utilization (cells, taps, macros over the core)
     - 58.9% (sign-off), 58.3% without taps (make check-utilization)
   * - SLVT share
     - 73 of 48,444 cells (0.15%)
   * - setup WNS, func SS / TT / FF
     - +6.9 / +106.4 / +144.9 ps
   * - hold WNS, func SS / TT / FF
     - -0.1 / +0.4 / -5.4 ps
   * - hold WNS, shift SS / TT / FF
     - -55.7 / -50.4 / -50.6 ps
   * - removal, shift, worst
     - -29.9 ps (core_rst_n at FF)
   * - global route overflow, router violations, DRC markers judged
     - 0, 0, 0 (32,131 markers in 17 rules that stock blocks break, on 74 of 368 windows)
   * - equivalence (equiv, rtl), crossings, structure, LVS
     - pass
   * - gate simulation, coverage, mutants
     - pass; lines 97.0%, branches 97.0%, mutants 30 of 30, control 20 of 20
   * - workload power, IR drop
     - 47.0 mW (macros 22.5 mW), 1.92% (13.4 mV)
   * - wire length
     - 402,817 um

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-scan-shift`` (final netlist, Icarus)
     - pass: 13 chains of 816 (x7), 814, 64 (x4) and 89 flops, 6,871 scan flops all on chains; the negative case fails as intended
   * - ``make check-clocks`` (routed SPEF, one session a corner)
     - core_clk fails: 398.1 to 515.2 ps at SS, skew 117.1 ps (TT 403.4 / 100.2, FF 344.5 / 95.5); lane clocks at most 93.4 ps and 24.4 ps skew at SS, pass
   * - ``make check-gray``
     - pass at every corner: worst delay 158.9 ps, worst bit-to-bit skew 100.8 ps at SS (read pointer of lane 2)
   * - ``make check-ingress``
     - pass: 10.92 ns at SS, 10.77 at TT, 10.68 at FF, against 12 ns
   * - ``make check-utilization``
     - pass (figures above); its negative case fails as intended
   * - ``make check-macro-power``
     - fails: each register file 4.93 to 4.95 mW against 1.5 mW; the fakerams at most 0.17 mW against 2.5 mW
   * - ``make check-four-state``, ``make check-lms-widths``
     - pass, as in CI
   * - ``make views``
     - LEF, Liberty at SS, TT and FF (one session each), netlists, SDC, SPEF and GDS written to build/views/

Misses and their causes
-----------------------

- Hold in shift mode: the scan_in ports have no input delay in the flow's constraints, so no
  stage repaired their paths into the first flop of each chain. Removal in shift mode: with
  test_mode at 1 the reset pins reach the reset synchronizers' flops directly, which the flow
  never times. Both need the flow to carry the shift constraints into hold repair.
- Hold in func mode at FF: 21 SI pins, at most 5.4 ps. The ECO stage repaired every hold miss
  with 292 buffers against its own extraction, but its incremental detailed route stopped with
  "checkConnectivity break" and a crash, so the final database does not contain them.
- Core clock insertion and skew: the tree of P3's trial C, whose cause is in p3_cts.rst. The
  clock tree stage's estimate gave 427 to 540 ps at SS, and the routed parasitics 398 to 515 ps.
- Clock slew at TT: 41 registers of the LMS filter behind a BUFx24 wire buffer that the repair of
  long clock nets added.
- Slew at FF: the scan_en tree into clock gate _64239_ (0.344 ns against 0.32 ns).

The detailed route took 83 minutes at 8 threads (13,788 violations after the first pass, none
after the sixth). The sign-off run took 28 minutes at 10 jobs.
