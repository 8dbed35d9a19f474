Merseburg-EQT integration notes
===============================

Merseburg-EQT is delivered as one flat hard block, ``merseburg_eqt``, with an
outline of 220.32 x 159.84 um in ASAP7. Signals are routed on M2 to M7 and
leave the block on M4 pins at the west and east edges and on M5 pins at the
north and south edges. M8 and M9 carry only the supply straps, and these straps
are the supply pins. The abstract view obstructs all layers that the block
uses over the whole outline, so the chip reaches the pins and routes nothing
across the block.

Samples enter at the west edge on the four AFE lanes and leave at the east edge
as aligned words and tap sets. The decoder stream and the grants come in at the
north edge. The AHB-Lite slave, the core clock, the core reset and the test pins
sit on the south edge. The behaviour at the pins is given in the Merseburg-EQT
interface specification.

The measured figures in these notes come from run P6, whose record is "P6: the
core tree's upper nets on M6 and M7, and the ECO stage routed again in full".
P6 passes every sign-off check and every own check; what remains open is listed
at the end. Each figure sits in a table that names its source. The tables
marked as script output are printed by ``scripts/integration_tables.py``, which
reads the routed database and its SPEF in one OpenROAD session a corner. The
pin, chain, supply pin and macro tables were printed from P4; printed again from
P6, they came out the same (compared line by line), and only the insertion
table changed. The P6 command is::

    python3 scripts/integration_tables.py --db build/flow/final.odb \
      --spef build/flow/final.spef --out build/integration

Pins
----

Pins by interface, run P4, script output:

====================  =====  ======  ====  ================
interface             edge   layers  pins  span um
====================  =====  ======  ====  ================
AFE lanes             west   M4      204   y 10.7 to 151.3
decoder stream        north  M5      71    x 168.5 to 202.1
grants                north  M5      48    x 87.8 to 110.4
aligned samples       east   M4      194   y 75.4 to 156.9
tap set               east   M4      170   y 3.7 to 75.0
AHB-Lite              south  M5      92    x 42.2 to 85.9
core clock and reset  south  M5      2     x 3.2 to 3.7
test                  south  M5      28    x 5.1 to 18.1
====================  =====  ======  ====  ================

The lanes are placed in lane order from north to south, each with its clock,
reset, data and marker pins together. Clock, reset and test pins (pin centres),
run P4, script output:

===========  =====  ======  =======
port         layer  x um    y um
===========  =====  ======  =======
core_clk     M5     3.180   0.096
lane_clk0    M4     0.096   138.828
lane_clk1    M4     0.096   99.948
lane_clk2    M4     0.096   61.068
lane_clk3    M4     0.096   22.188
hclk         M5     42.204  0.096
core_rst_n   M5     3.660   0.096
lane_rst_n0  M4     0.096   151.308
lane_rst_n1  M4     0.096   112.428
lane_rst_n2  M4     0.096   73.548
lane_rst_n3  M4     0.096   34.668
hresetn      M5     42.684  0.096
scan_en      M5     5.100   0.096
test_mode    M5     5.580   0.096
===========  =====  ======  =======

The shapes of all 809 signal pins are in the LEF view.

Clocks
------

The block has six clock pins, and the six clocks are asynchronous to one
another. The uncertainties below are those of the block constraints, against
which the port budgets were closed.

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - uncertainty, setup / hold
   * - ``core_clk``
     - 1.000 ns (1.0 GHz)
     - 10.0 ns
     - 30 / 8 ps
   * - ``lane_clk0`` to ``lane_clk3``
     - 1.2797 ns (781.25 MHz + 200 ppm)
     - 10.0 ns
     - 40 / 8 ps
   * - ``hclk``
     - 4.000 ns (250 MHz)
     - 10.0 ns
     - 120 / 8 ps

Insertion delay is counted from the clock edge at the pin, with the
``BUFx4_ASAP7_75t_R`` driver of the constraints in front of the pin, to the
register and memory clock pins of the routed tree. The minimum and maximum are
late rising arrivals over those sinks, as in ``make check-clocks``. The mean is
the reference of the port budgets. It is taken over the registers alone and
midway between the early and the late arrival, so for the lane clocks it lies
below the late minimum.

