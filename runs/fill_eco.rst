ECO on the filled layout
========================

Release 1.4 repaired the routed layout before the metal fill, held to a setup
slack of 0 and timed with the layout tool's own extraction, so nothing left
room for the fill. The hand-off views, whose parasitics count the fill, then
missed. With the flow's timing now correlated with the sign-off
(``runs/correlation.rst``), the views of the release 1.4 base read, at the
slow corner for setup and the fast corner for hold::

    func  slow setup bist     -0.013  u_bist.macro_wdata[1]$_DFF_P_/Q -> u_gate.u_list.u_macro/A_BIST_DIN[1]
    func  fast hold  register -0.001  u_regport.read_data[26]$_DFF_P_/Q -> u_regport.addr_in[0]$_DFF_P_/SCD

and one slew and two capacitance limits were broken with the fill counted
(``load_slew35540/A`` at 2.55 ns against 2.51 ns, ``rebuffer18465/Y`` at
0.35 pF against 0.30 pF, ``u_queue.free_read_data[20]$_DFF_P_/Q`` at 0.30 pF).

The ECO (``make eco``, ``flow/eco.tcl``) now runs on the filled database.
Each step takes the fill out, routes the nets whose pins changed, lays the
fill again with the fill stage's own script (``flow/fill_layers.tcl``),
extracts with the fill counted and times all four scenes (each mode at the
slow and the fast corner, with the sign-off's cell Liberty and each mode's
constraints as read at that corner). A step is kept only if it gains, costs no
more than 20 ps of setup or 5 ps of hold and adds no limit miss.

Causes and fixes
----------------

BIST write data. Each bit of ``u_bist.macro_wdata`` goes from the BIST unit
at the north-east corner to the BIST data pins of all ten macros, which lie
in three groups across the die. The repair on the routed wires had buffered
bit 1 from its driver outwards into a chain of eleven inverters and buffers,
``sg13g2_inv_1`` and ``sg13g2_buf_1`` among them driving 90 to 260 fF with
edges of up to 1.7 ns, and the chain ran from the east column to the west
one and back. The ECO now rebuilds the distribution of every BIST flop that
keeps less than 1.0 ns (``BIST_TREE_SLACK``). It removes the old tree, puts
a ``sg13g2_buf_4`` just outside each macro's edge at its pins, groups the
macros whose pins lie within 600 um of each other across the die (west
banks and tables, middle banks and link list, east queue memories), and
runs a trunk of ``sg13g2_buf_16`` from the flop through one hub in each
group, nearest first. No trunk wire then spans more than the gap between two
groups. Only bit 1 fell under the bar. Its worst path went from -0.013 ns to
the next path's figure, and the BIST group now reads +0.769 ns at the slow
corner.

Limits. Pins within 3% of their slew or capacitance limit
(``LIMIT_MARGIN``) get the next larger size of their driver, so that the
fill laid again behind a later step cannot push them over. The first round
made 5 drivers larger for 10 such pins and the second round one more, which
left no limit miss.

Register-port hold. The scan hops of chain 8 from ``u_regport.read_data``
and ``access_wdata`` into ``addr_in``, ``wdata_in`` and the done
synchroniser sit in the rows between the north edge and the macros, whose
clocks reach the capturing registers late. The fill delays those clocks
further. The ECO puts one buffer on each pin that keeps less than 0.01 ns of
hold (``ECO_HOLD_MARGIN``), with setup room over 1.0 ns. Those rows have no
free stretch of eight sites, so a delay cell landed 430 to 670 um away. The
narrowest buffer, ``sg13g2_buf_1``, fits the fill cells' gaps within 27 um
of its pin.

Runs
----

