.. ------------------------------------------------------------------
.. top_timing_eco.rst
.. Timing ECO on the routed top's extracted parasitics
.. ------------------------------------------------------------------

=============================================
Runs 74 to 80: timing ECO on the routed top
=============================================

Run 73's top missed setup by 0.685 ns on extracted parasitics, hold by 0.028 ns at the fast corner,
and the slew, capacitance and clock-pin slew limits of the sign-off run
(runs/top_signoff_repairs.rst, section 8). The route stage repairs on the global route's estimate,
so these misses were left for an ECO stage on the routed database (flow/scripts/eco_timing.tcl,
stage 5_timing after the antenna ECO, make top-timing). Runs 74 to 80 start from run 73's antenna
ECO database (5_eco.odb) in checkouts of their own, at eight threads (run 78 at seven, run 80 at
twelve). The repairs reach their targets on the session's parasitics, but the detailed route
after them has not converged in any of them, so none reached the finish stage, and the final
stage still reads the antenna ECO's database.

1 Repair on extracted parasitics
================================

The stage extracts the database in a session of its own (flow/scripts/eco_extract.tcl), since
extraction rewrites the wires that it measures, and writes the three corners as the finish stage
does. The repair session then starts the global router (runs 74 to 78 with a global route of
their own, from run 79 incrementally on the guides that the database holds), estimates every net
on it, and reads the extracted SPEF over the estimate, so that every net keeps its extracted
parasitics until the repair changes it. The resizer estimates each changed net on the global
route, and the router takes the changed nets incrementally. After the repairs, fill goes back and
the detailed router routes every net whose pins changed or moved (runs 74 to 79), or the whole
top (run 80).

Read back on the extracted parasitics, the session gave exactly the finish stage's figures of run
73 (setup -0.685 ns, TNS -30.574 ns at the slow corner, hold -0.028 ns at the fast one), so the
SPEF is read in full.

The first trials (run 74) stopped three times:

- on EST-0104 in repair_design, because fill was removed after the estimate. Fill now comes out
  before the global route;
- on GRT-0013 in the setup repair, when a buffer removal merged two nets that the router did not
  hold. The repair now keeps every buffer (-skip_buffer_removal);
- repair_design buffered 336 nets, 113 of them for fanout. No net of run 73 has more than eight
  logic loads, but 115 have more than eight with their antenna diodes, which the resizer counts
  against the library's limit of 8. set_max_fanout on the design did not lift it. Those buffers
  took setup from -0.685 to -2.19 ns on the mixed parasitics, and the setup repair took it back to
  +0.06 ns.

2 Clock leaf buffers far from their registers
=============================================

Run 73's 68 clock pins over the sign-off run's 150 ps slew at the typical corner are all in the
reorderer, on 18 leaf nets of its gated clocks. Their buffers' outputs switch in about 100 ps, but
the buffers stand up to 1.2 mm from their four to six registers:

::

  clknet_3_2_0_u_reorderer/_4338_, typical corner (run 73)
    clkbuf_3_2_0_u_reorderer/_4338_/X      5158.1  1328.6 um   slew 0.127 ns
    u_reorderer/record_stamp[3][5]/CLK     5290.0  2175.1 um   slew 0.281 ns
    u_reorderer/record_stamp[3][16]/CLK    5387.0  2058.5 um   slew 0.269 ns
    12 antenna diodes on the net

Of the top's 4,926 clock nets, 176 drive only registers from more than 200 um away, nearly all in
the reorderer. The stage moves each such buffer to the middle of its registers, so that the long
wire lies ahead of the buffer, where no register sees its slew.

3 Clock port buffers
====================

clk_dp's latest register was 5.248 ns from clk_w at the slow corner in the flat clock check, over
the specification's 5.1 ns, with the lanes' registers up to 5.100 ns. Of that, 0.54 ns lies ahead
of clk_w's first buffer, which stood about 900 um from its port on the north edge, so the port's
driver in the constraints (sg13g2_buf_4) drove that wire. With a strong driver at the port, the
flat session put the buffer's output 0.26 ns earlier (a what-if on run 73's netlist, with
sg13g2_buf_16 as the port's driver). From run 76 on, the stage moves clk_w's and clk_n's first
buffers beside their ports, where the tree stage already places scan_clk's. No run has yet
measured the insertion with the moved buffers.

