Vigevano-QM specification
=========================

Vigevano-QM is the shared-buffer queue manager of an eight-port TSN Ethernet
switch. Frames arrive from the parser on a 128-bit bus, are stored in 64-byte
cells, wait in egress queues and leave on a 128-bit bus to the transmit MACs
when their port has credit and the gate of their traffic class is open. The
block is one flat level, ``vqm``, in IHP SG13G2, clocked at 90 MHz. This
document is the specification: it fixes the units, the pipeline, the memory
layouts, the clocking and the floorplan. The ports and registers are in the
interface specification (``doc/interface.rst``).

Sizes
-----

===============================  =========================================
Item                             Value
===============================  =========================================
Ports                            8
Traffic classes                  8 (0 lowest, 7 highest)
``QUEUES_PER_PORT`` (Q)          4 (8 planned, 4 to 8 accepted)
Queues                           8 x Q, queue q = port x Q + queue in port
Cells                            1,024 of 64 bytes (64 KB)
Ring length R per queue          1024 / (8 x Q) rounded down to a power of
                                 two: 16 for Q = 5 to 8, 32 for Q = 4
Queue capacity                   R frames (the head copy and R - 1 ring
                                 entries)
Frame length                     64 to 2,047 bytes
Streams                          256
Gate-list entries                32 per port
MAC credits                      4 cells per port after reset
===============================  =========================================

A frame of L bytes uses ``ceil(L / 64)`` cells and ``ceil(L / 16)`` beats.

Units
-----

The block has these modules, one per file in ``rtl/``.

=====================  ====================================================
Module                 Function
=====================  ====================================================
``vqm``                Top level. Wires the units and the wrappers only.
``ingress_write``      Input register and skid buffer, cell allocation,
                       link writes, the four banks and their write slots.
``stream_filter``      Stream table, size check, token-bucket meter,
                       destination room and port limits, the verdict.
``queue_engine``       Queue state and head copies, descriptor rings,
                       guard-band comparators, free-cell FIFO and
                       prefetch, reference counts, free walker.
``gate_control``       Gate-list stepping and read-ahead, window ends,
                       time-of-day edge register.
``egress_pick``        Credits, MAC backlog and guard-band start times,
                       per-port class pick, round robin across ports.
``egress_read``        Bank read slots, capture flops, output skid
                       buffer, egress bus.
``register_port``      ``reg_clk`` side of the register port.
``register_file``      ``clk`` side: registers, counters, table access.
``bist_access``        BIST edge registers and macro selection.
``bank_ram``,          Wrappers, one per macro type, with ``*_DLY`` tied
``stream_ram``,        to 1 and the BIST pins brought out.
``gate_ram``,
``link_ram``,
``count_ram``
``clock_gate``         Wrapper of ``sg13g2_slgcp_1``.
``sync_bit``           Two-flop synchronizer.
``reset_sync``         Reset synchronizer with scan bypass.
``eco_const``          ECO constant built from tie cells.
=====================  ====================================================

Memories
--------

================  ======================================  ==================  =========================
Memory            Macro                                   Owner               Ports used
================  ======================================  ==================  =========================
Banks 0 to 3      ``RM_IHPSG13_1P_2048x64_c2_bm_bist``    ``ingress_write``   one, shared by write and
                                                                              read slots
Stream table      ``RM_IHPSG13_1P_256x64_c2_bm_bist``     ``stream_filter``   one
Gate lists        ``RM_IHPSG13_1P_256x32_c2_bm_bist``     ``gate_control``    one
Cell links        ``RM_IHPSG13_2P_1024x32_c2_bm_bist``    ``queue_engine``    A write, B read
Free-cell FIFO    ``RM_IHPSG13_2P_1024x32_c2_bm_bist``    ``queue_engine``    A write, B read
Descriptor rings  ``RM_IHPSG13_2P_1024x32_c2_bm_bist``    ``queue_engine``    A write, B read
Reference counts  ``RM_IHPSG13_2P_256x16_c2_bm_bist``     ``queue_engine``    A write, B read
================  ======================================  ==================  =========================

Every read is synchronous. The address is registered at the macro pins, the
macro samples it at the next clock edge, and the data is captured by a flop at
the output one cycle later. At the slow corner the bank clock-to-output is
9.0 ns, the two-port 1024x32 7.4 ns and the 256-word macros about 5.2 ns, so
no logic sits between a macro output and its capture flop. The macro holds its
output between reads.

The banks, the stream table and the gate lists hold random data after power-up.
The stream table is cleared by an initialization sweep after every core reset
(256 cycles, see `Stream filter`_). The gate lists are only read once the host
has written them and enabled the port. The ring, link and count macros are
written before they are read by construction.

Bank layout
~~~~~~~~~~~

Cell c holds beats 0 to 3 of its 64 bytes. Beat k of a cell is stored in bank
pair ``k mod 2`` at word ``2c + k div 2``. Pair 0 is banks 0 and 1, pair 1 is
banks 2 and 3. Banks 0 and 2 hold data bits 63:0, banks 1 and 3 bits 127:64.

A free-running phase register, cleared by the core reset, toggles every cycle.
With the phase at 0, pair 0 may be written and pair 1 read. With the phase at
1, pair 1 may be written and pair 0 read. Consecutive beats alternate pairs,
so a frame streams at one beat per cycle once its first beat has found its
slot. A beat waits at most one cycle. A frame whose last beat goes to pair 0
costs the next frame one slot.

Descriptor layout
~~~~~~~~~~~~~~~~~

A descriptor names one queued frame copy.

=======  ============  ===============================================
Bits     Field         Meaning
=======  ============  ===============================================
9:0      ``cell``      first cell of the frame
20:10    ``length``    frame length in bytes
23:21    ``class``     traffic class of the frame
31:24    (zero)        written as 0
=======  ============  ===============================================

Queue q owns descriptor words ``q x R`` to ``q x R + R - 1``.

Link words hold the next cell in bits 9:0. Free-FIFO words hold a free cell in
bits 9:0. Reference-count word w holds the counts of the frames whose first
cell is ``4w`` to ``4w + 3``, one nibble each, cell ``4w + n`` in bits
``4n + 3`` to ``4n``.

Stream table entry
~~~~~~~~~~~~~~~~~~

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

The initialization sweep writes ``max_size`` = 2,047 and zero elsewhere.

Gate-list entry
~~~~~~~~~~~~~~~

=======  ============  ===============================================
Bits     Field         Meaning
=======  ============  ===============================================
23:0     ``interval``  length of the entry in ns
31:24    ``gates``     gate state of classes 7 to 0, 1 = open
=======  ============  ===============================================

Port p owns words ``32p`` to ``32p + 31``.

Data path
---------

Ingress write
~~~~~~~~~~~~~

The parser bus is registered at the west edge in a two-entry skid buffer.
``in_ready`` is a register: it is low while the skid buffer is full, during
the core reset and the stream-table sweep, and while the queue engine asks
for a pause (``ingress_hold``, raised when the enqueue FIFO holds more than six
frames, see `Queue bounds`_).

Frame accounting is done when a beat is accepted, not when it reaches its
bank. At beats 0, 4, 8 and so on a cell is taken from the free-cell prefetch,
and the new cell's index is written into the previous cell's link word. When
the prefetch is empty the frame is marked as refused for want of a cell. Its
remaining beats are accepted and discarded, and the named event
``cell_refused`` pulses for one cycle. A beat that would take the frame past
2,047 bytes is discarded, and the frame is dropped as oversize.

The skid buffer's head beat is written to its pair in the next write slot.

Stream filter
~~~~~~~~~~~~~

