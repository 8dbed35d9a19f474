Merseburg-EQT design review
===========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each row gives the
failing case, its severity, the fix, and the test or run that covers it. Bench
runs are runs of the top-level testbench, named by their plusargs. Flow runs and
signoff checks are named by stage. Results name their run in the run table of
runs/ (B for bench runs, F for the project's own checks, P for placement runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR1
     - Grants were paired with burst markers by order alone. A granted ONU that
       stays silent, a marker lost to a drop of lock or a grant lost to queue
       overflow shifts every later pairing, so ONU 9's samples train ONU 5's
       taps until a core reset.
     - serious
     - Markers are paired with grants by time, against the frame timer and the
       programmed tolerance. Missed grants are retired and counted, and
       unpaired markers are counted and not captured. An overflow flushes the
       queue and sets ``STICKY.GRANT_OVERFLOW``.
     - ``+test=grants``: a silent ONU, an extra marker and a queue overflow,
       checking the ONU-ID and tag of every trained and offered tap set
     - passes (B1)
   * - DR2
     - Decoder windows were paired with banks by order alone. A core reset at
       word 140 of a window makes the sink take word 141 as a new window, and a
       window that never comes holds its bank in CAPTURED, so retraining stops.
     - serious
     - ``dec_tag`` carries the grant tag. A window without a waiting bank is
       discarded, a short or overlong window is discarded and frees its bank,
       and a timeout frees a waiting bank. After a core reset the sink discards
       words up to the first ``dec_last``.
     - ``+test=decoder``: window for a skipped burst, short window, missing
       window, timeout. ``+test=reset_core``: reset in mid-window
     - passes (B1)
   * - DR3
     - The tap-cache valid flag sat in the SRAM, which holds random data after
       power-up and after a shift pass. The first grant after reset could push
       160 random bits as an ONU's taps and train from them.
     - serious
     - 256 valid bits in flops, cleared by core reset. ``DEFAULT_TAPS`` are
       offered and used while an ONU's bit is clear. Macro chip enables are held
       off while ``scan_en`` is high.
     - ``+test=cache``: a grant in the first cycle after core reset, with the
       cache filled with random words beforehand
     - passes (B1)
   * - DR4
     - The fakeram has no write mask, so a 32-bit AHB preload was a
       read-modify-write. An LMS write-back between its read and write is lost,
       and a grant between two preload words gets a torn tap set.
     - serious
     - A 192-bit staging register in the core domain is filled over AHB and
       committed in one write. An AHB read copies a whole entry in one cycle.
       For one ONU the later of a commit and a write-back wins.
     - ``+test=cache``: a commit colliding with a write-back and with a grant
       for the same ONU, in each order; ``+test=commit_race``: a commit one
       cycle before, in the same cycle as and one cycle after a write-back
       to the same ONU, timed from the ports
     - passes (B3); the ports show neither the write-back cycle nor the commit
       cycle, so the same-cycle case rests on the bisection described below
   * - DR5
     - The kit's fakeram model ORs each write into the old word and reads X
       while idle. A reused bank then reads the OR of two windows and no window
       can match the model.
     - serious
     - The project's behavioural models of both macros, with a plain write and
       an output that holds while idle.
     - ``+test=workload`` and ``+test=lms``: windows through one bank,
       compared with the Python model. ``make check-four-state``
     - passes (B1, F1)
   * - DR6
     - The ingress latency table left out the lane clock insertion at the input
       register and counted core insertion instead of the output path. The true
       base is 9.26 ns, so the three further stages it allowed give 12.26 ns.
     - serious
     - Table corrected. At most two core register stages follow the aligned
       output register, the east port register being the second (11.26 ns).
     - ``+test=skew``: ``FIGURE ingress_ns`` at 24-word skew and several lane
       phases, goal ``bench_max_ingress_ns``. Latency from routed clock
       insertion in the first routed run
     - 8.56 ns (B1); 10.92 ns at SS with routed clock insertion (P4, make check-ingress)
   * - DR7
     - Lock dropped when a held lane had more than 24 words waiting. The late
       lane's marker is seen up to 4.8 ns after its write, so skews of 23 and 24
       words dropped lock on every burst.
     - serious
     - The search restarts only beyond 28 waiting words. Skews of 25 to 29
       words may still lock.
     - ``+test=skew``: 22, 23 and 24 words at five lane phases lock, 30 words
       does not
     - passes (B1)
   * - DR8
     - Eight macros in a north band beside an east column of three needed about
       186 um with 10 um channels and 2 um halos. With the 40 um west band that
       filled a 223 um core with no margin, across the west to east data flow.
     - minor
     - Six columns of three macros in mirrored pairs, west to east: bank 0, LMS
       band, bank 1, tap cache and decoder memories.
     - First floorplan and placement run. CI floorplan check (macro legality,
       pin sides, orientation)
     - placed (P0, P1); floorplan check passes
   * - DR9
     - The cell estimate was low. A trial synthesis of the width-2 FFE and
       gradient arithmetic alone gave about 25,000 cells, about 5,500 hold
       buffers at the macro inputs were missing, and the average cell is
       0.13 um2 rather than 0.1.
     - minor
     - Estimate rederived (56,000 cells at width 2, 41,000 at width 1).
       ``REPLAY_WIDTH`` is set from the first synthesis count and the outline
       uses 0.13 um2 a cell.
     - First synthesis run, cell count recorded in runs/
     - recorded (P0)
   * - DR10
     - At ``REPLAY_WIDTH`` = 3 one cycle can hold symbols of two 64-symbol
       blocks (cycle 21 holds 63, 64 and 65), so one tap set per cycle cannot
       match the model.
     - serious
     - Taps and accumulators are selected per output by symbol index, two tap
       sets are live at the FFE and the window buffer spans two rows. The last
       partial cycle is defined in the model.
     - Model comparison of the RTL built at widths 1 and 3, a separate
       simulation target outside the signoff bench
     - 90 passed, 0 failed (F1)
   * - DR11
     - 8,192 cycles covered only the replay. Cache read, first row fetch,
       pipeline fill and write-back add about 15 cycles a window.
     - minor
     - These overlap the previous window, so windows follow with no stall. The
       bench counts a window's replay cycles.
     - ``+test=workload``: ``FIGURE retrain_cycles``, goal ``window_symbols``
     - 16,384 cycles at width 1 (B1)
   * - DR12
     - The macros' Liberty charges 1.345 pJ on every clock edge, selected or
       not. With every macro clocked the 21 macros draw 67.6 mW against the
       48.5 mW basis (a register file 4.92 mW against 1.5 mW), and a limit that
       added the basis on top of Liberty would count the macros twice.
     - minor
     - Macro clocks are gated per bank half, decoder memory and tap cache, so
       at most eleven fakerams are clocked at once. Sign-off power comes from
       Liberty and the workload, covers the basis for every active macro and is
       marked as an estimate.
     - signoff power and ir on the workload. The specification's 2.5 mW per
       active 256x64 and 1.5 mW per two-clock macro are the basis of the static
       IR analysis, not limits on each macro's measured power: each 256x64 counts
       2.5 mW on top of its Liberty, and the register files' Liberty already
       charges more than 1.5 mW. The per-macro figures of power/instances.tsv
       are kept in the run record as estimates from abstract models.
     - P4: macros 22.5 mW of 47.0 mW, IR drop 1.92% (on the measured figures
       alone); each fakeram at most 0.17 mW, each register file 4.93 to 4.95 mW
       (Liberty estimates)

Resets and the commit race
--------------------------

The reset rules of the Merseburg-EQT interface specification (section Resets)
are not findings of a review, but the reset runs are named here with the
commit case of DR4. Every case checks the outcome that the specification
states, not only that the bench goes on. A reset at its minimum length lasts
exactly 32 ``core_clk``, 8 ``lane_clkN`` or 4 ``hclk`` periods and starts at
an arbitrary moment. A step position is the middle of one of the four core
cycles of a write pointer step, which starts at the lane edge that moves the
pointer, or of one of the three lane cycles of a read pointer step. A random
start state means that before each reset the bench writes ``TOLERANCE``,
``CONTROL``, ``AMPLITUDE``, ``LMS_CONFIG`` and ``DEC_TIMEOUT``, commits an
ONU, has one grant rejected and leaves another queued with its tap set
offered, while the lanes stream and are locked.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - rule
     - run
     - what is checked
   * - ``core_rst_n`` alone in mid-traffic
     - ``+test=reset_core``, ``+test=decoder``
     - A 100-cycle reset while one window replays, another waits for its
       decoder window and the decoder is at word 140. Transfers well inside
       the reset get ERROR, a transfer across its edges gets OKAY or ERROR,
       and registers, counters, valid bits and banks return to their reset
       values. The rest of the old decoder window is discarded and the next
       window trains from ``DEFAULT_TAPS``.
   * - ``core_rst_n``, first cycle after it
     - ``+test=reset_core``, ``+test=cache``
     - Grants at the first two edges after the release are ignored and the
       one at the third is taken. Each lane's word sampled at its third edge
       carries the lock marker. Every short reset below is followed by a read
       that starts at the first ``hclk`` edge more than four ``hclk`` cycles
       after the release, which must get OKAY with ``ID``. A grant in the
       first cycle is offered ``DEFAULT_TAPS`` (DR3).
   * - ``core_rst_n`` at 32 cycles from a random start state
     - ``+test=reset_core``
     - Started in each of the 28 core cycles of a ``TOLERANCE`` write and at
       each of the seven step positions. In the transfer cases the write in
       flight gets OKAY or ERROR and leaves ``TOLERANCE`` at its reset value,
       and a grant driven during the reset is not taken. In every case
       ``CONTROL``, ``AMPLITUDE``, ``LMS_CONFIG``, ``DEC_TIMEOUT``, ``STATUS``
       (banks FREE, not locked), ``STICKY``, ``STAGE``, ``TAP_CMD``, the
       committed valid bit and every counter are cleared. The queued grant is
       never offered again, and the lanes lock with exact data on the next
       granted marker.
   * - ``lane_rst_nN`` alone in mid-traffic
     - ``+test=reset_lane``
     - A reset of each lane during a capture. Lock is lost and counted, the
       capture is abandoned and its bank is FREE, no overflow is flagged, and
       the lanes lock on the marker sampled at the lane's third edge.
   * - ``lane_rst_nN`` at 8 cycles, each step position
     - ``+test=reset_lane``
     - 28 resets, four lanes at seven step positions, with the lanes locked.
       Markers of this lane alone ride on a word sampled during the reset and
       on the words sampled at the first two edges after it, so a word that
       is kept by mistake locks the lanes one group apart. The lock marker is
       on the first word the lane must take. Each reset must lose lock once
       (``LOCK_LOSSES``), lock again on that marker with exact data and leave
       ``STICKY`` at 0.
   * - ``hresetn`` alone in mid-traffic, first cycle after it
     - ``+test=reset_host``
     - A write in flight is made or not. ``hreadyout`` is 1 while ``hresetn``
       is low, transfers sampled at the first two edges after the release are
       ignored and a read at the third is served. A window that replays
       meanwhile trains as expected.
   * - ``hresetn`` at 4 cycles in each phase of the handshake
     - ``+test=reset_host``
     - Started in each of 32 core cycles after the address phase of a
       ``TOLERANCE`` write, a ``STAGE`` read or a ``TAP_CMD`` commit, which
       spans every phase of the request and acknowledge. A write driven while
       ``hresetn`` is low and two in the two cycles after it must leave
       ``STAGE`` 0 unchanged, and the read at the third edge must return
       ``STAGE`` 5 with OKAY. ``TOLERANCE`` holds its old or new value, a
       commit in flight leaves the old or the new entry whole and valid, and
       a read that completes returns its own word. A window replays through
       the sweep and must train as expected.
   * - All resets together at minimum length
     - ``+test=reset_all``
     - From power-up, and from a random start state in each of 30 core cycles
       of an AHB transfer and at each of the seven step positions. ``ID`` is
       readable, the registers, ``STATUS``, ``STICKY``, ``STAGE``,
       ``TAP_CMD``, the counters and the committed valid bit are cleared, and
       the first read more than four ``hclk`` cycles after ``core_rst_n``
       rises gets OKAY. The lanes then lock and a window trains.
   * - Commit against a write-back of the same ONU (DR4)
     - ``+test=commit_race``
     - The ports show neither the cycle of a write-back nor that of a commit,
       so the race is timed as closely as the ports allow. The bench holds
       back each window's last decoder word and releases it at a chosen core
       edge while the engine is idle, so the write-back follows a fixed number
       of cycles later. The ``TAP_CMD`` commit starts at an ``hclk`` edge a
       chosen number of core cycles after that word. ``TAP_CMD`` reads on the
       first window bracket the write-back within about 70 cycles, and
       bisection over later windows finds the first offset at which the
       commit wins. The bench takes that offset as the cycle of the
       write-back and runs the commit one cycle before it (the write-back
       must win), in it and one cycle after it (the commit must win). Every
       outcome must be exactly the committed or the trained entry, valid,
       and monotonic in the offset. A ``TAP_CMD`` read must return the old
       entry one cycle before that offset and the write-back at it, since a
       read meeting a write-back is served after it. Note that the ports
       cannot tell a design that loses a commit in the cycle of a write-back
       from one whose commits arrive one cycle later. The read check
       separates the two only on the assumption, which the ports do not
       show, that a read and a commit reach the cache in the same cycle.

Second review
-------------

A second pass over the grant, tap set, capture and decoder rules found five more
cases. The fixes are in the Merseburg-EQT interface specification, in the
sections named.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR13
     - A grant taken late in a frame for a burst early in the next one. Taken
       at T = 124,900 with ``grant_start`` = 100, a plain compare sees the
       window as long past, retires the grant at once and counts the burst's
       marker as unexpected.
     - serious
     - Frame parity bit, the rule that ``grant_start`` names its next
       occurrence, and a signed distance modulo two frames (section Frame timer
       and grants).
     - ``+test=frame``: the natural wrap at T = 124,999 with a late marker and
       a start in the next frame. ``+test=grants``: early ``grant_frame``
       pulses
     - passes (B1)
   * - DR14
     - Tap sets were pushed as grants arrived. With three grants queued, the
       sets for grants 2 and 3 can be accepted before burst 1 starts, and burst
       1 is then equalized with grant 3's taps.
     - serious
     - A set is offered only after the previous grant's burst or missed window
       has ended, and is withdrawn when its own window opens. The last accepted
       set applies from the next ``eq_marker`` (section Tap sets).
     - ``+test=grants``: tap offers against queued grants, withdrawn and late
       offers
     - passes (B1)
   * - DR15
     - Lock is lost at word 300 of ONU 5's capture and the deskew locks again on
       ONU 9's burst. Capture goes on into rows 300 to 511, so one bank holds
       two ONUs' samples and ONU 5 trains on the mix.
     - serious
     - The capture is abandoned on loss of lock or a marker before word 511,
       and the bank returns to FREE (section Capture).
     - ``+test=reset_lane``: each lane reset during a capture
     - passes (B1)
   * - DR16
     - Two consecutive windows of one ONU. The start read of the second
       overlaps the end of the first and returns the taps from before it, so
       the second write-back overwrites the first window's result. An ONU
       trained back to back never gets past one window of training.
     - serious
     - For consecutive windows of the same ONU, with no commit or invalidate
       in between, the engine continues the previous window's recurrence and
       does not read the cache (section Retraining).
     - ``+test=workload`` and ``+test=lms``: same-ONU windows back to back.
       ``make check-lms-widths``: chains at widths 1 to 3
     - passes (B1, F1)
   * - DR17
     - Tags are 4-bit values chosen freely by the MAC, so "a window with a
       later tag frees a waiting bank" has no meaning. Tag 3 can follow tag 12,
       and a waiting bank is then freed by an older grant's window or not at
       all.
     - serious
     - Each training grant gets a 5-bit sequence number, a table maps
       outstanding tags to their numbers, and the MAC does not reuse an
       outstanding tag. A window frees the waiting banks with earlier numbers
       (section Decoder stream).
     - ``+test=grants``: tags 15 then 0, and 5 then 3 with the sequence
       counter wrapped. ``+test=decoder``
     - passes (B1)

Review of the release 1.1 ECO plan
----------------------------------

Release 1.1 gates ``tap_data`` with ``tap_valid`` as a functional ECO on
release 1.0's routed final database (ECO notes, Release 1.1 ECO: tap_data reads
zero). The plan was reviewed before the ECO ran. Runs are named as in the run
table of runs/ (R for the clean rebuild of release 1.0, Z for the ECO runs).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - EC1
     - An incremental route among release 1.0's settled wires stalled before
       (run E1: DRT-1231, then 267 violations against rails and clock roots),
       and a full reroute can move hold by several ps against +2.9 ps.
     - serious
     - The changed nets are routed in a scratch session in which every other
       net is held as special wires, and their routes are spliced into the
       ECO's DEF. A held net named in a violation that remains is released and
       routed again in a repeated run. A full reroute is not used.
     - ECO run record, route attempts and nets rerouted; sign-off routing and
       slack
     - passes (Z4): five routes, 16 nets released, slack moved by 0.5 ps at
       most; Z1 without the route check failed corner spacing
   * - EC2
     - A 5 ps hold margin on a database at +2.9 ps repairs unrelated endpoints
       and resizes start cells, which breaks the goals and the placement freeze.
     - serious
     - No repair command runs on the database. Only new cells may be sized,
       and only for a slew or capacitance miss on a new net.
     - ``[frozen]`` placement and clock tree, the four goals
     - passes (Z4), 0 cells moved or resized
   * - EC3
     - A thirteenth bench run fails the design check, which allows twelve, and
       the runs already take 39 of the advised 40 s.
     - moderate
     - The directed cases (offer withdrawn as late, offer dropped with its
       grant, core reset in mid-offer, offer just after core reset) are folded
       into the grants and reset_core runs.
     - ``signoff run`` of the release 1.1 configuration, ``--only design,bench``
     - passes, 28.5 s for the twelve runs
   * - EC4
     - Clearing the register changes a synthesis-inserted clock gate (frozen
       clock tree, equiv and rtl fail) and misses the WAIT exits. A check from
       time zero fails on the random start state of a gate-level run.
     - serious
     - The AND sits at the output. The bench assertion starts at the first
       core_clk edge in core reset.
     - the assertion, ``make check-tap-zero-negative`` on release 1.0's RTL,
       equiv and rtl of release 1.1
     - passes (Z4); rtl needed the tap registers renamed to the patched
       synthesis' names (Z1)
   * - EC5
     - The new CI step reads patched files that a clean checkout lacks.
     - moderate
     - CI runs ``make eco-tap-zero-rtl`` before release 1.1's bench.
     - CI rehearsal of d9b222f
     - passes
   * - EC6
     - A rebuild of release 1.0, the ECO and three sign-off runs in series do
       not fit one session with a retry.
     - moderate
     - ``make signoff`` runs release 1.1's synthesis beside release 1.0's flow
       and release 1.0's sign-off beside the ECO, and signs off release 1.1
       once, under ``RELEASE=1``.
     - stage times of the release run
     - closed: the release run R2 (``make signoff RELEASE=1`` from a clean
       clone of c92c488 with an empty build folder and HOME) took 2 h 59 min
       with the overlaps, the ECO stage (28.6 min) beside release 1.0's
       sign-off (29.2 min), and passed both releases
       (runs/z_tap_zero.rst)