Insertion delay in ps, run P6, script output:

=========  =====  ======  =======  ======  ======  =======  ======  ======  =======  ======
clock      sinks  SS min  SS mean  SS max  TT min  TT mean  TT max  FF min  FF mean  FF max
=========  =====  ======  =======  ======  ======  =======  ======  ======  =======  ======
core_clk   6625   256.9   271.1    325.5   206.0   216.8    260.8   176.5   186.1    224.8
lane_clk0  81     69.1    67.2     91.7    49.9    49.4     69.8    39.4    40.0     58.3
lane_clk1  81     69.1    65.7     87.7    50.6    48.4     65.6    40.6    39.2     54.0
lane_clk2  81     69.4    66.1     87.4    50.7    48.7     65.2    40.7    39.4     53.7
lane_clk3  81     75.4    71.6     91.7    55.3    52.8     67.7    44.4    42.8     54.9
hclk       95     135.9   133.5    149.5   98.8    97.6     108.7   78.4    78.0     87.4
=========  =====  ======  =======  ======  ======  =======  ======  ======  =======  ======

The minimum and maximum of ``core_clk`` and the lane clocks equal those of
``make check-clocks`` on P6.

For the chip-level balance:

- ``core_clk`` and ``hclk``. The chip registers that exchange data with the
  block are balanced to the mean column of their clock at each corner. The
  budgets then give the whole path outside the block.
- Lane clocks. No balancing is needed. The PHY launches with the recovered
  clock at the block pin and the lane budgets count from that pin, so the lane
  insertion stays inside the block. The chip routes each lane clock with its
  data and marker as one group.

The ``core_clk`` tree of P6 meets the 350 ps insertion and 80 ps skew limits
at every corner (325.5 ps and 68.6 ps at SS).

Port budgets
------------

An input budget gives the latest (max) and earliest (min) time at which the
data may arrive at the block pin after the reference edge. An output budget
gives the time that the chip path from the block pin to its capturing register
may take (max) and the hold time that it requires at the pin (min). The
reference is the mean arrival of the clock at the block registers at the
corner being timed (the mean column above), except for the lane inputs in func
mode. Each core port has its register next to its pin.

Functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - reference
     - input max / min
     - output max / min
   * - AFE lanes
     - ``lane_data0..3``, ``lane_marker0..3``
     - ``lane_clkN`` at the pin
     - 510 / 90
     -
   * - grants
     - ``grant_*``
     - ``core_clk`` mean
     - 550 / 0
     -
   * - decoder stream and tap set in
     - ``dec_valid``, ``dec_data``, ``dec_tag``, ``dec_last``, ``tap_ready``
     - ``core_clk`` mean
     - 500 / 0
     -
   * - aligned samples, tap set and decoder out
     - ``eq_valid``, ``eq_marker``, ``eq_data``, ``tap_valid``, ``tap_onu``,
       ``tap_data``, ``dec_ready``
     - ``core_clk`` mean
     -
     - 450 / 0
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready`` in, ``hrdata``, ``hreadyout``, ``hresp`` out
     - ``hclk`` mean
     - 2000 / 0
     - 2000 / 0
   * - resets
     - ``core_rst_n``, ``lane_rst_n0..3``, ``hresetn``
     - none (asynchronous)
     - at most 800 to the first synchronizer stage, no hold check
     -
   * - scan outputs
     - ``scan_out[12:0]``
     - none
     -
     - at most 1000 from the last flop of a chain to its pin
   * - test inputs
     - ``scan_en``, ``test_mode``, ``scan_in[12:0]``
     - held at 0
     -
     -

Shift mode, in ps. All budgets count from the mean arrival of the port's clock,
the lane inputs included:

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - input max / min
     - output max / min
   * - ``core_rst_n``, grants, decoder stream, ``tap_ready`` in, aligned
       samples, tap set and ``dec_ready`` out
     - ``core_clk`` mean
     - 3000 / 0
     - 3000 / 0
   * - ``lane_rst_nN``, ``lane_dataN``, ``lane_markerN``
     - ``lane_clkN`` mean
     - 3000 / 0
     -
   * - ``hresetn`` and the AHB-Lite ports
     - ``hclk`` mean
     - 3000 / 0
     - 3000 / 0
   * - ``scan_in[n]``, ``scan_out[n]``
     - mean of the clock of chain n
     - 3000 / 0
     - 3000 / 0
   * - ``scan_en``, ``test_mode``
     - held at 1
     -
     -