The stream table entry is read when the first beat is accepted. Traffic reads
have priority on the table's single port, then meter write-backs, then the
register port. The refill is computed two cycles after the read:

``refill = min(burst, tokens + rate x ((tick - stamp) mod 2^14))``

where ``tick`` is ``tod_ns[23:10]``. A stream idle for longer than 16.7 ms
(2^14 ticks) may see a smaller refill than its true one, because the elapsed
time wraps. With any nonzero rate the bucket is full after 2^14 ticks, so only
a stream that stays idle for close to a whole multiple of 16.7 ms is affected.

The verdict is registered in the cycle after the last beat is accepted. The
frame is dropped for the first of these reasons that applies, and counted
under that reason:

1. size: the length is below 64 or above ``max_size``, or above 2,047;
2. no cell: a cell was needed and none was free;
3. meter: ``meter_on`` is set and ``refill`` is below the length.

Otherwise each destination port p in ``in_dest`` is kept when its queue
``p x Q + map(p, class)`` has room and the port's charged cells plus the
frame's cells do not exceed the port's ``CELL_LIMIT``. A refused copy is
counted as queue full, or as port limit when the queue had room. When no
destination is kept, the frame is dropped. An admitted frame with the meter
on writes back ``tokens = refill - length`` and ``stamp = tick``, with the
bit mask set on bits 63:36 only, so that a register write to the
configuration fields in between is kept.

The stream filter keeps the last meter write-back (stream, tokens, stamp) in
flops and uses it in place of the table data when the next frame of the same
stream reaches its verdict. Back-to-back frames of one stream therefore see
each other's charge, although the second frame read its entry before the first
frame wrote it back. A register write to the upper word of that stream's entry
clears the forwarded copy.

The room test uses registered status from the queue engine: a queue has room
when its count plus its copies admitted but not yet enqueued is below R. The
status includes every admitted frame, because admitted frames are at least four
cycles apart and the status is updated two cycles after a verdict.

The class map is read once, at the verdict. The queue chosen for each
destination travels with the admitted frame to the queue engine, so a
``CLASS_MAP`` write just after a verdict cannot move a copy into a queue whose
room was not tested.

The frame's cells are handed to the free walker when the frame is dropped.

Queue engine
~~~~~~~~~~~~

Each queue holds a count, a ring read index, a ring write index and a copy of
its head descriptor with a valid bit, all in flops. The ring holds the frames
behind the head. An admitted frame enters an eight-entry enqueue FIFO and is
enqueued once per kept destination, one copy a cycle, lowest port first.

* Enqueue into an empty queue writes only the head copy.
* Enqueue into a queue that is not empty writes ``ring[write]`` on port A.
* Dequeue hands the head copy to the pick. When the queue holds two or more
  frames, ``ring[read]`` is read on port B and loads the head copy one cycle
  later.
* Enqueue and dequeue of a queue holding one frame in the same cycle load the
  head copy with the enqueued descriptor. This is the only case in which port
  B would read the word that port A writes in the same cycle, which the macro
  does not resolve.

One enqueue and one dequeue are accepted in every cycle, on any queues.

The reference count of an admitted frame is written with its number of kept
destinations before its first copy is enqueued. When a copy's last beat has
been read from the banks, ``egress_read`` reports the copy done, and the copy
enters an eight-entry queue of finished copies. Its count is then decremented:
port B reads the word and port A writes it back two cycles later. Every count
write still in flight is forwarded, by word and nibble, into each read of that
word, and the two ports never read and write one word in the same cycle. The
copy that brings a count to zero hands the frame to the free walker.

The free walker frees the cells of a walk list, a chain in the link macro of
every frame handed to it, in the order of hand-off. A frame is appended by
writing its first cell into the link word of the list's last cell on port A,
and its last cell becomes the list's last, so a frame of any length costs one
write. When the list is empty, or the walker frees its last cell in that
cycle, the walker takes the new first cell at once and nothing is written. A
dropped frame is appended in the cycle of its ``drop_valid``. The ingress
writes its links on port A as well, but never in that cycle, because the beat
that follows a frame's last beat is the first of a frame and takes no link
write. A frame whose count reached zero waits in an eight-entry queue of
released frames for a cycle in which neither the ingress writes nor a frame is
dropped. The dropped frame's ``drop_last`` and the finished copy's
``copy_done_last`` give the last cells.

For each cell the walker pushes the cell into the free-cell FIFO on port A and
reads the cell's link word on port B in the same cycle, except for the list's
last cell. The link word arrives two cycles later, so the walker frees a chain
at one cell every two cycles. A link read of the pick takes port B first and
costs the walker one cycle. When an append wrote the link word of the walker's
cell in the cycle before, which the macro would not yet return, the walker
takes the word from the write register instead.

The list can hold every cell of the buffer, so nothing waits for the walker
except ``FREE_CELLS``, which counts a cell on the list as held. Over any
stretch the walker keeps up with the egress: a copy of n cells needs at least
4n - 3 bank reads (four for one cell), and its 2n - 1 walker cycles plus the
pick's link reads (one for each cell but the last, one for a frame of one
cell) come to at most 0.8 cycles per bank read. Frames shorter than 64 bytes
take one cell each and are dropped for size. A stream of them faster than one
every two cycles leaves cells on the list, which lowers ``FREE_CELLS`` until
the stream slows.

The free-cell FIFO starts full after reset without a sweep: a counter hands
out cells 0 to 1,023 once, and after that the FIFO is read. A prefetch of four
cells in flops hides the 7.4 ns read.

Each port is charged the cells of every copy admitted for it, from the verdict
until that copy is done. ``FREE_CELLS`` and the charges are readable.

Once the last frame has left or been dropped, ``FREE_CELLS`` reaches 1024
within 2 x C + 24 cycles, where C is the number of cells not yet free at that
time. The finished copies still queued (at most eight) are read within two
cycles each, a read of a word that is being written waiting for the write, and
the last count reaches zero three cycles after its read, 19 cycles in all. The
released frame is appended in the next cycle, since no frame is dropped and the
ingress writes no link. The walker needs at most 2 x C - 1 cycles for the
cells, since no link read of the pick takes its cycles, and one cycle to
register the count.

Queue bounds
~~~~~~~~~~~~

Every queue inside the block either has a writer that is held before the queue
is full, or a depth derived from the worst case. An immediate assertion checks
each bound at every push, and the bench runs them in Verilator and in the
simulator. The gate updates of a port are a set of flags, which cannot
overflow.

