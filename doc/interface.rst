.. ------------------------------------------------------------------
.. interface.rst: ports, registers and collision outcomes
.. ------------------------------------------------------------------

=====================================
curlew-lre interface specification
=====================================

1 Ports
=======

Every port is listed below by interface. Direction is seen from the
engine. Ports of the foreground and media interfaces are timed against
the core clock, and AHB ports against ``hclk``.

1.1 Clocks, resets and control (west edge)
------------------------------------------

====================  =====  =====  ========================================================
Port                  Dir    Width  Function
====================  =====  =====  ========================================================
``clk_pll_a``         in     1      PLL A clock, 1.2 GHz
``clk_pll_b``         in     1      PLL B clock, 800 MHz
``hclk``              in     1      fabric clock, 400 MHz
``scan_clk``          in     1      tester clock, 100 MHz
``clk_rst_n``         in     1      power-on reset of the clock mux, low active
``core_rst_n``        in     1      core reset, low active
``rate_sel``          in     1      0 selects PLL A, 1 selects PLL B; asynchronous
``core_clk_out``      out    1      the core clock, forwarded to the neighbours
====================  =====  =====  ========================================================

1.2 Foreground request (north edge)
-----------------------------------

==================  ===  =====  ==============================================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================================
``fg_req_valid``    in   1      a request is offered
``fg_req_ready``    out  1      the engine takes the request at this edge if valid is high
``fg_req_write``    in   1      1 write, 0 read
``fg_req_addr``     in   34     line address
``fg_req_tag``      in   8      host tag, returned with read data, unique among the host's
                                outstanding reads
``fg_req_data``     in   256    write data, ignored for a read
``fg_req_ecc``      in   32     write ECC, four SEC-DED check bytes
==================  ===  =====  ==============================================================

1.3 Foreground read return (north edge)
---------------------------------------

==================  ===  =====  ==============================================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================================
``fg_rsp_valid``    out  1      read data is offered
``fg_rsp_ready``    in   1      the host takes the data at this edge if valid is high
``fg_rsp_tag``      out  8      host tag of the read
``fg_rsp_data``     out  256    read data, as the media returned it
``fg_rsp_ecc``      out  32     read ECC, as the media returned it
==================  ===  =====  ==============================================================

1.4 Media command (south edge)
------------------------------

==================  ===  =====  ==============================================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================================
``mem_cmd_valid``   out  1      a command is offered
``mem_cmd_ready``   in   1      the media takes the command at this edge if valid is high
``mem_cmd_write``   out  1      1 write, 0 read
``mem_cmd_addr``    out  34     line address
``mem_cmd_tag``     out  9      read tag: bit 8 is 0 for a host read, 1 for a walker read;
                                0 for a write
``mem_cmd_data``    out  256    write data, 0 for a read
``mem_cmd_ecc``     out  32     write ECC, 0 for a read
==================  ===  =====  ==============================================================

1.5 Media read return (south edge)
----------------------------------

==================  ===  =====  ==============================================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================================
``mem_rsp_valid``   in   1      read data is offered
``mem_rsp_ready``   out  1      the engine takes the data at this edge if valid is high
``mem_rsp_tag``     in   9      the tag of the read
``mem_rsp_data``    in   256    read data
``mem_rsp_ecc``     in   32     read ECC
==================  ===  =====  ==============================================================

1.6 AHB-Lite slave (east edge)
------------------------------

