release_1_3: release 1.3
========================

Release 1.3 is release 1.2's RTL (release 1.1's patched copy of rtl/) with two
mends, placed and routed again by release 1.2's flow (flow/recovery.mk) and
signed off as release 1.2 is:

- A decoder window's target bank is the CAPTURED bank with the window's tag and
  its sequence number (the tag's table entry), so after a legal tag reuse the
  window trains the newest grant's bank, and a bank left CAPTURED with the same
  tag and an earlier number is freed by the sequence drop. The target's check
  while its words arrive also compares the number (``decoder_sink``).
- A window takes ``AMPLITUDE`` and both ``LMS_CONFIG`` fields in the cycle in
  which its first symbol enters the filter, also when it was accepted one ahead;
  the filter and the tap update load them later from that copy, so the previous
  window keeps its own values to its end (``lms_engine``).

rtl/ and tb/ stay as they are, so that releases 1.0 to 1.2 stay buildable; the
mends and the bench's groups that check them are one patch, applied by make to
a copy of release 1.1's patched RTL and of the bench in build/release_1_3/.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - job
   * - rtl.patch
     - the two mends, against release 1.1's patched RTL, and the bench's groups
       of the mends: in the decoder run, a window without ``dec_last`` and a
       window that comes while its bank is CAPTURING, each followed by a
       reused tag; in the lms run, ``LMS_CONFIG`` written 8, 24 and 40 core
       cycles after a window's last decoder word, with the write-back judged
       against the bench's model with both old and both new fields
   * - design.py
     - writes release 1.3's design file from release 1.1's: the copy's sources
       and bench, ``TAP_ZERO`` kept
   * - negative.py
     - judges a run of release 1.3's bench on release 1.2's RTL, which must fail
       in each group of the mends and nowhere else
   * - release.mk
     - make rules of release 1.3, included by the Makefile

Release 1.3's flow is release 1.2's with two settings of its own, which
release.mk passes to it; release 1.2 builds without them as before:

- ``RECOVERY_CLOCK_MATCH_STEPS``: the clock match at the routed parasitics also
  sizes each level of buffers between a clock's first and last levels, and then
  single cells of the last level, where those two levels leave a clock outside
  the tolerance (flow/clock_match_routed.tcl).
- ``RECOVERY_ECO_SLEW_ROUNDS``: after the ECO stage's second repair, up to that
  many rounds of slew and capacitance repair from the extraction of the last
  route, each routing only the nets whose pins changed (flow/eco_slew.tcl).

runs/r13_mends.rst gives the runs and probes that led to each.

Make targets:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - what it does
   * - ``release-1-3-rtl``
     - the patched copy and its design file
   * - ``release-1-3``
     - release 1.2's flow on the copy, to GDS in build/release_1_3/layout
   * - ``signoff-release-1-3``
     - ``signoff/merseburg_eqt_release_1_3.toml`` beside release 1.2's own
       checks pointed at release 1.3, with the checks below added
   * - ``check-release-1-3-negative``
     - release 1.3's bench on release 1.2's RTL: the decoder and lms runs must
       fail in the groups of the mends alone
   * - ``check-release-1-3-lms-widths``
     - the LMS engine of release 1.3 at widths 1, 2 and 3 against the reference
       model, with its negative twin
   * - ``views``, ``check-release-1-3-views``
     - release 1.3's hand-off views, and their comparison with release 1.1's
