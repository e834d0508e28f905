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
       only the later end must start within 4,767 ns of T + 100,000 ns.
   * - ``resend_step_back``
     - E2
     - Enabled 3,000 ns before T, so class 7 is cut at T. 600 ns before T,
       with the later end found but not sent, ``tod_ns`` steps back by
       12,000 ns into entry 3, which closes class 7, and the port holds its
       last entry until T. A 600-byte frame must then start after the step
       and end on the bus before T, and the 1,600-byte frame behind it, which
       fits only the later end, must start within 4,767 ns of T.
   * - ``resend_port_off``
     - E3
     - Enabled 10,000 ns before T, switched off 1,000 ns later while the
       resend waits, and on again with the same ``GATE_BASE``, which cuts
       class 7 at T once more. A 1,000-byte frame must start within 4,767 ns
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
       ports must start on every port within 104 cycles of that step (64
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
sequence that it is meant to make. The monitor cannot be part of the bench,
because the sign-off also runs the bench on netlists, which have no such
names.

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

What was not checked
--------------------

* The update bus is judged only through the frame starts, so the bench would
  pass a slower bus as long as the frames keep within 104 cycles. The monitor
  count above is from the copy outside the repository.
* ``resend_all_ports`` keeps 7 cycles of the 104 in hand. The last port's frame
  is held mostly by the egress round robin, not by the updates.
* Each case is run on one list and one timing. No run steps ``tod_ns`` across
  its 32-bit wrap, runs below 1 Gb/s, or switches a port off while its updates
  still wait on the bus.
* The bound of the first three runs is the lag bound counted from the step that
  sends the later end (4,767 ns). The frames started within 143 ns of it, but
  the runs would pass up to the bound.
* The new runs are not in the sign-off's bench list, which ``design.json``
  holds to twelve runs and which is not changed here. They fail on revisions
  0x01 and 0x02, so they cannot join those lists. On 0x03 they could join
  through the ``gate_cases`` run, as ``past_base`` and ``tod_step_inside`` do
  through the third stepping's bench patch.
* The respin and third-stepping rules run the source patches again before they
  build, and Verilator then writes its output again, so the bench is compiled
  from scratch (about 35 minutes, almost all of it in one large generated
  file). For that reason the runs above were started directly on the binaries
  that those rules had built, with the commands of the rules, and ``make
  respin-bench``, ``make respin-bench-misses`` and ``make rev3-bench`` were not
  run to their end.
