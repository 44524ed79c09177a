Runs
====

One row for each run that decided something. Slack is at SS with OCV and
uncertainty; before the clock tree the clocks are ideal. From route-1 on,
setup is the worst of both modes at SS and hold the worst of both modes at
any corner, from the sign-off run, and DRC counts the violations that
sign-off judges.

=============== ======= ============== ========= ======= ========= ======== ===== ===================== =================
Run             Commit  Stage reached  WNS (ps)  TNS     Hold (ps) Overflow DRC   Std-cell area (um2)   Record
=============== ======= ============== ========= ======= ========= ======== ===== ===================== =================
synth-8         2acec4e synthesis      +1        0       --        --       --    12,714                bank_count.rst
synth-4         2acec4e synthesis      0         0       --        --       --    about 7,900           bank_count.rst
place-1         3c24f58 placement      +67.7     0       +14.3     143 (1)  --    15,918                place_1.rst
place-2         9fd5668 placement      +56.6     0       +14.0     --       --    15,954                place_2.rst
route-1         (2)     sign-off       +6.5      0       -211.4    0        0     17,249                route_1.rst
route-2         (3)     GDS            --        --      --        0        --    --                    route_2.rst
route-3         66b4563 sign-off       +66.9     0       -141.8    0        0     17,149                route_3.rst
route-4         0dae625 sign-off (4)   --        --      -136.2    0        --    --                    route_3.rst
route-5         4879987 power, drop    --        --      --        0        --    --                    route_3.rst
route-6         e90b3d9 sign-off       +111.1    0       -70.3     0        0     16,984                route_6.rst
route-7         2b4ab96 sign-off       +115.6    0       +10.4     0        0     17,234                route_7.rst
route-8         6564f47 sign-off       +77.8     0       +9.9      0        0     17,271                route_8.rst
eco1-1          4f8d344 sign-off (5)   +77.7     0       -11.0     0        0     17,280                eco1.rst
eco1-2          a78adeb sign-off (6)   +77.8     0       +9.9      --       --    --                    eco1.rst
release-1.1     d6ac14d sign-off (7)   +77.8     0       +9.9      0        0     17,281                eco1.rst
compact-place-1 (8)     placement (9)  +57.3     --      +10.0     1,279    0     15,828                compact_place.rst
compact-place-2 d9f72dd sign-off (10)  +39.8     0       +10.5     386      0     16,017                compact_place.rst
compact-place-3 (8)     global route   +55.3     --      +10.0     3,756    --    15,947                compact_place.rst
compact-route-1 (11)    GDS            +85.3     --      --        2,752    3     --                    compact_route.rst
compact-route-2 108ead8 sign-off (12)  +74.0     --      --        1,262    0     --                    compact_route.rst
compact-route-3 feba718 sign-off (12)  +57.3     --      --        1,279    0     --                    compact_route.rst
compact-route-4 eceb7c8 sign-off       +73.2     0       +4.0      1,060    0     17,389                compact_route.rst
compact-tree-1  512c6a5 slack (13)     +49.5     0       +9.3      944      --    --                    compact_tree.rst
signoff-2.0     512c6a5 sign-off (14)  +49.5     0       +9.3      944      0     17,309                signoff_2_0.rst
=============== ======= ============== ========= ======= ========= ======== ===== ===================== =================

``signoff run --release`` on the route-8 layout, alone and after the
recorded run, gave SIGNOFF PASS with the goals and the record of route-8
(route_8.rst, section Release run).

(1) from a single global route of the placed design, outside the flow's own
stages, maximum 3 tracks on one edge, mostly M4 near the north edge.

(2) the flow of the working tree between d84a74f and 688819d, described in
route_1.rst.

(3) four layouts judged by the project's own clock check only.

(4) stopped after 42 minutes, once its findings were known.

(5) release 1.1 ECO on the route-8 database, signed off without the
function groups, whose bench patch was not yet complete.

(6) release 1.1 ECO, with the shift-mode hold pass; only the groups lock,
design, bench, gatesim, slack, frozen and goals were run on it.

(7) one complete ``make signoff`` on a clean clone: release 1.0 rebuilt and
signed off with route-8's figures, then the release 1.1 ECO signed off, every
own check passing on both; the row gives release 1.1. The release run of the
ECO configuration ran at 1fb2eac, which adds the recorded figures.

(8) the working tree of d9f72dd with a placement density of 0.68, and for
compact-place-3 the placer's routability aim at 0.9.

(9) for the compact layouts, WNS and hold are the flow's figures after the
clock tree unless the stage is sign-off, and the overflow is that of the
global route after the tree, against the capacity less the router's 25%
adjustment. Compact-place-1 was also routed in detail, with no violation.

(10) stopped after 59 minutes, with setup, hold, ir, lvs and routing passed
and crossings failed (compact_place.rst).

(11) 8fad64a with M5 straps at 2.7 um and M8 at 2.0 um (compact_route.rst).

(12) stopped after lvs or bench, once its tree (compact-route-2) or its pin order
(compact-route-3) was read; the WNS is the flow's after the tree.

(13) compact-route-4's placement with the leaf slew aim of 512c6a5, judged
by the project's clock check and by the sign-off groups slack and electrical
alone (compact_tree.rst).

(14) ``make signoff`` on a clean clone: release 1.0 rebuilt and signed off
with route-8's figures, the compact derivative with the tree of
compact-tree-1 signed off, every own check passing on the three layouts; the
release 1.1 sign-off run was killed out of memory beside a CI run, so the
run failed as a whole. The row gives the compact level.

Compact-route-4 is one sign-off run of the compact configuration, SIGNOFF
PASS, on the layout that make built from the files of eceb7c8 in a build
that was not clean. It is not a complete ``make signoff`` on a clean
checkout, and release 2.0 is stated only after such a run.

