Traffic bench on the base RTL
=============================

``make traffic`` runs the three cases of ``tests/traffic/traffic_tb.sv`` in
the simulator, each in a simulation of its own, on the RTL of ``design.json``
at commit 7ac502b (revision 0x01). The three cases take 5 s together. The
same cases built in Verilator (``make traffic-verilator``, 28 s with the
build) print the same failures.

Checks
------

Every beat of a frame carries the frame's number, the beat index and bytes
derived from both, so a cell of another frame is named where it appears.
Every case checks that each frame leaves on its port exactly as it arrived,
in the order of acceptance, with no cell sent without credit and no cell of
another port inside one. After the traffic, the frames that were accepted and
not sent must equal the sum of the five drop counters, ``DROP_SIZE`` must
equal the number of frames of a size to drop, and ``FREE_CELLS`` must read
1024 within 2,000 cycles of the last beat out. The interface gives no time for
the count to settle, so the 2,000 cycles are the bench's own allowance. The
MAC model returns one credit for each cell 512 ns after the cell reaches the
wire, one cell after the other. After the fixes the model sends each cell's
bytes at 8 ns a byte and 20 bytes more after a frame's last cell (review entry
F4).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Case
     - Result
     - First failing lines
   * - ``free_cells``
     - FAIL
     - ``FREE_CELLS`` reads 1024 after steps 1 and 4 and 0 with the buffer
       full in step 5. Once the held credits return:
       ``FAIL port 6 frame 111 (2047 bytes) byte 1090 reads 64, expected 44;
       the beat carries frame 111 beat 100``. Cell 17 of frame 111 holds the
       bytes of its own cell 25, so one cell was handed to the frame twice.
   * - ``random``
     - PASS
     - 300 frames, 234 sent, 41 dropped for size and 25 for want of a cell,
       and ``FREE_CELLS`` reads 1024 at the end.
   * - ``cut_window``
     - FAIL
     - ``FAIL the frame starts 30140 ns after the cut window end, over the
       bound of 390 cycles (4333 ns)`` after the enable inside the last
       entry, and ``FAIL the frame starts 30127 ns after the cut window end``
       after the forward step.

Cases
-----

``free_cells`` fails only when the egress is stopped across the verdict of
the frame dropped for size and opens soon after it. In trial runs with
``out_ready`` raised 1 to 21 cycles after that frame's last beat the case
failed as above, and with 41 or 101 cycles it passed, as it did with a
2,047-byte frame in place of the 2,100-byte one or with ``out_ready`` kept
high.

``random`` does not reach the defect on the base RTL. In trial runs of an
earlier draft of the bench with the same traffic, it also passed with the
seeds 1 to 3 at 200 frames a part, with ``out_ready`` low in 10% or 30% of
the cycles, and with stalls of 5 to 300 cycles. The case stays as a check of
the byte, order and drop accounting under load, but it is not a test of the
free-cell defect.

``cut_window`` holds the frame to the bound that the interface gives for
revision 0x03, 325 cycles of lag and 65 cycles of updates from the end that
the scan cut short. The interface states the hold of the base revision and
the respin, so on them the case fails as the interface describes. The forward
step runs on a list of four entries (20,000 ns open, 10,000 ns closed,
18,000 ns open, 2,000 ns open), which keeps class 0's window of the
three-entry list. With three entries, a step shorter than the cycle that
lands late in an open entry leaves the scan, by the plan's scan rules, enough
reads to find the true end, and in a trial run with a step from entry 0 into
the last 1,487 ns of entry 2 the frame started 370 ns before the cycle end.

After the fixes
---------------

On the RTL that sends a cut window end again and holds the free walker's and
the finished-copy queues (merge of both fixes, run ``traffic_fixed``), all
three cases pass: ``free_cells`` reads 1024 after every step, the frame of
``cut_window`` starts 141 ns after the cut end after the enable and 362 ns
before it after the forward step, and ``random`` passes. With 600 or 1,500
frames a part instead of 150, ``random`` failed on the RTL before and after
the fixes alike, because the bench kept the frames in tables of 1,024 entries
and dropped the later ones without a word. The tables now hold 4,096 frames
and a run that needs more stops with an error. With them, ``random`` passes
with 600 and 1,500 frames a part on the fixed RTL and on the RTL before the
fixes (run ``traffic_frames``), so it does not show the free walker's
overflow, which ``free_cells`` does.