.. list-table::
   :header-rows: 1
   :widths: 18 9 17 40 16

   * - Queue
     - Entries
     - Writer
     - Hold or depth
     - Assertion
   * - Input buffer (``ingress_write``)
     - 2 beats
     - parser bus
     - ``in_ready`` is registered low when both entries will be full
     - a beat is accepted only into a free entry
   * - Enqueue FIFO (``fifo_fill``)
     - 8 frames
     - verdict (``adm_valid``)
     - ``ingress_hold`` above 6, see below
     - fill at most 8 at a push
   * - Descriptor ring of a queue
     - R frames
     - enqueue
     - room test at the verdict counts copies admitted and not yet enqueued
     - occupancy at most R at an admission
   * - Waiting new count (``init_valid``)
     - 1 count
     - verdict
     - waits at most three cycles for decrements in flight, and admitted frames
       are at least four cycles apart
     - no new count while one waits and a decrement writes
   * - Finished copies (``done_fill``)
     - 8 copies
     - ``copy_done_valid`` from ``egress_read``
     - ``copy_hold`` above 5 stops the pick's grants, a guard, see below
     - fill at most 8 at a push
   * - Released frames (``release_fill``)
     - 8 frames
     - counts reaching zero
     - ``release_hold`` above 4 stops the decrements, a guard, see below
     - fill at most 8 at a push
   * - Walk list (link macro)
     - 1,024 cells
     - dropped and released frames
     - depth: a cell is on the list at most once, and each append is one
       link write
     - no cell freed twice, see the free-cell FIFO
   * - Free-cell FIFO (macro)
     - 1,024 cells
     - free walker
     - depth: each of the 1,024 cells is free, in the prefetch or held by
       exactly one frame
     - fill and ``FREE_CELLS`` at most 1,024 at a push
   * - Free-cell prefetch
     - 4 cells
     - cell counter or FIFO read
     - a cell is fetched only while the prefetch and the reads in flight hold
       fewer than four
     - fill at most 4 at a push
   * - Cells held by a MAC (``outstanding``)
     - 4 cells per port
     - grant
     - a cell is granted only with credit, at most four cells outstanding
     - at most 4 at a grant
   * - Output skid buffer (``egress_read``)
     - 4 beats
     - bank reads
     - a read is issued only while the beats in flight, this read included,
       number at most four
     - at most 4 stored at an arrival
   * - Gate updates of a port (``gate_control``)
     - 8 classes
     - steps and mode changes
     - depth: one flag per class, so a class queued again while its update
       waits adds none
     - none, the bench's update-bus monitor checks the 65-cycle bound
   * - Meter write-back (``stream_filter``)
     - 1 entry
     - admitted metered frame
     - written in the first cycle without a frame start, before the next
       admitted frame's verdict
     - a write-back is written before the next one is formed

The holds are registered, so each takes effect one cycle after the fill that
raises it, and the writers can still push what is already in flight:

.. list-table::
   :header-rows: 1
   :widths: 20 10 56 14

   * - Queue
     - Hold above
     - Pushes after the last fill at or below the threshold
     - Most held
   * - Enqueue FIFO
     - 6
     - one admitted frame, since the input buffer holds or still takes four
       beats and an admitted frame has at least four
     - 7 of 8
   * - Finished copies
     - 5
     - three copies: the cell being read and the cells granted in the two
       cycles before the hold reaches the pick, since the read path takes a new
       cell only while it reads the last beat of the one before
     - 8 of 8
   * - Released frames
     - 4
     - four counts: the one that raised the fill and the three reads in
       flight before the hold stops the next
     - 8 of 8

The enqueue FIFO's hold paces the parser bus only to the enqueue of multicast
copies. The other two holds are guards that traffic at line rate never
raises, and no hold of the block waits for the free walker.

A released frame waits only in a cycle in which the ingress writes a link or
a frame is dropped. A frame of b beats causes at most one of these for each of
its ceil(b / 4) cells, two in five cycles for frames of 65 bytes and fewer
for longer ones. Counts reach zero at most once in four cycles, since each
copy takes at least four bank reads. So the released frames drain faster than
they arrive unless the parser bus carries frames of one beat in more than
three cycles of four. That is 1.4 times the line rate of eight ports even for
frames of one byte, which with 20 bytes of overhead come one every 1.9
cycles.

While the release hold is low, the reads of finished copies stop only for a
waiting new count, at most four cycles for each admitted frame, and for one
cycle while port A writes the word to be read. Even with frames admitted every
four cycles, three reads issue in every eight cycles, and copies finish at
most once in four. So the finished copies stay below six and ``copy_hold``
does not rise. If it did, it would stop every grant, so that no copy can
finish without an entry.

Guard band
~~~~~~~~~~

Gate control is off for each port after reset. The port then has every gate
open and no guard band. Once its list is written and enabled, gate control
tells the queue engine, per port and class, one of three states over a narrow
update bus:

* closed;
* open until a window end (a time in ns);
* open without end (the class is open in every entry of the list).

The comparators sit beside the head copies. The head frame of queue q, on port
p, passes when its class is open without end, or when its class is open until
``end`` and

``start(p) + (length + overhead) x byte_time(p) <= end``

in modular 32-bit arithmetic (the difference, read as a signed number, is
not negative). ``overhead`` is 0 in the base revision and 20 after the respin.
It comes from an ECO constant loaded into five kept flops, so that every timing
run of the base revision times the carries that the respin makes live.

``start(p)`` is registered once per port in ``egress_pick``:

``start(p) = now + margin + backlog(p) x byte_time(p)``

where ``now`` is the registered ``tod_ns``, ``margin`` is ``GUARD_MARGIN`` and
the backlog counts 64 bytes for each cell granted and not yet credited back,
plus 20 bytes for each frame whose last cell is among them. The 20 bytes stand
for the preamble, start delimiter and inter-frame gap that the MAC sends
between the frames that it already holds. They are counted in both revisions.
The byte time is 8 ns at 1 Gb/s, 80 ns at 100 Mb/s and 800 ns at 10 Mb/s.

A queue's result is cleared on every dequeue and every enqueue into an empty
queue, until the result for the new head is registered. The pick also ignores
the results of every queue of a port for the two cycles after each grant to
that port, because the start time moves with each grant.

A new head is judged by one guard unit shared by all queues. An enqueue into
an empty queue is judged in the next cycle. A head loaded from the ring after
a dequeue, every head of a class that gate control sends an update for
(whether its state or only its window end changes), and every head whose port
speed changes, is marked stale and judged later, one queue per cycle. The queue engine tells the pick,
for each port, whether a queue of that port that holds frames has no
registered result for its head yet: while the next head loads from the ring
(about four cycles after the dequeue), while the head is stale, and in the
cycle in which it is judged. The pick starts no new frame on such a port, so
that a lower class never goes ahead of a head that is still being judged. A
frame in progress continues, and the other ports keep the bus.

Gate control
~~~~~~~~~~~~

Each enabled port waits until ``now`` reaches ``GATE_BASE``, with every class
closed, and then steps through entries 0 to ``GATE_LAST``. Entry j starts at
the end of entry j - 1. The last entry lasts until the cycle ends at
``cycle start + GATE_CYCLE``, and the list then restarts at entry 0. The host
must program ``GATE_CYCLE`` no shorter than the sum of the intervals.

A port holds its next entry, the time at which that entry starts and the start
of the cycle that contains it. Enabling the port sets them to entry 0,
``GATE_BASE`` and ``GATE_BASE``. A list scan reads the port's list from its
next entry, one entry per cycle in list order and on across the wrap into the
following cycle, at most ``GATE_LAST + 1`` entries. Each entry read starts at
the end of the entry read before it. The scan has two phases:

1. Seeking. The first entry read is the candidate. The scan reads the entry
   after the candidate and compares its start with ``now`` in the cycle in
   which it is read. If ``now`` has reached that start, the candidate has
   ended and is skipped, and the entry just read becomes the candidate.
   Otherwise the candidate holds the time of day, or is still to come, and is
   confirmed.
2. Reading ahead. For each class that the candidate opens, the scan finds the
   first later entry that closes it, starting with the entry that confirmed
   the candidate. That entry's start is the class's window end.

The scan ends when the candidate is confirmed and every class that it opens
has its window end, or after ``GATE_LAST + 1`` reads. A scan that reaches its
last read before the candidate is confirmed keeps the last entry read as the
candidate. The candidate's states are then:

* closed, for a class that the candidate closes;
* open without end, for a class open in all ``GATE_LAST + 1`` entries read;
* open until the start of the first later entry read that closes the class;
* open until the end of the last entry read, for any other open class.

The last case occurs only when entries were skipped, because fewer entries
then follow the candidate than the list holds. The end of the last entry read
is the start of the first entry read, one cycle later. It falls short of the
true window end by at most the time skipped.

