tap_zero: release 1.1
=====================

Release 1.1 is release 1.0 with ``tap_data`` gated by ``tap_valid``, built as a
functional ECO on release 1.0's routed final database. The plan, the expected
cells and the goals are in doc/eco_tap_zero.rst.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - job
   * - rtl.patch
     - the RTL change, a unified patch against rtl/
   * - design.py
     - writes release 1.1's design file: the patched sources, and the bench
       with ``TAP_ZERO`` defined
   * - eco.mk
     - make rules of release 1.1, included by the Makefile
   * - cones.py
     - reads the 160 port cones of the patched synthesis and checks that each
       is the AND of its held register and ``tap_valid``
   * - edit.tcl
     - adds the AND gates and the ``tap_valid`` tree to release 1.0's final
       database, legalizes them with every start cell locked, sizes only new
       cells, and writes the edited database and DEF
   * - route_held.py
     - routes the changed nets in a scratch session from the DEF, with every
       other net held as special wires
   * - splice.py
     - copies the routes of the changed nets into the edited DEF
   * - finish.tcl, report.tcl
     - fill, supplies, database, netlist, SPEF and reports

Make targets:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - result
   * - ``eco-tap-zero-rtl``
     - the patched copy of rtl/ and the design file, under build/eco_tap_zero
   * - ``eco-tap-zero-synth``
     - the patched synthesis, with the project's synthesis script
   * - ``eco-tap-zero``
     - the ECO's final database and GDS, from release 1.0's final database
   * - ``signoff-release-1-1``
     - sign-off of release 1.1 beside its own checks
   * - ``check-tap-zero-negative``
     - the release 1.1 bench against release 1.0's RTL, which must fail on
       ``tap_data``
