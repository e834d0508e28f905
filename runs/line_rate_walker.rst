Line rate behind long frames
============================

The free walker freed one cell every two cycles, in the order in which frames
entered its 16-entry queue. When eight copies of 2,047 bytes finished within
a few cycles of each other, their 256 cells took the walker about 500 cycles,
while short copies finished one every four cycles behind them. The walker's
queue then passed 8, its hold stopped the count decrements, the queue of
finished copies passed 5, and ``copy_hold`` stopped every grant of the pick,
frames in progress included.

Fix
---

The walker now frees a walk list chained through the link words. A frame is
appended with one link write, from its first cell into the link word of the
list's last cell, so the list holds every frame however many arrive together,
and no hold waits for the walker. A dropped frame is appended in the cycle of
its ``drop_valid``, in which the ingress never writes a link. A frame whose
count reached zero waits in an eight-entry queue for a free cycle of the
write port. The ingress and the egress read now pass the frame's last cell
(``drop_last``, ``copy_done_last``). ``copy_hold`` and the new release hold
stay as guards with their assertions; the plan ("Queue bounds") derives why
traffic at line rate never raises them. The walker's pause of the parser bus
is gone, and ``ingress_hold`` now follows only the enqueue FIFO.

Traffic case
------------

``line_rate_mix`` in ``tests/traffic/traffic_tb.sv`` runs the case: every
MAC holds its four cells while each port is offered a frame of 2,047 bytes in
class 7 (ports 6 and 7 two), then 60 frames of 64 bytes in classes 0 to 5,
800 cells in all. Then every wire starts at once. The case checks that no wire
idles between frames with frames waiting, and that no cell reaches a MAC after
its wire ran dry inside a frame. It also watches ``copy_hold`` and
``ingress_hold`` inside the queue engine from the first frame on, and fails
in the first cycle in which either is high, since traffic at line rate must
pause neither bus.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - RTL before the fix (run ``line_rate_before``)
     - RTL after the fix (run ``line_rate_after``)
   * - Result
     - FAIL, 13 wire misses
     - PASS
   * - Wires idle between frames
     - ports 0 to 5, 303 to 2,436 ns, up to twice a port
     - none
   * - Wires dry inside a frame
     - ports 6 and 7 in their second long frame, 1,091 to 2,801 ns
     - none
   * - Wire busy from the start to the last frame
     - 95.9% to 96.8%
     - 100.0% on every port
   * - ``FREE_CELLS`` back to 1024 after the last beat out
     - yes
     - 5,150 ns
   * - Cycles with ``copy_hold`` or ``ingress_hold`` high
     - 539, the first at 57,705 ns (``ingress_hold``; run ``line_rate_holds``)
     - 0

The first failing lines before the fix:

::

  FAIL port 7 frame 9 cell 1 of 32: wire dry 1091 ns inside the frame, from 59703.1 ns
  FAIL port 4 frame 94: wire idle 2392 ns between frames, from 60535.1 ns, with frames queued
  FAIL port 6 frame 8 cell 2 of 32: wire dry 2801 ns inside the frame, from 60215.1 ns

A probe of ``copy_hold`` in that run, taken out again, showed it high from
58,349 to 60,716 ns and from 60,927 to 62,849 ns.

The other traffic cases (``free_cells``, ``random``, ``cut_window``) pass on
the fixed RTL.
