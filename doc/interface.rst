Hop retimer interface
=====================

This document gives everything that is seen at the ports and registers of
``hop_retimer``, and the partition ports that the top connects. Formats,
pipeline and resets are those of the specification.

Top ports
---------

All ``clk`` ports are timed against ``clk`` and sampled or driven by a
register in the block (the link ports and the schedule count by registers in
the partitions, behind a port buffer at the top).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 0.709 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active, at least 300 ``clk`` cycles
   * - ``mgmt_clk``
     - in
     - 1
     - 
     - register port clock, 5.0 ns
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - register port reset, low active, at least 8 ``mgmt_clk`` cycles
   * - ``link_xm_rx_valid``, ``link_xp_rx_valid``, ``link_ym_rx_valid``,
       ``link_yp_rx_valid``
     - in
     - 1
     - clk
     - a flit is on the link's ``rx_flit``
   * - ``link_xm_rx_flit`` (and xp, ym, yp)
     - in
     - 1088
     - clk
     - incoming flit
   * - ``link_xm_tx_valid`` (and xp, ym, yp)
     - out
     - 1
     - clk
     - a flit is on the link's ``tx_flit``
   * - ``link_xm_tx_flit`` (and xp, ym, yp)
     - out
     - 1088
     - clk
     - outgoing flit, holds its last value while ``tx_valid`` is low, through
       a core reset too
   * - ``inject_valid``
     - in
     - 1
     - clk
     - an inject flit is on ``inject_flit``
   * - ``inject_port``
     - in
     - 2
     - clk
     - link code of the inject flit (0 X+, 1 X-, 2 Y+, 3 Y-)
   * - ``inject_flit``
     - in
     - 1088
     - clk
     - inject flit
   * - ``eject_valid``
     - out
     - 1
     - clk
     - a flit is on ``eject_flit``
   * - ``eject_flit``
     - out
     - 1088
     - clk
     - ejected flit, holds its last value while ``eject_valid`` is low,
       through a core reset too
   * - ``sched_count``
     - in
     - 32
     - clk
     - schedule count, expected to advance by one every cycle
   * - ``reg_req``
     - in
     - 1
     - mgmt_clk
     - register request
   * - ``reg_write``
     - in
     - 1
     - mgmt_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - mgmt_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - mgmt_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - mgmt_clk
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - mgmt_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in mode ``func``
   * - ``test_mode``
     - in
     - 1
     - 
     - bypasses the reset synchronizers, 0 in mode ``func``
   * - ``scan_in``
     - in
     - 40
     - 
     - chain inputs: 7:0 ``u_port_xm``, 15:8 ``u_port_xp``, 23:16
       ``u_port_ym``, 31:24 ``u_port_yp``, 38:32 top ``clk``, 39 top
       ``mgmt_clk``
   * - ``scan_out``
     - out
     - 40
     - 
     - chain outputs, in the same order. The partitions' chains (31:0) read
       0 while ``scan_en`` is low, and their inputs are ignored then.

After ``rst_n`` falls, ``eject_valid`` is low from the third ``clk`` edge and
``tx_valid`` from the fourth, because each partition takes a registered copy
of the synchronized reset. Both stay low until a flit leaves after the block
is ready. ``reg_ack`` falls within four ``mgmt_clk`` edges of a core reset
and within three of a management reset, and stays low while either is
asserted.

Register port
-------------

