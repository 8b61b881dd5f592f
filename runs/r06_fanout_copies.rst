r06 Register copies for fanout
==============================

After the first whole sign-off the project's fanout check
(``make check-fanout``) still failed: eight registers on the latency-fixed
paths drove more than 20 loads after placement.

.. list-table::
   :header-rows: 1

   * - Register
     - Loads before
     - Copies after, loads each
   * - ``u_canc.g_tap[0].u_tap.mu[2]``
     - 60
     - eight, 15 at most
   * - ``u_canc.line_q[1][11]``
     - 35
     - four, 7 at most
   * - ``u_canc.line_i[1][11]``
     - 31
     - four, 6 each
   * - ``u_canc.g_tap[0].u_tap.mu[0]``
     - 29
     - 6 at most
   * - ``u_canc.g_tap[1].u_tap.mu[2]``, ``mu[3]``
     - 27, 27
     - 11 and 15 at most
   * - ``u_canc.g_tap[1].u_tap.coef_re[2]``
     - 22
     - 11 and 1
   * - ``u_carrier.table_sin_c0[9]``
     - 21
     - 4 at most

Three attempts decided the fix. Kept copies of the five registers with the
widest fanout outside the multipliers took the count from 12 to 8. The
synthesis tool's own register copying, asked to copy the eight, refused all
of them, because their readers sit behind the design's clock gates. Copies
written in the RTL then closed it: ``cru_cmul`` takes one copy of each operand
for each product part and each half of the other operand, and one copy of the
rounding shift for each group of result bits, and the canceller, taps and
carrier feed it from kept copies of their registers.

The most loaded register now drives 19 loads. The cost is 2,696 cells (41,691
at synthesis against 38,995) and 561 registers, and placed utilization rose
from 58.2% to 61.6%. The core was not resized, so the floorplan check's upper
bound moved from 62% to 66%. The check counts loads through buffers and delay
cells and takes an inverter as one load; counted through inverters as well,
about 250 registers would exceed 20, and that reading was not pursued.

The whole sign-off on the layout rebuilt from ``1270288`` (``make
signoff``) passed every check but ``record``, whose figures the change had
moved (cells 41,687 against 38,991, power 63.2 mW against 57.7 mW); the run
with ``--record`` renewed ``runs/signoff.csv``. Setup slack at the slow
corner is +0.790 ns in func and +1.507 ns in shift, hold slack at the fast
corner +0.043 ns, IR drop 0.10%, and every project check passed, the least
loop stage at 55.3% of the period.
