Resend of a cut window end in the base RTL
==========================================

Gate control in the base RTL now sends every class that was open until a
window end again at the step after a late step (plan, "Gate control"), the
logic of the third stepping without its revision change. Review entry D3 was
open in revisions 0x01 and 0x02 until then.

The six bench runs that were listed as misses of the base were run on the
fixed RTL, with the sign-off's Verilator build of the bench and with the
simulator (run ``resend_base``). Both gave the same lines.

======================  ===========  ================================================
Run                     Result       Lines
======================  ===========  ================================================
``past_base``           BENCH PASS   the class 7 frame started 126 ns after the
                                     window end that the scan cut short
``tod_step_inside``     BENCH FAIL   ERROR 68861.1 ns: port 2: frame 2 started at
                        (1 error)    4294978550 ns, before its window opened at
                                     4294981423 ns
``resend_twice``        BENCH PASS   frame 2 started 143 ns after its window
                                     opened, bound 4778 ns
``resend_step_back``    BENCH PASS   the 1,600-byte frame started 133 ns after
                                     the cut end
``resend_port_off``     BENCH PASS   132 ns after the cut end, 140 ns after
                                     ``GATE_BASE``
``resend_all_ports``    BENCH PASS   the last port started 97 cycles after the
                                     resend step, bound 105 cycles
======================  ===========  ================================================

In ``tod_step_inside`` the frame now starts 622 ns after the step, 2,873 ns
before the cut end, while the window is open. The testbench's probe takes the
cut end as the window's opening, so it fails the early start. The third
stepping's bench patch moves that probe's earliest start to the step, and
``past_base`` needs no such change because its frame starts after the cut end.

The sign-off's bench (``signoff run --only lock,design,bench``) passes all 12
runs on this RTL. The respin's copy (``make respin-rtl``) gives the same six
results in the simulator, and its other bench runs and the refusal flag
testbench pass. ``eco/resend.patch`` no longer applies to the base, so the
third stepping's copy was not built.
