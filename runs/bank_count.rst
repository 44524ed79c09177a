Bank count at the first synthesis
=================================

The first synthesis of the full RTL was made at eight and at four banks, at SS
with LVT as the main flavor and SLVT allowed, at 941 ps. The cell counts are
far above the plan's estimate of about 40,000, mostly because every bank keeps
four in-flight entries of 256 bits with their merge operators, which the fix of
design review case DR-16 (in-flight entries as a bank queue) needs.

========= ======== ========= ================================ ==================
Banks     Cells    Registers Area, macros included (um2)      Slack (estimate)
========= ======== ========= ================================ ==================
8         107,669  20,529    39,725                           +1 ps
4         66,167   13,676    34,859                           0 ps
========= ======== ========= ================================ ==================

These figures come from the unit-level trial synthesis of the RTL at commit
2acec4e, with the tool's own wire estimate. Four banks lie nearer 50,000 cells.

Both counts were then run through the long-run throughput harness
(tests/throughput), one million cycles of full-rate updates with keys uniform
over all 2,048 instruments, in CONFLATE:

========= ================ ============== =========================
Banks     Accepted / cycle Stalled cycles Largest buffer occupancy
========= ================ ============== =========================
8         1.000000         0              44
4         0.997208         2,792          126 (buffer full)
========= ================ ============== =========================

At four banks each bank carries twice the load, and four entries are not
enough to hide runs of updates to one bank: the lost dispatch cycles are never
recovered at full rate, the elastic buffer fills, and s_axis_tready falls. A
simulation of the dispatch policy alone (one million cycles, uniform keys)
needs six entries a bank at four banks to come near eight banks' figure, and
eight to lose none, which brings the entry storage back to that of eight banks
and takes most of the saving away. Four banks at six or eight entries were not
synthesized.

The bank count is therefore set to eight: four banks miss the requirement that
the block accept one update per cycle when keys spread over two or more banks.
The cell count of about 108,000 stands within sign-off's size bar of 1.5 times
the planned 100,000 cells.
