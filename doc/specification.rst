xpic_cru specification
======================

``xpic_cru`` is the cross-polar interference canceller and carrier recovery
unit of a split-mount microwave backhaul modem, hardened as one macro in IHP
SG13G2 at 133 MHz. The modem carries two copies, one per polarization. Each
copy takes its own equalized stream (main) and its sibling's stream (cross),
cancels the leakage of the cross stream into main, recovers the carrier with a
decision-directed loop, removes the remaining phase noise with a feedforward
estimator over a centred window, and hands soft symbols with a lock flag to the
FEC decoder.

This document is the user guide and the specification from which the reference
model (``model/``), the RTL (``rtl/``) and the testbench (``tb/``) are written.
Ports and registers are listed in the interface description
(*xpic_cru interface*). Every number that verification needs is given here
once.

Overview
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Main clock ``clk``
     - 7.5 ns (133 MHz), one slot per cycle
   * - Register clock ``reg_clk``
     - 20 ns, asynchronous to ``clk``
   * - Resets
     - ``rst_n`` (main domain), ``reg_rst_n`` (register port), active low
   * - Modes
     - ``func``; ``shift`` (scan shift, both clocks at 40 ns)
   * - Taps
     - parameter ``TAPS``, 2 to 4 (default 3)
   * - Input to output latency
     - exactly 160 cycles at every window length
   * - Phase loop latency
     - 8 cycles (limit 13)
   * - Tap update latency
     - 12 cycles (limit 15)
   * - Memories
     - three ``RM_IHPSG13_2P_256x32_c2_bm_bist``, one
       ``RM_IHPSG13_1P_256x32_c2_bm_bist``

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memory
   * - Register interface
     - ``cru_regif``
     - request/acknowledge on ``reg_clk``, crossing to ``clk`` and back
     -
   * - Register file
     - ``cru_regs``
     - settings, staging and apply, table and tap access, status
     -
   * - Alignment buffer
     - ``cru_align``
     - pairs each main symbol with its cross symbol
     - 2P 256x32
   * - Canceller
     - ``cru_canceller``, ``cru_tap``
     - ``TAPS`` complex taps on the aligned cross stream, LMS update
     -
   * - Carrier loop
     - ``cru_carrier``
     - rotator, slicer, phase detector, loop filter, NCO and table
     - 1P 256x32
   * - Phase estimator
     - ``cru_phase_est``
     - window sum, symbol delay, CORDIC derotation, second slicer, lock
     - 2 x 2P 256x32
   * - BIST collar
     - ``cru_bist``
     - registers the BIST port and drives every memory's BIST pins
     -
   * - Shared blocks
     - ``cru_cmul``, ``cru_slicer``
     - two-stage complex multiplier; square-QAM slicer
     -
   * - Wrappers
     - ``cru_sram_2p``, ``cru_sram_1p``, ``cru_clock_gate``, ``cru_sync``,
       ``cru_reset_sync``
     - the only places where kit cells and macros are instantiated
     -

Size
~~~~

The block is built with two taps, the count that comes nearest the planned
33,000 cells. The first synthesis at the slow corner (``make synth``) gave
the counts below; each further tap adds about 8,300 cells (three taps:
47,476). The register copies that later held every register on the
latency-fixed paths to 20 loads, counted through buffers and inverters,
raised the total to 46,814 cells and 4,913 registers (canceller 21,620,
carrier loop 14,994, estimator 8,227; ``make synth`` at commit ``3f1fd3c``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2, memories included)
   * - ``u_canc`` (canceller, two taps)
     - 16,577
     - 1,269
     - 207,586
   * - ``u_carrier`` (carrier loop)
     - 12,400
     - 827
     - 199,645
   * - ``u_est`` (phase estimator)
     - 8,194
     - 1,027
     - 314,070
   * - ``u_regs`` (register file)
     - 654
     - 216
     - 14,733
   * - ``u_align`` (alignment buffer)
     - 560
     - 142
     - 107,165
   * - ``u_bist`` (BIST collar)
     - 326
     - 90
     - 6,988
   * - ``u_regif`` (register interface)
     - 172
     - 81
     - 4,747
   * - top (port registers, reset synchronizers)
     - 235
     - 58
     - 4,077
   * - Total
     - 39,118
     - 3,710
     - 859,010

Number formats and rounding
---------------------------

Numbers are two's complement. A format Qm.f has a sign bit, m integer bits and
f fraction bits. Streams are Q1.10 (12 bits, -2.0 to 2047/1024).

Every requantization uses one rounding function. For an integer x and a shift
s of at least 1,

