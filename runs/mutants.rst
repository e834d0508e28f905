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
       of the specification passes on both. The interface allows both (see
       the last section).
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
     - survives, the specification allows it (see the last section)
   * - 23 (all)
     - ``gate_control``: a port's pending flag drops in the cycle in which
       its last update is on the bus
     - caught by a new ``gates`` case (see the last section)
   * - 101 (control)
     - ``gate_control``: the window end of port 6, class 4, loads on every
       port's scan
     - caught by a new ``gates`` case (see the last section)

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

Second-draw survivors and the late step
---------------------------------------

The three survivors of the second draw and survivor 106 of the fixed draw were
worked through on the RTL of commit ``8e784c8``. On that RTL the second draw
numbers the window-end mutant 106 instead of 101. Each mutant was built by
hand into a copy of the RTL outside the repository, with the change that the
check's mutant report gives, and run through all twelve runs of
``design.json``. The trace of every output port and of ``reg_rdata`` and
``bist_rdata`` was compared cycle by cycle against the unchanged RTL, first
with the bench of ``8e784c8`` and then with the new cases.

.. list-table::
   :header-rows: 1
   :widths: 8 22 44 26

   * - Mutant
     - Change
     - What it changes
     - After
   * - 10 (all, second draw)
     - ``clock_gate``: the clock pin of the gate of the class 7 window-end
       register of port 3 is inverted
     - The register loads the same ``scan_time`` at the falling edge inside
       the cycle instead of the rising edge that ends it. Its only reader is
       the update register, so the mutant shows only when the port's scan
       loads a new class 7 end in the cycle in which that class's waiting
       update is sent. The update then carries the new end instead of the old
       one. Without a skipped entry both scans find the same closing entry
       and the two ends are equal. After a skip the new end belongs to a
       candidate that the time of day has reached, the class is open from
       there to that end, and the old end is equal or earlier. The mutant can
       therefore only let a frame start inside a window that the list opens,
       where the RTL may hold it, and the interface allows both (see 106
       below). A copy of the RTL that prints such cycles showed that in the
       twelve runs an update and a load of its class's end met in one cycle
       15 times, every time with the state closed, whose end is not used, and
       never on port 3, class 7.
     - survives, traces equal in all twelve runs before and after the new
       cases
   * - 23 (all, second draw)
     - ``gate_control``: ``gate_pending`` of port 1 leaves out the update of
       class 2 in the cycle in which it is taken
     - When class 2 is the last class of a step on port 1, the flag falls in
       the cycle in which that update is on the bus, one cycle before the
       queue engine's settling flag takes over. A lower class that opened
       with class 2 and whose head is already judged can then start ahead of
       it. Before the new case, port 1 ended a step with class 2 eight times,
       all in the ``schedules,read_ahead,gate_cases`` run, and the traces
       stayed equal.
     - caught by the new case "classes opening together up to a different
       highest class on each port" in ``gates``
   * - 106 (control, second draw)
     - ``gate_control``: the window end of port 6, class 4, loads on every
       port's scan
     - A scan of another port that finds a class 4 end overwrites port 6's
       end between port 6's scan and its step, and port 6's class 4 update
       then carries the other port's end. In the earlier cases the ports that
       opened a class shared its ends, so the overwrite gave the same value.
     - caught by the new case "class 4 windows of two lengths on ports
       stepping one after the other" in ``gates``
   * - 106 (control, fixed draw)
     - ``gate_control``: ``OPEN_UNTIL`` reads as ``CLOSED`` in the late step
       (``gate_control.sv`` line 338)
     - A late port sends its classes that are open until a window end again
       as open until the end that gate control holds, instead of closed until
       it steps. That end was found for the current entry, or after a skip
       for a candidate that the time of day has reached, and it is never
       later than the list's close, so no frame can overrun. Frames that fit
       can start during the lag instead of after it.
     - survives, traces differ in ``gates`` and in
       ``schedules,read_ahead,gate_cases``, every check passes on both

The new cases follow rules of the specification. "Classes opening together
up to a different highest class on each port" programs lists whose second
entry opens classes 0 up to 2, 3, 4, 5, 6 or 7, different by port, so that
the last update of a step is another class on each port. A class 0 frame and
a frame of the highest class are queued before the window opens, and the
higher class must leave first. The specification (section "Gate control")
holds the port while an update is pending "so that a lower class never goes
ahead of a higher class that opened with it", and the interface orders heads
by class. On mutant 23, frame 385 of class 0 left 8 cycles before frame 386
of class 2 on port 1.

