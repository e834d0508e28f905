Gate-list skip, synthesis estimate
==================================

Cause
-----

A port stepped one gate-list entry per list scan, so a run of short entries
left it behind the time of day without bound (bench run ``read_ahead``). Each
scan now skips every entry that has ended and moves the port to the entry that
holds the time of day (plan, section "Gate control").

The first version compared ``tod_now`` with ``scan_time`` as one 32-bit
subtraction. Synthesis built it as a borrow chain of about 24 gates ahead of
the candidate select, and its paths into ``next_state`` set the worst slack of
the synthesis report. The compare now works in 4-bit blocks joined by a short
tree, and those paths left the 20 worst.

Results
-------

Synthesis at ``QUEUES_PER_PORT`` 8 with ``make synth FLOW_THREADS=4``. The
slacks are the synthesis report's, by ideal clocks and fan-out wires before any
repair. The layout estimate is the synthesis note of the met clock.

=====================  ==========  ==============  ==============
Figure                 main        skip, chained   skip, blocks
=====================  ==========  ==============  ==============
RTL                    934ce91     2963b30         ae48f3b
cells                  52,221      52,843          52,888
registers              14,350      14,373          14,373
worst slack (ns)       -2.585      -3.097          -3.266
total negative (ns)    -293.8      -1155.5         -366.1
layout estimate (ns)   +0.008      not read        +0.07
=====================  ==========  ==============  ==============

The worst path of the last column is the existing ``scan_time`` adder loop,
0.9 ns worse than on main, with ``scan_time`` driving 68 pins before repair.
Every bench run passed on ae48f3b, with ``FIGURE line_rate_pct 100.0`` and
``FIGURE latency_cycles 7``.

Not checked
-----------

No placement or timing of the layout was run on this RTL.
