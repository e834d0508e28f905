Gate-list sums, guard-band entry and egress selects
===================================================

The RTL that holds a port's new frames while its gate updates are sent
(``0a9e965``) missed the clock after placement at 4 queues per port. The runs
below use ``make place placed-timing placed-congestion`` at the default
``QUEUES_PER_PORT`` of 4, timed as before: slow corner, functional
constraints, 5% derates, 3% setup uncertainty, scan flops and clock gates,
ideal clocks and wires estimated from the placement.

=========================  ===========  =========  =========  =========  ==========  ===========
Run                        RTL          WNS (ns)   TNS (ns)   Hold (ns)  Overflow    Cells (mm2)
=========================  ===========  =========  =========  =========  ==========  ===========
placed_q4_gate_pending     ``0a9e965``  -1.179     -66.194    -0.606     12,475      1.368
placed_q4_head_copy        ``ca27e66``  +0.126     0.000      -0.606     not run     not read
placed_q4_head_take        ``da8280b``  -4.295     -6.625     -0.606     not run     not read
placed_q4_lane_selects     ``082adeb``  +0.171     0.000      -0.595     11,918      1.365
=========================  ===========  =========  =========  =========  ==========  ===========

Before
------

Three groups of endpoints failed. The worst ran from the last-entry tag of the
gate-list scan, through its fan-out to the 32 selects in front of the adder,
and a carry chain of about 60 cells into the scan time:

::

  u_gate.tag3_last_entry$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   0.859    0.859 ^
  rebuffer19819/X (sg13g2_buf_16)                         0.118    1.483 v
  _049622_/Y (sg13g2_a22oi_1)                             0.151    1.634 ^
  _049625_/X (sg13g2_a21o_2)                              0.236    1.993 v
  ...                                    (about 55 more cells of the chain)
  _066559_/Y (sg13g2_nand2b_2)                            0.100   11.594 v
  u_gate.scan_time[30]$_DFFE_PP_/D                                11.594 v
                                                                  -1.179   slack (VIOLATED)

A second path into the same registers started at a port's ``gate_on`` and ran
through the scan round robin and its grant (``!busy && grant_found``) into the
select of all 64 scan-time bits (-1.082 ns). The guard-band result
``u_queue.ready`` failed on every queue (-0.773 ns at ``ready[13]``): it ran
from ``unit_port`` through the 64-way select of the window ends, about 4.5 ns,
and the three-operand slack compare. The egress bus failed at
``out_data[43]`` (-0.822 ns), where the pair select ``arrive_pair`` reached
the output multiplexer only through 16 buffers and inverters (2.85 ns), ahead
of the stored select and the four-entry read multiplexer.

Cause and fix
-------------

Each fix is its own commit, and the bench passed in full after each one (line
rate 100%, latency 7 cycles).

* Gate-list scan (``89e8dc9``). The entry sum and the cycle sum are formed in
  parallel, each in 8-bit blocks summed for both carries, and the last-entry
  tag only chooses between the results. The scan times load one cycle after
  the grant, from the registered ``scan_port``, which leaves the round robin
  off the 64-bit select. The first read result arrives three cycles later, and
  a port that needs a scan neither starts nor steps, so the loaded times are
  the same.
* Guard-band unit (``ca27e66``). The unit registers the window end and state
  of its port and class in the cycle that loads it, in place of port and
  class. A gate update on the bus in that cycle is taken directly, so the
  unit sees exactly the value that the old select read a cycle later.
* Egress bus (``7e87aba``, ``da8280b``, ``082adeb``). A registered head copy
  of the skid entry at the read pointer, with registered per-lane selects,
  first gave a three-input multiplexer at every output. In both placements
  with it the skid buffer and head copy were placed against the west edge
  (mean x of 89 and 94 um, 2.5 mm from the east pins). The first gave
  +0.342 ns on the egress bus. In the second, lane 4's output gates sat
  with the head copy 700 um north of the bank channel, and ``out_data[66]``
  missed by 4.295 ns. The head copy was then removed. The outputs are now a
  two-level AND-OR of the four skid entries and the two arriving halves,
  whose six one-hot selects are decoded from the next pointers and
  registered, one copy for each 16-bit lane and one for the beat
  attributes. With the entries feeding the outputs directly, the skid buffer
  moved back toward the channel (mean at 865, 938 um, against 89, 1539 um
  with the head copy).

