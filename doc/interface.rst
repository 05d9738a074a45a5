Ubrique-FTE interface
=====================

This is what is seen at the ports and in the registers of ``fte``. The
function behind it is in *Ubrique-FTE specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (func)
   * - ``serdes_rx_data``
     - in
     - 400
     - rclk
     - SerDes (south)
     - input 380 ps
   * - ``serdes_tx_data``
     - out
     - 400
     - tclk
     - SerDes
     - output 380 ps
   * - ``rclk``, ``tclk``, ``rrst_n``, ``trst_n``
     - in
     - 1
     -
     - SerDes, middle
     - asynchronous resets
   * - ``pcs_rx_data``, ``pcs_rx_valid``
     - out
     - 100, 1
     - rclk
     - PCS (north)
     - output 470 ps
   * - ``pcs_tx_data``
     - in
     - 100
     - tclk
     - PCS
     - input 470 ps
   * - ``pkt_in_data``, ``pkt_in_valid``, ``pkt_in_last``
     - in
     - 32, 1, 1
     - mclk
     - PCS
     - input 1.6 ns
   * - ``pkt_in_ready``
     - out
     - 1
     - mclk
     - PCS
     - output 1.6 ns
   * - ``pkt_out_data``, ``pkt_out_valid``, ``pkt_out_last``
     - out
     - 32, 1, 1
     - mclk
     - PCS
     - output 1.6 ns
   * - ``pkt_out_ready``
     - in
     - 1
     - mclk
     - PCS
     - input 1.6 ns
   * - ``mclk``, ``mrst_n``, ``sclk``, ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - PCS, middle
     - static in each mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - sclk
     - PCS
     - 2.0 ns in shift

Symbol j is bits [8j+7:8j] of the SerDes buses and [2j+1:2j] of the PCS
buses, symbol 0 first in time, Gray coded (00 = -3, 01 = -1, 11 = +1,
10 = +3). The receive samples and transmit words are two's complement.
``scan_out`` is driven low in the RTL; the chains are stitched in the layout.
In the stitched netlist each ``scan_out`` bit is the last register of its
chain, which has no reset, so outside shift it has no defined value.

Packet streams
--------------

Both packet streams are valid/ready streams on MCLK. A word moves when valid
and ready are both 1 at an MCLK edge. ``last`` marks the final word of a
packet. Every packet starts with a header word; payload words follow.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - 1 (a payload word has bit 31 at 0, so no payload word can look like a
       header)
   * - [30:24]
     - start code 7'h5A
   * - [23:20]
     - type
   * - [19:16]
     - payload length in words
   * - [15:8]
     - tag, returned in the response
   * - [7:0]
     - address, slot or response code

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Name
     - Dir
     - Length
     - Payload
   * - 1
     - register write
     - in
     - 1
     - [30:0] data for register ``address``
   * - 2
     - register read
     - in
     - 0
     -
   * - 3
     - read response
     - out
     - 1
     - [30:0] register data; tag and address as in the read
   * - 4
     - tap request from the partner
     - in
     - 1
     - tap word for transmit slot ``address`` (written to ``TXTAP``)
   * - 6
     - tap request to the partner
     - out
     - 1
     - tap word of partner slot ``address``; tag 0
   * - 7
     - bin read
     - in
     - 1
     - [8:0] bin number n (d = 100 + n)
   * - 8
     - bin response
     - out
     - 3
     - acc_dec and acc_err sign-extended to 31 bits, then [15:0] E, the epoch
       whose final bins these are; address = 0 (done), 1 (lane disabled) or
       2 (no reply in time); with code 1 or 2 the three payload words are 0
   * - 9
     - status
     - out
     - 1
     - [18:0] as register ``STATUS``; tag 0

.. list-table:: Tap word (payload)
   :header-rows: 1

   * - Bits
     - Field
   * - [16]
     - enable
   * - [15:6]
     - delay d, 100 to 611
   * - [5:0]
     - coefficient t, two's complement

Parsing
~~~~~~~

After ``mrst_n`` the parser hunts: it drops every word until a header (bit 31
set and start code 7'h5A). A word that is not a header where a header is due
is dropped and not counted. A packet takes effect only if ``last`` comes with
the payload word that the header's length counts (with the header itself for
length 0). A packet is dropped, counted in ``STATUS.dropped``, and the parser
hunts again when:

* its type is not an input type, or its length differs from the type's;
* ``last`` comes early;
* the counted payload ends without ``last`` (the following words are then
  dropped up to the next header);
* a payload word has bit 31 set (that word is then taken as a new header).

