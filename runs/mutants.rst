Mutant survivors
================

The mutant check of ``signoff run signoff/vqm.toml --only
lock,design,bench,coverage,mutants -j 4`` draws its mutants from the text of
each expression, so the same survivors come back on every run until the bench
or that text changes. On the RTL and bench of commit ``825a6e8`` it passed its
bars with five survivors:

::

  PASS  mutants      2 of 2 items passed, 378 s
  all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
  control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Each survivor was built into a copy of the RTL outside the repository and run
through all ten bench runs, with a trace of every output port and of
``reg_rdata`` and ``bist_rdata`` compared cycle by cycle against the
unchanged RTL. A survivor is kept only with the reason why no port, register
or specified timing can show it.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 26 40 28

   * - Mutant
     - Change
     - What it changes
     - After
   * - 13 (all)
     - ``gate_ram``: the read enable of the gate-list macro stays high during
       a write
     - The macro writes the new word through to its output, so the capture
       flop holds the written word instead of the word read last. Nothing
       reads it. The register file returns 0 for every write, the list engine
       drops the capture of a register access and reloads the output with a
       read before it uses it again, and a BIST read goes through the BIST
       pins, which the mutant leaves alone. Only the macro's power changes.
     - survives, traces equal in all ten runs
   * - 15 (all)
     - ``register_port``: the first stage of the done synchronizer has no
       reset
     - The stage follows the core's done level, which the same core reset
       holds low. A core reset lasts at least four ``reg_clk`` cycles, so the
       stage has sampled 0 long before the reset ends. It would show only
       after a core reset shorter than one ``reg_clk`` cycle, which the
       specification does not allow.
     - survives, traces equal in all ten runs
   * - 97 (control)
     - ``gate_control``: switching a port off sets its ``late`` flag instead
       of clearing it
     - ``late`` is read only by a port that is on, and a port leaves the off
       state only through the start of its schedule, which clears the flag.
       The assignment is redundant.
     - survives, traces equal in all ten runs and in the new case below
   * - 106 (control)
     - ``gate_control``: a port that steps late no longer closes the classes
       that are open until a window end
     - While the read-ahead is behind, such a class stays open until the
       window end that the previous scan found, which is the true close of
       its gate, instead of counting as closed until the port steps. No frame
       can overrun, and the specification lets a shorter entry leave a class
       counted closed for part of it without requiring it. Before the new
       case no run reached this path (lines 308 to 311 were the only
       uncovered lines of ``gate_control``).
     - survives. The new case reaches the path 26 times, and the mutant's
       traces differ from the RTL's by single cycles there, but every check
       of the specification passes on both.
   * - 110 (control)
     - ``queue_engine``: the clock gate of gate-state entry 23 no longer runs
       during the core reset
     - The entry's state flop has an asynchronous reset, and its window end
       is read only in the state "open until", which an update loads
       together with the end. In silicon nothing changes. In simulation a
       flop behind the gate is cleared during reset only by a clock edge when
       the core reset synchronizer starts at 0 and so never falls. From such
       a zero start (the bench check's own) the mutant fails seven of the ten
       runs, because port 2 keeps class 7 closed. The mutant check starts
       every run from all ones, where the synchronizer falls at the first
       clock edge, so no bench can catch it there.
     - survives in the mutant check, caught from a zero start

Tests added
-----------

The ``gates`` run gained the case "a long entry after entries shorter than the
read-ahead". Port 3 runs a list of 16 entries. Entries 0 to 14 last 40 to
80 ns and 400 to 600 ns in turn and open classes 0 to 5 over nine entries
each, so the port steps late into the shortest entries. Entry 15 lasts
6,000 ns and opens class 7 alone. In each of three cycles a class 7 frame of
250 to 300 bytes is queued before entry 15, with short frames of classes 0
to 5 around it, and it must start inside entry 15. With a margin of 200 ns
and at most 336 bytes held by the MAC, it fits with at least 700 ns to spare.
The specification states that entries of 4,000 ns or more are followed
without delay. On the RTL the three frames started 187 to 189 ns after entry
15 opened, and the gate and MAC checks of the bench judged every frame of the
case. The case adds about 0.1 s to the run.

The coverage of that check also showed that no run wrote a stream's meter
state while the block held the previous frame's charge for the next frame of
the stream. The specification states that such a register write of the upper
half replaces the meter state. The ``drops`` run gained the case "register
write of the meter state between two frames of a stream". The first frame of
stream 12 leaves 100 tokens, the host then writes 1,500, and the second frame
of 1,000 bytes must be admitted and leave 500. With the clear of the kept
charge removed from a copy of the stream filter, the case failed (the second
frame dropped, ``DROP_METER`` at 4 against 3).

A second draw
-------------

Since the five survivors of the fixed draw change nothing that a test can
reach, the check was run once more with another draw (``--only mutants
--seed 2``) to look for gaps in the bench. It passed its bars with 26 of 30
caught over all modules (86.7%, against a bar of 85%) and 19 of 20 in control
logic, and five survivors:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Mutant
     - Change
     - After
   * - 5 (all)
     - ``ingress_write``: a pair write register is loaded whether or not the
       beat is kept, so the beats of a frame refused a cell are written to
       the banks
     - caught by the new ``drops`` case below (frame 103 damaged at byte
       192)
   * - 15 (all)
     - ``stream_ram``: the BIST enable ignores scan mode
     - caught by the new ``bist`` case below
   * - 10 (all)
     - ``clock_gate``: inverted clock at the gate of one window-end register
       of port 3
     - not worked through
   * - 23 (all)
     - ``gate_control``: a port's pending flag drops in the cycle in which
       its last update is on the bus
     - not worked through
   * - 101 (control)
     - ``gate_control``: the window end of port 6, class 4, loads on every
       port's scan
     - not worked through

The ``drops`` run gained two steps in its "no cell" case. A one-beat frame
sent right behind a refused frame finds no cell either and must count under
``DROP_SIZE`` alone. A frame of 960 bytes then takes the last 15 cells, and a
frame right behind it is refused at its first beat. Its beats must not reach
the banks, and the first frame must leave intact. The ``bist`` run gained the
case "macros disabled in scan mode". Each of the ten macros is written
through BIST, written again with the inverse while ``scan_mode`` is high, and
read back after ``scan_mode`` falls, which must give the first word. The run
ends with its core reset, as before. Both cases were seen to fail on their
mutant in a copy of the RTL. With them the second draw catches 28 of 30
over all modules and still 19 of 20 in control logic. Mutants 10, 23 and 101
remain, and the fixed draw that continuous integration uses does not contain
them.

Design weakness found
---------------------

The same case on all eight ports at once fails on the unchanged RTL. All 24
class 7 frames were held through the 6,000 ns entry that they fit:

::

  ERROR 91018.4 ns: port 0: frame 1 (266 bytes, class 7) was held through its 6000 ns entry from 84966 ns, which it fits with 700 ns to spare

With eight ports stepping short entries, the scans of the shared gate-list
RAM queue up. In a copy of the RTL with a trace of its internal steps, port 3
stepped into a new entry only every 84 cycles on average, while its short
entries last 4 to 54 cycles. The port steps its entries one scan at a time
behind the time of day. By this count it reaches the 6,000 ns entry about
10 us late, and the lag at each step grew from 0 to 14.5 us within about
2,500 cycles. Once no window end lies ahead of the time of day, the port
sends nothing while its schedule runs. The specification's bound for the
read-ahead (every port scanned within about 300 cycles) covers one scan per
entry, not a run of short entries whose scans queue behind each other. Its statements that
entries of 4,000 ns or more are followed without delay, and that a shorter
entry may leave a class closed for part of that entry, therefore do not hold
for such lists. The specification sets no shortest entry.

The eight-port case is kept as the run ``+test=read_ahead`` on the branch
``bench-mutants`` and is not yet a run of the main line. A run that fails
without a mutant stops the coverage and mutant checks as a whole, as a
sign-off run with that run showed:

::

  FAIL  bench        14 of 15 items passed, 123 s
  ERROR coverage     1 of 2 items passed, 122 s
  ERROR mutants      0 of 1 items passed, 130 s

Result after
------------

The same check on the bench with all the new cases passed with the same five
survivors of the fixed draw, none of which a test of the ports and registers
can catch for the reasons above. The cases cover the late step of
``gate_control``, the clear of the kept meter charge in ``stream_filter``,
the scan-mode bypass of the reset synchronizers and the cell count of a
one-beat frame refused a cell, which no run reached before.

=================================  ==============  ==============
Figure                             ``825a6e8``     with the cases
=================================  ==============  ==============
Mutants caught, all                28 of 30        28 of 30
Mutants caught, control            17 of 20        17 of 20
Survivors                          5               5
Line coverage                      99.52%          100%
Branch coverage                    98.73%          100%
Simulation time of all ten runs    6.07 s          7.23 s
=================================  ==============  ==============

The simulation times vary with the load of the machine. Every run also
passes in the four-state simulator named in ``tools/``.
