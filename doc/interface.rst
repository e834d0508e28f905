Vigevano-QM interface
=====================

This document gives what you see at the ports and registers of ``vqm``, fully
enough to verify the block from it. The internal structure is in the
specification (``doc/plan.rst``).

Ports
-----

Parser bus (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ================================================
Port               Dir    Width  Meaning
=================  =====  =====  ================================================
``in_valid``       in     1      a beat is offered
``in_ready``       out    1      the beat is taken when both are high
``in_data``        in     128    beat data, byte 0 of the beat in bits 7:0
``in_sop``         in     1      first beat of a frame
``in_eop``         in     1      last beat of a frame
``in_bytes``       in     4      valid bytes of the last beat, 0 means 16
``in_stream``      in     8      stream handle, valid with ``in_sop``
``in_dest``        in     8      destination port mask, valid with ``in_sop``
``in_tc``          in     3      traffic class, valid with ``in_sop``
=================  =====  =====  ================================================

A frame is a run of beats from one with ``in_sop`` to one with ``in_eop``;
both are set on a one-beat frame. ``in_bytes`` is read only with ``in_eop``.
The payload of a beat without ``in_eop`` is 16 bytes. ``in_valid`` may fall
between beats. Once ``in_valid`` is high, it stays high and the beat is held
until the beat is taken. ``in_ready`` may fall at any beat, and falls:

* while the core is in reset, and until 259 cycles after ``rst_n`` rises (the
  reset synchronizer and the 256-cycle sweep);
* when the two-entry input buffer is full;
* when the enqueue FIFO inside the block is nearly full, which needs
  multicast frames that bring more than one copy a cycle.

Every frame that is accepted is either sent on every port that it is admitted
to, or dropped and counted. A frame is dropped for the first of these reasons
that applies: size (shorter than 64 bytes, longer than its stream's
``max_size`` or longer than 2,047 bytes), no free cell, meter. Then each
destination is kept when its queue has room and the port's charged cells plus
the frame's cells are within the port's ``CELL_LIMIT``. A frame with no kept
destination is dropped. A frame with ``in_dest`` 0 that passes these checks
is dropped without a count.

Egress bus (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ================================================
Port               Dir    Width  Meaning
=================  =====  =====  ================================================
``out_valid``      out    1      a beat is offered
``out_ready``      in     1      the beat is taken when both are high
``out_data``       out    128    beat data
``out_port``       out    3      egress port of the beat
``out_sop``        out    1      first beat of a frame
``out_eop``        out    1      last beat of a frame
``out_bytes``      out    4      valid bytes of the last beat, 0 means 16
=================  =====  =====  ================================================

Beats of different ports interleave at cell boundaries: a port's cell (up to
four beats) is sent without another port's beat in between. While
``out_valid`` is high and ``out_ready`` low, every output holds. The bytes
of each frame leave exactly as they arrived. ``out_bytes`` is 0 on beats
without ``out_eop``.

Order: the copies on one port that share a queue leave in the order in which
their frames were accepted. Between queues of one port, the head of the
highest traffic class that passes its gate and guard band goes first, and the
higher queue among equal classes. A port finishes its frame before starting
another. Across ports the order is round robin by cell.

MAC credits (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ================================================
Port               Dir    Width  Meaning
=================  =====  =====  ================================================
``credit_return``  in     8      credit of MAC buffer, one bit for each
                                 port
=================  =====  =====  ================================================

Every cycle in which ``credit_return[p]`` is high returns one cell, also in
consecutive cycles. Each port starts with four cells of credit after the core
reset. Reset the MACs with ``rst_n``. After ``rst_n`` falls, a MAC returns no
credit for a cell that it received before. A cell is
sent on a port only with credit, and every cell sent costs one credit. The MAC
must hold at least four cells of each port, return one credit for each cell
once that cell's bytes have left its buffer, and return them in the order in
which the cells arrived. Returning more credits than cells sent is an error of
the MAC.

Time of day (north edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ================================================
Port               Dir    Width  Meaning
=================  =====  =====  ================================================
``tod_ns``         in     32     time of day in ns, modulo 2^32
=================  =====  =====  ================================================

``tod_ns`` must advance by the clock period, give or take one ns, every cycle.
All times in registers compare with it in modular 32-bit arithmetic, so a time
is "reached" when ``tod_ns - time``, read as a signed number, is not negative.

Register port (north edge, ``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ================================================
Port               Dir    Width  Meaning
=================  =====  =====  ================================================
``reg_req``        in     1      request, four-phase
``reg_write``      in     1      1 write, 0 read, held with ``reg_req``
``reg_addr``       in     16     word address, held with ``reg_req``
``reg_wdata``      in     32     write data, held with ``reg_req``
``reg_ack``        out    1      acknowledge
``reg_rdata``      out    32     read data, valid while ``reg_ack`` is high
=================  =====  =====  ================================================

The host raises ``reg_req`` with the other inputs stable, waits for
``reg_ack``, drops ``reg_req`` and waits for ``reg_ack`` to fall before the
next request. An access to a register takes at most 5 ``reg_clk`` cycles from
the edge that samples ``reg_req`` to ``reg_ack``. An access to a table takes
one cycle more, and in addition the table's wait given in `Accesses that
meet`_. ``reg_ack`` stays high as long as
``reg_req`` does, across a core reset too.

Resets and clocks (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ================================================
Port               Dir    Meaning
=================  =====  ================================================
``clk``            in     core clock, 90 MHz
``reg_clk``        in     register clock, 25 MHz, asynchronous to ``clk``
``rst_n``          in     core reset, active low
``reg_rst_n``      in     register-port reset, active low
=================  =====  ================================================

Each reset is asserted asynchronously and must stay low for at least four
``reg_clk`` cycles (160 ns). The two resets may be asserted in any order and
overlap.

===========================  ==========================================================
Event                        Outcome
===========================  ==========================================================
``rst_n`` low                Frames in the block are lost. Every queue is empty, every
                             cell is free, every register of the core and every
                             counter is at its reset value afterwards. ``in_ready``
                             and ``out_valid`` are low. ``reg_ack`` does not rise,
                             except at a ``reg_clk`` edge that the fall of ``rst_n``
                             meets (see below). A frame cut by ``rst_n`` is lost.
                             After the reset the parser starts with a first beat
                             (``in_sop``) and does not offer the rest of the cut
                             frame.
``rst_n`` during a register  An access not yet acknowledged is served after the core
access                       leaves reset, and then acknowledged. An acknowledged one
                             keeps ``reg_ack`` high until ``reg_req`` falls, and is
                             not served again.
``rst_n`` while the done     The core has served the access, and its done level has
level of an access is on     not yet raised ``reg_ack``. The access is served again
its way                      after the core leaves reset, and then acknowledged.
                             Only when the fall of ``rst_n`` meets the ``reg_clk``
                             edge at which ``reg_ack`` would rise can ``reg_ack``
                             still rise at that edge, with the read data served
                             before the reset. That access is not served again, so
                             a register that it wrote holds its reset value
                             afterwards.
``reg_rst_n`` low            ``reg_ack`` is low. A request is ignored. The core keeps
                             forwarding traffic and keeps its registers.
``reg_rst_n`` during an      The access may or may not have been served by the core.
access                       After the reset, the host starts it again.
===========================  ==========================================================

BIST (north edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ================================================
Port               Dir    Width  Meaning
=================  =====  =====  ================================================
``bist_enable``    in     1      the selected macro is driven from the BIST ports
``bist_select``    in     4      macro, see below
``bist_port_b``    in     1      port B of a two-port macro
``bist_addr``      in     11     word address
``bist_wdata``     in     64     write data
``bist_write``     in     1      write this cycle
``bist_read``      in     1      read this cycle
``bist_rdata``     out    64     read data
=================  =====  =====  ================================================

Select 0 to 3 names banks 0 to 3, 4 the stream table, 5 the gate lists, 6 the
cell links, 7 the free-cell FIFO, 8 the descriptor rings and 9 the reference
counts. Other values select nothing. An access is presented in the cycle that
ends with the ``clk`` edge at which ``bist_read`` or ``bist_write`` is sampled
high. The ports are registered at the edge, so
a write or read takes effect two cycles after it is presented, and the read
data appears on ``bist_rdata`` four cycles after the read is presented. Data
and addresses narrower than the ports use their low bits, and ``bist_rdata``
is zero above the macro's width. A read on a select that names nothing gives 0.

BIST overwrites the memories behind traffic. Use it with traffic stopped, and
reset the core afterwards.

Scan (south edge)
~~~~~~~~~~~~~~~~~

=================  =====  =====  ================================================
Port               Dir    Width  Meaning
=================  =====  =====  ================================================
``scan_mode``      in     1      test mode: clock gates open, reset synchronizers
                                 bypassed, macros disabled
``scan_en``        in     1      shift
``scan_in``        in     9      chain inputs, chains 0 to 7 on ``clk``, chain 8
                                 on ``reg_clk``
``scan_out``       out    9      chain outputs
=================  =====  =====  ================================================

In functional use ``scan_mode`` and ``scan_en`` are 0. The chains are stitched
in layout. In the RTL, ``scan_out`` is 0.

Registers
---------

Addresses are word addresses. Reading an address that is not listed gives 0,
and writing it has no effect. Fields not listed read 0. Every register and
counter is cleared or set to its reset value by ``rst_n``.

Global registers
~~~~~~~~~~~~~~~~

=======  ================  ======  ===============  ======================================
Address  Name              Access  Reset            Fields
=======  ================  ======  ===============  ======================================
0x0000   ``REVISION``      RO      0x5651_0001      [31:16] 0x5651, [7:0] revision: 0x01
                                                    in the base, 0x02 after the
                                                    respin (see `Revisions`_)
0x0001   ``STATUS``        RO,     0                [0] stream table sweep running (RO);
                           W1C                      [8] cell refused (W1C), see below
0x0002   ``FREE_CELLS``    RO      1024             [10:0] free cells
0x0003   ``GUARD_MARGIN``  RW      200              [15:0] guard-band margin in ns
0x0004   ``DROP_SIZE``     RO      0                frames dropped for size
0x0005   ``DROP_NOCELL``   RO      0                frames refused for want of a cell
0x0006   ``DROP_METER``    RO      0                frames dropped by the meter
0x0007   ``DROP_QUEUE``    RO      0                copies refused, queue full
0x0008   ``DROP_LIMIT``    RO      0                copies refused, port over its limit
=======  ================  ======  ===============  ======================================

The counters are 32 bits and wrap. ``FREE_CELLS`` is 1024 whenever the block
holds no frame. A frame's cells are freed after it has left every port or been
dropped, at about one cell every two cycles. Once the last frame has left the
egress bus or been dropped, ``FREE_CELLS`` reads 1024 within 2 x C + 24 ``clk``
cycles, where C is 1024 minus the value that ``FREE_CELLS`` held at that time.
With the whole buffer held this is 2,072 cycles (23.0 us at 90 MHz).

Refusal flag
~~~~~~~~~~~~

``STATUS[8]`` is a sticky flag for cells refused because the free-cell FIFO
is empty. It exists from revision 0x02 on. In the base revision (0x01) it
reads 0, and writes to ``STATUS`` have no effect.

=========================================  ===================================
Event                                      Flag afterwards
=========================================  ===================================
A frame is refused for want of a cell      set, in the cycle in which
                                           ``DROP_NOCELL`` counts it
Write to ``STATUS`` with bit 8 at 1        cleared
Write to ``STATUS`` with bit 8 at 0        unchanged
Both in the same cycle                     set
``rst_n`` low                              cleared
=========================================  ===================================

The flag is set by the same event that ``DROP_NOCELL`` counts, so a frame
that is dropped for size first sets neither. When a refusal and a clearing
write meet in one cycle, the set wins. The flag reports an error, and a
refusal that arrives while you clear the flag must not be lost. The flag can
therefore read 1 right after you clear it, and ``DROP_NOCELL`` then shows
the new refusal. To clear the flag, write ``0x100`` to ``STATUS``.

Revisions
~~~~~~~~~

Every revision has the same ports and register map. They differ as follows.

===============  =================  ===================  ==============
Revision         ``REVISION[7:0]``  Guard-band overhead  ``STATUS[8]``
===============  =================  ===================  ==============
base             0x01               0 bytes              reads 0
respin           0x02               20 bytes             refusal flag
===============  =================  ===================  ==============

Port registers
~~~~~~~~~~~~~~

Port p (0 to 7) has its registers at 0x0100 + 16p.

=======  ==================  ======  ===============  ======================================
Offset   Name                Access  Reset            Fields
=======  ==================  ======  ===============  ======================================
0x0      ``PORT_CTRL``       RW      0                [0] ``gate_on``; [2:1] ``speed``:
                                                      0 1 Gb/s, 1 100 Mb/s, 2 and 3 10 Mb/s
0x1      ``GATE_BASE``       RW      0                base time in ns
0x2      ``GATE_CYCLE``      RW      0                cycle time in ns
0x3      ``GATE_LAST``       RW      0                [4:0] index of the last entry
0x4      ``CELL_LIMIT``      RW      1024             [10:0] most cells charged to the port
0x5      ``CLASS_MAP``       RW      see below        [3c+2:3c] queue of class c
0x6      ``PORT_CELLS``      RO      0                [10:0] cells charged to the port
=======  ==================  ======  ===============  ======================================

``CLASS_MAP`` resets to ``class x QUEUES_PER_PORT / 8`` for each class. A value
of ``QUEUES_PER_PORT`` or more is taken as the port's last queue.

Change ``GATE_BASE``, ``GATE_CYCLE``, ``GATE_LAST`` and the port's gate list
only while ``gate_on`` is 0. Setting ``gate_on`` starts the schedule: every
class of the port is closed until ``GATE_BASE`` is reached, then entry 0
starts. Clearing ``gate_on`` opens every class of the port without a guard
band within 65 cycles. ``speed`` sets the guard band's byte time. After a
write of ``speed`` the port starts no new frame until every head of the port
is judged at the new speed, within ``QUEUES_PER_PORT`` + 3 cycles (11 at eight
queues a port). Each enqueue into an empty queue, and each head of a
lower-numbered queue that waits to be judged, adds one cycle. A change of
``CLASS_MAP`` applies to frames whose verdict comes later. Copies already
queued stay in their queue.

Tables
~~~~~~

==================  ======  ====================================================
Address             Access  Contents
==================  ======  ====================================================
0x1000 + 2s + h     RW      stream s (0 to 255), half h: h = 0 bits 31:0,
                            h = 1 bits 63:32 of the entry
0x2000 + 32p + e    RW      gate-list entry e (0 to 31) of port p
==================  ======  ====================================================

Stream entry fields, in bits of the 64-bit entry:

=======  ==============  =============================================
Bits     Field           Meaning
=======  ==============  =============================================
10:0     ``max_size``    longest frame admitted, in bytes
11       ``meter_on``    the token-bucket meter is applied
21:12    ``rate``        tokens added per tick (bytes per 1,024 ns)
35:22    ``burst``       bucket size in bytes
49:36    ``tokens``      tokens held at ``stamp``
63:50    ``stamp``       tick of the last update, ``tod_ns[23:10]``
=======  ==============  =============================================

After every core reset each entry holds ``max_size`` = 2,047 and zero
elsewhere. A core reset keeps the gate lists. A frame of stream s in tick t
sees

``refill = min(burst, tokens + rate x ((t - stamp) mod 2^14))``

and is dropped by the meter when ``meter_on`` is set and ``refill`` is below
its length. An admitted frame with the meter on leaves ``tokens = refill -
length`` and ``stamp = t``. A dropped frame leaves the entry unchanged. A
frame sees the charge of every earlier admitted frame of its stream, however
close they follow each other. The meter never writes bits 35:0, so a register
write of the lower half or of ``burst`` is kept. A register write of the upper
half that lands between two frames of the stream replaces the meter state.

Gate-list entry fields:

=======  ============  ===============================================
Bits     Field         Meaning
=======  ============  ===============================================
23:0     ``interval``  length of the entry in ns
31:24    ``gates``     gate of classes 7 to 0, 1 = open
=======  ============  ===============================================

Schedule and guard band
~~~~~~~~~~~~~~~~~~~~~~~

With ``gate_on`` set, entry 0 starts when ``GATE_BASE`` is reached. Entry j
ends ``interval`` ns after it starts, and the next entry starts then. Entry
``GATE_LAST`` ends when the cycle ends, ``GATE_CYCLE`` ns after the cycle
started, and the next cycle starts with entry 0. ``GATE_CYCLE`` must be at
least the sum of the intervals.

A frame of class c on port p may start only while the gate of c is open, and
only when its end, counted as below, is at or before the time at which the
gate of c next closes. A class that is open in every entry has no closing
time and passes. Frames of a port whose ``gate_on`` is 0 always pass.

The block counts the end of a frame as

``now + GUARD_MARGIN + backlog x byte_time + (length + overhead) x byte_time``

where ``backlog`` is 64 bytes for each cell sent on the port and not credited
back, plus 20 bytes for each frame whose last cell is among them, and
``overhead`` is 0 in the base revision and 20 from revision 0x02 on. The byte time
is 8 ns at 1 Gb/s, 80 ns at 100 Mb/s and 800 ns at 10 Mb/s. ``GUARD_MARGIN``
must cover the block's own delay from the decision to the first beat on the
bus (about 100 ns with ``out_ready`` high) and the MAC's delay from its buffer
to the wire. In the base revision the head frame's own preamble, start delimiter
and gap (20 bytes) are not counted, so the gate intervals or ``GUARD_MARGIN``
must allow for them at the port's byte time (160 ns at 1 Gb/s, 1,600 ns at
100 Mb/s).

Gate control reads each port's list ahead of time, in list scans that share
the gate-list RAM with the other ports and the register port. Every scan moves
the port to the entry that holds ``tod_ns``, skipping each entry that has
already ended, also across the wrap into the next cycle. With 32 entries on
every port, a port leaves each entry at most 325 cycles (3,611 ns at 11.111 ns)
after the entry ends, and this lag does not add up over entries. An entry
starts without delay when the port entered the entry before it at least 293
cycles (3,256 ns) earlier. Within the lag, and for the same time after a window
end that a scan had to cut short, a class that the list opens can count as
closed, so frames that would fit wait. While ``tod_ns`` runs without a step,
a class never counts as open after the time at which the list closes it.

A port enabled with a ``GATE_BASE`` inside the last entry of its list, or
moved by a forward step of ``tod_ns`` shorter than a cycle, skips entries in
its scan and can be given a window end that falls short of the true one. The
end given is one cycle after the start of the first entry that the scan read
(the cycle end, for a ``GATE_BASE`` inside the last entry), where the window
runs on past it. The next scan finds the later end and the class is sent
again, so a frame that fits the rest of the window starts within the bound
above, counted from the end that was cut short.

The bound holds for a ``GATE_CYCLE`` of 3,611 ns or more. A ``GATE_BASE`` less
than one cycle in the past starts the port in the entry that holds ``tod_ns``.
With a shorter cycle, a ``GATE_BASE`` more than one cycle in the past, or after
a forward step of ``tod_ns``, the port moves by one cycle per scan, with its
timed classes closed, until it is within one cycle of ``tod_ns``. After a
backward step, the port stays in its entry until ``tod_ns`` reaches that
entry's end again. After a step of ``tod_ns`` larger than a cycle, clear and set
``gate_on`` with a new ``GATE_BASE``.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Register access to a table and traffic on that table
     - Traffic goes first. The access waits for a free cycle, at most 288
       ``clk`` cycles on the gate lists (one 36-cycle scan of each port) and
       2 on the stream table. The stream-table bound holds while every frame
       on the parser bus has at least four beats, since the first beat of each
       frame reads the table. After a core reset the stream table is also
       held by the sweep.
   * - Gate-list write while the port steps its list
     - Allowed only with ``gate_on`` at 0. With it set, every scan after the
       write reads the new entry, and states and window ends found from the old
       entry stay in force until the port has passed them, so a class can stay
       open until a time that only the old entry gives.
   * - Meter write-back and a register write of the same stream entry
     - The write-back changes bits 63:36 only. The later of the two wins on
       bits 63:36.
   * - Enqueue and dequeue on one queue in the same cycle
     - Both are served in the cycle. A frame enqueued into an empty queue can
       be dequeued two cycles later.
   * - Reference-count updates of two copies that share a count word
     - Served one after the other, with no count lost.
   * - Register access and ``rst_n``
     - See `Resets and clocks (north edge)`_.
   * - Register access and ``reg_rst_n``
     - See `Resets and clocks (north edge)`_.
   * - Refusal of a cell and a write of one to ``STATUS[8]`` in the same cycle
     - The refusal flag is set (revision 0x02). See `Refusal flag`_.
   * - BIST and traffic
     - Not allowed. BIST wins the macro.