After
-----

==================================  ======================  ======================
Endpoint                            placed_q4_gate_pending  placed_q4_lane_selects
==================================  ======================  ======================
``u_gate.scan_time``                -1.179 ns               +1.238 ns
``u_gate.scan_cycle_start``         -1.061 ns               +1.204 ns
``u_queue.ready``                   -0.773 ns               +1.573 ns
``u_queue.unit_end`` (new)          (none)                  +1.178 ns
``out_data``                        -0.822 ns               +0.719 ns
``u_read.lane_source`` (new)        (none)                  +1.211 ns
``out_valid``                       not in the report       +1.836 ns
==================================  ======================  ======================

The worst egress output now starts at a capture flop and passes three
gates before the wire to the pin:

::

  u_read.bank_capture[78]$_DFF_P_/Q (sg13g2_sdfrbpq_1)    1.029    1.029 ^
  rebuffer29273/X (sg13g2_buf_1)                          0.808    1.837 ^
  _039173_/Y (sg13g2_a22oi_1)                             0.250    2.086 v
  _039175_/X (sg13g2_and2_1)                              0.204    2.290 v
  _039176_/Y (sg13g2_nand2_2)                             0.311    2.601 ^
  output14842/X (sg13g2_buf_2)                            0.672    3.274 ^
  rebuffer23484/X (sg13g2_buf_1)                          1.108    4.382 ^
  out_data[78] (out)                                               4.558 ^
                                                                   0.719   slack (MET)

Remaining worst paths
---------------------

==================================  =======  ==============================================
Endpoint                            Slack    Path
==================================  =======  ==============================================
``u_read.bank_capture[65]``         +0.171   bank 1 output (9.473 ns) to its capture flop,
                                             placed 640 um north of the bank pins
``u_read.bank_capture[131]``        +0.237   the same, bank 3; 20 capture flops lie
                                             below +0.5 ns
``out_data[78]``                    +0.719   capture flop through the AND-OR to the east
                                             pin, mostly wire
``u_queue.desc_a_data[29]``         +0.839   descriptor macro output to its capture flop
``u_filter.writeback_valid``        +0.843   class map and queue room into the verdict
``u_gate.scan_time[31]``            +1.238   gate-list capture through the block sums
==================================  =======  ==============================================

Every path that the fixes changed has 0.7 ns or more. The worst paths left
are captures at macro outputs, set by where the placer puts the capture flops,
which no flow script holds at the bank pins. The same captures were at
+0.5 to +1.0 ns in earlier runs.

Overflow was 11,918 tracks against 12,475 before, with 10.3% of the die above
what detailed routing can fill and the tightest area at (1612.8, 1569.6) um,
at 204%. It moves with each placement, so the change is no gain of the fixes.
The picture ``vqm_placed.png`` is from ``placed_q4_lane_selects``.

Checks of the placed design
---------------------------

The landing checks passed on ``placed_q4_lane_selects``: the placed-design
check in both modes, the floorplan check (start utilization 52.5%, 306 spare
groups of 2.93% of the cell area, farthest row point 65.8 um from a group,
eight chains of 1,802 to 1,804 flops on ``clk`` and 138 on ``reg_clk``), the
equivalence of the placed netlist with the RTL and the early sign-off.

What was not checked
--------------------

Timing rests on ideal clocks and placement-estimated wires; hold is not
repaired before the clock tree. The fast corner, the shift mode, the clock
tree and 8 queues per port were not run. Overflow and area were not read for
the two head-copy runs. Each netlist was placed once, so the run-to-run spread
of about 1 ns is not measured here. The new egress selects were checked by the
bench alone. No proof compares them with the old multiplexer, since the
registers differ.
