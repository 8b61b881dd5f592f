r02 Bench integration on the RTL
================================

The first run of the ten bench runs on the integrated RTL
(``signoff run signoff/xpic_cru.toml --only design,bench``) failed every run
at the first output symbol, off by a few LSB, and the ``registers`` run read
zero from three registers after reset.

Causes and fixes:

* The reference model applied an LMS update before taking the coefficients
  for the products of the same edge, which no register pipeline can do in one
  cycle. The model now takes the products from the coefficients as they stand
  before the edge, and the specification says so.
* The specification's LMS update added the step, but the slicer's error is
  the received value less the decision, so the taps diverged in the model
  (+0.8 dB with the canceller on). The step is subtracted; the model then
  gave 28.5 dB of suppression.
* Registers behind closed clock gates never saw their asynchronous clear in
  simulation, because the reset never changed level at time zero. Every clock
  gate is now open while its domain is in reset, and the bench starts with
  both resets high for 0.1 ns so that their assertion is an edge.

A second finding came from the ``offset_stop`` case: with the offset above 3,
a stopped cross stream gave every main symbol the same target, so one stale
cross symbol was added to hundreds of main symbols. The alignment now refuses
a repeated target and retires the entries written before the repeating
symbol. The case checks that no main symbol pairs during the 600-slot stop
(it found 6 with an intermediate fix) and that pairing resumes with the first
true partner.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Bench items passed
     - 2 of 14
     - 14 of 14
   * - Mutants caught
     -
     - 30 of 30, 20 of 20 control
