Merseburg-EQT interface specification
=====================================

Merseburg-EQT sits between the four AFE sample lanes of one upstream PON port and
the main equalizer. It aligns the lanes, passes 32 samples per core cycle to the
equalizer, captures granted training bursts, and retrains each ONU's 16-tap FFE
from the captured samples and the LDPC decoder's corrected bits. This note gives
everything that is visible at the ports and registers. The implementation plan
(floorplan, clocking, budgets) is in the plan.

All numbers that the testbench and the reference model need are given here once.
``W`` is the replay width (parameter ``REPLAY_WIDTH``, 1 to 3).

Ports
-----

All inputs are sampled on the rising edge of their clock. All outputs are driven
from registers of their clock domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``lane_clk0`` .. ``lane_clk3``
     - in
     -
     - recovered lane clocks, 781.25 MHz +/- 200 ppm
   * - ``lane_rst_n0`` .. ``lane_rst_n3``
     - in
     - async
     - lane resets, active low
   * - ``lane_data0`` .. ``lane_data3`` [47:0]
     - in
     - lane_clkN
     - eight 6-bit samples, oldest in bits [5:0]
   * - ``lane_marker0`` .. ``lane_marker3``
     - in
     - lane_clkN
     - marker flag of the word on ``lane_dataN``
   * - ``eq_valid``
     - out
     - core_clk
     - aligned word valid
   * - ``eq_marker``
     - out
     - core_clk
     - aligned word is a burst marker (only with ``eq_valid``)
   * - ``eq_data`` [191:0]
     - out
     - core_clk
     - 32 aligned samples
   * - ``grant_frame``
     - in
     - core_clk
     - one-cycle pulse at each 125 us frame start
   * - ``grant_valid``
     - in
     - core_clk
     - grant present (no backpressure)
   * - ``grant_onu`` [7:0]
     - in
     - core_clk
     - ONU-ID of the grant
   * - ``grant_tag`` [3:0]
     - in
     - core_clk
     - tag chosen by the MAC for the decoder window
   * - ``grant_start`` [16:0]
     - in
     - core_clk
     - expected frame-timer value of the burst's ``eq_marker``
   * - ``grant_length`` [15:0]
     - in
     - core_clk
     - burst length in aligned words
   * - ``grant_train``
     - in
     - core_clk
     - the burst is a training burst
   * - ``dec_valid``, ``dec_ready``
     - in, out
     - core_clk
     - decoder stream handshake
   * - ``dec_data`` [63:0]
     - in
     - core_clk
     - 64 corrected bits
   * - ``dec_tag`` [3:0]
     - in
     - core_clk
     - grant tag of the window (read with the window's first word)
   * - ``dec_last``
     - in
     - core_clk
     - last word of a window
   * - ``tap_valid``, ``tap_ready``
     - out, in
     - core_clk
     - tap set handshake
   * - ``tap_onu`` [7:0]
     - out
     - core_clk
     - ONU-ID of the tap set
   * - ``tap_data`` [159:0]
     - out
     - core_clk
     - 16 taps of 10 bits, tap k in bits [10k+9:10k], 0 while ``tap_valid`` is 0
   * - ``hclk``, ``hresetn``
     - in
     -
     - AHB clock (250 MHz) and reset
   * - ``hsel``, ``haddr`` [15:0], ``htrans`` [1:0], ``hwrite``, ``hsize`` [2:0], ``hwdata`` [31:0], ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata`` [31:0], ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable, test mode (0 in functional mode)
   * - ``scan_in`` [12:0], ``scan_out`` [12:0]
     - in, out
     -
     - scan chains (``scan_out`` is 0 until the chains are stitched)

Every valid/ready pair follows the usual rule: a transfer happens in each cycle in
which both are high. ``tap_valid`` is the one exception to "valid stays high until
ready", see `Tap sets`_.

Lanes and aligned samples
-------------------------

Each lane delivers one word on every ``lane_clkN`` edge. Lane N carries samples
8N to 8N+7 of each 32-sample group. A sample is 6-bit two's complement. The PHY
sets the marker flag on the first word of a burst on every lane, so the four
marker words of a burst belong to one group. The lanes may be skewed by up to 24
words against each other.

Each lane writes a 64-word elastic buffer. A lane cannot be stalled. A word that
arrives while its buffer is full is dropped, the lane's sticky overflow bit is
set, and the deskew loses lock.

The deskew has two states, SEARCH and LOCKED. After reset it is in SEARCH.

- SEARCH: a lane whose oldest unread word (its head) is not a marker discards the
  head, one word per core cycle. A lane whose head is a marker holds it. When
  all four lanes hold a marker, the four marker words form the first aligned word
  (``eq_marker`` = 1) and the deskew is LOCKED. If a holding lane has more than
  28 words in its buffer, every holding lane discards its marker and the search
  goes on. This is a search restart, not a loss of lock.
- LOCKED: in each core cycle in which all four buffers hold a word, one word is
  read from each and forms an aligned word. ``eq_marker`` is 1 when all four
  words are markers. When some but not all are markers, that group is not sent,
  lock is lost and the search starts with the next words.
- Lock is also lost on an overflow of any lane and on a reset of any lane.
  Every change from LOCKED to SEARCH counts in ``LOCK_LOSSES``.

Skews up to 24 words always lock. Skews of 25 to 29 words may lock, depending on
the lane phases. Skews of 30 words or more never lock.

The aligned word is sent on ``eq_data`` with ``eq_valid`` = 1, sample 8N+i of
the group (lane N, sample i) in bits [48N+6i+5:48N+6i]. There is no
backpressure. At 781.25 MHz lanes ``eq_valid`` is high on about 25 of every 32
core cycles. ``eq_data`` and ``eq_marker`` are 0 when ``eq_valid`` is 0.

Ingress latency is measured for the last lane of a group, from the ``lane_clkN``
edge that launches its word at the PHY to the ``core_clk`` edge at which the
aligned word appears at ``eq_data``. It is at most 12 ns while locked. Just
after lock is taken following an overflow or a search restart, a lane may still
hold a backlog,
which the search drains at one word per cycle, and the first aligned words then
take longer.

Frame timer and grants
----------------------

The block keeps a frame timer ``T`` (0 to 124,999 core cycles) and a frame
parity bit ``F``. In each core cycle, if ``grant_frame`` is 1 or ``T`` is 124,999,
``T`` becomes 0 and ``F`` toggles. Otherwise ``T`` counts up. Core reset sets
``T`` and ``F`` to 0. The extended time is ``E = F * 125000 + T``. The MAC's
pulse is expected in the cycle in which ``T`` is 124,999. A pulse in any other
cycle restarts the frame and toggles ``F``, so a pulse one cycle after the
natural wrap starts a second frame, and grants issued for the first are missed.

A grant is taken in each cycle with ``grant_valid`` = 1. ``grant_start`` names the
value of ``T`` in the cycle in which the burst's ``eq_marker`` is expected at the
port. It refers to the next occurrence of that value: the grant's target is
``Eg = F * 125000 + grant_start`` when ``grant_start`` > ``T``, and
``Eg = (1 - F) * 125000 + grant_start`` otherwise, with ``F`` and ``T`` of the
cycle in which the grant is taken. A grant with ``grant_start`` of 125,000 or
more is rejected and counted in ``GRANTS_MISSED``.

The distance of a grant is ``d = E - Eg``, reduced modulo 250,000 into
-125,000 .. 124,999. The programmed ``TOLERANCE`` is ``tol``.

Grants queue in arrival order, eight at most. The MAC must issue grants in the
order of their starts. A grant that arrives while eight are queued flushes the
queue: the new grant and all eight queued ones are dropped (with any tap set that
is being offered for them, which is not counted in ``TAP_LATE`` unless the oldest
grant's window opens in the cycle after the flushing grant's, when its set may be
counted; ``tap_valid`` may stay high for one cycle after the flushing grant's
cycle, with the set that was offered or with the oldest dropped grant's set,
whose offer can begin then, and a ``tap_ready`` in that cycle takes it) and
``STICKY.GRANT_OVERFLOW`` is set.

In each cycle the oldest queued grant is checked, in this order, before the
cycle's own grant is taken, so a grant is first checked in the cycle after it
arrives and a grant that leaves in the check makes room for one that arrives:

#. If ``d`` > ``tol``, the grant is retired as missed (``GRANTS_MISSED``).
#. Else, if ``eq_marker`` is high at the port and ``|d|`` <= ``tol``, the marker
   is paired with the grant, which leaves the queue.

A loss of lock in the cycle of an ``eq_marker`` ends only a burst or capture that
is already running, and the marker still pairs. An ``eq_marker`` that is not paired in its cycle (the queue is empty, the oldest
grant's window is not open, or the grant is retired in that cycle) counts in
``MARKERS_UNEXPECTED`` and is not captured.

A paired grant starts a burst of ``grant_length`` aligned words, the marker word
being word 0. The burst ends after its last word, at the next ``eq_marker``, or
at a loss of lock, whichever comes first. A ``grant_length`` of 0 or 1 gives a
burst of the marker word alone, which ends with that word.

Capture
-------

A paired grant is captured when all of these hold: ``grant_train`` is 1,
``grant_length`` is at least 512, ``CONTROL.TRAIN_EN`` is 1, and a sample bank
is FREE. Capture takes the lowest-numbered FREE bank, which becomes CAPTURING
with the grant's ONU-ID, tag and sequence number (see `Decoder stream`_), and
writes aligned words 0 to 511 of the burst into it. After word 511 the bank is
CAPTURED. A paired training grant that is not captured counts in
``BURSTS_SKIPPED``.

A capture is abandoned when lock is lost or an ``eq_marker`` arrives before word
511 is written. The bank returns to FREE at once and the burst counts in
``BURSTS_SKIPPED``.

Sample ``n`` of a window (0 to 16,383) is sample ``n mod 32`` of aligned word
``n / 32``.

Decoder stream
--------------

Each training grant that is taken (queued, or dropped by an overflow; a rejected
grant gets none) gets the next value of a 5-bit sequence counter, which core
reset clears to 0. The block keeps a table of outstanding tags: the entry of
``grant_tag`` holds that sequence number. The MAC must not reuse a tag until the
decoder has sent that tag's window.

The decoder sends one window for each training grant, in grant order: 256 words
(0 to 255) on ``dec_data``, ``dec_last`` with word 255, and the grant's tag on
``dec_tag``, which is read with word 0. Bit ``n mod 64`` of word ``n / 64`` is the corrected
bit of symbol ``n``. ``dec_ready`` is 1 whenever the core is out of
reset, from the third edge after ``core_rst_n`` rises, so the first word can be
taken at the fourth.

When a window's first word arrives:

- The window's sequence number is the table entry of ``dec_tag``. The target
  bank is the bank that is CAPTURED with the same tag and sequence number, if
  any, so after a tag is reused the window belongs to its newest grant.
- Every other CAPTURED bank whose sequence number is earlier than the window's
  (compared modulo 32) is freed, since its window can no longer come. It counts
  in ``BANK_DROPS``. A tag with no table entry frees nothing.

Releases 1.0 to 1.2 differ here: they match the target on the tag alone, and
take bank 0 when both banks match.

Words 0 to 255 are written into the target bank's decoder memory. When
``dec_last`` comes with word 255, the target bank becomes READY. A window without
a target bank is read and discarded.

A window whose ``dec_last`` comes before word 255 ends there. One without
``dec_last`` on word 255 is read on, and discarded, up to and including the next
``dec_last``. Both are discarded, and the target bank is freed (``BANK_DROPS``).
Every discarded window, including one without a target bank, counts in
``WINDOWS_DISCARDED``: one without a target bank at its first word, a short
window at its ``dec_last``, and a long window at word 255, where it also frees
its target bank (not at the final ``dec_last``). The tag's table entry is
cleared when its window ends.

A bank whose window has not ended ``16 * DEC_TIMEOUT`` core cycles after it
became CAPTURED is freed (``BANK_DROPS``), also while its window arrives, and
that window is then discarded. ``DEC_TIMEOUT`` = 0 turns the timeout off.

After a core reset the sink discards words up to and including the first word
with ``dec_last``, so it never starts in the middle of a window. These words are
not counted. A decoder that
starts together with the block sends one word with ``dec_last`` first.

Retraining
----------

The LMS engine accepts a READY bank (the one with the earlier sequence number
when both are READY) up to one window ahead of its replay. The bank becomes
REPLAYING and returns to FREE after the write-back. A window takes
``ceil(16384 / W)`` core cycles, with no stall between back-to-back windows.
``WINDOW_CYCLES`` holds the number of core cycles between the starts of the last
two replays (the cycles in which their first symbols enter the filter), and holds
at 65,535.

The result depends only on the window's samples and bits, the start taps and the
registers, and is the same at every ``W``. ``AMPLITUDE`` and ``LMS_CONFIG`` are
taken in the cycle in which the window's first symbol enters the filter, also
for a window accepted one ahead. A later write applies from the next window
(releases 1.0 to 1.2 take ``CURSOR_DELAY`` in that cycle, ``AMPLITUDE`` a cycle
later and ``STEP`` at the end of block 0). With ``x[n]`` the samples (``x[n]`` =
0 for ``n`` < 0), ``b[n]`` the bits, ``A`` = ``AMPLITUDE`` (unsigned), ``D`` =
``LMS_CONFIG.CURSOR_DELAY`` and ``s`` = 8 + ``LMS_CONFIG.STEP``:

- Block ``j`` holds symbols ``64j`` to ``64j+63`` (``j`` = 0 to 255) and is
  filtered with the tap set ``P[j]``.
- ``y[n] = sum over k = 0..15 of P[j][k] * x[n-k]``, exact.
- For ``n`` >= ``D``: ``e[n] = y[n] - A`` when ``b[n-D]`` = 1 and
  ``y[n] + A`` when it is 0. For ``n`` < ``D``: ``e[n]`` = 0.
- ``q[n] = clamp(floor(e[n] / 16), -8192, 8191)``.
- ``G[j][k] = clamp(sum over n in block j of q[n] * x[n-k], -2^23, 2^23 - 1)``.
  The sum is exact (the accumulator is wide enough never to wrap) and is
  limited once, at the block end, so the order of the products does not matter.
- ``upd(P, G)[k] = clamp(P[k] - floor((G[k] + 2^(s-1)) / 2^s), -512, 511)``.
- ``P[0]`` and ``P[1]`` are the start taps. ``P[j+1] = upd(P[j], G[j-1])`` for
  ``j`` = 1 to 256.
- ``P[257]`` is written back to the tap cache with the update count of the start
  taps plus one (held at 65,535).

The start taps are normally ``P[0] = P[1] = C``, with ``C`` the ONU's cache entry
and its update count, or ``DEFAULT_TAPS`` and a count of 0 while the ONU's valid
bit is clear, as read from the cache after the window is accepted. When the
window's ONU equals the ONU of the window trained just before it, and no AHB
commit or invalidate has been made since that window started (its first row
read, a few cycles before its first symbol), the engine continues that
window's recurrence instead: ``P[0]`` and
``P[1]`` are the previous window's ``P[256]`` and ``P[257]``, and the count is the
one just written. The cache is not read then. Core reset ends the chain. A
window of the same ONU whose chain was broken waits for the previous window's
write-back before it reads the cache, which delays its start by about 32 cycles.

Tap cache
---------

The cache holds one 192-bit entry for each of the 256 ONU-IDs: taps in bits
[159:0] (tap k in [10k+9:10k], two's complement), the update count in [175:160]
and bits [191:176], which the engine writes as 0. A valid bit per entry is held
in flops and cleared by core reset. The SRAM content is random after power-up and
after a scan pass, and is never used while its valid bit is clear.

One access per core cycle is served, by fixed priority:

#. LMS write-back (sets the valid bit)
#. tap-set read for a grant
#. LMS start read
#. AHB command (commit, read or invalidate)

For one ONU, the later of a commit and a write-back wins, and a read in any later
cycle returns it. Accesses in one cycle are ordered by the list above.

Tap sets
--------

A tap set is offered for every queued grant, in queue order, with the grant's
ONU-ID on ``tap_onu``. The set for a grant is offered only when that grant is the
oldest in the queue and no burst is in progress, so the set of the preceding
grant has been used for its burst. ``tap_data`` holds the cached taps, or
``DEFAULT_TAPS`` while the ONU's valid bit is clear, as read when the offer
begins. The equalizer applies the last accepted set from the next ``eq_marker``.

``tap_valid`` stays high until ``tap_ready``, except that an offer not yet taken
when the grant's window opens (``d`` >= ``-tol``) is withdrawn, since the set
would then meet the wrong burst. A withdrawn offer, and a set that could not be
offered before the window opened, counts in ``TAP_LATE``. A grant that is paired
or retired in its first cycle as the oldest grant, before any offer, is not
counted. A grant that a flush drops in the cycle of its first check is not
counted either. A set that has counted in ``TAP_LATE`` is never offered, even if the
window closes again (for example after ``TOLERANCE`` is lowered).

``tap_data`` is 0 in every core cycle in which ``tap_valid`` is 0, so the taps are
seen only while a set is offered. This holds however the offer ends: taken,
withdrawn as late, dropped with its grant by a queue flush, or ended by core
reset, and also for a set that is never offered. A grant is never retired while
its set is offered, because its window opens first and the offer is then
withdrawn as late. Core reset clears ``tap_valid`` at the first ``core_clk``
rising edge at which ``core_rst_n`` is low, since the reset synchronizer asserts
its output asynchronously, and ``tap_data`` is 0 from that edge on.

Release 1.0 differs here. Its ``tap_data`` holds the last set read from the
cache while ``tap_valid`` is 0, and is unknown from power-up until the first
offer. Release 1.1 gates the held set with ``tap_valid``.

AHB-Lite slave
--------------

The slave decodes 16 address bits and serves 32-bit accesses (``hsize`` = 2)
only. IDLE and BUSY transfers get a zero-wait OKAY response and have no effect. Every register sits in the core domain. Each transfer crosses into the core
and back, with ``hreadyout`` low for about five ``hclk`` cycles, and is never
pipelined with the next one. The response is ERROR (two cycles) for a transfer
with another ``hsize`` and for any transfer while the core is in reset. Unmapped
addresses read 0 and ignore writes.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D510001
     - block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - W
     - [1:0] replay width
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x1
     - [0] ``TRAIN_EN``
   * - 0x00C
     - ``AMPLITUDE``
     - RW
     - 0x1000
     - [15:0] ``A``
   * - 0x010
     - ``LMS_CONFIG``
     - RW
     - 0x6
     - [3:0] ``STEP``, [11:8] ``CURSOR_DELAY``
   * - 0x014
     - ``TOLERANCE``
     - RW
     - 0x10
     - [7:0] ``tol``, core cycles
   * - 0x018
     - ``DEC_TIMEOUT``
     - RW
     - 0xFFFF
     - [15:0], units of 16 core cycles, 0 = off
   * - 0x01C
     - ``STATUS``
     - RO
     - 0
     - [0] locked, [6:4] bank 0 state, [10:8] bank 1 state
   * - 0x020
     - ``STICKY``
     - W1C
     - 0
     - [3:0] lane overflow, [4] ``GRANT_OVERFLOW``
   * - 0x024
     - ``WINDOW_CYCLES``
     - RO
     - 0
     - [15:0]
   * - 0x028
     - ``WINDOWS_TRAINED``
     - WC
     - 0
     - [15:0]
   * - 0x02C
     - ``GRANTS_MISSED``
     - WC
     - 0
     - [15:0]
   * - 0x030
     - ``MARKERS_UNEXPECTED``
     - WC
     - 0
     - [15:0]
   * - 0x034
     - ``BURSTS_SKIPPED``
     - WC
     - 0
     - [15:0]
   * - 0x038
     - ``WINDOWS_DISCARDED``
     - WC
     - 0
     - [15:0]
   * - 0x03C
     - ``BANK_DROPS``
     - WC
     - 0
     - [15:0]
   * - 0x040
     - ``TAP_LATE``
     - WC
     - 0
     - [15:0]
   * - 0x044
     - ``LOCK_LOSSES``
     - WC
     - 0
     - [15:0]
   * - 0x050 .. 0x060
     - ``DEFAULT_TAPS`` 0 to 4
     - RW
     - tap 0 = 256, others 0
     - word i holds bits [32i+31:32i] of the 160-bit tap set
   * - 0x070 .. 0x084
     - ``STAGE`` 0 to 5
     - RW
     - 0
     - word i holds bits [32i+31:32i] of a 192-bit cache entry
   * - 0x088
     - ``TAP_CMD``
     - RW
     - 0
     - write: [7:0] ONU, [9:8] op (0 read, 1 commit, 2 invalidate); read: [7:0] last ONU, [31] its valid bit as that command found or left it

Bank states in ``STATUS``: 0 FREE, 1 CAPTURING, 2 CAPTURED, 3 READY,
4 REPLAYING. Counters (WC) are 16 bits and wrap. A read leaves them unchanged,
and a write of any value clears them. An event in the cycle of the clearing
write counts toward the new value. A read of ``ID`` at any time after reset is the simplest check that the
core is out of reset.

``TAP_CMD`` commands complete before the AHB transfer does. A commit writes the
staging register into the ONU's entry and sets its valid bit. A read copies the
entry into the staging register, or ``DEFAULT_TAPS`` with a count of 0 while the
valid bit is clear. An invalidate clears the valid bit. Op 3 does nothing.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, so the logic behind it runs from the third
rising edge of its clock after the reset pin rises. Inputs sampled at the first
two edges are ignored. ``test_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 32 core_clk cycles
     - all core logic, registers, counters, valid bits, grant queue, banks
       (FREE), the frame timer, lock; the read and write sides of every elastic
       buffer; the core side of the AHB handshake
   * - ``lane_rst_nN``
     - 8 lane_clkN cycles
     - lane N's input register and both sides of its elastic buffer; lock is lost
   * - ``hresetn``
     - 4 hclk cycles
     - the AHB slave and the core side of the handshake; the transfer in flight is
       abandoned and a write in flight may or may not have been made

While the core is in reset, ``eq_valid``, ``tap_valid`` and ``dec_ready`` are
0, grants are ignored, and every AHB transfer gets an ERROR response. The hclk
side learns of a core reset, and of its end, through a two-stage synchronizer,
so a transfer that is in flight at either edge of ``core_rst_n``, or starts
within four ``hclk`` cycles of it, may get either response, and a write in it may
or may not be made. While ``hresetn`` is low ``hreadyout``
is 1 and transfers are ignored, as are transfers in the two ``hclk`` cycles after
it rises. While a lane is in reset its words are dropped and no overflow is
flagged.

Test mode
---------

With ``scan_en`` = 1 every macro's chip enable is held off, so a shift pass
never writes the memories, and every clock gate is open. ``test_mode`` = 1
bypasses the reset synchronizers, so the reset pins act directly. Both are 0 in
functional mode, and ``scan_in`` is held at 0 there.
