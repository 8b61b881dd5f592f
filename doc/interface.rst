xpic_cru interface
==================

This is what you see at the ports and registers of ``xpic_cru``. Numbers,
stages and the data path are described in the *xpic_cru specification*.

Ports
-----

Every data input is captured by a register right at its pin, and every output
is driven by a register. All ports assume a driver of ``sg13g2_buf_2`` and a
load of 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 7.5 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - main reset, active low
   * - ``main_valid``
     - in
     - 1
     - ``clk``
     - west
     - main symbol valid
   * - ``main_i``, ``main_q``
     - in
     - 12 each
     - ``clk``
     - west
     - main symbol, Q1.10
   * - ``cross_valid``
     - in
     - 1
     - ``clk``
     - west
     - cross symbol valid
   * - ``cross_frame``
     - in
     - 1
     - ``clk``
     - west
     - frame marker of the cross symbol
   * - ``cross_i``, ``cross_q``
     - in
     - 12 each
     - ``clk``
     - west
     - cross symbol, Q1.10
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - output symbol valid
   * - ``out_lock``
     - out
     - 1
     - ``clk``
     - east
     - lock flag of the output symbol
   * - ``out_i``, ``out_q``
     - out
     - 12 each
     - ``clk``
     - east
     - derotated soft symbol, Q1.10
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register clock, 20 ns
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - ``reg_clk``
     - north
     - request level and direction (1 writes)
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - north
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, zero while ``reg_ack`` is low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - north
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 8
     -
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - north
     - scan chain outputs, low while ``test_mode`` is low
   * - ``bist_en``
     - in
     - 1
     - ``clk``
     - north
     - BIST mode
   * - ``bist_sel``
     - in
     - 3
     - ``clk``
     - north
     - memory port under test
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - ``clk``
     - north
     - memory, write and read enables
   * - ``bist_addr``
     - in
     - 8
     - ``clk``
     - north
     - BIST address
   * - ``bist_din``
     - in
     - 32
     - ``clk``
     - north
     - BIST write data
   * - ``bist_dout``
     - out
     - 32
     - ``clk``
     - north
     - BIST read data

Stream pins follow the equalizer's bit order along the west edge, from north
to south: ``main_valid``, ``main_i[11]`` to ``main_i[0]``, ``main_q[11]`` to
``main_q[0]``, then ``cross_valid``, ``cross_frame``, ``cross_i[11]`` to
``cross_i[0]`` and ``cross_q[11]`` to ``cross_q[0]``. ``clk`` and ``rst_n``
stand at the centre of the south edge.

Stream timing
-------------

A symbol is presented with its valid high for one ``clk`` cycle and captured
at the rising edge. Main and cross symbols of the same slot are captured at
the same edge. The result of the main symbol captured at edge n appears on the
outputs after edge n+160, with ``out_valid`` high. ``out_i``, ``out_q`` and
``out_lock`` are zero while ``out_valid`` is low. Nothing is captured while
the main domain is in reset or BIST is active, except that the cross symbols
presented for the two edges after ``rst_n`` falls are still written to the
alignment buffer. No main symbol is paired with them (*xpic_cru
specification*, section Clocks, resets and crossings).

Registers
---------

Addresses are word addresses on ``reg_addr``. An address that is not listed
reads zero and ignores writes. Reserved bits read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - [31:8] 0x584301 (revision 1.0), 0x584302 (revision 1.1) or
       0x584303 (revision 1.2), [7:0] ``TAPS``
     - the code and ``TAPS``
   * - 0x01
     - ``CTRL``
     - RW
     - [0] ``canc_en``, [1] ``adapt_en``
     - 0
   * - 0x02
     - ``OFFSET``
     - RW
     - [7:0] alignment offset in symbols
     - 3
   * - 0x03
     - ``STAGE_LOOP``
     - RW, staged
     - [2:0] ``qam`` (0 to 4), [12:8] ``kp``, [20:16] ``ki``, [27:24] ``mu``
     - qam 0, kp 6, ki 14, mu 8
   * - 0x04
     - ``STAGE_WIN``
     - RW, staged
     - [8:0] window W
     - 64
   * - 0x05
     - ``STAGE_LOCK``
     - RW, staged
     - [15:0] ``lock_on``, [31:16] ``lock_off``
     - 0x0400, 0x0800
   * - 0x06
     - ``APPLY``
     - RW
     - [0] apply
     - 0
   * - 0x07
     - ``STATUS``
     - RO; bit 4 RW1C from revision 1.1
     - [0] lock state, [1] sum full, [2] held sum present, [3] BIST active,
       [4] ``lock_lost`` (revision 1.1, masked at a new set from revision
       1.2)
     - 0
   * - 0x08
     - ``TABLE_ADDR``
     - RW
     - [7:0] table index
     - 0
   * - 0x09
     - ``TABLE_DATA``
     - RW
     - [15:0] cos, [31:16] sin at ``TABLE_ADDR``
     - memory
   * - 0x0A
     - ``FREQ``
     - RW
     - [23:0] loop frequency
     - 0
   * - 0x0B
     - ``PHASE``
     - RO
     - [23:0] NCO phase
     - 0
   * - 0x0C
     - ``LOCK_AVG``
     - RO
     - [15:0] lock average
     - 32768
   * - 0x10 + k
     - ``TAP<k>``
     - RW
     - [15:0] real, [31:16] imaginary part of the applied coefficient
       (k from 0 to ``TAPS`` - 1)
     - 0