The port steps when ``now`` reaches the start of its next entry and its scan
has ended. The candidate becomes the current entry, the entry after it becomes
the next entry, starting at the candidate's end, and the port requests its next
scan at once. When entries were skipped, ``now`` has already reached that start,
so the port steps in the cycle after the scan ends. If ``now`` reaches the start
of the next entry before the scan has ended, the port is late. Every class that
is open until a window end is then sent as closed until the port steps, and a
class open without end stays open.

At a step, each class whose state (closed, open until a window end, open
without end) differs from the one last sent is queued for an update. Bit 0 of
the port's mode, unused while the port runs, records that the step was late.
The step after a late step also queues every class that was open until a window
end, because the late step's scan may have skipped entries and cut that end
short, and the scan after it finds the later end. Otherwise a class that stays
open until a window end is not sent again, and the queue engine keeps the end
that it has. An update carries the window end that gate control holds for the
class when the update is sent. In every cycle the update bus takes one queued
update, the lowest class of the next port in turn that has one, and the update
is on the bus in the following cycle, when the queue engine takes it. A port
has at most eight updates queued, one per class, since a class queued again
while its update waits adds none. The last update of a step is therefore on the
bus at most 65 cycles after the step:

=================================================================  ======
Step                                                               Cycles
=================================================================  ======
The port's first update is taken after at most one update of
each other port.                                                   8
Each of its seven further updates is taken after at most one
update of each other port (7 x 8).                                 56
The last update is on the bus in the cycle after it is taken.      1
Last update of a step on the bus, counted from the step            65
=================================================================  ======

The figure counts the cycle in which the update is on the bus, because the
queue engine sees an update only then. The last update is taken one cycle
earlier, 64 cycles after the step. The bound is reached when all eight ports
step in the same cycle with every class changing and the port is the last in
turn. It counts from the port's last step or other change that queued a class
(going late, being enabled or switched off). A later change of the same port
queues its classes again, and its lower classes then go ahead of the higher
classes still waiting from the step. The RTL testbench checks the bound in
every run with a monitor of the update bus (``tb/gate_update_monitor.sv``).

While an update of a port waits or is on the bus, the port's bit of
``gate_pending`` is set and the pick starts no new frame on that port, so that
a lower class never goes ahead of a higher class that opened with it.

A gate is never reported open beyond the time at which the list closes it.
Every window end sent is the start of an entry that closes the class, or
earlier, and the class is open in every entry from the candidate to that end.
A late or cut-short window can only hold frames that would fit.

The eight ports share the gate-list RAM with the register port, one access at a
time, taking turns. A scan of n reads holds the RAM for n + 4 cycles (one to
start and three of read latency), 36 cycles at 32 entries, and a register access
holds it for 5 cycles. With every port on a list of 32 entries, a port leaves
every entry at most 325 cycles after the entry ends:

=================================================================  ======
Step                                                               Cycles
=================================================================  ======
The port steps into the candidate at most 36 cycles after its
scan starts. The candidate had not ended when the entry after it
was read, with ``now`` taken 4 or more cycles after the start.     32
The next scan of the port starts after each other port and the
register port had at most one access (7 x 36 + 5).                 257
That scan ends and the port steps.                                 36
Longest time that a port stays in an entry that has ended          325
=================================================================  ======

At 11.111 ns this is 3,611 ns. The lag does not grow from one entry to the
next, because every scan skips each entry that has ended, on both sides of
the list's wrap. During the lag the port's timed classes count as
closed, so a class can be held for up to 3,611 ns of an entry that opens it,
and a window end cut short by skipped entries holds it for at most that time
as well. The updates then follow within the update bound above. An entry
starts without delay when the port stepped into the entry before it at least
293 cycles (3,256 ns) earlier, since the scan requested at that step ends
within 293 cycles. Bench run ``read_ahead`` runs all eight ports on lists of 40 to 600 ns
entries followed by a 6,000 ns entry, and checks that each class 7 frame that
fits that entry is sent in it.

The bound needs a ``GATE_CYCLE`` of at least 3,611 ns, so that a scan cannot
find every entry that it reads already started. With a shorter cycle, a
``GATE_BASE`` more than one cycle in the past, or after a forward step of
``tod_ns``, a scan can skip every entry that it reads and keep the last one.
The port then moves by one cycle per scan, with its timed classes closed, until
it is within one cycle of ``now``. It catches up only when the cycle is longer
than the time between two of its scans, at most 293 cycles. A backward step of
``tod_ns`` holds the port in its current entry until ``now`` reaches that
entry's end again. Window ends already sent stay in force after a step in
either direction. A step of more than one cycle is best followed by clearing
and setting ``gate_on`` with a new ``GATE_BASE``.

A gate-list entry written while its port is enabled is read by every scan
after the write. States and window ends found from the old entry stay in force
until the port steps past them, so a class can stay open up to an end that
only the old entry gives. For this reason the host changes a list only while
``gate_on`` is 0 (interface specification, section "Port registers").

Pick and egress
~~~~~~~~~~~~~~~

Each port has a credit counter that starts at 4, is decremented by every cell
granted and incremented by every ``credit_return`` pulse. A port is eligible
when it has credit and either has a frame in progress or has a queue whose
head passes while no queue of the port that holds frames awaits its result
(see `Guard band`_) and no gate update of the port is pending (see
`Gate control`_). Among its queues the head of the highest class wins, and
among heads of equal class the higher queue. A port finishes its frame before
it picks again. A round-robin pointer over the eight ports grants one cell per
grant, to the next eligible port after the last one served.

``egress_read`` reads a granted cell's beats in their read slots, captures
each in flops at the bank outputs, and offers it on ``out_data`` through the
pair multiplexer. A four-beat skid buffer holds the beats in flight while
``out_ready`` is low, and no read is issued unless the skid buffer has room
for every beat in flight. The next cell of a frame is found by reading its
link word at the grant.

Latency
~~~~~~~

From the cycle in which a frame's last beat is accepted (cycle 0) to the cycle
in which its first beat is offered, with its queue empty, its gate open and
credit available, the latency is at most 8 cycles:

=====  ==========================================================
Cycle  Step
=====  ==========================================================
0      last beat accepted, registered at the west edge
1      verdict registered
2      enqueue, head copy written
3      guard-band result registered beside the head copy
4      pick, bank address registered at the bank pins
5      bank read (first beat waits here one cycle for its slot)
6      bank output settles, captured
7      first beat offered on ``out_data``
8      the same, when the first beat waited for its slot
=====  ==========================================================

Throughput
~~~~~~~~~~

At 64-byte frames the eight ports together need one frame every 7.56 cycles
(84 bytes on the wire at 8 ns per byte for each port). A frame takes four
beats, so the banks and both buses are busy 53% of the time. A 65-byte frame
takes five beats and one lost slot, six cycles against 7.65 available. Longer
frames leave more room. The enqueue path and the pick each handle one frame
copy per cycle, against at most one frame per four cycles at the input.

Register port and crossings
---------------------------

