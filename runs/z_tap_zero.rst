R1, Z1 to Z4 and R2: release 1.0 rebuilt, the tap_data ECO of release 1.1, and the release run
==============================================================================================

R1: release 1.0 from an empty build folder
------------------------------------------

``make signoff`` in a clean clone of commit ac8ceca (release 1.0), with an empty
build folder and an empty HOME, 8 threads and 14 in the ECO stage. Other work
shared the machine during the detailed route and the sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - ended after (min)
   * - synthesis
     - 1
   * - floorplan, scan swap
     - 1
   * - placement
     - 6
   * - clock tree and shift repair
     - 12
   * - global route
     - 23
   * - detailed route
     - 82
   * - ECO stage (full reroute)
     - 126
   * - final database and GDS
     - 128
   * - sign-off beside every own check
     - 154

Sign-off: ``SIGNOFF PASS merseburg_eqt: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, record 20 of 20, and every own check with
its negative case passed. The figures equal run P6's: setup +11.246 ps, hold
+2.895 ps, core_clk 325.5 and 68.6 ps at SS, 89.663 mW, 43,076 placed cells.

Z1: the first ECO run
---------------------

The ECO stage (eco/tap_zero) on R1's final database, 8 threads. It added the 160
AND2 gates and nine ``tap_valid`` buffers, moved no start cell, and routed the
330 changed nets among held wires in 173 s with 0 router violations. The frozen
figures met the planned goals exactly: 169 cells added, 0 removed, 0 resized, 0
moved, 330 nets rerouted. Sign-off failed four checks:

.. code-block:: text

   FAIL  frozen   listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  routing  rules/Corner_Spacing/M2: 2 ... clknet_core_leaf_304 and eco_tap_zero_data_21 at 216.425 61.767 um
                  rules/Corner_Spacing/M3: 5 ... _04983_ and eco_tap_zero_valid at 216.711 36.042 um ...
   FAIL  drc      rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (216.43, 61.77)
   FAIL  rtl      registers: 179 of 7124 registers' next states differ from the RTL: u_burst_sequencer.queue[1][0], ...
                  note: 72 registers of the final netlist have no partner: u_burst_sequencer.queue[0][100], ...

- Fill came back with the same names and places, so the except entry for fill
  matched nothing and was removed.
- The router had held every other net as special wires, and it did not keep
  the new wires at the corner spacing of M2 and M3 from them. All seven misses
  lie between a new wire and a held one. check_routes.py now runs the router's
  own rule check on the spliced DEF, where every net is ordinary, and releases
  the held partner of each violation for another route.
- The equivalence check against the patched synthesis passed, but the RTL
  comparison paired registers wrongly. The 160 tap registers kept release 1.0's
  names (``tap_data[i]``) while the patched RTL calls them ``tap_data_held[i]``,
  and with them unmatched by name, 72 burst sequencer registers lost their
  partners too. The same run on a copy of Z1 with only those 160 registers
  renamed passed rtl (7055 of 7055 registers proved) and equiv, and frozen
  passed with the renamed registers listed under ``except``. The edit stage
  now renames them.

Z2 and Z3 stopped after four route attempts while the release list still grew,
and were replaced by Z4 with up to ten attempts and the renames.

Z4: the ECO run of release 1.1
------------------------------

The same stage with the renames and the route check, on R1's final database.

.. list-table::
   :header-rows: 1

   * - route attempt
     - nets routed
     - violations with a held net after splicing
     - held nets released
   * - 1
     - 330
     - 7 (corner spacing, M2 and M3)
     - 7, two of them ``clknet_core_leaf_304`` and a cache data net
   * - 2
     - 337
     - 4
     - 4, one of them ``clknet_core_leaf_328``
   * - 3
     - 341
     - 3
     - 3
   * - 4
     - 344
     - 2
     - 2
   * - 5
     - 346
     - 0
     - none