================  =======================================================  ==========  =========
Run               Change                                                   Setup (ns)  Hold (ns)
================  =======================================================  ==========  =========
eco_fill_star     BIST bit 1 from one ``buf_16`` to ten macro buffers;     -0.094      -0.015
                  hold by the repair command at 0.03 ns (layout tool's
                  extraction and the kit's Liberty)
eco_fill_hubs     BIST trunk through three hubs; delay cells on late       +0.179      -0.015
                  hold pins
eco_fill_rcx      correlated timing; BIST hubs; nine delay cells; limits   +0.203      -0.001
                  by the repair command
eco_fill_limits   drivers of pins within 10%, then 3%, of a limit made     +0.247      -0.002
                  larger; nine delay cells
eco_fill          as committed: three ``buf_1`` on hold, a second round    +0.237      +0.013
                  of limits
================  =======================================================  ==========  =========

What failed on the way:

- eco_fill_star: the BIST step gained (-0.094 to +0.021 ns) but added a slew
  miss, so it was taken back. An estimate put the far macro buffers' input
  edges at 6.7 ns behind one ``buf_16``. The repair command's hold fix added
  43 buffers and resized 20 cells for 22 endpoints, and its route still had
  20 violations after 12 minutes of iterations. The run was stopped.
- eco_fill_hubs: the BIST step was kept. The hold step put each pin's delay
  cell in twice, once for each fast scene, and its route reached 1,015
  violations. The run was stopped, and the pins are now taken once.
- eco_fill_rcx: nine ``sg13g2_dlygate4sd1_1`` raised hold to +0.035 ns but
  took the slew misses from 1 to 6 and the capacitance misses from 2 to 3,
  on register-file nets already at 2.50 ns, so the step was taken back. The
  repair command's limits step cost 1.8 ns of setup and was taken back.
- eco_fill_limits: tightening every mode's limits by 10% also caught strong
  drivers that legitimately drive more than 0.27 pF, and 449 larger drivers
  took setup to -0.905 ns, so the step was taken back. Read per pin against
  its own limit, 3% caught 10 pins and was kept. The nine delay cells then
  landed 430 to 670 um from their pins, and ``u_regport.read_data[18]``
  drove 0.43 pF, so the hold step was taken back.

The committed run's log::

    eco: before func_slow setup -0.013 func_slow hold 0.253 func_fast setup 3.483 func_fast hold -0.001 ... slew 1 capacitance 2
    eco: BIST tree of u_bist.macro_wdata\[1\]$_DFF_P_ built anew, 17 cells removed, 14 placed in 3 groups
    eco: step 1, bist, kept
    eco: 10 pins near their limits, 5 drivers made larger
    eco: step 2, limits, kept
    eco: 3 delay cells put on pins that miss the hold margin
    eco: step 4, hold func_slow setup 0.235 func_slow hold 0.250 func_fast setup 3.484 func_fast hold 0.013 ... slew 1 capacitance 1
    eco: step 4, hold, kept
    eco: 3 pins near their limits, 1 drivers made larger
    eco: step 5, limits, kept
    eco: fill shapes removed 30795, added 31390, of 610691 laid before; 9475 of them outside the reach of the 36 changed nets
    eco: route violations 0
    eco: after, worst setup 0.237, worst hold 0.013, limit misses 0

Fill
----

The ECO lays the fill again over the whole core with the same script and
rules, so the fill stays that of the fill stage wherever nothing changed.
Of 610,691 shapes, 30,795 were removed and 31,390 added. The ECO counts
9,475 of those more than 20 um outside the boxes around the pins of the 36
nets that it changed. The router also moved the wires of neighbouring nets
to make way: a DEF of the database before and after the ECO differs in the
wiring of 693 nets. Against the pin boxes of all 693, 3,900 changed shapes
(6%) still lie further out. The wires of the 17 nets of the old chain of
bit 1, which the ECO removed, are not in that count, and where those 3,900
shapes lie was not looked into further. The own-area density table still
passes (``make density``).

Hand-off views
--------------

``make path-groups`` on the views of this base (run ``path_groups_v15_base``),
worst slack in ns of each group (egress, BIST, register port, core):

=====  ======  ==================================  ==============================
Mode   Corner  Setup                               Hold
=====  ======  ==================================  ==============================
func   slow    +0.377, +0.769, +9.214, +0.237      +1.263, +0.308, +0.251, +0.278
func   typ     +2.418, +3.015, +9.937, +2.777      +0.746, +0.174, +0.096, +0.146
func   fast    +3.484, +3.935, +10.345, +3.602     +0.457, +0.085, +0.013, +0.073
shift  slow    +28.400, +28.792, +20.630, +24.394  +1.263, +0.307, +0.251, +0.279
shift  typ     +30.441, +31.038, +21.481, +25.927  +0.746, +0.174, +0.095, +0.146
shift  fast    +31.507, +31.958, +21.962, +26.828  +0.457, +0.085, +0.013, +0.073
=====  ======  ==================================  ==============================

Every group meets setup and hold at zero at the slow, typical and fast
corners in both modes, which ``make path-groups`` now checks.

Not checked
-----------

- The fill's cost is read with the fill grounded, the pessimistic reading of
  floating fill.
- Where the 3,900 changed fill shapes far from every changed net lie.
