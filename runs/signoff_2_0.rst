Sign-off of the three levels
============================

Run signoff-2.0 is ``make signoff SIGNOFF_RECORD=--record`` on a clean
clone of commit 512c6a5, with build/ empty: it built release 1.0 from
synthesis to GDS, the release 1.1 ECO on that layout and the compact
derivative, ran every own check on each of the three layouts, and signed off
the levels one after another. It failed: the release 1.0 and compact
sign-off runs gave SIGNOFF PASS and all 22 own checks passed, but the
release 1.1 sign-off run was killed by the kernel's out-of-memory killer 22.8
minutes in. A CI run (``bash .ci/run``, four lanes) had been started beside
it on the same machine; the kernel log reads ``Out of memory: Killed process
14534 (python3) ... anon-rss:14945052kB``. The sign-off runs' peaks were
30.1 GB (release 1.0), 26.9 GB (compact) and 33.2 GB for the killed run's
process tree, so no CI run or second sign-off run fits beside a sign-off run
on this 47 GB machine. The run therefore does not count as the complete
``make signoff`` that release 2.0 needs; it has to be made again, alone.

Two earlier starts
------------------

The first start, on a clean clone of 4cf3bde, failed after 1 minute: both
layouts stopped at timing repair after placement with ``3_5_place_dp.odb
does not exist``. Under the parts' ``make -j 3`` the flow's make ran its
two goals, placement and timing repair, side by side, and repair read the
database before placement had written it. The parts had been tried only
with stand-ins. Commit deda142 runs each layout, and each call of the flow,
with one make job.

The second start, on a clean clone of deda142, rebuilt the three layouts
with the final DEFs of the earlier runs (release 1.0 e44c9bd5fcfd67cd,
release 1.1 97dbbc621e9aac88, compact derivative c7b628cc5ccd6bf2), and all
22 of the own checks passed on them, each in its own part. It was stopped
70 minutes in, during the release 1.0 sign-off run, once the compact tree
trial had met the 340 ps aim (run record Clock tree of the compact
derivative); the compact layout of that start had missed it at 346.3 ps.

Parts of the run
----------------

From ``build/signoff/parts.tsv``; the peak is the sampled resident memory
of each part's processes. The whole run took 194 minutes until the failure
ended it.

::

  ============================== ================================================= ========= ===========
  Part                           Result                                            Wall time Peak memory
  ============================== ================================================= ========= ===========
  synthesis                      pass                                              0.4 min   1.8 GB
  base-layout                    pass                                              11.4 min  2.9 GB
  base-equivalence-routed        pass                                              1.1 min   2.2 GB
  base-scan-chains               pass                                              0.2 min   0.3 GB
  base-scan-shift                pass                                              0.5 min   1.3 GB
  compact-layout                 pass                                              14.4 min  2.9 GB
  base-cell-check                pass                                              0.1 min   0.6 GB
  base-floorplan-check-routed    pass                                              0.4 min   0.4 GB
  base-four-state                pass                                              0.1 min   0.1 GB
  compact-equivalence-routed     pass                                              0.8 min   2.3 GB
  compact-scan-shift             pass                                              0.3 min   1.2 GB
  base-clock-check               pass                                              9.0 min   5.8 GB
  compact-cell-check             pass                                              0.1 min   0.6 GB
  compact-floorplan-check-routed pass                                              0.5 min   0.4 GB
  compact-four-state             pass                                              0.1 min   0.1 GB
  compact-clock-check            pass                                              8.8 min   5.7 GB
  eco1-layout                    pass                                              3.3 min   2.5 GB
  eco1-scan-shift                pass                                              0.4 min   1.4 GB
  eco1-equivalence-routed        pass                                              0.9 min   2.4 GB
  eco1-cell-check                pass                                              0.2 min   0.6 GB
  eco1-floorplan-check           pass                                              0.4 min   0.4 GB
  eco1-four-state                pass                                              0.1 min   0.0 GB
  eco1-clock-check               pass                                              8.0 min   5.9 GB
  base-signoff                   pass                                              71.4 min  30.1 GB
  compact-signoff                pass                                              88.8 min  26.9 GB
  eco1-signoff                   FAIL, exit -9, see build/signoff/eco1/cfm_top.log 22.8 min  33.2 GB
  ============================== ================================================= ========= ===========

Results
-------

The release 1.0 and compact sign-off runs gave SIGNOFF PASS, and every own
check passed on each of the three layouts (``own_checks.txt`` in each
level's folder). The release 1.1 column gives its own checks, and its
sign-off figures are those of run release-1.1, whose DEF is the same:

=================================== ================= ================= =================
Figure                              cfm_top           cfm_top_compact   cfm_top_eco1
=================================== ================= ================= =================
verdict                             PASS, 28 groups   PASS, 28 groups   killed, see above
final DEF, SHA-256 (first 16)       e44c9bd5fcfd67cd  9f746528e4f44297  97dbbc621e9aac88
setup slack, worst (func, SS)       +77.8 ps          +49.5 ps          +77.8 ps (1.1)
hold slack, worst (FF)              +9.9 ps           +9.3 ps           +9.9 ps (1.1)
static IR drop, VDD and VSS         2.39%, 2.17%      2.44%, 2.15%      2.39% (1.1)
workload power at TT                162.6 mW          161.2 mW          162.6 mW (1.1)
standard-cell area                  17,271 um2        17,309 um2        17,281 um2 (1.1)
mutants caught, all and control     28/30, 18/20      28/30, 18/20      27/30, 18/20 (1.1)
line and branch coverage            100%, 100%        100%, 100%        100%, 100% (1.1)
latest core_clk sink at SS          344.8 ps          332.8 ps          344.9 ps
core_clk port skew, SS and FF       20.8, 19.8 ps     23.2, 23.6 ps     20.8, 19.8 ps
hold buffers, SLVT share            6.50%, 10.54%     6.98%, 7.99%      6.50%, 10.54%
=================================== ================= ================= =================

Release 1.0's figures equal those of run route-8 and release 1.1's those of
run release-1.1, as their DEFs are the same. The compact layout is that of
trial compact-tree-1, built again from the committed files with the same
DEF, and its sign-off figures are those that the trial's slack and
electrical groups gave.

The skew schedules were written again from this run's layouts with ``make
eco1-skew-schedule`` and ``make compact-skew-schedule``. The release 1.1
schedule came out byte for byte equal to the committed file, whose header
names ``make eco1-skew-schedule``; the release 2.0 schedule gives the new
tree (balanced 312.0 ps at SS and 206.0 ps at FF). The figures of the
two passing levels were recorded with ``--record`` in runs/signoff.csv;
release 1.0's are unchanged and the compact level's replace those of
compact-route-4.

Next: ``make signoff SIGNOFF_RECORD=--record`` again on a clean checkout,
with nothing else on the machine, then ``make release-run`` alone.
