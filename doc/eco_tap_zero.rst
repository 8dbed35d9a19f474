Release 1.1 ECO: tap_data reads zero
====================================

Release 1.1 makes ``tap_data`` all zeros in every core cycle in which
``tap_valid`` is low (Merseburg-EQT interface specification, section Tap sets).
Release 1.0 leaves the last cache read on the port, and the port is unknown from
reset until the first offer. The change is a functional ECO on release 1.0's
routed final database, so that release 1.0's placement, clock tree and wires stay
as they were signed off. These notes plan the ECO and derive its goals before the
run. The scripts are in eco/tap_zero, and the run is recorded in runs/.

The change
----------

The RTL patch adds one AND at the top level, between the held tap register of
``tap_push`` and the port::

    tap_data = tap_data_held & {160{tap_valid}}

The tap_data registers, the synthesis-inserted clock gate that loads them (enable
WAIT and ``read_done``) and every reset stay as they are. Clearing the register
instead would change that gate, whose name also differs between syntheses, so
the frozen clock tree and the equivalence and RTL checks would fail. It would
also miss the WAIT exits that load the register without an offer.

Synthesis of the patched RTL maps each port bit to a NOR2 of the two registers'
inverted outputs, with a tree of BUFx2 on ``tap_valid``. cones.py reads these 160
cones from the netlist, checks that each depends on exactly ``tap_data_held[i]``
and ``tap_valid`` and is their AND for all four input values, and names the
release 1.0 register of each bit (``tap_data[i]``, since the flop takes the name
of the wire it drives).

The ECO in the layout
---------------------

In release 1.0 each ``tap_data`` bit leaves its register through an inverter and
a port buffer, all three within 2 um of the east edge, so the net into the port
buffer carries the register's true value. ``tap_valid`` leaves its register in
the core centre through an inverter and a placement buffer, and a 110 um net
carries its true value to its port buffer on the east edge, 4 um above the
highest ``tap_data`` pin.

We build each cone as an AND2 on those two true-value nets. An AND2 between the
held net and the port buffer gives the cone's function with no start cell
removed, and every register's own net and scan connection unchanged. Copying the
synthesized NOR2 onto the registers' inverted outputs would instead remove 160
inverters and move a load of each register output to the edge. The ECO adds:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - place
   * - AND2x2 (LVT)
     - 160
     - beside the port buffer of its bit
   * - BUFx8 (LVT), ``tap_valid`` root
     - 1
     - on the east edge, among the leaves, on the net into the ``tap_valid``
       port buffer
   * - BUFx4f (LVT), ``tap_valid`` leaves
     - 8
     - one for each 20 AND inputs, taken in order along the edge

The 160 tap registers take their names in the patched synthesis
(``tap_data_held[i]``), in the same places, with the same masters and nets. The
RTL comparison of sign-off matches registers by name, and with release 1.0's
names it paired registers wrongly (run Z1, below). The new cells are legalized
with every start cell locked, into free sites that fill occupied. A new cell that misses a slew or capacitance limit takes the next
size of its kind. No start cell is sized, and no hold margin is applied anywhere,
because release 1.0 ends at +2.9 ps hold and +11.2 ps setup and the ECO may not
use either.

Changed paths and their budget
------------------------------

Only paths to the ``tap_data`` ports, and to the ``tap_valid`` port through the
extra load on its net, change. Both ports have an output budget of 450 ps from
core_clk's mean arrival at the sink, so with 30 ps of setup uncertainty the data
must reach the port 520 ps after that arrival at SS. Hold at FF needs it no
earlier than 8 ps after the mean arrival, with no external hold budget.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - path
     - cells after the register
     - estimate at SS
   * - register to ``tap_data[i]``
     - inverter, AND2, port buffer, about 3 um of wire
     - about 130 ps, 390 ps to spare
   * - ``tap_valid`` register to ``tap_data[i]``
     - inverter, placement buffer, 110 um, root, up to 70 um, leaf, AND2, port
       buffer
     - about 300 ps with the register's 70 ps of clock skew, 220 ps to spare

The AND only adds delay, so hold at the ports can only improve. Setup and hold
inside the core do not change, except through the root buffer's input load on
the ``tap_valid`` net, about 0.6 fF on a net that drives a 110 um wire.

Routing
-------

An incremental route of 1,302 nets on a routed release 1.0 database stalled
before (run E1): DRT-1231 on one clock gate's pins, then 267 violations against
the supply rails and settled clock nets. A full reroute can move hold by several
ps against +2.9 ps. The ECO therefore routes only its changed nets, with every
other wire held. route_held.py reads the edited DEF in a scratch session, turns
every other net into a special net whose wires become special wires, and runs the
global and detailed routers, which then route only the changed nets. splice.py
copies their routes into the edited DEF, and the final stage adds fill, connects
the supplies and writes the database, netlist, SPEF and GDS.

The router does not hold a new wire to the corner spacing rules of M2 to M4
against a held wire, which it sees as a special wire. Run Z1 routed clean in the
scratch session, and sign-off then found seven corner spacing misses between new
wires and held ones. check_routes.py therefore runs the router's own rule check
on the spliced DEF, where every net is an ordinary net again, around the routed
nets. A held net that shares a violation with a routed net is released, and the
route is repeated with it, up to ten times. Run Z4 needed five routes and
released 16 nets (two of them core_clk leaf nets, which route as signals in the
flow too).

Goals
-----

The changed nets are the 160 held-value nets, which lose the port buffer's input
to the AND, the ``tap_valid`` value net, which gains the root, and the 169 new
nets of the ANDs and the tree: 330 nets. With every other wire held, no other net
is rerouted unless the route releases it. Sign-off counts a renamed register as
removed and added. The goals of the release 1.1 sign-off configuration are:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - 329
     - 160 AND2 and nine tree buffers, and the 160 renamed tap registers
   * - ``cells_removed``
     - 0 planned, 160 set
     - no start cell is removed; the 160 renamed tap registers count as removed
   * - ``cells_moved``
     - 0
     - every start cell is locked during legalization
   * - ``nets_rerouted``
     - 330 planned, 346 set
     - the changed nets, and the 16 held nets that the route of run Z4 released
       for corner spacing

The planned bounds were 169, 0, 0 and 330. Run Z1 met them exactly, but failed
the RTL comparison and the corner spacing rules, and the bounds of the renamed
registers and the released nets were set from runs Z1 to Z4 for the reasons
above.
