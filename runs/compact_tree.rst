Clock tree of the compact derivative
====================================

The plan's clock target for the compact derivative (specification, section
Compact derivative; design review DR-20) is every core_clk sink at SS at
most 350 ps, aiming at 340 ps so that 10 ps stay for the NIC's balance of
four instances. The layout of compact-route-4 met the limit and missed the
aim: its latest sink came at 346.3 ps, and 353 of the 20,235 sinks came
after 340 ps (run record Routed layouts of the compact derivative). This
record is trial compact-tree-1, which changed only the tree.

The cause
---------

The latest sink of the placed tree of compact-route-4, read on the database
after the tree step (placement parasitics, SS), is a register of the elastic
buffer on the west edge, behind five buffers below the clock mux:

::

  core_clk port, southwest corner                                    0.0
  clkbuf_0_core_clk/Y       BUFx12f  at   2.4,   1.1                 28.8
  clkbuf_leaf_0_core_clk/Y  BUFx12f  at  55.7,  58.9                 66.8
  u_core_clock_mux/Y        AO22x2   at 143.9, 109.9                112.2
  clkbuf_0/Y                BUFx16f  at 144.2, 110.2  fanout  5     139.1
  clkbuf_leaf_0/Y           BUFx16f  at 102.8, 101.2  fanout 10     179.0
  clkbuf_3_0_0/Y            BUFx10   at  48.7, 118.5  fanout  8     243.7
  clkbuf_5_0__f/Y           BUFx12f  at  24.4, 157.9  fanout 17     298.9
  clkbuf_leaf_12/Y          BUFx8    at  48.4, 156.9  fanout 17     344.2
  u_elastic_buffer.head_data[250]$_DFFE_PP_/CLK                     349.4

Each level below the mux costs 40 to 65 ps, mostly wire: the branch runs
west to x = 24 um and back east to 48 um. The tree builder aimed its leaves
at a slew of 32.3 ps at the registers (its report LPN-0154, "the libraries'
pace"), so a leaf drove 17 to 40 sinks; the tree had 733 leaves and paths of
8 to 10 cells. The plan names this case: take cell levels out. A leaf that
may drive a higher slew takes a larger cluster, so the tree needs fewer
leaves and fewer levels above them. The registers' clock pins have room:
the libraries allow 320 ps, and the largest slew at a register was 39.4 ps.

The fix
-------

The compact variant sets ``CTS_LEAF_SLEW = 50`` (flow/flow.mk), which makes
the tree builder aim its leaves at 50 ps at the registers (commits 3c3a607
and 512c6a5). Releases 1.0 and 1.1 leave it unset, and their tree arguments
are unchanged to the character. Placement, grid and pins are those of
compact-route-4: the trial started from the same placed database.

Figures before and after
------------------------

Both layouts were built at 8 threads from the same placement. The routed
figures come from the project's clock check (``make compact-clock-check``)
and from ``signoff run signoff/cfm_top_compact.toml --only slack,electrical``
on the trial's layout (DEF 9f746528e4f44297); the figures of compact-route-4
from its record.

========================================= ================== ==================
Figure                                    compact-route-4    compact-tree-1
========================================= ================== ==================
leaf slew aim at the registers            32.3 ps            50.0 ps
tree buffers of core_clk, leaves          833, 733           634, 550
path depth in the builder's report        8 to 10            8 to 9
latency range at the tree step            290.6-308.6 ps     279.3-302.9 ps
largest slew at a register, tree step     39.4 ps            50.3 ps
tree wire at the tree step                35,025 um          33,933 um
latest sink after the tree step           349.4 ps           330.4 ps
global route overflow, tracks             1,060              944
router violations left                    0                  0
latest core_clk sink at SS, routed        346.3 ps           332.8 ps
sinks later than 340 ps                   353                0
mean core_clk arrival at SS, routed       322.1 ps           312.0 ps
core_clk port-register skew, SS and FF    37.3 ps, 41.9 ps   23.2 ps, 23.6 ps
slot SRAM clock pins at SS (-40 +- 15)    -40.4 to -29.5 ps  within, worst
                                                             -28.6 ps
setup slack, worst (func, SS)             +73.2 ps           +49.5 ps
hold slack, worst of both modes           +4.0 ps (shift FF) +9.3 ps (FF, both)
sign-off slack and electrical groups      pass               pass
========================================= ================== ==================

The latest routed sink is now ``g_bank[7].u_bank.drain_hold_data[87]`` at
332.8 ps, 7.2 ps inside the aim. Every clock check passed: insertion, port
skew, the skew schedule's groups and the shift balance (shift balance mean
-2.2 ps at SS).

Setup fell by 23.7 ps. The worst path is now an input path, from
``m_axis_tready`` to ``u_splice.out_data[71]``, whose input budget is set
from the mean register arrival; the path was not compared with the same
path in compact-route-4, so the share of the earlier tree in the loss is
not known. +49.5 ps stays above the limit of 0.

This trial decided the compact layout's tree. The complete sign-off of the
layout is in the run record Sign-off of the three levels.