``register_port`` registers ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` at the north edge in ``reg_clk``. When idle it loads the address,
data and direction into holding registers without reset and raises a request
level. The core side synchronizes the level with two flops, serves the access
and raises a done level, which two flops synchronize back into ``reg_clk``.
The register side then captures the read data and raises ``reg_ack`` in the
same edge, and drops its request level in the next. ``reg_ack`` stays high
until ``reg_req`` falls. It masks ``reg_req`` until then, and no core reset
clears it, so an acknowledged access is never served twice.

The core serves a register access in four core cycles, counted from the cycle
in which it sees the synchronized request:

=====  ==============================================================
Cycle  Step
=====  ==============================================================
1      address, data and direction copied into the core domain
2      a write takes effect; the read address is decoded into
       registered selects
3      the selects pick one word in each of three groups (core status
       and counters, gate-control settings, port limits with class
       maps and charged cells), and the three words are registered
4      the three words are merged into the read data register, and the
       done level rises in the same clock edge
=====  ==============================================================

The registers that a read reaches sit beside the units that use them, across
the die, so the read multiplexer is split over cycles 3 and 4. A write goes
through the same cycles and returns 0. A table access leaves the register map
after cycle 2 and waits for the table's acknowledge, which loads the table
data into the read data register together with the done level. No register
changes when it is read. The read data register has no reset. It loads only
in the clock edge at which done rises (or would rise, for an access whose
request fell meanwhile), and holds its value until the request has fallen and
the next access reaches that edge.

The request level is received in ``clk`` by a synchronizer that ``rst_n``
resets. The done level is received in ``reg_clk`` by two synchronizers. The
first, which ``reg_rst_n`` resets, drives the idle test, the holding registers
and the read data capture. The second is cleared at once by the core reset and
is read only by ``reg_ack``, so no acknowledge rises once ``rst_n`` has fallen.
A fall of ``rst_n`` that meets a ``reg_clk`` edge is decided in that one
register, and the request level follows it in the next edge. No other register
samples a level that the other domain's reset clears asynchronously.

==================  =====================================================
Reset               Effect
==================  =====================================================
``rst_n`` alone     Clears the core, its done level and the second
                    synchronizer of the done level. An access not yet
                    acknowledged is served after the core leaves reset, and
                    then acknowledged. An acknowledged access stays
                    acknowledged until ``reg_req`` falls.
``rst_n`` while a   The cleared second synchronizer keeps ``reg_ack`` low,
done level is on    the request level stays up, and the core serves the
its way             access again after it leaves reset. When the fall of
                    ``rst_n`` meets the ``reg_clk`` edge at which ``reg_ack``
                    would rise, ``reg_ack`` either stays low, with the same
                    outcome, or rises with the read data served before the
                    reset. The request level then drops in the next edge,
                    before the core leaves reset, and the access is not
                    served again.
``reg_rst_n``       Clears the register side, ``reg_ack`` and the request
alone               level. The core sees the request fall two cycles later,
                    finishes or drops its access and clears its done level.
                    The core's traffic is not affected.
==================  =====================================================

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock. The minimum length of each reset is four
cycles of ``reg_clk`` (160 ns), which covers both synchronizers and one
handshake step in either clock. For ``rst_n`` it also covers an acknowledge
that rises at the edge that the fall meets: the request level drops one
``reg_clk`` cycle (40 ns) later, before the core's synchronizer of the request
level leaves reset. After ``rst_n`` rises the stream-table sweep keeps
``in_ready`` low for 256 cycles, and register accesses to the stream table wait
for it.

Test
----

Every register is a scan flop. There are eight chains on ``clk`` and one on
``reg_clk``. No chain crosses a clock domain, and none ends on the first stage
of a synchronizer. ``scan_mode`` holds every clock gate open through its test
enable, bypasses the reset synchronizers so that ``rst_n`` and ``reg_rst_n``
reach every register, and holds every macro disabled. In the ``shift`` mode
both clocks run at 40 ns with ``scan_en`` and ``scan_mode`` at 1.

The BIST ports reach each macro's BIST pins through edge registers in
``bist_access``. Read data returns through the owning unit's capture flops and
one more register.

Metal-only respin
-----------------

Spare groups of scan flop, NAND2, NOR2, inverter, mux2 and XOR2 make up 2% of
the cell area, on a lattice that leaves no point of the standard-cell area more
than 70 um from a group. Spare flops hang on the nearest clock leaf and sit on
a scan chain.

The guard-band overhead and the revision register come from ECO constants,
each a wrapper around one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` that
synthesis keeps. The first change rewires the overhead from 0 to 20. The
status register's bit 8 reads an ECO constant 0 in the base revision. The
refusal event (``cell_refused``), the status write strobe and the status read
path exist as named nets, so that the second change uses one spare flop and a
few spare gates.

The base RTL, constraints and flow stay frozen, so that ``make`` rebuilds the
base database. Each change of the respin is a patch in ``eco/``, which
``make respin-rtl`` applies without fuzz to a copy in ``build/respin/``. A
patch that no longer applies stops every respin target, and is then written
again against the base. Each bench of a copy is compiled again only when its
compiler options, the compiler's version or the content of a source that it
reads has changed, as recorded in a content stamp beside the bench.

==================================  ==============================================
Patch                               Change
==================================  ==============================================
``eco/overhead.patch``              overhead constant 0 to 20, revision 0x01 to
                                    0x02
``eco/refusal_flag.patch``          sticky refusal flag in ``STATUS[8]``
``eco/overhead_bench.patch``           model of revision 0x02 with an overhead of 20
``eco/refusal_flag_bench.patch``    register-file testbench of the flag against a
                                    clearing write, clock by clock
==================================  ==============================================

The revision goes with the overhead, because the flag waits on a customer's
approval and the respin must read 0x02 with or without it.

The first change is a rewiring of tie outputs and takes no gate. The
overhead flops ``overhead_q[2]`` and ``overhead_q[4]`` move from the tie-low
to a tie-high net, and revision bits 0 and 1 swap ties. Each pin takes the
constant's own tie where that lies within 70 um, and otherwise the tie of the
nearest spare group, because a kept tie without a load can be placed anywhere
on the die. Where synthesis shares one gate between several revision bits
(an AND of the read select with the tie-low), the bit that changes leaves the
gate and takes what the gate gives with the other tie, the read select
itself. The second change takes the spare group nearest, by summed distance,
to the pins that the flag joins:

==============  ============================================================
Spare cell      Connection
==============  ============================================================
NAND2           ``status_write`` and ``wdata[8]``, giving the inverted clear
mux2            selected by the flag, 1 to the inverted clear, 0 to tie-low,
                giving the flag kept
NOR2            ``cell_refused`` and the kept flag
inverter        the NOR2 output, into the flag's D
scan flop       clock on a ``clk`` leaf, reset from the register file's core
                reset, Q into the mux2 and into bit 8 of the ``STATUS`` read
==============  ============================================================

That is one flop and four gates, so the flag's next state is
``cell_refused | (flag & ~(status_write & wdata[8]))``. Bit 8 of the read
takes the flop's output where it took the tie-low net of ``u_refused_flag``,
so the read path gains no gate.

The layout tool removes the gate of ``status_write`` at the floorplan,
because the net has no load in the base. The second change then reads that
gate from the base's synthesized netlist, an AND2 or OR2, and builds it again
on the same input nets from a spare mux2 beside the driver of one input and a
spare inverter beside the other input's nearest pin. The inverter carries
that input to the mux2's select, so an AND2 becomes ``S ? 0 : A`` and an OR2
``S ? A : 1``. Both inputs come from gates of the smallest drive, and this
keeps the wire that each of them gains under 70 um. Of the two ways round,
the one with less wire in all, counted to the flag's clear gate, is taken. The scripts are
``flow/respin_overhead.tcl`` and ``flow/respin_refusal_flag.tcl``; ``make
respin`` runs them on the base's routed database, and the run records are
``runs/respin_overhead.rst`` and ``runs/respin_refusal_flag.rst``.

Floorplan
---------

The floorplan is derived in `Floorplan derivation`_ below from the counted
cells. The arrangement follows the data flow:

* Banks 0 and 1 form the upper row of a 2 x 2 bank block (R0, pins facing
  down), banks 2 and 3 the lower row (MX, pins facing up), with banks 0 and 2
  in the west column. The block stands against the south edge, east of a
  60 um input strip and west of the PLL keep-out. Every data bit has its two
  pins across one horizontal channel, which holds the write registers and the
  capture flops.
