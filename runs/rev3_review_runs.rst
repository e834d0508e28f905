Third-stepping review: bench runs for E1 to E4
==============================================

Revision 0x03 sends a class's window end again at the step after a late step,
so that an end that a skipping scan cut short is replaced by the later end
that the next scan finds (plan, "Third stepping"). The review of that change
worked entries E1 to E4 of ``doc/design_review.rst`` by hand. Each of them now
has a bench run in ``tb/vqm_tb.sv``, which checks the case against the model
in the same way as ``past_base``, ``tod_step_inside``, ``tod_step`` and
``gate_wrap``:

* no frame starts while the model has its gate closed, and the MAC model
  fails any frame whose last bit leaves the wire after the model's close, so
  the queue engine never passes a frame that does not fit;
* the frame queued for the extended window carries a due time, and it must
  start by then and not before its window opens;
* a frame of a class that no entry opens must stay queued while the gates
  run, and every cell must be free at the end.

The frames that test the resend fit the window after the cut end, but not the
time left before it, so on revisions 0x01 and 0x02 they wait through the hold
of review entry D3.

Runs
----

Port 0 of the first three runs runs at 1 Gb/s with a 100,000 ns cycle of five
entries (10,000, 10,000, 30,000, 38,000 and 12,000 ns). Class 7 is open in
entries 4, 0 and 1, so its window runs from 12,000 ns before the cycle end T
to 20,000 ns after it, as in the review.

