.. ==========================================================================
.. runs.rst : table of decisive runs
.. ==========================================================================

=====================
Pingyao-CTC Run Table
=====================

Each row is a run that decided something. Timing is func mode, setup at the
slow corner and hold at the fast corner, with ideal clocks before the clock
tree. Rows of the stage sign-off give the figures of ``signoff run`` on the
routed database. Area is the placed standard-cell and macro area reported by
OpenROAD, and DRC is the detailed router's violation count.
A record of each run stands beside this table under the run's name, and
freeze.rst records the RTL freeze.

==========  ===========  =========  ========  ========  =========  ========  ===  ==========  ===========================================
Run         Commit       Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)  Note
==========  ===========  =========  ========  ========  =========  ========  ===  ==========  ===========================================
synth-1     d11f4eb      synthesis                                                1,731,669   cell count, width 64 and 32
place-1     pre-67a36bf  placement  -0.037    -0.037    -0.271                    1,808,630   first full placement
function-2  d11f4eb      bench                                                                99.29% lines, 27 of 30 mutants
place-2     9773f38      placement  -0.034    -0.034    -0.273                    1,806,115   trial netlist placed
route-1     d11f4eb      final      -1.277    -63.28    -0.046     0         0    1,939,747   first routed database, extracted
route-2     11436d5      sign-off   -0.787    -11.7     -0.029     0         0                Metal5 RC in estimates
route-3     da36b17      sign-off   -0.028    -0.028    -0.013     0         0    1,957,367   slow RC and margins; kit DRC clean
signoff-1   3e24c92      sign-off   -0.028    -0.028    +0.005     0         0    1,957,367   first whole run, on route-3
route-4     b4bfd8f      final      -0.762    -3.811    +0.049     0         0    1,958,015   frozen RTL; repair stage leaves 2 nets open
signoff-2   29d7e73      sign-off   -0.762    -3.811    +0.049     0         0    1,958,015   27 groups pass; setup, slew, cap open
signoff-3   29d7e73      sign-off   -0.762    -3.811    +0.049     0         0    1,958,015   misses open; coverage stopped once
signoff-4   27b6f69      sign-off   +0.071    0.000     +0.045     0         0    1,958,133   28 groups pass; one driver at 300.3 fF
route-5     6861e2f      repair     +0.070    0.000     +0.045     0         0    1,958,192   closing rounds; repair with held wires
signoff-5   6861e2f      sign-off   +0.070    0.000     +0.045     0         0    1,958,192   SIGNOFF PASS; own checks pass
clean-1     f093b3c      sign-off   +0.070    0.000     +0.045     0         0    1,958,192   empty build folder; repeats exactly
signoff-6   6e4ad6a      sign-off   +0.070    0.000     +0.045     0         0    1,958,192   C1 to C11 in the bench; own checks pass
eco1-1      127fd14      sign-off   -1.794    -9.175    +0.032     0         0    1,960,968   ECO 1 patch: 234 cells, equiv and size fail
eco2-0      127fd14      bench                                                                ECO 2 patch: bench passes, 110-cell estimate
antenna-1   b2caeee      repair                                                               two forced antenna rounds, third clean
eco1-2      e67b367      sign-off   +0.016    0.000     +0.037     0         0    1,962,603   ECO 1 proved, 406 cells; all but size pass
eco2-1      e67b367      sign-off   +0.104    0.000     +0.037     0         0    1,966,150   ECO 2 proved, 252 cells; all but size pass
eco2-2      f61700a      patch                                                                ECO 2 RTL variants: 203 cells at best
clean-2     f61700a      sign-off   +0.070    0.000     +0.045     0         0    1,958,192   three revisions from an empty build folder
function-3  b000534      bench                                                                ECO bench kills mutant 28, 27 of 30
signoff-7   7e7d31e      sign-off   +0.021    0.000     +0.034     0         0    1,966,544   balanced chains; eco1 407, eco2 260 cells
eco1-3      7e7d31e      patch                                                                ECO 1 RTL variants: 318 cells at best
eco2-3      7e7d31e      patch                                                                scan-enable source: 6 fewer; eco2 202 at best
eco2-4      2783ee3      sign-off   +0.065    0.000     +0.036     0         0    1,964,751   ECO 2 written script, 112 cells; empty folder
signoff-8   99a2d31      sign-off   +0.261    0.000     +0.060     0         0    1,994,678   mended RTL, first base: die area over goal
signoff-8   f919101      sign-off   +0.269    0.000     +0.030     0         0    1,988,598   47% floorplan: clk_host root fanout 16 of 8
signoff-9   a61ce76      repair     +0.182    0.000     +0.033     0         0    1,990,672   tree split; skew 0.93 ns, port skew 0.511
signoff-9   9ea5998      sign-off   +0.166    0.000     +0.043     0         0    1,990,362   SIGNOFF PASS; xcheck fails on scan outputs
signoff-9   e293239      sign-off   +0.007    0.000     +0.053     0         0    1,996,351   eco1 SIGNOFF OPEN: 465 cells added
signoff-9   e293239      sign-off   +0.004    0.000     +0.054     0         0    1,998,289   eco2 SIGNOFF PASS: 114 cells added
signoff-10  5ba263a      glob. rte  +0.056              +0.053     6,992          2,145,618   walk registers, 47%: die over goal
signoff-10  4e68b0d      glob. rte  -0.139              +0.034     open           2,173,353   due map, 54.5%: overflow not cleared
signoff-11  (trial)      glob. rte  -0.902    -90.3     -0.037     5,465          2,145,077   judged starts, former floorplan
signoff-11  01a40df      glob. rte  +0.055              +0.057     4,279                      slot table on the offset table
signoff-11  7d700cf      placement  -0.070              -0.269     3,755                      no north blockage
signoff-11  7d700cf      glob. rte  +0.101              +0.100     0              2,309,172   68% target density
signoff-12  f4ffdd3      repair                                                               repair_timing signal 11 in grt callback
signoff-12  a83bb9d      sign-off   +0.097    0.000     +0.031     0         0    2,336,662   equiv: 106 gated registers on other gates
signoff-12  8933985      sign-off   +0.097    0.000     +0.031     0         0    2,336,542   24 groups pass; scan gate cap, clock slew, IR
signoff-12  5d31b97      sign-off   +0.107    0.000     +0.031     0         0    2,336,723   electrical passes; one clock pin at 184 ps
==========  ===========  =========  ========  ========  =========  ========  ===  ==========  ===========================================
