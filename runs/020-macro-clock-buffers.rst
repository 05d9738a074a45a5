020 Register-file clock pins on buffers of their own
====================================================

The first clock tree was built on the placed database that the flow held
at the time (101,013 instances, receive loop gate at x = 82.9 um), with
LVT buffers, a skew bound of 40 ps and clock wires estimated on M5. The
register-file clock pins were taken off the correlator gate nets before the
build and hung afterwards on the net one level above the nearest register
of their bank. Hold repair at the fast corner then started far behind:

.. code-block:: text

   hold repair start: WNS -242.4 ps, TNS -28484.2 ps, worst g_bank[1].u_corr_bank.bin_data[42]$_DFF_P_/SI

   Fanout     Cap    Slew   Delay    Time   Description
       15  246.13   55.55   37.57  169.53 ^ clkbuf_2_0__f__014545_/Y (BUFx16f_ASAP7_75t_L)
       33   25.53   29.19  222.76  392.29 ^ clkbuf_leaf_0__014545_/Y (BUFx12f_ASAP7_75t_L)

Each macro has two clock pins of 25 fF. Several macros of one bank row had
been hung on the same upper net, which then carried 246 fF, and the leaf
buffer behind it took 223 ps. The bank registers under that buffer were
clocked about 200 ps late against the receive history that feeds their scan
inputs. Hold repair closed it at the placement only with 4,703 new cells.

Fix: each macro gets a BUFx6f beside its clock pins, fed from the net two
levels above its nearest register, so that the macro still sees the clock
about one buffer delay early and the upper nets keep their own load.

.. list-table::
   :header-rows: 1

   * - Figure (placement, estimated wires)
     - Macros on an upper net
     - Macros on own buffers
   * - Setup WNS
     - +1.6 ps
     - +7.6 ps
   * - Hold WNS
     - +1.0 ps
     - +10.0 ps
   * - Cells added by hold repair
     - 4,703
     - 2,055
   * - Cell area
     - 16,431 um2
     - 16,208 um2

Only the clock stage was run with the first hookup, and its log was not
kept.