Field rules:

* A ``qam`` value above 4 is stored as 4.
* A window value is stored with bit 0 cleared and clamped to 16 to 256.
* Writing 1 to ``APPLY`` arms the staged set, and a write of 0 does nothing.
  ``APPLY`` reads 1 from the arming write until the marked slot leaves the
  outputs. The specification gives the marking rule.
* Reading or writing ``TABLE_DATA`` accesses the table word at ``TABLE_ADDR``
  and then increments ``TABLE_ADDR`` (modulo 256).
* Writing ``TAP<k>`` sets both accumulators to the written value times 256.
  Reading returns the applied value.
* ``FREQ`` reads back zero-extended. Writing it sets the loop filter's
  frequency register.
* Reading a staged register returns the staged value, not the one in use.

Lock-loss flag
--------------

Revision 1.1 adds the sticky flag ``STATUS[4]`` (``lock_lost``), so that a
lock that falls and recovers between two polls is still seen. Bits 0 to 3 of
``STATUS`` are unchanged and stay read-only, and a write to ``STATUS`` changes
nothing but bit 4.

* The flag is set at the edge where the lock state falls from locked to
  unlocked. That is edge n+160 of a valid slot, whatever the cause, a newly
  applied ``lock_off`` included.
* A write to ``STATUS`` with bit 4 of the data at 1 clears it at the access
  edge. A write with bit 4 at 0 leaves it as it is. If the lock state falls at
  the access edge of a clearing write, the flag stays set.
* Reads do not clear it. A read samples it as it stands before the access
  edge, as for every other register.
* The main reset clears it, and ``reg_rst_n`` does not.
* The lock state cannot fall while BIST is active, so the flag is not set
  then, but a clearing write during BIST takes effect as other writes do.

To count fades, poll ``STATUS``. When bit 4 reads 1, count one loss and write
0x10 to ``STATUS``. The flag counts at most one loss for each poll, so
losses between two polls, or between the read and the clearing write, are
counted as one. A loss at the edge of the clearing write or after it leaves
the flag set for the next poll. Read ``ID[15:8]`` first: 0x01 is revision 1.0, which has no flag,
0x02 is revision 1.1 and 0x03 is revision 1.2.

Revision 1.2 leaves out of the flag the fall that a retune of the thresholds
causes, so that software need not clear a flag that no fade set:

* A fall at the first valid slot that the lock detector processes with a
  newly applied set does not set the flag. That slot is the marked slot of
  the set if it is valid, or else the first valid slot after it. Any applied
  set counts, whatever it changes.
* Every other fall sets the flag as in revision 1.1, a later fall under the
  new thresholds included.
* The lock state, ``STATUS[0]`` and ``out_lock`` fall at that slot as before.
  Only the flag is masked.
* The lock detector processes no slot while BIST is active, so a set that
  arrives during BIST masks the first valid slot after BIST ends.
* If a second set is applied before any valid slot reaches the lock detector
  with the first, only the first valid slot processed with the second set is
  masked.
* The main reset cancels a pending mask. ``reg_rst_n`` does not.

When locked, a slot keeps the lock while its new average is at most
``lock_off``. A newly applied ``lock_off`` therefore drops the lock at the
masked slot only when it lies below that slot's new average. One slot moves
the average by at most 1/32 of it, plus one for rounding, so to retune with
the fall masked you apply a ``lock_off`` below ``LOCK_AVG - LOCK_AVG/32 - 1``,
with a margin for the fades that come before the set reaches the lock
detector. A ``lock_off`` closer to the average may drop the lock one or more
slots later, and that fall sets the flag.

Register handshake
------------------

