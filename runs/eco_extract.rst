Post-route extraction against sign-off, and the ECO stage
=========================================================

On the routed layout of the main line (RTL and scripts of commit ``9b7b661``)
the flow's own report read a worst setup slack of +0.198 ns, and sign-off read
-0.428 ns on ``u_regfile.global_select[6]`` to ``u_regfile.access_rdata[0]``
(func, slow corner, 1.08 V, 125 C). Hold read +0.100 ns in the flow and
+0.029 ns in sign-off. The repair on the routed layout had closed its own
optimistic reading and stopped there.

Where the two part
------------------

Both extract with the platform's rules file, and the layout tool's timer
agrees with sign-off's to within 1 ps on the worst path when it is given
sign-off's parasitics and Liberty files. Three settings differ:

- Via resistance. The platform's layer settings, which every stage of the
  flow sources, store 2 ohms for each via of Via1 to Via4 in the database.
  Extraction takes that value. Sign-off sets each via layer back to the
  technology LEF's 20 ohms. The flow's total net resistance was 3.9 times
  lower, and with the LEF's values it is within 0.5% of sign-off's.
- Corner. The flow extracts once and times both corners on it. Sign-off
  scales every capacitance by 1.12 at the slow corner and by 0.88 at the fast
  one (the C_UNIT of its SPEF files), and leaves resistance alone.
- Extraction engine. With the same rules and via resistance, the layout
  tool's capacitance is 2.3% above sign-off's in total (median per net 3.5%).

The Liberty files differ as well. The flow reads the kit's cell library
(revision 0.1.4, in ``libs.ref``), and sign-off reads the platform's copy
(revision 0.1.3) and the platform's views of the 2048x64 and 256x64 macros.
On these paths the kit's library is slower by about 0.13 ns in setup and
0.02 ns in hold, so it errs on the safe side. The constraints are the same
files in both, read per mode, and no SDC difference was found.

Worst path (func, slow, setup) and worst hold (func, fast), each step on the
same layout with sign-off's Liberty files:

=================================================  =========  =========
Parasitics                                         setup, ns  hold, ns
=================================================  =========  =========
flow extraction, 2-ohm vias, nominal capacitance   +0.361     +0.110
and the LEF's via resistance                       +0.237     +0.011
and sign-off's corner capacitance                  -0.562     +0.027
sign-off's own extraction                          -0.428     +0.029
=================================================  =========  =========

The capacitance scale moves this path by 0.8 ns, since most of its delay is
in weak cells driving long wires (a ``sg13g2_buf_1`` drives 237 fF).

Correlation
-----------

Each row takes sign-off's 300 worst endpoints of that mode, corner and check
and compares the flow's slack on each (flow minus sign-off, so a positive
difference is optimistic). Layout of ``9b7b661`` before the change, sign-off
run ``signoff run --only slack`` into ``build/so-slack``.

==================  ========  ================================  ================================
Check               Sign-off  Flow before (worst, range)        ECO stage's timing (worst, range)
==================  ========  ================================  ================================
func slow setup     -0.428    +0.198, -0.080 to +1.026          -0.695, -0.510 to -0.026
func slow hold      +0.259    +0.192, -0.121 to +0.080          +0.219, -0.048 to +0.008
func fast setup     +3.802    +3.579, -0.311 to +0.201          +3.669, -0.171 to -0.028
func fast hold      +0.029    +0.100, -0.012 to +0.092          +0.007, -0.032 to -0.002
shift slow setup    +20.837   +20.879, -0.238 to +1.026         +20.749, -0.464 to -0.017
shift slow hold     +0.259    +0.169, -0.100 to +0.080          +0.219, -0.050 to -0.012
shift fast setup    +22.074   +21.977, -0.311 to +0.377         +22.031, -0.171 to -0.019
shift fast hold     +0.029    +0.100, -0.013 to +0.111          +0.007, -0.032 to -0.007
==================  ========  ================================  ================================

The flow's reading was up to 1.03 ns optimistic in setup and 0.11 ns in hold.
The ECO stage's reading (LEF via resistance, sign-off's corner capacitance,
the flow's Liberty files) is never more than 8 ps optimistic. It is up to
0.51 ns pessimistic in setup, about 0.13 ns of it from the extraction engine
and 0.2 ns from the Liberty files.