The AHB-Lite port follows the AMBA 3 AHB-Lite protocol as a slave with
``ahb_hsel``. Its ports are ``ahb_hsel``, ``ahb_haddr[11:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready`` and ``ahb_hwdata[31:0]``
as inputs, ``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and ``ahb_hresp`` as
outputs, ``ahb_irq`` as the interrupt output and ``hresetn`` as the fabric
reset, low active.

Every access is a single 32-bit word. The slave does not read
``ahb_haddr[1:0]``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` or
``ahb_htrans[0]``, so a burst is served as a run of single transfers and
every protection and lock type is served alike.

Section 8.4 of the specification gives the slave's outputs while
``hresetn`` is low, its release and the limits of both, and section 9
gives the response to other transfer sizes and the behaviour of
``ahb_irq``.

1.7 Scan (east edge)
--------------------

=================  ===  =====  ==============================================================
Port               Dir  Width  Function
=================  ===  =====  ==============================================================
``test_mode``      in   1      1 selects ``scan_clk`` for the core and fabric clocks
``scan_en``        in   1      1 shifts the scan chains
``scan_in``        in   16     chain inputs
``scan_out``       out  16     chain outputs; 0 in the RTL
=================  ===  =====  ==============================================================

2 Transfers
===========

Every valid/ready port moves one beat at an edge where valid and ready are
both high. A valid output, once high, stays high with its payload held
until the transfer. The neighbours' valid signals follow the same rule. A
ready output may fall without a transfer. Each port can move a beat in
every cycle.

Without contention, a host request taken at edge 0 has its first media
command taken at edge 7 when ``mem_cmd_ready`` is high from edge 6. For a
write that is the data beat, for a read the read. The read data appears at
``fg_rsp_valid`` at most two cycles after the media returns it, when the
return path is not backpressured.

A stream of host reads runs at one beat per cycle on all four data ports.
A host write costs two media beats when logged and up to three more when
replayed, so host writes run at most at half a beat per cycle.

3 Registers
===========

The registers below are 32 bits wide at word offsets in ``ahb_haddr``.
Unlisted offsets read 0 and ignore writes, with an OKAY response. "W0"
means that any write clears the register to zero.

=======  ====================  ======  ============  ==================================================
Offset   Name                  Access  Reset         Function
=======  ====================  ======  ============  ==================================================
0x000    ``ID``                RO      0x4C524501    identification
0x004    ``CTRL``              W       0             bit 0 ``START``: writing 1 while closed starts the
                                                     recovery walk; reads 0
0x008    ``STATUS``            RO      0x4           bit 0 ``OPEN``, bit 1 ``RECOVERING``, bit 2
                                                     ``WALK_EMPTY`` (head equals tail), bit 3
                                                     ``CONFLICT_WAITING`` (any request waits), bit 4
                                                     ``CHECKPOINT_FOUND``
0x00C    ``PACE``              RW      0             bits 15:0, added to the pace accumulator each cycle
0x010    ``LOG_BASE_LO``       RW      0             bits 31:0 of ``LOG_BASE``; writable while closed
0x014    ``LOG_BASE_HI``       RW      0             bits 1:0 hold bits 33:32 of ``LOG_BASE``
0x018    ``LOG_SIZE``          RW      9             bits 4:0, log2 of ``LOG_SIZE``; a value outside 9 to
                                                     20 is stored as 9
0x01C    ``LOG_HEAD``          RW      0             recovery start when no checkpoint is found
0x020    ``HEAD``              RO      0             oldest record not retired
0x024    ``TAIL``              RO      0             next sequence number to allocate
0x028    ``SAVED_HEAD``        RO      0             head held by the last accepted checkpoint
0x02C    ``CRC_ERRORS``        RO, W0  0             records that failed a check in normal operation,
                                                     saturating
0x030    ``CRC_ERR_ADDR_LO``   RO      0             bits 31:0 of the last such record's home line
0x034    ``CRC_ERR_ADDR_HI``   RO      0             bits 1:0 hold bits 33:32
0x038    ``CRC_ERR_SEQ``       RO      0             the last such record's sequence number
0x03C    ``ECC_CORRECTED``     RO, W0  0             words corrected on walker returns, saturating
0x040    ``ECC_POISONED``      RO, W0  0             words written home under the poison code,
                                                     saturating
0x044    ``IRQ_STATUS``        W1C     0             bit 0 CRC error, bit 1 recovery done, bit 2 poison
                                                     (a word written home under the poison code)
0x048    ``IRQ_ENABLE``        RW      0             bits 2:0 enable the status bits onto ``ahb_irq``
0x04C    ``RECOVERY_END``      RO      0             number of the record that ended the last recovery
=======  ====================  ======  ============  ==================================================

An access takes effect in the core once, in the order of the AHB
transfers. A read returns the value in the core when the handshake reaches
it. A record's counts and its error record change before its home write
is offered to the media port.

4 Collisions and their outcomes
===============================

The table below gives the outcome wherever requests can meet on one line
or resource. Where the order is free, the table says so, and a testbench
must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Host write then host read of one line, any spacing
     - The read returns the write's data, from the log until the record's
       clear is decided and from home after that.
   * - Host read then host write of one line
     - The read returns the data before the write.
   * - Two host writes to one line
     - Both are logged in order. The older is replayed or skipped as
       superseded, and the home line ends with the newer data.
   * - Replay of a record and a host write to its line
     - The clear takes effect only if the entry still holds the replayed
       number. The new write's entry survives, and its record is replayed
       later.
   * - Replay of a record and a host read of its line
     - The read returns the record's data whether it reads the log or home.
       Which copy it reads is free.
   * - Writes to three lines on one set (hash conflict)
     - With both ways holding other lines, the third write moves to the
       conflict queue and leaves a no-op record. Its later retry takes a new number and is logged once. Its
       position relative to requests to other indices is free.
   * - Requests to an index with a waiting request
     - They join the conflict queue behind it and keep their order, reads
       included. Requests to other indices pass them.
   * - Conflict queue full
     - ``fg_req_ready`` falls while the waiting requests and the requests
       not yet decided could fill the eight entries, and always while four
       wait. Under a stream it can fall with two or three waiting.
   * - Walk queue full or log full
     - ``fg_req_ready`` stays low while 512 records are unreplayed, or while
       the tail is ``LOG_SIZE`` past the saved head. ``PACE`` = 0 with no
       waiting write then holds the port until ``PACE`` is raised.
   * - Log wrap
     - Record ``s`` reuses the slot of record ``s - LOG_SIZE`` only after a
       checkpoint past that record has been accepted.
   * - Tracker full
     - Not reachable. A table write lives two cycles in the tracker and a
       slice decides one lookup a cycle, so at most two of its four entries
       are in use.
   * - Line-buffer slots
     - The walker takes no record more than 127 past the head, and waits for
       the head to move.
   * - Media returns out of order
     - Host read data is returned in media return order. Walker returns land
       in their slot whatever their order.
   * - Foreground and replay at the media port
     - Section 7.1 of the specification; the interleaving of the two streams
       is otherwise free.
   * - ``PACE`` = 0
     - The walk stops unless the conflict queue holds a write, in which case
       the walker runs at full speed until it is empty.
   * - A CRC or marker mismatch in normal operation
     - The home line is written with the poison code on every word, the entry
       is cleared, ``CRC_ERRORS`` counts, and the line and number are
       recorded. ``ECC_POISONED`` counts the four words, and ``IRQ_STATUS``
       bits 0 and 2 are set. The walk goes on.
   * - An uncorrectable word on a walker return
     - The word is written home with the poison code, ``ECC_POISONED`` counts
       it and ``IRQ_STATUS`` bit 2 is set.
   * - AHB access while the core is in reset
     - ERROR response, no effect.
   * - AHB access during a rate switch
     - Wait states until the core clock runs again.
