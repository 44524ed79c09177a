Runs
====

One row for each run that decided something. Slack is at SS with OCV and
uncertainty; before the clock tree the clocks are ideal.

============ ======= ============== ========= ======= ========= ======== ===== ===================== =================
Run          Commit  Stage reached  WNS (ps)  TNS     Hold (ps) Overflow DRC   Std-cell area (um2)   Record
============ ======= ============== ========= ======= ========= ======== ===== ===================== =================
synth-8      2acec4e synthesis      +1        0       --        --       --    12,714                bank_count.rst
synth-4      2acec4e synthesis      0         0       --        --       --    about 7,900           bank_count.rst
place-1      3c24f58 placement      +67.7     0       +14.3     143 (1)  --    15,918                place_1.rst
place-2      9fd5668 placement      +56.6     0       +14.0     --       --    15,954                place_2.rst
============ ======= ============== ========= ======= ========= ======== ===== ===================== =================

(1) from a single global route of the placed design, outside the flow's own
stages, maximum 3 tracks on one edge, mostly M4 near the north edge.