The port uses a four-phase level handshake on ``reg_clk``:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   valid, and hold them until ``reg_ack`` is high.
#. The block raises ``reg_ack``. For a read, ``reg_rdata`` holds the data
   while ``reg_ack`` is high; for a write it is zero.
#. You drop ``reg_req``.
#. The block drops ``reg_ack``. You may raise the next request once
   ``reg_ack`` is low.

Inside, the sequence is exact, so the access edge can be predicted:

.. list-table::
   :header-rows: 1

   * - Step
     - Domain
     - What happens
   * - 1
     - ``reg_clk``
     - at an edge where the interface is idle and ``reg_req`` is high, the
       request is captured and the request level rises
   * - 2
     - ``clk``
     - two synchronizer stages; the first captures at the first ``clk`` edge
       after step 1 (edge E); the access takes place at edge A = E+2, or
       later after a main reset (below)
   * - 3
     - ``clk``
     - the acknowledge level rises at edge A+2
   * - 4
     - ``reg_clk``
     - two synchronizer stages; the first captures at the first ``reg_clk``
       edge after step 3 (edge F); at edge F+2 ``reg_ack`` rises,
       ``reg_rdata`` takes the read hold and the request level falls
   * - 5
     - ``clk``
     - the falling request level crosses the same way; at the second edge
       after the first capture the acknowledge level falls
   * - 6
     - ``reg_clk``
     - two stages; at the second edge after the first capture, if
       ``reg_req`` is low, ``reg_ack`` and ``reg_rdata`` fall and the
       interface is idle

At the access edge A, a write takes effect (the register holds its new value
after A), and a read of any register but ``TABLE_DATA`` samples the value that
the register holds before A. An access to ``TABLE_DATA`` takes the table
memory at edge A+1, and the rotator keeps its coefficient for the slot whose
z is registered at A+1. The table word is in the table's read register after
A+2.

The read hold is the register that ``reg_rdata`` takes at F+2. A read of any
register but ``TABLE_DATA`` loads it at A, and a write loads it with zero at A.
A ``TABLE_DATA`` read loads it with zero at A and with the table word at A+3.
It keeps its value until the next access, which can come only after the
request level has fallen. F+2 lies at least two ``reg_clk`` periods after the
acknowledge level rises at A+2, so the read hold is settled when ``reg_clk``
takes it, for a ``TABLE_DATA`` read as well.

The handshake on both clocks takes the register reset, not the main reset.
The register file performs no access from the fall of ``rst_n`` until edge
j+4, where ``rst_n`` rises between edges j-1 and j, so the access edge is the
later of E+2 and j+4.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table access against the NCO read
     - The access takes the table memory for one edge. The slot rotated at
       that edge keeps the previous slot's coefficient and quadrant, in the
       rotator and in the error back-rotation.
   * - Tap write against an LMS update at the same edge
     - The write wins; the update is lost.
   * - ``FREQ`` write against the loop filter at the same edge
     - The write wins.
   * - Register access against a main reset
     - A request not yet performed when ``rst_n`` falls is held and performed
       at edge j+4 at the earliest. An access performed before ``rst_n``
       falls is not repeated. Its effect is reset with everything else, but a
       table word that it wrote stays in the table. Its acknowledge is sent,
       and may rise while ``rst_n`` is still low, and a register read returns
       the value sampled at A. A ``TABLE_DATA`` read performed before
       ``rst_n`` falls returns the table word with its acknowledge.
   * - Register access against a register reset
     - The handshake is dropped on both clocks and the read hold is cleared.
       An outstanding request may or may not be performed. No setting, table
       word or data path state changes.
   * - Staged writes against the frame marker
     - Nothing changes until ``APPLY`` is written. The whole set then takes
       effect on one marked slot.
   * - Staged writes while a set travels
     - The travelling set is a copy and is not affected.
   * - ``APPLY`` while a set travels
     - The new set waits for the first marker after the old set has left the
       outputs.
   * - ``APPLY`` or staging write at the edge where an armed set attaches
     - The write belongs to that set. A second ``APPLY`` arms no further set.
   * - ``APPLY`` against BIST
     - No BIST condition holds back the attach. With ``canc_en`` high, a
       framed slot at the canceller input at the last edge before BIST is
       active takes the set. No slot takes it while BIST is active, because
       BIST clears the aligned cross symbol, so an armed set waits for the
       first framed slot after BIST. With ``canc_en`` low, the set attaches
       one edge after the arming write, during BIST as well. A set that
       travels when BIST starts reaches every stage.
   * - ``OFFSET`` write against the alignment fill
     - The write restarts the alignment at its access edge. Main symbols
       captured before that edge have no valid cross symbol.
   * - BIST against traffic
     - Every slot in flight is cleared when BIST starts, and no symbol is
       accepted until it ends.
   * - ``TABLE_DATA`` access while BIST is active
     - A write has no effect and a read returns zero. ``TABLE_ADDR`` still
       increments. The access counts as during BIST when BIST is active at
       the edge that would take the table (A+1).
   * - ``TAP<k>``, ``FREQ`` or ``OFFSET`` write while BIST is active
     - The write takes effect. LMS and loop updates stay stopped.
   * - Write to a read-only register
     - Ignored.
   * - ``lock_lost`` clearing write against a lock fall at the same edge
     - The flag stays set (revision 1.1).
   * - ``lock_lost`` clearing write while BIST is active
     - The flag is cleared at the access edge (revision 1.1).
   * - ``lock_lost`` clearing write against a register reset
     - As for any write, the clear may or may not be performed (revision 1.1).
   * - ``lock_lost`` clearing write at the edge of a masked fall
     - The flag is cleared (revision 1.2).
   * - Lock fall at the first valid slot of a newly applied set
     - The lock falls and the flag is not set (revision 1.2).
   * - Two sets applied with no valid slot between them at the lock detector
     - One fall is masked, at the first valid slot of the second set
       (revision 1.2).

