Wall time of CI
===============

``.ci/run`` checks three levels: the function groups of release 1.0 and of
the release 1.1 copy, and for release 1.0 and the compact derivative the
flow through placement, equivalence of the placed netlist, the early
sign-off run and the floorplan check, with the compact level's lock group
and the bad cases of the own checks. Independent steps run side by side in
four lanes, which fit the machine's 15 cores and 47 GB, where the two levels
of release 1.1 ran one step after another.

The run below was made with ``bash .ci/run`` on a fresh clone of commit
7af8b76 with an empty HOME. The machine was not idle: a compact layout was
being built for its first 14 minutes, and a sign-off run started in its last
2 minutes.

=================================== =========== ===========================
Lane and step                       Wall time   Result
=================================== =========== ===========================
function groups, release 1.0        840 s       pass
compact lock, four-state, bad cases 11 s        pass
function groups, release 1.1 copy   1,216 s     pass
flow through placement, 1.0         282 s       pass
picture, equivalence, floorplan     107 s       pass
early sign-off run, 1.0             637 s       pass
flow through placement, compact     301 s       pass
picture, equivalence, floorplan     108 s       pass
early sign-off run, compact         627 s       pass
whole run                           20.3 min    18 of 18 steps pass
=================================== =========== ===========================

The function groups of the release 1.1 copy set the wall time. On an idle
machine they took 1,042 s in the CI run of commit a79f046 (40.5 min for the
whole run of two levels, one step after another), and most of it is their
mutants.

A second run, on a fresh clone of commit e2f4c31 with the pin order check in
both floorplan checks, took 17.2 min for the same 18 steps, all passing,
with a sign-off run of the compact layout beside it for the whole run. Its
longest lane was again the function groups of the release 1.1 copy (1,034 s),
then the early sign-off runs (537 s for release 1.0, 523 s for the compact
derivative, after their flows of 219 s and 232 s).

A third run, on a fresh clone of commit 9e4c4f3 on an otherwise idle
machine, took 14.8 min, 18 of 18 steps passing, with the function groups of
the release 1.1 copy at 885 s and those of release 1.0 at 603 s.

A fourth run, on a fresh clone of commit 512c6a5 with an empty HOME, took
18.1 min (1,086 s), 18 of 18 steps passing. It ran beside the first 18
minutes of a complete ``make signoff``, whose two layouts and first sign-off
run shared the machine, at a load of up to 29 on 15 cores. The function
groups of the release 1.1 copy again set the wall time (1,086 s), then those
of release 1.0 (790 s) and the early sign-off runs (623 s for release 1.0,
608 s for the compact derivative, after their flows of 219 s and 234 s).

A fifth run, on a fresh clone of commit c8becb9, which adds ``make
release-run`` and documents, took 20.5 min (1,227 s), 18 of 18 steps
passing, beside the release 1.1 sign-off run of that ``make signoff``. The
function groups of the release 1.1 copy set the wall time (1,227 s).
