.. ------------------------------------------------------------------
.. top_placement_spread.rst
.. Runs 105 to 108: cell density at the top
.. ------------------------------------------------------------------

========================================
Runs 105 to 108: cell density at the top
========================================

1 Cause: run 104's detailed route
=================================

Run 104's detailed route took 12 to 40 minutes a round and used the twelve threads poorly in its
later rounds (round 9: 69 minutes of processor time in 40 minutes). Its round-5 marker report held
5,293 markers, of which 2,343 lay in two 100 um squares at the mouth of row 2's channel and about
650 in the south and middle of the east strip:

::

  x, y (um)     markers   layers
  1700, 900     1,542     Metal2 832, Metal3 309, Metal4 276, Metal5 124
  1800, 900       801     Metal2 435, Metal3 194, Metal4 134, Metal5 38
  5500, 500       296     Metal2 188, Metal3 73, Metal4 30
  5300, 500       148     Metal2 108, Metal3 22, Metal4 18

The window of x 1,700 to 1,900 um and y 880 to 1,010 um was 70% cells (1,357 cells with 183
antenna diodes) on run 104's route-stage database. The write selects of row 2, held at the spine's
east edge in the row's channel, lay there together with the bank arbiter's band, the page
allocator's band and write port 2. The placement step had also piled up strays: after the last
round, 64 of each select's 160 cells and 3,973 of the east strip's 15,317 cells lay outside their
areas and were moved onto the areas' edges. A count of cell area in 40 um bins after the tree,
with each cell counted in the bin of its centre, gave up to 116% in the east strip and up to 109%
in the spine.

2 Changes and runs
==================

Each run is make top-gds at twelve threads in one build folder, which holds a copy of run 104's
lane stages. Run 105 began with the top's synthesis and the later runs with the placement. The placement's
estimate is the stage's own report, and the bins are counted as above on the placed database.

====  =======  ===========================================================  ========  ==========  ===============
Run   Commit   Placement change                                             WNS (ns)  TNS (ns)    Largest bin
====  =======  ===========================================================  ========  ==========  ===============
104   f875a81  (reference)                                                  -3.76     -682.47     116% (east)
105   5eb94ec  every held unit spread evenly in two dimensions; bands       -6.44     -1,605.18   not counted
               end west of the write selects
106   2d70d62  hold as before; a unit with over 5% strays spread evenly     -4.84     -636.05     104% (spine)
               again; bands as in run 105
107   d47a45d  the link registers held in the east strip                    -0.93     -31.20      121% (east)
108   419107b  the east strip's cells moved halfway to an even spread       -2.76     -740.69     105% (spine)
====  =======  ===========================================================  ========  ==========  ===============

Run 105's synthesis, on the RTL with the reorderer's assertion change of commit 49f2585, mapped
the top differently from run 104's (40,725 kit cells in the netlist against 40,730, with other
counts of each gate), although that change feeds only an assertion and no register of it is left
in either netlist. The two netlists were not compared for equivalence here. Run 105 lost the
write ports' clusters. 752 of each port's 2,939 cells left their areas in the
last round and were spread again over 788 x 548 um at 16%, and the worst path lay inside write
port 2. It was stopped in the tree stage.

Run 106 removed the east strip's full bins, but its worst path ran from link_read_page[2] to
reader_link_next[0], the top's registers between the store reader and the link table. They were
not held, and the scan chain, stitched before the last round, kept them in the bank field's
channels at x 2,150 to 2,650 um, about 3 mm west of both ends. In run 104 they lay there too. It
was stopped in the tree stage.

In run 107 no east cell left the strip, so the strip was not spread again, and the last round
itself packed the link table, the decoder port and the reorderer into full bins (45 east bins
over 100%, 101 over 90%). On its placed database, in a scratch session with a legal placement
after each move, an even spread of the strip gave -3.87 ns on the own estimate of that session
(-1.78 ns without it, 778 failing endpoints in the reorderer against 155), and a move halfway to
it gave -2.55 ns with the largest east bin at 95%. Run 107 was stopped in the tree stage.

Run 108 moves the east strip halfway after the last round, ahead of the placement's repair. Its
east strip has one bin over 100% and 18 over 90% (run 107: 45 and 101). The repair's buffers and
the legal placement left it nearer the even spread's timing than the scratch session had shown
(-3.68 ns on the same own estimate, 859 failing endpoints in the reorderer). The largest bins are
now in the spine: the APB registers' band under their pins (105%) and the mouth of row 2's channel
(103%, write port 2, the selects and repair buffers).

3 Not done
==========

The even spread was judged only at the placement. Its cost in the reorderer after the tree
stage's repair, and its effect on the detailed route, are those of run 108 (runs/mend_layout.rst).
The APB band's full bin was not traced. The east strip was not widened, which would lower its
54% average.
