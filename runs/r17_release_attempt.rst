r17: sign-off of the scheduled tree, failed on port skew
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit a0f3b48 (the mux driver of run r15 and
the schedule of run r16, with the views of r16's second trial) at 8 threads, in 50 minutes. The layout
reproduced the trial: the committed views equalled the rebuilt ones, and the schedule report gave the trial's
figures with no misses. The scan shift through all eight chains, the four-state run and the SRAM hold check
passed.

The sign-off command failed one check:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 570 s
           fail port_skew/func/ss_100C_1v60/core_clk: 0.59553 ns (at most 0.5), u_tbuf_a0.rd_data_q[1]$_DFF_P_/CLK at 3.596, mean 3; 1 of 299 port registers over
   PASS  drc          3 of 3 items passed, 2242 s
   SIGNOFF FAIL angora_trd (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record

Every other check passed, with setup +0.251 ns and hold +0.092 ns in its own extraction and 107.2 mW.

Cause: ``u_tbuf_a0.rd_data_q[1]`` is the first flop of a scan chain, so scan_in reaches it, and sign-off counts
it among the port registers, whose clock must stay within 0.5 ns of the mean arrival that the port budgets
count from. It is also a tbuf_rd capture, and on a late branch: 0.33 ns after the base before the offset, and
0.6 ns after the mean with it. At tt and ff the same register stood at 0.34 and 0.22 ns, inside the limit.

Fix (run r18): the tree stage finds the port registers, those that a data input reaches or that reach an
output, the clocks and mode pins left out, and keeps them at the base when it builds a late offset. In this
layout that is the one tbuf_rd register above; no other group member is a port register.

The clone's runs/signoff.csv was not kept, and no ``--release`` run followed.