Packets take effect in order of arrival. A register read is answered before
the next packet is taken. A bin read is answered with code 1 at once if
``CTRL.rx_enable`` is 0; otherwise the port waits for the reply from RCLK and
answers with code 2 after 2^20 MCLK cycles without one. The request stays in
the configuration image, so once RCLK runs again it is answered from the next
pass with ``rank_ok`` like any other, unless a newer bin read has replaced it.
Such a late reply is discarded by its tag. It gives no response and is never
taken for a later bin read. ``pkt_in_ready`` is 0 while a response is waiting
to be sent or a bin read is outstanding, and while ``mrst_n`` is asserted,
from the assertion itself.

Output order
~~~~~~~~~~~~

A packet once started on ``pkt_out`` is sent to its end, whatever
``pkt_out_ready`` does. Between packets the next one is, in this order: a
pending read or bin response; a tap request to the partner for the lowest
partner slot that differs from the copy last sent; a status packet, pending
when ``dropped`` or one of the three state bits has changed since the last
status packet.

Registers
---------

Registers are 31 bits wide and live in the MCLK domain. Reads of unused
addresses return 0, and writes to them or to read-only registers are ignored
(the packet still counts as taken). Bits outside the listed fields read 0 and
are not stored, and fields are stored as written (s and the delays are clamped
only where used). A register write reaches the RCLK or TCLK domain through the
crossing of its image, at most 12 MCLK cycles plus 24 cycles of the far clock
after the write's last word is taken, while the far clock runs and the far
end is out of reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (default)
   * - 0x00
     - ``CTRL``
     - rw
     - [0] rx_enable (0), [1] tx_enable (0), [2] search (0), [3] track (0)
   * - 0x01
     - ``LEVEL``
     - rw
     - [7:0] A (32)
   * - 0x02
     - ``EPOCH``
     - rw
     - [3:0] s (4; values below 2 act as 2, above 14 as 14), [11:4] thr_mult
       (8), [19:12] margin (2), [23:20] pshift (3)
   * - 0x10
     - ``STATUS``
     - ro
     - [15:0] dropped packets, which stops at 65535, [16] receive valid
       (``pcs_rx_valid``), [17] receive enabled in RCLK, [18] transmit
       enabled in TCLK
   * - 0x11
     - ``EPOCHS``
     - ro
     - [15:0] epochs ranked since the lane was enabled, 0 while the lane is
       disabled and until the first ranked pass after an enable
   * - 0x12
     - ``MEAN``
     - ro
     - [15:0] M of the last ranked epoch, 0 while the lane is disabled and
       until the first ranked pass after an enable
   * - 0x20 + k
     - ``LTAP[k]``
     - rw
     - manual local tap k: [30] enable, [25:16] d, [11:0] cfull (0)
   * - 0x28 + k
     - ``TXTAP[k]``
     - rw
     - transmit tap k, tap word format (0)
   * - 0x30 + k
     - ``LSLOT[k]``
     - ro
     - local slot k in force: [30] enable, [25:16] d, [11:0] cfull, or 0
       for an empty slot
   * - 0x38 + k
     - ``PSLOT[k]``
     - ro
     - partner slot k, tap word format

k runs from 0 to ``TAPS`` - 1. A delay outside 100 to 611 acts as the nearer
end of that range. Read-only registers show the last status image from RCLK,
except ``STATUS[15:0]``, counted in MCLK, and ``STATUS[18]``, synchronized
from TCLK. The fields from the status image lag the RCLK state by at most
20 MCLK cycles while RCLK runs, and hold their last value while RCLK is in
reset or stopped. ``mrst_n`` clears them to 0 until the next image arrives.

A local slot whose enable is 0 is empty, and ``LSLOT`` reads it as 0 in
every field (*Ubrique-FTE specification*, Placement controller). That holds
for a slot that no pass has placed, one that a pass frees, every slot after
``CTRL.search`` rises, also in the cycle of a pass's apply, and a manual
``LTAP`` entry written with enable 0. Release 1.1, the base design without
ECO 1, read an empty slot as delay 100 and could read an emptied slot with
its old manual delay for an epoch (run 041). The receive path is the same
in both.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A tap request from the partner and a register write to the same ``TXTAP``
  slot take effect in order of arrival; the later one wins.
* A write to ``CTRL`` or ``LTAP`` while a configuration image is in flight is
  carried by the next image; the RCLK side sees the images in order.
* The ranking pass and a manual ``LTAP`` write never meet: manual taps are
  used only with ``search`` = 0.
