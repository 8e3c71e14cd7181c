r20: antennas at the SRAM pins
==============================

The flow has always read its own copy of the SRAM's LEF, which gives each input pin an antenna gate area of
0.06 um2 (the kit's LEF states none). Sign-off, until now, read the kit's LEF, so its antenna check saw no gate
at the macros' pins and judged nothing there. ``signoff run signoff/angora_trd.toml --only antenna,macros`` ran
on run r18's release build with the flow's copy named under ``[[macro]]``, with its own output folder. The
macros check passed with that LEF, and the antenna check failed:

.. code-block:: text

   PASS  macros       7 of 7 items passed, 92 s
   FAIL  antenna      0 of 1 items passed, 113 s
           fail nets: 6 nets break an antenna rule: net1556 on met4 at u_tbuf_a0.u_macro/din0[3] (ratio 1857.07, at most 400.00), net1628 on met4 at u_tbuf_b0.u_macro/din0[13] (ratio 466.53, at most 400.00), net1651 on met4 at u_tbuf_b0.u_macro/din0[25] (ratio 2744.40, at most 400.00) and 3 more; see .../antenna/antenna.rpt

The other three are ``u_ref0.u_macro/din0[10]`` (3240.40), ``u_ref0.u_macro/din0[31]`` (3250.00) and
``u_aln0.u_macro/din0[18]`` (3671.73), all on the met4 side-area ratio. Release 1.0's layout therefore breaks
that rule on six nets, under the assumed gate area.

Cause
-----

Each of the six nets leaves its driver, a slew buffer in the channel, on a long met4 run, comes down to met1
or met2 along the macro's south edge, and climbs back to the pin, which is on met4. The router's own check
(the flow's, after detailed routing) counts the driver's diffusion for such a pin and passed every net: for
net1556 it gives a side-area ratio of 1864.27 against 2778.20 allowed with one buffer's diffusion. Sign-off's
check gives 1857.07 against 400, the value without diffusion. Of the 406 met4 checks at macro pins, sign-off's
counted no diffusion in 49. These six have the highest ratios of the 49, and the next is 54.8. The write
paths into the six pins had 8.64 to 10.18 ns of setup slack at ss in r18.

Fix
---

An antenna stage follows the ECO stage (``flow/antenna.tcl``, settings in ``flow/settings/antenna.tcl``). The
routed DEF is checked with OpenROAD's ``check_antennas``, reading the platform's LEFs and the flow's SRAM LEF
as sign-off does (``flow/antenna_check.tcl``). For each macro pin that it finds, a buf_2 goes 4 um outside the
macro edge nearest the pin. Every other cell is locked while the buffers are legalized, and only the two nets of
each buffer are routed again. The stage then checks the layout again in the same way and fails unless it is
clean. A pin on a standard cell found by the check stops the stage, since the router's own repair covers those.

On a copy of r18's build (the flow of commit 1c19856, which reran only the antenna stage and those after it):

.. code-block:: text

   antenna check of the routed layout: 6 gate pins over a ratio
   antenna buffer antenna_buffer3993 at south edge of u_tbuf_a0.u_macro for din0[3]
   ...
   antenna buffer antenna_buffer3998 at south edge of u_aln0.u_macro for din0[18]
   antenna violations after the buffers, by the router's own check: 0
   antenna violations: 0 nets

The legalizer put the buffers' top edges 10.1 to 12.9 um below the macros' south edges, outside the 10 um
halo. The incremental global route of the stage, with the router's own antenna repair, found 5 violations on
the nets it routed again and mended them with 6 jumpers (wire only) and 2 diodes, so the layout has 8 more cells
than r18's: the six buffers and the two diodes. Sign-off on that build, with the flow's SRAM LEF named,
``--only`` the layout and timing checks:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 127 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   19 of 19 items passed, 144 s
   PASS  slack        42 of 42 items passed, 144 s
   PASS  macros       7 of 7 items passed, 168 s
   PASS  clocks       16 of 16 items passed, 230 s
   PASS  routing      6 of 6 items passed, 292 s
   figures: ... setup_slack_ns=0.32003 hold_slack_ns=0.091903
   SIGNOFF PARTIAL angora_trd (not signed off): 9 passed; ...

DRC, LVS and the rest were left to the clean-clone run (r21). The stage's final check was seen to fail once on
a bad input: run with its clean flag on r18's routed DEF, it printed ``antenna violations: 6 nets`` and exited 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r20 trial
   * - Antenna violations, sign-off with the flow's SRAM LEF
     - 6
     - 0
   * - Setup at ss / hold at ff, sign-off (ns)
     - +0.320 / +0.092
     - +0.320 / +0.092
   * - core_clk skew outside the groups (ns)
     - 0.516
     - 0.517
   * - Standard-cell area, schedule report (um2)
     - 531,504.8
     - 531,539.8
   * - Placed cells, sign-off's count
     - 40,202
     - 40,210