.. list-table::
   :header-rows: 1
   :widths: 16 6 78

   * - Run
     - Entry
     - Sequence and check
   * - ``resend_twice``
     - E1
     - Enabled 8,000 ns before T with ``GATE_BASE`` inside the last entry,
       so class 7 is cut at T. Before the port's next step ``tod_ns`` steps
       forward twice, by 1,500 ns inside the entry and then by 99,000 ns to
       4,000 ns before the next cycle end. The scan after the port's step into
       entry 0 reads entries 1 to 0 and cuts class 7 again, at T + 110,000 ns,
       where the window runs to T + 120,000 ns. A 1,800-byte frame that fits
       only the later end must start within 4,778 ns of T + 100,000 ns.
   * - ``resend_step_back``
     - E2
     - Enabled 3,000 ns before T, so class 7 is cut at T. 600 ns before T,
       with the later end found but not sent, ``tod_ns`` steps back by
       12,000 ns into entry 3, which closes class 7, and the port holds its
       last entry until T. A 600-byte frame must then start after the step
       and end on the bus before T, and the 1,600-byte frame behind it, which
       fits only the later end, must start within 4,778 ns of T.
   * - ``resend_port_off``
     - E3
     - Enabled 10,000 ns before T, switched off 1,000 ns later while the
       resend waits, and on again with the same ``GATE_BASE``, which cuts
       class 7 at T once more. A 1,000-byte frame must start within 4,778 ns
       of T. A cycle later the port is enabled inside its last entry again,
       switched off while that resend waits, and switched on with the next
       cycle end as ``GATE_BASE``. Its first step is on time, and a 1,000-byte
       frame is judged against the model's bound for that entry.
   * - ``resend_all_ports``
     - E4
     - All eight ports run one list from one base (20,000 ns cycles of 10,000,
       2,000, 5,000, 2,000 and 1,000 ns, every class open in all but entry 1).
       A forward step of 15,500 ns takes ``tod_ns`` to 3,000 ns before the end
       of entry 2 of the next cycle. Every port's scan runs out of reads at
       entry 4 and cuts all eight classes at the cycle end, 10,000 ns short of
       the window end, and at the end of entry 2 the eight ports step in the
       same cycle and send 64 ends again. One 1,000-byte class 7 frame to all
       ports must start on every port within 105 cycles of that step (65
       cycles of updates and 40 for the guard result and the pick, the
       model's bound for an entry entered on time).

Results
-------

Each revision's bench was built by its own Makefile rule with 4 threads or
fewer: ``make bench`` (``build/bench/Vvqm_tb``, revision 0x01), the respin
rule (``build/respin/bench/Vvqm_tb``, 0x02) and the third stepping's rule
(``build/rev3/bench/Vvqm_tb``, 0x03), all from commit ``488faae``. Each run was
started as the Makefile starts it, with ``+test=NAME +period_ns=11.111``.

====================  ============================  ============================  ====================
Run                   0x01                          0x02                          0x03
====================  ============================  ============================  ====================
``resend_twice``      BENCH FAIL (1 errors),        BENCH FAIL (1 errors),        BENCH PASS,
                      ``start_ns`` 21389            ``start_ns`` 21389            ``start_ns`` 143
``resend_step_back``  BENCH FAIL (1 errors),        BENCH FAIL (1 errors),        BENCH PASS,
                      ``start_ns`` 21379            ``start_ns`` 21379            ``start_ns`` 133
``resend_port_off``   BENCH FAIL (1 errors),        BENCH FAIL (1 errors),        BENCH PASS,
                      ``start_ns`` 88139            ``start_ns`` 88139            ``start_ns`` 132
``resend_all_ports``  BENCH FAIL (8 errors),        BENCH FAIL (8 errors),        BENCH PASS,
                      ``cycles`` 1419               ``cycles`` 1419               ``cycles`` 97
====================  ============================  ============================  ====================

The figures are ``FIGURE resend_twice_start_ns``, ``resend_step_back_start_ns``
and ``resend_port_off_start_ns``, the start of the frame that needs the later
end after the step at which revision 0x03 sends it, and ``FIGURE
resend_all_ports_cycles``, the last port's start after the common step. On
revisions 0x01 and 0x02 every error is the hold of D3, for example::

  ERROR 47014.9 ns: port 0: frame 2 (1800 bytes, class 7) was not started by 331254 ns, 4767 ns after its window from 326487 to 346487 ns opened
  ERROR 82173.2 ns: port 7: frame 1 (1000 bytes, class 7) was not started by 284803 ns, 1156 ns after its window from 283647 to 296647 ns opened

The held frames left only when the run switched the gates off after the
window, which sets the large figures. No other check failed on any revision:
no frame started in a closed gate or left the wire after its close, the
600-byte frame of ``resend_step_back`` started 78 ns after the backward step
and ended on the bus 7,713 ns before the cut end, and the frame queued after
the on-time restart of ``resend_port_off`` started 140 ns after ``GATE_BASE``
on every revision. On revision 0x03 the eight ports of ``resend_all_ports``
started their frames 69 to 97 cycles after the common step, 4 cycles apart in
the egress round robin, against the bound of 104.

The runs therefore join ``BENCH_MISSES`` beside ``past_base`` and
``tod_step_inside``: ``make bench-misses`` and ``make respin-bench-misses``
run them on 0x01 and 0x02, where they fail, and ``make rev3-bench`` runs them
on 0x03, where they pass. Their rows in ``signoff/pending`` give the figures
above. On the same binaries every run of ``BENCH_TESTS`` passed on all three
revisions (``line_rate_pct`` 100.0, ``latency_cycles`` 7), and the refusal-flag
bench passed on 0x02 and 0x03.

Sequence inside gate control
----------------------------

A copy of the 0x03 bench with a monitor of gate control's internal steps and
update bus was built outside the repository to confirm that each run makes the
sequence that it is meant to make. That monitor cannot be part of the
sign-off's bench, because the sign-off also runs the bench on netlists, which
have no such names.

* ``resend_twice``: a late step at the enable sends class 7 open until T. After
  the two forward steps the port steps on time into entry 0 and sends the end
  T + 20,000 ns again, goes late, and steps late into the last entry with the
  end T + 110,000 ns. At the next cycle end it sends T + 120,000 ns.
* ``resend_step_back``: after the backward step the port stays in its last
  entry until ``tod_ns`` reaches T, then steps with the resend and sends
  T + 20,000 ns.
* ``resend_port_off``: the port is switched off with its mode showing a
  pending resend, every class is sent open without end, and the restart
  repeats the late step and the resend. At the restart with a later
  ``GATE_BASE`` the first step sends class 7 alone, for its change of state.
* ``resend_all_ports``: all eight ports step into entry 4 in one cycle, go late
  together, step late one scan apart with every class open until the cycle
  end, and step together at the end of entry 2 with the resend. The 64 updates
  were taken in the 64 cycles after that step, and each port's last one was on
  the bus 58 to 65 cycles after the step cycle.

Update bus monitor
------------------

Review entry E9 found that the last update of a step was on the update bus 65
cycles after the step, where the plan said 64. The plan now derives 65 cycles
to the bus (plan, "Gate control"), and the model's ``UPDATE_CYCLES`` is 65, so
the frame bounds built on it grew by one cycle (4,778 ns after a cut end,
105 cycles in ``resend_all_ports``). The RTL is unchanged.

``tb/gate_update_monitor.sv`` is bound into ``gate_control`` in the benches
that make builds (``tests/cases/vqm_bench.f``), so it runs in every run of
``make bench``, ``make respin-bench``, ``make rev3-bench`` and the bench-miss
targets, on all three revisions. For each port it takes the last cycle that
queued a class that was not already waiting, and when the port's last update
is on the bus it fails the run if more than ``UPDATE_CYCLES`` have passed
(``+update_cycles=N`` sets another bound). It is not in the sign-off's bench
list (``design.json``), which may not reach inside the design and also runs
on netlists. Each run prints ``FIGURE update_bus_cycles``:

====================  =========  =========  =========
Run                   0x01       0x02       0x03
====================  =========  =========  =========
``gates``             65         65         65
``resend_all_ports``  65         65         65
``read_ahead``        28         28         30
``tod_step``          17         17         17
``gate_rewrite``      11         11         11
other gated runs      9          9          9
====================  =========  =========  =========

Runs without gate lists print 0. In ``gates`` and ``resend_all_ports`` all
eight ports open every class at one step, 64 updates wait at once, and port 7,
last in turn, has its last update on the bus 65 cycles after the step. In
``resend_all_ports`` it happens at the common step at ``GATE_BASE``, on every
revision. No run went past 65.

The check was seen to fail once on a bad input. On the third stepping's bench
(run ``bench14_update_fail``) ``resend_all_ports`` with ``+update_cycles=64``
stopped at the common step at ``GATE_BASE``::

  update bus: bound set to 64 cycles
  [47398000] %Error: gate_update_monitor.sv:48: Assertion failed in vqm_tb.dut.u_gate.u_update_monitor.unnamedblk2.unnamedblk3: update bus: the last update of port 7 was on the bus 65 cycles after the cycle that queued it, bound 64 cycles

The run exits with status 1 and prints no ``BENCH`` line, so the make
targets count it as failed. ``gates`` on the base bench stops the same way.

Third stepping's sign-off bench
-------------------------------

The third stepping's bench patch (``eco/resend_bench.patch``) now adds
``resend_twice``, ``resend_step_back``, ``resend_port_off`` and
``resend_all_ports`` to the ``gate_cases`` part of the combined run
``schedules,read_ahead,gate_cases``, after ``past_base`` and
``tod_step_inside``. The sign-off of the third stepping (``signoff/vqm_rev3.toml``)
therefore judges them with its twelve runs. The lists of the base and the
respin are unchanged, since the runs fail there through D3. The patch was
written again against the present sources and applies without offset or fuzz.

================================================  ===========  ===========  ==========
Combined run ``schedules,read_ahead,gate_cases``  simulated    wall time    result
================================================  ===========  ===========  ==========
0x03, before the added runs (make's binary)       2.21 ms      4.7 s        BENCH PASS
0x03, with the added runs (make's binary)         2.58 ms      5.4, 5.6 s   BENCH PASS
0x03, with the added runs (sign-off's binary)     2.58 ms      7.8 s        BENCH PASS
0x01, sign-off's binary                           2.06 ms      5.2 s        BENCH PASS
================================================  ===========  ===========  ==========

The wall times were taken on a machine that compiled another bench at the same
time. The combined run stays well under the 40 s of ``design.json`` and the
watchdog of 5 ms simulated. The sign-off's twelve runs took 17.7 s together on
0x03 (``rtl_simulation_s``, run ``bench14_so_rev3``) and 15.4 s on the base
(run ``bench14_so_base``). In the combined run the four cases print
``resend_twice_start_ns`` 136, ``resend_step_back_start_ns`` 135,
``resend_port_off_start_ns`` 135 and ``resend_all_ports_cycles`` 96, which the
sign-off reports as figures, against 143, 133, 132 and 97 when each runs alone.

The sign-off's gatesim check runs every entry of the bench list on the
synthesized and the final netlist, from three random starts and from all ones,
so it would run the combined run eight times. Gatesim was not run here, since
it needs the netlists of a layout build. In run ``signoff_v13_rev3_record`` the
check took 527 s for all 96 netlist runs, with the combined run at 2.21 ms
simulated. The added cases lengthen that run by 17% of simulated time, so the
check should grow by well under a minute.

Bench rules
-----------

The respin's and third stepping's bench binaries now depend on a content stamp
(``inputs.sha256`` beside each binary) of their compiler options, the
compiler's version and every file that they read. The sources script applies
the patches on every call and writes ``bench_files``, the files of the bench
list. The stamp is rewritten only when a line changes (run ``bench14_stamps``):

================================================================================  ============  ===========
Call of ``make rev3-bench``                                                       Compiled      Wall time
================================================================================  ============  ===========
First call with the new rules and sources                                         both benches  48 min 50 s
Second call                                                                       none          15 s
After touching two patches, three sources, the bench list and a file of the copy  none          18 s
After changing a comment line of ``eco/refusal_flag_bench.patch``                 flag bench    17 s
After changing that line back                                                     flag bench    20 s
================================================================================  ============  ===========

The flag bench reads ``tb/refusal_flag_tb.sv``, which that patch writes, and
the main bench does not, so only the flag bench was compiled again. With a
hunk of ``eco/resend_bench.patch`` spoiled, ``make rev3-bench`` stopped at
``rev3-rtl`` with "respin: eco/resend_bench.patch does not apply to the base
sources" and compiled nothing. The main bench of the copies is still compiled
from scratch on a change of content, 36 to 49 minutes here, almost all of it
in one generated file of about 11 MB.

Checks of this change
---------------------

Each revision's bench was built by its own make rule with at most 4 threads,
from the sources of commit ``8765014``, and each sign-off run was started with
``--only`` and its own output folder under ``build/``:

========================================  ==================================================================  ========================
Check                                     Result                                                              Run
========================================  ==================================================================  ========================
``make bench`` (0x01)                     every run BENCH PASS                                                ``bench14_base``
``make bench-misses`` (0x01)              only the six listed misses fail                                     ``bench14_base``
``make respin-bench`` (0x02)              every run BENCH PASS, refusal flag PASS                             ``bench14_respin``
``make respin-bench-misses`` (0x02)       only the six listed misses fail                                     ``bench14_respin``
``make rev3-bench`` (0x03)                every run and every miss of the base BENCH PASS, refusal flag PASS  ``bench14_rev3``
``vqm.toml``, lock, design, bench         PASS, 12 runs in 15.4 s                                             ``bench14_so_base``
``vqm_respin.toml``, lock, design, bench  PASS, 12 runs in 14.8 s                                             ``bench14_so_respin``
``vqm_rev3.toml``, lock, design, bench    PASS, 12 runs in 17.7 s                                             ``bench14_so_rev3``
``vqm.toml``, mutants                     PASS, 28 of 30 and 17 of 20 caught                                  ``bench14_mutants_base``
========================================  ==================================================================  ========================

The misses fail with the hold of D3 and the figures of the Results section
above, now against the bounds of 4,778 ns and 105 cycles. The mutants run
leaves the five survivors of ``runs/mutants.rst`` (13, 15, 97, 106 and 110),
so the model's new bound changed no verdict of the draw. The sign-off's runs
use the bench list of ``design.json``, which does not hold the monitor.

What was not checked
--------------------

* The update-bus monitor runs in make's RTL benches only. The sign-off's bench
  and its gatesim do not have it, so on netlists the update bus is judged only
  through the frame starts.
* ``resend_all_ports`` keeps 8 cycles of the 105 in hand (97 cycles alone, 96
  in the combined run). The last port's frame is held mostly by the egress
  round robin, not by the updates.
* No case is built to make a port change again while the updates of its step
  still wait, which puts its lower classes ahead of the step's higher classes
  (plan, "Gate control"), and whether a run does so was not counted.
* Each case is run on one list and one timing. No run steps ``tod_ns`` across
  its 32-bit wrap inside a resend case, runs below 1 Gb/s, or switches a port
  off while its updates still wait on the bus.
* The bound of the first three runs is the lag bound counted from the step that
  sends the later end (4,778 ns). The frames started within 143 ns of it, but
  the runs would pass up to the bound.
* Gatesim of the combined run with the added cases was not run, nor coverage
  and mutants of the third stepping with them.