4 Detailed route of the changed nets
====================================

After the repairs the session's figures were as follows (slow corner unless named; the changed
nets on the global route's estimate, the others extracted):

::

  run  changes                                    setup    hold    hold fast  changed nets
  73   (extracted, before repair)                 -0.685   +0.116  -0.028
  75   repair, 176 leaf buffers moved             +0.051   +0.162  +0.050     4,522
  76   and clk_w's and clk_n's buffers moved      +0.051   +0.162  +0.050     4,531
  78   setup and hold repair only                 +0.048   +0.162  +0.050     1,888
  79   as 76, router started incrementally        +0.053   +0.162  +0.050     4,472

Runs 75 and 76 inserted 380 buffers for slew, capacitance and fanout, 32 for setup and 55 for
hold, and resized 119 cells. Legalization then moved about 2,400 more cells by up to 56 um, and
every net on a new, resized or moved cell was routed again from its guides.

The detailed router did not converge on them. Its markers after each round:

::

  run  round  0       1       2       3      4      5      6      7
  75          61,813  15,656  14,215  9,003  7,812  6,675  6,294  5,970
  76          62,015  15,878  13,986  8,493  7,699  6,686  6,376  6,072
  77          62,015  15,878  13,986
  78          29,428  12,309  10,916
  79          60,807  17,072

The antenna ECO's router, which patched 1,538 diodes into nets that kept their wires, went 20,629,
2,018, 1,549, 350 on the same database, and the route stage's 47,899, 14,116, 12,406, 2,937. At
round 5 of run 75, 3,065 of the 6,675 markers were shorts on Metal2 and 1,295 on Metal3.

Three causes were tried in turn:

- The session's own global route gave every net new guides, off the unchanged nets' wires.
  Run 77 gave the route stage's guides back to the 62,412 nets that kept their wires, and its
  first three rounds were identical to run 76's, so the guides were not the cause (commit
  6c78c26, taken back in bbb9683).
- The number of changed nets. Run 78 (a trial without the slew repair and the clock moves)
  changed 1,888 nets and still had 12,309 markers after round 1, six times the antenna ECO's.
- The global route's picture of the free tracks. Run 79 starts the router with
  global_route -start_incremental on the guides that the database holds, with no global route of
  its own (a probe showed that the resizer then runs without the crash of an unstarted router).
  Its round 1 gave 17,072.

What sets the ECO apart from the antenna ECO is that each changed net loses its whole wire and is
routed again from scratch through a finished route, where the antenna ECO only extends nets that
keep their wires. That is inferred from the counts above, not traced in the router.

5 Run 80: the whole top routed again
====================================

Run 80 (commit b51ac66) takes every signal net's wires off after the repair (62,488 nets) and
routes the top again from the database's guides, as the route stage did, in up to 24 rounds at
twelve threads. It was stopped in its seventh round, for want of time:

::

  round                 0       1       2       3       4      5      6
  run 80 (ECO)          60,677  25,961  23,869  11,447  8,767  7,404  6,792
  run 73 (route stage)  47,899  14,116  12,406   2,937  1,437    998    792

The router's report after round 5 (5_timing_drc.rpt-5.rpt) places 5,646 of its 7,404 markers in
one window of about 330 by 140 um in the spine (x 1,667 to 1,996 um, y 863 to 1,000 um), on the
page allocator's signal nets (3,191 of the markers' net names), the two write selects of quad 2
(2,067) and the write ports (at least 646). The route stage's report after its round 5 had 998 markers spread over the
core, 630 of them on Metal5. The repair thus crowds one region of the spine that the route stage
could still route; which of its cells lie there was not read, since no database of the run was
saved.

6 Not done
==========

- No timing ECO database reached the finish stage, so neither the repairs nor the moved clock
  buffers have extracted or sign-off figures yet, and run 73 stays the top's best routed database.
- Runs 75 to 80 were stopped on purpose in their detailed route, runs 75 to 79 once the next change
  was ready and run 80 before the end of the session.
- The stage's repair_design buffers nets that are over the fanout limit only with their antenna
  diodes, which the repair then pays for; the slew and capacitance repair alone was not tried
  apart from it.

Next: find which of the repair's cells crowd the page allocator's window and keep them out of it
(sizing in place of buffers there, or the placement's padding), then the whole top routed again as
in run 80, followed by the antenna ECO's rounds.