``reg_addr`` is a word address. A read of an address that is not listed
returns zero, and a write to it, or to a read-only register, is ignored. Every
register reads zero in the bits that are not listed. An access completes with
``reg_ack`` whatever its address. For a write, ``reg_rdata`` gives the
top register's value before the write, and zero for a partition register.
When the block is ready and idle, ``reg_ack`` rises at the third ``mgmt_clk``
edge after the edge that samples ``reg_req`` for a top register, and at the
third or fourth for a partition register, as the phase between the clocks
falls. Addresses 0x1000 to 0x13FF, listed or not, take the partition
latency, and every other address the top's. A request sampled before the
third ``mgmt_clk`` edge after the one at which ``reg_ack`` fell is taken at
that edge, and the latency counts from it.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ID
     - RO
     - 31:0 = 0x4852_0001
   * - 0x0001
     - STATUS
     - RO, W1C
     - 0 READY (RO): out of core reset, both sweeps done. 1 LEDGER_SAT: B0
       only (W1C); reads 0 in A0
   * - 0x0002
     - LEDGER_CMD
     - RW
     - write: 9:0 stream, 13:12 operation (0 none, 1 read, 2 clear, 3 write).
       read: 9:0 and 13:12 of the last command, 31 BUSY
   * - 0x0003
     - LEDGER_DATA_LO
     - RW
     - ledger entry bits 31:0 (slack sum): the value for a write command, the
       result of a read command
   * - 0x0004
     - LEDGER_DATA_HI
     - RW
     - ledger entry bits 63:32 (flit count)
   * - 0x0010 to 0x0014
     - CONFLICT_0 to CONFLICT_4
     - RO, write clears
     - flits dropped at crossbar output 0 (X+) to 4 (eject) for a lost
       priority
   * - 0x0015
     - INJECT_FLITS
     - RO, write clears
     - inject flits registered at the inject port, including those that lose
       at the crossbar
   * - 0x0016
     - EJECT_FLITS
     - RO, write clears
     - flits driven on the eject port
   * - 0x0017
     - EJECT_CORRECTED
     - RO, write clears
     - corrected words of the ejected flits
   * - 0x0018
     - EJECT_UNCORRECTABLE
     - RO, write clears
     - flits dropped at eject for an uncorrectable word

Partition registers
~~~~~~~~~~~~~~~~~~~

The registers of the partition that drives output code c lie at
0x1000 + 0x100 c: 0x1000 ``u_port_xp``, 0x1100 ``u_port_xm``, 0x1200
``u_port_yp``, 0x1300 ``u_port_ym``. The offsets below are the partition's
``cfg_addr``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x00
     - TABLE_CMD
     - RW
     - write: 9:0 stream, 16 operation (0 read, 1 write). read: 9:0 and 16 of
       the last command, 31 BUSY
   * - 0x01
     - TABLE_DATA
     - RW
     - entry for a write command, result of a read command
   * - 0x02
     - ERR_INJECT
     - RW
     - 10:0 codeword bit A, 11 enable A, 22:12 codeword bit B, 23 enable B
   * - 0x08
     - RX_FLITS
     - RO, write clears
     - flits taken from the link
   * - 0x09
     - PLACED
     - RO, write clears
     - flits placed in the wheel
   * - 0x0A
     - DROP_LATE
     - RO, write clears
     - late drops
   * - 0x0B
     - DROP_EARLY
     - RO, write clears
     - early drops
   * - 0x0C
     - DROP_ROUTE
     - RO, write clears
     - route-error drops
   * - 0x0D
     - DROP_INVALID
     - RO, write clears
     - invalid-entry drops
   * - 0x0E
     - DROP_FULL
     - RO, write clears
     - slot-full drops
   * - 0x0F
     - TX_FLITS
     - RO, write clears
     - flits driven on the link
   * - 0x10
     - CORRECTED
     - RO, write clears
     - corrected words of the flits that left on the link
   * - 0x11
     - UNCORRECTABLE
     - RO, write clears
     - flits dropped at egress for an uncorrectable word

Counters are 32 bits wide and saturate at all ones. Every counter, command and
data register is zero after a core reset.

Table and ledger access
~~~~~~~~~~~~~~~~~~~~~~~

A write to TABLE_CMD starts a table access and sets BUSY. A write command
stores TABLE_DATA in the entry. A read command loads TABLE_DATA with the entry.
BUSY clears when the access is done. The ledger works the same way through
LEDGER_CMD, LEDGER_DATA_LO and LEDGER_DATA_HI, and a clear command writes a
zero entry. A clear leaves both data registers unchanged. A ledger command
with operation 0 is ignored entirely, and the read value of LEDGER_CMD keeps
the last command that was taken. While BUSY is set, writes to the command
register and both data registers are ignored. Software polls BUSY before it
reads the result or starts the next command.

Error injection
~~~~~~~~~~~~~~~