Each attempt took 2.5 to 3.7 min for the scratch route and about 1 min for the
check. The check lists violations that it does not release, since they
involve only routed nets: after the last attempt four, three end-of-line
markers and one spacing marker inside ``eco_tap_zero_data_91`` on M2 at
(216.023 to 216.031, 31.932 to 31.950) um, and in attempts 1 and 2 also a
corner spacing between ``eco_tap_zero_data_34`` and ``net6635`` on M4, gone
from attempt 3. Sign-off's routing and DRC checks flagged none of them in Z1 or
Z4. The four markers mark the 8 nm between the M2 shapes of the net's VIA23 and
VIA12, which its 36 nm M2 wire spans: in the final GDS the net's M2 there is
one solid 59 x 18 nm shape (read with KLayout). The whole stage took 25.7 min: edit 1.5 min, route and check 20 min,
fill, database, extraction, reports and GDS 4 min.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - Z4 (sign-off's frozen check)
   * - cells added
     - 169
     - 329 (169 new cells, 160 renamed registers)
   * - cells removed
     - 0
     - 160 (the renamed registers)
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 330
     - 346 (330 changed, 16 released)
   * - placed cells
     - 43,245
     - 43,245

Own checks on the ECO database, each with its negative case, all passed: scan
shift through all 13 chains, the four-state run on the netlist (tap_data never
unknown after reset, and on release 1.0's netlist the same run fails on
tap_data alone), Gray buses, clocks (core_clk 325.5 and 68.6 ps at SS, 260.8
and 54.8 at TT, 224.8 and 48.3 at FF, unchanged), ingress (10.93 ns at SS),
utilization (57.33%, SLVT 0.24%) and the floorplan check of the final layout.

Sign-off of Z4 (``make signoff-release-1-1 TAP_ZERO_SIGNOFF_FLAGS=--record``,
35.8 min beside the own checks):

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS merseburg_eqt_tap_zero: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +11.233 ps at SS (release 1.0: +11.246), hold +2.895 ps at FF
(unchanged), power 89.662 mW, 43,245 placed cells. The record check was not
applicable, because this run wrote release 1.1's rows of runs/signoff.csv, and
the run was not made with ``--release``. With those rows committed,
``signoff run signoff/merseburg_eqt_tap_zero.toml --release`` on the same
database gave ``SIGNOFF PASS merseburg_eqt_tap_zero: 30 passed; not applicable:
antenna, rebuilt, levels, faults``, with record 20 of 20, in 32.7 min.

Slack by mode and corner, sign-off of R1 against sign-off of Z4
(compare_slack.py, generated):

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - release 1.0 (ps)
     - release 1.1 (ps)
     - change (ps)
   * - setup
     - func
     - SS
     - 11.2
     - 11.2
     - -0.0
   * - output_setup
     - func
     - SS
     - 69.9
     - 70.1
     - +0.2
   * - hold
     - func
     - SS
     - 14.6
     - 14.5
     - -0.2
   * - output_hold
     - func
     - SS
     - 91.4
     - 106.5
     - +15.1
   * - recovery
     - func
     - SS
     - 548.7
     - 548.7
     - +0.0
   * - setup
     - func
     - TT
     - 102.5
     - 102.8
     - +0.3
   * - output_setup
     - func
     - TT
     - 194.1
     - 193.8
     - -0.3
   * - hold
     - func
     - TT
     - 10.3
     - 10.6
     - +0.3
   * - output_hold
     - func
     - TT
     - 62.3
     - 72.6
     - +10.3
   * - recovery
     - func
     - TT
     - 636.1
     - 636.1
     - +0.0
   * - setup
     - func
     - FF
     - 146.3
     - 146.8
     - +0.5
   * - output_setup
     - func
     - FF
     - 271.4
     - 270.9
     - -0.5
   * - hold
     - func
     - FF
     - 2.9
     - 2.9
     - +0.0
   * - output_hold
     - func
     - FF
     - 44.8
     - 51.1
     - +6.3
   * - recovery
     - func
     - FF
     - 683.0
     - 683.0
     - +0.0
   * - setup
     - shift
     - SS
     - 5951.1
     - 5951.0
     - -0.1
   * - output_setup
     - shift
     - SS
     - 6519.9
     - 6520.1
     - +0.2
   * - hold
     - shift
     - SS
     - 14.6
     - 14.5
     - -0.2
   * - output_hold
     - shift
     - SS
     - 91.4
     - 106.5
     - +15.1
   * - recovery
     - shift
     - SS
     - 6486.6
     - 6486.4
     - -0.2
   * - removal
     - shift
     - SS
     - 19.8
     - 19.8
     - +0.0
   * - setup
     - shift
     - TT
     - 6248.7
     - 6249.0
     - +0.3
   * - output_setup
     - shift
     - TT
     - 6644.1
     - 6643.8
     - -0.3
   * - hold
     - shift
     - TT
     - 10.3
     - 10.6
     - +0.3
   * - output_hold
     - shift
     - TT
     - 62.3
     - 72.6
     - +10.3
   * - recovery
     - shift
     - TT
     - 6611.4
     - 6611.7
     - +0.3
   * - removal
     - shift
     - TT
     - 13.1
     - 13.1
     - +0.0
   * - setup
     - shift
     - FF
     - 6401.3
     - 6401.8
     - +0.5
   * - output_setup
     - shift
     - FF
     - 6721.4
     - 6720.9
     - -0.5
   * - hold
     - shift
     - FF
     - 2.9
     - 2.9
     - +0.0
   * - output_hold
     - shift
     - FF
     - 44.8
     - 51.1
     - +6.3
   * - recovery
     - shift
     - FF
     - 6680.6
     - 6681.1
     - +0.5
   * - removal
     - shift
     - FF
     - 6.0
     - 6.0
     - +0.0

The largest change is output hold at the ``tap_data`` ports (+15.1 ps at SS),
which the AND lengthens. Every other item moved by at most 0.5 ps, through the
released nets and the extra load on the ``tap_valid`` net.

The layout pictures are z_tap_zero_final.png and z_tap_zero_east_edge.png. The
second shows the east edge from the lowest ``tap_data`` pin to ``tap_valid``:
new cells in orange, the routes of the changed and released nets in blue, and
the pins in magenta.

M4: mutants of the tap port gate
--------------------------------

Sign-off's mutant draw on release 1.1 (30 mutants) puts none on the new
statement ``assign tap_data = tap_data_held & {160{tap_valid}};``.
``make check-tap-zero-mutants`` replaces it by each of the nine statements of
tests/tap_zero_mutants.txt, builds release 1.1's bench as sign-off does, and
runs the twelve bench runs in their order until one ends in ``BENCH FAIL``. A
control build of the unmutated statement passed all twelve runs first. Run on
the patched RTL of commit c92c488 (release 1.1), 3 builds of 4 threads side by
side, 7.1 minutes:

.. list-table::
   :header-rows: 1

   * - mutant
     - killed by run
     - first failure
   * - inverted enable (``~tap_valid``)
     - workload (1st)
     - tap_data while tap_valid is low
   * - OR for AND
     - workload (1st)
     - tap_data while tap_valid is low
   * - gated by ``tap_ready``
     - workload (1st)
     - tap_data while tap_valid is low
   * - open while ``tap_late`` (an offer withdrawn as late)
     - grants (7th)
     - tap_data while tap_valid is low
   * - open during core reset
     - reset_core (3rd)
     - tap_data while tap_valid is low
   * - lower 80 bits ungated
     - workload (1st)
     - tap_data while tap_valid is low
   * - bit 0 ungated
     - reset_core (3rd)
     - tap_data while tap_valid is low
   * - bit 159 ungated
     - reset_core (3rd)
     - tap_data while tap_valid is low
   * - data rotated by one bit
     - workload (1st)
     - tap set is not the cached or default value

Nine of nine were killed. The mutant that leaks during a late withdrawal is
killed only by the grants run, which holds the directed late case, and the
single-bit mutants only by reset_core. The negative case
(``make check-tap-zero-mutants-negative``) lists the unmutated statement as a
mutant; it survived all twelve runs and the check failed, as intended.

V1: views of release 1.0 and release 1.1 compared
-------------------------------------------------

The release views of R1's final database (release 1.0) and of Z4's (release
1.1), each with its output arrival reports (flow/output_arrivals.tcl, one
OpenROAD session a corner, 46 s each), written by the flow/views.mk of commit
7a32017 (5.0 minutes for both, four sessions at a time), then
``make check-tap-zero-views``: pass, and its negative case (release 1.0's
views against themselves) fails as intended. Excerpt of
build/views/release_1_1_against_1_0.txt, SS:

.. code-block:: text

   netlist: 53 port declarations, identical
   LEF: SIZE 220.32 BY 159.84 ;, 811 pins with 844 shapes, 15 obstruction shapes, identical
   Liberty SS: 811 pins, 3163 tables compared
     eq_data (192 pins): ... near the 5 fF load -19.39 ps, eq_data[151] cell_fall at 5.76 fF: 563.50 to 544.10 ps
     tap_data (160 pins): ... near the 5 fF load +285.52 ps, tap_data[98] cell_rise at 5.76 fF: 399.50 to 685.02 ps
     tap_onu (8 pins): largest table change +0.50 ps
     tap_valid (1 pins): ... near the 5 fF load -4.31 ps, tap_valid cell_rise at 5.76 fF: 565.01 to 560.70 ps
     52 other port groups within 1.0 ps (largest change 0.50 ps)
     outputs at SS: earliest arrival, and how far it lies before the Liberty model's clock-to-output at 5 fF (release old / new)
       eq_data (192): earliest 439.7 / 439.7 ps, model minus earliest up to 94.7 / 94.7 ps; largest move earliest -17.8, latest -18.1 ps
       tap_data (160): earliest 336.6 / 355.8 ps, model minus earliest up to 63.5 / 325.3 ps; largest move earliest +25.6, latest +299.7 ps
       tap_valid (1): earliest 477.0 / 473.2 ps, model minus earliest up to 85.9 / 85.4 ps; largest move earliest -3.8, latest -4.4 ps
   VIEWS AGREE as expected

The ``eq_data[151]`` change was traced in the SPEF: the net from its
``wire1101`` buffer to its port buffer has the same wires in both releases, but
lost 8.1 fF (22.7 to 14.5 fF), of which 12.0 fF had been coupling to
``tap_valid3695``, the net into ``tap_valid``'s port buffer, which the ECO
rerouted to feed the new buffer tree. Of the 44,757 nets of release 1.0, 181
changed total capacitance in release 1.1's SPEF.

With the output reports of run V2, which add ``scan_out``, the comparison
passes again with the same figures (``scan_out`` unchanged). The comparison also
shows that every Liberty model's clock-to-output lies after the earliest arrival
at its pin, by up to 95 ps at SS in both releases and by
up to 325 ps at ``tap_data`` in release 1.1 (doc/integration.rst).

R2: the release run
-------------------

``make signoff RELEASE=1`` in a clean clone of commit c92c488, with an empty
build folder and an empty HOME, 8 threads and 14 in the ECO stage, from
04:00:13 to 06:58:56 UTC: 2 h 59 min on 15 cores. The machine also ran a CI
rehearsal (28.5 min, during detailed route) and the views of run V1 (during
placement and global route).

.. list-table::
   :header-rows: 1

   * - stage
     - ended after (min)
     - beside it
   * - synthesis of release 1.0
     - 1.4
     - synthesis of release 1.1 (1.4) and its port cones (1.5)
   * - floorplan, scan swap
     - 1.7
     -
   * - placement
     - 7.9
     -
   * - clock tree and shift repair
     - 13.3
     -
   * - global route
     - 23.3
     -
   * - detailed route
     - 79.0
     -
   * - ECO stage of release 1.0 (full reroute)
     - 120.7
     -
   * - final database and GDS of release 1.0
     - 125.6
     -
   * - sign-off of release 1.0 beside every own check
     - 154.8
     - ECO stage of release 1.1, 125.6 to 154.2 (28.6 min: edit 1.8, five
       routes and checks 23.1, finish and GDS 3.7)
   * - sign-off of release 1.1 under ``--release`` beside every own check
     - 178.7
     -

Results:

- Release 1.0: ``SIGNOFF PASS merseburg_eqt: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``, record 20 of 20, every own check
  with its negative case passed. Its final database is R1's, byte for byte
  (the GDS differs only in its header's date), so the figures are R1's and
  P6's: setup +11.246 ps, hold +2.895 ps, 89.663 mW, 43,076 placed cells.
- Release 1.1: ``SIGNOFF PASS merseburg_eqt_tap_zero: 30 passed; not
  applicable: antenna, rebuilt, levels, faults``, record 20 of 20, report
  with ``release`` true and no check left out; every own check of release 1.1
  with its negative case passed. The ECO stage repeated Z4 exactly: the same
  five routes releasing the same 16 nets, and a final database equal to Z4's
  byte for byte; setup +11.233 ps, hold +2.895 ps, 89.662 mW, 43,245 placed
  cells.
- The release run left the checkout unchanged (``git status`` clean).

Excerpts of both sign-off logs are in z_tap_zero_signoff_excerpts.txt.

V2: the timing models as a chip reads them
------------------------------------------

``make check-views`` and ``make check-views-negative`` on the views of both
releases (V1's databases), with the late and early twins of
scripts/twin_liberty.py: a top level with the block and one
``DFFHQNx1_ASAP7_75t_R`` on each of the 411 clocked outputs, timed in OpenSTA
with the late twin under ``read_liberty -max`` and the early twin under
``read_liberty -min``, against the block's own arrivals
(``*_outputs.txt``). Both releases gave the same figures:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest at the receiver against the block's
     - latest at the receiver against the block's
   * - SS
     - 25.1 ps before to 1.4 ps after
     - 0.0 ps before to 4.7 ps after
   * - TT
     - 12.4 ps before to 1.7 ps after
     - 0.0 ps before to 2.4 ps after
   * - FF
     - 14.2 ps before to 1.4 ps after
     - 0.0 ps before to 1.6 ps after

The negative case reads the plain SS model as both: earliest up to 78.5 ps
after the block's (release 1.0) and 317.2 ps (release 1.1, ``tap_data``), and
latest up to 21.9 ps before it, 784 outputs and edges outside the limits. The
late twins moved 400 (SS), 407 (TT) and 411 (FF) of the 411 outputs later, by
up to 23.4, 18.2 and 15.2 ps (``eq_data[123]``).

V3: the timing models at the inputs
-----------------------------------

The databases of both releases were rebuilt for this run from an empty build
folder by ``make eco-tap-zero`` on commit c9daea3, whose flow, ECO stage and
constraints are those of release 1.1 (c92c488), 8 threads and 14 in the ECO
stages, on a machine with nothing else running: 77.5 min to release 1.1's
final database (placement ended after 5 min, global route after 14, detailed
route after 41, release 1.0's ECO stage after 62, release 1.1's after 77).
Release 1.0's ECO report gives R1's figures (core_clk setup +11.2 ps, hold
+2.9 ps, 43,076 placed cells), and ``make check-views``,
``make check-tap-zero-views`` and their negative cases on the views of both
releases repeat V1's and V2's figures to the last digit. Checksums for later
comparison: release 1.0 ``final.odb`` md5 8f069369ba490076ae5e1d705c9e4869,
release 1.1 ``final.odb`` md5 e7593d35ef8af6b361835c5d4d9f38fa.

``flow/input_requirements.tcl`` reads, in one OpenROAD session a corner on the
routed database and SPEF, the window in which each clocked input may change:
the latest arrival at the port that meets setup and the earliest that meets
hold, for a rising and a falling change, in ps from the launching edge at the
clock port (the port's arrival plus its worst setup slack, and minus its worst
hold slack). Its constraints are the model's with every input delay taken from
the clock port's edge, so that no launching clock path shares the tree with
the capturing one. 370 inputs are clocked; ``htrans[0]`` drives nothing, and
the resets, ``scan_en``, ``test_mode`` and ``scan_in`` have no clocked setup
and hold check in func mode. ``scripts/check_input_views.py`` reads the same
window from a timing model in a top level whose ports wire straight to the
block, with the views' clocks, uncertainties, global derates and driving cell,
in OpenSTA.

Read that way, the plain models (as ``write_timing_model`` writes them) allow
later and earlier arrivals than the block meets, at every one of the 370
inputs and both edges:

.. list-table::
   :header-rows: 1

   * - corner
     - model's latest arrival after the block's
     - model's earliest arrival before the block's
   * - SS
     - 3.1 to 25.5 ps (``grant_frame``)
     - 6.1 to 24.5 ps (``dec_data[44]``)
   * - TT
     - 2.3 to 20.8 ps
     - 4.4 to 18.1 ps
   * - FF
     - 2.0 to 18.0 ps
     - 3.4 to 15.0 ps

Both releases gave the same figures (the ECO touched no input). The amounts
follow the clock insertion of the capturing clock (at SS, core_clk inputs 13.5
to 25.5 ps late and 17.0 to 24.5 ps early, hclk inputs 5.7 to 11.9 and 10.0 to
13.4, lane inputs 3.1 to 6.0 and 6.1 to 9.2), which points to the derates. A trial
on release 1.1's database with every ``set_timing_derate`` left out of both
sessions (``build/views/release_1_1/input_no_derate``) read the plain SS model
within 4.2 ps of the block, both ends of each window shifted earlier by the
same amount: the model leaves out the block's 5% derates on its clock tree and
input paths, and its constraints include the driving cell's delay, which a top
level adds once more.

The twins now correct the inputs too (scripts/twin_liberty.py): each setup
constraint grows by the amount by which the plain model's latest arrival lies
after the block's, and each hold constraint by the amount by which its
earliest lies before it, 1,480 constraints in each twin. ``make
check-input-views`` reads the late twin under ``read_liberty -max`` and the
early twin under ``read_liberty -min`` at SS, TT and FF: at every input and
edge, within 0.1 ps of the block's window, for both releases. Since the twins
are corrected from the same kind of reading, this shows that the corrections
landed in the right tables and that a top level reading both twins gets them;
it is not an independent measurement. Its negative case reads the plain SS
model as both twins and fails, 1,480 of 1,480 window ends outside the limits.

``make input-views-drivers`` reads both windows again at SS with the driving
cell replaced in both sessions (release 1.1's views):

.. list-table::
   :header-rows: 1

   * - driving cell
     - twins against the block
     - plain model against the block
   * - BUFx4 (the constraints')
     - within 0.1 ps
     - up to 25.5 ps later and 24.5 ps earlier
   * - BUFx2
     - latest 1.7 ps earlier to 1.2 ps later, earliest 1.8 ps earlier to 0.7
       ps later
     - up to 24.9 ps later and 24.8 ps earlier
   * - BUFx12f
     - latest up to 3.4 ps earlier, earliest up to 2.8 ps earlier (342 of
       1,480 window ends beyond the 2 ps limit)
     - up to 23.8 ps later and 27.3 ps earlier

So the twins hold within 2 ps for drivers from BUFx2 to BUFx4, and with a
driver as strong as BUFx12f a chip reads hold at the inputs up to 2.8 ps
optimistic.