In both modes all inputs are driven by ``BUFx4_ASAP7_75t_R`` and all outputs
carry 5 fF. Cells and nets are derated by 5% each way, and the memories by
10% (see Macros).

In P6 the port paths of both modes meet their budgets at SS, TT and FF
(sign-off's slack check).

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in the domain that it clears. The logic behind it runs from the
third rising edge of its clock after the pin rises, and inputs sampled at the
first two edges are ignored. The behaviour of the ports during and after each
reset is given in the Merseburg-EQT interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - ``core_clk``
     - 32 cycles
     - all core logic, registers, counters, valid bits, the grant queue, the
       banks (FREE), the frame timer and lock, both sides of all four
       elastic buffers, and the core side of the AHB handshake
   * - ``lane_rst_nN``
     - ``lane_clkN``
     - 8 cycles
     - lane N's input register and both sides of its elastic buffer. Lock is
       lost
   * - ``hresetn``
     - ``hclk``
     - 4 cycles
     - the AHB slave and the core side of the handshake. A transfer in flight
       is abandoned and a write in flight may or may not have been made

Note that an AHB transfer that starts within four ``hclk`` cycles of either
edge of ``core_rst_n`` may get either an OKAY or an ERROR response.

Test mode and scan
------------------

The block has two modes, func and shift. ``scan_en`` and ``test_mode`` select
them and are timed as constants in both, so the chip must hold them steady
while the clocks run and change them only with the clocks stopped.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``scan_in``
     - clocks
   * - func
     - 0
     - 0
     - held at 0
     - as in Clocks
   * - shift
     - 1
     - 1
     - shift data
     - all six pins at 100 MHz

With ``scan_en`` at 1 the chip enables of the macros are held off, so a shift
pass does not write the memories, and all clock gates are open. ``test_mode``
at 1 bypasses the reset synchronizers, so the reset pins act directly. The
tester therefore holds all reset pins high while the chains shift. After a
scan pass the registers hold shift data, so the chip applies all three resets
before it returns to func mode.

The 6,871 scan flops form 13 chains, each in one clock domain. Synchronizer
and reset synchronizer flops are not on the chains. Each scan flop
passes its inverted output (QN) to the next SI pin, so a chain of odd length
delivers its data inverted at ``scan_out``. The chains of different clocks are
independent and can be shifted together. Scan chains, run P4, script output
(all scan pins are on M5 at the south edge, y = 0.096 um):

=====  =========  =====  ===========  ======  ============  ======  ===========
chain  clock      flops  input        x um    output        x um    at scan_out
=====  =========  =====  ===========  ======  ============  ======  ===========
0      core_clk   816    scan_in[0]   6.060   scan_out[0]   12.300  true
1      core_clk   816    scan_in[1]   6.540   scan_out[1]   12.780  true
2      core_clk   816    scan_in[2]   7.020   scan_out[2]   13.260  true
3      core_clk   816    scan_in[3]   7.500   scan_out[3]   13.740  true
4      core_clk   816    scan_in[4]   7.980   scan_out[4]   14.220  true
5      core_clk   816    scan_in[5]   8.460   scan_out[5]   14.700  true
6      core_clk   816    scan_in[6]   8.940   scan_out[6]   15.180  true
7      core_clk   814    scan_in[7]   9.420   scan_out[7]   15.660  true
8      lane_clk0  64     scan_in[8]   9.900   scan_out[8]   16.140  true
9      lane_clk1  64     scan_in[9]   10.380  scan_out[9]   16.620  true
10     lane_clk2  64     scan_in[10]  10.860  scan_out[10]  17.100  true
11     lane_clk3  64     scan_in[11]  11.340  scan_out[11]  17.580  true
12     hclk       89     scan_in[12]  11.820  scan_out[12]  18.060  inverted
=====  =========  =====  ===========  ======  ============  ======  ===========

The scan shift check (``make check-scan-shift``) on the P6 netlist shifts a
random pattern through all 13 chains and sees the same lengths and polarities.
Only shift is a timed test mode. The capture cycle (``scan_en`` at 0 with
``test_mode`` at 1) has not been timed.

Power and IR drop
-----------------

The supply pins are the M8 and M9 straps of the block, 1.6 um wide on a 21.6 um
pitch. Supply pins, run P4, script output (strap centres):

===  =====  ====  ==========  ========  ================  ===================================================================
net  layer  pins  direction   width um  extent um         centres um
===  =====  ====  ==========  ========  ================  ===================================================================
VDD  M8     7     horizontal  1.60      x 2.16 to 218.16  y = 7.36 28.96 50.56 72.16 93.76 115.36 136.96
VDD  M9     10    vertical    1.60      y 2.15 to 157.69  x = 7.36 28.96 50.56 72.16 93.76 115.36 136.96 158.56 180.16 201.76
VSS  M8     8     horizontal  1.60      x 2.16 to 218.16  y = 4.16 25.76 47.36 68.96 90.56 112.16 133.76 155.36
VSS  M9     10    vertical    1.60      y 2.15 to 157.69  x = 4.16 25.76 47.36 68.96 90.56 112.16 133.76 155.36 176.96 198.56
===  =====  ====  ==========  ========  ================  ===================================================================

The chip grid must connect to all ten M9 pins of each net along their length.
The sign-off IR analysis feeds each net from its M9 pins alone and treats them
as ideal supplies, so the drop below holds only if the chip grid delivers the
full supply there. The M8 pins are joined to the M9 straps inside the block and
need no separate connection for that figure.

The IR basis is the specification's figure for each macro, set against the
Liberty power of the macro:

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - specification basis
     - Liberty, P4 workload
     - counted by the IR check
   * - ``fakeram_256x64``
     - 17
     - 2.5 mW per active macro
     - 0.13 to 0.17 mW each
     - Liberty plus 2.5 mW on each instance
   * - ``fakeregfile_64x64``
     - 4
     - 1.5 mW per macro
     - 4.93 to 4.95 mW each
     - Liberty alone, which is already above the basis

The IR check adds the 2.5 mW to all 17 fakeram instances, which covers more
than the eleven at most that are clocked at once. P4's figures below were judged
before the locked limits gained this basis, so that drop counts Liberty power
alone. On this basis run I1 (P4's database) read 89.5 mW and a drop of 2.10%
on VDD and 1.89% on VSS, and the sign-off run of P6 reads 89.7 mW, with the IR
check passing against 3%.

Power and static IR drop at TT (0.70 V), from the P4 sign-off run on the bench
workload (``+test=workload``, 101.5 us):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - block power
     - 47.0 mW, of which 22.5 mW in the macros and 5.4 mW in the clock network
   * - VDD drop, worst
     - 1.92% (13.4 mV) at the lane 0 register file, (31.8, 139.2) um
   * - VSS drop, worst
     - 1.78% (12.4 mV) at the lane 3 register file, (31.8, 22.6) um
   * - limit
     - 3% (21 mV)

The drop with the 2.5 mW basis on top of the fakerams' Liberty is that of runs
I1 and P6 above.

Macros
------

The block contains 17 ``fakeram_256x64`` and 4 ``fakeregfile_64x64``, all
inside the outline and under the block grid. The chip sees them only as part
of the block obstruction. Macros, run P4, script output (bounding boxes):

============================================================  =================  ===========  ==================  ==================
instance                                                      master             orientation  lower left          upper right
============================================================  =================  ===========  ==================  ==================
g_bank[0].u_sample_bank.g_half[0].g_column[0].u_sram.u_macro  fakeram_256x64     MY           (40.176, 110.160)   (56.896, 152.160)
g_bank[0].u_sample_bank.g_half[0].g_column[1].u_sram.u_macro  fakeram_256x64     MY           (40.176, 62.640)    (56.896, 104.640)
g_bank[0].u_sample_bank.g_half[0].g_column[2].u_sram.u_macro  fakeram_256x64     MY           (40.176, 15.120)    (56.896, 57.120)
g_bank[0].u_sample_bank.g_half[1].g_column[0].u_sram.u_macro  fakeram_256x64     R0           (69.120, 110.160)   (85.840, 152.160)
g_bank[0].u_sample_bank.g_half[1].g_column[1].u_sram.u_macro  fakeram_256x64     R0           (69.120, 62.640)    (85.840, 104.640)
g_bank[0].u_sample_bank.g_half[1].g_column[2].u_sram.u_macro  fakeram_256x64     R0           (69.120, 15.120)    (85.840, 57.120)
g_bank[1].u_sample_bank.g_half[0].g_column[0].u_sram.u_macro  fakeram_256x64     MY           (112.752, 110.160)  (129.472, 152.160)
g_bank[1].u_sample_bank.g_half[0].g_column[1].u_sram.u_macro  fakeram_256x64     MY           (112.752, 62.640)   (129.472, 104.640)
g_bank[1].u_sample_bank.g_half[0].g_column[2].u_sram.u_macro  fakeram_256x64     MY           (112.752, 15.120)   (129.472, 57.120)
g_bank[1].u_sample_bank.g_half[1].g_column[0].u_sram.u_macro  fakeram_256x64     R0           (141.696, 110.160)  (158.416, 152.160)
g_bank[1].u_sample_bank.g_half[1].g_column[1].u_sram.u_macro  fakeram_256x64     R0           (141.696, 62.640)   (158.416, 104.640)
g_bank[1].u_sample_bank.g_half[1].g_column[2].u_sram.u_macro  fakeram_256x64     R0           (141.696, 15.120)   (158.416, 57.120)
g_lane[0].u_elastic_buffer.u_regfile.u_macro                  fakeregfile_64x64  R0           (27.648, 125.280)   (36.008, 153.280)
g_lane[1].u_elastic_buffer.u_regfile.u_macro                  fakeregfile_64x64  R0           (27.648, 86.400)    (36.008, 114.400)
g_lane[2].u_elastic_buffer.u_regfile.u_macro                  fakeregfile_64x64  R0           (27.648, 47.520)    (36.008, 75.520)
g_lane[3].u_elastic_buffer.u_regfile.u_macro                  fakeregfile_64x64  R0           (27.648, 8.640)     (36.008, 36.640)
u_decoder_sink.g_memory[0].u_sram.u_macro                     fakeram_256x64     MY           (162.432, 110.160)  (179.152, 152.160)
u_decoder_sink.g_memory[1].u_sram.u_macro                     fakeram_256x64     R0           (191.376, 110.160)  (208.096, 152.160)
u_tap_cache.g_column[0].u_sram.u_macro                        fakeram_256x64     MY           (162.432, 62.640)   (179.152, 104.640)
u_tap_cache.g_column[1].u_sram.u_macro                        fakeram_256x64     R0           (191.376, 62.640)   (208.096, 104.640)
u_tap_cache.g_column[2].u_sram.u_macro                        fakeram_256x64     MY           (162.432, 15.120)   (179.152, 57.120)
============================================================  =================  ===========  ==================  ==================

All figures that rest on the SRAMs are estimates from abstract models. The
macros have a typical Liberty view only, which serves all three corners with a
10% derate each way, so the macro paths in the timing figures and the timing
views are estimates. Their power is Liberty's, and the IR drop counts it
together with the specification's per-macro basis, so the power and IR figures
are estimates as well.

Hand-off views
--------------

``make views`` writes release 1.1's hand-off views into
``build/views/release_1_1/`` from the ECO's final database, and ``make
views-release-1-0`` writes release 1.0's into ``build/views/release_1_0/``. Each corner runs in a separate OpenROAD
session, and the corner-free views come from the SS session.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``merseburg_eqt.lef``
     - abstract with the outline, the signal and supply pins, and all used
       layers obstructed over the whole block
   * - ``merseburg_eqt_ss.lib``, ``merseburg_eqt_tt.lib``,
       ``merseburg_eqt_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), from the routed SPEF and the func constraints
   * - ``merseburg_eqt.sdc``
     - the func constraints of ``model.sdc`` as read in the SS session
   * - ``merseburg_eqt.v``
     - netlist without taps, fill, decap and end caps
   * - ``merseburg_eqt_pg.v``
     - netlist with supply pins and all cells, for LVS
   * - ``merseburg_eqt.spef``
     - copy of the routed SPEF. The kit has one RC corner, so it serves all
       three corners
   * - ``merseburg_eqt.gds``
     - copy of the final GDS
   * - ``model.sdc``
     - intermediate copy of the func constraints whose driving cell leaves out
       the clock pins
   * - ``merseburg_eqt_ss_outputs.txt``, ``merseburg_eqt_tt_outputs.txt``,
       ``merseburg_eqt_ff_outputs.txt``
     - earliest and latest arrival at every clocked output, in ps from the
       launching edge at the clock pin, with the 5 fF output load of the
       constraints (flow/output_arrivals.tcl)
   * - ``merseburg_eqt_ss_late.lib``, ``merseburg_eqt_ss_early.lib`` and
       their TT and FF twins
     - the timing models with each clocked output's clock-to-output moved to
       the block's latest (late, for setup) or earliest (early, for hold)
       arrival at 5 fF, and each clocked input's setup and hold constraints
       moved to the block's own window (scripts/twin_liberty.py); read them
       with ``read_liberty -max`` and ``read_liberty -min``
   * - ``merseburg_eqt_ss_inputs.txt``, ``merseburg_eqt_tt_inputs.txt``,
       ``merseburg_eqt_ff_inputs.txt``
     - the latest arrival that meets setup and the earliest that meets hold at
       every clocked input, for a rising and a falling change, in ps from the
       launching edge at the clock pin, with the constraints' BUFx4 driving
       cell (flow/input_requirements.tcl)
   * - ``input.sdc``, ``model_inputs_ss/`` and its TT and FF twins
     - intermediate: the model's constraints with every input delay taken
       from the clock pin's edge, and the same windows read from the plain
       model in a top level (scripts/check_input_views.py)

The timing models are built from ``model.sdc``, because
``write_timing_model`` would otherwise add the driving cell of a clock pin to
every arc of that clock. In the models the chip's clock driver therefore takes
the place of the ``BUFx4_ASAP7_75t_R`` that the insertion figures above
include. The views cover func mode only, and the shift constraints are taken
from ``constraints/shift.sdc``. The views carry no run name, so a hand-off
names the run whose database they were written from.

Each output pin of a timing model has one clock-to-output arc. OpenSTA's
``write_timing_model`` fills it from the latest path to the pin, and its table
leaves out the wire from the port buffer to the pin and the late derate on that
buffer. A chip that times the block with the plain models therefore sees each
output change later than it can (hold) and arrive earlier than it does
(setup). Timed as a chip would (``make check-views``, run V2), the plain SS
model of release 1.0 or 1.1 lies up to 21.9 ps before the block's own latest
arrival and up to 78.5 ps (release 1.0) or 317.2 ps (release 1.1, ``tap_data``)
after its earliest. The views therefore carry a late and an early twin of each
model, whose output tables are moved to the block's latest and earliest
arrivals at 5 fF: a chip reads the late twin with ``read_liberty -max`` and the
early twin with ``read_liberty -min``. So timed, every output of both releases
lies within 4.7 ps after the block's latest arrival and from 25.1 ps before to
1.7 ps after its earliest (the receiver's pin adds load; the twin moves both
edges by the later edge's shift) at SS, TT and FF. The plain models stay in the
views as written.

At the inputs, the plain models' setup and hold constraints leave out the
block's 5% derates on its clock tree and input paths, and include the
driving cell's delay, which a top level adds once more. Read in a top level
with the constraints' clocks, derates and BUFx4 driving cell, the plain SS
model allows arrivals up to 25.5 ps later (setup) and 24.5 ps earlier (hold)
than the block meets, and up to 20.8 and 18.1 ps at TT and 18.0 and 15.0 ps at
FF; the largest amounts are at the core_clk inputs, whose clock insertion is
the largest (run V3). The twins therefore also move every clocked input's
setup and hold constraint to the block's own window, which ``make
check-input-views`` reads back within 0.1 ps at every corner for both releases.
They are exact at the BUFx4 driver only: with BUFx2 they lie within 1.8 ps of
the block, and with a driver as strong as BUFx12f they read hold at the inputs
up to 2.8 ps optimistic (``make input-views-drivers``, run V3). A chip whose
drivers are stronger than BUFx4 keeps 3 ps of hold margin at the block's
inputs, or writes the views again with its own driving cell in the
constraints.

Open items
----------

Nothing of run P6 that touches integration is open in sign-off. For the chip
team:

- SRAM-based timing, power and IR figures are estimates from abstract models:
  the memories have a typical-only Liberty view with a 10% derate, and their
  power is Liberty's plus the specification's per-macro basis.
- The capture cycle of scan (``scan_en`` at 0 with ``test_mode`` at 1) is not
  timed; only shift is a timed test mode.
- Hold inside the block is met with 2.9 ps to spare at FF (func). Flat timing
  at the chip level, with the block's neighbours in place, can read hold a few
  ps worse than the block alone.

Release 1.1
-----------

Release 1.1 is commit c92c488, signed off under ``--release`` in its release
run R2 (runs/z_tap_zero.rst), whose databases equal run Z4's. It changes one
behaviour at the pins. ``tap_data`` is 0 in every core
cycle in which ``tap_valid`` is 0, from the first ``core_clk`` edge at which
``core_rst_n`` is low (Merseburg-EQT interface specification, section Tap
sets). Release 1.0 held the last set read from the cache there, and was unknown
from power-up until the first offer. Nothing else changes at the pins, and the
outline, pins, macros, placement of every release 1.0 cell, clock trees and
supply straps are release 1.0's (sign-off's frozen check of run Z4).

- Each ``tap_data`` bit now leaves through an AND2 gate beside its port buffer,
  and ``tap_valid`` fans out to the 160 gates through a root and eight leaf
  buffers on the east edge. The output budget of 450 ps is met with the worst
  output setup of the block unchanged (+70.1 ps at SS, on ``eq_data``), and
  output hold at the ``tap_data`` ports improves by 15.1 ps at SS and 6.3 ps at
  FF (+51.1 ps at FF).
- Clock insertion, the port budgets, the Gray buses and the ingress figures
  above hold for release 1.1 unchanged (run Z4); setup is +11.233 ps at SS and
  hold +2.895 ps at FF.
- ``make views`` writes the timing views of release 1.1 from its own database.
  ``make check-tap-zero-views`` compares them with release 1.0's
  (scripts/compare_views.py; run V1 in runs/z_tap_zero.rst). Netlist ports,
  LEF pins, shapes and obstructions are identical, and 52 of the 55 port
  groups changed by at most 0.5 ps in any Liberty table or output arrival at
  any corner. The three that changed:

  .. list-table::
     :header-rows: 1

     * - port
       - Liberty clock-to-output at 5 fF, 1.0 to 1.1
       - earliest arrival, 1.0 to 1.1
       - cause
     * - ``tap_data``
       - up to +285 ps at SS, +210 at TT, +170 at FF (``tap_data[98]``: 400
         to 685 ps at SS)
       - up to +26 ps at SS, +13 at FF (earliest over all bits 337 to 356 ps
         at SS, 218 to 228 at FF)
       - the latest path now runs from the ``tap_valid`` register through its
         new buffer tree and the AND; the earliest still runs from the tap
         register
     * - ``eq_data``
       - up to -19 ps at SS, -17 at FF (``eq_data[151]``)
       - up to -18 ps at SS, -13 at FF
       - the ECO rerouted the net into ``tap_valid``'s port buffer, which in
         release 1.0 ran beside the net into ``eq_data[151]``'s port buffer
         and added 12 fF of coupling to it
     * - ``tap_valid``
       - -4.3 ps at SS, -0.8 at FF
       - -3.8 ps at SS, -1.1 at FF
       - the same rerouted net, now shorter

  In release 1.1 the plain ``tap_data`` model therefore lies up to 325 ps
  (SS), 240 ps (TT) and 196 ps (FF) after the earliest arrival at those pins,
  against 64, 46 and 36 ps in release 1.0. A chip that read hold at
  ``tap_data`` from release 1.0's plain model must read release 1.1's early
  twin; the earliest ``tap_data`` arrival itself moved later, so no hold
  margin at the receiver shrinks. ``eq_data`` now changes up
  to 18 ps earlier at SS and 13 ps at FF than in release 1.0, which a
  receiver's hold margin must cover.
- The netlist has 169 more cells (43,245 placed), and the 160 tap registers
  carry the names of the patched synthesis, ``tap_data_held[i]``.

Release 1.2
-----------

Release 1.2's release run A3 (runs/r12_recovery.rst) has release 1.1's ports,
pin shapes and order, die and core (sign-off's frozen check, and its LEF and
netlist ports are identical to release 1.1's, ``make check-recovery-views``).
Nothing changes at the pins. Each clock's mean arrival at the registers stays
within 2 ps of the insertion table above at SS, TT and FF (``make
check-clock-means``), so a chip balanced to release 1.1 stays balanced. Every
timing table of its views moves by more than 1 ps against release 1.1's,
since the block is placed and routed again; build/views/release_1_2_against_1_1.txt
lists them. The largest moves at SS are clock-to-output of ``hrdata`` (+230
ps), ``eq_data`` (+180 ps) and ``tap_data`` (-171 ps), and hclk's latest clock
path (117 to 168 ps): the registers of ``hrdata[7]``, ``[24]``, ``[25]``,
``[26]`` and ``[31]`` sit at the south-east end of the hclk tree behind a buffer
of their own (the leaf split), so hclk's port skew at SS is 45.9 ps against
200 ps. A chip must take release 1.2's own views.

Release 1.3
-----------

Release 1.3 is release 1.2's RTL with two mends at the ports (Merseburg-EQT
interface specification, sections Decoder stream and Retraining), placed and
routed again by release 1.2's flow:

- A decoder window trains the CAPTURED bank with its tag and its sequence
  number, the tag's table entry. After the MAC has legally reused a tag, the
  window of the newest grant with that tag trains that grant's bank, and a
  bank left CAPTURED with the same tag and an earlier number (after a window
  without ``dec_last``, or after a window that came while its bank was
  CAPTURING) is freed and counts in ``BANK_DROPS``. Releases 1.0 to 1.2 trained
  the older bank against the newer window's bits and wrote the older ONU's
  entry.
- A window takes ``AMPLITUDE`` and both ``LMS_CONFIG`` fields in the cycle in
  which its first symbol enters the filter, also when it was accepted one
  ahead, so software that writes ``LMS_CONFIG`` while windows run gets, for each
  window, the recurrence of either the old or the new value. Releases 1.0 to 1.2
  could give the new ``STEP`` with the old ``CURSOR_DELAY``.

Release 1.3's release run K6 (runs/r13_mends.rst) keeps release 1.0's ports,
pin shapes and order, die and core, as release 1.2 does (sign-off's frozen
check; its LEF, 220.32 x 159.84 um with 811 pins, and its netlist ports are
identical to release 1.1's, ``make check-release-1-3-views``). Nothing changes
at the pins. Each clock's mean arrival at the registers stays within 1.4 ps of
release 1.1's at SS, TT and FF (``make check-clock-means``), so a chip balanced
to release 1.1 stays balanced. The timing tables move as the block is placed
and routed again; build/views/release_1_3_against_1_1.txt lists them (K6's
views, written by ``make views`` in its clone). The largest moves at SS are
clock-to-output of ``eq_data`` (+173 ps), ``tap_data`` (-142 ps), ``scan_out``
(+131 ps), ``hrdata`` (+118 ps), ``tap_onu`` (+96 ps) and ``dec_ready`` (+85
ps), and input constraints by up to 55 ps (``dec_tag`` setup) and 52 ps
(``core_rst_n``). A chip must take release 1.3's own views; those of releases
1.1 and 1.2 do not stand in for them.