Review of the release 1.2 recovery plan
---------------------------------------

Release 1.2 recovers power and area from release 1.1 with the same function,
outline and pins (Release 1.2: power and area recovery). The faults below were
found in the plan before its first run. Runs are named as in runs/r12_recovery.rst
(D for the breakdown, T for trials, A for flow runs).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - PR1
     - Footprint-keeping moves on the routed database save no area, since
       ASAP7 drive strengths differ in width and every Vt of a cell has the
       same area; all hold buffers together are about 245 um2 of the 319 um2
       needed.
     - serious
     - Logic is downsized after the tree, before any route, and the area
       budget names each step.
     - the breakdown before and after, the goal on cell_area_um2
     - open after three attempts: A3 (release run) 4.2% lower (6,116.9
       um2), 5% needed; in signoff/pending
   * - PR2
     - The power levers were not sized against the records, and Vt swaps give
       nothing at TT, where sign-off measures power.
     - serious
     - A budget in mW by lever from switched capacitance and activity before
       the first run; Vt swaps counted against SS leakage only.
     - the breakdown (run D1), the goal on power_mw
     - open after three attempts: the budget reached 1.70 of the 2.46 mW
       needed, A2 saved 1.40 and A3 1.39 (23.23 mW); in signoff/pending
   * - PR3
     - A guard of setup at SS and hold at FF misses shift-mode hold, worst at
       SS, and the clock limits.
     - serious
     - Clock network cells and registers are left out of Vt recovery; hold
       and removal are compared at SS and FF in both modes with the ECO
       stage's library copies; clock reports after every stage that touches
       the tree.
     - sign-off slack in both modes, make check-clocks
     - closed on A3: setup +3.1 ps at SS after the Vt step and a repair by
       faster twins on the final route, hold +4.2 ps at FF and removal
       +12.1 ps in both modes (sign-off); A2's setup miss came from the
       downsizing and the ECO stage's full routes
   * - PR4
     - Release 1.1's final database as the frozen start costs a 77-minute ECO
       build in every release 1.2 sign-off.
     - moderate
     - The start is release 1.0's pin-placed floorplan (2_3_pins.odb), which
       the floorplan stages build in minutes.
     - frozen check of signoff/merseburg_eqt_recovery.toml
     - frozen passes (A2, A3); A3 reached GDS in 2 h 27 min from an empty
       folder, and the floorplan stages took under a minute
   * - PR5
     - A configuration name other than the locked limits' was thought to fail
       the lock check.
     - none
     - Not a fault; the name is signoff/merseburg_eqt_recovery.toml.
     - ``signoff run --only lock`` of that configuration
     - passes
   * - PR6
     - Earlier memory clocks and smaller tree drivers share 11.4 ps of skew
       head-room at SS, and a memory moved by a full level can take the skew
       past 80 ps.
     - serious
     - One clock budget per corner with the memory pins in the skew; the
       register files stay on their leaves, only leaves with at most 18
       registers are made smaller.
     - make check-clocks after every stage that touches the tree
     - passes on A3; hclk's clock-pin slew (73 ps at TT on A2, from two
       leaves 84 and 128 um long) is 52.9 ps at most after the leaf split
   * - PR7
     - Sizing the tree moves each clock's mean arrival, so a chip balanced to
       release 1.1's means sees every output later and inputs built to a 0 ns
       minimum delay fail hold.
     - serious
     - Each clock's mean within 2 ps of release 1.1's at SS, TT and FF; the
       tree stage matches the means to release 1.0's tree stage.
     - ``make check-clock-means`` with its negative case
     - passes on A2 and A3, after the match at the routed parasitics (the
       tree-stage estimates alone missed core_clk by 3 ps, run A1)
   * - PR8
     - A target left in pending after three attempts cannot pass a
       ``--release`` run.
     - moderate
     - The release run is then ``make signoff`` without ``--release``, which
       must end SIGNOFF OPEN with only that row open.
     - the release run's record
     - A3's sign-off ends SIGNOFF OPEN with only the three goals open; the
       make target failed on one own negative case that found no release
       1.1 database (rule fixed, rerun alone); with the fixed rule, release
       1.3's release run K2 built release 1.1 in its loop and the negative
       case failed as intended (+28.7 ps) in its clean folder; release 1.2
       itself was not run again

