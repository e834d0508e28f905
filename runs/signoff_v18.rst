Sign-off of the walk-list layout
================================

Both revisions of the base laid out from the walk-list RTL
(``runs/relayout_v17.rst``) were signed off by whole runs of the ``signoff``
command with ``--record``, without the release bars, so that DRC ran the
kit's extra rules too. Each wrote its revision's main figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Time
   * - ``signoff_v18_record``
     - ``signoff run signoff/vqm.toml --record -j 12``
     - ``e799c87`` (base layout)
     - 108 minutes
   * - ``signoff_v18_respin_record``
     - ``signoff run signoff/vqm_respin.toml --record -j 10``
     - ``df2e49c`` (respin on that base)
     - 119 minutes, beside ``make respin-checks`` at 4 threads

Base
----

::

    PASS  electrical   19 of 19 items passed, 431 s
    PASS  slack        39 of 39 items passed, 439 s
    PASS  mutants      2 of 2 items passed, 3275 s
    PASS  ir           2 of 2 items passed, 3404 s
    PASS  lvs          14 of 14 items passed, 3919 s
    PASS  drc          3 of 3 items passed, 6448 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=53509 cell_area_um2=1.5069e+06 wire_length_um=6.7865e+06 power_mw=60.293 period_ns=11.111 setup_slack_ns=0.35447 hold_slack_ns=0.058294
    SIGNOFF PASS vqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

IR drop: 0.035% (0.422 mV) on VDD and 0.049% (0.584 mV) on VSS.

Respin
------

::

    PASS  frozen       10 of 10 items passed, 1098 s
    PASS  electrical   19 of 19 items passed, 489 s
    PASS  slack        39 of 39 items passed, 532 s
    PASS  equiv        6 of 6 items passed, 772 s
    PASS  mutants      2 of 2 items passed, 3616 s
    PASS  ir           2 of 2 items passed, 3767 s
    PASS  lvs          14 of 14 items passed, 4351 s
    PASS  drc          3 of 3 items passed, 7136 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=53809 cell_area_um2=1.5069e+06 wire_length_um=6.7888e+06 power_mw=60.282 period_ns=11.111 setup_slack_ns=0.35447 hold_slack_ns=0.058294
    SIGNOFF PASS vqm_respin: 30 passed; not applicable: rebuilt, levels, faults, record

IR drop: 0.035% (0.422 mV) on VDD and 0.049% (0.586 mV) on VSS. Mutants
93.3% (28 of 30) and 90% (18 of 20, control), with the survivors 13, 14, 106
and 110, as on the base. LVS compared 80,821 instances, 75,875 nets and 590
ports. The frozen check found no cell added, removed, resized or moved, and
no change to the base layers, placement, clock tree, ports, pins, pin order,
outline or the top metals.

Neither run counts the metal fill in its timing (``signoff/pending``, row
``fill_timing``). ``make path-groups`` with the fill gives setup +0.152 ns
and hold +0.044 ns on both revisions (runs ``checks_v18`` and
``respin_checks_v18_mux``).