BIST
----

The BIST port is captured every ``clk`` cycle. ``bist_en`` passes three
registers, q1 to q3. The macros' ``BIST_EN`` pins follow q2, and BIST is
active at an edge when any of q1 to q3 is high before it. While BIST is
active:

* every valid in the pipeline is cleared at each edge, no input is captured,
  and no functional memory access is made;
* no loop, tap, lock, window or alignment state changes.

A BIST access takes place at edge t when q1, q2 and q3 are all high before t
and the captured ``bist_men`` is high. It goes to the memory port chosen by
the captured ``bist_sel``:

.. list-table::
   :header-rows: 1

   * - ``bist_sel``
     - Port
   * - 0, 1
     - alignment buffer, port A, port B
   * - 2
     - NCO table
   * - 3, 4
     - phasor history, port A, port B
   * - 5, 6
     - symbol delay, port A, port B
   * - 7
     - none

A write stores the captured ``bist_din`` at ``bist_addr`` with every bit
enabled. A read's data reach that port's read register at edge t+1 and
``bist_dout`` at edge t+2, four cycles after you present the request.
``bist_dout`` holds its value between reads and resets to zero. Because the
enables are gated by q1 to q3, no access of either kind reaches a macro in the
cycle before or after its ``BIST_EN`` pin changes.

The BIST port's capture registers, q1 included, take their pins at every edge,
also during a main reset, so with ``bist_en`` high through the reset the first
access is at edge j+4. Here ``rst_n`` rises between edges j-1 and j. The
registers q2 and q3 leave their synchronous reset at edges j+2 and j+3, and a
request that you present for edge j+3 is performed at edge j+4.

The first edge at which BIST is no longer active restarts the alignment and
the window. The table keeps the words that BIST did not write; load it again
before you rely on the carrier loop.

Long-reach derivative
---------------------

``xpic_cru_a512`` has the ports and registers of revision 1.2, with the
differences below. Everything else in this document holds for it, the
handshake, BIST timing and the outcomes where requests meet included. The
alignment rule at 512 words is in the *xpic_cru specification*, section
Long-reach derivative.

.. list-table::
   :header-rows: 1

   * - Port or register
     - Revision 1.2
     - Long-reach derivative
   * - ``bist_addr``
     - 8 bits, [7:0]
     - 9 bits, [8:0]. Both alignment buffer ports take all nine bits. The
       NCO table, phasor history and symbol delay take bits [7:0] and
       ignore bit 8.
   * - ``OFFSET`` (0x02)
     - [7:0] alignment offset, reset 3
     - [8:0] alignment offset (0 to 511), reset 3, read back as
       ``{23'b0, offset}``
   * - ``ID`` (0x00)
     - 0x58430302
     - 0x58430302

To tell the two builds apart, write 0x1FF to ``OFFSET`` and read it back.
The derivative returns 0x1FF and 1.2 returns 0x0FF. The write restarts the
alignment, as every ``OFFSET`` write does, so write your offset afterwards.

At offset 511 a main symbol still pairs whenever a bubble falls among the
four cross slots that the specification names, so clear ``canc_en`` in
``CTRL``, not the offset, to turn cancellation off.
