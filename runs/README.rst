Runs
====

Each row is a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in mode ``func``; placed figures use estimated wires and ideal
clocks. Area is standard-cell area without the memories. The records beside
this file give cause, fix and figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01 first synthesis, three taps
     - ``bc63faa`` parent
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 47,476
     - 619,816
   * - r01 first synthesis, two taps
     - ``bc63faa``
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 39,118
     - 520,722
   * - r02 bench integration
     - ``db97abe``
     - RTL simulation
     -
     -
     -
     -
     -
     -
     -
   * - r03 placement, three taps
     - ``bc63faa`` parent
     - detailed placement
     - +0.600
     - 0
     - -0.684
     -
     -
     - 51,280
     - 709,111
   * - r03 placement, two taps
     - ``105e2d4``
     - detailed placement
     - +0.754
     - 0
     - -0.623
     -
     -
     -
     - 601,671
   * - r04 route to GDS
     - ``c3b2b9c``
     - GDS
     - +0.672
     - 0
     - +0.062
     - 0
     - 0
     - 44,252
     - 623,295
   * - r05 whole sign-off
     - ``c3b2b9c``
     - sign-off
     - +0.767
     - 0
     - +0.063
     - 0
     - 0
     - 44,252
     - 623,295
   * - r06 fanout copies, whole sign-off
     - ``1270288``
     - sign-off
     - +0.790
     - 0
     - +0.043
     - 0
     - 0
     - 46,396
     - 676,240
   * - r07 mutant survivors
     - ``d8bb81b``
     - RTL simulation, mutants
     -
     -
     -
     -
     -
     -
     -
   * - r08 exceptions narrowed, sign-off timing checks
     - ``0d1ef43``
     - sign-off timing checks
     - +0.790
     - 0
     - +0.043
     -
     -
     - 46,396
     - 676,240
   * - r09 fanout through inverters
     - ``3f1fd3c``
     - GDS
     - +0.777
     - 0
     - +0.048
     - 0
     - 0
     - 52,290
     - 765,800
   * - r10 hand-off views
     - ``1270288`` layout
     - hand-off views
     -
     -
     -
     -
     -
     -
     -
   * - r11 integration figures
     - ``1270288``
     - sign-off of r06, nothing rebuilt
     - +0.790
     - 0
     - +0.043
     - 0
     - 0
     - 46,396
     - 676,240
   * - r12 table read-zero mutant
     - ``e1935b2``
     - RTL simulation, mutants
     -
     -
     -
     -
     -
     -
     -
   * - r13 whole sign-off with the copies
     - ``3f642e1``
     - sign-off
     - +0.821
     - 0
     - +0.055
     - 0
     - 0
     - 52,290
     - 765,800
   * - r14 integration figures
     - ``3f642e1``
     - sign-off of r13, nothing rebuilt
     - +0.821
     - 0
     - +0.055
     - 0
     - 0
     - 52,290
     - 765,800
   * - r15 release 1.0, clean clone, whole sign-off and release bars
     - ``2720484``
     - sign-off, release
     - +0.821
     - 0
     - +0.055
     - 0
     - 0
     - 52,290
     - 765,800
   * - r16 revision 1.1 function, patched copy
     - ``8a271ee``
     - RTL simulation, mutants
     -
     -
     -
     -
     -
     -
     -
   * - r17 read registers, rebuild of 1.0
     - ``c97755e``
     - sign-off
     - +0.821
     - 0
     - +0.055
     - 0
     - 0
     - 52,290
     - 765,800
   * - r17 read registers fixed beside their pins, trial
     - ``c97755e`` and a trial placement
     - detailed route, the flow's extraction
     - +0.600
     - 0
     - +0.021
     - 0
     - 0
     - 52,759
     - 768,003
   * - r18 revision 1.1 ECO, flag beside its cone
     - ``cb5e433``
     - sign-off
     - +0.823
     - 0
     - +0.056
     - 0
     - 0
     - 52,890
     - 774,050
   * - r18 revision 1.1 ECO, flag halfway to its leaf
     - ``0c0b24e``
     - sign-off
     - +0.823
     - 0
     - +0.056
     - 0
     - 0
     - 52,890
     - 774,050
   * - r19 release 1.1, clean clone, both sign-offs and release bars
     - ``44848d8``, repeated at ``4e4f719``
     - sign-off, 1.0 and the ECO
     - +0.823
     - 0
     - +0.056
     - 0
     - 0
     - 52,890
     - 774,050
   * - r20 revision 1.2, leaf 79 and chain 0
     - ``c43e3e2``
     - sign-off, logic, timing, layout and decks
     - +0.814
     - 0
     - +0.056
     - 0
     - 0
     - 52,890
     - 774,050
   * - r20 revision 1.2 in metal only, leaf 130 and chain 1
     - ``d2d1b27``
     - sign-off
     - +0.823
     - 0
     - +0.056
     - 0
     - 0
     - 52,890
     - 774,050
   * - r21 release 1.2, clean clone, three sign-offs and the 1.2 release bars
     - ``413fdcd``
     - sign-off, 1.0, 1.1 and 1.2
     - +0.823
     - 0
     - +0.056
     - 0
     - 0
     - 52,890
     - 774,050
   * - r22 grade A0, the 1.0 flow at 6.667 ns
     - ``731751a`` with the period set
     - sign-off timing
     - +0.365
     - 0
     - +0.058
     - 0
     - 0
     - 53,084
     - 772,085
   * - r22 grade A3, read registers held, memory hold raised
     - ``cd21c18`` before the port nets
     - sign-off timing
     - +0.482
     - 0
     - +0.104
     - 0
     - 0
     - 53,821
     - 780,535
   * - r22 grade A7, the 1.2 netlist at 6.667 ns (adopted)
     - ``d12f2c3``
     - sign-off
     - +0.411
     - 0
     - +0.105
     - 0
     - 0
     - 54,023
     - 784,115
   * - r23 release 1.3, clean clone, four sign-offs and the grade's release bars
     - ``a88cc94``
     - sign-off, 1.0, 1.1, 1.2 and the grade
     - +0.411
     - 0
     - +0.105
     - 0
     - 0
     - 54,023
     - 784,115
   * - r24 revision 1.2 over the low-power window
     - ``d008454``
     - sign-off power
     - +0.823
     - 0
     - +0.056
     - 0
     - 0
     - 52,890
     - 774,050
   * - r24 low-power A18, drive-1 clock leaves, no timing weights
     - ``d0a09b9`` with the first power patch
     - sign-off power, timing
     - +0.069
     - 0
     - +0.096
     - 0
     - 0
     - 53,054
     - 769,369
   * - r24 low-power A26, the final power patches (adopted)
     - ``5eb21a7``
     - sign-off
     - +0.071
     - 0
     - +0.086
     - 0
     - 0
     - 53,027
     - 769,649
   * - r25 release 1.4, clean clone, five sign-offs and the build's release bars
     - ``8153f53``
     - sign-off, 1.0 to 1.3 and the low-power build
     - +0.071
     - 0
     - +0.086
     - 0
     - 0
     - 53,027
     - 769,649
   * - r26 three-tap derivative function, RTL
     - ``7f5bed0``
     - RTL simulation, mutants, coverage, faults
     -
     -
     -
     -
     -
     -
     -
   * - r27 three-tap derivative, first synthesis, each tap's update kept whole
     - ``6691d2d``
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 59,061
     - 791,338
   * - r27 three-tap derivative, tap bands for global placement (adopted)
     - ``6691d2d``
     - detailed placement
     - +0.385
     - 0
     - -0.248
     -
     -
     - 65,199
     - 929,818
   * - r27 three-tap derivative, first full pass
     - ``6691d2d``
     - sign-off
     - +0.739
     - 0
     - +0.087
     - 0
     - 0
     - 66,387
     - 946,453
   * - r28 three-tap derivative, no tap bands, synthesis flat (rerun)
     - ``e835c71``
     - detailed route
     - +0.716
     - 0
     - +0.094
     - 0
     - 0
     - 66,360
     - 948,494
   * - r28 three-tap derivative, tap bands kept through the clock tree (rerun)
     - ``e835c71``
     - global route, report failed
     - +0.193
     - 0
     - +0.092
     - 370
     -
     - 67,198
     - 951,537
   * - r28 three-tap derivative, taps and products kept whole, in bands (rerun)
     - ``e835c71``
     - detailed route
     - +0.629
     - 0
     - +0.107
     - 0
     - 0
     - 67,078
     - 953,204
   * - r28 three-tap derivative, product registers in the tap bands (rerun)
     - ``e835c71``
     - detailed route
     - +0.250
     - 0
     - +0.104
     - 0
     - 0
     - 66,806
     - 953,728
   * - r29 three-tap derivative, data slew limit of 0.6 ns (rejected)
     - ``487d088`` with 0.6
     - routed, flow
     - +0.496
     - 0
     - +0.087
     - 0
     - 0
     - 68,417
     - 971,397
   * - r29 three-tap derivative, useful skew in the tree (trial)
     - ``00251ac``
     - routed, flow
     - +0.499
     - 0
     - +0.068
     - 0
     - 0
     - 67,459
     - 959,457
   * - r29 three-tap derivative, delay cell at the products' gate (trial)
     - ``00251ac``
     - routed, flow
     - +0.486
     - 0
     - +0.076
     - 0
     - 0
     - 67,759
     - 963,328
   * - r29 three-tap derivative, no tap bands with the slew limit (trial)
     - ``00251ac``
     - sign-off slack
     - +0.983
     - 0
     - +0.089
     - 0
     - 0
     - 67,411
     - 957,698
   * - r29 three-tap derivative, no tap bands, more hold margin at the memories (trial)
     - ``00251ac``
     - sign-off slack
     - +0.721
     - 0
     - +0.098
     - 0
     - 0
     - 66,894
     - 955,773
   * - r29 three-tap derivative, data slew limit of 0.75 ns (adopted, release 1.5)
     - ``00251ac``
     - sign-off
     - +0.817
     - 0
     - +0.088
     - 0
     - 0
     - 67,697
     - 961,514
   * - r30 release 1.5, clean clone, all six builds and the derivative's release bars
     - ``00251ac``
     - sign-off
     - +0.817
     - 0
     - +0.088
     - 0
     - 0
     - 67,697
     - 961,514
   * - r31 compact build, 1.2's RTL copies kept (no register-copies stage, trial)
     - ``a62339d``
     - detailed route
     - +0.593
     - 0
     - +0.083
     - 0
     - 0
     - 53,349
     - 778,777
   * - r31 compact build, loads moved between staying copies (trial, sign-off ``rtl`` fails)
     - ``a62339d``
     - global route
     - +0.533
     - 0
     - +0.098
     - 0
     -
     - 53,007
     - 751,706
   * - r31 compact build, copies merged and clones rebuilt from placed loads (adopted)
     - ``a62339d``
     - sign-off
     - +0.687
     - 0
     - +0.099
     - 0
     - 0
     - 53,341
     - 753,168
   * - r32 release 1.6, clean clone, all seven builds and the compact build's release bars
     - ``bd83822``
     - sign-off
     - +0.687
     - 0
     - +0.099
     - 0
     - 0
     - 53,341
     - 753,168
   * - r33 long-reach derivative, buffer clock on the balanced tree (trial)
     - ``0023536``
     - global route
     - -0.005
     - -0.018
     - +0.100
     - 0
     -
     -
     -
   * - r33 long-reach derivative, read registers alone held, early buffer clock (first layout)
     - ``0023536``
     - sign-off
     - +0.571
     - 0
     - +0.108
     - 0
     - 0
     - 53,619
     - 759,265
   * - r33 long-reach derivative, address and data registers held, hold repaired at the fast corner alone (adopted)
     - ``ea0af21``
     - sign-off
     - +0.676
     - 0
     - +0.111
     - 0
     - 0
     - 53,514
     - 758,642
   * - r34 release 1.7, clean clone, all eight builds and the long-reach derivative's release bars
     - ``107dfa1``
     - sign-off
     - +0.676
     - 0
     - +0.111
     - 0
     - 0
     - 53,514
     - 758,642