A write to ERR_INJECT with either enable set arms the injection. The next flit
that the partition places in its wheel is stored with codeword bit A inverted
(if enable A) and bit B inverted (if enable B), and both enables then clear,
at the place edge of that flit. A bit number above 1,234 changes nothing. Bit
B equal to bit A with both enabled cancels it, and the flit is stored
unchanged. Codeword bits are numbered as in
the specification's SEC-DED codeword section.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Table access and a lookup in the same cycle
     - The lookup goes first. The access takes the next cycle in which no flit
       is looked up, so under a flit every cycle it waits and BUSY stays set.
   * - Table write and a lookup of the same stream
     - A lookup that reads the table at an edge before the write sees the old
       entry, one at the write's edge or later sees the new entry.
   * - Ledger read, clear or write and an eject update
     - The eject enters the pipeline first. The command enters in the next
       cycle with no eject request, and under an eject every cycle it waits and
       BUSY stays set.
   * - Two ejects of one stream, in consecutive cycles or close together
     - Both are added, in the order of the eject port, by forwarding. No
       update is lost and none stalls.
   * - Ledger clear or write and an eject of the same stream in flight
     - The operations take effect in the order in which they entered the
       pipeline. A clear after an eject that is still in flight gives zero,
       and an eject after a clear gives that eject's slack alone.
   * - Ledger field saturation
     - The field stays at all ones. B0 sets LEDGER_SAT.
   * - LEDGER_SAT clear and a new saturation in the same cycle (B0)
     - The bit stays set.
   * - Counter clear and an increment in the same cycle
     - The clear wins, and the increment of that cycle is lost.
   * - ERR_INJECT write and the use of an armed injection in the same cycle
     - The flit of that cycle takes the old armed value. The written value is
       armed for the next flit.
   * - Two flits for one output in one cycle
     - The first source in the crossbar's priority order leaves, each other is
       dropped and counted in that output's CONFLICT counter.
   * - Two flits for one slot
     - The second takes the other way if the first holds a different output,
       else it is dropped as slot full.
   * - Register access during a core reset
     - No acknowledge until the block is ready. The access is then performed.
   * - A new request after a core reset has cut an acknowledged access
     - If ``reg_req`` was still high when ``reg_ack`` fell, the cut access is
       repeated once the block is ready, with a second ``reg_ack`` only if
       ``reg_req`` is still high then. If ``reg_req`` fell while ``reg_ack``
       was high, the access is complete and is not repeated. The new request
       waits for any repeat and is then performed and acknowledged with its
       own ``reg_rdata``.
   * - Register access during a management reset
     - ``reg_ack`` stays low. An access that was open at the reset may or may
       not take effect.
   * - Flits and inject flits during a core reset or sweep
     - Ignored and not counted.

Partition ports
---------------

The partition ``hop_port`` is placed four times. Its ports are all on
``clk``. The top ties ``link_id`` of each copy to its link code.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and the top's synchronized core reset (low active, synchronous)
   * - ``link_id``
     - in
     - 2
     - link code of this copy, static
   * - ``rx_valid``, ``rx_flit``
     - in
     - 1, 1088
     - link input
   * - ``tx_valid``, ``tx_flit``
     - out
     - 1, 1088
     - link output
   * - ``sched_count``
     - in
     - 32
     - schedule count
   * - ``xb_out_next_valid``
     - out
     - 2
     - read-stage valid, one a way, one cycle ahead of ``xb_out_code``
   * - ``xb_out_next_dest``
     - out
     - 6
     - read-stage output code, 3 bits a way (way w in bits 3w+2:3w), zero for
       an empty way
   * - ``xb_out_code``
     - out
     - 2470
     - codeword, 1,235 bits a way (way w in bits 1235w+1234:1235w)
   * - ``xb_in_next_valid``
     - in
     - 1
     - valid of the codeword from the crossbar, one cycle ahead of
       ``xb_in_code``
   * - ``xb_in_code``
     - in
     - 1235
     - codeword from the crossbar to the egress
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - register bus request, one cycle per access
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - register bus acknowledge, one cycle, with read data
   * - ``ready``
     - out
     - 1
     - out of reset and the table sweep done
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains

The top raises ``cfg_req`` for one cycle and waits for ``cfg_ack`` before the
next request. The partition answers one to three cycles after it registers the
request.