``RND(x, s) = floor((x + 2^(s-1) - (x < 0 ? 1 : 0)) / 2^s)``

which rounds to nearest with ties away from zero. ``RND(x, 0) = x``. For
example ``RND(-3, 1) = -2``, ``RND(-1, 1) = -1``, ``RND(1, 1) = 1`` and
``RND(-5, 2) = -1``. ``SATn(x)`` clamps x to the n-bit signed range.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
     - Definition
   * - input and output symbols, z, r, decisions, errors
     - 12
     - Q1.10
     - as listed below
   * - tap coefficient, applied value
     - 16
     - Q1.14
     - ``SAT16(RND(acc, 8))``
   * - tap accumulator
     - 24
     - Q1.22
     - saturating
   * - canceller product
     - 14
     - Q3.10
     - ``SAT14(RND(P, 14))``
   * - table entry (cos, sin)
     - 16 each
     - Q1.14
     - word bits [15:0] cos, [31:16] sin
   * - loop error ``e_p``
     - 16
     - Q1.14
     - ``SAT16(RND(Im, 6))``
   * - phasor
     - 8 + 8
     - Q1.6
     - ``SAT8(RND(., 14))`` of each part
   * - NCO phase, frequency
     - 24
     - full circle is 2^24; frequency signed
     -
   * - window sum
     - 16 + 16
     - Q9.6
     - exact, never saturates
   * - lock average
     - 16
     - unsigned
     -

Data path
---------

The pipeline advances one slot every ``clk`` cycle. A slot whose valid is low
is a bubble. It keeps its place in the pipeline and changes no loop, tap or
lock state, and its phasor is zero. Every latency is therefore in cycles and
never depends on traffic.

Slots are numbered by the ``clk`` edge that captures them into the input
registers: slot n is captured at edge n, and a result for slot n that is
"registered at n+k" is held in a register from edge n+k until edge n+k+1. The
main and cross inputs are captured at the same edge. Output data are zero
whenever their valid is low.

Stage table
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Registered for slot n
   * - n
     - ports
     - main and cross inputs (valid, frame, I, Q)
   * - n+1
     - alignment
     - target sequence number T (see below); the cross symbol captured at n
       is written to the alignment buffer
   * - n+5
     - alignment
     - buffer read at address T[7:0]; the entry's validity is decided
   * - n+6
     - alignment, canceller
     - main symbol after the main delay (D = 6); aligned cross from the read
       register; settings token attached
   * - n+7, n+8
     - canceller
     - tap products, first and second multiplier stage
   * - n+9
     - canceller
     - z, the canceller output; NCO address for slot n latched by the table
       memory
   * - n+10
     - carrier
     - quadrant-swapped z (13 bits); table word in its read register
   * - n+11, n+12
     - carrier
     - rotator, first and second multiplier stage; r at n+12
   * - n+13
     - carrier
     - decision d, error e, quadrant-swapped error
   * - n+14, n+15
     - carrier
     - phase product and error back-rotation; e_p, phasor p and e_c at n+15
   * - n+16
     - carrier, canceller
     - loop filter registers; LMS product first stage
   * - n+17
     - carrier, canceller
     - NCO phase update; LMS product second stage (the step)
   * - n+18
     - canceller
     - tap accumulators
   * - n+149
     - estimator
     - window sum S for slot n
   * - n+150
     - estimator
     - CORDIC input (vector chosen, pre-rotation)
   * - n+151 to n+156
     - estimator
     - CORDIC, two iterations per stage
   * - n+157, n+158
     - estimator
     - gain removal, product and rounding; y at n+158
   * - n+159
     - estimator
     - second slicer, error metric
   * - n+160
     - outputs
     - ``out_valid``, ``out_i``, ``out_q``, ``out_lock``; lock average

The phase loop runs from z at edge n+9 to the NCO address latched at edge n+17
for the slot eight places later, 8 cycles. The tap update runs from the
canceller input at edge n+6 to the accumulator at edge n+18, 12 cycles.

Alignment buffer
~~~~~~~~~~~~~~~~

The cross stream is written into the buffer only on valid cross symbols, and
each valid main symbol reads one entry. Pairing is counted in symbols, so a
stream with bubbles aligns as well as a full-rate one.

