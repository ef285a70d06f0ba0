.. ------------------------------------------------------------------
.. top_rebuild.rst
.. The top rebuilt by make from committed stages
.. ------------------------------------------------------------------

==========================================
Run 96: the top rebuilt from its stages
==========================================

Run 95 was signed off on a database that the patch stages had built one invocation at a time, over
several commits and thread counts. Run 96 is `make top-gds` of commit 644607b at six threads
(NUM_CORES=6) in a checkout of its own, so that the chain of stages in flow/flow.mk runs as a
rebuild would run it.

1 Start
=======

The build folder was a copy of run 73's, which make rebuilt from synthesis on the RTL of commit
e246bc0. Each stage starts again only when the checksum of its inputs changes. Synthesis,
floorplan, placement, the tree and the route stage of the lane and of the top were all kept, since
their scripts and inputs are unchanged since run 73, and the first stage that make ran was the
route stage's antenna ECO (5_eco), whose script has changed since.

2 Stages
========

Each stage that ran gave the figures of the run that first ran it, although those ran at twelve
threads:

::

  stage                       run 96                                  first run
  5_eco, antenna ECO          35 router markers, 2 antenna nets       run 73: 35, 2
  5_timing_repair, before     setup -0.685 ns, TNS -30.574 ns,        run 73's sign-off:
                              fast hold -0.028 ns                     -0.685, -0.028 ns
  5_timing_repair, after      setup +0.053, hold +0.162 / +0.050 ns   run 81: the same
  5_timing_route, markers     50,193, 16,161, 15,404, 2,744 ...,      run 81: 50,193 ... 2,744,
                              18 after round 24                       18 after round 24
  5_timing, antenna ECO       17 router markers; extracted setup       run 82: 17; -0.752 ns,
                              -0.752 ns, TNS -19.257 ns, hold          -19.26 ns, -0.079 / -0.094
                              -0.079 / -0.094 ns

From the first patch on, the stages are those of commit 644607b, which differ from the ones that
ran in runs 84 and 85. The first patch's repair session read:

::

  [INFO FLW-0981] slew and capacitance: 21 drivers sized up, 20 buffered, 0 left
  [INFO FLW-0983] 10 nets with router markers on the source route
  [INFO FLW-0971] slow  setup WNS   0.029 TNS    0.000  hold WNS   0.123 TNS    0.000 ns
  [INFO FLW-0971] fast  setup WNS   3.609 TNS    0.000  hold WNS  -0.038 TNS   -0.063 ns
  [INFO FLW-0972] 759 nets changed by 327 new, resized or moved cells; 0 lose their wires

Its detailed route went from 8,717 markers to 2 in 24 rounds, and its antenna session found 10 nets
over a rule.

3 Where it stopped
==================

The run was stopped for the end of the working session in the first patch's antenna session
(5_patch), with 4 router markers left in its rounds, before it wrote 5_patch.odb. The last
database saved is 5_patch_route.odb, and make starts again at the first patch, whose recipe runs
the extraction, the repair and route, and the antenna session in one.

The rest of the chain (the first patch again, the reroute, clock, late and further patch passes,
the finish, GDS and the sign-off run) is still to run. make resumes at the first patch, since every
stage before it keeps its checksum. The first patch's repair left fast hold at -0.038 ns on its
estimate, so whether the later passes close the rebuilt top as they closed run 95 is not known.