Fix
---

``flow/extraction.tcl`` sets each via layer to the LEF's resistance and writes
rules or SPEF files with sign-off's corner capacitance.
``flow/post_route.tcl`` now gives the repair on the routed layout the LEF's
via resistance and the rules scaled to the slow corner's capacitance. That
repair extracts once for both corners and times the functional mode alone,
so hold at the fast corner there reads within 0.06 ns of sign-off, either
way.

``flow/eco.tcl`` (``make eco``, between the route and the fill cells) reads
the repaired route, extracts with the LEF's via resistance and gives each
scene of both modes its corner's SPEF by ``read_spef -corner``. It then
repairs setup (``repair_timing -setup``), hold (``repair_timing -hold`` with
``ECO_HOLD_MARGIN`` = 0.06 ns) and slew and capacitance (``repair_design``),
one kind to a step. Each step runs inside an incremental global route, locks
the cells it leaves unchanged while the new ones are legalized, destroys the
wires of nets whose pins changed, routes them in detail, repairs antennas,
extracts and times again. A step stays only if it gains, routes clean and
costs no more than 20 ps of setup, 5 ps of hold or any limit miss; otherwise
it is taken back with its wires. The stage is stamped by content like the
others.

Run
---

``make`` through ``6_final.def`` with ``FLOW_THREADS=4`` from the global route
of ``9b7b661``, then ``signoff run signoff/vqm.toml --only slack,electrical``
into ``build/so-after``. The repair on the routed layout started at -0.707 ns
setup and -0.023 ns hold on its new extraction, and ended at +0.070 ns and
+0.100 ns. The ECO stage's log::

  eco: before slow setup 0.071 slow hold 0.183 fast setup 3.661 fast hold 0.064 shift_slow setup 21.048
       shift_slow hold 0.259 shift_fast setup 22.136 shift_fast hold 0.083 slew 0 capacitance 9
  eco: step 3, limits slow setup -0.452 ... slew 2 capacitance 9
  eco: step 3, limits, taken back (route clean 1)
  eco: route violations 0

Setup and hold met the stage's own targets, so it repaired neither. Its limit
repair buffered the reference-count macro's read data and cost 0.5 ns of
setup on it, and was taken back. On this layout the sign-off reads:

==========================  ===================  ===================
Figure                      Before (9b7b661)     After
==========================  ===================  ===================
setup, worst                -0.428 ns            +0.306 ns
setup, failing endpoints    2                    0
access_rdata[0], setup      -0.428 ns            +1.033 ns
hold, worst                 +0.029 ns            +0.081 ns
hold, worst at slow         +0.259 ns            +0.210 ns
slew misses                 12 (signoff_rows)    1 pin, every corner
capacitance misses, slow    12 (signoff_rows)    9
flow's repair, last figure  +0.196 / +0.100 ns   +0.070 / +0.100 ns
timing repair buffers       11,201               11,642
==========================  ===================  ===================

The worst setup end is now ``u_filter.writeback_valid``, and the worst hold
end ``u_ingress.u_bank1.u_macro/A_DIN[8]`` (func, fast). On the new layout the
ECO stage's reading lies between 0.53 ns below and 0.01 ns above sign-off's
on the same 300-endpoint rows, and its worst hold (+0.064 ns) is 17 ps below
sign-off's.

What failed or went unchecked
-----------------------------

- The stock final report still extracts with the 2-ohm vias and one nominal
  capacitance, and read +0.53 ns on the new layout, against +0.306 ns at
  sign-off. The hand-off SPEF comes from it. The final stage's hook, or a
  layer-parasitics file in place of the platform's, needs the LEF's via
  resistance too; neither is in this change.
- The flow and sign-off read different Liberty files (above). The flow's are
  the slower, so it was left as it is.
- The ECO stage's limit repair did not clear the 9 capacitance misses and the
  slew miss at the reference-count macro without a setup miss; they stay in
  ``signoff/pending``.
- The figures are on the global route of ``9b7b661``. The newer global route
  with full layer capacity was not run with this change. No DRC, LVS,
  antenna or whole sign-off run was made on the new layout.
- The correlation was measured on one layout before and one after, by timing
  scripts run outside the repository.
