Slew and load margins in every repair
=====================================

After run ``macroedge_count_strip`` no pin of the reference-count macro broke
a limit, but 11 slew and 2 capacitance misses remained at the slow corner, all
on nets that cross the east column between the strip under the free-cell
macro and the logic below the descriptor macro. Their route goes round both
macros, and the flow's extraction read them just under the limits, while the
sign-off's read them up to 8% over (``rebuffer32050/A`` 2.717 ns against
2.507, ``rebuffer21599/X`` 306.1 fF against 300).

Trial
-----

``SLEW_MARGIN`` and ``CAP_MARGIN`` of 15% were set in ``flow/config.mk``, and
the repair on the routed layout was given the same margins through its
``-design_args``. The run used the RTL of main ``2963b30``.

The extra buffers raised the global-route overflow to 48,759 tracks, against 41,980 in
run ``macroedge_main`` without margins. That run's RTL differs only by a
change of 31 lines in ``gate_control``, so the comparison is close but not
exact. The detailed route then
ended with 89 violations, 80 of them shorts on Metal5 at the top corners of
the free-cell and link macros, where more nets than tracks met. Extraction
refused the layout, so the electrical check could not judge it::

    Violations left: 80 Short on Metal5, 5 Short on Metal2, 2 Short on Metal4, 1 Metal Spacing on Metal2, 1 Short on Metal3.
      26 at ( 1902.62 1944.50 ) - ( 1916.22 1956.46 ): more nets than tracks

==============================  ====================  ====================
Figure                          ``macroedge_main``    ``macroedge_margin``
==============================  ====================  ====================
global-route overflow (tracks)  41,980                48,759
detailed-route violations       0                     89
electrical check                see its record        not run (no SPEF)
==============================  ====================  ====================

The margins were not kept. A margin on the routed repair alone, or a smaller
one, was not tried in the time of this work, and the remaining misses stay
open in ``signoff/pending``.
