r01 First synthesis and the tap count
=====================================

The first synthesis of the full RTL (``make synth``, slow corner, technology
LEF for wires) counted cells by unit for each tap count. The plan expected
about 33,000 cells with three taps.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Canceller
     - Carrier loop
     - Estimator
     - Rest
   * - 2
     - 39,118
     - 3,710
     - 16,577
     - 12,400
     - 8,194
     - 1,947
   * - 3
     - 47,476
     - 4,156
     - 24,846
     - 12,409
     - 8,198
     - 2,023
   * - 4
     - 55,994
     - 4,602
     - 33,144
     - 12,523
     - 8,255
     - 2,072

Each tap adds about 8,300 cells: a 12 x 16 complex product for the filter and
a 12 x 12 one for the LMS step, each about 3,500 cells, plus the accumulators.
The carrier loop and the estimator alone take about 20,600 cells, so no tap
count reaches 33,000. Two taps come nearest, so ``TAPS`` is 2. The standard
cell area at two taps is 520,722 um2, against the 580,000 um2 that the plan
assumed for three taps; the core was sized again from this figure.

The synthesis estimate met 7.5 ns in both cases. Not checked here: timing with
placed wires, which r03 covers.