* North of the banks, the stream table and gate list stand stacked at the
  west end of the row, beside the filter and the input strip, and the link
  and free-cell macros side by side at the east end, beside the queue engine
  and egress that use them most. The link, free-cell and stream-table pins
  face down toward a strip of their interface registers. The gate list is
  mirrored (MX) on top of the stream table, with its pins facing north
  toward the edge strip, because facing down its pins met the table's top
  edge across one halo and broke the macro's slew and load limits (run
  ``placed_first``).
* The 40 um gaps between the bank columns and between the link and
  free-cell macros hold no cells. They carry the wires across the macro
  rows, which have no free vertical track over the macros.
* The east column holds the queue engine, pick and egress logic, with the
  descriptor and reference-count macros facing it above the channel mouth.
  A 40 um strip of rows lies between the descriptor macro's top edge and the
  reference-count macro's halo, so that the count macro's write registers,
  tie cells and capture flops sit at its pins. With the count macro on the
  descriptor's halo, its pins met no rows and its nets ran round the macro,
  which broke its slew and load limits (run ``macroedge_count_strip``).
* A 40 um strip along the north edge holds the edge registers of the register
  port, time of day and BIST. Their pins lie on the north edge west of the
  link macro, so that the edge registers sit above the stream table, the gate
  list and the open column beside them. Spread over the whole edge, the pins
  drew about 300 nets across the link and free-cell row, whose only vertical
  tracks lie in the 40 um gap between the two macros, and the detailed route
  did not close there (run ``grt_v18_pins``).
* The input strip beside the banks is held to half density in placement. It
  keeps room for the input stage, and gate control's window-end registers
  stay in the north band beside the gate list. Left open, the strip took
  them, and the scan of the window ends and its repair buffers overflowed
  the global route (run ``grt_v17_strip``).

The PLL keep-out is 400 x 400 um at the southeast corner of the die. It holds
nothing of this block on any layer: placement, routing and power blockages
cover it, and no pin lies on its edges.

Floorplan derivation
~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area over the core area less the macros and
the PLL keep-out. The outline is a 1.3:1 rectangle at 53%:

``core area = macro area + keep-out + cell area / 0.53``

At 4 queues per port the synthesized cell area of the RTL was 1.060 mm2 when
the outline was frozen, the macros take 2.959 mm2 and the keep-out 0.154 mm2 of the core,
so the core is 5.113 mm2. At 1.3:1, rounded up to whole rows (3.78 um) and
sites (0.48 um), the core is 2,580.00 x 1,984.50 um, inside a die of
2,595.36 x 1,999.62 um (5.190 mm2). The outline is frozen at that cell
area. The RTL of the present base has 1.085 mm2 of cells, so the starting
utilization on the frozen outline is 54.1%. The PLL keep-out covers x from 2,195.36
to 2,595.36 um and y from 0 to 400 um of the die.

Macros keep a 40 um halo on their pin edges, and none on the other edges,
since the rows around them hold cells. The halo reaches 2.4 um past the
macro's sides, as far as the rows beside the macro stop. Each macro draws
N-well 0.225 um beyond its pin edge, and a row cut flush with the macro's
side would put the N-well of its end cell about 1.5 um from it, closer than
rule NW.b1 of the SG13G2 Layout Rules (section 5.1) allows. The blockage in
the gap between the stream table and the gate list reaches 2.4 um past the
table's sides for the same reason, since the table draws N-well up to its top
corners (run ``nwell_stream``). You can measure these spaces on a merged GDS
with ``flow/check_nwell.py``. The strips and channel are 60 um at
the west edge, 40 um at the north edge and 170 um between the bank rows.
The channel holds the write registers and the whole read path up to the
skid entries, which need about 90 um of rows between the two halos. At
130 um the read path spilled into the strip above the upper banks, and its
wires overflowed the west strip (run ``fp_channel170`` in ``runs/``).

=========================  ======  ==================  ======================
Macro                      Orient  Lower left (um)     Pins face
=========================  ======  ==================  ======================
``u_ingress/u_bank2``      MX      67.68, 7.56         up, into the channel
``u_ingress/u_bank3``      MX      892.32, 7.56        up, into the channel
``u_ingress/u_bank0``      R0      67.68, 805.14       down, into the channel
``u_ingress/u_bank1``      R0      892.32, 805.14      down, into the channel
``u_filter/u_table``       R0      67.68, 1564.92      down
``u_gate/u_list``          MX      67.68, 1689.66      up, to the north strip
``u_queue/u_link``         R0      1176.48, 1564.92    down
``u_queue/u_free``         R0      1901.76, 1564.92    down
``u_queue/u_desc``         R0      1901.76, 846.72     down, to the channel
                                                       mouth
``u_queue/u_count``        R0      2167.20, 1311.66    down, to its strip
=========================  ======  ==================  ======================

The coordinates are those of the floorplan script at commit ``aa84247``,
with the count macro's strip of run ``macroedge_count_strip``, at the
frozen cell area of 1.060 mm2: core 2,580.00 x 1,984.50 um,
die 2,595.36 x 1,999.62 um. The script derives them from the outline.

Clocks and timing budgets
-------------------------

==================  ==========  ======================================
Clock               Period      Domain
==================  ==========  ======================================
``clk``             11.111 ns   core
``reg_clk``         40 ns       register port, asynchronous to ``clk``
both in ``shift``   40 ns       scan shift
==================  ==========  ======================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. On-chip
variation is 5%. Timing is judged at the slow corner (1.08 V, 125 C) with scan
flops, clock gates and propagated clocks.

==========================  =========  ==================================
Port group                  Budget     Placement
==========================  =========  ==================================
``in_*``                    5.0 ns     first flop at the west edge
``out_*``                   5.5 ns     ``out_ready`` to a flop;
                                       ``out_data`` from the capture
                                       flops through the pair mux
``credit_*``, ``tod_*``     4.4 ns     registered at the edge
``reg_*``                   16 ns      registered at the north edge
``bist_*``                  5.0 ns     registered at the north edge
``scan_in``, ``scan_out``   10 ns in   ``shift`` only, at 40 ns
                            ``shift``
``scan_en``, ``scan_mode``  static     held by case analysis
==========================  =========  ==================================

Every output switches in at most 1.0 ns at the slow corner with the 10 fF
load of the constraints. The chip's wire to the receiving cells adds to that
edge, and the kit's cell inputs allow 2.51 ns at the slow corner, so at least
1.5 ns is left to the chip. The egress pins lie up to 2 mm from the capture
flops, so each output is driven by a buffer placed at its pin, and the wire
behind it is buffered by the repair. The constraints of both modes set this
limit on every output.

Sizing
------

``QUEUES_PER_PORT`` sets the per-queue logic: count, indexes, head copy,
guard-band deadline and pick. The first synthesis of the complete RTL, at the
slow corner with every register kept, gave these counts (macros aside, run
``synth_first`` and the trials beside it in ``runs/``):

================  ========  =========  ===========
QUEUES_PER_PORT   Cells     Registers  Area (mm2)
================  ========  =========  ===========
4                 51,697    14,064     1.048
5                 54,403    14,581     1.096
6                 57,609    15,221     1.149
7                 61,248    15,861     1.209
8                 65,432    16,501     1.272
================  ========  =========  ===========

Each step adds one queue to each port, about 430 cells a queue. The block is
built with 4 queues per port, the accepted value nearest the requirements'
estimate, at the same throughput and latency. The planned size is therefore
about 52,000 cells, 1.7 times the requirements' estimate of about 31,000.
Nothing was cut or padded to move the count.