"Class 4 windows of two lengths on ports stepping one after the other" opens
class 4 for 3,000 ns on even ports and 16,000 ns on odd ports, each port's
base 400 ns after the one before. A 1,000-byte class 4 frame on each port
needs 8,200 ns with the margin. It must start in the long windows within the
model's bound and be held through the short ones, since the interface lets a
frame start only when its end is at or before the gate's next close. On the
RTL the four long-window frames started 141 ns after their window opened and
the four others were held. On mutant 106 of the second draw, port 6 started
its frame in a 3,000 ns window:

::

  ERROR 1432370.1 ns: port 6: frame 405 (1000 bytes, class 4) started at 4296375827 ns in a window from 4296375663 to 4296378663 ns that is 5200 ns too short for it
  ERROR mac 6: last bit of frame 405 leaves the wire at 4296383924.3 ns, after its gate closed at 4296378663.3 ns

Both cases failed on their mutant and passed on the RTL in Verilator and in
the four-state simulator named in ``tools/``. They add 149 us of simulated
time to the ``gates`` run, about 0.3 s. All twelve runs with the cases also
pass in the four-state simulator, and the ``gates`` run passes on the respin's
sources, made by ``eco/respin_sources.sh`` from the four patches, which still
apply. Mutant 10 showed no difference in any run, so no case was written for
it.

Survivor 106 of the fixed draw is allowed by the interface, section "Schedule
and guard band": "Within the lag, and for the same time after a window end
that a scan had to cut short, a class that the list opens can count as
closed, so frames that would fit wait." A class may count as closed during
the lag, and it need not. The same section also states: "While ``tod_ns``
runs without a step, a class never counts as open after the time at which the
list closes it." Both meet it. The specification, section
"Gate control", states that a late port's classes are "sent as closed until
the port steps". That is the content of the update bus inside the block. At
the ports it gives only a bound on the lag, not the cycle in which a port
falls late, so a bench check of the ports cannot tell the two apart. The
specification's own summary, "A late or cut-short window can only hold
frames that would fit", also allows both.

The figures before come from run ``signoff_release`` (fixed draw and
coverage, on the same RTL and bench) and from ``signoff run signoff/vqm.toml
--only mutants --seed 2 -j 4`` on commit ``8e784c8`` (second draw). The
figures after come from ``signoff run signoff/vqm.toml --only
lock,design,bench,coverage,mutants -j 4`` and the same second-draw command on
commit ``1d98a71``, which adds the cases. All five
checks passed. The CPU times are of the twelve runs one after the other in one
Verilator build of each bench, and they vary by a few percent with the load of
the machine.

=========================================  ==================  ==================
Figure                                     ``8e784c8``         ``1d98a71``
=========================================  ==================  ==================
Fixed draw, caught over all                28 of 30            28 of 30
Fixed draw, caught in control logic        17 of 20            17 of 20
Second draw, caught over all               28 of 30            29 of 30
Second draw, caught in control logic       19 of 20            20 of 20
Line coverage                              100%                100% of 1,480
Branch coverage                            100%                100% of 483
CPU time of the twelve runs                13.98 s             14.25 s
CPU time of the ``gates`` run              2.70 s              2.99 s
=========================================  ==================  ==================

The fixed draw keeps its five survivors (13, 15, 97, 106 and 110), and the
second draw keeps only mutant 10. In the sign-off run with the new cases the
twelve runs took 14.7 s of wall time together, the longest
(``schedules,read_ahead,gate_cases``) 5.2 s and ``gates`` 3.2 s. ``make
bench`` passed every run, and ``make bench-misses`` still fails ``past_base``
as listed in ``signoff/pending``. Building the bench with ``make bench`` took
26 minutes, almost all of it in the compiler on one large generated file.

Third stepping
--------------

The function checks of revision 0x03 were run on the sources that ``make
rev3-rtl`` writes to ``build/rev3``: the four patches of the respin,
``eco/resend.patch`` as of commit ``cd9d14e`` and ``eco/resend_bench.patch``.
The bench patch gives the model revision 0x03 and adds ``past_base`` and
``tod_step_inside`` to the ``gate_cases`` run, since no other of the twelve
runs of ``design.json`` reaches a window end that a scan cut short. The
command was ``signoff run signoff/vqm_rev3.toml --only
lock,design,bench,coverage,mutants --out build/signoff/rev3_function -j 4``,
and all five checks passed:

