Register port: resets that reach the other clock
================================================

Cause
-----

The synchronizer of the done level in ``register_port`` ran on ``reg_clk`` but
was cleared asynchronously by the core reset, and the synchronizer of the
request level in ``register_file`` ran on ``clk`` but was cleared by the
register-side reset. Each output fed several registers and a clock gate that
only their own domain's reset clears. In every access there is one ``reg_clk``
cycle with the request level and done both high. A fall of ``rst_n`` late in
that cycle made done fall inside the setup and hold window of the next edge,
and the flags ``access_request``, ``reg_ack`` and ``acknowledged`` and the
latch of the read data gate could each take their own value. The outcomes
were a ``reg_ack`` that never rose while the host held ``reg_req``, an
acknowledge without the read data, or an acknowledged write served again.

The sign-off configuration let both synchronized resets clear any register
behind them (a reset entry with no ``to``), so the crossings check did not
judge these registers.

Fix
---

The synchronizer of the request level is reset by ``rst_n`` and the
synchronizer of the done level by ``reg_rst_n``. A second synchronizer of the
done level, ``u_valid_done_sync``, is still cleared at once by the core reset
and is read only by ``reg_ack``. The request level drops in the edge after
``reg_ack`` rises, and the read data loads in every edge while done is up and
``reg_ack`` low, so the acknowledge is decided in one register.
``acknowledged`` always had the value of ``reg_ack`` and was removed. The reset
entry of the sign-off configurations now names the two stages of
``u_valid_done_sync`` in ``to``.

A first attempt reset the two handshake synchronizers from their own domains
and nothing else. The crossings check passed, but the bench run ``resets``
failed 30 times in ``resets: rst_n in each cycle of a transfer``, at cycles 13
to 20 of the transfer::

   ERROR 84807.3 ns: reg_ack rose while the core was in reset (cycle 13 of the transfer)
   ERROR 85247.3 ns: write cut off by the core reset at cycle 13: GUARD_MARGIN 200, expected 1013

A done level already in the synchronizer raised ``reg_ack`` up to two edges
after ``rst_n`` fell. A copy of the core reset synchronized into ``reg_clk``
arrives just as late, so the second synchronizer keeps the asynchronous clear.

Runs
----

The crossings check needs a layout database. These runs took the
configuration with ``files.def`` pointed at a DEF written from the floorplan
of each RTL (``make floorplan``, then ``flow/write_def.tcl``), and ran
``signoff run --only crossings``. The routed layout was not rebuilt.

=============================  ==================  ==================================
Run                            RTL                 Crossings check
=============================  ==================  ==================================
``regport_cdc_wide``           before              PASS, 7 of 7, with the entry
                                                   narrowed to the four stages of the
                                                   two handshake synchronizers
``regport_cdc_before``         before              FAIL, 5 of 7, with the entry of
                                                   the fix
``regport_cdc_after``          after               PASS, 7 of 7
=============================  ==================  ==================================

Run ``regport_cdc_wide`` shows that naming the synchronizers is not enough: the
check judges the structure of a reset-cleared synchronizer chain, not what its
output drives, and takes reset-domain crossings as out of scope. The failure
of ``regport_cdc_before``::

   FAIL  crossings    5 of 7 items passed, 41 s
   fail unlisted/func: 4 crossings with no [[crossing]] entry: u_core_reset.second (clk) to
     u_regport.u_done_sync.q (reg_clk), u_side_reset.second (reg_clk) to u_regfile.u_request_sync.q (clk).
   fail reset/u_core_reset.second: u_core_reset.second, u_regport.u_valid_done_sync.first,
     u_regport.u_valid_done_sync.q: matches no crossing that an earlier entry has not taken

``signoff run --only lock,design,bench`` passes all 12 bench runs on the fixed
RTL (run ``bench_regport``), ``resets`` among them. The four-state check
(``make fourstate``) passes. The scan shift simulation, the equivalence and
timing checks and the rest of the sign-off need a routed layout and were not
run. The metastable case itself, a fall of ``rst_n`` inside the setup window
of the edge that raises ``reg_ack``, is argued from the structure above and is
not simulated.