At commit ``43cd2ff`` the netlist has 52,211 cells besides the macros (run
``synth_units`` in ``runs/``). Registers come from the netlist's register
record, cells from a synthesis with each unit kept as its own level, which
matches the flat netlist in every cell type but buffers:

======================  =========  ===========  ======  ======
Unit                    Registers  Clock gates  Logic   Cells
======================  =========  ===========  ======  ======
Queue engine            6,377      168          13,994  20,539
Gate control            3,531      88           6,442   10,061
Pick                    794        16           3,249   4,059
Stream filter           510        0            2,832   3,342
Register file           1,234      58           1,546   2,838
Egress read             964        0            1,582   2,546
Ingress write           624        0            1,477   2,101
BIST access             176        0            559     735
Register port           136        2            9       147
Reset synchronizers     4          0            0       4
Between the units       0          0            2,769   2,769
Buffers, all units                                      3,070
Total                   14,350     332          34,459  52,211
======================  =========  ===========  ======  ======

The requirements name head, tail and count as the queue engine's flops. The
estimate left out what the guard band and the pick need beside them. The
window end of each of the 64 port-class pairs is held in gate control
(2,048 flops) and again beside the head copies in the queue engine (2,048),
and each queue keeps its own deadline (1,024), so that every head is judged in
one cycle. These 32-bit times make up 5,120 flops, 36% of all registers, beside
the comparators and adders that use them. The head-descriptor copies (800 flops) and the
enqueue FIFO (448) sit beside them. Keeping every register under its source
name adds about 2,100 cells (50,088 without it), and synthesis adds 3,070
buffers for fan-out.

RTL freeze
----------

The RTL is frozen at commit ``4ac39df``, the last change to ``rtl/``. Later
changes go in as ECOs on the routed layout of that RTL. The final outline is
the one of `Floorplan derivation`_: die 2,595.36 x 1,999.62 um (5.190 mm2).

Unit boundaries
---------------

Every unit has ``clk``, ``rst_n`` (the synchronized core reset, active low)
and ``scan_mode``. ``register_port`` has ``reg_clk`` and ``reg_rst_n`` in
their place, and also takes the synchronized core reset, which clears its
second synchronizer of the done level. Units that depend on the queue count take the parameter
``QUEUES_PER_PORT`` and derive ``NQ = 8 x QUEUES_PER_PORT``. Buses that carry
one field per port or queue put element i at bits ``W x i + W - 1`` to
``W x i``. "Registered" means driven straight from a flop; "same cycle" means
combinational from registered state, to be registered by the receiver.

Ingress and stream filter to queue engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  =====  ==========  =========================================
Signal                       Width  Timing      Meaning
===========================  =====  ==========  =========================================
``alloc_valid``              1      registered  the prefetch holds a free cell
``alloc_cell``               10     registered  that cell
``alloc_take``               1      same cycle  takes it (only with ``alloc_valid``)
``link_wr_en``               1      same cycle  write ``link[link_wr_cell] = link_wr_next``
``link_wr_cell``             10     same cycle
``link_wr_next``             10     same cycle
``adm_valid``                1      registered  an admitted frame (the verdict register)
``adm_mask``                 8      registered  kept destination ports
``adm_class``                3      registered  traffic class
``adm_queue``                8x3    registered  queue in port of each destination, mapped
                                                and limited to the port's queues at the
                                                verdict
``adm_cell``                 10     registered  first cell
``adm_length``               11     registered  length in bytes
``adm_ncells``               6      registered  cells of the frame
``drop_valid``               1      registered  a dropped frame that holds cells
``drop_cell``                10     registered  its first cell
``drop_last``                10     registered  its last cell
``queue_room``               NQ     registered  queue has room for one more copy
``port_cells``               8x11   registered  cells charged to each port
``ingress_hold``             1      registered  pause the parser bus
===========================  =====  ==========  =========================================

Ingress to stream filter and egress read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ingress_write`` announces a frame to ``stream_filter`` twice. The start is
registered in the cycle after the first beat is accepted, so that the stream
table is read in that cycle. The end is given in the cycle in which the last
beat leaves the input buffer, which is the cycle after its acceptance for every
frame of three beats or more, and the verdict is registered at the end of that
cycle. ``cell_refused`` pulses in the cycle after the end, only for a frame
refused a cell that ``frame_size_drop`` did not already drop.

===========================  =====  ==========  =========================================
Signal                       Width  Timing      Meaning
===========================  =====  ==========  =========================================
``frame_start``              1      registered  a first beat was accepted last cycle
``frame_stream``             8      registered  its ``in_stream``, valid with ``frame_start``
``frame_dest``               8      registered  its ``in_dest``
``frame_tc``                 3      registered  its ``in_tc``
``frame_end``                1      same cycle  the last beat of a frame leaves the buffer
``frame_length``             11     same cycle  length in bytes (not meaningful when oversize)
``frame_first_cell``         10     same cycle  first cell of the frame
``frame_last_cell``          10     same cycle  cell of the last beat
``frame_cells``              6      same cycle  cells the frame holds, 0 when refused at beat 0
``frame_nocell``             1      same cycle  a cell was refused to the frame
``frame_oversize``           1      same cycle  the frame passed 2,047 bytes
``frame_size_drop``          1      same cycle  from ``stream_filter``: the frame fails the
                                                size check
``sweep_busy``               1      registered  from ``stream_filter``: sweep running
===========================  =====  ==========  =========================================

``egress_read`` owns the read slots and ``ingress_write`` the banks. Each bank
pair takes its address and enable from ``ingress_write``'s write register in
its write phase and from ``read_word`` and ``read_enable`` in its read phase.
``read_enable`` is only high in a cycle in which the pair that holds the beat
is read. Element i of ``bank_rdata`` is bank i.

===========================  =====  ==========  =========================================
Signal                       Width  Timing      Meaning
===========================  =====  ==========  =========================================
``slot_phase``               1      registered  phase register, pair 0 written at 0
``read_enable``              1      registered  read the pair not written in this phase
``read_word``                11     registered  word of that read, 2c + k div 2
``bank_rdata``               4x64   macro       the four bank outputs, to the capture
                                                flops in ``egress_read``
===========================  =====  ==========  =========================================

Pick to queue engine
~~~~~~~~~~~~~~~~~~~~

===========================  =====  ==========  =========================================
Signal                       Width  Timing      Meaning
===========================  =====  ==========  =========================================
``queue_ready``              NQ     registered  head valid and passing, result not cleared
``queue_class``              3xNQ   registered  class of each head
``port_settling``            8      registered  a queue of the port holds frames and its
                                                head has no result yet
``copy_hold``                1      registered  grant nothing: the finished copies are
                                                above five (a guard)
``deq_valid``                1      same cycle  dequeue the head of ``deq_queue``
``deq_queue``                6      same cycle
``deq_cell``                 10     same cycle  head copy of ``deq_queue``: first cell
``deq_length``               11     same cycle  its length
``deq_class``                3      same cycle  its class
``link_rd_valid``            1      same cycle  read the link word of ``link_rd_cell``
``link_rd_cell``             10     same cycle
``link_rd_next``             10     registered  that word, in the next cycle
``guard_start``              8x32   registered  ``start(p)`` of each port
``port_speed``               8x2    registered  from ``register_file``
===========================  =====  ==========  =========================================

A link read by the pick always wins port B of the link macro, and the free
walker waits.

Pick to egress read
~~~~~~~~~~~~~~~~~~~

