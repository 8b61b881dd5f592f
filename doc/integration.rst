xpic_cru integration notes
==========================

The modem places two copies of ``xpic_cru``, one for each polarization (V and
H). Each copy takes its own equalized stream on ``main_*`` and its sibling's
stream on ``cross_*``. This note lists what the chip must provide around the
macro. Ports, registers and the handshake are given in the *xpic_cru
interface*, and behaviour in the *xpic_cru specification*.

Cross-stream skew
-----------------

Each copy pairs a main symbol with a cross symbol by the ``OFFSET`` register,
counted in valid symbols. The main stream passes a fixed delay of six cycles
before the canceller, so a copy accepts a cross stream from 3 slots late
(``OFFSET`` = 0) to 251 symbols early (``OFFSET`` = 254). Set ``OFFSET`` to 3
plus the number of symbols by which the cross stream leads main.

The two outdoor units' cables make one polarization arrive earlier than the
other. In the copy of the earlier polarization, the cross stream is then late.
If it is more than 3 slots late, the chip must delay that earlier
polarization's main input until its cross stream is at most 3 slots late. For
example, with 13 slots of extra cable delay on H, the V copy sees H 13 slots
late, so V's main input needs a delay of at least 10 slots ahead of the V
copy. The H copy then sees V between 3 and 13 symbols early, which the offset
covers. Delaying the later polarization instead does not help, because it
makes the earlier copy's cross stream later still.

Both copies must see the same valid pattern on main and cross, shifted by
whole symbols. Bubbles inside a symbol stream are allowed, and a stopped
cross stream only removes cancellation (missing cross symbols contribute
zero and do not train the taps).

Frame marker and settings
-------------------------

Software stages a change of modulation or window in both copies, then writes
``APPLY`` in both. Each copy applies its set on the first aligned cross symbol
that carries ``cross_frame``, so both polarizations change on the same frame.
Poll ``APPLY`` until it reads zero before you stage the next change.

Clocks and resets
-----------------

``clk`` (133 MHz) enters at the centre of the south edge, beside ``rst_n``.
``reg_clk`` (50 MHz) is asynchronous to it. Each domain has its own reset,
asserted asynchronously and released inside the macro through a two-stage
synchronizer. Hold ``rst_n`` low for at least four ``clk`` cycles. A reset of
one domain leaves the other running.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS), which run
north to south. TopMetal2 belongs to the chip. The block's static IR drop
limit of 3% is measured from its pins, with the block fed only where the
chip's TopMetal2 straps are assumed to cross them: every 100 um along each
TopMetal1 strap. The chip's own drop down to those pins is the chip's budget,
and it adds to the block's.

Test
----

Scan uses eight chains: chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``.
Drive ``test_mode`` and ``scan_en`` high to shift, at 25 MHz on both clocks.
In ``test_mode`` the reset synchronizers are bypassed, so the resets follow
their pins. The scan outputs are held low while ``test_mode`` is low.

The SRAM BIST port gives direct access to each memory port through the macros'
own BIST pins. A read returns data on ``bist_dout`` four cycles after the
request is presented. Every slot is a bubble while ``bist_en`` is high, and
the NCO table must be loaded again afterwards.
