Design review
=============

The plan was reviewed twice by reviewers who had no part in it and got only
the requirements and the plan. They worked concrete cases through it and
reported the faults that they could show. The table keeps each finding, the
fix that the specification now carries, and the bench test that covers it.
Bench tests are named as ``run: case``, where the run is the ``+test=`` value
of ``tb/vqm_tb.sv``.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A port whose list has every gate open never finds a closing entry, so
       its classes count as closed forever and the port sends nothing.
     - high
     - A class open in every entry is open without end and passes. Gate
       control is off after reset, with every gate open and no guard band,
       until the list is enabled.
     - ``gates: all-open list at line rate``, ``gates: disabled after
       reset at line rate``
   * - A2
     - With two or more credits the MAC still holds cells of the previous
       frame when the next head is judged, so a long frame leaves the wire
       after its gate closes, far worse below 1 Gb/s.
     - high
     - The guard band starts from now, the margin and the MAC's backlog at
       the port's byte time, from a per-port speed register.
     - ``gates: guard band at 1 Gb/s``, ``gates: guard band at 100 Mb/s``
       (the MAC model asserts that no last bit passes its gate's close)
   * - A3
     - Guard results registered twice made the latency 9 to 10 cycles, and
       a stale pass let a long frame start behind a short one and overrun
       its gate.
     - high
     - Comparators beside the head copies, window ends on a narrow bus,
       results cleared on each dequeue and each enqueue into an empty queue.
     - ``latency: both slot phases``, ``gates: short frame then long frame
       at a window end``
   * - A4
     - Two copies of a multicast frame decrement one count word in
       overlapping read and write cycles, a count is lost and cells leak.
     - high
     - Count writes in flight are forwarded by word and nibble. The two
       ports never read and write one word in the same cycle.
     - ``multicast: 65-byte frames to ports 1 and 2``, ``multicast: frames
       sharing count words``, free-cell check at the end of every run
   * - A5
     - A unicast frame admitted between the copies of a broadcast sees a
       stale count and overwrites the oldest descriptor of a full ring.
     - high
     - The room test counts copies admitted but not yet enqueued.
     - ``multicast: broadcast into a queue at 15 of 16``
   * - A6
     - A port without credit fills the buffer and every other port loses
       its frames.
     - high
     - Each port is charged its queued cells against a programmable limit,
       as one more drop reason.
     - ``drops: starved port with the others at line rate``
   * - A7
     - With four queues per port, class 6 of port 0 mapped to a queue of
       port 1, and some queue counts gave rings of fractional length.
     - medium
     - A per-port table maps classes to queues inside the port. Rings are
       rounded down to a power of two.
     - ``registers: class map``; synthesis at 4 to 8 queues in ``runs/``
   * - A8
     - A core reset after the register side saw done but before it sampled
       the read data acknowledged the host with bad data. A register-side
       reset changed the address under a request that the core held.
     - high
     - The done level reaches ``reg_clk`` through two synchronizers: one
       that only ``reg_rst_n`` resets, for the idle test and the read data,
       and one that the core reset clears at once, read only by
       ``reg_ack``. The request level's synchronizer is reset by the core.
       Holding registers load only while idle. A cut-off access is served
       after the core reset.
     - ``resets: rst_n in each cycle of a transfer``, ``resets: reg_rst_n in
       mid-transfer``, ``resets: access in the first cycle after each
       reset``; the sign-off's crossings check, whose one reset crossing
       between the clocks names only that second synchronizer
       (``runs/regport_resets.rst``)
   * - A9
     - The link and free-cell macros as first placed needed 118 um more
       height than the core has.
     - high
     - Link and free-cell side by side above the banks, stream table and gate
       list stacked beside them, descriptor and count macros in the east
       column. The outline follows the 53% rule.
     - first floorplan and placement in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - After a grant, the port's other queues kept results computed from the
       start time before that grant, so a second frame could pass while the
       first had not yet reached the MAC.
     - high
     - Each cell's bytes join the port's backlog at its grant, and the pick
       ignores every result of that port for the two cycles after a grant.
     - ``gates: second queue after a grant``
   * - B2
     - Classes that share a queue were judged against one class's gate,
       because a descriptor held no class.
     - high
     - The descriptor and the head copy carry the class. Gate, window end
       and priority come from the head frame's class. A head whose gate is
       closed holds its queue.
     - ``gates: two classes in one queue``
   * - B3
     - The start time left out the preamble and gap of every frame that the
       MAC already held, so the error grew with the number of short frames.
     - high
     - The backlog counts 20 bytes for each frame whose last cell is held by
       the MAC, in both revisions. The ECO overhead stays for the head frame
       alone.
     - ``gates: four short frames held by the MAC``
   * - B4
     - Constant ties kept the respin's carry paths out of every base timing
       run, so they would be timed first when no cell could be changed.
     - high
     - The overhead is loaded from its ECO constant into five kept flops, so
       base timing and repair see every carry path.
     - synthesis and placed timing reports in ``runs/`` list the paths from
       ``overhead_q``
   * - B5
     - A second frame of a stream read its meter entry before the first
       frame's write-back, so both were charged against the same tokens.
     - high
     - The last write-back is forwarded to the next frame of the same stream.
       Write-backs touch only the meter state through the bit mask.
     - ``drops: back-to-back frames of one metered stream``
   * - B6
     - A core reset after an acknowledged write, with ``reg_req`` still
       high, dropped ``reg_ack`` and served the write again.
     - high
     - A flag in the ``reg_clk`` domain, which no core reset clears, records
       the acknowledgement and masks ``reg_req`` until it falls.
     - ``resets: core reset while reg_req stays high after reg_ack``

Found during the work
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - After a dequeue, the next head of a higher-class queue loads a few
       cycles later and waits for its guard result, and the pick started a
       lower class in between.
     - high
     - The queue engine reports per port that a queue holding frames has a
       result still to come, and the pick starts no new frame on that port
       meanwhile.
     - ``registers: class priority with two credits at hand``,
       ``registers: class map``
   * - C2
     - A ``CLASS_MAP`` write between a verdict and the enqueue could send a
       copy to a queue whose room was never tested, and overflow its ring.
     - medium
     - The verdict carries each destination's queue to the queue engine,
       which no longer reads the class map.
     - no bench case writes the map at a verdict; the fix rests on the
       structure alone
   * - C3
     - When several ports step into an entry together, a port's gate
       updates arrive over several cycles, so a lower class opened at the
       same instant as a higher one could start first.
     - medium
     - Gate control reports per port that updates are still to be sent, and
       the pick holds that port's new frames.
     - ``gates: classes of a port opening together on ports stepping
       together``, ``gates: class priority on gated ports as credit returns``
   * - C4
     - A spare group that found no room on its row was moved by
       legalization and left a row point 74.7 um from any group.
     - low
     - Groups take the nearest row with room and stay fixed. The lattice aims
       10 um inside the reach.
     - floorplan check of every placement (``runs/placed_q4_spares.rst``)
   * - C5
     - At the 53% outline the north row of the first floorplan (link and
       free-cell macros west, stream table and gate list east), a 130 um
       bank channel and cells in the 20 to 40 um gaps between macros left
       11.3% of the die above what detailed routing can fill, and the
       detailed route ended with 28,187 violations.
     - high
     - The stream table and gate list stand at the west end of the north
       row and the link and free-cell macros at the east end. The channel
       is 170 um, the gap between the bank columns 40 um, and the gaps
       between the bank columns and between the link and free-cell macros
       hold no cells. The outline and the 53% rule are unchanged.
     - global and detailed route of every layout; runs ``route_first`` and
       ``floorplan_rows`` in ``runs/``

Gate-control change review
--------------------------

The change that moves a port to the entry holding ``tod_ns`` in every scan
(plan, "Gate control") was worked through with the cases below, each run on
the RTL of commit 2963b30. Every run checks that no frame starts while its
gate is closed, that no last bit leaves the wire after its gate closes, that
each frame queued for a window starts by the latest time that the reference
model derives from the lag bound (325 cycles to leave an ended entry, 293
cycles for an on-time entry, 64 cycles of updates, 40 cycles for the pick),
and that every cell is free at the end. On the RTL before the change, run
``short_entries`` fails with all 24 of its class 7 frames held past that time.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Lists of 32 entries on all eight ports, 31 of them 0 or 1 ns long and
       the last one running 12,000 ns to the cycle end with an interval that
       reads 1 ns. Not broken: every class 7 frame started 516 to 562 ns
       after its window opened, against 4,767 ns, and no frame of the short
       windows left. Gate-list register reads took at most 760 ns against
       344 ns for a plain register.
     - none
     - none needed
     - ``short_entries: 31 entries of 0 or 1 ns before a long last entry,
       on every port``
   * - D2
     - Windows across the cycle restart: a last entry whose interval reads
       0 or 10 ns, a cycle equal to the sum of the intervals, one entry in a
       1,000 ns cycle (open without end), and 2,000 ns entries before a
       14,000 ns last entry. Not broken: frames that fit only across the
       restart started 131 to 231 ns after their windows opened, and frames
       that fit no window stayed queued.
     - none
     - none needed
     - ``gate_wrap: windows across the cycle restart``
   * - D3
     - A port enabled with ``GATE_BASE`` 17,680 ns into a 20,000 ns cycle
       skips to its last entry, and the scan sends class 7 open until the
       cycle end, 12,000 ns short of the true window end. The next scan
       finds the later end, but a class that stays open until a window end
       is not sent again, so a 600-byte frame that fits the rest of the
       window is held through all of it and starts 15,172 ns after the end
       that the scan cut short, against 4,767 ns in the model. The interface allows 3,611 ns after
       a window end that a scan cut short, and the plan allows the time
       skipped, here up to a cycle. A forward step of ``tod_ns`` inside a
       cycle can skip as much.
     - medium
     - Fixed in the base RTL, so in revisions 0x01 and 0x02 too: the step
       after a late step queues every class that was open until a window
       end again, and the update carries the later end that the next scan
       finds (plan, "Gate control").
     - ``past_base: port 5 enabled with GATE_BASE inside its last entry``
       (passes on the base RTL, the frame starts 126 ns after the cut end,
       run ``resend_base``, ``runs/resend_base.rst``). ``tod_step_inside``
       fails there on a start 2,873 ns before the cut end, which its probe
       takes as the window's opening.
   * - D4
     - A forward step of ``tod_ns`` by 1,003,123 ns, about 42 cycles, and
       one of 9,000 ns, under 8,000 ns entries on all ports. Not broken: no
       frame started in a closed gate or overran, and two cycles after each
       step every frame started within 155 ns of its window.
     - none
     - none needed
     - ``tod_step: forward by 1,003,123 ns``, ``tod_step: forward by 9,000
       ns``
   * - D5
     - A backward step of ``tod_ns`` by 54,567 ns. Each port stays in its
       entry for up to 62,062 ns after the step, as the plan states, and
       sends frames of the classes open in that entry while the list at the
       new time closes them. The interface also says that a class never
       counts as open after the time at which the list closes it, which this
       contradicts.
     - low
     - None in the RTL. The interface's sentence is limited to a time of
       day without steps, and the host clears and sets ``gate_on`` after a
       step.
     - ``tod_step: backward by 54,567 ns`` (the model holds each port's
       entry until the time of day reaches its end again)
   * - D6
     - Gate-list entries rewritten while the ports run, first the gates of
       two entries, then every interval and gate. Not broken. After the
       first rewrite the bench accepts the old or the new gates until each
       port has passed them. After the second it judges no gate until the
       ports have passed the old list, so a mixed list goes unchecked there.
       Then only the new list counts, frames started within 190 ns of their
       windows, and every entry read back as written.
     - none
     - none needed
     - ``gate_rewrite: gates of entries 2 and 3 changed while the ports
       run``, ``gate_rewrite: intervals and gates of every entry changed
       while the ports run``

Third-stepping review
---------------------

The resend of revision 0x03 (``eco/resend.patch``, plan, "Third stepping")
was worked through by a reviewer who had no part in it and got only the
interface, the plan and the patch. Port 0 of the cases runs at 1 Gb/s with a
100,000 ns cycle whose last entry holds the last 12,000 ns and opens class 7,
which the first entry keeps open for 20,000 ns more, and is enabled 8,000 ns
before the cycle end T. The reviewer worked the cases by hand; the runs named
below are the bench runs on revision 0x03 (``make rev3-bench``). Runs
``resend_twice``, ``resend_step_back``, ``resend_port_off`` and
``resend_all_ports`` were added for E1 to E4 and pass there. On revision 0x03
they also run in the sign-off's combined ``schedules,read_ahead,gate_cases``
run (``signoff/vqm_rev3.toml``). The base RTL carries the same change, and
each of the four passes on it (run ``resend_base``, ``runs/resend_base.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A window end extended twice within one cycle of the list. Not broken:
       a scan cuts an end only when it skips entries, which makes the step
       late and sets the resend, and the scan after it reads a whole list
       from the candidate, so it reaches the entry that closes the window. A
       second cut needs a second late step, which sets the resend again.
     - none
     - none needed
     - ``resend_twice: forward by 1,500 ns, then by 99,000 ns, before the
       cut end`` (class 7 is cut at T and again at T + 110,000 ns, and each
       later end is sent at the step after the late step; the frame that
       needs the second one starts 143 ns after that step, bound 4,778 ns),
       also on the base RTL (run ``resend_base``)
   * - E2
     - A backward step of ``tod_ns`` after an extension. Not broken: the
       port stays in its entry until the time of day reaches its end again,
       the resend then sends the later end, and until then the queue engine
       holds the earlier end, which can hold a frame but never passes one
       that does not fit.
     - none
     - none needed
     - ``tod_step: backward by 54,567 ns`` for the hold of the entry;
       ``resend_step_back: backward by 12,000 ns, 600 ns before the cut end``
       (a 600-byte frame passes against the cut end during the hold, and the
       1,600-byte frame behind it starts 133 ns after T), also on the base
       RTL (run ``resend_base``)
   * - E3
     - A port switched off while its resend is pending, then on again. Not
       broken: switching off clears the mode and sends every class open
       without end, and switching on closes every class, so the first step
       finds no class open until an end.
     - none
     - none needed
     - ``resend_port_off: off and on again with GATE_BASE inside the last
       entry``, ``resend_port_off: off and on again with the next cycle end
       as GATE_BASE``, also on the base RTL (run ``resend_base``: 132 ns
       after the cut end and 140 ns after ``GATE_BASE``)
   * - E4
     - All eight ports extended in the same cycle, against the update bus.
       Not broken: each port resends at most eight classes, updates wait as
       one pending bit per port and class and leave one per cycle, so every
       port's last update is taken within 64 cycles (on the bus within 65,
       see E9), and a resent end is never earlier than the end that the
       queue engine holds.
     - none
     - none needed
     - the update-bus monitor of the RTL benches in every run (E9);
       ``resend_all_ports: forward by 15,500 ns into the last 3,000 ns of
       entry 2`` (every port's class 7 frame starts within 97 cycles of the
       common step, against 65 cycles of updates and 40 for the pick), also
       in ``schedules,read_ahead,gate_cases`` on revision 0x03, and on the
       base RTL with the same 97 cycles (run ``resend_base``)
   * - E5
     - The resend keeps the state open until an end and changes only the
       end. The plan marked a head stale only when its gate state or port
       speed changed, so a head judged against the cut end would keep its
       fail result and a 1,518-byte frame would wait a whole cycle, the D3
       failure. The RTL marks every head of a port and class stale on every
       update of that class, so the case is not broken in the RTL.
     - low (the plan)
     - The plan's Guard band section now says that every update of a class
       marks its heads stale, whether its state or only its end changes.
     - ``past_base`` and ``tod_step_inside`` on revision 0x03: the class 7
       frame starts 126 ns after its window opened and 622 ns after the step
   * - E6
     - The interface gave only revisions 0x01 and 0x02 and described the
       D3 hold without naming a revision.
     - low
     - The interface gives revision 0x03 in its revision table. Since the
       base RTL sends the later end, it states no hold and no host rule for
       any revision.
     - ``registers: reset values``, with the model of each revision
   * - E7
     - The spare mapping builds the OR of the late step and the resend as an
       XOR2. Not broken: a step needs the scan ready and a late step needs it
       not ready, so the two are never high together and the XOR equals the
       OR.
     - none
     - none needed
     - the sign-off's equivalence check of the third stepping's routed
       netlist with its RTL (run ``signoff_v13_rev3_record``, PASS)
   * - E8
     - A resend after a late step that cut nothing, which is common with
       entries shorter than a scan. Not broken: it repeats unchanged ends
       within the 65-cycle update bound.
     - none
     - none needed
     - ``schedules,read_ahead,gate_cases`` on revision 0x03, with the
       update-bus monitor of E9
   * - E9
     - All eight ports sending every class at one step, as in E4. The plan
       says that the updates of a step arrive at most 64 cycles after it. In
       ``resend_all_ports`` the 64 updates were taken in the 64 cycles after
       the step, and the last port's last update was on the bus 65 cycles
       after it, one cycle past the plan's figure. Frames are not affected,
       since the model's bound of 104 cycles for the first frame after a step
       kept 7 cycles in hand.
     - low (the plan)
     - The plan's figure counted the cycle in which the last update is taken,
       not the cycle in which it is on the bus. The plan now gives 65 cycles
       to the bus, derived from the round robin (plan, "Gate control"), and
       the model's update bound is 65 too. The RTL is unchanged.
     - a monitor of the update bus in every run of ``make bench``, ``make
       respin-bench`` and ``make rev3-bench`` (``tb/gate_update_monitor.sv``):
       ``gates`` and ``resend_all_ports`` reach 65 cycles with 64 updates
       waiting, on all three revisions (runs ``bench14_base``,
       ``bench14_respin`` and ``bench14_rev3``), and ``resend_all_ports``
       with ``+update_cycles=64`` fails (run ``bench14_update_fail``,
       ``runs/rev3_review_runs.rst``); not in the sign-off's bench or
       gatesim, which cannot see inside the design


Queue bounds
------------

The queues inside the block were checked for a writer that is not held when
the queue is full, with the traffic of the cases below. F1 changed the
architecture, and the review of that change is added to this table.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - 32 frames of 2,047 bytes use every cell once. With ``out_ready`` low,
       16 frames of 64 bytes are queued, and a 2,100-byte frame is dropped
       for size, handing its 32 cells to the free walker. When ``out_ready``
       rises, a short copy finishes every four cycles while the walker
       spends about 63 cycles on the chain. The walker's queue of eight
       frames reaches 13, five cells are never freed and five are freed
       twice, and a later 2,047-byte frame leaves with a cell of another
       frame.
     - high
     - The walker frees a walk list chained through the link words, and a
       frame of any length joins it with one link write, so the list holds
       every cell and needs no hold. Every queue of the block has its bound
       derived and asserted at every push (plan, "Queue bounds").
     - ``make traffic``: ``free_cells`` (fails before the fix, passes
       after it, ``runs/traffic_bench.rst``); the queue assertions in every
       bench run; ``runs/free_walker.rst``
   * - F2
     - Ports 0 to 3 send frames of 2,047, 2,010, 1,973 and 1,936 bytes and
       ports 4 to 7 frames of 64 bytes, all at 1 Gb/s without drops. The
       long frames drift into line and finish together, and the walker's
       hold pauses the parser bus for 120 cycles in 62,000, up to 328 cycles
       in other mixes. The interface gave no bound on that pause, so a
       parser could not size its buffer.
     - low
     - No hold waits for the walker, so the parser bus pauses only for
       the enqueue FIFO (F1's fix).
     - ``make traffic``: ``line_rate_mix`` measures the wires' gaps; no
       bench run measures the parser bus's pauses
   * - F3
     - While the finished-copy hold stops the pick's grants (34 cycles in a
       run with dropped long frames and 64 copies released at once), a
       frame whose queue is empty and whose gate is open waits past the
       8-cycle latency bound.
     - low
     - The finished-copy hold stays only as a guard that traffic at line
       rate never raises (plan, "Queue bounds"), so the latency bound needs
       no condition on it.
     - ``latency``; ``make traffic``: ``line_rate_mix``
   * - F4
     - The traffic bench's MAC model returns a credit 512 ns after each
       cell reaches the wire, however few bytes the cell holds, so a 65-byte
       frame costs 1,024 ns against 680 ns on the wire, and a run of long
       frames among 65-byte frames lost 1,196 of 4,059 frames to queue-full
       drops in the bench alone.
     - low (testbench)
     - The MAC model sends each cell's bytes at 8 ns a byte, with 20 bytes
       after a frame's last cell, and returns the credit then.
     - ``make traffic``: every case, which still fails ``free_cells`` and
       ``cut_window`` on the RTL before the fixes (run ``traffic_mac_bytes``)
   * - F5
     - Every port at 1 Gb/s holds its MAC's credits while each is offered
       a frame of 2,047 bytes (ports 6 and 7 two) and then 60 frames of 64
       bytes. When the wires start, the eight long copies finish together
       and hand 256 cells to the walker, whose queue of 16 frames then
       fills with short copies. The holds stop every grant for 2.4 us and
       again for 1.9 us: ports 0 to 5 idle up to 2.4 us between frames with
       frames waiting, and ports 6 and 7 run dry for up to 2.8 us inside
       their second long frame, which a MAC must abort (run
       ``line_rate_before``).
     - high
     - F1's fix: the walk list takes every frame with one link write, and
       no hold waits for the walker.
     - ``make traffic``: ``line_rate_mix`` (fails before the fix, passes
       after it, ``runs/line_rate_walker.rst``)