===========================  =====  ==========  =========================================
Signal                       Width  Timing      Meaning
===========================  =====  ==========  =========================================
``grant_ready``              1      registered  a grant offered in this cycle is taken
``grant_valid``              1      same cycle  one cell granted
``grant_port``               3      same cycle
``grant_cell``               10     same cycle  cell to read
``grant_beats``              3      same cycle  beats of the cell, 1 to 4
``grant_sop``                1      same cycle  first cell of the frame
``grant_eop``                1      same cycle  last cell of the frame
``grant_bytes``              4      same cycle  valid bytes of the last beat (0 = 16),
                                                with ``grant_eop``
``grant_first``              10     same cycle  first cell of the frame
``grant_ncells``             6      same cycle  cells of the frame
===========================  =====  ==========  =========================================

``egress_read`` registers the address of the cell's first beat at the bank
pins at the end of the grant cycle.

Egress read to queue engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  =====  ==========  =========================================
Signal                       Width  Timing      Meaning
===========================  =====  ==========  =========================================
``copy_done_valid``          1      registered  last beat of a frame copy read from the banks
``copy_done_port``           3      registered
``copy_done_cell``           10     registered  first cell of the frame
``copy_done_ncells``         6      registered  cells of the frame
``copy_done_last``           10     registered  last cell of the frame
===========================  =====  ==========  =========================================

Gate control to queue engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  =====  ==========  =========================================
Signal                       Width  Timing      Meaning
===========================  =====  ==========  =========================================
``gate_upd_valid``           1      registered  one state update
``gate_upd_port``            3      registered
``gate_upd_class``           3      registered
``gate_upd_state``           2      registered  0 closed, 1 open until ``gate_upd_end``,
                                                2 open without end
``gate_upd_end``             32     registered  window end in ns
``tod_now``                  32     registered  ``tod_ns`` at the north edge, to every unit
===========================  =====  ==========  =========================================

The queue engine's state for every port and class is "open without end" after
reset. Gate control sends "open without end" for all eight classes of a port
when the port is disabled, and "closed" for all eight when it is enabled and
waiting for its base time.

Gate control to pick
~~~~~~~~~~~~~~~~~~~~

===========================  =====  ==========  =========================================
Signal                       Width  Timing      Meaning
===========================  =====  ==========  =========================================
``gate_pending``             8      registered  an update of the port waits or is on the
                                                update bus
===========================  =====  ==========  =========================================

Register file to the units
~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  =====  =========================================
Signal                       Width  Meaning
===========================  =====  =========================================
``gate_enable``              8      ``PORT_CTRL.gate_on`` of each port
``gate_base``                8x32   ``GATE_BASE``
``gate_cycle``               8x32   ``GATE_CYCLE``
``gate_last``                8x5    ``GATE_LAST``
``port_speed``               8x2    ``PORT_CTRL.speed``
``cell_limit``               8x11   ``CELL_LIMIT``
``class_map``                8x24   ``CLASS_MAP``
``guard_margin``             16     ``GUARD_MARGIN``
``free_count``               11     from ``queue_engine``, free cells
``sweep_busy``               1      from ``stream_filter``, sweep running
``count_size``               1      from ``stream_filter``, one frame dropped
                                    for size
``count_meter``              1      one frame dropped by the meter
``cell_refused``             1      from ``ingress_write``, one frame
                                    refused for want of a cell
``count_queue_full``         4      copies refused for room, 0 to 8
``count_port_limit``         4      copies refused by the port limit
===========================  =====  =========================================

Table access uses one request and acknowledge pair for each table. The register
file holds ``*_req`` high until ``*_ack`` pulses. For a read, ``*_rdata`` is
valid with ``*_ack``.

==================================  =====  ==========================================
Signal                              Width  Meaning
==================================  =====  ==========================================
``stbl_req``, ``stbl_ack``          1      stream table access
``stbl_write``                      1
``stbl_addr``                       9      entry x 2 + half (half 0 = bits 31:0)
``stbl_wdata``, ``stbl_rdata``      32
``gtbl_req``, ``gtbl_ack``          1      gate-list access
``gtbl_write``                      1
``gtbl_addr``                       8      port x 32 + entry
``gtbl_wdata``, ``gtbl_rdata``      32
==================================  =====  ==========================================

BIST
~~~~

``bist_access`` registers the BIST ports and drives every wrapper's BIST pins
with the shared ``bist_write``, ``bist_read``, ``bist_addr`` and
``bist_wdata``, and with one select per macro port. Each owning unit takes its
selects and returns the capture flops of each macro output that it owns.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Select
     - Macro
     - Select signal
     - Capture returned
   * - 0 to 3
     - banks 0 to 3
     - ``bist_bank[3:0]``
     - ``bank_capture`` (4x64, from ``egress_read``)
   * - 4
     - stream table
     - ``bist_stream``
     - ``stream_capture`` (64)
   * - 5
     - gate lists
     - ``bist_gate``
     - ``gate_capture`` (32)
   * - 6
     - cell links
     - ``bist_link[1:0]``
     - ``link_capture`` (2x32)
   * - 7
     - free-cell FIFO
     - ``bist_free[1:0]``
     - ``free_capture`` (2x32)
   * - 8
     - descriptor rings
     - ``bist_desc[1:0]``
     - ``desc_capture`` (2x32)
   * - 9
     - reference counts
     - ``bist_count[1:0]``
     - ``count_capture`` (2x16)

For a two-port macro, bit 0 of the select is port A and bit 1 port B, chosen
by ``bist_port_b``. Port A's output is captured for BIST alone, since the
function only writes through port A.

Wrappers
~~~~~~~~

=================  =====================================================================
Wrapper            Ports
=================  =====================================================================
``bank_ram``       ``clk, scan_mode, en, write, addr[10:0], wdata[63:0], rdata[63:0],
                   bist_sel, bist_write, bist_read, bist_addr[10:0], bist_wdata[63:0]``
``stream_ram``     as ``bank_ram`` with ``addr[7:0]`` and ``wmask[63:0]``
``gate_ram``       as ``bank_ram`` with ``addr[7:0]`` and 32-bit data
``link_ram``       ``clk, scan_mode, wr_en, wr_addr[9:0], wr_data[31:0], rd_en,
                   rd_addr[9:0], rd_data[31:0], a_rdata[31:0], bist_sel[1:0],
                   bist_write, bist_read, bist_addr[9:0], bist_wdata[31:0]``
``count_ram``      as ``link_ram`` with 8-bit addresses, 16-bit data and
                   ``wr_mask[15:0]``
``clock_gate``     ``clk, enable, scan_mode, gclk``
``sync_bit``       ``clk, rst_n, d, q``
``reset_sync``     ``clk, rst_n_in, scan_mode, rst_n_out``
``eco_const``      parameters ``WIDTH``, ``VALUE``; output ``value[WIDTH-1:0]``
=================  =====================================================================

A single-port wrapper reads when ``en`` is high and ``write`` low. ``link_ram``
serves the link, free-cell and descriptor macros, which share one macro type.
Every wrapper holds its macro disabled while ``scan_mode`` is high.

Instance names
~~~~~~~~~~~~~~

The floorplan finds the macros by these names, so the RTL keeps them.

=====================  ============================================================
Instance               Contents
=====================  ============================================================
``u_ingress``          ``ingress_write``, with ``u_bank0`` to ``u_bank3``
``u_filter``           ``stream_filter``, with ``u_table``
``u_queue``            ``queue_engine``, with ``u_link``, ``u_free``, ``u_desc``
                       and ``u_count``
``u_gate``             ``gate_control``, with ``u_list``
``u_pick``             ``egress_pick``
``u_read``             ``egress_read``
``u_regport``          ``register_port``
``u_regfile``          ``register_file``
``u_bist``             ``bist_access``
=====================  ============================================================

Inside every memory wrapper the macro is ``u_macro``, so bank 0's macro is
``u_ingress/u_bank0/u_macro`` once the hierarchy is flattened.