Review of release 1.3
---------------------

Release 1.3 mends two faults of release 1.2 at the ports, found after its
layout, and goes through release 1.2's flow again (eco/release_1_3/README.rst).
Runs are named as in runs/r13_mends.rst (K).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - RM1
     - A tag is reused legally after its window has passed while a bank still
       waits CAPTURED with it: the older window had no ``dec_last`` and its
       rest swallowed the next window, or it came while its bank was
       CAPTURING. The sink matched the target on the tag alone and took bank
       0, so the newer grant's window trained the older ONU's samples into the
       older ONU's entry, and the newer bank waited for a timeout.
     - serious
     - The target is the CAPTURED bank with the window's tag and sequence
       number (the tag's table entry); the older bank, with an earlier number,
       is freed by the sequence drop.
     - the bench's decoder run, groups "reused tag after a window without
       dec_last" and "reused tag after a window during capture"; their failure
       on release 1.2's RTL (``make check-release-1-3-negative``, in CI)
     - pass on release 1.3 (K1); 4 and 3 failures on release 1.2's RTL, and
       none elsewhere (K1)
   * - RM2
     - The target's check while its words arrive compared the tag alone, so a
       target freed and taken again with the same tag would have been written
       on.
     - minor
     - The check compares the bank's sequence number with the one recorded at
       the window's first word as well.
     - no bench case: the bank can be taken again with the same tag during
       the window only if the MAC reuses the tag before the window has been
       sent, which the interface forbids; the change guards against it
     - not run
   * - RM3
     - ``LMS_CONFIG`` written while a window's first block is filtered gave the
       recurrence of the new ``STEP`` with the old ``CURSOR_DELAY``, a setting
       that was never programmed: the engine took ``CURSOR_DELAY`` at the
       first symbol, ``AMPLITUDE`` a cycle later and ``STEP`` at the end of
       block 0.
     - moderate
     - The engine copies ``AMPLITUDE`` and ``STEP`` in the cycle in which the
       window's first symbol enters the filter, the cycle that takes
       ``CURSOR_DELAY``, and the filter and the tap update load them from that
       copy; the interface specification, Retraining, says so.
     - the bench's lms run, groups "LMS_CONFIG written 8, 24 and 40 cycles
       after the last word", judged against the model with both old and both
       new fields; their failure on release 1.2's RTL; the LMS width
       comparison on release 1.3's engine
     - pass on release 1.3, each window with the old fields (K1); one failure
       in each group on release 1.2's RTL, each the new ``STEP`` with the old
       ``CURSOR_DELAY`` (K1); widths 1 to 3: 90 passed (K1)
   * - RM4
     - Release 1.2's flow sized the core from the netlist's area at 54%
       utilization, as release 1.0's does. A mend that adds cells can push the
       core over a site step, and the outline and every pin on that edge move,
       so the release is no longer a drop-in replacement.
     - serious
     - The flow of releases 1.2 and 1.3 fixes the core at release 1.0's, 216.0
       x 155.52 um (``CORE_SIZE_UM``); release 1.0's floorplan is unchanged
       byte for byte.
     - sign-off's frozen outline and pins, and the die area goal
     - K2 failed both (core 0.432 um wider, 483 pins moved); K6, with the
       fix, passed both (die 35,215.9 um2, ports, pins, order and outline
       release 1.0's)
   * - RM5
     - The Vt step's revert rounds look for swapped cells on the nets of a
       missed endpoint's path and its registers' clock nets only, with a
       tolerance of 1 fs. A loss of a few fs that reaches an endpoint through
       the clock tree or other off-path loads is never found, and the step then
       reverts every candidate.
     - moderate
     - none yet: a tolerance above the timer's noise, or a search by halves
       as the step already does for slew and capacitance, would serve.
     - the Vt step's report
     - open: K2 and K6 swapped no cell (K2: one endpoint 1.6 fs below its
       floor); release 1.3 keeps release 1.0's Vt mix
   * - RM6
     - The routed clock match sized the root and the last level of each tree
       as wholes, and at the sizes it found each level was at its least delay.
       A clock that came out of the route later than release 1.1's mean could
       only be made later still.
     - serious
     - The match also sizes each level of buffers between a clock's first and
       last levels (core_clk's repeater, centre and quadrant buffers), then
       single cells of the last level (flow/clock_match_routed.tcl, release
       1.3's setting ``RECOVERY_CLOCK_MATCH_STEPS``, commit 997c674). On K3's
       routed database one size smaller on the repeater after the root made
       core_clk 3.5 ps earlier, since its input loads the root less.
     - ``make check-clock-means``, and the routed match's report
     - on K3's routed database (probe): core_clk +2.8 to +0.7 ps and hclk
       +3.6 to +1.1 ps at SS, every clock within 1.2 ps at every corner
       (runs/r13_mends.rst); K5 and K6 the same; K6's final database within
       1.4 ps of release 1.1's means at every corner (``make
       check-clock-means``, passed)
   * - RM7
     - In K3 the ECO stage's second repair, from the first one's routed
       parasitics, left four pins up to 10.1% over the 320 ps slew limit (up to
       352 ps at clone7626/A): a repair judges the nets it makes by the wire
       load model, with no wire, so their real slew is first seen in the
       extraction of the stage's own route, which no repair reads. The Vt
       step's own check then stopped the flow.
     - serious
     - After the second repair, up to three rounds of slew and capacitance
       repair from the last route's extraction, each routing only the nets
       whose pins changed and extracting again, until every pin keeps 5% of
       its limits; the flow stops if a pin is still over a limit
       (flow/eco_slew.tcl, release 1.3's setting ``RECOVERY_ECO_SLEW_ROUNDS``,
       commit 997c674).
     - the round's own report (reports/eco_slew.txt), the Vt step's check of
       slew and capacitance, sign-off's electrical check
     - on K3's database (probe): one round, 1 buffer, least slew margin
       -10.1% to +5.5% of the limit. K5's round, begun for pins under their
       limits, stopped on DRT-1231 (fixed in 9f4c8a6: a round starts only for
       a pin over a limit, and a stopped route stops the flow); K6 needed no
       round and passed sign-off's electrical check. A route that stops on
       DRT-1231 in a round still stops the flow: open
   * - RM8
     - For the same reason, the second ECO repair's setup fixes are judged on
       nets without wires: K3's repair estimated +2.1 ps of setup at SS and
       its route read -27.5 ps; routing only the touched nets read -41.5 ps
       (probe), so the loss comes from the repair's own cells, not from
       routing the other nets again.
     - moderate
     - none in the ECO stage, whose script releases 1.0 and 1.1 share. The
       Vt step's repair by faster twins, which swaps cells without moving a
       wire and is judged at the extraction, mended K3's loss (-27.5 to +4.0
       ps). Parasitics estimated from placement for the nets a repair makes
       would be the mend in the stage itself; untried.
     - the ECO stage's slack report, the Vt step's report, sign-off's setup
     - open: the twins are the only repair after the loss
   * - RM9
     - The register files' read clocks hang on core_clk leaves and were
       core_clk's latest sinks on K2 (80.1 ps of skew at SS against 80, the
       check-clocks miss) and K3 (331.1 ps at the route); resizing the leaf
       did not help on K2. The registers beside them, on the same and the
       neighbouring leaves, come within a ps or two of them.
     - moderate
     - Tried and withdrawn: hanging them one tree level up, as the SRAMs'
       clocks are (commit 997c674, run K4), loaded their branch buffers and
       left their former leaves at the ordinary sizes, so the tree-stage
       estimate put core_clk's latest register 10.5 ps later (356.8 ps, skew
       84.0 against 73.5). No mend; the registers' own spread is the bound.
     - ``make check-clocks`` (skew counting memory clock pins)
     - open: K3's route read 73.4 ps of skew at SS, K6's final 73.7 (pass);
       K2's final 80.1
