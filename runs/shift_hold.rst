Shift-mode hold and scan port buffers
=====================================

The first whole sign-off (``signoff_first``) missed hold in the shift mode by
up to 1.306 ns at the slow corner, on 56 to 223 ends, and found ``scan_in[2]``,
``scan_out[0]`` and ``scan_out[1]`` without a buffer at the port. Both came
from the layout flow, not from the RTL or the constraints, which stay as they
were.

Cause
-----

In shift the tester runs ``clk`` and ``reg_clk`` in step at 40 ns, so the
shift constraints time hold between them. The functional constraints take the
two clocks as asynchronous and drop those hold checks, and the flow repaired
timing with the functional constraints alone. The paths are the register
port's held address, data, direction and request, each a flop output wired
straight to a ``clk`` flop, and the ``reg_clk`` tree (138 registers) is far
shorter than the ``clk`` tree (14,430). After the tree, on placement wires:

::

  Startpoint: u_regport.access_addr[11]$_DFF_P_ (clocked by reg_clk)
  Endpoint: u_regfile.addr[11]$_DFF_P_ (clocked by clk)
     0.769    0.769   clock network delay (propagated)
     0.306    1.075 v u_regport.access_addr[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2.182    2.182   clock network delay (propagated)
    -0.228    2.004   library hold time
            -0.928   slack (VIOLATED)

These checks sit on the D pins, which scan_en leaves unused while shifting,
but the cells' Liberty puts no condition on them, so sign-off times them.
Dropping them would take a timing exception in the shift constraints, and
none was added.

The scan chains are stitched after the stock port buffering, which had left
the unread ``scan_in`` ports and the tied ``scan_out`` ports alone. Each chain
end therefore met its flop at the port, and repair later buffered only the
chain ends whose wires were long.

Fix
---

* ``flow/shift_mode.tcl`` gives the functional constraints a mode of their own
  and adds the shift mode at the slow and fast corners. The clock-tree hook
  (``flow/post_cts.tcl``) and the global-route hook (``flow/global_route.tcl``)
  source it, so both repairs work on four scenes. The functional mode stays
  current, and the stages still write the functional constraints.
* After the tree, ``flow/post_cts.tcl`` adds ``sg13g2_buf_2`` cells behind the
  ``reg_clk`` port, one at a time, until the mean ``reg_clk`` latency at the
  slow corner reaches that of ``clk`` (ten buffers, 0.981 to 2.069 ns against
  2.042 ns), and keeps them from repair. Buffering the crossing paths alone
  also closes hold, but it needs delay cells on every crossing bit, 178 more
  hold cells after the tree against 61 with the balanced trees, and more
  with each detour of the ``clk`` tree. The functional mode does not see the
  extra latency, since its crossings are bounded with
  ``-ignore_clock_latency`` and its port budgets count from the mean arrival.
  The buffers balance the slow corner, so ``reg_clk`` comes 0.12 ns before
  ``clk`` at the fast corner, and the repair still pads the crossing bits
  there with about one delay cell each.
* ``flow/scan_chains.tcl`` puts a ``sg13g2_buf_2`` on the row nearest each
  ``scan_in`` and ``scan_out`` pin, between the port and its chain, and marks
  it dont-touch. All 18 were in place after global routing, within 25 um of
  their pins.

Runs
----

The RTL of commit ``825a6e8`` (``QUEUES_PER_PORT`` = 4) was taken through
global route with ``make grt ACCEPT_OVERFLOW=1 FLOW_THREADS=4`` four times:

=====================  ===========================================================
Run                    Flow
=====================  ===========================================================
``shift_hold_base``    main line (its route has the 74,205 tracks of
                       ``fp_baseline``)
``shift_hold_ports``   scan port buffers only
``shift_hold_repair``  scan port buffers and both modes in both repairs
``shift_hold_balance`` all three changes, as committed; a second run from a
                       clean build on the rebased branch gave the same figures
=====================  ===========================================================

Each figure was read by the layout tool on the stage's database, in a session
with one mode and one corner (the kit's slow or fast Liberty and the
platform's wire values), with ``set ::clock_tree_built 1``, the project's
SDC and propagated clocks, from ``estimate_parasitics -placement`` after the
tree and ``-global_routing`` after the route. The flow's own report times
both corners in one session and reads -0.585 ns for the base route where this
reads -0.642 ns.

After the clock tree (placement wires), slack in ns and failing ends:

================================  =============  =============  =============  =============
Figure                            base           ports          repair         balance
================================  =============  =============  =============  =============
func setup, slow                  +0.407         +0.410         +0.404         +0.397
func setup, fast                  +2.851         +2.833         +2.781         +2.803
func hold, slow                   +0.151         +0.152         +0.200         +0.203
func hold, fast                   +0.091         +0.045         +0.045         +0.045
shift setup, slow                 +20.163        +20.187        +21.279        +21.361
shift hold, slow                  -0.928 (50)    -0.741 (50)    +0.225         +0.194
shift hold, fast                  -0.522 (50)    -0.472 (50)    +0.045         +0.045
clk, reg_clk mean latency, slow   2.147, 0.877   2.043, 0.981   2.038, 0.981   2.042, 2.130
hold cells                        914            1,233          1,411          1,294
================================  =============  =============  =============  =============

After global route:

================================  =============  =============  =============  =============
Figure                            base           ports          repair         balance
================================  =============  =============  =============  =============
func setup, slow (TNS)            -0.642         -2.841         -0.664         -0.963
                                  (-11.58)       (-218.18)      (-2.14)        (-7.41)
func hold, slow                   -0.471 (9)     -0.570 (29)    -1.363 (156)   -0.640 (86)
func hold, fast                   -0.732 (139)   -1.002 (656)   -1.222 (752)   -0.846 (780)
shift hold, slow                  -1.936 (59)    -1.410 (73)    -1.363 (141)   -0.640 (59)
shift hold, fast                  -1.305 (189)   -1.002 (654)   -1.222 (680)   -0.846 (708)
ends failing in shift alone,      50, 50         50, 50         0, 50          1, 50
slow and fast
worst of these, slow and fast     -1.936, -1.305 -1.410, -0.992 none, -0.337   -0.065, -0.426
clk mean and latest, slow         3.122, 4.492   2.491, 4.204   2.498, 4.551   2.505, 4.293
hold cells                        2,274          2,768          1,906          1,936
overflow, main route (tracks)     74,205         75,097         72,176         73,016
cells                             72,821         74,504         72,598         73,399
================================  =============  =============  =============  =============

After the tree, shift hold is met at both corners, and the functional figures
stay within 13 ps of the run that differs only by the port buffers. The
global-route figures are not fit to judge the functional side: the route
overflows and leads parts of the ``clk`` tree around the congestion (latest
register at 4.3 to 4.6 ns against a mean of 2.5 ns), and the 18 port buffers
alone moved functional setup from -0.642 to -2.841 ns. The repair after the
route ran 371 s in 4.5 GB, against 175 s in 1.5 GB with one mode, and left
hold misses in both modes, most of them in the register file under the north
edge, where it found the rows too full for the hold cells. The 50 crossing ends that still fail at the fast corner there
are the ``reg_clk`` to ``clk`` bits, whose capture clock the route delayed by
about 0.3 ns more than the ``reg_clk`` tree.

Sign-off of the routed layout
-----------------------------

The committed flow was then taken on to detailed routing with ``make final
ACCEPT_OVERFLOW=1 FLOW_THREADS=4``. The router rested at 52,145 violations,
and the final report again refused extraction, so the layout is diagnostic
only, like ``route_first``. ``signoff run signoff/vqm.toml --only
slack,electrical -j 4`` on it gave:

::

  fail hold/shift/slow_1p08V_125C: -0.53547 ns (at least 0), u_queue.g_enqueue_entry[4].queue_q[5]$_DFF_P_/Q to u_gate.g_port[5].next_end_q[4]$_DFF_P_/SCD; 46 of 29143 endpoints miss
  fail hold/func/slow_1p08V_125C: -0.53552 ns (at least 0), u_queue.g_enqueue_entry[4].queue_q[5]$_DFF_P_/Q to u_gate.g_port[5].next_end_q[4]$_DFF_P_/SCD; 47 of 30476 endpoints miss
  port_buffers fail 1 ports meet logic with no buffer or pad between: out_ready

==============  =================  =================  =================
Mode            Slow hold (ns)     Typical hold (ns)  Fast hold (ns)
==============  =================  =================  =================
shift, first    -1.306             -0.856             -0.606
shift, now      -0.535 (46)        -0.512 (120)       -0.477 (274)
func, now       -0.536 (47)        -0.512 (121)       -0.476 (295)
==============  =================  =================  =================

Shift now misses hold on the same paths as the functional mode, inside
``clk`` and on clock wires that the overflowing route led around the
congestion. The 83 crossing ends, timed by the layout tool with the
sign-off's parasitics one corner at a time, have +0.236 ns at the slow
corner, and 10 of them miss by up to 0.064 ns at the fast corner
(``u_regfile.wdata[5]``). No scan port is left without a buffer.
``out_ready`` has none, in this layout and in the base route, because repair
rebuilt the logic behind it and left a NAND2 on the port. The
functional setup of this layout, -2.677 ns, is the register-file clock-gate
path of ``signoff_first`` on detoured wires.

What was not checked
--------------------

Only the slack and electrical checks of the sign-off ran, on a layout that
cannot be routed, so the figures of ``signoff/pending`` stand until the next
whole sign-off. The typical corner was read only there. ``make check-placed``,
``check-floorplan``, ``scan-shift``, ``check-clock`` and ``early`` passed on
the committed flow, and so did the equivalence of the placed netlist with the
RTL, run by the steps of ``make equivalence`` with 4 threads in place of 8.
