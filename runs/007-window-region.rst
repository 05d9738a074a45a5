007 Correlator window at the middle of the strip
================================================

In run 006 the worst path went from the correlator window register to the
far east bank:

.. code-block:: text

   u_corr_shift.err_word[41]$_DFF_P_/QN -> g_bank[14].u_corr_bank.agreements_held[4]$_DFF_P_/D   -313.4 ps
   u_corr_shift              x  67 126 141   (10%, 50%, 90% of its registers, um)
   g_bank[14]                x 287 356 358

The window is broadcast to all 16 banks along the macro row, and the placer
keeps the shift register next to the receive history at one end of the
strip. We fenced the 245 window registers into a region of 24 x 7.8 um at
the middle of the strip under the macro row, with the same netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - 006 (free)
     - 007 (window region)
   * - Setup WNS / TNS (SS, func)
     - -313.4 / -43612 ps
     - -190.1 / -33181 ps
   * - Loop select / decision cycle
     - +13.8 / -87.1 ps
     - +109.5 / -86.7 ps
   * - Global-route overflow
     - 612
     - 621
   * - M4 + M6 at the middle cut
     - 64.2%
     - 84.9%

The window at the middle halves the reach of the broadcast, and its inputs
from the history and its outputs to both halves then all cross the middle
cut, which goes over the 70% budget (M4 at 92%). The flow keeps the free
placement. A repeater stage of the window for each half of the strip, in
the RTL, would cut the broadcast without that crossing. It costs one word
of correlator lag and one word more of each history.