Each write gets a sequence number from a 9-bit count ``w`` that increments on
every write and is cleared by reset. The cross symbol captured at edge t is
written at edge t+1 to address ``w[7:0]``, as the word ``{7'b0, frame, Q, I}``
(I in bits [11:0], Q in [23:12], frame in bit 24). Let ``w(t)`` be the count
after edge t, so the cross symbol captured at edge t gets sequence number
``w(t)``.

The main symbol of slot n gets the target

``T = (w(n) + 3 - O(n)) mod 512``

where ``O(n)`` is the offset register after edge n. Its aligned cross symbol
is valid when all of these hold, with ``b = (w(n+4) - T) mod 512``:

* the last alignment restart, as of edge n+5, took place at an edge no later
  than n;
* ``1 <= b <= min(255, k)``, where k is the number of writes at edges after
  the last restart, up to and including edge n+4;
* T differs from the target of the last main symbol whose cross symbol was
  valid since the restart (a repeat);
* b is at most the live count after edge n+4. The live count counts writes
  up to 256 and is 256 after a restart.

A repeat happens only while the cross stream stops, because each valid main
symbol then gets the same target. At the read edge of a repeating main symbol
(n+5), the live count becomes the number of writes at edges n+1 to n+5, so no
word written before the stop pairs with a main symbol after it.

A restart takes place at the edge that writes the offset register, at the
first edge after reset (the first edge that captures inputs), and at the first
edge after BIST ends. A valid aligned cross symbol carries the word's I, Q and
frame bit; otherwise the aligned cross is zero with the frame bit low. An
invalid main symbol has no aligned cross.

With offset 3 a main symbol pairs with the cross symbol captured at the same
edge. Each step above 3 pairs it with a cross symbol one valid symbol earlier,
and each step below 3 with one a valid symbol later. The block therefore
accepts a cross stream from 3 slots late (offset 0) to 251 symbols early
(offset 254). A cross symbol that has not been written by edge n+4 counts as
missing, and so does every cross symbol while the sibling's stream is stopped.
The products of slot n take the applied coefficients as they stand before
edge n+7, so an LMS update at edge n+7 reaches slot n+1 first.

Canceller
~~~~~~~~~

The tap delay line holds ``TAPS`` complex entries. For slot n let x_0 be the
aligned cross symbol if it is valid, else zero. The line shifts once for every
valid main symbol, so x_k of a slot is x_0 of the k-th valid main symbol
before it. Reset clears the line. Offset restarts and BIST leave it as it is.

For a valid main slot the product of tap k is

``prod_k = SAT14(RND(x_k * c_k, 14))`` for each part, with
``Re = xr*cr - xi*ci`` and ``Im = xr*ci + xi*cr``,

where c_k is the applied coefficient. The canceller output is

``z = SAT12(m + sum(prod_k))`` for each part

when the slot's canceller enable is set, and ``z = m`` otherwise, where m is
the main symbol after the main delay. The canceller enable is the value of
``CTRL.canc_en`` before edge n+7, carried with the slot.

LMS update. The tap update of slot n happens at edge n+18 when the slot is
valid, its aligned cross symbol is valid, its canceller enable is set and
``CTRL.adapt_en`` is set before edge n+18. For each tap k,

``g = e_c * conj(x_k)``: ``gr = ecr*xr + eci*xi``, ``gi = eci*xr - ecr*xi``

``acc_k = SAT24(acc_k - RND(16 * g, mu))`` for each part

where x_k is the entry that tap k held when slot n was filtered, e_c is the
slot's back-rotated error and mu is the step-size shift (0 to 15). The step
is subtracted because the slicer's error is the received value less the
decision. A register
write to a tap at the same edge wins over the update.

Carrier loop
~~~~~~~~~~~~

NCO. The phase register phi and the loop filter registers freq and prop are
24 bits. At every edge e, with v, freq and prop as they stand before e for the
slot at the loop filter,

``phi_next = (phi + (v ? freq + prop : 0)) mod 2^24``

is latched into phi, and the table memory latches the address

``a = ((phi_next + 2^13) >> 14) mod 1024``.

The slot whose z is registered at edge e (slot e-9) is rotated by this
address: quadrant ``q = a[9:8]`` and table index ``i = a[7:0]``. The table
holds {sin, cos} of the angle ``i * 2*pi / 1024``, as loaded by software; the
testbench loads ``round(cos * 2^14)`` and ``round(sin * 2^14)``, rounding
halves away from zero.

Table access. A register access to the table takes the table memory at one
edge (the edge after the access, see the interface description). The slot
whose z is registered at that edge keeps the coefficient and the quadrant of
the slot before it, in the rotator and in the error back-rotation.

Rotator. The quadrant is applied to z first, giving 13 bits (Q2.10):

.. list-table::
   :header-rows: 1

   * - q
     - rotator input (I, Q)
     - back-rotated error input (I, Q)
   * - 0
     - (zr, zi)
     - (er, ei)
   * - 1
     - (zi, -zr)
     - (-ei, er)
   * - 2
     - (-zr, -zi)
     - (-er, -ei)
   * - 3
     - (-zi, zr)
     - (ei, -er)

With the quadrant-swapped input (ur, ui) and the table entry (c, s),

``rr = SAT12(RND(ur*c + ui*s, 14))``, ``ri = SAT12(RND(ui*c - ur*s, 14))``.

Slicer. For a QAM order code k (0 to 4 for 4, 16, 64, 256 and 1024 points),
each part of x is decided on a grid of spacing 2^s, with ``s = 10 - k``:

``d = clamp(floor(x / 2^s) * 2^s + 2^(s-1), -(1024 - 2^(s-1)), 1024 - 2^(s-1))``

The error is ``e = x - d``. The points lie at odd multiples of 2^(s-1), and
the outer points at +-(1024 - 2^(s-1)). Between the outer points the error
lies in [-2^(s-1), 2^(s-1) - 1]. Beyond them the decision is clamped to the
outer point and the error is the whole difference, from -1,536 to 1,535 at
most.

.. list-table:: Slicer grid (values in units of 1/1024)
   :header-rows: 1

   * - Order
     - k
     - s
     - Spacing
     - Outer points
   * - 4-QAM
     - 0
     - 10
     - 1024
     - +-512
   * - 16-QAM
     - 1
     - 9
     - 512
     - +-768
   * - 64-QAM
     - 2
     - 8
     - 256
     - +-896
   * - 256-QAM
     - 3
     - 7
     - 128
     - +-960
   * - 1024-QAM
     - 4
     - 6
     - 64
     - +-992

The equalizer scales the constellation so that its points fall on this grid.
For 1024-QAM its levels are then +-32/1024 to +-992/1024, and the rest of the
12-bit input range is left to the carrier phase and the cross-polar leakage.

Headroom. A carrier phase turns the 1024-QAM corner (992, 992) onto components
of up to 992 x sqrt(2) = 1,403, reached at 45 degrees, which is 68.5% of full
scale (2,047). That leaves 644/1024 for cross-polar leakage at the worst
phase, so the leakage component may reach 46% of the corner's magnitude
before the input saturates. At zero phase the corner's components are 992 and
leave 1,055. The outer points of the lower orders lie further in and leave
more.

The outer points stand at about half of full scale, so a product of two
values on the grid, as in the phase error, the phasor and the LMS step, is
about a quarter of what a grid with its outer points at full scale would give.
Each of the three is scaled up by four to make up for it. The phase detector
shifts its products by 6 and 14 bits (below), and the LMS step takes 16 g
(section Canceller). kp, ki and mu therefore set the same loop gains and
adaptation rate, and a constellation point gives the same phasor, as on a
grid with its outer points at full scale.

Phase detector and phasor. For a valid slot,

``pr = rr*dr + ri*di``, ``pi = ri*dr - rr*di``

``e_p = SAT16(RND(pi, 6))``, ``p = (SAT8(RND(pr, 14)), SAT8(RND(pi, 14)))``.

The phasor of a bubble is zero.

Loop filter. At edge n+16, for a valid slot n,

``prop = RND(e_p * 2^8, kp)``, ``freq = SAT24(freq + RND(e_p * 2^8, ki))``

and for a bubble ``prop = 0`` with freq unchanged. kp and ki are shifts from 0
to 31. A write to the ``FREQ`` register sets freq at its access edge and wins
over the loop.

Error back-rotation. The slot's error e is quadrant-swapped as in the table
above, with the slot's own quadrant, and multiplied by the slot's own table
entry:

``ecr = SAT12(RND(er'*c - ei'*s, 14))``, ``eci = SAT12(RND(er'*s + ei'*c, 14))``.

Phase estimator
~~~~~~~~~~~~~~~

The estimator sums the phasors over a centred window of W slots (W even, 16
to 256). The sum for slot n covers the phasors of slots ``n - W/2`` to
``n + W/2 - 1``. It is a running sum, registered at edge n+149: at that edge
the phasor of slot ``n + W/2 - 1`` enters (the entering delay is
``Ke = 150 - W/2`` edges) and the phasor of slot ``n - W/2 - 1`` leaves.

Two counters keep words that were not written since a restart out of the sum.
The history restart takes place at the first edge after reset and the first
edge after BIST ends (edge R). The window restart takes place at the same
edges, and also at the edge that registers the sum of a slot that carries a
new W. At every edge t:

* the entering phasor (of slot ``t - Ke``) is added only when
  ``t - Ke >= R``;
* a counter c counts the phasors added since the window restart, up to W;
  when c equals W before the edge, the leaving phasor is subtracted as the
  entering one is added;
* the sum is full when c equals W after the edge.

A window restart clears the sum and the counter before that edge's entering
phasor is added. If the sum was full before a window restart caused by a new
W, it is kept as the held sum. Reset clears the held sum. While BIST is
active the sum, its counter and the held sum keep their values, so
``STATUS[1]`` and ``STATUS[2]`` hold. BIST clears the held sum at the window
restart after it.

The CORDIC input for slot n (at edge n+150) is the sum if it is full after
edge n+149, else the held sum if there is one, else the vector (32767, 0),
which rotates by less than 0.03 degrees. A slot whose sum is full or has a
held sum is "available". The held sum stays until it is cleared, and a window
restart before the new sum is full keeps the older held sum.

Symbol delay. r of slot n is delayed to edge n+150. Its valid is cleared when
slot n was captured before the last history restart (``n < R``).

CORDIC. The vector V (17 bits) and the symbol U = 4 * r (18 bits) are
processed together. If ``Vx < 0``, both are negated. Then for i = 0 to 11:

* if ``Vy >= 0``: ``Vx += RND(Vy, i)``, ``Vy -= RND(Vx, i)``,
  ``Ux += RND(Uy, i)``, ``Uy -= RND(Ux, i)``
* else: ``Vx -= RND(Vy, i)``, ``Vy += RND(Vx, i)``,
  ``Ux -= RND(Uy, i)``, ``Uy += RND(Ux, i)``

where every right-hand side uses the values before the iteration. Each part
of V and U fits 18 bits, so no saturation is needed. Iterations 2j and 2j+1
are registered together at edge n+151+j.

Gain removal. ``y = SAT12(RND(U * 19898, 17))`` for each part, where 19898 is
``round(2^15 / K)`` and K = 1.6467602 is the gain of twelve iterations.

Second slicer and lock. The second slicer decides y with the slot's QAM order,
and the metric is ``m = |e2r| + |e2i|``. At edge n+160, for a valid slot,

``avg = avg + RND(16*m - avg, 5)``

and the lock state becomes ``avg_new < lock_on`` when unlocked, and
``avg_new <= lock_off`` when locked. ``out_lock`` is the new lock state when
the slot is valid and available, else zero. The average resets to 32768 and
the lock state to unlocked. Bubbles change neither, and every valid slot
updates both, whether it is available or not.

The metric and the average (``LOCK_AVG``) are in input units, as the errors
are, and are not scaled with the loop terms. On this grid they are half of
what a grid with its outer points at full scale would give, and the
thresholds' reset values are set to match: ``lock_on`` 0x0400 and
``lock_off`` 0x0800, in ``STAGE_LOCK``, in the applied set and in the lock
detector alike.

Settings and the frame marker
-----------------------------

The QAM order, loop gains kp and ki, step size mu, window W and the two lock
thresholds are staged. Software writes the staging registers, then writes 1 to
``APPLY``. The armed set is attached to a slot at the canceller input (edge
n+6) when that slot's aligned cross symbol is valid and carries the frame
marker, or at the first slot after arming when ``CTRL.canc_en`` is low. The
attach at edge n+6 is decided with ``CTRL.canc_en`` as it stood before that
edge, and the copy takes the staging registers as they stand after it, so a
staging write at n+6 is in the copy, and an ``APPLY`` write at n+6 arms only
the set that attaches there. The marked slot and every slot after it are
processed with the new set at every stage: the first slicer and the
back-rotated error, the loop filter, the LMS step, the window sum, the second
slicer and the lock detector. Slots ahead of it keep the old set. ``APPLY``
reads 1 from the write until the marked slot leaves the output registers, which
it enters at edge n+160 and leaves at edge n+161, and an armed set waits for a
marker while an earlier set is still travelling, so the next set can attach
from slot n+156 at the earliest. The travelling set is a copy, and the staging
registers may be rewritten while it travels. After a main reset the set in use
holds the staging registers' reset values. With the canceller disabled, the set
attaches to the slot at the canceller input one edge after the arming write,
even to a bubble and even while BIST is active. No BIST condition holds back
the attach. With the canceller enabled, a framed slot at the canceller input at
edge n+6 takes the set even when BIST is active from edge n+7 on. A slot that
reaches the canceller input while BIST is active cannot take it, because BIST
clears its aligned cross symbol. A set that travels when BIST starts still
reaches every stage.

The offset, the enables, the frequency preset, the taps and the table take
effect at once.

When a W that differs from the one in use reaches the estimator, the window
restarts; the same W again changes nothing. Entering phasors are
added at once, because the history already holds them, and leaving phasors are
subtracted after W slots. Until the new sum is full the CORDIC uses the held
sum, so no output symbol is derotated from a partial window.

Clocks, resets and crossings
----------------------------

``clk`` enters at the centre of the south edge and drives one balanced tree,
the memories' clock pins included. ``reg_clk`` drives the register interface
alone. Integrated clock gates (``sg13g2_slgcp_1``, test enable on
``scan_en``) cover the register file's write groups, each tap's accumulators
(closed while adaptation is off), the canceller's product registers while it
is disabled, the table access registers, and the estimator's CORDIC, gain and
second slicer registers while no valid slot is in them. Every gate is open
while its domain is in reset.

Main reset. ``rst_n`` is asserted asynchronously and released through a
two-stage synchronizer, so the logic leaves reset at the second rising edge
after ``rst_n`` rises: if ``rst_n`` rises between edges j-1 and j, edge j+2 is
the first that captures inputs other than the BIST port, which is captured at
every edge (*xpic_cru interface*, section BIST). Registers that drive a
memory pin (the NCO and loop filter registers, the table access registers and
every memory's address, enable and data registers) are reset synchronously
from a second synchronizer, so an assertion of ``rst_n`` near a clock edge
cannot disturb a memory access in progress. These registers take the reset two
edges late. If ``rst_n`` falls between edges L and L+1, BIST requests
presented for edges L+1 and L+2 are still performed, and their writes take
effect while their reads return nothing. The cross symbols presented for those
edges are still written to the alignment buffer, where the restart after the
reset pairs none of them. Hold ``rst_n`` low for at least four ``clk`` cycles.

A main reset returns every register of the main domain to its reset value and
every pipeline stage to a bubble. The ``clk`` side of the register handshake
is not part of the main domain and runs on through it (Register reset below).
The table contents are kept, so software does not reload the table. Apart
from the two cross symbols above, the stream inputs are ignored while the
domain is in reset.

The register file performs no access from the fall of ``rst_n`` until edge
j+4. A request in flight is held and performed at edge j+4 at the earliest. An
access performed before ``rst_n`` falls stays performed and is not repeated.
Its effect is reset with everything else, apart from a table word that it
wrote, which the table keeps. Its acknowledge is sent, and may rise while
``rst_n`` is still low, and a register read returns the value that it sampled
at its access edge. A ``TABLE_DATA`` read performed before ``rst_n`` falls
returns the table word with its acknowledge.

Register reset. ``reg_rst_n`` resets the register port on both clocks. The
``reg_clk`` side takes it through its own synchronizer, and the ``clk`` side of
the handshake (the request synchronizer, the acknowledge sequence, the read
hold and the registers that follow a table read to its data) through a second
synchronizer on ``clk``. It drops the handshake and changes no setting, table
word or data path state. A request that is outstanding when it is asserted may
or may not be performed. If ``reg_rst_n`` rises between ``reg_clk`` edges k-1
and k, the port captures a request at edge k+2 at the earliest. The ``clk``
side has left reset two ``clk`` edges after the release, before such a request
reaches it. Hold ``reg_rst_n`` low for at least one ``reg_clk`` cycle.
``reg_req`` may stay high through it, and a request still high after the
release is taken as a new one.

In ``test_mode`` every reset synchronizer is bypassed, so the resets follow
their pins.

Register handshake. The register interface captures a request, holds its
address and data in registers that are not reset, and raises a request level.
Two synchronizer stages carry it to ``clk``, and the register file performs
the access at the edge where the synchronized level is first seen high, once
the main domain is out of reset. It raises an acknowledge level two edges
later. Two stages carry that back, and ``reg_clk`` then takes the read data
from the read hold and drives ``reg_ack``. The exact sequence, and when the
read hold is loaded, are in the interface description.

BIST
----

While ``bist_en`` is high the BIST collar owns every memory port through the
macros' own BIST pins, and every slot is a bubble: every valid in the pipeline
is cleared and no loop, tap, lock or window state changes. When BIST ends,
both fill counters restart, and the table must be loaded again. The exact
cycle rules are in the interface description.

Test
----

Every flip-flop is a scan flip-flop, stitched into eight chains by placement
after global placement. Chains 0 to 6 are on ``clk`` and balanced, and chain 7
holds the ``reg_clk`` domain. No chain ends on the first stage of a
synchronizer. Scan outputs are held low while ``test_mode`` is low. The mode
``shift`` holds ``scan_en`` and ``test_mode`` high, and ``func`` holds them
low. ``bist_en`` is not held in ``func``. It is timed against ``clk`` with the
other BIST inputs and their input budget (*xpic_cru integration notes*,
section Clocks), because BIST starts and ends at the ``clk`` rate amid
traffic.

Revision 1.1
------------

Revision 1.1 adds the sticky lock-loss flag ``STATUS[4]`` (``lock_lost``) and
reads 0x02 in ``ID[15:8]``. The interface description gives the register
rules. The flag is a ``clk`` register, reset by ``rst_n`` alone. It is set at
the edge where the lock state of the lock detector falls, with priority over a
clearing write at the same edge, so a loss is never dropped. The clearing
write comes from the held request words like every other register write, and
the flag reaches the read data through the read hold register in one ``clk``
cycle.

Revision 1.1 is made as an ECO on the signed-off layout of revision 1.0,
whose abstract, pins and timing views are already in the chip floorplan. The
1.0 RTL stays as it is, and the change is the patch in ``eco/``. Only the
fan-in cones of the flag and of the read hold bits of ``STATUS[4]`` and of the
``ID`` byte are replaced. The flag is a scan flip-flop appended to one of the
690-flop ``clk`` chains (one scan connection is rewired), and it is clocked
from a leaf buffer of the ``clk`` tree that had room for one more sink.

Spare cells. The ECO also places spare cells for later fixes in metal only:
groups of inverters, NAND2, NOR2, AND2, OR2, MUX2 and scan flip-flops on a
grid of about 150 um over the core, with their inputs tied. Every spare is
named with the prefix ``spare_``. Spare flip-flops are on no scan chain and
no clock tree, and they are the only flip-flops allowed to be so. The
integration notes list the groups and their positions.

Revision 1.2
------------

Revision 1.2 masks the flag at a newly applied set and reads 0x03 in
``ID[15:8]``. A fall of the lock state at the first valid slot that the lock
detector processes with a newly applied set does not set ``STATUS[4]``, so a
retune of ``lock_off`` that drops the lock leaves the flag as it was. The
interface description gives the rule as software sees it, and how to choose
``lock_off`` so that the fall is masked.

The rule needs one bit of state, the mark (``lock_mark`` in the estimator).
The thresholds load at a fixed token age, one edge before the marked slot
reaches the lock detector, but that slot may be a bubble: with the canceller
disabled a set attaches even to one. The mark is therefore set at the edge
where the thresholds load, and cleared at the next edge at which a valid slot
reaches the lock detector outside BIST. A fall at an edge where the mark is
set does not set the flag. If the thresholds load at an edge where a valid
slot clears the mark, the set wins, since that slot was processed with the
old set. The main reset clears the mark.

The mark is a ``clk`` register on a leaf of the ungated tree. A leaf behind
the estimator's clock gate would miss the load on an idle stream, since the
gate opens only for the estimator's own stages, and would miss the clear on
an isolated valid slot.

Revision 1.2 is made as a second ECO, on the routed database of revision 1.1,
in metal and vias only. Every cell of 1.1 stays where it is, with its size,
and the mark and its logic are built from the spare cells that 1.1 placed.
The change is the second patch in ``eco/metal``, applied after that of 1.1.
The mark is a spare scan flip-flop appended to one of the shortest ``clk``
chains. It takes its clock from a leaf of the ungated ``clk`` tree with room
for one more sink and a clock arrival near that of the lock detector's
registers, chosen with the spare so that the clock wire stays under 250 um.
The new wiring lies in Metal1 to Metal4 and their vias, so the masks of
Metal5, TopVia1 and TopMetal1 and every base layer stay those of 1.1.

Speed grade 150 MHz
-------------------

``xpic_cru_150`` is revision 1.2 with ``clk`` at 6.667 ns (150 MHz), for
modems whose symbol clock runs at that rate. Its function is that of
revision 1.2 bit for bit, ``ID`` included, at the same latencies in cycles.
``reg_clk`` stays at 20 ns and asynchronous, scan shift at 25 MHz, and every
port budget stays as it is in ns, because the budgets stand for the
neighbours' own delays and the wire across the die. The bounds on the
crossings and on the reset pins are one functional ``clk`` period, so they
follow the grade's period. The grade drops into the chip in place of 1.0 to
1.2 with the equalizer's output scale halved, and with the same outline, pins,
pin order, supply straps and obstructions; only the antenna figures of its
abstract are its own.

The grade is laid out anew from the 1.2 source, with no patch of its own.
Its testbench is that of 1.2 on vectors that the 1.2 model generates at
6,667 ps (``tests/cases/grade``).

Low-power build
---------------

``xpic_cru_lp`` is revision 1.2 laid out anew for power, with ``clk`` at
7.5 ns, for modems at 133 MHz whose thermal budget is set by the two
instances' power at full traffic. Its function is that of revision 1.2 bit
for bit, ``ID`` included, at the same latencies in cycles, and it drops into
the chip in place of 1.0 to 1.2 with the equalizer's output scale halved, as
the grade does. Its power is taken over the ``workload`` run's throughput
window, 86,700 to 117,420 ns (edges 11,560 to 15,656), in mode ``func`` at the
typical corner, and its goal is 92% of revision 1.2's figure over the same
window.

The source is that of 1.2 with clock gates added ahead of register groups
that would reload their own value, each opened by the group's own load
condition or by a change of its input (``lowpower/``), so that every
register keeps 1.2's next-state function. No memory enable, stage or latency
changes. Its testbench is that of 1.2 on the 1.2 vectors.

Long-reach derivative
---------------------

``xpic_cru_a512`` is revision 1.2 with an alignment buffer of 512 words, for
modems whose cross stream arrives earlier than the main one by more than the
251 symbols that 256 words cover, as when the two polarizations are paired
across two indoor units or over a board link. The buffer is the two-port
memory ``RM_IHPSG13_2P_512x32_c2_bm_bist``. The canceller, the carrier
loop, the estimator, the register port and the scan ports are those of 1.2,
and so are the latencies of 8, 12 and 160 cycles and the rate of one symbol
per cycle. Every module carries the suffix ``_a512``, so that a
chip can hold the derivative beside a two-tap macro.

Alignment at 512 words. The rule of section Alignment buffer holds with the
depth D = 512 in place of 256:

* the write count ``w`` has 10 bits, and the word goes to address
  ``w[8:0]``;
* the target is ``T = (w(n) + 3 - O(n)) mod 1024``, with
  ``b = (w(n+4) - T) mod 1024``;
* the aligned symbol needs ``1 <= b <= min(511, k)``;
* the live count counts writes up to 512, and is 512 after a restart.

The repeat rule and the restarts are those of 1.2. Offset 3 pairs a main
symbol with the cross symbol captured at the same edge, as before, so the
derivative accepts a cross stream from 3 slots late (offset 0) to 507
symbols early (offset 510).

``OFFSET`` has 9 bits, [8:0], with reset value 3, and reads back as
``{23'b0, offset}``. Bits above bit 8 of a write are dropped.

Offset 511. Since ``b = (w(n+4) - w(n)) + O - 3``, and ``w(n+4) - w(n)`` is
the number of valid cross symbols captured at slots n to n+3, offset 511
gives b = 512 at full rate and nothing pairs. When one of cross slots n to
n+3 is a bubble, b is 511 and the main symbol pairs with the cross symbol
508 valid symbols earlier. Offset 255 does the same in 1.2. Offset 511 is
therefore not a way to turn cancellation off, and you clear ``canc_en`` in
``CTRL`` for that.

``ID`` reads 0x58430302, as in 1.2, because its revision byte names the
function revision that software tests, and a driver written for 1.2 runs
the derivative unchanged. Software finds the depth from the implemented
width of ``OFFSET``. A write of 0x1FF reads back 0x1FF on the derivative and
0x0FF on 1.2. Note that the write restarts the alignment, so write the
offset that you need afterwards.

The BIST address widens to ``bist_addr[8:0]``. Both ports of the alignment
buffer take all nine bits. The three 256-word memories (NCO table, phasor
history and symbol delay) take bits [7:0] and ignore bit 8, so addresses A
and A + 256 reach the same word of these memories.

RTL freeze
----------

The RTL is frozen at commit ``f0f522e``, after the first full pass to a
routed and signed-off layout. From then on an RTL change needs a reason from
a report, a review finding or a failing test, and its commit message gives
that reason. Such changes followed for the fanout report: register copies
inside the complex multipliers and the canceller (commit ``1270288``), and,
once the report counted loads through inverters, sign copies in the CORDIC,
shifters with a copy of the shift for each quarter of the bits, quarter
products in the LMS, phase and canceller multipliers, and a copy of each
select and enable for each half word (commits ``ec8ebd1`` and ``3f1fd3c``).
