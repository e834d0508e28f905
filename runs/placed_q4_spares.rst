Spare groups kept on their rows
===============================

The placement of ``fdcc67d`` (4 queues per port) failed the floorplan check on
spare reach:

::

  check floorplan: a point of the rows lies 74.7 um from the nearest spare group

The point lies at (7.7, 1597.0) um in the west strip beside the link macro.
The spare script placed each group at its lattice point and, when the row had
no room left there, left the group to legalization, which moved it away.
Groups now take the nearest row above or below with room and stay fixed, and
the lattice aims 10 um inside the 70 um reach instead of 5 um.

==========================  ==============  ==============
Figure                      Before          After
==========================  ==============  ==============
Spare groups                278             306
Share of the cell area      2.57%           2.95%
Farthest row point          74.7 um         65.8 um
Worst setup slack           +0.526 ns       +0.518 ns
==========================  ==============  ==============

The share is above the 2% of the requirements because the 70 um reach, not
the share, sets the number of groups at this outline. The floorplan and
placement checks pass (``make place check-floorplan check-placed``).

Carry paths of the respin
-------------------------

The guard-band overhead is loaded from its ECO constant into the kept flops
``u_queue.overhead_q``, so the base timing contains the carry paths that the
respin makes live. The placed report (``make placed-timing``) now ends with
the worst of them:

::

  Startpoint: u_queue.overhead_q[0]$_DFF_PP0_
  Endpoint: u_queue.unit_time[19]$_DFF_P_
            4.379   data arrival time
            6.041   slack (MET)

Not checked: the fast corner, the clock tree and routing.