::

  PASS  bench        16 of 16 items passed, 236 s
  PASS  coverage     3 of 3 items passed, 229 s
  PASS  mutants      2 of 2 items passed, 620 s
  all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
  control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The fixed draw leaves the five survivors of the base, 13, 15, 97, 106 and
110, at the lines to which the patch moves them. None of them lies in the
change, and the reasons given above still apply, as read against the patched
RTL. With mutant 106 a late port keeps its classes open until the end that
gate control holds, and the step after the late step sends them again, which
the interface allows as before. No mutant of the fixed draw lies on the
three lines that the RTL patch changes (lines 185, 304 and 337 of the
patched ``gate_control.sv``).

The change itself was therefore mutated by hand, in copies of
``build/rev3/rtl`` outside the repository, each built in Verilator and run
through ``schedules,read_ahead,gate_cases``, ``past_base``,
``tod_step_inside`` and ``gates``, the last one also through ``workload``
and ``latency``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - ``resend`` stuck at 0 (line 185)
     - caught: ``schedules,read_ahead,gate_cases`` fails once in each added
       case, and ``past_base`` and ``tod_step_inside`` fail as on the base
       (``was not started by ..., 4767 ns after its window ... opened``).
       ``gates`` passes.
   * - the mode after a step inverted, so that a step on time marks the next
       step for the resend and a late step does not (line 337)
     - caught by ``past_base`` and by ``schedules,read_ahead,gate_cases``.
       ``tod_step_inside`` passes, because the two short entries after its cut
       entry give a step on time, and so a resend, 2,000 ns before the cut end.
   * - ``resend`` on every step, late or not (line 185)
     - survives, all six runs pass. Every step then sends each class that is
       open until a window end again, with the end that gate control holds for
       the current entry, which never lies past the close that the list gives.
       Only the update bus and the cycles in which the pick holds a port for a
       pending update change, and the interface bounds those without fixing
       them.

The second finding is a weakness of ``tod_step_inside``: it does not tie the
resend to the step after the late step. ``past_base`` does, since its cut
entry lasts until the cut end. The third is a survivor that no check of the
ports can tell from the RTL, for the reason given.

A second draw, ``signoff run signoff/vqm_rev3.toml --only mutants --seed 2
--out build/signoff/rev3_mutants_seed2 -j 4``, passed with 29 of 30 caught
over all modules and 20 of 20 in control logic. Its only survivor is mutant
10, the inverted clock of the class 7 window-end gate of port 3, as on the
base, for the reason given above. No mutant of that draw lies on the changed
lines either.

=========================================  ==================  ==================
Figure                                     base, ``1d98a71``   revision 0x03
=========================================  ==================  ==================
Fixed draw, caught over all                28 of 30            28 of 30
Fixed draw, caught in control logic        17 of 20            17 of 20
Second draw, caught over all               29 of 30            29 of 30
Second draw, caught in control logic       20 of 20            20 of 20
Line coverage                              100% of 1,480       100% of 1,486
Branch coverage                            100% of 483         100% of 487
Wall time of the twelve sign-off runs      14.7 s              15.5 s
Longest run, ``gate_cases``                5.2 s               5.9 s
=========================================  ==================  ==================

The base figures are those of the section above. The times of revision 0x03
are the sign-off's own (``rtl_simulation_s`` and the run's log), with the two
added cases in ``gate_cases``, and both vary with the load of the machine.
The four-state simulator was not run on revision 0x03.

Base RTL with the queue holds, the register-port resets and the resend
-----------------------------------------------------------------------

On the RTL of commit ``4ac39df`` and the bench with the cut-window runs in
its combined ``schedules`` run, ``make check-function`` (run
``check_function_v16``) passed with 28 of 30 caught over all modules and 18
of 20 in control logic, 100% of 1,519 lines and 100% of 511 branches. The
four survivors are those of the base above, under new numbers:

==========  ==================================================================
Mutant      Survivor above
==========  ==================================================================
13 (all)    15: the first stage of the done synchronizer that the core reset
            clears has no reset (now ``u_valid_done_sync``, which the same
            core reset holds low for at least four ``reg_clk`` cycles)
14 (all)    13: the gate-list macro's read enable stays high during a write
106         106: a port that steps late keeps its classes open until their
(control)   window ends instead of counting them closed until it steps
110         110: the clock gate of gate-state entry 23 does not run during
(control)   the core reset
==========  ==================================================================

Survivor 97 of the base is caught now. No survivor lies in the queue holds of
the free walker or the finished copies.
